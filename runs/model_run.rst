Release 1.1: the partition model for both modes
================================================

The run of record of release 1.1: ``make -j 2 signoff THREADS=8`` at commit ``e27503d``, from a new clone with an
empty build folder and the lock beside it, with no change to the checkout during the run. It started at 11:18 and
ended at 14:55 (216 minutes). For its first half hour the release runs of release 1.0 ran beside it
(``runs/release_1_0.rst``), and for its first two hours a trial of the top (below); ``make`` exited 0.

What changed since release 1.0
------------------------------

- The partition model (``doc/integration.rst``, the partition's model): arcs for ``func`` and ``shift`` under a
  condition on ``test_mode``; check arcs calibrated for each input edge over the input transition and the clock pins'
  drive by ``BUFx12_ASAP7_75t_L``; output arcs from the routed netlist over the clock drive and the load; the top's
  early derate on the model, 0.89, from the measured least early-over-late ratio (``constraints/trig_top.sdc``).
- The view check counts both readings' port delays from the views' reference registers (review row C16).

Partition
---------

Every stage up to the final one wrote the same databases as release 1.0's run of record, byte for byte
(``6_final.odb``); the route took 1,839 s and the ECO 2,157 s. The model's calibration, 250 s a corner:

::

    SS  MODEL CALIBRATED 878 check arcs in func and shift, moved at most 278.4 ps at func rst_n/clk/setup; output arcs
        from the netlist, early over late at least 0.8543 (rec_data[14] rise), early derate needed 0.8970, given 0.89
    TT  ... moved at most 217.2 ps ...; early over late at least 0.8585 (rec_data[14] rise), early derate needed 0.9014
    FF  ... moved at most 179.3 ps ...; early over late at least 0.8632 (rec_data[14] rise), early derate needed 0.9063

Sign-off: ``SIGNOFF PASS trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Setup
+165.7 ps, hold +0.5 ps, shift +3,796.8 ps, IR 0.53%, 18,216 cells at 62.0%, 28.6 mW, clock slew at TT 30.8 ps,
mutants 28 of 30 and 18 of 20, coverage 100% and 100%.

Top
---

The top rebuilt from its floorplan on the new model and constraints.

- Global route: 2,117 hold buffers (1,766 in release 1.0's run), setup +31.4 ps and hold +5.0 ps after repair, 528 s.
- Detailed route: 0 violations, 3,672 s.
- Final stage: setup +26.7 ps at SS, hold +2.5 ps at FF.

Sign-off: ``SIGNOFF OPEN trig_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna,
rebuilt, faults``, with ``record`` passing (every figure within 2% of ``runs/signoff.csv``).

- Timing: setup +26.7 ps; hold +2.5 ps at FF, +12.0 ps at SS, +7.4 ps at TT; shift setup +5,529.8 ps.
- Physical and power: IR 1.33%, 27,137 cells at 72.1% (100,001 in all), 3,844.5 um2 of cells, 197,780 um of wire,
  123.5 mW, DRC and LVS clean, 0 router violations.
- Clock: latency 549.7 ps at SS and 316.0 ps at FF, skew 29.0 ps, port skew 12.6 ps, TT clock slew 25.8 ps.
- Mutants 25 of 30 (83.3%, 1 proved equivalent, 1 set aside, #31 neither set aside nor proved) and 17 of 20;
  coverage 98.5% and 95.5%.

Own checks
----------

- ``RESET XCHECK PASS`` at both levels.
- ``FLAT TIMING PASS``: ``func`` setup +27 ps at SS, hold +10 ps at SS and 0 ps at FF; ``shift`` +5,531 ps at SS,
  +5,698 ps at FF; every boundary port positive in every instance (``runs/boundary_model_run.rst``). Level means at
  FF 316 (spine) to 339 ps, at SS 535 to 561 ps.
- ``VIEW CHECK PASS``: in both modes, setup at SS and hold at FF, no boundary path of the four instances is more than
  2 ps optimistic (0 of 2,440 readings a mode, 954 in ``func`` and 961 in ``shift`` for release 1.0's model read the
  same way). Largest difference +0.7 ps, hold at FF at ``u_ch0/rec_credit`` (views +122.1 ps, flat +121.4 ps); largest
  pessimism -62.0 ps at ``u_ch2/rec_credit`` setup in the pin-slack reading. The table by port group and instance,
  before and after, with the largest pessimism: ``runs/view_table_1_1.rst``.
- ``SCAN SHIFT PASS`` at both levels: 5 chains in the partition, 23 at the top; ``scan_en`` changed twice, held at least
  10 ``clk`` cycles against the multicycle of 10.

Attempts at the model, on release 1.0's databases
-------------------------------------------------

Each read by the view check with one reference register, on the run of record of release 1.0's partition and top
(commit ``09abac3``), with the model written by the flow's calibration of the time:

.. list-table::
   :header-rows: 1

   * - Model
     - Largest difference
     - Where
   * - release 1.0
     - ``func`` +8.5 ps, ``shift`` +529.2 ps
     - ``u_ch1/scan_out[3]`` setup; ``u_ch3/rst_n`` bound
   * - both modes, output arcs from the netlist, check arcs over the input transition and an ideal ramp at the clock
       pins, one correction for both input edges, early derate 0.89
     - +4.9 ps
     - ``u_ch3/rst_n`` bound in ``func``; ``ring_clk`` inputs from the top's ports +2.6 ps for setup
   * - as above, each input edge calibrated apart
     - +2.6 ps
     - ``u_ch0/ring_in_*`` and ``scan_in[4]`` setup at SS: the trunk buffer sees the model's pin as one lumped
       capacitance, flat timing the partition's own clock wire
   * - as above, the clock pins driven by ``BUFx12_ASAP7_75t_L`` (taken)
     - +1.0 ps
     - ``u_ch0/rec_credit`` hold at FF

The written hold values were raised only, never lowered, in the first attempts; lowered as well where the netlist
reads more slack, the model's own hold pessimism against the netlist went from up to 30 ps to 0 ps, and the top's
largest difference stayed at +1.0 ps.

A trial of the top
------------------

A trial of the top from the release 1.0 partition's databases, at the same commit and thread count, beside this run:
global route wrote the same figures (2,117 hold buffers, +31.4 / +5.0 ps), but the databases differ from the tree
stage on, whose log printed the partitions' levels in another order, and the final stage read setup +28.8 ps and hold
+2.9 ps. The tree stage orders the partitions by their database handles (review row C18). Its view check passed at
+0.7 ps.

The worst path through each pin
-------------------------------

The view check again on this run's databases, with ``TIMING_PROBE=scripts/pin_paths.tcl``, reading in both of its
sessions of each mode and corner the worst path through every partition pin as well (925 s at four jobs): by path the
largest difference is +0.7 ps (the same ``u_ch0/rec_credit`` hold reading) and the largest pessimism -7.4 ps
(``u_ch0/scan_out[0]`` hold at FF) in both modes, where the pin-slack reading gives -62.0 ps (``u_ch2/rec_credit``
setup) in ``func`` and -33.9 ps (``u_ch3/ring_in_valid`` hold) in ``shift``. Both readings side by side:
``runs/view_paths_1_1.rst`` (review row C17).

Release runs
------------

On this run's databases, with the lock beside the clone, each with its own ``--out``:

- ``signoff run signoff/trig_channel.toml --release`` (``-j 4``, beside the top's build)::

    SIGNOFF PASS trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/trig_top.toml --release`` (``-j 6``, beside the own checks)::

    SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

  A release run fails an open item by rule: the mutant check caught 25 of 30 again, #31 neither set aside nor proved.
