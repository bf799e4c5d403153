Specification
=============

Gismondine-GRU is the gather-reduce return unit of one vector core in a sparse-matrix vector
processor. Gathered lines come back out of order from the memory fabric on four return ports.
Each beat carries a 256-bit line of 16 BF16 vector elements and four product descriptors. The
unit forms the four products in FP32, adds the products of equal rows within the beat, and
accumulates the row sums into FP32 partial sums held in SRAM. When software asks for it, the
partial sums are drained over one writeback port to the vector register file and cleared.

The unit is built in ASAP7 at 800 MHz as two levels, each signed off on its own:

============== ================================================ ==============
level          contents                                         placed
============== ================================================ ==============
``gru_slice``  one accumulation slice with four SRAM macros     four times
``gru_top``    the spine logic and the four slice instances     once
============== ================================================ ==============

The spine holds the 4x4 return crossbar, the APB register file and the drain arbiter that
feeds the writeback port. Each slice owns 4,096 rows of partial sums. The slice instances are
``u_slice_sw`` (tag 0), ``u_slice_nw`` (tag 1), ``u_slice_se`` (tag 2) and ``u_slice_ne``
(tag 3). The ports and registers are given in ``interface.rst``.

Clocks and modes
----------------

========= ====================================== ============================================
clock     frequency                              domain
========= ====================================== ============================================
``clk``   800 MHz (1.25 ns) in ``func``,         spine and slices
          100 MHz in ``shift``
``pclk``  100 MHz in both modes, asynchronous    APB register file and its half of the
          to ``clk``                             crossings
========= ====================================== ============================================

Mode ``func`` has ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` has both at 1, with
``clk`` and ``pclk`` at 10 ns. Timing is signed off at the SS (0.63 V, 100 C), TT and FF
corners of the kit with 35 ps setup and 10 ps hold uncertainty in every mode.

Beat rules
----------

The beat format is in ``interface.rst``. A slice checks every beat it takes against these
rules, looking only at valid products:

- the first valid product has its segment head set,
- every later valid product has its head set exactly when its row differs from the row of the
  previous valid product (previous in descriptor order, skipping invalid slots),
- at most two valid products have their head set, so a beat touches at most two rows and the
  products of each row are contiguous,
- when there are two rows, they lie in different banks.

Head bits and all other fields of invalid products are ignored. The head rule is applied to
each beat on its own, so a row that continues from an earlier beat has its head set on its
first valid product in this beat. A beat that breaks a rule is dropped whole: it has no effect
on the partial sums, the slice's sticky error flag is set and the drop is counted. A beat with
no valid product is taken and has no effect.

Memory map
----------

Each slice holds its 4,096 FP32 partial sums in four ``fakeram_256x128`` macros (256 words of
128 bits, single port, no write mask). One 128-bit word holds four consecutive rows, with FP32
lane l = row[1:0] in bits 32l+31:32l. The word index is w = row[11:2].

The parameter ``BANKS`` of ``gru_slice`` sets the number of accumulator banks. It is 2 as
planned and may be set to 4 and to no other value, because four macros split evenly only
those ways. The bank of a row is row[2 +: log2(BANKS)]. ``gru_top`` instantiates
``gru_slice`` without a parameter override, so the module default is what is built.

========= ============= ================= ================
``BANKS`` bank          macro in bank     macro address
========= ============= ================= ================
2         w[0]          w[9] (row[11])    w[8:1]
4         w[1:0]        one macro         w[9:2]
========= ============= ================= ================

Partial sums start at 0 (0x00000000 in every lane) after the post-reset clear, and a drained
word becomes 0 again.

Arithmetic
----------

Every slice, the reference model (``model/gru_model.py``) and the testbench compute the same
bits. Arithmetic follows IEEE 754 binary32 with round to nearest, ties to even, and these
rules:

- A BF16 value is the upper half of an FP32 pattern. Each product p\ :sub:`d` =
  element[select\ :sub:`d`] x value\ :sub:`d` is computed exactly and written as FP32, so it
  is exact unless it overflows or underflows.
- A subnormal input (exponent field 0, fraction not 0) is taken as zero with its sign.
- A result whose exact magnitude is below 2\ :sup:`-126` becomes zero with the sign of the
  exact result. For products and sums of normal numbers such results are exact, so no
  rounding happens before the flush. No subnormal is ever produced.
- Overflow rounds to infinity. Infinity propagates with the usual signs.
- Any NaN input and every invalid operation (infinity x 0, infinity + -infinity) give the
  canonical quiet NaN 0x7FC00000.
- The sign of a product is the XOR of the input signs, zero results included. For sums,
  x + (-x) = +0, (+0) + (-0) = +0 and (-0) + (-0) = -0.

An invalid product slot takes the value -0 (0x80000000). It is the identity of the add: x +
(-0) gives x for every x, +0 included, and a NaN stays canonical.

Segment tree
~~~~~~~~~~~~

Let k be the slot of the second row's first valid product, or 4 for a beat with one row, and
let s01 = p0 + p1 and s23 = p2 + p3. Each "a + b" is the adder with operands in that order.

===== ========================= =========================
k     row A sum                 row B sum
===== ========================= =========================
4     s01 + s23                 none
1     p0                        p1 + s23
2     s01                       s23
3     s01 + p2                  p3
===== ========================= =========================

Because invalid slots hold -0, a slot between the two rows can be counted on either side
without changing the sums.

Accumulation
~~~~~~~~~~~~

A row sum is accumulated as new = old + sum, with the old lane value as the first operand.
Rows are accumulated in the order in which the slice takes beats. Because FP32 addition is not
associative, a row fed from several return ports only has a reproducible sum when its values
add exactly.

Slice pipeline
--------------

A slice takes at most one beat every two cycles and never stalls on a hazard, so it sustains
four products per two cycles. Every slice port is registered at the pin.

======================= ============================================================ ======
module                  job                                                          cycles
======================= ============================================================ ======
``gru_beat_input``      port register, rule check, bank steering                     1
``gru_product``         four 16-to-1 element selects, four BF16 products in FP32     2
``gru_segment_tree``    row sums in the order above                                  4
(slot alignment)        wait for the bank's read cycle                               1
``gru_acc_bank``        read, add and write of one word per slot, with forwarding    6
``gru_fp32_add``        two-stage adder used by the tree and the banks
``gru_drain_engine``    reads every word, writes it back as zero, feeds the drain
                        port
``gru_dense_stage``     one register of the 256-bit dense-vector column, outside
                        the core reset
``gru_sram_256x128``,   macro, clock gate and synchronizer wrappers
``gru_clock_gate``,
``gru_sync``
======================= ============================================================ ======

Each bank works in fixed two-cycle slots. It reads in even cycles and writes in odd cycles, so
the single-port macro never sees both in one cycle. A beat that reads in cycle R goes through
these steps:

======== =========================================================================
cycle    step
======== =========================================================================
R        macro read
R+1      read data registered at the end of the cycle
R+2      A1: select operand word and lane, start the add
R+3      A2: finish the add, merge the lane into the word
R+4      word held in the write register
R+5      macro write (the partial sum is committed)
======== =========================================================================

The next two beats for the same bank read in R+2 and R+4, before that write. If one of them
addresses the same word, its A1 takes the word from the A2 result register (one slot back) or
the write register (two slots back) in place of the read data, the newer one first. This
covers a repeated row and another lane of the same word alike. A beat three slots later reads
after the write and needs no forwarding.

The accumulate loop runs from the A2 result register through the forward multiplexer, A1 and
A2 back to that register. It has two cycles, 2,500 ps. After 35 ps of uncertainty and about
100 ps of register overhead at SS, about 2,350 ps remain for the multiplexer and one FP32 add.
The macro read (218 ps clock to output, 240 ps with the 10% derate that the typical-only view
needs) lies outside the loop, because its data is registered before A1.

Spine
-----

================================= ==========================================================
module                            job
================================= ==========================================================
``gru_return_xbar``               2-entry skid buffer on each return port, a round-robin
                                  arbiter with a credit counter for each slice, 3-entry
                                  output buffer next to each slice's beat pins
``gru_drain_arbiter``             2-entry drain buffer for each slice with its credit
                                  return, round robin onto the writeback port, 2-entry skid
                                  buffer at the port
``gru_apb_regs``                  APB slave on ``pclk``, control, status, snapshots
``gru_cdc_handshake``,            command and snapshot crossings, synchronizers, reset
``gru_sync``, ``gru_reset_sync``  synchronizers
================================= ==========================================================

A beat taken on a return port waits one cycle in the skid buffer. In the next cycle the arbiter
of its slice grants it and the multiplexer writes it straight into that slice's output buffer,
about 200 um away for a north slice. The arbiter counts the free entries of each output buffer,
beats on their way included, and a freed entry returns to it as a credit pulse through one
register. Three entries cover that loop at one beat every two cycles with one to spare.

The drain arbiter takes one word a cycle from the four drain buffers in round robin. Each
slice sends a word only while it holds a credit, and the spine returns ``drain_credit`` for
every entry that it frees. ``wb_ready`` drives only the enables of the writeback skid buffer.

A drain runs as follows. The accepted ``DRAIN`` command crosses to ``clk``, every
``ret<n>_ready`` falls, the spine waits until its skid and output buffers are empty and pulses
``control_drain`` to every slice. Each slice waits until its pipeline is empty, then reads,
sends and clears its words 0 to 1,023. The drain is complete when every slice has pulsed
``status_drain_done``, every drain buffer and the writeback skid buffer are empty and the last
word was taken with ``wb_valid`` and ``wb_ready``. The drain's length, the register map,
``DRAIN_BUSY`` and the outcome of every collision with a drain are in ``interface.rst``.

Latency and throughput
----------------------

================================================ ========= ======== ==========================
path                                             planned   limit    checked by
================================================ ========= ======== ==========================
return port to slice port (path to the slice     2         4        RTL assertion
free, no beat for that slice ahead)
slice port (beat taken) to committed partial     14        15       RTL assertion
sum (macro write)
dense-vector bus, ``dense_in`` to ``dense_out``  2         exactly  top testbench
================================================ ========= ======== ==========================

The 14 cycles are 1 (beat input) + 2 (products) + 4 (segment tree) + 1 (slot alignment) + 6
(bank). Waiting in the spine for a busy slice adds to the first figure and is not bounded by
it.

Each slice takes one beat of four products every two cycles, so the unit sustains 8 products
per cycle. The testbench measures this in the sustained workload: every return port sends full
beats (four valid products) back to back, and port n sends its k-th beat to slice
(n + k) mod 4. The figure is the number of valid products in beats taken at the slice ports
during a window, divided by the window's length in cycles. The window has an even number of
cycles (at least 1,000), starts once every slice has taken its first beat and ends before any
return port runs out of beats. The testbench prints it as ``FIGURE products_per_cycle``, and
the target is at least 8.0.

Resets
------

Both resets (``rst_n`` for the core, ``presetn`` for APB) are asynchronous, active-low pins.
Each passes a two-stage ``gru_reset_sync`` in its own domain, and every register then uses a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. The spine pipelines
the core reset through one register to each slice's ``rst_n`` port. Each domain's synchronized
reset is also synchronized into the other domain, and both halves of every handshake are held
in reset while either domain is. Because a synchronous reset takes a few cycles to act,
``ret<n>_ready`` and ``wb_valid`` are gated by the raw ``rst_n`` pin after their registers, and
``apb_ready`` by ``presetn`` and its synchronized copy. The dense stages have no reset, so the
dense-vector bus passes through a reset of this unit.

The minimum length of each reset is 8 ``pclk`` cycles (80 ns, 64 ``clk`` cycles), with both
clocks running, for each reset alone and for both together. It covers the slowest chain of
events that a reset must complete while it is held:

============================================================= ==============
step                                                          ``pclk`` cycles
============================================================= ==============
own-domain synchronizer (``presetn``, the slower clock)       2
crossing into the other domain, with one cycle for the phase  3
one handshake round trip with both halves held in reset       3
total                                                         8
============================================================= ==============

On the ``clk`` side the same 80 ns covers the core's synchronizer, the pipeline register and
the slice pin register (4 cycles) many times over. What each reset does alone and together is
given in ``interface.rst``. In ``test_mode`` the reset synchronizers pass the raw pins, so the
pins control reset directly during scan.

Floorplan
---------

Slice
~~~~~

The slice is laid out once and placed four times, as R0 in the west column and MY in the east
column, so its spine-side pins face the spine in every copy. North and south slices have the
same orientation.

An SRAM band 84 um tall runs along the north edge. It holds the four macros in a row, from west
to east: macro MY, bank channel, macro R0, macro MY, bank channel, macro R0. The macro pins
sit on its west edge in R0, so every macro's pin edge faces a bank channel and the middle two
macros stand back to back. Each channel holds one bank pipeline (two with ``BANKS`` = 4). The
front-end band along the south edge holds the dense stage next to the ``dense_in`` pins, then
the beat input, products, segment tree and drain engine, with the beat and drain pins on the
spine side.

The outline follows from the macros and the estimated cell area at the 54% starting
utilization:

============================================================ ===============
item                                                         area
============================================================ ===============
four macros, 16.72 um x 84 um each                           5,618 um2
about 26,000 cells at about 0.13 um2 on average (a quarter
flip-flops at about 0.29 um2, the rest small logic)          3,400 um2
total                                                        9,000 um2
core area at 54%                                             16,700 um2
============================================================ ===============

The first outline was therefore about 105 um x 160 um. The first synthesis with scan flops
and taps (run S1 in ``runs/``) gave 9,783 um2 at the floorplan, so the slice is
105.000 um x 173.340 um, at 54.1% starting utilization. The macros take 66.9 um of the 105 um
width, which leaves two bank channels of about 18 um and a 1 um margin at each side.

The macros block M1 to M4. The dense-vector column runs north on M5 over the macros. The slice
routes on M1 to M6, and its power pins are on M6.

============================== ========================== ========================
pins                           slice edge                 layer
============================== ========================== ========================
``dense_in_*``                 south                      M5
``dense_out_*``                north, each bit at the     M5
                               same x as its input
beat, drain, control, status,  spine side                 M4 and M6
clock, reset, test
============================== ========================== ========================

The 257 pins of each dense port take every sixth M5 track clear of the power straps, from
x = 0.77 um to 82.42 um. On every second track they took 27 um, and global routing
overflowed in the gcells below the output pins (run S5).

On the spine side the 394 beat pins take every third M4 track from y = 2.0 um, then the
control, status and test pins and the drain pins every second track, ending at 76.38 um, 12 um
below the SRAM band (88.56 um). On every second track the beat pins took 38 um, and the top's
global routing overflowed in the spine beside them (run T7); on every fourth track the drain
pins reached the band and 12 of their wires shorted against a macro's edge (run S7). The pin
script stops if the group comes within 2 um of the band.

Each copy is placed so that its pins fall on the top's tracks on every pin layer, mirrored or
not. For an MY copy, its x origin plus the slice width must be 0.024 um modulo 0.048 um (the M5
pitch and offset), and every y origin must suit the M4 (0.048 um) and M6 (0.064 um) pitches.
The slice ``clk`` pin is at the same height on the spine side in every copy.
``scripts/check_floorplan.tcl`` checks these rules.

Top
~~~

The top was planned at about 320 um wide and 340 um tall. With the measured slice it is
314.000 um x 364.920 um (run T1). The spine, about 100 um wide, runs up the middle with a
slice column on each side:

======================================= =======================================
item                                    size
======================================= =======================================
west margin, slice, spine, slice,       2.064 + 105 + 99.864 + 105 + 2.072
east margin (width)                     = 314.000 um
south margin, slice, channel, slice,    3.840 + 173.340 + 10.596 + 173.340 +
north margin (height)                   3.804 = 364.920 um
======================================= =======================================

The channel between a south and a north slice is 10.596 um tall, within the 12 um allowed, and
holds no logic. The spine width is set by the return ports. Their 1,584 pins (four ports of
392 beat bits, 2 tag bits, valid and ready) sit on M5 and M7 at two-track spacing on the spine's
south edge, 0.096 um apart on M5 and 0.128 um apart on M7. Filling both layers across a width W
gives W / 0.096 + W / 0.128 = 1,584, so W = 87 um, and the 100 um spine leaves about 6 um at
each side.

================================== =============== ===========================================
interface                          top edge        position
================================== =============== ===========================================
return ports                       south           under the spine
writeback                          north           over the spine
``dense_in_*``                     south           bits 255:0 under the west column, 511:256
                                                   under the east column
``dense_out_*``                    north           over each column
APB, clocks, resets, test          west            APB pins beside the west channel
================================== =============== ===========================================

The skid buffers, arbiters and the south slices' output buffers sit at the south end of the
spine, the north output buffers beside the north slices' beat pins, the clock root in the
middle, and the drain arbiter and writeback register at the north end. The register file sits
in the middle, near the APB pins that enter through the channel between the west slices. The
south slices take the dense-vector bus from the top edge and the north slices from the
``dense_out`` pins of the slice below, straight across the channel.

Top signals route on M2 to M7 and may cross slices on M7. M8 and M9 carry only the power mesh.

Clocking
--------

``clk`` enters on the west edge and runs to the middle of the spine, where the tree branches to
the spine's registers and to each slice's ``clk`` pin. Each slice's ``clk`` pin is fed earlier
than the spine's registers by the slice's own insertion delay, as its timing view gives it at
each corner, so that the registers on both sides of a slice port see the same clock arrival.
Without this, a slice port register would lag the spine by about 105 ps at FF and the short beat
paths from the south output buffers would miss hold. Flat timing at FF confirms the margin.
``pclk`` clocks only the register file and its half of the crossings.

The trees are built as follows:

================================= =============================================================
level, branch                     construction
================================= =============================================================
slice registers and clock gates   the flow's tree builder, on a BUFx12 tree with clock wires
                                  estimated on M5. The clock gates form its macro tree, which
                                  it balances against the free registers.
slice SRAM clock pins             taken off the net before the tree is built. Each then gets a
                                  BUFx12 beside its pin, fed from the register tree one level
                                  at a time higher until the pin arrives within 15 ps of the
                                  registers' mean at SS.
top ``clk`` pin                   a BUFx12 at the west end of the channel, because every port is
                                  driven by a BUFx2.
top slice branch                  the four slice ``clk`` pins are taken off the net before the
                                  tree is built. A trunk buffer in the middle of the spine drives
                                  four matched wires, each to a BUFx12 beside one slice's pin.
top spine registers               the flow's tree builder. BUFx12 delay buffers at the root,
                                  ahead of the spine's tree and the return branch or ahead of
                                  the slice trunk, balance the slices' registers (the slice pin
                                  arrival plus the ``.insertion`` figure of the slice view)
                                  against the spine registers' mean, and the slice trunk
                                  buffer's drive trims the balance.
================================= =============================================================

The slice's mean register arrival is measured the way the port budgets count it, midway
between early and late arrival, over every register but the macros.

The slice clock offset is a slice copy's mean register arrival (its ``clk`` pin arrival plus
the ``.insertion`` figure of its view) less the mean arrival at the spine's registers, on the
routed top. In every copy it must stay within these limits either way, and
``make check-targets-top`` checks each copy at both corners:

====== ============================
corner slice clock offset, at most
====== ============================
SS     20 ps
FF     15 ps
====== ============================

The slice budget counts from the slice's own mean and the top's budgets from the spine's, so an
offset comes off one side of every slice port path in full. At FF it comes off hold from the
spine into the slice. The shortest beat paths hold by about 25 ps with no offset (they missed by
about 80 ps at the 105 ps lag above) and the dense inputs' early budget leaves the top 15 ps, so
15 ps leaves the beat paths at the top's 10 ps hold repair margin and uses up the dense inputs'
share. At SS the offset moves the flat timing reference, the register nearest the mean over all
registers, by about 0.7 ps per ps (30.2 ps for T17's 42 ps), so 20 ps takes 14 ps of the 20 ps
port setup margin that the top's ECO stage works to. Slice outputs take it from a 750 ps
outside budget. One BUFx12 delay buffer of the balance moves the offset by 15.2 ps or 22.2 ps
at SS (spine or slice side) and by 9.2 ps or 13.4 ps at FF, and the copies spread by about
10 ps at SS and 6 ps at FF. The balance can therefore set the SS offset only to within about
16 ps (half a slice-side step and half the spread), and 20 ps leaves a little room above that.
The balance works on the placement estimate, and routing moves the offset by more than the
limit. On S14's views the check reads T13's tree stage result (``4_cts.odb``) at 1.9 to 5.7 ps
(SS) and -4.8 to -1.9 ps (FF) from the placement estimate, and the same layout routed (T17) at
36.9 to 46.6 ps and 30.8 to 37.2 ps. The shift, about 39 ps at SS and 38 ps at FF, is nearly
the same at both corners, as a difference in wire delay would be, so the tree must aim early
at the estimate. The tree stage's own balance figures were 14.4 ps (SS) and 10.1 ps (FF) on
S10's views, and T17 reads 22 ps and 19 ps later than that once the 5.3 ps and 4.9 ps of
larger S14 insertion are taken off. The stage therefore balances, in its own terms, to 22 ps
early at SS and 19 ps early at FF (``SLICE_CLOCK_AIM``), with each corner weighed against its
limit. It takes back a delay buffer that brings the worse corner no closer to that aim, which
T13 kept. Both kinds of delay buffer move SS and FF in about the same ratio (1.65), so whole
buffers can leave FF close to its limit (+12 ps in a trial). The slice trunk buffer's drive,
chosen from ten sizes, trims what whole buffers cannot.

In mode ``func`` a cycle of 1,250 ps leaves 1,215 ps after the 35 ps setup uncertainty. The
return ports have 540 ps of input delay, which leaves about 675 ps from the pin to the skid
buffer register, and every slice port path is register to register, so the slice budget is
mostly wire. The main paths at risk are the accumulate loop, the BF16 product after the 16-to-1
element select, the crossbar path from the arbiter through the multiplexer to the north output
buffers, and the SRAM read data. The port budgets are listed in ``integration.rst``.

Each slice port has one budget, written from the worst of the four placements and used
unchanged by all four instances. It is revised once, from the first flat timing with extracted
parasitics across both levels, and each port's worst slack over the four placements is recorded
before and after.

Power and area
--------------

================================= =============================================================
item                              budget
================================= =============================================================
cells                             slice about 26,000, spine about 16,000, about 120,000 in all.
                                  Synthesis must stay within 1.5 times twice the estimate.
starting utilization              slice 54% at floorplan, standard cells and macros over the
                                  core area
static IR drop                    3% of the supply per rail, 1% inside the slice and 2% at the
                                  top, with 3 mW per SRAM macro
SLVT share                        at most 35% of the cells at each level
routing                           slice M1 to M6 with power pins on M6, top signals to M7,
                                  power mesh on M8 and M9
================================= =============================================================

The drops of the two levels add, so the slice's 1% and the top's 2% together stay within 3%.
The 16 macros draw 48 mW in all. The SRAM figures rest on the kit's abstract, typical-only
macro model and are estimates.

Test
----

Full scan uses ASAP7 ``SDFH`` flip-flops, swapped in after synthesis and stitched by location.

================================ ====== ============================ ==========
chains                           count  clock                        top bits
================================ ====== ============================ ==========
each slice, with a spine tail    8      ``clk``                      8s+7:8s
spine                            8      ``clk``                      39:32
spine                            1      ``pclk``                     40
total at the top                 41
================================ ====== ============================ ==========

A pattern shifts for as long as the longest chain, so the 40 ``clk`` chains are stitched to
one length. A slice holds 3,720 scan flip-flops in 8 chains of 465, and the spine about 9,960
on ``clk``, so the mean is about 621 (24,840 over 40). Each slice chain therefore leaves its
slice at ``scan_out[p]`` and continues through a tail of about 156 spine flip-flops before it
reaches the top's ``scan_out[8s+p]``, and the spine's own eight chains take the rest, about
621 each. Without the tails the spine chains held 1,245 each, 2.7 times the slice chains.

The tails of the two slices of each half of the die come from the band of spine rows nearest
their scan pins, one strip a tail, east and west slices alternating. Registers behind the
return gates are left out, because their clock branch runs ahead of the spine's tree and each
hop between the two would need hold buffers. Each tail ends at its strip's west end, nearest
the west-edge scan ports: an east slice's tail runs west along its strip, and a west slice's
runs east along the lower half of its strip and back along the upper half. The tree stage
then groups each chain's registers by clock leaf, which can move a tail's end. The top reads each slice chain's length from the slice views (``gru_slice_scan.txt``).
The floorplan check holds the longest ``clk`` chain within 1% of the mean.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``gru_clock_gate``, with the gate's SE pin
on ``scan_en``, so every gated register shifts. In ``test_mode`` the reset synchronizers are
bypassed, so the reset pins control reset directly.

In mode ``func`` the scan ports carry no data. With ``scan_en`` at 0 every scan flip-flop takes
its functional input, so a value at ``scan_in`` is never captured, and ``scan_out`` is read only
while shifting. The ``SDFH`` cells also carry an SI setup arc with no condition, so case
analysis on ``scan_en`` would leave these paths timed against the 1.25 ns clock. The ``func``
constraints therefore cut setup from every ``scan_in`` and to every ``scan_out`` port, and keep
the ports' delays so that hold is still checked. Setup at the scan ports is checked in mode
``shift``. You can confirm on the final netlists that ``scan_in`` has no effect in mode ``func``
with ``make scan-func-check``. It runs the unit twice from the same random state and stimulus,
with ``scan_in`` held at 0 and at random, and fails unless every flip-flop, SRAM word and output
agree in every cycle.

Verification
------------

The reference model ``model/gru_model.py`` computes the products, the segment tree, the rule
check and the accumulation bit for bit, with a slice and a unit that take beats and drain
words. ``python3 model/test_gru_model.py`` tests it against exact rational arithmetic, and
``model/gen_vectors.py`` writes ``tests/cases/fp32_vectors.txt``, adder and multiplier vectors
for the testbench (lines ``A a b sum`` and ``M x y product`` in hex, after one comment line).

Since FP32 addition is not associative, exact checking needs a known accumulation order. A run
in which each slice receives beats from one return port only has a known order and is checked
bit for bit. Runs with mixed traffic use values whose sums are exact in FP32. The runs and
what each covers are listed with the findings in ``design_review.rst``.
