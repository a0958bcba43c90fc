# Enshrine-RRE

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of a 5G
modem baseband. It takes one segment descriptor a cycle from the MAC
demultiplexer, reassembles segmented RLC SDUs in a segment table, derives the
PDCP COUNT, discards duplicates, reorders each bearer in a 64-slot store and
hands in-order descriptors to the deciphering engine. Payload stays in shared
memory. The block is implemented flat in ASAP7 at 850 MHz, with 18 SRAM
macros, memory BIST and scan.

![routed block](runs/img/release-1.0-small.png)

The picture shows the released database, the ECO stage of the release 1.0
run (all signal layers and the M7 supply straps, macro outlines dark): the
segment-table macros west, the configuration, RLC-state and deadline macros
north of the centre, the bitmap south, the descriptor banks east.

## Status

**Release 1.0 is commit `2ec5961`.** `make signoff THREADS=8` from a fresh clone
of it into an empty build folder, with the locked limits beside it, ran
every stage without a step by hand and ended in `SIGNOFF PASS rre: 28
passed`; the own checks passed 10 of 10 and the timing models lay within
the check's 10 ps of sign-off. `signoff run signoff/rre.toml --release` on
the same database then ended in `SIGNOFF PASS rre: 29 passed`, its
record check matching the figures that the first run recorded. Both are in the run
record "Release 1.0: make signoff from a clean clone, and the release run"
in `runs/`. The commits after `2ec5961` add that record, the release notes, these
figures and a test-only fix of one fault case; none changes the RTL, the
constraints or the flow.

Every figure in the table below comes from that run of `2ec5961`, whose
sign-off covers the bench, coverage and mutants as well. The CI run of
commit `58729c9` (`make ci` in a clean clone, 8 of 8 steps in 16.1 minutes;
its RTL and bench are those of `2ec5961`) passed the same function checks.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty, every mode | +9.6 ps at SS (func, the `axil_rst_n` feed-through to `axil_wready`), +12.0 ps at the registers (func and mbist, `u_pdcp.p2_bitmap[0]_reg` to `p2_reord_low[2]_reg`), +65.2 ps at TT, +1.12 ns in shift | met |
| Hold | 8 ps uncertainty, SS, TT and FF | worst +10.0 ps (FF), +11.8 ps at SS, +13.6 ps at TT | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over in every mode and corner (worst 0.292 ns of 0.32 ns, 16.4 fF of 23.0 fF) | met |
| Port buffers | a buffer at each switching port | every port | met |
| Static IR drop | 2.5% per rail | VDD 1.21% (8.47 mV), VSS 0.96% (6.71 mV), worst at the north-row 32x46 macros | met |
| DRC, LVS | no marker beyond a stock block's; traced LVS | deck of 258 rules passes, LVS passes, router check 0 | met |
| Segment rate | at least 1.0 a cycle | 1.0 (bench run workload) | met |
| In-order PDU latency | at most 14 cycles | 11 (bench run workload) | met |
| MBIST | every macro passes an at-speed march within 50,000 cycles | 5,125 cycles, all 18 pass (bench run mbist); a stuck bit in one macro of each kind is reported in its BIST_FAIL bit and in `bist_fail`, on RTL and on the ECO netlist (own check mbist-results, 9 marches) | met |
| Memory paths through the BIST muxes | no added cycle | every wrapper reads one cycle after its address on RTL and netlist; 1,789 cycles of traffic in lock step, 14,857 registers equal every cycle (own check memory-latency) | met |
| Scan capture around the macros | every bypass and observe path controllable and observable | 8 patterns through the 16 chains, 118,856 captures equal to the RTL, every bypass register reaching a downstream flop (own check scan-capture); the limits of that coverage are in the integration notes, section Test results | met |
| Testbench | every run passes | 12 of 12 runs, the random run over seeds 7, 8, 14, 40, 45, 54, 58 and 3, LAG_DISCARDS 0 in every run | met |
| Gate-level simulation | every run on both netlists | 24 of 24 | met |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | met |
| Bench mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 and 19 of 20; the four survivors (3, 6, 28, 102) cannot be told apart at the ports (the specification, section Mutants) | met |
| Cells | about 50,000 (estimate) | 89,645 after synthesis at 24 bearers (14,857 flops); 81,820 at the freeze | over the estimate |
| Outline | 1.5:1, 56% starting utilisation, fixed at the freeze | die 228.528 x 153.360 um (35,047.1 um2, 1.49:1), core 224.208 x 149.040 um; 56.28% at the freeze, 62.7% after placement of this RTL in the same outline | met |
| Scan | 16 chains within 10% | 16 chains of 929 and 928 flops (0.11% apart); shift simulation of the routed ECO netlist through all 16 chains passes, no lockup latch | met |
| SLVT share | at most 35% of cells | 463 of 95,041 standard cells (0.5%), 199 of them swapped by the ECO's setup step (own check slvt-share) | met |
| Hold buffers at the macros | about five an input at most | none in front of the 1,320 macro inputs, 1,435 hold buffers in the design (own check hold-buffers) | met |
| Macro clock pins | on the register tree, not late | macro clock pins 310.2 to 342.8 ps against the registers' 313.9 to 345.2 ps at SS (ECO stage report; own check clock-tree passes) | met |
| Routing layers | signal M2 to M7, power M8 and M9 | routed clean, no router marker, 725 mm of signal wire, 0 nets above M7 | met |
| Power | recorded, at the workload | 125.3 mW at TT | recorded |
| Clock tree | one tree, skew and port skew within the limits | port skew 12.3 ps (clk) and 4.4 ps (axi_clk) at SS, clock-pin slew 32.9 ps at TT | met |
| Timing models | Liberty at SS, TT and FF, checked against sign-off's port figures | 1,740 port figures from 38.9 ps pessimistic to 6.0 ps optimistic, none optimistic by more than the check's 10 ps (make views-timing) | met |

The locked limits give a planned size of 100,000 cells, twice the
requirement's estimate of about 50,000, and the size check passes against it.
The bearer count is 24, the value nearest 50,000 in the allowed range (trial
synthesis gave 87,565 cells at 32 bearers and 75,606 at 24). The design is
about 1.8 times the requirement's estimate after the changes since the
freeze; the specification, section Size, lists where the cells go.

### Closed and open

Closed at release 1.0: the function faults that the freeze left open (DR-16,
DR-17, DR-24, DR-26, DR-27, DR-28, DR-30, DR-38, DR-40, DR-43) and DR-45 from
the review of the changed plan, each with the covering test that the
design review names; the layout of the changed RTL, signed off in the frozen
outline; the hand-off views and the test results of the integration notes.

Open:

- DR-46 (minor, the design review): a read-back of a release can wait in
  front of the return queue for as long as P3 gives back a handle in every
  cycle, which breaks the release bound of the interface document. Its
  proposal changes the RTL and is left for a later release.
- The ECO route's first round stops with DRT-1231 on a pin that the patch
  does not touch, and the second round, which takes that pin's net into the
  patch, routes clean; the cause inside the router was not found (the
  release 1.0 run record, section ECO route: the DRT-1231 stop in round
  1). It costs about 19 minutes a run.
- The ECO stage report reads hold of the shift mode at SS as 28.6 ps where
  sign-off reads 11.8 ps on a scan path; every other figure of that report
  lies within 0.1 ps of sign-off. The cause was not looked into.
- The timing models hold no minimum clock-to-output delay (the integration
  notes, section Not built or not checked).
- The message protocol model takes 628 s in its last run and stays outside
  CI.
- `tb/pending`, the sign-off command's one list of open items, is empty.

The flow repairs and reports timing after the clock tree with one corner
loaded a session, because with both corners loaded the gated `axi_clk`
branch was read about 130 ps off; its final stage reads every mode and
corner within 0.1 ps of sign-off (run record "Flow timing against sign-off"). The ECO
stage mends setup at SS by swapping the cells of the paths within 5 ps of a
miss to their SLVT twins, keeps its hold buffers off the nets of
setup-critical paths, and routes its patch with the untouched wires kept.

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
| `make signoff THREADS=8` | the flow to the ECO and views, the whole `signoff run --record` (its figures into `runs/signoff.csv`), the own checks and the timing models against sign-off |
| `make own-checks`, `make own-checks-faults` | scan shift simulation, SLVT share, chain balance, starting utilisation, hold buffers, clock tree, the reset X-check, MBIST with a stuck bit, memory read latency and scan capture around every macro, and each one failing on a damaged input |
| `make views-timing`, `make views-faults` | the timing models against sign-off's port figures of the same database, and the checks of the views failing on damaged inputs |
| `make check-floorplan`, `make check-floorplan-fault` | floorplan and scan rules on the placed database, and their failure on damaged copies |
| `make reset-xcheck`, `make reset-xcheck-fault` | four-state reset simulation in Icarus, and its failure on a bad input |
| `make model` | the two Murphi protocol models (outside CI; the message model alone took 628 s in its last run) |

`make ci` runs `signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement, the reset X-check and its fault beside
placement, and then side by side on the placed database the floorplan check
and its fault, `signoff run --early`, and the bare-port check's fault. In a
clean clone of commit `58729c9` it passed 8 of 8 steps in 16.1 minutes with
the machine's 15 cores free (21.2 minutes for `97693b5` on seven cores). Only `SIGNOFF PASS` of a whole `signoff run signoff/rre.toml`
is sign-off; the own checks cover what the command does not measure.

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
