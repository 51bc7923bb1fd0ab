# Seeder

The seeder is the cellular-automaton track seeder of a TPC tracking ASIC, one flat hardened block on
IHP SG13G2 for the long-life grade at 137 MHz. It stores the clusters of one readout sector in four
hit banks, links hits of neighboring pad rows by the straightest up-down pair, keeps the reciprocal
links over up to four evolution passes, and fits every chain of sufficient length into a 64-bit seed
for the track follower. A 128-bit raw-cluster bus passes through the block in two `link_clk`
stages, and a slow-control register port holds the configuration and counters. The design uses nine
of the kit's SRAM macros and, at `SLOTS` = 3, about 42,000 logic cells. Release 1.2 adds a drop
flag to the register port (`STATUS[2]`, `DROPPED`) and identifier 0x5EED0101, made as a functional
ECO on release 1.1's layout (Seeder specification, section 15). Release 1.3 recovers
area and power without a change of function, by an ECO on release 1.2's layout that shares tie
cells, resizes clock-tree leaves and the tree builder's dummy loads, removes data buffers and hold
delay cells, and downsizes cells (section 16).

![Routed seeder, release 1.3](runs/seeder_eco2.png)

The picture is the routed layout of release 1.3 from run r59c, with the 6,886 cells that the
recovery removed marked in red at their old places, the 1,228 other resized cells in blue, the 269
resized clock-tree cells in magenta and the 105 antenna diodes that the recovery added in green.
The 732 diodes at the SRAM pins come from release 1.1 and are not marked. Metal1 is drawn in grey,
Metal5 in blue and TopMetal1 in light grey, and the macros are the bin index and two hit banks
along the north edge, two hit banks along the south edge and the four link banks in a column in
the east half.

**Release 1.3 is not signed off.** The finder misses its rate of one center hit a cycle on
slices whose neighbor rows hold their hits at unlike pads, and the bench's rate runs, which show the
miss, stand in the pending list. A slice of 32 rows of 32 hits, none over its slots, loads in 1,641
cycles when the neighbor rows lie at far-apart pads and in 1,034 to 1,042 cycles at random pads,
against 1,024 (Seeder specification, section 4.2, rate run of r57), and about as slowly at 4 and 5
slots (run record r58). The workload loads in 1,024. Release 1.3 also places 56,066 standard
cells against its target of 56,000, since the 732 antenna diodes at the SRAM pins are among them
(run r59c), and this goal stands in the pending list too. Release 1.3 is the release handed to
chip integration, with these misses.

Run r59, `make signoff` at 12 threads at commit cb0d55b, built releases 1.1, 1.2 and 1.3 with
the antenna diodes at the SRAM pins, and run r59c built release 1.3's undo and sizing-up stage
again at commit 2a1c90a and ran its sign-off (run record r59, "Antenna diodes at the SRAM pins").
Releases 1.1 and 1.2 pass their configurations, and release 1.3 is open on its placed cells:

    SIGNOFF PASS seeder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS seeder-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN seeder-eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Every own check of each release passes in the same runs, and each release's 21 views load back.
CI on a clean clone of commit 631b78b ran the rate runs, which read the same load cycles as before and stay open. Release 1.3 reads 46.99 mW against
47.3 mW, setup +0.105 ns and hold +0.033 ns (run r59c). Its tree step resizes 146 leaf and SRAM
clock buffers and 123 of the tree builder's 157 dummy loads that are buffers, which drive nothing
and drew 1.14 mW in release 1.2 (Seeder specification, section 16.4). The limits plan 32,000 cells, so the size check allows 48,000 in the
synthesized netlist, buffers and ties aside. It reads 42,571 cells for release 1.1 and 42,892 for
releases 1.2 and 1.3.

## Targets and measured results

The table gives the targets of release 1.3 and the specification's limits against release 1.3
from run r59c (commit 2a1c90a) and release 1.2 from run r59 (commit cb0d55b). Sign-off figures
come from `signoff run signoff/seeder-eco2.toml` and `signoff/seeder-eco1.toml`, the others from
the project's flow, testbench and own checks. The outline is fixed at a die of 2,340 x 1,170 um.
The release note (Seeder release 1.3) gives release 1.2's full table.

| Target | Limit | Release 1.3 (r59c) | Release 1.2 (r59) |
|---|---|---|---|
| Power on the workload, typical corner | at most 47.3 mW for release 1.3 | 46.99 mW | 48.79 mW |
| Standard-cell area | at most 960,000 um2 for release 1.3 | 938,397 um2 | 1,011,829 um2 |
| Synthesized cells, buffers and ties aside (size check) | at most 48,000, 1.5 times the planned 32,000 | 42,892 | 42,892 |
| Placed standard cells, fill aside | at most 56,000 for release 1.3 | **56,066, 732 SRAM antenna diodes among them (open)** | 62,847 |
| `clk` setup at 7.30 ns, slow corner, derated, routed | at least +0.100 ns for release 1.3 | +0.105 ns (typical +1.517, fast +2.096) | +0.126 ns |
| Hold and removal, every corner and mode | at least +0.030 ns for release 1.3 | +0.033 ns (shift, fast), +0.036 ns func | +0.027 ns |
| Function, testbench on RTL (12 runs) | all pass | 17 of 17 items | 17 of 17 |
| Load and slice cycles of the workload | at most 1,024 and 6,400 | 1,024 and 5,118 | 1,024 and 5,118 |
| Slowest known slice, last hit to last seed | at most 6,400 | 6,319 (bench at 9801993) | the same |
| Load of 32 rows of 32 hits, none over its slots, at any pads | 1,024 | **1,641 for far-apart neighbor rows, 1,034 to 1,042 at random pads (open, rate run of r57); 1,597 to 1,619 and 1,030 to 1,035 at `SLOTS` 4 and 5 (run record r58)** | the same |
| Testbench on the synthesized and final netlists | all pass | 24 of 24 | 24 of 24 |
| Coverage of RTL lines / branches | 90% / 90% | 97.98% / 98.16% | 97.98% / 98.16% |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 |
| Equivalence with the starting netlist, netlist to RTL, structure, crossings | pass | pass (with release 1.2's synthesized netlist) | pass |
| Held to the starting release: ports, logic, pins, outline, placement, clock tree | unchanged but the listed cells | pass, 6,886 removed, 1,497 resized (269 tree cells), 0 moved | pass |
| Data transition, slow corner | 0.9 ns, SRAM inputs by their views | pass, closest A_DIN[27] of hit bank 3 at 0.564 of 0.595 ns | pass, closest 0.528 of 0.595 ns |
| Capacitance, fanout 8, port buffers | no violation | pass | pass |
| Clock port skew, register clock transition | 0.5 ns, 150 ps at typical | 0.301 ns, 85.5 ps | 0.321 ns, 34.2 ps |
| Clock transition 0.4 ns at every tree pin, every corner and mode | no violation | pass, 0.249 ns worst | pass, 0.246 ns worst |
| Clock trunks on Metal4 and Metal5 at double width | every segment | pass, 368 trunk nets, one pin stub of 3.76 um | 368 of 368 |
| Nothing on TopMetal2 | no shape | none | none |
| Scan chains shift, control outputs known after reset | every one | 10 of 10, 4 of 4 | 10 of 10, 4 of 4 |
| Routing, LVS, parasitics | clean | pass | pass |
| Antennas, sign-off check on the abstracts | none | 0 | 0 |
| Antennas, own check on the GDS with the SRAMs' layout | ratio at most 200, up to 220 standing | pass, 2 gates at 201.7 standing | pass, the same 2 gates |
| Static IR drop | at most 3% per rail | 0.072% | 0.077% |
| DRC (main rules) | clean | pass | pass |
| Hand-off views load back | every view | 21 of 21 | 21 of 21 |
| CI, `bash .ci/run` on a clean clone with an empty HOME | about 20 min | 5 passed in 795 s at commit 631b78b, with nothing else running, the rate runs at 3, 4 and 5 slots passing as open | 4 passed, 28 min beside run r40 |

The kit's extra DRC rules are not run by the sign-off command on a design of over 10,000 cells,
and the SRAM macros are black boxes to DRC and LVS. The sign-off's antenna check reads the SRAMs'
abstracts, which hold neither the wire nor the gates inside a macro, so `check-antennas` runs a
copy of the kit's antenna deck on each release's GDS with the SRAMs' own layout. The copy counts
a diode or a driver only from the metal that joins it to the gate, and a ratio up to 220 stands.
It fails on release 1.1 of commit 14b18c7, which had no diodes at the SRAM pins, with three SRAM
address nets at 252.7, 234.3 and 223.4 (run r59a), and `check-antennas-case` shows it failing on
a three-gate case. 23 bit-mask pins of the link banks have no diode on their own net, because
the global route's repair buffered their nets after the diodes were placed (run record r59).

## Releases

Release 1.3 is release 1.2 with tie cells shared, clock-tree leaves and dummy loads resized, data
buffers and hold delay cells removed and cells downsized, made as an ECO on release 1.2's final database (Seeder specification, section
16). Release 1.2 is release 1.1 with the drop flag, made as a functional ECO on release 1.1's
(section 15). The RTL, model and tests of release 1.1 are unchanged. Its global route stage now
places the antenna diodes at the SRAM pins and its trunk route lifts low stretches of trunks to
Metal4 and Metal5 (run record r59), so every release carries the diodes, and `make gds` still
builds release 1.1's database by itself. The changes of release 1.2 are patches in
`eco/eco1/`, applied to a copy under `build/seeder-eco1/source`, and `eco/eco1/eco.tcl` turns
release 1.1's final database into release 1.2's, which `make eco1-gds` builds. Release 1.3 adds no
patch: its bench, design file and function are release 1.2's, and the steps in `eco/eco2/` turn
release 1.2's final database into release 1.3's (`make eco2-gds`). `signoff/seeder.toml` signs
off release 1.1, `signoff/seeder-eco1.toml` release 1.2 and `signoff/seeder-eco2.toml` release
1.3, with the same locked limits. Releases 1.1 and 1.2 stay buildable by themselves, and each
passes its own configuration. The finder's rate miss is in every release.

Release 1.1 came from run r38 and was the first release to pass its configuration. Release 1.0 came from run r32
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
| `tests/cases/` | generated test vectors (hits, expected seeds, configuration and counters) and the generator of the antenna check's three-gate GDS case |
| `constraints/` | SDC by mode (`func`, `shift`), electrical limits and the long-life derate |
| `flow/` | Tcl flow by stage: synthesis, floorplan, scan, power grid, placement, clock trees, repair, global routing with repair, detailed routing, routed ECO, fill, views |
| `scripts/` | the project's own checks: floorplan and scan targets, outline, scan shift and four-state simulations, clock transitions, clock trunks, TopMetal2, antenna ratios on the GDS, derated timing report, feed points |
| `signoff/` | sign-off configurations of release 1.1 (`seeder.toml`), release 1.2 (`seeder-eco1.toml`), release 1.3 (`seeder-eco2.toml`) and the finder's rate runs (`seeder-rate.toml`, and `seeder-rate4.toml` and `seeder-rate5.toml` at 4 and 5 slots), the specification's limits and the pending list |
| `bench/` | slices added to the bench after release 1.2, as patches applied after the drop flag's, and the design files of the rate runs |
| `doc/` | specification, interface, design review and verification plan |
| `doc/integration.rst` | integration notes of the hand-off views, with tables from `make integration-tables` in `doc/generated/` |
| `doc/release.rst` | release note of release 1.3: commit, run, figures, what passes and what is open |
| `eco/trunks.tcl` | the clock trunks held as special nets while an ECO routes, for releases 1.2 and 1.3 |
| `eco/eco1/` | release 1.2: patches of the RTL, model, testbench and case generator, the ECO's design file, the cone extractor, the ECO script and the marked picture |
| `eco/eco2/` | release 1.3: the censuses of cells and of the clock tree, the recovery steps (ties, tree leaves and dummy loads, buffers, sizing), their checks in each mode, the route of the changed nets, the undo rounds and the marked picture |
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
tests are frozen and release 1.3 runs release 1.2's bench, and then the finder's rate runs
(`make load-rate`) at 3, 4 and 5 slots, which are open in the pending list and so pass as open.
`make rate-sources` writes the copies of release 1.2's RTL at 4 and 5 slots. Beside them, in a second lane, they run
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

builds release 1.1 to GDS, then release 1.2 (the patched copy, its synthesis, the ECO on release
1.1's final database and its GDS), and then release 1.3 (the recovery steps on release 1.2's final
database and its GDS). Each release's sign-off (`signoff run signoff/seeder.toml`,
`signoff/seeder-eco1.toml`, `signoff/seeder-eco2.toml`, over both modes and every corner), its own
checks (`check-floorplan`, `check-outline`, `check-scan`, `check-reset-x`, `check-clock-slew`,
`check-trunks`, `check-topmetal2`, `check-antennas-case`, `check-antennas`, `timing-report`) and its views (`make views`) run in the
background beside the next release's ECO; release 1.3's sign-off runs beside its own checks.
The sign-off and own-check logs of each release are printed at the end, then the finder's rate
runs, and it fails where any one fails. `make eco1-signoff` and `make eco2-signoff` run one release's sign-off, own checks
and views alone. `make views` writes the hand-off views (GDS, abstract LEF, Liberty by corner,
netlists, SPEF, SDC by mode, the derated timing and clock-trunk reports) into `final/views` of the
release's build folder and loads each one back. `make eco2-census` writes the census of release
1.2 from its sign-off's power table, `make eco2-census-after` the same census of release 1.3,
`make eco2-tree-census` and `make eco2-tree-census-after` the clock-tree census of each,
`make eco1-picture` and `make eco2-picture` draw the ECOs' layouts with their changed cells marked,
and `make power-sources` regenerates the feed points of `signoff/seeder.power.toml`. `python3
model/gen_cases.py` regenerates release 1.1's test vectors.
