Post-freeze RTL: make signoff from a clean clone, and setup in the ECO
======================================================================

The RTL changed after the freeze for the review faults (DR-16 to DR-45), and
the flow now repairs and reports timing after the tree one corner a session.
Neither had been through detailed routing. This record covers the first
``make signoff THREADS=8`` of that state, from a fresh clone of commit
``014bb2c`` into an empty build folder with the lock beside it, and the
change to the ECO stage that its misses called for, tried on a copy of its
routed database.

The run
-------

Every stage ran without a step by hand. A second clone, of ``20ad28d``
(which adds ``--record`` to ``make signoff`` and the report fixes of
``5e16bf3``), started 62 minutes later at 7 threads, gave reports equal to
this run's up to global route apart from the new overflow line, and was
stopped in detailed route once this run's final stage showed the setup miss.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup SS worst (ps)
     - Hold worst (ps)
     - Note
   * - synthesis
     - 172
     -
     -
     - 89,663 cells, 14,857 flops
   * - floorplan
     - 51
     -
     -
     - frozen outline, 224.208 x 149.040 um core
   * - place
     - 417
     - -4.0
     - -50.0 (SS, no tree)
     - 62.7% utilisation
   * - cts
     - 791
     - +1.5
     - -13.1 (FF)
     - 1,203 hold buffers, no lockup latch (skew at most 18.1 ps of 40)
   * - global route
     - 1,006
     - +0.5
     - -0.6 (FF)
     - overflow 0, 1,334 hold buffers
   * - detailed route
     - 4,716
     -
     -
     - 38,351, 5,527, 4,458, 129, 8, 0 markers by pass
   * - final
     - 764
     - -14.3 (func and mbist)
     - +1.7 (FF)
     - extracted, one corner a session, 63.8% utilisation
   * - ECO patch
     - 158
     -
     - +0.6 (FF, flow constraints)
     - 101 cells, 201 nets
   * - ECO route
     - 3,244
     -
     -
     - round 1 stopped on DRT-1231 at
       ``u_op_insert.reordering_pending[6]_reg/SE``, round 2 clean: 96,125
       of 96,141 untouched nets kept

.. image:: img/post-freeze-final.png

The picture is the run's final database (``reports/6_final.png``), drawn
from its DEF. The final stage read setup at SS as -14.3 ps at 10 endpoints (TNS -65 ps),
worst from ``u_delivery.u_drain.pending_any[0]_reg`` to
``pending_any[12]_reg``, and -12.8 to -10.7 ps from ``pick_slot`` to
``head_slot`` and in the PDCP stage's ``p2_advance``. Global route had these
paths at +0.5 ps. The worst path ends in a chain of four OR4x1 cells, two of
which drive 10 fF of routed wire (86 and 92 ps each). The ECO stage repairs
hold only, so the miss went through to sign-off.

Sign-off
--------

The whole ``signoff run`` of the ECO database (8 jobs, 49 minutes) ended::

    FAIL  slack        50 of 54 items passed
          fail output_setup/func/SS: -0.10508 ns, axil_rst_n to axil_wready;
               5 of 183 endpoints miss
          fail setup/func/SS: -0.014261 ns, u_delivery.u_drain.pending_any[0]_reg/QN
               to u_delivery.u_drain.pending_any[12]_reg/D; 10 of 31033 endpoints miss
          fail output_setup/func/TT: -0.007859 ns, axil_rst_n to axil_wready
          fail setup/mbist/SS: -0.014261 ns, the same path
    PASS  ir           drop/VSS 0.95843 %, 6.71 mV at u_deadline_mem.u_macro
                       drop/VDD 1.2104 %, 8.47 mV at u_rlc_state_mem.u_macro
    PASS  clocks       port skew 12.3 ps (clk), 4.4 ps (axi_clk); clock slew 32.9 ps
    PASS  electrical   0 pins over, worst slew 0.292 ns of 0.32; every port buffered
    PASS  drc, lvs, routing, gatesim (24 of 24), equiv, crossings, power (125.3 mW)
    FAIL  record       cell_area_um2 13589 against 12391, synth_cells 89645
                       against 81820, and four more figures
    SIGNOFF FAIL rre (not signed off): 27 passed; failed: slack, record

Hold passed everywhere (worst +10.0 ps at FF, +11.8 ps at SS). The record
check compares with the figures of the release run of ``0e17dda``, which
the RTL changes moved by more than 2%, and this run did not record.

The own checks then ran on the same database. scan-shift, slvt-share (264
cells, 0.3%), chain-balance (928 and 929 flops, no lockup latch),
start-utilisation (59.5%), hold-buffers (none in front of the 1,320 macro
inputs, 1,435 in the design), clock-tree, the reset X-check and
mbist-results passed. memory-latency and scan-capture failed before
simulating: their map from netlist flops to RTL register bits finds no bit
for 18 flops of the lag queue's entry states, which the netlist names
``entry_state[0..2][0..7]`` for twelve 2-bit states. The map was written
before the lag queue existed and was not run on the changed RTL until now.


The ECO's hold repair at FF, with its 10 ps margin, put a delay cell
(``HB4xp67``, 110 ps at SS) on the net of ``axil_rst_n`` in front of the
hold buffers that global route had placed there. That net also carries the
combinational paths from ``axil_rst_n`` to the AXI4-Lite ready and valid
outputs, whose setup at SS fell from +9.7 to -105.1 ps. The FF session
cannot see it, because the feed-through has 96 ps of setup at FF.

Setup in the ECO
----------------

Setup repair by buffering stops on the routed database (RSZ-0074), so the ECO
now opens with a session for each of the func and mbist modes at SS alone.
Each cell on a path within 5 ps of setup is swapped for its SLVT twin. The
twins have the pins and outline of the LVT cells (the kit's LEF macros
differ only in name and threshold-voltage layers), so no wire moves and no
net is routed again. The same session lists every net on the 5,000 worst
paths of each group within 120 ps of setup, the largest delay of a hold
buffer at SS, and the hold session keeps its repair off those nets with
``set_dont_touch``.

Tried on a copy of this run's 6_final database and SPEF, with the ECO
scripts of ``b64edfa``:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - 6_final (ps)
     - After the ECO (ps)
   * - func SS, setup
     - -14.3 (the ECO of the run: -105.1)
     - +9.6
   * - func SS, hold
     - +8.7
     - +11.8
   * - func FF, hold
     - +1.7
     - +10.0
   * - mbist SS, setup
     - -14.3
     - +12.0
   * - shift SS, setup
     - +1,121.7
     - +1,121.7

The figures after the ECO are the ECO stage's own report, one mode and
corner a session with the ECO's extracted parasitics, which on the release
run's databases read within 0.1 ps of sign-off. The setup session swapped
199 cells to SLVT in one round (func), and none for mbist. The hold session
left 5,149 nets alone and made the same count of changes as in the run (101
cells, 201 nets), with its buffer on ``axil_rst_n`` now on the register's
own branch. The route again stopped once on DRT-1231 at
``u_op_insert.reordering_pending[6]_reg/SE`` and was clean in its second
round (1,510 s and 2,337 s at 6 threads), keeping 96,125 of 96,141 untouched
nets.

``signoff run --only slack,electrical,clocks,corners,parasitics`` on the
trial database (4 jobs, its own output folder, run by hand) passed slack
(54 of 54 items; worst setup +9.6 ps at func SS, the ``setup.rpt`` of each
mode and corner reading +9.6 to +518 ps), electrical (19 of 19), corners and
parasitics. Its clocks check had not ended when this record was written.
This is a partial sign-off of a database assembled by hand, not a result of
``make signoff``.

Open
----

- A clean ``make signoff`` with the new ECO stage has not run. The trial
  above ran the ECO stages by hand on a copy of this run's database.
- The guarded nets come from the 5,000 worst paths of each path group and
  four paths an endpoint. A hold buffer on a net beyond those could still
  cost setup at SS, and the ECO stage report would show it.
- ``make signoff`` records since ``20ad28d``, so the next clean run writes
  ``runs/signoff.csv`` and its record check compares with that run's own
  figures.
- The register map of the own checks memory-latency and scan-capture does
  not yet cover the lag queue's entry states.
- The timing models of this run's views were compared with its sign-off by
  ``make views-timing``; the views are not for hand-off, because the
  database failed sign-off.
