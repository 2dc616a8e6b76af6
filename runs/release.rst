Release 1.0 run
===============

This is the run of record of release 1.0, commit 35b8f8d. Since the fourth
whole sign-off run the flow has:

- an ECO stage between routing and finishing, which times the routed design on
  its extracted wires and puts one HB1 delay cell in front of each endpoint that
  meets hold at FF by less than 12 ps (36 cells), then routes only the changed
  nets;
- a check of the clock insertion range in each timing view, with a broken view
  to show it failing;
- the release bars at the end of ``make signoff``, after the project's own
  checks and the views.

The RTL, the constraints and every stage up to routing are unchanged, and the
routed DEF is byte for byte the fourth run's.

The run started from a fresh clone of commit 35b8f8d with an empty build
folder, beside the project's own folder so that the lock is compared, and ran
``make signoff SIGNOFF_FLAGS=--record`` on 6 jobs. It took 87 minutes:
the flow to the GDS, the whole sign-off run (which wrote ``runs/signoff.csv``),
the project's own checks, the views and their checks, and the release bars. The
final DEF has the checksum 95c52018 (sha256). Verdicts:

.. code-block:: none

   SIGNOFF PASS chiniot_lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack      42 of 42 items passed   setup +36.5 ps (func, SS), hold +11.6 ps (FF, reg_addr[6])
   PASS  clocks     16 of 16 items passed   skew 45.5 ps, mean latency 281.0 ps, port skew 20.2 ps, clock slew 35.0 ps at TT
   PASS  ir         drop/VDD 1.6323 % (at most 3), drop/VSS 2.315 % (at most 3)
   PASS  drc        ran 258 rules, 0 markers beyond stock blocks (58,761 stock markers in 14 rules)
   PASS  equiv      8733 of 8733 registers' next states proved equal to the synthesised netlist
   PASS  coverage   lines 99.545 %, branches 99.102 %
   PASS  mutants    86.667 % (26 of 30), control 100 % (20 of 20)
   PASS  goals      die_area_um2 48482, pixel rate 6.376, line latency 14
   figures: bench_pixel_rate_gpix=6.376 bench_line_latency_cycles=14 synth_cells=37340 die_area_um2=48482
            cell_area_um2=7042.8 wire_length_um=5.8989e+05 power_mw=100.22 setup_slack_ns=0.036517 hold_slack_ns=0.011621

   == release bars
   SIGNOFF PASS chiniot_lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock       2 of 2 items passed
   PASS  record     17 of 17 items passed (the figures within 2% of runs/signoff.csv)

   check-targets: PASS    (clock report at SS, TT and FF on sign-off's parasitics)
   port hold FF func: worst 11.6 ps from reg_addr[6] to u_regport.request_addr[6]$_DFF_P_/D
   check: PASSED, the floorplan and scan targets are met
   scan-sim: PASS
   xprop-sim: PASS
   check: PASSED, the views match the layout
   check: every broken view failed, as it must

.. image:: ../doc/layout_routed.png

Clock report
------------

Insertion delay (the latest late arrival) and skew (the larger spread of the
late or the early arrivals) per macro group, from the project's clock report on
sign-off's parasitics of this run, in ps. SRAM clock pins include their own
latency.

======================= ========= ============ ============ ============
Group                   Flops     SS           TT           FF
                        (SRAMs)   ins. / skew  ins. / skew  ins. / skew
======================= ========= ============ ============ ============
red row store           677 (2)   313.7 / 9.2  239.2 / 7.9  198.2 / 7.8
red list and tile map   1461 (2)  315.3 / 28.4 240.9 / 24.8 199.7 / 23.2
red lens and drive      418 (4)   315.4 / 27.8 240.5 / 19.2 198.7 / 14.2
green row store         677 (2)   314.1 / 24.7 240.5 / 22.1 199.7 / 20.8
green list and tile map 1461 (2)  315.3 / 34.5 241.6 / 28.3 200.6 / 24.9
green lens and drive    418 (4)   312.7 / 23.1 239.1 / 18.0 198.4 / 15.0
blue row store          677 (2)   308.8 / 18.7 234.7 / 13.9 193.6 / 11.8
blue list and tile map  1461 (2)  312.1 / 24.7 237.5 / 18.6 196.8 / 15.4
blue lens and drive     418 (4)   308.9 / 16.9 236.8 / 11.2 197.0 / 8.0
top level               933       310.2 / 29.7 236.8 / 24.4 196.3 / 21.3
register port           117       82.6 / 3.4   59.8 / 2.9   47.7 / 2.9
All of ``clk``          8601 (24) 315.4 / 34.9 241.6 / 29.1 200.6 / 25.7
======================= ========= ============ ============ ============

Every one of the 8,625 sinks of ``clk`` has seven clock cells from the port and
one to three pads. Hold buffers are 3,857 cells of 245.7 um2, 3.49% of the
7,042.8 um2 of standard cells (the 36 ECO cells among them), SLVT cells 0.44%,
and utilization 53.95%.

Hold margin by ECO
------------------

On the fourth run's layout sign-off read +5.2 ps of hold at FF, on the register
port's inputs, and the worst paths inside the block had 9.2 to 11.7 ps. The
route stage repairs hold to 4 ps on the global routes, and the routed wires
moved those margins little. Timing the block flat in the chip can read a few
ps less hold inside it than timing it alone, so the ECO stage gives every
endpoint 12 ps on the flow's own extraction. The stage log:

.. code-block:: none

   eco_routed: ff setup WNS 225.5 ps, hold WNS 5.5 ps
   eco: round 1, 36 endpoints below 12 ps of hold
   eco: round 2, 0 endpoints below 12 ps of hold
   eco: 36 delay cells, 0 endpoints still below 12 ps
   eco: ss setup WNS 33.0 ps, hold WNS 24.2 ps
   eco: ff setup WNS 225.5 ps, hold WNS 12.2 ps
   eco: 0 markers after detailed routing
   eco: 0 antenna violations on the detailed routes

A first try with the router's own hold repair at a 12 ps margin fixed the same
36 endpoints but inserted 1,294 buffers, almost all in front of scan inputs
that already met the margin, so the stage places one delay cell per endpoint
instead. The HB1 cells add 12 to 39 ps at FF and 27 to 85 ps at SS.

================================== ===================== =====================
Figure                             Fourth run (7d03c97)  Release run (35b8f8d)
================================== ===================== =====================
Setup slack, SS                    +36.5 ps              +36.5 ps
Hold slack, FF                     +5.2 ps               +11.6 ps
Hold slack, TT / SS                +11.4 / +23.9 ps      +17.7 / +24.6 ps
Hold at the register port, FF      +5.2 ps               +11.6 ps
Hold at the south / north inputs   +27.2 / +28.3 ps      +27.2 / +28.3 ps
Hold inside the timing model, FF   4.4 ps                11.2 ps
Clock skew, SS / TT / FF           34.9 / 29.1 / 25.7    34.9 / 29.1 / 25.7
Insertion delay, SS / TT / FF      315.4 / 241.6 / 200.6 315.4 / 241.6 / 200.6
Hold buffers                       3.46%                 3.49%
Cell area                          7,040.7 um2           7,042.8 um2
Wire length                        589,861 um            589,894 um
Power (TT, workload)               100.22 mW             100.22 mW
IR drop VDD / VSS                  1.63% / 2.32%         1.63% / 2.32%
================================== ===================== =====================

Workload figures and views
--------------------------

The workload test gave 6.376 Gpix/s and a worst line-request latency of 14
cycles on the RTL and in every gate-level run of sign-off, on the synthesized
and on the final netlist, from three random starts and from all ones.

The views (``make views``) were written from this layout and checked. Their
clock insertion ranges at the smallest slew are 233.7 to 280.1 ps at SS, 178.2
to 215.3 ps at TT and 147.3 to 179.1 ps at FF for ``clk``, and 50.8 to 58.0,
38.9 to 44.5 and 32.1 to 37.0 ps for ``reg_clk``. The clock-to-output and north
input figures equal the fourth run's.

DRC draws
---------

The main draw judged 106 of the 528 windows. Two more draws of this layout ran
with ``--only drc --seed N``, each in its own output folder:

====== ============== ===================
Seed   Beyond stock   Stock markers
====== ============== ===================
main   0              58,761 in 14 rules
11     0              56,924 in 14 rules
12     0              57,775 in 16 rules
====== ============== ===================

Power, corrected
----------------

The 92.19 mW of SRAM power in the 100.22 mW of this run is not the fakeram
views' alone. The views' energy on the clock pins, with the macros' leakage,
gave 60.69 mW: 2.86 mW of clock-pin energy for each SRAM of 256 words, clocked
in every cycle, and 2.17 mW for each row store, clocked behind the detector's
gate. The other 31.50 mW are the fixed 1.5 mW per SRAM that sign-off adds to
each macro at any activity. The IR figure of this run therefore assumes about
4.4 mW for each SRAM of 256 words, more than the specification's 1.5 mW, and is
conservative. The split by unit is in the record "Release 1.1 run".

Not met or not run
------------------

- The trunk takes 46 to 66 ps more than its 130 ps budget at SS, and keeps the
  single width at double spacing (M6 and M7 allow no width between 32 and
  160 nm).
- Four general mutants survive the testbench, as in the fourth run: a reset
  stuck inactive on slice 0's pixel-valid register (``lse_color.sv`` line 89),
  the solver's cluster-list grant stuck at 1 (``lse_solver.sv`` line 108), a
  generator's next-tile valid stuck at 1 (``lse_render_control.sv`` line 52),
  and a row store's write clock inverted (``lse_ram_1r1w_128x64.sv`` line 12).
  The check passes at 26 of 30. The testbench notes give the reason for each.
  A lockstep simulation of each change beside the real design over all twelve
  bench runs (``tb/lockstep.py``, after this run) found no output that differs
  in any cycle. The solver's change can show at the ports only if register
  reads land on two given store cycles, which the specification leaves open,
  so no test aims at it.
- The SRAM figures rest on the typical-only fakeram views and are estimates.
- Sign-off's RTL-to-netlist comparison rests 689 of 28,570 compare points on
  20,000 random cycles.
- The port hold report reads only the functional mode.
- Flat timing of the block inside a chip was not run.
