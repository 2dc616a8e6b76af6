# chiniot-lse

chiniot-lse is the light-steering engine of an HDR cinema projector processor.
For each of the red, green and blue lasers it finds the bright regions of the
target luminance map, shares the laser's steering budget among them by water
filling, gives each region a run of 64 x 64-pixel modulator tiles, and renders
the phase pattern of a 4096 x 2048 phase modulator, two pixels per cycle per
color. It is a flat ASAP7 block with a 1.0625 GHz core clock, a 100 MHz register
port and 21 SRAMs.

![Placed floorplan](doc/layout_placed.png)

The picture shows the placed design: red at the west, green in the middle under
the clock pin, blue at the east. In each slice the SRAM columns are, from west
to east, the row store, the cluster list and tile map back to back, and the lens
banks and drive tables back to back, with the logic in the channels between.

## Status

The block reached **SIGNOFF PASS** in both modes at SS, TT and FF in the fourth
whole sign-off run (record "Fourth whole sign-off run" in `runs/`: a fresh
clone of commit 7d03c97, `make signoff SIGNOFF_FLAGS=--record`), on the outline
fixed at RTL freeze and under the limits that hold the cells to the planned
50,000 and the die to that outline. The release bars passed on the same layout.
The clock runs from a binary trunk to eight taps, one gate stage per unit and
tap, and the same two buffer levels below every stage, so every flop and SRAM
clock pin has seven clock cells from the port and one to three pads. The
project's own checks of skew, insertion delay, hold-buffer and SLVT shares, the
floorplan, the scan shift, the four-state reset and the port hold report ran on
the same layout and passed, and the hand-off views were built from it and
checked. RTL is frozen (see below). Figures on SRAM paths rest on the
typical-only fakeram views and are estimates. Every figure below comes from the
layout of commit 7d03c97 (final DEF sha256 661f66d0) unless its run says
otherwise. The earlier runs are recorded in `runs/` (table in its README).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes, extracted | slack 0 or more | +36.5 ps | fourth whole sign-off run |
| Hold at FF, both modes, extracted | slack 0 or more | +5.2 ps (`reg_wdata[13]`) | same |
| Placed setup at SS, ideal clocks | WNS no worse than -47 ps | +34.2 ps, TNS 0 | same (placement stage) |
| Sustained phase pixels, three colors | 6.0 Gpix/s or more (3.0 needed) | 6.376 Gpix/s | same (bench, workload) |
| Line-request latency | 16 cycles or less | 14 cycles at most | same (bench, workload) |
| Clock skew, flops and SRAM clock pins | 80 ps or less (plan 60) | 34.9 ps SS, 29.1 TT, 25.7 FF | own clock report, fourth whole sign-off run |
| Insertion delay | 350 ps or less | 315.4 ps SS, 241.6 TT, 200.6 FF | same |
| Clock depth | same depth below every tap | 7 clock cells for all 8,625 sinks, 1 to 3 pads | same |
| Hold buffers | under 10% of cell area | 3.46% | same |
| SLVT share | 25% of cells or less | 0.44% | same |
| Static IR drop | 3% per rail | 1.63% VDD, 2.32% VSS | fourth whole sign-off run |
| DRC beyond stock blocks | none | 0 in the main draw and in seeds 11 and 12 | same, and its DRC draws |
| Cells | 50,000 planned, size check 75,000 | 37,340 after synthesis, GENERATORS = 2 | same |
| Outline | die fixed at 433.728 x 111.780 um | 433.728 x 111.780 um, goal met | same |
| Starting utilization | 52% | 51.95% at the floorplan, 53.95% routed | same |
| Scan | full scan, 8 chains | 8,713 flops, 8 chains of 1,089 to 1,090, shift simulation passes | same |
| Line and branch coverage | 90% | 99.5%, 99.1% | same |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | same |

Open items: the trunk takes 46 to 66 ps more than its 130 ps budget at SS (a
faster trunk raised skew and was not kept); the trunk keeps the single width at
double spacing, because M6 and M7 allow no width between 32 and 160 nm; hold at
FF leaves 5.2 ps on the register port, which the zero minimum input delay at
the mean clock arrival sets; the sign-off DRC deck samples 106 of the die's
528 windows in each draw; sign-off's comparison of the RTL with the netlist
rests 689 of 28,570 compare points on random cycles; the SRAM figures rest on
the typical-only fakeram views and are estimates. `signoff/pending` is empty.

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
routing and GDS, the clock report on the layout's own parasitics, the scan shift
simulation on the final netlist, and the hand-off views with their check. It
took 14 min 30 s on a fresh clone of commit 99be7a4 (16 min 38 s at 7d03c97).

`make signoff` rebuilds the block from the sources to the GDS, runs the whole
sign-off and the project's own checks (the port hold report among them), and
builds and checks the hand-off views (about an hour; add
`SIGNOFF_FLAGS=--record` for a run of record). Other targets: `make synth`, `make synth-g3` (the trial count
with three generators), `make floorplan`, `make place`, `make picture`,
`make picture-routed`, `make picture-clock`, `make views`, `make views-check`,
`make eq`, `make early`, `make bench`, `make port-hold`.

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
| `flow/` | layout scripts: floorplan, pins, power grid, scan, placement, clock tree, routing, GDS |
| `checks/` | the project's own checks: floorplan and scan, clock skew and insertion, hold-buffer and SLVT shares |
| `tests/` | test cases, the scan shift and the four-state reset simulations |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes with the hand-off views, pictures |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and notes |
