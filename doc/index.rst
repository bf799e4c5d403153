Gismondine-GRU
==============

Gismondine-GRU is the gather-reduce return unit of one vector core in a sparse-matrix vector
processor, built in ASAP7 at 800 MHz. Its documents are:

- ``specification.rst``: the design, its arithmetic, floorplan, clocking and budgets
- ``interface.rst``: ports, handshakes, registers and the outcome of every collision
- ``integration.rst``: hand-off views, pins, clocks, resets, port budgets, power and scan
- ``scan_chains.rst``: every scan chain with its clock, length and end flip-flops (generated)
- ``design_review.rst``: the faults found in the plan, their fixes and the runs that cover them
