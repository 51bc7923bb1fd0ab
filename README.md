# Seeder

The seeder is the cellular-automaton track seeder of a TPC tracking ASIC, one flat hardened block on
IHP SG13G2 for the long-life grade at 137 MHz. It stores the clusters of one readout sector in four
hit banks, links hits of neighboring pad rows by the straightest up-down pair, keeps the reciprocal
links over up to four evolution passes, and fits every chain of sufficient length into a 64-bit seed
for the track follower. A 128-bit raw-cluster bus passes through the block in two `link_clk`
stages, and a slow-control register port holds the configuration and counters. The design uses nine
of the kit's SRAM macros and, at `SLOTS` = 3, about 42,000 logic cells.

![Placed seeder](runs/seeder_placed.png)

The picture is the detailed placement of run r15: the bin index and two hit banks along the north
edge, two hit banks along the south edge, the four link banks in a column near the east edge, and
the pass-through regions at mid-height on the west and east edges.

## Targets and measured results

The table gives each target of the specification against the latest measurement. Sign-off figures
come from the installed `signoff` command; the others from the project's flow and testbench.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function, testbench on RTL (12 runs) | all pass | all pass (17 of 17 items) | signoff bench, commit e503f36 |
| Load of the workload slice | at most 1,024 cycles | 1,024 | signoff bench (`bench_load_cycles`), commit e503f36 |
| Last hit to last seed, workload | at most 6,400 cycles | 5,117 | signoff bench (`bench_slice_cycles`), commit e503f36 |
| Last hit to last seed, worst case (rows 28 to 31 full) | at most 6,400 cycles | 5,944 | +test=uneven, commit 1e9e5f9 |
| Coverage of RTL lines / branches | 90% / 90% | 97.9% / 98.1% | signoff coverage, commit e503f36 |
| Testbench on the synthesized netlist, random and all-ones starts | all pass | 12 of 12 runs (final netlist not yet built) | signoff gatesim, commit e503f36 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | signoff mutants, commit e503f36 |
| Logic cells, buffers and ties aside | planned about 32,000, at most 64,000 | 42,020 (over the plan, see Seeder specification, section 1) | flow r15, commit e503f36 |
| Starting utilization | 52% | 51.9% at the floorplan, 54.1% at global placement | flow r15 |
| Outline | 2:1, long side east-west | die 2,320 x 1,160 um (core 2,616,530 um2) | flow r15 |
| `clk` setup at 7.30 ns, slow corner, derated, placed | WNS at least -0.37 ns at placement | -0.132 ns (loader row table) | flow r15, ideal clocks |
| `link_clk` setup at 6.237 ns, placed | as above | +3.025 ns | flow r15 |
| Hold at the fast corner | no violation | not yet measured (no clock tree) | |
| Data and clock transitions 0.9 / 0.4 ns | no violation | not yet measured | |
| Clock trunks on Metal4 and Metal5 at double width | every segment | not yet built | |
| Static IR drop | at most 3% per rail | not yet measured | |
| DRC, LVS, antennas | clean | not yet run | |

The design is not signed off. The flow stops at detailed placement: scan stitching, the clock trees,
routing, the full sign-off run and the project's own post-layout scripts are the next work. Open
items stand in `signoff/pending`.

## Repository

| Path | Content |
|---|---|
| `rtl/` | Verilog, one module per file; top `seeder`, parameter `SLOTS` |
| `tb/` | self-checking testbench `seeder_tb` and a two-port SRAM model that corrupts colliding reads |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (hits, expected seeds, configuration and counters) |
| `constraints/` | SDC by mode (`func`, `shift`), electrical limits and the long-life derate |
| `flow/` | Tcl flow by stage: synthesis, floorplan, scan, power grid, placement, repair |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review and verification plan |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` may be a link to a folder outside the checkout.

## Use

The landing checks, which CI runs through `.ci/run`, are:

    make ci

They run the lock, design, bench and coverage checks, the mutant check, the flow through global placement with
its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply
connections, floorplan and scan targets), and the early sign-off on the placed database. Each stage
of the flow can be run alone: `make synth`, `make floorplan`, `make global-place`, `make place`.
Stages are redone only when the content of their inputs changes. `python3 model/gen_cases.py`
regenerates the test vectors.
