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
readies rise within 40 cycles, and traffic must wait for them.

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
The supply
pins are the block's M9 straps, 1.6 um wide, VDD and VSS alternating every
5.4 um (each net every 10.8 um), across the whole die. The block's static
drop limit of 2.5% is counted from those pins, so the chip's own drop above
them comes on top. Signals of the block use M1 to M7 only.

Hand-off views
--------------

``make views`` writes the views from the database of the ECO stage into
``build/rre/views``. The timing models are written one corner a session, so
that no corner's delays reach the other's model, and without the ports'
driving cells, which the model would otherwise count into every arc.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``rre.gds``
     - final layout, streamed by KLayout, macros as black boxes
   * - LEF
     - ``rre.lef``
     - abstract with pins, supply straps and obstructions
   * - Liberty
     - ``rre_SS.lib``, ``rre_FF.lib``
     - timing model of the func mode, one file a corner
   * - Netlist
     - ``rre.v``
     - scan- and BIST-inserted gate netlist without physical cells
   * - SPEF
     - ``rre_SS.spef``, ``rre_FF.spef``
     - extracted parasitics, one set of extraction rules
   * - SDC
     - ``rre.sdc``
     - the func constraints as read by the flow; the mbist and shift modes
       are ``flow/sdc/rre_mbist.sdc`` and ``flow/sdc/rre_shift.sdc``
   * - Test description
     - this document
     - scan chains and MBIST procedure, as below

Memory BIST
-----------

The block tests its 18 macros with March C- at 850 MHz, all at once, first
with a solid and then with an alternating data background.

1. Hold ``rst_n`` low, set ``bist_mode`` to 1, keep ``test_mode`` at 0.
2. Release ``rst_n`` and pulse ``bist_start`` high for one cycle.
3. Wait for ``bist_done``, which rises 5,125 cycles after ``bist_start``
   (bench run mbist). ``bist_fail`` is valid with it.
4. Hold ``rst_n`` low alone, keep ``axil_rst_n`` high, and set ``bist_mode``
   to 0. A reset of both together would clear the result.
5. Release ``rst_n``, wait for the AXI4-Lite readies and read BIST_FAIL at
   0x014 for the failing macros.

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bits
     - Macros
   * - 0 to 3
     - segment table, ``fakeregfile_128x64``
   * - 4
     - bearer configuration, ``fakeregfile_32x46``
   * - 5
     - RLC receive state, ``fakeregfile_32x46``
   * - 6
     - timer deadlines, ``fakeregfile_32x46``
   * - 7
     - reception bitmap, ``fakeregfile_64x64``
   * - 8
     - ingress FIFO, ``fakeregfile_64x64``
   * - 9
     - egress FIFO, ``fakeregfile_64x64``
   * - 10 to 17
     - descriptor banks 0 to 7, ``fakeram_256x64``

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
lengths within 10% of each other. In the trial placement of commit 0e17dda
its 13,526 flops are stitched into chains of 845 and 846 flops. The chains
shift on the rising edge of ``clk`` with ``test_mode`` 1 and ``scan_en`` 1,
and capture with ``scan_en`` 0 at the same clock.

- Every scan flop is an SDFHx1 with only an inverting output, so each chain
  inverts at every flop. The test description gives the inversion of each
  chain position.
- Lockup latches sit where a chain crosses between clock-tree branches.
- With ``test_mode`` 1 the read data of every macro comes from a bypass
  register on the chain, which captures the macro's write data XOR its
  control pins. The macros themselves are covered by the MBIST, not by scan.
- Shift and capture are both timed at 100 MHz in the shift mode.
