Placed setup closed in the RTL
==============================

The trial placement of commit 9184f5f missed setup at SS by 209.6 ps, with
93.1 ns of TNS. Commit 0e17dda moves three decisions a stage earlier and
adds a setup repair pass to placement. Its placement (``make place`` at 4
threads, 670 s) meets setup with 15.1 ps to spare. Timing is read at SS with
5% OCV, 10% on the macros, 35 ps setup uncertainty and wires estimated from
placement, hold at FF before any clock tree.

Causes and fixes
----------------

The worst path ran from the P2 bearer register through the 24:1 select of
the 64-bit pending masks of the drain to the P2 bitmap and the P3 drain
offset::

  u_pdcp.p2_bearer -> u_pdcp.p3_drain_offset, u_pdcp.p2_bitmap    -209.6 ps

The PDCP stage now puts its drain query at P1 and registers the answer (the
slot's pending bit and the draining flag as they stand at P2), so the mux
and its long wires sit between two registers. The bearer compares behind the
P1 and P2 forwarding selects are made one cycle early for the same reason.

The drain's held-command queue compared bearer numbers in the path from the
queue head to ``pending_any`` and the pick mask (-115 and -80 ps). The head
and arriving bearers are now kept one-hot, and the arrival's compare against
the queue is registered.

The egress restored COUNT[31:13] of a cut-through entry at D1 with a compare
and a decrement, from the delivery port, and the path from
``cut_q_bearer`` reached 1,214 endpoints at -117.6 ps. Because a cut-through
PDU's COUNT equals ``RX_DELIV`` before its own update, the upper bits are now
read at P3 and carried in a register.

After these, ``repair_design`` left chains of BUFx2 on some wide selects.
``repair_timing -setup`` after it replaces them (29 to 31 s at 4 threads).

Worst paths after
-----------------

::

  rst_n -> mac_ready (port to port)                              15.1 ps
  u_pdcp.p2_reord_low[3]_reg -> u_pdcp.p2_reord_offset[5]_reg    26.3 ps
  u_pdcp.p3_base[1]_reg -> u_edge_regfile.pdcp_rx_reord[20][30]  78.9 ps  (edge loop)
  u_deadline_mem.u_macro -> u_deadline_mem.u_collar.capture_q[3] 164.8 ps (macro read)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 9184f5f (CI run)
     - 0e17dda
   * - cells after synthesis
     - 85,059
     - 81,838
   * - flops
     - 13,429
     - 13,526
   * - placed cells (no taps, no macros)
     - 87,843
     - 84,217
   * - core (um)
     - 225.07 x 149.04
     - 224.21 x 149.04
   * - utilisation
     - 59.6%
     - 59.2%
   * - setup at SS, worst
     - -209.6 ps
     - +15.1 ps
   * - setup TNS
     - -93.1 ns
     - 0
   * - edge loop, worst
     - +32.3 ps
     - +78.9 ps
   * - macro read, worst
     - +110.7 ps
     - +164.8 ps
   * - hold at FF, worst (no tree)
     - -12.3 ps
     - -12.1 ps

The 12 bench runs pass on the new RTL with the same figures (segment rate
1.0, PDU latency 11 cycles, MBIST 5,125 cycles). Hold is left to the clock
tree stage. A delay target of 850 ps for abc was tried in synthesis and gave
the same 85,059 cells on the old RTL, so synthesis is unchanged.
