T14 and T15: hold and port buffers by ECO on T13's routed top
=============================================================

Both runs start from T13's routed database (``5_2_route.odb``) and run only the filler stage
with the ECO stage of ``flow/scripts/eco.tcl`` as its hook, in a scratch work folder, then the
finishing stages. They try the ECO stage's new buffer step on what T13's threshold voltage
swaps could not mend: hold at RVT input buffers, four APB port nets over the slew limit and
the output setup of ``scan_out[22]``.

T14: S10's views, 8 threads
---------------------------

After the swaps (27 cells to LVT, 8 to RVT, as in T13), the buffer step put a ``BUFx6f`` RVT
buffer midway along 14 port nets longer than 100 um whose transition was within 15% of the
limit or whose port path had under 20 ps of setup (the seven APB ``rdata`` bits, ``apb_write``,
five scan inputs and ``scan_out[22]``, 197 um from its driver), and 247 ``BUFx2`` RVT buffers
in front of endpoints under the 10 ps hold margin in two rounds, 127 of them at dense inputs
of the slices. 512 nets were touched and 251 lost their wires.

The detailed router then ran its rounds over the whole die: the first took 25 minutes and
ended at 792 violations (T13's own first round: 20,466 in 26 minutes at 12 threads), the
second at 329, and the third stopped after 1 h 14 min in all:

::

    [ERROR DRT-1231] Pin beat_count\[4\]$_SDFF_PP0_/SE does not have access point

The pin's instance stands 6 rows from the nearest new buffer. The run was dropped; nothing of
it is kept.

T15: S11's views, 10 threads
----------------------------

T15 ran the stage of commit d30a24f (whose top configuration then had ``ECO_BUFFERS ?= 1``) and
reads S11's slice views, whose dense inputs hold against data 20 ps early. New in the
stage: each new buffer keeps a free site on either side while it is legalized, the signal nets
(clock nets aside) of every cell within 1 um of a new buffer in its row lose their wires too,
and a DRT-1231 stop unroutes the named pin's net and runs the router once more.

- Swaps: 30 cells to LVT on setup paths, 8 to RVT on hold paths; the flow's setup then read
  +18.2 ps at ``scan_out[22]`` and hold -3.0 ps at a crossbar scan input.
- Buffers: the same 14 port nets, and 128 hold buffers (7 at dense inputs of the south-west
  slice, against 127 with S10's views); 351 neighbouring cells; 1,182 nets touched, 1,040 of
  them lost their wires.
- Detailed route: 6,621 violations after the first round, 987 after the second; the third
  stopped on the same pin as T14 (``beat_count[4]/SE``, net ``net13610``). The stage unrouted
  that net and ran the router again: 7,340, 1,707, 1,440, 756, 729, 724 and then 723 violations
  from the seventh round to the thirtieth, each of those rounds taking no time. 1 h 4 min for
  the second route, 2 h 11 min for the whole stage.
- The 723 are 339 metal spacing, 242 end-of-line keep-out, 78 shorts, 45 end-of-line spacing,
  15 rechecks, 3 cut spacing and 1 cut short, 269 of them against VDD or VSS. Most name large
  placement buffer trees (``net13330``, 91 pins; ``net13352``, 37) that lost their wires as
  neighbours of a new buffer. Unrouting whole trees beside every new buffer was too wide a
  reach.
- The flow's timing after the route: setup +26.5 ps, hold +9.1 ps (RC from the stage's own
  extraction).

Finishing stages on T15's database with S12's views and GDS (10 threads), then a partial
sign-off (``--only slack,electrical,routing,equiv``, commit d30a24f's configuration):

::

    PASS  equiv        6 of 6 items passed
    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 19 pins over; worst eco_port_1223501/A 0.3563 ns (at most 0.32), _24142_/C2 0.3235 ns
    FAIL  slack        28 of 31 items passed
        fail pending/output_setup/func/SS: nothing fails under the pending row ... remove the row
        fail hold/func/FF: -0.000422 ns (at least 0), dense_in_data[111] to u_slice_sw/dense_in_data[111];
             1 of 22999 endpoints miss
    PASS  routing      6 of 6 items passed

Setup passes at every corner, the output delay of ``scan_out[22]`` included, and hold misses
by 0.4 ps on one endpoint. Sign-off's routing check passes, but it was not asked for DRC, and
the router's own count stands at 723. The midway port buffers made the transitions worse:
a ``BUFx6f`` input halfway along a 169 um scan input net reads 0.356 ns behind the port's
``BUFx2`` driver.

Outcome
-------

T15 shows that hold and output setup can be mended by buffers on the routed top, but its
router ended at 723 violations and its transitions got worse, so T13's layout stays the top of
record (T16: T13's layout with S12's slice, README). The buffer step is off in
flow/gru_top/config.mk (``ECO_BUFFERS ?= 0``). The next ECO should unroute only the nets of a new buffer and of the pin that the
router names, not every neighbour's trees, and should find why ``beat_count[4]/SE``, on a net that the first
try did not touch, loses its access points once the routed database is loaded (T14 and T15
stopped on the same pin). Port nets want a stronger buffer near the far end rather than
halfway.
