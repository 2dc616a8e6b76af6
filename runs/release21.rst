Release 2.1 run
===============

This is the run of record of release 2.1, commit 087c473. Release 2.1 mends
two faults at the start of a core reset and lays the block out anew from the
RTL with release 2.0's floorplan, clock structure, power grid and flow:

* ``lum_ready``, ``line_*_ready`` and ``phase_*_valid`` came from registers
  that the synchronous reset cleared only through the top or slice reset
  register, so they stayed high for the first two ``clk`` edges at which
  ``rst_n`` was low. A line request or a ``lum_sof`` pixel offered then was
  taken and lost. The three port registers now also take the synchronized core
  reset as an asynchronous clear (DR-49).
* The register port answered an acknowledge that had crossed while a core
  reset undid the access, so a write performed just before ``rst_n`` fell was
  lost (20 of 50 reset times one ``clk`` cycle apart). A third synchronizer
  brings ``rst_n`` onto ``reg_clk``, and the port answers only while it is
  released, so the core serves the access again after the reset (DR-50,
  DR-51).

The seven port flops with a clear have no ASAP7 scan twin and take their scan
input through a multiplexer that the floorplan stage puts in front of them
(DR-52). The first layouts with the mend found two more faults, which the
section "Layouts before the run" gives.

The run started from a fresh clone of commit 087c473 beside the project's own
folder, so that the lock is compared, with an empty build folder.
``make signoff SIGNOFF_FLAGS=--record`` on 6 jobs synthesized and built the
layout, reported placed and routed timing by path class, ran the ECO stage's
stop on a broken margin, the bench on the two planted mutants and the
lockstep comparisons with them, the whole sign-off run (57 minutes), the
project's own checks, the hand-off views with their checks, the picture and
the release bars, in 154 minutes (9,247 s), with exit code 0.
It rewrote the grade's rows of ``runs/signoff.csv``. The final DEF has the
sha256 244dfb53 and the GDS babe9b10, the same as a layout built from the
same commit in the project's own folder before the run.

.. image:: ../doc/layout_routed.png

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS chiniot_lse_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack      setup +23.8 ps (func, SS, tile setup offset_x_late[2] to slope_low[24]), hold +11.1 ps (FF)
   PASS  slack      recovery +177.4 ps (SS), removal +94.1 ps (FF): u_rst_core.stage[1] to the port flops' RESETN
   PASS  clocks     port skew 11.8 ps at SS (at most 40), clock slew 33.6 ps at TT (at most 60)
   PASS  power      51.00 mW on the run test=workload,period_ns=0.800, mode func, corner TT
   PASS  ir         drop/VDD 1.1804 %, drop/VSS 1.2466 % (at most 3)
   PASS  drc        ran 258 rules, 0 markers beyond stock blocks (57,783 stock markers)
   PASS  crossings  5 of 5 items passed (the reset scheme takes rst_n into both synchronizers' clocks)
   PASS  gatesim    24 of 24 items passed (twelve runs on the synthesis and on the final netlist)
   PASS  bench      16 of 16 items passed (the runs took 62 s)
   PASS  coverage   lines 99.550 %, branches 99.110 %
   PASS  mutants    all 90 % (27 of 30), control 100 % (20 of 20)
   PASS  rtl        560 of 28,468 compare points rest on 20,000 random cycles
   PASS  goals      pixel rate 7.5 (at least 7), line latency 14 (at most 16), die area 48482

.. code-block:: none

   classes: all (placed, ideal clocks, SS)     19386       0     24.1
   classes: all (routed, setup at SS)          19429       0     17.3
   classes: all (routed, hold at FF, func)     19406       0     11.1
   path-classes-routed-bad: every broken input failed and the setup session passed, as they must
   plant-bench: every plant failed its run, and the copy without a plant passed
   plant-streams: each plant changed the outputs; the lines above give the runs, words and shifts
   check: PASS scan chains: 8 chains of 1090, 1090, 1090, 1090, 1090, 1089, 1089, 1089 flops, all 8717 flops but the synchronizers
   check-targets: PASS; check-targets-bad: every broken input failed and the unused spare flop passed, as they must
   port hold FF func: worst 11.3 ps from lum_data[24] to u_lum.in_data[24]$_DFF_P_/D
   port hold FF shift: worst 11.3 ps from lum_data[24] to u_lum.in_data[24]$_DFF_P_/D
   port-hold-bad: every broken input failed, as it must
   scan-sim: PASS; xprop-sim: PASS; each -bad target failed its broken inputs, as it must
   slvt hold: 22 have both; slvt-hold-bad: every broken input failed, as it must
   power-split-bad: every broken table and netlist failed, as they must
   check: PASSED, the views match the layout; check: every broken view failed, as it must
   release bars: SIGNOFF PASS chiniot_lse_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed

The mend's function
-------------------

The bench's new checks (testbench guide, runs ``reset_sweep`` and
``reset_traffic``) failed on the RTL before the mend and pass on it. The
lockstep comparison of the mended RTL with release 1.3's RTL, with the new
bench, was run once before this run (``make lockstep
LOCKSTEP_COMMIT=5d61833...``). Ten runs match in every transfer, and only the
two ``reset_sweep`` runs differ, in register reads and in transfers at the
edges of a core reset:

.. code-block:: none

   lockstep: +test=reset_sweep +seed=7    BENCH PASS, 150612 cycles, 26291 transfers, 46 differing, 0 unmatched, shift 0 to 0 clk cycles, -4 to 0 reg_clk cycles
   lockstep: +test=reset_sweep +seed=29   BENCH PASS, 150662 cycles, 26291 transfers, 44 differing, 0 unmatched, shift 0 to 0 clk cycles, -4 to 0 reg_clk cycles
   lockstep: stream lum: 3084881 transfers compared, none differing, 0 of copy a and 3 of copy b cut by a reset
   lockstep: stream line_r: 287 transfers compared, none differing, 0 of copy a and 2 of copy b cut by a reset
   lockstep: stream phase_r: 586414 transfers compared, none differing, 0 of copy a and 2 of copy b cut by a reset
   lockstep: stream reg_rdata: 25606 transfers compared, 90 differing, the first at transfer 217 of +test=reset_sweep +seed=7
   lockstep: 12 runs, 12 BENCH PASS, 5014032 transfers in 9 streams, 90 differing, 0 unmatched, ... FAIL

Copy b, release 1.3, takes the transfers that the mend refuses at the first
edges of a reset (3 pixels, 2 requests and 2 phase words on each color), and
acknowledges up to 4 ``reg_clk`` cycles earlier the accesses that the reset
undid. The lockstep reference is now the RTL of the mend's commit, so
``make lockstep-ci`` finds nothing to compare (DR-53).

The planted control mutants give what they gave in release 2.0.1: the
cluster-list claim fails ``banks`` with 3 errors and the lens grant with 2,
and the stream comparisons with the reference RTL differ in 3 and 4 register
reads of ``banks`` with no stream transfer moved.

Layouts before the run
----------------------

Each layout below was built in the project's folder from the commits as they
were then, with ``make gds`` (about 5 to 6 minutes), and judged with
``signoff run --only`` into a folder of its own.

============================== ============ ============ =============== ===============================
Layout                         Setup SS     Hold FF      Clock slew TT   Outcome
============================== ============ ============ =============== ===============================
mend, first                    +15.7 ps     +10.2 ps     73.5 ps         clocks failed: slew over 60 ps
leaf span limit                +25.1 ps     +12.0 ps     under 60 ps     port-hold failed in shift
multiplexers kept              +23.8 ps     +11.1 ps     33.6 ps         the run's layout
============================== ============ ============ =============== ===============================

The figures are sign-off's. In the first layout three clock pins of one leaf
read 73.5 ps of slew at TT against 60 ps: 20 free registers of tap 1, fewer
than a leaf's 24, were grouped by count onto one BUFx12f although they spread
over 68 x 97 um (193 um of wire). The local trees now halve any leaf whose
registers spread more than 100 um in half perimeter (DR-54), which split that
leaf into five and left the other 394 as they were.

In the second layout the port-hold report stopped in shift mode at
``rebuffer630/A``, an INVx2 on scan_en: timing repair had swapped the scan
multiplexers' AO22 pins and folded their inverters into an inverter tree of
its own. The floorplan stage now marks each multiplexer, its inverter and both
of its nets don't-touch. Repair still buffers scan_en through pairs of
inverters elsewhere, so the report now follows scan_en through inverters,
counts them, and fails on an SE pin that sees it inverted or not at all.
``make port-hold-bad`` moves one SE pin onto a multiplexer's inverted enable,
and plants an inverter in front of it. In this run the first of these left
the pin on its own net too, because the pattern that removes it wanted a
space after it, and the report failed only because the DEF reader kept the
later net. Commit 4deb48f mends the plant, adds the second, and stops the
target unless the moved pin is on exactly one net. On this run's layout
both fail as they must, and the report's lines are unchanged.

Routed timing by path class
---------------------------

``make path-classes-routed`` timed ``final.odb`` with propagated clocks and the
finish stage's ``final.spef``, one corner and mode to a session:

.. code-block:: none

   class              endpoints failing   WNS ps     TNS ps depth arrival ps  worst path (setup, func mode at SS)
   lens_tile_read            94       0     32.4        0.0    11      983.2  g_color[1]...u_lens_b.u_ram/rd_out[0] -> ...u_setup.offset_x[11]/D
   sram_read                252       0     66.9        0.0     5      946.7  g_color[2]...g_gen[0].u_drive.u_ram/rd_out[22] -> u_regbank.mem_data[22]/D
   tile_setup              3264       0     17.3        0.0    15     1005.6  g_color[1]...u_setup.offset_x_late[2]/QN -> ...u_setup.slope_low[24]/D
   north_port                39       0    164.7        0.0     2      546.8  u_lum.ready/QN -> lum_ready
   south_port               660       0     20.1        0.0     9      965.7  phase_r_ready -> g_color[0]...u_fifo.count[2]/D
   regbank_read             133       0     80.0        0.0    14      930.3  u_regbank.state[2]/QN -> u_regbank.mem_data[89]/D
   forward_difference       312       0     26.0        0.0    16     1002.8  g_color[2]...g_gen[1].u_pixel.phase[0]/QN -> ...u_pixel.phase[24]/D
   running_sum               84       0     37.1        0.0    16      975.8  g_color[1].u_slice.u_solve.less/QN -> ...u_solve.sum[26]/D
   sram_gate_enable          24       0     66.4        0.0    11      840.6  g_color[1]...u_front.held_valid/QN -> g_color[1]...u_tile_map.u_gate.u_icg/ENA
   other                  14567       0     30.3        0.0    16      968.7  g_color[1].u_slice.u_solve.sum[0]/QN -> ...u_solve.fits/D
   all                    19429       0     17.3        0.0

   class              endpoints failing   WNS ps  worst path (hold, func mode at FF)
   tile_setup              3357       0     12.1  g_color[0]...u_setup.square_y_low[1]/QN -> ...u_setup.distance[2]/SI
   north_port                39       0     11.1  lum_data[24] -> u_lum.in_data[24]/D
   south_port               316       0     20.7  line_g_index[6] -> g_color[1]...u_front.request_index[6]/D
   regbank_read             160       0     37.0  u_regbank.mem_data[29]/QN -> u_regbank.mem_data[29]/D
   forward_difference       312       0     18.8  g_color[1]...u_setup.next_step[21]/QN -> ...g_gen[0].u_pixel.step[21]/D
   running_sum               84       0     42.9  g_color[2].u_slice.u_solve.sum[0]/QN -> ...u_solve.sum[0]/D
   sram_gate_enable          24       0     86.4  g_color[0].u_slice.rst_n/QN -> ...u_lens_b.u_gate.u_icg/ENA
   other                  15114       0     12.4  g_color[2].u_slice.cluster_count[3]/QN -> ...u_alloc.cluster_count[5]/SI
   all                    19406       0     11.1   (lens_tile_read and sram_read: no endpoint's worst hold path)

The tile setup's carry chain still limits the grade, with 17.3 ps at SS, and
the Liberty views give a minimum period of 782.66 ps (785.42 in release 2.0).
Sign-off's extraction gives 92.7 pF of net capacitance against 100.5 pF in
``final.spef``, so it finds 23.8 ps of setup on the same tile-setup path.

The ECO stage put 40 delay cells in and reported no endpoint under its 12 ps
margin at FF, in its session with the SS and FF corners of both modes loaded.
Timed alone at FF, the input paths from ``lum_data[24]`` and ``lum_data[25]``
to ``u_lum.in_data`` keep 11.1 and 11.2 ps on the flow's extraction, and the
first 11.3 ps on sign-off's (port-hold report). The port budgets are
referenced to the register nearest the mean clock arrival over the corners
loaded when the constraints are read, and the ECO stage read them with both
corners loaded and before the extracted wires, so it picked another register
than sign-off and read 12.8 and 13.0 ps on them (DR-55). Both were open in this
release; release 2.1.1 gives each a delay cell (record "Release 2.1.1 run").
Release 2.0.1's input hold was 11.9 ps at
``lum_data[1]``. Every register-to-register endpoint keeps
12.1 ps or more on the flow's extraction; sign-off's worst hold, 11.1 ps, is
the scan path into ``u_alloc.cluster_count[5]``.

Figures against release 2.0.1
-----------------------------

=============================== ================= =================
Figure                          Release 2.0.1 run Release 2.1 run
=============================== ================= =================
Setup at SS, sign-off           +21.5 ps          +23.8 ps
Hold at FF, sign-off            +11.1 ps          +11.1 ps
Clock skew at SS                49.6 ps           32.6 ps
Insertion delay at SS           327.4 ps          316.2 ps
Clock-pin slew at TT            54.9 ps           33.6 ps
Workload power at TT            50.97 mW          51.00 mW
Design's own share              13.91 mW          13.94 mW
Static IR drop, VDD and VSS     1.26%, 1.25%      1.18%, 1.25%
Cells after synthesis           38,325            38,231
Cells placed (sign-off)         47,855            46,777
Cell area                       7,266 um2         7,199 um2
Hold buffers                    3.26%             2.82%
SLVT share                      0.69%             0.66%
Compare points on random cycles 560 of 28,462     560 of 28,468
Bench's twelve runs             40.0 s            62 s
=============================== ================= =================

The bench simulates 0.6% more (the new reset checks), and its time follows the
machine: on this machine the untouched release 2.0.1 bench took 57 to 66 s.

DRC
---

Release 2.0's 21 further DRC draws judged its own GDS, so three draws of this
run's GDS were made beside the release bars, each with

.. code-block:: none

   signoff run signoff/chiniot_lse_fast.toml -D layout=LAYOUT --only drc --seed N -j 2 --out DRAW

from the release clone, for seeds 1 to 3, three side by side (1,555 to 1,615 s
each). The sign-off command now records the GDS checksum in a draw run on the
DRC check alone, so ``make drc-windows`` held each draw to the release GDS
itself:

.. code-block:: none

   drc-windows: draw 1 default: GDS sha256 babe9b10..., 106 windows judged, 106 new, drc_violations 0, drc_stock_markers 57783, 33.8% of the wire length judged so far
   drc-windows: draw 2 seed1: GDS sha256 babe9b10..., 106 windows judged, 65 new, drc_violations 0, drc_stock_markers 59768, 53.9% ...
   drc-windows: draw 3 seed2: GDS sha256 babe9b10..., 106 windows judged, 42 new, drc_violations 0, drc_stock_markers 57896, 65.6% ...
   drc-windows: draw 4 seed3: GDS sha256 babe9b10..., 106 windows judged, 31 new, drc_violations 0, drc_stock_markers 58468, 72.8% ...
   drc-windows: 244 of 528 windows judged by 4 draws, holding 439300 of 603750 um of signal wire (72.8%)
   drc-windows: 284 windows never judged, holding 164451 um (27.2%): 179 SRAM, 59 edge, 46 channel
   drc-windows: PASS

No draw found a marker beyond those of stock blocks. The 284 windows never
judged are open; the listing's table (``build/checks/drc_windows/windows.rpt``
of the release clone) is not committed.

Not checked
-----------

* 284 of the die's 528 windows, with 27.2% of the signal wire, were judged by
  no DRC draw.
* A core reset that asserts within the setup window of the ``reg_clk`` edge at
  which the port would answer is judged by review alone (DR-51). The bench
  never meets that instant.
* The three general mutants survive as before, and the two control mutants
  are caught by three and two meetings in one run.
* The SRAM figures and the power are estimates on typical-only views, and the
  block has not been timed flat inside a chip.
