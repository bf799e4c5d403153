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
