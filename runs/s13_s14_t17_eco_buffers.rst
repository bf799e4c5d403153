S13, S14 and T17: hold buffers and port buffers by ECO on both routed levels
===========================================================================

S12 (slice) and T16 (top) were left with small misses that threshold voltage swaps could not
mend (runs/s11_s12_slice_budget.rst): at the slice, setup -3.3 ps at SS on bank 0's adder and
hold -0.07 ps at FF on ``dense_in_data[33]``; at the top, hold -6.1 ps at FF on 13 endpoints,
the output delay of ``scan_out[22]`` (-29.4 ps) and four APB port nets over the slew limit.
T15 had shown that buffers on the routed top mend hold and the output delay, but its router
ended at 723 violations around the placement buffer trees that the stage had unrouted as
neighbours of each new buffer, and its midway buffers on input port nets made transitions
worse (runs/t14_t15_top_eco_buffers.rst).

The ECO stage (``flow/scripts/eco.tcl``, the filler stage's hook) changed for these runs
(commit 55de0be):

- no neighbour loses its wires (``ECO_NEIGHBOUR = 0``): only the nets of the new buffers do;
- the nets of the pins in ``ECO_UNROUTE_PINS`` lose their wires from the start. The top names
  ``beat_count[4]$_SDFF_PP0_/SE`` (net ``net13610``), on which T14 and T15 stopped with
  DRT-1231 in the third round. A DRT-1231 stop still unroutes the named pin's net and runs the
  router again, now up to three times;
- an input port's buffer stands a tenth of the way from the port (``ECO_PORT_INPUT_FRACTION``),
  an output port's midway;
- the slice runs the buffer step too (hold buffers only), and its swaps aim 15 ps above zero.

Scratch timing queries in OpenROAD (not kept in the repository) on sign-off's own parasitics
of S12 and T16, with the flattened constraints that sign-off wrote
(``timing/func/CORNER/effective.sdc``), counted the endpoints near the limit
before the runs: at the slice 1 endpoint under 0 ps of hold at FF, 5 under 5 ps and 18 under
10 ps, and 11 endpoints under 15 ps of setup at SS, all of bank 0's adder from
``write_data[119]``; at the top 13 under 0 ps of hold at FF, 77 under 5 ps and 517 under
10 ps, and at SS only ``scan_out[22]`` under 8.9 ps of setup.

S13: the slice's ECO stage again on S12's routed database
---------------------------------------------------------

S13 ran the filler stage and everything after it on S12's ``5_2_route.odb`` (the router's
result, before S12's swaps), 6 threads, commit 55de0be. The stage took 36 min 25 s:

::

    [INFO FLW-1402] 3 cells swapped from R to L on max paths in 1 rounds.
    [INFO FLW-1402] 112 cells swapped from L to R on min paths in 2 rounds.
    [INFO FLW-1424] 1 drivers swapped from R to L for transition.
    [INFO FLW-1403] After the swaps, worst max slack -5.2 ps at u_dense_stage/out_data[3]$_DFF_P_/SE.
    [INFO FLW-1403] After the swaps, worst min slack -6.3 ps at u_dense_stage/out_data[33]$_DFF_P_/D.
    [INFO FLW-1412] 66 hold buffers inserted in 2 rounds.
    [INFO FLW-1414] 120 nets touched, 54 of them lost their wires.
    [INFO DRT-0199]   Number of violations = 415.    (round 0)
    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 0.      (round 3)
    [INFO FLW-1417] After the buffers, worst max slack -5.5 ps at u_dense_stage/out_data[3]$_DFF_P_/SE.
    [INFO FLW-1417] After the buffers, worst min slack 7.5 ps at u_dense_stage/out_data[42]$_DFF_P_/D.

Of the 66 hold buffers, 60 stand in front of dense stage registers, the rest at bank scan
inputs and one segment tree scan input. The setup miss at the scan enable pin is a shift
path from the free ``scan_en`` of the flow's constraints; sign-off holds the enable by case
analysis in both modes and does not time it (as in S12).

Sign-off (``signoff run signoff/gru_slice.toml -j 6 --record``, the slice's pending rows
taken out first): SIGNOFF FAIL, 26 checks passed. DRC, LVS, routing, equivalence, gate
simulation and IR drop pass on the re-routed slice, and hold passes (+7.8 ps, against -0.07 ps
in S12). Setup still fails:

::

    FAIL  slack        35 of 36 items passed, 171 s
        fail setup/func/SS: -0.002418 ns (at least 0), g_bank[0].u_bank/write_data[119]$_SDFF_PP0_/QN
             to g_bank[0].u_bank/u_add/sum_stage[22]$_DFF_P_/D; 2 of 7991 endpoints miss, by 0.003439 ns in all

Diagnosis. The flow's session on S13's final database and its own SPEF reads the path at
-2.42 ps, as sign-off does, so the flow's extraction is not the cause (S12's record had put
the 9 ps gap down to extraction). On S12's routed database before the ECO the same endpoint
read +14.6 ps, from another start point: the start point ``write_data[119]`` was then an LVT
``SDFHx1``. The ECO's hold swaps made it RVT (``5_eco_swaps.txt``: ``min
g_bank[0].u_bank/write_data[119]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R``), in S12
too. The swap's guard asks for 30 ps of setup through the cell before the swap, but the weak
flip-flop drives 16.7 fF: its clock-to-output is 193 ps at SS, where the LVT ``SDFHx1`` that
started the worst path before the ECO took 144 ps into 15.9 fF. The setup swaps run before the
hold swaps, so no later round looked at the path again.

Fix (commit of this record): each swap reads the other side's slack at the cell again after
the swap, and takes the swap back where it falls under that side's margin (the setup margin
for a hold swap, the hold margin for a setup swap).

S14: S13 with the swaps taken back where they cost the other side
-----------------------------------------------------------------

S14 is S13 again from S12's ``5_2_route.odb`` with that fix (commit 614a135), 6 threads. The
stage took 45 min 5 s, beside T17's route and sign-off:

::

    [INFO FLW-1402] 3 cells swapped from R to L on max paths in 1 rounds.
    [INFO FLW-1402] 110 cells swapped from L to R on min paths in 2 rounds.
    min back g_bank[0].u_bank/write_data[119]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L: slack_max slack -3.3 ps after the swap
    min back g_bank[0].u_bank/write_data[68]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L: slack_max slack 10.1 ps after the swap
    [INFO FLW-1412] 72 hold buffers inserted in 2 rounds.
    [INFO FLW-1414] 128 nets touched, 56 of them lost their wires.
    [INFO DRT-0199]   Number of violations = 402.    (round 0)
    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 0.      (round 3)
    [INFO FLW-1417] After the buffers, worst max slack -5.4 ps at u_dense_stage/out_data[3]$_DFF_P_/SE.
    [INFO FLW-1417] After the buffers, worst min slack 7.5 ps at u_dense_stage/out_data[42]$_DFF_P_/D.

Two flip-flops stayed LVT, so their paths into the SRAMs' write data kept less hold: the
buffer step put 6 more buffers there than in S13 (4 at ``wd_in[68]`` and 2 at ``wd_in[119]``
of bank 0's two macros). Views written one corner a session as before; the LEF is identical
to S12's, the mean register arrival 300.0 ps at SS and 181.9 ps at FF.

Sign-off (``signoff run signoff/gru_slice.toml -j 6 --record``, commit 614a135, no pending
row for the slice):

::

    PASS  slack        36 of 36 items passed, 319 s
    PASS  drc          3 of 3 items passed, 1345 s
    figures: synth_cells=31359 die_area_um2=18201 core_area_um2=18083 cell_area_um2=4527.2 wire_length_um=2.4669e+05
             power_mw=28.585 period_ns=1.25 setup_slack_ns=0.019944 hold_slack_ns=0.007875 timed_endpoints=16802
             exceptions=2 excepted_endpoints=0
    SIGNOFF PASS gru_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +19.9 ps (S12: -3.3 ps), hold +7.9 ps (S12: -0.07 ps). IR drop 0.60%, port register
skew 53.2 ps, clock pin slew 29.1 ps at TT, power 28.58 mW at TT on ``test=hazard``. Own
checks on S14's final database: ``make check-floorplan-slice-final`` (54.1% utilization, 8 of
8 chains), ``make scan-check-slice`` (8 chains pass) and ``make check-targets-slice`` (SLVT
22.7%) pass.

T17: the top's ECO stage on T13's routed database
-------------------------------------------------

T17 ran the filler stage and everything after it on T13's ``5_2_route.odb``, 8 threads, with
S12's slice views for the ECO stage (commit 55de0be). A first start stopped at once on the
pin name (the database keeps the brackets of ``beat_count[4]`` escaped); the stage now tries
the name as given, without backslashes and with escaped brackets. The stage then took
1 h 3 min (63 min; T15's took 2 h 11 min):

::

    [INFO FLW-1401] Routed:  worst slack max -17.8, tns max -25.1, worst slack min -3.0
    [INFO FLW-1402] 30 cells swapped from R to L on max paths in 1 rounds.
    [INFO FLW-1402] 8 cells swapped from L to R on min paths in 1 rounds.
    [INFO FLW-1403] After the swaps, worst max slack 20.5 ps at scan_out[21].
    [INFO FLW-1403] After the swaps, worst min slack -3.0 ps at u_return_xbar.g_slice[1].g_entry[0].stored[320]$_DFF_P_/SI.
    [INFO FLW-1411] 13 buffers inserted on long port nets.
    [INFO FLW-1412] 125 hold buffers inserted in 2 rounds.
    [INFO FLW-1425] The net net13610 of beat_count[4]$_SDFF_PP0_/SE is routed again.
    [INFO FLW-1414] 267 nets touched, 129 of them lost their wires.
    [INFO DRT-0199]   Number of violations = 714.    (round 0)
    [INFO DRT-0199]   Number of violations = 330.
    [INFO DRT-0199]   Number of violations = 312.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.      (round 4)
    [INFO FLW-1417] After the buffers, worst max slack 18.0 ps at scan_out[21].
    [INFO FLW-1417] After the buffers, worst min slack 9.1 ps at u_return_xbar.g_slice[2].g_entry[2].stored[319]$_DFF_P_/D.

No pin lost its access this time, and the router ended clean in five rounds. The swaps made
the two RVT ``BUFx3`` repeaters of ``scan_out[22]`` (``place12977``, ``place12976``) LVT, which
took the port path over the 20 ps port margin, so it got no port buffer. The 13 port buffers
are on the seven APB ``rdata`` outputs (midway), ``apb_write`` (``input24``'s net, 143 um) and
five scan inputs (near the port). No pin is over the slew limit after the buffers in the flow's
own check. The finishing stages took 11 min (final report), with S13's views.

Sign-off, after S14's slice views and GDS were in place (``do-gds`` merged S14's GDS; the
finishing stages had read S13's views, whose LEF is the same) and with no pending row for
the top (``signoff run signoff/gru_top.toml -j 10 --record``, 1 h 10 min beside T18's route):

::

    PASS  electrical   13 of 13 items passed, 294 s
    PASS  slack        30 of 30 items passed, 299 s
    PASS  drc          3 of 3 items passed, 4172 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_products_per_cycle=8 synth_cells=26011 die_area_um2=1.1458e+05 core_area_um2=1.1179e+05
             cell_area_um2=6830 wire_length_um=6.1437e+05 power_mw=122.83 period_ns=1.25 setup_slack_ns=0.005745
             hold_slack_ns=0.001704 timed_endpoints=48060 exceptions=17 excepted_endpoints=2722 max_delays_ns=16.25
    SIGNOFF PASS gru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.7 ps at SS (``scan_out[21]``'s output delay; T16: -29.4 ps at ``scan_out[22]``), hold
+1.7 ps at FF (T16: -6.1 ps), worst transition 0.3191 ns at SS against 0.32 ns (T16: 4 pins
over), IR drop 0.73% (VDD) with the slice's 0.60% in all 1.33% (``make check-ir-split``),
port register skew 38.0 ps at SS, clock pin slew 26.6 ps at TT, power 122.83 mW at TT with
the four slices. DRC, LVS, routing, equivalence and gate simulation pass. Own checks on T17's
final database: ``make check-floorplan-top-final``, ``make check-targets-top`` and ``make
scan-check-top`` (41 of 41 chains) pass. The top's views were written one corner a session
(``make top-views-final``'s loop, 570.4 ps of mean register arrival at SS) and ``make
handoff`` collected both levels.

Before sign-off, a scratch query with sign-off's own constraints (``effective.sdc`` of T16's run) on T17's final
database and its flow parasitics gave the same figures within a picosecond: worst setup
+6.1 ps at ``scan_out[21]``, worst hold +2.3 ps at FF. On T16 the flow's and sign-off's
parasitics read ``scan_out[22]`` at -29.6 and -29.4 ps: the 12 ps by which the ECO stage's own
session reads the port paths better (+18.0 ps at ``scan_out[21]`` after T17's buffers) comes
from its constraints, not its extraction.

Flat timing (``make flat-timing``, T17 with S14) fails at one corner and mode:

::

    flat timing: func  slow  setup    -14.4 ps  hold     22.7 ps  unannotated   0  open 2410  unclocked   0  FAIL
    flat timing: func  fast  setup    233.8 ps  hold      7.9 ps  unannotated   0  open 2410  unclocked   0  PASS
    flat timing: shift slow  setup    678.2 ps  hold     22.7 ps  unannotated   0  open 2410  unclocked   0  PASS
    flat timing: shift fast  setup    842.2 ps  hold      7.9 ps  unannotated   0  open 2410  unclocked   0  PASS

Hold now passes flat in both modes (T16: -4.0 and -3.0 ps). The setup miss is
``scan_in[16]`` to ``u_slice_se/u_beat_input/beat[33]/SI`` (-14.4 ps) and ``scan_in[23]`` to a
dense stage scan input (-0.7 ps), in mode ``func`` only, where the scan enable is held at 0.
The first runs through T17's new port buffer ``eco_port_823497`` (66.7 ps, an RVT ``BUFx6f``
with a 212 ps input transition). The channels between the slices are closed to cells, so the
buffers meant for a tenth of the way from the west-edge pins were legalized at the spine's
edge, 108 to 110 um from them, and the port's driving cell still drives that wire. Flat timing
also takes its port budgets from the register nearest the mean arrival of all registers, the
slices' included, which at SS arrives 30.2 ps later than the top's own reference (697.9
against 667.7 ps), so the same path holds about 16 ps at the top's sign-off. The five scan
inputs were buffered only because their transitions stood within 15% of the limit (277 to
310 ps).

T18: T17 with buffers only on port nets over the limit
------------------------------------------------------

T18 runs the stage of commit b9af09e on T13's routed database with S14's views, 6 threads:
port nets get a buffer only when over the transition limit (``ECO_PORT_SLEW_MARGIN = 0``) or
under the port setup margin, and hold swaps are taken back where they cost setup.

::

    [INFO FLW-1402] 30 cells swapped from R to L on max paths in 1 rounds.
    [INFO FLW-1402] 8 cells swapped from L to R on min paths in 1 rounds.
    [INFO FLW-1411] 4 buffers inserted on long port nets.
    [INFO FLW-1412] 120 hold buffers inserted in 2 rounds.
    [INFO FLW-1414] 239 nets touched, 115 of them lost their wires.

    [INFO DRT-0199]   Number of violations = 654.    (round 0)
    [INFO DRT-0199]   Number of violations = 325.
    [INFO DRT-0199]   Number of violations = 312.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.      (round 4)
    [INFO FLW-1417] After the buffers, worst max slack 21.0 ps at scan_out[21].
    [INFO FLW-1417] After the buffers, worst min slack 9.1 ps at u_return_xbar.g_slice[2].g_entry[2].stored[319]$_DFF_P_/D.

No swap was taken back, so T18's swaps are T17's. The four port buffers are on the nets over
the limit: ``apb_rdata[29]``, ``apb_rdata[8]``, ``apb_rdata[9]`` (midway) and ``apb_write``
(at the spine's edge). The stage took 1 h 40 min at 6 threads, beside T17's sign-off and a CI
run. The router again ended clean in five rounds.

Flat timing (T18 with S14):

::

    flat timing: func  slow  setup    -20.9 ps  hold     22.7 ps  unannotated   0  open 2410  unclocked   0  FAIL
    flat timing: func  fast  setup    234.7 ps  hold      7.9 ps  unannotated   0  open 2410  unclocked   0  PASS
    flat timing: shift slow  setup    678.3 ps  hold     22.7 ps  unannotated   0  open 2410  unclocked   0  PASS
    flat timing: shift fast  setup    842.2 ps  hold      7.9 ps  unannotated   0  open 2410  unclocked   0  PASS

``scan_in[16]`` now holds +8.4 ps, but ``scan_in[31]``, which lost its port buffer, misses by
20.9 ps into ``u_slice_ne/u_dense_stage/out_data[36]/SI``: its port's driving cell drives
34.1 fF (a 280 ps transition, 137.5 ps), and inside the slice the same scan input runs
through five RVT ``BUFx2``, two of them S14's ECO hold buffers (67.2 and 26.9 ps). The
``scan_in[23]`` path into the south-east copy reads -0.7 ps as in T17. Both runs thus leave a
flat setup miss at a slice scan input in mode ``func``, where the scan enable is held at 0.

T18's sign-off (``-j 10 --record``, no pending row) was stopped after 15 checks had passed,
slack (30 of 30) and electrical (13 of 13) among them, since flat timing had decided against
it; DRC, LVS, routing and the rest were not run and nothing was recorded. T17 stays the top of
record, and the top's configuration goes back to its port margin (``ECO_PORT_SLEW_MARGIN`` is
no longer set; the option stays in the stage).

Outcome
-------

S14 and T17 are the design of record, each SIGNOFF PASS with no pending row. The remaining
miss is flat timing's setup at slice scan inputs in mode ``func`` at SS (-14.4 ps in T17). It
comes from the long scan input nets from the west edge, the slices' own scan input buffers
and hold buffers, and flat timing's later reference; the top's sign-off, which takes its
budgets from the spine's registers, passes the same paths.
