# Enshrine-RRE

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of a 5G
modem baseband. It takes one segment descriptor a cycle from the MAC
demultiplexer, reassembles segmented RLC SDUs in a segment table, derives the
PDCP COUNT, discards duplicates, reorders each bearer in a 64-slot store and
hands in-order descriptors to the deciphering engine. Payload stays in shared
memory. The block is implemented flat in ASAP7 at 850 MHz, with 18 SRAM
macros, memory BIST and scan.

![placed block](runs/img/place.png)

The picture is the placed database of the CI run of commit 9184f5f: the
segment-table macros west, the configuration, RLC-state and deadline macros
north of the centre, the bitmap south, the descriptor banks east.

## Status

The design is **not signed off**. It is in the trial-netlist phase: the whole
design synthesises, places legally on the designed floorplan with 16 stitched
scan chains, and runs its bench, but placed setup timing at the slow corner is
not yet within 5% of the period, and no clock tree, routing, GDS or whole
sign-off run exists yet. RTL is not frozen.

Figures below come from the CI run of commit `9184f5f` (the run record
`runs/2026-12-24-trial-placement.rst`); later commits change documents only.
A row that names another run takes its figure from there.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | placed worst setup -209.6 ps, TNS -93.1 ns (flow constraints, wires estimated from placement) | open |
| Hold at FF | 8 ps uncertainty | placed worst hold -12.3 ps, before the clock tree | open |
| Segment rate | at least 1.0 a cycle | 1.0 (bench run workload) | met in simulation |
| In-order PDU latency | at most 14 cycles | 11 (bench run workload) | met in simulation |
| MBIST | every macro passes an at-speed march within 50,000 cycles | 5,125 cycles, all 18 pass (bench run mbist) | met in simulation |
| Cells | about 50,000 (estimate) | 85,059 after synthesis at 24 bearers (13,429 flops), 87,843 placed | over the estimate |
| Outline | 1.5:1, 56% starting utilisation | 225.07 x 149.04 um core (1.51:1), 56.5% at the floorplan, 60.0% placed | met at the floorplan |
| Scan | 16 chains within 10% | 16 chains, 839 to 840 flops | met at placement |
| SLVT share | at most 35% of cells | 0% at placement (LVT and RVT only) | met so far |
| Routing layers | signal M1 to M7, power M8 and M9 | flow settings signal M2 to M7, supply pins on M9 (floorplan check); not routed | met in the settings |
| Bench mutants | 26 of 30 over all modules, 14 of 20 in control | 24 of 30, and the control draw met | open, listed |
| Static IR drop | 2.5% per rail | not yet run | open |
| DRC, LVS, antennas | sign-off | not yet run | open |

The locked limits give a planned size of 100,000 cells, twice the
requirement's estimate of about 50,000. The size check was not run yet.

The bearer count is 24. Trial synthesis gave 87,565 cells at 32 bearers and
75,606 at 24, so 24 is the value nearest 50,000. The drain-command queue
added since raised the count at 24 bearers to 85,059 (CI run above). The design is about 1.7 times
the requirement's estimate; `doc/specification.rst` (section Size) lists where
the cells go.

Open items are listed in `signoff/pending` and `tb/pending`, and the review
faults still open are in `doc/design_review.rst`.

## Using the repository

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module and OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`. The protocol models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks of every landing (see below), ending in a line `N passed, N failed` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each restartable, into `build/rre/` |
| `make check-floorplan` | utilisation, keep-outs, pin sides, macro orientation, chains and routing layers of the placed database |
| `make check-floorplan-fault` | shows that check failing on damaged copies of the database |
| `make reset-xcheck`, `make reset-xcheck-fault` | four-state reset simulation in Icarus, and its failure on a bad input |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |

`make ci` runs `signoff run signoff/rre.toml --only lock,design,bench,mutants`,
the reset X-check and its fault, the flow through placement, the floorplan
check and its fault, and `signoff run --early` on the placed database. Only
`SIGNOFF PASS` of a whole `signoff run signoff/rre.toml` is sign-off.

`build/` is disposable: every result is rebuilt from committed files.

## Documents

- `doc/specification.rst`: the plan of the implementation, with its floorplan, clocking, budgets and sizing.
- `doc/interface.rst`: the ports, registers and behaviour, the specification of record.
- `doc/design_review.rst`: review faults, their fixes and the run or test that covers each.
- `doc/integration.rst`: notes for chip integration and the test team.
- `runs/`: the table of runs and a record of each run that decided something.
