Specification
=============

chiniot-lse is the light-steering engine of an HDR cinema projector processor.
For each of the red, green and blue lasers it finds the bright regions of the
target picture, shares that laser's steering budget among them, gives each
region a set of modulator tiles, and renders the phase pattern of a 4096 x 2048
phase modulator at 120 Hz. It is a flat ASAP7 block with one core clock of
1.25 GHz (800 ps), a 100 MHz register port and 21 SRAMs. Releases 1.0 to 1.3
were the block's 1.0625 GHz grade (941 ps), with the same function from
release 1.3 on, the same outline and the same pins.

What is seen at the ports and registers is given in the interface document. This
page gives how the block computes its results, so that a reference model can
reproduce every output word, and how it is built.

Data flow
---------

The luminance input unit registers the stream and broadcasts each pixel to the
three colors. Each color (``lse_color``) then runs the same chain:

1. The highlight detector sums excess luminance over 16 x 16-pixel cells and
   lists the cells above threshold as clusters.
2. After the frame, the water-filling solver finds the water level that shares
   the color's budget among the clusters, and writes each allocation.
3. The aperture allocator turns allocations into runs of modulator tiles, and
   writes the back banks of the tile map and the lens table.
4. The phase renderer answers line requests from the front banks, through the
   pixel generators and the phase-to-drive tables.

The frame control unit commits the back banks of all three colors together and
settles each swap (interface document, section Frames and banks). The register
port and register bank hold the configuration and status.

Highlight detector
------------------

For a pixel at ``x`` (0 to 511), ``y`` (0 to 255) with component ``p`` and the
color's ``BASE``:

.. code-block:: none

   e  = p > BASE ? p - BASE : 0          excess, 12 bits
   hx = (x mod 16) >> 1                  0 to 7
   hy = (y mod 16) >> 1                  0 to 7

Cell ``(cx, cy) = (x >> 4, y >> 4)`` sums, over its 256 pixels:

========= ============== ====== ==============================
Sum       Formula        Bits   Largest value
========= ============== ====== ==============================
demand S  sum of e       20     4095 x 256 = 1,048,320
MX        sum of e x hx  22     4095 x 16 x 56 = 3,669,120
MY        sum of e x hy  22     3,669,120
========= ============== ====== ==============================

The moments count pixel pairs, so that the three sums fit one 64-bit row-store
word. The centroid then has a resolution of two luminance pixels, 16 modulator
pixels.

Partial sums of the current cell row live in the row store. It has two halves of
32 cells, used in turn by successive cell rows, so one half fills while the
other is turned into clusters. At the end of a cell row the detector takes its
32 cells in order ``cx = 0`` to 31. A cell with ``S > THRESHOLD`` becomes a
cluster:

* While the list holds fewer than 255 clusters, the cell is appended.
* When it holds 255, the cell replaces the entry with the smallest demand (the
  lowest index among equal ones) if its own demand is strictly larger, and
  ``REPLACED`` counts it. Otherwise ``DROPPED`` counts it. The smallest demand
  is found again, by reading the list, after each replacement and before the
  next cell is judged.

Which cells survive therefore depends on demand alone. The list order is the
order of appending, with replacements in the places they took. When the last
cell row is done, the frame's cluster count ``n`` (0 to 255) is final.

Up to 32 rescans of 255 entries can take longer than the next cell row's 8,192
pixels. The input then stalls (``lum_ready`` low) until the half is free.

Water-filling solver
--------------------

The solver shares ``BUDGET`` (``B``) among the demands ``d_i`` (``i`` from 0 to
``n - 1``). It reads one cluster per cycle. A pass sums ``min(d_i, t)`` for a
trial level ``t``, with one adder and one select per cycle and the comparison
registered a stage ahead.

.. code-block:: none

   total = sum of d_i                               28 bits
   if total <= B:   L = 2^20 - 1                    every cluster gets its demand
   else:            L = 0
                    for b = 19 down to 0:
                        t = L | 2^b
                        if sum of min(d_i, t) <= B:  L = t
   alloc_i = min(d_i, L)

``L`` goes to ``LEVEL``. A final pass writes each ``alloc_i`` into the list, a
read and a whole-word write per cluster, because the macro has no write mask.
The sum of the allocations, ``A``, never exceeds ``B``. The solve takes up to 21
summing passes of ``n`` cycles and the write-back pass, about 6,500 cycles at
``n = 255``.

Aperture allocator
------------------

The allocator gives cluster ``i`` the tiles from ``end_(i-1)`` up to ``end_i``,
with ``end_(-1) = 0`` and

.. code-block:: none

   P_i   = alloc_0 + ... + alloc_i
   end_i = (P_i * 2048) / B                         integer division

so the full budget would fill all 2,048 tiles. Tiles from ``end_(n-1)`` on get
index 255. If ``n = 0`` or ``A = 0``, every tile gets 255 and no tile end is
divided out. The lens elements are still written. Tile ``t`` runs in raster order over the 64 x 32 tiles of the modulator.

For each cluster the allocator writes a lens element at address ``i`` of the
back lens bank:

.. code-block:: none

   qx = (16 * MX_i) / S_i                           0 to 112
   qy = (16 * MY_i) / S_i
   tx = 128 * cx_i + qx + 4                         modulator pixel, 12 bits
   ty = 128 * cy_i + qy + 4                         modulator line, 11 bits
   a  = FOCAL

Entry 255 is written as all zeros, the flat element. The allocator writes all
128 words of the back tile-map bank and entries 0 to ``n - 1`` and 255 of the
back lens bank on every allocation, then reports the color complete. One
sequential divider per color does all divisions. Solve and allocation together
take under 40,000 cycles.

Phase renderer
--------------

The renderer front end takes a line request, then for each of the 64 tiles of
the line reads the tile-map word that holds the tile's index (four words a line,
each read for each of its 16 tiles) and the tile's lens element, and sets up
each generator for the tile. The formulas are in the interface document,
section Output content. Generator ``g`` (0 or 1) takes pixels ``u = 2m + g``.
Because the phase is quadratic in ``u``, each generator steps it by forward
differences, exactly modulo 2^26:

.. code-block:: none

   dx    = u0 - tx                 u0 the generator's first pixel in the tile
   dy    = v - ty
   phase = a_scaled * (dx^2 + dy^2)
   step  = a_scaled * (4 * dx + 4)
   curve = 8 * a_scaled
   each pixel: phase += step, step += curve

Each step is one adder and one select (the load of the next tile). Each
generator's own drive table turns the top 10 phase bits into the code, and the
codes are packed into the 20-bit word. The setup of the next tile runs while the
current one streams, so a line streams at one word per cycle with no gap at tile
edges. Until the first swap after a reset, and while ``DRIVE_LOADED`` is 0, the
renderer sends ``FIXED_CODE``.

The output FIFO holds 8 words. The renderer starts a word only with a free FIFO
place counted for it (a credit), so ``phase_*_ready`` only pops the FIFO and
never stalls the SRAM pipeline.

Line-request latency, with the color idle:

========= ==========================================================
Cycle     Step
========= ==========================================================
0         request captured
1 to 2    tile-map read, cluster index selected
3 to 4    lens-table read
5 to 8    tile setup (offsets, products, wavelength scale, sums)
9         setup state moves to the generators
10        first generator step
11 to 12  phase-to-drive read, codes packed
13        output register drives ``phase_*_valid``
========= ==========================================================

Line 0 first asks the frame control unit whether to swap, which adds one cycle.

``GENERATORS`` (per color, 2 to 3) sets the number of pixel generators and drive
tables. Two give the 20-bit streams and 21 SRAMs of this block. With three,
``phase_*_data`` has 30 bits, word ``m`` holds pixels ``3m``, ``3m+1`` and
``3m+2`` in bits 9:0, 19:10 and 29:20, a line is 1,366 words, and the last
word's two places past pixel 4095 hold 0. Trial synthesis counted about 37,400
cells at two generators and 42,700 at three, both well below the 50,000 first
planned, so ``GENERATORS`` is 2 and the planned size is corrected to about
37,000 cells rather than the ports widened.

Memories
--------

Every SRAM sits behind a wrapper (``lse_ram_*``). Read data is valid in the
cycle after the read.

Each wrapper clocks its macro through a clock gate of its own, whose enable is
the macro's own enable: ``ce_in``, or ``ren_in`` and ``wen_in`` for the row
store's read and write ports, which have a gate each. The gate is therefore
open in exactly the cycles that access the macro, and also in reset and shift,
as every gate is. A registered copy of the access would open the gate a cycle
late, and the tile map's line-0 read, which is decided in the cycle of
``line0_ack``, would lose its word (DR-20). The enables come from registers of
the same slice and from the register bank through a few gates, so they meet the
gate's setup with room to spare. Between accesses a macro keeps its read data,
since it changes ``rd_out`` only on an access. The drive tables' held read data,
the lens data routed by the bank of the read, and the allocator's and solver's
cluster-list words therefore see the values that a free-running clock would
give them.

====================== ============================ ======= ===================================================
Memory (instance)      Macro                        Count   Users, in priority order
====================== ============================ ======= ===================================================
Row store              fakeregfile_128x64 (1R1W)    3       detector alone
(``u_row_store``)
Cluster list           fakeram_256x128              3       register port; then detector during a frame,
(``u_cluster_list``)                                        solver and allocator after it
Tile map               fakeram_256x128              3       renderer; register port; allocator
(``u_tile_map``)
Lens bank A, B         fakeram_256x64               6       renderer (front bank); register port; allocator
(``u_lens_a``, ``_b``)                                      (back bank)
Drive tables           fakeram_256x64               6       register port; renderer
(``u_drive``)
====================== ============================ ======= ===================================================

Word formats:

================ ================================================================================
Memory           Fields
================ ================================================================================
Row store        19:0 S, 41:20 MX, 63:42 MY
Cluster list     19:0 demand S, 41:20 MX, 63:42 MY, 68:64 cx, 72:69 cy, 99:80 allocation, rest 0
Tile map         bank in address bit 7; tile ``16w + k`` of the bank in bits ``8k+7:8k`` of word ``w``
Lens element     11:0 tx, 22:12 ty, 47:32 focal term a, rest 0
Drive table      entry ``4w + s`` in bits ``16s+9:16s`` of word ``w``, rest 0
================ ================================================================================

Clocks, resets and test
-----------------------

``clk`` is the core clock and ``reg_clk`` the register port's. They are
asynchronous. The register request crosses into the core through a two-stage
synchronizer, and the acknowledge returns through another. Address, write data
and read data are held stable by the handshake while they cross, and are taken
only behind the synchronized request or acknowledge.

Each domain has its own reset synchronizer, with an asynchronous assert, and a
third brings the core reset onto ``reg_clk``. The synchronized core reset is
registered again in each color slice and acts synchronously, because ASAP7 scan
flip-flops have no asynchronous reset. The port registers behind ``lum_ready``,
``line_*_ready`` and ``phase_*_valid`` are the exception. The synchronized core
reset also clears them asynchronously, so that no port takes a transfer at an
edge where ``rst_n`` is already low, and the layout gives each a scan
multiplexer in front of its data pin. The register port raises ``reg_ack`` only
while its copy of the core reset is released. An acknowledge that crosses while
the core reset asserts may belong to an access that the reset undid, so the
request stays up and the core serves it again after the reset. Every
unit and generator, every SRAM clock pin and the register bank has its own
clock gate (``lse_clock_gate``, around ICGx1), whose enable is forced on while
its slice is in reset, so every gated register sees the reset. Its test enable
is ``scan_en``, so that shift clocks every register and every SRAM branch.

No clock gate drives another: every gate takes the ungated ``clk``. The row
store's gates are therefore fed from ``clk`` rather than from the detector's
gated clock. Their enables imply the detector's own, so the row store is
clocked in no cycle in which the detector's gate is closed. A gate under
another gate would add a cell to its branch and leave an unsized gate on the
gated net (DR-21).

The register bank's command, configuration and read-back registers load only
during a register access. Their gate opens in the cycle in which an access
starts and stays open until the bank returns to idle. The handshake state, the
acknowledge, ``STATUS`` and the memory request stay on ``clk``.

All registers but the three reset synchronizers and the unused spare flops are
scanned, in eight chains. The
register-clock registers end chain 7 behind a lockup latch. In shift mode the
tester drives ``clk`` and ``reg_clk`` from one 10 ns source in phase.
``scan_mode`` holds the synchronized resets inactive.

Floorplan and clocking
----------------------

The outline is a 4:1 strip between the HDR image pipeline (north) and the
modulator drive block (south). The first plan assumed 7,500 um2 of cells and
17,697 um2 of macros at 52% utilization, a core of about 440 x 110 um. The
outline was fixed at RTL freeze from the measured netlist: 6,276 um2 of cells
(each flop counted at the area of its scan twin) and 17,696 um2 of macros fill
52% of a core of 429.408 x 107.460 um, 398 rows of 7,952 sites, inside a margin
of 2.16 um (eight rows), a die of 433.728 x 111.780 um. The layout's settings
hold these sizes themselves, so that no later netlist or setting moves the
outline, and the floorplan stops if the cells would fill more of the rows' free
area than the placement density (55%); at freeze they fill 31.4%. Three color
slices of about 147 um stand side by side, red west, green under the clock pin,
blue east. In each slice, from west to east: the row store, channel A
(detector, solver, allocator), the cluster list and the tile map back to back,
channel B (renderer front end), the lens column (A over B) and the drive-table
column back to back, and channel C (generators, output FIFO, south stream pins).

Macros stand upright from y = 11 to 99 um. Their pins face the channel that uses
them. Per slice the macros take 75.2 um of width, and back-to-back pairs about
8 um with their halos, which leaves about 21 um between macro edges, 17 um
placeable, for each channel.

``clk`` enters at the north midpoint. A root buffer there drives a binary
trunk along the band north of the macros: two buffers at a quarter and three
quarters of the core width, four at its eighths, and below each of these two
taps, eight in all, one per 54 um of width. The trunk and tap nets route on M6
and M7 at double spacing. These layers allow no width between 32 and 160 nm, so
the trunk keeps the single width. Each tap is a column of three buffers, which
share the tap's loads from south to north so that no tap net spans the core's
height.

Below its tap every register has one gate stage. Each unit's clock gate is
copied for each group of up to 160 of its registers within a tap's reach, and
the copies share the unit's enable and test enable. The registers without a
gate get a buffer at the same place in the tree. The gate stages are LVT ICGx3
gates and BUFx12f buffers.

Every stage drives the same two levels below it. BUFx16f branch buffers stand
beside the stage, one for every eight leaves, so that the gate drives a short
net and the branch buffers drive the long wires. Each leaf buffer drives up to
24 registers, cut into equal groups by halving the stage's registers across
their wider side, and stands at the middle of its group. The leaf buffers are
sized from BUFx4 to BUFx12f on the placement estimates, so that the leaves of a
stage end together. Stages that the clock reaches early are padded after the
gate with delay cells or buffers until the last register of every stage lies
within 6 ps of the latest. The padding runs on the placement estimates after
the tree and again on the global routes. Every clock cell is LVT.

Each SRAM clock pin belongs to the free stage of its tap and hangs on a branch
of two cells: a buffer beside the stage and the pin's own clock gate, an ICGx3,
beside the macro. The buffer takes the clock from the stage's input, the tap
net, and is sized so that the macro's clock comes 3 ps ahead of the last
register of its stage. The sizing runs after the padding, on the placement
estimates and again on the global routes.

Every flop of ``clk`` has seven clock cells between the port and itself (root,
two trunk levels, tap, gate stage, branch and leaf) and every SRAM clock pin
six (root, two trunk levels, tap, branch buffer and gate). Only the pads add to
them, one to three on a flop's path and none on an SRAM's. The clock report
counts them on every layout. The gate takes about 62 ps at SS with the macro's
25 fF pin, against about 20 ps for the BUFx12f that drove the pin before, so it
stands in the place of a stage as well as of the buffer. With the gate in the
place of the buffer on a branch below the stage, the SRAM pins landed up to
39 ps after the last register of their stages on the placement estimates at
SS, even with the fastest first buffer, and every ps of it is hold lost on the
macro's inputs (DR-22). Taken from the tap net, the branch lands the SRAM pins
between 11.2 ps after and 13.5 ps before the last register of their stages at
SS, and 1.6 to 17.8 ps before it at FF, after global routing in the release 1.1
run, and the macros' inputs keep 20.5 ps of hold at FF before detailed
routing. Under 5% OCV the uncommon part of a launch and capture pair between a
flop and an SRAM holds a gate where the flop's path holds a stage and a leaf,
so the derate's pessimism there follows about 60 ps of cells of another kind.
The register paths into and out of the SRAMs are timed with it. ``reg_clk``
has its own two-level tree from the tree builder.

The insertion budget at SS was 130 ps for the trunk and 170 ps for the local
trees, against 350 ps. In the layout of release 1.1, at SS on
sign-off's parasitics, the tap buffers put out the clock at 173.8 to 195.3 ps
and the registers and SRAM pins see it at 286.0 to 318.5 ps: the trunk takes 44
to 65 ps more than its budget, and the local trees take 91 to 145 ps of their
170. Most of the trunk's time is in its four buffer levels, each 25 ps or more at SS even with a sharp edge,
and a quarter in the wires. A trunk without the quarter-point level, fed by two
root buffers, and with the tap buffers in the band, came 14 to 19 ps earlier at
every corner but gave 1.5 to 1.7 ps more skew, so the binary trunk stays.

Signals route on M1 to M7. Power uses M1 and M2 rails and M8 and M9 straps, fed
from bump sites every 50 um in two rows along the strip. M9 straps repeat every
6 um per net, so that every SRAM column has at least two of each net over it.
Over each SRAM, and only there, vertical M5 straps cross all of its M4 supply
stripes and horizontal M6 straps tie them together, with stacks of up to 5 x 5
cuts to M9. M8 runs in two corridors without rows, at a quarter and three
quarters of the core height. The drop is judged with each SRAM drawing 1.5 mW
at any activity. Sign-off adds that to each macro on top of the clock energy of
its view at the workload's activity, so the drop it reads is at or above this
assumption, with or without the SRAM clock gates. The 3% static drop is split
into 2.2% for M8 and M9, 0.5% for via stacks and rails, and 0.3% reserve.

Timing budget
-------------

At SS the period of 800 ps leaves 772 ps after 28 ps of setup uncertainty,
before 5% OCV on cells and nets and 10% on the macros. North inputs arrive
320 ps into the cycle and south ones 400 ps, 40% and 50% of the period, so
every port has a register within about 30 um of its pin and no logic in front
of it. The constraints take the period and each edge's budget from one
variable each. Configuration crosses the strip through
one register stage per slice, and the pixel broadcast through one register
stage every 110 um or so.

Hold is closed at FF with 8 ps of hold uncertainty and 5% OCV. The route stage
repairs hold to a margin of 4 ps on the global routes. Extracted, those routes
left 36 endpoints between 5 and 12 ps at FF, among them the register port's
inputs, whose margin the zero minimum input delay at the mean clock arrival
sets. Timing the block flat in the chip can read a few ps less hold inside it
than timing it alone, so the ECO stage then times the routed design on its
extracted wires and puts one HB1 delay cell in front of every endpoint that
meets hold by less than 12 ps, where setup keeps at least 60 ps. The port
budgets are referenced to the register nearest the mean clock arrival over the
corners loaded when the constraints are read, so the stage first lists the
endpoints under the margin with FF alone loaded and the extracted wires read
before the constraints, as sign-off times them, and then inserts the cells
with both corners and both modes loaded, taking every endpoint that either
session puts under the margin. It routes only
the changed nets. An endpoint left under 12 ps, because its setup keeps less
than 60 ps or three rounds did not lift it, stops the stage unless the run
record lists it as open with both slacks (``runs/hold_open.txt``). Each cell adds 12 to 39 ps at FF (median 14 ps) and 27 to
85 ps at SS (median 30 ps). Every endpoint that gets one has at least 60 ps of
setup before it, and sign-off times setup again afterwards. The margin leaves
the block about 12 ps of hold at FF on sign-off's parasitics.

The 1.25 GHz grade
------------------

The 1.25 GHz grade is release 1.3's function laid out anew from the RTL at a
core period of 800 ps, as a drop-in for the projector line's high-frame-rate
model: the same ports, outline, pin positions and pin order. Releases 1.2 and
1.3 made their changes as patches and ECOs on the layout of the release before
(sections on release 1.2 and release 1.3 below). Both changes are now part of
the RTL, the reference model and the testbench, so ``CLUSTERS_LOST`` and
``LOST_MASK`` are registers of the block like any other.

The grade keeps release 1.1's floorplan, clock structure, power grid and flow.
The period and the port budgets are the constraints' only changes. Laid out
unchanged at 800 ps, the placed design met setup at SS in every class of path
with ideal clocks, the worst class (tile setup) by 19.8 ps (record "The 1.25 GHz
grade, first layout"). The line request therefore keeps its two spare cycles
(14 of 16), and no path of the RTL changed for timing. Timing repair closes
every class by sizing and buffering, in RVT and LVT. SLVT is left to synthesis,
which takes it for about 0.7% of the cells.

Spare cells are sown in the placement stage, as release 1.2 sowed them on its
routed layout: clusters of the sixteen cells given under release 1.2 below,
chosen by the same rule, so that every register lies within 30 um of one.
Their gates and tie nets are kept from timing repair. The spare flops stay
free for the clock tree builder, and their inputs and clock are tied low.

Earlier releases
----------------

Releases 1.2 and 1.3 were built from the 1.0625 GHz grade's tree, which the
repository's history keeps with their patches and layout scripts. This section
gives how they were made.

Release 1.2
~~~~~~~~~~~

Release 1.2 is release 1.1's routed layout with one functional change and a
field of spare cells, both made as an ECO. The RTL, the testbench, the
constraints and the flow's scripts of that tree stayed as they were at
release 1.1, so that ``make`` rebuilt that layout, and the build stopped
unless its final DEF had release 1.1's checksum. The change to the RTL, the
reference model and the testbench was a patch, ``eco/clusters_lost.patch``, which
``make eco-src`` applied to a copy. The change to the layout is a script of its
own on the routed database. Release 1.2 is signed off with its own
configuration, which holds the same limits and a table of what the ECO must
keep.

Lost clusters
^^^^^^^^^^^^^

``STATUS.CLUSTERS_LOST`` gathers the replacements and drops of all three colors
into one bit that firmware can poll. Each detector flags the cycle in which it
replaces or drops a cell, which is the cycle in which ``REPLACED`` or
``DROPPED`` counts it: the state is ``ACT``, the cell is above threshold, the
list is full, and the frame is neither in reset nor restarted by ``lum_sof`` in
that cycle. The register bank ORs the three flags into bit 2 of its status
register at the same edge, beside bits 0 and 1, with the same rule that an
event wins over a clearing write. The register is clocked by the ungated
``clk``, because the register bank's gated clock runs only during an access and
a detector's gated clock stops while the detector is idle, which is when
firmware clears the bit. The flags are taken from the decisions, not from the
counts, so a cleared bit stays 0 while the counts of the same frame remain.
The interface document gives the cycle in which a read sees the bit.

In the netlist each detector already decodes the state and the reset and
restart terms for its counters, so the flag is one AND3 of that decode and the
two flags' inverted outputs. The OR, the bit's next state (the gate of
``status[0]`` with a NOR3 for the clearing write) and the read path (a NOR3 for
the STATUS address, an AND3 that lets a color block's read take bit 2 as before,
and an AO31 into the read data of ``x_rdata[2]``) add seven cells and the scan
flop ``u_regbank.status[2]``. ``eco/status_lost.tcl`` names each cell and
connection beside the RTL line it implements.

The flag of the far color crosses up to 185 um of the strip to the register
bank as one combinational path, with no register on the way, since a new
register must take its clock from the stage of ``status[1:0]``. Timing repair
of the new nets alone buffered four of them. On the ECO's own extraction the
path keeps 83.5 ps of setup at SS and the new read path into ``x_rdata[2]``
27.5 ps. In sign-off's timing neither is the worst path, which is release
1.1's at 30.7 ps.

The new flop takes its clock from a leaf of the stage that clocks
``status[1:0]``, the one whose registers lie nearest to it, so it has the seven
clock cells of every flop. Its scan input follows ``status[1]`` in chain 4,
which grows from 1,089 to 1,090 flops, and the ECO rewrites the scan report to
match.

How the ECO is made
^^^^^^^^^^^^^^^^^^^

``make eco-layout`` reads release 1.1's final database and removes the fill.
It adds the patch's cells at the middle of what each connects to, and then the
spare clusters. The detailed placer moves only the new cells, into free sites,
and no start cell moves or changes its type. Timing repair may touch only the
patch's cells and nets, and the stage names each cell it adds.

Only the nets of new cells and the nets that lost a pin are routed. The router
can move the wires of other nets to make room, so the ECO routes in a separate
session from the patched DEF, in which every other net's wires stand as
obstructions and the net itself is taken out. The routed nets are then put
back into the patched DEF beside the other nets, whose wiring is unchanged
text. A net that only gained a pin keeps its wires and gains a branch. A check
of the whole spliced layout counts the rule violations. Where any is left, the
next round moves the new cells beside it to other sites, and routes a named net
anew from scratch. New cells keep off the rows under other nets' M2 wires,
since their pins and the scan flop's inner M2 shapes would meet them. The
build ends after the first clean round, or fails after six. Finishing then
fills every gap with the flow's own script, and fill is named by row and site,
so only the fill in gaps that took a new cell differs.

Spare cells
^^^^^^^^^^^

Spare cells let a later change be made in metal alone. A cluster holds one cell
of each of 16 types, chosen from those that the netlist uses most:

====================== ============================== ===========
Function               Cell                           Inputs tied
====================== ============================== ===========
inverter               INVx1_ASAP7_75t_R              low
buffer                 BUFx2_ASAP7_75t_R              low
NAND2, NOR2            NAND2x1, NOR2x1 (R)            low, high
NAND3                  NAND3x1_ASAP7_75t_R            low
AOI21, OAI21           AOI21x1, OAI21x1 (R)           low, high
AOI22, OAI22           AOI22x1, OAI22x1 (R)           low, high
XOR2, XNOR2            XOR2x2, XNOR2x2 (R)            low, high
two-input multiplexer  AO22x1_ASAP7_75t_R             low
multiplexer with hold  AO32x1_ASAP7_75t_R             low
scan flop              SDFHx1_ASAP7_75t_R             low
tie-high, tie-low      TIEHIx1, TIELOx1 (L)           --
====================== ============================== ===========

The cell library has no multiplexer, and the netlist builds its multiplexers
from AO22 and AO32, so those stand in. Every input of a spare is tied to its
own cluster's tie cell, so that a change in metal can cut it and join it to a
new net. Outputs are left open. A spare flop's clock, data, scan input and scan
enable are tied low, so it is on no chain and has no clock. Every spare is named
``spare_cNN_TYPE``, and keeps its name once a change uses it. The project's
clock report, floorplan and scan check, scan shift preparation and power split
leave out only the unused spares: a spare is unused while no output drives a
pin and every input is on a spare tie cell, and a tie cell is unused while it
ties nothing but unused spares. Each prints how many spares are used and how
many are not. A used spare is judged like any other cell, so a used spare flop
without a clock or off every chain fails.

Cluster centers are chosen greedily from 5 um bins that hold registers and at
least 12 um2 of free rows. Each center is the bin that reaches the most
registers not yet within 26 um of a center. This gives 32 clusters, 512 cells
or about 1.1% of the design's cells, spread over the channels of all three
slices and the top. After legalization every register lies within 28.6 um of
a cluster's center, and the stage fails if one lies beyond 30 um. Spares switch nothing,
so they add only leakage.

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2's routed layout with one functional change made in
metal alone, from release 1.2's spare cells. No cell is added, removed, moved or
resized, and the fill stays as it is, so every base layer is release 1.2's.
As for release 1.2, that tree's RTL, testbench, constraints and flow
scripts, and release 1.2's files in ``eco/``, stayed as they were, and ``make``
rebuilt release 1.1 and then release 1.2 to their recorded checksums. The
second change to the RTL, the model and the testbench is ``eco/lost_mask.patch``,
which ``make metal-src`` applied to a copy of release 1.2's patched sources.
The change to the layout is ``eco/lost_mask.tcl``, a netlist patch that names
for every spare it uses the cluster, each pin's old tie and its new net, and
every pin of an existing cell that moves, beside the RTL line it implements.
Release 1.3 is signed off with its own configuration, which holds the same
limits and a frozen table that keeps base layers, placement, pins, pin order
and outline, and the layers M8, M9, V7 and V8, which the change does not touch.

Lost-cluster mask
^^^^^^^^^^^^^^^^^

Firmware that steers only some colors, such as a color with a budget of 0 or
one whose laser is off, finds ``STATUS.CLUSTERS_LOST`` set every frame by the
colors that it does not steer. ``CONTROL`` bits 3:1, ``LOST_MASK``, hold one bit
per color (bit 1 red, bit 2 green, bit 3 blue). A replacement or drop in a
color whose bit is 1 does not set ``CLUSTERS_LOST``, while ``REPLACED`` and
``DROPPED`` count it as before. The mask is written with ``DRIVE_LOADED`` by the
same write and has the same reset and the same gated clock. A mask written at an
edge applies to events from the next edge on, so an event at the edge of the
write is judged by the mask from before it. Masking a color does not clear a
``CLUSTERS_LOST`` that is already set. With the mask at 0 every register and
port behaves as in release 1.2.

The change in metal
^^^^^^^^^^^^^^^^^^^

The change takes 22 spares from three clusters beside the register bank, c20,
c04 and c05. Each mask bit is a spare scan flop in the cluster whose flop lies
nearest a leaf of the mask's gated clock:

============================ ============================================= ============
Function                     Cells                                         Clusters
============================ ============================================= ============
mask flops                   SDFHx1, one for each color                    c20, c04, c05
next state of each flop      NAND3 and OAI21, or NOR2 and AO32             c20, c04, c05
write enable copies          BUF, two                                      c04, c05
masked loss into ``status``  AOI22 (red, blue), NAND2 (green)              c05, c20
CONTROL read decode          AOI22, NAND3                                  c20, c04
read data bits 1 to 3        AO22 (bit 1), AO22 (bit 2), AO32 (bit 3)      c04, c20, c20
mask bit 2 for its read      INV                                           c04
slew repair                  BUF, and INV twice as an inverter pair        c20, c05, c20
============================ ============================================= ============

The unused inputs of a used spare stay on its cluster's tie cells, and
``AO22`` and ``AO32`` serve as AND and OR gates with their second term tied low
or with one net on two pins. Thirteen pins of existing cells move: the scan
inputs of the three flops that now follow a mask flop, four inputs of release
1.2's next-state gate of ``status[2]``, the three inputs of release 1.2's NOR3
of the loss flags, and one input each on the read data of bits 1, 2 and 3.

The loss flags enter release 1.2's next-state gate of ``status[2]`` directly,
through an AOI22 for red and blue and a NAND2 for green, in place of the NOR3
and buffer that release 1.2 put on them. Those two cells now drive nothing.
The NOR3's inputs move to c20's tie-low, so that the loss nets no longer carry
its load. On the change's own extraction the path into ``status[2]`` keeps
97.7 ps of setup at SS, against 83.5 ps before the change.

Each read data bit takes the mask in the cell that adds the fewest picoseconds
to its worst path. Bit 2 joins release 1.2's STATUS term of the read gate,
whose input has over 300 ps to spare. Bit 1 is an AO22 after the inverse of
the read data, and bit 3 an AO32 on the input of the read data's AND5 that has
272 ps to spare, against 104 ps on its other inputs. The paths into
``x_rdata[1:3]`` keep 25 to 35 ps at SS on the change's own extraction, and
no path that the change touches is the worst of the block.

Each mask flop takes its clock from the leaf of drive_loaded's gated clock whose
sinks lie nearest it, and each leaf takes one flop. Before routing, the stage
checks each leaf's added load times its driver's slope against the headroom to
the 60 ps clock-pin slew limit at TT:

================================================ ========= ========= ======== ===========
Leaf                                             Load, fF  Added, fF Slew, ps Planned, ps
================================================ ========= ========= ======== ===========
``..._u_gate_bank_u_icg_tap3_0_1`` (bit 1)         15.09      1.63     18.9       20.2
``..._u_regbank__0226__5`` (bit 2)                 16.01      0.79     19.2       19.8
``..._u_gate_bank_u_icg_tap3_0_5`` (bit 3)         15.57      0.73     18.3       18.8
================================================ ========= ========= ======== ===========

A spare buffer on the clock would add an eighth clock cell, so none is used,
and each mask flop has the seven clock cells of every flop. The flops are
stitched into chain 4, which holds ``drive_loaded`` and no lockup latch, each
between two neighbours of the chain near it. Chain 4 grows from 1,090 to 1,093
flops, and the stage rewrites the scan report.

Two flop outputs reached 0.33 and 0.46 ns of slew at SS on their way to other
clusters, over the library's 0.32 ns. A spare buffer takes the far loads of
bit 1, and an inverter pair those of bit 3. No hold repair was needed: every
new endpoint keeps at least 22 ps of hold at FF.

How the change is made
^^^^^^^^^^^^^^^^^^^^^^

``make metal-layout`` stops unless release 1.2's final DEF has its recorded
checksum. It checks each mask flop's clock leaf and its slew headroom, reads
release 1.2's final database, applies the netlist patch and checks that no cell
moved or changed its type. Only the nets that the change touches are routed:
nets that lost a pin are routed anew, and nets that only gained one keep their
wires and gain a branch. As for release 1.2, they are routed in a separate
session in which every other net's wires stand as obstructions, and spliced
into the patched DEF, where a check counts the rule violations of the whole
layout. A round with any left routes the named nets anew, up to four rounds.
The fill is left in place, and finishing adds none.

After the change 490 spares are left, and the release record gives them by
type and cluster.
