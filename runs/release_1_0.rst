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

Hand-off manifest
-----------------

``make handoff`` in the clone at the release commit 4d04135 (15:28 to 15:31), from the
release run's build folder. Integration can compare its views with these checksums; the two
GDS checksums change with every merge of the flow, since the merge writes its date into the
headers (see doc/integration.rst).

::

    Hand-off views of Gismondine-GRU
    written 2026-12-27T15:28:08Z at commit 4d04135
    layouts from the make signoff run of commit fcd0851, with the release bars
    one extraction rule set: each level's SPEF serves the slow, fast and typical corners
    00e5f2332fecf078b10ef441306dc45e9383f5a2  gru_slice/gru_slice.gds
    c698009d3a5a1e17c7026e23f5bde3d79bf4164f  gru_slice/gru_slice.lef
    b1d81c597b8f003cb0e931632970681d8d498045  gru_slice/gru_slice.spef
    641ee40276cf1e563aa0e15e508063aeb140265c  gru_slice/gru_slice.v
    4f20aa83c5ee6ade7857d0a7cd3bcff72b79e353  gru_slice/gru_slice_fast.insertion
    ea81bad8ec71a408b8f83f890c1824195e4cdf92  gru_slice/gru_slice_fast.lib
    d7228894ac69a69605a6b89881b4e2701683f900  gru_slice/gru_slice_func.sdc
    a8248b117334e7c3fc4760deeb1f530e77e63c3d  gru_slice/gru_slice_shift.sdc
    8478e7b8aa36457e87389647e1b094bd2ca5a579  gru_slice/gru_slice_slow.insertion
    c4053ef9239603830b9b3cf4c75d716cf59ac267  gru_slice/gru_slice_slow.lib
    ef58fccbdbf35c63e715d7c64e2873592fe19ce3  gru_slice/gru_slice_typical.insertion
    9ff32eec701f9c8ab47242c47517f2173fffd368  gru_slice/gru_slice_typical.lib
    be0f7b2aa982e2f29075368254759d41979c0b0d  gru_top/gru_top.gds
    1eee44a23aea524b38ebbae47d4e03ed6644fc2b  gru_top/gru_top.lef
    52c2f45b44b242acde347c766df5a27ab8cdc0f5  gru_top/gru_top.spef
    1a902329c70565d5d7a5fbdb2e516ee58ede77b2  gru_top/gru_top.v
    0420f1a84f41374760bb18b5784536c6c414b537  gru_top/gru_top_fast.insertion
    03e774ad6418843357f1a62e2ab581c83fb60de9  gru_top/gru_top_fast.lib
    90a1a5dee2c053a12271c2db3a2e42439e9991ac  gru_top/gru_top_func.sdc
    be642cc486b1e3623a76f6b6a9a7575f4f10a86c  gru_top/gru_top_shift.sdc
    6efcf56dc7a086b466fd7d3c898d3c5cf6ddb258  gru_top/gru_top_slow.insertion
    e45874a8d428d6a8ab00b30adf54a257c8f09d97  gru_top/gru_top_slow.lib
    f8ca1a60926935c02cc6c638270455c2b21b529c  gru_top/gru_top_typical.insertion
    79645a25f6282c360e1a7295056138f004a6ecba  gru_top/gru_top_typical.lib
