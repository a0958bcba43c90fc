The port repairs: trial layouts and the scan-capture patterns
==============================================================

The sources gained release 1.1's read-back change and the repairs of DR-49,
DR-50 (in part) and DR-53 to DR-59. These runs judged their timing before the
layout of record, and found the cause of the scan-capture miss of release
1.1. All ran at 4 threads on a machine of 15 cores, with other runs beside
them.

Release 1.1's sources through the flow
--------------------------------------

Commit c9709b5 (release 1.1's RTL as sources, the flow unchanged) ran from
synthesis through the final stage and the ECO's setup swaps, and was stopped
in the ECO's route once the later sources had superseded it. It is the
reference for the trials below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup at SS (ps)
     - Hold (ps)
   * - synthesis (89,944 cells, 14,861 flops)
     - 96
     -
     -
   * - placement
     - 180
     - -1.5
     -
   * - clock tree
     - 497
     - -3.1
     - +16.0 at SS, 1,369 hold buffers
   * - global route (overflow 0)
     - 758
     - -11.1
     - +13.7 at SS
   * - detailed route (0 markers)
     - 3,972
     -
     -
   * - final report
     - 556
     - -13.2 (func and mbist)
     - +3.2 at FF
   * - ECO setup swaps
     - 150
     - +6.0 after 144 cells to SLVT
     -

The picture (``img/2026-12-27-sources-1.1-route.png``) is that run's final
database.

Trials of the repaired sources
------------------------------

Each trial ran synthesis, placement and the clock tree. The figures are the
clock-tree stage's report at SS after its repair, and the worst paths from a
session with placement parasitics on the same database.

.. list-table::
   :header-rows: 1

   * - Commit
     - Sources
     - Cells, flops
     - Setup at SS (ps)
     - Worst paths
   * - e5f9295
     - AM span and marks, output valids in reset
     - 91,395, 15,156
     - -29.6
     - ``rst_n`` to ``dec_valid`` -29.6, the late-mark queue -26.6
   * - 082acf7
     - and the UM window, the read-back buffer, the pin last before the port
     - 
     - -50.7
     - ``dec_valid`` -50.7, ``sts_valid`` -19.9, ``u_reassembly.r2_context`` -7.5
   * - 7967f2c
     - and the inserted operations' turns
     - 95,102, 15,711
     - -59.5
     - ``dec_valid`` -59.5, ``sts_valid`` -29.7, ``u_egress.fifo_high`` from ``dec_ready`` -15.1, ``u_drain.arrival_fits`` from ``u_pdcp.p3_base`` -14.7, ``u_timer.visit_reassembly_gap`` -9.9, ``u_reassembly.r2_highest`` -9.5

The output valid paths were the repair of DR-57 itself. The budgets leave
151 ps from the ``rst_n`` pin to ``dec_valid`` (1,176 - 400 - 590 - 35), and
synthesis folded the pin into the register terms (NAND2 of ``rst_n`` and
``core_rst_n``, OR4, inverter and buffers, 180 to 200 ps). With the
delivery unit's valids as kept nets (86bb3e0) the synthesis netlist drives
each of the three ports by one AND2 of the pin and the kept net.

The other paths are 10 to 15 ps short at the clock tree, where release 1.1's
sources were 3 ps short. The cells grew by 5.7% and the flops by 850 in the
fixed outline (66.3% at the clock tree against 64.0%). On release 1.1's
sources the ECO's setup swaps gained 19 ps, so the layout of record may need
more swaps than the 144 there; it has not run to the end.

Scan capture around the deadline macro
--------------------------------------

On release 1.1's database no bypass bit of ``u_deadline_mem`` reached a
downstream flop. Beyond its collar the macro's read data reaches only the
op-insert unit's expiry flags of the bearer under the timer's visit, through
an expiry, which needs the window edges apart, no start or stop pending and
the flags clear. The random fill opened that path in one pattern on release
1.0 (``reordering_pending[15]``) and in none with release 1.1's four new
registers. Holding the read-back count at 0, or ``ready_q`` at 1, still gave
no downstream flop. The patterns now hold the timer's gap flags at 1 and
clear the seven flags of the visited bearer.

.. list-table::
   :header-rows: 1

   * - Database
     - Patterns
     - ``u_deadline_mem`` (bits, patterns, downstream)
     - Result
   * - c9709b5 placed, before
     - 8
     - 34, 0, 0
     - FAIL, 1 problem
   * - c9709b5 placed, after
     - 8
     - 34, 4, 5
     - PASS, 118,888 captures equal to the RTL, 503 s
   * - 7967f2c placed, after
     - 8
     -
     - FAIL: 2 netlist flops without an RTL register (``u_op_insert.turn_last``, recoded one-hot by synthesis; e72f7b8 keeps it binary)
   * - e72f7b8 placed, after
     - 8
     - 34, 6, 8
     - FAIL, 4 problems: the bypass of banks 1, 2, 5 and 6 reaches no downstream flop, because the random fill sends the drain read in flight to the release's new read-back buffer
   * - e72f7b8 placed, patterns holding the read in the capture buffer
     - 8
     - 34, 6, 8
     - PASS, 125,672 captures equal to the RTL, every bank bypass reaching 10 flops, 598 s

The netlist fault case of the check (``damage_netlist.py scan_capture``,
patterns 1 and 4) still fails as it must, with 6 problems. The check was not
run on a routed database of the repaired sources.

The layout run of the repaired sources
--------------------------------------

``make eco THREADS=8`` in a clean clone of e72f7b8 (the RTL of the landed
commits), into an empty build folder, on eight cores beside the other runs.
The figures are the flow's own stage reports, not sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup at SS (ps)
     - Hold (ps)
   * - synthesis (95,114 cells, 15,709 flops)
     - 127
     -
     -
   * - placement (65.0%)
     - 300
     - -12.5
     -
   * - clock tree
     - 468
     - -12.5 (``rst_n`` to ``dec_valid``, the pin's net of 45.6 fF not yet buffered)
     - +12.8 at SS, 1,291 hold buffers
   * - global route (overflow 0)
     - 576
     - +0.1
     - -18.8 at SS
   * - detailed route
     - 2,308
     -
     -
   * - final report
     - 526
     - -6.4 (func and mbist)
     - -18.2 at SS, -17.2 at FF, one endpoint
   * - ECO setup swaps
     - 127
     - +8.3 after 88 cells to SLVT
     -
   * - ECO hold repair and route (round 1 stopped by DRT-1231 at
       ``u_egress.queued[0]_reg/SE``, round 2 routed 192 nets and 1 blocking
       net in 820 s with 0 markers, 101,539 of 101,544 other nets kept)
     - 1,555
     - +8.3
     - -18.4 at SS, -17.2 at FF, one endpoint

The one hold miss runs from the ``rst_n`` pin to ``core_rst_n_reg``. The
pin's port buffer now drives the three output valids as well, whose setup
is tight, so its net was among the nets that the ECO's hold repair leaves
alone near a setup miss. The ECO stage now frees the nets of the hold misses
left after that repair and repairs once more, which buffers only the failing
loads (d910cb3, 5c0fae8; the first form stopped on a list handed to
``get_full_name``). On this database it finds the one net
(``port_buffer_rst_n_net21079``). The ECO stage was run again with it.

At the clock tree the worst path still ran from the ``rst_n`` pin, whose
net reached its six loads unbuffered, to ``dec_valid``; the port buffer of
the global-route stage took it out of the worst paths. The next internal
paths at the clock tree were the egress FIFO's write from ``dec_ready``
(-8.6 ps) and the reassembly unit's ``r2_map`` and ``r2_highest`` (-4.5 and
-3.6 ps).

Sign-off of the layout run
--------------------------

``signoff run signoff/rre.toml`` (without ``--record``) on a copy of that ECO
database, with the sources of 5c0fae8 (the same RTL, the later bench cases),
at 7 threads: ``SIGNOFF FAIL rre (not signed off): 25 passed; failed: rtl,
slack, record`` in 2,077 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +8.3 ps at SS; hold from ``rst_n`` to ``core_rst_n_reg`` -18.4 ps at
       SS, -15.7 at TT, -17.2 at FF, the one miss in every mode
   * - rtl
     - 18 registers of the RTL and 18 of the netlist without a partner, all
       ``u_lag_queue.entry_state``: this Yosys merged the unpacked array of
       twelve 2-bit states into three 8-bit words, so the netlist names
       ``entry_state[0..2][0..7]`` against the RTL's ``entry_state[0..11][0..1]``;
       the synthesis of release 1.1's sources on this machine names them alike
   * - record
     - 13 figures not in ``runs/signoff.csv``, which only ``--record`` writes
   * - passed
     - size, design, structure, placement, equiv, bench (15 of 15), grid,
       crossings, coverage, lvs, power (126.9 mW), electrical, parasitics,
       corners, gatesim (24 of 24), ir, macros, drc, exceptions, constrained,
       clocks, sdc, mutants, routing, goals

The state array is now packed (08668a0), and synthesis runs without
state-machine recoding. The ECO stage's second hold repair with the port
buffer's net free (5c0fae8) mended the hold miss in a second ECO run of the
same database (hold +10.0 ps at SS, +5.1 ps at FF) but buffered the output
valids as well, -27.6 ps setup at SS in func; the ECO stage now puts delay
buffers in front of the failing pin alone. A third ECO run of the same
database with the ECO stage of 08668a0 put 2 delay buffers in front of
``core_rst_n_reg/D`` and routed in two rounds (DRT-1231 at the same pin in
the first, 195 nets and 1 blocking net in the second, 0 markers, 101,537 of
101,543 other nets kept). Its stage report, not sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - func
     - +8.3
     - +66.2
     - +10.0
     - +5.1
   * - mbist
     - +8.3
     - +385.0
     - +10.0
     - +5.1
   * - shift
     - +1,001.6
     - +2,859.1
     - +30.2
     - +5.1

Not run
-------

The layout of 08668a0 (the packed state array and the ECO stage's delay
buffers) has not run; it is the next ``make signoff``. No own check or view
of the repaired sources has run on a routed layout.
