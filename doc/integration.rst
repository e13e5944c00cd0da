Edelény-TRIG integration notes
==============================

Edelény-TRIG is delivered as one hardened top level, ``trig_top``, which holds four placements of one hardened
partition, ``trig_channel``. These notes give what the acquisition ASIC's top level needs to place, supply, clock
and time it. Ports, formats and behaviour are in the Edelény-TRIG interface note, and floorplan and clocking in the
Edelény-TRIG plan.

Views
-----

``make signoff`` builds every view from the checkout. Paths are under ``build/flow``.

.. list-table::
   :header-rows: 1

   * - View
     - ``trig_top``
     - ``trig_channel``
   * - GDS (register files as black boxes)
     - ``trig_top/6_final.gds``
     - ``trig_channel/6_final.gds``
   * - Abstract
     - not written
     - ``trig_channel/trig_channel.lef``
   * - Timing model, SS / TT / FF
     - not written
     - ``trig_channel/trig_channel_{SS,TT,FF}.lib``
   * - Netlist
     - ``trig_top/6_final.v``
     - ``trig_channel/6_final.v``
   * - Parasitics
     - ``trig_top/6_final.spef``
     - ``trig_channel/6_final.spef``
   * - Constraints
     - ``constraints/trig_top.sdc``
     - ``constraints/trig_channel.sdc``

The SDC files read the mode from ``SIGNOFF_MODE`` (``func`` or ``shift``) and source the sign-off command's
``sdc.tcl`` for the mean clock arrival that the port budgets count from. The register files
(``fakeregfile_128x64``, ``fakeregfile_64x64``) have typical-only Liberty, so every figure that rests on them is an
estimate.

Each timing model is written in a session with its own corner loaded and without a driving cell on the clock
ports. Its register arcs include the partition's own clock tree, and the mean register latency from the ``clk`` pin
is written beside it (``trig_channel_clock_{SS,TT,FF}.txt``).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Pins
   * - ``trig_channel``
     - 149.526 x 39.96
     - ``smp_*`` on M5 along the south edge, lane 0 at the west end; ``clk`` on M5 at the middle of the north edge;
       records, ring, scan, resets, ``timebase_align`` and ``ring_clk`` on M4 on the east edge
   * - ``trig_top``
     - 723.168 x 54.54
     - every ``chN_smp_*`` on M5 on the south edge, straight below its partition pin; events, ``timebase_sync``,
       ring, scan, test controls, resets and both clocks on M5 on the spine's north edge

``u_ch2`` and ``u_ch3`` are ``MY`` copies of the partition. Supply pins are M9 straps at the top and M6 straps at
the partition. Signals use M1 to M7 at the top and M1 to M6 inside a partition.

Clocks
------

- The top presents an insertion delay of 491 ps at SS (mean over its registers, 279 ps at FF) from its ``clk``
  port. At the top a trunk in the corridor feeds each partition's ``clk`` pin, and delay buffers at the start of the
  spine's tree and of the near branches bring the spine's registers and each partition's registers to one mean.
  In flat timing the level means lie between 484 and 493 ps at SS and every register between 471 and 539 ps; at FF
  the far partitions run up to 21 ps after the spine.
- The partition's mean register latency from its ``clk`` pin is 259.2 ps at SS, 190.9 ps at TT and 151.6 ps at FF
  (sign-off of the partition, with a ``BUFx4`` driving the pin).
- ``ring_clk`` is asynchronous to ``clk``. Every crossing goes through a synchronizer or a held handshake.

Budgets
-------

Port budgets count from the mean clock arrival at the port's registers, so the insertion delay does not come out of
them. The top's ports carry the specification's delays: samples 400 ps in, ``timebase_sync`` 500 ps in, trigger
events 450 ps out, ring ports 4 ns, and the rest 40% of their clock's period. The partition's budget, which holds in
all four placements, is in ``signoff/trig_channel.toml`` and derived in the plan.

Supplies
--------

One supply pair, ``VDD`` and ``VSS``, at 0.7 V, on the M9 straps of the top. The static drop limit of 3% is shared
as 1% inside a partition and 2% at the top, with the register files taken at 1.2 mW (128x64) and 0.8 mW (64x64).
The partition drops 0.53%. The top drops 2.12% on VDD and 8.43% on VSS, both over its share (see the pending list),
at 119.9 mW for the whole trigger on the bench's workload at TT.
