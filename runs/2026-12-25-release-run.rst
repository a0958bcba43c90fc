Grid, macro clocks and ECO, then make signoff from a clean checkout
====================================================================

The first full run left four sign-off items and one own check open (IR drop
on VSS, hold at ``axil_rst_n``'s register, slew behind ``test_mode``, bare
ports, late macro clocks), and its ECO stage had not routed. This record
covers the changes made for them and the ``make signoff THREADS=8`` run that
followed, from a fresh clone of the repository into an empty build folder.

Power grid
----------

Sign-off measured 26.8 mV (3.83%) on VSS at ``u_deadline_mem`` and 15.7 mV
(2.24%) on VDD. Its current listing showed up to 7.2 mA in single M8
segments over the north row, where each 32x46 macro (6.08 x 16.8 um) had one
M7 strap for each net and a single M8 strap across it, and the nearest VSS
M9 strap of the 21.6 um pitch was 10 um away. Sign-off takes each two-port
macro at about 6.5 mW (its Liberty power and the 1.8 mW estimate), so the 18
macros draw about 94 of the 123.5 mW.

The grid was judged on the routed database of the first run, with the
supply wires removed, the grid rebuilt by ``pdngen``, and OpenROAD's static
analysis fed from the M9 pins, with the kit's layer resistances, the macro
powers above and 30 mW of logic spread by cell area. With the first grid
rebuilt, that analysis gave the same figures as sign-off.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - first: M7 5.4 um over the macros, M8 10.8 um, M9 21.6 um
     - 15.7
     - 26.8
   * - M7 2.7 um over the macros, M8 5.4 um, M9 10.8 um
     - 8.5
     - 6.7
   * - as above, M9 5.4 um
     - 7.7
     - 6.5

The second row was taken. M8 and M9 carry no signal, so their density costs
no routing tracks; M9 at 5.4 um gained under 1 mV.

Macro clocks
------------

Ten macro read clocks came 9 to 13 ps after the latest register at SS. After
the tree, a macro more than 6 ps after the registers' mean late arrival now
has its buffer moved one level up the tree, and back where that leaves it
further from the mean. In the clock-tree stage of the release run, 9 of 13
late macros moved (to 329 to 342 ps against a mean of 346 ps), and
``u_seg_mem2`` and three descriptor banks stayed (356 to 360 ps, 319 to
334 ps one level up).

Hold at the AXI4-Lite inputs
----------------------------

In shift the AXI4-Lite inputs count from the mean ``clk`` arrival, 47 ps
ahead of the gated branch at SS, which sign-off found as a 39.1 ps hold miss
at ``u_control.axil_rst_n_registered_reg``. The flow's two-corner session
could not see it. A first try gave these inputs a second hold budget against
``clk``; the flow then saw misses of 135 ps at FF, because it takes the gated
branch's latency from SS at FF too, and could not repair them. The second try
let the inputs arrive 60 ps early for hold. Its global route showed the
paths from ``axil_rst_n`` straight to the ready and valid outputs at -106.9 ps
of setup, which was taken for hold delay added on that input's net, and the
run was stopped at detailed route. The outputs were then given the same 60 ps
back in the flow, so that the feed-through paths keep their hold check
(placed: feed-through hold +37.4 ps, register path -59.7 ps to repair). The
next run showed the same -106.9 ps at global route, so the figure was the
two-corner session's and not the added delay; sign-off reads +6.2 ps on that
path. The stop cost one clock-tree and global-route pass.

ECO stage
---------

The ECO now loads the FF corner alone, since with both corners its hold
repair chased the same false misses. Its patch on the first routed database
buffered 21 ports, added 14 buffers on the held trees and 157 hold buffers
(the 60 ps budget above, which that database predates), and rerouted 360
nets. A route that kept the untouched wires then failed three times:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - wires of the 360 nets removed
     - 1.44 M markers at 30% of the first pass, DRT-1231 on
       ``u_delivery.u_drain.pending_mask[991]_reg/SE``, whose net was not
       touched and which has no changed cell within 2.5 um
   * - guides of every other net cleared (track assignment of 3,000 wires
       instead of 750,000)
     - the same markers and the same DRT-1231
   * - that pin's net removed as well
     - the same markers from 30% of the first pass on, stopped by hand at
       50%

So a patch with any change now routes the whole block again from its guides,
and a patch without changes leaves the wires as they are.

Release run
-----------

``make signoff THREADS=8`` ran from a fresh clone of commit ``f5dd6e9`` into
an empty build folder. Before its ECO stage the clone was brought to
``6f59d0c``, which changed only the ECO's route script, the testbench and
documents; the stamps of the earlier stages stayed valid. A first clone of
``3b30bf8`` had been stopped in detailed route, after its global route
showed the AXI4-Lite feed-through setup at -106.9 ps (above).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup SS worst (ps)
     - Hold FF worst (ps)
     - Note
   * - synthesis
     - 174
     -
     -
     - 81,820 cells
   * - floorplan
     - 46
     -
     -
     - new grid
   * - place
     - 581
     - +15.1
     - -59.7
     - no tree, AXI4-Lite inputs 60 ps early
   * - cts
     - 716
     - -39.4
     - -120.8
     - flow session, both corners; 1,365 hold buffers
   * - global route
     - 802
     - -106.9
     - -99.8
     - overflow 0, 24 ports buffered, 1,473 hold buffers
   * - detailed route
     - 4,861
     -
     -
     - 24,659, 4,511, 3,530, 105, 1, 0 markers by pass
   * - final
     - 431
     - -92.8
     - -92.2
     - extracted, flow session
   * - ECO patch
     - 248
     -
     - -55.2 (FF alone)
     - 110 hold buffers, 1 port buffer, 219 nets

The whole ``signoff run`` of the filled database before the ECO
(``-D stage=6_final``, 6 jobs, ``--out build/signoff/rre_6final``) took
58 minutes beside the ECO route:

::

    PASS  ir           drop/VSS 0.95843 %, 6.71 mV at u_deadline_mem.u_macro
                       drop/VDD 1.2103 %, 8.47 mV at u_rlc_state_mem.u_macro
    OPEN  slack        hold/func/SS: -0.014506 ns, scan_in[14] to
                       u_delivery.u_drain.pending_mask[1012]_reg/SI
                       output_setup/func/SS 0.006199 ns, axil_rst_n to axil_wready
                       setup/func/SS 0.013903 ns, u_delivery.u_drain.pick_slot[2]_reg/QN
                       to u_delivery.u_drain.head_slot[139]_reg/D
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad
                       between: scan_in[14]
    PASS  clocks       port skew 12.6 ps (clk), 2.8 ps (axi_clk); clock slew 31.7 ps
    PASS  drc, lvs, routing, gatesim (24 of 24), equiv, crossings, power (123.5 mW)
    SIGNOFF FAIL rre (not signed off): 24 passed; failed: ir, electrical, record

``ir`` and ``electrical`` also failed on the pending rows of the first run
(slew and VSS drop), which no longer fail, and ``record`` on the recorded
hold figure of the first run. The slew of the held test trees is repaired:
0 pins over in every mode and corner.

``scan_in[14]`` drives its first scan flop directly. The global-route stage
counts a scan flop as a buffer when it looks for bare ports, but sign-off
does not, and the flop is 14.5 ps short of hold at SS without a buffer. The
ECO's port buffering finds it, so the ECO route has to run: it routes the
whole block again from its guides (above), at about the time of the
detailed route.

.. list-table::
   :header-rows: 1

   * - Item
     - First full run
     - Release run, before the ECO
   * - setup, worst
     - +5.5 ps
     - +6.2 ps
   * - hold, worst
     - -39.1 ps (``axil_rst_n``, shift SS)
     - -14.5 ps (``scan_in[14]``, SS)
   * - slew
     - 407 pins over, 2.65 ns
     - 0 pins over
   * - bare ports
     - 19
     - 1
   * - IR drop VDD, VSS
     - 2.24%, 3.83%
     - 1.21%, 0.96%
   * - clock-pin slew, port skew
     - 32.1 ps, 14.3 ps
     - 31.7 ps, 12.6 ps

ECO and sign-off of the ECO database
------------------------------------

The ECO route, the whole block again from its guides, took 5,096 s at 8
threads and ended with 0 markers (24,495, 4,167, 3,302, 88, 4, 4, 0 by
pass). ``make signoff`` then wrote the views and ran the whole
``signoff run`` on ``7_eco`` (8 jobs, 66 minutes beside the sign-off above):

::

    PASS  slack items  setup/func/SS 0.00999 ns; output_setup/func/SS 0.003167 ns,
                       axil_rst_n to axil_wready; hold/func/FF 0.009086 ns
    PASS  electrical   slew 0 pins over, worst 0.3008 ns of 0.32;
                       port_buffers 0 ports meet logic with no buffer
    PASS  ir items     drop/VSS 0.95843 %, drop/VDD 1.2103 %
    PASS  drc, lvs, routing, gatesim, equiv, crossings, clocks, sdc, constrained
    FAIL  record       fail hold_slack_ns: 0.009086, recorded as -0.039078
    SIGNOFF FAIL rre (not signed off): 24 passed; failed: ir, slack,
                       electrical, record

Every item of ``slack``, ``electrical`` and ``ir`` passed. Those checks
failed only on the rows of ``signoff/pending`` that the clone carried from the
first full run (hold at ``axil_rst_n``, slew, port buffers, VSS drop), each
with "nothing fails under the pending row: remove the row", and ``record`` on
the first run's hold figure in ``runs/signoff.csv``. The rows were removed
and a second whole run of the same database was started with ``--record``.

.. list-table::
   :header-rows: 1

   * - Item
     - First full run
     - Release run, ECO database
   * - setup, worst
     - +5.5 ps
     - +3.2 ps (feed-through), +10.0 ps (registers)
   * - hold, worst
     - -39.1 ps
     - +9.1 ps
   * - slew
     - 407 pins over
     - 0 pins over
   * - bare ports
     - 19
     - 0
   * - IR drop VDD, VSS
     - 2.24%, 3.83%
     - 1.21%, 0.96%
   * - hold buffers
     - 1,697 (global route)
     - 1,583
   * - signal wire
     - 677 mm
     - 678 mm

The own checks of ``make signoff`` then passed, 7 of 7:

::

    PASS scan_shift: 16 chains of 845 to 846 flops, 309 s, 16 chains shift 974 cycles as described
    PASS slvt_share: 17 of 86667 standard cells are SLVT (0.0%), limit 35%
    PASS chain_balance: 16 chains of 845 to 846 flops (0.12% apart, limit 10%)
    PASS start_utilisation: 56.28%, target 56% within 1.0
    PASS hold_buffers: 0 hold cells in front of 1320 inputs of 18 macros, 1583 in the whole design
    PASS clock_tree: func, mbist, shift at SS, FF, clk at the registers 318 to 348 ps at SS
         with skew up to 30.4 ps; macros 310.7 to 354.7 ps
    RESET XCHECK PASS: 11 control outputs known for 100 cycles after a reset of 4 cycles

``make signoff`` took 302 minutes and exited with an error, from the sign-off
verdict alone.

The second whole run of the same database, with ``signoff/pending`` emptied,
``--record`` and 7 jobs, took 68 minutes:

::

    SIGNOFF PASS rre: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

The lock comparison was not applicable in the clone's folder.
