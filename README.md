# Seeder

The seeder is the cellular-automaton track seeder of a TPC tracking ASIC, one flat hardened block on
IHP SG13G2 for the long-life grade at 137 MHz. It stores the clusters of one readout sector in four
hit banks, links hits of neighboring pad rows by the straightest up-down pair, keeps the reciprocal
links over up to four evolution passes, and fits every chain of sufficient length into a 64-bit seed
for the track follower. A 128-bit raw-cluster bus passes through the block in two `link_clk`
stages, and a slow-control register port holds the configuration and counters. The design uses nine
of the kit's SRAM macros and, at `SLOTS` = 3, about 42,000 logic cells.

![Routed seeder](runs/seeder_routed.png)

The picture is the routed layout of run r25: the bin index and two hit banks along the north
edge, two hit banks along the south edge, the four link banks in a column near the east edge, and
the pass-through regions at mid-height on the west and east edges.

## Targets and measured results

The table gives each target of the specification against the latest measurement. Sign-off figures
come from the installed `signoff` command, the others from the project's flow, testbench and own
checks. The RTL is frozen at commit f64a528 and the outline at a die of 2,340 x 1,170 um.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
@TABLE@

@STATUS@

## Repository

| Path | Content |
|---|---|
| `rtl/` | Verilog, one module per file; top `seeder`, parameter `SLOTS` |
| `tb/` | self-checking testbench `seeder_tb` and a two-port SRAM model that corrupts colliding reads |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (hits, expected seeds, configuration and counters) |
| `constraints/` | SDC by mode (`func`, `shift`), electrical limits and the long-life derate |
| `flow/` | Tcl flow by stage: synthesis, floorplan, scan, power grid, placement, clock trees, repair, routing, fill, views |
| `scripts/` | the project's own checks: floorplan and scan targets, outline, scan shift and four-state simulations, clock transitions, clock trunks, TopMetal2, derated timing report, feed points |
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

They run the lock, design, bench and coverage checks, the mutant check, the flow through global
placement with its own checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, floorplan and scan targets), and the early sign-off on the placed
database. Each stage of the flow can be run alone: `make synth`, `make floorplan`,
`make global-place`, `make place`, `make cts`, `make route`, `make final`, `make gds`. Stages are
redone only when the content of their inputs or their settings change.

    make signoff

builds everything to GDS, runs `signoff run signoff/seeder.toml` over both modes and every corner,
and then the project's own checks on the final database: `check-floorplan`, `check-outline`,
`check-scan`, `check-reset-x`, `check-clock-slew`, `check-trunks`, `check-topmetal2` and
`timing-report`. It fails where any one fails, and takes hours. `make views` writes the hand-off
views (GDS, abstract LEF, Liberty by corner, netlists, SPEF, SDC by mode) into
`build/seeder/final/views`, and `make power-sources` regenerates the feed points of
`signoff/seeder.power.toml`. `python3 model/gen_cases.py` regenerates the test vectors.
