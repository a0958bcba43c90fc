Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and
35 ps setup uncertainty and hold at FF, with wires estimated from placement,
except where a row names sign-off, whose figures are the worst over every
mode and corner with extracted parasitics. Placement rows have no
global-route overflow or DRC counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis, 32 and 24 bearers
     - 10146fd
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 18,802 and 17,215 with macros
     - ``2026-12-24-trial-synthesis.rst``
   * - placement, test pins free
     - a119ae4 and later edits
     - global placement
     - -893
     - -1,479
     - -11.7
     - 
     - 
     - 12,713
     - ``2026-12-24-trial-placement.rst``
   * - placement, flow constraints fixed
     - 10146fd and later edits
     - global placement
     - -578
     - -1,692
     - -12.9
     - 
     - 
     - 12,183
     - ``2026-12-24-trial-placement.rst``
   * - CI run, registered core reset
     - 0207950
     - global placement
     - -176.6
     - -36.3
     - -11.8
     - 0.098 (placement)
     - 
     - 12,140
     - ``2026-12-24-trial-placement.rst``
   * - CI run, drain-command queue
     - 9184f5f
     - global placement
     - -209.6
     - -93.1
     - -12.3
     - 0.099 (placement)
     - 
     - 12,234
     - ``2026-12-24-trial-placement.rst``
   * - placement, drain query at P1 and COUNT at P3
     - 0e17dda
     - global placement
     - +15.1
     - 0
     - -12.1
     - 0.099 (placement)
     - 
     - 12,016
     - ``2026-12-25-placement-timing.rst``
   * - first full run to GDS, whole sign-off
     - 0e17dda (RTL), 9a04a1c (sign-off)
     - routed, filled, GDS
     - +5.5 (sign-off)
     - 0
     - -39.1 (sign-off, shift at SS)
     - 0 (global route)
     - 0
     - 12,395
     - ``2026-12-25-first-routed.rst``
   * - release run, ``make signoff`` from a fresh clone, sign-off before the ECO
     - f5dd6e9 (to ECO), 6f59d0c (ECO on)
     - routed, filled, GDS; ECO routing
     - +6.2 (sign-off)
     - 0
     - -14.5 (sign-off, SS)
     - 0 (global route)
     - 0
     - 12,380
     - ``2026-12-25-release-run.rst``
   * - release run, sign-off of the ECO database
     - f5dd6e9 (to ECO), 6f59d0c (ECO on)
     - routed, filled, GDS, ECO, views
     - +3.2 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0 (global route)
     - 0
     - 12,391
     - ``2026-12-25-release-run.rst``
   * - post-freeze fixes, frozen outline
     - d9deeb0
     - global route
     - +0.5 at placement
     - 0 at placement
     - 
     - 0
     - 
     - 13,631 (64.0% with taps)
     - ``2026-12-25-post-freeze-trial.rst``
   * - release run's ECO patch, routed with the untouched wires kept, sign-off routing, drc, slack
     - 0fdde27 and the ECO route change
     - ECO routed, GDS
     - +4.6 (sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 
     - 0
     - 
     - ``2026-12-25-eco-incremental-route.rst``
   * - flow timing one corner a session, on the release run's 5_route, 6_final and 7_eco
     - 0fdde27 and the flow change
     - final
     - +6.2 (6_final), +3.2 (7_eco), as sign-off
     - 
     - -2.9 (6_final), +9.1 (7_eco), as sign-off
     - 
     - 
     - 
     - ``2026-12-25-flow-correlation.rst``
   * - placement for CI, SS only, on the release run's floorplan
     - 0fdde27 and the flow change
     - global placement, then tree and global route
     - +5.2 (placement), +2.8 (global route)
     - 0
     - +2.9 (global route, FF)
     - 
     - 
     - 
     - ``2026-12-25-ci-time.rst``
   * - make signoff from a clean clone, post-freeze RTL
     - 014bb2c
     - ECO routed, views, sign-off (SIGNOFF FAIL on slack and record)
     - -14.3 (registers), -105.1 (feed-through output), sign-off
     - 0.065 and 0.486
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 13,589 (sign-off)
     - ``2026-12-26-post-freeze-signoff.rst``
   * - ECO with the setup step, on a copy of that run's 6_final
     - b64edfa
     - ECO routed
     - +9.6 (ECO stage report and sign-off slack, func SS)
     - 0
     - +10.0 (ECO stage report, FF)
     - 
     - 0
     - 
     - ``2026-12-26-post-freeze-signoff.rst``
   * - make signoff from a clean clone, release 1.0, then ``signoff run --release``
     - 2ec5961
     - ECO routed, views, sign-off (SIGNOFF PASS), own checks, release run
     - +9.6 (feed-through output), +12.0 (registers), sign-off
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 13,589 (sign-off)
     - ``2026-12-26-release-1.0.rst``
   * - session timing of every mode and corner with the clock-gate view, on the release 1.0 database
     - 8a618fb
     - timing sessions against sign-off
     - +9.6 (func SS, equal to sign-off)
     - 0
     - +10.0 (FF), +11.8 (shift SS, as sign-off)
     - 
     - 
     - 
     - ``2026-12-26-shift-hold-sessions.rst``
   * - read-back ECO on a copy of the release 1.0 build folder, release 1.1
     - d83a42d
     - patch routed, views, sign-off (SIGNOFF PASS), own checks
     - +0.3 (func and mbist SS, sign-off)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 13,592 (sign-off)
     - ``2026-12-26-release-1.1-readback-eco.rst``
   * - release 1.1's sources through the flow on this machine
     - c9709b5
     - ECO setup swaps (stopped in the ECO route)
     - +6.0 (func SS, after 144 SLVT swaps)
     - 0
     - +3.2 (FF, final stage)
     - 0
     - 0
     - 13,665 (global route)
     - ``2026-12-27-port-repairs-trial-layouts.rst``
   * - trials of the repaired sources to the clock tree
     - e5f9295, 082acf7, 7967f2c
     - clock tree
     - -29.6, -50.7, -59.5 (``rst_n`` to ``dec_valid``)
     - 
     - 
     - 
     - 
     - 13,922 to 14,391
     - ``2026-12-27-port-repairs-trial-layouts.rst``
   * - layout run of the repaired sources from a clean clone, and its sign-off
     - e72f7b8
     - ECO route, sign-off (SIGNOFF FAIL: rtl, slack, record)
     - +8.3 (sign-off, SS)
     - 0
     - -18.4 (sign-off, SS, one endpoint); +10.0 SS and +5.1 FF after the ECO stage of 08668a0 (flow report)
     - 0
     - 0
     - 14,360 (sign-off)
     - ``2026-12-27-port-repairs-trial-layouts.rst``
   * - make signoff of the repaired sources from a clean clone
     - ee470e9, fast-forwarded to 27325e7 before the ECO; own checks 5a8bb9b
     - views, sign-off (SIGNOFF PASS), own checks (10 of 10)
     - +7.0 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 14,362 (sign-off)
     - ``2026-12-27-sources-signoff.rst``
   * - make signoff of the repaired sources from one clean clone, start to end
     - 5a8bb9b
     - views, sign-off (SIGNOFF PASS, lock included), own checks (10 of 10)
     - +7.0 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 14,362 (sign-off)
     - ``2026-12-27-sources-signoff.rst``
