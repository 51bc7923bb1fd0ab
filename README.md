# Seeder

The seeder is the cellular-automaton track seeder of a TPC tracking ASIC, one flat hardened block on
IHP SG13G2 for the long-life grade at 137 MHz. It stores the clusters of one readout sector in four
hit banks, links hits of neighboring pad rows by the straightest up-down pair, keeps the reciprocal
links over up to four evolution passes, and fits every chain of sufficient length into a 64-bit seed
for the track follower. A 128-bit raw-cluster bus passes through the block in two `link_clk`
stages, and a slow-control register port holds the configuration and counters. The design uses nine
of the kit's SRAM macros and, at `SLOTS` = 3, about 42,000 logic cells.

![Routed seeder](runs/seeder_routed.png)

The picture is the routed layout of run r32, the build of release 1.0: the bin index and two hit
banks along the north edge, two hit banks along the south edge, the four link banks in a column in
the east half, and the pass-through regions at mid-height on the west and east edges.

**The block is not signed off.** Release 1.0 (Seeder release 1.0, the release note) ends in `SIGNOFF OPEN`: 28 data pins
exceed their transition limit at the slow corner, and the project's clock trunk check fails on 90
of 368 trunks. Both stand in `signoff/pending` with their causes. Every other check of the sign-off
command and of the project passes.

## Targets and measured results

The table gives each target of the specification against run r32. Run r32 built the block from a
clean checkout of commit a7a3952 through the detailed route, and finished the chain in the same
checkout at commit 765b9e3, which takes the final database from the detailed route; its sign-off
with `--record` ran at commit d1403e2 (run record r32, "Clean build of the release, far clock leaves"). Sign-off figures come from the
installed `signoff` command, the others from the project's flow, testbench and own checks. The
outline is fixed at a die of 2,340 x 1,170 um.

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Function, testbench on RTL (12 runs) | all pass | 17 of 17 items | r32, signoff bench |
| Load of the workload slice | at most 1,024 cycles | 1,024 | r32, signoff bench (`bench_load_cycles`) |
| Last hit to last seed, workload | at most 6,400 cycles | 5,118 | r32, signoff bench (`bench_slice_cycles`) |
| Last hit to last seed, worst case (rows 28 to 31 full) | at most 6,400 cycles | 5,945 (load 1,207 cycles) | commit d9f6554, +test=uneven |
| Testbench on the synthesized and final netlists | all pass | 24 of 24 | r32, signoff gatesim |
| Coverage of RTL lines / branches | 90% / 90% | 97.97% / 98.14% | r32, signoff coverage |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20; survivor 12 not settled (the fitter's case proved, the finder's not), survivor 95 proved to change no output (Seeder verification plan, section 5) | r32, signoff mutants |
| Equivalence, netlist to RTL, structure, crossings | pass | pass | r32, signoff logic |
| Logic cells, buffers and ties aside | planned about 32,000, at most 64,000 | 42,571 (over the plan, see Seeder specification, section 1) | r32, synthesis |
| Placed standard cells, fill aside | at most 64,000 | 61,859 | r32, check-outline |
| Starting utilization, netlist entering placement | 52% | 51.9% (55.1% placed, 60.8% routed) | r32, check-floorplan |
| Read register to its SRAM output | at most 60 um | 32.8 um after placement | r32, check-floorplan |
| Outline | 2:1, long side east-west, fixed at freeze | die 2,340 x 1,170 um, core 2,657,006 um2 | r32, signoff goals |
| `clk` setup at 7.30 ns, slow corner, derated, routed | no violation | +0.051 ns (typical +1.554, fast +2.096) | r32, signoff slack |
| `link_clk` setup, routed | no violation | +1.441 ns | r32, timing-report |
| Shift mode setup at 50 ns | no violation | +35.16 ns | r32, signoff slack |
| Hold, removal, every corner and mode | no violation | pass (func +0.047 ns, shift +0.039 ns, both at the fast corner) | r32, signoff slack |
| Data transition, capacitance, fanout 8 | no violation | **28 pins over their limit** at the slow corner (worst `_54064_/C1` 1.048 ns; SRAM `A_DIN[21]` 0.599 ns against its 0.595 ns); capacitance and fanout pass | r32, signoff electrical |
| Clock port skew and register clock transition | 0.5 ns, 150 ps at typical | skew 0.252 ns, transition 34.7 ps | r32, signoff clocks |
| Clock transition 0.4 ns at every tree pin, every corner and mode | no violation | 0.248 ns worst (slow) | r32, check-clock-slew |
| Clock trunks on Metal4 and Metal5 at double width | every segment | rule on every trunk; **90 of 368 trunks with segments below Metal4** | r32, check-trunks |
| Nothing on TopMetal2 | no shape | none | r32, check-topmetal2 |
| Scan chains shift | every chain | 10 of 10 | r32, check-scan |
| Control outputs known after reset | every output | 4 of 4 | r32, check-reset-x |
| Routing, DRC markers of the router | none | 0, routing passes | r32, signoff routing |
| Antennas | none | 0 nets | r32, signoff antenna |
| Power on the workload | measured | 48.6 mW at the typical corner | r32, signoff power |
| Static IR drop | at most 3% per rail | 0.074% (0.89 mV) on VDD, 0.055% on VSS, at the feed points of the assumed chip grid | r32, signoff ir |
| DRC (main rules), LVS | clean | DRC 3 of 3 items, LVS 12 of 12 items pass; the kit's extra rules were left out | r32, signoff decks |
| Hand-off views load back | every view | 21 of 21 views present and loaded back into OpenROAD or KLayout | r32, `make views` |

## After release 1.0

The flow at the head of the repository differs from release 1.0 in three stages, each aimed at
an open item of the release. Their runs are described in run record r34, "Slew margin, trunks
first, ECO in the chain", and their figures are given below.

| Change | Run | Result |
|---|---|---|
| Global-route repair works to a slew margin of 30% (commit 0f11807) | r34, clean checkout | no slew pin over its limit at any corner (worst 0.786 ns at the slow corner); setup fell to -0.276 ns on 14 endpoints of the evolution unit, through repair buffer chains on long nets; trunk check 93 of 368 failing |
| Clock trunks routed first and alone on Metal4 and Metal5, then held while the other nets are routed (commits 396eb29, 371aaaa) | r35, on r34's global route | trunk check passes on all 368 trunks; the held shapes lacked the router's min-area patches, and sign-off found 33 Metal3 shorts and 117 spacing errors between trunks and other nets, which commit 371aaaa covers |
| ECO functional round in the chain to the final database, holding the trunks (commits a11f24f, 8e9609f) | r37, on r35's route | the round repaired r35's -0.239 ns to +0.010 ns by its own estimate, then moved the nets that met the held trunks' patch shapes, and the sign-off read -0.055 ns on 2 endpoints; routing, LVS, DRC, antenna and slew pass, and the trunk check passes on all 368 trunks |

Run r37 is the best layout so far, but it is not a build of one commit: it takes r35's detailed
route, which held the trunks without their patches, and the ECO round of commit 371aaaa. Its
sign-off (`make -o route signoff`) passed 28 checks and failed only slack, with setup at the slow
corner 0.055 ns short on two endpoints (`u_hit_loader.head_key[6]` to `row_count[145]`). That
miss is now in `signoff/pending`, and the sign-off command, run again on r37's build with that
list, ends in `SIGNOFF OPEN seeder (not signed off): 29 passed; open: slack`. A second functional round on r37's result, run outside the
chain, brought setup to +0.0007 ns, and the sign-off's slack and electrical checks alone pass on
it; the other checks were not run there. The detailed route with the patch shapes held from the start has
not run, and no `make signoff` has run from a clean checkout of the head. The release stays 1.0,
from run r32.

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
| `doc/release.rst` | release note of release 1.0: commit, run, figures, what is signed off and what is open |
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
`make global-place`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds`.
The route target holds the global route with its repair, the route of the clock trunks alone on
Metal4 and Metal5, and the detailed route of the other nets with its antenna rounds, which holds the
trunks as fixed shapes. `make eco` runs the functional ECO round (`7_3_eco`) on the routed block: it
repairs slew, load, setup and hold on extracted parasitics, routes again the nets whose cells
changed while it holds the trunks, and fails if its extraction finds a net with no connection. The
final database takes its result. The shift-mode round (`make eco-shift`, `7_4_eco_shift`) is out of
the chain and has not run since the rounds hold the trunks. Stages are redone only when the content
of their inputs or their settings change.

    make signoff

builds everything to GDS, runs `signoff run signoff/seeder.toml` over both modes and every corner,
and then the project's own checks on the final database: `check-floorplan`, `check-outline`,
`check-scan`, `check-reset-x`, `check-clock-slew`, `check-trunks`, `check-topmetal2` and
`timing-report`, and last `make views`. It fails where any one fails, and takes hours. `make views`
writes the hand-off views (GDS, abstract LEF, Liberty by corner, netlists, SPEF, SDC by mode, the
derated timing and clock-trunk reports) into `build/seeder/final/views` and loads each one back, and `make power-sources` regenerates the feed points of
`signoff/seeder.power.toml`. `python3 model/gen_cases.py` regenerates the test vectors.
