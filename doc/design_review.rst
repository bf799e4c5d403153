Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each row gives a fault that was shown with its
failing case, the fix now in the specification, and the run that covers it. Bench runs are
``+test=`` runs of the top testbench ``tb/gru_top_tb.sv`` unless marked as slice bench runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - In the sustained workload half the beats go north. With a grant, a middle register, a
       2-entry output buffer about 300 um away and a returning freed entry, the loop is five
       cycles, so a north slice gets 2 beats per 5 cycles and the unit reaches at most 6.4
       products per cycle. An arbiter that only looks at occupancy overflows the buffer.
     - high
     - A credit counter per slice counts beats on their way, the freed entry returns as a
       credit pulse, the middle register is removed and each output buffer has 3 entries.
     - ``+test=workload`` (``products_per_cycle`` at least 8.0), ``+test=exact`` (one port
       feeding a north slice alone)
   * - DR-2
     - With ``drain_ready`` registered at the slice pin the slice saw a grant a cycle late.
       Two grants in a row to one slice sent word 0 twice and lost word 1, which was already
       cleared.
     - high
     - The drain port is credit-based with a 2-entry drain buffer per slice in the spine.
       ``wb_ready`` drives only the writeback skid buffer's enables.
     - ``+test=drain`` (one slice alone and under random ``wb_ready``, every word counted)
   * - DR-3
     - ``rst_n`` falls in cycle 0 and the synchronized reset acts in cycle 2, so
       ``ret<n>_ready`` and ``wb_valid`` keep old values for up to three cycles and beats
       are taken and then destroyed. An APB write in the first ``pclk`` cycle after
       ``presetn`` rises completes into a register file still in reset.
     - high
     - ``ret<n>_ready`` and ``wb_valid`` are gated by the raw ``rst_n`` after their
       registers, bounded by ``set_max_delay``. ``apb_ready`` stays 0 while ``presetn`` or
       its synchronized copy is low.
     - ``+test=resets`` (mid-traffic, random start, first-cycle access)
   * - DR-4
     - With ``rst_n`` low and ``presetn`` high, a drain command completes on APB and waits in
       the crossing. It starts a drain during the clear that follows and uncleared power-up
       words leave on ``wb_data``. With a toggle handshake, ``presetn`` alone flips the
       request and starts a false command.
     - high
     - Each domain's synchronized reset is synchronized into the other, both halves of every
       handshake are held in reset while either domain is, a command that needs the core gets
       ``apb_slverr`` during core reset and clear, and each reset lasts at least one round
       trip.
     - ``+test=resets`` (APB commands on both sides of each reset), ``+test=crossing``
       (``rst_n`` and ``presetn`` falling across a command crossing)
   * - DR-5
     - A vector on the dense-vector bus during a core reset meets a stage held in synchronous
       reset and is lost, and the sender has no ready to see it.
     - high
     - The dense stages have no reset and their valid registers load every cycle.
     - ``+test=dense`` (dense traffic through a core reset, every vector checked)
   * - DR-6
     - Four valid products of one row with heads 1, 0, 1, 0 reach one bank as two sums and
       one is lost. Rows A, A, B, B with heads 1, 0, 0, 0 put all four products on row A.
       Neither is flagged.
     - medium
     - The slice finds the rows by comparing neighbouring valid rows, and a head that
       disagrees drops the beat.
     - slice bench ``+test=heads``, ``model/test_gru_model.py``
   * - DR-7
     - A status read right after the ``DRAIN`` write returns idle because busy is still in
       the synchronizer. A counter crossing bit by bit reads 0x0FF as 0x1FF or 0x000.
     - medium
     - A ``pclk`` pending bit is set by the write, and counters cross as snapshots through a
       handshake.
     - ``+test=apb`` (status in the first access after the write, counter reads across
       carries)
   * - DR-8
     - A1 started from the macro's read data (240 ps after the clock with the 10% derate)
       and the forward multiplexer, so the two-cycle loop had about 1.75 ns for the add, not
       2.3 ns.
     - high
     - The read data is registered before A1, the write moves to R+5, and A1 forwards from
       the previous two beats of the bank. Latency to commit becomes 14 cycles.
     - placement of ``gru_slice`` (loop timing at SS), slice bench ``+test=hazard``
       (same row and same word at one, two and three slots), commit latency assertion
   * - DR-9
     - With the slice ``clk`` pins clocked with the spine's registers, each slice port
       register lags the spine by the slice insertion, about 105 ps at FF. A beat path from
       the south output buffer about 10 um from the pin misses hold by about 80 ps, and
       repair costs about 8,000 buffers.
     - high
     - Each slice's ``clk`` pin is fed earlier by the slice's own insertion at each corner.
       What is left of the lag is held to the specification's slice clock offset, which
       ``make check-targets-top`` checks in every copy at SS and FF.
     - flat timing at FF, each port's worst hold slack over the four placements
   * - DR-10
     - Skid buffers, arbitration registers, a middle register and output buffers add up to
       about 8,700 flip-flops, and the multiplexers about 3,100 cells more, so the crossbar
       alone nearly fills the spine's 16,000 cells.
     - medium
     - The arbitration and middle registers are removed, and a granted beat goes straight
       into its slice's output buffer.
     - cell count at first synthesis by unit, placement of ``gru_top`` (crossbar path to
       the north output buffers)
   * - DR-11
     - With the slice width a multiple of 1.728 um, a pin at local x = 0.012 + 0.048k lands
       24 nm off the top's M5 tracks in the MY copy, so all 1,028 dense-bus pins of the east
       column are off track.
     - medium
     - North and south pins use M5 only, an MY copy's x plus the slice width is 0.024 um
       modulo 0.048 um, and y origins suit the M4 and M6 pitches.
     - ``scripts/check_floorplan.tcl``, placement of ``gru_top``
   * - DR-12
     - A reset of one domain during a drain leaves busy wrong. A core reset alone during a
       drain keeps the pending bit set with no drain to clear it, so ``DRAIN_BUSY`` sticks
       at 1. An APB reset alone 1,000 cycles into a 4,100-cycle drain clears the pending
       bit, so ``DRAIN_BUSY`` reads 0 and a second ``DRAIN`` is accepted while the first
       runs.
     - high
     - ``DRAIN_BUSY`` is the pending bit OR NOT ``core_idle_sync``. ``core_idle`` is 0 while
       a drain runs and during core reset and clear, and its synchronizer is reset only by
       the APB reset, to 0. Busy reads 1 through a core reset and clear, then 0, and stays 1
       after an APB reset until the core is idle.
     - ``+test=resets`` (core reset alone during a drain, APB reset alone 1,000 cycles into
       a drain with ``DRAIN`` writes refused until it ends)
   * - DR-13
     - An APB write that ``apb_ready`` refused at the pin because ``presetn`` had just
       fallen was still taken by the register file's own ready register and crossed, so it
       started a drain that the master never saw completed.
     - high
     - An accepted command is held three ``pclk`` cycles and sent only if the synchronized
       ``presetn`` is still inactive. A refused transfer has no effect, and a command
       accepted less than three cycles before ``presetn`` falls may be discarded.
     - ``+test=crossing`` (``presetn`` falling in each ``pclk`` cycle around a ``DRAIN`` write)
   * - DR-14
     - The drain was reported complete when every slice had sent its last word, while up to
       two words per slice still waited in the drain buffers and two in the writeback skid
       buffer under ``wb_ready`` = 0. ``ret<n>_ready`` rose and ``DRAIN_BUSY`` fell with
       words not yet written back.
     - high
     - Completion needs every slice done, every drain buffer and the writeback skid buffer
       empty and the last word taken with ``wb_valid`` and ``wb_ready``.
     - ``+test=drain`` (``wb_ready`` held 0 at the end, busy and ready checked against the
       last word)
   * - DR-15
     - With heads only checked where a row changes, a row that continues from the previous
       beat could start a beat with head 0, and the slice's split of the beat into rows
       then depended on the beat before it.
     - medium
     - The head rule is per beat: head is 1 on the first valid product of every beat and on
       each valid product whose row differs from the previous valid product in that beat,
       and 0 on other valid products.
     - slice bench ``+test=heads``, ``model/test_gru_model.py``
   * - DR-16
     - The drain handshake's acknowledge and the fall of ``core_idle`` reach ``pclk``
       through separate synchronizers. When the acknowledge resolves one ``pclk`` cycle
       before ``core_idle``, the pending bit has cleared and ``core_idle_sync`` still reads 1,
       so ``DRAIN_BUSY`` reads 0 for one cycle and a second ``DRAIN`` is accepted during
       the drain.
     - medium
     - The core acknowledges one ``clk`` cycle after it takes the command, and ``DRAIN_BUSY``
       stays 1 for two ``pclk`` cycles after the acknowledge returns, which covers the
       synchronizers' skew.
     - ``+test=apb`` (``STATUS`` read in every access from the ``DRAIN`` write to the end),
       not yet covered by an assertion
   * - DR-17
     - After an APB reset alone, the ``CORE_READY`` and ``core_idle`` synchronizers are
       reset to 0 and show the core's values two ``pclk`` cycles after the synchronized
       reset ends. An access started in the first cycle completes one cycle earlier, so a
       ``DRAIN`` to a ready, idle core gets ``apb_slverr``.
     - medium
     - ``apb_ready`` stays 0 for two more ``pclk`` cycles after the synchronized reset
       ends, so the first access sees current status.
     - ``+test=resets`` (first-cycle ``DRAIN`` write after ``presetn`` alone)
   * - DR-18
     - A ``CLEAR_ERRORS`` write followed at once by a ``DRAIN`` write replaced the held
       command before it had crossed, so the clear was lost although its write completed
       without error.
     - medium
     - A command write waits with ``apb_ready`` = 0 until the earlier command has reached the
       core, and each accepted command acts once, in order.
     - ``+test=apb`` (back-to-back command writes)
   * - DR-19
     - A beat dropped in the cycle in which ``CLEAR_ERRORS`` acts could clear the slice's
       error flag while the spine, which sees ``status_drop`` one cycle later, still counted
       it, so ``ERROR`` read 0 with ``DROP_COUNT`` at 1.
     - low
     - The drop wins in both places: a drop in the cycle in which the slice's flag clears
       keeps the flag and is counted after the clear. The counter's alignment with the flag
       is DR-54.
     - slice bench ``+test=heads`` (``control_clear_error`` in the cycle of a drop),
       ``+test=apb`` (``CLEAR_ERRORS`` during a stream of illegal beats, ``ERROR`` and
       ``DROP_COUNT`` compared in every read)
   * - DR-20
     - The round-robin loops of the return crossbar and the drain arbiter indexed their
       request vectors with ``2'(int'(last) + step)``. A size cast keeps its operand's
       signedness, so ports 2 and 3 became the indices -2 and -1, read as unknown. In
       Icarus and in Yosys's reading of the RTL, return ports 2 and 3 and the drain buffers
       of slices 2 and 3 were never granted. Verilator read the index as unsigned, so the
       Verilator benches passed.
     - high
     - The index is an unsigned two-bit ``candidate`` (``last + 2'(step)``).
     - ``make xcheck`` (``top-random``: ports 2 and 3 stalled after 6 beats before the fix)
       and ``make latency-check``, both in Icarus
   * - DR-21
     - The slice clock branch of the top was matched to the spine's tree at SS only. Its long
       unrepeated wires made it 0.75 times as late at FF as at SS, against 0.59 for the
       buffer-bound spine tree, so the slice registers saw the clock 83 ps after the spine's
       at FF, and hold repair ran out of buffers on the dense inputs of the south slices.
     - high
     - The branch has repeaters at most 40 um apart, and the delay chain is set for the worse
       of SS and FF.
     - runs T4 and T5 (``runs/t3_top_clock_tree.rst``); flat timing at FF once the top is
       routed
   * - DR-22
     - The return ports' minimum input delay is 0 from the spine registers' mean clock
       arrival, but their skid registers sit on clock-gate branches up to 70 ps later. Hold
       repair put thousands of buffers on the 1,568 port inputs, and global routing
       overflowed at the south edge under the spine.
     - high
     - The skid registers' clock gates are clocked two levels up the tree, ahead of the
       spine's mean, since they launch only into the crossbar. The hold moves to their scan
       hops inside the spine; after the tree each chain keeps a clock leaf's registers
       together (DR-23).
     - runs T5 to T7 (``runs/t3_top_clock_tree.rst``): 3,610 congested gcells before, 67
       after
   * - DR-23
     - Scan chains stitched by location before the tree pass from one clock leaf to another
       wherever they cross a leaf's cluster. Each such hop sees the skew between two leaves
       in shift mode, and on gated branches that skew reached 87 ps: the top's tree stage
       found 9,986 hold endpoints, mostly crossbar scan inputs, and inserted 14,233 buffers.
     - high
     - After the tree and before the hold repair, ``scan_restitch.tcl`` keeps each leaf's
       registers together in their chain, leaves in their mean position along it.
     - run T9 (``runs/t9_top_scan_order.rst``): hops 7,676 to 1,401, hold buffers 14,233 to
       8,114; the scan shift simulation of each final netlist
   * - DR-24
     - The slice's 394 beat pins took 38 um of its spine side on every second M4 track, and
       the top's global route overflowed horizontally in the spine beside the north slices'
       pins (67 gcells). Spread to every fourth track, the group reached the SRAM band and
       12 drain pin wires shorted against the macro's edge.
     - medium
     - Beat pins on every third track, which ends the group 12 um below the band; the pin
       script stops if the group comes within 2 um of it.
     - runs T7, S7 and T10 (``runs/s7_slice_pins_eco.rst``); FLW-0904 seen to stop at 95.2 um
   * - DR-25
     - The slice's last repair ran at the tree stage on placement parasitics; routed, it
       missed setup by 14.8 ps, hold by 7.0 ps, the slew limit at 33 pins and eight scan
       ports had no buffer (S6).
     - medium
     - The stitcher buffers the scan ports. The slice repairs setup (10 ps margin) and hold
       again on global routing's parasitics before detailed routing. A scripted ECO stage on
       the routed database (``flow/scripts/eco.tcl``) broke the deck in S8 and is off
       (``ECO=1`` runs it).
     - runs S8 and S9 (``runs/s7_slice_pins_eco.rst``) and S10
       (``runs/s10_slice_route_repair.rst``): sign-off setup +8.5 ps, hold +0.2 ps
   * - DR-26
     - The top's M5 supply straps ended 0.1 um from the slices' north and south edges, where
       the dense-vector pins sit on every sixth M5 track. A pin beside a strap could not
       leave the slice, and the top's detailed route held at 141 violations on M5 (T10).
     - high
     - The slice grid in the top's power grid has a 0.45 um halo on those two edges, which
       stops the M5 straps short of them. The M2-M5 via stacks of the rows beside the slices
       are kept.
     - run T11 (``runs/t11_top_routed.rst``)
   * - DR-27
     - The tree stage clocks the return ports' skid registers from gates moved up to the root
       net, to clock them ahead of the spine's mean. On global routing's wires the root
       buffer reaches those gates 65 ps later than the placement estimate showed, and 3,902
       hold endpoints missed by up to 29.5 ps (T11). Their repair congested the spine.
     - high
     - The gates get a branch of their own from the clock port's buffer, ahead of the
       spine's delay buffers, with repeaters at most 40 um apart, so that its delay is set by
       buffers and not by one long wire. Delay buffers at its head bring the skid registers
       to about 20 ps ahead of the spine's mean (``RETURN_CLOCK_LEAD``), after which the
       slices are balanced again. Joined to the spine's delay buffers instead (T12a), the
       branch reached the registers at the mean, the port inputs took thousands of hold
       buffers and global routing overflowed. The repair after global routing is on again.
     - run T11 (``runs/t11_top_routed.rst``), runs T12a and T12
       (``runs/t12_top_branch_grid.rst``): hold +0.04 ps before any repair at global route
   * - DR-28
     - The top's power grid joined its M5 straps to the M8 straps in one via stack. Its M6
       pads were as tall as an M8 strap (1.6 um, against the deck's 0.64 um), and its M7
       pads enclosed the V7 cuts too little. The slice grid's M7 straps ran past the slices'
       edges and met the M5 straps in partial stacks. Sign-off's DRC found 652 markers (T11).
     - high
     - M6 straps (0.288 um) and M7 straps (0.288 um, over the slices too) carry M5 up to M8
       one layer at a time. The slice grid only joins the slices' M6 pins to the M7 straps,
       and its halo keeps the M6 straps 1.08 um clear of the slices' east and west edges.
     - run T12 (``runs/t12_top_branch_grid.rst``): sign-off DRC clean on 237 of 1,184 windows
   * - DR-29
     - ``test_mode`` is held at 0 by case analysis in the flow, so the flow gave the port
       no buffer and its net no buffer tree. The net spans the die, and the port read a
       0.70 ns transition, its inverter 0.93 ns, against the 0.32 ns limit (T11).
     - medium
     - The flow constraints leave ``test_mode`` free and untimed (``set_false_path -from``),
       so that it is buffered and repaired like any input. Each mode's own constraints
       still hold it.
     - run T12 (``runs/t12_top_branch_grid.rst``): 15 pins over at SS, worst 0.355 ns, none on
       ``test_mode``
   * - DR-30
     - While the core reset acts in ``clk`` and not yet in ``pclk``, the snapshot
       handshake's ready is 1 and its held word reloads every cycle, so a ``pclk`` capture
       in that window can be torn. A scratch simulation of 400 core resets at random phase
       found 30 captures within 1.25 ns of a change.
     - high
     - ``gru_cdc_handshake`` launches no word during its source half's reset.
     - the same scratch simulation (no torn capture), and the assertion
       ``held_with_request`` in ``gru_cdc_handshake`` (the held word's gate never opens
       while the request is held in reset, when it cannot toggle): on the old line all nine
       bench runs fail on it, on the new one every run passes. Without wire delays no bench
       run sees a torn word itself.
   * - DR-31
     - The top's gate simulation runs the slices as RTL from a random start. The slice's
       commit checker (``rtl/gru_slice.sv``) can start armed before any reset reaches the
       slice, and fires in the first 3 ns of every test (T11).
     - low (checker only)
     - The checks wait until a first reset has been seen, which a flag with a declared
       value of 0 records. Synthesis removes the checker, so the slice layout of S10 is
       kept; the slice's whole sign-off passes again against the new RTL.
     - sign-off ``gatesim`` at the top (run T13)
   * - DR-32
     - The tree stage's scan restitch moved, when a chain got a new last flip-flop, the first
       pin on the way from the old one to ``scan_out``. For chain 35 that was a placement
       repair buffer that also feeds the crossbar, so one data bit for slice 1 came from
       another register (T12). Sign-off's equivalence check and the workload bench on the
       final netlist fail.
     - high
     - The restitch moves only the buffer that drives the ``scan_out`` port alone, or the
       port itself, and stops (``FLW-0949``) if any pin outside the scan path has another
       driver afterwards. On T12's placed database that check names ``load_slew13766/A``
       among 7 pins with the old script and passes with the new one.
     - sign-off ``equiv`` on run T13
   * - DR-33
     - Flat timing failed in mode ``func`` at SS (-14.4 ps at ``scan_in[16]``, T17 with S14)
       while ``signoff/pending`` stood empty, so the tree read as signed off with an own check
       failing.
     - medium
     - Every failed own check stands in ``signoff/pending`` under its step name, with its figure.
       ``make signoff`` weighs each failed step against that list and fails on a miss that is
       not listed or a row whose step now passes.
     - ``make signoff`` (``scripts/signoff.sh``)
   * - DR-34
     - The slices' registers clocked 36.9 to 46.6 ps (SS) and 30.8 to 37.2 ps (FF) after the
       spine's mean in T17, since its tree was balanced against S10's views on the placement
       estimate. The offset moved the flat timing reference by 30.2 ps and was the main cause of
       the flat miss. No check held it to a limit.
     - high
     - The slice clock offset is derived in the specification (20 ps at SS, 15 ps at FF) and
       ``make check-targets-top`` fails above it (it fails on T17 in all eight copies and
       corners). ``make signoff`` builds the top's tree against the slice views of the same run,
       and the tree aims early by the shift that routing adds.
     - ``make check-targets-top`` in the ``make signoff`` run
   * - DR-35
     - The top gave its scan ports 625 ps in and out against ``clk`` in mode ``func``, where
       ``scan_en`` holds them idle. The figure had no derivation, yet it was the top's binding
       setup path (``scan_out[21]``, +5.7 ps) and flat timing's miss.
     - medium
     - Mode ``func`` cuts setup from every ``scan_in`` and to every ``scan_out``, with the reason
       in the constraints, and keeps their hold check. On T17 with S14 the top's func setup
       becomes +27.3 ps and flat timing passes. A gate-level run shows that ``scan_in`` changes no
       register, SRAM word or output in ``func`` (it fails with ``scan_en`` at 1).
     - ``make scan-func-check``, sign-off ``constrained`` and ``exceptions``, flat timing
   * - DR-36
     - The spine's eight ``clk`` chains held 1,245 flip-flops each and the slices' 465, so a
       pattern shifted 2.7 times longer than it needed, and the east slices' chains ran across
       the die to the west-edge ports.
     - medium
     - Each slice chain continues through a tail of 156 spine flip-flops, and the spine's own
       chains hold the rest, so all 40 ``clk`` chains hold 620 or 621. The floorplan check holds
       the longest chain within 1% of the mean (T17 fails at 1,245 against 620.9).
     - floorplan check ``scan chain balance``, ``make scan-check-top``
   * - DR-37
     - Synthesis merged the four slices' reset stages into one flip-flop that drove all four
       ``rst_n`` pins across the die, where the plan has one stage a slice.
     - low
     - Each stage is its own ``always_ff`` with the ``keep`` attribute, which stops the merge.
       The trial synthesis (tt1) has four registers ``slice_rst_n[0]`` to ``[3]``.
     - sign-off ``equiv`` and ``gatesim`` at the top
   * - DR-38
     - The ECO stage read its constraints before the extracted wires, so each port budget's
       reference register was chosen on unwired clock nets. Its session read the top's port
       paths about 12 ps better than sign-off (T17), and its swaps and buffers rested on that.
     - medium
     - The stage reads the constraints after the parasitics, so it picks the reference as
       sign-off does.
     - the ECO stage's log against sign-off in the ``make signoff`` run
   * - DR-39
     - The tree's balance steps the slices by whole delay buffers, which move SS and FF in about
       the same ratio (1.65). In trial tt1 it could stop at +3.1 ps (SS) and +12.0 ps (FF) from
       the aim, which with a 3 ps copy spread reaches the 15 ps FF limit.
     - medium
     - The balance weighs each corner against its limit, and the slice trunk buffer's drive is
       then chosen from ten sizes for the best weighed balance. The stage warns when the result
       is over half the limit from the aim.
     - the tree stage's log (``FLW-0974``, ``FLW-0985``) and ``make check-targets-top``
   * - DR-40
     - A spine delay buffer added by the second balance left the return branch behind: in
       trial tt1 the skid registers ended 60 ps (SS) and 38 ps (FF) ahead of the spine's mean
       against a lead of 20 ps, which comes off the return ports' setup.
     - medium
     - Delay buffers for the whole spine now sit at the root ahead of the return branch too, and
       the skid registers are moved to their lead by buffers ahead of either the return branch
       or the spine's own tree.
     - the tree stage's log (``FLW-0978``, ``FLW-0983``)
   * - DR-41
     - The south tails took registers behind the return gates along with spine-tree registers.
       Each hop between the two branches needs hold buffers: trial tt1's tree stage put 2,073 on
       the 16 south tails against 456 on the north ones, and 11,851 in all against T13's 9,203.
     - medium
     - The tails leave out registers behind the return gates.
     - the tree stage's hold repair count in the ``make signoff`` run
   * - DR-42
     - The specification said that every tail ends on the spine's west side. After the tree
       stage's restitch in tt1, 10 of the 32 tails end 18 to 53 um inside the spine, where their
       strips hold no flip-flops near the west side.
     - low
     - The specification now says that a tail ends at its strip's west end. The hop from there
       to the scan port is timed in mode ``shift``.
     - sign-off ``slack`` in mode ``shift``
   * - DR-43
     - A chain that ends on two synchronizer first stages in a row would still end on one after
       the swap, and no check looked at chain ends.
     - low
     - The stitch stops with ``FLW-1302`` in that case, and the floorplan check fails a chain
       that ends on a first stage.
     - floorplan check ``scan chains``
   * - DR-44
     - The placement stage's repair built the crossbar entries' scan enable as a chain of BUFx5
       buffers with 50 loads each, on estimated wires. Routed among the entries under the north
       slices, T21's worst such net carried a 229 ps edge at its driver to 634 ps at its far
       flip-flops, and 126 pins ended over the 320 ps limit after the ECO stage, which mended
       transitions on port nets only.
     - high
     - The top's ECO stage ends with a step of its own (``flow/gru_top/eco_slew.tcl``): each
       net with a pin within 10% of the limit is cut into groups of at most 12 loads with a
       buffer each, or buffered at its driver, and the touched nets are routed again.
     - sign-off ``electrical`` on the top from the ``make signoff`` run
   * - DR-45
     - The func SDC's setup cut on the scan inputs (DR-35) makes each ``scan_in`` an
       asynchronous input to sign-off's crossings check, which sees the slices' ``scan_in``
       pins through their timing views as captured by ``clk``: T21's sign-off found 32
       unlisted crossings, ``scan_in[i]`` to ``u_slice_*.scan_in[i]``.
     - medium
     - ``signoff/gru_top.toml`` lists them in mode ``func`` under scheme ``other``, with the
       reason that ``scan_en`` is held at 0 there, so no value at ``scan_in`` is captured.
       Sign-off prints the entry as not verified; ``make scan-func-check`` is the evidence.
     - sign-off ``crossings`` (passed with the entry on T21, ``--only crossings``),
       ``make scan-func-check``
   * - DR-46
     - ``scripts/check_targets.tcl`` defined both corners but read the extraction once without
       ``-corner``, so the fast corner's clock arrivals came out short: T22's FF slice clock
       offsets read -0.6 to +3.6 ps there, against -1.3 to -5.4 ps with the parasitics read for
       each corner, as the top's ECO session and sign-off read them.
     - low
     - The check reads the extraction once for each corner (commit fcd0851). The FF offsets
       stay within their 15 ps limit either way; the docs give the new figures.
     - ``make check-targets-top`` in the release run (runs/release_1_0.rst)
   * - DR-47
     - The top's tree stage found 6,648 hold endpoints under its 10 ps margin and inserted
       8,589 buffers, a fifth of the top's cells, and the ECO stage 621 more after the route
       (T21). The return port inputs (2,619 at FF) lose about 40 ps to 5% variation on both
       clock paths with no common path taken back across a port, the crossbar entries
       (1,827) take the skid registers' 20 ps lead, the scan hops (1,135) crossed between
       gated trees, and one entry gate hung on a leaf 180 um away.
     - high
     - The hold repairs may use the kit's delay cells, each return data input's port buffer
       is a delay cell, the lead is 15 ps, far clock gates move to a near leaf, and the scan
       chains keep each gate's registers together. The tree stage inserts 1,871 delay cells
       in T23 (191.0 um2 against 626.1 um2), 2,190 with the committed hooks.
     - T23's tree stage (runs/t23_top_closing_causes.rst); the routed counts with the full
       ``make signoff`` run
   * - DR-48
     - T21's global route ended congested after its timing repair at x 105 to 107 um,
       y 0.6 to 4.6 um, under the corner of ``u_slice_sw``, and detailed routing started on
       10 gcells with 13 tracks over. The port rows under the slice held 644 return port and
       hold buffers, whose wires could reach the spine only under the slice's corner.
     - medium
     - The port rows are an exclusive region of the dense-vector bus buffers until the ECO
       stage, global placement holds the spine's bottom 12 um to 30% density, and the return
       ports take fewer hold cells.
     - T23's global route: no overflow after any route, no second whole route; detailed
       routing with the full run
   * - DR-49
     - T21 routed with 126 pins over the 320 ps transition limit, scan enable pins on
       placement buffer trees of 50 loads (634 ps where the placement estimate read 210 ps)
       and nets of 88 to 96 loads, which a post-route ECO mended.
     - medium
     - The placement repairs bound the fanout at 24, derived from T21's routed resistance
       and capacitance of a scan enable column (about 270 ps behind a BUFx2), hold the slice
       pins and ports to the limit, and repeat wires over 140 um.
     - global route: T23 (fanout bound alone) 13 pins over on the estimate at SS, none of
       them scan enable pins (T22: 171); placement trial D with all three, none at either
       corner; the routed count with the full run
   * - DR-50
     - The slice branches are balanced on the placement estimate toward an aim learned from
       T17's routed top (-22 ps SS, -19 ps FF), and the ECO stage swaps branch buffers after
       the route: T21 read -21.0 ps at SS in ``u_slice_se`` against the 20 ps limit. The
       estimate reads the spine's tree nets well above their extraction, while the slices'
       insertion comes from their routed view.
     - medium
     - Open. A balance on the global route estimate was further off (spine mean 715.6 ps
       against 640.2 ps routed at SS), and a trial route of the clock nets alone gave no
       usable parasitics. The aim and the post-route trim stay.
     - runs/t23_top_closing_causes.rst
   * - DR-51
     - ``make signoff`` redid a stage whenever an input's date was newer, so an edit undone
       during a run rebuilt a stage whose inputs had not changed, and T22 needed a date set
       back by hand. Keeping one date for each file's content could not be exact either.
     - low
     - Each stage result keeps the content of the committed inputs that make names for it,
       and a run redoes exactly the stages whose inputs differ (``scripts/input_stamps.py``).
       Each level's ``config.mk`` counts as an input of its synthesis.
     - an undone edit rebuilt nothing and a real one rebuilt that stage and the later ones
       (runs/t23_top_closing_causes.rst)
   * - DR-52
     - ``flow/gru_top/config.mk`` told the history of runs T6 to T21 in its comments, so a
       reader had to work out which setting each paragraph still explained.
     - low
     - Each setting keeps one sentence of reason, and the history stays in runs/.
     - reading of ``flow/gru_top/config.mk``
   * - DR-53
     - The README gave no spine cell count (26,022 at synthesis against 16,000 planned, the
       unit about 151,000 against 120,000), and the hand-off notes did not say that the GDS
       and SPEF files carry the date of the run that wrote them, so that their checksums
       change on every rebuild.
     - low
     - The README's targets table gives both counts, and ``doc/integration.rst`` and the
       hand-off manifest name the dated views.
     - ``make handoff`` in the full run
   * - DR-54
     - The spine cleared its drop counters in the cycle of ``clear_start``, while the slices'
       error flags take the same clear three ``clk`` cycles later (``control_clear_error``
       and the slice pin each register it, and ``status_drop`` is registered in the slice and
       again as ``drop_seen``). An illegal beat 44 to 47 ``clk`` cycles after the start of a
       ``CLEAR_ERRORS`` write left ``DROP_COUNT[s]`` at 1 and ``ERROR[s]`` at 0.
     - medium
     - The drop counters take the clear four cycles after ``clear_start``
       (``clear_count_delay`` in ``rtl/gru_top.sv``) and restart from the drop that the flag
       keeps, so they discard exactly the drops whose flags the clear removes. The snapshot's
       error flags pass one more register (``error_counted``), so that they lag the flags as
       much as the counts lag ``status_drop`` and one snapshot's flags and counts agree in
       every ``clk`` cycle, not only once a new drop has been counted.
     - ``+test=heads`` (one illegal beat in each of 64 successive ``clk`` cycles from the
       start of a ``CLEAR_ERRORS`` write), on the RTL and on both netlists (gatesim); both
       pass in T24's and T25's sign-off
   * - DR-55
     - ``make handoff`` wrote the slice's mode SDCs through the slice flow, whose
       ``config.mk`` sets ``SLICE_SDC_MODE`` to ``flow``, so the handed-off
       ``gru_slice_func.sdc`` left ``test_mode`` and ``scan_en`` free with a 750 ps input
       budget, where the signed-off func timing holds them at 0.
     - medium
     - The hand-off run names the mode (``SLICE_SDC_MODE``), and
       ``scripts/check_handoff_sdc.py`` stops ``make handoff`` unless each level's func SDC
       holds both inputs at 0 and its shift SDC holds them at 1.
     - ``make handoff`` in the full run; passes in the ``make signoff`` runs of T24 and T25
