Integration
===========

``gru_top`` is placed on the chip as a hard macro of 314.000 um x 364.920 um in ASAP7 (run
T25). It holds the spine and four copies of the ``gru_slice`` partition, routes its signals on
M2 to M7 and carries its own power mesh on M8 and M9. The behaviour at the ports and in the
registers is specified in ``interface.rst``.

The slice of record is S16 and the top of record T25, both signed off in the ``make signoff``
run of commit 9a2a8cc: S16 was built from RTL at commit 00243e2 with the slice inputs of
that commit, and T25 is the top built again from its tree stage at 9a2a8cc. The records of
these runs are runs/s16_t24_clear_race.rst and runs/t25_tree_far_sinks.rst.

Hand-off views
--------------

``make handoff`` copies the views of both levels from ``build/`` to ``build/handoff/gru_top/``
and ``build/handoff/gru_slice/``, and writes the constraints of each mode from the routed
databases. It builds nothing, so you run ``make signoff`` first. The slice views are the ones
that the top was built on.

============= ======================================= =========================================
view          files                                   contents
============= ======================================= =========================================
GDS           ``gru_top.gds``, ``gru_slice.gds``      full layout, the top with the slice
                                                      layout merged
LEF           ``gru_top.lef``, ``gru_slice.lef``      abstract with pins and obstructions on
                                                      every layer that the layout uses
Liberty       ``<level>_<corner>.lib``                timing model at ``slow``, ``typical``
                                                      and ``fast``, with ``test_mode`` and
                                                      ``scan_en`` free, so it holds the arcs of
                                                      both modes
insertion     ``<level>_<corner>.insertion``          mean clock arrival at the level's
                                                      registers in ps, midway between early
                                                      and late
netlist       ``gru_top.v``, ``gru_slice.v``          gate-level netlist, the slices as
                                                      instances of ``gru_slice``
SPEF          ``gru_top.spef``, ``gru_slice.spef``    extracted parasitics of each level alone
SDC           ``<level>_func.sdc``,                   constraints of the two modes, in which
              ``<level>_shift.sdc``                   each port delay names its reference
                                                      register
============= ======================================= =========================================

Each Liberty file is written in a session of its own, from the routed database and its SPEF,
and without a driving cell on the inputs, which the model would otherwise count into every
arc. The kit has one extraction rule set, so one SPEF serves all three corners.

``build/handoff/MANIFEST.txt`` names the commit at which ``make handoff`` ran, with a note if
the checkout had uncommitted changes. It also names the ``make signoff`` run that built the
layouts (or says that they did not come from one), carries the SPEF note above and ends with
a SHA-1 checksum of every view. Compare the checksums when you take the views over.

Two kinds of view carry the date of the run that wrote them. The GDS files carry it in their
library and structure headers, because the flow merges each GDS again on every call, and the
SPEF files carry it in their ``*DATE`` line, because each extraction writes it. Their checksums
therefore change on every rebuild while the layout and the parasitics do not. The LEF, Liberty,
netlist, SDC and insertion files carry no date and repeat byte for byte when the layout does.

The hand-off set of record is the one that ``make handoff`` writes from the ``make signoff``
run of commit 9a2a8cc on S16 and T25 (its ``handoff`` step). Release 1.0 handed off S15 and
T22 instead (runs/release_1_0.rst), on the RTL before the drop counters' clear was moved.

Ports and budgets
-----------------

Each budget is the external delay from the launching register or to the capturing register
outside the unit. It counts from the mean clock arrival at the spine's registers, which the
``gru_top_<corner>.insertion`` file gives. The unit meets its own side at SS with 35 ps setup
uncertainty, 10 ps hold uncertainty and 5% OCV, so your side of each path must fit within the
external delay. The unit checks hold with a minimum external delay of 0 ps at every port, so
no path outside may be shorter than that from the same reference.

.. list-table::
   :header-rows: 1
   :widths: 36 30 12 10 10

   * - interface
     - edge, layers
     - clock
     - input
     - output
   * - return ports ``ret<n>_valid``, ``ret<n>_slice``, ``ret<n>_beat`` in, ``ret<n>_ready`` out
     - south, M5 and M7, under the spine
     - ``clk``
     - 540 ps
     - 540 ps
   * - writeback ``wb_valid``, ``wb_data``, ``wb_index`` out, ``wb_ready`` in
     - north, M5 and M7, over the spine
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``dense_in_valid``, ``dense_in_data``
     - south, M5, bits 255:0 under the west column, 511:256 under the east
     - ``clk``
     - 680 ps
     -
   * - ``dense_out_valid``, ``dense_out_data``
     - north, M5, each bit over its input
     - ``clk``
     -
     - 440 ps
   * - APB ``apb_*``
     - west, M4 and M6, beside the west channel
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - west, M4 and M6
     - see `Scan chains`_
     -
     -
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``
     - west, M4 and M6
     - see below
     -
     -

A budget also covers the handshake signal that runs the other way (``ret<n>_ready`` out,
``wb_ready`` in). ``ret<n>_ready`` and ``wb_valid`` are also gated by the raw ``rst_n`` pin
after their registers. That path is bounded by ``set_max_delay`` to 1,250 ps from ``rst_n``
and has no clock, and ``presetn`` is bounded to 10 ns. ``test_mode`` and ``scan_en`` are
constant in each mode and have no budget.

Place the memory fabric's return logic south of the unit and the vector register file north
of it, so that the return and writeback ports need no long wires. The dense-vector bus enters
on the south edge and leaves on the north edge at the same x for each bit.

Clocks
------

============ ======================= =====================================================
clock        mode ``func``           mode ``shift``
============ ======================= =====================================================
``clk``      800 MHz (1.25 ns)       100 MHz (10 ns)
``pclk``     100 MHz (10 ns)         100 MHz (10 ns)
============ ======================= =====================================================

``clk`` and ``pclk`` are asynchronous to each other, and the unit synchronizes every signal
that crosses between them. The ``clk`` pin drives a BUFx12 at the west end of the channel
between the west slices, and the tree branches in the middle of the spine. The
``.insertion`` file of each view gives the mean register arrival at each corner for you to
balance at the chip level:

=============== ====== ============ ============ ============
level           run    slow         typical      fast
=============== ====== ============ ============ ============
``gru_top``     T25    565.8 ps     427.5 ps     348.5 ps
``gru_slice``   S16    299.9 ps     224.4 ps     181.9 ps
=============== ====== ============ ============ ============

The slices' ``clk`` pins are fed by a branch of their own. They are taken off the clock net
before the spine's tree is built. Afterwards a trunk buffer in the middle of the spine drives
four matched branches, each with a repeater at most every 40 um and a BUFx12 beside its slice
pin. Delay buffers at the root balance the slice registers (the pin arrival plus the slice
view's ``.insertion`` figure) against the mean of the spine's registers, and the trunk
buffer's drive trims what whole buffers cannot. The balance is made on the placement
estimate, and the slices read about 39 ps later at SS and 38 ps later at FF routed (T17) than
at T13's tree stage, so the tree aims 22 ps early at SS and 19 ps early at FF.

The slice clock offset is a copy's mean register arrival less the mean arrival at the spine's
registers on the routed top. In every copy it must stay within 20 ps at SS and 15 ps at FF
either way, and ``make check-targets-top`` checks it. T17 reads +36.9 to +46.6 ps at SS and
+30.8 to +37.2 ps at FF and fails in all eight copies and corners. T21, routed, read -9.8 to
-21.0 ps at SS, one copy 1.0 ps past the limit, so the top's ECO stage trims the copies'
branches on the routed database (``flow/gru_top/eco_clock.tcl``: one BUFx12 of each south
copy's branch from LVT to RVT). T25 reads -5.1 to -13.6 ps at SS and +1.6 to -3.6 ps at FF,
and its ECO stage swapped no buffer.

Resets
------

``rst_n`` resets the core (the spine's ``clk`` logic and the slices) and ``presetn`` the APB
register file. Both are active low and may be asserted and released asynchronously. Each
passes a two-stage synchronizer in its own domain, and the registers behind it use a
synchronous reset. Hold each one low for at least 8 ``pclk`` cycles (80 ns, 64 ``clk`` cycles
in mode ``func``) with both clocks running, whether you reset one domain alone or both
together. The 8 cycles cover the synchronizer, the crossing into the other domain and one
handshake round trip held in reset. A shorter reset, or one with a stopped clock, has no
specified outcome.

There is no required order between the two resets. After ``rst_n`` rises, events follow in
this order:

#. The core's synchronizer and one pipeline register release the slices' ``rst_n`` pins.
#. Each slice clears its accumulators.
#. ``CORE_READY`` rises, and then the ``ret<n>_ready`` outputs, within the time that
   ``interface.rst`` gives (Core reset alone).

While ``rst_n`` is low, ``ret<n>_ready`` and ``wb_valid`` are 0 from the falling edge of the
pin on, and the dense-vector bus keeps passing vectors. After ``presetn`` rises, ``apb_ready``
stays 0 until the synchronized reset has ended and for two more ``pclk`` cycles. What each
reset does alone and together is given in ``interface.rst``.

In mode ``shift`` the synchronizers are bypassed and both pins act on the registers directly,
so you must hold them high while you shift.

Scan chains
-----------

The unit has 41 scan chains of ``SDFH`` flip-flops, chain n from ``scan_in[n]`` to
``scan_out[n]``. Bits 8s+7:8s belong to slice tag s (tag 0 ``u_slice_sw``, 1 ``u_slice_nw``,
2 ``u_slice_se``, 3 ``u_slice_ne``), bits 39:32 are the spine's own ``clk`` chains and bit 40
is the ``pclk`` chain. Each slice chain runs through its slice (465 flip-flops in S16) and
continues through a tail of about 156 spine flip-flops, so that every ``clk`` chain comes
out at one length. In T25 the 40 ``clk`` chains hold 621 to 622 flip-flops and the ``pclk``
chain 352. T17 has no tails, so its slice chains hold 465 and its spine chains
1,244 to 1,245.

``scan_chains.rst`` lists every chain with its clock, the slice pin it passes, its length,
its first and last flip-flop at the top and whether a bit arrives at ``scan_out`` inverted.
``make scan-map`` writes it from a top database, by default the final one. The current copy
comes from T25's final database (the ``scan_map`` step of ``make signoff``). The command stops without writing where a chain is broken, for
example where a slice chain has no tail, as in T17.

=========== ======================================= =====================================
mode        pins                                    clocks
=========== ======================================= =====================================
``func``    ``test_mode`` = 0, ``scan_en`` = 0      ``clk`` 1.25 ns, ``pclk`` 10 ns
``shift``   ``test_mode`` = 1, ``scan_en`` = 1      ``clk`` and ``pclk`` at 10 ns
=========== ======================================= =====================================

In mode ``func`` the scan ports carry no data. With ``scan_en`` at 0 every flip-flop takes
its functional input, so a value at ``scan_in`` is never captured, and ``scan_out`` is read
only while shifting. The ``func`` constraints therefore cut setup from every ``scan_in`` and
to every ``scan_out`` port and keep a 0 ps delay at each, so that hold is still checked.
Setup at the scan ports is timed in mode ``shift``, with 5 ns of input and output delay on
the chain's clock. ``make scan-func-check`` confirms on the final netlists that ``scan_in``
has no effect in mode ``func``. Every clock gate is transparent while ``scan_en`` is 1.

Power
-----

The unit carries its own VDD and VSS mesh, and its power pins are the M9 straps of that mesh
(14 VDD and 15 VSS pin shapes in T17). Connect the chip grid to every one of them. Each slice
has its own grid with power pins on M6, which the M7 straps of the top join where they
cross the slice.

===== ============================================== ============================================
layer top, width and pitch of a VDD and VSS pair     slice, width and pitch of a VDD and VSS pair
===== ============================================== ============================================
M1    0.018 um rails on every row (0.54 um)          the same
M2    0.018 um rails on every row (0.54 um)          the same
M4                                                   SRAM rails, joined to the M5 straps
M5    0.12 um, 5.4 um                                0.12 um, 5.376 um
M6    0.288 um, 10.8 um                              0.288 um, 5.376 um, the slice's power pins
M7    0.288 um, 10.8 um
M8    1.6 um, 10.8 um, from the south slices'
      south edge to the north slices' north edge
M9    1.6 um, 21.6 um, the unit's power pins
===== ============================================== ============================================

Static IR drop inside the unit must stay within 3% of the supply on each rail. A cell in a
slice sees the drop of both levels, so the limit is split into 1% inside the slice and 2% at
the top, and ``make check-ir-split`` adds the worst rails of the two levels' sign-off runs.
The drop is computed at the workload's power at TT, with 3 mW added for each SRAM macro (48
mW for the 16). At the top each slice draws the power of its own sign-off run.

========== ====== ==================== ==================== =======
level      run    VDD                  VSS                  limit
========== ====== ==================== ==================== =======
slice      S16    0.60% (4.18 mV)      0.44% (3.06 mV)      1%
top        T25    0.54% (3.77 mV)      0.58% (4.09 mV)      2%
========== ====== ==================== ==================== =======

Together the worst rails of S16 and T25 come to 1.18% (``make check-ir-split``). Your
chip-level drop adds to these figures.

Slice port budget
-----------------

Every slice port has one budget, used unchanged by all four copies. Each port has a register
on both sides of the pin, and the outside gets 60% of the period (750 ps in mode ``func``,
6 ns in ``shift``) as input and output delay, with a minimum of 0 ps. It counts from the
slice's own mean register arrival. The budget was revised once, from the first flat timing
across both levels (T13's top with S10's slice). The early budget of ``dense_in_*`` went
from 0 to -20 ps, so the slice holds data that arrives 20 ps before its mean register
arrival. Every other port kept its budget.

The table gives each port group's worst slack in ps over the four copies, both modes and both
corners (``make flat-timing``). Before is T13's top with S10's slice, after is T13's top with
S12's slice, and the last column is for the final run.

=================== === ====== ====== ====== ====== =================
port                dir setup  setup  hold   hold   T25 setup / hold
                        before after  before after
=================== === ====== ====== ====== ====== =================
beat_data           in  267.0  251.9  36.6   32.4   26.0 / 53.2
beat_ready          out 510.2  530.2  133.1  124.9  585.6 / 59.3
beat_valid          in  697.5  716.9  44.7   36.9   654.4 / 166.5
control_clear_error in  699.3  711.9  160.5  120.2  587.2 / 97.3
control_drain       in  665.9  693.9  164.9  114.7  610.1 / 92.5
dense_in_data       in  226.9  88.8   -0.5   -4.0   109.3 / 16.2
dense_in_valid      in  59.3   47.6   3.6    22.4   48.7 / 26.9
dense_out_data      out 413.1  389.3  35.6   47.9   412.4 / 44.9
dense_out_valid     out 429.0  532.7  145.5  91.7   555.5 / 89.1
drain_credit        in  628.9  663.7  43.8   31.8   644.9 / 76.1
drain_data          out 647.9  606.7  26.7   40.1   661.3 / 21.7
drain_valid         out 514.6  533.9  52.6   45.1   609.3 / 17.8
drain_word          out 636.6  649.4  40.3   31.1   731.0 / 25.9
rst_n               in  594.8  606.4  74.5   71.4   727.2 / 82.7
scan_in             in  6.8    12.2   67.6   47.4   4276.1 / 75.5
scan_out            out 31.8   6.9    100.8  125.9  807.7 / 12.8
status_busy         out                             no timed path
status_drain_done   out 767.2  779.8  51.7   47.7   854.1 / 20.8
status_drop         out 830.2  854.1  82.7   72.9   862.3 / 30.4
status_error        out 834.3  852.8  60.2   52.7   897.8 / 14.5
status_ready        out 741.3  749.4  60.9   59.6   847.4 / 25.7
=================== === ====== ====== ====== ====== =================

``status_busy`` is left open at the top and has no timed path. The revision did not cure the
dense inputs' hold. With S12 they read -4.0 ps flat, because the slice's own hold buffers on
that input were matched by a late clock leaf at its dense stage. Flat timing of T25 with S16
passes in every mode and corner (setup +11.6 ps at SS and hold +7.0 ps at FF, both in mode
``func``). ``beat_data`` has the least setup slack of the slice inputs, 26.0 ps (T22: 213.7
ps).

Estimates
---------

The SRAM macros are modelled by the kit's abstract ``fakeram_256x128`` views, whose Liberty
model is typical only. These figures rest on it and are estimates:

- The slack of every path that starts or ends at a macro, at every corner. Such paths are
  timed with a 10% derate on the macro (218 ps clock to output, 240 ps derated).
- The power figures (slice 28.58 mW at TT in S16, unit 121.59 mW in T25) and every IR drop
  above, which take 3 mW for each macro.

What is not signed off
----------------------

Both levels are signed off: S16 and T25 read SIGNOFF PASS in the ``make signoff`` run of
commit 9a2a8cc, where every check of the project's own passed too. No release run has been
made on them. Open items, none of them a miss:

- T25's setup slack is +11.6 ps at SS, on a path of the return crossbar from a port's count
  register to an entry, and its hold slack +7.0 ps at FF, on a return-port input.
