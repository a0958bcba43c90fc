Enshrine-RRE integration notes
==============================

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of the
modem baseband. It is delivered as one flat hard block in ASAP7, the top
module ``rre``, clocked at 850 MHz. It serves 24 bearers (``NUM_BEARERS``,
readable in the BEARERS register). These notes give what the chip needs to
connect, clock, reset and test it. Ports and behaviour are specified in the
interface document, and the implementation plan in the specification.

Clocks
------

``clk`` is the only clock input. The AXI4-Lite port runs on ``axi_clk``,
which the block makes from ``clk`` with its clock gate ``u_axil_clock_gate``
and the strobe ``axi_clk_en`` from the chip's clock controller.

- ``axi_clk_en`` must be high in exactly every second core cycle, from before
  ``axil_rst_n`` rises and for as long as the AXI4-Lite port is used. The
  timing of the block rests on this rule.
- ``axi_clk`` rises at the ``clk`` edge that ends a cycle in which
  ``axi_clk_en`` is high. The AXI4-Lite master must run on the controller's
  425 MHz clock with that phase, because the port's budget counts from
  ``axi_clk``.
- In the shift mode ``clk`` runs at 100 MHz and ``axi_clk`` follows it
  without division.

There is no asynchronous clock, and no port needs a synchronizer.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Driven from
     - Input delay at most
     - Low for at least
     - Clears
   * - ``rst_n``
     - a register on ``clk``
     - 400 ps
     - 4 core cycles
     - the core, then 32 cycles of memory initialisation
   * - ``axil_rst_n``
     - a register on ``axi_clk``
     - 1,060 ps
     - 4 core cycles
     - the AXI4-Lite protocol logic

Both resets are synchronous and active low. The 400 ps input budget of
``rst_n`` leaves 271 ps inside the block for its path to ``mac_ready``, which
is the ready register ANDed with the raw reset. At power-on both resets are
held low together, which also clears the MBIST status. Their release order
is free. After ``rst_n`` rises, ``mac_ready`` and the AXI4-Lite address
readies rise within 40 cycles, and traffic must wait for them. In the
sources after release 1.1, ``dec_valid``, ``buf_valid`` and ``sts_valid``
are also low in every cycle in which ``rst_n`` is low, through one gate from
the pin, which leaves 151 ps inside the block for the path from ``rst_n`` to
``dec_valid``.

The AXI4-Lite readies follow ``rst_n`` one ``axi_clk`` edge late. An access
accepted at the first ``axi_clk`` edge at which ``rst_n`` is low completes
with SLVERR and has no effect, and a read returns 0, so software should not
rely on an access made while it lowers ``rst_n``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``bist_mode``
     - ``scan_en``
     - ``clk``
   * - func
     - 0
     - 0
     - 0
     - 850 MHz
   * - mbist
     - 0
     - 1
     - 0
     - 850 MHz
   * - shift
     - 1
     - 0
     - 1 to shift, 0 to capture
     - 100 MHz

A mode is entered and left only while ``rst_n`` is low. In mbist and shift
every valid and ready of the functional ports, the AXI4-Lite outputs
included, is held low at the port, so the chip sees no transfer. The reset
that ends a test clears the block's state before traffic resumes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``mac_*``
     - west
     - ``clk``
     - 470
     - 470
   * - ``dec_*``
     - east
     - ``clk``
     - 590
     - 590
   * - ``buf_*``, ``sts_*``
     - south
     - ``clk``
     - 530
     - 530
   * - ``axil_*``, ``axil_rst_n``
     - north
     - ``axi_clk``
     - 1,060
     - 1,060
   * - ``time_base``
     - north
     - ``clk``
     - 420
     -
   * - ``axi_clk_en``
     - north
     - ``clk``
     - 500
     -
   * - ``clk``, ``rst_n``
     - north, centre
     - ``clk``
     - 400 (``rst_n``)
     -
   * - ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_in``,
       ``scan_out``
     - south
     - ``clk``
     - 588 in func and mbist, 5,000 in shift
     - 588 in func and mbist, 5,000 in shift
   * - ``scan_en``
     - south
     - ``clk`` in shift
     - 5,000
     -
   * - ``test_mode``, ``bist_mode``
     - south
     - static in each mode
     -
     -

Delays are the outside share of the period, at SS with 5% OCV. The test
ports get half of the period of the mode's clock. In shift the functional
ports keep their func budgets, and the AXI4-Lite ports count from ``clk``.
Each budget counts from the clock's arrival at one register of the block
near the mean arrival of all its registers (the ``-reference_pin`` of the
constraints), so a chip timer that uses the constraints counts from the
block's own tree.

Pin order
---------

Every signal pin is a 0.024 x 0.24 um rectangle across the die edge,
0.192 um (four tracks) from the next one, on M5 on the north and south edges
and on M4 on the east and west edges. Buses run in ascending bit order, from west
to east on the north and south edges and from south to north on the east and
west edges. ``rre_pins.csv`` gives every port with its direction, edge,
layer, centre (um), size and position along its edge. The groups are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Positions
     - Ports, in order
     - Layer
     - Span (um)
   * - north
     - 1 to 107
     - ``axil_*`` in name order: ``araddr``, ``arready``, ``arvalid``,
       ``awaddr``, ``awready``, ``awvalid``, ``bready``, ``bresp``,
       ``bvalid``, ``rdata``, ``rready``, ``rresp``, ``rst_n``, ``rvalid``,
       ``wdata``, ``wready``, ``wstrb``, ``wvalid``
     - M5
     - x 93.276 to 113.820
   * - north
     - 108 to 110
     - ``clk``, ``rst_n``, ``axi_clk_en``
     - M5
     - x 114.204 to 114.780
   * - north
     - 111 to 126
     - ``time_base[0]`` to ``time_base[15]``
     - M5
     - x 114.972 to 117.852
   * - east
     - 1 to 130
     - ``dec_desc[0]`` to ``dec_desc[127]``, ``dec_ready``, ``dec_valid``
     - M4
     - y 64.332 to 89.100
   * - south
     - 1 to 4
     - ``bist_done``, ``bist_fail``, ``bist_mode``, ``bist_start``
     - M5
     - x 103.356 to 103.932
   * - south
     - 5 to 38
     - ``buf_handle[0]`` to ``buf_handle[31]``, ``buf_ready``,
       ``buf_valid``
     - M5
     - x 104.124 to 110.460
   * - south
     - 39 to 71
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``
     - M5
     - x 110.652 to 116.796
   * - south
     - 72 to 138
     - ``sts_data[0]`` to ``sts_data[63]``, ``sts_ready``, ``sts_valid``,
       ``test_mode``
     - M5
     - x 116.988 to 129.660
   * - west
     - 1 to 130
     - ``mac_desc[0]`` to ``mac_desc[127]``, ``mac_ready``, ``mac_valid``
     - M4
     - y 64.332 to 89.100

The supply pins are the block's M9 straps, 1.6 um wide and running from
y 2.151 to 151.209 um: 21 of VSS from x 3.16 um and 21 of VDD from
x 8.56 um, each net every 10.8 um, so VDD and VSS alternate every 5.4 um.
``rre_pins.csv`` lists each strap as a row with the edge ``area``. The
block's static drop limit of 2.5% is counted from those pins, so the chip's
own drop above them comes on top. Signals of the block use M1 to M7 only.

Hand-off views
--------------

``make views`` builds the views from the database of the ECO stage,
``build/rre/7_eco.odb``, into ``build/rre/views``. Each is written by a
script that finds its objects in the database by query. The folder is
rebuilt whole when the database, its chain report or synthesised netlist,
the constraints, the view scripts or the sources that the MBIST figure
rests on change.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rre.gds``
     - the final layout, a copy of ``7_eco.gds`` (streamed by KLayout, the
       macros as black boxes)
   * - ``rre.lef``
     - abstract of 228.528 x 153.36 um with the 524 signal pins, VDD and VSS
       as 21 M9 strap shapes each, and obstructions on M1 to M9 and the
       threshold-voltage layers that cover the block except a clear ring
       around every pin shape
   * - ``rre_SS.lib``, ``rre_TT.lib``, ``rre_FF.lib``
     - late timing model of the func mode, one corner a file: setup and
       hold of the inputs, the longest delay of every output arc
   * - ``rre_SS_early.lib``, ``rre_TT_early.lib``, ``rre_FF_early.lib``
     - early timing model of the same cell: the same setup and hold, the
       shortest delay of every output arc
   * - ``rre_SS_ports.txt`` and the same at TT and FF
     - the layout's port figures that set both models
   * - ``rre_SS_raw.lib`` and the same at TT and FF
     - OpenSTA's model before its figures are set, kept for reference
   * - ``rre_synth.v``
     - netlist as synthesised: BIST controller and collars in, flops not yet
       swapped for scan flops (``1_synth.v``)
   * - ``rre.v``
     - final netlist from the database, scan-inserted and stitched, without
       filler and tap cells
   * - ``rre_SS.spef``, ``rre_TT.spef``, ``rre_FF.spef``
     - parasitics of the routed layout
   * - ``rre_func.sdc``, ``rre_mbist.sdc``, ``rre_shift.sdc``
     - constraints of each mode, each standalone
   * - ``rre_pins.csv``, ``rre_pins.txt``
     - pin order, and its summary by bus
   * - ``rre_scan.json``, ``rre_scan.txt``
     - scan description, and its summary by chain
   * - ``rre_mbist.json``, ``rre_mbist.txt``
     - MBIST description, and its summary by macro

The views described here are those of release 1.0. They were built by the
``make views`` step of the release run, ``make signoff THREADS=8`` from a
fresh clone of the release commit into an empty build folder (the release
notes name the commit, and the run record "Release 1.0: make signoff from a
clean clone, and the release run" gives the run). The step took 2,028 s at
eight threads: 420 to 484 s for the model of each corner, 137 to 154 s for
the constraints of each mode, 119 s for the bench run and 73 s for the
checks. ``make views-timing`` (about 510 s, the last step of ``make signoff``) and
``make views-faults`` (76 s, after it) ran on the same build folder.

The LEF and the timing models described below come from a later
``make views THREADS=3`` with the view scripts of this document, run on a
copy of the release build folder (its ECO database, chain report and
synthesised netlist) with the release run's sign-off folder beside it. It
took 3,997 s at three threads, of which 974 to 1,115 s went to the model of
each corner. Its other views are the same files as the release run's, apart
from the date line of the SPEF files and the sources named in
``rre_mbist.json``, and its late models are the release run's byte for
byte. ``make views-timing`` (711 s) and ``make views-faults`` (89 s) then
ran on the same copy.

The views of release 1.1 are built the same way by ``make readback-views``
at commit 5a49111
from the database of the read-back ECO, ``build/readback/9_readback.odb``,
into ``build/readback/views``, with the chain report of the ECO
(``build/readback/reports/scan_chains.txt``). They differ from those of
release 1.0 only where the ECO does: its 16 cells and 4 registers in the
netlists, the SPEF and the GDS, and chain 13 of the scan description, which
holds the 4 new registers at positions 223, 226, 231 and 234 and has 932
flops. The pins and the LEF are those of release 1.0. The constraints
differ only in the reference register of the ``clk`` port budgets,
``u_reassembly.r3_base[1]_reg`` in place of
``u_reassembly.verdict_sn[18]_reg``, because the new registers move the
mean clock arrival that picks it. The step (the
ECO's run record) took about 35 minutes at three threads beside the ECO's
sign-off, with the three corners' models written side by side, and every
view check passed: 566 pin shapes clear of the obstructions, the scan
trace equal to the chain report flop by flop, and 5,125 cycles of MBIST.
``make readback-views-timing`` then held the models of the ECO database
against its sign-off run: 1,146 late figures from 38.9 ps pessimistic to
6.0 ps optimistic and 1,146 early figures from 28.6 ps pessimistic to 6.0 ps
optimistic, none optimistic by more than 10 ps, the same ranges as on the
release 1.0 database.

The views of release 1.2 are built by ``make views`` inside ``make signoff``
of the sources, from the layout of the repaired RTL (the run record "The
repaired sources: make signoff from a clean clone"). The step took about
400 s at eight threads, with the three corners' models written side by side,
and every view check passed: 566 pin shapes, 16 chains of 981 to 982 flops
equal to the chain report, 5,125 cycles of MBIST. The models hold nine
combinational arcs, since ``dec_valid``, ``buf_valid`` and ``sts_valid``
are reached from ``rst_n`` through one gate (the design review, DR-57), and
``make views-timing`` also compares each of the nine outputs over the paths
that the clock launches alone, because the worst path of such an output
can start at the input and hide its clock-to-output arc. On that layout:
1,173 late figures from 40.3 ps pessimistic to 6.5 ps optimistic and 1,173
early figures from 28.4 ps pessimistic to 6.5 ps optimistic, none optimistic
by more than 10 ps. The ranges of the tables below are those of release
1.0.

Abstract
~~~~~~~~

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` covers every layer
that holds shapes with one rectangle, 0.12 um larger than the die on each
side, and so buries the pins of the block under its own obstruction. The
view script cuts that rectangle back on the pin layers: M4 and M5 for the
signal pins and M9 for the supply straps. Each pin shape keeps a clear ring
as wide as the spacing that the layer's spacing table asks between a wide
shape and the pin over the pin's length, found in the technology of the
database. The rest of each pin layer stays obstructed, and M1 to M3 and M6
to M8 are covered whole.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pin shapes
     - Clear ring (um)
     - Obstruction rectangles
   * - M4
     - 260 signal pins, west and east edges
     - 0.072
     - 261
   * - M5
     - 264 signal pins, north and south edges
     - 0.072
     - 267
   * - M9
     - 42 straps of VDD and VSS
     - 1.0
     - 45
   * - M1 to M3, M6 to M8
     - none
     -
     - one each

A signal pin lies across the die edge, so its ring opens to the outside and
a chip route reaches the pin on its own layer from beyond the edge. A strip
of 0.024 um of obstruction is left between the rings of two neighbouring
pins, which stand 0.192 um apart. M9 asks 1.0 um next to a shape wider than
1 um over a run longer than 1.8 um, so 1.8 um of the 3.8 um between a VDD
and a VSS strap stay obstructed.

Timing model
~~~~~~~~~~~~

The model is the cell ``rre`` with one clock pin, ``clk``. Each corner is
written in an OpenROAD session of its own, with that corner's libraries and
parasitics only, from the func constraints (``flow/sdc/rre_func.sdc``). The
session reads the constraints without the driving cell of ``clk`` and
without the port budgets and the uncertainty, and times every port against
its clock edge alone. OpenSTA's ``write_timing_model`` gives the pins, their
capacitance, the arcs and the shape of each delay table. It leaves out
every arc of a clock made inside the block, so ``axi_clk`` is deleted
before the model is written and ``clk`` reaches the AXI4-Lite registers
through the gate. OpenSTA's own figures lay from 15 ps pessimistic to 37 ps
optimistic against sign-off (setup of the ports and hold of the inputs, at
the three corners, ``make views-timing`` on the uncalibrated files of the
views of RTL 0e17dda; not measured again on this release), so
the setup and hold of each input, and the longest and the shortest delay
from ``clk`` to each output and from each input to each output that it
reaches, are then set to those of the flat layout in the same session
(``scripts/calibrate_timing_model.py``). The figures give two libraries of
the cell a corner: the late model ``rre_SS.lib`` (library ``rre_SS``) with
the longest delays, and the early model ``rre_SS_early.lib`` (library
``rre_SS_early``) with the shortest. Both hold the same setup and hold of
every input. A delay table is moved as a whole, at the load of the
constraints (3 fF) plus the pin's own capacitance, so that the slower of its
rise and fall gives the layout's longest delay in the late model and the
faster gives the shortest delay in the early one.

A chip timer reads the late model as the maximum library of a corner and
the early one as its minimum library, so that setup is timed with the
longest delays and hold with the shortest. In OpenSTA::

   read_liberty -corner SS -max rre_SS.lib
   read_liberty -corner SS -min rre_SS_early.lib

The early delays are not a second timing group of each arc in the late file
(``min_delay_arc``), because OpenSTA 3.1.0 keeps only the first timing group
of a pin, related pin and timing type, and would then time setup and hold
with the same delay. Read alone, the late model times hold at the outputs
with the longest delays, up to 238.2 ps optimistic at SS in the comparison
of the release run.

- The arcs count from an ideal edge at the ``clk`` pin. The chip's timer
  must propagate the clock to the pin and add the arrival there.
- ``axi_clk`` is made inside the block, so the AXI4-Lite arcs refer to
  ``clk``. The chip must time those ports on a clock of 2,352 ps whose rising
  edges are those of ``clk`` that end a cycle with ``axi_clk_en`` high.
- The figures include the block's 5% OCV and the 10% derate of the macros,
  but no uncertainty. The chip must set the uncertainty and must not derate
  the cell ``rre`` again.
- The figures of each input include the BUFx4_ASAP7_75t_R driver that the
  constraints assume, with its delay into the pin.
- Input-to-output arcs are combinational in both models: ``axil_rst_n`` to
  ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
  ``axil_rvalid``, and ``rst_n`` to ``mac_ready``, six in all. From release
  1.2 on, ``rst_n`` also reaches ``dec_valid``, ``buf_valid`` and
  ``sts_valid``, nine in all. The readies and valids also have their clock
  arcs.

``make views-timing``, run after ``make signoff`` on the same build folder,
puts each model into a chip-level session with sign-off's port budgets,
each counted from its reference register's arrival at that corner, and with
the clock reaching the model's pin as it reaches the block's first clock
buffer at sign-off. The session reads the late model with ``-max`` and the
early one with ``-min``. It compares every port's worst setup slack (the late
figures) and worst hold slack (the early figures) with sign-off's. Sign-off's
own record (``timing/func/<corner>/sta.tsv`` of its output folder) gives the
worst setup and hold slack of every output and of each input where it is
the worst start of some endpoint. For the other
inputs the figure comes from a flat session of the same database,
parasitics and constraints, which the script first checks against every
port figure of sign-off's record (571, 570 and 572 figures at SS, TT and FF,
all within 0.05 ps). The check fails where the model is optimistic by more
than 10 ps.

The comparison covers 764 figures a corner: the setup and the hold of each
of the 382 timed ports, the outputs included. A positive difference is a
model more optimistic than sign-off. For a late figure that is a
clock-to-output delay shorter than sign-off's or a setup need smaller than
sign-off's. For an early figure it is a shortest clock-to-output delay
longer than sign-off's or a hold need smaller than sign-off's.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` ports, late (ps)
     - ``clk`` ports, early (ps)
     - AXI4-Lite ports, late (ps)
     - AXI4-Lite inputs, early (ps)
     - AXI4-Lite outputs, early (ps)
   * - SS
     - -3.3 to +3.4
     - -3.3 to +5.4
     - -38.9 to +6.0
     - -28.6 to +6.0
     - -4.9 to +6.0
   * - TT
     - -2.6 to +1.8
     - -2.6 to +1.8
     - -23.3 to +3.5
     - -24.1 to +3.5
     - +0.2 to +3.5
   * - FF
     - -5.5 to +4.4
     - -5.5 to +4.4
     - -14.0 to +2.1
     - -22.1 to +2.1
     - +2.1 to +3.6

The ``clk`` ports lie within 5.5 ps, late and early. The model counts from
an ideal edge at its pin, while sign-off drives ``clk`` through a BUFx4,
whose slow edge delays the first clock buffers by a few ps. The AXI4-Lite
inputs other than ``axil_rst_n`` are up to 38.9 ps pessimistic in setup and
up to 28.6 ps in hold at SS (one figure for every input), because sign-off
credits the clock path from ``clk`` through the gate that the reference
register and the capturing register share. A chip timer cannot credit that
path, because the chip's clock to the AXI4-Lite master shares none of it.
The AXI4-Lite outputs and the ``axil_rst_n`` paths to the readies lie up to
6.0 ps optimistic, late and early, within the check's 10 ps. The early
figures of the models themselves span these ranges (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest ``clk`` to output, ``clk`` ports
     - Shortest ``clk`` to output, AXI4-Lite ports
     - Shortest input to output
     - Hold need of the inputs
   * - SS
     - 328.4 to 487.7
     - 338.4 to 372.6
     - 70.7 to 180.2
     - 2.5 to 206.7
   * - TT
     - 247.9 to 369.1
     - 249.3 to 271.8
     - 52.6 to 136.0
     - 20.7 to 161.9
   * - FF
     - 200.6 to 301.6
     - 197.2 to 213.2
     - 41.7 to 109.4
     - 28.8 to 140.7

The clock-to-output delays count from the ``clk`` pin and include the
block's clock tree, and the hold need counts from the same pin. Some ports
of each interface, worst setup or hold slack in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - SS sign-off / model
     - TT sign-off / model
     - FF sign-off / model
   * - ``mac_valid``
     - setup
     - 20.7 / 17.4
     - 195.2 / 197.0
     - 283.9 / 288.4
   * - ``mac_valid``
     - hold
     - 90.6 / 94.0
     - 60.2 / 57.5
     - 41.9 / 36.4
   * - ``mac_ready`` (from ``rst_n``)
     - setup
     - 51.5 / 51.5
     - 112.7 / 112.7
     - 146.6 / 146.6
   * - ``mac_ready`` (from ``rst_n``)
     - hold
     - 172.2 / 172.2
     - 128.0 / 128.0
     - 101.4 / 101.4
   * - ``dec_ready``
     - setup
     - 28.6 / 25.3
     - 183.1 / 184.9
     - 264.8 / 269.2
   * - ``dec_ready``
     - hold
     - 50.9 / 54.3
     - 32.7 / 30.0
     - 22.0 / 16.5
   * - ``dec_valid``
     - setup
     - 277.5 / 280.8
     - 355.9 / 353.2
     - 401.1 / 395.6
   * - ``dec_valid``
     - hold
     - 100.1 / 96.8
     - 67.2 / 69.0
     - 47.7 / 52.1
   * - ``buf_ready``
     - setup
     - 24.9 / 21.6
     - 209.3 / 211.1
     - 308.6 / 313.0
   * - ``buf_valid``
     - setup
     - 270.8 / 274.1
     - 371.8 / 369.1
     - 430.1 / 424.5
   * - ``sts_ready``
     - hold
     - 78.0 / 81.3
     - 59.1 / 56.4
     - 44.7 / 39.1
   * - ``sts_valid``
     - setup
     - 251.9 / 255.3
     - 353.9 / 351.2
     - 412.3 / 406.8
   * - ``time_base[0]``
     - hold
     - 69.7 / 73.0
     - 38.8 / 36.1
     - 19.4 / 13.9
   * - ``axil_awvalid``
     - setup
     - 788.6 / 749.7
     - 947.8 / 924.5
     - 1,032.1 / 1,018.1
   * - ``axil_awvalid``
     - hold
     - 181.5 / 152.9
     - 119.6 / 95.5
     - 81.7 / 59.5
   * - ``axil_rdata[0]``
     - setup
     - 1,139.2 / 1,144.6
     - 1,175.8 / 1,175.2
     - 1,197.0 / 1,192.5
   * - ``axil_rdata[0]``
     - hold
     - 90.8 / 85.8
     - 61.1 / 61.4
     - 43.6 / 47.2
   * - ``axil_wready`` (from ``axil_rst_n``)
     - setup
     - 9.6 / 15.6
     - 65.2 / 68.8
     - 96.2 / 98.3
   * - ``axil_wready`` (from ``axil_rst_n``)
     - hold
     - 69.4 / 75.3
     - 49.6 / 53.1
     - 37.8 / 39.9

The sign-off figures are those of the release run's own sign-off of this
database (``build/signoff/rre``). The tables come from
``build/rre/views/rre_timing_model.txt`` and ``rre_SS_ports.txt`` with its
TT and FF copies, written by the later views run on a copy of the release
build folder that the section Hand-off views describes. Its late figures
are the release run's to the last digit.

Constraints
~~~~~~~~~~~

Each SDC is written by ``write_sdc`` from the final database with the
libraries and parasitics of all three corners loaded, so that the register
from which the budgets count (the ``-reference_pin``) is the one nearest
the mean clock arrival at every corner. Every ``source`` and helper call of
``flow/sdc/rre_*.sdc`` is resolved, so the files refer to no file outside
them. The budgets of ``clk`` count from
``u_reassembly.verdict_sn[18]_reg`` in every mode, and those of ``axi_clk``
from ``u_control.rdata_q[4]_reg`` in func and mbist (the shift mode times
every port on ``clk``). Sign-off picks a register for each corner
alone, so its figures can differ from a timing of these files by the spread
of the tree between the two registers. Times are in ps. ``make views``
reads each SDC alone in a fresh OpenSTA session on ``rre.v`` with
the TT libraries and fails on any warning or error while reading, such as a
name that matches nothing.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``rre_synth.v`` is the synthesised netlist with the BIST controller, the
ten two-port collars and the single-port BIST logic, and with 14,857
DFFHQNx1 flops that the flow later swaps for SDFHx1. ``rre.v`` is written
from the final database without physical-only cells (filler, taps). It
holds 14,857 SDFHx1, 18 macros and no filler or tap cell.

The kit has one set of extraction rules (``rcx_patterns.rules``), so the
three SPEF files are one extraction and differ only in their date line. The
extraction takes the kit's via resistances from ``setRC.tcl``, as sign-off
does, and gives the same file as sign-off's own extraction of this
database, apart from the date line.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. The
chains shift on the rising edge of ``clk`` at 100 MHz (10 ns, the shift
constraints) with ``test_mode`` 1, ``bist_mode`` 0 and ``scan_en`` 1, and
capture with ``scan_en`` 0 at the same clock. ``scan_in`` and ``scan_out``
have 5,000 ps of budget each. Shifting loads every register of both clock
domains, so a scan test ends with ``rst_n`` and ``axil_rst_n`` low together.

``rre_scan.json`` gives each chain's ports, length and the ordered list of
its flops with the inversion at each position. The chains are traced in the
final database from each ``scan_in`` through SI and QN, buffers, inverters
and lockup latches to ``scan_out``. The inversion of a position is the
parity of inverting stages from ``scan_in`` to the flop's SI, so the flop
holds the shifted bit XOR that parity. Every scan flop (SDFHx1) has only an
inverting output, so the parity alternates along a chain. The trace is then
compared flop by flop, with each inversion, against the chain report of the
stitching (``reports/scan_chains.txt``), and ``make views`` fails on any
difference. The final database holds:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain
     - Inversion scan_in to scan_out
     - Lockup latches
     - Buffers on the chain
     - Inverters on the chain
   * - 0 to 8
     - 929
     - inverted
     - 0
     - 26 to 104
     - 0
   * - 9 to 15
     - 928
     - none
     - 0
     - 47 to 97
     - 0

All 14,857 scan flops are on a chain, and the lengths lie 0.11% apart. The
buffers are the hold buffers that the flow put on the shift paths and the
output buffer of each chain. Chains 7 to 10 pass eight times between the
``clk`` and ``axi_clk`` branches of the tree, twice each. The clock-tree
stage of the release run measured at most 18.1 ps of skew at those
crossings (``reports/4_cts.txt``), below the 40 ps at which the flow inserts
a lockup latch, and the trace finds no latch on any chain. With
``test_mode`` 1 the read data of every macro comes from a bypass register on
the chain, which captures the macro's write data XOR its control pins. The
macros themselves are covered by the MBIST, not by scan.

Memory BIST
-----------

The block tests its 18 macros with March C- at 850 MHz: up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0), 10 operations a row. The march
runs twice, first with a solid background (every bit 0, then every bit 1)
and then with an alternating one (bits 10 repeated from the top bit, then
01). All 18 macros form one group that runs at once: one address counter
walks 256 rows, and a macro with fewer rows skips the addresses beyond its
depth. The march takes 2 x 10 x 256 = 5,120 operations, and ``bist_done``
rose 5,125 cycles after ``bist_start`` in the bench run ``+test=mbist``
that ``make views`` runs (``signoff run signoff/rre.toml --only bench``
into ``build/signoff/rre_views_bench``, in the release run).

1. Hold ``rst_n`` low, set ``bist_mode`` to 1 with ``test_mode`` and
   ``scan_en`` at 0.
2. Release ``rst_n`` and pulse ``bist_start`` high for one cycle (the bench
   waits 50 cycles after ``rst_n`` rises).
3. Wait for ``bist_done``. ``bist_fail`` is valid with it and is the OR of
   the BIST_FAIL bits.
4. Hold ``rst_n`` low alone, keep ``axil_rst_n`` high, and set
   ``bist_mode`` to 0. A reset of both together would clear the result.
5. Release ``rst_n``, wait for the AXI4-Lite readies and read BIST_STATUS
   at 0x010 (bit 0 done, bit 1 fail) and BIST_FAIL at 0x014.

The status is cleared by ``bist_start`` and by both resets low together,
and kept through ``rst_n`` alone. ``rre_mbist.json`` gives the same with the
macros below. Its generator reads the fail bit of each wrapper from the RTL,
each bit's use from the interface document, and checks each macro instance
in ``rre.v``.

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bit
     - Macro instance
     - Macro
     - Use
   * - 0 to 3
     - ``u_seg_mem0.u_macro`` to ``u_seg_mem3.u_macro``
     - ``fakeregfile_128x64``
     - segment table 0 to 3
   * - 4
     - ``u_cfg_mem.u_macro``
     - ``fakeregfile_32x46``
     - bearer configuration
   * - 5
     - ``u_rlc_state_mem.u_macro``
     - ``fakeregfile_32x46``
     - RLC receive state
   * - 6
     - ``u_deadline_mem.u_macro``
     - ``fakeregfile_32x46``
     - timer deadlines
   * - 7
     - ``u_bitmap_mem.u_macro``
     - ``fakeregfile_64x64``
     - reception bitmap
   * - 8
     - ``u_ingress_fifo_mem.u_macro``
     - ``fakeregfile_64x64``
     - ingress FIFO
   * - 9
     - ``u_egress_fifo_mem.u_macro``
     - ``fakeregfile_64x64``
     - egress FIFO
   * - 10 to 17
     - ``u_bank_mem0.u_macro`` to ``u_bank_mem7.u_macro``
     - ``fakeram_256x64``
     - descriptor banks 0 to 7

Every macro input is driven straight from its collar: the final database
holds no hold buffer in front of the 1,320 macro inputs, and 1,435 hold
buffers elsewhere (``make hold-buffers`` in the release run).

Test results
------------

The own checks ``mbist-results``, ``memory-latency`` and ``scan-capture`` ran
on the ECO netlist of the release 1.0 run in Icarus,
with the kit's cell models and the macro models of ``sim/macros``. Each is
part of ``make signoff`` and fails on a damaged netlist
(``tests/cases/damage_netlist.py`` in ``make own-checks-faults``).

.. list-table::
   :header-rows: 1

   * - Macro with a stuck cell
     - Cell
     - Cycles to ``bist_done``
     - BIST_FAIL
     - ``bist_fail``
   * - ``u_seg_mem2`` (128 x 64)
     - bit 37 at 1
     - 5,125
     - 0x00004
     - 1
   * - ``u_rlc_state_mem`` (32 x 46)
     - bit 12 at 0
     - 5,125
     - 0x00020
     - 1
   * - ``u_egress_fifo_mem`` (64 x 64)
     - bit 63 at 1
     - 5,125
     - 0x00200
     - 1
   * - ``u_bank_mem5`` (256 x 64)
     - bit 0 at 0
     - 5,125
     - 0x08000
     - 1
   * - none
     - 
     - 5,125
     - 0x00000
     - 0

The stuck cell is put into a copy of the macro model made at run time. The
results were the same on RTL and netlist, and BIST_STATUS read 3 with a fault
and 1 without. Every wrapper returns read data one cycle after its address in
the functional mode, on RTL and netlist, so the BIST muxes add no cycle: RTL
and netlist ran 1,789 cycles of traffic in lock step with all 14,857
registers equal every cycle. The scan capture test loads eight patterns
through the 16 chains, captures once and shifts out, against an RTL
simulation from the same register values: 118,856 captures, none wrong.
Every macro's bypass register reaches a downstream flop, and every observe
register matched. The patterns hold the registers that open the paths
behind the macros: the drain's read of bank k is in flight in pattern k,
and it reads the bank, not the lag queue, whose word would stand in for the
bank's read data.

The capture test found these limits of the scan coverage around the macros,
which the netlist holds as synthesised. Synthesis merged equal collar
registers, so one flop (``u_bank_mem7.enable_q``) drives the BIST select of
all 18 collars, and the address and pattern registers are shared by macro
depth. Bank bypass bits 10 to 45 are one set of 36 flops for all eight banks.
The write-data pins with no observe register (bank bits 46 to 63, 41 bits of
the configuration collar, 12 of the deadline collar and 14 of the RLC-state
collar) are covered only by the MBIST. Beyond its own collar, the deadline
macro's read data reaches only the expiry flags of the visited bearer in the
op-insert unit, through a timer expiry, so the patterns hold the timer's gap
flags at 1 and clear the start, stop, expiry and release flags of the visited
bearer.

Checks of the views
-------------------

``make views`` fails when a view lacks what it must hold: a timing model
without the six input-to-output arcs or the clock arcs of the handshake
and test ports, a model whose conditions are not its corner's or whose
clock-to-output delays are not ordered FF < TT < SS, an early model whose
arcs or constraints differ from the late model's or with a delay longer
than the late model's at any load, a LEF without a pin for every port or
without M9 strap pins of VDD and VSS, a LEF with a pin shape under an
obstruction of its layer or nearer to one than the spacing of its clear
ring, or with some part of the outline on M1 to M9 neither obstructed nor
inside a clear ring, a final netlist with physical-only cells, an SDC that sources a file or reads with a warning, a
scan trace that differs from the chain report, or a bench run of the march
that did not pass. ``make views-faults`` damages a copy of each view or
input (``tests/cases/views_faults.sh``) and shows each check failing. On
the views of the later run all 14 cases failed as they must: a model
without the ``axil_rst_n`` to ``axil_wready`` arc, an SS model in place of
the FF one, a LEF without the VDD straps, a LEF with an obstruction over
the pin of ``mac_valid`` and one with an obstruction over a VDD strap, an
SDC with a port name that matches nothing, a final netlist with a filler
cell, a chain report with two flops of chain 3 swapped, a failed bench run
of the march, a layout figure missing for a model arc, a late model 50 ps
optimistic at every input against sign-off, an early model whose shortest
delay from ``clk`` to ``dec_valid`` is 30 ps too long (hold slack 126.8 ps
against sign-off's 100.1 ps at SS), an early model that asks 30 ps less hold
of ``mac_valid`` (124.0 ps against 90.6 ps), and a database in which
``mac_valid`` has lost its pin shape.

Not built or not checked
------------------------

- No mbist or shift timing model: the models are of the func mode only.
- The input constraints of the models are scalars without a dependence on
  the input slew or on the clock slew at the pin. The early delay tables
  take their slope over the load from the late ones, which holds because
  every path to an output ends in the same output buffer.
- The clear rings of the LEF rest on the kit's spacing tables and were not
  tried by routing a chip to the pins. The LEF has no antenna data (the kit
  has no antenna rules).
- The GDS and LEF were checked only by sign-off's DRC and LVS of the same
  database and by the checks above, not in a chip.
- The SDC files were read on the final netlist, not timed there with
  parasitics. Their timing is sign-off's, on the same database.
- The figures of this document describe the views of release 1.0, built
  by the release run from its own ECO database, which passed sign-off, and
  the LEF and timing models of the later views run on a copy of the same
  database.
  Earlier builds of the views (the release run of RTL 0e17dda, and the run
  of commit 014bb2c, whose database failed sign-off on setup) are not for
  hand-off.
- The scan and MBIST descriptions were not replayed on a tester model. The
  chains are covered by the scan shift simulation of the own checks
  (``make scan-shift``), which passed in the release run: all 16 chains
  shift 1,057 cycles as described.
