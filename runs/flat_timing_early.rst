Flat timing, first look
=======================

``scripts/flat_timing.py`` links both levels with all four partition instances and reads each instance's SPEF with
``-path``. The routed top does not exist yet, so two partial runs were made. Neither is the sign-off figure: both
use estimated parasitics for the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Setup WNS at SS (ns)
     - Hold WNS at FF (ns)
   * - ``flat-timing-placed``
     - placed top and partition, estimated parasitics, ideal clocks
     - +0.080
     - -0.008 (inside each partition at the queue's ``wdata`` pins, before hold repair)
   * - routed partition with the top after its tree
     - sign-off's partition ``final.v`` with its SS and FF SPEF, top with estimated parasitics
     - +0.012
     - -0.020 (``smp_data`` into ``u_ch0`` and ``u_ch3``), -0.010 (``rec_data`` from ``u_ch1`` and ``u_ch2``)

The second run shows the far partitions' flops clocked about 90 ps after the flat mean (365 ps against 275 ps),
well outside the 25 ps the clock plan allows. The top's trunk was balanced on the partition latency of the flow's
own extraction (193.6 ps at SS), while sign-off measures 241.3 ps. The next tree balances on sign-off's figure, and
the boundary table before the rebudget comes from the routed top.
