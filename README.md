# Seeder

The seeder is the cellular-automaton track seeder of a TPC tracking ASIC, one flat hardened block on
IHP SG13G2 for the long-life grade at 137 MHz. It stores the clusters of one readout sector in four
hit banks, links hits of neighboring pad rows by the straightest up-down pair, keeps the reciprocal
links over up to four evolution passes, and fits every chain of sufficient length into a 64-bit seed
for the track follower. A 128-bit raw-cluster bus passes through the block in two `link_clk`
stages, and a slow-control register port holds the configuration and counters. The design uses nine
of the kit's SRAM macros and, at `SLOTS` = 3, about 42,000 logic cells. Release 1.2 adds a drop
flag to the register port (`STATUS[2]`, `DROPPED`) and identifier 0x5EED0101, made as a functional
ECO on release 1.1's signed-off layout (Seeder specification, section 15).

![Routed seeder, release 1.2](runs/seeder_eco1.png)

The picture is the routed layout of release 1.2 from run r39, whose DEF equals r40's, with the 171 cells that the ECO added
marked in red: the read-data cones of `ID` and `STATUS` between the register port in the south and
the register file, and the three flag registers. Metal1 is drawn in grey, Metal5 in blue and
TopMetal1 in light grey, and the macros are the bin index and two hit banks along the north edge, two hit banks along the south edge
and the four link banks in a column in the east half.

**Release 1.2 is signed off.** One `make signoff` at fourteen threads from a clean checkout of
commit ec69f09 into an empty build folder (run r40, 12:26 to 15:57) built release 1.1 and then
release 1.2, and its two sign-offs ended as below. Every own check of the project and both sets of
views passed on the same run (`signoff: 0 steps failed`). `signoff run signoff/seeder-eco1.toml
--release` passes on run r39's ECO database, whose DEF equals r40's (run r39c). The pending list is
empty.

    SIGNOFF PASS seeder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Release 1.1 stays buildable and signed off by itself, as the section Releases below describes.

## Targets and measured results

The table gives each target of the specification against release 1.2, from run r40 at commit
ec69f09. Sign-off figures come from `signoff run signoff/seeder-eco1.toml`, the others from the
project's flow, testbench and own checks on the ECO's database. Release 1.1's figures, repeated by
the same run, are in the release note (Seeder release 1.2, section 6). The outline is fixed at a
die of 2,340 x 1,170 um.

| Target | Limit | Release 1.2 | Run, source |
|---|---|---|---|
| Function, testbench on RTL (12 runs) | all pass | 17 of 17 items | r40, signoff bench |
| Load of the workload slice | at most 1,024 cycles | 1,024 | r40, signoff bench (`bench_load_cycles`) |
| Last hit to last seed, workload | at most 6,400 cycles | 5,118 | r40, signoff bench (`bench_slice_cycles`) |
| Last hit to last seed, worst case (rows 28 to 31 full) | at most 6,400 cycles | 5,945 (load 1,207 cycles) | commit d9f6554, +test=uneven |
| Testbench on the synthesized and final netlists | all pass | 24 of 24 | r40, signoff gatesim |
| Coverage of RTL lines / branches | 90% / 90% | 97.98% / 98.16% | r40, signoff coverage |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20, survivors 12 and 95 as in release 1.1 (Seeder verification plan, sections 5 and 6) | r40, signoff mutants |
| Equivalence with the ECO's netlist, netlist to RTL, structure, crossings | pass | pass | r40, signoff logic |
| ECO held to release 1.1: ports, pins, outline, placement, clock tree | unchanged but the listed cells | pass, 24 swept cells and 3 new flops listed | r40, signoff frozen |
| ECO goals: start cells moved, cells removed, nets rerouted | 0, at most 94, at most 620 | 0, 24, 374 | r40, signoff goals |
| Logic cells of the ECO's netlist, buffers and ties aside | planned about 32,000, at most 64,000 | 42,892 (over the plan, see Seeder specification, section 1) | r40, synthesis |
| Placed standard cells, fill aside | at most 64,000 | 62,127 | r40, check-outline |
| Starting utilization, netlist entering placement | 52% | 51.9% (60.9% routed) | r40, check-floorplan |
| Outline | 2:1, long side east-west, fixed at freeze | die 2,340 x 1,170 um, core 2,657,006 um2 | r40, signoff goals |
| `clk` setup at 7.30 ns, slow corner, derated, routed | no violation | +0.108 ns (typical +1.545, fast +2.093) | r40, signoff slack |
| `link_clk` setup, routed | no violation | +1.456 ns | r40, timing-report |
| Shift mode setup at 50 ns | no violation | +35.01 ns | r40, signoff slack |
| Hold, removal, every corner and mode | no violation | pass (func +0.047 ns, shift +0.040 ns, both at the fast corner) | r40, signoff slack |
| Data transition, capacitance, fanout 8 | no violation | pass at every corner | r40, signoff electrical |
| Clock port skew and register clock transition | 0.5 ns, 150 ps at typical | skew 0.265 ns, transition 34.4 ps | r40, signoff clocks |
| Clock transition 0.4 ns at every tree pin, every corner and mode | no violation | 0.244 ns worst (slow) | r40, check-clock-slew |
| Clock trunks on Metal4 and Metal5 at double width | every segment | rule on all 368 trunks, none below Metal4 beyond one pin stub of 3.76 um | r40, check-trunks |
| Nothing on TopMetal2 | no shape | none | r40, check-topmetal2 |
| Scan chains shift, at their new lengths | every chain | 10 of 10 (clk chains 862 or 863 flops) | r40, check-scan |
| Control outputs known after reset | every output | 4 of 4 | r40, check-reset-x |
| Routing, DRC markers of the router | none | 0, routing passes | r40, signoff routing |
| Antennas | none | 0 nets | r40, signoff antenna |
| Power on the workload | measured | 48.8 mW at the typical corner | r40, signoff power |
| Static IR drop | at most 3% per rail | 0.092% (1.10 mV) on VDD, at the feed points of the assumed chip grid | r40, signoff ir |
| DRC (main rules), LVS | clean | pass; the kit's extra rules were left out | r40, signoff decks |
| Hand-off views load back | every view | 21 of 21 views present and loaded back into OpenROAD or KLayout | r40, `make views` |

The kit's extra DRC rules are not run by the sign-off command on a design of over 10,000 cells,
and the SRAM macros are black boxes to DRC and LVS.

## Releases

Release 1.3 is release 1.2 with tie cells shared, data buffers and hold delay cells removed and
cells downsized, made as an ECO on release 1.2's final database (Seeder specification, section
16). Release 1.2 is release 1.1 with the drop flag, made as a functional ECO on release 1.1's
(section 15). The RTL, model, tests and stage scripts of release 1.1 are unchanged, and `make gds`
still builds release 1.1's database by itself. The changes of release 1.2 are patches in
`eco/eco1/`, applied to a copy under `build/seeder-eco1/source`, and `eco/eco1/eco.tcl` turns
release 1.1's final database into release 1.2's, which `make eco1-gds` builds. Release 1.3 adds no
patch: its bench, design file and function are release 1.2's, and the steps in `eco/eco2/` turn
release 1.2's final database into release 1.3's (`make eco2-gds`). `signoff/seeder.toml` signs
off release 1.1, `signoff/seeder-eco1.toml` release 1.2 and `signoff/seeder-eco2.toml` release
1.3, with the same locked limits. Releases 1.1 and 1.2 stay buildable and signed off by
themselves.

Release 1.1 came from run r38 and was the first release signed off. Release 1.0 came from run r32
and was not signed off: 28 data pins exceeded their transition limit at the slow corner, and 90 of
368 clock trunks had wire below Metal4. The changes that closed these are described in run records
r34, "Slew margin, trunks first, ECO in the chain", and r38, "Clean build with the ECO setup
margin". The release note (Seeder release 1.3) gives each release's build.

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
| `signoff/` | sign-off configurations of release 1.1 (`seeder.toml`), release 1.2 (`seeder-eco1.toml`) and release 1.3 (`seeder-eco2.toml`), the specification's limits and the pending list |
| `doc/` | specification, interface, design review and verification plan |
| `doc/integration.rst` | integration notes of the hand-off views, with tables from `make integration-tables` in `doc/generated/` |
| `doc/release.rst` | release note of release 1.3: commit, run, figures, what is signed off and what is open |
| `eco/eco1/` | release 1.2: patches of the RTL, model, testbench and case generator, the ECO's design file, the cone extractor, the ECO script and the marked picture |
| `eco/eco2/` | release 1.3: the census, the recovery steps (ties, buffers, sizing), their checks in each mode, the route of the changed nets and the marked picture |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU make, GNU patch and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` may be a link to a folder outside the checkout.

## Use

The landing checks, which CI runs through `.ci/run`, are:

    make ci

They run the lock, design, bench and coverage checks and the mutant check of release 1.2's
configuration, on the patched copy that `make eco1-source` writes, since release 1.1's RTL and
tests are frozen and release 1.3 runs release 1.2's bench. Beside them, in a second lane, they run
release 1.1's flow through global placement with its own checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, floorplan and scan targets),
and the early sign-off on the placed database. Each step's output and wall time are printed when
both lanes have ended. Each stage of the flow can be run alone: `make synth`, `make floorplan`,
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

builds release 1.1 to GDS and runs `signoff run signoff/seeder.toml` over both modes and every
corner. It then builds release 1.2 (the patched copy, its synthesis, the ECO on release 1.1's final
database and its GDS) and runs `signoff run signoff/seeder-eco1.toml`, and then release 1.3 (the
recovery steps on release 1.2's final database and its GDS) and runs `signoff run
signoff/seeder-eco2.toml`. The project's own checks of each release (`check-floorplan`,
`check-outline`, `check-scan`, `check-reset-x`, `check-clock-slew`, `check-trunks`,
`check-topmetal2`, `timing-report`) and its views (`make views`) run in the background beside the
next release's ECO, through `make own-checks`, and their logs are printed at the end. It fails where
any one fails. `make eco1-signoff` and `make eco2-signoff` run one release's sign-off, own checks
and views alone. `make views` writes the hand-off views (GDS, abstract LEF, Liberty by corner,
netlists, SPEF, SDC by mode, the derated timing and clock-trunk reports) into `final/views` of the
release's build folder and loads each one back. `make eco2-census` writes the census of release
1.2 from its sign-off's power table, `make eco2-census-after` the same census of release 1.3,
`make eco1-picture` and `make eco2-picture` draw the ECOs' layouts with their changed cells marked,
and `make power-sources` regenerates the feed points of `signoff/seeder.power.toml`. `python3
model/gen_cases.py` regenerates release 1.1's test vectors.
