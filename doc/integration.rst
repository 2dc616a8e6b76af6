Integration notes
=================

chiniot-lse is delivered as a flat hard block for the projector processor's
top level. It sits in a 4:1 strip between the HDR image pipeline on its north
edge and the modulator drive block on its south edge. This page gives what you
need to place it, connect it, time it and power it. The port behaviour is in
the interface document.

Outline and pins
----------------

The outline is fixed: a die of 433.728 x 111.780 um and a core of
429.408 x 107.460 um, sized at RTL freeze to hold the measured cells and macros
at 52% utilization. The layout's settings give these sizes directly, so the
outline does not follow later changes of the netlist.

============ ============================================ =====================
Edge         Pins                                         Layer
============ ============================================ =====================
North        ``lum_*`` centered on the edge, ``clk`` at    M5
             the midpoint, ``rst_n`` beside it
South        each color's ``line_*`` under its channel B, M5
             its ``phase_*`` under its channel C; red
             west, green middle, blue east
West         ``reg_*`` and ``scan_*``, south of the red    M4
             row store
============ ============================================ =====================

Pins are 0.48 um apart on their layer's tracks. Within a group a bus runs from
its highest bit, after the single-bit pins. Signals route on M1 to M7, and the
SRAMs' own grid adds power straps on M5 and M6 over each macro. M8 and M9 carry
only power, with M9 straps every 3 um, so leave the block's area free of
top-level wiring.

Timing
------

============================= =========================================================
Interface                     Budget inside the block
============================= =========================================================
North inputs and outputs      376 ps of the 941 ps cycle is outside the block
South inputs and outputs      470 ps of the cycle is outside the block
Register port                 5 ns of the 10 ns ``reg_clk`` cycle is outside the block
Scan, in shift mode           5 ns of the 10 ns shift cycle is outside the block
============================= =========================================================

Budgets count from the mean clock arrival at the block's registers. Each port
has a register close to its pin and no logic in front of it, except
``phase_*_ready``, which pops the output FIFO in the same cycle. ``rst_n`` and
``reg_rst_n`` are asynchronous and are synchronized inside. ``reg_clk`` is
asynchronous to ``clk`` in functional mode. In shift mode drive both clocks from
one 10 ns source in phase.

Every input has a minimum input delay of 0 ps against the same mean clock
arrival, so the chip must hold each input until the block's registers see
their clock. At FF the mean is 42.9 ps after the ``reg_clk`` pin and 178.0 ps
after the ``clk`` pin, and at SS 74.6 ps and 281.0 ps. Beyond that the block
keeps 5.2 ps of hold margin on the register port at FF (``reg_wdata[13]``),
27.2 ps on the south inputs and 28.3 ps on the north inputs, after 8 ps of hold
uncertainty and 5% OCV. The margin on the register port follows from these
constraints: its inputs need about 16 ps inside the block, which the port
buffers and a few hold buffers give. The Liberty views measure every input's
setup and hold from its clock pin, with the block's insertion delay included,
so time the chip against the views rather than against the budgets in the
table.

Power
-----

The block has one supply, VDD, and ground, VSS. Feed them from the chip's bumps
onto the block's M9 straps. The block's static drop was planned for a VDD and a
VSS bump site every 50 um in two rows along the strip, with each SRAM drawing
1.5 mW at one access per cycle. The 3% limit applies to the block alone, so the
chip's own share of drop must be budgeted on top of it.

Reset and test
--------------

Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at least
4 ``reg_clk`` cycles, with both clocks running. In functional mode tie
``scan_en`` and ``scan_mode`` low. The block has eight scan chains from
``scan_in[i]`` to ``scan_out[i]``. The ASAP7 scan flip-flop has only an inverted
output, so each chain inverts at every stage. The register-port registers end
chain 7 behind a lockup latch.

Hand-off views
--------------

The views are written from the routed database by ``make views``, into
``build/chiniot_lse/views``. Run ``make views-check`` afterwards. It compares
the views with the layout's netlist and DEF and fails on a missing file or
section. To write the views of another layout, give ``LAYOUT_DIR`` and
``VIEWS_DIR`` on the command line.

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
``chiniot_lse.spef``      the routed parasitics, one set for every corner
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
or ``reg_clk`` pin, so it includes the block's own clock insertion delay. The
model gives that delay as the clock tree path of each clock pin, so your tree
can be balanced against it. A timer that keeps the top's clocks ideal takes it
off again. ``make views-check`` prints these figures of each model; those below
come from the layout of the fourth whole sign-off run (commit 7d03c97), at the
first entry of each table (the smallest slew and load):

======================================= ============ ============ ============
Figure                                  SS           TT           FF
======================================= ============ ============ ============
``lum_ready`` clock-to-output           444.9 ps     322.0 ps     253.7 ps
Clock-to-output of ``phase_g_data[12]`` 470.6 ps     338.6 ps     264.9 ps
Largest setup at the north inputs       -18.8 ps     -42.6 ps     -52.7 ps
Largest hold at the north inputs        168.0 ps     138.0 ps     122.7 ps
Setup slack inside the block            37.7 ps      165.0 ps     229.9 ps
Hold slack inside the block             22.6 ps      10.3 ps      4.4 ps
======================================= ============ ============ ============

``phase_g_data[12]`` is the latest output. The setup and hold figures are
measured at the ``clk`` pin, so the block's
insertion delay makes the setup figures negative. The slacks are those of the
run that writes each model, with the routed parasitics and without the driving
cell.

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
in the order north, south and west (the east edge has no pins). Pins run west
to east along the long edges and south to north along the west edge.

The views have these limits:

- The SRAMs have only a typical Liberty view, which every corner reads under
  the 10% derate of the constraints. Figures on paths through an SRAM are
  estimates at every corner.
- The platform ships no layout for its SRAMs, so the GDS holds each of them as
  an empty cell of the macro's name, which the chip's GDS merge must fill.
- The platform's extraction rules have one corner, so one SPEF serves all
  three corners.
- The model has no exceptions that end at a port. The one-cycle bound on the
  scan outputs is therefore not in it, and they show a plain clock-to-output
  arc.
- Shift mode has constraints but no timing model.
