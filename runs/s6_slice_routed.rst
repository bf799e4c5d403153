S6: the slice routed, to GDS and sign-off
=========================================

The slice was placed again from its floorplan with the dense pins spread (S5), built its tree
with the SRAM clock buffers (S4), and was routed at commit f85ccb3 with 8 threads. The repair
after global routing had added 526 hold buffers, and the incremental route after it had not
finished in 18 minutes, so it is skipped (``SKIP_INCREMENTAL_REPAIR = 1``). Global routing had
no overflow, and detailed routing ended clean in its eighth round:

::

    [INFO DRT-0199]   Number of violations = 11596.    (round 0)
    [INFO DRT-0199]   Number of violations = 1925.     (round 1)
    [INFO DRT-0199]   Number of violations = 70.       (round 3)
    [INFO DRT-0199]   Number of violations = 0.        (round 7)

Views
-----

``make slice-views`` wrote one view a session. The mean register arrival of the routed slice
is lower than the tree stage's estimate (344.0 ps at SS with placement parasitics):

::

    [INFO FLW-0960] Mean clock arrival at the gru_slice registers (slow): 298.4 ps.
    [INFO FLW-0960] Mean clock arrival at the gru_slice registers (fast): 181.7 ps.
    [INFO FLW-0960] Mean clock arrival at the gru_slice registers (typical): 223.7 ps.

Sign-off
--------

``signoff run signoff/gru_slice.toml`` (first whole run):

::

    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.014787 ns (at least 0), g_bank[0].u_bank/lane_write[1]$_DFFE_PP_/QN to g_bank[0].u_bank/u_add/sum_stage[14]$_DFF_P_/D; 17 of 7991 endpoints miss, by 0.09857 ns in all
            fail hold/func/FF: -0.007026 ns (at least 0), dense_in_data[87] to u_dense_stage/out_data[87]$_DFF_P_/D; 22 of 7991 endpoints miss, by 0.0557 ns in all
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk: 0.075478 ns (at most 0.0625), u_dense_stage/out_data[134]$_DFF_P_/CLK at 0.2485, mean 0.3239; 1 of 809 port registers over
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 33 pins over; worst place6192/A 0.3501 ns (at most 0.32)
            fail port_buffers: 8 ports meet logic with no buffer or pad between
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed      (ir_drop_pct 0.65)
    PASS  gatesim      10 of 10 items passed

The equivalence checks (``equiv``, ``rtl``) failed because the configuration did not yet list
the scan that the flow inserts, and ``structure`` on the unread ``test_mode`` port. Both are
now in ``signoff/gru_slice.toml`` (``[[inserted]]`` and ``[[allow]]``, with reasons).

=============================== ===================== ==================================
figure                          limit                 S6
=============================== ===================== ==================================
setup slack, func, SS           0                     -14.8 ps (17 endpoints)
setup slack, func, TT / FF      0                     +154.3 / +219.6 ps
hold slack, func, FF / SS / TT  0                     -7.0 / -4.5 / -1.0 ps
shift setup, SS                 0                     +3,541 ps
static IR drop                  1%                    0.65% (4.5 mV)
power, workload                 (none)                28.3 mW, 21.2 mW of it in the SRAMs
clock latency, skew             (none)                324 ps, 106 ps
port register skew              62.5 ps               75.5 ps (one register)
clock pin slew                  60 ps at TT           30.1 ps
DRC, LVS, routing               clean                 clean (12,689 stock-class markers)
cells, area                     52,000 cells          36,558 placed, 10,265 um2 with macros
utilization at floorplan        54%                   54.1%
SLVT share                      35%                   22.3%
=============================== ===================== ==================================

The misses stand in ``signoff/pending``. None was repaired after routing: the next step is a
scripted ECO on the routed database that repairs setup, hold and slew with the extracted
parasitics, and buffers the eight scan ports.

Own checks on this database: ``make check-floorplan-slice-final`` passed every check,
``make check-targets-slice`` passed (SLVT 22.3%), and ``make scan-check-slice`` shifted all
eight chains of 465 flip-flops (``scan_shift: 8 chains passed, 0 failed``).
