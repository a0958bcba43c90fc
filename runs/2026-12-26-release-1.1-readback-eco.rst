Release 1.1: the read-back ECO on the release 1.0 database
==========================================================

Release 1.1 changes the RTL of release 1.0 in one place and carries the
change into the released layout as a functional ECO. A stored PDU read back
for a release that loses the buffer-return port to P3 for 16 cycles in a row
makes ``mac_ready`` low for one cycle, so that an idle slot reaches P3 and the
read-back takes its place (``eco/readback/rtl.patch``). The frozen RTL, bench
and flow scripts are unchanged, and ``make`` still builds the 1.0 database as
released. The ECO starts from that database.

The run below used a copy of the release 1.0 run's build folder (commit
2ec5961, ``make signoff THREADS=8`` from a clean clone), whose ``7_eco.odb``
is the one that the flow of this commit rebuilds, since none of the 1.0
stages' inputs changed. The stages of the ECO ran from ``make readback`` and
``make readback-views`` at 8 threads, and the sign-off run as
``signoff run signoff/rre_readback.toml --record``. The make run that routed
the patch predates the stage stamps of commit 1c87dc4, so the stamps of the
patch, its route and the repair were written by hand after it, and the timing
report of the ECO database was started by hand with the make recipe's
variables; no database was touched by hand.

Finding the patch
-----------------

The patched sources are synthesised as the frozen ones are (89,944 cells,
14,861 flops against 14,857). ``eco/readback/functional_patch.py`` simulates
the release netlist and the new one on 4,096 shared random values of every
register, macro output and input port, with ``scan_en`` and ``test_mode``
held at 0. An endpoint (register input, macro input, output port) is changed
if its values differ, or, where the values are nearly constant, if ABC's SAT
check tells the two cones apart (804 such endpoints proved equal). The cone
of a changed endpoint is copied from the new netlist down to nets that a
release net equals, each match proved by SAT.

::

    changed endpoints 5: u_op_insert.ready_q_reg/D, u_delivery.readback_lost_cycles[0..3]_reg/D
    added registers 4, added cells 16, reconnected pins 1, removed cells 0
    SAT checks 885

The first form of the finder copied the new cone of ``ready_q`` whole
wherever ABC had built it differently: 53 cells and 7 removed gates, whose
loads on five ``u_op_insert`` nets took setup at SS to -2.5 ps on
``u_op_insert.busy[1]_reg`` to ``mark_queue_sn[34]_reg``. The finder now
first tries whether the new input of a changed register is its old input
ANDed or ORed with a term of the new cone that depends on an added register,
proved by SAT. ``ready_q`` keeps its whole release cone, and the patch adds
one AND gate, the term (the read-back starvation) and the counter.

Patch, route and repair
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time at 8 threads
   * - patch (``apply.tcl``)
     - 16 cells and 4 registers placed in free sites, largest distance 1.85
       um from the centre of their nets, no release cell moved; 112 fillers
       under them removed and 11 laid in the gaps; 44 nets touched
     - 111 s
   * - scan and clock
     - the 4 registers on clock leaves ``clknet_leaf_503_clk_regs`` and
       ``clknet_leaf_476_clk_regs`` and in chain 13, each after its nearest
       register (0.54 to 0.81 um away)
     - 
   * - route (``route.sh 8_patch``)
     - 44 nets routed, every other wire kept, 0 markers in one round
     - 2,362 s
   * - repair (``repair.tcl``)
     - 9 sessions, one a mode and corner, found no slack short of its
       target (hold margin 2 ps, setup 0), so no buffer was added and the
       routed patch stands
     - 383 s

No DRT-1231 stop occurred. Of the 96,318 routed nets outside the patch,
96,286 kept every shape (``scripts/kept_wires.py`` on ``7_eco.def`` and
``9_readback.def``); the router moved 32 neighbours, none of them a clock
net, which with the 44 of the patch gives sign-off's 76 nets rerouted. The
only clock nets rerouted are the two leaves that took the new registers.
Timing of the ECO database in the sessions of
``eco/readback/session.tcl`` (``build/readback/timing_9_readback``):

::

    mode         setup      hold   (ps)
    func  SS       0.3      12.6
    func  TT      65.2      14.2
    func  FF      96.2      10.0
    mbist SS       0.3      12.6
    mbist TT     318.3      14.2
    mbist FF     381.0      10.0
    shift SS    1121.6      12.6
    shift TT    2342.8      14.2
    shift FF    2935.1      10.0

The worst setup path, ``u_delivery.u_drain.capture_first[46]_reg`` to
``pending_any[19]_reg``, had +12.0 ps or more in release 1.0. The patch reads
the bearer bits of the capture register, which lie on it, and leaves 0.3 ps.
The repair isolates the patch's loads only on failing paths, so it did not
act; a margin there would need a second route of about 40 minutes.

Sign-off
--------

``signoff run signoff/rre_readback.toml -D build=build/rre -D eco=build/readback
-j 8 --record`` (3,606 s to its last check, beside the views at three threads):

::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        54 of 54 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS rre_readback: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - setup slack, worst (SS)
     - +9.6 ps
     - +0.3 ps
   * - hold slack, worst (FF)
     - +10.0 ps
     - +10.0 ps
   * - cells after synthesis, placed
     - 89,645, 95,041
     - 89,926, 95,061
   * - registers
     - 14,857
     - 14,861
   * - cells added, removed, resized, moved
     -
     - 20 (bound 36), 0, 0, 0
   * - nets rerouted
     -
     - 76 (bound 114)
   * - IR drop
     - 1.21%
     - 1.21%
   * - power at TT
     - 125.3 mW
     - 125.3 mW
   * - wire length
     - 725,411 um
     - 726,185 um
   * - coverage, mutants
     - 99.4% / 99.1%, 27 of 30 and 19 of 20
     - 99.4% / 99.1%, 27 of 30 and 19 of 20

The record check had no row of ``rre_readback`` to compare and wrote its 16
figures to ``runs/signoff.csv``. The bench's read-back case printed::

    read-back under copies: 4 read-backs, the longest turn 22 cycles, the last 67 cycles
    after the slots, bearer 2 drained 68 cycles after its gap closed, 171 of 177 cycles took a copy

After sign-off
--------------

``make readback-timing-compare`` timed every mode and corner of the ECO
database in the sessions of ``eco/readback/session.tcl`` against this
sign-off run::

    TIMING PASS: 36 figures within 1.0 ps of sign-off, every register clocked in 9 sessions

so the ECO's stage report and its repair sessions read the slacks that
sign-off reads, shift hold at SS included (+12.6 ps in both).

``make readback-views-timing`` held the ECO's late and early models against
this run's port figures::

    PASS timing_model: 1146 late figures from -38.90 to +5.96 ps and 1146 early figures
    from -28.58 to +5.96 ps of sign-off's at SS,TT,FF, 0 optimistic by more than 10 ps

The own checks on the ECO database, its chain report, the ECO's parasitics
and the patched sources (``make own-checks`` with ``FINAL_DB``,
``CHAIN_FILE``, ``SPEF_DIR`` and ``DESIGN_JSON`` of the ECO) passed 9 of 10::

    PASS scan_shift: 16 chains of 928 to 932 flops, 431 s, 16 chains shift 1060 cycles as described
    PASS chain_balance: 16 chains of 928 to 932 flops (0.43% apart, limit 10%), 14861 of 14861 scan flops
    PASS hold_buffers: 0 hold cells in front of 1320 inputs of 18 macros, 1435 in the whole design
    RESET XCHECK PASS: 11 control outputs known for 100 cycles after a reset of 4 cycles
    PASS mbist_results: 9 marches, 4 stuck cells on the netlist and the rtl, at most 5125 cycles to bist_done
    PASS memory_latency: 18 wrappers, 1789 cycles of traffic (700 descriptors) on the rtl and the netlist
      u_deadline_mem: no bypass bit reaches a downstream flop
    FAIL scan_capture: 8 patterns through 16 chains of 932 shifts, 118888 flop captures compared with the rtl
      (0 unknown in the rtl), 1137 s, 1 problems

The deadline macro's bypass reached one flop on release 1.0 and reaches none
here. The cause was not looked into; a likely one is that the patterns load
the new read-back count with values that force ``mac_ready``'s register
input to 0, where that register observed the bypass.

``signoff run signoff/rre_readback.toml --release`` on the same database
(``-j 7``, 3,836 s to its last check, beside the own checks and the CI)::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS rre_readback: 30 passed; not applicable: antenna, rebuilt, levels, faults

The CI of d83a42d (``make ci`` in a clean clone with an empty environment)
passed 9 of 9 steps in 2,462 s on five cores beside these runs.



Not run or open
---------------

- DR-49 (serious) and DR-50 (minor) of the design review were found by the
  review of this change and hold on release 1.0 as well; their fixes change
  the RTL again and are not in this ECO. DR-51: no bench case tells the
  patched RTL from the frozen one, since the DR-46 case passes on 1.0.
- The setup margin at SS is 0.3 ps. The repair step did not act because no
  slack was negative.
- The ECO ran on a copy of the release 1.0 run's build folder, not in a
  ``make signoff`` from a clean clone, and the stamps of the patch, its route
  and the repair were written by hand once (above). The 1.0 configuration was
  not run again on this database.
- The 9 timing sessions of the repair step read the parasitics of
  ``8_patch_routed.spef``; a repair's new nets would have had none, but the
  step added nothing.
- The own check scan-capture fails (above). ``make readback-checks-faults``
  was not run on the ECO database.
- The message model was not run: the protocol's release stays one atomic
  step in it, and ``mac_ready`` is only a guard there.
