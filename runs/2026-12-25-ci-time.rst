Placement and CI run time
=========================

CI (``make ci``) took 1,378 to 1,503 s, against an aim of 20 minutes. Its
flow steps ran one after another: synthesis (about 165 s), floorplan
(50 s), placement (690 to 754 s at 4 threads), the floorplan check and its
faults, and the early sign-off on the placed database (about 370 s). The
function checks ran beside them and ended first (mutants about 680 s).

Where placement spends its time
-------------------------------

The placement script was run with a time stamp on every output line
(``stdbuf -oL``), at 4 threads, from the release run's floorplan, first
unchanged and then with SS alone loaded. Times in seconds.

.. list-table::
   :header-rows: 1

   * - Part
     - SS and FF
     - SS alone
   * - libraries and database
     - 25
     - 10
   * - initial placement and Nesterov iterations to 30% overflow
     - 66
     - 61
   * - timing-driven pass at 30% overflow (timing update, ``repair_design``, rebuffering)
     - 268
     - 192
   * - Nesterov iterations to 10% overflow
     - 15
     - 15
   * - ``repair_design`` after scan stitching
     - 86
     - 48
   * - ``repair_timing -setup``
     - 27
     - 16
   * - detailed placement
     - 8
     - 7
   * - ``check_power_grid``, VDD then VSS
     - 109
     - 103
   * - stage report and path reports
     - 52
     - 33
   * - whole run
     - 662
     - 492

Most of the time goes to timing updates, which the second corner doubles,
and to the power-grid check, about 55 s for each net whatever the corners.

Changes
-------

Placement loads SS alone. It repairs setup only, which SS binds, and the two
corners have the same Liberty slew and capacitance limits, so the hold report
of the placed database is now at SS. Hold is repaired after the clock tree,
with both corners as before. The power-grid check of each net runs in a
session of its own on a copy of the database, beside the reports, and the
placed database is written only once both have passed. Timing-driven
placement, the scan stitching, the floorplan check and the early sign-off are
unchanged.

In ``make ci``, the reset checks now run beside synthesis and placement, and
the floorplan check, its faults, the bare-port check and the early sign-off
run side by side on the placed database (``make -o`` keeps them off the
stamps). The log of each step is printed after all have ended, in the same
order as before, with the CI run time.

Figures
-------

Back to back in one build folder (``build/work/placepair.sh``, 4 threads,
from the same floorplan), and the ``make place THREADS=4`` run of the
worktree (``build/rre/logs/3_place.log``):

.. list-table::
   :header-rows: 1

   * - Run
     - Run time (s)
     - Cells
     - Setup SS worst, TNS (ps)
     - Hold (ps)
   * - unchanged script
     - 669
     - 84,217
     - +15.1, 0
     - -59.7 (FF)
   * - SS alone, power check beside the reports
     - 341
     - 84,259
     - +5.2, 0
     - -50.9 (SS)
   * - the same, ``make place``
     - 377
     - 84,259
     - +5.2, 0
     - -50.9 (SS)

The worst placed path is in both cases ``rst_n`` to ``mac_ready``, a port
path that the setup repair leaves as soon as it meets (-1.7 ps before the
repair with both corners, -9.3 ps with SS alone). The worst register path
improved from +26.3 to +48.8 ps.

Both placements were taken through the clock tree and global route of the
new flow (one corner a session, ``runs/2026-12-25-flow-correlation.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed with both corners
     - Placed with SS alone
   * - clock tree: setup SS, hold SS (ps)
     - +6.7, +18.7
     - +6.5, +14.9
   * - clock tree: hold FF (ps), hold buffers
     - -8.4, 1,160
     - -8.0, 1,145
   * - global route: setup SS, TNS (ps)
     - +1.0, 0
     - +2.8, 0
   * - global route: hold SS, hold FF (ps)
     - +19.9, +3.3
     - +13.1, +2.9
   * - global route: setup FF (ps), hold buffers
     - +94.3, 1,268
     - +87.4, 1,330

On the new placement the floorplan check passed (11 s), its faults were all
caught (142 s), the bare-port check caught both cases (14 s) and the early
sign-off passed 4 of 4 (379 s). From these, CI should take about 16 to 17
minutes: synthesis and floorplan 215 s, placement about 360 s, then the early
sign-off, the longest of the side-by-side steps, 380 s, with the function
checks ending earlier beside them.

Not checked
-----------

A whole ``make ci`` was not run, since with the function checks beside the
flow it takes more than the 4 threads this work was given, so the CI run time
above is an estimate from the steps. The two placements were not routed. The
run times depend on the machine's load from other sessions (load average 6
to 8 during the pair).
