# chiniot-lse

chiniot-lse is the light-steering engine of an HDR cinema projector processor.
For each of the red, green and blue lasers it finds the bright regions of the
target luminance map, shares the laser's steering budget among them by water
filling, gives each region a run of 64 x 64-pixel modulator tiles, and renders
the phase pattern of a 4096 x 2048 phase modulator, two pixels per cycle per
color. It is a flat ASAP7 block with a 1.0625 GHz core clock, a 100 MHz register
port and 21 SRAMs.

![Layout of release 1.2](doc/layout_eco.png)

The picture shows the layout of release 1.2: red at the west, green in the
middle under the clock pin, blue at the east, with the SRAM columns in light
green. In each slice the columns are, from west to east, the row store, the
cluster list and tile map back to back, and the lens banks and drive tables
back to back, with the logic in the channels between. The cells and wires that
release 1.2's change added are drawn in green, and its 32 spare clusters in
cyan.

## Release 1.2

Release 1.2 is commit 8d8614e. Its layout is release 1.1's routed layout with
one ECO, which adds `STATUS` bit 2, `CLUSTERS_LOST`, and 512 spare cells. The
bit tells firmware in one read that some color replaced or dropped a cell
since it last cleared the bit (interface document, register map). The
repository's RTL, testbench, constraints and flow scripts stay as they were at
release 1.1, so `make` still builds release 1.1's layout and checks its
checksum. The change to the RTL, the model and the testbench is the patch
`eco/clusters_lost.patch`, which `make eco-src` applies to a copy, and the
netlist patch `eco/status_lost.tcl` names each new cell and connection beside
its RTL line. `make eco-layout` applies it to release 1.1's routed database,
sows the spare cells, routes only the new and touched nets around every other
net's unchanged wires and checks the result. The ECO has its own sign-off
configuration, `signoff/chiniot_lse_eco.toml`, with the same limits and a
`[frozen]` table that keeps release 1.1's placement, pins, pin order and
outline. The specification's section on release 1.2 describes the change, the
ECO and the spare cells.

Its release run (record "Release 1.2 run" in `runs/`) started from a fresh
clone of that commit and ran `make signoff SIGNOFF_FLAGS=--record`. It rebuilt
release 1.1's layout from the sources to its recorded checksum (final DEF
sha256 93b2388b) and signed it off again (**SIGNOFF PASS**, 28 checks passed).
It then built the ECO and gave **SIGNOFF PASS** on it in both modes at SS, TT
and FF (29 checks passed, the frozen check and the lock included). The
project's own checks passed on the ECO's layout, its hand-off views were built
and checked and compared with release 1.1's, the lockstep comparison with
release 1.1 passed, and the release bars passed with nothing open (30 checks
passed, the record within 2%). Its planted differences for the lockstep
comparison ran by hand after it, as told below. Every figure in the release
1.2 column comes from this run (final DEF sha256 71ecfb68), and every figure
in the release 1.1 column from the release 1.1 run. Figures on SRAM paths and the power rest on
the typical-only fakeram views and are estimates.

| Target | Required | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Workload power at TT | 65 mW or less | 44.07 mW | 44.07 mW |
| Design's own share of it (less 1.5 mW per SRAM) | 33.5 mW or less | 12.57 mW | 12.57 mW, of it 0.05 uW in spare cells |
| Setup at SS, both modes, extracted | slack 0 or more | +31.2 ps | +30.7 ps |
| Hold at FF, both modes, extracted | slack 0 or more | +11.9 ps (`reg_wdata[2]`) | +11.9 ps (`reg_wdata[2]`) |
| Hold margin at FF by the ECO stage | 12 ps at every endpoint | 25 delay cells | release 1.1's 25; the new paths keep 69.8 ps or more |
| Sustained phase pixels, three colors | 6.0 Gpix/s or more (3.0 needed) | 6.376 Gpix/s on the RTL and both netlists | 6.376 Gpix/s on the patched RTL and both netlists |
| Line-request latency | 16 cycles or less | 14 cycles at most | 14 cycles at most on the patched RTL and both netlists |
| Clock skew, flops and SRAM clock pins | 80 ps or less (plan 60) | 32.6 ps SS, 27.4 TT, 29.3 FF | 32.0 ps SS, 27.3 TT, 29.3 FF |
| Insertion delay | 350 ps or less | 318.5 ps SS, 241.5 TT, 199.9 FF | 318.8 ps SS, 241.6 TT, 200.0 FF |
| Skew per macro group | 80 ps or less | 30.0 ps at most (SS) | 29.5 ps at most (SS) |
| Clock depth | the rule of the specification | 7 to every flop, 6 to every SRAM pin | 7 to all 8,602 flops and latches, 6 to all 24 SRAM pins |
| Hold buffers | under 10% of cell area | 2.93% | 2.91% |
| SLVT share | 25% of cells or less | 0.46% | 0.45% |
| Static IR drop | 3% per rail | 0.94% VDD, 1.09% VSS | 0.94% VDD, 1.09% VSS |
| DRC beyond stock blocks | none | 0 | 0 (59,247 stock markers) |
| Cells | 50,000 planned, size check 75,000 | 37,424 after synthesis | 37,422 after synthesis of the patched RTL; 45,555 placed, 527 of them added by the ECO |
| Outline | die fixed at 433.728 x 111.780 um | goal met | goal met, and pins, pin order and placement frozen |
| Starting utilization | 52% | 51.98% at the floorplan, 53.79% routed | 51.98% at the floorplan (release 1.1's), 53.93% routed |
| Scan | full scan, 8 chains | 8,713 flops, 8 chains of 1,089 to 1,090 | 8,714 flops, 8 chains of 1,089 to 1,090, shift simulation passes |
| Line and branch coverage | 90% | 99.5%, 99.1% | 99.5%, 99.1% |
| Mutants caught | 85% of all, 70% in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| ECO kept (frozen) | placement, pins, pin order, outline | -- | 0 cells moved, removed or resized; 527 added; 101 nets routed, all new or touched |
| Spare cells | about 1%, every register within 30 um | -- | 512 in 32 clusters (1.1% of the cells), every register within 28.6 um |

The ECO added 11 cells of the change, 4 buffers that timing repair of the new
nets added, and 512 spare cells. Fill in the gaps that took a new cell was
replaced. The routing session kept every other net's wires, so the 101 routed
nets are the 79 new ones and the 22 that gained or lost a pin. The new flop
takes its clock from a leaf of the stage that clocks `status[1:0]` and follows
`status[1]` in chain 4, which now holds 1,090 flops. Release 1.2 changed no
port, pin, pin order or outline, and of the timing views' arcs only the clock's
minimum period at SS moved by more than 1 ps (+6.6 ps, integration notes,
"Changes from release 1.1").

A lockstep simulation of the patched design beside release 1.1's RTL over all
twelve bench runs (`make eco-lockstep`) gave the same outputs after every edge,
the same pins at every SRAM access and the same SRAM contents at the end, with
only `reg_rdata[2]` masked from a `STATUS` read's acknowledge to the next. A
difference planted in bit 1 of that read, and one in a `REPLACED` read, each
fail it (`make eco-lockstep-bad`). In the release commit that target printed
its pass line without running the plants, because make applies no pattern rule
to a phony target. Both were then run by hand on the release run's build and
failed as they must (18,350 and 841 output differences), and commit fb2c2ae
mended the target, which now runs them in CI.

Open at the release:

- Sign-off takes twelve bench runs at most, and release 1.1 has twelve, so the
  new checks of `CLUSTERS_LOST` (one color losing cells in turn, a frame without
  loss, a clear with the counts still held, a clear in the cycle of a drop) run
  inside the `full_list` run rather than as runs of their own. The same-cycle
  clear is checked for green drops only.
- The bench's twelve runs took 48.4 s together in the release run, where the
  sign-off command aims at 40 s. The machine ran other jobs during it, and the
  base's runs took 38.5 s in the same run.
- The clock trunk takes 44 to 65 ps more than its 130 ps budget at SS (release
  1.1).
- Three general mutants survive the testbench, as in release 1.1.
- The SRAM figures and the power rest on the typical-only fakeram views and
  are estimates.
- The sign-off DRC deck samples 106 of the die's 528 windows in each draw, and
  release 1.2's layout was drawn once.
- Sign-off's comparison of the patched RTL with the netlist rests 556 of 28,453
  compare points on random cycles.
- The lockstep comparisons start from a zero state.
- The port hold report reads only the functional mode, and the block has not
  been timed flat inside a chip.

`signoff/pending` is empty. The integration notes (`doc/integration.rst`) give
the outline, pins, port budgets, clock insertion, power, scan, the spare cells,
the changes from release 1.1 and the hand-off views for the chip.

## Release 1.1

Release 1.1 is commit 60afe34. It recovers the workload power of idle SRAMs:
every SRAM clock pin has its own clock gate, open in exactly the cycles that
access the macro, and the register bank's command, configuration and read-back
registers are clocked only during a register access. Its release run (record
"Release 1.1 run") gave SIGNOFF PASS and passed the release bars, and its
figures stand in the release 1.1 column above. It cut the workload power from
release 1.0's 100.22 mW to 44.07 mW, of which the SRAMs' own share fell from
60.69 to 6.12 mW (record "Release 1.1 run", power split).

Release 1.1's layout is the base of release 1.2, and the repository's sources
and flow still build it: `make gds` rebuilds it from the sources, and
`make base-check` stops unless its final DEF has release 1.1's checksum
(sha256 93b2388b). `make signoff` signs it off before the ECO. To rebuild
release 1.1 exactly as it was released, with its own documents, check out
60afe34 in a fresh clone and run `make signoff`.

## Release 1.0

Release 1.0 is commit 35b8f8d, the block without the SRAM clock gates. Its
release run is recorded in `runs/` ("Release 1.0 run"). To rebuild it, check out
that commit in a fresh clone and run `make signoff`, as for any release.

### RTL freeze

The RTL is frozen from commit c01c520 on. Its last changes came from
the first results (the luminance component order and the LVT clock gate).
52% utilization of the measured cell area gave a die of 433.728 x 111.780 um
and a core of 429.408 x 107.460 um. That outline is now fixed in the layout's
settings (die and core sizes), and the floorplan stops if the cells no longer
fit the core at the placement density.

Release 1.1 changes the RTL under the freeze for power recovery alone (commit
5632a46): the SRAM clock gates and the register bank's gate. The outline and
every port are unchanged. Release 1.2 leaves the RTL of the repository as it
is and carries its change as a patch.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis,
the layout flow through placement, the floorplan check (with its checks on
broken inputs and on a planted spare flop), the scan shift simulation on the
placed netlist, the four-state reset simulation, the equivalence check of the
synthesized and the placed netlists against the RTL, early sign-off of the
placed design, then the clock trunk, routing, the ECO stage and GDS, the clock
report on the layout's own parasitics, the scan shift simulation on the final
netlist, and the hand-off views with their check. It then checks release 1.1's
checksum on the layout it built, applies release 1.2's patch to a copy, runs
the ECO configuration's design and bench checks on it, and runs the lockstep
comparison with release 1.1 and its two planted differences. It took
20 min 2 s on a fresh clone of commit 6565a38.

`make signoff` rebuilds release 1.1 from the sources to the GDS, stops unless
the final DEF has its checksum, and signs it off with the project's own checks
and the hand-off views. It then builds release 1.2's ECO on that layout
(`make eco-synth eco-layout eco-gds`), signs it off with its own
configuration, runs the project's own checks on it (`make eco-checks`, the
power split beside release 1.1's included), builds, checks and compares its
hand-off views (`make eco-views`), runs the lockstep comparison and its planted
differences, draws `doc/layout_eco.png`, and ends with the release bars of the
ECO (175 minutes for the release run of release 1.2; add
`SIGNOFF_FLAGS=--record` for a run of record, which rewrites
`runs/signoff.csv` before the release bars compare with it). Other targets:
`make synth`, `make synth-g3` (the trial count with three generators),
`make floorplan`, `make place`, `make eco`, `make picture`,
`make picture-routed`, `make picture-clock`, `make views`, `make views-check`,
`make views-check-bad`, `make eq`, `make early`, `make bench`,
`make port-hold`, `make power-split` (sign-off's workload power by unit),
`make base-check`, `make eco-src`, `make eco-bench`, `make eco-lockstep`,
`make eco-lockstep-bad`, `make eco-picture` and `make views-compare`. The
SRAM clock duty (`tb/sram_duty.py`) runs by hand; `tb/README.rst` describes
it, and the patched copy's own `tb/README.rst` describes the lockstep
comparison with release 1.1.

The project needs the installed sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3, `patch` and the ASAP7 platform of OpenROAD-flow-scripts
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
| `eco/` | release 1.2: the patch of the RTL, model and testbench, the netlist patch, the ECO's layout stages and its make rules |
| `signoff/` | sign-off configurations of the block and of the ECO, and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes with the hand-off views, pictures |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and notes |
