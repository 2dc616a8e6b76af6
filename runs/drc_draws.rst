DRC draws of release 2.0
========================

Sign-off's DRC cuts the die into 528 windows of 9.86 x 9.32 um, 44 columns by
12 rows, and runs the deck on 106 of them in each draw, preferring windows that
hold more signal wire. The release 2.0 run judged the default draw. Release
2.0's base layers are new, so 21 further draws of the release GDS (sha256
8f55831f, final DEF b00c8c1e) were made before the release 2.0.1 run, each with

.. code-block:: none

   signoff run signoff/chiniot_lse_fast.toml -D layout=LAYOUT --only drc --seed N -j J --out DRAW

from the project's folder, whose sign-off configuration and design
description were those of commit 3abe6e1 throughout. ``LAYOUT`` is the release
2.0 run's layout folder and ``DRAW`` a folder of the draw's own. The release 2.0.1 run
rebuilt the same final DEF and GDS byte for byte, so the draws stand for
release 2.0.1 too.

Time
----

One draw was timed first on an otherwise quiet machine, then the others ran
side by side within the 15 cores:

============== =========== ======================== =============================
Seeds          ``-j``      Side by side             Time of each draw
============== =========== ======================== =============================
1              8           alone                    434 s
2 to 4         4           3                        821 to 862 s
5 to 15        4           4, beside a bench run    921 to 1,020 s
16 to 21       2           6                        1,307 to 1,376 s
============== =========== ======================== =============================

A draw keeps about 1 GB (the window clips and the draw's copies of the
database). Seeds 16 to 19 first stopped with the disk full and were run again
from empty folders with seeds 20 and 21. The draws took from 03:19 to 05:06,
about 1 h 47 min of the machine.

Results
-------

``make drc-windows`` read the 22 draws in order, the default draw first, with
the release 2.0 layout as ``LAYOUT_DIR``. Every draw passed, with no marker
beyond those that stock blocks give:

.. code-block:: none

   draw 1 default: GDS sha256 8f55831f..., 106 windows judged, 106 new, drc_violations 0, drc_stock_markers 59572, 35.7% of the wire length judged so far
   draw 2 seed1: no GDS recorded, its final DEF the release's, 44 clips equal to those of draw default on the same windows, 106 windows judged, 62 new, drc_violations 0, drc_stock_markers 60045, 54.7% ...
   draw 22 seed21: ..., 39 clips equal to those of draw default on the same windows, 106 windows judged, 7 new, drc_violations 0, drc_stock_markers 58561, 91.7% ...
   377 of 528 windows judged by 22 draws, holding 555193 of 605201 um of signal wire (91.7%)
   151 windows never judged, holding 50008 um (8.3%): 108 SRAM, 30 edge, 13 channel
   drc-windows: PASS

===== ======= ============= =========== ====================
Draw  Seed    Stock markers New windows Wire judged so far
===== ======= ============= =========== ====================
1     default 59,572        106         35.7%
2     1       60,045        62          54.7%
3     2       58,819        38          65.8%
4     3       58,481        30          72.2%
5     4       57,591        22          76.6%
6     5       57,519        10          78.3%
7     6       57,386        14          80.3%
8     7       57,652        11          82.6%
9     8       60,548        17          84.8%
10    9       58,569        9           86.4%
11    10      56,946        6           87.3%
12    11      58,198        4           87.7%
13    12      58,250        6           88.3%
14    13      59,335        4           88.6%
15    14      58,117        3           89.0%
16    15      58,374        4           89.4%
17    16      56,803        4           89.9%
18    17      58,938        7           90.6%
19    18      59,018        4           90.8%
20    19      59,648        4           91.0%
21    20      57,462        5           91.3%
22    21      58,561        7           91.7%
===== ======= ============= =========== ====================

The stock markers lie in 15 to 18 rules that stock blocks break too. By kind,
the draws judged 199 of the 212 channel windows (98.2% of their wire), 74 of
the 104 edge windows (96.0%) and 104 of the 212 windows over the SRAMs
(66.0%). From the tenth draw on, each draw added fewer than ten windows, so
more draws would judge little more of the die.

A draw run on the DRC check alone records no GDS checksum in its report. The
listing then holds the draw's own copy of the final DEF to the release's by
sha256, needs the draw's checks of the GDS against that database to have
passed, and compares its clips with those of the default draw, which records
the GDS, on every window that both judged (37 to 49 windows a draw). The other
clips of a seed draw are tied to the release GDS only through its database.
``make drc-windows-bad`` saw the listing fail on a draw without its report,
without one window's log, with another GDS checksum, with a clip changed, and
with another final DEF.

Windows never judged
--------------------

The 151 windows that no draw judged, as (column, row) and their signal wire
length in um, column 0 at the west and row 0 at the south:

.. code-block:: none

   channel, 13 windows, 6,980 um
   (34,10) 1830, (12,1) 921, (25,1) 910, (10,1) 857, (10,6) 426, (39,6) 371
   (30,2) 370, (4,1) 339, (29,2) 279, (42,1) 217, (42,10) 212, (39,1) 170
   (1,1) 75

   edge, 30 windows, 4,219 um
   (32,11) 696, (33,11) 532, (34,11) 481, (11,0) 298, (29,0) 282, (21,0) 208
   (27,0) 198, (20,0) 195, (42,0) 170, (26,0) 158, (37,0) 129, (30,0) 120
   (37,11) 108, (38,11) 102, (39,11) 83, (32,0) 74, (40,11) 71, (39,0) 69
   (38,0) 69, (33,0) 68, (43,2) 38, (43,1) 37, (41,0) 24, (5,0) 10, (0,0) 0
   (2,0) 0, (3,0) 0, (4,0) 0, (43,9) 0, (43,10) 0

   SRAM, 108 windows, 38,810 um
   (24,10) 1628, (3,6) 959, (20,8) 933, (41,4) 930, (18,9) 920, (23,8) 917
   (18,2) 850, (24,9) 769, (6,8) 736, (35,5) 724, (18,7) 671, (20,7) 664
   (32,9) 630, (6,5) 629, (19,2) 566, (18,3) 549, (40,10) 546, (26,8) 542
   (25,8) 541, (34,9) 538, (38,10) 528, (9,5) 524, (5,9) 509, (32,8) 500
   (9,6) 499, (26,5) 491, (20,4) 484, (40,6) 483, (11,9) 471, (26,6) 470
   (3,4) 463, (19,7) 463, (20,6) 453, (9,9) 445, (11,5) 435, (11,6) 435
   (10,9) 428, (24,5) 426, (5,8) 412, (41,2) 411, (6,4) 409, (40,5) 404
   (20,5) 403, (24,6) 398, (19,4) 381, (38,6) 380, (26,7) 376, (39,9) 365
   (4,6) 355, (4,8) 354, (25,7) 351, (34,8) 343, (32,1) 334, (19,3) 332
   (40,8) 330, (5,6) 326, (25,2) 311, (39,8) 308, (38,8) 307, (33,8) 305
   (24,7) 302, (26,2) 288, (39,5) 275, (4,5) 272, (32,5) 270, (11,7) 266
   (19,6) 261, (19,5) 258, (25,4) 254, (6,2) 238, (24,4) 231, (9,8) 228
   (34,7) 214, (9,3) 210, (10,8) 207, (24,3) 207, (25,3) 206, (35,2) 191
   (10,2) 188, (33,6) 188, (3,2) 184, (11,2) 178, (33,7) 178, (40,4) 172
   (38,1) 169, (0,9) 156, (0,10) 151, (40,3) 132, (40,2) 124, (4,2) 108
   (32,3) 108, (10,3) 100, (5,2) 90, (11,3) 89, (11,4) 74, (34,5) 73, (4,4) 73
   (10,4) 71, (33,5) 62, (39,4) 49, (34,3) 29, (4,3) 19, (33,2) 10, (34,4) 9
   (5,3) 0, (33,4) 0, (38,2) 0, (39,2) 0

A window is of the SRAM kind when more than half of it lies over a macro, and
of the edge kind when it lies on the die's outer ring. Wire length counts the
routed segments of the final DEF's signal and clock nets from point to point
in each window, without vias and power. The channel window (34,10) holds the
most wire of those never judged, 1,830 um, and (24,10) over the SRAMs the
next, 1,628 um.

Not checked
-----------

* The deck itself, which the sign-off command owns.
* 151 windows, listed above, with 8.3% of the die's signal wire.
* The window clips of a seed draw that no draw with a GDS checksum shares, beyond
  the draw's own checks of the GDS against its database.
