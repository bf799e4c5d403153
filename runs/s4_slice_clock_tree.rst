S4 and S5: the slice clock tree and the first global route
==========================================================

Run S3 left the slice tree with 5,331 hold buffers. The clock gates stay on the tree
builder's macro tree, which it balances against the register tree, so the gated registers
landed within 70 ps of the free ones (300 to 368 ps at SS, placement parasitics). The SRAM
clock pins did not: hung on the nearest register leaf net, they arrived at 411 to 432 ps,
about 80 ps after the registers that write them, and the repair began at -106.1 ps on
``wd_in``.

S4: SRAM clock pins on their own buffers
----------------------------------------

``flow/gru_slice/post_cts.tcl`` now gives each SRAM clock pin a BUFx12 beside the pin. The
first version fed it from the net ahead of the nearest leaf buffer:

::

    [INFO FLW-0951] g_bank\[0\].u_bank/g_two.g_macro\[0\].u_sram/u_macro/clk on clkbuf_sram_0, fed from clknet_4_10__leaf_clk_regs.
    [INFO RSZ-0046] Found 2071 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4012 hold buffers.

The pins were still 40 to 80 ps late (382 to 422 ps against a register mean of 343 ps,
latest arrival at SS). The final version moves each feed one level up the register tree
while its pin arrives more than 15 ps after the registers' mean (midway between early and
late arrival, as the port budgets count it):

::

    [INFO FLW-0952] clkbuf_sram_0: clock pin at 382.0 ps, registers' mean 335.6 ps (slow).
    [INFO FLW-0952] clkbuf_sram_0: clock pin at 356.4 ps, registers' mean 337.7 ps (slow).
    [INFO FLW-0952] clkbuf_sram_0: clock pin at 355.7 ps, registers' mean 344.0 ps (slow).
    [INFO RSZ-0046] Found 2086 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1229 hold buffers.

The worst hold path before repair is now a scan hop between registers of two clock gates
(-76.9 ps on an ``SI`` pin), not an SRAM input.

S5: global routing overflow below the dense output pins
-------------------------------------------------------

The first global route of the slice stopped:

::

    Total          1761919        414286           23.51%             6 /  4 / 69
    [ERROR GRT-0116] Global routing finished with congestion.

All 55 congested gcells lay within 20 um of the north-west corner, and every net named in
them was a ``dense_out_data`` bit. The 257 dense output pins sat on every second M5 track,
in 27 um of the north edge, with their inverters and output buffers packed below them. A
retry with ``-allow_congestion`` got through the first route but stopped at the incremental
route after repair, which the flow runs without that option. The dense pins now take every
sixth M5 track (0.5 to about 80 um), on both edges, and the slice was placed again from its
floorplan. The next global route had no overflow:

::

    Total          1761997        408437           23.18%             0 /  0 /  0

========================================= ========== ========== ==========
figure                                    S3         S4 first   S4, S5
========================================= ========== ========== ==========
SRAM clock pins, latest arrival at SS     411-432 ps 382-422 ps 353-373 ps
                                                                (midway)
hold endpoints before repair              2,098      2,071      2,086
hold buffers at the tree stage            5,331      4,012      1,229
global route overflow                     (not run)  69         0
========================================= ========== ========== ==========

The S3 and first S4 arrivals are latest arrivals from a separate timing session with
placement parasitics. The last column gives the flow's own midway figures, which run about
10 ps lower.
