# chiniot-lse

chiniot-lse is the light-steering engine of an HDR cinema projector processor.
For each of the red, green and blue lasers it finds the bright regions of the
target luminance map, shares the laser's steering budget among them by water
filling, gives each region a run of 64 x 64-pixel modulator tiles, and renders
the phase pattern of a 4096 x 2048 phase modulator, two pixels per cycle per
color. It is a flat ASAP7 block with a 1.0625 GHz core clock, a 100 MHz register
port and 21 SRAMs.

![Routed layout of release 1.0](doc/layout_routed.png)

The picture shows the routed layout of release 1.0: red at the west, green in
the middle under the clock pin, blue at the east. In each slice the SRAM
columns are, from west to east, the row store, the cluster list and tile map
back to back, and the lens banks and drive tables back to back, with the logic
in the channels between.

## Release 1.0

Release 1.0 is commit 35b8f8d (tag `v1.0`). Its release run (record "Release
1.0 run" in `runs/`) started from a fresh clone of that commit and ran
`make signoff SIGNOFF_FLAGS=--record`. It rebuilt the block from the sources to
the GDS and gave **SIGNOFF PASS** in both modes at SS, TT and FF (28 checks
passed, the lock included). The project's own checks passed on the same layout:
the clock report per macro group, the floorplan and scan check, the port hold
report, the scan shift simulation and the four-state reset simulation. The
hand-off views were built from it and checked, and the release bars then passed
with nothing open (29 checks passed, the record within 2%). `runs/signoff.csv` comes from this run.
Every figure below comes from it (final DEF sha256 95c52018). Figures on SRAM
paths rest on the typical-only fakeram views and are estimates. The earlier
runs are recorded in `runs/` (table in its README).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes, extracted | slack 0 or more | +36.5 ps | release run, sign-off |
| Hold at FF, both modes, extracted | slack 0 or more | +11.6 ps (`reg_addr[6]`) | same |
| Placed setup at SS, ideal clocks | WNS no worse than -47 ps | +34.2 ps, TNS 0 | same (placement stage) |
| Sustained phase pixels, three colors | 6.0 Gpix/s or more (3.0 needed) | 6.376 Gpix/s on the RTL and both netlists | same (workload test) |
| Line-request latency | 16 cycles or less | 14 cycles at most on the RTL and both netlists | same (workload test) |
| Clock skew, flops and SRAM clock pins | 80 ps or less (plan 60) | 34.9 ps SS, 29.1 TT, 25.7 FF | release run, own clock report |
| Insertion delay | 350 ps or less | 315.4 ps SS, 241.6 TT, 200.6 FF | same |
| Skew per macro group | reported | 34.5 ps at most (SS) | same |
| Clock depth | same depth below every tap | 7 clock cells for all 8,625 sinks, 1 to 3 pads | same |
| Hold buffers | under 10% of cell area | 3.49% | same |
| SLVT share | 25% of cells or less | 0.44% | same |
| Static IR drop | 3% per rail | 1.63% VDD, 2.32% VSS | release run, sign-off |
| DRC beyond stock blocks | none | 0 in the main draw and in seeds 11 and 12 | same, and its DRC draws |
| Cells | 50,000 planned, size check 75,000 | 37,340 after synthesis, GENERATORS = 2 | same |
| Outline | die fixed at 433.728 x 111.780 um | 433.728 x 111.780 um, goal met | same |
| Starting utilization | 52% | 51.95% at the floorplan, 53.95% routed | same |
| Scan | full scan, 8 chains | 8,713 flops, 8 chains of 1,089 to 1,090, shift simulation passes | same |
| Line and branch coverage | 90% | 99.5%, 99.1% | same |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | same |

Open at the release:

- The clock trunk takes 46 to 66 ps more than its 130 ps budget at SS. A
  faster trunk raised skew and was not kept. The trunk keeps the single width at
  double spacing, because M6 and M7 allow no width between 32 and 160 nm.
- Four general mutants survive the testbench (a reset stuck inactive on slice
  0's pixel-valid register, the solver's cluster-list grant stuck at 1, a
  generator's next-tile valid stuck at 1, and a row store's write clock
  inverted). The check passes at 26 of 30. A lockstep simulation of each change
  beside the real design over every bench run shows no output that differs
  (`tb/README.rst` gives the reasons). The solver's change could show only if
  register reads land on two given internal cycles, so no test aims at it.
- The SRAM figures rest on the typical-only fakeram views and are estimates.
- The sign-off DRC deck samples 106 of the die's 528 windows in each draw.
- Sign-off's comparison of the RTL with the netlist rests 689 of 28,570 compare
  points on random cycles.
- The port hold report reads only the functional mode, and the block has not
  been timed flat inside a chip.

`signoff/pending` is empty. The integration notes (`doc/integration.rst`) give
the outline, pins, port budgets, clock insertion, power, scan and the hand-off
views for the chip.

### RTL freeze

The RTL is frozen from commit c01c520 on. Its last changes came from
the first results (the luminance component order and the LVT clock gate).
52% utilization of the measured cell area gave a die of 433.728 x 111.780 um
and a core of 429.408 x 107.460 um. That outline is now fixed in the layout's
settings (die and core sizes), and the floorplan stops if the cells no longer
fit the core at the placement density.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis,
the layout flow through placement, the floorplan check (and its check on broken
inputs), the scan shift simulation on the placed netlist, the four-state reset
simulation, the equivalence check of the synthesized and the placed netlists
against the RTL, early sign-off of the placed design, then the clock trunk,
routing, the ECO stage and GDS, the clock report on the layout's own
parasitics, the scan shift simulation on the final netlist, and the hand-off
views with their check. It took 14 min 56 s on a fresh clone of commit cd78969.

`make signoff` rebuilds the block from the sources to the GDS, runs the whole
sign-off, the project's own checks (the clock report on sign-off's parasitics,
the floorplan check, the port hold report, the scan shift and four-state reset
simulations), builds and checks the hand-off views, and ends with the release
bars (87 minutes for the release run; add `SIGNOFF_FLAGS=--record` for a run of record, which
rewrites `runs/signoff.csv` before the release bars compare with it). Other
targets: `make synth`, `make synth-g3` (the trial count with three generators),
`make floorplan`, `make place`, `make eco`, `make picture`,
`make picture-routed`, `make picture-clock`, `make views`, `make views-check`,
`make views-check-bad`, `make eq`, `make early`, `make bench`,
`make port-hold`.

The project needs the installed sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`). The synthesis, place-and-route, simulation and equivalence tools
that the flow calls, their versions and the step each one runs are listed in
`tools/README.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of the macros |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/cases/` | generated test cases (inputs and expected outputs) |
| `constraints/` | timing constraints for the functional and scan-shift modes |
| `flow/` | layout scripts: floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, GDS, hand-off views |
| `checks/` | the project's own checks: floorplan and scan, clock skew and insertion, hold-buffer and SLVT shares, port hold, hand-off views |
| `tests/` | test cases, the scan shift and the four-state reset simulations |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes with the hand-off views, pictures |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and notes |
