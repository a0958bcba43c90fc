# Enshrine-RRE

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of a 5G
modem baseband. It takes one segment descriptor a cycle from the MAC
demultiplexer, reassembles segmented RLC SDUs in a segment table, derives the
PDCP COUNT, discards duplicates, reorders each bearer in a 64-slot store and
hands in-order descriptors to the deciphering engine. Payload stays in shared
memory. The block is implemented flat in ASAP7 at 850 MHz, with 18 SRAM
macros, memory BIST and scan.

![routed block](runs/img/2026-12-27-sources-signoff-small.png)

The picture shows the routed database of the repaired sources (all signal
layers and the M7 supply straps, macro outlines dark): the segment-table
macros west, the configuration, RLC-state and deadline macros north of the
centre, the bitmap south, the descriptor banks east.

## Status

**Release 1.2, the layout of the repaired sources, is signed off.** The
sources hold release 1.1's read-back change and the repairs of seven faults
found at the ports of release 1.1 (the design review, DR-49, DR-50 in part,
and DR-53 to DR-59), each with a bench case that fails on release 1.1's
RTL. `make signoff THREADS=8` in a clean clone of `5a8bb9b`, into an empty
build folder, with the locked limits beside it and nothing done by hand,
ran from start to end: `SIGNOFF PASS rre: 28 passed` (the lock check
included), the own checks 10 of 10 and the timing models against sign-off,
with status 0. The pending list is empty.

A first run of the same layout, in a clean clone of `ee470e9` that took
`897a079` (the ECO setup step's sizing of the `rst_n` port buffer, whose
path was the worst at the final stage at -28.1 ps) and `27325e7` (a bench
case) during its detailed route, built an equal database (DEF and netlists)
with the same recorded figures. Its `signoff run --release`, with the
pending list empty, gave `SIGNOFF PASS rre: 29 passed`, record and lock
included. Its own checks memory latency and scan capture had stopped before
simulating, because their register map synthesised without `-nofsm`
(mended in `5a8bb9b`), and the timing-model comparison and the view faults
of `f797830` and `1c66522` ran on its database. The figures below come from
these two runs (run record "The repaired sources: make signoff from a clean
clone").

**Release 1.1** (the read-back ECO on the release 1.0 layout, scripts at
commit `5a49111`) is not signed off: its own check scan-capture failed on
its database. The cause lay in the check's patterns, which are mended; the
sources above carry the change of release 1.1 and pass the check.

**Release 1.0** is commit `2ec5961`, signed off (`SIGNOFF PASS rre: 28
passed` from `make signoff THREADS=8` in a clean clone, and 29 passed with
`--release`; run record "Release 1.0: make signoff from a clean clone, and
the release run").

| Target | Specification | Measured (release 1.2, the runs above) | State |
|---|---|---|---|
| Core clock, setup | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty, every mode | +7.0 ps at SS (func and mbist), +47.3 ps at TT, +1.33 ns in shift | met |
| Hold | 8 ps uncertainty, SS, TT and FF | worst +10.0 ps (FF), +17.3 ps at SS, +16.7 ps at TT | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over in every mode and corner; worst slew 311 ps of 320 | met |
| Static IR drop | 2.5% per rail | 1.21% (8.47 mV, VDD), 0.96% (VSS) | met |
| DRC, LVS | no marker beyond a stock block's; traced LVS | DRC (258 rules) and LVS pass, router check 0 | met |
| Segment rate | at least 1.0 a cycle | 1.0 (bench run workload) | met |
| In-order PDU latency | at most 14 cycles | 11 (bench run workload) | met |
| Waiting inserted operations | each served within the bound of the interface document, section Where requests meet | bearer 23's t-Reassembly trigger 56 cycles after its deadline under full load (bound 284); CFG0 bit 5 reads 0 at the third back-to-back read, 80 cycles after the disabling write | met |
| Release read-back | each read-back enters the return queue at most 26 cycles after it claims its place (the interface document, section Enabling and disabling a bearer) | other bearers drain while a release waits for room (bearer 1's 20 PDUs within 34 cycles); the wait for room itself has no bound under `buf_ready` held low (DR-50, in part) | met, DR-50 in part |
| MBIST | every macro passes an at-speed march within 50,000 cycles | 5,125 cycles, all 18 pass (bench run mbist, and the own check on the netlist) | met |
| Testbench | every run passes | 12 of 12 runs, the random run over seeds 7, 8, 14, 40, 45, 54, 58 and 3 | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | met |
| Bench mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 and 18 of 20; survivors 3, 6 and 24 over all modules, 104 and 107 in control (the specification, section Mutants) | met |
| Gate-level simulation | every run on both netlists | 24 of 24 | met |
| Cells | about 50,000 (estimate) | 94,821 after synthesis (15,709 flops), 100,209 placed | over the estimate |
| Outline | 1.5:1, 56% starting utilisation, fixed at the freeze | die 228.528 x 153.360 um (35,047.1 um2, 1.49:1); 61.7% at the start of placement, 66.6% routed | met |
| Scan | 16 chains within 10% | 981 to 982 flops (0.10% apart), shift simulated, capture around every macro | met |
| Power | recorded, at the workload | 126.9 mW at TT | recorded |
| Clock tree | one tree, skew and port skew within the limits | skew 40.6 ps, port skew 14.9 ps (clk, func), clock-pin slew 32.4 ps at TT | met |
| Views | GDS, LEF, Liberty at SS, TT and FF, checked | every view check passes; of the 1,173 port figures of each of the late and early models, none more than 10 ps optimistic against sign-off's (from -40.3 to +6.5 ps, the comparison of `f797830`) | met |
| Own checks | every one, on the final database | 10 of 10 (memory latency and scan capture with the register map of `5a8bb9b`) | met |

### Closed and open

Closed in the sources, the bench and the models, and laid out in the run above:

- DR-53: an AM span discard raises RX_NEXT to its COUNT, so a gap made by
  the sender's discard timer is flushed by t-Reordering.
- DR-54: the PDCP stage decides on the RX_DELIV that the PDU meets, and the
  RLC mark follows its decision.
- DR-55: a UM segment beyond the 8 slots moves the window as TS 38.322
  does, and a slot that falls out never merges a segment of another SN.
- DR-49 and DR-58: waiting inserted operations take turns by kind and by
  bearer, each kind with its own count.
- DR-59: t-Reordering walks are inserted beside held drain commands, with
  the command queue's bound kept.
- DR-56: a release's read-backs wait outside the drain's capture buffer, so
  other bearers drain meanwhile; DR-50 in part. DR-51: the bench now tells
  the read-back's own 16-cycle count from none.
- DR-57: the output valids are low in every cycle in which `rst_n` is low.
- Scan capture around every macro, which release 1.1 missed at the
  deadline macro; the pending list is empty.
- Bench mutant 103 of the control draw, caught by the case
  `read_takes_waiting_entry`.
- The timing-model comparison times an output that an input reaches
  through logic from the clock alone as well (`f797830`), so `make
  views-faults` catches all 14 damaged views on the layout above, the
  early model's `clk` to `dec_valid` 30 ps too long among them, which the
  port's worst path from `rst_n` (DR-57) had hidden. `make
  own-checks-faults` caught all of its damaged inputs.
- The two Murphi protocol models brought to the repaired rules: `make
  model`'s three runs found no error (6,987,821 states in 735 s for the messages,
  968,666 and 719,726 for the two pools of the pipeline).

Open:

- DR-50 in part: under its `buf_ready` pattern, or `buf_ready` held low, a
  read-back still waits for room without bound, which delays only the
  release.
- DR-60 (minor): a t-Reordering expiry of a bearer with PDUs of its own to
  read waits while 11 or more drain commands are held.
- A UM window move does not restart t-Reassembly (the block keeps no
  RX_Timer_Trigger), so an old deadline can flush SDUs of the new window,
  and the references of slots that fall out come back within one
  t-Reassembly run, not at the move. The random run loses no UM segments,
  so window moves are covered by `+test=rlc` alone.
- A late mark that finds the queue of 4 full is dropped, which costs a
  retransmission; no bench case measures the queue's fill under bursts.
- The Murphi protocol models follow the repaired rules (DR-53 to DR-55 in
  the message model, DR-53 and DR-54 in the pipeline model) and pass, but
  at their sizes the pipeline model's check of DR-54 cannot tell release
  1.1's marking rule from the repaired one (a run with the old rule put
  back also passed). UM window moves are in the message model alone, and
  only the pipeline model has descriptors that pass a waiting late mark.
- The Yosys of this machine names the lag queue's unpacked state array as
  three 8-bit words (seen in the synthesis of release 1.1's sources,
  `c9709b5`), so a rebuild of release 1.0 or 1.1 here would fail the `rtl`
  check as the `e72f7b8` layout did; no such rebuild was run.
- The global-route repair can leave the `rst_n` port buffer too weak for the
  valids' 151 ps (it did in this run and not in the run of `e72f7b8`); the
  ECO setup step mends it, the stages before it do not.

## How each release is built

Release 1.0: `make signoff THREADS=8` in a clone of `2ec5961` builds the
flow to `build/rre/7_eco.odb` and its views and runs `signoff run
signoff/rre.toml` with the own checks and the timing models against
sign-off.

Release 1.1: `make signoff THREADS=8 ECO_THREADS=7` in a clone of `5a49111`
builds the 1.0 database and then runs the read-back ECO on it
(`eco/readback/`, which the build and CI of later commits leave alone) with
its sign-off, own checks and views.

Release 1.2 and the sources at this commit: `make signoff THREADS=8` runs
the whole flow on them into `build/rre/`, its views, `signoff run
signoff/rre.toml --record`, the own checks and the timing models against
sign-off; `signoff run signoff/rre.toml --release -D build=build/rre` then
judges the same database against the recorded figures and the locked
limits.

## RTL freeze

The RTL was frozen at commit `0e17dda`, which fixed the outline: a die of
228.528 x 153.360 um (`die_area_um2` 35,047.1), a core of 224.208 x
149.040 um at a starting utilisation of 56.28%. The outline stays fixed and
the utilisation follows the cells. Each RTL change since has its reason in a
review fault, named in its commit and in the design review, and a bench
case that was seen to fail on the RTL before the change where the fault
showed there.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and its Python module, and OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks of every landing (see below), ending in a line `N passed, N failed` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`, `eco`, `views` | the flow stages, each restartable and redone when its inputs' content changes, into `build/rre/` |
| `make signoff THREADS=8` | the flow, views and sign-off (`make release-signoff`: the whole `signoff run --record`, its figures into `runs/signoff.csv`, the own checks and the timing models against sign-off) |
| `make own-checks`, `make own-checks-faults` | scan shift simulation, SLVT share, chain balance, starting utilisation, hold buffers, clock tree, the reset X-check, MBIST with a stuck bit, memory read latency and scan capture around every macro, and each one failing on a damaged input |
| `make views-timing`, `make views-faults` | the timing models against sign-off's port figures of the same database, and the checks of the views failing on damaged inputs |
| `make check-floorplan`, `make check-floorplan-fault` | floorplan and scan rules on the placed database, and their failure on damaged copies |
| `make reset-xcheck`, `make reset-xcheck-fault` | four-state reset simulation in Icarus, and its failure on a bad input |
| `make model` | the two Murphi protocol models (outside CI; the message model took 735 s in its last run here) |

`make ci` runs `signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement, the reset X-check and its fault beside
placement, and then side by side on the placed database the floorplan check
and its fault, `signoff run --early`, and the bare-port check's fault. In a
clean clone of commit `4cae946`, with an empty HOME, it passed 8 of 8 steps
in 583 s on eight cores. Only `SIGNOFF PASS` of a whole
`signoff run` is sign-off; the own checks cover what the command does not
measure.

`build/` is disposable: every result is rebuilt from committed files. A
release run is a `make signoff` from a fresh clone into an empty build
folder; its record says which commit it ran from.

## Documents

- The specification (`doc/specification.rst`): the plan of the implementation, with its floorplan, clocking, clock tree, routing, budgets and sizing.
- The interface document (`doc/interface.rst`): the ports, registers and behaviour, the specification of record.
- The design review (`doc/design_review.rst`): review faults, their fixes and the run or test that covers each.
- The integration notes (`doc/integration.rst`): notes for chip integration and the test team, with the hand-off views.
- The release notes (`doc/release_notes.rst`): release 1.0 and the commit it describes.
- The run records (`runs/`): the table of runs and a record of each run that decided something.
