Scan insertion
==============

Scan is added by two OpenROAD scripts of our own: ``flow/openroad/scan_swap.tcl`` after the floorplan and
``flow/openroad/scan_stitch.tcl`` after global placement. We did not use ``execute_dft_plan``, which adds no lockup
latch, mixes clocks in one chain and can end a chain on a synchronizer's first stage.

- Swap: every ``DFFHQNx*`` becomes the ``SDFHx*`` of the same size, rebuilt under its own name, because the two
  masters differ in their pin lists and ``swapMaster`` refuses them (``ODB-0045 Failed(termSize) to swap``). ``SE``
  goes to ``scan_en``. The five synchronizer first stages (``*stage1_q*``) of each level stay plain flops.
- Stitch: the flops of each clock (``all_registers -clock``) are cut into bands across the edge that holds the scan
  ports, one band a chain, and each chain runs away from the ports in one half of its band and back in the other.
  ``SDFHx1`` has only ``QN``, so each stage inverts. The RTL's tie-low buffer on each ``scan_out`` now takes the last
  flop's ``QN``.
- The flow's SDC mode ``flow`` leaves ``scan_en`` free at the functional period (with a multicycle of 10 from the
  port, since it changes at the shift period), so one hold repair covers the shift paths.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chain (``scan_in``/``scan_out`` bit)
     - Clock
     - Flops
     - Flop-to-flop wire estimate (um)
   * - ``trig_channel``
     - 0, 1, 2, 3
     - ``clk``
     - 768, 767, 767, 767
     - 1,203, 997, 1,033, 1,003
   * - ``trig_channel``
     - 4
     - ``ring_clk``
     - 58
     - 160
   * - ``trig_top`` (spine)
     - 20, 21
     - ``clk``
     - 1,985, 1,985
     - 2,686, 2,893
   * - ``trig_top`` (spine)
     - 22
     - ``ring_clk``
     - 58
     - 417

The partition's chains 0 to 4 reach the top's ``scan_in``/``scan_out`` bits ``5*N`` to ``5*N+4`` through the RTL's
wiring of ``u_chN``. No chain changes clock, so no lockup latch was needed.

Checks
------

``scripts/check_floorplan.py`` now traces every chain from its ``scan_in`` port through ``SI`` and ``QN`` (and any
buffers) to its ``scan_out`` port and traces each flop's clock back to its port. On the routed partition it passes
(``chain 0 on clk, 768 flops`` and so on). On the unstitched ``3_1_global.odb`` it fails as it must::

    FAIL chain 0 has flops
    FAIL chain 0 ends at scan_out[0]
    FAIL chain 0 holds only flops on clk ([])

CI now builds and checks ``3_1_stitch.odb``. A scan shift simulation through the chains is not part of this run.

Cost
----

The flops' area was already counted at scan size by the floorplan. Hold repair after the tree inserted 2,962
buffers in the partition (1,125 endpoints, most of them ``QN`` to ``SI`` shift paths and register file pins) and
3,156 at the top (2,053 endpoints), which took the partition from 51% to 62% utilization.
