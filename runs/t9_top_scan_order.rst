T9 and T9b: scan chain order after the top's clock tree
=======================================================

Both runs started from T7's placement (commit cc1618f's floorplan and placement, on the views
of run S6) and built the tree again with 6 threads, each in a scratch work folder. Only the
scan chain order before the tree stage's repair changed.

Diagnosis
---------

In T7 the tree stage's hold repair found 9,986 violating endpoints and inserted 14,233
buffers. The worst endpoints before and during the repair were scan inputs of the crossbar
entries (``u_return_xbar.g_slice[N].g_entry[M].stored[B]/SI``, -87.3 ps at first, still
-19.6 ps at the end). The chains had been stitched by location before the tree existed, so a
chain crossed from one clock leaf to another wherever its path crossed a leaf's cluster, and
each such hop in shift mode saw the skew between two leaves, on gated branches as well.

Fix
---

``flow/scripts/scan_restitch.tcl`` runs in both ``post_cts.tcl`` hooks ahead of the repair.
Each chain keeps its flip-flops; a leaf net's registers go together in their old order, and
the leaves follow in the mean position of their registers along the chain. A chain still ends
on no synchronizer's first stage. Run on the slice of S6 it took the hops between leaves from
2,371 to 534; a second pass changed nothing.

T9 then ran the top's tree stage with it:

::

    [INFO FLW-0947] Scan hops between leaf nets: 7676 before reordering, 1401 after; 0 unloaded buffers removed.
    [INFO RSZ-0046] Found 5492 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8114 hold buffers.

T9b also sorted the leaves of each chain by their fast-corner clock arrival, latest first in
steps of 10 ps, so that a hop between two leaves would launch no earlier than it captures.
The worst hold before repair improved, but more endpoints failed and the repair needed more
buffers:

::

    0 |  0 |  0 | 0 | +0.0% | -38.818 | -73206.234 | u_return_xbar.g_port[2].second_entry[19]$_DFF_P_/D
    [INFO RSZ-0046] Found 6470 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10091 hold buffers.

The arrival order was therefore taken out again; the flow keeps T9's order.

================================ ============ ============ ============
figure (tree stage, placement    T7           T9           T9b
parasitics, flow constraints)
================================ ============ ============ ============
scan hops between leaf nets      7,676        1,401        1,401
hold endpoints before repair     9,986        5,492        6,470
worst hold before repair         -87.3 ps     -82.5 ps     -38.8 ps
hold buffers                     14,233       8,114        10,091
worst setup after repair         -23.3 ps     -23.3 ps     +4.0 ps
================================ ============ ============ ============

The worst setup endpoint in T7 and T9 is ``u_slice_se/scan_in[7]``: the top's port
``scan_in[23]`` sits on the west edge, as the plan puts all 41 chains there, and its net
crosses the die to the east slice's spine-side pin through one repeater. T9b's better figure
comes from a different repair path on the same placement and is not taken as a gain of the
order.
