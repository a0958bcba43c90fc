ECO route that keeps the untouched wires
========================================

The ECO patch of the release run (110 hold buffers and one port buffer, 219
nets whose wires were removed) now routes with every other wire of the
routed block kept. Until now a change of any size routed the whole block
again from its guides, because a route that kept the wires had stopped on
the first routed database with 1.44 M markers in its first pass and with
DRT-1231 on a pin that the patch never touched.

All runs below start from databases of the release run (build ``r2``,
commit ``f5dd6e9``, ECO scripts of ``6f59d0c``), copied into a build folder
of its own, with 5 threads on a
machine shared with other runs. The ECO scripts are those of this change,
on commit ``0fdde27``.

Cause
-----

The patch stage (``flow/rre/eco.tcl``) timed hold on the routed database by
running ``extract_parasitics`` in the same session, and then wrote
``7_eco_patch.odb`` from it. The extraction orders every wire again and drops
the router's patches, which is why the final stage writes its database before
it extracts. The NETS section of a DEF written from the patch database,
against the final stage's DEF:

.. list-table::
   :header-rows: 1

   * - NETS section
     - ``6_final.def``
     - DEF of the release run's ``7_eco_patch.odb``
   * - patches (``RECT``)
     - 167,286
     - 0
   * - path statements (``ROUTED`` and ``NEW``)
     - 2,140,988
     - 248,329
   * - ``VIA23``
     - 622,423
     - 621,549
   * - nets outside the patch with the same shapes
     -
     - 0 of 87,749

The detailed router reads these wires as they stand and finds markers all
over the block. A plain ``detailed_route`` on the release run's patch
database, as in the attempts of the release run record, gave:

::

    Completing 30% with 1447841 violations.
    Completing 100% with 3736457 violations.
    Error2: bp.y() >= ep.y()( 78705 41697 ) ( 78705 41697 )
    Error: checkConnectivity break, net _000002_

with 15,261 nets reported broken, after which the session ended without an
error line. On the first routed database the same kind of patch database
stopped at 40% of the first pass with

::

    [ERROR DRT-1231] Pin u_delivery.u_drain.pending_mask\[991\]_reg/SE does not have access point

The router gives no reason for the missing access point. DRT-1231 was seen
only on a patch database whose wires had been reordered. With the wires
intact, none of the four routes below (three trials and the flow's own)
raised it, and pin access reported ``#stdCellPinNoAp = 0`` as before.

Fix
---

The patch stage now reads ``6_final.spef`` instead of extracting. That file
is the same extraction of the same database: it differs from the
``7_eco_start.spef`` of the release run only in its date line. The patch
that followed was the same (hold -55.2 ps before, 111 cells new or moved,
the same 219 nets), and its database kept 167,081 patches.

``flow/rre/eco_route.tcl`` removes the wires of the blocking nets only (the
patch's own are removed by the patch stage) and runs ``detailed_route``.
``scripts/eco_route.sh`` runs it in rounds, three by default
(``ECO_ROUTE_ROUNDS``). A round that stops with DRT-1231 adds that pin's net
to the blocking nets, and one that leaves markers adds the nets on them. A
round that finds no new net, or the last round, is followed by the whole-block
route from the guides, with ``eco route: FALLBACK`` in the log and the number
of rounds in the stage report. ``scripts/kept_wires.py`` then compares the
shapes of every routed net outside the patch between ``6_final.def`` and
``7_eco.def`` and adds the count to ``reports/7_eco.txt``.

Routes tried on the repaired patch database
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Route
     - Markers after each iteration
     - Run time of the router (s)
   * - plain ``detailed_route``, guides of every net kept
     - 242, 9, 1, 0
     - 2,467 (pin access 618)
   * - guides of the untouched nets cleared
     - 241, 13, 1, 0
     - 2,384
   * - first iteration alone (``-single_step_dr``, ripup mode 3), then
       iterations on the markers (mode 0)
     - 242, 2, 0
     - 2,880 (pin access 813, a busier machine)

The second and third save nothing: each sweep of the die takes 15 to 17
minutes whatever its mode, and pin access another 10. The first was kept,
because it leaves every guide in the database and needs no option that the
router's documentation leaves out. ``-no_pin_access`` crashed in
``GuideProcessor::coverPins``. The database holds access points for every
pin but the 222 of the new cells. Untouched nets made special, tried on the
platform's small ``gcd`` block, crashed in ``io::Writer::updateDbAccessPoints``
when the router wrote its result, as ``signoff help closing`` warns for a
route from the database.

Result
------

``scripts/eco_route.sh`` with ``THREADS=5`` routed in its first round:

::

    eco route: round 1 routed in 2916 s
    eco route: 219 nets of the patch and 0 blocking nets routed, every other wire kept
    detailed route markers 0
    kept wires: 87748 of 87749 routed nets outside the patch unchanged, 1 changed: net8167

The router moved four shapes of ``net8167`` to clear a short with a new
route. Sign-off ran on this build with
``--only routing,drc,antenna --out build/signoff/eco`` and
``--only slack --out build/signoff/eco_slack``:

::

    N/A   antenna      the kit has no antenna rules
    PASS  routing      6 of 6 items passed, 1655 s
    PASS  drc          3 of 3 items passed, 3860 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
            note: 75115 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  slack        54 of 54 items passed, 886 s
    figures: period_ns=1.176 setup_slack_ns=0.004634 hold_slack_ns=0.009991

The GDS was streamed from ``7_eco.def`` by ``scripts/stream_gds.sh``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, whole block again
     - Routed with the wires kept
   * - ECO route stage
     - 5,096 s at 8 threads
     - 2,962 s at 5 threads
   * - router CPU time (pin access and routing)
     - 9 h 38 min
     - 3 h 16 min
   * - detailed route markers
     - 0
     - 0
   * - nets outside the patch with unchanged wires
     - 40,722 of 87,749
     - 87,748 of 87,749
   * - signal wire, vias (sign-off)
     - 677,582 um, 1,093,714
     - 677,409 um, 1,092,817
   * - router markers, opens, shorts, deck markers (sign-off)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - markers in the rules of stock blocks (not judged)
     - 75,030
     - 75,115
   * - setup, worst (sign-off)
     - +3.2 ps (feed-through), +10.0 ps (registers)
     - +4.6 ps (feed-through), +13.8 ps (registers)
   * - hold, worst (sign-off, FF)
     - +9.1 ps
     - +10.0 ps

Open points
-----------

The route takes 49 minutes at 5 threads, above the 15 to 25 minutes that
were aimed at. Most of it is two sweeps of the whole die and pin access of
every instance, which the router does for any change. Run times were not
measured at 8 threads.

The DRT-1231 and marker rounds and the fallback were not exercised, since no
round failed. Only ``routing``, ``drc``, ``antenna`` and ``slack`` of sign-off
were run on the new database; LVS, the electrical, clock and IR items, the
views and the own checks were not. The deck ran on the sign-off's sample of
74 of the die's 368 windows, as for the release run.
