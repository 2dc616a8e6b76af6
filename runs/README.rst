Runs
====

Each row is one run that decided something. Times are in ps at the slow corner
(SS, 0.63 V, 100 C) unless the record says otherwise. A dash means the run did
not reach the stage that gives the figure.

=================== ========= ============ ========== ======== ======== ========== ====== ============ =================================
Run                 Commit    Stage        WNS        TNS      Hold WNS Overflow   DRC    Cell area    Record
=================== ========= ============ ========== ======== ======== ========== ====== ============ =================================
trial synthesis     3c9bdd8   synthesis    +4 (est.)  0        --       --         --     5,281 um2    ``trial_synthesis.rst``
first placement     (dev)     placement    -292.4     -129,446 --       --         --     8,304 um2    ``first_placement.rst``
placement           3c9bdd8   placement    +34.7      0        --       --         --     6,819 um2    ``placement.rst``
first sign-off      e473515   GDS          +34.1      0        +8.2 FF  0          7,533  6,963 um2    ``signoff_first.rst``
power grid          26fda8e   GDS          +39.7      0        +3.4 FF  0          0      --           ``power_grid.rst``
second sign-off     26fda8e   sign-off     +39.7      0        +3.4 FF  0          0      6,975 um2    ``signoff_second.rst``
third sign-off      869cd8a   sign-off     +38.1      0        +2.0 FF  0          0      7,073 um2    ``signoff_third.rst``
fourth sign-off     7d03c97   release      +36.5      0        +5.2 FF  0          0      7,041 um2    ``signoff_fourth.rst``
release 1.0         35b8f8d   release      +36.5      0        +11.6 FF 0          0      7,043 um2    ``release.rst``
release 1.1         60afe34   release      +31.2      0        +11.9 FF 0          0      6,969 um2    ``release11.rst``
release 1.2         8d8614e   release      +30.7      0        +11.9 FF 0          0      7,035 um2    ``release12.rst``
release 1.3         33073f8   release      +31.2      0        +11.9 FF 0          0      7,035 um2    ``release13.rst``
fold                5d61833   --           --         --       --       --         --     --           ``fold.rst``
1.25 GHz, run A     3366662   slack        +30.9      0        +11.4 FF 0          0 (fl) 7,203 um2    ``fast_first.rst``
1.25 GHz, run B     2d5ee92   slack        +21.5      0        +11.1 FF 0          0      7,266 um2    ``fast_first.rst``
release 1.3 rebuild 114b3fc   release      +31.2      0        +11.9 FF 0          0      7,035 um2    ``release13_rebuild.rst``
release 2.0         a72a6ea   release      +21.5      0        +11.1 FF 0          0      7,266 um2    ``release20.rst``
DRC draws of 2.0    3abe6e1   DRC          --         --       --       --         0 (21) --           ``drc_draws.rst``
release 2.0.1       13b2399   release      +21.5      0        +11.1 FF 0          0      7,266 um2    ``release201.rst``
2.1, first layout   1847081   slack        +15.7      0        +10.2 FF --         --     --           ``release21.rst``
release 2.1         087c473   release      +23.8      0        +11.1 FF 0          0      7,199 um2    ``release21.rst``
release 2.1.1       87ef468   release      +23.8      0        +11.1 FF 0          0 (9)  7,199 um2    ``release211.rst``
=================== ========= ============ ========== ======== ======== ========== ====== ============ =================================

Cell area counts standard cells alone, without the 17,697 um2 of macros. The
DRC count is the sign-off deck's markers beyond those of stock blocks, or the
router's own markers where marked (fl); the DRC draws of release 2.0 give it
for 21 draws beyond the default one, and release 2.1.1's row for 9. Runs from the fold on are at 800 ps,
the 1.25 GHz grade, but the release 1.3 rebuild, which is at 941 ps. Stage
"slack" means that sign-off ran only its slack, electrical and clocks checks
on the routed layout (run B also its DRC, LVS, IR and power checks).

``hold_open.txt`` lists the endpoints that a run of record leaves under the
ECO stage's hold margin, each with its hold and setup slack. The ECO stage
stops on any endpoint under the margin that it does not list, whether its
session with FF alone or its session with both corners finds it. It lists
none.

``signoff.csv`` holds the main figures of release 1.1's layout and of release
1.2's ECO (rows ``chiniot_lse`` and ``chiniot_lse_eco``), both written by the
sign-off command with ``--record`` in the release 1.2 run, and those of release
1.3 (rows ``chiniot_lse_metal``), written in the release 1.3 run, and those of
release 2.0, the 1.25 GHz grade (rows ``chiniot_lse_fast``), written in the
release 2.0 run. The release 1.1 rows have the values of the release 1.1 run.
Only the ``chiniot_lse_fast`` rows belong to a configuration on main; the
others stay as the record of the earlier releases, whose trees carry their own
copy.
