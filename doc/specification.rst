Enshrine-RRE specification
==========================

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of the
modem baseband. It accepts one segment descriptor a cycle from the MAC
demultiplexer, merges the segments of each RLC SDU, derives the PDCP COUNT,
discards duplicates, reorders each bearer and hands in-order descriptors to
the deciphering engine. Payload stays in shared memory, so the block handles
only descriptors and buffer handles. The block is implemented flat in ASAP7 at
850 MHz, with about 50,000 cells, 18 SRAM macros, memory BIST and scan. The
top module is ``rre``.

What the ports and registers show is specified in the interface document,
and this document gives the plan of the implementation. The block has not
been synthesized yet, so every cell count, area, delay and voltage drop below
is planned, not measured. Figures that rest on the SRAM models are estimates, because those
models are abstract and have typical timing only.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Core clock
     - 850 MHz (1,176 ps)
   * - AXI4-Lite clock
     - 425 MHz, divided from the core clock
   * - Cells
     - about 50,000, of which about 20,000 in the edge register file
   * - Bearers
     - ``NUM_BEARERS`` = 32, set between 24 and 32 after trial synthesis
   * - Macros
     - 18, 7,750 um2
   * - Core
     - about 202 x 135 um
   * - Latency of an in-order PDU
     - 10 cycles planned, 14 allowed
   * - MBIST
     - about 2,600 cycles planned, 50,000 allowed
   * - Scan
     - 16 chains, lengths within 10%

Units and pipeline
------------------

Every stage runs every cycle and the pipeline never stalls inside. Flow
control acts only at ``mac_ready`` (the interface document, section Flow
control). A stage name below also names the cycle in which a descriptor is in
that stage, counted from the cycle of the MAC handshake (A0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - A0
     - ingress
     - MAC handshake, input register, write of the 64-bit pass-through half
       (handle, length, PDCP SN) into the ingress FIFO
   * - H1
     - header
     - bearer configuration read, RLC edges read from the arrival port
   * - H2
     - header
     - SN check against the RLC receive window, poll detection, ingress
       FIFO read
   * - R1
     - reassembly
     - segment-table lookup, RLC status and reception-map read
   * - R2
     - reassembly
     - window check repeated on the snooped edges, byte-range merge, ingress
       FIFO entry consumed
   * - R3
     - reassembly
     - SDU completion, segment-table, RLC edge and reception-map update,
       return of merged segments
   * - P1
     - PDCP
     - reception-bitmap read
   * - P2
     - PDCP
     - PDCP edges read from the arrival port, COUNT derivation, span and
       duplicate check
   * - P3
     - PDCP
     - bitmap and edge update, store write or cut-through, drain command,
       t-Reordering start and stop requests
   * - D1
     - delivery
     - egress FIFO write from the cut-through path or a drain read
   * - D2
     - delivery
     - egress FIFO read, COUNT restore, output register at ``dec_*``

The timer unit is not a stage. It scans one bearer a cycle against
``time_base``, detects expiries and writes the deadlines of timers that were
started. The control unit holds the AXI4-Lite slave, the counters and the
MBIST status.

Edge register file
~~~~~~~~~~~~~~~~~~

The window edges of each bearer sit in the flop register file
``rre_edge_regfile``. A row holds ``RX_Next`` and ``RX_Next_Highest`` (18
bits each) and ``RX_NEXT``, ``RX_DELIV`` and ``RX_REORD`` (32 bits each), so
132 bits a bearer and 4,224 flops at 32 bearers. It has three read ports. The
arrival port reads the RLC columns at H1 and the PDCP columns at P2, each
with its own bearer address. The timer port serves the timer scan, and the
delivery port gives ``RX_DELIV`` to the COUNT restore at D2.

Every edge update closes in one cycle. The loop starts at the register, goes
through the forwarding of the same-cycle candidates from the arrival
pipeline, the timer unit and the delivery unit, the 32-bit modular compare,
the edge select and the write enable, and ends at the register. Stages that
carry a copy of a bearer's edges snoop the write bus and replace their copy
on a bearer match, so a segment and a timer expiry on one bearer always see
each other. The loop is the main timing risk of the block (section Timing
budgets).

Memory ports
~~~~~~~~~~~~

Each memory that is read and later written is read and written by one unit,
within R1 to R3 or P1 to P3, and that unit forwards every update still in
flight to its read stage. Two-port macros never see a read and a write of the
same row in one cycle, because the wrapper forwards the write data in that
case.

.. list-table::
   :header-rows: 1

   * - Memory
     - Read port
     - Write port
   * - Ingress FIFO
     - header, H2
     - ingress, A0
   * - Segment table
     - reassembly, R1
     - reassembly, R3
   * - Bearer configuration
     - header, H1, and AXI4-Lite reads in idle H1 slots
     - AXI4-Lite writes
   * - RLC receive state
     - reassembly, R1
     - reassembly, R3
   * - Timer deadlines
     - timer scan
     - timer scan, its only writer
   * - Reception bitmap
     - PDCP, P1
     - PDCP, P3
   * - Descriptor banks (single port)
     - delivery drain, D1
     - PDCP, P3, which wins over a drain read
   * - Egress FIFO
     - delivery, D2
     - delivery, D1

A drain read that loses its bank to a store write waits one cycle. The
arrival pipeline starts and stops timers by setting request flags, one per
bearer and timer, because the deadline macro has one write port and several
stages start timers. The timer scan writes the deadline on its next visit,
within 32 cycles, and treats a requested timer as running and unexpired until
then.

Inserted operations
~~~~~~~~~~~~~~~~~~~

Work that needs a memory owned by a pipeline unit enters the pipeline as an
operation in a slot that no arrival uses. An operation that has waited 16
cycles for such a slot gets one by ``mac_ready`` falling.

.. list-table::
   :header-rows: 1

   * - Operation
     - Owner
     - Slots
     - Start condition
   * - UM t-Reassembly flush
     - reassembly unit
     - 8 consecutive
     - return queue has at least 28 free places
   * - t-Reordering expiry, a bitmap walk
     - PDCP stage
     - 1
     - idle slot
   * - AXI4-Lite configuration read
     - header stage
     - 1
     - idle H1 slot
   * - Initialisation after ``rst_n``
     - every owner of a state memory
     - 32 cycles
     - ``rst_n`` rises

The start condition of the flush is derived in section Sizing decisions.
An expiry that cannot start stays pending until the next visit of the timer
scan.

Memories
--------

The 18 macros are the ASAP7 fake SRAMs of the platform. Sizes are taken from
their LEF views. Every macro sits behind a wrapper (``rre_mem_2p_*`` or
``rre_mem_1p_*``) that holds its BIST collar and scan bypass. The wrappers
carry their own simulation models, because the models shipped with the
fakeregfile macros do not match the pins of their LEF views.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - BIST_FAIL bits
   * - Segment table
     - ``fakeregfile_128x64``
     - 4
     - 8.360 x 33.600
     - 4 x 280.90 = 1,123.58
     - 0 to 3
   * - Bearer configuration
     - ``fakeregfile_32x46``
     - 1
     - 6.080 x 16.800
     - 102.14
     - 4
   * - RLC receive state
     - ``fakeregfile_32x46``
     - 1
     - 6.080 x 16.800
     - 102.14
     - 5
   * - Timer deadlines
     - ``fakeregfile_32x46``
     - 1
     - 6.080 x 16.800
     - 102.14
     - 6
   * - Reception bitmap
     - ``fakeregfile_64x64``
     - 1
     - 8.360 x 28.000
     - 234.08
     - 7
   * - Ingress FIFO
     - ``fakeregfile_64x64``
     - 1
     - 8.360 x 28.000
     - 234.08
     - 8
   * - Egress FIFO
     - ``fakeregfile_64x64``
     - 1
     - 8.360 x 28.000
     - 234.08
     - 9
   * - Descriptor banks
     - ``fakeram_256x64``
     - 8
     - 16.720 x 42.000
     - 8 x 702.24 = 5,617.92
     - 10 to 17
   * - Total
     -
     - 18
     -
     - 7,750.18
     -

The organisation of each memory follows the data flow.

- The segment table holds 512 records. An open SDU holds a context record
  (handle and PDCP SN) and a coverage record (two byte ranges and the
  last-segment flag). Macros 0 and 1 hold even SNs and macros 2 and 3 odd
  ones, at row {bearer, SN[2:1]}, so each bearer can reassemble 8 SNs.
- The three ``fakeregfile_32x46`` macros hold one row per bearer. The RLC
  receive-state row keeps the 32-bit reception map in 32 of its 46 bits.
- The reception bitmap has one row per bearer and one bit per COUNT[5:0].
  Rows at and above the bearer count are unused.
- The descriptor banks are interleaved by COUNT. The bank is COUNT[2:0] and
  the row is {bearer, COUNT[5:3]}, which gives each bearer 64 slots.
- The egress FIFO entry holds handle (32 bits), length (14), bearer (5) and
  COUNT[12:0], exactly 64 bits. The upper COUNT bits are restored at D2
  (section Sizing decisions).

The configuration macro holds CFG0 only. The two timer durations of CFG1
(32 x 24 bits) are kept in flops in the control unit, because the timer scan
needs them on every visit and the macro's only read port belongs to H1
(DR-23 in the design review). No function uses a write mask, so every macro
ties it, and its pins need neither collar nor hold buffers.

All pins of a macro are on M4 along its west edge in orientation R0. The
signal pins that carry a function are counted below, because they set the
channel widths of the floorplan.

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs with hold buffers
     - Read-data outputs
   * - ``fakeregfile_128x64``
     - 80 (7 + 7 address, 2 enables, 64 data)
     - 64
   * - ``fakeregfile_64x64``
     - 78 (6 + 6 address, 2 enables, 64 data)
     - 64
   * - ``fakeregfile_32x46``
     - 58 (5 + 5 address, 2 enables, 46 data)
     - 46
   * - ``fakeram_256x64``
     - 74 (8 address, chip and write enable, 64 data)
     - 64

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk``
     - 1,176 ps in func and mbist, 10 ns in shift
     - every register and macro
   * - ``axi_clk``
     - output pin of the clock-gate wrapper ``u_axil_clock_gate``, master
       ``clk``, edges 1, 2 and 5
     - 2,352 ps
     - AXI4-Lite slave

The chip's clock controller gives the phase of the divided clock as the
strobe ``axi_clk_en``, which is high in every second core cycle. The block
gates ``clk`` with it in an ICG wrapper near the clock root, so the AXI side
sees a 425 MHz clock with the controller's phase and both domains share one
tree. The gate passes the high phase of every second ``clk`` period, so
``axi_clk`` rises at edge 1, falls at edge 2 and rises again at edge 5 of
``clk``, with a duty cycle of 25%. The generated clock in the SDC is true only
while the strobe alternates, so the interface document requires that, and the
testbench asserts it. In shift the test enable of the gate is held by
``test_mode``, so every register shifts on ``clk``.

Paths between the two domains are timed as synchronous paths of one tree.
From ``axi_clk`` to ``clk`` and from ``clk`` to ``axi_clk`` the tightest
pair of edges is one core period apart, so such paths get 1,176 ps.

Both resets are synchronous and active low, because ASAP7 scan flops have no
asynchronous reset. A synchronous reset clears a register at the first edge
that samples it low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronous to
     - Input budget
     - Minimum low time
     - Clears
   * - ``rst_n``
     - ``clk``
     - 60 ps
     - 4 core cycles
     - the core, then 32 cycles of memory initialisation
   * - ``axil_rst_n``
     - ``axi_clk``
     - 1,060 ps
     - 4 core cycles
     - the AXI4-Lite protocol logic

The minimum of 4 core cycles gives two ``axi_clk`` edges in any phase, which
the AXI side needs, while every ``clk`` register is cleared at the first
edge. No port accepts a transfer at an edge where the reset of the logic
behind it is low. Each ready that the block drives is therefore its register
ANDed with the raw reset input, ahead of the reset's buffer tree.
``mac_ready`` uses ``rst_n``, and the AXI write and read address and write
data readies use both resets, because the registers behind them are in the
core domain. The 60 ps budget of ``rst_n`` follows from that gate (section
Timing budgets).

The MBIST status is cleared by ``bist_start`` and by both resets together,
not by ``rst_n`` alone, so it can be read after the reset that ends a test.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Timed
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
     - ``clk`` 1,176 ps, ``axi_clk`` 2,352 ps
     - functional paths and port budgets
   * - mbist
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
     - as func
     - BIST controller, collars and macro pins at speed, port budgets
   * - shift
     - ``test_mode`` 1, ``bist_mode`` 0, ``scan_en`` free
     - ``clk`` 10 ns
     - scan shift paths, capture paths and test ports

The shift mode leaves ``scan_en`` free, so that one mode times both the
shift paths and the capture paths, including those from the bypass
registers of the macros into the logic behind them. Hold is checked in every
mode at SS and FF. Modes change only while ``rst_n`` is low, and the
functional valids and readies are held low while ``bist_mode`` or
``test_mode`` is 1 (the interface document, section Modes).

In shift the test enable of the clock gate is held at 1. OpenSTA then passes
no rising edge through the gate, so the flow's own reports leave the AXI
registers untimed in that mode. Sign-off times them.

Test
----

Memory BIST
~~~~~~~~~~~

The MBIST controller runs March C- on all 18 macros at 850 MHz. Its elements
are w0 in either order, r0 w1 and r1 w0 upwards, r0 w1 and r1 w0 downwards,
and r0 in either order, which is 10 operations an address. The macros form
four groups of equal depth, each with its own address generator, and all
groups run at once: 256 rows (the 8 banks), 128 (the segment table), 64 (the
bitmap and both FIFOs) and 32 (the three ``fakeregfile_32x46``). Each macro
takes one operation a cycle, so the deepest group sets the time.

The march takes 10 x 256 = 2,560 cycles of operations. The collar input
register, the macro read and the comparator register add 3 cycles at each of
the 6 elements, and start and done take about 4 more, so a run takes about
2,582 cycles (planned), against the limit of 50,000. The margin would allow
a stronger march with more data backgrounds.

A collar muxes address, data and controls at the macro inputs in the same
cycle as the functional register, so BIST adds no cycle to any functional
memory path. The collar's own inputs are registered next to the macro, and a
comparator on the read data sets the macro's bit of BIST_FAIL.

Scan
~~~~

Scan uses 16 chains with lengths within 10% of each other, stitched by
placement. The flop count is estimated at about 10,500, so each chain holds
about 660 flops and a load takes about 6.6 us at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops (estimate)
   * - Edge register file
     - 4,224
   * - Pipeline registers, A0 to D2
     - about 1,300
   * - Macro input registers
     - about 1,300
   * - Bypass registers (the read widths of the 18 macros)
     - 1,098
   * - Queues, slot valid bits, drain state, timer flags, status bits
     - about 2,300
   * - Counters, AXI4-Lite, BIST
     - about 300

Yosys maps flops to DFFHQNx1, with DFFHQx4 excluded because it has no scan
twin. The flow swaps them to SDFHx1 in the database. SDFHx1 has only a QN
output, so each chain inverts at every flop, and the scan description gives
the inversion of each chain position. The flow adds a lockup latch (DLLx1)
where a chain crosses between clock-tree branches whose skew needs one.

In ``test_mode`` the read data of each macro comes from a scan-loadable
bypass register. The register captures the macro's inputs, folded by XOR
onto the read width, so the logic on both sides of every macro is
controllable and observable.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.5:1, wider in x, because data flows from west
to east. At the first synthesis the core area is set from the standard-cell
area of the scan-replaced netlist plus the macro area, at 56%, before taps,
buffering and the clock tree:

  core area = (cell area + 7,750 um2) / 0.56

With the planned 7,500 um2 of cells this gives 27,232 um2, so the core is
sqrt(1.5 x 27,232) = 202.1 um wide and 134.7 um high. The outline becomes the
goal on ``die_area_um2`` at RTL freeze. The free area outside the macros is
19,482 um2, so the cells start at 38% of it on average. Cell area grows by 8
to 24% up to routing, and the hold buffers of the macro inputs add about 400
to 550 um2, so the final cell density outside the macros is expected between
44% and 51%.

Zones
~~~~~

.. list-table::
   :header-rows: 1

   * - Zone
     - x (um)
     - Contents
     - Macro area (um2)
   * - West
     - 0 to 40
     - input registers at the pins, ingress FIFO about 10 um inside the west
       edge, segment-table pair 0 on the north edge and pair 1 on the south
       edge, reassembly logic between them
     - 1,357.7
   * - Centre
     - 40 to 115
     - edge register file with the header and PDCP logic around it,
       configuration, RLC state and deadline macros on the north edge,
       bitmap on the south edge, timer and AXI4-Lite logic under the north
       opening
     - 540.5
   * - East
     - 115 to 202
     - descriptor banks, four on the north edge and four on the south edge,
       delivery logic in the band between them, egress FIFO about 10 um
       inside the east edge
     - 5,852.0

The centre is 75 um wide, because the edge register file (about 3,000 um2)
with the header, PDCP, timer, AXI4-Lite and collar logic needs about
4,200 um2. In 75 x 134.7 um less 540.5 um2 of macros that starts at 44%. The
east zone is fixed by the bank row, four banks of 16.72 um and two channels of
10 um, 86.9 um in all, measured from the east edge. A trial netlist smaller
than 7,500 um2 narrows the centre, whose density must then be checked again.

Macro placement
~~~~~~~~~~~~~~~

Macros stand upright with their pin edge facing a channel. Where two macros
share a channel they form a facing pair, MY on the left and R0 on the right,
flush with the north or south core edge, so no short rows form beside them.
Macros that stand alone face their pins to the logic they serve.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Segment table 0 and 1
     - west, north edge
     - MY, R0, 12 um channel
   * - Segment table 2 and 3
     - west, south edge
     - MY, R0, 12 um channel
   * - Ingress FIFO
     - west, middle band, about 10 um from the west edge
     - R0, pins toward the input registers
   * - Configuration and RLC state
     - centre, north edge
     - MY, R0, 12 um channel
   * - Timer deadlines
     - centre, north edge, back to back with the RLC state macro
     - MY, pins toward the timer logic
   * - Reception bitmap
     - centre, south edge
     - R0, pins toward the PDCP logic
   * - Banks 0 to 3
     - east, north edge
     - MY, R0, MY, R0, two 10 um channels
   * - Banks 4 to 7
     - east, south edge
     - MY, R0, MY, R0, two 10 um channels
   * - Egress FIFO
     - east, middle band, about 10 um from the east edge
     - MY, pins toward the output registers

The macro clock pins hang on the register tree, not on a separate macro
tree, so that they are not clocked early against the collar registers.

Channel widths
~~~~~~~~~~~~~~

A channel holds, for each macro input, the functional register next to the
macro (SDFHx1, 0.365 um2), the collar mux (AO22x1, 0.131 um2), five hold
buffers (HB1xp67, 0.292 um2 together) and one XOR for the bypass capture
(0.131 um2), so 0.92 um2 an input. For each read-data output it holds the
bypass register, the bypass mux and one comparator XOR, so 0.63 um2 an
output. Every macro input needs 50 ps of hold at every corner, about 63 ps
with derate and uncertainty, which is why five hold buffers an input are
reserved. The channel width follows from the pair's cell area over the
channel length at the starting utilization of 56%.

.. list-table::
   :header-rows: 1

   * - Pair
     - Cells a macro (um2)
     - Pair (um2)
     - Length (um)
     - Width at 56% (um)
     - Planned (um)
   * - Segment table
     - 80 x 0.92 + 64 x 0.63 = 113.9
     - 227.8
     - 33.6
     - 12.1
     - 12
   * - Configuration and RLC state
     - 58 x 0.92 + 46 x 0.63 = 82.3
     - 164.7
     - 16.8
     - 17.5
     - 12
   * - Descriptor banks
     - 74 x 0.92 + 64 x 0.63 = 108.4
     - 216.8
     - 42.0
     - 9.2
     - 10

The configuration and RLC state pair is short, so a 12 um channel holds only
113 um2 of its cells at 56%. The other 52 um2 are placed in the mouth of the
channel, about 8 um past the south ends of the macros, where the centre logic
begins. The banks get 10 um, which is the most the east zone allows (DR-12 in
the design review).

Pin escapes do not widen the channels further. The segment-table macro has
216 signal pins on 31.8 um of its edge, one on every third M4 track, and the
pins escape straight into the channel on M4. About 290 functional nets leave
a segment-table pair through the open end of its channel, which offers
12 x 64 = 770 vertical tracks on M3, M5 and M7, about half of them free of
power straps and pin access. Nets that run east or west cross the macros on
M6.

Pins
~~~~

Every port has a register within a few microns of its pin. Pins on the west
and east edges are on M4 and M6, those on the north and south edges on M5
and M7, four tracks apart (0.192 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length at 0.192 um (um)
   * - West
     - ``mac_*``
     - 130
     - 25.0
   * - East
     - ``dec_*``
     - 130
     - 25.0
   * - North
     - ``axil_*`` (106), ``axil_rst_n``, ``axi_clk_en``, ``time_base``
       (16), ``clk``, ``rst_n``
     - 126
     - 24.2
   * - South
     - ``buf_*`` (34), ``sts_*`` (66), test ports (38)
     - 138
     - 26.5

The west and east pins sit in the middle bands, in front of the FIFOs. The
north macro row leaves an opening of about 40 um between the deadline macro
and the bank row, and the north pins, with the clock root and the clock gate,
sit in it. The south pins sit in the opening between the bitmap and the bank
row.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry power only, and the block's supply
pins are its M9 straps. The grid is the same for VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.7 over the macros
     - straps, which also reach the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4, and 2.7 over the macros
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - mesh
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh and supply pins

The limit is 2.5% static drop on each rail, 17.5 mV of 0.7 V at the typical
corner. The requirements note that in a hierarchy this limit is shared out
between levels, because their drops add. The block is flat, so the whole
17.5 mV belongs to this level and is measured from the M9 supply pins.

The macros are taken at 1.2 mW for a single-port and 1.8 mW for a two-port
macro, 8 x 1.2 + 10 x 1.8 = 27.6 mW (estimates). The logic is estimated at
about 12 mW, of which about 4 mW is the clock (10,500 flops at 0.48 fF of
clock pin, as much again in the tree, at 0.7 V and 850 MHz). The grid is
sized for 20 mW of logic, so that estimate can grow by two thirds. Spread
over the 19,482 um2 outside the macros, 20 mW is 1.5 uA/um2. The densest load
is a ``fakeregfile_32x46``, 2.6 mA over 102 um2 or 25 uA/um2, so the macros
set the pitches.

The drops are estimated with the layer resistances at minimum width, from
the platform for M1 to M7 and from the extraction rules for M8 (M1 70, M2 46,
M5 19, M6 12, M7 13 and M8 8.4 ohm/um). A strap that
collects i per um and is fed at both ends, L apart, drops i r L^2/8. A load I
in the middle of such a segment drops I r L/4.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Cells alone (mV)
     - Worst ``fakeregfile_32x46`` (mV)
   * - M1 and M2 rails between M5 straps
     - 0.1
     - 0.1
   * - V4 from the macro pins to M5, 24 cuts of 12 ohm
     -
     - 1.3
   * - M5 between M6 straps
     - 0.1
     - 0.3
   * - V5, 12 arrays of two cuts
     -
     - 1.3
   * - M6 to the nearest M7 straps
     - 0.2
     - 1.5
   * - M7 between M8 straps, 1.3 mA on each of two straps
     - 0.7
     - 2.5
   * - M8 between M9 straps
     - 0.2
     - 1.5
   * - V6 to V8
     - 0.5
     - 0.9
   * - Total
     - 1.8
     - 9.4

The worst point, a two-port macro in a field of cells, drops about 11 mV
(estimate), which leaves about 6 mV of the 17.5 mV for the uncertainty of the
power figures. The via arrays between M6 and M7 and between M8 and M9 use
wider cut pitches (0.078 and 0.114 um), because the default arrays break the
spacing rules of the deck. The drop is checked by sign-off on the routed
block.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, all with
5% OCV, 35 ps of setup and 8 ps of hold uncertainty. The SRAM views have
typical timing only and carry a 10% derate. Port budgets count from the mean
clock arrival at the registers.

Ports
~~~~~

The table gives what is left inside the block for a registered port, the
period less the outside delay and the setup uncertainty, before OCV and the
setup of the capturing register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside (ps)
   * - ``mac_*``
     - ``clk``
     - 470
     - 470
     - 671
   * - ``dec_*``
     - ``clk``
     - 590
     - 590
     - 551
   * - ``buf_*``, ``sts_*``
     - ``clk``
     - 530
     - 530
     - 611
   * - ``axil_*``, ``axil_rst_n``
     - ``axi_clk``
     - 1,060
     - 1,060
     - 1,257
   * - ``time_base``
     - ``clk``
     - 420
     -
     - 721
   * - ``axi_clk_en``
     - ``clk``
     - 500
     -
     - about 370 to the clock gate
   * - ``rst_n``
     - ``clk``
     - 60
     -
     - 21 to the AXI readies
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - ``clk``
     - 588
     - 588
     - 553
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk`` in shift
     - 5,000
     - 5,000
     - 4,965

The first six rows are the requirements' budgets. The test ports get half of
the period of their mode's clock. ``test_mode`` and ``bist_mode`` are held by
case analysis in every mode.

The clock gate sees ``clk`` near the root, about 300 ps before the registers
(planned insertion delay), while the budget of ``axi_clk_en`` counts from the
registers. Its path to the gate therefore gets 1,176 - 500 - 35 - 250 - 20 =
about 370 ps, taking the gate's own clock at about 50 ps and its setup at
20 ps.

``rst_n`` drives the AXI readies through one AND gate, and their 1,060 ps
output budget counts from an ``axi_clk`` edge that can come one core period
after ``rst_n`` changes. The input and the gate share 1,176 - 1,060 - 35 =
81 ps. The input gets 60 ps, and the gate, its port buffers and wires get
21 ps. At SS an AND2x2 alone takes about 30 ps and each port buffer about
25 ps, so this path is expected to miss by about 60 ps at equal mean clock
arrivals (DR-22 in the design review, open). ``rst_n`` to ``mac_ready`` has
1,176 - 60 - 470 - 35 = 611 ps, and ``axil_rst_n`` to the AXI readies has
2,352 - 1,060 - 1,060 - 35 = 197 ps.

Macro read path
~~~~~~~~~~~~~~~

The macros' views give 218 ps from clock to read data. With the 10% derate
that is 240 ps at the pin, and the test-mode bypass mux on every read-data
bit adds 45 to 65 ps at SS, so macro read paths are budgeted from about
300 ps at the first gate. That leaves about 1,176 - 35 - 300 - 30 - 40 =
770 ps for the logic after a macro, taking 30 ps of setup and 40 ps of OCV.
On the input side the collar register sits next to the macro, so the 50 ps
setup of the macro (55 ps derated) is met with room, and hold is the concern
(section Floorplan).

Edge update loop
~~~~~~~~~~~~~~~~

The loop of section Units and pipeline must close in 1,176 ps at SS, with the
read ports fanning out to the header, timer and delivery logic. The budget is
planned as follows. Long paths are fixed in the RTL before RTL freeze.

.. list-table::
   :header-rows: 1

   * - Step
     - Planned (ps)
   * - Clock to output of the edge register
     - 80
   * - Forwarding, bearer match of three candidates and select
     - 120
   * - 32-bit modular compare
     - 250
   * - Edge select and write enable
     - 100
   * - Write fan-out to 32 rows of 132 bits
     - 200
   * - Wires across the centre
     - 150
   * - Setup of the register, OCV and uncertainty
     - 115
   * - Total
     - 1,015

That leaves about 160 ps of margin.

Latency
~~~~~~~

An in-order, unsegmented PDU is accepted in cycle A0 and handed over in cycle
D2 when ``dec_ready`` is high, so its latency is 10 cycles. The limit of 14
leaves four cycles for registers that placement may need on the long wires.
The BIST collars add no cycle.

Sizing decisions
----------------

The thresholds below count the descriptors still in flight when ``mac_ready``
falls. The nine stages A0 to P3 hold nine of them, and the registered count
and the registered ready add two cycles, so at most 11 descriptors reach a
queue or the store after the condition is seen.

Store span
~~~~~~~~~~

Each bearer has 64 store slots, one for each COUNT[5:0]. A PDU is kept only
when it lies less than 48 above ``RX_DELIV``, which leaves 16 slots behind
``RX_DELIV`` for PDUs that are delivered in COUNT order but not yet read by
the drain. A slot is free again only when the drain has read it. A PDU of
COUNT c lands on the slot of c - 64, which is still unread only when the
drain backlog b of its bearer is at least 64 - D, with D = c - ``RX_DELIV``.
When a gap of 47 closes, b reaches 47 plus the 11 PDUs in flight, 58, which
is below 64, so an in-order PDU (D = 0) always finds its slot. A PDU far
ahead that is in flight at that moment can still find its slot unread and is
counted in LAG_DISCARDS (DR-17 in the design review, open).

AM receive span
~~~~~~~~~~~~~~~

The RLC AM window of the protocol is 2,048 or 131,072 SNs, but the block keeps
only the 32 SNs from ``RX_Next`` up, because the reception map takes 32 bits
of the 46-bit RLC state row. SNs beyond are discarded and retransmitted by
the peer. While the RLC and PDCP edges of a bearer point at the same SDU, 32
is inside the PDCP span of 48.

Reassembly slots
~~~~~~~~~~~~~~~~

The segment table holds 512 records, two for each open SDU, so 512 / (32 x 2)
gives 8 slots a bearer, one for each SN[2:0]. A segment is admitted only when
its SN lies less than 8 above ``RX_Next``, so the SNs that can be open always
map to different slots.

Flow-control thresholds
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Condition (the interface document, section Flow control)
     - Derivation
   * - egress queue above 48 of 64
     - 16 places for the 11 cut-through PDUs in flight. A drain writes the
       egress FIFO only when it has room.
   * - return queue below 20 free places of 32
     - 11 handles from descriptors in flight, one a descriptor at most, plus
       the 8 handles of one flush, plus one
   * - drain backlog of 16
     - the 16 slots behind ``RX_DELIV``
   * - inserted operation waiting 16 cycles
     - bounds the wait of a flush or an expiry under full load

A flush starts only with 28 free places, the 20 of the ``mac_ready``
condition and its own 8. The handles still to come are then at most the 11
from descriptors in flight, 8 from a flush that is still emptying and 8 from
the new flush, 27 in all, so the return queue never overflows.

The egress carries one descriptor a cycle, and a cut-through PDU, which cannot
wait, takes the write port of the egress FIFO before a drain. A stored
backlog therefore drains only in cycles in which no cut-through PDU is
written. Under a load of unsegmented in-order PDUs at one a cycle a backlog
does not drain, and ``mac_ready`` falls once it reaches 16 (DR-25 and DR-26
in the design review).

COUNT restore
~~~~~~~~~~~~~

The egress FIFO keeps only COUNT[12:0]. At D2 the upper bits are restored from
the delivery port as ``RX_DELIV[31:13]``, less one (modulo 2^19) when
COUNT[12:0] is not below ``RX_DELIV[12:0]``. This is exact while
``RX_DELIV`` is less than 8,192 above every queued entry of its bearer. A
bearer has at most 64 queued entries, and between two of them ``RX_DELIV``
moves by at most 64 through deliveries and t-Reordering expiries, so the
distance stays below 64 x 64 + 64 = 4,160. The UM window move of the
interface document can move ``RX_DELIV`` by up to the PDCP window in one step,
which breaks this bound (DR-20 in the design review, open).
