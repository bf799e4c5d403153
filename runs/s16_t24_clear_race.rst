S16 and T24: the layout with the drop counters' clear moved (DR-54)
=====================================================================

The drop counters of ``rtl/gru_top.sv`` now take ``CLEAR_ERRORS`` with the slices' error flags
(DR-54), and ``make handoff`` writes the slice's mode SDCs in their own mode (DR-55). Both
change what is laid out and handed off, so both levels were built again from an empty build
folder: S16 is the slice (``make slice-views`` at commit 00243e2, whose slice inputs equal
those of 98d619b), T24 the top (``make signoff`` at commit 98d619b, started 09:43). Both ran
at the committed thread counts (slice 8, top 12).

Result
------

T24 was stopped in the top's ECO stage at commit 98d619b, and ``make signoff`` ran again in
the same build folder at commit 894cb28, which keeps every stage through the top's detailed
route (the stamps kept 19 of 22 stages; only the ECO stage's hook changed) and adds to
the ECO stage only. The slice, S16, reads **SIGNOFF PASS** again. The top, T24, reads
**SIGNOFF FAIL on one item**: one register's clock pin has a transition of 84.9 ps at TT, over
the 60 ps limit (``clocks``). Every other item of the top's sign-off passes, gate-level
simulation of the ``heads`` run on the netlists included, and so does every own check and
``make handoff``. **The top is not signed off at this commit.**

RTL
---

``+test=heads`` of the top bench (locked testbench) sends one illegal beat in each of 64
successive ``clk`` cycles from the start of a ``CLEAR_ERRORS`` write:

* commit f0e20f5 (counters cleared in the cycle of ``clear_start``): ``BENCH FAIL ... illegal
  beat 45 clk cycles after a CLEAR_ERRORS write started: DROP_COUNT[2] 1, STATUS 00000002``;
  13 of 14 bench items passed.
* commit 1887eaa: 14 of 14 bench items pass. ``signoff run signoff/gru_top.toml --only
  lock,design,bench,mutants,coverage``: PASS; lines 100%, branches 99.6% (235 of 236), mutants
  27 of 30 and 18 of 20 (control).

A probe bound into ``gru_top`` in a scratch build of the same bench compared, in every
``clk`` cycle after reset, each slice's snapshot error flag with its drop count being
nonzero. With ``error_seen`` in the snapshot it disagreed in 134 cycles of the ``heads`` run
and 8 of ``apb`` (a new drop shows ``ERROR`` one cycle before its count). With
``error_counted`` it disagreed in none of the ``heads``, ``apb`` and ``mixed`` runs. The probe
is not part of the bench (the bench is locked); its source::

    module snapmon(input logic clk, input logic rst, input logic [3:0] err_snap,
                   input logic [3:0] err_raw, input logic [3:0][31:0] cnt);
      int bad_snap = 0, bad_raw = 0;
      always @(posedge clk) if (!rst)
        for (int s = 0; s < 4; s++) begin
          if (err_snap[s] != (cnt[s] != 0)) bad_snap++;
          if (err_raw[s] != (cnt[s] != 0)) bad_raw++;
        end
      final $display("SNAPMON %0d %0d", bad_snap, bad_raw);
    endmodule
    bind gru_top snapmon u_snapmon(.clk(clk), .rst(core_rst), .err_snap(error_counted),
                                   .err_raw(error_seen), .cnt(drop_count));

Mutant survivor not in tb/README.rst: the mutant draw on the new RTL includes
``rtl/gru_top.sv:406: drain_done[1] inverted`` (the register's Q), which survives. With it,
slice 1 reads as done every other cycle, so the drain can end while slice 1 still sends its
last words if it finishes after the other three. No bench run checks that no word follows
the end of the drain. The testbench is locked, so no better test was added here.

Hand-off SDC
------------

On S16's routed slice, ``flow/scripts/write_sdc.tcl`` run as the old hand-off loop ran it (no
mode) wrote a func SDC with ``set_input_delay 750`` on ``scan_en`` and ``test_mode`` and no
case analysis; ``scripts/check_handoff_sdc.py`` on it::

    check_handoff_sdc: FAIL .../gru_slice/gru_slice_func.sdc: test_mode has no set_case_analysis; scan_en has no set_case_analysis

With ``SLICE_SDC_MODE=func`` the file holds ``set_case_analysis 0`` on both ports and differs
from the old one only in those lines; the shift file is identical either way. The top's files
did not exist yet, so the check also reported them missing in both trials.

S16, the slice
--------------

``make slice-views`` took 2 h 6 min (peak 16.2 GB; detailed route 54 min, ECO stage and its
route 38 min). Router violations by round: 12,457, 1,985, 1,561, 42, 1, 1, 0. The slice's
sign-off in the ``make signoff`` run (8 jobs, 17 min 48 s)::

    SIGNOFF PASS gru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=31359 ... setup_slack_ns=0.019508 hold_slack_ns=0.00614 ...

Every figure that ``--record`` wrote to runs/signoff.csv equals S15's (the file did not
change). The slice's floorplan, scan and targets checks passed.

T24, the top, to detailed route
-------------------------------

=============================  ===========  ===========  ====================
stage                          T22          T23 (trial)  T24
=============================  ===========  ===========  ====================
spine cells at synthesis       26,022       26,022       26,065
tree-stage hold cells          8,589 BUFx2  1,871 HB4    917 (2,185 endpoints)
global route overflow          10 gcells    none         none
setup WNS at end of GRT        -4.5 ps      +13.9 ps     +26.3 ps
hold WNS at end of GRT (FF)    +4.2 ps      +9.8 ps      +9.0 ps
DRT rounds to 0 violations     7            8            14
DRT first round                20,775       17,923       18,757
=============================  ===========  ===========  ====================

T24's router violations by round: 18,757, 3,470, 2,885, 219, 75, 37, 23, 18, 17, 17, 7, 5,
5, 0 (1 h 19 min at 12 threads, peak 22.5 GB). Wall times: synthesis 1 min, global placement
8 min, resize 4 min, detailed placement 4 min, tree stage 19 min 30 s, global route 15 min.
The tree stage's scan restitch left 2,010 hops between leaf nets (260 between clock gates)
and made 1,576 return port input buffers HB4xp67. The ECO stage had started when the run
was stopped.

T24, the ECO stage
------------------

The first two runs of the stage (at 98d619b and 82dcbf5) both ended their first route at 690
violations. The router stopped in its third round on a pin without access (DRT-1231:
``u_drain_arbiter.g_buffer[0].first_entry[74]$_DFF_P_/SE``), and the stage's retry in the same
session unrouted that net and ran the router again. It stopped a second time
(``u_return_xbar.g_slice[0].g_entry[1].stored[304]$_DFF_P_/SI``), and the third route then
stayed at 690 violations from round 4 to round 30: 609 metal spacing (265 against VDD and
239 against VSS), 54 shorts and 27 others, on M1 to M4, many on clock root nets and new
hold buffers. The stage checked only that every net was routed, so it went on to its
transition buffers. T15 had stopped at 723 violations in the same way. The second run was
stopped there.

Commit 894cb28 names both pins in ``flow/gru_top/eco_stage.tcl``, so their nets lose their
wires before the first route. It also wraps ``detailed_route`` for the stage. A route that
stops ends the session with no retry in it, and a route that leaves violations in its report
stops the stage. In a stub trial the wrapper stopped on a route with violations, on a route
that wrote no report and on a DRT-1231 error, and it passed on a clean report. The stage at
894cb28::

    [INFO FLW-1401] Routed:  worst slack max -21.5  tns max -246.9  worst slack min 3.2
    [INFO FLW-1402] 85 cells swapped from R to L on max paths in 1 rounds.
    [INFO FLW-1402] 3 cells swapped from L to R on min paths in 1 rounds.
    [INFO FLW-1411] 7 buffers inserted on long port nets.
    [INFO FLW-1412] 199 hold buffers inserted in 2 rounds.
    [INFO FLW-1414] 415 nets touched, 209 of them lost their wires.
    router: 823, 346, 334, 8, 0 violations
    [INFO FLW-1417] After the buffers, worst max slack 28.9 ps, worst min slack 9.2 ps
    [INFO FLW-1446] clkbuf_slice_u_slice_se to BUFx12_ASAP7_75t_R: u_slice_se at slow -11.0 ps, fast -4.3 ps
    [INFO FLW-1429] 12 buffers inserted for transition.
    router: 222, 7, 0 violations
    [INFO FLW-1417] After the transition buffers, worst max slack 29.1 ps at u_return_xbar.g_slice[2].g_entry[2].stored[242]$_DFF_P_/D.
    [INFO FLW-1417] After the transition buffers, worst min slack 0.3 ps at u_return_xbar.g_port[0].second_entry[44]$_DFF_P_/D.

The routed database before the stage read -21.5 ps of setup on the stage's own extraction,
against +26.3 ps at the end of global routing. The stage took 1 h 27 min (5,223 s, peak
24.2 GB at 12 threads). The finish stages and the three views then took 14 min
(``top_views`` step 6,080 s in all).

T24, sign-off and checks
------------------------

``make signoff`` at 894cb28 (started 17:05, ended 19:32); step times from
build/signoff_steps/times.csv:

================  ========  =====================================================
step              time      result
================  ========  =====================================================
slice_views       17 s      passed (views up to date)
signoff_slice     17 min    SIGNOFF PASS, 28 passed
floorplan, scan,  2 min     passed (slice)
targets
top_views         1 h 41 m  passed (ECO stage, finish, views)
signoff_top       44 min    **SIGNOFF FAIL**: 28 passed, failed ``clocks``
top checks        beside    floorplan, scan (41 of 41 chains), scan_map, scan_func,
                            flat_timing, targets, xcheck, latency: all passed
ir_split          0 s       passed: 0.598% slice, 0.585% top, 1.183% in all
handoff           2 min     passed; ``check_handoff_sdc`` passes for all four files
================  ========  =====================================================

The top's sign-off::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 84.938 ps (at most 60), u_return_xbar.g_slice[1].presented$_SDFF_PP0_/CLK; 1 of 10317 pins over
            fail slew/shift/TT: 84.938 ps (at most 60), u_return_xbar.g_slice[1].presented$_SDFF_PP0_/CLK; 1 of 10317 pins over
    PASS  gatesim      20 of 20 items passed
    PASS  bench        14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: ... setup_slack_ns=0.02908 hold_slack_ns=0.000737 ... power_mw=121.6 ...
    SIGNOFF FAIL gru_top (not signed off): 28 passed; failed: clocks

Other figures from the report: setup +29.1 ps at func SS (worst path from ``rst_n`` to
``ret2_ready``), hold +0.7 ps at func FF (``ret0_beat[44]`` to
``u_return_xbar.g_port[0].second_entry[44]``), clock skew 66.5 ps, port skew 42.4 ps, IR drop
0.585% (4.1 mV), 35,708 placed cells, wire length 592,719 um, power 121.6 mW at TT. The
``--record`` run wrote these figures to runs/signoff.csv, although the level failed. Flat
timing of both levels reads func SS setup +19.5 ps and func FF hold +0.7 ps (T22: +3.7 ps).
The slice clock offsets are -15.1 to -1.4 ps at SS and -4.7 to +4.2 ps at FF. The 40 ``clk``
scan chains hold 621 to 622 flip-flops (mean 621.1).

The pin over the transition limit: the tree stage hung the flip-flop
``u_return_xbar.g_slice[1].presented`` at (127.8, 68.9) um straight on the second-level tree
net ``clknet_2_1__leaf_clk_regs``. Seven leaf buffers and the balancing inverter
``clkload1`` share that net, and its driver ``clkbuf_2_1__f_clk_regs`` stands at (153.1,
103.4) um. The flip-flop sits on that net in ``4_1_cts.odb`` already, so the tree stage made
the connection, not the ECO stage. Whether the tree builder or one of the tree-stage hooks
made it has not been traced. No later stage looks at a clock pin's transition at TT.

Cause and mend of the clock pin
-------------------------------

The top's tree-stage hook (``flow/gru_top/post_cts.tcl``) moves each register or clock gate that
stands more than 40 um from its driving buffer onto the nearest leaf of its tree. It searched
only the leaf nets (``clknet_leaf_*``), so it never saw a register on a net above the leaves.
The next commit searches those nets too. It was judged at the tree stage alone, in a scratch
run of ``do-4_1_cts`` on T24's ``3_place.odb`` at 12 threads. The hook moved five sinks: the
four that T24 moved, and ``u_return_xbar.g_slice[1].presented`` from
``clknet_2_1__leaf_clk_regs`` to ``clknet_leaf_43_clk_regs``, 14 um away. Nothing else moved.
The stage's hold repair then found 2,181 endpoints (T24: 2,185), and its last line reads
+0.3% area and +10.0 ps (T24 the same). Its buffer column ends at 154, against T24's 917, and
the per-iteration counts in the two logs agree up to iteration 2,200. The difference in the
final count was not traced.
That commit has not been routed or signed off. A ``make signoff`` in this build folder redoes
the top from its tree stage.

Next
----

The top was built again from its tree stage as T25 (runs/t25_tree_far_sinks.rst), which
also explains the difference in the hold repair's buffer count above. The items below are
as written after T24.

* ``make signoff`` at the commit with the hook's mend: the top from its tree stage, then its
  sign-off (about 4 h 30 min).
* The top's hold margin is +0.7 ps at FF on a return-port input, both in sign-off and in flat
  timing. The ECO stage aims at 10 ps of hold on the flow's constraints, and its transition
  buffers took the flow's own figure from 9.2 to 0.3 ps.
