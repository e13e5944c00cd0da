Gate simulation from random starts
==================================

The partition's first full sign-off run failed ``gatesim`` on every bench run, on the synthesized netlist as well as
on the final one. Two faults showed, both before reset had acted::

    [1000] %Error: spine_input.sv:159: Assertion failed in trig_tb.dut.u_spine.g_input[0].u_input: spine_input: record buffer overflow
    error: edge 5450: case: 0 stray and 1 single-word frames at ring_out

Gate simulation fills every flop with random values or all ones. The spine, which stays RTL in the partition's run,
evaluated its assertions in the first cycles, while its reset synchronizer still held garbage, and a ring node's
output flop sent one word from its power-up state before the ring reset reached it, which the bench's ring monitor
counted as a broken frame.

Fix
---

- The RTL assertions now wait for the first reset (a 16-bit pattern that only the reset loads, so neither random
  values nor all ones arm them early). The flop has no load once Yosys removes the assertions, so the netlists are
  unchanged: ``chan_record`` synthesizes to the same 23 cells with and without it.
- The bench counts ring frames only from four ``ring_clk`` cycles after the ring reset.

.. list-table::
   :header-rows: 1

   * - Run
     - ``gatesim``
   * - first partition sign-off (``build/signoff/trig_channel``)
     - fail, every run, both netlists
   * - ``signoff run signoff/trig_channel.toml --only gatesim`` with both fixes, on the same netlists
     - pass, 24 of 24 items, 113 s
   * - ``signoff run signoff/trig_top.toml --only design,bench`` with both fixes
     - pass, 16 of 16 items
