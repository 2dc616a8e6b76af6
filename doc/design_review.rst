Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each fault below was shown with a failing
case. The plan, and with it the specification and the interface document, was
changed as the table says, and no requirement was eased. A second reading of the
plan added DR-15 to DR-19, and the plan of release 1.1, which gates the SRAM
clocks for power, added DR-20 to DR-24. The plan of release 1.2, an ECO on
release 1.1's layout, added DR-25 to DR-30, and its first layouts showed DR-31
and DR-32. The plan of release 1.3, a change in metal alone on release 1.2's
layout, added DR-33 to DR-38, and the plan of the 1.25 GHz grade, which folds
both changes into the RTL and lays the block out anew at 800 ps, added DR-39 to
DR-43. The plan of release 2.0.1, which completes release 2.0's hand-off with
the same layout, added DR-44 to DR-48, and the plan of release 2.1, which mends
two faults at the start of a core reset and lays the block out anew, added
DR-49 to DR-54. Release 2.1.1, which gives release 2.1's routed design the
ECO stage's hold margin as sign-off times it, added DR-55. The last column names the testbench
run, the flow step or the run that covers the row; the testbench's own guide
lists what each run checks.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - One red spot of six cells with demand below the budget leaves tiles 1638 to 2047 without a cluster, and colors with no cluster have no tiles at all, so stale steering from an older allocation is shown.
     - high
     - At most 255 clusters. Index 255 is a flat lens element. The allocator writes all 2,048 tiles every time and fills the tail with 255.
     - bench: no_clusters, budget_edges, workload
   * - DR-02
     - With line 0 arriving 20,000 cycles after the last pixel, an allocator that clears the complete mark at the start of an allocation and sets it at the end never lets line 0 see it, so the banks never swap.
     - high
     - The renderer front end owns the swap and clears the mark on swap. The allocator only asks for the mark.
     - bench: banks, commits
   * - DR-03
     - A line request during a 128-word allocator burst on the single-port tile map waits about 141 cycles, or the allocator's write is dropped.
     - high
     - The renderer always wins the tile map and lens table. Allocator writes wait in a holding register with a stall.
     - bench: banks, commits (lines during allocator writes), backpressure
   * - DR-04
     - Red with 200 clusters finishes 23,000 cycles after blue with 10. A line 0 between them would put red on an older frame than green and blue.
     - high
     - One commit for all three colors, set only when all three back banks are complete. Each swap happens at the start of line 0's first tile fetch.
     - bench: commits (red allocating long after green and blue)
   * - DR-05
     - 307 bright cells: the 256th append falls in cell row 13 and the bottom rows lose all their clusters.
     - medium
     - A full list replaces its smallest demand with a larger new cell. Replacements and drops are counted.
     - bench: full_list, banks
   * - DR-06
     - The source sends 100,000 pixels and then ``lum_sof``. If ``lum_ready`` waited for the old frame to finish, the input would hang. A core reset in mid-frame does the same.
     - high
     - ``lum_sof`` always starts a frame. A short frame is dropped and flagged, pixels outside a frame are dropped and flagged, and ``lum_ready`` waits only for a complete frame.
     - bench: banks (short frame, extra pixels), reset_traffic
   * - DR-07
     - After power-up, or after a core reset during an allocation, line requests would be rendered from unwritten banks and random drive tables.
     - high
     - A front-valid mark, cleared by reset, and the drive-tables-loaded bit. Until both hold, the renderer sends the fixed drive code.
     - bench: banks (fixed code before the first allocation), reset_traffic
   * - DR-08
     - With ``rst_n`` low no request opens a closed clock gate, so the gated registers never see the reset edge.
     - high
     - The clock-gate wrapper forces the gate open while its slice is in reset. The reset's minimum length covers the synchronizer, slice register, gate latch and one edge.
     - bench: reset_sweep, reset_traffic and registers from a random start state; gate-level simulation
   * - DR-09
     - With the input paused, a mark that stays set lets each line 0 swap again, so the display alternates between two allocations.
     - high
     - The swap consumes the commit. With DR-15 a commit is never withdrawn, so the case of a swap colliding with a restart no longer arises.
     - bench: banks (paused input over three modulator frames)
   * - DR-10
     - Scan chain 7 passes from ``clk`` to ``reg_clk`` registers through a lockup latch, but with unrelated clocks the latch output can change inside the first ``reg_clk`` register's window.
     - medium
     - In shift mode both clocks come from one source in phase, and the shift constraints time them together.
     - shift-mode timing at SS and FF; scan shift simulation
   * - DR-11
     - One gate per unit under a hand-built trunk gave 84 ps of skew, and 114 ps across the strip with an SRAM lead.
     - high
     - Each unit's gate copied per tap and group of up to 160 registers, one gate stage below every tap, the same two buffer levels below every stage (branch beside the stage, leaves of up to 24 registers sized to end together), early stages padded after the gate on the placement estimates and again on the global routes, SRAM branches sized to come 3 ps ahead of their stage's last register.
     - clock report per macro group at every corner, with the clock cells counted to every sink (release 1.0 run: 34.9 ps at SS, seven cells for every sink)
   * - DR-12
     - RVT clock cells at SS give about 372 ps of insertion against 350.
     - high
     - LVT clock buffers and gates, 130 ps trunk and 170 ps local budgets. The built trunk takes 46 to 66 ps more and the local trees 30 to 86 ps less.
     - clock report, insertion at SS (release 1.0 run: 315.4 ps)
   * - DR-13
     - About 1 W/mm2 fed from one point per bump at 50 um drops 1.7 to 2.3% in M8 and M9 alone.
     - medium
     - 2.2% for M8 and M9, 0.5% for stacks and rails, 0.3% reserve. M9 straps about 20 um apart, bumps modelled as points across their pads.
     - sign-off static IR with the bump sources
   * - DR-14
     - Three 22 um channels and the halos do not fit a 146.7 um slice, and stacked pairs need 88 um of height.
     - medium
     - Channel widths derived from the outline (about 17 um placeable). Macros from y = 11 to 99 um.
     - floorplan check in CI
   * - DR-15
     - With luminance and modulators locked at 120 Hz, each frame commits just after line 0, and the next allocation withdraws the commit before the following line 0, so no frame ever reaches the modulators.
     - high
     - A waiting commit is never withdrawn. The next allocation's writes, and ``lum_ready``, wait until every color has swapped.
     - bench: commits (second frame waits for the first one's swap)
   * - DR-16
     - The next frame streams while the last one is solved and allocated from the single cluster list, and its clusters overwrite entries not yet allocated.
     - high
     - ``lum_ready`` stays low from a frame's last pixel until the allocation of that frame has finished in all three colors.
     - bench: commits (back-to-back frames)
   * - DR-17
     - Red starts line 0 one cycle before the commit is set and keeps the old frame, while green and blue start line 0 just after and swap.
     - high
     - The first color to start line 0 decides for all three, and the others follow that decision at their own line 0.
     - bench: banks, commits (commit between line 0 of two colors)
   * - DR-18
     - The list is full with smallest demands 100 and 110. A row brings 900 and then 200. Judged against a minimum found only at the end of the row, 200 also replaces the entry that 900 took, so 900 is lost and 110 stays.
     - medium
     - The minimum is found again after each replacement, before the next cell is judged. The finished row's sums stay in the row store's other half, and the input stalls if the rescans outlast the next cell row.
     - bench: full_list (green is built on these demands), banks
   * - DR-19
     - A core reset alone while ``reg_ack`` is high lowers the acknowledge, and the core sees the held request as new and writes again.
     - high
     - The acknowledged state is kept on ``reg_clk``. ``reg_ack`` stays high until ``reg_req`` falls, and only an unanswered request reaches the core after its reset.
     - bench: reset_sweep (core reset with acknowledge high)
   * - DR-20
     - A gate enable that is a registered copy of the tile map's access opens a cycle late on the line-0 read, which is decided in the cycle of ``line0_ack``, and the first tile takes a stale index.
     - high
     - Each SRAM gate's enable is the macro's own enable, so the gate is open in every cycle that accesses it. The enables meet the gate's setup at SS.
     - lockstep against release 1.0 (gate-closed check); SRAM gate enable report at placement and global routing
   * - DR-21
     - A row-store gate nested under the detector's gate is left on the gated net by the trunk script, with eight clock cells to the row store and an unsized ICGx1 driving both of its clock pins: 20 to 50 ps more insertion.
     - medium
     - No clock gate drives another. The row store's read and write ports each take a gate fed from the ungated ``clk``, and the trunk script stops on a gate that drives another.
     - release run's clock report (cells to each sink, row-store groups at SS and FF)
   * - DR-22
     - A gate placed as the last cell of an SRAM branch below its stage is about 40 ps slower than the buffer it replaces, lands the macro's clock late and costs hold on about 1,950 SRAM input pins at FF.
     - high
     - The gate stands beside the macro after the sized first buffer, and the branch starts at the stage's input. SRAM pins have six clock cells to the flops' seven.
     - SRAM clock lead and SRAM input hold report after global routing; sign-off hold at FF in the release run
   * - DR-23
     - After gating, the workload's figure follows its low render duty and understates the block's power at 3.0 and 6.4 Gpix/s.
     - medium
     - The estimates at both rates stand beside the workload figure, from each SRAM's open-cycle fraction in a render run and its energy per cycle.
     - release run's power split (``make power-split``); ``tb/sram_duty.py`` on the workload run
   * - DR-24
     - A lockstep at the ports from a zero start misses a gate that drops accesses whose data never reach a port, and sign-off's equivalence check compares release 1.1 only with itself.
     - high
     - The lockstep against release 1.0 compares every SRAM pin at every access and every array at the end, and fails on any access behind a closed gate.
     - ``tb/lockstep.py --release 35b8f8d`` and its planted fault (``--gate-fault``)
   * - DR-25
     - The new ``STATUS`` flop hung on the nearest clock leaf, which in the register bank is the bank's gated clock, misses every loss between accesses, and equivalence finds an enable that the RTL lacks. Beside a detector it would take the detector's gated clock, which is stopped when firmware clears the bit.
     - high
     - The bit is a register on an ungated ``clk`` leaf of the stage that clocks ``status[1:0]``, with the seven clock cells of every flop.
     - release 1.2 run: bench ``full_list`` on the RTL and gate-level runs on both netlists, equiv, and the clock report's cell count to every flop
   * - DR-26
     - A new ``clk`` flop stitched by distance into chain 7 among the 117 ``reg_clk`` flops behind the lockup latch fails the scan check and has about -140 ps of shift hold at FF.
     - high
     - The flop follows ``status[1]`` in the core-clock chain 4, and the ECO rewrites the scan report.
     - release 1.2 run: floorplan and scan check, scan shift simulation, sign-off's shift mode at FF
   * - DR-27
     - Spare flops with tied clocks and no chain fail the project's clock report (a sink without a clock), the scan check (a flop on no chain) and the scan shift preparation (a flop that is in no chain).
     - medium
     - Each of the three leaves out ``spare_*`` by name, prints how many it left out, and fails on the same flop under another name.
     - ``make check-targets-bad``, ``make check-floorplan-spare``, ``make scan-sim-bad``
   * - DR-28
     - A lockstep run in which the bench judges the base copy fails every new check whatever the mask, and a mask on the read cycle alone misses ``reg_rdata``, which holds the value until the next acknowledge.
     - medium
     - The bench judges the patched copy, and the mask covers ``reg_rdata[2]`` from a STATUS read's acknowledge to the next one.
     - ``make eco-lockstep`` and ``make eco-lockstep-bad`` (a planted difference in bit 1 of the STATUS read, and in a REPLACED read)
   * - DR-29
     - ``REPLACED`` and ``DROPPED`` cannot reach 0xFFFF in a legal frame (at most 257 events against 255 kept of 512 cells), so a bit set from the counts or from saturation cannot be tested from the ports on the netlists.
     - medium
     - The interface gives the bound, and the bit is set from the replace and drop decisions.
     - bench ``full_list`` (each color losing cells in turn, a clear with the counts still held, a full list without loss, a clear in the cycle of a drop) on the RTL and both netlists
   * - DR-30
     - A plan that edits ``rtl/`` and ``tb/`` in place and takes the ECO's start from git history makes ``make`` build a layout that is never released, and a clone without history cannot build the start.
     - high
     - The base stays at release 1.1 and ``make`` rebuilds it to its checksum. The change is a patch in ``eco/``, and the ECO has its own sign-off configuration with a ``[frozen]`` table.
     - release 1.2 run (``make signoff`` from a clean checkout), frozen check
   * - DR-31
     - Routed in the patched layout, the new nets made the router move the wires of 14 other nets beside them, against the rule that only new and touched nets are routed.
     - medium
     - The new nets are routed in a session in which every other net's wires are obstructions, spliced back into the patched layout, and checked there. New cells keep off the rows under other nets' M2 wires.
     - frozen check's ``nets_rerouted`` against the ECO's list of routed nets; the ECO's rule check of the spliced layout
   * - DR-32
     - Hung on the leaf of ``status[1:0]`` but placed 12 um away, the new flop's branch slowed that leaf by about 6 ps at SS, and with it the input registers of ``lum_data[28..35]``, whose arcs in the timing views moved by 2 to 6 ps.
     - medium
     - The flop takes the leaf of the same stage whose registers lie nearest to it. No port's arc moves by more than 1 ps.
     - views comparison of release 1.2 against release 1.1 (``make views-compare``)
   * - DR-33
     - The clock report, the floorplan and scan check, the scan preparation and the power split leave out ``spare_*`` by name. A spare used in metal keeps its name, so the mask flops would drop out of the skew, insertion and depth figures and the chain check, a mask flop with no clock or off every chain would pass, and their switching power would be shown as spare leakage.
     - high
     - Each leaves out only unused spares, by connectivity, prints the used and unused counts, fails on a planted used spare flop without its clock or off every chain, and the power split shows used spares under the logic they join.
     - ``make check-targets-bad``, ``make check-floorplan-spare``, ``make scan-sim-bad``, ``make power-split`` and ``make metal-checks`` on the release 1.3 layout
   * - DR-34
     - The register runs write 0xFFFFFFFF and random words to ``CONTROL``, and release 1.2's loss checks sit in ``full_list``, where the mask checks must also go. A bench that expects bit 0 only fails on read-back, and a lockstep that masks ``STATUS`` bit 2 in every run that sets a mask bit compares it only where it stays 0, so a bit 2 set one edge late in the new copy passes.
     - high
     - ``CONTROL`` read-back covers bits 3:0, the lockstep masks a window from the first mask write to the first clear after the mask is back at 0, release 1.2's loss checks run ahead of the first mask write, and planted differences include a late bit 2 and a color that the bit ignores.
     - bench ``registers`` and ``full_list`` on the patched RTL and both netlists, ``make metal-lockstep`` and ``make metal-lockstep-bad``
   * - DR-35
     - Three mask flops on drive_loaded's leaf with branches of 15 to 35 um add about 12.5 fF and about 24 ps of slew at TT on a BUFx4 leaf, against 51.3 ps and a 60 ps limit, and a spare buffer to fix it breaks the clock depth rule. A late clock on a long branch also eats hold against ``command_wdata``, with only spare buffers to fix it.
     - medium
     - One leaf for each flop, the one whose sinks lie nearest it, and each leaf's added load times its driver's slope checked against the slew headroom before routing, with the 60 ps limit named in the targets.
     - ``make metal-leaves-plan`` and ``make metal-leaves``, sign-off's clocks check, hold at FF
   * - DR-36
     - A release run that signs off releases 1.1, 1.2 and 1.3 in turn adds 80 to 100 minutes to release 1.2's 175, near the six hours in which a session must land.
     - medium
     - ``make signoff`` rebuilds releases 1.1 and 1.2 to their checksums and signs off release 1.3; ``make signoff-1.1`` and ``make signoff-1.2`` sign off the earlier releases.
     - the release 1.3 run's time in its record
   * - DR-37
     - The DRC draw ranks windows by the top name and the seed, so release 1.3's draw nearly repeats release 1.2's and misses the same windows. A whole run at another seed also redraws the mutants against their bars, and drawing until every window is checked has no bound.
     - medium
     - The release is signed off at the default seed, up to five ``--only drc`` draws run beside it, and each window with changed wires is listed with the seed that checked it, or as open.
     - the release 1.3 record's table of changed windows, from ``eco/metal_windows.py``
   * - DR-38
     - A CI that runs only design and bench on the twice-patched copy first meets a surviving mutant in the mask logic hours into the release run, with 27 of 30 against a bar of 26.
     - medium
     - The twice-patched copy's coverage and mutants run in CI, in the background from the start of ``make ci``.
     - CI on a fresh clone and its mutant figures
   * - DR-39
     - A byte-for-byte comparison of the folded sources with release 1.3's patched copy, kept in CI, fails at the first RTL change for timing (the register bank holds hunks of both patches and the longest path, ``x_rdata[23]``), and reverse patches from changed RTL no longer give release 1.1's sources or its checksum.
     - high
     - The comparison runs once, at the commit that folds both changes in, and is recorded (``make fold-check``, which fails on a planted difference, ``make fold-check-bad``). Each earlier release is built from its own tree out of the history. The lockstep with release 1.3's RTL joins CI once ``rtl/`` differs from it.
     - the fold record, the release 1.3 rebuild run, CI
   * - DR-40
     - The grade's changes (SLVT in repair, spares in the base flow, macro moves, the period variable, ``+period_ns`` in a design description that both grades share) change release 1.1's DEF, so a 1.0625 GHz rebuild stops at its checksum, and release 1.3's bench reports 7.5 Gpix/s against its recorded 6.376.
     - high
     - The grade has its own design description, constraint values and flow settings on main. The 1.0625 GHz releases are built only from their own trees, taken from the history into ``build/releases`` (``make release-1.0`` to ``release-1.3``, ``make signoff-1.3``).
     - the release 1.3 rebuild run, to final DEF f0995ec2
   * - DR-41
     - The fold landed alone fails ``signoff lock`` in CI, because no configuration includes the locked 1.25 GHz limits, and an old release tree run beside the project fails the lock on its release 1.1 testbench.
     - high
     - The fold lands with the 1.25 GHz configuration, its design description and constraints. Old trees are built under ``build/``, where no lock is seen, and their record says so.
     - CI on that landing, the release 1.3 rebuild run
   * - DR-42
     - The ECO stage leaves an endpoint under its 12 ps hold margin at FF when its setup slack is under the 60 ps reserve, and passes. At 800 ps, SRAM and port paths sit near zero setup and run fast at FF.
     - high
     - The stage stops on any endpoint left under the margin unless ``runs/hold_open.txt`` lists it as open with both slacks, and prints both slacks of each (``make eco-hold-bad`` sees it stop).
     - the release 2.0 run and the ECO stage's log
   * - DR-43
     - Scaled from the records, the register-bank read misses 800 ps by about 124 ps, the tile setup's carry chain by about 106 ps, the SRAM gate enables by about 61 ps and ``phase_g_ready`` by about 40 ps. A register stage on each read across the strip and on the tile setup takes the line latency from 14 to 17 cycles against 16.
     - high
     - The tile setup is a class of its own in the placed-timing table (``make path-classes``), and the use of the two spare cycles is decided from that table before any RTL change. The table at 800 ps met every class, so no RTL stage was added.
     - the placed-timing table by class (record "The 1.25 GHz grade, first layout"), the bench's line latency
   * - DR-44
     - Sign-off's DRC ranks the windows by their signal wires, so the windows over the SRAMs are seldom drawn, and about 44 of the die's 528 windows stay unjudged after 40 draws. A target that fails on any unjudged window fails every time.
     - medium
     - One timed draw and 20 further draws of the release GDS at a fixed ``-j`` beside the default one, before the release run. ``make drc-windows`` lists each window with its signal wire length, its kind and the first draw that judged it, and gives the judged share of the die's wire length and every window never judged. It fails on a missing report and on a draw of another GDS (``make drc-windows-bad``).
     - record "DRC draws of release 2.0"
   * - DR-45
     - The ``banks`` run already reads the back lens bank through a solve and an allocation, and the front tile map and lens words beside twelve lines, and both surviving control mutants passed it. A register write cannot reach the cluster list, so a write-and-read-back test passes on the cluster-list mutant.
     - high
     - The survivors' run was replayed under each mutant: every read started 200 or 100 core cycles after the one before, so the reads met neither the renderer's tile reads (every 32 cycles) nor the allocator's lens writes. Each read now waits 0 to 7 idle register-port cycles first (section Runs of the testbench guide).
     - ``make plant-bench``, which sees the ``banks`` run fail on each mutant and pass without one; sign-off's mutant check in the grade's draw
   * - DR-46
     - The cluster-list mutant also delays the detector, solver or allocator by a cycle, which the interface allows, so a cycle lockstep shows shifted outputs while the bench passes.
     - medium
     - The lockstep's stream comparison with the mutant planted gives the effect of the delay with its shift, and the renderer-read effect has its test in the ``banks`` run.
     - ``make plant-streams``
   * - DR-47
     - The bench has twelve runs, sign-off's most, so a thirteenth fails the design check in CI.
     - medium
     - The new traffic goes into the ``banks`` run, and no run is added.
     - CI
   * - DR-48
     - Draws without ``-j`` take every core and compete with the release run, and a window target inside ``make signoff`` fails on a clean checkout or runs the draws inside the release.
     - medium
     - The draws run first, at a fixed ``-j``, on release 2.0's GDS, and ``make drc-windows`` stays outside ``make signoff``.
     - record "DRC draws of release 2.0", the release 2.0.1 run
   * - DR-49
     - Between two ``clk`` edges ``rst_n`` falls while red is idle, and the drive block raises ``line_r_valid`` for line 5 in the same cycle. ``line_r_ready`` comes from a register that the synchronous reset clears only through the top or slice reset register, so it is still high at the first two edges of the reset: line 5 is taken and never answered. ``lum_ready`` and ``phase_*_valid`` behave the same, so a ``lum_sof`` pixel is taken and dropped (and with it the frame) and phase words are taken during the reset.
     - high
     - The three port registers also take the synchronized core reset as an asynchronous clear, so they fall with ``rst_n``. Their synchronous reset stays, so they leave the reset with the logic behind them, and each output still comes from a flip-flop.
     - ``reset_sweep`` (requests and a ``lum_sof`` held across the fall), the check before every ``clk`` edge of a core reset in every run
   * - DR-50
     - A write to red's ``BASE`` is performed about 24 ns after ``reg_req`` rises, and ``rst_n`` falls at 34 ns while its acknowledge crosses to ``reg_clk``. The reset clears ``BASE``, and ``reg_ack`` still rises at about 49 ns, so the write is lost (20 of 50 reset times one ``clk`` cycle apart). A read in that window returns values from before the reset.
     - high
     - A third reset synchronizer brings ``rst_n`` onto ``reg_clk`` with an asynchronous assert. The port answers only while it is released, so the request stays up through the reset and the core, whose request synchronizer the reset cleared, serves it again after it. The first acknowledge taken after the reset was sampled after ``rst_n`` rose, so it belongs to the new access.
     - ``reset_sweep`` (the core reset swept over 110 offsets of a write and 96 of a read, each judged by whether ``reg_ack`` rose before the fall)
   * - DR-51
     - A core reset that asserts within the setup window of the ``reg_clk`` edge at which the port would answer can resolve ``xreq`` and ``reg_ack`` differently. With both high, the core serves the request again after the reset and the port answers a request that has gone.
     - medium
     - ``reg_ack`` also clears ``xreq``, so the pair cannot stay high together. Either outcome at that edge is then one access: acknowledged before the reset, or served after it. No simulation reaches the case.
     - review of the RTL only
   * - DR-52
     - ASAP7 has no scan flop with an asynchronous clear, so the seven new port flops would stay off the chains and their cones untested.
     - medium
     - The floorplan stage puts an AO22 and an inverter in front of each such flop, and the stitcher joins the chain at the multiplexer. ``scan_mode`` holds the clear inactive. The floorplan and scan check follows a chain through the multiplexer and fails on a flop cut from it.
     - ``make check-floorplan``, ``make check-floorplan-bad``, ``make scan-sim``
   * - DR-53
     - The reset mend changes the block's function, so the lockstep comparison with release 1.3's RTL, which CI runs once ``rtl/`` differs from it, differs in every run that resets the core during traffic.
     - medium
     - The reference RTL is release 1.3's with the mend, as it stands at the mend's commit. The comparison of the mend with release 1.3 itself was run once and recorded.
     - ``make lockstep-ci``, record "Release 2.1 run"
   * - DR-54
     - The new layout's clock tree put 20 free registers of one tap, spread over 68 x 97 um, on one leaf, and sign-off's clock-pin slew at TT read 73.5 ps against 60 ps.
     - medium
     - The local trees halve any leaf whose registers spread more than 100 um in half perimeter.
     - sign-off's clock check, record "Release 2.1 run"
   * - DR-55
     - The port budgets are referenced to the register nearest the mean clock arrival, which the constraints pick over the corners loaded when they are read. The ECO stage read them with both corners loaded and before the extracted wires, so it picked another register than sign-off. The input paths from ``lum_data[24]`` and ``lum_data[25]`` read 12.8 and 13.0 ps of hold at FF there, and 11.1 and 11.2 ps timed as sign-off times them, under the 12 ps margin.
     - medium
     - The stage's first session loads FF alone, reads the extracted wires before the constraints, and lists the endpoints under the margin; the second session, with both corners and both modes, takes each of them in its first round and keeps those that got no cell in its stop.
     - ``make eco-hold-bad`` (one endpoint planted at -1 ps in the first session's list), ``make path-classes-routed``, record "Release 2.1.1 run"
