Release 1.1 run
===============

This is the run of record of release 1.1, commit 60afe34. Release 1.1 recovers
the workload power of idle SRAMs. Since release 1.0 (35b8f8d):

- every SRAM clock pin has its own clock gate, open in exactly the cycles in
  which the macro's enable is high (the row store's read and write ports a gate
  each, fed from the ungated core clock);
- the register bank's command, configuration and read-back registers sit behind
  a gate that is open only during a register access;
- the clock trunk script hangs each SRAM gate in its branch beside the macro,
  behind a sized buffer that takes the clock from the stage's tap net, and the
  placement and global-route stages report the gates' enables and the SRAM
  clock leads;
- the clock report counts every delay cell outside the clock tree as a hold
  buffer.

The behavior at the ports, at every SRAM pin and in every SRAM array is that of
release 1.0 in all twelve bench runs (``tb/lockstep.py --release 35b8f8d``, see
the testbench notes).

The run started from a fresh clone of commit 60afe34 with an empty build
folder, beside the project's own folder so that the lock is compared, and ran
``make signoff SIGNOFF_FLAGS=--record`` on 6 jobs. It took 100 minutes:
the flow to the GDS, the whole sign-off run (which wrote ``runs/signoff.csv``),
the project's own checks, the views and their checks, and the release bars. The
final DEF has the checksum 93b2388b (sha256). Verdicts:

.. code-block:: none

   SIGNOFF PASS chiniot_lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack      42 of 42 items passed   setup +31.2 ps (func, SS), hold +11.9 ps (FF, reg_wdata[2])
   PASS  clocks     16 of 16 items passed   port skew 14.8 ps at SS, mean arrival 285.3 ps, clock slew 51.2 ps at TT
   PASS  power      44.07 mW on the run test=workload, mode func, corner TT
   PASS  ir         drop/VDD 0.93929 % (at most 3), drop/VSS 1.086 % (at most 3)
   PASS  drc        ran 258 rules, 0 markers beyond stock blocks (59,034 stock markers in 14 rules)
   PASS  equiv      8741 of 8741 registers' next states proved equal to the synthesised netlist
   PASS  rtl        8193 of 8744 registers proved, 551 of 28450 compare points on 20000 random cycles
   PASS  coverage   lines 99.545 %, branches 99.102 %
   PASS  mutants    90 % (27 of 30), control 100 % (20 of 20)
   PASS  goals      die_area_um2 48482, pixel rate 6.376, line latency 14
   figures: bench_pixel_rate_gpix=6.376 bench_line_latency_cycles=14 synth_cells=37424 die_area_um2=48482
            cell_area_um2=6969 wire_length_um=6.2842e+05 power_mw=44.069 setup_slack_ns=0.031164 hold_slack_ns=0.01185

   == release bars
   SIGNOFF PASS chiniot_lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock       3 of 3 items passed
   PASS  record     17 of 17 items passed (the figures within 2% of runs/signoff.csv)

   check-targets: PASS    (clock report at SS, TT and FF on sign-off's parasitics)
   port hold FF func: worst 11.9 ps from reg_wdata[2] to u_regport.request_wdata[2]$_DFF_P_/D
   check: PASSED, the floorplan and scan targets are met
   scan-sim: PASS
   xprop-sim: PASS
   check: PASSED, the views match the layout
   check: every broken view failed, as it must

.. image:: ../doc/layout_routed.png

Power
-----

Sign-off's workload power at TT, split by unit from its ``power/instances.tsv``
with ``make power-split``. Release 1.0's column comes from its layout rebuilt
from 35b8f8d (final DEF 95c52018, the same as its release run) and a sign-off
run with ``--only power``, which gave its release run's 100.22 mW.

========================== ============ ============
Unit, mW at TT             Release 1.0  Release 1.1
========================== ============ ============
Row stores (3)             6.90         0.80
Cluster lists (3)          8.96         0.42
Tile maps (3)              8.96         0.44
Lens tables (6)            17.93        0.82
Drive tables (6)           17.94        3.64
Logic                      4.50         3.74
Clock tree                 3.52         2.71
Design's own share         68.72        12.57
Fixed 1.5 mW per SRAM      31.50        31.50
Total (``power_mw``)       100.22       44.07
========================== ============ ============

The SRAM rows hold each macro's clock-pin energy at its activity, its leakage
(0.129 mW each) and its other pins. The clock tree row holds the trunk, the
stages, the branch and leaf buffers, the pads and every clock gate; the 24 SRAM
gates take 0.03 mW of it. The target was 65 mW in all and 33.5 mW of the
design's own share, and was met at the first whole run. Of the 56.2 mW
recovered, 54.6 mW are the SRAMs'. The register bank's gate saved about 0.8 mW
of logic and 0.4 mW of clock tree: a sign-off power run on a trial layout
without it gave 45.26 mW.

In this workload the drive tables are clocked in 16.7% of the cycles, the row
stores 2.4%, the tile maps and front lens banks 0.6%. In ordinary use the
generators run at the modulators' 3.0 Gpix/s. ``tb/sram_duty.py`` measured each
SRAM clock pin's open cycles in the workload run's 16-line burst, at 6.375
Gpix/s, and priced each at the pin's 2.69 pJ from the SRAM views. The render
macros scale to 3.0 Gpix/s by the pixel rate, and the row stores and cluster
lists take their edges per frame at 120 frames a second. The SRAMs' leakage and
other pins (2.72 mW) and the logic and clock tree (6.45 mW) are sign-off's
workload figures:

=================================== ============ ============
Estimate, mW at TT                  3.0 Gpix/s   6.4 Gpix/s
=================================== ============ ============
SRAM clock pins                     8.34         17.68
SRAM leakage and other pins         2.72         2.72
Logic and clock tree (workload)     6.45         6.45
Design's own share                  17.51        26.85
Fixed 1.5 mW per SRAM               31.50        31.50
Block                               49.01        58.35
=================================== ============ ============

All of these are estimates on the typical-only SRAM views. The saving rests on
the views' energy per clock edge, which they charge whatever the enable; a real
SRAM with its enable low may draw far less when clocked, and would then save
less by its gate. The logic and clock tree figure is the workload's, in which
the generators are idle most of the time, so it understates them at full rate.

Clock structure
---------------

The first trial put each SRAM gate as the last cell of a branch below the
SRAM's stage, in the place of the buffer that drove the pin. The ICGx3 takes
about 62 ps at SS into the macro's 25 fF pin against about 20 ps for that
buffer, and the clock tree stage placed the SRAM pins up to 38.6 ps after the
last register of their stages, even with the fastest first buffer. Hold repair
at the clock tree stage then inserted 1,953 buffers. Taking the branch from the
stage's input instead placed the pins between 11.7 ps before and 5.9 ps after
that register on the placement estimates, with 1,780 buffers. The SRAM pins now
have six clock cells to the flops' seven, and no pad.

After global routing, before detailed routing, the route stage reported:

.. code-block:: none

   grt: SRAM clock leads -11.2 to 17.8 ps, worst hold at ff on SRAM inputs 20.5 ps
   grt: SRAM clock gate enables at SS, setup slack in ps, worst first
         79.6  g_color[0].u_slice.u_tile_map.u_gate.u_icg  from u_regbank.mem_sel[3]$_DFFE_PP_/QN

A lead is the last register of the stage minus the SRAM pin, so a negative lead
is an SRAM pin that lands late: by 11.2 ps at most at SS (leads of -11.2 to
13.5 ps), and never at FF (leads of 1.6 to 17.8 ps). At placement, with ideal clocks, the worst enable had
+215.2 ps.

Insertion delay (the latest late arrival) and skew (the larger spread of the
late or the early arrivals) per macro group, from the project's clock report on
sign-off's parasitics of this run, in ps. SRAM clock pins include their own
latency.

======================= ========= ============ ============ ============
Group                   Flops     SS           TT           FF
                        (SRAMs)   ins. / skew  ins. / skew  ins. / skew
======================= ========= ============ ============ ============
red row store           677 (2)   316.9 / 19.9 241.5 / 18.1 199.8 / 16.8
red list and tile map   1461 (2)  316.7 / 29.2 241.3 / 21.8 199.4 / 20.0
red lens and drive      418 (4)   316.7 / 20.3 241.2 / 20.3 199.8 / 20.3
green row store         677 (2)   315.0 / 24.4 239.9 / 20.4 198.3 / 18.2
green list and tile map 1461 (2)  315.6 / 29.6 241.2 / 27.0 199.9 / 29.3
green lens and drive    418 (4)   314.1 / 20.9 240.3 / 22.4 199.9 / 23.5
blue row store          677 (2)   314.6 / 20.4 240.0 / 18.3 198.9 / 16.5
blue list and tile map  1461 (2)  318.5 / 25.7 241.2 / 20.4 198.3 / 18.0
blue lens and drive     418 (4)   315.5 / 19.7 241.0 / 16.3 199.5 / 17.5
top level               933       316.4 / 30.0 240.6 / 24.5 198.6 / 22.2
register port           117       86.2 / 4.3   62.0 / 3.3   49.2 / 2.9
All of ``clk``          8601 (24) 318.5 / 32.6 241.5 / 27.4 199.9 / 29.3
======================= ========= ============ ============ ============

Every flop of ``clk`` has seven clock cells from the port and one to three pads,
every SRAM clock pin six and none. Hold buffers are 3,093 cells named by hold
repair and the ECO stage and 65 port and repair buffers that hold repair sized
to delay cells, 204.5 um2 together, 2.93% of the 6,969.0 um2 of standard cells.
SLVT cells are 0.46% and utilization 53.79%.

Before and after
----------------

================================== ===================== =====================
Figure                             Release 1.0 (35b8f8d) Release 1.1 (60afe34)
================================== ===================== =====================
Power (TT, workload)               100.22 mW             44.07 mW
Design's own share                 68.72 mW              12.57 mW
IR drop VDD / VSS                  1.63% / 2.32%         0.94% / 1.09%
Setup slack, SS                    +36.5 ps              +31.2 ps
Hold slack, FF                     +11.6 ps              +11.9 ps
Hold slack, TT / SS                +17.7 / +24.6 ps      +22.1 / +34.4 ps
Hold at the register port, FF      +11.6 ps              +11.9 ps
Hold at the south / north inputs   +27.2 / +28.3 ps      +20.9 / +18.3 ps
Hold inside the timing model, FF   11.2 ps               11.3 ps
Clock skew, SS / TT / FF           34.9 / 29.1 / 25.7    32.6 / 27.4 / 29.3
Insertion delay, SS / TT / FF      315.4 / 241.6 / 200.6 318.5 / 241.5 / 199.9
Skew per macro group, worst        34.5 ps               30.0 ps
Hold buffers                       3.49% (3,857 cells)   2.93% (3,158 cells)
SLVT cells                         0.44%                 0.46%
Utilization                        53.95%                53.79%
Cells after synthesis              37,340                37,424
Cell area                          7,042.8 um2           6,969.0 um2
Wire length                        589,894 um            628,416 um
ECO delay cells                    36                    25
================================== ===================== =====================

Release 1.0 counted only the cells named ``hold*`` (3.49%). Counted as now, it
has 80 more, the port buffers that hold repair sized to HB1 and HB2 cells.

Workload figures and views
--------------------------

The workload test gave 6.376 Gpix/s and a worst line-request latency of 14
cycles on the RTL and in every gate-level run of sign-off, on the synthesized
and on the final netlist, from three random starts and from all ones.

The views (``make views``) were written from this layout and checked. Their
clock insertion ranges at the smallest slew are 241.8 to 288.2 ps at SS, 182.2
to 219.6 ps at TT and 145.3 to 182.1 ps at FF for ``clk``, and 53.0 to 60.3,
40.6 to 46.2 and 33.6 to 38.2 ps for ``reg_clk``. The model runs read a hold
slack inside the block of 33.8, 22.6 and 11.3 ps at SS, TT and FF.

DRC draws
---------

The main draw judged 106 of the 528 windows. Two more draws of this layout ran
with ``--only drc --seed N``, each in its own output folder:

====== ============== ===================
Seed   Beyond stock   Stock markers
====== ============== ===================
main   0              59,034 in 14 rules
11     0              58,298 in 14 rules
12     0              58,710 in 15 rules
====== ============== ===================

Not met or not run
------------------

- The trunk takes 44 to 65 ps more than its 130 ps budget at SS (tap buffers at
  173.8 to 195.3 ps), and keeps the single width at double spacing.
- Three general mutants survive the testbench, the same three as in release
  1.0 (``lse_color.sv`` line 89, ``lse_solver.sv`` line 108,
  ``lse_render_control.sv`` line 52). The fourth of release 1.0, a row store's
  write clock inverted, is now drawn at the write gate's output
  (``lse_ram_1r1w_128x64.sv`` line 36) and caught by the ``budget_edges`` run.
  The check passes at 27 of 30.
- The SRAM figures, the power and its estimates at 3.0 and 6.4 Gpix/s rest on
  the typical-only fakeram views.
- Sign-off's RTL-to-netlist comparison rests 551 of 28,450 compare points on
  20,000 random cycles.
- The lockstep comparison with release 1.0 starts from a zero state. Unknown
  states on the new enables rest on the four-state reset simulation, which
  passed in this run.
- The tile map is read once per tile, 64 times a line, where four reads a line
  would serve. This costs about 0.25 mW at full rate and was left as it is under
  the RTL freeze.
- The slice copies of the configuration registers (about 100 flops a slice) and
  the output FIFO's storage stay on the free clock, about 0.4 and 0.6 mW of the
  workload's logic power.
- The port hold report reads only the functional mode. Flat timing of the
  block inside a chip was not run.
