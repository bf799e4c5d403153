S16 and T24: the layout with the drop counters' clear moved (DR-54)
=====================================================================

The drop counters of ``rtl/gru_top.sv`` now take ``CLEAR_ERRORS`` with the slices' error flags
(DR-54), and ``make handoff`` writes the slice's mode SDCs in their own mode (DR-55). Both
change what is laid out and handed off, so both levels were built again from an empty build
folder: S16 is the slice (``make slice-views`` at commit 00243e2, whose slice inputs equal
those of 98d619b), T24 the top (``make signoff`` at commit 98d619b, started 09:43). Both ran
at the committed thread counts (slice 8, top 12).

Where this record stops
-----------------------

T24 was stopped in the top's ECO stage, before that stage, the top's views, the top's
sign-off and its own checks had finished, so **the top is not signed off at this commit**.
The figures below are the flow's own, on the flow constraints, and name their stage.

RTL
---

``+test=heads`` of the top bench (locked testbench) sends one illegal beat in each of 64
successive ``clk`` cycles from the start of a ``CLEAR_ERRORS`` write:

* commit f0e20f5 (counters cleared in the cycle of ``clear_start``): ``BENCH FAIL ... illegal
  beat 45 clk cycles after a CLEAR_ERRORS write started: DROP_COUNT[2] 1, STATUS 00000002``;
  13 of 14 bench items passed.
* commit 1887eaa: 14 of 14 bench items pass. ``signoff run signoff/gru_top.toml --only
  lock,design,bench,mutants,coverage``: PASS; lines 100%, branches 99.6% (235 of 236), mutants
  27 of 30 and 18 of 20 (control).

A probe bound into ``gru_top`` in a scratch build of the same bench compared, in every
``clk`` cycle after reset, each slice's snapshot error flag with its drop count being
nonzero. With ``error_seen`` in the snapshot it disagreed in 134 cycles of the ``heads`` run
and 8 of ``apb`` (a new drop shows ``ERROR`` one cycle before its count). With
``error_counted`` it disagreed in none of the ``heads``, ``apb`` and ``mixed`` runs. The probe
is not part of the bench (the bench is locked); its source::

    module snapmon(input logic clk, input logic rst, input logic [3:0] err_snap,
                   input logic [3:0] err_raw, input logic [3:0][31:0] cnt);
      int bad_snap = 0, bad_raw = 0;
      always @(posedge clk) if (!rst)
        for (int s = 0; s < 4; s++) begin
          if (err_snap[s] != (cnt[s] != 0)) bad_snap++;
          if (err_raw[s] != (cnt[s] != 0)) bad_raw++;
        end
      final $display("SNAPMON %0d %0d", bad_snap, bad_raw);
    endmodule
    bind gru_top snapmon u_snapmon(.clk(clk), .rst(core_rst), .err_snap(error_counted),
                                   .err_raw(error_seen), .cnt(drop_count));

Mutant survivor not in tb/README.rst: the mutant draw on the new RTL includes
``rtl/gru_top.sv:406: drain_done[1] inverted`` (the register's Q), which survives. With it,
slice 1 reads as done every other cycle, so the drain can end while slice 1 still sends its
last words if it finishes after the other three. No bench run checks that no word follows
the end of the drain. The testbench is locked, so no better test was added here.

Hand-off SDC
------------

On S16's routed slice, ``flow/scripts/write_sdc.tcl`` run as the old hand-off loop ran it (no
mode) wrote a func SDC with ``set_input_delay 750`` on ``scan_en`` and ``test_mode`` and no
case analysis; ``scripts/check_handoff_sdc.py`` on it::

    check_handoff_sdc: FAIL .../gru_slice/gru_slice_func.sdc: test_mode has no set_case_analysis; scan_en has no set_case_analysis

With ``SLICE_SDC_MODE=func`` the file holds ``set_case_analysis 0`` on both ports and differs
from the old one only in those lines; the shift file is identical either way. The top's files
did not exist yet, so the check also reported them missing in both trials.

S16, the slice
--------------

``make slice-views`` took 2 h 6 min (peak 16.2 GB; detailed route 54 min, ECO stage and its
route 38 min). Router violations by round: 12,457, 1,985, 1,561, 42, 1, 1, 0. The slice's
sign-off in the ``make signoff`` run (8 jobs, 17 min 48 s)::

    SIGNOFF PASS gru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=31359 ... setup_slack_ns=0.019508 hold_slack_ns=0.00614 ...

Every figure that ``--record`` wrote to runs/signoff.csv equals S15's (the file did not
change). The slice's floorplan, scan and targets checks passed.

T24, the top, to detailed route
-------------------------------

=============================  ===========  ===========  ====================
stage                          T22          T23 (trial)  T24
=============================  ===========  ===========  ====================
spine cells at synthesis       26,022       26,022       26,065
tree-stage hold cells          8,589 BUFx2  1,871 HB4    917 (2,185 endpoints)
global route overflow          10 gcells    none         none
setup WNS at end of GRT        -4.5 ps      +13.9 ps     +26.3 ps
hold WNS at end of GRT (FF)    +4.2 ps      +9.8 ps      +9.0 ps
DRT rounds to 0 violations     7            8            14
DRT first round                20,775       17,923       18,757
=============================  ===========  ===========  ====================

T24's router violations by round: 18,757, 3,470, 2,885, 219, 75, 37, 23, 18, 17, 17, 7, 5,
5, 0 (1 h 19 min at 12 threads, peak 22.5 GB). Wall times: synthesis 1 min, global placement
8 min, resize 4 min, detailed placement 4 min, tree stage 19 min 30 s, global route 15 min.
The tree stage's scan restitch left 2,010 hops between leaf nets (260 between clock gates)
and made 1,576 return port input buffers HB4xp67. The ECO stage had started when the run
was stopped.

Next
----

``make signoff`` again in the same build folder: it keeps the stages above and runs the top's
ECO stage, views, sign-off and checks, then ``make handoff``.
