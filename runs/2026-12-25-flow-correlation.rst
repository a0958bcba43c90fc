Flow timing against sign-off
============================

The flow repairs and reports timing in OpenROAD sessions that load the SS and
FF corners together (``flow/rre/setup.tcl``), with the flow constraints
``flow/sdc/rre.sdc``. Sign-off times each mode and corner in a session of its
own. In the release run the two disagreed by about 100 ps on the AXI4-Lite
paths: global route showed -106.9 ps of setup on the ``axil_rst_n``
feed-through where sign-off read +6.2 ps, the final stage read -92.8 ps of
setup at SS and -92.2 ps of hold at FF, and hold repair at FF chased misses
that sign-off did not see.

Cause
-----

``axi_clk`` is a generated clock on the output of ``u_axil_clock_gate.u_icg``.
With both corners loaded, OpenSTA takes its source latency, the path from the
``clk`` port to the gate, from the slow corner for every late arrival and from
the fast corner for every early arrival, whichever corner is being timed. A
setup check at SS then sees the capture edge of ``axi_clk`` with the fast
corner's latency, and a hold check at FF the capture edge with the slow
corner's. The error is the latency difference up to the gate, about 130 ps,
and it falls on every path that ``axi_clk`` launches or captures. The part of
the branch after the gate is timed at the right corner.

The worst setup path of the release run's final stage shows it. Its capture
side, at SS, has the FF delays up to the gate and the SS delays after it::

    Corner: SS
      2352.0 2352.0   clock axi_clk (rise edge)
        10.4 2362.4 ^ clk (in)
        17.8 2380.3 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
        ...
        13.9 2475.4 ^ u_axil_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        38.1 2513.6 ^ clkbuf_0_axi_clk/Y (BUFx24_ASAP7_75t_L)
        ...
                -92.8   slack (VIOLATED)

In a session with SS alone the capture side of the same path has 22.9 ps at
the port and reaches the gate's output at 222.4 ps instead of 123.4 ps, and
the slack is +6.2 ps, as at sign-off.

The old final stage also read the constraints before the SPEF, so the port
budgets took the mean clock arrival, and with it their reference register,
from a layout without parasitics. In mbist and shift, whose worst hold path
(``scan_in[14]`` to its first scan flop) does not involve ``axi_clk``, it read
hold 6.4 ps better than sign-off at SS and 6.8 ps better at FF. With the SPEF
read first, a session with both corners gives -14.4 ps and -2.9 ps in mbist,
against sign-off's -14.5 ps and -2.9 ps.

The enable of the gate is the ``axi_clk_en`` port, not a register, so the
trace through an enable register that a divided clock can suffer does not
arise here.

Options tried
-------------

Each row is one session on the release run's ``6_final.odb`` with its SPEF,
the flow constraints and the flow's derates (``build/work/corr.tcl``,
``corr_modes.tcl``, kept outside the repository). The flow constraints give
the AXI4-Lite inputs 60 ps of early arrival for hold, so their hold figures lie
below sign-off's by design.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - SS and FF loaded, as in the flow
     - -92.8
     - -51.0
     - -21.4
     - -92.2
   * - SS alone, then FF alone
     - +6.2
     - -40.8
     - +94.0
     - -54.7
   * - both loaded, a ``-combinational`` generated clock on the gate's clock pin as master
     - -92.8
     - -51.0
     - -21.4
     - -92.2
   * - both loaded, ``axi_clk`` as a clock on the ``clk`` port, stopped off the gate's branch
     - +13.9
     - -74.8
     - +111.5
     - -72.1
   * - one mode a corner, ``read_sdc -mode``
     - not timed
     - not timed
     - +94.0
     - -54.7

A combinational master changes nothing, because its latency is taken the same
way. A clock on the port gives correct latencies but loses the clock
reconvergence credit (33.9 ps on the ``axil_rst_n`` hold path) and moves
setup by 7.7 ps, so it is not the same constraint. OpenSTA's modes time only
the last mode read. ``set_clock_latency -source`` takes no corner, so a source
latency per corner cannot be set in one session.

Fix
---

Every step that repairs or reports timing after the clock tree now runs with
one corner loaded (``FLOW_CORNERS`` in ``flow/rre/setup.tcl``, the steps in
``flow/lib/session.tcl``). The stage scripts start their steps as sessions of
their own on the same script:

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
     - Corners
     - Work
   * - clock tree
     - tree
     - SS and FF
     - tree, gated-branch balance, lockup latches, slew repair
   * -
     - hold
     - FF
     - hold repair, legal rows
   * -
     - repair
     - SS
     - setup and hold repair, legal rows, SS figures
   * -
     - report
     - FF
     - FF figures, stage report
   * - global route
     - route
     - SS and FF
     - global route, slew repair
   * -
     - hold
     - FF
     - hold repair, legal rows, incremental route
   * -
     - repair
     - SS
     - port buffers, held test trees, setup and hold repair, SS figures
   * -
     - report
     - FF
     - FF figures, stage report
   * - detailed route
     -
     - SS and FF
     - no timing lines in the stage report
   * - final
     - finish
     - none timed
     - fill, supply and antenna checks, extraction
   * -
     - timing
     - SS, then FF
     - func, mbist and shift, one session each
   * -
     - report
     - none timed
     - stage report

Hold at FF comes first so that the setup repair at SS sees what the hold
buffers cost. The final stage reads the SPEF before the constraints, whose
port budgets take the mean clock arrival from it, and enables recovery,
removal and clock-gating checks as sign-off does. Sign-off reads the SPEF a
second time after the constraints. On ``6_final`` in func and shift at SS a
second read changed no figure and cost about 80 s a session, so the flow
reads it once, and every figure below comes from a single read. The six
timing sessions take 80 to 120 s each at 4 threads. The constraints are
unchanged.

Figures
-------

Worst setup and hold of the release run's databases, before in a session with
both corners as the old final stage read them (constraints before the SPEF),
after from the new final stage, and sign-off's from
``build/signoff/rre_6final`` and ``build/signoff/rre_final`` of the release
run. For ``6_final`` the whole final stage ran, as ``make final`` starts it,
on a copy of the release run's ``5_route.odb`` (``build/work/final_test``,
1,038 s at 4 threads, against 431 s at 8 threads in the release run). For
``7_eco`` its timing steps ran on a copy of the ECO database and its SPEF.
All in ps.

The filled database before the ECO, ``6_final``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Setup sign-off
     - Hold before
     - Hold after
     - Hold sign-off
   * - func
     - SS
     - -92.8
     - +6.2
     - +6.2
     - -51.0
     - -14.5
     - -14.5
   * - func
     - FF
     - -21.4
     - +94.0
     - +94.0
     - -92.2
     - -2.9
     - -2.9
   * - mbist
     - SS
     - +13.9
     - +13.9
     - +13.9
     - -8.1
     - -14.5
     - -14.5
   * - mbist
     - FF
     - +380.6
     - +389.0
     - +389.0
     - +3.9
     - -2.9
     - -2.9
   * - shift
     - SS
     - +4,123.4
     - +4,131.2
     - +4,131.3
     - -8.1
     - -14.5
     - -14.5
   * - shift
     - FF
     - +4,484.1
     - +4,492.6
     - +4,492.7
     - +3.9
     - -2.9
     - -3.0

The ECO database, ``7_eco``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Setup sign-off
     - Hold before
     - Hold after
     - Hold sign-off
   * - func
     - SS
     - -95.8
     - +3.2
     - +3.2
     - -49.2
     - +28.2
     - +28.2
   * - func
     - FF
     - -23.5
     - +91.9
     - +91.9
     - -90.9
     - +9.1
     - +9.1
   * - mbist
     - SS
     - +10.0
     - +10.0
     - +10.0
     - +28.2
     - +28.2
     - +28.2
   * - mbist
     - FF
     - +380.7
     - +389.5
     - +389.5
     - +9.1
     - +9.1
     - +9.1
   * - shift
     - SS
     - +4,122.3
     - +4,131.0
     - +4,131.1
     - +28.2
     - +28.2
     - +28.2
   * - shift
     - FF
     - +4,482.7
     - +4,491.5
     - +4,491.6
     - +9.1
     - +9.1
     - +9.1

The same final stage report no longer counts the 425,128 fill cells as logic
(86,556 cells and 60.2% utilisation, where the release run's report gave
511,684 and 95.9%), and its clock lines count registers without the 18
macros (13,434 registers of ``clk`` at 318.9 to 347.4 ps late at SS, where the
release run's gave 13,452 at 310.8 to 354.2 ps, the macros' own range).

The ECO database was built by ``flow/rre/eco.tcl`` in a session with FF
alone, for the same reason, and that stage is unchanged.

Clock tree and global route
---------------------------

The new clock-tree and global-route stages were run in a build folder of
their own (``build/work/flow_base``) from the release run's placement, which
``make place`` with the unchanged placement script reproduced exactly (84,217
cells, setup +15.1 ps). Routing, fill and sign-off of the result were not run.
The release run's figures are its stage reports, from sessions with both
corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - One corner a session
   * - clock tree: setup SS, hold SS (ps)
     - -39.4, not reported
     - +6.7, +18.7
   * - clock tree: setup FF, hold FF (ps)
     - not reported, -120.8
     - +104.3, -8.4
   * - clock tree: hold buffers
     - 1,365
     - 1,160
   * - clock tree: run time
     - 716 s at 8 threads
     - 852 s at 4 threads
   * - global route: setup SS, hold SS (ps)
     - -106.9, not reported
     - +1.0, +19.9
   * - global route: setup FF, hold FF (ps)
     - not reported, -99.8
     - +94.3, +3.3
   * - global route: hold buffers, port buffers
     - 1,473, 24
     - 1,268, 18
   * - global route: run time
     - 802 s at 8 threads
     - route step about 1,000 s, most of it in pin access, hold step about 150 s, repair and report steps 400 s, at 4 threads

The hold repair at FF now sees real misses only, such as -69.7 ps at
``u_control.axil_rst_n_registered_reg``, which the flow constraints' early
AXI4-Lite inputs make. Its buffers cost setup at SS, which the next step finds
and repairs::

    before the repair step at SS: setup -186.9 ps, tns -115928.2 ps, hold 18.7 ps   (clock tree)
    before the repair step at SS: setup -113.0 ps, tns -1111.4 ps, hold 13.5 ps     (global route)

The setup repair in turn left one endpoint 8.4 ps short of hold at FF after
the clock tree, which the hold step of global route repaired. Port buffers
are now inserted ahead of the setup repair at global route. Inserted after it,
as before, they left ``rst_n`` to ``mac_ready`` at -38.8 ps and 20 paths from
``dec_ready`` near -21 ps. After the new global route no port meets logic
without a buffer, where the release run's global route left ``scan_in[14]``, because
its check took a scan flop for a buffer.

Not checked
-----------

- The new clock-tree and global-route stages were not taken through detailed
  routing, the final stage and sign-off. The tables above re-time the release
  run's own databases with the final stage's new timing steps; the first full
  run of the new flow has to confirm them on its own layout.
- The flow loads SS and FF only, so sign-off's TT figures have no flow
  counterpart.
- Sign-off times the clock gate with a copy of the kit's sequential Liberty
  whose ``ICGx1`` arcs have no ``when`` condition. The flow reads the kit's
  file. The shift figures, where ``test_mode`` holds the gate open, agreed
  all the same.
- The flow constraints keep their 60 ps early AXI4-Lite inputs for hold, so
  the flow's own hold figures stay below sign-off's on those paths.
- The ECO stage and the views, which load one corner already, are unchanged.
  The ECO's route stage report (``flow/rre/eco_route.tcl``) still reads both
  corners in one session, so its timing lines carry the error described above.
