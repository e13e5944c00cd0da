Partition capacitance ECO
=========================

The partition's sign-off run after the clock and strap pass failed ``electrical`` on one pin::

    fail capacitance/func/SS: 1 pins over; worst _15016_/Y 23.73 fF (at most 23.04)

``_15016_`` is an ``AOI21x1`` at x = 54 um that drives one ``BUFx2`` (``place743``) at x = 145 um. Extraction gives
the net 23.21 fF of wire, while the placement and global-route estimates had left it under the limit, so no repair
stage saw it. ``AOI21x1`` is the strongest ``AOI21`` in the library, so the fix is a buffer beside the driver.

Stages
------

Two stages now run between detailed routing and the final stage, at both levels:

- ``eco-nets`` (``flow/openroad/eco_nets.tcl``) extracts the routed database, reads the parasitics back, and lists
  every net within 5% of a capacitance or slew limit (``5_3_eco_nets.txt``). Extraction drops the router's patches,
  so this session writes no database.
- ``eco`` (``flow/openroad/eco.tcl``) reads the routed database and the global-route guides, locks every placed cell,
  puts a ``BUFx4`` beside each listed driver, legalizes the new cells only, removes the wires of every net whose
  pins changed, and routes incrementally. With an empty list it writes the database unchanged. Its detailed route
  is pinned to four threads, so that its result repeats whatever thread count the rest of the flow uses.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - ``repair_design`` on in-session extraction
     - nothing repaired: ``repair_design`` reads its own estimates (``EST-0027``), not the extraction
   * - ``repair_design -cap_margin 20`` on placement estimates
     - nothing repaired: the estimate of the 91 um net was still below 80% of the limit
   * - buffer, incremental route, in the session that had extracted
     - ``checkConnectivity break`` on 2,209 nets, then a crash (exit 139): extraction had dropped the router's patches
   * - buffer, incremental route, extraction in a separate session, no guides read
     - the same ``checkConnectivity`` breaks on unchanged nets
   * - buffer, incremental route, guides read, extraction in a separate session
     - routed clean: 393, 352, 352, 14 and 0 violations in five iterations, 31 minutes on four threads

The kept run::

    LIMITS max_capacitance: worst slack -0.69, 1 pins within 5% of the limit
    ECO buffer eco_buffer_0 after _15016_ on _11356_
    ECO 1 cells added, 2 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The router works over the whole partition in the first iterations, so more than the two nets' wires move.
The final stage, now timed on the read-back extraction, gives (flow mode, both repair corners loaded)::

    TIMING final SS setup WNS 163.5 TNS 0.0 ps, hold WNS 9.0 TNS 0.0 ps
    LIMITS max_capacitance: worst slack 9.27, 0 pins within 0% of the limit
    LIMITS max_slew: worst slack 83.13, 0 pins within 0% of the limit

Stage stamps
------------

The kept ECO ran in a scratch folder with the same scripts, inputs and thread count as the stage, and its
database, list and logs were placed in the build with stamps computed by ``flow/stage.py``'s own hash, so that the
top could start on the final views at once. The final, abstract, view and GDS stages then ran as stages. The
``eco`` stage was then run again as a stage, on four threads (``channel-eco: done in 1661 s``), and wrote a
database byte for byte equal to the kept one.

Later edits to flow scripts that every stage hashes (the top's level balance, the final stage's reports) made
``make`` rebuild the partition from its floorplan. It did so with the committed scripts: routing in 1,422 s, the
ECO in 1,754 s, again to the same database, and the final stage, the abstract, the three timing views and the GDS
came out byte for byte as before, the SPEF's date line aside. The sign-off run above is therefore on exactly what
``make`` builds.

The top sets ``electrical_margin`` (15% on capacitance and slew at global route), so that its long corridor nets
are repaired before routing rather than by this ECO.

Sign-off
--------

``signoff run signoff/trig_channel.toml --record`` on the partition after the ECO::

    SIGNOFF PASS trig_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func SS / TT / FF
     - +163.5 / +251.6 / +279.2 ps
   * - hold WNS, func SS / TT / FF
     - +9.0 / +7.9 / +0.7 ps
   * - setup WNS, shift SS
     - +3,801.8 ps
   * - worst capacitance, slew
     - every pin under its limit at every corner
   * - static drop
     - 0.53% (3.7 mV)
   * - clock latency, skew, port skew, TT slew
     - 259.2 ps (SS), 33.3 ps, 11.8 ps, 31.6 ps
   * - power at TT (workload)
     - 27.6 mW, of which 19.7 mW the register files
   * - cells placed, utilization
     - 17,962, 61.7%
   * - wire, vias, router violations
     - 82,507 um, 173,079, 0
   * - DRC, LVS
     - 0 beyond the stock markers, pass
   * - coverage, mutants
     - 99.3% lines, 98.8% branches; 26 of 30 and 17 of 20

Hold at FF has 0.7 ps of margin, on ``u_hist.u_update.u_gate5.enable`` into ``u_hist.u_bank1.u_macro/wen_in``,
whose timing rests on the register file's typical-only view.
