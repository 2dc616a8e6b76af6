Interface
=========

chiniot-lse takes the target luminance map of an HDR frame on its north edge and
gives three phase streams, one per laser color, on its south edge. Its
configuration and status sit behind a register port on the west edge. This page
gives everything that can be seen at those ports, so that you can drive and
check the block from it alone.

Numbers are decimal unless written as ``0x``. A cycle is one period of ``clk``
unless the text names ``reg_clk``.

Ports
-----

======================== ===== ===== ========= ===================== =================================
Port                     Dir   Bits  Edge      Timed by              Use
======================== ===== ===== ========= ===================== =================================
``clk``                  in    1     north     clock                 core clock, 1.25 GHz
``rst_n``                in    1     north     asynchronous          core reset, active low
``lum_valid``            in    1     north     ``clk``               luminance pixel valid
``lum_ready``            out   1     north     ``clk``               luminance pixel accepted
``lum_sof``              in    1     north     ``clk``               first pixel of a frame
``lum_data``             in    36    north     ``clk``               red 35:24, green 23:12, blue 11:0
``phase_r_valid``        out   1     south     ``clk``               red phase word valid
``phase_r_ready``        in    1     south     ``clk``               red phase word taken
``phase_r_data``         out   20    south     ``clk``               two drive codes, even pixel 9:0
``line_r_valid``         in    1     south     ``clk``               red line request valid
``line_r_ready``         out   1     south     ``clk``               red line request accepted
``line_r_index``         in    11    south     ``clk``               red modulator line, 0 to 2047
``*_g_*``                                                              green, as the red ports
``*_b_*``                                                              blue, as the red ports
``reg_clk``              in    1     west      clock                 register-port clock, 100 MHz
``reg_rst_n``            in    1     west      asynchronous          register-port reset, active low
``reg_req``              in    1     west      ``reg_clk``           four-phase request
``reg_write``            in    1     west      ``reg_clk``           1 for a write, 0 for a read
``reg_addr``             in    10    west      ``reg_clk``           word address
``reg_wdata``            in    32    west      ``reg_clk``           write data
``reg_ack``              out   1     west      ``reg_clk``           four-phase acknowledge
``reg_rdata``            out   32    west      ``reg_clk``           read data, valid while ``reg_ack``
``scan_en``              in    1     west      shift mode only       scan shift enable
``scan_mode``            in    1     west      shift mode only       test mode, holds resets inactive
``scan_in``              in    8     west      shift mode only       scan chain inputs
``scan_out``             out   8     west      shift mode only       scan chain outputs
======================== ===== ===== ========= ===================== =================================

Every output comes straight from a flip-flop, and every input but
``phase_*_ready`` goes straight into one. ``phase_*_ready`` pops the output FIFO
in the same cycle, so it passes a few gates of the FIFO's pointer logic inside
its slice. In functional use ``scan_en`` and ``scan_mode`` are held low.

Streams
-------

Every stream uses valid and ready. A transfer takes place on each rising edge of
``clk`` where both are high. Once valid is high the sender holds it and the data
until the transfer. The block never lowers ``lum_ready`` or ``line_*_ready`` in
response to a valid, so these may be high without a valid.

Luminance input
~~~~~~~~~~~~~~~

A frame is 512 x 256 pixels in raster order, x fastest, 131,072 transfers. The
first pixel carries ``lum_sof``. Each 12-bit component belongs to one color.

* ``lum_sof`` always starts a new frame. If the previous frame had fewer than
  131,072 pixels, it is dropped with its clusters and status bit
  ``SHORT_FRAME`` is set.
* A frame is complete with its 131,072nd pixel. ``lum_ready`` then stays low
  until all three colors have finished that frame's allocation (about 40,000
  cycles after the last pixel, longer while a committed frame waits for its
  swap, see `Frames and banks`_).
* A pixel without ``lum_sof`` that arrives when no frame is open (after reset,
  or after a complete frame) is taken and discarded, and ``DISCARDED`` is set.
* ``lum_ready`` can also fall for a few cycles inside a frame while the
  highlight detector catches up with a full cluster list. After the 131,071st
  pixel it stays high for one more cycle, so at full rate the last pixel follows
  at once. From the cycle after that it is low in every other cycle until the
  last pixel or a ``lum_sof`` is taken, and in the cycle after such a
  ``lum_sof``, because a transfer is seen only one cycle after it happens.

Phase output
~~~~~~~~~~~~

Each color answers its line requests in the order accepted. A line is 4096
modulator pixels, sent as 2048 words. Word ``m`` holds the drive code of pixel
``2m`` in bits 9:0 and that of pixel ``2m+1`` in bits 19:10. Nothing marks the
end of a line: the receiver counts 2048 words.

``phase_*_ready`` may be low at any time for any length. Words are held in an
output FIFO, so a stall never loses or repeats a word.

Line requests
~~~~~~~~~~~~~

A request names one modulator line (``line_*_index``, 0 to 2047). The block
holds at most one request beside the line it is sending. A line is being sent
until its last word is taken at the port, so at most two lines are accepted and
not fully sent. ``line_*_ready`` is low while such a request waits.

With the color idle, the output FIFO empty and ``phase_*_ready`` high, the first
word of the line is valid at the port no later than 16 cycles after the edge that
accepted the request. The count is the number of rising edges from the accepting
edge to the first edge at which ``phase_*_valid`` is high with that word, so a
word valid at the very next edge counts 1. The design gives 13, and 14 for
line 0, which first settles the bank swap.

``line_*_ready`` may also fall for single cycles while a line streams, because
the request is registered at the pin and room is kept for one more.

A request accepted while a line streams is answered after that line's last word.
The words of the two lines follow each other without a gap when
``phase_*_ready`` stays high.

Output content
--------------

The phase of modulator pixel ``u`` (0 to 4095) of line ``v`` (0 to 2047) is
computed from the lens element of its tile. The tile is column ``u / 64`` of
tile row ``v / 64``, number ``t = 64 * (v / 64) + u / 64``. The tile map gives
the tile's cluster index ``k``, and the lens table gives that cluster's centroid
(``tx``, ``ty``) and focal term ``a``. With the color's wavelength ratio ``W``:

.. code-block:: none

   a_scaled = (a * W) >> 10
   phase    = (a_scaled * ((u - tx)^2 + (v - ty)^2)) mod 2^26
   code     = drive_table[phase >> 16]

The phase has 16 fraction bits, so its top 10 bits index the 1,024-entry
phase-to-drive table. Index 255 is the flat element, with ``a = 0``, so its
tiles get ``drive_table[0]``.

A color sends ``FIXED_CODE`` in both halves of every word of a line if, when the
line starts, its front banks have never been swapped in since reset, or
``CONTROL.DRIVE_LOADED`` is 0.

Register port
-------------

Protocol
~~~~~~~~

The port is a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``,
   and raises ``reg_req``. It holds all of them until ``reg_ack`` rises.
2. The block performs the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from that edge until ``reg_ack`` falls. For a write it
   reads 0.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again once it
   sees ``reg_ack`` low.

Every access is performed exactly once and acknowledged once. ``reg_ack`` stays
high until ``reg_req`` falls, whatever happens to the core meanwhile. An access
takes about 4 ``reg_clk`` cycles and 6 core cycles from ``reg_req`` to
``reg_ack``, more when it waits for an SRAM. ``reg_clk`` may stop between
accesses, once ``reg_ack`` is low.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes, and
are acknowledged like the others. Unused bits read 0.

======= ================ ====== ============================================================ ============
Address Name             Access Bits                                                          Reset
======= ================ ====== ============================================================ ============
0x000   ``ID``           RO     31:0 block identifier                                         0x4C534531
0x001   ``CONTROL``      RW     0 ``DRIVE_LOADED``: the drive tables hold valid codes;         0
                                3:1 ``LOST_MASK`` (1 red, 2 green, 3 blue)
0x002   ``STATUS``       RW1C   0 ``SHORT_FRAME``, 1 ``DISCARDED``, 2 ``CLUSTERS_LOST``;        0
                                write 1 to clear
0x003   ``FRAMES``       RO     15:0 commits since reset, wrapping                             0
0x004   ``DRIVE_INDEX``  RW     8:0 ``PAIR``, 18:16 ``COLORS`` (16 red, 17 green, 18 blue)     0
0x005   ``DRIVE_DATA``   WO     9:0 code of entry ``2*PAIR``, 25:16 code of entry            reads 0
                                ``2*PAIR+1``
0x006   ``MEM_ADDR``     RW     7:0 ``WORD``, 11:8 ``SELECT``, 13:12 ``COLOR``                  0
0x008   ``MEM_DATA0``    RO     bits 31:0 of the word last read                               0
0x009   ``MEM_DATA1``    RO     bits 63:32                                                    0
0x00A   ``MEM_DATA2``    RO     bits 95:64                                                    0
0x00B   ``MEM_DATA3``    RO     bits 127:96                                                   0
======= ================ ====== ============================================================ ============

Each color has a block of registers at ``0x010`` (red), ``0x020`` (green) and
``0x030`` (blue), at these offsets:

====== ================ ====== ======================================================= ==========
Offset Name             Access Bits                                                     Reset
====== ================ ====== ======================================================= ==========
0x0    ``BASE``         RW     11:0 base level, subtracted from each component          0x100
0x1    ``THRESHOLD``    RW     19:0 a cell whose demand exceeds this becomes a cluster  0x4000
0x2    ``BUDGET``       RW     27:0 steering budget, in demand units                    0x100000
0x3    ``FOCAL``        RW     15:0 focal term ``a`` of every lens element             0x0040
0x4    ``WAVE``         RW     11:0 wavelength ratio ``W``, 1.0 = 0x400                 0x400
0x5    ``FIXED_CODE``   RW     9:0 drive code sent before valid banks and tables        0x200
0x8    ``CLUSTERS``     RO     7:0 clusters found in the last complete frame            0
0x9    ``REPLACED``     RO     15:0 list entries replaced in the current frame          0
0xA    ``DROPPED``      RO     15:0 cells above threshold dropped in the current frame  0
0xB    ``LEVEL``        RO     19:0 water level of the last solve                       0
0xC    ``BANKS``        RO     0 front bank, 1 front banks valid                        0
====== ================ ====== ======================================================= ==========

``REPLACED`` and ``DROPPED`` saturate at 0xFFFF and clear at each ``lum_sof``.
A frame of 512 x 256 pixels has 512 cells, and the first 255 above threshold
fill the list, so a color takes at most 512 - 255 = 257 replacements and drops
in a frame and neither count reaches 0xFFFF.

``STATUS.CLUSTERS_LOST`` tells you that some color lost clusters since you last
cleared it. It is set by every cell that any color replaces or drops, at the
``clk`` edge at which ``REPLACED`` or ``DROPPED`` counts that cell, so a read
performed at any later edge returns it. A write of 1 to bit 2 clears it, unless
a cell is replaced or dropped at the edge at which the write is performed, and
then the bit stays set. Once cleared, the bit stays 0 until the next
replacement or drop, even while ``REPLACED`` or ``DROPPED`` still hold the
counts of the frame before. Like bits 0 and 1 it is kept on the core clock
whether or not the register port or the detectors are busy. A read and a write
whose ``reg_req`` rise at the same time against both clocks are performed at the
same ``clk`` edge. The read returns the values from before that edge, and the
write takes effect at it.

A color whose bit of ``CONTROL.LOST_MASK`` is 1 no longer sets
``CLUSTERS_LOST``, so that firmware which steers only some colors can poll the
bit for those. Its ``REPLACED`` and ``DROPPED`` count as before. The mask is
written with ``DRIVE_LOADED`` by the same write. It applies to replacements and
drops from the ``clk`` edge after the one at which the write is performed, so a
cell replaced or dropped at the edge of the write is judged by the mask from
before it. Setting a color's bit does not clear a ``CLUSTERS_LOST`` that is
already set: clear it with a write of 1 to bit 2 once the mask is written. A
``CONTROL`` read returns the mask in bits 3:1.

Both bits came to the block as changes to its 1.0625 GHz grade:
``CLUSTERS_LOST`` in release 1.2 and ``LOST_MASK`` in release 1.3. Release 1.1
had neither, and with the mask at 0, its reset value, every register behaves
as in release 1.2. The 1.25 GHz grade has both, with the behavior given here.
``CLUSTERS`` and ``LEVEL`` change when the detector and the solver finish a
frame. A configuration register takes effect when it is written. ``BASE`` is
taken with each pixel, ``THRESHOLD`` as each cell is judged, ``BUDGET`` when the
solve starts, and ``BUDGET`` and ``FOCAL`` for the allocation when the solve
ends. A frame uses one configuration if none of these is written from its
``lum_sof`` until ``lum_ready`` rises after it.

Drive tables
~~~~~~~~~~~~

Each generator reads its own copy of its color's 1,024-entry table. A table word
holds entries ``4w`` to ``4w+3``, entry ``4w+s`` in bits ``16s+9:16s``. You load
the tables a word at a time through a staging register. Set ``DRIVE_INDEX`` to
pair 0 with the colors to load, then write ``DRIVE_DATA`` 512 times. A write with
an even ``PAIR`` only stages its two codes. A write with an odd ``PAIR`` writes
the staged codes and its own into word ``PAIR / 2`` of every table of every
color in ``COLORS``. Each ``DRIVE_DATA`` write then adds 1 to ``PAIR``, wrapping
from 511 to 0. Set ``DRIVE_LOADED`` once all three colors are loaded.

Memory readback
~~~~~~~~~~~~~~~

A write to ``MEM_ADDR`` reads one SRAM word into ``MEM_DATA0`` to ``MEM_DATA3``
before it is acknowledged. ``SELECT`` picks the memory of color ``COLOR``:

====== =================================== ==========================================
SELECT Memory                              ``WORD``
====== =================================== ==========================================
0      cluster list (128 bits)             cluster index
1      tile map (128 bits)                 bank in bit 7, tiles ``16*(WORD%128)`` on
2      lens table, bank A (64 bits)        cluster index
3      lens table, bank B (64 bits)        cluster index
4, 5   drive table of generator 0, 1       table word
====== =================================== ==========================================

Other values of ``SELECT`` or ``COLOR`` read 0. For a 64-bit memory
``MEM_DATA2`` and ``MEM_DATA3`` read 0. Bank 0 is tile-map words 0 to 127 and
lens bank A, bank 1 words 128 to 255 and lens bank B. The word formats are in
the specification, section Memories.

Frames and banks
----------------

Each color keeps two banks of its tile map and lens table. The renderer reads
the front banks, and the allocator writes only the back banks. When all three
colors have finished an allocation, the new banks are committed together. The
commit is taken at the start of a modulator frame, that is when a color starts
line 0, as follows.

* The first color to start line 0 decides for all three. If a commit is waiting,
  it swaps to the new banks, and the commit is consumed. Otherwise it keeps its
  banks.
* Each other color follows that decision at its own next line 0. A color that
  starts line 0 a second time before all three have followed opens a new
  decision, and a color that still owes a swap makes it at its next line 0.
* No allocation writes a back bank while a commit waits or any color still owes
  its swap. The next frame's allocation and ``lum_ready`` wait meanwhile. Its
  solve runs, so ``LEVEL`` and the cluster list's allocations change. A waiting
  commit is never withdrawn.

So the three colors always show the same luminance frame, every frame that is
committed reaches the modulators, and a front bank is never written. The drive
block must start line 0 on every color, because a swap that one color owes holds
every later frame.
``FRAMES`` counts commits. ``BANKS`` shows each color's front bank and whether it
has swapped since reset.

Where requests meet
-------------------

=============================================== =============================================================
Case                                            Outcome
=============================================== =============================================================
Register access to an SRAM the pipeline uses    The register access takes one cycle. The detector, solver,
                                                allocator and drive-table reads skip that cycle. The order
                                                of the register read against pipeline writes is free.
Register access to the tile map or lens table   The renderer wins; the register access waits for a free
                                                cycle.
Allocator write against renderer read           The renderer wins and the allocator waits. No write is lost.
``DRIVE_DATA`` write while a line streams       The new word applies from some pixel of the line on; which
                                                pixel is free.
Line 0 of two colors in the same cycle          Both take part in the same decision, a new one if either
                                                opens one.
Commit and a line 0 in the same cycle           The line 0 decides on the state before the commit.
Line request while a line streams               Held, answered after the current line's last word.
``lum_sof`` while a frame is being solved       Cannot happen: ``lum_ready`` is low.
Configuration write during a frame              Applies to the pixels or steps after it; which is free.
=============================================== =============================================================

Resets
------

Both resets are asserted asynchronously and released synchronously, each by its
own synchronizer. Both clocks must run during a reset.

===================== ======================= ===============================================================
Reset                 Minimum length          What it does alone
===================== ======================= ===============================================================
``rst_n`` (core)      16 cycles of ``clk``    Every core register returns to its reset value, every frame,
                                              solve, allocation, line and output word in progress is
                                              dropped, and every valid mark (front banks, commit, drive
                                              tables loaded) is cleared. SRAM contents survive. From the
                                              moment ``rst_n`` falls, ``lum_ready`` and ``line_*_ready`` are
                                              low and no phase word is valid, so no transfer is taken at
                                              any edge of the reset. A register request that was not yet
                                              acknowledged when ``rst_n`` fell waits and is served after the
                                              reset, even if the core had performed it before. An
                                              acknowledged one keeps ``reg_ack`` high until ``reg_req``
                                              falls. After the reset, pixels are discarded until a
                                              ``lum_sof``.
``reg_rst_n``         4 cycles of ``reg_clk`` ``reg_ack`` falls at the first ``reg_clk`` edge of the reset and
(register port)                               stays low until the reset ends, and no request is taken. A
                                              request in progress is abandoned: a write that the core has
                                              already performed stays done. A request still high when the
                                              reset ends is taken then. The core and its streams go on
                                              undisturbed.
===================== ======================= ===============================================================

The core reset's length covers the synchronizer, the slice reset register, the
clock-gate latch and one edge of every gated register, with margin. After either
reset ends, an access or transfer may start in the first cycle.
