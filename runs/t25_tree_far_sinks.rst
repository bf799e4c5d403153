T25: the top with far sinks moved off the tree's upper nets
===========================================================

T25 is the top built again from its tree stage by ``make signoff`` at commit 9a2a8cc, in the
build folder of S16 and T24 (runs/s16_t24_clear_race.rst). Against 894cb28 only the
tree-stage hook ``flow/gru_top/post_cts.tcl`` changed: it now also moves a register or clock
gate that hangs more than 40 um from its driver on a tree net above the leaves. The content
stamps kept 21 of 22 stages and redid the top from ``4_1_cts``. The slice is S16, whose
stages were all kept. The run started at 20:34 with the committed thread counts (slice 8,
top 12).

Result
------

Both levels read **SIGNOFF PASS**: the slice S16 (28 checks passed, every figure equal to
those of S16's earlier runs) and the top T25 (29 checks passed). Every own check passed,
``make handoff`` passed, and the run ended ``make signoff: PASS`` at 01:20 after 4 h 46 min.
The clock pin that failed T24's ``clocks`` check now hangs on a leaf net, and the worst
clock pin transition at TT reads 30.4 ps (limit 60 ps). The top's setup margin fell from
T24's +29.1 ps to +11.6 ps; its hold margin rose from +0.7 ps to +7.0 ps.

Tree stage
----------

The tree stage took 19 min 30 s (1,170 s, peak 2.0 GB). The hook moved five sinks, the same
five as the scratch trial of the tree stage on T24's placement::

    [INFO FLW-0979] Moved slice_rst_n\[3\]$_DFF_P_ from clknet_leaf_35_clk_regs to clknet_leaf_34_clk_regs, 35 um away.
    [INFO FLW-0979] Moved u_return_xbar.g_slice\[1\].presented$_SDFF_PP0_ from clknet_2_1__leaf_clk_regs to clknet_leaf_43_clk_regs, 14 um away.
    [INFO FLW-0979] Moved u_return_xbar.g_slice\[1\].g_entry\[2\].u_entry_gate.u_icg from clknet_leaf_7_clk to clknet_leaf_0_clk, 24 um away.
    [INFO FLW-0979] Moved u_return_xbar.g_slice\[0\].g_entry\[2\].u_entry_gate.u_icg from clknet_leaf_7_clk to clknet_leaf_6_clk, 23 um away.
    [INFO FLW-0979] Moved u_return_xbar.g_slice\[0\].g_entry\[0\].u_entry_gate.u_icg from clknet_leaf_7_clk to clknet_leaf_6_clk, 22 um away.
    [INFO FLW-0980] 5 registers and clock gates moved to a nearer clock leaf.

The stage's hold repair found 2,181 endpoints and ends at +10.0 ps, +0.3% area, with
``RSZ-0032 Inserted 154 hold buffers``. That message and the log's buffer column count only
the repair's last pass: the column falls from 120 at iteration 120 to 66 at iteration 2,120.
Counted in the databases (instances named ``hold*``), T25's ``4_1_cts.odb`` holds 2,018 hold
cells, and T24's ``5_2_route.odb`` held 2,520 (tree stage and global route together; counted
before T25's route overwrote it). The "917" given for T24's tree stage in its record and the
"154" of the scratch trial are such last-pass counts, which explains the difference that
T24's record left untraced.

Global and detailed route
-------------------------

Global route took 15 min and ended with no overflow (the router wrote no final congestion
report). ``repair_design`` added 74 buffers on 32 nets and the hold repair 4 buffers. The
report at its end: setup +26.3 ps, hold +9.5 ps at FF, no slew, capacitance or fanout
violation (flow constraints, global-route parasitics).

Detailed route took 1 h 30 min (5,392 s, peak 22.8 GB at 12 threads). Violations by round:
18,423, 3,754, 2,983, 363, 90, 32, 31, 28, 28, 0 (T24: 14 rounds).

ECO stage
---------

::

    [INFO FLW-1401] Routed:  worst slack max -27.8  tns max -582.3
    [INFO FLW-1402] 114 cells swapped from R to L on max paths in 1 rounds.
    [INFO FLW-1402] 4 cells swapped from L to R on min paths in 1 rounds.
    [INFO FLW-1403] After the swaps, worst max slack 11.3 ps, worst min slack -1.4 ps
    [INFO FLW-1411] 7 buffers inserted on long port nets.
    [INFO FLW-1412] 147 hold buffers inserted in 2 rounds.
    [INFO FLW-1414] 307 nets touched, 153 of them lost their wires.
    router: 690, 339, 325, 14, 8, 8, 0 violations
    [INFO FLW-1436] The ECO's detailed route ended with no violations
    [INFO FLW-1417] After the buffers, worst max slack 11.5 ps, worst min slack 8.4 ps
    [INFO FLW-1444] Slice clock offsets: slow -13.8 to -4.8 ps, fast -3.7 to +1.8 ps
    [INFO FLW-1448] 0 slice clock buffers swapped.
    [INFO FLW-1429] 13 buffers inserted for transition.
    router: 248, 17, 1, 1, 0 violations
    [INFO FLW-1436] The ECO's detailed route ended with no violations
    [INFO FLW-1417] After the transition buffers, worst max slack 11.6 ps at u_return_xbar.g_slice[0].g_entry[1].stored[32]$_DFF_P_/D.
    [INFO FLW-1417] After the transition buffers, worst min slack 6.4 ps at u_return_xbar.g_port[0].second_entry[64]$_DFF_P_/D.

The stage took 1 h 33 min (5,583 s, peak 23.7 GB at 12 threads). Its figures are on the flow's
constraints and its own extraction. The routed database before the stage read -27.8 ps of
setup there, against +26.3 ps at the end of global routing (T24: -21.5 and +26.3). After the
stage, setup is 17.5 ps below T24's (11.6 against 29.1 ps) and hold 6.1 ps above it (6.4
against 0.3 ps).

The two pins that the stage names since 894cb28 were present again, and their nets and that
of ``beat_count[4]$_SDFF_PP0_/SE`` were routed again from no wires. The router did not stop
on a pin without access.

Sign-off and checks
-------------------

Step times from build/signoff_steps/times.csv:

================  ========  =====================================================
step              time      result
================  ========  =====================================================
slice_views       14 s      passed (views up to date)
signoff_slice     15 min    SIGNOFF PASS, 28 passed
floorplan, scan,  2 min     passed (slice)
targets
top_views         3 h 51 m  passed (tree stage to the views)
signoff_top       53 min    SIGNOFF PASS, 29 passed (drc 2,956 s)
top checks        beside    floorplan, scan (41 of 41 chains), scan_map, scan_func,
                            flat_timing, targets, xcheck, latency: all passed
ir_split          0 s       passed: 0.598% slice, 0.585% top, 1.183% in all
handoff           2 min     passed; ``check_handoff_sdc`` passes for all four files
================  ========  =====================================================

The top's sign-off::

    PASS  clocks       16 of 16 items passed
            slew/func/TT: 30.436 ps (at most 60), u_return_xbar.g_slice[1].g_entry[1].stored[139]$_DFF_P_/CLK; 0 of 10317 pins over
            port_skew/func/SS/clk: 0.032747 ns (at most 0.0625)
    PASS  slack        30 of 30 items passed
            setup/func/SS: 0.011641 ns, u_return_xbar.g_port[1].count[1]$_SDFF_PP0_/QN to u_return_xbar.g_slice[0].g_entry[1].stored[32]$_DFF_P_/D
            hold/func/FF: 0.006979 ns, ret0_beat[64] to u_return_xbar.g_port[0].second_entry[64]$_DFF_P_/D
    PASS  gatesim      20 of 20 items passed
    PASS  bench        14 of 14 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=6456.3 wire_length_um=5.9281e+05 power_mw=121.59 ... setup_slack_ns=0.011641 hold_slack_ns=0.006979 ...
    SIGNOFF PASS gru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``--record`` run wrote these figures to runs/signoff.csv; against T24's rows only the
top's cell area, wire length, power, setup and hold changed. The mutant draw lists the same
survivor that is not in tb/README.rst as in T24: ``rtl/gru_top.sv:406: drain_done[1]
inverted``.

Flat timing of both levels (``make flat-timing``): func SS setup +11.6 ps, func FF hold
+7.0 ps, shift SS setup +596.1 ps, shift FF hold +8.3 ps, with no unannotated net. The slice
clock offsets read -5.1 to -13.6 ps at SS and +1.6 to -3.6 ps at FF. The 40 ``clk`` scan
chains hold 621 to 622 flip-flops (mean 621.1), and the ``pclk`` chain 352. The top's views
give a mean register arrival of 565.8 ps (slow), 427.5 ps (typical) and 348.5 ps (fast).
The top's IR drop reads 0.54% on VDD and 0.58% on VSS. The SLVT share at the top is 0.0%.

Where the setup margin went
---------------------------

T24 and T25 share the placement; the tree stage differs by one moved flip-flop and the
hold cells that followed. After the detailed route, the ECO stage's own extraction read
-27.8 ps (T24: -21.5 ps), and 114 R-to-L swaps brought it to +11.3 ps (T24: 85 swaps to a
figure that ended at +29.1 ps). In T25 the worst path in the stage and in sign-off runs from
``u_return_xbar.g_port[1].count[1]`` to ``u_return_xbar.g_slice[0].g_entry[1].stored[32]``;
in T24 the stage's worst path ended at ``u_return_xbar.g_slice[2].g_entry[2].stored[242]``.
Flat timing puts the least slack of the slice inputs on ``beat_data``, 26.0 ps (T22: 213.7
ps). Why the routed crossbar paths are slower in T25 than in T24 has not been traced.

Next
----

* The top's setup margin (+11.6 ps) is the smallest of any signed-off top so far, on a
  return crossbar path; its cause in the route is not traced.
* A release run (``make signoff RELEASE=1`` in a clean clone) on S16 and T25 has not been
  made.
