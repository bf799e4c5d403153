T3: the top's clock tree
========================

The specification feeds each slice's ``clk`` pin earlier than the spine's registers by the
slice's own mean register arrival. Three trees were built on the placed top of run T2 in a
scratch session (the slice views then came from the slice's tree stage, and the slice's
insertion was taken as 330 ps), with the tree builder's BUFx12 tree and clock wires
estimated on M5.

Stock tree
----------

With the slice pins left on the clock net, the tree builder puts them on its macro tree and
balances them against the register tree by their views' clock tree paths:

::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 106 delay buffers
    slow u_slice_sw/clk 386.330292
    spine registers n=10340 min=219.684921 max=879.792175 median=842.896423

It balances against the latest path in the slice (the SRAM clock pins, 450 ps in the slow
view), not the mean of the slice's registers, so the slice registers would see the clock
about 120 ps before the spine's, and the spine's insertion grew to 843 ps.

Own slice branch
----------------

``flow/gru_top/pre_cts.tcl`` takes the four slice pins off the net, and
``flow/gru_top/post_cts.tcl`` builds their branch and a delay chain ahead of the spine's tree,
lengthened until both sides line up at SS. The first branch was one trunk buffer in the middle
of the spine driving all four slice buffers:

::

    [INFO FLW-0971] Spine registers at 487.6 ps, slice registers at 695.4 ps (slow), 0 delay buffers.
    [INFO FLW-0971] Spine registers at 698.5 ps, slice registers at 695.4 ps (slow), 9 delay buffers.

The clock port alone took 117.5 ps, because every port is driven by a BUFx2 and the port net
ran to the middle of the spine, and the trunk net's four long wires made the slice pins
arrive at 365 ps. The final branch puts a BUFx12 at the west end of the channel, where the
clock pin enters, and gives each slice its own driver in the middle of the spine, so that the
four wires match:

::

    [INFO FLW-0971] Spine registers at 422.9 ps, slice registers at 557.7 ps (slow), 0 delay buffers.
    [INFO FLW-0971] Spine registers at 560.8 ps, slice registers at 557.7 ps (slow), 6 delay buffers.

================================ ============ ============ ============
figure (SS, placement RC)        stock        one trunk    four wires
================================ ============ ============ ============
slice ``clk`` pins               385-400 ps   365 ps       228 ps
spine registers (mean)           843 ps       699 ps       561 ps
delay buffers                    106          9            6
slice registers against spine    -120 ps      -3 ps        -3 ps
================================ ============ ============ ============

The slice register figures add the assumed 330 ps. The flow reads the real figure from the
``.insertion`` file written beside each routed slice view.

T3 to T5: the tree in the flow
------------------------------

The top was placed again (T3) on views of the slice's tree stage, after a first placement on
views of its global placement had shown -954.1 ps of false insertion again, as in T1. On the
tree stage's views it placed with +59.5 ps of setup slack and -47.0 ps of hold slack before
any tree.

T4 built the branch with unrepeated wires against an estimate of the slice's insertion (344 ps
at SS from placement parasitics). The hold repair stopped after 7,317 buffers:

::

    final |       0 |    7317 |            0 |    +0.7% | -60.869 | -26504.154 | u_slice_sw/dense_in_data[101]
    [ERROR RSZ-0060] Max buffer count reached.

At FF the slice registers saw the clock 83 ps after the spine's, although the two sides had
been matched at SS. The unrepeated branch wires made the slice pins 0.75 times as late at FF as
at SS, against 0.59 for the buffer-bound spine tree, so a match at one corner missed at the
other. The branch now has repeaters at most 40 um apart, the delay chain is lengthened while
it brings the worse of the two corners closer, and the repair may add buffers up to 60% of the
instance count.

T5 used the routed slice's views (mean register arrival 298.4 ps at SS and 181.7 ps at FF):

::

    [INFO FLW-0972] u_slice_sw/clk fed over 140 um with 5 buffers.
    [INFO FLW-0971] slow: spine registers at 565.4 ps, slice registers at 574.1 ps.
    [INFO FLW-0971] fast: spine registers at 351.3 ps, slice registers at 361.6 ps.
    [INFO FLW-0971] slow: spine registers at 587.5 ps, slice registers at 574.1 ps.
    [INFO FLW-0971] fast: spine registers at 364.7 ps, slice registers at 361.6 ps.
    [INFO FLW-0973] The last delay buffer brought the corners no closer; it stays, at 13.5 ps.
    [INFO RSZ-0046] Found 8837 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14855 hold buffers.

The seventh delay buffer stays in, so the slice registers see the clock 13.4 ps before the
spine's at SS and 3.1 ps before at FF. After the tree stage's repair, setup slack was +6.4 ps
and hold slack -6.3 ps (placement parasitics).

The worst hold endpoints before repair were the return ports' skid registers, 69.5 ps short:
the ports' minimum input delay is 0 from the spine registers' mean arrival, and the skid
registers sit on gated branches that see the clock later than that mean. The hold buffers
were not counted by kind, but global routing then overflowed at the south edge under the
return ports, and every congested gcell there names return-port nets:

::

    congestion-5.rpt   4182 congested gcells, 1,454 of them in x 100-120 um, y 0-20 um
    congestion-10.rpt  3300 congested gcells; nets ret0_beat to ret3_beat in 6,822 entries

Open after these runs: clock the return ports' skid registers earlier than the spine's mean
(they only launch into the crossbar), and stitch scan chains within a clock gate's branch, so
that hold repair needs far fewer buffers at the edge and on scan hops.

T6: global routing through the congestion
-----------------------------------------

The next run let global routing finish with congestion (``-allow_congestion``, ten rounds) and
bounded detailed routing to twelve rounds. Pin access took 327 s and the first route 1,532 s,
and 3,610 gcells stayed congested. The flow then stopped at its incremental route after the
power recovery step, which it runs even with the repair after global routing skipped, and
which has no ``-allow_congestion``:

::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Took 1532 seconds: global_route ... -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The top therefore has no routed database yet. Routing through 3,600 congested gcells would
not have given a usable layout in any case: the congestion has to be removed at its cause,
the hold buffers on the return-port inputs (see T5), before the top is routed again.

================================ =========== =========== ===========
figure                           T3          T5          T6
================================ =========== =========== ===========
stage reached                    placement   tree        global route (failed)
setup slack, SS                  +59.5 ps    +6.4 ps     (not reported)
hold slack                       -47.0 ps    -6.3 ps     (not reported)
hold buffers                     0           14,855      14,855
congested gcells                             4,182 (5    3,610 (10
                                             rounds)     rounds)
================================ =========== =========== ===========

T3 and T5 figures are the flow's own, with placement parasitics and ideal clocks before the
tree.

T7: the skid registers clocked earlier
--------------------------------------

``post_cts.tcl`` now moves the clock pins of the eight skid clock gates of the return ports
two levels up the clock gates' tree, onto its root net:

::

    [INFO FLW-0975] u_return_xbar.g_port\[0\].u_first_gate.u_icg/CLK moved up 2 levels, onto clknet_0_clk.
    [INFO RSZ-0046] Found 9986 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14233 hold buffers.
    Took 632 seconds: global_route ... -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion

The hold repair needed about as many buffers, because the hold moved to the scan hops out of
the skid registers (the worst endpoint before repair became an ``SI`` pin of the crossbar, at
-87.3 ps). But those buffers now sit inside the spine, and global routing left 67 congested
gcells instead of 3,610, all where the channels meet the spine (x 100 to 120 um and 180 to
200 um, y 180 to 220 um). After the tree stage's repair the flow read -23.3 ps of setup slack
(on ``u_slice_se/scan_in[7]``) and -19.6 ps of hold slack, worse than T5; the ECO stage is to
take these.

================================ ============ ============
figure                           T5           T7
================================ ============ ============
hold endpoints before repair     8,837        9,986
hold buffers                     14,855       14,233
setup / hold slack after repair  +6.4/-6.3 ps -23.3/-19.6 ps
congested gcells after 10 rounds 3,300        66
================================ ============ ============

The flow stopped again at the incremental route after power recovery (GRT-0116), now on the
67 gcells. ``pre_global_route.tcl`` therefore lets the incremental routes finish with
congestion as the first route does, so that detailed routing takes the last overflows.

T8: past the incremental route
------------------------------

With the incremental routes allowed to finish with congestion, the flow got past the route
after power recovery and stopped one step later:

::

    Took 697 seconds: global_route ... -allow_congestion
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The parasitic estimate refuses the routing left by an incremental route that ends congested.
The top is still not routed. The way on is to remove the last 67 overflows at their cause
rather than to route through them. All 67 are horizontal, on the spine's edges beside the
north slices (x 118 um and 190 um, y 180 to 224 um). The nets they name are the north slices'
``beat_data`` bits, the crossbar's output buffers that drive them and the clock leaves of the
crossbar entries. The 394 beat pins sit on every second M4 track, low on each slice's spine
side, so about 38 um of edge takes every beat bit; spreading them, as the dense pins were in
S5, is the first thing to try.
