T12: the top with a clock branch for the return ports and a new power grid
==========================================================================

T12 builds the top from synthesis to GDS on S10's views, 12 threads, with three changes
against T11: the power grid carries its M5 straps up to M8 on M6 and M7 straps (DR-28),
``test_mode`` is free in the flow constraints (DR-29), and the return ports' clock gates have
a repeated branch of their own (DR-27). The repair after global routing is on again. The
handshake fix of commit 8d3ffa1 (DR-30) is in its RTL. The tree stage of the run that
decided is that of commit 9db6cf2.

Power grid
----------

T11's grid joined each M5 strap to the M8 straps in one via stack. Its M6 pads were as tall
as an M8 strap, which broke the deck's 0.64 um limit on M6 (521 markers), its M7 pads
enclosed the V7 cuts too little (111), and the slice grid's M7 straps, which ran 0.76 um past
the slices' edges, met the M5 straps in partial stacks (V7 spacing and width, 18). The core
grid now has M6 straps (0.288 um, 10.8 um pitch) and M7 straps (0.288 um, 10.8 um pitch,
over the slices too), joined M5-M6, M6-M7 and M7-M8 one layer at a time. The slice grid only
joins the slices' M6 pins to the M7 straps, and its halo keeps the M6 straps 1.08 um clear of
the slices' east and west edges.

M7 straps of 0.544 um, as the slice grid had, left 1,583 free M7 and M5 slots under the spine
for the 1,584 south-edge ports (``FLW-1201`` in the pin placement). At 0.288 um they fit. A
scratch run of the grid stage on T11's floorplan, read back from the database:

::

    M6 shapes taller than 0.64 um: none
    vias: via5_6_120_288 1388, via6_7_288_288 3183, via7_8_288_1600 1881, via8_9_1600_1600 957
    no M5-M8 stack (T11: VIA56_20, via6_7_120_1600, via7_8_120_1600)
    no M7 or M8 shape under 0.2 um

Two M6-M7 vias at the ends of the south and north port rows (x 204.5 um) are 0.204 um wide,
where an M7 strap only partly covers an M6 strap's end. Sign-off's DRC decides them.

test_mode
---------

Held at 0 by case analysis in the flow, ``test_mode`` had no input buffer and no buffer tree
(T11: 0.70 ns at the port, 0.93 ns at its inverter ``_35134_/A``, against 0.32 ns). The flow
constraints now leave it free and untimed (``set_false_path -from [get_ports test_mode]``);
each mode's own constraints still hold it.

Return port clock branch
------------------------

The tree stage takes the eight return port clock gates off the spine's tree and feeds them
from a branch of their own: a head beside the spine's first loads, repeaters at most 40 um
apart and a leaf beside the gates (189 um, 6 buffers, 3,152 registers behind the gates).
Delay buffers at the head bring the skid registers to ``RETURN_CLOCK_LEAD`` (20 ps) ahead of
the spine's mean on placement parasitics. Two orders were tried.

T12a joined the branch to the spine's delay buffers before the slices were balanced. Its
skid registers reached the spine's mean with no delay buffer (+4.4 ps at SS, +0.1 ps at
FF), so the lead was lost. The tree stage's hold repair then buffered the return port inputs
(8,845 buffers, worst -64.4 ps on ``u_return_xbar.g_port[2].second_entry[233]``), and global
routing overflowed over the south-west slice, where no horizontal layer is free:

::

    [WARNING GRT-0115] Global routing finished with congestion.
    overflow by region: south-west slice 15,010 horizontal and 13,663 vertical,
    spine south 2,555, port rows 1,787; nets: net* 20,694, ret0..3_beat 7,974

T12a was stopped there. In T12 the branch leaves the port buffer's net ahead of the spine's
delay buffers. The slices are balanced first, then the branch gets its own delay buffers,
then the slices are balanced again on the mean that now holds the skid registers:

::

    [INFO FLW-0974] 10 delay buffers; slice registers later than the spine's by 19.2 ps at slow and 13.0 ps at fast.
    [INFO FLW-0978] 7 delay buffers; return skid registers later than the target by -11.7 ps at slow and -2.5 ps at fast.
    [INFO FLW-0974] 2 delay buffers; slice registers later than the spine's by 14.4 ps at slow and 10.1 ps at fast.
    [INFO RSZ-0046] Found 6360 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9199 hold buffers.

The skid registers clock 31.7 ps (SS) and 22.5 ps (FF) ahead of the spine's mean. The worst
hold endpoint before the repair moved to scan inputs of the crossbar's entry registers
(-79.3 ps at ``u_return_xbar.g_slice[2].g_entry[2].stored[89]/SI``), and the hold buffers,
9,199 against T11's 8,208, now sit on shift paths across the spine rather than at the south
edge. The balance keeps its last delay buffer even when it brought the corners no closer,
so the slices end 14.4 ps after the mean at SS, where one buffer fewer gave -7.8 ps.

Global routing
--------------

Global routing finished without overflow in 3 minutes. The repair after it found 10 setup
endpoints under its 10 ps margin and 526 hold endpoints under 10 ps, the worst at +0.04 ps:
the branch kept on global routing's wires what the tree stage saw (T11: -29.5 ps, 3,902
endpoints). It ended at a setup slack of +12.33 ps and a hold slack of +10.01 ps, with 449
hold buffers, in 4 minutes.

.. list-table::
   :header-rows: 1

   * - at global route
     - T11 (no repair)
     - T12 (after repair)
   * - setup WNS
     - -31.09 ps
     - +12.33 ps
   * - hold WNS
     - -29.50 ps
     - +10.01 ps
   * - overflow
     - 0
     - 0

Detailed routing
----------------

Detailed routing finished clean in 10 rounds and 1 hour 53 minutes with 12 threads (peak
23.0 GB). The violations left after the fourth round sat at the spine's east edge beside the
north-east slice's beat pins (x 199 um, y 209 to 229 um), where T10 had overflowed:

::

    [INFO DRT-0199]   Number of violations = 20557.
    [INFO DRT-0199]   Number of violations = 3837.
    [INFO DRT-0199]   Number of violations = 3599.
    ...
    [INFO DRT-0199]   Number of violations = 96.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The final report reads 46,679 instances, 6,957 um2 of standard cells (15,702 repair and 1,170
clock buffers), a setup slack of -14.63 ps and a hold slack of -6.35 ps.

Sign-off
--------

``signoff run signoff/gru_top.toml -j 11`` on T12:

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    FAIL  slack        22 of 30 items passed
            fail setup/func/SS: -0.014627 ns, u_return_xbar.g_port[1].count[1] to u_return_xbar.g_slice[1].g_entry[1].stored[31]/D; 10 of 23297 endpoints miss
            fail hold/func/FF: -0.007685 ns, ret3_valid to u_return_xbar.g_port[3].count[1]/D; 32 of 22999 endpoints miss
            fail hold/func/SS: -0.001003 ns, u_snapshot_crossing.dst_data[61] to drop_count[50]/SI; 1 of 22999 endpoints miss
            fail output_setup/func/SS: -0.004274 ns, u_slice_se/scan_out[6] to scan_out[22]
            (the same hold misses in mode shift, and -0.8 ps at TT)
    FAIL  electrical   (slew: 15 pins over at SS, worst wire7687/A 0.355 ns, at most 0.32)
    FAIL  equiv        4 of 6 items passed
            fail registers: 3 of 10307 registers' next states differ from the synthesised netlist:
                 u_return_xbar.g_slice[1].g_entry[0..2].stored[307]
            fail macros: 1 of 2668 macro inputs differ from the synthesised netlist: u_slice_ne/beat_data[376]
    ERROR power, ir    the workload test=workload fails on the final netlist: BENCH FAIL cycle 3345:
                       slice 3 word 2: expected ...42b60000, seen ...42800000

The rest of the run:

::

    FAIL  drc          3 of 4 items passed (237 of 1,184 windows)
            fail pending/rule/*: nothing fails under the pending row gru_top:drc:rule/*: remove the row
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 88.303 ps (at most 60), beat_count[104]$_SDFF_PP0_/CLK; 1 of 10307 pins over
    FAIL  rtl          4 of 6 items passed (the DR-32 bit, and control_drain[0] and core_idle, which it cannot pair)
    OPEN  gatesim      0 of 18 items passed (the slice's commit checker, DR-31)
    PASS  structure, crossings, mutants, coverage, bench, sdc, exceptions, constrained, grid, macros, corners
    SIGNOFF FAIL gru_top (not signed off): 20 passed; failed: equiv, rtl, power, ir, drc, slack, clocks;
            open: gatesim, electrical, record

The DRC check failed only on the pending row written for T11's via stacks, which found
nothing left to cover: the new grid is clean in the windows drawn.

Against T11, the return ports' hold miss (-20.0 ps, 1,461 endpoints) and the crossbar's
enable setup miss (-61.5 ps) are gone, the slew misses fell from 48 pins to 15 and
``test_mode`` is no longer among them. What is left is small and spread: setup on the count
to crossbar data paths, hold at FF on the ``ret3_valid`` inputs of the port counters, which
are on the spine's tree, and one shift path.

The equivalence failure is a fault of the project's scan restitch in the tree stage
(``flow/scripts/scan_restitch.tcl``). When a chain gets a new last flip-flop, the script
moved the first pin on the way from the old last flip-flop to ``scan_out``. For chain 35 that
pin was the input of a placement repair buffer, ``load_slew13766``, which also feeds the
crossbar: in ``3_place.odb`` its input is ``g_port[3].first_entry[307]/QN``, and from
``4_1_cts.odb`` on it is ``g_port[2].first_entry[303]/QN``. One bit of the crossbar's data
for slice 1 is therefore taken from the wrong register, which the workload bench sees at the
final netlist. The script now moves only the buffer that drives the port alone, or the port
itself. The change has not yet run in a flow, and T12's layout is not fit for hand-off.

Own checks on T12: ``scan-check-top`` passes (41 of 41 chains). ``make flat-timing`` fails in
all four runs: setup -14.6 ps and hold -1.0 ps (func slow), hold -4.1 ps (func fast), hold
-1.0 ps (shift slow) and -4.1 ps (shift fast), with no driver left unannotated and 2,338 open
drivers. The hand-off views (``make handoff``) were written from T12.
