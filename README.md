# Enshrine-RRE

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of a 5G
modem baseband. It takes one segment descriptor a cycle from the MAC
demultiplexer, reassembles segmented RLC SDUs in a segment table, derives the
PDCP COUNT, discards duplicates, reorders each bearer in a 64-slot store and
hands in-order descriptors to the deciphering engine. Payload stays in shared
memory. The block is implemented flat in ASAP7 at 850 MHz, with 18 SRAM
macros, memory BIST and scan.

![routed block](runs/img/route.png)

The picture shows the final database of the release run of RTL `0e17dda`, the last signed-off database (all signal
layers and the M7 supply straps, macro outlines dark): the segment-table
macros west, the configuration, RLC-state and deadline macros north of the
centre, the bitmap south, the descriptor banks east.

## Status

**This commit is not signed off.** The last signed-off database is that of the
release run of RTL `0e17dda` (commit `cfbaacf`): a whole `signoff run
--record` of its ECO database gave `SIGNOFF PASS rre: 27 passed`, and the own
checks passed 7 of 7 (`runs/2026-12-25-release-run.rst`). Release 1.0 has
not been made.

Since the freeze the RTL has changed for the review faults that the freeze
left open (DR-16, DR-17, DR-24, DR-26, DR-27, DR-28, DR-30, DR-38, DR-40,
DR-43, and DR-45 from the review of the changed plan). The first `make
signoff THREADS=8` of that RTL, from a fresh clone of `014bb2c` into an empty
build folder, ran every stage without a step by hand and ended in
`SIGNOFF FAIL rre (not signed off): 27 passed; failed: slack, record` (`runs/2026-12-26-post-freeze-signoff.rst`). Setup missed by
14.3 ps at 10 register endpoints after detailed route, and the ECO's hold
repair at FF put a delay cell on the `axil_rst_n` feed-through, which then
missed setup at SS by 105.1 ps. The record check failed because the
figures moved with the RTL against those recorded by the release run, and
that run did not record (`make signoff` records since `20ad28d`). The ECO stage of this commit mends setup at
SS by SLVT swaps and keeps hold buffers off the nets of setup-critical
paths. On a copy of that run's routed database it gave setup +9.6 ps at SS and hold +10.0 ps at FF in its own per-corner report (199 cells swapped to SLVT), but a
clean `make signoff` with it has not run yet.

The layout rows of the table give that run of `014bb2c`, whose RTL is this
commit's. Its flow differs from this commit's in the ECO stage, the stage
reports and the recording, and its bench lacks the DR-45 case. Function rows
come from the CI run of commit `b64edfa` (`make ci` in a clean clone, 8 of 8
steps in 19.8 minutes; its RTL and bench are those of this commit), except
where a row names another run.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty, every mode | registers -14.3 ps at 10 of 31,033 endpoints (func and mbist, `u_delivery.u_drain.pending_any[12]_reg`), outputs -105.1 ps (`axil_rst_n` to `axil_wready`, behind an ECO hold buffer), -7.9 ps at TT; shift +1.12 ns (run of `014bb2c`). On a copy of its routed database with this commit's ECO: +9.6 ps (func SS), +12.0 ps (mbist SS) in the ECO stage report, and `signoff run --only slack,electrical,corners,parasitics` passed on it; not yet a clean `make signoff` | missed |
| Hold | 8 ps uncertainty, SS, TT and FF | worst +10.0 ps (FF), +11.8 ps at SS (run of `014bb2c`) | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over in every mode and corner (worst 0.292 ns of 0.32 ns, 16.4 fF of 23.0 fF) | met |
| Port buffers | a buffer at each switching port | every port | met |
| Static IR drop | 2.5% per rail | VDD 1.21% (8.47 mV), VSS 0.96% (6.71 mV), worst at the north-row 32x46 macros | met |
| DRC, LVS | no marker beyond a stock block's; traced LVS | deck of 258 rules passes, LVS passes, router check 0 | met |
| Segment rate | at least 1.0 a cycle | 1.0 (bench run workload) | met |
| In-order PDU latency | at most 14 cycles | 11 (bench run workload) | met |
| MBIST | every macro passes an at-speed march within 50,000 cycles | 5,125 cycles, all 18 pass (bench run mbist); a stuck bit in one macro of each kind is reported in its BIST_FAIL bit and in `bist_fail`, on RTL and on the ECO netlist of the run of `014bb2c` (own check mbist-results, 9 marches) | met |
| Memory paths through the BIST muxes | no added cycle | own check memory-latency fails on the netlist of `014bb2c` before simulating: 18 flops of the lag queue's entry states (netlist `entry_state[0..2][0..7]`) find no register bit of the RTL in its map. It passed on the release run's netlist of `0e17dda` | open |
| Scan capture around the macros | every bypass and observe path controllable and observable | own check scan-capture fails on the netlist of `014bb2c` for the same 18 flops before simulating; it passed on the release run's netlist of `0e17dda` | open |
| Testbench | every run passes | 12 of 12 runs, the random run over seeds 7, 8, 14, 40, 45, 54, 58 and 3, LAG_DISCARDS 0 in every run | met |
| Gate-level simulation | every run on both netlists | 24 of 24 (run of `014bb2c`) | met |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | met |
| Bench mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 and 19 of 20; the four survivors (3, 6, 28, 102) cannot be told apart at the ports (`doc/specification.rst`, section Mutants) | met |
| Cells | about 50,000 (estimate) | 89,645 after synthesis at 24 bearers (14,857 flops), run of `014bb2c`; 81,820 at the freeze | over the estimate |
| Outline | 1.5:1, 56% starting utilisation, fixed at the freeze | die 228.528 x 153.360 um (35,047.1 um2, 1.49:1), core 224.208 x 149.040 um; 56.28% at the freeze, 62.7% after placement of the changed RTL in the same outline | met |
| Scan | 16 chains within 10% | 16 chains of 929 and 928 flops (0.11% apart); shift simulation of the routed ECO netlist through all 16 chains passes, no lockup latch (run of `014bb2c`) | met |
| SLVT share | at most 35% of cells | 264 of 95,041 standard cells (0.3%), run of `014bb2c`; the ECO's setup step swapped 199 more on the trial | met |
| Hold buffers at the macros | about five an input at most | none in front of the 1,320 macro inputs, 1,435 hold buffers in the design (run of `014bb2c`) | met |
| Macro clock pins | on the register tree, not late | macro clock pins 310.2 to 342.8 ps against the registers' 313.9 to 345.2 ps at SS (final stage of the run of `014bb2c`; own check clock_tree passes on its ECO database) | met |
| Routing layers | signal M2 to M7, power M8 and M9 | routed clean, no router marker, 725 mm of signal wire | met |
| Power | recorded, at the workload | 125.3 mW at TT | recorded |
| Clock tree | one tree, skew and port skew within the limits | port skew 12.3 ps (clk) and 4.4 ps (axi_clk), clock-pin slew 32.9 ps at TT | met |

The locked limits give a planned size of 100,000 cells, twice the
requirement's estimate of about 50,000, and the size check passes against it.
The bearer count is 24, the value nearest 50,000 in the allowed range (trial
synthesis gave 87,565 cells at 32 bearers and 75,606 at 24). The design is
about 1.6 times the requirement's estimate; `doc/specification.rst`, section
Size, lists where the cells go.

The flow now repairs and reports timing after the clock tree with one
corner loaded a session, because with both corners loaded the gated
`axi_clk` branch was read about 130 ps off; on the release run's databases
its final stage reads every mode and corner within 0.1 ps of sign-off
(`runs/2026-12-25-flow-correlation.rst`). In the run of `014bb2c` the final
stage read -14.3 ps at SS on the paths where sign-off found -14.26 ps. The
ECO stage routes its patch with the untouched wires kept (in that run 96,125
of 96,141 untouched nets unchanged, 0 markers, 54 minutes at 8 threads in
two rounds, the first stopped by DRT-1231 on an untouched scan-enable pin;
`runs/2026-12-25-eco-incremental-route.rst`).

Open: a clean `make signoff` of the changed RTL with the ECO's setup step,
to `SIGNOFF PASS`, and then release 1.0 with its notes, its `signoff run
--release` and the views of its database; review fault DR-46 (minor,
`doc/design_review.rst`). The views, pin order, scan and MBIST descriptions
of `make views` were last described in `doc/integration.rst` from the release
run of `0e17dda`. Open items of the sign-off command stand in `tb/pending`,
its one list of open items, which is empty.

## RTL freeze

The RTL was frozen at commit `0e17dda`, which fixed the outline: a die of
228.528 x 153.360 um (`die_area_um2` 35,047.1), a core of 224.208 x
149.040 um at a starting utilisation of 56.28%. The outline stays fixed and
the utilisation follows the cells. Each RTL change since has its reason in a
review fault, named in its commit and in `doc/design_review.rst`, and a bench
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
clean clone of commit `b64edfa` it passed 8 of 8 steps in 19.8 minutes. Only `SIGNOFF PASS` of a whole `signoff run
signoff/rre.toml` is sign-off; the own checks cover what the command does not
measure.

`build/` is disposable: every result is rebuilt from committed files. The
release run is the first `make signoff` from a fresh clone; its record says
which commit each stage ran from.

## Documents

- `doc/specification.rst`: the plan of the implementation, with its floorplan, clocking, clock tree, routing, budgets and sizing.
- `doc/interface.rst`: the ports, registers and behaviour, the specification of record.
- `doc/design_review.rst`: review faults, their fixes and the run or test that covers each.
- `doc/integration.rst`: notes for chip integration and the test team.
- `runs/`: the table of runs and a record of each run that decided something.
