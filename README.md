# Seeder

The seeder is the cellular-automaton track seeder of a TPC tracking ASIC, one flat hardened block on
IHP SG13G2 for the long-life grade at 137 MHz. It stores the clusters of one readout sector in four
hit banks, links hits of neighboring pad rows by the straightest up-down pair, keeps the reciprocal
links over up to four evolution passes, and fits every chain of sufficient length into a 64-bit seed
for the track follower. A 128-bit raw-cluster bus passes through the block in two `link_clk`
stages, and a slow-control register port holds the configuration and counters. The design uses nine
of the kit's SRAM macros and, at `SLOTS` = 3, about 42,000 logic cells.

![Routed seeder](runs/seeder_routed.png)

The picture is the routed layout of run r29: the bin index and two hit banks along the north
edge, two hit banks along the south edge, the four link banks in a column near the east edge, and
the pass-through regions at mid-height on the west and east edges.

## Targets and measured results

The table gives each target of the specification against the latest measurement. Sign-off figures
come from the installed `signoff` command, the others from the project's flow, testbench and own
checks. Run r29 built the block from r27's frozen netlist with the flow of commit 951c55d, in a
checkout of its own, and its final database was signed off with the scripts, testbench and pending
list of commits 32f5042 and 8caf955; it is not a `make signoff` from a clean checkout (see
runs/r29_wire_model_read_registers.rst). Moving the evolution checks out of synthesis (commit d0a54a7)
changed the synthesized netlist in structure, so a clean run of the current commit starts from a new
netlist. The outline is fixed at a die of 2,340 x 1,170 um.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function, testbench on RTL (12 runs) | all pass | 17 of 17 items | signoff bench, r29, 32f5042 |
| Load of the workload slice | at most 1,024 cycles | 1,024 | signoff bench (`bench_load_cycles`), r29 |
| Last hit to last seed, workload | at most 6,400 cycles | 5,118 | signoff bench (`bench_slice_cycles`), r29 |
| Last hit to last seed, worst case (rows 28 to 31 full) | at most 6,400 cycles | 5,945 (load 1,207 cycles) | +test=uneven, commit d9f6554 |
| Testbench on the synthesized and final netlists | all pass | 24 of 24 | signoff gatesim, r29 |
| Coverage of RTL lines / branches | 90% / 90% | 97.97% / 98.14% | signoff coverage, r29 |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20; survivor 12 open, survivor 95 proved to change no output (Seeder verification plan, section 5) | signoff mutants, r29 |
| Equivalence, netlist to RTL, structure, crossings | pass | pass | signoff logic, r29 |
| Logic cells, buffers and ties aside | planned about 32,000, at most 64,000 | 42,524 (over the plan, see Seeder specification, section 1) | synthesis, r27 netlist |
| Placed standard cells, fill aside | at most 64,000 | 60,550 | check-outline, r29 |
| Starting utilization, netlist entering placement | 52% | 51.9% (55.0% placed, 60.0% routed) | check-floorplan, r29 |
| Read register to its SRAM output | at most 60 um | 32.8 um after placement, 45.6 um legalized | check-floorplan, r29 |
| Outline | 2:1, long side east-west, fixed at freeze | die 2,340 x 1,170 um, core 2,657,006 um2 | signoff goals, r29 |
| `clk` setup at 7.30 ns, slow corner, derated, routed | no violation | +0.302 ns (typical +1.674, fast +2.178) | signoff slack, r29 |
| `link_clk` setup, routed | no violation | +1.561 ns | timing-report, r29 |
| Shift mode setup at 50 ns | no violation | +34.52 ns | signoff slack, r29 |
| Hold, removal, every corner and mode | no violation | func passes (+0.042 ns fast); **shift-mode removal -0.028 ns** at the fast corner on `link_rst_n` to `u_link_reset.stage1` | signoff slack, r29 |
| Data transition, capacitance, fanout 8 | no violation | **13 pins over their limit** at the slow corner (worst SRAM `A_DIN[27]` 0.696 ns against its 0.595 ns, `place21336/A` 0.974 ns); capacitance (worst 10.2 fF at an SRAM output) and fanout pass | signoff electrical, r29 |
| Clock port skew and register clock transition | 0.5 ns, 150 ps at typical | skew 0.183 ns; **263 ps at `raw_out_valid/CLK`**, 2 pins | signoff clocks, r29 |
| Clock transition 0.4 ns at every tree pin, every corner and mode | no violation | 0.322 ns worst (slow) | check-clock-slew, r29 |
| Clock trunks on Metal4 and Metal5 at double width | every segment | rule on every trunk; **40 trunks with segments below Metal4** | check-trunks, r29 |
| Nothing on TopMetal2 | no shape | none | check-topmetal2, r29 |
| Scan chains shift | every chain | 10 of 10 | check-scan, r29 |
| Control outputs known after reset | every output | 4 of 4 | check-reset-x, r29 |
| Routing, DRC markers of the router | none | 0, routing passes | signoff routing, r29 |
| Antennas | none | 0 nets | signoff antenna, r29 |
| Power on the workload | measured | 47.7 mW at the typical corner | signoff power, r29 |
| Static IR drop | at most 3% per rail | 0.061% (0.74 mV) on VDD, 0.044% on VSS, at the feed points of the assumed chip grid | signoff ir, r29 |
| DRC (main rules), LVS | clean | DRC 3 of 3 items, LVS 12 of 12 items pass; the kit's extra rules were left out | signoff decks, r29 |
| Hand-off views load back | every view | every view present and loaded back, on r27's final database | `make views`, commit 0c19bd1 |

The design is not signed off. The sign-off of run r29 fails on slack, electrical and clocks: one
shift-mode removal check misses by 0.028 ns, 13 pins exceed their transition limit at the slow
corner, and two register clock pins of `link_clk` exceed 150 ps at the typical corner. The project's
clock trunk check fails on 40 trunks. Every miss stands in `signoff/pending` with its cause. Setup,
hold in the functional mode, the SRAM output loads and the clock transitions of the tree, which
failed in run r27, pass. The routed ECO rounds (`make eco`, a functional and a shift-mode round) are
not yet in the chain to the final database: on r29's route the functional round repaired 27 slew
and 13 hold misses and rerouted 109 nets (0.18%) to no violation, but its result had lost the
Metal4 segment at the `link_clk` port (run r29, section 4). The clock tree of commit 4f36803, which keeps every tree buffer from
driving across a macro, has not been routed with the whole block.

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
`make eco` runs the ECO rounds on the routed block: `7_3_eco` repairs slew, load, setup and
hold on extracted parasitics in the functional mode, and `7_4_eco_shift` repairs hold in shift
mode. Each routes again only the nets whose cells changed, and the clock root nets at the ports,
and fails if its extraction finds a net with no connection. `make final ROUTED=7_4_eco_shift`
builds the final database from them. The rounds are not in the default chain, since on run r29's
route the functional round left 72 clock nets partly unconnected and the shift round stopped
with DRT-0206. Stages are redone only when the
content of their inputs or their settings change.

    make signoff

builds everything to GDS, runs `signoff run signoff/seeder.toml` over both modes and every corner,
and then the project's own checks on the final database: `check-floorplan`, `check-outline`,
`check-scan`, `check-reset-x`, `check-clock-slew`, `check-trunks`, `check-topmetal2` and
`timing-report`, and last `make views`. It fails where any one fails, and takes hours. `make views`
writes the hand-off views (GDS, abstract LEF, Liberty by corner, netlists, SPEF, SDC by mode, the
derated timing and clock-trunk reports) into `build/seeder/final/views` and loads each one back, and `make power-sources` regenerates the feed points of
`signoff/seeder.power.toml`. `python3 model/gen_cases.py` regenerates the test vectors.
