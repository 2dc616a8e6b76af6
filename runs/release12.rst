Release 1.2 run
===============

This is the run of record of release 1.2, commit 8d8614e. Release 1.2 is
release 1.1's routed layout with one ECO, which adds ``STATUS`` bit 2
(``CLUSTERS_LOST``) and 512 spare cells. The repository's RTL, testbench,
constraints and flow scripts are those of release 1.1. The change to the RTL,
the model and the testbench is a patch that ``make eco-src`` applies to a copy,
and ``eco/status_lost.tcl`` patches release 1.1's routed netlist cell by cell.

The run started from a fresh clone of commit 8d8614e with an empty build folder,
beside the project's own folder so that the lock is compared, and ran
``make signoff SIGNOFF_FLAGS=--record`` on 6 jobs. It took 175 minutes: release
1.1's flow to the GDS and its checksum, its whole sign-off run, its own checks
and views, then the ECO's synthesis of the patched RTL, layout and GDS, the
ECO's whole sign-off run, its own checks, its views with their checks and the
comparison with release 1.1's, the lockstep comparison, the picture and the
release bars. ``runs/signoff.csv`` gained the ECO's figures from this run, and
its release 1.1 rows were written again by the base's sign-off with the same
values. The machine ran a partial sign-off of the same ECO layout during the
first 80 minutes.

Verdicts
--------

.. code-block:: none

   base-check: build/chiniot_lse/layout/final.def is release 1.1's layout (93b2388b60ce8f3a...)
   SIGNOFF PASS chiniot_lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chiniot_lse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen     4 of 4 items passed   placement, pins, pin_order, outline: 0 changes
   PASS  equiv      8742 of 8742 registers' next states proved equal to the synthesised netlist
   PASS  rtl        8189 of 8745 registers proved, 556 of 28453 compare points on 20000 random cycles
   PASS  slack      setup +30.7 ps (func, SS, phase_g_ready), hold +11.9 ps (FF, reg_wdata[2])
   PASS  clocks     port skew 14.9 ps at SS, mean arrival 285.5 ps, clock slew 51.3 ps at TT
   PASS  power      44.07 mW on the run test=workload, mode func, corner TT
   PASS  ir         drop/VDD 0.93971 %, drop/VSS 1.0861 % (at most 3)
   PASS  drc        ran 258 rules, 0 markers beyond stock blocks (59,247 stock markers)
   PASS  gatesim    24 of 24 items passed (twelve runs on the patched synthesis and on the final netlist)
   PASS  coverage   lines 99.545 %, branches 99.102 %
   PASS  mutants    90 % (27 of 30), control 100 % (20 of 20)
   PASS  goals      pixel rate 6.376, line latency 14, die area 48482
   figures: cells_added=527 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=101
            setup_slack_ns=0.030717 hold_slack_ns=0.01185 power_mw=44.072 cell_area_um2=7034.8

   == release bars of the ECO
   SIGNOFF PASS chiniot_lse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed
   PASS  frozen       4 of 4 items passed
   PASS  record       17 of 17 items passed (the figures within 2% of runs/signoff.csv)

   check: PASSED, the floorplan and scan targets are met   (32 spare flops left out by name)
   check-targets: PASS     (clock report at SS, TT and FF on the ECO's sign-off parasitics)
   port hold FF func: worst 11.9 ps from reg_wdata[2] to u_regport.request_wdata[2]$_DFF_P_/D
   scan-sim: PASS          (8 chains, 8714 flops, 32 spare flops left out by name)
   xprop-sim: PASS         (patched RTL and its synthesized netlist)
   check: PASSED, the views match the layout
   check: every broken view failed, as it must
   views-compare: compared every view, 19 differences
   lockstep: 12 runs, 12 BENCH PASS, 55302847 output samples, 0 output, 0 pin, 0 array differences, 0 gate-closed, 18350 masked (5408 differing) in 100 s, PASS

.. image:: ../doc/layout_eco.png

The picture marks the cells and wires of the change in green and the spare
clusters in cyan.

What failed and what was not checked
------------------------------------

The target ``eco-lockstep-bad`` of commit 8d8614e printed its pass line without
running either planted difference: its two targets came from a pattern rule,
and make applies no pattern rule to a phony target. Both plants were then run by
hand in the release run's folder with the release commit's script, and each
failed through the output comparison, as it must:

.. code-block:: none

   --plant status-bit1: lockstep: 12 runs, 12 BENCH PASS, 55302847 output samples, 18350 output, 0 pin, 0 array differences, ... FAIL (exit 1)
   --plant replaced:    lockstep: 12 runs, 12 BENCH PASS, 55302847 output samples, 841 output, 0 pin, 0 array differences, ... FAIL (exit 1)

The target now uses a static pattern, requires exit 1 and a nonzero output
count, and was seen to fail on an unknown plant. CI runs it on every landing.

The bench's twelve runs took 48.4 s together on the patched RTL, against the
40 s that the sign-off command aims at, and 38.5 s on release 1.1's in the same
run. The machine was loaded during it. Sign-off notes this and fails nothing.

The ECO
-------

The ECO's layout stage started from release 1.1's final database (504,812
cells, 454,395 of them fill). It added the patch's 11 cells, then 32 spare
clusters of 16 cells, legalized the new cells into the free rows with every
start cell locked, and let timing repair buffer the new nets alone:

.. code-block:: none

   eco: 11 cells and 11 nets from the patch
   eco: status[2] stitched between status[1] and u_lum.waiting$_DFF_P_
   eco: 32 spare clusters
   eco: 512 spare cells
   eco: status[2] clocked from clknet_tree_leaf_free_tap3_0_0, 7.5 um from its nearest sink, under the stage net clknet_pad6180
   eco: every register within 28.6 um of a spare cluster's center
   eco: repair added load_slew11283 (BUFx2_ASAP7_75t_R)
   eco: repair added load_slew11284 (BUFx12f_ASAP7_75t_L)
   eco: repair added load_slew11285 (BUFx2_ASAP7_75t_R)
   eco: repair added load_slew11286 (BUFx2_ASAP7_75t_R)
   eco: 527 new cells, 101 nets to route, 2 of them routed again
   eco route: 49745 nets held as 2180427 obstructions, 101 nets to route

The first round's check of the spliced layout found 5 rule violations around
spare cluster 12, whose 16 cells the second round placed elsewhere. The second
round routed clean: 0 markers in the spliced layout and 0 antenna violations.
The routed nets are the 79 new ones and 22 that gained or lost a pin, and
sign-off's frozen check counted exactly these 101 (``nets_rerouted``). No
start cell moved, was removed or changed its type.

On the ECO's own extraction the flag path into ``status[2]`` kept 83.5 ps of
setup at SS and 96.5 ps of hold at FF, and the read path into ``x_rdata[2]``
27.5 ps of setup at SS and 69.8 ps of hold at FF.

Two earlier trials of the same change decided the method (design review
DR-31 and DR-32). Routed inside the patched layout, the new nets made the
router move the wires of 14 other nets, so the ECO now routes them in a
session of its own around every other net's wires. With the new flop on the
leaf of ``status[1:0]`` but placed 12 um away, the ``lum_data[28..35]`` arcs of
the timing views moved by up to 6.2 ps at SS, so the flop now takes the
nearest leaf of the same stage. Sign-off's equivalence check also failed one
trial on ``x_rdata[2]``: the read path ORed the new bit in without the color
blocks' precedence, which the RTL gives and which only unreachable register
states show. The AND3 ``eco_read_global`` now carries it.

Spare cells
-----------

================================ ======= ===========
Cell                             Count   Inputs tied
================================ ======= ===========
INVx1_ASAP7_75t_R                32      low
BUFx2_ASAP7_75t_R                32      low
NAND2x1_ASAP7_75t_R              32      low
NOR2x1_ASAP7_75t_R               32      high
NAND3x1_ASAP7_75t_R              32      low
AOI21x1_ASAP7_75t_R              32      low
OAI21x1_ASAP7_75t_R              32      high
AOI22x1_ASAP7_75t_R              32      low
OAI22x1_ASAP7_75t_R              32      high
XOR2x2_ASAP7_75t_R               32      low
XNOR2x2_ASAP7_75t_R              32      high
AO22x1_ASAP7_75t_R               32      low
AO32x1_ASAP7_75t_R               32      low
SDFHx1_ASAP7_75t_R               32      low
TIEHIx1_ASAP7_75t_L              32      --
TIELOx1_ASAP7_75t_L              32      --
Total                            512
================================ ======= ===========

The 512 spares are 1.1% of release 1.1's 45,028 placed cells. Every register
lies within 28.6 um of a cluster's center. Sign-off's structure check flagged
none of them, so the configuration lists no ``spare_*`` under ``[[allow]]``.

Clock report
------------

From ``make eco-checks`` on the ECO's sign-off parasitics:

.. code-block:: none

   clk       8602 flops and latches, 24 SRAM clock pins, arrivals 286.8 to 318.8 ps   (SS)
   clk      clock cells from the port to each sink, pads aside: 6 for 24, 7 for 8602
   clock report: 32 spare flops left out by name

=================== ================ ================
Figure              Release 1.1      Release 1.2
=================== ================ ================
Skew SS, TT, FF     32.6, 27.4, 29.3 32.0, 27.3, 29.3
Insertion SS        318.5 ps         318.8 ps
Insertion TT        241.5 ps         241.6 ps
Insertion FF        199.9 ps         200.0 ps
Group skew at most  30.0 ps          29.5 ps
Hold buffers        2.93%            2.91%
SLVT share          0.46%            0.45%
Utilization         53.79%           53.93%
=================== ================ ================

Power
-----

``make power-split`` on the two runs' ``power/instances.tsv``, in mW at TT:

========================== ============ ============
Unit                       Release 1.1  Release 1.2
========================== ============ ============
Row stores (3)             0.80         0.80
Cluster lists (3)          0.42         0.42
Tile maps (3)              0.44         0.44
Lens tables (6)            0.82         0.82
Drive tables (6)           3.64         3.64
Logic                      3.74         3.74
Clock tree                 2.71         2.71
Spare cells                --           0.000053
Design's own share         12.57        12.57
Fixed 1.5 mW per SRAM      31.50        31.50
Total                      44.07        44.07
========================== ============ ============

The spare cells' 0.053 uW is leakage alone. The total rose by 0.003 mW.

Figures beside release 1.1
--------------------------

=============================== =================== ===================
Figure                          Release 1.1         Release 1.2
=============================== =================== ===================
Setup at SS                     +31.2 ps            +30.7 ps
Hold at FF                      +11.9 ps            +11.9 ps
Port hold at FF, north, south   18.3, 20.9 ps       17.6, 20.2 ps
Static IR drop VDD, VSS         0.94%, 1.09%        0.94%, 1.09%
Power at TT                     44.07 mW            44.07 mW
Cell area                       6,969 um2           7,035 um2
Placed cells                    45,028              45,555
Scan flops                      8,713               8,714
Coverage, lines and branches    99.5%, 99.1%        99.5%, 99.1%
Mutants                         27 of 30, 20 of 20  27 of 30, 20 of 20
DRC stock markers               59,034              59,247
Timing views, arcs over 1 ps    --                  1 (SS minimum period, +6.6 ps)
=============================== =================== ===================
