# Seeder

The seeder is the cellular-automaton track seeder of a TPC tracking ASIC, one flat hardened block on
IHP SG13G2 for the long-life grade at 137 MHz. It stores the clusters of one readout sector in four
hit banks, links hits of neighboring pad rows by the straightest up-down pair, keeps the reciprocal
links over up to four evolution passes, and fits every chain of sufficient length into a 64-bit seed
for the track follower. A 128-bit raw-cluster bus passes through the block in two `link_clk`
stages, and a slow-control register port holds the configuration and counters. The design uses nine
of the kit's SRAM macros and, at `SLOTS` = 3, about 42,000 logic cells.

![Routed seeder](runs/seeder_routed.png)

The picture is the routed layout of run r27: the bin index and two hit banks along the north
edge, two hit banks along the south edge, the four link banks in a column near the east edge, and
the pass-through regions at mid-height on the west and east edges.

## Targets and measured results

The table gives each target of the specification against the latest measurement. Sign-off figures
come from the installed `signoff` command, the others from the project's flow, testbench and own
checks. Run r27 is one `make signoff` from a clean checkout with the flow of commit ef61eea. The RTL
is frozen at commit f64a528 (run r25), and a later RTL change needs its reason from a report, a
review finding or a failing test. The outline is fixed at a die of 2,340 x 1,170 um.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function, testbench on RTL (12 runs) | all pass | 17 of 17 items | signoff bench, r27, ef61eea |
| Load of the workload slice | at most 1,024 cycles | 1,024 | signoff bench (`bench_load_cycles`), r27 |
| Last hit to last seed, workload | at most 6,400 cycles | 5,118 | signoff bench (`bench_slice_cycles`), r27 |
| Last hit to last seed, worst case (rows 28 to 31 full) | at most 6,400 cycles | 5,945 (load 1,207 cycles) | +test=uneven, commit d9f6554 |
| Testbench on the synthesized and final netlists | all pass | 24 of 24 | signoff gatesim, r27 |
| Coverage of RTL lines / branches | 90% / 90% | 97.95% / 98.13% | signoff coverage, r27 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 18 of 20 | signoff mutants, r27 |
| Equivalence, netlist to RTL, structure, crossings | pass | pass | signoff logic, r27 |
| Logic cells, buffers and ties aside | planned about 32,000, at most 64,000 | 42,524 (over the plan, see Seeder specification, section 1) | synthesis, r27 |
| Placed standard cells, fill aside | at most 64,000 | 61,646 | check-outline, r27 |
| Starting utilization, netlist entering placement | 52% | 51.9% (55.2% placed, 61.1% routed) | check-floorplan, r27 |
| Outline | 2:1, long side east-west, fixed at freeze | die 2,340 x 1,170 um, core 2,657,006 um2 | r27 |
| `clk` setup at 7.30 ns, slow corner, derated, routed | no violation | **-0.847 ns**, 83 endpoints, -11.18 ns in all (typical +1.705, fast +2.207) | signoff slack, r27 |
| `link_clk` setup, routed | no violation | +1.501 ns | timing-report, r27 |
| Shift mode setup at 50 ns | no violation | +33.31 ns | signoff slack, r27 |
| Hold, every corner and mode | no violation | func passes (+0.028 ns fast); **shift -0.448 ns** slow, -0.263 ns fast on one path | signoff slack, r27 |
| Data transition 0.9 ns, capacitance, fanout 8 | no violation | **172 pins over 0.9 ns** (worst 1.495 ns), **3 SRAM outputs over 64 fF**; fanout passes | signoff electrical, r27 |
| Clock port skew and register clock transition | 0.5 ns, 150 ps at typical | 0.228 ns, 90.5 ps | signoff clocks, r27 |
| Clock transition 0.4 ns at every tree pin, every corner and mode | no violation | **0.603 ns** at 4 pins (slow), 0.486 ns at fast | check-clock-slew, r27 |
| Clock trunks on Metal4 and Metal5 at double width | every segment | rule on all 502 trunks; **194 trunks with segments below Metal4** | check-trunks, r27 |
| Nothing on TopMetal2 | no shape | none | check-topmetal2, r27 |
| Scan chains shift | every chain | 10 of 10 | check-scan, r27 |
| Control outputs known after reset | every output | 4 of 4 | check-reset-x, r27 |
| Routing, DRC markers of the router | none | 0, routing passes | signoff routing, r27 |
| Antennas | none | 0 nets | signoff antenna, r27 |
| Power on the workload | measured | 53.4 mW at the typical corner | signoff power, r27 |
| Static IR drop | at most 3% per rail | 0.081% (0.98 mV) at the feed points of the assumed chip grid | signoff ir, r27 |
| DRC (main rules), LVS | clean | DRC 3 of 3 items, LVS 12 of 12 items pass; the kit's extra rules were left out | signoff decks, r27 |

The design is not signed off. The sign-off of run r27 ends in `SIGNOFF OPEN` (27 checks pass,
slack and electrical are open): setup misses by 0.847 ns at the slow corner, one shift-mode hold
path misses, and 172 data pins exceed the transition limit. The project's clock transition and
clock trunk checks fail. Every miss stands in `signoff/pending` with its cause. The routed ECO round
(`make eco`) is not yet in the chain to the final database: with only the touched nets cleared its
detailed route did not converge in run r27, and with every wire cleared it routed clean but its
antenna round stopped with DRT-0352 (congested guides). The clock tree stage of the current commit no longer
buffers registers on leaf nets with a dummy load, which run r27 still did; it has not been routed.

## Repository

| Path | Content |
|---|---|
| `rtl/` | Verilog, one module per file; top `seeder`, parameter `SLOTS` |
| `tb/` | self-checking testbench `seeder_tb` and a two-port SRAM model that corrupts colliding reads |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (hits, expected seeds, configuration and counters) |
| `constraints/` | SDC by mode (`func`, `shift`), electrical limits and the long-life derate |
| `flow/` | Tcl flow by stage: synthesis, floorplan, scan, power grid, placement, clock trees, repair, global routing with repair, detailed routing, routed ECO, fill, views |
| `scripts/` | the project's own checks: floorplan and scan targets, outline, scan shift and four-state simulations, clock transitions, clock trunks, TopMetal2, derated timing report, feed points |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review and verification plan |
| `doc/integration.rst` | integration notes of the hand-off views, with tables from `make integration-tables` in `doc/generated/` |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` may be a link to a folder outside the checkout.

## Use

The landing checks, which CI runs through `.ci/run`, are:

    make ci

They run the lock, design, bench and coverage checks, the mutant check, the flow through global
placement with its own checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, floorplan and scan targets), and the early sign-off on the placed
database. Each stage of the flow can be run alone: `make synth`, `make floorplan`,
`make global-place`, `make place`, `make cts`, `make route`, `make final`, `make gds`. The route
target holds the global route with its repair and the detailed route with its antenna rounds.
`make eco` runs the ECO round on the routed block (`7_3_eco`), which repairs on extracted
parasitics and routes the touched nets again, and `make final ROUTED=7_3_eco` builds the final
database from it; the round is not yet in the default chain. Stages are redone only when the
content of their inputs or their settings change.

    make signoff

builds everything to GDS, runs `signoff run signoff/seeder.toml` over both modes and every corner,
and then the project's own checks on the final database: `check-floorplan`, `check-outline`,
`check-scan`, `check-reset-x`, `check-clock-slew`, `check-trunks`, `check-topmetal2` and
`timing-report`. It fails where any one fails, and takes hours. `make views` writes the hand-off
views (GDS, abstract LEF, Liberty by corner, netlists, SPEF, SDC by mode) into
`build/seeder/final/views`, and `make power-sources` regenerates the feed points of
`signoff/seeder.power.toml`. `python3 model/gen_cases.py` regenerates the test vectors.
