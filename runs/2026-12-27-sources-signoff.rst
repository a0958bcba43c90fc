The repaired sources: make signoff from a clean clone
=====================================================

This record covers the layout of the sources with the repairs of DR-49, DR-50
(in part) and DR-53 to DR-59: ``make signoff THREADS=8`` in a fresh clone of
commit ``ee470e9`` into an empty build folder, pinned to 8 of the machine's 15
cores, with no step by hand between the stages. Two commits were fetched into
the clone while the run stood in the detailed route, ahead of the stages that
read them: ``897a079`` (the ECO setup step, below) and ``27325e7`` (a bench
case for mutant 103). Between ``ee470e9`` and ``27325e7`` only
``flow/rre/eco_setup.tcl``, ``flow/rre/eco.tcl``, ``tb/rre_tb.sv`` and
documents differ, so every stage up to the final one ran on the inputs that
``27325e7`` has too, and their stamps equal those of a clean clone of it.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Setup SS worst (ps)
     - Hold worst (ps)
     - Note
   * - synthesis
     - 95
     -
     -
     - 94,839 cells (84,484 without buffers), 15,709 flops
   * - floorplan
     - 22
     -
     -
     - frozen outline, 224.208 x 149.040 um core
   * - place
     - 188
     - -2.1
     - -53.7 (SS, no tree)
     - 64.9% utilisation
   * - cts
     - 430
     - -2.1
     - -12.1 (FF)
     - 1,429 hold buffers, no lockup latch
   * - global route
     - 515
     - -21.3
     - +0.5 (FF)
     - overflow 0, and 0 after repair in the gcell map; 1,632 hold buffers
   * - detailed route
     - 2,161
     -
     -
     - 0 markers
   * - final
     - 514
     - -28.1 (func), -16.2 (mbist)
     - +3.9 (FF)
     - extracted, one corner a session
   * - ECO setup
     - 182
     - +3.5 (func), +7.0 (mbist)
     -
     - 122 cells to SLVT, the ``rst_n`` port buffer sized up
   * - ECO patch
     - 111
     -
     -
     - 97 cells new, resized or moved, 194 nets
   * - ECO route
     - 1,260
     - +7.0 (func and mbist)
     - +10.0 (FF), +17.3 (SS)
     - one round of 879 s, 0 markers, then the stage report one corner a
       session
   * - views
     - about 400
     -
     -
     - every view check passed
   * - sign-off
     - 1,522
     - +7.0
     - +10.0
     - ``SIGNOFF PASS rre: 27 passed``, 8 jobs

.. image:: img/2026-12-27-sources-signoff.png

The picture is the signed-off database, ``7_eco.def``, drawn by
``scripts/layout_picture.py`` at 800 pixels.

The output valids behind ``rst_n``
----------------------------------

The worst path from global route on was ``rst_n`` to ``dec_valid``, the one
gate that makes the valids low while ``rst_n`` is low (DR-57). Its budget
inside the block is 151 ps: the 400 ps input delay of ``rst_n`` and the
590 ps output budget of ``dec_*`` leave that much of the 1,176 ps cycle with
35 ps of uncertainty. The global-route repair left the port buffer of
``rst_n`` a BUFx2, already SLVT, driving 23.5 fF over six loads, among them
the AND gates of the three valids near the middle of the core, 55 to 75 um
south of the pin. Its slew of 103 ps made the AND gate take 94 ps with the wire
(-21.3 ps at global route, -28.1 ps at the final stage), and
``repair_timing`` gave up on it (RSZ-0062). In the run of ``e72f7b8`` the same
repair had sized that buffer to BUFx6f, and the path met.

Every cell of that path was SLVT, so the ECO's threshold swaps could not mend
it. The ECO setup step now takes the worst path left after the swaps and
gives each of its cells the cell of its family that gives the best worst
slack, with no new slew or capacitance miss (``897a079``). Here it took the
port buffer to BUFx12f, and func setup from -28.2 ps after the swaps to
+3.5 ps in the step's own timing. The hold session then legalised the wider
cell and rerouted its two nets with the patch. The port buffer's net also
feeds ``core_rst_n_reg``, whose hold had needed two delay buffers on the
database of ``e72f7b8``; here it met without them. After the ECO route the
path is no longer the worst: sign-off's worst setup path is
``u_delivery.u_drain.pending_any[4]_reg/QN`` to ``pending_any[20]_reg/D``,
+7.0 ps.

A trial of the step on the final database of ``e72f7b8``, with its target
raised from 5 to 14 ps so that it would act, took that run's BUFx6f to BUFx10
(func +11.9 to +14.3 ps). The same trial found that the swap loop took
``get_cells`` of a port's pin, which gives every cell on the port's net, and
stopped on an output port; port pins are skipped now.

Sign-off
--------

The whole ``signoff run --record`` of the ECO database ended::

    PASS  slack        54 of 54 items passed
          setup/func/SS and setup/mbist/SS: 0.007041 ns,
               u_delivery.u_drain.pending_any[4]_reg/QN to
               u_delivery.u_drain.pending_any[20]_reg/D
          output_setup/func/SS: 0.008645 ns, axil_rst_n to axil_awready
          hold/func/FF: 0.010037 ns; hold/func/SS: 0.017348 ns
    PASS  rtl          6 of 6 items passed
    PASS  ir           drop/VSS 0.95843 %, 6.71 mV at u_deadline_mem.u_macro
                       drop/VDD 1.2104 %, 8.47 mV at u_rlc_state_mem.u_macro
    PASS  clocks       port skew 14.9 ps (clk), 3.0 ps (axi_clk) at SS;
                       clock-pin slew 32.4 ps at TT
    PASS  electrical   0 pins over; worst slew 0.3111 ns of 0.32,
                       capacitance 16.72 fF of 23.04; every port buffered
    PASS  drc (258 rules), lvs, routing (0 of 101,544 nets open),
          gatesim (24 of 24), equiv (271 of 271 outputs), power (126.9 mW),
          coverage (99.7% of lines, 99.5% of branches), mutants (27 of 30,
          18 of 20)
    N/A   lock         (no locked limits beside the clone)
    N/A   record       16 figures were written to runs/signoff.csv
    SIGNOFF PASS rre: 27 passed; not applicable: lock, frozen, antenna,
          rebuilt, levels, faults, record

The lock check did not run here, because the clone had no locked limits
beside it; the release run below had them. The ``rtl`` check, which failed
on the layout of ``e72f7b8`` over the lag queue's state array, passes with
the packed array of ``08668a0``. The hold miss of that layout, ``rst_n`` to
``core_rst_n_reg``, is gone: the worst hold at SS is +17.3 ps. Against the
run of ``e72f7b8`` the flow's count after synthesis went from 95,114 to
94,839 cells, and the power stayed at 126.9 mW. ``runs/signoff.csv`` holds
this run's figures (94,821 cells after synthesis by sign-off's count,
14,361.8 um2 of cells, 728 mm of wire).

The ECO stage's own report, one mode and corner a session, against
sign-off's figures of the same database (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, ECO report / sign-off
     - Hold, ECO report / sign-off
   * - func SS
     - 7.0 / 7.0
     - 17.3 / 17.3
   * - func FF
     - 58.9 / 58.9
     - 10.0 / 10.0
   * - mbist SS
     - 7.0 / 7.0
     - 17.3 / 17.3
   * - mbist FF
     - 386.6 / 386.6
     - 10.0 / 10.0
   * - shift SS
     - 1,329.0 / 1,329.4
     - 29.5 / 17.3
   * - shift FF
     - 3,025.4 / 3,025.3
     - 10.0 / 10.0

As in release 1.0, only the hold of shift at SS differs, where the stage
report does not read sign-off's worst scan path at SS as its worst; the FF
hold of shift, the one that the flow repairs, agrees.

Own checks and timing models
----------------------------

The own checks then ran on the same database as the rest of ``make
signoff``. Eight passed::

    PASS scan_shift: 16 chains of 981 to 982 flops, 16 chains shift 1110
         cycles as described
    PASS slvt_share: 295 of 100209 standard cells are SLVT (0.3%), limit 35%
    PASS chain_balance: 16 chains of 981 to 982 flops (0.10% apart),
         15709 of 15709 scan flops, 0 lockup latches
    PASS start_utilisation: 61.67%, the freeze's core at 56%
    PASS hold_buffers: 0 hold cells in front of 1320 inputs of 18 macros,
         1728 in the whole design
    PASS clock_tree: func, mbist, shift at SS, FF; clk at the registers
         326 to 368 ps at SS with skew up to 41.8 ps
    RESET XCHECK PASS: 11 control outputs known for 100 cycles after a
         reset of 4 cycles
    PASS mbist_results: 9 marches, 4 stuck cells on the netlist and the
         rtl, at most 5125 cycles to bist_done (limit 50000)

Memory latency and scan capture failed before simulating: ``the netlist's
flops differ from a synthesis of the rtl (only in the synthesis
['u_op_insert.turn_last[3]', 'u_op_insert.turn_last[4]'])``. Their register
map repeats the flow's synthesis up to the flop mapping, and had not taken
over the ``-nofsm`` of ``08668a0``, so it still recoded ``turn_last`` one-hot.
With the map mended (``5a8bb9b``), both ran again on the same database from
that commit::

    PASS memory_latency: 18 wrappers, 1823 cycles of traffic (700
         descriptors) on the rtl and the netlist, 15709 registers compared
         every cycle
    PASS scan_capture: 8 patterns through 16 chains of 982 shifts, 125672
         flop captures compared with the rtl (0 unknown in the rtl)

Scan capture found every bypass and observe register with flops downstream,
the deadline macro's with 8 of its 34 bits, where release 1.1's database had
none. The pending row that listed the check since release 1.1 was then
removed.

``make views-timing`` compared the three timing models with this sign-off:
``PASS timing_model: 1146 late figures from -40.25 to +6.49 ps and 1146 early
figures from -28.35 to +6.49 ps of sign-off's at SS,TT,FF, 0 optimistic by
more than 10 ps``. ``make signoff`` ended with status 1, because of the two
own checks above.

The release run
---------------

``signoff run signoff/rre.toml --release -D build=build/rre -j 3 --out
build/signoff/rre_release`` ran on the same database once the pending list
was empty (``e05d70c``), with the locked limits beside the clone, on three
cores beside other runs (3,781 s). It ended::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    PASS  slack        54 of 54 items passed
    SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults

with ``release`` true. Every check of the first run passed again, and the
lock and record checks, which the first run could not judge, passed.

Fault cases
-----------

On the same build folder, ``make own-checks-faults`` caught all nine damaged
inputs of the own checks and the reset X-check fault. ``make views-faults``
caught 13 of its 14 damaged views and missed one:
``model_early_output``, which makes the early model's shortest ``clk`` to
``dec_valid`` 30 ps too long, passed the timing-model comparison. That
comparison takes each port's worst path in the model and in the flat
session. Since DR-57, ``dec_valid`` is also reached from ``rst_n`` through
one gate (99.4 ps at SS, against 440.6 ps from ``clk``), so its worst hold
path starts at ``rst_n`` in both, and the damaged ``clk`` arc is not
compared.

The comparison now times each output that an input reaches through logic
from the clock alone as well, in the flat session and in the model
(``f797830``). Run again on the same database, ``make views-timing`` gave
``PASS timing_model: 1173 late figures from -40.25 to +6.49 ps and 1173
early figures from -28.35 to +6.49 ps of sign-off's at SS,TT,FF, 0
optimistic by more than 10 ps``, with nine such outputs at each corner (the
three valids, ``mac_ready`` and five AXI4-Lite outputs), and ``make
views-faults`` caught all 14, ``model_early_output`` with ``SS dec_valid
hold: model 197.42 ps, sign-off 171.03 ps (from the clock)``.

The run again, from one clean clone
-----------------------------------

Because the run above took two commits during its detailed route and ran two
own checks again after it, ``make signoff THREADS=8`` ran once more in a
fresh clone of ``5a8bb9b`` into an empty build folder, with the locked limits
beside the clone, pinned to 8 cores and with nothing done by hand, from
19:04 to 21:40 (9,360 s of wall time beside the release run and the fault
cases). Every stage report equals the first run's apart from run times, the
routed DEF and both netlists are the same files, and the GDS differs only
in its header's date. It ended::

    PASS  lock         2 of 2 items passed
    SIGNOFF PASS rre: 28 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults, record
    own checks: 10 passed, 0 failed
    PASS timing_model: 1146 late figures from -40.25 to +6.49 ps and 1146
         early figures from -28.35 to +6.49 ps of sign-off's at SS,TT,FF, 0
         optimistic by more than 10 ps

with status 0. The 16 figures that it recorded equal those of the first run
in ``runs/signoff.csv``. Its views-timing ran with the comparison of
``5a8bb9b``, which does not yet time the nine outputs behind the resets from
the clock alone (1,146 figures each); the comparison of ``f797830`` ran on
the first run's equal database.
