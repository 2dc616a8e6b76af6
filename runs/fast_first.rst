The 1.25 GHz grade, first layout
================================

The first layouts of the 1.25 GHz grade decide whether any path of the RTL
must change for an 800 ps clock. They use release 1.1's floorplan, clock
structure, power grid and flow, on the folded sources (release 1.3's function)
and the grade's constraints, in which the core period and the port budgets
(north 320 ps, south 400 ps) are the only changes.

Run A is the flow exactly as release 1.1 left it, at commit 3366662. Run B adds
the spare cells in the placement stage and the ECO stage's stop on an endpoint
left under its hold margin (commit 2d5ee92). Both ran on the machine's build
folder with 4 threads a stage, and sign-off's slack, electrical and clocks
checks ran on each routed layout (``signoff run ... --only slack,electrical,clocks``).

Placed timing by class
----------------------

``make path-classes`` on run A's placed design, at SS with ideal clocks and
wires estimated from placement, each endpoint counted once in the class of its
worst path (run B's placed timing is the same, because the spares are sown
after the placement stage's repair):

.. code-block:: none

   class              endpoints failing   WNS ps     TNS ps depth arrival ps  worst path
   lens_tile_read            82       0     54.2        0.0    12      676.7  g_color[1].u_slice.u_lens_a.u_ram/rd_out[0] -> g_color[1].u_slice.u_render.u_setup.offset_x[11]$_DFF_P_/D
   sram_read                226       0     31.3        0.0     6      711.4  g_color[1].u_slice.u_render.g_gen[1].u_drive.u_ram/rd_out[5] -> u_regbank.mem_data[5]$_DFFE_PP_/D
   tile_setup              3306       0     19.8        0.0    21      713.3  g_color[1].u_slice.u_render.u_setup.square_y_low[0]$_DFF_P_/QN -> g_color[1].u_slice.u_render.u_setup.distance[24]$_DFF_P_/D
   north_port                39       0    240.7        0.0     1      211.3  u_lum.ready$_DFF_P_/QN -> lum_ready
   south_port               658       0     40.0        0.0     7      691.7  phase_r_ready -> g_color[0].u_slice.u_render.u_fifo.out_data[1]$_DFFE_PP_/D
   regbank_read             134       0     56.7        0.0    10      673.8  u_regbank.command_addr[3]$_DFFE_PP_/QN -> u_regbank.x_rdata[6]$_DFFE_PP_/D
   forward_difference       312       0     24.4        0.0    15      704.5  g_color[1].u_slice.u_render.g_gen[0].u_pixel.curve[0]$_DFFE_PP_/QN -> g_color[1].u_slice.u_render.g_gen[0].u_pixel.step[24]$_DFF_P_/D
   running_sum               84       0     38.9        0.0    16      691.4  g_color[0].u_slice.u_solve.less$_DFFE_PP_/QN -> g_color[0].u_slice.u_solve.sum[27]$_DFFE_PP_/D
   sram_gate_enable          24       0    135.7        0.0    11      597.7  u_regbank.mem_sel[0]$_DFFE_PP_/QN -> g_color[2].u_slice.u_render.g_gen[1].u_drive.u_gate.u_icg/ENA
   other                  14518       0     18.7        0.0    10      711.8  g_color[1].u_slice.u_detect.head_sof$_DFFE_PP_/QN -> g_color[1].u_slice.u_detect.pix_space$_DFF_P_/D
   all                    19383       0     18.7        0.0

Every class met with room. The scaled estimate of the review (DR-43) had the
register-bank read 124 ps short, the tile setup 106 ps, the SRAM gate enables
61 ps and ``phase_g_ready`` 40 ps. Timing repair at placement closed all four
by sizing and buffering in RVT and LVT: the register-bank read keeps 56.7 ps,
the tile setup 19.8 ps, the gate enables 135.7 ps and the south ports 40.0 ps.
No class needs the line request's two spare cycles, so the RTL stays release
1.3's, the line latency stays 14 cycles, and no class needed SLVT, a macro
move or a pin change. The forward-difference step and the running sum each
close in one cycle, at 24.4 and 38.9 ps.

Through the layout
------------------

Slack in ps from the flow's own stages (wires estimated until routing, then
extracted by the flow) and from sign-off's extraction:

======================================== ============ ============
Stage                                    Run A        Run B
======================================== ============ ============
placement, SS setup (ideal clocks)       +18.7        +18.7
clock tree before repair, SS setup/hold  -89.4/-46.6  -89.4/-46.6
clock tree after repair, SS setup        +2.9         +14.4
global route before repair, SS setup     -33.0        -67.6
global route after repair, SS setup      +19.2        +12.9
ECO stage, delay cells                   40           36
routed, SS setup / FF hold (flow)        +25.4/+12.0  +14.6/+12.0
sign-off setup, SS                       +30.9        +21.5
sign-off hold, FF                        +11.4        +11.1
detailed-route markers                   0            0
======================================== ============ ============

Sign-off's slack, electrical and clocks checks passed on both (42, 13 and 16
items). Run B's worst setup path runs from ``phase_r_ready`` to
``g_color[0].u_slice.u_render.u_fifo.count[0]``, its worst hold path at FF is
a scan path into ``g_color[1].u_slice.u_render.g_gen[1].u_pixel.curve[7]``
(SI, 11.1 ps, the same in both modes), its largest port-register skew is 31.9 ps at
SS against 40 ps, and its largest clock-pin slew is 54.9 ps at TT against
60 ps. The spares, sown after the placement stage's repair, leave placed
timing as it was, and the tree and routing then place around them, which cost
run B about 9 ps of setup at sign-off against run A. Both keep the limits,
and run B's flow is the grade's.

Run A's clock report on sign-off's parasitics: skew 51.8/39.3/37.1 ps and
insertion 331.5/253.6/211.2 ps (SS/TT/FF), hold buffers 3.41% of the
standard-cell area, SLVT 0.68% of the cells (from synthesis alone, since repair
uses RVT and LVT), utilization 54.30%. The insertion at SS rose from release
1.3's 318.6 ps, because repair sized the stage's branch buffers and cells
around them differently, and keeps 18.5 ps to the 350 ps cap.

On run B, sign-off's structure, placement, grid, LVS, macros, routing, power,
IR and DRC checks also passed (``--only``, 9 checks): workload power 50.97 mW
at TT, static IR drop 1.26% on VDD and 1.25% on VSS with 1.765 mW per SRAM, no
DRC marker beyond stock blocks in the deck's 106 windows. A fresh clone of
commit a72a6ea built the same final DEF as run B, byte for byte (sha256
b00c8c1e), so the flow repeats exactly at four threads a stage, and the
release 2.0 run's picture (``doc/layout_routed.png``) is run B's layout. Run B's
clock report: skew 49.6/37.7/36.5 ps and insertion 327.4/250.2/209.5 ps
(SS/TT/FF), 48.0 ps at most in a macro group, hold buffers 3.26%, SLVT 0.69%,
utilization 54.44%, depth 7 to all 8,605 flops and latches and 6 to all 24
SRAM clock pins.

Not run here: sign-off's other checks (they ran in the release run), the bench
on the netlists, and the project's other checks.
