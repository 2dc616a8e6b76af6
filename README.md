# chiniot-lse

chiniot-lse is the light-steering engine of an HDR cinema projector processor.
For each of the red, green and blue lasers it finds the bright regions of the
target luminance map, shares the laser's steering budget among them by water
filling, gives each region a run of 64 x 64-pixel modulator tiles, and renders
the phase pattern of a 4096 x 2048 phase modulator, two pixels per cycle per
color. It is a flat ASAP7 block with a 1.25 GHz core clock, a 100 MHz register
port and 21 SRAMs. Release 1.3 is the same block's 1.0625 GHz grade.

![Layout of release 2.1.1](doc/layout_routed.png)

The picture shows the layout of release 2.1.1: red at the west, green in the
middle under the clock pin, blue at the east, with the SRAM columns in light
green and the logic colored by unit. In each slice the columns are, from west
to east, the row store, the cluster list and tile map back to back, and the
lens banks and drive tables back to back, with the logic in the channels
between.

## Release 2.1.1

Release 2.1.1 is commit 87ef468. It has release 2.1's RTL, floorplan, clock
tree and routes, and its ECO stage gives two more endpoints a delay cell.
Release 2.1 left the input paths from `lum_data[24]` and `lum_data[25]` at
11.1 and 11.2 ps of hold at FF, under the ECO stage's 12 ps margin. The port
budgets are referenced to the register nearest the mean clock arrival, which
the constraints pick over the corners loaded when they are read. The stage
read them with both corners loaded and before the extracted wires, so it
picked another register than sign-off and read 12.8 and 13.0 ps on these
paths (design review, DR-55). The stage now first lists the endpoints under
the margin with FF alone loaded and the wires read before the constraints, as
sign-off times them, and its second session, with both corners and both
modes, gives each of them a cell. The layout differs from release 2.1's by
these two HB1 cells and their four nets, and `runs/hold_open.txt` lists
nothing.

Its release run (record "Release 2.1.1 run") started from a fresh clone of
that commit beside the project's folder and ran `make signoff
SIGNOFF_FLAGS=--record` on 6 jobs. It gave **SIGNOFF PASS** in both modes at
SS, TT and FF (28 checks passed), and the project's own checks, the
planted-mutant runs, the hand-off views with their checks and the release bars
passed (29 checks passed, the record within 2%), in 127 minutes. The final
DEF has the sha256 da170c1b and the GDS 7be4367f. Sign-off's figures are
release 2.1's but for the bench's time and what the two cells add (0.1 um2 of
cell area, 2 um of wire, 0.0001 mW), and the inputs keep 13.0 ps of hold at FF
in the project's port-hold report, where release 2.1 kept 11.3 ps. Commit
a7cc432 then simplified how `flow/corners.tcl` defines the shift mode's
scenes; `make gds` on it rebuilt the same final DEF and GDS.

### Release 2.1

Release 2.1 is commit 087c473, and `make release-2.1` rebuilds its layout
(see Earlier releases). It mends two faults at the start of a core
reset, which changes the RTL, and lays the block out anew from it with
release 2.0's floorplan, clock structure, power grid and flow. The ports,
pins and pin order are release 2.0's, and no other behavior changed.

- Ports. `lum_ready`, `line_*_ready` and `phase_*_valid` stayed high for the
  first two `clk` edges at which `rst_n` was low, so a line request or a
  `lum_sof` pixel offered then was taken and lost. The three port registers
  now also take the synchronized core reset as an asynchronous clear and are
  low at every edge of the reset (interface document, section Resets). The
  layout gives each of these seven flops, which have no ASAP7 scan twin, a
  scan multiplexer in front of its data pin, so every flop but the three reset
  synchronizers stays on a chain.
- Register port. A write performed just before `rst_n` fell was undone by the
  reset and still acknowledged. A third synchronizer brings `rst_n` onto
  `reg_clk`, and the port answers only while it is released, so an access
  that was not acknowledged when `rst_n` fell is served after the reset.
- Testbench. The bench checks the stream ports before every `clk` edge of a
  core reset, holds a request on every color and a `lum_sof` across the fall
  of `rst_n`, and sweeps the core reset over a write and a read, each judged
  exactly by whether `reg_ack` rose before the fall (testbench guide, runs
  `reset_sweep` and `reset_traffic`). These checks failed on release 2.0.1's
  RTL.
- Layout. A clock leaf whose registers spread more than 100 um is halved, and
  each scan multiplexer is kept as built through timing repair. The port-hold
  report follows `scan_en` through inverters and fails on an SE pin that sees
  it inverted or that it does not reach.
- Lockstep. The lockstep reference is now the mended RTL. Against release
  1.3's RTL the mend differs only in the two `reset_sweep` runs (record
  "Release 2.1 run").

The interface document and the specification also correct two statements and
fill nine gaps that change no behavior, among them when each configuration
register is taken and the stream with three generators.

Its release run (record "Release 2.1 run") started from a fresh clone of that
commit beside the project's folder and ran `make signoff
SIGNOFF_FLAGS=--record` on 6 jobs. It gave **SIGNOFF PASS** in both modes at
SS, TT and FF (28 checks passed), and the project's own checks, the
planted-mutant runs, the hand-off views with their checks and the release bars
passed (29 checks passed, the record within 2%), in 154 minutes. The final DEF has the
sha256 244dfb53 and the GDS babe9b10.

### Release 2.0.1 and release 2.0

Release 2.0 (commit a72a6ea) is the block's 1.25 GHz grade: release 1.3's
function, ports, outline, pin positions and pin order, laid out anew from the
RTL at a core period of 800 ps, with release 1.1's floorplan, clock structure,
power grid and flow (record "Release 2.0 run"). Releases 1.2 and 1.3 made their
changes as patches and ECOs on an earlier layout; both are part of the RTL, the
reference model and the testbench since the fold (record "Fold of releases 1.2
and 1.3 into the sources"). The grade's constraints take the period and the
port budgets (north 320 ps, south 400 ps, 40% and 50% of the period, and 5 ns
on the register port) from one variable each, and its sign-off configuration is
`signoff/chiniot_lse_fast.toml` with the specification's limits of the grade.
Timing repair closes every class by sizing and buffering in RVT and LVT, and an
ECO stage stops on any endpoint left under its 12 ps hold margin at FF unless
the run record lists it (`runs/hold_open.txt`).

Release 2.0.1 (commit 13b2399) completed release 2.0's hand-off with the same
layout: the `banks` run catches the two control mutants that release 2.0 left,
21 DRC draws beyond the default one judged 377 of the die's 528 windows of
release 2.0's GDS, and the routed design is timed by path class (record
"Release 2.0.1 run"). `make release-2.0.1` rebuilds its layout.

The release 1.3 column comes from the release 1.3 run, which the release 1.3
rebuild run repeated to the same checksum, and the release 2.1.1 column from
the release 2.1.1 run and the nine DRC draws beside it. Figures on SRAM paths and the power rest
on the typical-only fakeram views and are estimates.

| Target | Required | Release 1.3, 1.0625 GHz | Release 2.1.1, 1.25 GHz |
|---|---|---|---|
| Core clock | 941 ps for 1.3, 800 ps for 2.x | 941 ps | 800 ps |
| Workload power at TT | 65 mW or less | 44.07 mW | 51.00 mW |
| Design's own share of it (less the fixed SRAM power) | | 12.57 mW (less 1.5 mW a SRAM) | 13.94 mW (less 1.765 mW a SRAM) |
| Setup at SS, both modes, extracted | slack 0 or more | +31.2 ps | +23.8 ps (tile setup, green) |
| Hold at FF, both modes, extracted | slack 0 or more | +11.9 ps (`reg_wdata[2]`) | +11.1 ps (scan input of `u_alloc.cluster_count[5]`, blue) |
| Recovery and removal of the port flops' clear | slack 0 or more | | +177.4 ps at SS, +94.1 ps at FF |
| Hold margin at FF by the ECO stage, on the flow's extraction | 12 ps at every endpoint | no delay cell needed | 42 delay cells; 12.1 ps or more at every endpoint, 13.3 ps or more at the inputs (`lum_data[21]`) |
| Routed setup at SS on the flow's extraction, limiting class | | | +17.3 ps, tile setup (Liberty minimum period 782.66 ps) |
| Input hold at FF, own report | slack 0 or more | +11.9 ps, functional mode | +13.0 ps (`reg_addr[9]`) in the functional and the shift mode |
| Sustained phase pixels, three colors | 6.0 Gpix/s (1.3), 7.0 Gpix/s (2.x) or more | 6.376 Gpix/s | 7.500 Gpix/s |
| Line-request latency | 16 cycles or less | 14 cycles at most | 14 cycles at most |
| Clock skew, flops and SRAM clock pins | 80 ps or less | 31.8 ps SS, 27.1 TT, 29.0 FF | 32.6 ps SS, 31.9 TT, 32.5 FF |
| Insertion delay | 350 ps or less | 318.6 ps SS, 241.6 TT, 199.9 FF | 316.2 ps SS, 241.2 TT, 199.5 FF |
| Skew per macro group | 80 ps or less | 29.2 ps at most (SS) | 32.1 ps at most (SS) |
| Clock-pin slew at TT | 60 ps or less | 52.0 ps | 33.6 ps |
| Clock depth | the rule of the specification | 7 to all 8,605 flops and latches, 6 to all 24 SRAM pins | 7 to all 8,605 flops and latches, 6 to all 24 SRAM pins |
| Hold buffers | under 10% of cell area | 2.91% | 2.82% |
| SLVT share | 25% of cells or less | 0.45% | 0.66%, 1.49% at most in a unit (blue renderer) |
| Static IR drop | 3% per rail | 0.94% VDD, 1.09% VSS (1.5 mW a SRAM) | 1.18% VDD, 1.25% VSS (1.765 mW a SRAM) |
| DRC beyond stock blocks | none | 0 (59,308 stock markers) | 0 (57,783 stock markers); 0 in 9 more draws, 319 of 528 windows judged |
| Cells | 50,000 planned, size check 75,000 | 37,342 after synthesis; 45,555 placed | 38,231 after synthesis; 46,779 placed |
| Outline | die fixed at 433.728 x 111.780 um | goal met | goal met, the same pins and pin order |
| Starting utilization | 52% | 51.98% at the floorplan, 53.93% routed | 52.19% at the floorplan, 54.29% routed |
| Scan | full scan, 8 chains | 8,717 flops, chains of 1,089 to 1,093 | 8,717 flops, chains of 1,089 to 1,090, shift simulation passes |
| Line and branch coverage | 90% | 99.5%, 99.1% | 99.5%, 99.1% |
| Mutants caught | 85% of all, 70% in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Spare cells | about 1%, every register within 30 um | 22 used, 490 left | 512 in 32 clusters, every register within 27.9 um |

SLVT comes from synthesis alone, and hold fixing from the route stage and the
ECO stage. Of 17,530 register and output endpoints, 1,499 have hold cells on
their worst hold path at FF and 1,599 have SLVT cells on their worst setup
path at SS. The two meet at 22 endpoints, all in the renderers and the
allocators. The closest of them keeps 26.2 ps of setup at SS and 39.9 ps of
hold at FF (`make slvt-hold`, record "Release 2.1.1 run"). At the SRAM inputs,
144 of 1,800 pins have both.

Open at the release, by class:

- Verification. Three mutants of the general draw survive the testbench, as
  in the earlier releases; the testbench guide gives why each changes
  nothing at the ports that a run can aim at. The catch of each of the two
  control mutants rests on a few meetings in one run (three tile-map reads and
  two lens writes in the `banks` run), so another seed of that run could miss
  them. Sign-off's comparison of the RTL with the netlist rests 560 of 28,468
  compare points on random cycles. The lockstep comparison starts from a zero
  state, and in its stream comparison copy b's protocol is not judged. A core
  reset that asserts within the setup window of the `reg_clk` edge at which
  the port would answer is covered by review alone (design review, DR-51).
- Layout. Ten DRC draws of the release GDS, the default one and nine
  more, left 209 of the die's 528 windows unjudged, with 14.0% of the signal
  wire (84,811 um): 143 over the SRAMs, 44 on the die's edge and 22 in the
  channels (record "Release 2.1.1 run"). Release 2.0's 21 further draws judged
  its own GDS and do not carry over to this layout.
- Estimates and integration. The SRAM figures and the power rest on
  typical-only views, and the block has not been timed flat inside a chip. The
  clock trunk takes more than its 130 ps budget at SS, as in release 1.1.
  The ECO stage's first session, which times FF alone as sign-off does,
  lists the functional mode only; the shift mode's endpoints come from the
  second session with both corners loaded.
- Checks. The bench's twelve runs took 48 s together in the release run's
  whole sign-off and 41 s in its release bars, over sign-off's aim of 40 s; on
  this machine release 2.1's took 62 s and release 2.0.1's 57 to 66 s. The
  shift-mode input hold report moves the `scan_en` case to the scan flops' SE
  pins and the scan multiplexers' enables, so it does not cover the
  lockup latch or the clock gates' own SE checks.

`signoff/pending` is empty, and no locked limit misstates the requirements.
The integration notes (`doc/integration.rst`, "The 1.25 GHz grade") give the
port budgets, clock insertion, power and IR assumptions, SLVT share and the
changes from release 2.0.1 for the chip.

## Earlier releases

Main builds release 2.1.1 of the 1.25 GHz grade. Each earlier release is built
from its own tree, which `make` takes out of the repository's history into
`build/releases/N` and builds there with a clean environment. A checkout
without that history stops with a message. The trees carry their own limits
and configurations, and no file of main is read.

| Release | Grade | Commit of its tree | Final DEF sha256 | Rebuild | Record |
|---|---|---|---|---|---|
| 2.1 | 1.25 GHz, core-reset mend | 087c473 | 244dfb53 | `make release-2.1` | "Release 2.1 run" |
| 2.0.1 | 1.25 GHz, release 2.0's hand-off completed | 13b2399 | b00c8c1e | `make release-2.0.1` | "Release 2.0.1 run" |
| 2.0 | 1.25 GHz | a72a6ea | b00c8c1e | the same layout as release 2.0.1 | "Release 2.0 run" |
| 1.3 | 1.0625 GHz, `CONTROL.LOST_MASK` in metal on 1.2 | 114b3fc (release commit 33073f8) | f0995ec2 | `make release-1.3`; `make signoff-1.3` signs it off | "Release 1.3 run", "Release 1.3 rebuild run" |
| 1.2 | 1.0625 GHz, `STATUS.CLUSTERS_LOST` and spares by ECO on 1.1 | 8d8614e | 71ecfb68 | `make release-1.2` | "Release 1.2 run" |
| 1.1 | 1.0625 GHz, SRAM clock gates | 60afe34 | 93b2388b | `make release-1.1` | "Release 1.1 run" |
| 1.0 | 1.0625 GHz | 35b8f8d | 95c52018 | `make release-1.0` | "Release 1.0 run" |

Each `release-N` target builds that release's GDS and stops unless the final
DEF has its recorded checksum. The four of the 1.0625 GHz grade rebuilt to
their checksums at release 2.0, release 2.0.1's tree rebuilt release 2.0's
final DEF byte for byte at release 2.1, release 2.1's tree rebuilt its own
at release 2.1.1, and `make signoff-1.3` rebuilt releases 1.1, 1.2 and 1.3 in release 1.3's
tree and signed release 1.3 off with its own checks, views and release bars
(record "Release 1.3 rebuild run"). To see a release with its own documents,
read its tree in `build/releases/N`.

The RTL was frozen at commit c01c520 with the outline fixed at 433.728 x
111.780 um. Release 1.1 changed it for power recovery alone, and releases 1.2
and 1.3 carried their changes as patches until the 1.25 GHz grade folded them
in.

## Building and testing

The test command, which CI runs, is

    make ci

It starts the sign-off command's lock, design, bench, coverage and mutant
checks in the background, and meanwhile runs synthesis, the layout flow
through placement, the floorplan check (with its checks on broken inputs and
on a planted spare flop), the placed timing by path class, the scan shift
simulation on the placed netlist, the four-state reset simulation, the
equivalence check of the synthesized and the placed netlists against the RTL,
early sign-off of the placed design, then the clock trunk, routing, the ECO
stage and GDS, the ECO stage's stops on a broken margin and on a planted
endpoint, the clock report on
the layout's own parasitics, the scan shift simulation on the final netlist,
the hand-off views with their check, and the lockstep comparison with the
reference RTL, which runs once `rtl/` differs from it. It then waits for the
bench. It took 16 min 22 s on a fresh clone of commit 41a2633, which has
release 2.1.1's sources and its run record, with an empty home folder.

`make signoff` builds the 1.25 GHz grade from a clean checkout to the GDS,
reports placed and routed timing by path class, runs the bench on the two
planted control mutants and the lockstep comparisons with them, signs the grade
off with `signoff/chiniot_lse_fast.toml`, runs the project's own checks (the floorplan
and scan check, the clock report, port hold in both modes, scan shift, the
four-state reset, the SLVT and hold-cell report and the power split, each with
its broken inputs), builds and checks the hand-off views, draws
`doc/layout_routed.png`, and ends with the release bars. Add
`SIGNOFF_FLAGS=--record` for a run of record, which rewrites the grade's rows
of `runs/signoff.csv` before the release bars compare with them.
`make compare-1.3` compares the views and the workload power with release
1.3's, once `make signoff-1.3` has built them. `make fold-check` compares a
tree with release 1.3's patched copy byte for byte, as was done once at the
fold (`make fold-check-bad` plants a difference), and `make lockstep` and
`make lockstep-bad` run the lockstep comparison with the reference RTL
(release 1.3's function with release 2.1's core-reset mend) and its
planted differences. `make plant-bench` runs the `banks` run on copies with
each of the two planted control mutants, which it must fail, and without them,
and `make plant-streams` compares the planted copies with the reference RTL in
the lockstep. `make drc-windows DRC_DRAWS="..."` lists the windows that
sign-off's DRC draws judged, from the draws' own folders, and
`make drc-windows-bad` sees it fail on broken draws; it stays outside
`make signoff`. Other targets: `make synth`, `make synth-g3` (the trial
count with three generators), `make floorplan`, `make place`, `make eco`,
`make picture`, `make picture-routed`, `make picture-clock`, `make views`,
`make views-check`, `make views-check-bad`, `make eq`, `make early`,
`make bench`, `make path-classes`, `make path-classes-routed`, `make port-hold`, `make slvt-hold`,
`make power-split` (sign-off's workload power by unit) and
`make views-compare`. The SRAM clock duty (`tb/sram_duty.py`) runs by hand;
`tb/README.rst` describes it and the lockstep comparison.

The project needs the installed sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python 3, git and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`). The synthesis, place-and-route, simulation and equivalence tools
that the flow calls, their versions and the step each one runs are listed in
`tools/README.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, simulation models of the macros, the lockstep comparison, the bench runs on planted copies and the SRAM duty estimate |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/` | test cases, the scan shift and the four-state reset simulations |
| `constraints/` | timing constraints for the functional and scan-shift modes |
| `flow/` | layout scripts: floorplan, pins, power grid, scan, placement and spare cells, clock tree, routing, ECO, GDS, hand-off views |
| `checks/` | the project's own checks: floorplan and scan, placed and routed path classes, DRC windows judged, clock skew and insertion, hold-buffer and SLVT shares, port hold, SLVT and hold cells, power split, hand-off views |
| `releases.mk` | the earlier releases' trees, the fold check, the lockstep comparison with the reference RTL and the planted mutants |
| `signoff/` | the sign-off configuration of the 1.25 GHz grade and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes with the hand-off views, pictures |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and notes |
