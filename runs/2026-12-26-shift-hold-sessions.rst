Shift hold at SS: the ECO stage report against sign-off
=======================================================

On the release 1.0 database the ECO stage report reads hold in shift at SS
as +28.6 ps, and sign-off reads +11.8 ps. Every other figure of that report
lies within 0.1 ps of sign-off. Sign-off's worst shift hold path at SS runs
from ``u_control.t_reordering[5][2]_reg`` to the SI pin of
``u_control.write_data[8]_reg``, one of the 92 flops behind
``u_axil_clock_gate.u_icg``.

Every run below is a session on copies of the release run's ``7_eco.odb``,
``7_eco.spef`` and ``lib/`` in a build folder of its own, at 2 threads. The
SPEF is the one that sign-off extracted, apart from its date line.

Cause
-----

The kit's view of ``ICGx1_ASAP7_75t_R`` has three arcs from CLK to GCLK: a
falling arc with the condition ``ENA + !ENA*SE``, a falling arc with
``!ENA*!SE`` and an arc without a condition, which alone carries the rising
edge. OpenSTA turns an arc without a condition off once a conditioned arc
between the same pins evaluates to 1. In shift, ``test_mode`` is held at 1
and SE with it, so the first condition is true, and the gate passes the
falling edge of ``clk`` only. The 92 flops of the AXI4-Lite registers in
``u_control`` then have no rising clock edge, and none of their checks or
the paths that they launch are timed. In func and mbist the same flops are
clocked by ``axi_clk``, the generated clock on the gate's output, and no edge
has to cross the gate.

Sign-off reads a copy of the kit's sequential views in which the falling arc
has lost that condition. The rising edge then passes the gate in shift, and
the 92 flops are clocked by ``clk``.

The flow's shift session at SS, loaded again on the 1.0 database as the
timing step of ``flow/rre/final.tcl`` loads it (``flow/rre/setup.tcl`` with
SS alone, the SPEF, then ``flow/sdc/rre_shift.sdc``)::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 29.45:33.72
      v -> v 27.66:31.08
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 27.66:31.08
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 27.30:30.65

    u_control.write_data[8]_reg/CLK: arrival rise -INF, fall 5361.419922
    report_checks -path_delay min -to u_control.write_data[8]_reg/SI
    No paths found.
    Warning: There are 174 unconstrained endpoints.

Its worst hold path stays on the ungated tree::

    Startpoint: u_reassembly.r3_bearer[2]_reg
    Endpoint: u_ingress.a0_index[0]_reg
      35.0  290.1 ^ clkbuf_leaf_302_clk_regs/Y (BUFx12_ASAP7_75t_L)
      65.6  357.5 v u_reassembly.r3_bearer[2]_reg/QN (SDFHx1_ASAP7_75t_L)
       0.2  357.6 v u_ingress.a0_index[0]_reg/SI (SDFHx1_ASAP7_75t_L)
             28.6   slack (MET)

Sign-off's shift session at SS clocks the endpoint through the gate::

    Startpoint: u_control.t_reordering[5][2]_reg
    Endpoint: u_control.write_data[8]_reg
              (rising edge-triggered flip-flop clocked by clk)
         1    2.4915    0.0414    0.0357    0.2565 ^ u_axil_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
         8   25.2633    0.0275    0.0394    0.2959 ^ clkbuf_0_axi_clk/Y (BUFx24_ASAP7_75t_L)
         7    5.1885    0.0134    0.0351    0.3310 ^ clkbuf_3_7__f_axi_clk/Y (BUFx24_ASAP7_75t_L)
                        0.0134    0.0002    0.3312 ^ u_control.write_data[8]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0118   slack (MET)

The startpoint of that path is clocked in the flow's session, its endpoint is
not. The note of the own clock-tree check on 92 clock pins without an arrival
in shift describes the same flops.

The repair steps
----------------

No step of the flow repairs timing in shift. Shift is timed only in the
report steps of the final and ECO stages. Each session of the flow,
loaded again on the 1.0 database with its corners and constraints:

.. list-table::
   :header-rows: 1

   * - Step
     - Corners
     - Constraints
     - The 92 flops
   * - clock tree and global route: tree, route
     - SS and FF
     - ``rre.sdc``
     - clocked by ``axi_clk``
   * - clock tree and global route: hold, and the ECO's hold repair
     - FF
     - ``rre.sdc``
     - clocked by ``axi_clk``
   * - clock tree and global route: repair
     - SS
     - ``rre.sdc``
     - clocked by ``axi_clk``
   * - ECO setup
     - SS
     - ``rre_func.sdc``, ``rre_mbist.sdc``
     - clocked by ``axi_clk``
   * - final and ECO stage reports, shift
     - SS, FF
     - ``rre_shift.sdc``
     - no rising edge, untimed

``rre.sdc`` leaves ``scan_en`` free, so the hold repairs saw the shift paths
into these flops, and the SI pins are checked in func and mbist as well.
Sign-off gives the 92 flops the same worst hold in shift as in func and
mbist, so no repair was missed and the difference lies in the report alone.
Worst slack over the endpoints on the 92 flops, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold SS
     - Hold TT
     - Hold FF
     - Setup SS
   * - func
     - +11.8
     - +13.6
     - +11.2
     - +187.5
   * - mbist
     - +11.8
     - +13.6
     - +11.2
     - +187.5
   * - shift
     - +11.8
     - +13.6
     - +11.2
     - +1,723.9

The hold figures at SS and TT are the SI pin of ``write_data[8]_reg``, at FF
the SI pin of ``u_control.aw_full_reg``. In shift the 92 flops also have their
SE pins timed, with at least +950 ps of hold.

Timing sessions against sign-off
--------------------------------

``eco/readback/session.tcl`` loads a database, one corner and one mode as
sign-off does: the corner's views with the clock-gate condition dropped, the
database, the SPEF before the mode's own constraints (whose port budgets take
the mean clock arrival from it), propagated clocks, on-chip variation, and
recovery, removal and clock-gating checks. ``eco/readback/report.tcl`` runs it
for every mode and corner, one session each, counts the register clock pins
without a rising edge, and compares worst setup and hold slack with a
sign-off ``report.json``. Sign-off records no total negative slack, so a TNS
is held to zero where sign-off's worst slack is not negative and counts as
missing otherwise. A figure more than 1 ps away, a missing figure, a session
that did not finish or an unclocked register clock pin fails the run.
``make readback-timing-compare`` runs it on the ECO database against the ECO's sign-off run; here it ran on the build folder's ``7_eco.odb`` and
``7_eco.spef`` against ``build/signoff/rre/report.json`` (``TIMING_SIGNOFF``).

On the 1.0 database against the 1.0 sign-off report, 9 sessions in 26
minutes at 2 threads:

::

    mode         setup  sign-off setup tns  sign-off      hold  sign-off  hold tns  sign-off unclocked
    func  SS       9.6       9.6       0.0       0.0      11.8      11.8       0.0       0.0         0
    func  TT      65.2      65.2       0.0       0.0      13.6      13.6       0.0       0.0         0
    func  FF      96.2      96.2       0.0       0.0      10.0      10.0       0.0       0.0         0
    mbist SS      12.0      12.0       0.0       0.0      11.8      11.8       0.0       0.0         0
    mbist TT     321.7     321.7       0.0       0.0      13.6      13.6       0.0       0.0         0
    mbist FF     381.0     381.0       0.0       0.0      10.0      10.0       0.0       0.0         0
    shift SS    1121.8    1121.8       0.0       0.0      11.8      11.8       0.0       0.0         0
    shift TT    2343.0    2343.0       0.0       0.0      13.6      13.6       0.0       0.0         0
    shift FF    2935.5    2935.5       0.0       0.0      10.0      10.0       0.0       0.0         0
    TIMING PASS: 36 figures within 1.0 ps of sign-off, every register clocked in 9 sessions

Every slack equals sign-off's to the femtosecond that ``report.json`` keeps.
Shift hold at SS, before and after:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold (ps)
     - Worst path
     - Unclocked register clock pins
   * - ECO stage report, kit views
     - +28.6
     - ``r3_bearer[2]_reg`` to ``a0_index[0]_reg/SI``
     - 92
   * - eco/readback/report.tcl, views without the gate condition
     - +11.8
     - ``t_reordering[5][2]_reg`` to ``write_data[8]_reg/SI``
     - 0
   * - sign-off
     - +11.8
     - ``t_reordering[5][2]_reg`` to ``write_data[8]_reg/SI``
     -

``tests/cases/timing_compare_faults.sh`` runs the comparison against
``tests/cases/timing_compare_altered_report.json``, sign-off's 18 slack figures
with shift hold at SS set to the ECO stage report's 28.6 ps, and passes only
when the comparison fails on that figure alone::

    shift SS hold: 11.8 ps against sign-off's 28.6 ps
    TIMING FAIL: 1 of 45 checks

Not changed or not checked
--------------------------

- The flow's scripts, constraints and libraries are unchanged, so the 1.0
  database rebuilds as it was, and the 1.0 ECO stage report still reads shift
  hold at SS as +28.6 ps. The read-back ECO takes its figures from these
  sessions.
- The own clock-tree check still leaves the 92 clock pins out in shift.
- The flow's sessions were re-run on ``7_eco.odb`` for the clock counts above,
  not on the databases that each step read. The clock structure and the gate
  are the same in both.
- The session reads the SPEF once, before the constraints. Sign-off reads it
  a second time after them, and the figures agree all the same.
