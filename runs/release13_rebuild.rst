Release 1.3 rebuild run
=======================

Main no longer builds the 1.0625 GHz grade, so each earlier release is built
from its own tree, taken out of the repository's history into
``build/releases`` (``releases.mk``). This run shows that release 1.3 still
rebuilds and signs off from its tree, with releases 1.1 and 1.2 under it, to
their recorded checksums.

``make signoff-1.3`` takes the tree of commit 114b3fc, the last commit of the
1.0625 GHz grade, whose RTL, constraints, flow and ECO scripts are those of the
release commit 33073f8, into ``build/releases/1.3``. It runs that tree's own
``make signoff`` with a clean environment, so that no setting of the 1.25 GHz
grade reaches it, and then checks the final DEF's checksum. The tree carries its
own limits and configurations (``signoff/chiniot_lse.limits.toml`` and the
release 1.2 and 1.3 configurations), and no file that the 1.25 GHz grade
changes is read. The tree lies under ``build/``, where sign-off finds no lock
beside it, so its lock check was not applicable there and compared nothing.
The tree predates the lock of the 1.25 GHz grade, whose testbench is release
1.3's folded one.

The run used the ``signoff-1.3`` rule as commit 3366662 added it
(``make -f releases.mk signoff-1.3 SIGNOFF_JOBS=6`` on the working tree, whose
rule was the same text; later commits changed only the fold check and added the
lockstep rules). It ran on 6 jobs beside the 1.25 GHz grade's first layouts and
CI runs and took about two and a half hours (21:14 to 23:43 by the machine's
clock), and it exited 0.

Verdicts
--------

.. code-block:: none

   git archive 114b3fccb4926e0442436d3a265a82658919c835 | tar -x -C build/releases/1.3
   base-check: build/chiniot_lse/layout/final.def is release 1.1's layout (93b2388b60ce8f3ab68208c0b7e1c65e1f7fc78eaedf1a509ef72fa3cae232c4)
   metal-base-check: build/chiniot_lse_eco/layout/final.def is release 1.2's layout (71ecfb68d34268f7f381cf851d674956817d54775d1a92e3c64c7229caf6419e)
   PASS  power        release 1.2: 4 of 4 items passed (the power split's reference)
   metal leaves: PASS at the plan stage, limit 60 ps at TT
   SIGNOFF PASS chiniot_lse_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.031202 hold_slack_ns=0.01185 power_mw=44.074 synth_cells=37342
            bench_pixel_rate_gpix=6.376 bench_line_latency_cycles=14 ir_drop_pct=1.086 drc_violations=0
   check: PASSED, the floorplan and scan targets are met
   check-targets: PASS                 (clock report SS, TT and FF)
   check-targets-bad: every broken input failed and the unused spare flop passed, as they must
   port hold FF func: worst 11.9 ps from reg_wdata[2] to u_regport.request_wdata[2]$_DFF_P_/D
   scan-sim: PASS
   scan-sim-bad: the broken chain and the flops on no chain failed and the unused spare flop passed, as they must
   xprop-sim: PASS
   metal leaves: PASS at the routed stage, limit 60 ps at TT
   metal layers: untouched M8 M9 V7 V8
   views-compare: LEF abstract, 0 differences; pin order, 0 differences
   lockstep: 12 runs, 12 BENCH PASS, 58438396 output samples, 0 output, 0 pin, 0 array differences, ... PASS
   metal-lockstep-bad: every planted difference failed, as it must
   == release bars of release 1.3
   SIGNOFF PASS chiniot_lse_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed (the figures within 2% of the tree's runs/signoff.csv)
   release 1.3: final DEF sha256 f0995ec2b9ab1030a13348318c7607da2bebd335e1d5a97522aa6800bbe229e5, as recorded

Every figure equals that of the release 1.3 run: setup +31.2 ps at SS
(``phase_g_ready``), hold +11.85 ps at FF, workload power 44.07 mW, IR drop
0.94% on VDD and 1.09% on VSS, no DRC marker beyond stock blocks (59,308 stock
markers), coverage 99.5% and 99.1%, mutants 27 of 30 and 20 of 20. The release
bars passed with 29 checks here, against 30 in the release run, because the
lock was not applicable in the tree.

The tree's release 1.3 views and its workload power table stay in
``build/releases/1.3`` for the comparison with the 1.25 GHz grade
(``make compare-1.3``).

Each release's own target
-------------------------

After this run, ``make release-1.0``, ``release-1.1``, ``release-1.2`` and
``release-1.3`` ran one after the other at commit 6705893, beside the release
2.0 run, each in its own tree:

.. code-block:: none

   release 1.0: final DEF sha256 95c520180e52399039e0488f189ce70d92de55e6544fd325d7f2012437f50ff5, as recorded   (281 s)
   release 1.1: final DEF sha256 93b2388b60ce8f3ab68208c0b7e1c65e1f7fc78eaedf1a509ef72fa3cae232c4, as recorded   (287 s)
   release 1.2: final DEF sha256 71ecfb68d34268f7f381cf851d674956817d54775d1a92e3c64c7229caf6419e, as recorded   (390 s)
   release 1.3: final DEF sha256 f0995ec2b9ab1030a13348318c7607da2bebd335e1d5a97522aa6800bbe229e5, as recorded   (1 s)

Release 1.3's target found its tree already built by the run above, so it
only checked the checksum. These targets build to the GDS and sign nothing off.
