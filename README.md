# Enshrine-RRE

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of a 5G
modem baseband. It takes one segment descriptor a cycle from the MAC
demultiplexer, reassembles segmented RLC SDUs in a segment table, derives the
PDCP COUNT, discards duplicates, reorders each bearer in a 64-slot store and
hands in-order descriptors to the deciphering engine. Payload stays in shared
memory. The block is implemented flat in ASAP7 at 850 MHz, with 18 SRAM
macros, memory BIST and scan.

![routed block](runs/img/release-1.1-small.png)

The picture shows the database of release 1.1, the read-back ECO on the
release 1.0 layout (all signal layers and the M7 supply straps, macro
outlines dark): the segment-table macros west, the configuration, RLC-state
and deadline macros north of the centre, the bitmap south, the descriptor
banks east. The ECO's 20 cells lie among the delivery unit's, east of the
centre.

## Status

**The sources at this commit are not laid out.** They hold release 1.1's
read-back change and the repairs made since (the design review), and the
next layout is a new run of the whole flow on them; until it is signed off,
the figures below are those of release 1.1's database.

**Release 1.1** is release 1.0 with one RTL change, carried into the released
layout as a functional ECO: a read-back of a released bearer's stored PDU that
loses the buffer-return port to P3 for 16 cycles in a row makes `mac_ready`
low for one cycle (DR-46). The ECO added 16 cells and 4 registers in free
sites, moved, removed and resized no cell of release 1.0, and routed 44 nets
with every other wire kept. `signoff run signoff/rre_readback.toml --record` on the ECO database gave `SIGNOFF PASS rre_readback: 29 passed`, its `frozen` check judging the ECO against the 1.0 database, and `--release` on the same database `SIGNOFF PASS rre_readback: 30 passed`, its record check matching the recorded figures (18 of 18).
**Release 1.1 is not signed off**, because the own check scan-capture fails
on its database (below), and the pending list `tb/pending` names that check.
Its ECO scripts run at commit `5a49111` (`eco/readback/`). The two view
defects of release 1.0 are mended in it: the LEF leaves every pin clear of
obstruction, and each corner has an early timing model.

**Release 1.0** is commit `2ec5961`, signed off (`SIGNOFF PASS rre: 28 passed`
from `make signoff THREADS=8` in a clean clone, and 29 passed with
`--release`; run record "Release 1.0: make signoff from a clean clone, and the
release run"). Its RTL, bench and flow scripts are unchanged, and `make`
rebuilds its database as released.

The figures below are those of the ECO database unless a row says release
1.0. They come from the sign-off run of commit `d83a42d` on a copy of the release
1.0 run's build folder (run record "Release 1.1: the read-back ECO on the
release 1.0 database"). A `make signoff` of release 1.1 from a clean clone
has not been run yet.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty, every mode | +0.3 ps at SS (func and mbist, `u_delivery.u_drain.capture_first[46]_reg` to `pending_any[19]_reg`, whose net the patch loads), +65.2 ps at TT, +1.12 ns in shift; release 1.0: +9.6 ps | met |
| Hold | 8 ps uncertainty, SS, TT and FF | worst +10.0 ps (FF), +12.6 ps at SS, +14.2 ps at TT | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over in every mode and corner | met |
| ECO kept to the release layout | pins, pin order, outline and placement of release 1.0 unchanged; bounds set from the patch | `frozen` passes: 20 cells added (bound 36), 0 removed, resized or moved (bound 0), 76 nets rerouted (bound 114) | met |
| Function of the ECO | equal to the patched RTL | `equiv` against the resynthesised patched RTL and `rtl` against the patched sources pass | met |
| Static IR drop | 2.5% per rail | 1.21% (8.47 mV) | met |
| DRC, LVS | no marker beyond a stock block's; traced LVS | DRC and LVS pass, router check 0 | met |
| Segment rate | at least 1.0 a cycle | 1.0 (bench run workload) | met |
| In-order PDU latency | at most 14 cycles | 11 (bench run workload) | met |
| Release read-back | each read-back waits at most 26 cycles for the return port (the interface document, section Enabling and disabling a bearer) | read-backs 22 cycles apart at most under duplicates at one a cycle, 26 on release 1.0 (bench case `readback_under_copies`); the bound's condition is open (DR-50) | met, with DR-49 and DR-50 open |
| MBIST | every macro passes an at-speed march within 50,000 cycles | 5,125 cycles, all 18 pass (bench run mbist) | met |
| Testbench | every run passes | 12 of 12 runs of the patched bench, the random run over seeds 7, 8, 14, 40, 45, 54, 58 and 3 | met |
| Gate-level simulation | every run on both netlists | 24 of 24 | met |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | met |
| Bench mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 and 19 of 20; the survivors 3, 6, 28 and 102 of release 1.0 | met |
| Cells | about 50,000 (estimate) | 89,926 after synthesis of the patched RTL, 95,061 placed (14,861 flops) | over the estimate |
| Outline | 1.5:1, 56% starting utilisation, fixed at the freeze | die 228.528 x 153.360 um (35,047.1 um2, 1.49:1), 64.3% | met |
| Scan | 16 chains within 10% | 15 chains of release 1.0 (929 and 928 flops), chain 13 with the 4 new registers (932) | met |
| Power | recorded, at the workload | 125.3 mW at TT | recorded |
| Clock tree | one tree, skew and port skew within the limits | skew 28.1 ps, port skew 16.2 ps, clock-pin slew 32.9 ps at TT; two leaves of release 1.0 take the new registers | met |
| Views | GDS, LEF, Liberty at SS, TT and FF, checked | every view check passes on the ECO database: 566 pin shapes clear of the LEF obstructions, late and early models at each corner, the scan trace equal to the chain report flop by flop; the models against sign-off: 1,146 late figures from -38.9 to +6.0 ps and 1,146 early figures from -28.6 to +6.0 ps, none optimistic by more than 10 ps (`make readback-views-timing`) | met |
| Own checks | every one, on the ECO database and the patched sources | scan shift (16 chains of 928 to 932 flops), SLVT share 0.5%, chain balance 0.43%, starting utilisation, hold buffers (none at the macros), clock tree, reset X-check on the patched RTL, MBIST with stuck cells (9 marches), memory latency (14,861 registers in lock step) pass; scan capture fails: 118,888 captures equal to the RTL, but no bypass bit of the deadline macro reaches a downstream flop (one did on release 1.0) | 9 of 10, scan capture open |
| Timing sessions of the ECO | equal to sign-off | 36 slack figures of every mode and corner within 1 ps of sign-off, every register clocked (`make readback-timing-compare`) | met |

### Closed and open

Closed in release 1.1: the read-back change and its functional ECO, signed
off; the LEF's pin obstructions; the early timing models; the cause of the
1.0 ECO stage report's shift hold at SS (28.6 ps against sign-off's 11.8 ps:
the kit's clock-gate arc leaves the 92 flops behind the held-open `axi_clk`
gate unclocked in OpenSTA when `test_mode` holds SE at 1; the sessions of
`eco/readback/session.tcl` read a copy of the view without that condition and
equal sign-off's 36 slack figures on the 1.0 database; the 1.0 repairs ran in
func and mbist sessions, which clock those flops, so none was missed; run
record "Shift hold at SS: the ECO stage report against sign-off").

Open:

- DR-46's case does not fail on release 1.0: the release attempts already
  force an idle slot every 17 cycles while a read-back waits. The ECO
  shortens a release under duplicate load (last read-back 67 cycles after the
  release's slots against 114) but gives no new bound, and no bench case
  tells the patched RTL from the frozen one (DR-51, minor).
- DR-49 (serious, found by the review of the change, also in release 1.0):
  CFG0 polled back to back under full load takes every forced slot, so a
  release does not end until the reads pause. Its fix changes the priority of
  inserted operations and is left for a later release; the interface
  document, section Where requests meet, states the present order.
- DR-50 (minor, also in 1.0): `buf_ready` low in exactly the cycles in which
  the idle slots reach P3 delays a read-back without bound; the interface
  document states the condition of the 26-cycle bound.
- Setup at SS is +0.3 ps after the ECO (+9.6 ps in release 1.0): the patch
  reads the capture register's bearer bits, which lie on the worst drain
  path. The repair step buffers the patch's loads only on failing paths.
- A `make signoff` of release 1.1 from a clean clone into an empty build
  folder has not run: the ECO ran on a copy of the release 1.0 run's build
  folder, whose 1.0 stages the flow of this commit does not change, with the
  stamps of three ECO stages written by hand after a change of the stage
  rules (the run record). The 1.0 configuration was not run again.
- The own check scan-capture fails on the ECO database: every capture equals
  the RTL's, but no bypass bit of the deadline macro reaches a downstream
  flop, where one did on release 1.0. The cause was not looked into. A
  likely one is that the scan patterns load the new read-back count with
  values that make `mac_ready`'s register input 0, and that register was the
  one flop which observed the deadline bypass; the patterns would then need
  to hold the count, as they hold `flight_from_lag[0]` of the drain.
- The own checks' faults (`make readback-checks-faults`) were not run on
  the ECO database.
- The ECO route's DRT-1231 stop of release 1.0 did not occur in the
  read-back ECO's route; its cause in the 1.0 route was not found.
- The message protocol model takes 628 s in its last run and stays outside
  CI; it was not run for this change, which leaves its release atomic.
- `tb/pending`, the sign-off command's list of open items, holds the scan-capture row.

The flow repairs and reports timing after the clock tree with one corner
loaded a session. The read-back ECO's repair and report sessions load one
mode and one corner each with the clock-gate view above.

## How each release is built

Release 1.0: `make signoff THREADS=8` in a clone of `2ec5961` (or of any
later commit, since its stages' inputs are unchanged) builds the flow to
`build/rre/7_eco.odb` and its views and runs `signoff run signoff/rre.toml`
with the own checks and the timing models against sign-off
(`make release-signoff` once the database stands).

Release 1.1: the same `make signoff` runs, once the 1.0 database stands and
side by side with the 1.0 checks, `make readback-signoff`: the patched
sources (`build/readback/src`), their synthesis, the functional patch found
on the 1.0 netlist and proved by SAT, its placement and route, the repair
sessions, the views of the ECO database, `signoff run signoff/rre_readback.toml
--record`, the own checks on the ECO database and the patched sources, its
timing models against its sign-off, and its timing sessions against sign-off's
slacks. `ECO_THREADS` sets the ECO's threads (for example `make signoff
THREADS=8 ECO_THREADS=7` on 15 cores).

## RTL freeze

The RTL was frozen at commit `0e17dda`, which fixed the outline: a die of
228.528 x 153.360 um (`die_area_um2` 35,047.1), a core of 224.208 x
149.040 um at a starting utilisation of 56.28%. The outline stays fixed and
the utilisation follows the cells. Each RTL change since has its reason in a
review fault, named in its commit and in the design review, and a bench
case that was seen to fail on the frozen RTL where the fault showed there.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and its Python module, and OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks of every landing (see below), ending in a line `N passed, N failed` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`, `eco`, `views` | the flow stages, each restartable and redone when its inputs' content changes, into `build/rre/` |
| `make signoff THREADS=8 ECO_THREADS=7` | release 1.0's flow, views and sign-off (`make release-signoff`: the whole `signoff run --record`, its figures into `runs/signoff.csv`, the own checks and the timing models against sign-off), and beside them release 1.1 (`make readback-signoff`) |
| `make readback`, `make readback-views` | the read-back ECO on `build/rre/7_eco.odb` into `build/readback/`, each stage redone when its inputs' content changes, and its views |
| `make readback-signoff`, `make readback-checks-faults` | the ECO's sign-off run, own checks, timing models and timing sessions against sign-off, and each of its checks failing on a damaged input |
| `make own-checks`, `make own-checks-faults` | scan shift simulation, SLVT share, chain balance, starting utilisation, hold buffers, clock tree, the reset X-check, MBIST with a stuck bit, memory read latency and scan capture around every macro, and each one failing on a damaged input |
| `make views-timing`, `make views-faults` | the timing models against sign-off's port figures of the same database, and the checks of the views failing on damaged inputs |
| `make check-floorplan`, `make check-floorplan-fault` | floorplan and scan rules on the placed database, and their failure on damaged copies |
| `make reset-xcheck`, `make reset-xcheck-fault` | four-state reset simulation in Icarus, and its failure on a bad input |
| `make model` | the two Murphi protocol models (outside CI; the message model alone took 628 s in its last run) |

`make ci` runs `signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants`
and the same on the patched copy of release 1.1 (`signoff/rre_readback.toml`)
beside the flow through placement, the reset X-check and its fault beside
placement, and then side by side on the placed database the floorplan check
and its fault, `signoff run --early`, and the bare-port check's fault. In a
clean clone of commit `d83a42d` it
passed 9 of 9 steps in 2,462 s (41 minutes) on five cores while the ECO's
sign-off and checks held the other ten (`cf2f9fd`: 2,255 s on four cores); the earlier 8 steps took 16.1 minutes with the
machine's 15 cores free (`58729c9`). Only `SIGNOFF PASS` of a whole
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
