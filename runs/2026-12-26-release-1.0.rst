Release 1.0: make signoff from a clean clone, and the release run
==================================================================

This record covers the run that release 1.0 rests on: ``make signoff
THREADS=8`` from a fresh clone of commit ``2ec5961`` into an empty build folder,
with the locked limits beside the clone and no step by hand between the
stages, and then ``signoff run signoff/rre.toml --release`` on the same
database. Its RTL is that of the post-freeze run of ``014bb2c`` (run record
"Post-freeze RTL: make signoff from a clean clone, and setup in the ECO");
since then the ECO stage gained its setup step (``b64edfa``), ``make
signoff`` records its figures, and the own checks' register map and scan
patterns were mended for the lag queue (``5b08e75``, ``2ec5961``).

A first clone, of ``5b08e75``, was started 18 minutes earlier and stopped in
the clock-tree stage, because its scan-capture check would have failed on
the lag queue's read select (below); this run replaced it.

The run
-------

Every stage ran without a step by hand. Up to the final stage the reports
equal those of the run of ``014bb2c`` line for line, apart from run times and
the global-route overflow line that ``5e16bf3`` added, and the ECO stage's
report equals that of the trial of ``b64edfa`` on a copy of that run's
final database, apart from run times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup SS worst (ps)
     - Hold worst (ps)
     - Note
   * - synthesis
     - 152
     -
     -
     - 89,645 cells after synthesis (sign-off's count), 14,857 flops
   * - floorplan
     - 42
     -
     -
     - frozen outline, 224.208 x 149.040 um core
   * - place
     - 430
     - -4.0
     - -50.0 (SS, no tree)
     - 62.7% utilisation
   * - cts
     - 764
     - +1.5
     - -13.1 (FF)
     - 1,203 hold buffers, no lockup latch
   * - global route
     - 1,085
     - +0.5
     - -0.6 (FF)
     - overflow 0, and 0 after repair in the gcell map; 1,334 hold buffers
   * - detailed route
     - 5,068
     -
     -
     - 0 markers
   * - final
     - 702
     - -14.3 (func and mbist)
     - +1.7 (FF)
     - extracted, one corner a session
   * - ECO setup
     - 273
     - +9.7 (func)
     -
     - 199 cells to SLVT
   * - ECO patch
     - 181
     -
     -
     - 101 cells, 201 nets
   * - ECO route
     - 4,018
     - +9.6 (func), +12.0 (mbist)
     - +10.0 (FF), +11.8 (SS)
     - round 1 stopped on DRT-1231 after 1,088 s, round 2 clean in 2,126 s,
       then the stage report one corner a session
   * - views
     - 2,028
     -
     -
     - every view check passed
   * - sign-off
     - 3,074
     - +9.6
     - +10.0
     - ``SIGNOFF PASS rre: 28 passed``, 8 jobs


.. image:: img/release-1.0.png

The picture is the released database, ``7_eco.def``, drawn by
``scripts/layout_picture.py`` at 800 pixels.

The ECO's setup session at SS swapped 199 cells of the func paths within
5 ps to their SLVT twins and took func setup from -14.3 ps to +9.7 ps in its
own timing; mbist then stood at +12.0 ps and needed none. The hold session
at FF, with the 6,684 nets of paths within 120 ps of a setup miss kept
from it, added or resized 101 cells on 201 nets. The route kept 96,125 of the 96,141 routed nets
outside the patch unchanged.

Sign-off
--------

The whole ``signoff run --record`` of the ECO database ended::

    PASS  slack        54 of 54 items passed
          output_setup/func/SS: 0.00961 ns, axil_rst_n to axil_wready
          setup/func/SS and setup/mbist/SS: 0.011954 ns,
               u_pdcp.p2_bitmap[0]_reg/QN to u_pdcp.p2_reord_low[2]_reg/D
          hold/func/FF: 0.01 ns; hold/func/SS: 0.011812 ns
    PASS  ir           drop/VSS 0.95843 %, 6.71 mV at u_deadline_mem.u_macro
                       drop/VDD 1.2104 %, 8.47 mV at u_rlc_state_mem.u_macro
    PASS  clocks       port skew 12.3 ps (clk), 4.4 ps (axi_clk) at SS;
                       clock-pin slew 32.9 ps at TT
    PASS  electrical   0 pins over; worst slew 0.2923 ns of 0.32,
                       capacitance 16.44 fF of 23.04; every port buffered
    PASS  drc (258 rules), lvs, routing (0 of 96,376 nets open),
          gatesim (24 of 24), equiv (271 of 271 outputs), power (125.3 mW)
    N/A   record       16 figures were written to runs/signoff.csv
    SIGNOFF PASS rre: 28 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults, record

The setup paths that the final stage had at -14.3 ps ended +12.0 ps or
better after the SLVT swaps. The ``axil_rst_n`` feed-through to
``axil_wready``, on which the ECO's hold repair in the run of ``014bb2c``
had put a delay cell (-105.1 ps), is the worst path at +9.6 ps, since the
hold session now leaves the nets of paths within 120 ps of a setup miss
alone; the path keeps the two SLVT BUFx4 cells that the hold repair of the
earlier stages put on it. ``runs/signoff.csv`` holds the figures of this run: against the
release run of ``0e17dda`` the cells moved from 81,820 to 89,645, the cell
area from 12,391 to 13,589 um2, the wire from 678 to 725 mm and the power
from 123.5 to 125.3 mW.


The ECO stage's own report, one mode and corner a session, against
sign-off's figures of the same database (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, ECO report / sign-off
     - Hold, ECO report / sign-off
   * - func SS
     - 9.6 / 9.6
     - 11.8 / 11.8
   * - func FF
     - 96.2 / 96.2
     - 10.0 / 10.0
   * - mbist SS
     - 12.0 / 12.0
     - 11.8 / 11.8
   * - mbist FF
     - 381.0 / 381.0
     - 10.0 / 10.0
   * - shift SS
     - 1,121.7 / 1,121.8
     - 28.6 / 11.8
   * - shift FF
     - 2,935.4 / 2,935.5
     - 10.0 / 10.0

Every figure lies within 0.1 ps but the hold of shift at SS, where the
stage report reads 28.6 ps and sign-off 11.8 ps. Sign-off's worst hold path
at SS is the same in all three modes, ``u_control.t_reordering[5][2]_reg``
to the SI pin of ``u_control.write_data[8]_reg``, a scan path; the stage
report of the shift mode does not read it as its worst, and the cause was
not looked into in this run. The FF hold of shift, the one that the flow
repairs, agrees.

Own checks and timing models
----------------------------

The own checks then ran on the same database as the rest of ``make
signoff``, and all ten passed::

    PASS scan_shift: 16 chains of 928 to 929 flops, 16 chains shift 1057
         cycles as described
    PASS slvt_share: 463 of 95041 standard cells are SLVT (0.5%), limit 35%
    PASS chain_balance: 16 chains of 928 to 929 flops (0.11% apart),
         14857 of 14857 scan flops, 0 lockup latches
    PASS start_utilisation: 59.50%, the freeze's core at 56%
    PASS hold_buffers: 0 hold cells in front of 1320 inputs of 18 macros,
         1435 in the whole design
    PASS clock_tree: func, mbist, shift at SS, FF; clk at the registers
         314 to 345 ps at SS with skew up to 31.3 ps
    RESET XCHECK PASS: 11 control outputs known for 100 cycles after a
         reset of 4 cycles
    PASS mbist_results: 9 marches, 4 stuck cells on the netlist and the
         rtl, at most 5125 cycles to bist_done (limit 50000)
    PASS memory_latency: 18 wrappers, 1789 cycles of traffic (700
         descriptors), 14857 registers compared every cycle
    PASS scan_capture: 8 patterns through 16 chains of 929 shifts, 118856
         flop captures compared with the rtl (0 unknown in the rtl)
    own checks: 10 passed, 0 failed

memory-latency and scan-capture had failed on the netlist of ``014bb2c``
before simulating. Their register map now reads the lag queue's entry
states, which synthesis widens from 12 words of 2 bits to 3 words of 8, and
the RTL copies for Icarus declare that enum type as a vector, since the
lockstep bench loads it from a state vector and Icarus has no ``$cast``
(``5b08e75``). The first scan-capture run with the map, on the netlist of
``014bb2c``, then found that banks 2, 4 and 7 reached no downstream flop:
the random fill set the drain's ``flight_from_lag``, which takes the word of
the lag queue in place of the bank's read data, in their patterns. The
patterns now hold it at 0, as they hold the bank select (``2ec5961``).

``make views-timing`` then compared the three timing models with this
sign-off: ``PASS timing_model: 1740 port figures at SS,TT,FF from -38.90 to
+5.96 ps of sign-off's, 0 optimistic by more than 10 ps``. ``make signoff``
ended with status 0.

After it, on the same build folder, ``make views-faults`` caught all ten of
its damaged views, and ``make own-checks-faults`` from commit ``97693b5``
(the release commit with the scan-capture fault case changed; checks and
flow as released) caught all nine damaged inputs and the reset X-check
fault. The scan-capture case had missed on this RTL in a first run on the
netlist of ``014bb2c``: the one bypass bit that it cut, ``u_bank_mem3``'s
``capture_q[2]``, is loaded with 0 in the pattern that reads bank 3, so the
cut showed nowhere. The case now cuts all ten own bits of that bypass
register and keeps the chain's buffers connected; it fails as it must on
``capture_first[1]``, ``[4]``, ``[5]``, ``[7]`` and ``[9]`` of the drain
and on the bitmap's observe register.


The release run
---------------

``signoff run signoff/rre.toml --release -D build=build/rre -j 7 --out
build/signoff/rre_release`` ran on the same database once ``make signoff``
had recorded, beside the own checks; its last check ended after 3,162 s
(7 jobs). It ended::

    PASS  record       18 of 18 items passed (every figure as recorded by
                       the run above)
    PASS  slack        54 of 54 items passed
    SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults

with ``release`` true and nothing left out. Every check that the first run
passed passed again with the same figures, and the record check, which the
first run could not judge because it wrote the figures, passed.

ECO route: the DRT-1231 stop in round 1
---------------------------------------

The ECO route keeps every wire outside its patch. Its first round stops with
DRT-1231 on ``u_op_insert.reordering_pending[6]_reg/SE``, a pin that the
patch does not touch, and the second round, which also removes the wires of
that pin's net, routes clean. What was looked at on the post-freeze run's
databases (commit ``014bb2c``, whose ECO patch equals this run's):

- The pin's net, ``net18354``, is a scan-enable branch of 17 sinks. It is
  not among the 201 nets of the patch, and no cell within 6 um of the flop
  is new, resized or moved by the patch (the instances of ``6_final.odb``
  and ``7_eco_patch.odb`` in that window are equal).
- The pin of SDFHx1 has an M2 bar inside the cell as well as its M1 shapes.
  The kept wire reaches it by an M2 segment over that bar. This is not
  rare: in the same routed database 10,902 of the 44,571 pins with M2 pin
  shapes are reached that way, so it does not mark this pin out.
- The router's pin access at the start of round 1 gives every pin an access
  point (``#stdCellPinNoAp = 0``). The stop comes later, in the first pass
  of detailed routing at 80%, after 131 markers had appeared between the new
  wires of the patch and kept ones, when the router rips up wires around a
  marker and reroutes them. The round spends 1,122 s before it stops.

The cause inside the router was not found: its source is not on this
machine, and a debug run of the failing worker was not made. The ECO keeps
the untouched wires all the same, because the second round takes the
failing pin's net into the patch (in this run 96,125 of 96,141 untouched
nets kept); the cost of the stop is the first round's time. This stays open.

