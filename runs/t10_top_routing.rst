T10: the top placed on the new slice abstract, its tree, and global routing without overflow
===========================================================================================

Commit 4dd6bff's flow, 6 and 7 threads. The top was placed from its floorplan on a views
folder that joined the abstract of S8's floorplan (the beat pins on every third track; the
abstract's obstructions are the same whole-layer ones as the routed slice's) to S6's timing
views and ``.insertion`` files, so that the top could start before the slice was routed. Its
clock tree was therefore balanced against S6's mean register arrival (298.4 ps at SS, 181.7
ps at FF); the routed slice of S9 gives 294.7 ps and 177.0 ps, so the slice registers see the
clock about 4 ps earlier than the tree assumed.

A trial on S7's abstract (beat pins on every fourth track), in a scratch folder, had routed
globally in 25 seconds without overflow after its tree (7,868 hold buffers).

Placement and tree (flow's figures, placement parasitics):

::

    detailed place report_worst_slack: worst slack max 65.34
    [INFO FLW-0974] 7 delay buffers; slice registers later than the spine's by -18.7 ps at slow and -5.3 ps at fast.
    [INFO FLW-0947] Scan hops between leaf nets: 7970 before reordering, 1387 after; 0 unloaded buffers removed.
    final |  5 |  45 |  0 |  0 |  0 | -0.0% |  0.423 | -139193.7 |  0.0 |  0 | u_apb_regs.snapshot\[117\]$_DFF_P_/SE
    [INFO RSZ-0046] Found 5534 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8459 hold buffers.

The first global route (platform reserve of 25% on every layer, ten rounds) ended with 10
gcells over capacity, all horizontal, on the spine's east edge beside the north-east slice's
beat pins (x 199 um, y 197 to 231 um), and the flow stopped again at its parasitic estimate
after the incremental route (EST-0005):

::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Took 529 seconds: global_route ... -congestion_iterations 10 ... -allow_congestion
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

``pre_global_route.tcl`` now keeps 15% in reserve on M4 to M7 (M2 and M3 keep 25% for pin
access), and global routing has 20 rounds. The second global route finished without
congestion in 173 seconds, and the flow went on to detailed routing:

::

    Took 173 seconds: global_route ... -congestion_iterations 20 ... -allow_congestion
    [INFO DRT-0199]   Number of violations = 21166.     (first round, 35 minutes)
    [INFO DRT-0199]   Number of violations = 4260.      (second round)
    [INFO DRT-0199]   Number of violations = 3642.      (fourth round)

From the 12th round on the count stayed at 141 (the round-10 report: 79 metal spacing, 28
shorts, 34 end-of-line keep-outs). They lie on M5 where the slices' dense-vector pins meet
the top's VSS on M5:

::

    srcs: net:east_dense_data\[47\] net:VSS
    bbox = (296.2800, 177.2760) - (296.2920, 177.3950) on Layer M5
    srcs: net:net506 net:VSS
    bbox = (26.2800, 3.6370) - (26.2920, 3.7440) on Layer M5

at the channel between the slice rows (y about 177 um) and at the south die edge (y about
3.6 um), in both columns. Detailed routing (bounded at 30 rounds) was still running when these
figures were taken, so the top has no routed database, GDS or sign-off run yet.
