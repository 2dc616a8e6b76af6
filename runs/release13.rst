Release 1.3 run
===============

This is the run of record of release 1.3, commit 33073f8. Release 1.3 is
release 1.2's routed layout with a change in metal alone, ``CONTROL`` bits 3:1
(``LOST_MASK``), made from 22 of release 1.2's spare cells and wiring. The
repository's RTL, testbench, constraints and flow scripts are release 1.1's,
and release 1.2's files in ``eco/`` are as they were. The change to the RTL,
the model and the testbench is ``eco/lost_mask.patch``, which ``make
metal-src`` applies after release 1.2's patch to a copy, and
``eco/lost_mask.tcl`` joins the spares to release 1.2's routed netlist pin by
pin.

The run started from a fresh clone of commit 33073f8 with an empty build
folder, beside the project's own folder so that the lock is compared, and ran
``make signoff SIGNOFF_FLAGS=--record`` on 6 jobs. It took 151 minutes:
release 1.1's flow to the GDS and its checksum, release 1.2's ECO and its
checksum, release 1.2's workload power, then release 1.3's leaf check, layout
and GDS, the synthesis of the twice-patched RTL, release 1.3's whole sign-off
run, its own checks, its views with their checks and the comparison with
release 1.2's, the lockstep comparison and its planted differences, the
picture and the release bars. ``runs/signoff.csv`` gained release 1.3's rows
(``chiniot_lse_metal``). A CI run on a fresh clone of the same commit ran
beside it from its 9th to its 34th minute.

Verdicts
--------

.. code-block:: none

   base-check: build/chiniot_lse/layout/final.def is release 1.1's layout (93b2388b60ce8f3a...)
   metal-base-check: build/chiniot_lse_eco/layout/final.def is release 1.2's layout (71ecfb68d34268f7...)
   PASS  power      release 1.2: 44.07 mW on the run test=workload (the power split's reference)
   metal leaves: PASS at the plan stage, limit 60 ps at TT
   metal check: 0 markers in the spliced layout
   metal check: 0 antenna violations
   SIGNOFF PASS chiniot_lse_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen     9 of 9 items passed   base_layers, placement, pins, pin_order, outline, layer/M8, M9, V7, V8: 0 changes
   PASS  equiv      8745 of 8745 registers' next states proved equal to the synthesised netlist
   PASS  rtl        8191 of 8748 registers proved, 557 of 28462 compare points on 20000 random cycles
   PASS  slack      setup +31.2 ps (func, SS, phase_g_ready), hold +11.9 ps (FF, reg_wdata[2])
   PASS  electrical 13 of 13 items passed
   PASS  clocks     port skew 14.9 ps at SS, mean arrival 285.4 ps, clock slew 52.0 ps at TT
   PASS  power      44.07 mW on the run test=workload, mode func, corner TT
   PASS  ir         drop/VDD 0.93971 %, drop/VSS 1.0861 % (at most 3)
   PASS  drc        ran 258 rules, 0 markers beyond stock blocks (59,308 stock markers)
   PASS  gatesim    24 of 24 items passed (twelve runs on the synthesis and on the final netlist)
   PASS  coverage   lines 99.546 %, branches 99.102 %
   PASS  mutants    90 % (27 of 30), control 100 % (20 of 20)
   PASS  goals      pixel rate 6.376, line latency 14, die area 48482
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54
            setup_slack_ns=0.031202 hold_slack_ns=0.01185 power_mw=44.074 synth_cells=37342

   == release bars of release 1.3
   SIGNOFF PASS chiniot_lse_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  record       17 of 17 items passed (the figures within 2% of runs/signoff.csv)

   check: PASSED, the floorplan and scan targets are met   (23 spare cells used, 489 unused; 3 spare flops used)
   check-targets: PASS     (clock report at SS, TT and FF on the sign-off parasitics)
   check-targets-bad: every broken input failed and the unused spare flop passed, as they must
   port hold FF func: worst 11.9 ps from reg_wdata[2] to u_regport.request_wdata[2]$_DFF_P_/D
   scan-sim: PASS          (8 chains, 8717 flops)
   scan-sim-bad: the broken chain and the flops on no chain failed and the unused spare flop passed, as they must
   xprop-sim: PASS         (twice-patched RTL and its synthesized netlist)
   metal leaves: PASS at the routed stage, limit 60 ps at TT
   metal layers: untouched M8 M9 V7 V8
   check: PASSED, the views match the layout
   check: every broken view failed, as it must
   views-compare: compared every view, 17 differences
   lockstep: 12 runs, 12 BENCH PASS, 58438396 output samples, 0 output, 0 pin, 0 array differences, 0 gate-closed,
             CONTROL window 7127 masked (7127 differing), STATUS window 2080 masked (48 differing) in 118 s, PASS
   metal-lockstep-bad: every planted difference failed, as it must

.. image:: ../doc/layout_metal.png

The picture marks the used spares and the routed nets in green and the unused
spares in cyan.

What failed and what was not checked
------------------------------------

Nothing failed in the run. The bench's twelve runs took 53 s together on the
twice-patched RTL, against the 40 s that the sign-off command aims at. Sign-off
notes this and fails nothing.

Sign-off's DRC judged 106 of the die's 528 windows at the default seed. Five
further draws ran beside the release (below), and 11 of the 50 windows that
hold the change's new wires were checked by none of them. The mask's checks
that the bench leaves out are listed in the patched bench guide: the mask
written at the edge of a drop is checked for green drops only, no whole frame
completes with a mask set, and no core reset falls while a mask is set.

The change in metal
-------------------

The stage read release 1.2's final database (503,118 cells), applied the patch
and checked that no cell was added, moved or changed:

.. code-block:: none

   metal: 22 spare cells used, 22 new nets, 99 pins moved
   metal: cluster c04 gave ao22, ao32, buf, inv, nand3, nor2, sdfh
   metal: cluster c05 gave ao32, aoi22, buf, inv, nor2, sdfh
   metal: cluster c20 gave ao22, ao32, aoi22, buf, inv, nand2, nand3, oai21, sdfh
   metal: spare_c20_sdfh stitched between g_color[1].u_slice.u_solve.word_middle[49]$_DFFE_PP_ and ...word_high[15]$_DFFE_PP_ in chain 4
   metal: spare_c04_sdfh stitched between g_color[1].u_slice.u_detect.replaced[5]$_DFFE_PP_ and u_regbank.cfg_budget[3]$_DFFE_PP_ in chain 4
   metal: spare_c05_sdfh stitched between u_regbank.status[2]$_DFF_P_ and u_lum.waiting$_DFF_P_ in chain 4
   metal: chain 4 now holds 1093 flops
   metal: 54 nets to route, 17 of them routed again
   metal: net10643 keeps only its driver and is left without wires
   eco route: 49815 nets held as 2187522 obstructions, 53 nets to route
   eco route: 0 markers after detailed routing

The 99 moved pins are 86 pins of the spares, each leaving its cluster's tie or
an open output, and 13 pins of existing cells. The first round routed clean, and finishing added no
fill. The 54 nets whose wires changed are the 22 new nets, the tie nets and
the existing nets that gained or lost a pin, and ``net10643``, release 1.2's
buffered ``~|lost``, which now drives nothing and lost its wires. Sign-off's
frozen check counted the same 54. ``eco/metal_layers.py`` compared the wires
of release 1.2's and 1.3's final DEFs, a via counting on its cut and both its
metals:

===== ====== ======== ===== ====== ========
Layer Added  Removed  Layer Added  Removed
===== ====== ======== ===== ====== ========
M1    110    88       V1    110    88
M2    556    363      V2    208    103
M3    655    308      V3    188    79
M4    702    265      V4    255    80
M5    848    276      V5    180    59
M6    417    136      V6    90     28
M7    136    42       V7    0      0
M8    0      0        V8    0      0
M9    0      0
===== ====== ======== ===== ====== ========

The M1 counts are those of V1: the change drew no M1 wire, only the bottom
ends of new V1 vias on the cells' pins. The power grid is unchanged, and M8, M9, V7 and V8 are in the frozen table.

How the change reached timing
-----------------------------

Nine layouts of the change were built and timed on the stage's own extraction
before the release, each from release 1.2's final database. The first patch
placed each gate in the cluster of its mask flop. The read path of bit 3 then
ran from the register bank's read logic to cluster c05 and back, 130 um on x1
cells, and blue's loss flag passed an AO22 in c05 that drove 65 um to release
1.2's NOR3. Each later round moved one cause. Setup at SS in ps:

===== ============================================================ ========== ========== ========== =========
Round Change                                                       x_rdata[1] x_rdata[2] x_rdata[3] status[2]
===== ============================================================ ========== ========== ========== =========
--    release 1.2, before the change                               +116.2     +27.5      +103.5     +83.5
1     every gate in its mask flop's cluster                        -42.0      -74.5      -290.1     -68.7
2     loss gates on each flag's way, bit 2 beside release 1.2's    +19.4      +26.7      -86.4      -33.0
      STATUS term
3     masked losses straight into the next-state gate of           +23.3      +23.1      -56.2      +31.2
      ``status[2]``
4     bit 3 as a NAND3 in place of the read data's NAND2, read     -213.0     +20.1      -196.7     +35.3
      decode in c05
5     read decode in c20 and c04                                   +27.3      +26.0      -17.9      +31.1
6     bit 3 on the later input of the read data's NAND2            +30.5      +22.2      -67.3      +39.3
7     bit 3 on the AND5 input with 272 ps to spare                 +30.5      +22.9      +33.0      +39.5
8     slew repair: a buffer, an inverter pair, the NOR3 tied off   +27.9      +24.8      +33.3      +33.8
9     green's AND in c20                                           +26.6      +25.4      +34.8      +97.7
===== ============================================================ ========== ========== ========== =========

Round 7 met setup, but sign-off's electrical check found 15 pins over the
library's 0.32 ns slew at SS. The output of bit 1's flop reached 0.46 ns on its
way to three clusters and a scan neighbour 39 um away, and bit 3's 0.33 ns.
The loss flags of green and blue reached 0.33 to 0.34 ns, because release
1.2's NOR3, which now drove nothing, still loaded them. In round 8 a spare
buffer took bit 1's far loads, an inverter pair carried bit 3 to c20, and the
NOR3's inputs moved to c20's tie-low. Green's AND then reached 0.35 ns on its
83 um from the detector to c05, so round 9 moved it to c20's NAND2, between
green's detector and its flop. Round 9 passed electrical and slack.

Spare cells
-----------

============ ===== ===== ===================
Spare        Used  Left  Clusters that gave
============ ===== ===== ===================
INVx1        3     29    c04, c05, c20
BUFx2        3     29    c04, c05, c20
NAND2x1      1     31    c20
NOR2x1       2     30    c04, c05
NAND3x1      2     30    c04, c20
AOI21x1      0     32    --
OAI21x1      1     31    c20
AOI22x1      2     30    c05, c20
OAI22x1      0     32    --
XOR2x2       0     32    --
XNOR2x2      0     32    --
AO22x1       2     30    c04, c20
AO32x1       3     29    c04, c05, c20
SDFHx1       3     29    c04, c05, c20
TIEHIx1      0     32    --
TIELOx1      0     32    --
Total        22    490
============ ===== ===== ===================

The 29 untouched clusters keep all 16 cells. The unused inputs of every used
spare stay on its cluster's tie cells, and c20's tie-low also ties release
1.2's NOR3 of the loss flags. The own checks judge a tie cell as used once it
ties anything but unused spares, so they count 23 used spares and 489 unused.

Clock report
------------

From ``make metal-checks`` on release 1.3's sign-off parasitics:

.. code-block:: none

   clock report: spare cells 23 used, 489 unused; spare flops 3 used, 29 unused and left out
   clk      clock cells from the port to each sink, pads aside: 6 for 24, 7 for 8605
   clk      skew 31.8 ps, limit 80 ps: pass                      (SS)
   clk      insertion delay 318.6 ps at g_color[2].u_slice.u_alloc.tile_word[39]$_DFFE_PP_/CLK, limit 350 ps: pass

=================== ================ ================
Figure              Release 1.2      Release 1.3
=================== ================ ================
Skew SS, TT, FF     32.0, 27.3, 29.3 31.8, 27.1, 29.0
Insertion SS        318.8 ps         318.6 ps
Insertion TT        241.6 ps         241.6 ps
Insertion FF        200.0 ps         199.9 ps
Group skew at most  29.5 ps          29.2 ps
Clock-pin slew TT   51.3 ps          52.0 ps
Hold buffers        2.91%            2.91%
SLVT share          0.45%            0.45%
Utilization         53.93%           53.93%
=================== ================ ================

The mask flops' own lines were added to the clock report after the release
commit (commit 9dcd2b8) and were run on this run's layout and sign-off
parasitics. Each has the seven clock cells of every flop:

.. code-block:: none

   clock report: used spare flop spare_c04_sdfh on clk, arrival 258.0 to 301.2 ps, group top level, 7 clock cells   (SS)
   clock report: used spare flop spare_c05_sdfh on clk, arrival 250.9 to 291.1 ps, group top level, 7 clock cells
   clock report: used spare flop spare_c20_sdfh on clk, arrival 257.7 to 299.0 ps, group top level, 7 clock cells
   clock report: used spare flop spare_c04_sdfh on clk, arrival 196.1 to 228.2 ps, group top level, 7 clock cells   (TT)
   clock report: used spare flop spare_c05_sdfh on clk, arrival 189.2 to 219.1 ps, group top level, 7 clock cells
   clock report: used spare flop spare_c20_sdfh on clk, arrival 194.3 to 224.9 ps, group top level, 7 clock cells
   clock report: used spare flop spare_c04_sdfh on clk, arrival 162.0 to 187.9 ps, group top level, 7 clock cells   (FF)
   clock report: used spare flop spare_c05_sdfh on clk, arrival 155.2 to 179.2 ps, group top level, 7 clock cells
   clock report: used spare flop spare_c20_sdfh on clk, arrival 159.2 to 183.8 ps, group top level, 7 clock cells

Each mask flop's leaf, its load and its slew at TT, before routing (release
1.2's parasitics, ``make metal-leaves-plan``) and after (the layout's own
extraction, ``make metal-leaves``):

============================================ ======== ======== ======= ========= ========= ========
Leaf                                         Distance Load     Added   Slew      Planned   Slew
                                             to sink  before   load    before    slew      after
============================================ ======== ======== ======= ========= ========= ========
``..._u_gate_bank_u_icg_tap3_0_1`` (c20)     7.3 um   15.09 fF 1.63 fF 18.9 ps   20.2 ps   22.2 ps
``..._u_regbank__0226__5`` (c04)             2.0 um   16.01 fF 0.79 fF 19.2 ps   19.8 ps   22.8 ps
``..._u_gate_bank_u_icg_tap3_0_5`` (c05)     1.6 um   15.57 fF 0.73 fF 18.3 ps   18.8 ps   18.8 ps
============================================ ======== ======== ======= ========= ========= ========

The loads after routing are 16.70, 17.36 and 16.16 fF. Two leaves end 2 and
3 ps above the plan, because the routed branches run longer than the distance
to the nearest sink on which the plan estimates them. All stay 37 ps or more
under the 60 ps limit.

DRC windows
-----------

``make metal-windows`` lists the 50 of the die's 528 windows that hold a new
wire or via of the change, with the draws that checked each: the release run's
default draw and five draws at seeds 1 to 5, each ``signoff run ... --only drc
--seed N`` with its own output folder, run beside the release on the same GDS
(sha256 eba8d60c). Every draw found 0 markers beyond stock blocks (58,253 to
60,999 stock markers). A window is 9.86 x 9.32 um, column and row counted from
the die's lower left corner:

.. code-block:: none

   metal windows: 50 of 528 windows hold new wires
   metal windows: draw default checked 106 windows, 16 of them with new wires
   metal windows: draw 1 checked 106 windows, 22 of them with new wires
   metal windows: draw 2 checked 106 windows, 19 of them with new wires
   metal windows: draw 3 checked 106 windows, 16 of them with new wires
   metal windows: draw 4 checked 106 windows, 19 of them with new wires
   metal windows: draw 5 checked 106 windows, 20 of them with new wires
   window              x um          y um  nets  checked by
    17,5     167.58-177.43  46.58- 55.89     1  2, 4
    16,6     157.72-167.58  55.89- 65.20     1  default, 1, 4, 5
    17,6     167.58-177.43  55.89- 65.20     1  2
    16,7     157.72-167.58  65.20- 74.52     1  1, 4, 5
    17,7     167.58-177.43  65.20- 74.52     1  default, 2, 3, 4, 5
    22,7     216.86-226.72  65.20- 74.52     1  default
    23,7     226.72-236.58  65.20- 74.52     1  default
    24,7     236.58-246.44  65.20- 74.52     1  open
    25,7     246.44-256.29  65.20- 74.52     1  open
    26,7     256.29-266.15  65.20- 74.52     1  open
    27,7     266.15-276.01  65.20- 74.52     1  1, 2
    28,7     276.01-285.87  65.20- 74.52     1  3, 5
    16,8     157.72-167.58  74.52- 83.83     2  2, 5
    17,8     167.58-177.43  74.52- 83.83     2  open
    22,8     216.86-226.72  74.52- 83.83     1  1, 5
    15,9     147.86-157.72  83.83- 93.15     1  1
    16,9     157.72-167.58  83.83- 93.15     3  open
    17,9     167.58-177.43  83.83- 93.15    12  2, 4
    18,9     177.43-187.29  83.83- 93.15     2  open
    19,9     187.29-197.15  83.83- 93.15     2  open
    20,9     197.15-207.01  83.83- 93.15     2  open
    21,9     207.01-216.86  83.83- 93.15     8  1, 2, 3, 5
    22,9     216.86-226.72  83.83- 93.15     9  default, 2, 3, 4
     7,10     69.00- 78.86  93.15-102.47     1  1, 2, 3, 4
     8,10     78.86- 88.72  93.15-102.47     1  2, 3, 4
     9,10     88.72- 98.57  93.15-102.47     1  5
    10,10     98.57-108.43  93.15-102.47     1  2
    11,10    108.43-118.29  93.15-102.47     1  open
    12,10    118.29-128.15  93.15-102.47     1  open
    13,10    128.15-138.00  93.15-102.47     1  1, 3, 5
    14,10    138.00-147.86  93.15-102.47     3  4, 5
    15,10    147.86-157.72  93.15-102.47     5  open
    16,10    157.72-167.58  93.15-102.47    12  default, 1, 4, 5
    17,10    167.58-177.43  93.15-102.47    24  default, 1, 2, 3
    18,10    177.43-187.29  93.15-102.47     3  default, 1, 3, 4
    19,10    187.29-197.15  93.15-102.47     4  1, 5
    20,10    197.15-207.01  93.15-102.47     4  1
    21,10    207.01-216.86  93.15-102.47     5  default, 1, 2, 3
    22,10    216.86-226.72  93.15-102.47     9  default, 1, 2, 4, 5
    23,10    226.72-236.58  93.15-102.47     1  default, 1, 3
    14,11    138.00-147.86 102.47-111.78     4  1, 2, 4, 5
    15,11    147.86-157.72 102.47-111.78    17  1, 3, 5
    16,11    157.72-167.58 102.47-111.78    18  2, 3, 5
    17,11    167.58-177.43 102.47-111.78    13  default, 2, 3, 4, 5
    18,11    177.43-187.29 102.47-111.78     7  default, 1, 2, 4, 5
    19,11    187.29-197.15 102.47-111.78     9  1, 2, 5
    20,11    197.15-207.01 102.47-111.78     5  3, 4
    21,11    207.01-216.86 102.47-111.78     6  default, 1, 4
    22,11    216.86-226.72 102.47-111.78     7  default, 4, 5
    23,11    226.72-236.58 102.47-111.78     1  default, 1, 3, 4
   metal windows: 39 windows with new wires checked, 11 open

Power
-----

``make power-split`` on release 1.2's and release 1.3's ``power/instances.tsv``,
in mW at TT:

========================== ============ ============
Unit                       Release 1.2  Release 1.3
========================== ============ ============
Row stores (3)             0.80         0.80
Cluster lists (3)          0.42         0.42
Tile maps (3)              0.44         0.44
Lens tables (6)            0.82         0.82
Drive tables (6)           3.64         3.64
Logic                      3.74         3.74
  of it used spare cells   --           0.000072
Clock tree                 2.71         2.72
Unused spare cells         0.000053     0.000051
Design's own share         12.57        12.57
Fixed 1.5 mW per SRAM      31.50        31.50
Total                      44.07        44.07
========================== ============ ============

The used spares switch little on the workload, which writes ``CONTROL`` only
while it loads the tables, so they add 0.07 uW to the logic.

Figures beside release 1.2
--------------------------

=============================== =================== ===================
Figure                          Release 1.2         Release 1.3
=============================== =================== ===================
Setup at SS                     +30.7 ps            +31.2 ps
Hold at FF                      +11.9 ps            +11.9 ps
Port hold at FF, north, south   17.6, 20.2 ps       18.1, 20.7 ps
Static IR drop VDD, VSS         0.94%, 1.09%        0.94%, 1.09%
Power at TT                     44.07 mW            44.07 mW
Cell area                       7,035 um2           7,035 um2
Placed cells                    45,555              45,555
Cells after synthesis           37,422              37,342
Scan flops                      8,714               8,717
Coverage, lines and branches    99.5%, 99.1%        99.5%, 99.1%
Mutants                         27 of 30, 20 of 20  27 of 30, 20 of 20
DRC stock markers               59,247              59,308
Timing views, arcs over 1 ps    1                   9 (below)
=============================== =================== ===================

The views comparison with release 1.2 found ports, the LEF abstract and the
pin order equal. The clock's minimum period moved by +10.23 ps at SS (913.52
to 923.75 ps), -1.16 ps at TT and +2.58 ps at FF: the register bank's read of
``x_rdata[23]`` from ``global_block`` is the block's longest path inside, and
the read decode of the change loads ``global_block``'s output with 39 um more
wire. ``lum_data[27]`` moved by 1.3 to 1.4 ps at SS and ``scan_in[3]`` by 1.2
to 1.8 ps at SS and TT. The integration notes list them.

Lockstep planted differences
----------------------------

.. code-block:: none

   control-bit1:  89 output differences, FAIL (exit 1)
   status-bit2:   34791 output differences, FAIL (exit 1)
   replaced-mask: 72 output differences, FAIL (exit 1)
   lost-late:     6175 output differences, FAIL (exit 1)
   lost-blind:    8 output differences, FAIL (exit 1)

Each run passed the bench on the twice-patched copy, with no pin or array
difference, so each plant fails through the output comparison alone.
