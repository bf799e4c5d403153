T23: the top's hold buffers, congestion and transition fixed at their causes
===========================================================================

Release 1.0's top (T21, and T22 after its ECO stage) closed by mending after the route: the
tree stage's hold repair inserted 8,589 buffers, global routing ended congested and was routed
again whole, and the ECO stage mended transition and the slice clock balance. This record
gives the cause of each, the fix, and the trial runs on which the fixes were judged at the
tree stage and at global route. The trials ran in scratch folders on T22's synthesis and
floorplan with S15's views, four or eight threads each: H1a to H1d are the tree stage on T22's
placement, and T23 is placement, tree stage and global route with the fixes (commit 66db7fd
with the flow changes that the commit after 01c5350 holds, except that T23 moved the far
clock sinks after the balance, not before it). T23 alone was routed in detail, without its ECO stage; the full
run of ``make signoff`` is the next step and will give the sign-off figures.

Hold buffers
------------

Before the repair, the endpoints under the tree stage's 10 ps margin fall into few classes.
The table counts them with a script of the trials (the repair's own count is in the last
rows), on each tree stage's database with its hold buffers removed, over both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - class
     - T22
     - T23
     - cause
   * - return port inputs
     - 2,619
     - 726
     - budget of 0 ps from the mean clock arrival, with 5% variation on both clock paths and
       no common path taken back across a port (about 40 ps at FF)
   * - crossbar entries from the skid registers
     - 1,827
     - 1,184
     - the skid registers' clock lead of 20 ps
   * - scan hops between leaves
     - 1,135 (1,058 between two clock gates)
     - 235 (105 between two clock gates)
     - the chains crossed between gated trees, where the variation on both paths and the
       gates' skew add up
   * - slice ports
     - 315
     - 341
     - the slices clocked 19 to 22 ps early by the balance's aim, against the drain
       buffers' gated clocks
   * - others (drain buffer and snapshot paths)
     - 274
     - 263
     - skew between gated trees
   * - scan hops within a leaf
     - 0
     - 0
     -
   * - endpoints, repair's count
     - 6,648
     - 2,635
     -
   * - hold buffers
     - 8,589 BUFx2
     - 1,871
     -

One gated tree stood out: the tree builder hung the gate of ``g_slice[1].g_entry[1]`` on a
leaf 180 um away, and its 392 registers were clocked 20 ps after the other entries'.

The fixes, in the tree stage (``flow/gru_top/post_cts.tcl``):

- The hold repairs may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's
  dont-use list bars with every other xp cell. HB4xp67 gives 36 to 42 ps at FF and 67 to 83 ps
  at SS against 13 to 19 and 24 to 39 ps of a BUFx2.
- The buffer that the flow puts on each return data input (``ret*_beat``, ``ret*_slice``) is
  an HB4xp67, so one cell ahead of the two skid registers carries most of their hold delay.
  The valid inputs keep their buffer, since they reach the skid registers' gate enables: a
  delay cell there cost 81 ps of setup at SS at ``g_port[3].u_second_gate`` in H1d.
- The skid registers' lead is 15 ps, not 20.
- Clock gates, like registers, that the tree builder left more than 40 um from their leaf
  buffer move to the nearest leaf of the same tree.
- The scan restitch keeps each gate's registers together (``SCAN_RESTITCH_GATES``): T23's
  chains cross between two gates 264 times, one hop for each gate boundary, of 2,027 hops
  between leaves.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 16 16 16

   * - run
     - lead ps
     - port cell
     - delay cells
     - gate order and gate moves
     - repair's endpoints
     - hold buffers
   * - T22
     - 20
     - BUFx2
     - no
     - no
     - 6,648
     - 8,589
   * - H1a
     - 20
     - BUFx2
     - yes
     - yes
     - 5,676
     - 3,506
   * - H1b
     - 5
     - BUFx2
     - yes
     - yes
     - 4,036
     - 3,799
   * - H1c
     - 5
     - HB4xp67 (valid too)
     - yes
     - yes
     - 2,627
     - 2,189
   * - H1d
     - 15
     - HB4xp67 (valid too)
     - yes
     - yes
     - 2,771
     - 2,085
   * - T23
     - 15
     - HB4xp67
     - yes
     - yes
     - 2,635
     - 1,871

The committed hooks differ from T23's in one point: far clock sinks move before the balance,
not after it. Their tree stage on T23's placement (four threads) moved 4 sinks, kept 264 gate
hops, made 1,576 port cells, and its repair found 2,954 endpoints and inserted 2,190 delay
cells. Its balance ended -5.8 ps (SS) and +4.9 ps (FF) from the aim, T23's -7.1 and +4.5 ps;
the 319 cells more than T23's were not traced to a class.

The hold cells' area and power at TT, from the tree stage's database with the default
activity (0.1), read by the trials' script:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T22
     - T23
   * - hold cells
     - 8,589, 626.1 um2
     - 1,871, 191.0 um2, and 45.7 um2 more in the 1,576 port cells
   * - their power at TT
     - 1.86 mW
     - 0.43 mW
   * - the tree stage's whole power at TT
     - 42.2 mW
     - 42.2 mW (with T23's own placement, whose fanout bound adds buffers)

At global route the repair found 650 hold endpoints in T22 and inserted 3 buffers, and the
ECO stage then inserted 621 after the route. In T23 it found 492 and inserted 407, since it
may now use the delay cells too (``pre_global_route.tcl`` frees them again after the stage
sets the dont-use list). The ECO stage's count comes with the full run.

Congestion
----------

In T21's global route stage, the incremental route after the timing repair ended congested
(``GRT-0115``), the hook routed the whole design again with congestion allowed, and detailed
routing started on 10 gcells with 13 tracks over (20,775 violations in its first round, 7
rounds). The overflow lay at x 105 to 107 um and y 0.6 to 4.6 um, under the spine-side
corner of ``u_slice_sw``, partly in gcells that the slice covers (capacity 0). The four
placement rows under each south slice (y 2.16 to 3.24 um, meant for the dense-vector bus
buffers) had taken 644 port and hold buffers of the return ports, whose pins enter the south
edge from x 109 um eastward, and their wires could reach the spine only through the few
horizontal tracks under the slice's corner.

Three changes act on it. The port rows under and over the slices are an exclusive region of
the dense-vector bus buffers (``post_global_place.tcl``), opened to other cells only in the
ECO stage, where a hold buffer on a dense input belongs beside its port buffer. Global
placement holds the spine's bottom 12 um to 30% density (a soft blockage in ``preplace.tcl``),
so that the tree stage's detailed placement finds room there. And the return ports take far
fewer hold cells (above).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route stage
     - T21 and T22
     - T23
   * - first route
     - no overflow after 20 iterations
     - no overflow
   * - route after the transition repair
     - no overflow
     - no overflow
   * - route after the timing repair
     - ``GRT-0115``, congested
     - no overflow
   * - route after power recovery
     - ``GRT-0115``
     - no overflow
   * - whole design routed again (``FLW-0990``)
     - yes, ended with 10 gcells over
     - no
   * - stage time
     - 28 min (12 threads)
     - 17 min (8 threads)

At the end of the stage, on the global route estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T22
     - T23
   * - setup WNS, flow constraints
     - -4.5 ps
     - +13.9 ps
   * - hold WNS
     - +4.2 ps
     - +9.8 ps
   * - standard cells, taps aside
     - 41,485
     - 35,198
   * - hold cells (tree stage and this stage)
     - 9,220 BUFx2
     - 2,278 HB4xp67

T23 was then routed in detail in its scratch folder (12 threads, beside other runs),
without the ECO stage. Violations by round:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10 12

   * - run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - time
   * - T21
     - 20,775
     - 4,112
     - 3,493
     - 203
     - 56
     - 27
     - 27
     - 0
     - 88 min
   * - T23
     - 17,923
     - 3,304
     - 2,865
     - 214
     - 63
     - 24
     - 24
     - 0
     - 97 min

The first round starts 14% lower, and the route converges in the same eight rounds as T21's.
Where the later rounds' violations lie was not examined.

Transition
----------

T21 routed with 126 pins over the 320 ps limit before its ECO stage: scan enable pins of the
crossbar's entries on placement buffer trees of 49 to 50 loads (634 ps at worst), and nets
of 88 to 96 loads. The timing-driven global placement's repair builds these trees on the
placement estimate (4,849 buffers in 891 nets in T22), and the estimate read 210 ps where
the route read 634 ps.

Measured on T21's routed database (a regression of its SPEF on routed length over 19,583
nets), the wires cost 29.9 to 31.3 ohm/um and 0.135 to 0.154 fF/um on M2 and M3, and 35.5
ohm/um and 0.171 fF/um over all layers with vias, close to the platform's estimate (32.3 and
0.173). What the estimate misses is the route's shape: ``net13415`` (22 um of bounding box,
37 um estimated) routed 99 um with 118 vias and 4.0 kohm to its farthest load. Its column of
50 SE pins (1.05 fF at SS) has up to 80 ohm of path and 2 um of wire for each load. With the
far-end slew taken as the root of the driver's slew squared plus (2.85 T) squared, T being
0.72 of the path's resistance times its capacitance (within 7% of Elmore on the routed enable
nets), 24 loads reach 268 ps behind a BUFx2 and 160 ps behind a BUFx5, against 272 ps, the
limit less the route stage's 15% margin; 32 loads reach 388 and 261 ps. So the placement
repairs bound the fanout at 24 (``PLACE_MAX_FANOUT``, ``place_limits.tcl``, read before
global placement and before the resize step). The bound stays out of the flow constraints,
since the tree builder clusters its sinks to the design's fanout limit. The same hook holds
the slice pins and ports to the 320 ps limit, since the slice views carry none (the
placement left ``control_clear_error``, ``control_drain`` and ``test_mode`` at 360 to 418 ps
on the slice pins). After the resize step, wires longer than 140 um are repeated
(``place_wires.tcl``): a BUFx2 drives 140 um into 1 fF to about 257 ps at SS on the routed
figures, where the repair's own bound, 178 um, allows 367 ps.

Pins over 320 ps on the global route estimate at the end of the stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - T22
     - T23
   * - SS
     - 171 (worst 712 ps, entry SE pins)
     - 13 (worst 363 ps)
   * - FF
     - 56
     - 2

T23 ran with the fanout bound alone. Its 13 are long nets that the stage's repair left:
``control_drain`` and ``control_clear_error`` to the slices (up to 363 ps), ``scan_out[19]``
and ``[20]``, ``u_slice_se/scan_in[1]``, three ``apb_rdata`` outputs and two ``test_mode``
slice pins. No scan enable pin is among them. The slice pin and port limit and the wire
bound went in after T23, from placement trial D (T22's tree stage hooks, four threads):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - end of global route
     - T22
     - trial C, fanout bound
     - trial D, all three
   * - pins over 320 ps, SS / FF
     - 160 / 49 (check of trial D's script)
     - 0 / 0
     - 0 / 0, slice pins and ports included
   * - worst transition at SS
     - 712 ps (SE pin)
     - 291 ps
     - 272 ps (an SI pin; worst SE pin 267 ps)
   * - largest fanout
     - 96
     - 25
     - 25
   * - setup WNS SS / hold WNS FF
     - -4.5 / +4.2 ps
     - +15.3 / +10.0 ps
     - +17.2 / +6.9 ps

In trial D the scan enable distribution is 546 leaf nets of at most 25 loads (T22: 283 nets,
up to 57). The count after detailed routing, before the ECO stage, comes with the full run;
the ECO stage's transition buffers stay as a guard. Scan hops of about 91 um across the
spine stay under the wire bound, and T21 routed such hops at 350 to 406 ps, so they are the
likeliest routed misses.

Slice clock balance
-------------------

The balance still aims at -22 ps (SS) and -19 ps (FF) on the placement estimate, and the ECO
stage still trims the slice branches after the route. The cause of the difference between the
estimate and the route was found, but no fix was judged in time for this record.

On T22, the slices' offset moved from the tree stage to the route by +10 to +27 ps at SS and
+5 to +11 ps at FF:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - parasitics
     - spine mean SS ps
     - offsets SS ps
     - spine mean FF ps
     - offsets FF ps
   * - placement estimate (tree stage)
     - 689.8
     - -28.2 to -29.5
     - 402.1
     - -10.7 to -12.2
   * - global route estimate
     - 715.6
     - -36.5 to -38.5
     - 418.2
     - -16.6 to -18.0
   * - extracted route, before the ECO stage
     - 640.2
     - -10.1 to -20.7
     - 378.6
     - -0.6 to -7.5

The estimate reads the spine's tree nets well above their extraction (``clknet_0_clk`` 13.9
against 8.9 fF, ``clknet_1_1_0_clk`` 24.7 against 16.6 fF), while the slice branch's short
repeated nets come within 10%, and the slices' own insertion comes from their routed view. So
the spine's mean falls more than the slices' from the estimate to the route (at SS 49.6 ps
against 31 to 40 ps). The global route estimate is further off, not closer.

A trial route of the clock nets alone, in a session of its own from the tree stage's
database, was tried as the predictor. Detailed routing stalled in its set-up (DRT-0179) until
the guides were read from a file. One iteration then took 17 to 20 minutes on four threads,
and the branch nets came out without parasitics: all four copies read the same offset,
+40.9 ps at SS. The trial was left out.

Input stamps
------------

``scripts/input_stamps.py`` replaced the per-file dates (commit 01c5350). It was shown on a
copy of the release build folder:

- An edit of ``flow/gru_top/pre_final_report.tcl`` undone before the run (new date, same
  content): ``19 stages with committed inputs, 19 kept, 0 to redo``, and make found nothing to
  do at either level (the flow's GDS merges run on every call).
- One comment line added to the same file: ``redo build/gru_top/logs/asap7/gru_top/base/6_report.log
  (changed flow/gru_top/pre_final_report.tcl)``; the top's final report and views were built
  again, nothing earlier and nothing of the slice (20 min 11 s).
- Undoing that line redid the final report once more, since it had been built from the edited
  content, after which the record matched the checkout again.
- A damaged record line, an unparsable listing of make's data base and a flow with no stage
  each stop the run with ``input_stamps: FAILED``.

T23 routed, before an ECO stage
-------------------------------

.. image:: ../doc/images/gru_top_t23_routed.png

*T23's routed database in its trial folder (``make picture``'s script on
``5_2_route.odb``).*

T23's routed database was extracted in the trial folder (the flow's extraction rules) and
read with the flow constraints at both corners by the trials' script. These are not sign-off
figures: sign-off extracts and times on its own.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - T23 routed, no ECO stage
   * - setup WNS
     - +35.1 ps
   * - hold WNS
     - -10.0 ps (FF)
   * - hold endpoints under 0 ps, SS / FF
     - 0 / 436
   * - hold endpoints under the 10 ps margin, SS / FF
     - 64 / 847
   * - pins over 320 ps, SS / FF
     - 13 / 2
   * - slice clock offsets, SS
     - -12.3 (sw), -2.7 (nw), -14.8 (se), -8.5 ps (ne)
   * - slice clock offsets, FF
     - -4.1 (sw), +2.2 (nw), -5.6 (se), -1.6 ps (ne)

Three things follow for the full run:

- The post-route hold stage is not yet down to a few dozen cells: 847 endpoints at FF lie
  under the ECO stage's 10 ps margin, against T21's ECO stage, which inserted 621 buffers.
  Their classes were not sorted in this session.
- Of the 13 pins over the transition limit at SS, 6 are the outputs and loads of three HB4xp67
  return port cells (``input866``, ``input875``, ``input1663``, up to 352 ps), whose weak drive
  reaches the second skid register over a long wire. The others are ``control_drain`` and
  ``control_clear_error`` at the south slices (up to 396 ps) and ``apb_rdata[29]``. T23 ran
  without the slice pin limit and the 140 um wire bound of trial D, which did not run with
  the delay cells.
- With the old aim and no post-route trim, every slice offset lies at least 5 ps inside its
  limit (SS at worst -14.8 ps against 20, FF -5.6 ps against 15), but the aim is still the
  constant from T17 (DR-50).

Not checked
-----------

Only T23 was routed in detail, and without its ECO stage, so the ECO stage's counts and every
sign-off figure wait for the full run, as do the routed figures of the committed flow, whose
placement limits and sink moves differ from T23's.

Review of the changes
---------------------

The clock tree, scan chain and scan enable changes were read before the full run by a
reviewer who had not made them, against the trials' databases and logs. The findings and
what followed:

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - no.
     - finding
     - severity
     - action
   * - 1
     - The exclusive port-row region leaves a later hold or repair buffer on a dense-vector
       input no legal site nearby: the legalizer's reach is 27 um, and the spine lies up to
       88 um away (T13's sign-off missed hold on 88 dense inputs, and T14's ECO added 127
       buffers there).
     - high
     - The ECO stage opens the region to its own cells (``eco_stage.tcl``). The tree and
       global route stages keep it; T23's legalizations in both passed.
   * - 2
     - The figures of H1c and H1d came from a swap that also took the 12 valid and slice
       inputs, and H1d's placement predates the fanout bound, the band and the region.
     - medium
     - T23 ran the submitted swap (1,576 cells) on its own placement with every fix; the
       swap now stops the stage if its count differs from the number of inputs.
   * - 3
     - The restitch sorted gates by mean position alone, so two entry gates with the same
       mean interleaved (294 gate hops against a least of 264).
     - medium
     - Gates tie on their name; T23 reads 264 gate hops (``FLW-0947`` now counts them).
   * - 4
     - New settings were written with ``?=``, so a value from the shell could change a
       build that the input stamps call up to date.
     - medium
     - Plain ``=`` in ``config.mk``; trials set their values on make's command line in
       scratch folders.
   * - 5
     - ``ret*_slice`` reaches no clock gate enable, yet kept its BUFx2 and took a hold
       buffer of its own.
     - low
     - The swap takes ``ret*_beat`` and ``ret*_slice``.
   * - 6
     - The far-sink moves ran after the balance had measured the tree.
     - low
     - They run before the balance. T23 still moved them after it (4 sinks).
   * - 7
     - The clock trial route leaves a file behind and peaks at 9.4 GB.
     - low
     - The trial is left out.

The reviewer could not check any routed figure, the crossbar select nets' trees under the
fanout bound, or the moved gates' enable setup, which the full run gives.
