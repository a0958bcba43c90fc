# Enshrine-RRE

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of a 5G
modem baseband. It takes one segment descriptor a cycle from the MAC
demultiplexer, reassembles segmented RLC SDUs in a segment table, derives the
PDCP COUNT, discards duplicates, reorders each bearer in a 64-slot store and
hands in-order descriptors to the deciphering engine. Payload stays in shared
memory. The block is implemented flat in ASAP7 at 850 MHz, with 18 SRAM
macros, memory BIST and scan.

![routed block](runs/img/route.png)

The picture shows the final database of the release run below (all signal
layers and the M7 supply straps, macro outlines dark): the segment-table
macros west, the configuration, RLC-state and deadline macros north of the
centre, the bitmap south, the descriptor banks east.

## Status

**This commit is not signed off.** The last signed-off database is that of the
release run of RTL `0e17dda` (commit `cfbaacf`): a whole `signoff run
--record` of its ECO database gave `SIGNOFF PASS rre: 27 passed`, and the own
checks passed 7 of 7 (`runs/2026-12-25-release-run.rst`). Since then the RTL
has changed for the review faults that the freeze left open (DR-16, DR-17,
DR-24, DR-26, DR-27, DR-28, DR-30, DR-38, DR-40, DR-43, and DR-45 from the
review of the changed plan). The changed RTL passes the bench, coverage and
mutants (figures below), and has been through the flow to global route only
(`runs/2026-12-25-post-freeze-trial.rst`). It still needs the full run to
the ECO and a sign-off; until then the layout rows of the table describe
the release run of `0e17dda`, not this RTL.

Figures of the function rows come from the CI run of commit `8e733b2`
(`make ci` in a clean clone, 7 steps passed; its RTL and bench are those of
this commit), except where a row names another run. Layout rows name the release run, RTL `0e17dda`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty, every mode | worst +3.2 ps (`axil_rst_n` to `axil_wready` at SS), registers +10.0 ps, shift +4.1 ns, extracted parasitics | met |
| Hold | 8 ps uncertainty, SS, TT and FF | worst +9.1 ps (FF), +28.2 ps at SS | met |
| Slew, capacitance | Liberty and SDC limits | 0 pins over in every mode and corner (worst 0.301 ns of 0.32 ns) | met |
| Port buffers | a buffer at each switching port | every port | met |
| Static IR drop | 2.5% per rail | VDD 1.21% (8.47 mV), VSS 0.96% (6.71 mV), worst at the north-row 32x46 macros | met |
| DRC, LVS | no marker beyond a stock block's; traced LVS | deck of 258 rules passes, LVS passes, router check 0 | met |
| Segment rate | at least 1.0 a cycle | 1.0 (bench run workload) | met |
| In-order PDU latency | at most 14 cycles | 11 (bench run workload) | met |
| MBIST | every macro passes an at-speed march within 50,000 cycles | 5,125 cycles, all 18 pass (bench run mbist); a stuck bit in one macro of each kind is reported in its BIST_FAIL bit and in `bist_fail` on RTL and on the release run's netlist (own check mbist-results) | met |
| Testbench | every run passes | 12 of 12 runs, the random run over seeds 7, 8, 14, 40, 45, 54, 58 and 3, LAG_DISCARDS 0 in every run | met |
| Gate-level simulation | every run on both netlists | 24 of 24 (release run, RTL `0e17dda`); not yet run on the changed RTL | open |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | met |
| Bench mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 and 19 of 20; survivors 3 and 28 unreached by any input found, 102 a collar read that nothing uses, 6 an MBIST start flag that shifts the march by a cycle | met |
| Cells | about 50,000 (estimate) | 89,673 after synthesis at 24 bearers (14,857 flops) with the post-freeze fixes; 81,820 at the freeze | over the estimate |
| Outline | 1.5:1, 56% starting utilisation, fixed at the freeze | die 228.528 x 153.360 um (35,047.1 um2, 1.49:1), core 224.208 x 149.040 um; 56.28% at the freeze, 59.39% with the post-freeze fixes in the same outline | met |
| Scan | 16 chains within 10% | 16 chains of 845 and 846 flops (0.12% apart); shift simulation of the routed ECO netlist through all 16 chains passes | met |
| SLVT share | at most 35% of cells | 17 of 86,667 standard cells (0.02%) | met |
| Hold buffers at the macros | about five an input at most | none in front of the 1,320 macro inputs, 1,583 hold buffers in the design | met |
| Macro clock pins | on the register tree, not late | macro clock pins 310.7 to 354.7 ps against the registers' 317.9 to 348.3 ps at SS (own check, every mode and corner) | met |
| Routing layers | signal M2 to M7, power M8 and M9 | routed clean, no router marker, 678 mm of signal wire | met |
| Power | recorded, at the workload | 123.5 mW at TT | recorded |
| Clock tree | one tree, skew and port skew within the limits | port skew 13.3 ps (clk) and 2.8 ps (axi_clk), clock-pin slew 31.5 ps at TT | met |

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
(`runs/2026-12-25-flow-correlation.rst`). The ECO stage now routes its patch with the untouched wires kept (the
release run's patch: 87,748 of 87,749 untouched nets unchanged, 0 markers, 49
minutes at 5 threads against 85 at 8 for the whole block,
`runs/2026-12-25-eco-incremental-route.rst`).

Open: the full flow and sign-off of the changed RTL, with the changed clock
tree, global route and final stages; the review faults
DR-46, DR-47 and DR-48 (`doc/design_review.rst`). Open items of the
sign-off command stand in `tb/pending`, its one list of open items.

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
| `make signoff THREADS=8` | the flow to the ECO and views, the whole `signoff run`, the own checks and the timing models against sign-off |
| `make own-checks`, `make own-checks-faults` | scan shift simulation, SLVT share, chain balance, starting utilisation, hold buffers, clock tree, the reset X-check, MBIST with a stuck bit, memory read latency and scan capture around every macro, and each one failing on a damaged input |
| `make views-timing`, `make views-faults` | the timing models against sign-off's port figures of the same database, and the checks of the views failing on damaged inputs |
| `make check-floorplan`, `make check-floorplan-fault` | floorplan and scan rules on the placed database, and their failure on damaged copies |
| `make reset-xcheck`, `make reset-xcheck-fault` | four-state reset simulation in Icarus, and its failure on a bad input |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |

`make ci` runs `signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement, the reset X-check and its fault beside
placement, and then side by side on the placed database the floorplan check
and its fault, `signoff run --early`, and the bare-port check's fault. In a
clean clone of commit `c3b58fe` it passed 8 of 8 steps in 18.7 minutes. Only `SIGNOFF PASS` of a whole `signoff run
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
