S7 and S8: the slice's spine-side pins, scan port buffers, chain order and the routed ECO
========================================================================================

Both runs took the slice from its floorplan (synthesis unchanged) with 8 threads.

What changed against S6
-----------------------

- **Beat pins spread.** The top's last global route (T7, T8) left 67 congested gcells in the
  spine beside the north slices' 394 beat pins, which took 38 um of the spine side on every
  second M4 track.
- **Scan port buffers.** ``scan_stitch.tcl`` puts a buffer between each scan port and its
  chain where none stands (sign-off's ``port_buffers`` failed on 8 slice ports in S6):

  ::

      [INFO FLW-0935] Buffered 16 scan ports.

- **Scan order by clock leaf** (``scan_restitch.tcl``, see runs/t9_top_scan_order.rst):

  ::

      [INFO FLW-0947] Scan hops between leaf nets: 2354 before reordering, 566 after; 0 unloaded buffers removed.

- **ECO stage on the routed database** (``flow/scripts/eco.tcl``, the ``PRE_FILLCELL_TCL``
  hook): extraction, the parasitics read at each corner, repair of slew, setup and hold
  (6 ps margin), legalization, then global and detailed routing of every net again.

S7: beat pins on every fourth track
-----------------------------------

With the beat pins on every fourth track the spine-side group ended at 95.2 um, beside the
SRAM band (88.56 um). Detailed routing stalled from its 40th round on:

::

    [INFO DRT-0199]   Number of violations = 12.     (rounds 41 to 50)

    violation type: Short
        srcs: inst:g_bank\[1\].u_bank/g_two.g_macro\[1\].u_sram/u_macro net:drain_data[104]
        bbox = (104.7730, 93.0240) - (104.8000, 93.0480) on Layer M4
    violation type: Short
        srcs: net:drain_data[90] net:VSS

Every one of the 12 is a ``drain_data`` pin wire against the macro that abuts the east edge
or against its supply. The run was stopped there. The beat pins now take every third track,
which ends the group at 76.38 um, and ``pins.tcl`` stops with FLW-0904 if the group comes
within 2 um of the band (seen to stop at 95.2 um with every fourth track).

The tree stage of S7 inserted 2,228 hold buffers (S6: 1,229); the worst hold endpoint during
the repair was a beat input register (``u_beat_input/beat[323]``).

The ECO stage was first tried on S6's routed database in a scratch folder, routing again only
the nets whose pins had changed or moved (1,308 of 37,369 after 160 new cells). The
incremental global route reported congestion that the full route had not, and the detailed
route stood at 974,215 violations after 19 minutes of its first round; it was stopped. The
stage now routes every net again. The same trial gave the repair's own figures on S6:

::

    [INFO RSZ-0094] Found 17 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT     (setup -14.8 to +0.5 ps)
    [INFO RSZ-0046] Found 201 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 159 hold buffers.
    [INFO RSZ-0034] Found 1 slew violations.

``repair_design`` found one slew violation where the report before it listed 34 pins over
320 ps; most of those are load pins at the far end of long wires.

S8: the slice with beat pins on every third track, to GDS with the ECO stage
----------------------------------------------------------------------------

``pins.tcl`` placed the spine-side group below the band:

::

    [INFO FLW-0905] Spine-side pins end at 76.380 um, below the SRAM band at 88.560 um.

The tree stage reordered the chains and repaired with the flow's constraints:

::

    [INFO FLW-0947] Scan hops between leaf nets: 2355 before reordering, 534 after; 0 unloaded buffers removed.
    [INFO RSZ-0046] Found 1155 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1512 hold buffers.

Detailed routing ended clean (11,302 violations after the first round, 0 after the last).

The first ECO stage stopped at the first cell swap of the setup repair:

::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

The scratch trial on S6 had opened an incremental global-routing session before the repair
and did not crash; the stage now opens one around the repair and closes it before it unroutes
every net. The second ECO stage ran through (flow constraints, both corners, the flow's own
figures):

::

    [INFO FLW-1401] Routed:
    worst slack max -55.1
    tns max -663.0
    worst slack min -15.6
    [INFO RSZ-0094] Found 20 endpoints with setup violations.
    final |  0 |  6 |  0 |  0 |  0 | +0.0% |  2.985 | -1090.0 |  0.0 |  0 | g_bank\[0\].u_bank/u_add/sum_stage\[24\]$_DFF_P_/D
    [INFO RSZ-0046] Found 536 endpoints with hold violations.
    final |  0 |  2 |  0 | +0.5% |  6.089 |  0.000 | g_bank[0].request_sum[1]$_DFFE_PP_/SI
    [INFO FLW-1405] 535 instances added by the repair.
    [INFO FLW-1402] 33214 nets unrouted for the new route.
    [INFO DRT-0199]   Number of violations = 0.      (the new route, fourth round)
    [INFO FLW-1401] After the ECO:
    worst slack max -35.1
    tns max -297.2
    worst slack min 3.0

The report after the new route lists no slew violation (S6: 34 pins over 320 ps). Setup came
out 38 ps worse after routing every net again than the repair's estimate on the old routes.

Views (one corner a session):

::

    [INFO FLW-0960] Mean clock arrival at the gru_slice registers (slow): 294.4 ps.
    [INFO FLW-0960] Mean clock arrival at the gru_slice registers (fast): 177.0 ps.
    [INFO FLW-0960] Mean clock arrival at the gru_slice registers (typical): 219.0 ps.

The slice has 37,040 instances besides 52,583 filler cells (flow's final report).

S8 sign-off: the ECO stage's new route breaks the deck
------------------------------------------------------

``signoff run signoff/gru_slice.toml -j 4`` on S8 (with the ECO stage), against the pending
rows of S6:

::

    FAIL  slack        35 of 37 items passed
            fail setup/func/SS: -0.035128 ns (at least 0), g_bank[0].u_bank/lane_read[2]$_DFFE_PP_/QN to g_bank[0].u_bank/u_add/sum_stage[24]$_DFF_P_/D; 18 of 7991 endpoints miss, by 0.2972 ns in all
            fail pending/hold/*: nothing fails under the pending row gru_slice:slack:hold/*: remove the row
    FAIL  electrical   11 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row gru_slice:electrical:port_buffers: remove the row
            fail slew/func/SS: 3 pins over; worst u_dense_stage/_339_/A 0.3786 ns (at most 0.32)
    FAIL  clocks       10 of 11 items passed
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row gru_slice:clocks:port_skew/func/SS/clk: remove the row
    FAIL  routing      5 of 18 items passed
            fail rules/Corner_Spacing/M3: 2444 in .../routing/violations.txt
            (and Corner_Spacing on M2 461, M4 475, M5 6; Lef58EolKeepOut M2 6, M3 15; Lef58SpacingEndOfLine M3 5; Metal_Spacing M2 2)
    FAIL  drc          2 of 7 items passed
            fail rule/V1.M2.EN.2: 11421 of 'enclosure of V1 by M2 on one side : 5nm'
            fail rule/M3.S.6: 904, rule/M2.S.6: 199, rule/V1.S.3: 6
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 84.936 76.257 um, ...

Hold, the scan port buffers and the port skew now pass, and the slew misses fell from 33
pins to 3. But the route that the ECO stage ran in the filler stage's session ended with 0
violations in the router's own count while sign-off found thousands of corner-spacing and
via-enclosure violations spread over the whole slice, where S6's route from the flow's own
route stage had none. The five ``gds/wires`` misses are M2 wire ends: the database has a
segment to x = 84.930 um, extended by 9 nm, followed by a patch to 84.933 um with no
extension; the DEF writes them as ``( 84930 * ) ( 84933 * 0 )``, and the merged GDS ends
the whole wire at 84.933 um, 6 nm short.

Why the same router, on the same database and technology, honours the rules in the route
stage and not in this session is not found yet. The ECO stage is therefore switched off
(``ECO ?= 0`` in both configurations), and S9 takes S8's route through the flow's filler and
final stages without it.

S9: S8's route without the ECO stage
------------------------------------

S8's routed database (``5_2_route.odb``) through the flow's filler and final stages with the
ECO stage off, new views (294.7 ps, 177.0 ps and 219.0 ps mean register arrival at SS, FF and
TT), and ``signoff run signoff/gru_slice.toml -j 5`` whole:

::

    SIGNOFF FAIL gru_slice (not signed off): 24 passed; failed: clocks, electrical, record; open: slack
    figures: synth_cells=31359 die_area_um2=18201 core_area_um2=18083 cell_area_um2=4386.5 wire_length_um=2.3661e+05 power_mw=27.969 period_ns=1.25 setup_slack_ns=-0.055095 hold_slack_ns=-0.013341 timed_endpoints=16802 exceptions=2 excepted_endpoints=0

DRC, LVS, routing, IR drop (0.64% VDD, 0.42% VSS), power, gate simulation, equivalence,
crossings, coverage and mutants pass. ``clocks`` and ``electrical`` failed only on the pending
rows of S6 that now pass (slew, scan port buffers, port skew: 29.7 ps at SS against 62.5), and
those rows are gone. ``record`` compares with S6's recorded figures (setup -14.8 ps, cell area
4,572 um2). The open misses:

::

    fail setup/func/SS: -0.055095 ns, g_bank[0].u_bank/lane_read[2]$_DFFE_PP_/QN to g_bank[0].u_bank/u_add/sum_stage[24]$_DFF_P_/D; 20 of 7991 endpoints miss, by 0.663 ns in all
    fail hold/func/FF: -0.013341 ns, dense_in_data[175] to u_dense_stage/out_data[175]$_DFF_P_/D; 301 of 7991 endpoints miss, by 1.118 ns in all
    fail hold/func/TT: -0.011235 ns, 93 endpoints;  hold/func/SS: -0.010483 ns, 54 endpoints (the same in mode shift)

Own checks on S9: ``make check-floorplan-slice-final`` all passed, ``make scan-check-slice``
8 of 8 chains, ``make check-targets-slice`` all passed (SLVT 24.0% of 33,945 cells).
