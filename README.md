# Enshrine-RRE

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of a 5G
modem baseband. It takes one segment descriptor a cycle from the MAC
demultiplexer, reassembles segmented RLC SDUs in a segment table, derives the
PDCP COUNT, discards duplicates, reorders each bearer in a 64-slot store and
hands in-order descriptors to the deciphering engine. Payload stays in shared
memory. The block is implemented flat in ASAP7 at 850 MHz, with 18 SRAM
macros, memory BIST and scan.

![routed block](runs/img/route.png)

The picture shows the routed database of the first full run (signal layers M2
to M7 and the macro outlines): the segment-table macros west, the
configuration, RLC-state and deadline macros north of the centre, the bitmap
south, the descriptor banks east.

## Status

The design is **not signed off**. The whole sign-off run on the first routed
database ends in SIGNOFF FAIL on three checks: hold at one register, slew and
port buffers (electrical), and the VSS drop (ir). The other 25 checks pass,
DRC, LVS, equivalence, gate-level simulation and setup in every mode among
them. Every failing item, and the own clock-tree check, is listed in
`signoff/pending`. RTL is frozen (below).

Figures come from the first full run, `runs/2026-12-25-first-routed.rst`: the
RTL of commit `0e17dda` (unchanged since), taken through the flow and signed
off with the configuration of commit `9a04a1c`. A row that names another run
takes its figure from there.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps uncertainty, every mode | worst +5.5 ps (func and mbist at SS), shift +4.13 ns, extracted parasitics | met |
| Hold | 8 ps uncertainty, SS, TT and FF | one endpoint misses: `axil_rst_n` to its register, -10.3 ps at FF in func, -39.1 ps at SS in shift | open, listed |
| Slew | Liberty and SDC limits | 407 pins over at SS on the trees behind `test_mode` and `bist_mode` (up to 2.65 ns) | open, listed |
| Port buffers | a buffer at each switching port | 19 ports meet logic directly | open, listed |
| Static IR drop | 2.5% per rail | VDD 2.24%, VSS 3.83% (26.8 mV at the deadline macro) | open, listed |
| DRC, LVS | no marker beyond a stock block's; traced LVS | 0 markers (52,476 stock ones counted apart), LVS passes | met |
| Segment rate | at least 1.0 a cycle | 1.0 (bench run workload) | met |
| In-order PDU latency | at most 14 cycles | 11 (bench run workload) | met |
| MBIST | every macro passes an at-speed march within 50,000 cycles | 5,125 cycles, all 18 pass (bench run mbist) | met |
| Gate-level simulation | every run on both netlists | 24 of 24 | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | met |
| Bench mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30 and 18 of 20 | met |
| Cells | about 50,000 (estimate) | 81,838 after synthesis at 24 bearers (13,526 flops) | over the estimate |
| Outline | 1.5:1, 56% starting utilisation | die 228.528 x 153.360 um, core 224.208 x 149.040 um, 56.3% at the floorplan | met |
| Scan | 16 chains within 10% | 16 chains of 845 and 846 flops, shift simulation of the routed netlist passes | met |
| SLVT share | at most 35% of cells | 33 of 86,737 cells (0.04%) | met |
| Hold buffers at the macros | about five an input | 25 in front of 1,320 macro inputs | met |
| Macro clock pins | on the register tree, not late | 10 read clocks 9 to 13 ps after the latest register at SS | open, listed |
| Routing layers | signal M2 to M7, power M8 and M9 | routed clean, no router marker, 677 mm of signal wire | met |
| Power | recorded, at the workload | 123.5 mW at TT (94.1 mW of it the macros' estimate, 9.3 mW clock) | recorded |
| Clock tree | one tree, skew and port skew within the limits | skew 28.5 ps, port skew 14.3 ps, clock slew 32.1 ps, latency 307.5 ps at SS | met |

The locked limits give a planned size of 100,000 cells, twice the
requirement's estimate of about 50,000, and the size check passes against it.
The bearer count is 24, the value nearest 50,000 in the allowed range (trial
synthesis gave 87,565 cells at 32 bearers and 75,606 at 24). The design is
about 1.6 times the requirement's estimate; `doc/specification.rst`, section
Size, lists where the cells go.

Open items are listed in `signoff/pending`, and the review faults still open
are in `doc/design_review.rst`.

## RTL freeze

The RTL is frozen at commit `0e17dda`. The final floorplan gives a die of
228.528 x 153.360 um (`die_area_um2` 35,047.1), a core of 224.208 x
149.040 um and a starting utilisation of 56.28%. Later RTL changes need a
reason from a report, a review or a failing test.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and its Python module, and OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks of every landing (see below), ending in a line `N passed, N failed` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`, `eco`, `views` | the flow stages, each restartable and redone when its inputs' content changes, into `build/rre/` |
| `make signoff THREADS=8` | the flow to the ECO and views, the whole `signoff run`, then the own checks |
| `make own-checks`, `make own-checks-faults` | scan shift simulation, SLVT share, chain balance, starting utilisation, hold buffers, clock tree and the reset X-check, and each one failing on a damaged input |
| `make check-floorplan`, `make check-floorplan-fault` | floorplan and scan rules on the placed database, and their failure on damaged copies |
| `make reset-xcheck`, `make reset-xcheck-fault` | four-state reset simulation in Icarus, and its failure on a bad input |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |

`make ci` runs `signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants`
beside the flow steps: the reset X-check and its fault, the flow through
placement, the floorplan check and its fault, and `signoff run --early` on
the placed database. Only `SIGNOFF PASS` of a whole `signoff run
signoff/rre.toml` is sign-off; the own checks cover what the command does not
measure.

`build/` is disposable: every result is rebuilt from committed files. The
stages of the first full run were not all run by one `make signoff` (the run
record says which scripts changed after each stage), so a clean `make
signoff` has not yet been shown end to end.

## Documents

- `doc/specification.rst`: the plan of the implementation, with its floorplan, clocking, clock tree, routing, budgets and sizing.
- `doc/interface.rst`: the ports, registers and behaviour, the specification of record.
- `doc/design_review.rst`: review faults, their fixes and the run or test that covers each.
- `doc/integration.rst`: notes for chip integration and the test team.
- `runs/`: the table of runs and a record of each run that decided something.
