Interface
=========

This chapter gives what you see at the ports of ``gru_top`` and ``gru_slice`` and in the
register file: every port, the handshake rules, the registers, and the outcome wherever
requests meet on one address or resource. The beat rules, the arithmetic and the memory map
behind the ports are in ``specification.rst``.

Top ports
---------

All functional ports except APB are synchronous to ``clk``. The module header lists them in
the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz in mode ``func``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``ret<n>_valid``
     - in
     - 1
     - ``clk``
     - return port n (n = 0..3) offers a beat
   * - ``ret<n>_ready``
     - out
     - 1
     - ``clk``
     - return port n takes a beat in this cycle if ``ret<n>_valid`` is 1
   * - ``ret<n>_slice``
     - in
     - 2
     - ``clk``
     - slice tag of the beat
   * - ``ret<n>_beat``
     - in
     - 392
     - ``clk``
     - the beat (format below)
   * - ``wb_valid``
     - out
     - 1
     - ``clk``
     - writeback word offered
   * - ``wb_ready``
     - in
     - 1
     - ``clk``
     - the vector register file takes the word
   * - ``wb_data``
     - out
     - 128
     - ``clk``
     - four FP32 partial sums, lane l in bits 32l+31:32l
   * - ``wb_index``
     - out
     - 12
     - ``clk``
     - {slice tag[1:0], word[9:0]}, word = row[11:2]
   * - ``dense_in_valid``
     - in
     - 2
     - ``clk``
     - dense-vector bus valid, bit 0 west column, bit 1 east column
   * - ``dense_in_data``
     - in
     - 512
     - ``clk``
     - dense vector, bits 255:0 west column, 511:256 east column
   * - ``dense_out_valid``
     - out
     - 2
     - ``clk``
     - ``dense_in_valid`` two cycles later
   * - ``dense_out_data``
     - out
     - 512
     - ``clk``
     - ``dense_in_data`` two cycles later
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle where ``apb_ready`` completes a read
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - completes the access
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - error response, valid with ``apb_ready``
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 41
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 41
     -
     - scan chain outputs

Scan bits 8s+7:8s belong to slice tag s (s = 0..3), bits 39:32 are the spine's ``clk``
chains and bit 40 is the ``pclk`` chain. Slice tags map to instances as follows: tag 0
``u_slice_sw``, tag 1 ``u_slice_nw``, tag 2 ``u_slice_se``, tag 3 ``u_slice_ne``.

Beat format
-----------

A beat is 392 bits. Bits 255:0 hold 16 BF16 elements, element e in bits 16e+15:16e. Bits
391:256 hold four product descriptors, descriptor d in bits 256+34d+33:256+34d.

============== ====================================================
descriptor bit field
============== ====================================================
3:0            element select
19:4           matrix value (BF16)
31:20          row within the slice (0 to 4,095)
32             product valid
33             segment head
============== ====================================================

A beat that breaks the beat rules of the specification is dropped whole. It still counts as
taken on its return port and in ``BEAT_COUNT``, and it sets the slice's error flag and counts
in ``DROP_COUNT``.

Handshake rules
---------------

Return ports and the writeback port use valid/ready. A transfer takes place at every rising
edge of ``clk`` where valid and ready are both 1. The sender must hold valid at 1 and the
data stable from the cycle where it raises valid until the transfer, and valid must not
depend on ready. The unit keeps this rule on ``wb_valid``, ``wb_data`` and ``wb_index``, and
it drives ``ret<n>_ready`` and ``wb_valid`` from registers. Ready can change in any cycle,
whether or not valid is set.

Each return port takes at most one beat a cycle and can take a beat in every cycle while its
skid buffer has room. Beats that one return port sends to one slice are accumulated in the
order in which the port took them. When the head beat of a return port waits for a busy slice,
the later beats of that port wait behind it, so ``ret<n>_ready`` falls once its two-entry skid
buffer is full.

The APB port follows APB3. Every access has at least one wait state, so ``apb_ready`` is 0 in
the first cycle of the access phase. A read returns its data on ``apb_rdata`` in the cycle
where ``apb_ready`` is 1. ``apb_slverr`` is only meaningful while ``apb_ready`` is 1.

The dense-vector bus has no ready. ``dense_out_valid[c]`` equals ``dense_in_valid[c]`` two
cycles earlier, in mode ``func`` and during a reset of either domain. When it is 1,
``dense_out_data`` carries the vector that came in two cycles earlier. While it is 0, the data
holds the last valid vector of that column. The bus has no reset, so after power-up
``dense_out_valid`` is defined two cycles after ``dense_in_valid`` is. In mode ``shift`` the
stage registers are part of the scan chains, and the bus carries no vectors.

Registers
---------

The register file is an APB3 slave on ``pclk`` with byte addresses. Address bits 1:0 are
ignored. Counters and error flags live in the ``clk`` domain and reach ``pclk`` as snapshots
(see `Counter snapshots`_).

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47525501
     - constant
   * - 0x004
     - ``CONTROL``
     - WO
     - 0x00000000
     - bit 0 ``DRAIN``: write 1 to drain every slice. Bit 1 ``CLEAR_ERRORS``: write 1 to
       clear every slice's error flag and every ``DROP_COUNT``. Other bits are ignored.
       Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000001
     - bit 0 ``DRAIN_BUSY``, bit 1 ``CORE_READY``, bits 7:4 ``ERROR[3:0]`` (sticky error flag
       of slice tag s in bit 4+s). Other bits read 0.
   * - 0x010 + 4s
     - ``DROP_COUNT[s]``
     - RO
     - 0
     - beats of slice tag s dropped by the rule check, 32 bits, wraps
   * - 0x020 + 4n
     - ``BEAT_COUNT[n]``
     - RO
     - 0
     - beats taken on return port n, dropped ones included, 32 bits, wraps
   * - 0x030
     - ``WORD_COUNT``
     - RO
     - 0
     - words taken on the writeback port (``wb_valid`` and ``wb_ready``), 32 bits, wraps

The reset value of ``STATUS`` is what you read after both resets: ``DRAIN_BUSY`` stays 1 and
``CORE_READY`` 0 until the slices have cleared their accumulators, then they read 0 and 1.

Responses:

====================================================== ====================================
access                                                 response
====================================================== ====================================
read of a listed register                              ``apb_slverr`` = 0
read of ``CONTROL``                                    0, ``apb_slverr`` = 0
write of ``CONTROL`` with bits 1:0 = 0                 no effect, ``apb_slverr`` = 0
write of ``CONTROL`` with a command bit, accepted      command runs, ``apb_slverr`` = 0
write of ``CONTROL`` with a command bit, refused       no effect, ``apb_slverr`` = 1
write of any RO register                               no effect, ``apb_slverr`` = 1
access to an unlisted address (0x00C, 0x034 and up)    no effect, ``apb_rdata`` = 0,
                                                       ``apb_slverr`` = 1
====================================================== ====================================

A command write is refused while ``CORE_READY`` is 0, and a write with ``DRAIN`` set is also
refused while ``DRAIN_BUSY`` is 1. ``CLEAR_ERRORS`` during a drain is accepted. A write with
both bits set carries both commands, and if either is refused, both are.

Drain
-----

When ``DRAIN`` is accepted, ``DRAIN_BUSY`` reads 1 from the next access on. The command
reaches the core, every ``ret<n>_ready`` falls, and every beat that a return port took before
is accumulated. Then each slice reads its 1,024 words in increasing word order, offers each
one on the writeback port and writes zero in its place. When ``wb_ready`` stays 1, the last
word is taken at most 4,200 cycles after the ``DRAIN`` write completes.

The drain is complete when every slice has sent its last word, the drain buffers and the
writeback skid buffer are empty and the last word was taken with ``wb_valid`` and
``wb_ready``. The ``ret<n>_ready`` rise within three cycles after the last word is
taken, and a ``STATUS`` read that completes four ``pclk`` cycles after it or later shows
``DRAIN_BUSY`` at 0. A drain moves exactly 4,096 words, each once, and ``WORD_COUNT`` grows by
4,096. The words of one slice leave in increasing word order. The interleaving of the four
slices on the writeback port is set by the round-robin arbiter and is not specified.

``DRAIN_BUSY`` is a drain pending bit in ``pclk`` OR NOT ``core_idle_sync``. The pending bit
is set by the accepted write and cleared once the command handshake has returned, and it
is extended by two ``pclk`` cycles. The core acknowledges one ``clk`` cycle after it takes
the command, so ``core_idle_sync`` has fallen before the extension ends. The ``clk`` level ``core_idle`` is 0 from the arrival of the
command until the drain is complete, and also while the core is in reset or clearing. It
reaches ``pclk`` through a synchronizer that only the APB reset resets, to 0, so ``STATUS``
shows ``CORE_READY`` and ``core_idle`` at most three ``pclk`` cycles late. So
``DRAIN_BUSY`` never reads 0 between the write and the end of the drain.

Counter snapshots
-----------------

The ``clk`` domain copies every counter and error flag into one snapshot in a single cycle and
sends it to ``pclk`` through a handshake that runs continuously. A read returns the newest
snapshot that has arrived, never a value torn across a carry. All fields of one snapshot come
from the same ``clk`` cycle, so ``STATUS.ERROR`` and the counters are consistent within it,
although two reads of different registers can come from different snapshots. A snapshot is
at most seven ``pclk`` cycles old when the read completes. After a reset of either domain the counter fields and
``ERROR`` read 0 until the first snapshot after it has arrived.

Slice ports
-----------

Every slice port is on ``clk``. Every input goes into a flip-flop at the pin (at most a clock
gate, or a multiplexer with a local register ahead of it, lies between), and every output
comes from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset, synchronized and pipelined by the spine
   * - ``test_mode``
     - in
     - 1
     - 1 in mode ``shift``
   * - ``scan_en``
     - in
     - 1
     - SE pin of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, stitched by the flow
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 in RTL
   * - ``beat_valid``
     - in
     - 1
     - a beat is offered
   * - ``beat_ready``
     - out
     - 1
     - the slice takes the beat in this cycle if ``beat_valid`` is 1
   * - ``beat_data``
     - in
     - 392
     - the beat
   * - ``drain_valid``
     - out
     - 1
     - one word is sent in this cycle (uses one credit)
   * - ``drain_data``
     - out
     - 128
     - the word
   * - ``drain_word``
     - out
     - 10
     - word index, row[11:2]
   * - ``drain_credit``
     - in
     - 1
     - one-cycle pulse, one drain buffer entry in the spine was freed
   * - ``control_drain``
     - in
     - 1
     - one-cycle pulse, start a drain
   * - ``control_clear_error``
     - in
     - 1
     - one-cycle pulse, clear ``status_error``. A ``status_drop`` two or more cycles after the
       pulse leaves ``status_error`` at 1; the pulse clears the flag of earlier drops.
   * - ``status_ready``
     - out
     - 1
     - level, the post-reset clear (512 cycles with ``BANKS`` = 2, 256 with ``BANKS`` = 4) is
       done; it rises at most 520 or 260 cycles after ``rst_n`` rises, and is 0 during reset
       and clear
   * - ``status_busy``
     - out
     - 1
     - level, 1 from the ``clk`` edge after a beat is taken until the edge that commits its
       partial sum, 14 cycles after the take, and while a drain or the clear runs
   * - ``status_drain_done``
     - out
     - 1
     - one-cycle pulse after the last word of a drain was sent
   * - ``status_error``
     - out
     - 1
     - sticky, a beat was dropped by the rule check; rises in the cycle of the first
       ``status_drop`` pulse
   * - ``status_drop``
     - out
     - 1
     - one-cycle pulse for each dropped beat
   * - ``dense_in_valid``
     - in
     - 1
     - dense-vector column valid
   * - ``dense_in_data``
     - in
     - 256
     - dense-vector column data
   * - ``dense_out_valid``
     - out
     - 1
     - ``dense_in_valid`` one cycle later, in mode ``func``
   * - ``dense_out_data``
     - out
     - 256
     - ``dense_in_data`` one cycle later, held while valid is 0, in mode ``func``. In mode
       ``shift`` the stage registers shift their scan chain.

The beat port is valid/ready with the rules above. The slice takes at most one beat in any
two consecutive cycles. ``beat_ready`` is 0 from the second ``clk`` edge after ``rst_n`` falls
(the pin is registered) until the clear ends, and from at most two cycles after
``control_drain`` until ``status_drain_done``.

The drain port is credit-based. The slice holds 2 credits after reset. It spends one for each
cycle with ``drain_valid`` = 1, gains one for each cycle with ``drain_credit`` at 1 and never
sends without a credit, so it never holds more than 2. ``drain_valid`` is a one-cycle transfer
with no ready, and the spine must take the word. A ``control_drain`` after the one that starts a
drain is ignored until two cycles before ``status_drain_done``; a later one starts the next
drain.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. A
slot is the two-cycle interval in which a bank reads one word for one beat.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two or more valid products of one row in a beat
     - The segment tree adds them in the specified order, and the row is accumulated once
       with the row sum.
   * - Same row in beats one, two or three slots apart
     - Each beat adds its row sum to the result of the one before, in the order the slice took
       them. There is no stall, and ``beat_ready`` keeps its pattern.
   * - Other lane of the same word in beats one, two or three slots apart
     - Both lanes hold their own sums afterwards, exactly as if the beats had been
       accumulated one at a time. There is no stall.
   * - Two rows of one bank in a beat
     - The beat is dropped (rule check). Two rows of one word always share a bank.
   * - Beats from several return ports for one slice
     - A round-robin arbiter for each slice grants one port head a time. Beats of one port
       keep their order. The order between ports is free, so sums of one row fed from
       several ports are only reproducible when they are exact in FP32.
   * - A beat against a drain command
     - A beat taken on a return port before its ``ret<n>_ready`` fell is accumulated before
       any word of its slice is read for the drain and appears in the drained sums. No beat
       is taken while the drain runs. At the slice port, a beat taken in any cycle before
       ``beat_ready`` falls is included in the drain.
   * - A beat after a drain
     - It accumulates onto the zero that the drain wrote.
   * - ``DRAIN`` while ``DRAIN_BUSY`` = 1
     - ``apb_slverr`` = 1, no effect. No second drain can start.
   * - ``CLEAR_ERRORS`` during a drain
     - Accepted, clears the flags and ``DROP_COUNT``. The drain goes on.
   * - Any read during a drain
     - Normal response. ``DRAIN_BUSY`` reads 1.
   * - A command write while an earlier command is still crossing to ``clk``
     - The write is held until the earlier command has reached the core, so it completes
       with at most five wait states. Each accepted command then acts once, in the order of
       the writes.
   * - ``CLEAR_ERRORS`` and a dropped beat in the same ``clk`` cycle
     - The drop wins. The slice's error flag stays 1 and ``DROP_COUNT`` counts that drop
       after the clear. Drops in earlier cycles are cleared and drops in later cycles are
       counted. ``ERROR[s]`` is 1 exactly when ``DROP_COUNT[s]`` has counted a drop since the
       last clear (until the counter wraps).
   * - ``CLEAR_ERRORS`` relative to drops near the APB write
     - The clear acts in one ``clk`` cycle, within five ``pclk`` cycles after the write
       completes. Drops before the write completes are cleared, drops more than five
       ``pclk`` cycles after it are counted, and drops in between can fall on either side.
   * - A counter read across a carry
     - The whole 32-bit value comes from one snapshot and is never torn.
   * - Status read in the first access after a ``DRAIN`` write
     - ``DRAIN_BUSY`` reads 1 (from the pending bit).
   * - A command during a core reset or the clear after it
     - From at most four ``pclk`` cycles after ``rst_n`` falls until the clear ends,
       ``CORE_READY`` reads 0 and a command completes with ``apb_slverr`` = 1 and has no
       effect. A command accepted before then is discarded.
   * - A transfer on a return port during a core reset or clear
     - None can happen, because ``ret<n>_ready`` is 0.
   * - An APB access while ``presetn`` or its synchronized copy is low
     - ``apb_ready`` stays 0, so the access does not complete and has no effect. A master
       is expected to be reset with ``presetn`` and to start the access again afterwards.
   * - A command accepted less than three ``pclk`` cycles before ``presetn`` falls
     - It may be discarded. A discarded ``DRAIN`` leaves ``DRAIN_BUSY`` at 0 once the APB
       reset ends (unless the core is busy), so software can see it.

Resets
------

``rst_n`` resets the core (the spine's ``clk`` logic and the slices) and ``presetn`` resets the
APB register file. Both pins are asynchronous and active low. Each reset must stay low for at
least 8 ``pclk`` cycles (80 ns, 64 ``clk`` cycles in mode ``func``) with both clocks running,
alone or together. This covers both synchronizers, the reset pipeline to the slices and one
handshake round trip. A shorter reset has no specified outcome.

Core reset alone (``rst_n`` low, ``presetn`` high):

- ``ret<n>_ready`` and ``wb_valid`` fall with the pin, in the same cycle, without waiting for a
  clock.
- Every beat and every word in flight is lost, a running drain is aborted, and the counters
  and error flags in ``clk`` clear. A word that was offered on the writeback port and not yet
  taken is lost.
- A command that was crossing to ``clk`` is discarded, and its pending bit clears.
- The dense-vector bus keeps passing vectors, two cycles from input to output.
- After ``rst_n`` rises, every slice clears its accumulators to 0. ``CORE_READY`` then rises,
  and after it the ``ret<n>_ready``, at most 525 cycles after ``rst_n`` rises.
- On APB, ``CORE_READY`` reads 0 and ``DRAIN_BUSY`` reads 1 until the clear ends, from the
  time given in `Where requests meet`_ (a command during a core reset). Then ``DRAIN_BUSY``
  reads 0, so it is never stuck. Commands that need the core complete with
  ``apb_slverr`` = 1 in that time. The snapshot fields read 0 until the
  first snapshot after the reset.

APB reset alone (``presetn`` low, ``rst_n`` high):

- ``apb_ready`` is 0 while ``presetn`` or its synchronized copy is low.
- The register file and the ``pclk`` half of every handshake reset. A command still held in
  ``pclk`` is discarded. A command already in the crossing either runs or is discarded, and
  ``DRAIN_BUSY`` shows which once the reset ends.
- The core is untouched. A running drain completes, and the return and writeback ports keep
  working.
- ``DRAIN_BUSY`` reads 1 until ``core_idle_sync`` is 1, so after an APB reset 1,000 cycles into
  a drain it stays 1 until the drain completes, and a ``DRAIN`` write meanwhile is refused.
- The first access after the reset sees ``CORE_READY`` and ``DRAIN_BUSY`` as they are in the
  core. To make that so, ``apb_ready`` stays 0 for two more ``pclk`` cycles after the
  synchronized reset ends, until the status synchronizers hold values taken after the reset.
  Counter fields and ``ERROR`` read 0 until the first snapshot has arrived, at most five
  ``pclk`` cycles after ``presetn`` rises, so the first access can still read 0 there.

Both resets together: everything resets. The post-reset clear runs, and the first command can
be accepted once ``CORE_READY`` reads 1.

An access in the first cycle after a reset ends gets the outcome above: on a return port no
beat is taken until ``ret<n>_ready`` rises after the clear, and on APB the access completes
with wait states and its normal effect. A ``DRAIN`` written in the first access after an APB
reset alone, to a ready and idle core, starts a drain.

In mode ``shift`` (``test_mode`` = 1) the reset synchronizers are bypassed and the pins act on
the registers directly.
