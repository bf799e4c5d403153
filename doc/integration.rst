Integration
===========

The chip carries one Gismondine-GRU for each vector core, 16 in all. You integrate
``gru_top`` as a hard macro of 314.000 um x 364.920 um in ASAP7 that routes signals up to M7 and
carries its own power mesh on M8 and M9. This chapter gives what you need around it. The
behaviour at the ports is in ``interface.rst``.

Hand-off views
--------------

``make handoff`` copies the views of both levels from the routed databases to
``build/handoff/gru_top/`` and ``build/handoff/gru_slice/``. The slice views are the ones the
top was built on. Run ``make signoff`` first, which builds both levels and their views.

============= ================================= ===============================================
view          file                              contents
============= ================================= ===============================================
GDS           ``gru_top.gds``                   full layout, with the slice layout merged
LEF           ``gru_top.lef``                   abstract with pins and obstructions on every
                                                layer that the layout uses
Liberty       ``gru_top_<corner>.lib``          timing model for ``slow``, ``typical`` and
                                                ``fast``, each written in a session of its own,
                                                with the test inputs free, so it holds the arcs
                                                of both modes
insertion     ``gru_top_<corner>.insertion``    mean clock arrival at the registers, in ps,
                                                midway between early and late
netlist       ``gru_top.v``                     gate-level netlist, the slices as instances of
                                                ``gru_slice`` (its netlist in ``gru_slice/``)
SPEF          ``gru_top.spef``                  extracted parasitics of the top, one file for
                                                every corner (the kit has one rule set)
SDC           ``gru_top_func.sdc``,             constraints of the two modes, written from the
              ``gru_top_shift.sdc``             routed database, so each port delay names its
                                                reference register
============= ================================= ===============================================

The timing models are written without a driving cell on the inputs, which the model would
otherwise count into every arc.

The SRAM macros are modelled by the kit's abstract, typical-only ``fakeram_256x128`` views, so
every figure that depends on them (read timing with a 10% derate, 3 mW per macro) is an
estimate.

Pins
----

================================================ ========== ================================
interface                                        edge       layers
================================================ ========== ================================
return ports ``ret<n>_*``                        south      M5 and M7, under the spine
``dense_in_*`` (255:0 west, 511:256 east)        south      M5, under each slice column
writeback ``wb_*``                               north      M5 and M7, over the spine
``dense_out_*``                                  north      M5, over each slice column
APB, ``clk``, ``rst_n``, ``pclk``, ``presetn``,  west       M4 and M6
``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``
================================================ ========== ================================

Place the memory fabric's return logic south of the unit and the vector register file north
of it, so the return and writeback ports need no long wires. The dense-vector bus enters on the
south edge and leaves on the north edge at the same x for each bit.

Clocks and resets
-----------------

============ ======================= =====================================================
clock        mode ``func``           mode ``shift``
============ ======================= =====================================================
``clk``      800 MHz (1.25 ns)       100 MHz (10 ns)
``pclk``     100 MHz (10 ns)         100 MHz (10 ns)
============ ======================= =====================================================

``clk`` and ``pclk`` are asynchronous to each other, and the unit synchronizes every signal that
crosses between them. The block was timed with 35 ps setup and 10 ps hold uncertainty. The
``clk`` pin feeds the unit's own tree, which branches in the middle of the spine. The Liberty
model gives its clock tree paths, and the ``.insertion`` file the mean register arrival at each
corner, for you to balance at the chip level.

``rst_n`` and ``presetn`` are active low and may be asserted and released asynchronously. Hold
each one low for at least 8 ``pclk`` cycles (80 ns) with both clocks running, whether you reset
one domain alone or both together. A shorter reset, or one with a stopped clock, has no
specified outcome. After ``rst_n`` rises the slices clear their accumulators for about 520
``clk`` cycles, and the return ports stay not ready until then. What each reset does alone is
given in ``interface.rst``.

Port budgets
------------

Each budget is the external delay from the launching or to the capturing register outside the
unit, on the clock of the interface in mode ``func``. The unit meets its side of each path with
the SS corner, 35 ps setup uncertainty and 5% OCV, so your side must fit within the external
delay.

================================ ============ ============ ===========
interface                        input        output       clock
================================ ============ ============ ===========
return ports ``ret<n>_*``        540 ps       540 ps       ``clk``
writeback ``wb_*``               560 ps       560 ps       ``clk``
dense-vector bus ``dense_*``     680 ps       440 ps       ``clk``
APB ``apb_*``                    4 ns         4 ns         ``pclk``
================================ ============ ============ ===========

A budget applies to the handshake signal in the other direction too (``ret<n>_ready`` out,
``wb_ready`` in). ``ret<n>_ready`` and ``wb_valid`` are also gated by the raw ``rst_n`` pin
after their registers. That path is bounded by ``set_max_delay`` and has no clock. ``rst_n``,
``presetn``, ``test_mode`` and ``scan_en`` have no input budget in mode ``func``.

Power grid
----------

The unit carries its own VDD and VSS mesh on M8 and M9, and its power pins are the M9 stripes
of that mesh. Connect the chip grid to every one of them. The slices connect to the top
mesh through their M6 power pins. Static IR drop inside the unit is within 3% of the supply per
rail (1% in the slices, 2% at the top) at 3 mW per SRAM macro, 48 mW for the 16 macros. Your
chip-level drop adds to this figure.

Scan and test
-------------

=========== ======================================= =====================================
mode        pins                                    clocks
=========== ======================================= =====================================
``func``    ``test_mode`` = 0, ``scan_en`` = 0      ``clk`` 1.25 ns, ``pclk`` 10 ns
``shift``   ``test_mode`` = 1, ``scan_en`` = 1      ``clk`` and ``pclk`` at 10 ns
=========== ======================================= =====================================

The unit has 41 scan chains of ``SDFH`` flip-flops: ``scan_in[8s+7:8s]`` and
``scan_out[8s+7:8s]`` for slice tag s, bits 39:32 for the spine's ``clk`` chains and bit 40 for
its ``pclk`` chain. Every clock gate is transparent while ``scan_en`` is 1. In ``test_mode`` the
reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act on the registers directly
and must be held high while you shift. The chain lengths and order are written out by scan
insertion with the netlist.
