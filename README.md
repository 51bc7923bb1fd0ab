# Seeder

The seeder is the cellular-automaton track seeder of a TPC tracking ASIC, one flat hardened block on
IHP SG13G2 for the long-life grade at 137 MHz. It stores the clusters of one readout sector in four
hit banks, links hits of neighboring pad rows by the straightest up-down pair, keeps the reciprocal
links over up to four evolution passes, and fits every chain of sufficient length into a 64-bit seed
for the track follower. A 128-bit raw-cluster bus passes through the block in two `link_clk`
stages, and a slow-control register port holds the configuration and counters. The design uses nine
of the kit's SRAM macros and, at `SLOTS` = 3, about 42,000 logic cells.

![Routed seeder](runs/seeder_routed.png)

The picture is the routed layout of run r38, the build of release 1.1: the bin index and two hit
banks along the north edge, two hit banks along the south edge, the four link banks in a column in
the east half, and the pass-through regions at mid-height on the west and east edges.

**The block is signed off.** Release 1.1 (Seeder release 1.1, the release note) ends in
`SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`, and every
own check of the project and `make views` pass on the same build. `signoff run --release` passes
on it too (run r38c). The pending list is empty.

## Targets and measured results

The table gives each target of the specification against run r38. Run r38 built the block with one
`make signoff` from a clean checkout of commit 50ba349 into an empty build folder. Its sign-off
failed only on the pending row that the previous build had left for setup, since nothing failed
under it any more. Run r38b moved the same checkout to commit 2e57b8e, which empties the pending
list, and ran `make signoff` again: every stage reported its inputs unchanged, and the sign-off
passed (run record r38, "Clean build with the ECO setup margin"). Sign-off figures come from the
installed `signoff` command, the others from the project's flow, testbench and own checks. The
outline is fixed at a die of 2,340 x 1,170 um.

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Function, testbench on RTL (12 runs) | all pass | 17 of 17 items | r38b, signoff bench |
| Load of the workload slice | at most 1,024 cycles | 1,024 | r38b, signoff bench (`bench_load_cycles`) |
| Last hit to last seed, workload | at most 6,400 cycles | 5,118 | r38b, signoff bench (`bench_slice_cycles`) |
| Last hit to last seed, worst case (rows 28 to 31 full) | at most 6,400 cycles | 5,945 (load 1,207 cycles) | commit d9f6554, +test=uneven |
| Testbench on the synthesized and final netlists | all pass | 24 of 24 | r38b, signoff gatesim |
| Coverage of RTL lines / branches | 90% / 90% | 97.97% / 98.14% | r38b, signoff coverage |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20; survivors 12 and 95 proved to change no output (Seeder verification plan, sections 5.1 and 5.2) | r38b, signoff mutants |
| Equivalence, netlist to RTL, structure, crossings | pass | pass | r38b, signoff logic |
| Logic cells, buffers and ties aside | planned about 32,000, at most 64,000 | 42,571 (over the plan, see Seeder specification, section 1) | r38, synthesis |
| Placed standard cells, fill aside | at most 64,000 | 61,976 | r38, check-outline |
| Starting utilization, netlist entering placement | 52% | 51.9% (55.1% placed, 60.8% routed) | r38, check-floorplan |
| Read register to its SRAM output | at most 60 um | 32.8 um after placement | r38, check-floorplan |
| Outline | 2:1, long side east-west, fixed at freeze | die 2,340 x 1,170 um, core 2,657,006 um2 | r38b, signoff goals |
| `clk` setup at 7.30 ns, slow corner, derated, routed | no violation | +0.108 ns (typical +1.545, fast +2.093) | r38b, signoff slack |
| `link_clk` setup, routed | no violation | +1.456 ns | r38, timing-report |
| Shift mode setup at 50 ns | no violation | +35.02 ns | r38b, signoff slack |
| Hold, removal, every corner and mode | no violation | pass (func +0.047 ns, shift +0.040 ns, both at the fast corner) | r38b, signoff slack |
| Data transition, capacitance, fanout 8 | no violation | pass at every corner, worst slew 0.788 ns at the slow corner | r38b, signoff electrical |
| Clock port skew and register clock transition | 0.5 ns, 150 ps at typical | skew 0.265 ns, transition 34.4 ps | r38b, signoff clocks |
| Clock transition 0.4 ns at every tree pin, every corner and mode | no violation | 0.244 ns worst (slow) | r38, check-clock-slew |
| Clock trunks on Metal4 and Metal5 at double width | every segment | rule on all 368 trunks, none below Metal4 beyond one pin stub of 3.76 um | r38, check-trunks |
| Nothing on TopMetal2 | no shape | none | r38, check-topmetal2 |
| Scan chains shift | every chain | 10 of 10 | r38, check-scan |
| Control outputs known after reset | every output | 4 of 4 | r38, check-reset-x |
| Routing, DRC markers of the router | none | 0, routing passes | r38b, signoff routing |
| Antennas | none | 0 nets | r38b, signoff antenna |
| Power on the workload | measured | 48.6 mW at the typical corner | r38b, signoff power |
| Static IR drop | at most 3% per rail | 0.093% (1.11 mV) on VDD, 0.052% on VSS, at the feed points of the assumed chip grid | r38b, signoff ir |
| DRC (main rules), LVS | clean | DRC 3 of 3 items, LVS 12 of 12 items pass; the kit's extra rules were left out | r38b, signoff decks |
| Hand-off views load back | every view | 21 of 21 views present and loaded back into OpenROAD or KLayout | r38, `make views` |

The kit's extra DRC rules are not run by the sign-off command on a design of over 10,000 cells,
and the SRAM macros are black boxes to DRC and LVS. The shift-mode ECO round (`make eco-shift`)
has not run since the rounds hold the trunks; shift-mode hold passes without it.

## Releases

Release 1.0 came from run r32 and was not signed off: 28 data pins exceeded their transition
limit at the slow corner, and 90 of 368 clock trunks had wire below Metal4. Three changes to the
flow closed these, each described in run record r34, "Slew margin, trunks first, ECO in the
chain", and run record r38. They are listed below.

| Change | Commits | Effect |
|---|---|---|
| Global-route repair works to a slew margin of 30% | 0f11807 | no slew pin over its limit at any corner (r34 and later) |
| Clock trunks routed first and alone on Metal4 and Metal5, then held as shapes that cover their min-area patches while the other nets and the ECO are routed | 396eb29, 371aaaa, a11f24f | trunk check passes on all 368 trunks (r35, r37, r38) |
| ECO functional round in the chain to the final database, repairing setup to a 0.1 ns margin | 8e9609f, 50ba349 | setup at the slow corner from -0.262 ns after the detailed route to +0.108 ns (r38) |

Release 1.1 is the build of run r38 and the first one signed off.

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
| `doc/release.rst` | release note of release 1.1: commit, run, figures, what is signed off and what is open |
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
repairs slew, load, setup (to a margin of 0.1 ns) and hold on extracted parasitics, routes again the nets whose cells
changed while it holds the trunks, and fails if its extraction finds a net with no connection. The
final database takes its result. The shift-mode round (`make eco-shift`, `7_4_eco_shift`) is out of
the chain and has not run since the rounds hold the trunks. Stages are redone only when the content
of their inputs or their settings change.

    make signoff

builds everything to GDS, runs `signoff run signoff/seeder.toml` over both modes and every corner,
and then the project's own checks on the final database: `check-floorplan`, `check-outline`,
`check-scan`, `check-reset-x`, `check-clock-slew`, `check-trunks`, `check-topmetal2` and
`timing-report`, and last `make views`. It fails where any one fails, and took 2 h 55 min at ten
threads in run r38. `make views`
writes the hand-off views (GDS, abstract LEF, Liberty by corner, netlists, SPEF, SDC by mode, the
derated timing and clock-trunk reports) into `build/seeder/final/views` and loads each one back, and `make power-sources` regenerates the feed points of
`signoff/seeder.power.toml`. `python3 model/gen_cases.py` regenerates the test vectors.
