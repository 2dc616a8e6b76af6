# chiniot-lse

chiniot-lse is the light-steering engine of an HDR cinema projector processor.
For each of the red, green and blue lasers it finds the bright regions of the
target luminance map, shares the laser's steering budget among them by water
filling, gives each region a run of 64 x 64-pixel modulator tiles, and renders
the phase pattern of a 4096 x 2048 phase modulator, two pixels per cycle per
color. It is a flat ASAP7 block with a 1.0625 GHz core clock, a 100 MHz register
port and 21 SRAMs.

![Layout of release 1.3](doc/layout_metal.png)

The picture shows the layout of release 1.3: red at the west, green in the
middle under the clock pin, blue at the east, with the SRAM columns in light
green. In each slice the columns are, from west to east, the row store, the
cluster list and tile map back to back, and the lens banks and drive tables
back to back, with the logic in the channels between. The 22 spare cells that
release 1.3's change used and the wires it routed are drawn in green, and the
unused spare cells in cyan.

## Release 1.3

Release 1.3 is commit 33073f8. Its layout is release 1.2's routed layout
with a change in metal alone: `CONTROL` bits 3:1, `LOST_MASK`, keep a color's
replacements and drops from setting `STATUS.CLUSTERS_LOST`, so that firmware
that steers only some colors can poll the bit for those (interface document,
register map). The change is made from 22 of release 1.2's 512 spare cells,
three of them scan flops, and wiring. No cell was added, removed, moved or
resized, and the fill is release 1.2's. The repository's RTL, testbench,
constraints and flow scripts, and release 1.2's files in `eco/`, stay as they
were, so `make` rebuilds release 1.1 and then release 1.2 to their checksums.
The RTL, model and testbench change is `eco/lost_mask.patch`, which
`make metal-src` applies after release 1.2's patch to a copy. The netlist patch
`eco/lost_mask.tcl` names for every spare it uses its cluster and each pin's
old tie and new net, and every pin of an existing cell that moves, beside the
RTL line it implements. `make metal-layout` applies it to release 1.2's routed
database, routes only the touched nets around every other net's unchanged
wires and checks the result. The change has its own sign-off configuration,
`signoff/chiniot_lse_metal.toml`, with the same limits and a `[frozen]` table
that keeps base layers, placement, pins, pin order and outline, and the layers
M8, M9, V7 and V8, which no wire of the change touches. The specification's
section on release 1.3 describes the change.

Its release run (record "Release 1.3 run" in `runs/`) started from a fresh
clone of that commit and ran `make signoff SIGNOFF_FLAGS=--record` in
151 minutes. It rebuilt release 1.1 (final DEF sha256 93b2388b) and release
1.2 (final DEF sha256 71ecfb68) to their recorded checksums, made the change
and gave **SIGNOFF PASS** on release 1.3 in both modes at SS, TT and FF (29
checks passed, the frozen check and the lock included). The project's own
checks passed on its layout, its hand-off views were built, checked and
compared with release 1.2's, the lockstep comparison with release 1.2 passed
and its five planted differences failed as they must, and the release bars
passed with nothing open (30 checks passed, the record within 2%). Every figure in the release
1.3 column comes from this run (final DEF sha256 f0995ec2, GDS eba8d60c), and
every figure in the release 1.2 column from the release 1.2 run. Figures on
SRAM paths and the power rest on the typical-only fakeram views and are
estimates.

| Target | Required | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Workload power at TT | 65 mW or less | 44.07 mW | 44.07 mW |
| Design's own share of it (less 1.5 mW per SRAM) | 33.5 mW or less | 12.57 mW, of it 0.05 uW in spare cells | 12.57 mW, of it 0.07 uW in used and 0.05 uW in unused spares |
| Setup at SS, both modes, extracted | slack 0 or more | +30.7 ps | +31.2 ps |
| Hold at FF, both modes, extracted | slack 0 or more | +11.9 ps (`reg_wdata[2]`) | +11.9 ps (`reg_wdata[2]`) |
| Hold margin at FF by the ECO stage | 12 ps at every endpoint | release 1.1's 25 delay cells; new paths 69.8 ps or more | no delay cell needed; every new endpoint 22 ps or more |
| Sustained phase pixels, three colors | 6.0 Gpix/s or more (3.0 needed) | 6.376 Gpix/s | 6.376 Gpix/s on the twice-patched RTL and both netlists |
| Line-request latency | 16 cycles or less | 14 cycles at most | 14 cycles at most on the twice-patched RTL and both netlists |
| Clock skew, flops and SRAM clock pins | 80 ps or less (plan 60) | 32.0 ps SS, 27.3 TT, 29.3 FF | 31.8 ps SS, 27.1 TT, 29.0 FF |
| Insertion delay | 350 ps or less | 318.8 ps SS, 241.6 TT, 200.0 FF | 318.6 ps SS, 241.6 TT, 199.9 FF |
| Skew per macro group | 80 ps or less | 29.5 ps at most (SS) | 29.2 ps at most (SS) |
| Clock-pin slew at TT | 60 ps or less | 51.3 ps | 52.0 ps; the mask flops' leaves 18.8 to 22.8 ps |
| Clock depth | the rule of the specification | 7 to all 8,602 flops and latches, 6 to all 24 SRAM pins | 7 to all 8,605 flops and latches, the three mask flops included, 6 to all 24 SRAM pins |
| Hold buffers | under 10% of cell area | 2.91% | 2.91% |
| SLVT share | 25% of cells or less | 0.45% | 0.45% |
| Static IR drop | 3% per rail | 0.94% VDD, 1.09% VSS | 0.94% VDD, 1.09% VSS |
| DRC beyond stock blocks | none | 0 (59,247 stock markers) | 0 at the default seed (59,308 stock markers) and at five further seeds |
| Cells | 50,000 planned, size check 75,000 | 37,422 after synthesis; 45,555 placed | 37,342 after synthesis of the twice-patched RTL; 45,555 placed, none added |
| Outline | die fixed at 433.728 x 111.780 um | goal met | goal met, and pins, pin order, placement and base layers frozen |
| Starting utilization | 52% | 51.98% at the floorplan, 53.93% routed | 51.98% at the floorplan (release 1.1's), 53.93% routed |
| Scan | full scan, 8 chains | 8,714 flops, 8 chains of 1,089 to 1,090 | 8,717 flops, 8 chains of 1,089 to 1,093, shift simulation passes |
| Line and branch coverage | 90% | 99.5%, 99.1% | 99.5%, 99.1% |
| Mutants caught | 85% of all, 70% in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Frozen | release 1.2: placement, pins, pin order, outline; release 1.3: also base layers | 0 moved, removed or resized; 527 added; 101 nets routed | 0 added, removed, resized or moved; 54 nets routed; M8, M9, V7, V8 unchanged |
| Spare cells | about 1%, every register within 30 um | 512 in 32 clusters, every register within 28.6 um | 22 used from clusters c20, c04 and c05, 490 left |

The change uses three spare scan flops for the mask bits, and 19 spare gates
for their next state, the masked loss flags, the `CONTROL` read and the repair
of two slow nets. Each mask flop takes its clock from the leaf of
`drive_loaded`'s gated clock whose sinks lie nearest it, one leaf each, and the
stage checks each leaf's added load against its slew headroom before routing.
The flops follow neighbours of chain 4, which now holds 1,093 flops. Thirteen
pins of existing cells moved. Release 1.2's NOR3 and buffer of the loss flags
now drive nothing, and the NOR3's inputs are tied low. The routing session kept
every other net's wires: 54 nets have changed wires, on M1 to M7 and V1 to
V6. Release 1.3 changed no port, pin, pin order or outline. Of the timing
views' arcs, the clock's minimum period moved by +10.2 ps at SS, -1.2 ps at TT
and +2.6 ps at FF, and four port arcs by 1.2 to 1.8 ps (integration notes,
"Changes from release 1.2").

A lockstep simulation of the twice-patched design beside release 1.2's patched
copy over all twelve bench runs (`make metal-lockstep`) gave the same outputs
after every edge, the same pins at every SRAM access and the same SRAM contents
at the end, with two windows masked: `reg_rdata[3:1]` of `CONTROL` reads while
a written mask may be set, and `reg_rdata[2]` of `STATUS` reads from the first
mask write to the first clear with the mask back at 0. Five planted
differences fail it (`make metal-lockstep-bad`).

Open at the release:

- The checks that count spares take the tie-low of cluster c20, which now also
  holds release 1.2's NOR3, as used, so they count 23 used spares and 489
  unused, where the change used 22 cells of 490 left.
- Sign-off takes twelve bench runs at most, so the mask's checks run inside
  `full_list` and the register runs. The mask written at the edge of a drop is
  checked for green drops only, no whole frame completes with a mask set, and
  no core reset falls while a mask is set. The lockstep windows are
  conservative: a core reset does not close them.
- The bench's twelve runs took 53 s together in the release run, where the
  sign-off command aims at 40 s.
- Of the 50 DRC windows that hold the change's new wires, the default draw and
  five further draws checked 39; 11 were checked by no draw (record "Release
  1.3 run", DRC windows).
- Sign-off's comparison of the twice-patched RTL with the netlist rests 557 of
  28,462 compare points on random cycles.
- The clock trunk takes 44 to 65 ps more than its 130 ps budget at SS (release
  1.1), three general mutants survive the testbench, the SRAM figures and the
  power are estimates on typical-only views, the lockstep comparisons start
  from a zero state, the port hold report reads only the functional mode, and
  the block has not been timed flat inside a chip.

`signoff/pending` is empty. The integration notes (`doc/integration.rst`) give
the outline, pins, port budgets, clock insertion, power, scan, the spare cells,
the changes from release 1.2 and the hand-off views for the chip.

## Release 1.2

Release 1.2 is commit 8d8614e. Its layout is release 1.1's routed layout with
one ECO, which adds `STATUS` bit 2, `CLUSTERS_LOST`, and 512 spare cells. The
change to the RTL, the model and the testbench is the patch
`eco/clusters_lost.patch`, which `make eco-src` applies to a copy, and the
netlist patch `eco/status_lost.tcl` names each new cell and connection beside
its RTL line. `make eco-layout` applies it to release 1.1's routed database,
sows the spare cells, routes only the new and touched nets around every other
net's unchanged wires and checks the result. The ECO has its own sign-off
configuration, `signoff/chiniot_lse_eco.toml`, with a `[frozen]` table that
keeps release 1.1's placement, pins, pin order and outline.

Its release run (record "Release 1.2 run") gave SIGNOFF PASS on release 1.1
rebuilt to its checksum and on the ECO, and passed the release bars; its
figures stand in the release 1.2 column above, and the record gives them
beside release 1.1's. Its planted lockstep differences ran by hand after it,
because the release commit's target ran none (mended in commit fb2c2ae).
Release 1.2's layout is the base of release 1.3: `make eco-gds` rebuilds it on
release 1.1's, and `make metal-base-check` stops unless its final DEF has the
checksum 71ecfb68. To sign off releases 1.1 and 1.2 again from this commit,
with their own checks, views and release 1.2's release bars, run
`make signoff-1.2`. To rebuild release 1.2 exactly as it was released, with its
own documents, check out 8d8614e in a fresh clone and run `make signoff`.

## Release 1.1

Release 1.1 is commit 60afe34. It recovers the workload power of idle SRAMs:
every SRAM clock pin has its own clock gate, open in exactly the cycles that
access the macro, and the register bank's command, configuration and read-back
registers are clocked only during a register access. Its release run (record
"Release 1.1 run") gave SIGNOFF PASS and passed the release bars, and the
release 1.2 record gives its figures beside release 1.2's. It cut the workload power from
release 1.0's 100.22 mW to 44.07 mW, of which the SRAMs' own share fell from
60.69 to 6.12 mW (record "Release 1.1 run", power split).

Release 1.1's layout is the base of releases 1.2 and 1.3, and the
repository's sources and flow still build it: `make gds` rebuilds it from the
sources, and `make base-check` stops unless its final DEF has release 1.1's
checksum (sha256 93b2388b). `make signoff-1.1` signs it off again with its own
checks and views. To rebuild release 1.1 exactly as it was released, with its
own documents, check out 60afe34 in a fresh clone and run `make signoff`.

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
every port are unchanged. Releases 1.2 and 1.3 leave the RTL of the repository
as it is and carry their changes as patches.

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
comparison with release 1.1 and its two planted differences. From its start it
also applies release 1.3's patch after release 1.2's to a second copy and runs,
in the background, that copy's lock, design, bench, coverage and mutant checks
with release 1.3's configuration, the lockstep comparison with release 1.2's
copy and its five planted differences (`make metal-ci`), and it waits for them
at the end. It took 24 min 57 s on a fresh clone of commit 33073f8, beside the
release run, and the bench of each copy took 48 to 51 s of it.

`make signoff` builds release 1.3 from a clean checkout. It rebuilds release
1.1 from the sources to the GDS and stops unless the final DEF has its checksum
(`make base-check`), builds release 1.2's ECO on it and stops unless that final
DEF has its checksum (`make metal-base-check`), and measures release 1.2's
workload power as the reference of the power split. It then makes release
1.3's change in metal on release 1.2's layout (`make metal-leaves-plan
metal-layout metal-gds`), synthesizes the twice-patched RTL for the
equivalence check, signs release 1.3 off with its own configuration, runs the
project's own checks on it (`make metal-checks`: the floorplan and scan check,
the clock report, port hold, scan shift and four-state reset with their broken
inputs, the mask flops' clock leaves, the changed layers and the power split
beside release 1.2's), builds, checks and compares its hand-off views with
release 1.2's (`make metal-views`), runs the lockstep comparison with release
1.2 and its planted differences, draws `doc/layout_metal.png`, and ends with
the release bars (151 minutes for the release run of release 1.3; add `SIGNOFF_FLAGS=--record` for a run of
record, which rewrites `runs/signoff.csv` before the release bars compare with
it). `make signoff-1.2` signs off releases 1.1 and 1.2 again, each with its own
checks and views and release 1.2's release bars, and `make signoff-1.1`
release 1.1 alone. `make metal-drc-draws` runs sign-off's DRC at five further
seeds, and `make metal-windows` lists the windows that hold the change's new
wires with the draws that checked each. Other targets:
`make synth`, `make synth-g3` (the trial count with three generators),
`make floorplan`, `make place`, `make eco`, `make picture`,
`make picture-routed`, `make picture-clock`, `make views`, `make views-check`,
`make views-check-bad`, `make eq`, `make early`, `make bench`,
`make port-hold`, `make power-split` (sign-off's workload power by unit),
`make base-check`, `make eco-src`, `make eco-bench`, `make eco-lockstep`,
`make eco-lockstep-bad`, `make eco-picture`, `make views-compare`,
`make metal-src`, `make metal-bench`, `make metal-lockstep`,
`make metal-lockstep-bad`, `make metal-leaves` and `make metal-layers`. The
SRAM clock duty (`tb/sram_duty.py`) runs by hand; `tb/README.rst` describes
it, and the patched copies' own `tb/README.rst` describe the lockstep
comparisons with release 1.1 and with release 1.2.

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
| `eco/` | releases 1.2 and 1.3: the patches of the RTL, model and testbench, the netlist patches, the layout stages of the ECO and of the metal change, and their make rules |
| `signoff/` | sign-off configurations of the block, of release 1.2's ECO and of release 1.3, and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes with the hand-off views, pictures |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and notes |
