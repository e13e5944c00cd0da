Closure run: rebudget, views, level balance, grid and ECO
=========================================================

This run rebuilt both levels from a clean checkout with an empty build folder (``make signoff`` at commit
``1943fba``, eight threads) after the fixes below, which answer the misses of the first full pass
(``top_second_pass``). Commits joined it while it ran, each before the stages that read it: ``d18fcb3`` (views
with unloaded outputs and the top's early derate on the partition model, before the partition's view stages and
the top), ``8991551`` (the partition's record with its new bench), and the ECO fixes ``bb3b38d``, ``442a016`` and
``6bcc344``. Each ECO fix stopped the run in the top's ECO stage, and make was started again with
``-o build/flow/trig_channel/5_3_eco.odb``, so that the partition's ECO stage, whose script had changed only for
block and port drivers and for timing repair, was not run again. Every other stage was up to date. The ECO did
not finish (below), and from ``242c476`` the top's final stage reads the routed database; ``make top-final views``
and the two sign-off commands of ``make signoff`` were then run by hand, the two sign-offs side by side, followed
by the project's own checks.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss of the first pass
     - Cause
     - Fix
   * - Views 9.6 ps optimistic on ``rec_data`` hold at FF against flat timing
     - The model counted the constraints' 10 fF output load on top of the top's load, and its one table an arc
       holds the late arrival, about 5% above the early one. An OCV derate in the model's session changes no byte
       of it, against what the first commit of this run said.
     - Views written with unloaded outputs; the top derates the partition model's arcs to 0.90 early.
   * - Flat hold -8 ps at FF on ``rec_data``, +1 ps on ``smp_data``
     - Zero minimum delays in the partition budget left the port registers' skew to the other level.
     - Rebudget: ``rec_*`` minimum output delay -15 ps, ``smp_*`` minimum input delay -10 ps (plan, partition
       port budget).
   * - 1,683 hold buffers on the far partitions' sample inputs
     - Far partitions 18 to 21 ps late at FF, because their trunks are mostly wire.
     - Levels balanced on the mean of SS and FF; trunk repeaters every 40 um.
   * - IR drop VSS 8.43%, VDD 2.12%
     - A rail under the partitions without vias; the partitions' current enters at the middle of each M6 pin.
     - South halo 0.27 um; M7 2.7 um, M8 7.2 um, M9 10.8 um (``top_power_grid``).
   * - Slew on 45 pins
     - The far partitions' first output buffers in the open end strips; ``test_mode``, a constant in every mode,
       left unbuffered by the flow's repair.
     - Soft blockages on the end strips; the ECO buffers port-driven and block-driven nets at the pin.
   * - Setup -0.9 ps (spine) and -7.4 ps (``scan_out[18]``)
     - The last repair ran on global-route estimates with no margin.
     - Global-route repair keeps the level's setup margin (10 ps); the top's ECO repairs setup and hold on the
       extracted wires.

Partition
---------

The partition was rebuilt from synthesis against the new budget. Its flow figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Hold buffers
   * - after the tree and repair
     - +165.7 / +279.1
     - +6.1 / +3.6
     - 2,804
   * - global route, repaired
     - +132.8 / +275.4
     - +7.2 / +5.0
     - 209
   * - final, flow extraction
     - +165.7 / +278.9
     - +8.2 / -2.5
     -

The flow's own extraction reads -2.5 ps of hold at FF on a register file's write enable, as it did in the first
pass; sign-off's extraction reads +0.5 ps there. The ECO stage buffered the one net within 5% of a limit.

Sign-off (``signoff run signoff/trig_channel.toml --record``): ``SIGNOFF PASS``, 28 passed, with the partition's
own bench. The first run of it without ``--record`` failed only ``record``, because the bench's figures had changed
with the bench (one channel, 16 samples a cycle, latency 14 to ``rec_valid``, power 28.6 mW over the shorter run).

A second sign-off run without ``--record`` on the same database gave ``SIGNOFF PASS`` (29 passed), and so did
``--release`` (29 passed).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First pass
     - Closure run
   * - Setup SS / hold FF, ``func``
     - +163.5 / +0.7 ps
     - +165.7 / +0.5 ps
   * - Clock skew, latency (SS), TT clock slew
     - 33.3 ps, 259.2 ps, 31.6 ps
     - 33.7 ps, 259.7 ps, 30.8 ps
   * - IR drop
     - 0.53%
     - 0.53% (VDD), 0.49% (VSS)
   * - Utilization, placed cells
     - 61.7%, 17,962
     - 62.0%, 18,216
   * - Mutants, all and control
     - 26 of 30, 17 of 20 (top bench)
     - 28 of 30, 18 of 20 (partition bench)
   * - Coverage, lines and branches
     - 99.3%, 98.8%
     - 100%, 100%

Top
---

Placement, tree and global route on the new views::

    LEVELS clk spine registers 436.0 ps (SS 554.6, FF 317.3)
    LEVELS clk u_ch3 registers 426.3 ps (SS 534.0, FF 318.6)
    LEVELS clk u_ch0 registers 429.4 ps (SS 537.6, FF 321.3)
    TIMING global_route SS setup WNS -37.7 TNS -121.6 ps, hold WNS 8.4 TNS 0.0 ps
    TIMING repaired SS setup WNS 13.4 TNS 0.0 ps, hold WNS 9.2 TNS 0.0 ps
    Total          2023547        349659           17.28%             0 /  0 /  0

The detailed route took 61 minutes at eight threads and ended with no violation. The final stage's own extraction
read setup +6.1 ps at SS and hold +1.3 ps at FF, and 15 pins over the slew limit.

The ECO stage listed 14 nets within 5% of a limit and repaired setup (+6.1 to +12.2 ps on the extracted wires)
and hold (62 buffers). Its first run placed each buffer at its driver's origin, which for a partition output is
the partition's corner, so the fix of ``bb3b38d`` moved them to the pin and buffered ``test_mode`` at its port. Its
detailed route then stopped twice at 30 to 40% of the first iteration::

    [ERROR DRT-1231] Pin u_spine.u_qualify.g_coincidence\[11\].lane\[0\]$_DFF_P_/SE does not have access point

No new or moved cell stood within 3 um of that flop, and its scan enable net was not changed. Padding the repair's
cells and routing their neighbours' nets again did not help, and the third attempt, which also routed the nets
around that flop again, ran its first iteration to 10,304 violations, so it was routing nearly the whole top
again at four threads. It was stopped, and the final stage reads the routed database (``242c476``).

Top sign-off (``signoff run signoff/trig_top.toml``, ``-j 10``)::

    SIGNOFF FAIL trig_top (not signed off): 25 passed; failed: ir, slack, record; open: mutants, electrical

``ir`` and ``slack`` failed only because their pending rows now had nothing under them, and ``record`` because
the figures moved with the new database (power 119.9 to 123.1 mW, wire 253,641 to 202,398 um). The rows were
removed, and the run was repeated with ``--record``::

    SIGNOFF FAIL trig_top (not signed off): 27 passed; failed: mutants; open: electrical

This time the mutant check set survivor #31 aside by rule and passed at 26 of 30, so its pending row had nothing
under it. The first run and the CI run of the same commit gave 25 of 30 with #31 neither set aside nor proved, so
the row stays, with a reason that starts with ``tool:``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First pass
     - Closure run
   * - Setup SS ``func``, worst path
     - -0.9 ps (holdoff loop), output -7.4 ps (``scan_out[18]``)
     - +6.1 ps (holdoff loop), output +228.7 ps
   * - Hold FF ``func``
     - +1.6 ps
     - +2.0 ps
   * - IR drop VDD / VSS
     - 2.12% / 8.43%
     - 1.33% / 1.29%
   * - Slew over 320 ps
     - 45 pins, worst 457 ps
     - 15 pins at SS, 5 at TT, worst 446 ps (``test_mode`` loads, far record repeaters)
   * - Clock latency, skew, TT slew, port skew
     - 491.0 ps, 38.6 ps, 35.6 ps, 10.1 ps
     - 556.0 ps, 32.0 ps, 23.0 ps, 13.2 ps
   * - Hold buffers at the top, by what they feed
     - 3,580: 1,683 sample inputs, 1,799 spine scan inputs, the rest spine logic
     - 2,598: 332 sample inputs, 1,825 spine scan inputs, 261 spine data (mostly ``rec_data``), the rest spine
       logic
   * - Utilization, placed cells (top), all four partitions and top
     - 71.7%, 25,964, 97,812
     - 71.3%, 24,703, 97,567
   * - Power, TT workload
     - 119.9 mW
     - 123.1 mW (114.3 mW in the partitions)
   * - Mutants
     - 25 of 30, 17 of 20
     - 25 of 30 (26 of 30 in the recorded run), 17 of 20
   * - DRC, LVS, router
     - clean beyond the stock markers
     - 0 beyond 182,213 stock markers, LVS pass, 0 router violations

Own checks
----------

- ``scripts/flat_timing.py``: ``FLAT TIMING PASS``. Setup +6 ps at SS (the holdoff loop), hold 0 ps at FF (rounded
  to 1 ps), in both modes. At FF the level means lie within 10 ps (spine 320, partitions 321 to 330 ps); at SS the
  far partition ``u_ch3`` runs 24 ps ahead of the spine (532 against 556 ps), the price of balancing on both corners.
- ``scripts/reset_xcheck.py``: PASS at both levels.
- ``scripts/scan_shift.py``: PASS at both levels on the sign-off netlists, every chain loaded, captured and
  loaded again with 0 wrong bits (23 chains and 16,536 scan flops at the top), ``scan_en`` held 10 cycles at each
  of its two changes, as its multicycle assumes.
- ``scripts/view_check.py``: FAIL. The top on the views now reads ``rec_data`` hold at FF 2.6 to 2.9 ps worse than
  flat timing (19.5 ps better in the first pass). The views stay optimistic at the inputs and on the reset bounds,
  as the table below shows, because the model's setup and hold arcs carry no on-chip variation of the partition's
  own clock path, and a bound with ``-ignore_clock_latency`` cannot be carried by an arc that already subtracts
  the latency. Flat timing is the check that judges those ports, and it passes.

Boundary table after the rebudget
---------------------------------

Generated by ``scripts/flat_timing.py`` in the run above (build/own/flat_timing/boundary_table.rst). No port is
negative in any instance, in either mode, at SS or FF. The minimum delays of the rebudget (``smp_*`` -10 ps,
``rec_*`` -15 ps) are not shown in the share column.

Mode ``func`` (``clk`` 1 ns, ``ring_clk`` 10 ns). Worst slack over the bits of each group, in ps.

+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| Ports                           | Clock         | Share | Outside / inside (ps) | ``u_ch0``             | ``u_ch1``             | ``u_ch2``             | ``u_ch3``             |
|                                 |               |       |                       +-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
|                                 |               |       |                       | SS setup  | FF hold   | SS setup  | FF hold   | SS setup  | FF hold   | SS setup  | FF hold   |
+=================================+===============+=======+=======================+===========+===========+===========+===========+===========+===========+===========+===========+
| ``smp_data``, ``smp_valid``     | clk           | 45%   | 450 / 550             | +274      | +14       | +314      | +7        | +314      | +8        | +289      | +14       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``timebase_align``              | clk           | 60%   | 600 / 400             | +342      | +263      | +505      | +113      | +506      | +119      | +326      | +284      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rec_credit``                  | clk           | 60%   | 600 / 400             | +515      | +105      | +716      | +41       | +715      | +42       | +500      | +132      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rec_data``, ``rec_valid``     | clk           | 60%   | 600 / 400             | +521      | +73       | +713      | +10       | +718      | +10       | +479      | +59       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_in_*``                   | ring_clk      | 40%   | 4,000 / 6,000         | +9,249    | +132      | +9,222    | +162      | +9,255    | +123      | +9,205    | +146      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_out_*``                  | ring_clk      | 40%   | 4,000 / 6,000         | +9,222    | +162      | +9,255    | +123      | +9,205    | +146      | +5,653    | +111      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_in[3:0]``                | clk           | 60%   | 600 / 400             | +159      | +50       | +322      | +11       | +273      | +39       | +68       | +92       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_out[3:0]``               | clk           | 60%   | 600 / 400             | +217      | +162      | +339      | +81       | +369      | +65       | +301      | +119      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_in[4]``, ``scan_out[4]`` | ring_clk      | 60%   | 6,000 / 4,000         | +5,653    | +93       | +5,776    | +11       | +5,751    | +38       | +5,690    | +68       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_en``, ``test_mode``      | clk           | 60%   | 600 / 400             | not timed | not timed | not timed | not timed | not timed | not timed | not timed | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_rst_n``                  | ring_clk      | bound | 10,000                | +9,364    | not timed | +9,440    | not timed | +9,430    | not timed | +9,301    | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rst_n``                       | clk, ring_clk | bound | 1,000 and 10,000      | +91       | not timed | +285      | not timed | +153      | not timed | +31       | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+

Mode ``shift`` (``clk`` 10 ns, ``ring_clk`` 10 ns). Worst slack over the bits of each group, in ps.

+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| Ports                           | Clock         | Share | Outside / inside (ps) | ``u_ch0``             | ``u_ch1``             | ``u_ch2``             | ``u_ch3``             |
|                                 |               |       |                       +-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
|                                 |               |       |                       | SS setup  | FF hold   | SS setup  | FF hold   | SS setup  | FF hold   | SS setup  | FF hold   |
+=================================+===============+=======+=======================+===========+===========+===========+===========+===========+===========+===========+===========+
| ``smp_data``, ``smp_valid``     | clk           | 45%   | 4,500 / 5,500         | +5,674    | +14       | +5,714    | +7        | +5,714    | +8        | +5,689    | +14       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``timebase_align``              | clk           | 60%   | 6,000 / 4,000         | +9,342    | +226      | +9,505    | +113      | +9,506    | +119      | +9,326    | +248      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rec_credit``                  | clk           | 60%   | 6,000 / 4,000         | +9,515    | +105      | +9,654    | +41       | +9,654    | +42       | +9,500    | +132      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rec_data``, ``rec_valid``     | clk           | 60%   | 6,000 / 4,000         | +9,521    | +73       | +9,710    | +10       | +9,718    | +10       | +9,479    | +59       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_in_*``                   | ring_clk      | 40%   | 4,000 / 6,000         | +9,249    | +132      | +9,222    | +162      | +9,255    | +123      | +9,205    | +146      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_out_*``                  | ring_clk      | 40%   | 4,000 / 6,000         | +9,222    | +162      | +9,255    | +123      | +9,205    | +146      | +5,653    | +111      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_in[3:0]``                | clk           | 60%   | 6,000 / 4,000         | +5,559    | +50       | +5,722    | +11       | +5,673    | +39       | +5,468    | +92       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_out[3:0]``               | clk           | 60%   | 6,000 / 4,000         | +5,617    | +162      | +5,739    | +81       | +5,769    | +65       | +5,701    | +119      |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_in[4]``, ``scan_out[4]`` | ring_clk      | 60%   | 6,000 / 4,000         | +5,653    | +93       | +5,776    | +11       | +5,751    | +38       | +5,690    | +68       |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``scan_en``, ``test_mode``      | clk           | 60%   | 6,000 / 4,000         | not timed | not timed | not timed | not timed | not timed | not timed | not timed | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``ring_rst_n``                  | ring_clk      | bound | 10,000                | +9,097    | not timed | +9,174    | not timed | +9,164    | not timed | +9,034    | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+
| ``rst_n``                       | clk, ring_clk | bound | 10,000 and 10,000     | +8,569    | not timed | +8,766    | not timed | +8,640    | not timed | +8,507    | not timed |
+---------------------------------+---------------+-------+-----------------------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+-----------+

Views against flat timing
-------------------------

Generated by ``scripts/view_check.py`` in the run above. Top on the views minus flat slack, largest over each
group's bits, in ps; positive is optimistic.

Mode ``func``.

+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| Ports                           | Clock        | ``u_ch0``              | ``u_ch1``              | ``u_ch2``              | ``u_ch3``              |
|                                 |              +------------+-----------+------------+-----------+------------+-----------+------------+-----------+
|                                 |              | SS setup   | FF hold   | SS setup   | FF hold   | SS setup   | FF hold   | SS setup   | FF hold   |
+=================================+==============+============+===========+============+===========+============+===========+============+===========+
| ``smp_data``, ``smp_valid``     | clk          | **+7.5**   | **+12.3** | **+7.1**   | **+12.3** | **+7.5**   | **+12.2** | **+7.7**   | **+12.4** |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``timebase_align``              | clk          | **+60.5**  | -49.5     | **+47.3**  | -4.7      | **+43.3**  | -2.6      | **+61.2**  | -47.8     |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``rec_credit``                  | clk          | **+41.2**  | -6.4      | -43.8      | **+12.1** | -38.0      | **+9.9**  | **+45.0**  | -9.5      |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``rec_data``, ``rec_valid``     | clk          | **+6.4**   | -2.9      | **+5.0**   | -2.7      | **+4.8**   | -2.6      | **+7.2**   | -2.7      |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``ring_in_*``                   | ring_clk     | **+73.9**  | -26.2     | **+75.0**  | -33.9     | **+45.6**  | -26.9     | **+70.4**  | -36.1     |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``ring_out_*``                  | ring_clk     | **+75.0**  | -33.9     | **+45.6**  | -26.9     | **+70.4**  | -36.1     | -0.6       | **+5.3**  |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``scan_in[3:0]``                | clk          | **+42.4**  | -3.5      | **+15.6**  | **+8.8**  | **+25.1**  | +1.7      | **+62.5**  | -6.7      |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``scan_out[3:0]``               | clk          | **+14.6**  | -2.0      | **+16.0**  | -2.2      | **+12.7**  | -1.4      | **+14.0**  | -1.8      |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``scan_in[4]``, ``scan_out[4]`` | ring_clk     | **+39.0**  | **+3.4**  | **+14.7**  | **+4.6**  | **+25.7**  | **+4.2**  | **+35.1**  | **+4.5**  |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``scan_en``, ``test_mode``      | clk          | not timed  | not timed | not timed  | not timed | not timed  | not timed | not timed  | not timed |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``ring_rst_n``                  | ring_clk     | **+130.7** | not timed | **+124.7** | not timed | **+128.0** | not timed | **+139.4** | not timed |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+
| ``rst_n``                       | clk+ring_clk | **+258.2** | not timed | **+237.7** | not timed | **+254.3** | not timed | **+268.5** | not timed |
+---------------------------------+--------------+------------+-----------+------------+-----------+------------+-----------+------------+-----------+


What was not run
----------------

- The top's ECO stage did not finish, so the slew fixes at the partition pins and on ``test_mode`` were not
  routed, and the routed-database setup repair left the final database at +6.1 ps rather than +12.2 ps.
- The top's release run (``--release``, ``-j 12``) ended ``SIGNOFF FAIL trig_top (not signed off): 27 passed;
  failed: mutants, electrical, record``. The open items fail at a release by rule. ``record`` failed because
  that run read the record of the first pass, before this run's figures were written into ``runs/signoff.csv``.
