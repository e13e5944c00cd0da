The top's mutant check
======================

Sign-off's ``mutants`` check on ``trig_top`` catches 25 or 26 of its 30 mutants over all modules against a bar of
85% (26), and 17 of its 20 in control logic against 70%. The verdict moves between 25 and 26 on the same design,
inputs and draw, by whether the check sets survivor #31 aside by its rule (a change that touches only a RAM's idle
pins or the order of words). This record holds the runs behind the ``trig_top:mutants:all`` row of
``signoff/pending``.

The survivors
-------------

- #31: ``input_valid_q`` stuck at 1 in one spine buffer entry's write enable. It changes no output in any state
  reached from reset; the check sets it aside in some runs and in others neither sets it aside nor proves it.
- #1, #16, #25 and #28: in spine buffer entries beyond the head, the head's next-slot compare and the channel
  queue's store, which no sequence at the top's ports reaches. ``rst_n`` enters five synchronizers on ``clk``, the
  spine's and one in each partition, which may release a ``clk`` edge apart (interface note, Clocks and resets). A
  channel records no word before it has sampled its first ``timebase_align``, and after a core reset the spine loads
  the four align flops together 17 edges after its own release, when every partition has left reset. From that pulse
  on the stamps and the slot count restart together, the record path's latency is fixed, and no credit has moved
  since the resets, so every head is taken in its first cycle and at most 4 of 8 credits are ever out, whichever
  synchronizer released first. This rests on reading the RTL (the align gate of the channel's input register, the
  spine's boot count); no simulation with skewed releases was run. A random drive of the top's ports over 1.8 million
  cycles, with all five synchronizers releasing on one edge, found no waiting head and no store read; its script
  was a scratch one and is not in the tree, so that run cannot be repeated from it. The
  partition's own bench kills the counterparts of #16 and #25 there.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Caught
     - #31
   * - closure run, recorded sign-off (``runs/closure.rst``)
     - 26 of 30 (86.7%)
     - set aside by rule
   * - closure run, first sign-off, and CI
     - 25 of 30 (83.3%)
     - neither set aside nor proved
   * - alone with signoff 1.6d (``--only mutants -j 4``, beside one eight-thread placement), 364 s
     - 25 of 30
     - neither
   * - final run's sign-off (``runs/final.rst``)
     - 25 of 30
     - neither
   * - alone at commit ``f546239`` (``--only mutants -j 4``), 413 s
     - 25 of 30
     - neither
   * - CI at commit ``f4953a6``; the clean run's sign-off at ``f4953a6`` (``runs/clean_run.rst``)
     - 25 of 30
     - neither
   * - the sign-off of the run of record at ``09abac3`` and of its trial (``runs/grt_hold_run.rst``)
     - 25 of 30
     - neither
   * - ``signoff run signoff/trig_top.toml --release -j 6`` on a build of ``f8b6564`` (``runs/release_1_0.rst``), 1,646 s
       for the check
     - 25 of 30, 1 proved equivalent, 1 set aside
     - neither
   * - the sign-off of release 1.2's run of record at ``ebe1825`` (``runs/hold_run.rst``), 738 s for the check
     - 26 of 30 (86.7%)
     - set aside by rule, with #15
   * - ``signoff run signoff/trig_top.toml --record`` on that run's databases, 719 s for the check
     - 26 of 30
     - set aside by rule, with #15
   * - ``signoff run signoff/trig_top.toml --release`` on that run's databases, 794 s for the check
     - 26 of 30
     - set aside by rule, with #15
   * - CI at commit ``5208fe3`` (``--only lock,design,bench,coverage,mutants -j 8``), 249 s
     - 25 of 30, 1 proved equivalent, 1 set aside
     - neither
   * - CI at commit ``aa49f99``, 232 s
     - 26 of 30
     - set aside by rule
   * - CI at commit ``2094509`` (release 1.3's flow; the RTL and bench as before), 227 s
     - 25 of 30, 1 proved equivalent, 1 set aside (#15)
     - neither
   * - the sign-off of release 1.3's routed trial (``runs/trial_1_3.rst``), 944 s for the check
     - 25 of 30, 1 proved equivalent, 1 set aside (#15)
     - neither
   * - the sign-off of release 1.3's first clean run at ``f15b389`` (``runs/release_1_3.rst``), done 1,045 s into the sign-off run
     - 25 of 30, 1 proved equivalent, 1 set aside (#15)
     - neither
   * - the sign-off of release 1.3's run of record at ``c0953f9`` (``runs/release_1_3.rst``), 1,201 s for the check
     - 25 of 30, 1 proved equivalent, 1 set aside (#15)
     - neither
   * - ``signoff run signoff/trig_top.toml --record`` on that run's databases, 1,214 s for the check
     - 25 of 30, 1 proved equivalent, 1 set aside (#15)
     - neither
   * - ``signoff run signoff/trig_top.toml --release`` on that run's databases, 1,058 s for the check
     - 25 of 30, 1 proved equivalent, 1 set aside (#15)
     - neither
   * - the sign-off of release 1.5's run of record at ``5ed3b6d`` (``runs/release_1_5.rst``), 1,022 s for the check
     - 25 of 30, 1 proved equivalent, 1 set aside
     - neither
   * - ``signoff run signoff/trig_top.toml --record`` on that run's databases, 950 s for the check
     - 25 of 30, 1 proved equivalent, 1 set aside
     - neither
   * - ``signoff run signoff/trig_top.toml --release`` on that run's databases, 875 s for the check
     - 25 of 30, 1 proved equivalent, 1 set aside
     - neither
   * - alone at commit ``d7123b8`` (``--only mutants -j 4``, signoff 1.6d, beside the routed ECO's trial), 394 s
     - 25 of 30, 1 proved equivalent, 1 set aside
     - neither
   * - release 1.6's run of record at ``217d933``: its sign-off (900 s for the check), ``--record`` (843 s) and
       ``--release`` (747 s) runs (``runs/release_1_6.rst``)
     - 25 of 30, 1 proved equivalent, 1 set aside
     - neither
