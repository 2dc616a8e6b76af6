Release 2.0.1 run
=================

This is the run of record of release 2.0.1, commit 13b2399. Release 2.0.1
completes the hand-off of release 2.0 (commit a72a6ea) and keeps its layout:
the RTL, the constraints and the flow are release 2.0's, and only the
testbench, its runs, the project's checks and the documents changed. The
``banks`` run now catches the two control mutants that release 2.0 left, the
routed design is timed by path class, and 21 DRC draws beyond the default one
were made on the release GDS before this run (record "DRC draws of release
2.0").

The run started from a fresh clone of commit 13b2399 beside the project's own
folder, so that the lock is compared, with an empty build folder, after the
DRC draws had ended. ``make signoff SIGNOFF_FLAGS=--record`` on 6 jobs built
the layout, reported placed and routed timing by path class, ran the ECO
stage's stop on a broken margin, the bench on the two planted mutants and the
lockstep comparisons with them, the whole sign-off run (47 minutes), the
project's own checks, the hand-off views with their checks, the picture and
the release bars, in 121 minutes (7,244 s), with exit code 0. It rewrote the grade's rows
of ``runs/signoff.csv`` with the same values. The final DEF has the sha256 b00c8c1e and the GDS
8f55831f, both equal to release 2.0's, so release 2.0's layout picture stands:

.. image:: ../doc/layout_routed.png

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS chiniot_lse_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack      setup +21.5 ps (func, SS, phase_r_ready), hold +11.1 ps (FF)
   PASS  clocks     port skew 31.9 ps at SS (at most 40), clock slew 54.9 ps at TT (at most 60)
   PASS  power      50.97 mW on the run test=workload,period_ns=0.800, mode func, corner TT
   PASS  ir         drop/VDD 1.2609 %, drop/VSS 1.2474 % (at most 3)
   PASS  drc        ran 258 rules, 0 markers beyond stock blocks (59,572 stock markers)
   PASS  gatesim    24 of 24 items passed (twelve runs on the synthesis and on the final netlist)
   PASS  bench      16 of 16 items passed (the runs took 40.0 s)
   PASS  coverage   lines 99.546 %, branches 99.102 %
   PASS  mutants    all 90 % (27 of 30), control 100 % (20 of 20)
   PASS  goals      pixel rate 7.5 (at least 7), line latency 14 (at most 16), die area 48482

.. code-block:: none

   classes: all (placed, ideal clocks, SS)     19383       0     18.7
   classes: all (routed, setup at SS)          19426       0     14.6
   classes: all (routed, hold at FF, func)     19405       0     12.0
   path-classes-routed-bad: every broken input failed and the setup session passed, as they must
   plant-bench: every plant failed its run, and the copy without a plant passed
   plant-streams: each plant changed the outputs; the lines above give the runs, words and shifts
   check: PASSED, the floorplan and scan targets are met   (512 spare cells unused; chains of 1,089 to 1,090)
   check-targets: PASS; check-targets-bad: every broken input failed and the unused spare flop passed, as they must
   port hold FF func: worst 11.9 ps from lum_data[1] to u_lum.in_data[1]$_DFF_P_/D
   port hold FF shift: worst 11.9 ps from lum_data[1] to u_lum.in_data[1]$_DFF_P_/D
   scan-sim: PASS; xprop-sim: PASS; each -bad target failed its broken inputs, as it must
   slvt hold: 89 have both; slvt-hold-bad: every broken input failed, as it must
   power-split-bad: every broken table and netlist failed, as they must
   check: PASSED, the views match the layout; check: every broken view failed, as it must
   release bars: SIGNOFF PASS chiniot_lse_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed

The testbench's runs
--------------------

Replayed under each surviving mutant of release 2.0, the ``banks`` run's
register reads started every 200 core cycles beside red's lines and every 100
through green's allocation, because each access of the register-port master
took a fixed number of register-port cycles. The renderer reads a tile-map word
every 32 cycles and the allocator writes a lens entry about every 36 to 40, so the
reads met neither. Each read now waits 0 to 7 idle register-port cycles first
(section Two control mutants of the testbench guide). No run was added, so the
bench keeps its twelve runs.

.. code-block:: none

   plant-bench: +test=banks +seed=13: BENCH FAIL with 3 errors, plant cluster-claim
   plant-bench:   ERROR at cycle 795405: front tile map beside a line (MEM_ADDR 0x017b): read 0x...7c7b7b7b, expected 0x...f5f5f5f5
   plant-bench: +test=banks +seed=13: BENCH FAIL with 2 errors, plant lens-grant
   plant-bench:   ERROR at cycle 732267: lens entry after reads (MEM_ADDR 0x12a1): read 0x...00000000, expected 0x...50002bc0bc
   plant-bench: +test=banks +seed=13: BENCH PASS with 0 errors, no plant
   plant-bench-bad: the passing run was reported, as it must be

The lockstep comparisons with release 1.3's RTL (``make plant-streams``) show
what else each mutant changes. With the cluster-list claim planted, the cycle
comparison differs on ``lum_ready`` for a few cycles in the ``budget_edges``
and ``backpressure`` runs, where the detector waits a cycle for the list, and
on the register reads of the ``banks`` run. In the stream comparison no
transfer of any stream moves (shift 0 to 0 cycles in all twelve runs), and
only three register reads of the ``banks`` run differ. The lens-grant plant
differs only in four register reads of the ``banks`` run, the two lost entries.

============================= ================= =================
Figure                        Release 2.0 run   Release 2.0.1 run
============================= ================= =================
Mutants, all                  27 of 30          27 of 30
Mutants, control              18 of 20          20 of 20
Surviving mutants             4, 5, 9, 99, 102  4, 5, 9
Line coverage                 99.546%           99.546%
Branch coverage               99.102%           99.102%
Bench's twelve runs           55 s              40.0 s
DRC windows judged            106 of 528        377 of 528 (22 draws)
============================= ================= =================

The bench's time follows the machine's load more than the runs: the ``banks``
run simulates the same 666 us as before, and CI on the release commit, run
beside this run, took 42.4 s. The mutant check's draw is the grade's own, with
the same 30 and 20 mutants as in release 2.0, and the ``banks`` run is the one
that catches both former survivors.

Routed timing by path class
---------------------------

``make path-classes-routed`` timed ``final.odb`` with propagated clocks and the
finish stage's ``final.spef``, each corner and mode in a session of its own, two
sessions side by side on two threads, in 11 s:

.. code-block:: none

   class              endpoints failing   WNS ps     TNS ps depth arrival ps  worst path (setup, func mode at SS)
   lens_tile_read            84       0     49.8        0.0    13      966.4  g_color[2].u_slice.u_lens_b.u_ram/rd_out[12] -> ...u_setup.offset_y[10]/D
   sram_read                250       0     68.5        0.0     5      956.9  g_color[1]...g_gen[1].u_drive.u_ram/rd_out[54] -> u_regbank.mem_data[54]/D
   tile_setup              3299       0     14.6        0.0    16     1031.1  g_color[2]...u_setup.distance[9]/QN -> ...u_setup.phase_middle[15]/D
   north_port                39       0    179.8        0.0     2      541.5  u_lum.ready/QN -> lum_ready
   south_port               660       0     18.0        0.0     8      994.6  phase_r_ready -> g_color[0]...u_fifo.count[0]/D
   regbank_read             139       0     79.9        0.0    13      936.0  u_regbank.command_addr[1]/QN -> u_regbank.x_rdata[1]/D
   forward_difference       312       0     24.2        0.0    13     1027.8  g_color[0]...g_gen[1].u_pixel.step[7]/QN -> ...u_pixel.phase[24]/D
   running_sum               84       0     40.0        0.0    18      995.1  g_color[1].u_slice.u_solve.less/QN -> ...u_solve.sum[26]/D
   sram_gate_enable          24       0     78.4        0.0    10      856.0  u_regbank.mem_sel[0]/QN -> g_color[1]...g_gen[0].u_drive.u_gate.u_icg/ENA
   other                  14535       0     30.2        0.0    15      991.6  g_color[0].u_slice.u_solve.budget[0]/QN -> ...u_solve.fits/D
   all                    19426       0     14.6        0.0

   class              endpoints failing   WNS ps  worst path (hold, func mode at FF)
   tile_setup              3359       0     12.0  g_color[0]...u_setup.distance[5]/QN -> ...u_setup.distance[0]/SI
   north_port                39       0     16.0  lum_data[17] -> u_lum.in_data[17]/D
   south_port               382       0     21.1  line_g_index[8] -> g_color[1]...u_front.request_index[8]/D
   regbank_read             160       0     39.6  u_regbank.mem_data[27]/QN -> u_regbank.mem_data[27]/D
   forward_difference       312       0     18.4  g_color[0]...u_setup.next_step[24]/QN -> ...g_gen[0].u_pixel.step[24]/D
   running_sum               84       0     37.3  g_color[2].u_slice.u_solve.sum[6]/QN -> ...u_solve.sum[6]/D
   sram_gate_enable          24       0    111.9  g_color[0].u_slice.rst_n/QN -> ...g_gen[0].u_drive.u_gate.u_icg/ENA
   other                  15045       0     12.1  g_color[0]...u_detect.extract_word[22]/QN -> ...u_solve.sum[20]/SI
   all                    19405       0     12.0   (lens_tile_read and sram_read: no endpoint's worst hold path)

The shift mode at FF gives the same hold by class (15,058 endpoints in
"other"). The tile setup's carry chain limits the grade: 800 ps less 14.6 ps
is the minimum period of 785.42 ps at SS in the Liberty views, which are timed
on the same SPEF. Sign-off's own extraction gives 93.8 pF of net capacitance
against 101.7 pF in ``final.spef`` (both of the release 2.0 run, whose layout
this is), so it finds 21.5 ps of setup, on the south-port path of the table,
and 11.1 ps of hold. Its worst hold path, the scan path from
``u_setup.next_phase[7]`` into ``g_color[1]...g_gen[1].u_pixel.curve[7]``,
is in the class "other" at +12.6 ps on the flow's extraction.

The ECO stage holds its 12 ps hold margin on the flow's own extraction: it
extracts the routed database with the platform's OpenRCX rules, which hold
one model, writes ``eco_routed.spef`` and reads it into the SS and FF corners
of both modes, loaded together, where FF binds (``eco_routed: ff ... hold WNS
4.5 ps``, 36 delay cells, then 12.0 ps). The finish stage extracts the final
layout again, and the FF session of the routed table, read alone, gives the
same 12.0 ps, so loading the corners together hid no hold miss here. On
sign-off's extraction the margin keeps 11.1 ps.

Not checked
-----------

* 151 of the die's 528 windows were judged by no DRC draw (record "DRC draws
  of release 2.0").
* The three general mutants survive as before, and the two control mutants
  are caught by three and two meetings in one run.
* The SRAM figures and the power are estimates on typical-only views, and the
  block has not been timed flat inside a chip.
