Fourth whole sign-off run: the fixed outline and equal clock depth
===================================================================

This run judges the block on the fixed outline under the updated limits, which
hold the synthesized cells to 1.5 times the planned 50,000 and the die to
433.728 x 111.780 um. Since the third run:

- the die and core sizes stand in the layout's settings, and the floorplan
  stops if the cells overfill the core at the placement density; the floorplan
  DEF is byte for byte the one of the third run;
- the flow builds the local clock trees itself, the same two levels below
  every gate stage (a BUFx16f branch buffer beside the stage, then leaf buffers
  of up to 24 registers), in place of the tree builder's one to three levels;
  the tree builder now builds only the register-port clock's tree;
- the stage pads include strong buffers, because a pad now drives the stage's
  branch buffers.

The run started from a fresh clone of commit 7d03c97 with an empty build
folder, beside the project's own folder so that the lock is compared, ran ``make signoff SIGNOFF_FLAGS=--record`` and took 49 minutes
on 6 jobs. The final DEF has the checksum 661f66d0 (sha256). Verdict:

.. code-block:: none

   SIGNOFF PASS chiniot_lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock       2 of 2 items passed
   PASS  slack      42 of 42 items passed    setup +36.5 ps (func, SS), hold +5.2 ps (FF), both at reg_wdata[13] for hold
   PASS  ir         drop/VDD 1.6323 % (at most 3), 11.4 mV at g_color[2].u_slice.u_detect.u_row_store.u_ram
                    drop/VSS 2.315 % (at most 3), 16.2 mV at g_color[0].u_slice.u_render.g_gen[1].u_drive.u_ram
   PASS  drc        ran 258 rules, 0 markers beyond those of stock blocks (58,865 stock markers in 14 rules)
   PASS  clocks     skew 45.5 ps, mean latency 281.0 ps, port skew 20.2 ps (at most 47.05) at SS, clock slew 35.0 ps at TT
   PASS  equiv      8733 of 8733 registers' next states and 8721 clocks proved equal to the synthesised netlist
   PASS  coverage   lines 99.545 %, branches 99.102 %
   PASS  mutants    86.7% of the general draw, 100% of the control draw
   PASS  goals      die_area_um2 48482 (at least 48481, at most 48483), pixel rate 6.376, line latency 14
   figures: bench_pixel_rate_gpix=6.376 bench_line_latency_cycles=14 synth_cells=37340 die_area_um2=48482
            cell_area_um2=7040.7 wire_length_um=5.8986e+05 power_mw=100.22 setup_slack_ns=0.036517 hold_slack_ns=0.00517

An earlier whole run of the same layout, from a clone of commit f435540 in a
folder where no lock could be found, gave the same figures with the lock check
not applicable, and its release bars passed as well. It is not the record.

The release bars then ran on the same layout (``signoff run
signoff/chiniot_lse.toml --release``, its own output folder, 38 minutes). With
the pending list empty nothing was open, and the record check compared the
figures with the ones just written:

.. code-block:: none

   SIGNOFF PASS chiniot_lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock       2 of 2 items passed
   PASS  record     17 of 17 items passed (the figures within 2% of runs/signoff.csv)
   PASS  slack      42 of 42 items passed
   PASS  drc        3 of 3 items passed

Figures before and after
------------------------

Sign-off figures come from the command's report. Skew and insertion per corner
come from the project's clock report on sign-off's parasitics (``make signoff``
runs it), the hold paths at the ports from ``make port-hold``.

================================== ===================== =====================
Figure                             Third run (869cd8a)   Fourth run (7d03c97)
================================== ===================== =====================
Setup slack, SS                    +38.1 ps              +36.5 ps
Hold slack, FF                     +2.0 ps               +5.2 ps
Hold slack, SS                     +14.3 ps              +23.9 ps
Sign-off clock skew, SS            44.3 ps               45.5 ps
Mean clock latency, SS             291.8 ps              281.0 ps
Port skew, SS                      17.4 ps               20.2 ps
Clock skew, SS / TT / FF           32.1 / 28.3 / 28.6    34.9 / 29.1 / 25.7
Insertion delay, SS / TT / FF      325.8 / 249.3 / 206.6 315.4 / 241.6 / 200.6
Hold buffers                       3.48%                 3.46%
SLVT cells                         0.50%                 0.44%
Utilization, routed                54.02%                53.95%
IR drop VDD / VSS                  1.64% / 2.32%         1.63% / 2.32%
Cell area                          7,072.6 um2           7,040.7 um2
Power                              100.71 mW             100.22 mW
================================== ===================== =====================

Both hold figures now fall on ``reg_wdata[13]``, and the third run's worst
input, ``reg_wdata[0]``, is no longer among the 20 worst hold paths from the
ports at FF.

Clock structure
---------------

Every one of the 8,625 sinks of ``clk`` has seven clock cells from the port
(root, two trunk levels, tap, gate stage, branch and leaf, or the SRAM branch's
two buffers), and one to three pads: one for 4,791 sinks, two for 3,774 and
three for 60. Each ``reg_clk`` flop has two. The clock report counts them. Along
the trunk at SS on sign-off's parasitics:

.. code-block:: none

   clk      trunk outputs at SS, late, in ps
     root buffer        1 cells    35.8 to    35.8
     trunk level 1      2 cells    92.6 to    95.3
     trunk level 2      4 cells   128.8 to   137.9
     tap buffers       24 cells   175.7 to   196.4
     gate stages       74 cells   194.3 to   222.2

The registers see the clock at 280.5 to 315.4 ps. The local trees take 84 to
140 ps of their 170 ps budget, and the trunk 46 to 66 ps more than its 130 ps.

The local trees were judged at the clock tree stage (latest register before
padding, on placement estimates) and after routing, on the flow's own
extraction at SS. Each variant started from the same placed layout.

=============================================================== ======= ===== ========= ===== =====
Variant                                                         Latest  Skew  Insertion Setup Hold
=============================================================== ======= ===== ========= ===== =====
Tree builder, one to three levels (third run's layout)          331.6   32.0  320.1     +28.8 +2.5
Branches at their leaves' middle, four leaves each              347.8   --    --        --    --
Branch beside the stage, up to eight leaves, leaves by distance 325.3   --    --        --    --
Leaves capped at 24, filled nearest first                       340.4   --    --        --    --
Leaves of about 19, capped at 24, old pads                      323.0   53.4  314.9     --    --
Same, pads with strong buffers                                  323.0   40.5  313.5     +12.4 +5.1
Leaves of equal size by halving, six leaf sizes                 317.6   38.7  309.1     +36.8 +5.5
Same, leaves not sized again on the global routes (built)       317.6   37.2  306.9     +33.0 +5.5
=============================================================== ======= ===== ========= ===== =====

An ICGx3 gate driving branch buffers at their leaves' middle took 45 to 51 ps.
Beside the stage the gate takes 20 to 30 ps, and the BUFx16f branch drives the
long wires. Leaves grouped by distance alone held 1 to 61 registers, and filled
nearest first they left stray registers on far leaves; halving gives equal
groups. With old pads that could not drive two or three BUFx16f branches,
stages stayed up to 35 ps early. The remaining skew comes from the balancing
on estimates: at the global routes the gate stages' inputs read 13 to 19 ps
later than extracted, by a different amount at each tap.

Trunk
-----

On the third run's flow, rebuilt alone, the latest tap at SS spends 141 ps in
its four buffer levels and 46 ps in wires. Every BUFx16f level takes 21 to 25
ps even with a sharp edge, and the slow edges of the 108 um root line and the
eighth-point nets add 5 to 8 ps a level. BUFx24 is no faster at these loads
(17 to 43 fF). The variants below were built on that flow; insertion and skew
are from the clock report on the flow's own extraction, at SS / TT / FF.

================================================ ===================== ==================
Variant                                          Insertion             Skew
================================================ ===================== ==================
Third run's trunk                                320.1 / 244.1 / 201.6 32.0 / 27.7 / 27.7
160 nm trunk wires on M6 and M7                  338.5 / 249.7 / 201.8 74.8 / 55.6 / 46.5
No eighth-point level, one tap buffer per tap    322.7 / 247.9 / 206.3 40.6 / 28.9 / 29.4
Same, two tap buffers per tap                    318.5 / 249.4 / 211.0 33.1 / 30.5 / 33.6
Two root buffers, no quarter-point level         312.7 / 237.4 / 198.3 34.3 / 27.0 / 28.7
Tap buffers in the trunk's band                  314.7 / 239.5 / 200.4 32.8 / 24.6 / 25.7
Both of the last two                             292.5 / 225.8 / 188.6 26.7 / 25.6 / 27.6
================================================ ===================== ==================

The wide wires raised the wire capacitance by 40 to 65% and cut the wire delay
by only about 40%. With the two-level local trees, the best trunk (two root
buffers and the tap buffers in the band) gave 287.9 / 218.3 / 179.7 ps of
insertion against 306.9 / 234.0 / 193.9, but 38.7 / 32.0 / 27.8 ps of skew
against 37.2 / 30.3 / 26.3, and the tap buffers in the band alone gave 306.7 ps
and 38.6 ps at SS. Neither improves skew at every corner, so the binary trunk
stays.

Hold at the register port
-------------------------

The port hold report on this run's layout and parasitics gives +5.2 ps at FF on
``reg_wdata[13]``. Its 0 ps minimum input delay counts from the reference
register ``u_regport.x_wdata[4]``, whose clock comes at the 42.9 ps mean of the
117 ``reg_clk`` registers (spread 2.5 ps), and the capture register lies 1.1 ps
before the mean. The path needs 16.5 ps inside the block (8.0 ps of hold
uncertainty, the early and late derates without reconvergence credit, and
2.8 ps of hold time) and gets 21.7 ps from its HB2xp67 port cell. The margin
therefore follows from the constraints, not from placement or the ``reg_clk``
tree, and the integration notes state the reference that the timing model hands
on. The other inputs keep more: ``reg_write`` +6.8 ps, the south inputs
+27.2 ps and more, the north inputs +28.3 ps and more.

.. code-block:: none

   port             register                              clock   launch input inside arrival capture offset margin hold required slack
   reg_wdata[13]    u_regport.request_wdata[13]$_DFF_P_   reg_clk   39.5   0.0   21.7    61.2    45.2   -1.1    8.0  2.8     56.0   5.2

DRC draws
---------

The sign-off deck checks 106 of the die's 528 windows of 10 um. Two more draws
ran with ``--only drc --seed N``, each in its own output folder:

=============================== ====== ============== ===================
Layout                          Seed   Beyond stock   Stock markers
=============================== ====== ============== ===================
third run (24cd3d3d)            11     0              56,483 in 14 rules
third run (24cd3d3d)            12     0              56,651 in 16 rules
fourth run (661f66d0)           main   0              58,865 in 14 rules
fourth run (661f66d0)           11     0              56,924 in 14 rules
fourth run (661f66d0)           12     0              57,775 in 16 rules
=============================== ====== ============== ===================

No draw found a marker beyond those of stock blocks, so nothing needed a fix.
The three draws of the fourth layout cover at most 318 of the 528 windows.

.. image:: ../doc/clock_trunk.png

Not met or not built
--------------------

- The trunk takes 46 to 66 ps more than its 130 ps budget at SS. The trunk
  that saves 14 to 19 ps raised skew and was not kept.
- The plan asks for a double-width trunk; M6 and M7 allow no width between 32
  and 160 nm, and 160 nm wires were slower.
- Skew rose from 32.1 to 34.9 ps at SS and from 28.3 to 29.1 ps at TT, and
  fell at FF, against the plan's 60 ps.
- Hold at FF leaves 5.2 ps on the register port, set by the constraints.
- The SRAM figures rest on typical-only fakeram views and are estimates.
- Sign-off's RTL-to-netlist comparison rests 689 of 28,570 compare points on
  20,000 random cycles.
- The port hold report reads only the functional mode; shift is left to
  sign-off, since the timer passes no rising edge through a clock gate whose
  test enable is held.
