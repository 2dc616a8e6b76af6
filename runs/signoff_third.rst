Third whole sign-off run: the clock trunk
=========================================

The second run signed off a tree that the tree builder had built alone from the
clock pin. This run replaces it with the trunk of the plan (commit 231de93):

- a root buffer at the clock pin and a binary trunk of BUFx16f buffers along
  the band north of the macros, to eight taps, one per 54 um of width, each tap
  a column of three buffers that share the tap's gate stages from south to
  north; the trunk and tap nets route on M6 and M7 at double spacing;
- one gate stage below every tap buffer: 56 ICGx3 gates (the 18 units' gates
  and 38 copies, one for each group of up to 160 of a unit's registers within a
  tap's reach) and 18 BUFx12f buffers for the registers without a gate;
- local trees from the tree builder below each stage, within 40 ps of skew:
  one level under 4 stages, two under 58 and three under 12;
- each SRAM clock pin on a branch of two buffers from its stage, the first one
  sized to bring the macro 3 ps ahead of its stage's last register;
- 125 pads after the early stages, 82 on the placement estimates after the tree
  and 43 on the global routes, until every stage's last register lay within
  6 ps of the latest.

The layout was rebuilt from the committed scripts (``make gds``, commit
869cd8a, which draws the same layout as 231de93: the final DEF has the same
checksum) and judged whole with ``--record``, which wrote ``runs/signoff.csv``.
The run took 43 minutes on 6 jobs. An earlier whole run of the same layout
also passed, but a make call rewrote the layout's files, byte for byte the
same, while it ran, so it is not the record. Verdict:

.. code-block:: none

   SIGNOFF PASS chiniot_lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack      42 of 42 items passed    setup +38.1 ps (func, SS), hold +2.0 ps (FF)
   PASS  ir         drop/VDD 1.6379 % (at most 3), 11.5 mV at g_color[2].u_slice.u_detect.u_row_store.u_ram
                    drop/VSS 2.321 % (at most 3), 16.2 mV at g_color[0].u_slice.u_render.g_gen[1].u_drive.u_ram
   PASS  drc        ran 258 rules, 0 markers beyond those of stock blocks
   PASS  clocks     skew 44.3 ps, mean latency 291.8 ps, port skew 17.4 ps (at most 47.05) at SS
   PASS  equiv      8733 of 8733 registers' next states and 8721 clocks proved equal to the synthesised netlist
   PASS  coverage   lines 99.545 %, branches 99.102 %
   PASS  mutants    86.7% of the general draw, 100% of the control draw
   figures: bench_pixel_rate_gpix=6.376 bench_line_latency_cycles=14 synth_cells=37340
            cell_area_um2=7072.6 wire_length_um=5.8746e+05 power_mw=100.71

The project's own checks then ran on the same layout and the run's parasitics
(``make check-floorplan check-targets scan-sim xprop-sim``), and all passed:

====== ========== =============== ============ ============
Corner clk skew   clk insertion   Hold buffers SLVT cells
====== ========== =============== ============ ============
SS     32.1 ps    325.8 ps        3.48%        0.50%
TT     28.3 ps    249.3 ps        3.48%        0.50%
FF     28.6 ps    206.6 ps        3.48%        0.50%
====== ========== =============== ============ ============

The routed cells fill 54.02% of the core. The scan shift simulation passed all
8 chains on the final netlist, and the four-state simulation found no unknown
control output after either reset.

Insertion delay and skew per macro group at SS, in ps:

.. code-block:: none

   group                      flops  srams  first   last   skew   SRAM pins
   red row store                677      2  302.7  316.7   13.9   307.0-307.0
   red list and tile map       1461      2  295.6  323.1   27.5   306.4-310.1
   red lens and drive           418      4  304.8  322.1   17.3   304.8-321.3
   green row store              677      2  304.8  319.4   14.6   305.9-306.2
   green list and tile map     1461      2  293.7  325.3   31.6   298.5-304.0
   green lens and drive         418      4  296.5  325.8   29.3   296.5-310.9
   blue row store               677      2  301.4  323.1   21.7   307.0-307.7
   blue list and tile map      1461      2  293.8  324.2   30.4   312.1-314.3
   blue lens and drive          418      4  301.0  324.1   23.2   301.0-316.2
   top level                    933      0  293.9  320.9   27.0   -
   register port                117      0   79.3   81.8    2.5   -

Along the trunk at SS, on sign-off's parasitics, the clock leaves the root
buffer at 36 ps, the two quarter-point buffers at 89 to 91 ps, the four
eighth-point buffers at 128 to 132 ps and the 24 tap buffers at 171 to 193 ps.
The gate stages put out their clocks at 191 to 215 ps, and the registers see
them at 294 to 326 ps. The plan gave the trunk 130 ps and the local trees
170 ps: the trunk takes 40 to 60 ps more and the local trees 35 to 50 ps less.
Most of the trunk's time
goes into its four buffer levels, each 30 to 37 ps at SS with the slow edges
that 54 to 108 um of single-width wire give them.

.. image:: ../doc/clock_trunk.png

The picture (``make picture-clock``, from this run's layout) shows the trunk
and tap nets highlighted over the routed clock wires on M6 and M7.

Choices judged at the clock tree stage
--------------------------------------

Each figure is the latest register's clock arrival at SS on the placement
estimates of the tree stage, before padding. Every variant started from the
same placed layout, which this run shares. The estimates read about 10 to 20 ps
later than the extracted wires.

========================================================== ==========
Variant                                                    Latest
========================================================== ==========
One tap buffer for each tap, stages of up to 160 registers 337.7 ps
Two tap buffers for each tap                               335.1 ps
Three tap buffers for each tap (built)                     331.6 ps
Trunk at half the core height in place of the north band   343.4 ps
Stages of up to 120, 240 or 400 registers                  349 to 356 ps
Tree builder's root buffer under each stage removed        358.1 ps
Stage groups cut to equal sizes                            347.2 ps
========================================================== ==========

Stage groups filled nearest first up to 160 (or 180) registers, with parts
under 16 folded into their neighbours, reached 326.3 ps (326.8 ps) at the tree
stage and gave more local trees of two levels (64 of 74 against 58), but
41.4 ps (40.3 ps) of skew after routing on the flow's own extraction, against
32.0 ps for the built grouping, which therefore stayed.

The first trunk, with one ICGx1 per unit and tap and the SRAM buffers hung on
a leaf's parent, reached 357.7 ps, with the SRAMs 10 to 25 ps after their
flops. ICGx3 stages, the SRAM branch from the stage and the second balancing on
the global routes brought it to the figures above. Balancing on the placement
estimates alone had left the SRAMs 20 to 40 ps ahead of their flops after
routing, and 49.7 ps of skew.

Not met or not built
--------------------

- The plan asks for the same depth below every tap. Every register has one
  tap buffer and one gate stage, but the tree builder's local trees have one to
  three levels, and the pads even out the delay, not the count of levels.
- The plan asks for a double-width trunk. M6 and M7 allow no width between 32
  and 160 nm, so the trunk keeps the single width at double spacing. Sign-off
  holds nets with a non-default rule to the LEF's spacing, not to the rule's.
- The SRAM clock pins' own latency is 0 ps in the fakeram Liberty views, which
  are typical only, so every figure on a macro path is an estimate.
- Hold at FF leaves 2.0 ps of margin (3.4 ps in the second run), on the
  register-port input path from ``reg_wdata[0]``. Insertion delay at SS leaves
  24.2 ps.
- The sign-off DRC deck ran on 106 of the die's 528 windows, which the command
  draws; other draws need ``--seed``.
- Sign-off's comparison of the RTL with the netlist notes that 685 of 28,570
  compare points rest on 20,000 random cycles rather than a full proof.
