Release 2.1.1 run
=================

This is the run of record of release 2.1.1, commit 87ef468. Release 2.1.1 has
release 2.1's RTL, floorplan, clock tree and routes. Its ECO stage gives the
input paths from ``lum_data[24]`` and ``lum_data[25]`` a delay cell each,
which release 2.1 left at 11.1 and 11.2 ps of hold at FF, under the stage's
12 ps margin (design review, DR-55).

Why the ECO stage missed them
-----------------------------

The port budgets are referenced to the register nearest the mean clock
arrival, which the constraints pick over the corners loaded when they are
read. Sign-off and the routed path-class report time each corner alone and
read the extracted wires before the constraints. Release 2.1's ECO stage read
the constraints with the SS and FF corners loaded and before the extracted
wires, so it picked another register. The input path from ``lum_data[24]`` on
release 2.1's final layout and the finish stage's extraction, timed at FF in
four sessions of the router's timer made for this record (not committed):

=============================== =============================== =========
Corners loaded                  Wires read                      Hold
=============================== =============================== =========
SS and FF, as the ECO stage     after the constraints           12.8 ps
FF alone                        after the constraints           16.5 ps
SS and FF                       before the constraints          11.4 ps
FF alone, as sign-off           before the constraints          11.1 ps
=============================== =============================== =========

``lum_data[25]`` reads 13.0 ps in the first session and 11.2 ps in the last.
The last session gives the path-class report's figure, so both the corners
loaded and the order of reading count.

The stage now runs two sessions (``flow/eco_hold.tcl``, then
``flow/eco.tcl``). The first loads FF alone, extracts the routed design,
reads the wires and then the constraints, and lists the endpoints under the
margin. The second, with both corners and both modes as before, reads the
same extraction, takes the listed endpoints in its first round, and keeps
each listed endpoint that got no cell in its final stop. ``make eco-hold-bad``
also plants one endpoint at -1 ps in the first session's list, at a margin of
0 ps that no endpoint misses with both corners loaded, and sees the stage
stop on it:

.. code-block:: none

   eco: 1 endpoints below 0 ps of hold at ff timed alone
   eco: 0 delay cells, 1 endpoints still below 0 ps
   eco: g_color[0].u_slice.base_q[0]$_DFF_P_/SI below the margin and not listed as open, hold -1.0 ps, setup 596.8 ps
   check: the endpoints left below the margin failed, as they must

On the run's routed design:

.. code-block:: none

   eco_hold: ff setup WNS 183.4 ps, hold WNS 4.4 ps
   eco_hold: 42 endpoints below 12 ps of hold at ff timed alone, in build/chiniot_lse/layout/eco_hold_ff.txt
   eco: round 1, 42 endpoints below 12 ps of hold
   eco: round 2, 0 endpoints below 12 ps of hold
   eco: 42 delay cells, 0 endpoints still below 12 ps
   eco: 42 new cells on 84 nets
   eco: 0 markers after detailed routing

The 42 are release 2.1's 40 and the two north inputs. ``runs/hold_open.txt``
lists nothing.

The run
-------

The run started from a fresh clone of commit 87ef468 beside the project's own
folder, so that the lock is compared, with an empty build folder.
``make signoff SIGNOFF_FLAGS=--record`` on 6 jobs synthesized and built the
layout, reported placed and routed timing by path class, ran the ECO stage's
stops on a broken margin and on the planted endpoint, the bench on the two
planted mutants and the lockstep comparisons with them, the whole sign-off run
(49 minutes), the project's own checks, the hand-off views with their checks,
the picture and the release bars, in 127 minutes (7,635 s), with exit code 0.
It rewrote the grade's rows of ``runs/signoff.csv``. The final DEF has the
sha256 da170c1b and the GDS 7be4367f, the same as the layout built from the
same commit in the project's own folder before the run. The synthesis, the
placement, the clock tree and the routes are release 2.1's: every file whose
checksum the flow prints, up to the ECO stage, has the checksum of release
2.1's run.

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
   PASS  bench      16 of 16 items passed (the runs took 48 s)
   PASS  coverage   lines 99.550 %, branches 99.110 %
   PASS  mutants    all 90 % (27 of 30), control 100 % (20 of 20)
   PASS  rtl        560 of 28,468 compare points rest on 20,000 random cycles
   PASS  goals      pixel rate 7.5 (at least 7), line latency 14 (at most 16), die area 48482

.. code-block:: none

   classes: all (placed, ideal clocks, SS)     19386       0     24.1
   classes: all (routed, setup at SS)          19429       0     17.3
   classes: all (routed, hold at FF, func)     19406       0     12.1
   classes: all (routed, hold at FF, shift)    19412       0     12.1
   path-classes-routed-bad: every broken input failed and the setup session passed, as they must
   check: the endpoints left below the margin failed, as they must
   plant-bench: every plant failed its run, and the copy without a plant passed
   check: PASS scan chains: 8 chains of 1090, 1090, 1090, 1090, 1090, 1089, 1089, 1089 flops, all 8717 flops but the synchronizers
   check-targets: PASS; check-targets-bad: every broken input failed and the unused spare flop passed, as they must
   port hold FF func: worst 13.0 ps from reg_addr[9] to u_regport.request_addr[9]$_DFF_P_/D
   port hold FF shift: worst 13.0 ps from reg_addr[9] to u_regport.request_addr[9]$_DFF_P_/D
   port-hold-bad: every broken input failed, as it must
   scan-sim: PASS; xprop-sim: PASS
   slvt hold: 22 have both; slvt-hold-bad: every broken input failed, as it must
   power-split-bad: every broken table and netlist failed, as they must
   check: PASSED, the views match the layout; check: every broken view failed, as it must
   release bars: SIGNOFF PASS chiniot_lse_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed

Every item of the sign-off report gives release 2.1's text but for the
figures below, the bench's time and the counts of nets and pins that the two
cells add. The worst hold, +11.1 ps, is still the scan path into
``g_color[2].u_slice.u_alloc.cluster_count[5]``, on sign-off's extraction.

Routed timing by path class
---------------------------

``make path-classes-routed`` timed ``final.odb`` with propagated clocks and the
finish stage's ``final.spef``, one corner and mode to a session. The setup
table at SS is release 2.1's, class by class. In the hold tables at FF only
the north ports changed:

.. code-block:: none

   class              endpoints failing   WNS ps  worst path (hold, func mode at FF)
   tile_setup              3357       0     12.1  g_color[0]...u_setup.square_y_low[1]/QN -> ...u_setup.distance[2]/SI
   north_port                39       0     13.3  lum_data[21] -> u_lum.in_data[21]/D
   south_port               316       0     20.7  line_g_index[6] -> g_color[1]...u_front.request_index[6]/D
   other                  15114       0     12.4  g_color[2].u_slice.cluster_count[3]/QN -> ...u_alloc.cluster_count[5]/SI
   all                    19406       0     12.1

The shift mode gives the same worst paths. Every endpoint keeps 12.1 ps or
more at FF on the flow's extraction, and every input 13.0 ps or more on
sign-off's (port-hold report).

Figures against release 2.1
---------------------------

=============================== ================= =================
Figure                          Release 2.1 run   Release 2.1.1 run
=============================== ================= =================
Input hold at FF, flow          11.1 ps           13.3 ps
Input hold at FF, sign-off      11.3 ps           13.0 ps
ECO delay cells                 40                42
Cells placed (sign-off)         46,777            46,779
Cell area                       7,198.88 um2      7,198.99 um2
Signal wire                     603,750 um        603,752 um
Workload power at TT            51.0046 mW        51.0047 mW
Bench's twelve runs             62 s              48 s
=============================== ================= =================

Setup, hold inside the block, the clock figures, IR drop, coverage, mutants
and the compare points are release 2.1's.

DRC
---

Nine draws of this run's GDS were made beside the run, each with

.. code-block:: none

   signoff run signoff/chiniot_lse_fast.toml --only drc --seed N -j 2 --out DRAW

from the release clone, for seeds 1 to 9, three side by side (1,284 to 1,519
s each). ``make drc-windows`` held each draw to the release
GDS:

.. code-block:: none

   drc-windows: draw 1 full: GDS sha256 7be4367f..., 106 windows judged, 106 new, drc_violations 0, drc_stock_markers 57783, 33.8% of the wire length judged so far
   drc-windows: draw 4 seed3: ..., 106 windows judged, 31 new, drc_violations 0, drc_stock_markers 58468, 72.8% ...
   drc-windows: draw 7 seed6: ..., 106 windows judged, 12 new, drc_violations 0, drc_stock_markers 56395, 80.4% ...
   drc-windows: draw 10 seed9: ..., 106 windows judged, 8 new, drc_violations 0, drc_stock_markers 57771, 86.0% ...
   drc-windows: 319 of 528 windows judged by 10 draws, holding 518941 of 603752 um of signal wire (86.0%)
   drc-windows: 209 windows never judged, holding 84811 um (14.0%): 143 SRAM, 44 edge, 22 channel
   drc-windows: PASS

No draw found a marker beyond those of stock blocks. The 209 windows never
judged are open; the listing's table is not committed.

Release 2.1's layout
--------------------

``make release-2.1`` took commit 087c473 out of the history, built its GDS in
``build/releases/2.1`` and gave the final DEF sha256 244dfb53, release 2.1's,
byte for byte.

Not checked
-----------

* 209 of the die's 528 windows, with 14.0% of the signal wire, were judged by
  no DRC draw.
* The ECO stage's first session lists the functional mode alone. The shift
  mode's endpoints come from the second session with both corners loaded; the
  routed path-class report gives 12.1 ps at FF in the shift mode too.
* A core reset that asserts within the setup window of the ``reg_clk`` edge at
  which the port would answer is judged by review alone (DR-51).
* The three general mutants survive as before, and the two control mutants
  are caught by three and two meetings in one run.
* The SRAM figures and the power are estimates on typical-only views, and the
  block has not been timed flat inside a chip.
