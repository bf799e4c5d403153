S11 and S12: the slice with the revised dense-input budget
==========================================================

The slice port budget was revised once, from the first flat timing across both levels (T13's
top with S10's slice, ``make flat-timing``). Its only miss at a slice port was hold at the
dense inputs: -0.5 ps flat at ``u_slice_sw/dense_in_data[27]`` and -3.6 ps at the top's
sign-off (``dense_in_data[242]`` into ``u_slice_sw``), where the top's RVT ``BUFx2`` input
buffer stands in for the ``BUFx4`` driving cell of the slice's flow constraints. The early
input budget of ``dense_in_*`` went from 0 to -20 ps (``constraints/gru_slice_func.sdc``): the
slice holds data that arrives 20 ps before its mean register arrival. No other port budget
changed; every other port's worst flat slack was 26 ps or more at hold and 6.8 ps or more at
setup (the table below).

S11: from synthesis
-------------------

S11 built the slice from synthesis with the revised constraints and the slice RTL of commit
6b4bdd3 (S10's layout had come from 72a953d), 7 threads, flow of commit d30a24f without its
ECO and route-slew changes. Synthesis 2 min 23 s, placement 9 min, tree 5 min 32 s, global
route and repair 9 min 49 s, detailed route 1 h 8 min (7 rounds, 12,486 violations after the
first, 0 after the seventh).

- The tree stage's hold repair found 1,302 endpoints and inserted 2,895 buffers (S10's
  tree stage: 1,155 and 1,512); the repair after global routing inserted 423 more.
- Mean register clock arrival 299.6 ps at SS, 181.6 ps at FF (S10: 294.7 and 177.0).
- Sign-off: SIGNOFF FAIL, 25 checks passed. Hold -6.6 ps at FF on 2 scan hops
  (``u_dense_stage/out_data[3]`` straight to ``u_segment_tree/pair_low_level[16]/SI``), 3 pins
  over the slew limit (worst ``u_dense_stage/_318_/A``, 0.3247 ns against 0.32 ns) and the
  record (wire length 2% over S10's).

A threshold voltage ECO on S11's routed database was tried and stopped: with a 10 ps hold
margin it swapped 134 cells to RVT in one round, each checked against its setup guard before
any of them was swapped, and the flow's own timing then read -3.5 ps of setup and a 350 ps
transition at a cell whose driver had become RVT. The stage now swaps at most one cell of a
path in a round (``ECO_SWAPS_PER_PATH``), keeps a hold swap off a cell near the slew limit, may
swap flip-flops (``ECO_SWAP_FLOPS``) and swaps slow nets' RVT drivers to LVT
(``ECO_SLEW_SWAPS``).

S12: from S11's tree stage
--------------------------

S12 ran the global route stage and everything after it again on S11's tree stage, 5 threads,
flow of commit d30a24f with the ECO stage's path reading fixed (a slack query between reading
paths crashed the first try). Its repair after global routing keeps a 15% slew margin
(``ROUTE_SLEW_MARGIN``): it found 14 nets over 272 ps and buffered them (29 buffers), and
inserted 424 hold buffers. Detailed route 1 h 20 min. The ECO stage swapped 112 cells to RVT
on hold paths in 2 rounds and 1 driver to LVT for transition (``5_eco_swaps.txt``); the flow's
timing then read -5.2 ps of setup on a scan enable pin, which sign-off does not time (the
enable is held by case analysis), and -6.3 ps of hold at ``u_dense_stage/out_data[33]/D``.
Mean register clock arrival as S11 (same tree).

Sign-off (``signoff run signoff/gru_slice.toml -j 5 --record``, RTL and configuration of
commit d30a24f and this record's commit):

::

    FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.003256 ns (at least 0), g_bank[0].u_bank/write_data[119]$_SDFF_PP0_/QN
             to g_bank[0].u_bank/u_add/sum_stage[22]$_DFF_P_/D; 3 of 7991 endpoints miss
        fail hold/func/FF: -7.4e-05 ns (at least 0), dense_in_data[33] to u_dense_stage/out_data[33]$_DFF_P_/D;
             1 of 7991 endpoints miss
        fail hold/shift/FF: the same endpoint
    PASS  electrical   13 of 13 items passed

The whole run ended ``SIGNOFF FAIL gru_slice (not signed off): 26 passed; failed: slack`` and
wrote its figures to runs/signoff.csv (setup -3.3 ps, hold -0.07 ps, 28.57 mW at TT, IR drop
0.60%, wire length 246,585 um, 0 router and DRC violations). With the two misses listed in
signoff/pending, a second whole run (``-j 12``) ends ``SIGNOFF OPEN gru_slice (not signed off):
27 passed; open: slack``, its record check passing against the figures of the first. The project's
own checks on S12: ``make check-targets-slice`` (SLVT 22.7%, clock arrival spread 89.2 ps at
SS) and ``make scan-check-slice`` (8 of 8 chains) pass.

The hold miss is against the revised budget (data 20 ps early) and its path has no cell that
a swap could slow; the setup miss is on the bank adder, 3.3 ps at SS, which the flow's
extraction read 9 ps better. Both are listed in signoff/pending. S10 (SIGNOFF PASS) stays in
``/var/cache`` scratch only; the committed flow builds S12.

Flat timing before and after
----------------------------

Each slice port's worst slack over the four copies, both modes and both corners, from
``make flat-timing`` (``build/flat/slice_ports.csv``), before (T13's top with S10's slice) and
after (T13's top with S12's slice). Written by ``scripts/port_slack_table.py``.

===================  ===  ============  ===========  ===========  ==========
port                 dir  setup before  setup after  hold before  hold after
===================  ===  ============  ===========  ===========  ==========
beat_data            inp  267.0         251.9        36.6         32.4
beat_ready           out  510.2         530.2        133.1        124.9
beat_valid           inp  697.5         716.9        44.7         36.9
control_clear_error  inp  699.3         711.9        160.5        120.2
control_drain        inp  665.9         693.9        164.9        114.7
dense_in_data        inp  226.9         88.8         -0.5         -4.0
dense_in_valid       inp  59.3          47.6         3.6          22.4
dense_out_data       out  413.1         389.3        35.6         47.9
dense_out_valid      out  429.0         532.7        145.5        91.7
drain_credit         inp  628.9         663.7        43.8         31.8
drain_data           out  647.9         606.7        26.7         40.1
drain_valid          out  514.6         533.9        52.6         45.1
drain_word           out  636.6         649.4        40.3         31.1
rst_n                inp  594.8         606.4        74.5         71.4
scan_in              inp  6.8           12.2         67.6         47.4
scan_out             out  31.8          6.9          100.8        125.9
status_busy          out  untimed       untimed      untimed      untimed
status_drain_done    out  767.2         779.8        51.7         47.7
status_drop          out  830.2         854.1        82.7         72.9
status_error         out  834.3         852.8        60.2         52.7
status_ready         out  741.3         749.4        60.9         59.6
===================  ===  ============  ===========  ===========  ==========

The revision did not buy what it aimed at. S12's dense inputs read -4.0 ps of hold flat
(``u_slice_sw/u_dense_stage/out_data[33]``), against -0.5 ps before: the slice added five hold
buffers on that input (``input291`` to ``hold6351``, 99 ps at FF), but its dense stage's data
clock reaches that flip-flop through a leaf whose input wire and cell take 94 ps, so the
capture clock came as late as the data. The same buffers cost the dense inputs' setup (226.9
to 88.8 ps). ``dense_in_valid`` gained hold (3.6 to 22.4 ps). ``scan_out`` lost 24.9 ps of
setup: S12's clock-to-``scan_out[6]`` arc is 596.1 ps at SS against S10's 570.5 ps, which
also takes the top's ``scan_out[22]`` to -29.4 ps (T16). The flat timing summary (T16, top of
T13 with S12's slice):

::

    mode,corner,setup_slack_ps,setup_failing,hold_slack_ps,hold_failing,result
    func,slow,-0.7,4,0.9,0,FAIL
    func,fast,221.7,0,-4.0,9,FAIL
    shift,slow,677.8,0,0.9,0,PASS
    shift,fast,842.0,0,-3.0,7,FAIL

The four setup misses flat are the bank adder path inside each copy
(``g_bank[0].u_bank/write_data[119]`` to ``u_add/sum_stage[22]``, -0.6 to -0.7 ps), which
S12's own sign-off reads at -3.3 ps.

T16: T13's top with S12's slice
-------------------------------

T16 keeps T13's routed top (flow of commit 9ea0488; its filler stage's swaps were chosen
against S10's views) and merges S12's GDS into it again (``make do-gds`` in the top's work
folder, 22 seconds). Sign-off (``signoff run signoff/gru_top.toml -j 8 --record``, the
configuration of commit d30a24f with T13's pending rows):

::

    OPEN  slack        25 of 30 items passed
        fail output_setup/func/SS: -0.02939 ns (at least 0), u_slice_se/scan_out[6] to scan_out[22]
        fail hold/func/TT: -7.7e-05 ns (at least 0), u_snapshot_crossing.dst_data[61]$_DFF_P_/QN
             to drop_count[50]$_SDFF_PP0_/SI; 1 of 22999 endpoints miss
        fail hold/func/FF: -0.006124 ns (at least 0), dense_in_data[33] to u_slice_sw/dense_in_data[33];
             13 of 22999 endpoints miss
        (mode shift: the same)
    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst input24/A 0.3366 ns (at most 0.32), output2187/Y 0.3298 ns

The run ended ``SIGNOFF FAIL gru_top (not signed off): 26 passed; failed: levels; open: slack,
electrical``. ``levels`` failed because S12's own run had then ended FAIL. That run was
repeated with S12's two pending rows (``SIGNOFF OPEN gru_slice (not signed off): 27 passed;
open: slack``), and ``signoff run signoff/gru_top.toml --only levels`` then read ``OPEN  levels
... build/signoff/gru_slice/report.json says OPEN``. DRC (237 windows), LVS, routing,
equivalence, gate simulation (18 of 18), power (spine 8.49 mW at TT), IR (0.73%), clocks
(26.6 ps of slew) and the rest pass.

Against T13 with S10's slice, hold at FF fell from 88 endpoints to 13 and got worse at its
worst (-3.6 to -6.1 ps, the dense input behind S12's late clock leaf), and the output delay of
``scan_out[22]`` went from -3.9 to -29.4 ps with S12's slower clock-to-``scan_out[6]`` arc
(596.1 ps against 570.5 ps at SS). The pending rows now carry T16's figures.
