Enshrine-RRE release notes
==========================

Release 1.2
-----------

Release 1.2 is the block with the repairs of seven faults found at the ports
of release 1.1, laid out anew by the whole flow. It carries release 1.1's
read-back change in the sources, so ``make signoff`` is again the one flow,
and ``eco/readback/`` stays in the tree outside the build and CI, at the
commit that its README names.

The layout was built by ``make signoff THREADS=8`` in a fresh clone into an
empty build folder. The clone was of ee470e9, and two commits were fetched
into it during the detailed route, ahead of the ECO and view stages, which
alone read the files that they change: 897a079 (the ECO setup step's
sizing) and 27325e7 (a bench case). Nothing else was done by hand between
the stages. Its sign-off gave ``SIGNOFF PASS rre: 27 passed`` with
``--record``. Two own checks failed there before simulating, because their
register map did not synthesise as the flow does; with the map mended
(5a8bb9b) both passed on the same database, and the pending list is empty
(e05d70c). ``signoff run signoff/rre.toml --release`` on the same database,
with the locked limits beside the clone, gave ``SIGNOFF PASS rre: 29
passed``. A second ``make signoff THREADS=8``, in a clean clone of 5a8bb9b
with the locked limits beside it and nothing done by hand, ran from start to
end on an equal database: ``SIGNOFF PASS rre: 28 passed``, the own checks 10
of 10 and the timing models against sign-off. The release rests on that
run. The run record "The repaired sources: make signoff from a clean
clone" holds the figures.

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An AM span discard raises RX_NEXT up to its COUNT, so a gap that the
  sender's discard timer leaves is flushed by t-Reordering (DR-53).
- The PDCP stage decides on the RX_DELIV that the PDU meets, and the RLC
  mark follows its decision, so no SDU is marked received and then
  discarded (DR-54).
- A UM segment beyond the 8 slots moves the window, and a slot that falls
  out never merges a segment of another SN (DR-55).
- Waiting inserted operations take turns by kind and by bearer (DR-49,
  DR-58), and t-Reordering walks go in beside held drain commands (DR-59).
- A release's read-backs wait in a buffer of their own, so other bearers
  drain meanwhile (DR-56, DR-50 in part).
- ``dec_valid``, ``buf_valid`` and ``sts_valid`` are low in every cycle in
  which ``rst_n`` is low (DR-57).
- Scan capture reaches a flop downstream of every macro's bypass, the
  deadline macro's included.
- Synthesis runs without state-machine recoding, and the lag queue's state
  array is packed, so that the netlist keeps the RTL's register names.
- The ECO setup step sizes up the cells of a path that the threshold swaps
  leave below 5 ps.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Sign-off
     - ``SIGNOFF PASS rre: 27 passed`` (``make signoff``), ``SIGNOFF PASS
       rre: 29 passed`` (``--release``)
   * - Setup at SS, 850 MHz
     - +7.0 ps (func and mbist), +47.3 ps at TT, +1.33 ns (shift)
   * - Hold
     - +10.0 ps (FF), +17.3 ps (SS), +16.7 ps (TT)
   * - Static IR drop
     - VDD 1.21%, VSS 0.96%
   * - DRC, LVS, routing
     - 258 rules pass, LVS passes, 0 router markers, 0 opens or shorts
   * - Clocks
     - port skew 14.9 ps (clk), 3.0 ps (axi_clk), clock-pin slew 32.4 ps
   * - Power
     - 126.9 mW at TT on the workload
   * - Bench, coverage, mutants
     - 12 of 12 runs, 99.7% of lines and 99.5% of branches, 27 of 30 and
       18 of 20
   * - Gate-level simulation
     - 24 of 24
   * - MBIST
     - 5,125 cycles, all 18 macros pass
   * - Own checks
     - 10 of 10; of the timing models' 1,173 late and 1,173 early port
       figures, none more than 10 ps optimistic against sign-off's; 9 of 9
       own-check faults and 14 of 14 view faults caught (the comparison of
       f797830, which also times the outputs behind ``rst_n`` and
       ``axil_rst_n`` from the clock alone)
   * - Cells, area
     - 94,821 after synthesis, 100,209 placed (15,709 scan flops), 14,362
       um2 of cells in a die of 35,047.1 um2

Known limitations
~~~~~~~~~~~~~~~~~

- DR-50 in part (minor): under its ``buf_ready`` pattern, or with
  ``buf_ready`` held low, a read-back waits for room without bound, which
  delays only the release.
- DR-60 (minor): a t-Reordering expiry of a bearer with PDUs of its own to
  read waits while 11 or more drain commands are held.
- A UM window move does not restart t-Reassembly, so an old deadline can
  flush SDUs of the new window.
- A late mark that finds its queue of 4 full is dropped, and its SN is
  marked only when a copy arrives again.
- Setup at SS has 7.0 ps of slack. The global-route repair can leave the
  ``rst_n`` port buffer too weak for the 151 ps of the valids' path, as it
  did in this run, and only the ECO setup step mends it.
- The scan limits around the macros stay as listed for release 1.0, and
  mutants 3, 6, 24, 104 and 107 survive (the specification, section
  Mutants).

Release 1.1
-----------

Release 1.1 is release 1.0 with one RTL change carried into the released
layout as a functional ECO, and with two defects of the hand-off views
mended. A stored PDU read back for a release that has lost the
buffer-return port to the PDCP stage for 16 cycles in a row makes
``mac_ready`` low for one cycle, so that an idle slot reaches the PDCP stage
and the read-back takes it. The layout of release 1.0 stays as released
apart from the cells of the change.

Release 1.1 is not signed off. The sign-off command passed on its ECO
database, but the project's own scan-capture check fails there (below), and
a design is signed off only when the sign-off command passes at every level
and the own checks pass. The pending list names the check.

The ECO runs at commit 5a49111, where the RTL change and its bench case are
the patches ``eco/readback/rtl.patch`` and ``eco/readback/bench.patch``,
applied to a copy of the sources, and ``make signoff`` builds the 1.0
database, signs off release 1.0 on it, and in parallel runs the ECO
(``eco/readback/``) and its sign-off with ``signoff/rre_readback.toml``,
whose ``[frozen]`` table holds the ECO to the 1.0 database. The figures below
come from the ECO's run on a copy of the release 1.0 run's build folder at
commit d83a42d, recorded in the run record "Release 1.1: the read-back ECO
on the release 1.0 database". ``signoff run signoff/rre_readback.toml
--record`` gave ``SIGNOFF PASS rre_readback: 29 passed``, and ``--release``
on the same database ``SIGNOFF PASS rre_readback: 30 passed``.

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The read-back count above (``u_delivery.readback_lost_cycles``, 4
  registers). In release 1.0 the release's own attempts already force an
  idle slot every 17 cycles while a read-back waits, so each read-back
  waited at most 26 cycles there too, and the case of DR-46 does not fail on
  1.0 (the design review, DR-46). The change shortens a release under
  duplicate load: 4 read-backs left within 67 cycles of the release's slots
  against 114 on 1.0, and 12 within 134 cycles against 286. The interface
  document, section Enabling and disabling a bearer, bounds each read-back's
  wait at 26 cycles while the queue has 24 free places when the idle slot
  reaches the PDCP stage.
- The abstract LEF leaves a clear ring around every pin shape, the M9
  supply straps included, where release 1.0 obstructed the whole block on M1
  to M9.
- Each corner has an early timing model, ``rre_<corner>_early.lib``, with
  the shortest clock-to-output and input-to-output delays, beside the late
  one; a chip timer reads it as the corner's minimum library.

ECO figures
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Patch
     - 5 changed endpoints (``u_op_insert.ready_q_reg`` and the 4 new
       registers), 16 cells and 4 registers added in free sites, 1 pin
       reconnected, no cell removed, resized or moved; every reused net and
       every nearly constant endpoint proved by SAT
   * - Route
     - 44 nets routed, every other wire kept, 0 markers in one round
       (2,362 s at 8 threads); no repair buffer needed
   * - Frozen against release 1.0
     - pins, pin order, outline and placement unchanged; 20 cells added, 76
       nets rerouted, within the bounds set from the patch (36 and 114)
   * - Function
     - ``equiv`` against the resynthesised patched RTL, ``rtl`` against the
       patched sources, 12 of 12 bench runs, 24 of 24 gate-level runs,
       99.4% of lines and 99.1% of branches, 27 of 30 and 19 of 20 mutants
   * - Setup at SS
     - +0.3 ps (func and mbist), +65.2 ps at TT, +1.12 ns in shift
   * - Hold
     - +10.0 ps (FF), +12.6 ps (SS), +14.2 ps (TT)
   * - IR drop, power
     - 1.21%, 125.3 mW at TT
   * - Scan
     - chain 13 holds the 4 new registers (932 flops), the other 15 chains
       are those of release 1.0
   * - Views
     - every view check passes; the late and early models lie within 10 ps
       of sign-off's port figures (1,146 figures each)
   * - Own checks
     - 9 of 10; scan capture fails (below)

Known limitations
~~~~~~~~~~~~~~~~~

- DR-49 (serious, also in release 1.0): configuration reads of CFG0
  issued back to back under full load take every forced slot, and a release
  under way does not end until they pause. The interface document, section
  Where requests meet, states the order; the fix is for a later release.
- DR-50 (minor, also in 1.0): ``buf_ready`` low in exactly the cycles in
  which the idle slots reach the PDCP stage delays a read-back without
  bound.
- DR-51 (minor): no bench case tells the 1.1 RTL from 1.0's, since the
  release attempts of 1.0 already bound each read-back at 26 cycles.
- Setup at SS has 0.3 ps of slack after the ECO, against 9.6 ps in 1.0.
- A ``make signoff`` of release 1.1 from a clean clone has not run yet.
- The own check scan-capture fails on the ECO database: no bypass bit of
  the deadline macro reaches a downstream flop, where one did on release
  1.0. The cause lies in the check's patterns, which seldom opened the
  deadline macro's one observing path (the timer expiry into the op-insert
  unit's flags of the visited bearer) and missed it once the four new
  registers changed the random fill.
- The four bench mutants, the scan limits around the macros and the message
  model's run time stay as listed for release 1.0 below.

Release 1.0
-----------

Release 1.0 is commit 2ec5961. It is the first release of the block as a
hard macro for chip integration: the RTL, the flow that builds the layout
from it, the hand-off views that ``make views`` writes, and the documents of
this folder. The commits after it add the record of its runs, these notes and
the README's figures, and one test-only change named below; none changes the
RTL, the constraints or the flow.

The release was built by ``make signoff THREADS=8`` from a fresh clone of
2ec5961 into an empty build folder, with the locked limits beside it and no
step by hand between the stages, and then judged by ``signoff run
signoff/rre.toml --release`` on the same database. Both are recorded in the
run record "Release 1.0: make signoff from a clean clone, and the release
run".

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
   * - Function
     - 24 bearers, RLC UM and AM reassembly, PDCP reordering with a 64-slot
       store a bearer, t-Reassembly and t-Reordering, AXI4-Lite control,
       memory BIST and 16 scan chains
   * - Layout
     - die 228.528 x 153.360 um in ASAP7, 18 SRAM macros, signal routing on
       M2 to M7, supply straps on M8 and M9
   * - Clocks
     - ``clk`` at 850 MHz, ``axi_clk`` at 425 MHz divided from it
   * - Modes
     - ``func``, ``mbist`` and ``shift``
   * - Views
     - GDS, LEF, Liberty at SS, TT and FF for the func mode, the netlist as
       synthesised and the final netlist, SPEF, SDC for each mode, the pin
       order, the scan and MBIST descriptions (the integration notes,
       section Hand-off views)

Measured results
~~~~~~~~~~~~~~~~

All from the release run of 2ec5961 unless a row names another run.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Release 1.0
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS rre: 28 passed`` (``make signoff``), ``SIGNOFF PASS
       rre: 29 passed`` (``--release``)
   * - Setup at SS, 850 MHz
     - positive in every mode
     - +9.6 ps (func, ``axil_rst_n`` to ``axil_wready``), +12.0 ps at the
       registers (func and mbist), +1.12 ns (shift)
   * - Hold
     - positive at SS, TT and FF
     - +10.0 ps (FF), +11.8 ps (SS)
   * - Static IR drop
     - 2.5% a rail
     - VDD 1.21%, VSS 0.96%
   * - DRC, LVS, routing
     - clean
     - 258 rules pass, LVS passes, 0 router markers, 0 opens or shorts
   * - Clocks
     - skew and slew limits
     - port skew 12.3 ps (clk), 4.4 ps (axi_clk), clock-pin slew 32.9 ps
   * - Power
     - recorded
     - 125.3 mW at TT on the workload
   * - Bench, coverage, mutants
     - every run, 90%, 26 of 30
     - 12 of 12 runs, 99.4% of lines and 99.1% of branches, 27 of 30
       (19 of 20 in control)
   * - Gate-level simulation
     - every run on both netlists
     - 24 of 24
   * - MBIST
     - 50,000 cycles
     - 5,125 cycles, all 18 macros pass
   * - Own checks
     - every one
     - 10 of 10 own checks, the timing models within 10 ps of sign-off
       (1,740 port figures), 10 of 10 view faults and 9 of 9 own-check
       faults caught
   * - Cells, area
     - about 50,000
     - 89,645 after synthesis, 95,041 placed (14,857 scan flops), 13,589
       um2 of cells in a die of 35,047.1 um2


Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 0e17dda. Each change since has its reason in a
row of the design review and a bench case that fails on the RTL before it.

- A PDU whose store slot the drain has not read waits in a 12-entry lag
  queue instead of being discarded, so ``LAG_DISCARDS`` stays 0 (DR-17,
  DR-26, DR-27, DR-30, DR-43).
- An AM SDU beyond the PDCP store span is never marked received by RLC. One
  that PDCP takes later is marked by an inserted late mark (DR-16).
- Each timer carries a 3-bit generation, and a stale expiry is dropped where
  it acts (DR-38).
- Disabling a bearer releases its stored and open references and clears its
  state, shown by CFG0 bit 5, and a disable written during a release starts
  no second release (DR-24, DR-45).
- The return-queue watermark is derived for two references a descriptor in
  flight, and a flush starts at 24 free places (DR-40). A flush that waited
  16 cycles holds ``mac_ready`` low until it starts (DR-28).

The cell count rose from 81,820 to 89,645 after synthesis, in the same
outline.

The flow changed as well: timing is repaired and reported after the clock
tree with one corner loaded a session, and the ECO stage mends setup at SS by
swapping cells on the paths within 5 ps of a miss to their SLVT twins, and
keeps its hold buffers off the nets of setup-critical paths.

Known limitations
~~~~~~~~~~~~~~~~~

- DR-46 (minor, the design review): a read-back of a release can wait in
  front of the return queue for as long as P3 gives back a handle in every
  cycle, and the release bound of the interface document then does not
  hold. Its proposed fix changes the RTL and is not in this release.
- Four bench mutants survive (3, 6, 28 and 102); the specification, section
  Mutants, gives why none can be told apart at the ports. No kill is
  claimed for them.
- Scan around the macros has the limits that the integration notes list
  (section Test results): merged collar registers, one shared set of bank
  bypass bits, and write-data pins covered only by the MBIST.
- The timing models hold no minimum clock-to-output delay and no slew
  dependence of the input constraints (the integration notes, section Not
  built or not checked).
- The ECO route's first round stops with DRT-1231 on an untouched pin and
  its second round routes clean; the cause was not found (the run record of
  this release, section ECO route).
- The message protocol model took 628 s in its last run and runs outside CI.
- After the release commit, commit 97693b5 changed the scan-capture fault
  case of ``make own-checks-faults`` (test only): on this RTL its one cut
  bit was loaded with 0 and the cut showed nowhere. The release run does not
  run that case.

