Release 2.0 run
===============

This is the run of record of release 2.0, commit a72a6ea, the block's 1.25 GHz
grade. It has release 1.3's function, folded into the RTL, the reference model
and the testbench (record "Fold of releases 1.2 and 1.3 into the sources"), and
a layout made anew from the RTL with release 1.1's floorplan and flow, the
spare cells sown in the placement stage, and an ECO stage that stops on any
endpoint left under its hold margin. The constraints run ``clk`` at 800 ps with
budgets of 320 ps north and 400 ps south.

The run started from a fresh clone of commit a72a6ea beside the project's own
folder, so that the lock is compared, with an empty build folder. It first ran
``make gds path-classes eco-hold-bad`` (280 s) while release 1.3's rebuild run
finished its release bars, so that only one whole sign-off ran at a time, and
then ``make signoff SIGNOFF_FLAGS=--record`` on 6 jobs, which found the layout
built and went on from the path classes: the whole sign-off run (55 minutes),
the project's own checks, the hand-off views with their checks, the picture
and the release bars, in 122 minutes (7,341 s), with exit code 0.
``runs/signoff.csv`` gained the grade's rows
(``chiniot_lse_fast``). The final DEF has the sha256 b00c8c1e, the same as run
B of the first layouts and a fresh CI clone of the same flow. The run drew the
layout picture, ``doc/layout_routed.png``, from its final DEF:

.. image:: ../doc/layout_routed.png

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS chiniot_lse_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock       3 of 3 items passed
   PASS  slack      setup +21.5 ps (func, SS, phase_r_ready), hold +11.1 ps (FF, scan input of u_pixel.curve[7])
   PASS  clocks     port skew 31.9 ps at SS (at most 40), clock slew 54.9 ps at TT (at most 60)
   PASS  power      50.97 mW on the run test=workload,period_ns=0.800, mode func, corner TT
   PASS  ir         drop/VDD 1.2609 %, drop/VSS 1.2474 % (at most 3)
   PASS  drc        ran 258 rules, 0 markers beyond stock blocks (59,572 stock markers)
   PASS  lvs        7 of 7 items passed
   PASS  equiv      8745 of 8745 registers' next states proved equal to the synthesised netlist
   PASS  rtl        8188 of 8748 registers proved, 560 of 28462 compare points on 20000 random cycles
   PASS  gatesim    24 of 24 items passed (twelve runs on the synthesis and on the final netlist)
   PASS  bench      16 of 16 items passed (the runs took 55 s)
   PASS  coverage   lines 99.546 %, branches 99.102 %
   PASS  mutants    90 % (27 of 30), control 90 % (18 of 20)
   PASS  goals      pixel rate 7.5 (at least 7), line latency 14 (at most 16), die area 48482
   figures: synth_cells=38325 cell_area_um2=7266 power_mw=50.973 period_ns=0.8
            setup_slack_ns=0.021514 hold_slack_ns=0.011149 wire_length_um=6.052e+05

   check: PASSED, the floorplan and scan targets are met   (512 spare cells unused; chains of 1,089 to 1,090)
   check-targets: PASS                                     (clock report SS, TT and FF)
   check-targets-bad: every broken input failed and the unused spare flop passed, as they must
   port hold FF func: worst 11.9 ps from lum_data[1] to u_lum.in_data[1]$_DFF_P_/D
   port hold FF shift: worst 11.9 ps from lum_data[1] to u_lum.in_data[1]$_DFF_P_/D
   port-hold-bad: every broken input failed, as it must
   scan-sim: PASS; scan-sim-bad: ... failed and the unused spare flop passed, as they must
   xprop-sim: PASS; xprop-sim-bad: the unknown output failed, as it must
   slvt hold: 89 have both; slvt-hold-bad: every broken input failed, as it must
   power-split-bad: every broken table and netlist failed, as they must
   check: PASSED, the views match the layout; views-check-bad: every broken view failed, as it must
   eco: 36 delay cells, 0 endpoints still below 12 ps
   check: the endpoints left below the margin failed, as they must   (eco-hold-bad)

   == release bars of the 1.25 GHz grade
   SIGNOFF PASS chiniot_lse_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  record       17 of 17 items passed (the figures within 2% of runs/signoff.csv)
   == the 1.25 GHz grade signed off with its own checks, views and release bars

Placed timing by class
----------------------

The table of the release's placed design equals that of run A, the flow as
release 1.1 left it (record "The 1.25 GHz grade, first layout"), because the
grade changed nothing before the placement stage's report, and the spares come
after it. Every class met at SS with ideal clocks, so the class table before
and after is one table:

.. code-block:: none

   class              endpoints failing   WNS ps     TNS ps depth arrival ps
   lens_tile_read            82       0     54.2        0.0    12      676.7
   sram_read                226       0     31.3        0.0     6      711.4
   tile_setup              3306       0     19.8        0.0    21      713.3
   north_port                39       0    240.7        0.0     1      211.3
   south_port               658       0     40.0        0.0     7      691.7
   regbank_read             134       0     56.7        0.0    10      673.8
   forward_difference       312       0     24.4        0.0    15      704.5
   running_sum               84       0     38.9        0.0    16      691.4
   sram_gate_enable          24       0    135.7        0.0    11      597.7
   other                  14518       0     18.7        0.0    10      711.8

No class needed an RTL change, a macro move or SLVT. Sizing and buffering in
RVT and LVT closed each class at placement, and the tree and route stages'
repairs kept them closed.

Worst paths
-----------

.. code-block:: none

   setup/func/SS        +21.5 ps   phase_r_ready to g_color[0].u_slice.u_render.u_fifo.count[0]$_DFF_P_/D
   output_setup/func/SS +103.3 ps  g_color[2].u_slice.u_render.u_fifo.out_valid$_DFFE_PP_/QN to phase_b_valid
   min_period/func/SS   +643 ps    g_color[0].u_slice.u_cluster_list.u_ram/clk
   setup/shift/SS       +4591 ps   scan_in[0] to g_color[2].u_slice.u_alloc.tile_word[31]$_DFFE_PP_/SI
   hold/func/FF         +11.1 ps   g_color[1].u_slice.u_render.u_setup.next_phase[7]$_DFFE_PP_/QN
                                   to g_color[1].u_slice.u_render.g_gen[1].u_pixel.curve[7]$_DFFE_PP_/SI
   output_hold/func/FF  +62.1 ps   g_color[0].u_slice.u_render.u_fifo.out_data[19]$_DFFE_PP_/QN to phase_r_data[19]
   hold/shift/FF        +11.1 ps   the same scan path

The worst setup path is the south input ``phase_r_ready``, which pops the
output FIFO in the same cycle, as at 941 ps (``phase_g_ready`` then). The worst
hold is a scan path, which the ECO stage's margin holds at 12 ps on the flow's
extraction. The worst input hold in the shift mode's own report is
``scan_in[6]`` at 29.2 ps, behind two hold buffers.

Clock report
------------

At SS, on sign-off's parasitics:

.. code-block:: none

   group                          flops  srams     first      last    skew       SRAM pins
   red row store                    677      2     307.0     325.6    18.6     312.7-312.8
   red list and tile map           1461      2     286.1     324.8    38.6     291.2-306.0
   red lens and drive               418      4     295.6     324.5    28.9     295.6-320.9
   green row store                  677      2     298.2     321.6    23.4     298.2-301.9
   green list and tile map         1461      2     277.8     325.8    48.0     291.2-293.9
   green lens and drive             418      4     304.8     326.3    21.5     304.8-317.1
   blue row store                   677      2     303.8     327.4    23.5     321.0-327.4
   blue list and tile map          1461      2     297.1     326.4    29.3     297.1-300.9
   blue lens and drive              418      4     303.4     325.5    22.2     303.4-325.5
   top level                        937      0     284.5     324.8    40.3               -
   register port                    117      0      84.1      87.9     3.8               -
   clk      skew 49.6 ps, limit 80 ps: pass
   clk      insertion delay 327.4 ps at g_color[2].u_slice.u_detect.u_row_store.u_ram/rclk, limit 350 ps: pass
   clk      clock cells from the port to each sink, pads aside: 6 for 24, 7 for 8605

Skew is 49.6/37.7/36.5 ps and insertion 327.4/250.2/209.5 ps at SS, TT and
FF. The insertion keeps 22.6 ps to the 350 ps cap at SS. Against release 1.3
the skew grew from 31.8 ps, and the widest spreads are now in the
list-and-tile-map groups and the top level, and the insertion grew by 8.8 ps. No useful skew is used.

SLVT and hold buffers
---------------------

Hold buffers take 3.26% of the standard-cell area (3,679 cells named hold*
and 25 sized by hold repair, 236.5 of 7,266.0 um2). SLVT cells are 332 of
47,855 cells, 0.69%, all chosen by synthesis, since repair uses RVT and LVT
only (LVT 29.71%). By unit the share is 1.64% at most (the red renderer), then
1.56% and 1.24% (green and blue renderers), and under 1% everywhere else.

``make slvt-hold`` compares each endpoint's worst setup path at SS with its
worst hold path at FF. 1,857 of 17,536 register and output endpoints have hold
cells on the hold path, and 2,005 have SLVT cells on the setup path. They meet
at 89, 38, 33 and 17 of them in the red, green and blue renderers and one in
the blue detector: the output FIFOs' words and valid flags behind
``phase_*_ready`` and the generators' ``step``, ``phase`` and ``curve``
registers. The closest keeps 29.6 ps of setup at SS and 34.1 ps of hold at FF
(``g_color[1].u_slice.u_render.u_fifo.store[0][8]``). Of the 1,800 SRAM input
pins, 1,128 have hold cells, 204 SLVT cells and 112 both.

Power split
-----------

.. code-block:: none

   unit, mW at TT          release 1.3   release 2.0
   row stores                  0.80          0.84
   cluster lists               0.42          0.42
   tile maps                   0.44          0.44
   lens tables                 0.82          0.83
   drive tables                3.64          3.91
   logic                       3.74          4.31
   clock tree                  2.72          3.17
   unused spare cells       0.000051      0.000053
   design share               12.57         13.91
   fixed SRAM power           31.50         37.06
   total                      44.07         50.97

The release 1.3 column is ``make compare-1.3``'s split of the release 1.3
rebuild run's table at 1.5 mW a SRAM, and the release 2.0 column this run's at
1.765 mW.

Spare cells
-----------

32 clusters of 16 cells (one each of INV, BUF, NAND2, NOR2, NAND3, AOI21,
OAI21, AOI22, OAI22, XOR2, XNOR2, AO22, AO32, SDFH and a tie-low and tie-high),
512 cells, all unused: 11 clusters in the red slice, 12 in the green slice and
9 in the blue slice. Every register lies within 27.6 um of a cluster's center.

Views against release 1.3
-------------------------

``make compare-1.3`` ran after this run, in the same clone, against the views
of the release 1.3 rebuild run. The ports, the LEF abstract (245 pins, 15
obstruction shapes) and the pin order (243 pins) are equal. 473, 475 and 471
of 476 Liberty arcs moved by more than 1 ps at SS, TT and FF, since the layout
is new; the integration notes give the largest change of each group.

The grade beside release 1.3
----------------------------

=============================== =================== ====================
Figure                          Release 1.3 run     Release 2.0 run
=============================== =================== ====================
Core period                     941 ps              800 ps
Setup at SS                     +31.2 ps            +21.5 ps
Hold at FF                      +11.9 ps            +11.1 ps
Pixel rate                      6.376 Gpix/s        7.500 Gpix/s
Line latency                    14 cycles           14 cycles
Skew SS / TT / FF               31.8 / 27.1 / 29.0  49.6 / 37.7 / 36.5
Insertion SS / TT / FF          318.6 / 241.6 /     327.4 / 250.2 /
                                199.9               209.5
Clock-pin slew at TT            52.0 ps             54.9 ps
Hold buffers                    2.91%               3.26%
SLVT                            0.45%               0.69%
Power at TT                     44.07 mW            50.97 mW
IR drop VDD / VSS               0.94% / 1.09%       1.26% / 1.25%
Cells after synthesis           37,342              38,325
Placed cells                    45,555              47,855
Cell area                       7,035 um2           7,266 um2
Utilization, routed             53.93%              54.44%
Mutants                         27/30, 20/20        27/30, 18/20
=============================== =================== ====================

Open
----

- Two control mutants of this configuration's draw survive (``mem_sel ==
  MEM_CLUSTER_LIST`` stuck at 1 in ``lse_color``, line 257, and ``ln_gnt``
  stuck at 1 in ``lse_allocator``, line 318), beside the three general
  survivors of earlier releases. The testbench and cases are locked, so no
  test was added. Both bars are met.
- The bench's twelve runs took 55 s against sign-off's aim of 40 s.
- The run's first step, ``make gds path-classes eco-hold-bad``, ran apart from
  ``make signoff`` so that the two releases' whole sign-off runs did not
  overlap; ``make signoff`` then rebuilt nothing.
