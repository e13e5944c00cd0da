Top power grid: the rail under the partitions and the pitch over them
=====================================================================

The first full pass of the top failed static drop at sign-off on both rails against the top's 2% share
(``top_second_pass``)::

    VDD  Worstcase IR drop: 1.48e-02 V   Percentage drop  : 2.12 %
    VSS  Worstcase IR drop: 5.90e-02 V   Percentage drop  : 8.43 %

Diagnosis
---------

- VSS: the worst nodes lie on the M1 rail at y = 3.24 um, the top rail of the sample wires' margin under ``u_ch3``
  (for example ``FILLER_9_12032`` at x = 650.3 um, 59 mV). The partitions' grid halo (0.54 um) cut the core's M5
  straps before they reached that rail, so it had no via to them and was fed only from its ends in the spine and the
  channels, up to 150 um away.
- VDD: the worst nodes are the partitions themselves (``u_ch1`` at 685.2 mV). The analysis takes each partition's
  current in at the middle of its M6 pins, 4 to 6 mA a pin, and the largest currents in the grid run on the M6 pins
  there, on the M7 straps above them and on M8 towards the M9 straps (up to 5.9 mA in one M8 segment beside
  ``u_ch2``). The drop is set by how close the M7 straps and the M9 straps lie to that point, which the plan's power
  grid section derives.

Trial
-----

We redrew the top grid on the routed layout of that pass (sign-off's copy of it) with ``pdngen -ripup`` and the
grid script's commands at the pitches below, and repeated sign-off's drop analysis on it, with the same instance
powers, layer resistances and M9 sources. Signal wiring was left as it was, so these figures judge the grid only.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - As built: halo 0.54 um, M7 5.4 um, M8 10.8 um, M9 21.6 um
     - 2.12%
     - 8.43%
   * - South halo 0.27 um
     - not run
     - 2.61%
   * - South halo 0.27 um, M7 2.7 um
     - 1.91%
     - 2.02%
   * - South halo 0.27 um, M8 7.2 um, M9 10.8 um
     - 1.88%
     - 2.14%
   * - South halo 0.27 um, M7 2.7 um, M8 7.2 um, M9 10.8 um
     - 1.67%
     - 1.60%

The smaller halo on the south side alone cured the unconnected rail. The last row went into ``top_pdn.tcl`` and
the top's settings. M8 and M9 carry only the supplies, so their pitch costs no routing. M7 at 2.7 um takes more of
the spine's vertical signal tracks, and the first global route with it had no overflow (``closure`` trial in
``runs/README.rst``).

What was not run
----------------

These are analyses of a redrawn grid on an old layout. The figures that count come from the sign-off of the
closure run, on its own layout and activity.
