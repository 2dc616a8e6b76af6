# chiniot-lse

chiniot-lse is the light-steering engine of an HDR cinema projector processor.
For each of the red, green and blue lasers it finds the bright regions of the
target luminance map, shares the laser's steering budget among them by water
filling, gives each region a run of 64 x 64-pixel modulator tiles, and renders
the phase pattern of a 4096 x 2048 phase modulator, two pixels per cycle per
color. It is a flat ASAP7 block with a 1.0625 GHz core clock, a 100 MHz register
port and 21 SRAMs.

![Routed layout of release 1.1](doc/layout_routed.png)

The picture shows the routed layout of release 1.1: red at the west, green in
the middle under the clock pin, blue at the east. In each slice the SRAM
columns are, from west to east, the row store, the cluster list and tile map
back to back, and the lens banks and drive tables back to back, with the logic
in the channels between.

## Release 1.1

Release 1.1 is commit 60afe34. It recovers the workload power of idle SRAMs:
every SRAM clock pin has its own clock gate, open in exactly the cycles that
access the macro, and the register bank's command, configuration and read-back
registers are clocked only during a register access. The behavior at the ports,
at every SRAM pin and in every SRAM array is that of release 1.0 in all twelve
bench runs (lockstep simulation against 35b8f8d, `tb/README.rst`).

Its release run (record "Release 1.1 run" in `runs/`) started from a fresh
clone of that commit and ran `make signoff SIGNOFF_FLAGS=--record`. It rebuilt
the block from the sources to the GDS and gave **SIGNOFF PASS** in both modes
at SS, TT and FF (28 checks passed, the lock included). The project's own checks
passed on the same layout: the clock report per macro group, the floorplan and
scan check, the port hold report, the scan shift simulation and the four-state
reset simulation. The hand-off views were built from it and checked, and the
release bars then passed with nothing open (29 checks passed, the record
within 2%). `runs/signoff.csv` comes from this run. Every figure in the release 1.1 column comes from it (final
DEF sha256 93b2388b), and every figure in the release 1.0 column from the
release 1.0 run (record "Release 1.0 run"). Figures on SRAM paths and the power
rest on the typical-only fakeram views and are estimates.

| Target | Required | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Workload power at TT | 65 mW or less in 1.1 | 100.22 mW | 44.07 mW |
| Design's own share of it (less 1.5 mW per SRAM) | 33.5 mW or less in 1.1 | 68.72 mW | 12.57 mW |
| Setup at SS, both modes, extracted | slack 0 or more | +36.5 ps | +31.2 ps |
| Hold at FF, both modes, extracted | slack 0 or more | +11.6 ps (`reg_addr[6]`) | +11.9 ps (`reg_wdata[2]`) |
| Hold margin at FF by the ECO stage | 12 ps at every endpoint | 36 delay cells | 25 delay cells |
| Sustained phase pixels, three colors | 6.0 Gpix/s or more (3.0 needed) | 6.376 Gpix/s | 6.376 Gpix/s on the RTL and both netlists |
| Line-request latency | 16 cycles or less | 14 cycles | 14 cycles at most on the RTL and both netlists |
| Clock skew, flops and SRAM clock pins | 80 ps or less (plan 60) | 34.9 ps SS, 29.1 TT, 25.7 FF | 32.6 ps SS, 27.4 TT, 29.3 FF |
| Insertion delay | 350 ps or less | 315.4 ps SS, 241.6 TT, 200.6 FF | 318.5 ps SS, 241.5 TT, 199.9 FF |
| Skew per macro group | 80 ps or less | 34.5 ps at most (SS) | 30.0 ps at most (SS) |
| Clock depth | the rule of the specification | 7 clock cells to every sink | 7 to every flop, 6 to every SRAM pin, whose gate stands for a stage |
| Hold buffers | under 10% of cell area | 3.49% | 2.93% |
| SLVT share | 25% of cells or less | 0.44% | 0.46% |
| Static IR drop | 3% per rail | 1.63% VDD, 2.32% VSS | 0.94% VDD, 1.09% VSS |
| DRC beyond stock blocks | none | 0 in three draws | 0 in the main draw and in seeds 11 and 12 |
| Cells | 50,000 planned, size check 75,000 | 37,340 after synthesis | 37,424 after synthesis |
| Outline | die fixed at 433.728 x 111.780 um | goal met | goal met |
| Starting utilization | 52% | 51.95% at the floorplan, 53.95% routed | 51.98% at the floorplan, 53.79% routed |
| Scan | full scan, 8 chains | 8,713 flops in 8 chains | 8,713 flops, 8 chains of 1,089 to 1,090, shift simulation passes |
| Line and branch coverage | 90% | 99.5%, 99.1% | 99.5%, 99.1% |
| Mutants caught | 85% of all, 70% in control | 26 of 30, 20 of 20 | 27 of 30, 20 of 20 |

Release 1.0's hold-buffer share counted only cells named `hold*`. Release 1.1
also counts the 65 port and repair buffers that hold repair sized to delay
cells, which release 1.0 left out (80 then).

Sign-off's workload power, split by unit with `make power-split`, in mW at TT:

| Unit | Release 1.0 | Release 1.1 |
|---|---|---|
| Row stores (3) | 6.90 | 0.80 |
| Cluster lists (3) | 8.96 | 0.42 |
| Tile maps (3) | 8.96 | 0.44 |
| Lens tables (6) | 17.93 | 0.82 |
| Drive tables (6) | 17.94 | 3.64 |
| Logic | 4.50 | 3.74 |
| Clock tree | 3.52 | 2.71 |
| Fixed 1.5 mW per SRAM | 31.50 | 31.50 |
| Total | 100.22 | 44.07 |

The release 1.0 column comes from its layout rebuilt from 35b8f8d (the same
final DEF as its release run) and sign-off's power check on it, which gave the
release run's 100.22 mW. The workload renders in only a small part of its
cycles, so its figure follows the SRAMs' low duty there. At the rates the block
runs at, from each SRAM clock pin's open cycles in the workload's render burst
(`tb/sram_duty.py`) and its 2.69 pJ per cycle, plus sign-off's figures for the
SRAMs' leakage and the logic, the block draws about 49.0 mW at the modulators'
3.0 Gpix/s and 58.4 mW at the full 6.4 Gpix/s (17.5 and 26.9 mW of its own).
These are estimates on typical-only views, and the saving rests on the views'
energy per clock edge, which they charge whatever the enable: a real SRAM with
its enable low may draw far less when clocked. The run record gives the
derivation.

Open at the release:

- The clock trunk takes 44 to 65 ps more than its 130 ps budget at SS. A
  faster trunk raised skew and was not kept. The trunk keeps the single width at
  double spacing, because M6 and M7 allow no width between 32 and 160 nm.
- Three general mutants survive the testbench (a reset stuck inactive on slice
  0's pixel-valid register, the solver's cluster-list grant stuck at 1, and a
  generator's next-tile valid stuck at 1). The check passes at 27 of 30. A
  lockstep simulation of each change beside the real design shows no output
  that differs (`tb/README.rst` gives the reasons). The solver's change could
  show only if register reads land on two given internal cycles, so no test
  aims at it.
- The SRAM figures and the power rest on the typical-only fakeram views and
  are estimates.
- The sign-off DRC deck samples 106 of the die's 528 windows in each draw.
- Sign-off's comparison of the RTL with the netlist rests 551 of 28,450
  compare points on random cycles.
- The lockstep comparison with release 1.0 starts from a zero state, and relies
  on the four-state reset simulation for unknown states on the new enables.
- The tile map is read once per tile, 64 times a line, where four reads a line
  would serve (about 0.25 mW at full rate). The slices' copies of the
  configuration registers and the output FIFOs' storage stay on the free clock
  (about 0.4 and 0.6 mW of the workload's logic power).
- The port hold report reads only the functional mode, and the block has not
  been timed flat inside a chip.

`signoff/pending` is empty. The integration notes (`doc/integration.rst`) give
the outline, pins, port budgets, clock insertion, power, scan and the hand-off
views for the chip.

## Release 1.0

Release 1.0 is commit 35b8f8d, the block without the SRAM clock gates. Its
release run is recorded in `runs/` ("Release 1.0 run"). To rebuild it, check out
that commit in a fresh clone and run `make signoff`, as for any release. Its
figures stand in the release 1.0 column above.

### RTL freeze

The RTL is frozen from commit c01c520 on. Its last changes came from
the first results (the luminance component order and the LVT clock gate).
52% utilization of the measured cell area gave a die of 433.728 x 111.780 um
and a core of 429.408 x 107.460 um. That outline is now fixed in the layout's
settings (die and core sizes), and the floorplan stops if the cells no longer
fit the core at the placement density.

Release 1.1 changes the RTL under the freeze for power recovery alone (commit
5632a46): the SRAM clock gates and the register bank's gate. The outline and
every port are unchanged.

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
views with their check. It took 16 min 55 s on a fresh clone of commit e07b2d4.

`make signoff` rebuilds the block from the sources to the GDS, runs the whole
sign-off, the project's own checks (the clock report on sign-off's parasitics,
the floorplan check, the port hold report, the scan shift and four-state reset
simulations), builds and checks the hand-off views, and ends with the release
bars (100 minutes for the release run of release 1.1; add `SIGNOFF_FLAGS=--record` for a run of record, which
rewrites `runs/signoff.csv` before the release bars compare with it). Other
targets: `make synth`, `make synth-g3` (the trial count with three generators),
`make floorplan`, `make place`, `make eco`, `make picture`,
`make picture-routed`, `make picture-clock`, `make views`, `make views-check`,
`make views-check-bad`, `make eq`, `make early`, `make bench`,
`make port-hold`, `make power-split` (sign-off's workload power by unit). The
lockstep comparison with a release (`tb/lockstep.py --release COMMIT`) and the
SRAM clock duty (`tb/sram_duty.py`) run by hand; `tb/README.rst` describes
them.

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
