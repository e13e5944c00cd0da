Top clock trunk and level balance
=================================

The partitions' flops are clocked through their own routed tree, so the top must deliver ``clk`` to each
partition's pin early by the partition's insertion delay, and its own spine flops must arrive at the same mean.
These trials ran on views written from the partition after its tree (``4_2_repair``), in ``build/flow/top_trial``.

Stock tree
----------

``clock_tree_synthesis`` put the four partitions and the 56 spine clock gates on one macro tree
(``Clock net "clk" for macros has 60 sinks``) and balanced the spine's register tree against the partitions'
largest insertion delay from their view (``max_clock_tree_path`` 308 ps at SS) with 82 delay buffers. The spine's
flops then arrived 72 ps after the partitions' mean::

    LEVELS clk u_ch0 pin 241.6 ps, registers 487.5 ps
    LEVELS clk spine registers 563.4 ps, partition registers 491.8 ps, difference 71.6 ps

Taking delay buffers out of the register tree's chain moved the spine's mean by only 3 ps each, because 86% of the
spine's flops hang behind clock gates on the macro tree.

Trunk
-----

``flow/openroad/cts.tcl`` now takes the partitions' ``clk`` and ``ring_clk`` pins off the net before the tree
builder runs, so it builds the spine's tree alone. ``flow/openroad/levels.tcl`` then builds a trunk from the clock
port on the spine's north edge along the corridor, 3 um above the partitions, to the pin at the middle of each
partition's north edge, with a ``BUFx12`` every 60 um (5 buffers to a far partition, 3 to a near one). It measures
each level at SS: the spine's registers (mean of all their clock pins) and each partition's registers (its pin
arrival plus the mean latency from the partition's own routed tree, ``trig_channel_clock.txt``). It adds a
``BUFx4`` at the start of the branch that is early, or ahead of the whole spine tree when the partitions are late,
until every partition lies within 10 ps of the spine.

The first version put the spine's delay buffers ahead of ``clkbuf_0_clk`` only; the spine's other trees on the root
net were left out and its flops spread over 263 ps. The fix moves every load of the root net but the trunk. A second
fault moved the partitions' own delay buffers behind the spine's, and ``ring_clk`` ran away to 1.5 ns in 60 rounds;
delay buffers of the branches are now kept on the root.

Result
------

On the final top (routed partition views, its mean SS latency 193.6 ps for ``clk`` and 55.5 ps for ``ring_clk``), at
SS with placement parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - Clock
     - Spine registers (ps)
     - ``u_ch0``
     - ``u_ch1``
     - ``u_ch2``
     - ``u_ch3``
     - Rounds
   * - ``clk``
     - 457.1
     - 453.0
     - 454.2
     - 451.9
     - 450.0
     - 9
   * - ``ring_clk``
     - 431.1
     - 425.3
     - 435.5
     - 433.1
     - 421.9
     - 24

So at SS the partitions' mean lies within 7.1 ps of the spine's for ``clk`` and within 9.2 ps for ``ring_clk``. The
spine's own ``clk`` flops spread from 432.0 to 477.5 ps (45.5 ps) around their mean of 460.8 ps, so every level's
flops lie within about 25 ps of the common mean on this estimate, the spine's extremes aside (-29, +17 ps). At FF
the spine's mean is 260.2 ps.

Open points:

- Sign-off's extraction gives the partition a mean ``clk`` latency of 241.3 ps at SS, against 193.6 ps from the
  flow's own extraction, which the balance used. Taken at face value, the partitions' flops arrive about 48 ps after
  the spine's, and the next pass should balance on sign-off's figure.
- The total insertion delay is large (about 460 ps at SS) because the far branches have five trunk buffers and the
  rest is made up with delay buffers. A stronger trunk, on M7 over the corridor, would take much of it out.

The spine's own flops spread around their mean (82 ps from first to last at SS in the trial), so the cross-level
figure is a balance of means. The FF corner was not balanced separately.
