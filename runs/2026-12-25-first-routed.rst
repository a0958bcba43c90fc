First full run to GDS and sign-off
==================================

The RTL of commit 0e17dda was taken through clock tree, global and detailed
routing, fill and GDS in ``build/rre``, and the whole ``signoff run`` was
made on the filled database (``-D stage=6_final``, 8 jobs, ``--record``).
The ECO stage did not complete (below), so the signed-off files are
``6_final.odb`` and ``6_final.gds``. The hand-off views were written from the
same database by ``flow/rre/views.tcl`` (``VIEW_DB``), one corner a session.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Run time (s)
     - Setup SS worst (ps)
     - Hold FF worst (ps)
     - Note
   * - place
     - 4
     - 670
     - +15.1
     - -12.1
     - no tree
   * - cts
     - 4
     - 585
     - -61.4
     - -122.0
     - flow session, both corners loaded
   * - global route
     - 8
     - 781
     - -70.9
     - -115.7
     - no overflow, 1,697 hold buffers
   * - detailed route
     - 8
     - 4,800
     -
     -
     - 24,393, 4,442, 3,315, 80, 0 markers by iteration
   * - final
     - 8
     - 424
     - -58.3
     - -107.2
     - extracted, flow session

The flow's worst slacks after the tree are the AXI4-Lite port paths, which a
session with both corners loaded misjudges: the capture side of ``axi_clk``
takes the latency of the other corner (the setup path at SS shows the FF
arrival of ``u_control.write_data[16]_reg``). Sign-off, one corner at a time,
meets setup on every one of them. Global routing ran without
``-allow_congestion`` and finished, so it had no overflow, but the stage
report could not parse the router's table and printed "unknown".

Clock tree, from the final stage's extracted report:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS late insertion (ps)
     - SS spread (ps)
     - FF early insertion (ps)
     - FF spread (ps)
   * - ``clk``, 13,452 registers
     - 316.0 to 357.0
     - 41.0
     - 166.2 to 189.5
     - 23.2
   * - ``clk``, 28 macro clock pins
     - 335.3 to 357.6
     -
     - 175.5 to 190.0
     -
   * - ``axi_clk``, 92 registers
     - 327.8 to 333.6
     - 5.8
     - 160.2 to 164.4
     - 4.3

Five BUFx4 ahead of the clock gate bring ``axi_clk`` from 132.5 ps early to
1.9 ps of ``clk``'s mean. The eight chain crossings between the two clocks
have at most 24 ps of skew, below the 40 ps at which a lockup latch is put.

Scripts of this run
-------------------

The stages ran while the back-end scripts were written. The clock tree and
global route of this database ran without two steps that commit e680a94
adds to them: the repair of the nets behind ``test_mode`` and ``bist_mode``
with their case analysis lifted, and the buffering of ports that meet logic.
Those two are the causes of the slew and port-buffer misses below. A clean
``make signoff`` from that commit would include them, and has not been run.

The ECO stage
-------------

The ECO stage buffered 21 ports, repaired the held test nets (18 buffers on
5 nets) and hold (2 buffers), and rerouted 259 nets of 140 changed cells.
Its detailed route reported 1,442,127 markers after 30% of its first
iteration and then stopped with DRT-1231 (``u_delivery.u_drain.pending_mask[991]_reg/SE``
has no access point), on a net that it had not touched. The next attempt is
the closing notes' remedy: destroy the wires of the nets named by DRT-1231 as
well and route again.

Sign-off
--------

The whole run ends in SIGNOFF FAIL. Every failing item is in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, mutants, gatesim,
       equiv, rtl, crossings, placement, macros, grid, routing, power,
       parasitics, corners, clocks, sdc, constrained, exceptions, drc, lvs,
       goals
     - pass (25 checks)
   * - slack
     - setup met in every mode and corner; hold misses at one endpoint,
       ``axil_rst_n`` to ``u_control.axil_rst_n_registered_reg/D``:
       -10.3 ps at FF in func and mbist, -39.1 ps at SS in shift
   * - electrical
     - slew: 407 pins over at SS (worst 2.651 ns against 0.32 ns) on the
       trees behind ``test_mode`` and ``bist_mode``; 19 ports meet logic
       with no buffer
   * - ir
     - VSS drops 3.83% (26.8 mV) at ``u_deadline_mem``, VDD 2.24% (15.7 mV)
       at ``u_rlc_state_mem``, against 2.5%
   * - antenna, frozen, rebuilt, levels, faults, record
     - N/A (no antenna rules in the kit; nothing frozen or rebuilt; no
       hardened block; no project fault listed; ``runs/signoff.csv`` written
       by this run)

Main figures of the run (``report.json``):

::

  setup_slack_ns 0.005492 (func and mbist at SS)   hold_slack_ns -0.039078 (shift at SS)
  clock_skew_ns 0.0285   port_skew_ns 0.0143   clock_slew_ps 32.1   clock_latency_ns 0.3075
  power_mw 123.5 (macros 94.1, clock 9.3, leakage 2.4)   ir_drop_pct 3.83
  drc_violations 0 (drc_stock_markers 52476)   router_violations 0   wire_length_um 677332
  die 228.528 x 153.360 um (35047.1 um2)   core 224.208 x 149.040 um   utilisation_pct 60.7
  synth_cells 81820   placed_cells 86737   mutants 26 of 30, control 18 of 20   lines 99.7%, branches 99.1%

The VSS drop gathers at the three 32x46 macros of the north row, the
deadline macro worst; VDD's worst point is at the same row. The grid over
those macros needs more straps or vias, which is a floorplan change and was
not made in this run.

Own checks on the same database (``make own-checks FINAL_DB=build/rre/6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan_shift
     - pass, 16 chains of 845 and 846 flops shift 974 cycles in Icarus (348 s)
   * - slvt_share
     - pass, 33 of 86,737 cells
   * - chain_balance
     - pass, 0.12% apart
   * - start_utilisation
     - pass, 56.28%
   * - hold_buffers
     - pass, 25 hold cells in front of 1,320 macro inputs
   * - clock_tree
     - fail, 10 macro read clocks 352.7 to 357.0 ps at SS against registers
       of 316.0 to 343.7 ps
   * - reset_xcheck
     - pass

The hold miss is the one that the ECO stage's delay cell ahead of the
``axil_rst_n`` register is written for. The macro read clocks hang on their
own BUFx12 beside a leaf buffer, which puts them about 10 ps after the
latest register; their hold is repaired with that skew.
