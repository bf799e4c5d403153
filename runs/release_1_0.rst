Release run: make signoff RELEASE=1 at fcd0851 in a clean clone
===============================================================

This run applied the sign-off command's release bars (``--release``) to both levels: the
slice S15 and the top T22, the layouts of the ``make signoff`` run of commit 0beddf4
(runs/s15_t21_clean_rebuild.rst). ``--release`` fails on any open item and compares each
figure with the committed record, runs/signoff.csv.

How it was run
--------------

- A clean clone of the repository at commit fcd0851, outside the working checkout.
- build/ in the clone was a link to a ``cp -a`` copy of the 0beddf4 run's build folder.
- ``HOME`` was an empty folder: ``HOME=<empty> make signoff RELEASE=1``, then
  ``make handoff``.
- ``scripts/input_stamps.sh restore`` dated back 129 of the 133 recorded files. Four had
  changed since the record: README.md, doc/integration.rst,
  runs/s15_t21_clean_rebuild.rst and scripts/check_targets.tcl. No flow stage reads them.
- Every flow stage of both levels was up to date, so nothing was rebuilt. The slice's GDS
  merge, which the flow repeats on every call, and the top's views ran again.

A first start at 620d743 was stopped after 6 minutes, during the top's sign-off, for the
check_targets fix below. That fix went in as fcd0851, and the run started again from a fresh
clone and a fresh copy.

Finding: check_targets read the fast corner's parasitics wrongly
-----------------------------------------------------------------

The previous record noted that the top's ECO session read the FF slice clock offsets about
4.8 ps lower than ``make check-targets-top`` did, and that this was not traced. It was traced
this time, on T22's final database, one difference at a time:

=================================================== ========================= ============
check_targets session                               FF offsets (4 copies)     SS offsets
=================================================== ========================= ============
as at 0beddf4: 6_final.spef, one ``read_spef``      -0.6 to +3.6 ps           -11.0 to -14.0
the ECO stage's extraction (5_eco.spef)             -0.6 to +3.6 ps           -11.0 to -14.0
the flow's constraints, with 5_eco.spef            -0.6 to +3.6 ps           -11.0 to -14.0
``read_spef -corner`` for each corner (fcd0851)     -1.3 to -5.4 ps           -11.0 to -14.0
=================================================== ========================= ============

Neither the extraction nor the constraints made the difference. With both corners defined, one
``read_spef`` without ``-corner`` left the fast corner's clock arrivals short: the top's
registers read a mean of 395.4 ps at FF, against 404.2 ps with the parasitics read for each
corner. The ECO session reads them a corner at a time, as sign-off does, and its figures agree
with the fixed check (``u_slice_se`` -5.2 ps after the trim against -5.4 ps). The slice's own
check read its FF register mean 5.4 ps later after the fix (205.6 against 200.2 ps); that
figure has no limit. The FF offsets stay within their 15 ps limit. The figures in the docs
now come from the fixed check.

Sign-off
--------

::

    signoff: run of commit fcd0851, with the release bars
    SIGNOFF PASS gru_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gru_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       14 of 14 items passed   (slice)
    PASS  record       16 of 16 items passed   (top)
    figures: ... power_mw=122.99 period_ns=1.25 setup_slack_ns=0.042309 hold_slack_ns=0.003673 ...
    flat timing: func  slow  setup     19.5 ps  hold     26.9 ps  ... PASS
    flat timing: func  fast  setup    249.4 ps  hold      3.7 ps  ... PASS
    PASS slice clock offset fast u_slice_se: -5.4 ps from the mean of the top's 9958 registers (limit 15.0 ps either way)
    PASS IR drop split: 0.598% in the slice and 0.648% at the top, 1.245% in all (at most 3%)
    make signoff: PASS

The check ``lock`` was N/A at both levels: the clone stood where the command finds no locked
limits beside the project. ``signoff lock`` in the working checkout at the same commit read
``LOCK PASS`` (0 of 2 locked files missing or changed). The clone's signoff/ files are the
same commit's.

The hand-off step of the run, and ``make handoff`` afterwards (2 min 59 s), wrote every view.
Their manifest read "at commit fcd0851 with uncommitted changes": the run's scan map step
rewrites doc/scan_chains.rst with the run's commit. ``make handoff`` now leaves that one
generated file out of the test for uncommitted changes, and the rewritten map is committed.

Step times
----------

From build/signoff_steps/times.csv of the run (13:31:34 to 14:59:49, 88 min):

=================== =========== ========
step                wall time   result
=================== =========== ========
slice_views         24 s        passed
top_views           6 min 38 s  passed
signoff_slice       20 min 14 s passed
floorplan_slice     5 s         passed
scan_slice          1 min 4 s   passed
targets_slice       2 min 6 s   passed
floorplan_top       9 s         passed
scan_top            5 min 41 s  passed
scan_map            4 s         passed
scan_func           5 min 22 s  passed
flat_timing         12 min 44 s passed
targets_top         2 min 42 s  passed
xcheck              1 min 14 s  passed
latency             5 s         passed
signoff_top         61 min 11 s passed
ir_split            0 s         passed
handoff             3 min 5 s   passed
=================== =========== ========

The top's sign-off spent 3,068 s to the end of DRC and 3,652 s to the end of the timing
audit, on 12 jobs.
