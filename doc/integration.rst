Integration notes
=================

chiniot-lse is delivered as a flat hard block for the projector processor's
top level. It sits in a 4:1 strip between the HDR image pipeline on its north
edge and the modulator drive block on its south edge, and it runs from one
supply. This guide gives what you need to place the block, connect it, time it,
power it and test it. The behaviour at the ports is in the interface document.

The block comes in two grades with the same function, ports, outline, pin
positions and pin order. Release 2.0 is the 1.25 GHz grade, laid out anew from
the RTL, and `The 1.25 GHz grade`_ gives its figures and what differs for you
from release 1.3. Release 1.3 is the 1.0625 GHz grade, and the rest of this
page gives its figures, from the release run of release 1.3 (the run record
"Release 1.3 run"), unless the text names another source. Release 1.3 is
release 1.2's layout with a change in metal alone that adds
``CONTROL.LOST_MASK``, and `Changes from release 1.2`_ lists what that changed
for you. Release 1.2 was release 1.1's layout with an ECO that added ``STATUS``
bit 2 and spare cells (`Changes from release 1.1`_), and release 1.1 differed
from release 1.0 only inside the block, by its clock gates. The ports, pins and
outline are those of release 1.0, and the behavior at the ports is release
1.0's but for ``STATUS`` bit 2 and ``CONTROL`` bits 3:1.

The 1.25 GHz grade
------------------

Every figure in this section comes from the release run of release 2.1.1 (the
run record "Release 2.1.1 run"), but the lists of changes from release 2.0.1
and release 1.3, which come from release 2.1's and release 2.0's views.
Release 2.1 mends two faults at the start of a core reset and is laid out
anew, and release 2.1.1 is its layout with a hold delay cell on each of two
north inputs. The grade runs ``clk`` at 1.25 GHz (800 ps) and
``reg_clk`` at 100 MHz. Its port budgets keep their shares of the period, on
the assumption that the image pipeline and the drive block are closed at the
same clock:

============================= ============== ================================= ============================
Interface                     Mode           Share of the cycle outside        Clock
============================= ============== ================================= ============================
North inputs and outputs      functional     320 ps of 800 ps                  ``clk``
South inputs and outputs      functional     400 ps of 800 ps                  ``clk``
Register port                 functional     5 ns of 10 ns                     ``reg_clk``
Scan ports, stream ports      shift          5 ns of 10 ns                     ``clk``, ``reg_clk`` for
                                                                               ``reg_*`` and ``scan_out[7]``
============================= ============== ================================= ============================

The budgets count from the mean arrival of each clock at the block's
registers, as for release 1.3:

======================= ============ ============ ============
Mean clock arrival      SS           TT           FF
======================= ============ ============ ============
``clk`` registers       281.0 ps     214.3 ps     177.3 ps
``reg_clk`` registers   79.1 ps      56.9 ps      45.4 ps
======================= ============ ============ ============

The block keeps 13.0 ps of hold at FF at its inputs (``reg_addr[9]``) in both
modes, and 11.1 ps inside (a scan path into
``g_color[2].u_slice.u_alloc.cluster_count[5]``), on sign-off's parasitics.
Setup keeps 23.8 ps at SS (green's tile setup). The ECO stage gave every
endpoint at least 12 ps of hold at FF on the flow's own extraction.

Routed timing by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same classes as the placed-timing table, timed on the routed design with
propagated clocks and the flow's own extraction of the final layout
(``final.spef``), one corner to a session (``make path-classes-routed`` in the
release 2.1.1 run). Each endpoint counts once, in the class of its worst path:

==================== ========= ========== ========= ==========================================================
Class                Endpoints Setup, SS  Hold, FF  Worst setup path at SS
==================== ========= ========== ========= ==========================================================
Tile setup           3,264     +17.3 ps   +12.1 ps  ``u_setup.offset_x_late[2]`` to ``slope_low[24]``, green
South ports          660       +20.1 ps   +20.7 ps  ``phase_r_ready`` to the red output FIFO's ``count[2]``
Forward difference   312       +26.0 ps   +18.8 ps  ``u_pixel.phase[0]`` to ``phase[24]``, blue generator 1
Other                14,567    +30.3 ps   +12.4 ps  ``u_solve.sum[0]`` to ``fits``, green
Lens and tile reads  94        +32.4 ps   no paths  green ``u_lens_b`` to ``u_setup.offset_x[11]``
Running sum          84        +37.1 ps   +42.9 ps  ``u_solve.less`` to ``sum[26]``, green
SRAM gate enables    24        +66.4 ps   +86.4 ps  ``u_front.held_valid`` to green's tile-map gate
SRAM reads           252       +66.9 ps   no paths  blue drive table of generator 0 to ``u_regbank.mem_data[22]``
Register-bank reads  133       +80.0 ps   +37.0 ps  ``u_regbank.state[2]`` to ``mem_data[89]``
North ports          39        +164.7 ps  +13.3 ps  ``u_lum.ready`` to ``lum_ready``
==================== ========= ========== ========= ==========================================================

The tile setup's carry chain limits the grade with 17.3 ps, and the Liberty
views give a minimum period of 782.66 ps at SS. Sign-off times the same layout
on its own extraction, which gave 92.7 pF of net capacitance in the release
2.1.1 run against 100.5 pF in ``final.spef``, and finds 23.8 ps of setup on the
tile-setup path above and 11.1 ps of hold (the scan path into
``g_color[2].u_slice.u_alloc.cluster_count[5]``, which this table puts in the
class "other" at +12.4 ps). The hold of the shift mode at FF is the same by
class. No endpoint's worst hold path starts at an SRAM output.

The ECO stage's 12 ps hold margin at FF is held on the flow's own extraction
(the OpenRCX rules of the platform, its one model), with FF timed alone as
sign-off times it, and the finish stage's extraction of the final layout
confirms it at every endpoint (12.1 ps at FF, 13.3 ps at the inputs). On
sign-off's extraction the margin keeps 11.1 ps inside the block and 13.0 ps
at the inputs.

The timing models give the clock tree path from the clock pin to the
registers at the smallest input slew:

=================== ===================== ===================== =====================
Clock pin           SS                    TT                    FF
=================== ===================== ===================== =====================
``clk``             240.8 to 283.5 ps     179.1 to 216.1 ps     142.9 to 179.8 ps
``reg_clk``         53.6 to 61.9 ps       42.0 to 47.1 ps       35.2 to 38.9 ps
=================== ===================== ===================== =====================

The clock report gives, on sign-off's parasitics with the derate, late
arrivals of 283.6 to 316.2 ps at SS, 209.3 to 241.2 ps at TT and 167.0 to
199.5 ps at FF for the flops and SRAM clock pins of ``clk``, with 32.1 ps at
most within an SRAM group. Balance your tree to the models' figures as for
release 1.3; the insertion is 9 to 11 ps earlier than release 2.0.1's at every
corner.

The workload power at TT is 51.00 mW at 800 ps. Sign-off adds 1.765 mW to
each SRAM for IR and power, 1.5 mW at one access per cycle of 1.0625 GHz
scaled to 1.25 GHz, so 37.06 mW of it is that fixed share:

========================== ============ ============ ============
Unit, mW at TT             Release 1.3  Release 2.0  Release 2.1.1
========================== ============ ============ ============
Row stores (3)             0.80         0.84         0.84
Cluster lists (3)          0.42         0.42         0.42
Tile maps (3)              0.44         0.44         0.44
Lens tables (6)            0.82         0.83         0.83
Drive tables (6)           3.64         3.91         3.91
Logic                      3.74         4.31         4.30
Clock tree                 2.72         3.17         3.21
Block's own                12.57        13.91        13.94
Fixed SRAM power           31.50        37.06        37.06
Total                      44.07        50.97        51.00
========================== ============ ============ ============

The release 1.3 column is its own split (1.5 mW a SRAM), from the release 1.3
rebuild run, which gave the same figures as its release run. The workload runs
the same frames in 298 us at 800 ps, against 326 us at 941 ps, so the power
rises with the clock while the run's energy rises only from 14.4 to 15.2 uJ.
The static IR drop with 1.765 mW a SRAM is 1.18% on VDD and 1.25% on VSS,
against 3% per rail. Feed the block as
for release 1.3, from bumps on its M9 straps.

SLVT cells are 0.66% of the block's cells, 1.49% at most in one unit (the blue
renderer), all from synthesis; timing repair uses RVT and LVT only. Hold
buffers take 2.82% of the standard-cell area.

For you, release 2.1.1 differs from release 2.1 in these points
(``make views-compare`` with release 2.1's views, from its release run):

* The layout has two more HB1 delay cells, in front of
  ``u_lum.in_data[24]`` and ``u_lum.in_data[25]``, in place of four filler
  cells, with their four nets. The ECO stage's other 40 delay cells keep
  their places, and 26 of them carry another number in their names
  (``hold_eco_N``). The ports, the LEF abstract and the pin order are equal.
* In the Liberty views only the arcs of ``lum_data[24]`` and
  ``lum_data[25]`` moved by more than 1 ps. At the table point that moved
  most, their hold constraint fell by 28.9 and 27.7 ps at SS (12.6 and
  12.0 ps at FF), and their setup constraint rose by 33.4 and 32.1 ps at SS
  (14.7 and 14.0 ps at FF). Sign-off's setup check with the north budget
  still passes on both.
* The cell area in the views grew from 24,535.737 to 24,535.854 um2.

Release 2.1 differed from release 2.0.1 in these points
(``make views-compare`` with release 2.0.1's views, built by
``make release-2.0.1``):

* The netlist, the layout and the SPEF are new. The ports, the LEF abstract
  (245 pins, 15 obstruction shapes) and the pin order are equal.
* The Liberty views have one arc more, the setup of ``rst_n`` to ``reg_clk``,
  because the register port now takes the core reset through a synchronizer
  of its own. ``rst_n`` stays asynchronous to both clocks. Its setup to ``clk``
  at SS moved from -211.02 to -102.64 ps.
* Almost every other arc moved, by up to about 50 ps on the south inputs'
  setup and hold, because the layout is new. The minimum period at SS went
  from 785.42 to 782.66 ps, and the clock tree path at SS from 235.4 to 294.2
  ps to 240.8 to 283.5 ps.
* Eight of red's phase data outputs (``phase_r_data`` bits 4, 6, 7, 8, 10,
  11, 14 and 17) leave through a hold delay cell after the port buffer, which
  hold repair put in for the outputs' zero minimum delay. Their Liberty
  ``max_capacitance`` is 23.04 fF, where release 2.0.1's was 92.16 fF, and
  their output slew at that load is about 520 ps at SS. The specification's
  load of 10 fF is met; keep these pins' wires short.
* From the moment ``rst_n`` falls, ``lum_ready``, ``line_*_ready`` and
  ``phase_*_valid`` are low, and a register access that was not acknowledged
  when it fell is served after the reset (interface document, section
  Resets).

Release 2.0, the grade's first release, differed from release 1.3 in these
points:

* The netlist, the layout and the SPEF are new. The block holds a new field of
  512 spare cells in 32 clusters, sown at placement, with every register
  within 27.6 um of a cluster's center; none is used.
* The ports, the LEF abstract and the pin order are equal to release 1.3's
  (``make compare-1.3``): 36 ports of 243 bits, 245 LEF pins and 15
  obstruction shapes, 243 pins in the pin order.
* Almost every Liberty arc moved, because the layout is new: 473, 475 and 471
  of 476 arcs moved by more than 1 ps at SS, TT and FF. The largest changes at
  SS, by group:

  ==================== ================= ==================================== ==========================
  Group                Arc               Largest change at SS                 Range of changes at SS
  ==================== ================= ==================================== ==========================
  ``clk``              minimum period    923.75 to 785.42 ps, -138.33 ps      one arc
  ``clk``              clock tree path   late +6.26 ps, early -7.06 ps        two arcs
  North inputs         setup             ``lum_data[33]`` 2.05 to -90.12 ps   -92.2 to +23.6 ps
  North inputs         hold              ``lum_data[33]`` 92.91 to 170.91 ps  -12.4 to +78.0 ps
  ``lum_ready``        clock-to-output   502.68 to 488.80 ps                  -13.9 to -13.3 ps
  South inputs         setup             ``phase_g_ready`` 83.64 to -9.32 ps  -93.0 to +17.4 ps
  South inputs         hold              ``line_b_index[8]`` +53.04 ps        -10.2 to +53.0 ps
  South outputs        clock-to-output   ``phase_b_valid`` 780.24 to 844.38   -52.2 to +64.1 ps
  Register port        clock-to-output   ``reg_rdata[17]`` +134.99 ps         -111.4 to +135.0 ps
  Register port        setup and hold    ``reg_wdata[9]`` -36.29 / +30.99 ps  -36.3 to +31.0 ps
  Scan ports           clock-to-output   ``scan_out[3]`` 702.82 to 388.21 ps  -314.6 to +93.2 ps
  ==================== ================= ==================================== ==========================

  Setup values that fell mean that the input may arrive later, and the
  clock-to-output of the south outputs rose within their budget (sign-off's
  output setup keeps 103 ps at SS). The comparison's report lists every arc.
* The port budgets, the clock period and the fixed SRAM power above are those
  of the grade; size your paths to the image pipeline and the drive block for
  800 ps.

Outline and pins
----------------

The outline is fixed. The die is 433.728 x 111.780 um and the core
429.408 x 107.460 um, inside a margin of 2.16 um on every side. The core holds
21 SRAM macros, upright between y = 11 and 99 um, and 7,035 um2 of standard
cells, which fill 54% of it.

Every signal pin lies on the die edge, 0.024 um wide and 0.6 um deep, on a
0.48 um pitch along its layer's tracks. Within a group a bus runs from its
highest bit, in the direction given below.

====== ======================== ===== ===== ====== ==================== ======================================
Edge   Group                    Pins  Layer Dir    Span along the edge  Order
====== ======================== ===== ===== ====== ==================== ======================================
North  ``lum_data``, ``clk``,   41    M5    in,    x = 207.28 to        west to east; ``clk`` at 216.88 and
       ``rst_n``, ``lum_sof``,              out    226.96 um            ``rst_n`` at 217.36 inside the
       ``lum_valid``,                                                   ``lum_data`` run, then ``lum_ready``,
       ``lum_ready``                                                    ``lum_sof``, ``lum_valid``
South  red ``line_r_*``         13    M5    in,    x = 74.80 to 80.56   ``line_r_index``, ``_ready``,
                                            out                         ``_valid``, west to east
South  red ``phase_r_*``        22    M5    in,    x = 130.04 to 140.12 ``phase_r_data``, ``_ready``,
                                            out                         ``_valid``
South  green ``line_g_*``,      35    M5    in,    x = 217.93 to 283.26 as red
       ``phase_g_*``                        out
South  blue ``line_b_*``,       35    M5    in,    x = 361.07 to 426.40 as red
       ``phase_b_*``                        out
West   ``reg_*``                79    M4    in,    y = 10.28 to 47.72   south to north: ``reg_ack``,
                                            out                         ``reg_addr``, ``reg_clk``,
                                                                        ``reg_rdata``, ``reg_req``,
                                                                        ``reg_rst_n``, ``reg_wdata``,
                                                                        ``reg_write``
West   ``scan_*``               18    M4    in,    y = 48.20 to 56.36   ``scan_en``, ``scan_in``,
                                            out                         ``scan_mode``, ``scan_out``
====== ======================== ===== ===== ====== ==================== ======================================

The east edge has no pins. The pin order file of the hand-off views gives
every pin's position exactly.

The block routes its signals on M2 to M7 and its clock trunk on M6 and M7. M1
and M2 carry the row rails, M5 and M6 the SRAMs' own straps, and M8 and M9 the
block's power straps. The abstract therefore blocks every layer from M1 to M9
over the whole outline. Route no top-level wire across the block on any layer,
and reach it only at its edge pins and at the M9 straps of VDD and VSS. Keep the
top's own cells and straps outside the die boundary. The block brings its own
tap cells and fill.

Timing
------

The core clock ``clk`` runs at 1.0625 GHz (941 ps) and the register clock
``reg_clk`` at 100 MHz. They are asynchronous to each other in functional mode.
Each port's budget counts from the mean arrival of its clock at the block's
registers, so the block's insertion delay is inside the budget and not yours.

============================= ============== ================================= ============================
Interface                     Mode           Share of the cycle outside        Clock
============================= ============== ================================= ============================
North inputs and outputs      functional     376 ps of 941 ps                  ``clk``
South inputs and outputs      functional     470 ps of 941 ps                  ``clk``
Register port                 functional     5 ns of 10 ns                     ``reg_clk``
Scan ports, stream ports      shift          5 ns of 10 ns                     ``clk``, ``reg_clk`` for
                                                                               ``reg_*`` and ``scan_out[7]``
============================= ============== ================================= ============================

Every output comes straight from a register and every input goes straight into
one, except ``phase_*_ready``, which pops the output FIFO in the same cycle and
passes a few gates first. The inputs' minimum delay is 0 ps against the same
mean arrival, so hold each input until the block's registers see their clock.
The mean arrivals that the constraints use are these:

======================= ============ ============ ============
Mean clock arrival      SS           TT           FF
======================= ============ ============ ============
``clk`` registers       285.4 ps     217.6 ps     180.1 ps
``reg_clk`` registers   77.9 ps      56.0 ps      44.5 ps
======================= ============ ============ ============

Beyond that requirement the block keeps hold margin at FF, after 8 ps of hold
uncertainty and 5% OCV: 11.9 ps on the register port (``reg_wdata[2]``), 20.7 ps
on the south inputs (``phase_g_ready``) and 18.1 ps on the north inputs
(``lum_data[0]``), on sign-off's parasitics. The ECO stage gives every endpoint
inside the block at least 12 ps of hold at FF, so that a flat timing run of the
chip, which can read a few ps less than the block alone, still closes.

To balance your clock tree, use the block's insertion delay from the timing
model of each corner. It is the model's clock tree path from the clock pin to
the registers at the smallest input slew:

=================== ===================== ===================== =====================
Clock pin           SS                    TT                    FF
=================== ===================== ===================== =====================
``clk``             242.4 to 288.2 ps     182.5 to 219.6 ps     145.6 to 182.1 ps
``reg_clk``         53.0 to 60.3 ps       40.6 to 46.2 ps       33.6 to 38.2 ps
=================== ===================== ===================== =====================

The model leaves out the driving cell of the clock port and the OCV derate,
which your own tree and your timing setup supply. The project's clock report
gives, on sign-off's parasitics with the derate, late arrivals of 286.8 to
318.6 ps at SS, 214.5 to 241.6 ps at TT and 170.8 to 199.9 ps at FF for the
flops and SRAM clock pins of ``clk``. Within each SRAM group (the macros and
the flops around them) the arrivals spread by 29.2 ps at most.

``rst_n`` and ``reg_rst_n`` are asynchronous. Each is asserted without a clock
and released through its own two-stage synchronizer, so they need no timing
from the top beyond the minimum lengths under `Reset and test`_. ``rst_n``
also has a synchronizer on ``reg_clk``, through which the register port
learns of a core reset at once, and the synchronized core reset clears the
port registers behind ``lum_ready``, ``line_*_ready`` and ``phase_*_valid``
asynchronously, so these are low at every ``clk`` edge at which ``rst_n`` is
low. The register port crosses into the core as a four-phase handshake.
``reg_req`` enters a two-stage synchronizer in the ``clk`` domain, the
acknowledge returns through another into ``reg_clk``, and the address and data
are held by the handshake while they cross. No other signal crosses between
the clocks.

Power
-----

The block has one supply, VDD (0.63 V at SS, 0.70 V at TT, 0.77 V at FF), and
ground, VSS. Its grid is:

========= ============================================================================
Layer     Use
========= ============================================================================
M1, M2    row rails, 0.018 um on M2 over the M1 rails of every row
M5, M6    over each SRAM only: M5 straps of 0.216 um every 1.8 um across its M4
          supply stripes, tied by M6 straps of 0.544 um every 4.8 um
M8        straps of 1.6 um in two corridors without rows, at a quarter and three
          quarters of the core height
M9        vertical straps of 1.6 um, one of each net every 6 um, the block's
          supply pins
========= ============================================================================

Stacks of up to 5 x 5 cuts join the SRAM straps to M9. Feed the block from the
chip's bumps onto the M9 straps. The IR figures assume a VDD and a VSS bump site
every 50 um in two rows along the strip, at a quarter and three quarters of the
die height, with the nets alternating between the rows, each site a 16 um pad
that feeds the straps of its net under it. Sign-off read the static drop with
ideal supplies at those 138 points of each net: 0.94% on VDD and 1.09% on VSS,
against the block's limit of 3%. That limit is the block's alone, so budget the
chip's own drop from the bumps down to the M9 straps on top of it.

On the testbench's workload test at TT (one frame of the workload case
through all three colors, then 16 line requests per color back to back), the
block draws 44.07 mW, as releases 1.1 and 1.2 did. The activity comes from a simulation of that test on the
final netlist without cell delays, so glitch power is left out. Of it, 31.50 mW
are a fixed 1.5 mW per SRAM, which the specification assumes for the drop and
which sign-off adds to each macro at any activity. The rest is the block's own:

========================== ============ ============ ============ ============
Unit, mW at TT             Release 1.0  Release 1.1  Release 1.2  Release 1.3
========================== ============ ============ ============ ============
Row stores (3)             6.90         0.80         0.80         0.80
Cluster lists (3)          8.96         0.42         0.42         0.42
Tile maps (3)              8.96         0.44         0.44         0.44
Lens tables (6)            17.93        0.82         0.82         0.82
Drive tables (6)           17.94        3.64         3.64         3.64
Logic                      4.50         3.74         3.74         3.74
Clock tree                 3.52         2.71         2.71         2.72
Unused spare cells         --           --           0.00005      0.00005
Block's own                68.72        12.57        12.57        12.57
Fixed 1.5 mW per SRAM      31.50        31.50        31.50        31.50
Total                      100.22       44.07        44.07        44.07
========================== ============ ============ ============ ============

The unused spare cells switch nothing, so their 0.05 uW is leakage alone. The
changes of releases 1.2 and 1.3 each add under 0.01 mW to the logic on the
workload; the spares that release 1.3 used draw 0.07 uW of it.

An SRAM's own figure is the energy that its fakeram view charges for each edge
at its clock pin (2.69 pJ), at the workload's activity, with its leakage of
0.13 mW. In release 1.0 the 18 SRAMs of 256 words were clocked in every cycle,
so the drop was read with about 4.4 mW for each of them, well above the
specification's 1.5 mW, and was conservative. In release 1.1 each SRAM's clock is gated, so its figure
follows its accesses. The 1.5 mW added to each macro keeps the drop at or
above the specification's assumption.

The workload renders in only a small part of its cycles. At the rates the block
runs at, its power follows the drive tables, which are read in every cycle in
which the generators run. From each SRAM clock pin's open cycles in the
workload's render burst, at 6.4 Gpix/s, priced at 2.69 pJ an edge, with the
render SRAMs scaled by the pixel rate to 3.0 Gpix/s and the detector's SRAMs
taken at 120 frames a second, plus sign-off's workload figures for the SRAMs'
leakage and the logic, the estimates are:

=================================== ============ ============
Estimate, mW at TT                  3.0 Gpix/s   6.4 Gpix/s
=================================== ============ ============
SRAM clock pins                     8.34         17.68
SRAM leakage and other pins         2.72         2.72
Logic and clock tree (workload)     6.45         6.45
Block's own                         17.51        26.85
Fixed 1.5 mW per SRAM               31.50        31.50
Total                               49.01        58.35
=================================== ============ ============

Every power figure is an estimate on the typical-only fakeram views. The saving
of release 1.1 rests on the views' energy per clock edge, which they charge
whatever the enable. A real SRAM with its enable low may draw far less when
clocked, and then gains less from its gate. The logic figure is the workload's,
in which the generators are idle most of the time, so it is low at full rate.

The SRAM clock gates change nothing at the ports. A lockstep simulation of
release 1.1 beside release 1.0 over all twelve testbench runs gave the same
outputs in every cycle, the same pins at every SRAM access and the same SRAM
contents at the end. Every gate takes ``scan_en`` as its test enable, so shift
clocks every SRAM as before, and the hand-off views hold the gates inside the
block's clock insertion.

Reset and test
--------------

Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at least
4 ``reg_clk`` cycles, with both clocks running. An access or a transfer may
start in the first cycle after either reset ends.

================ ===== ====================================================
Test pin         Dir   Use
================ ===== ====================================================
``scan_mode``    in    test mode: holds the synchronized resets inactive
``scan_en``      in    shift enable, and the clock gates' test enable
``scan_in[i]``   in    input of chain ``i``
``scan_out[i]``  out   output of chain ``i``
================ ===== ====================================================

In functional use tie ``scan_en`` and ``scan_mode`` low. Every flop but the
three reset synchronizers and the unused spare flops is scanned, 8,717 in
eight chains of 1,089 to 1,090 flops in release 2.1.1. The chains are stitched
by location along the strip, and chain 7 ends with the ``reg_clk`` flops of
the register port behind one lockup latch. The seven port flops with an
asynchronous clear take their scan input through a multiplexer (an AO22 and
an inverter) in front of their data pin. The layout's scan report lists every
chain's order from ``scan_in`` to ``scan_out``. The ASAP7 scan flip-flop has
only an inverted output, so each chain inverts at every stage.

To shift, set ``scan_mode`` high, drive ``clk`` and ``reg_clk`` from one 10 ns
source in phase, and hold ``scan_en`` high for the shift cycles and low for
capture.

Hand-off views
--------------

On main, ``make views`` writes the 1.25 GHz grade's views into
``build/chiniot_lse/views``, and ``make views-check`` then checks them. The
views of release 1.3 were written from its routed database by
``make metal-views`` in its own tree, into ``build/chiniot_lse_metal/views``,
which also checked them and compared them with release 1.2's; ``make
signoff-1.3`` writes them again in ``build/releases/1.3``. The check compares
the views with the layout's netlist and DEF, prints the figures below and fails
on a missing file or section. ``make views-check-bad`` shows it failing on a
dropped pin, a swapped corner, a cut view, a view without its clock tree paths
and a missing file. To write the views of another layout, give ``LAYOUT_DIR``
and ``VIEWS_DIR`` on the command line.

========================= ========================================================
File                      Content
========================= ========================================================
``chiniot_lse.gds``       the routed layout, with the standard cells merged in
                          and the SRAMs as empty cells
``chiniot_lse.v``         the routed netlist, without fill and tap cells
``chiniot_lse.lef``       the abstract: outline, signal pins, VDD and VSS on the
                          M9 straps, and an obstruction over the whole outline on
                          each layer from M1 to M9
``chiniot_lse_SS.lib``    timing model at SS, 0.63 V, 100 C
``chiniot_lse_TT.lib``    timing model at TT, 0.70 V, 25 C
``chiniot_lse_FF.lib``    timing model at FF, 0.77 V, 0 C
``chiniot_lse.spef``      the routed parasitics, one set for every corner and mode
``chiniot_lse_func.sdc``  constraints of the functional mode
``chiniot_lse_shift.sdc`` constraints of scan shift
``chiniot_lse_pins.csv``  the pin order
========================= ========================================================

Each timing model is written in a run of its own with only that corner's cell
libraries read, because a run with several corners gives the fast model the
slow clock-to-output. The model times the functional mode with the routed
parasitics and propagated clocks. Its constraints are a copy of the block's
constraints without ``set_driving_cell``, because the model would otherwise
count the driving cell into every arc. Every arc is measured from the ``clk``
or ``reg_clk`` pin, so it includes the block's own clock insertion delay. A
timer that keeps the top's clocks ideal takes it off again. These are the
figures of each model at the first entry of each table (the smallest slew and
load):

======================================= ============ ============ ============
Figure                                  SS           TT           FF
======================================= ============ ============ ============
``lum_ready`` clock-to-output           483.4 ps     345.7 ps     268.6 ps
Clock-to-output of ``phase_b_data[8]``  494.5 ps     356.5 ps     278.3 ps
Largest setup at the north inputs       -24.9 ps     -48.3 ps     -56.3 ps
Largest hold at the north inputs        179.4 ps     149.2 ps     132.9 ps
Setup slack inside the block            17.2 ps      159.2 ps     218.1 ps
Hold slack inside the block             33.9 ps      22.6 ps      11.3 ps
======================================= ============ ============ ============

``phase_b_data[8]`` is the latest output. The setup and hold figures are
measured at the ``clk`` pin, so the block's insertion delay makes the setup
figures negative. The slacks are those of the run that writes each model, with
the routed parasitics and without the driving cell.

The constraints of each mode are written from the routed design, with the
clock tree built and the parasitics read, as sign-off evaluates them. They
are plain SDC, with no mode variable and none of the flow's scripts, so any
timer reads them with the netlist and the SPEF and times the block as
sign-off did. Clocks are propagated, and every port delay refers to the
register nearest the mean clock arrival through ``-reference_pin``. The
driving cell and the 10 fF load at the ports are the block's own budget, so
replace them with the top's drivers and loads when you time the block in
place.

The pin order lists every signal pin with its direction, edge, layer and the
center of its shape in um from the die's lower left corner. The edges follow
in the order north, south and west. Pins run west to east along the long edges
and south to north along the west edge.

Changes from release 1.2
------------------------

Release 1.3 is release 1.2's layout with a change in metal alone, which adds
``CONTROL`` bits 3:1 (``LOST_MASK``, interface document, register map). No
cell was added, removed, moved or resized. Nothing changed at the ports:
every port, its direction and width, every pin shape and the pin order are
those of release 1.2, and the outline is the same. ``make metal-views``
compared the views of release 1.3 with those of release 1.2:

============= ================================================= ==================================
View          Compared                                          Release 1.3 against 1.2
============= ================================================= ==================================
Ports         36 ports of 243 bits, in the LEF and each Liberty equal
LEF abstract  245 pins, 15 obstruction shapes                   equal
Pin order     243 pins                                          equal
Liberty SS    476 arcs, 243 pins                                5 arcs moved by more than 1 ps
Liberty TT    476 arcs, 243 pins                                3 arcs moved by more than 1 ps
Liberty FF    476 arcs, 243 pins                                1 arc moved by more than 1 ps
============= ================================================= ==================================

====== ================ ================ ========= ========= =========
Corner Pin              Arc              1.2, ps   1.3, ps   Change
====== ================ ================ ========= ========= =========
SS     ``clk``          minimum period   913.52    923.75    +10.23
SS     ``lum_data[27]`` hold, rising     127.20    125.91    -1.29
SS     ``lum_data[27]`` setup, rising    -35.38    -34.01    +1.37
SS     ``scan_in[3]``   hold, rising     87.61     89.37     +1.76
SS     ``scan_in[3]``   setup, rising    -50.41    -52.02    -1.61
TT     ``clk``          minimum period   681.80    680.63    -1.16
TT     ``scan_in[3]``   hold, rising     61.08     62.34     +1.26
TT     ``scan_in[3]``   setup, rising    -35.48    -36.68    -1.20
FF     ``clk``          minimum period   600.24    602.82    +2.58
====== ================ ================ ========= ========= =========

Each figure is the table entry that moved most. The minimum period at SS grew
because the read decode of the change loads ``global_block``'s output with
39 um more wire, and the register bank's read of ``x_rdata[23]``, which starts
there, is the block's longest path inside. The other four arcs moved by 1.2
to 1.8 ps. Besides them, a few table
indexes moved in their third decimal, or had one breakpoint replaced, where the
writer fits them to the slews that it sees.

Changes from release 1.1
------------------------

Release 1.2 is release 1.1's layout with an ECO, which adds ``STATUS`` bit 2
(``CLUSTERS_LOST``) and 512 spare cells. Nothing changed at the ports: every
port, its direction and width, every pin shape and the pin order are those of
release 1.1, and the outline is the same. ``make views-compare`` compared the
views of release 1.2 with those of release 1.1:

============= ================================================= ==================================
View          Compared                                          Release 1.2 against 1.1
============= ================================================= ==================================
Ports         36 ports of 243 bits, in the LEF and each Liberty equal
LEF abstract  245 pins, 15 obstruction shapes                   equal
Pin order     243 pins                                          equal
Liberty SS    476 arcs, 243 pins                                one arc moved by more than 1 ps
Liberty TT    476 arcs, 243 pins                                no arc moved by more than 1 ps
Liberty FF    476 arcs, 243 pins                                no arc moved by more than 1 ps
============= ================================================= ==================================

The one arc is the ``minimum_period`` of ``clk`` at SS, 906.95 ps in release
1.1 and 913.52 ps in release 1.2, because the new read path into ``x_rdata[2]``
is now the block's longest path inside. Besides it, the cell area grew from
24,305.9 to 24,371.6 um2 (standard cells and macros), and a few table indexes
of the models moved in their third decimal, or had one breakpoint replaced
(five tables in all), where the writer fits them to the slews that it sees.
The new flop takes its clock from a leaf whose registers do not face a port,
so no port's setup or hold arc moved.

Spare cells
-----------

The block holds 32 clusters of spare cells for changes in metal alone, sown by
release 1.2. Each cluster had one cell of each of these types, and release
1.3's change used 22 of them from clusters c20, c04 and c05:

================================ ======= ====== ========================================
Cell                             Left    Used   Inputs tied to its cluster's
================================ ======= ====== ========================================
INVx1_ASAP7_75t_R                29      3      tie-low
BUFx2_ASAP7_75t_R                29      3      tie-low
NAND2x1_ASAP7_75t_R              31      1      tie-low
NOR2x1_ASAP7_75t_R               30      2      tie-high
NAND3x1_ASAP7_75t_R              30      2      tie-low
AOI21x1_ASAP7_75t_R              32      0      tie-low
OAI21x1_ASAP7_75t_R              31      1      tie-high
AOI22x1_ASAP7_75t_R              30      2      tie-low
OAI22x1_ASAP7_75t_R              32      0      tie-high
XOR2x2_ASAP7_75t_R               32      0      tie-low
XNOR2x2_ASAP7_75t_R              32      0      tie-high
AO22x1_ASAP7_75t_R               30      2      tie-low
AO32x1_ASAP7_75t_R               29      3      tie-low
SDFHx1_ASAP7_75t_R               29      3      tie-low (clock, data, scan input, scan enable)
TIEHIx1_ASAP7_75t_L              32      --     --
TIELOx1_ASAP7_75t_L              32      --     --
================================ ======= ====== ========================================

Every register of the block lies within 28.6 um of a cluster's center. The
cells are named ``spare_cNN_TYPE`` and keep the name once used. The unused
ones have open outputs, and the unused spare flops are on no scan chain and
have no clock. The three used spare flops are scan flops of chain 4 with a
clock like any other. The picture shows the unused spares in cyan and the
cells and wires of release 1.3's change in green:

.. image:: layout_metal.png

Caveats
-------

- The SRAMs have only a typical Liberty view, which every corner reads under
  the 10% derate of the constraints. Every figure on a path through an SRAM,
  the power and the IR drop that follows from it are estimates at every
  corner.
- The platform ships no layout for its SRAMs, so the GDS holds each of them as
  an empty cell of the macro's name, which the chip's GDS merge must fill.
  Sign-off's DRC takes the SRAMs as black boxes at their LEF pins.
- The platform's extraction rules have one corner, so one SPEF serves all
  three corners.
- The model has no exceptions that end at a port. The one-cycle bound on the
  scan outputs in functional mode is therefore not in it, and they show a plain
  clock-to-output arc.
- Shift mode has constraints but no timing model.
- Sign-off's DRC deck judges 106 of the die's 528 windows in each draw. The
  release 1.3 run drew once at the default seed, and five further draws ran
  beside it; none found a marker beyond those of stock blocks. Of the 50
  windows that hold the change's new wires, 11 were in no draw (record
  "Release 1.3 run", DRC windows).
- Flat timing of the block inside the chip was not run, because the chip is
  not part of this project. The hold margins above leave room for it.
