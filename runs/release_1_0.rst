Release 1.0
===========

Release 1.0 is commit ``f8b6564``. Its design figures are those of the run of record at commit ``09abac3``
(``runs/grt_hold_run.rst``); the later commits up to ``f8b6564`` change the pending list, the plan, the README and the
ECO stages' route check, and no stage's database.

Build
-----

A clone at ``f8b6564`` on a copy of the run of record's build folder, ``make -j 2 top-final views THREADS=8``: the
stages decide by the content of their inputs, so only the partition's ECO ran again (1,910 s, since the route check
is one of its inputs), and it wrote the same ``5_3_eco.odb``, byte for byte; the final database is the run of
record's, and every other stage was up to date.

Release runs
------------

With the lock beside the clone, one after the other, each with its own ``--out``; the top's ran at ``-j 6`` beside a
top build and the partition stages of the next run of record.

- ``signoff run signoff/trig_channel.toml --release`` (``-j 6``, 9 minutes)::

    SIGNOFF PASS trig_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Figures: setup +165.7 ps, hold +0.5 ps, 28.6 mW, 2,629.1 um2 of cells.

- ``signoff run signoff/trig_top.toml --release`` (``-j 6``, 28 minutes)::

    SIGNOFF FAIL trig_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

  A release run fails an open item by rule. The mutant check caught 25 of 30 (83.3%, 1 proved equivalent, 1 set
  aside), with survivors #1, #16, #25, #28 and #31, #31 neither set aside nor proved (``runs/mutants.rst``); 17 of
  20 in control logic. Every other check passed, ``record`` with 18 of 18 figures within 2% of ``runs/signoff.csv``:
  setup +26.0 ps, hold +2.0 ps, 123.45 mW, 3,816.6 um2 of cells, 197,200 um of wire.

What release 1.0 leaves open
----------------------------

- ``trig_top:mutants:all``: the tool row above.
- ``view_check``: the top on the partition's views reads up to 17.1 ps more slack than flat timing at ``scan_out``
  setup in ``func`` and up to 520.9 ps at the reset bounds in ``shift`` (``runs/grt_hold_run.rst``); read with one
  reference register for both readings, +8.5 ps and +529.2 ps (``runs/model_run.rst``).
