Trial placement at the slow corner
==================================

The flow was taken through global placement (``make place``: floorplan, scan
swap, timing-driven global placement, scan stitching, ``repair_design``,
legalisation) several times as the RTL came together. Timing is read at SS
with 5% OCV, 10% on the macros, 35 ps setup uncertainty and wires estimated
from placement.

Free test inputs in the flow constraints
----------------------------------------

The first runs used flow constraints that left ``test_mode``, ``scan_en`` and
``bist_mode`` free at half the period, so that one pass would repair the
functional, march and shift paths. The worst paths all started at those
pins::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: axil_regs[10][17]_reg
     ... 22 x BUFx16f_ASAP7_75t_R in series (load_slew3838 ... load_slew3661)
                            -623.6   slack (VIOLATED)

  Startpoint: test_mode (input port clocked by clk)
  Endpoint: u_edge_regfile.edges[29][92]_reg
                            -996.1   slack (VIOLATED)

``repair_design`` had buffered the 7,500-load ``scan_en`` net as a chain, and
``test_mode`` selects the bypass mux on every macro read path, so its budget
started every macro path 588 ps late. Neither path exists in a sign-off mode.
The fix: a fanout limit of 24 in placement, and flow constraints that hold
``test_mode`` and ``bist_mode`` at 0 and take ``scan_en`` off setup (its
shift paths stay in for hold).

The raw reset in the functional paths
-------------------------------------

Timing the same placed database with the ``func`` mode's constraints showed
the reset pin in the worst paths::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_control.counters[2][31]_reg
    400.00 input external delay, fanout6928 ... fanout6922 (BUFx2), AND3x1,
    16 x OR3x1 (counter carry)   -543.59 slack (VIOLATED)

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: sts_valid (output port clocked by clk)
                                 -349.28 slack (VIOLATED)

The pin fed the synchronous reset of 12,000 flops, and the valids and readies
that are ANDed with it hung deep in that buffer tree. The port handshakes
also reached the event counters through it. The fix, in the RTL: the core
reset is registered once, so the pin drives only that register, the
``mac_ready`` AND and the control unit's ready condition; the counters take
registered events; the queues count their handshakes without the reset.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - Utilisation
     - Worst setup (ps)
     - Worst hold at FF (ps)
     - Worst path
   * - 32 bearers, test pins free
     - 90,868
     - 59.6%
     - -893
     - -11.7
     - ``test_mode`` to the bypass muxes
   * - flow constraints fixed, RTL changing during the run (bearer count not recorded)
     - 87,818
     - 59.7%
     - -578
     - -12.9
     - ``u_egress.cut_q_bearer`` to ``u_drain.pending_any``
   * - CI run of commit 0207950
     - 86,828
     - 59.4%
     - -177
     - -11.8
     - ``u_pdcp.p2_bearer`` to ``u_pdcp.p2_bitmap``
   * - CI run of commit 9184f5f (queue of 12 drain commands)
     - 87,843
     - 59.6%
     - -210
     - -12.3
     - ``u_pdcp.p2_bearer`` to ``u_pdcp.p3_drain_offset``

In the second run the edge-update loop (``u_pdcp.p3_base`` to
``u_edge_regfile.pdcp_rx_deliv``) had 72.9 ps of slack and the worst macro
read path (``u_deadline_mem`` to ``u_op_insert``) 115.6 ps. The worst paths
are logic depth in the delivery unit: the cut-through's bearer selects the
pending-read mask and the drain's rotation in the same cycle.

In the CI run of commit 0207950 (registered core reset, flow constraints
with the test pins held) the cut-through path was gone from the top, and the
worst path is the PDCP stage's bitmap forwarding, selected by the bearer
compare of the P2 item against the P3 item::

  u_pdcp.p2_bearer[0]_reg  u_pdcp.p2_bitmap[43]_reg   -176.6 (VIOLATED)
  u_pdcp.p2_bearer[0]_reg  u_pdcp.p3_drain_offset[5]  -162.2 (VIOLATED)
  u_pdcp.p3_base[1]_reg    u_edge_regfile.pdcp_rx_reord[21][26]   73.3 (MET)
  u_deadline_mem.u_macro   u_deadline_mem.u_collar.capture_q[28]  116.4 (MET)

The CI run of commit 9184f5f, with the queue of held drain commands, has
the same worst path, now -209.6 ps (TNS -93.1 ns); the edge-update loop had
32.3 ps of slack and the worst macro read 110.7 ps.

Placement overflow was 0.098 at a target density of 0.62, and the density
outside the macros was 47% west, 51% centre and 44% east, so the centre zone
is not crowded (DR-09).

Open
----

Placed setup is not within 5% of the period (-59 ps). The next step is in the
RTL: compare the P2 item's bearer with the P3 item's a cycle earlier, at P1,
so the bitmap forwarding select comes from a register. Hold at the
macro inputs (about -13 ps before the clock tree) is left to the clock-tree
stage. Nothing here was routed, and no figure rests on extracted wires.
