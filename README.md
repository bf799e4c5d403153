# Gismondine-GRU

Gismondine-GRU is the gather-reduce return unit of one vector core in a sparse-matrix vector
processor. Gathered lines return out of order on four 392-bit return ports. Each beat holds 16
BF16 vector elements and four product descriptors. The unit forms the four BF16 products in
FP32, adds the products of equal rows within the beat, and accumulates the row sums into
4 x 4,096 FP32 partial sums held in 16 SRAM macros. Software drains the sums over one 128-bit
writeback port. The design is built in ASAP7 at 800 MHz with OpenROAD-flow-scripts, as four
placed copies of one slice partition (`gru_slice`) around a spine (`gru_top`).

![gru_top after detailed placement, run T3](doc/images/gru_top_placed.png)

*`gru_top` after detailed placement (run T3): four slice copies, R0 in the west column and MY
in the east, the spine up the middle with its M5 straps, the return ports on the south edge
under it and each column's dense-vector pins above and below it. The routed slice (run S6)
is in doc/images/gru_slice_routed.png. Written by scripts/layout_picture.tcl.*

## Status

The design is **not signed off**. The slice has been through the whole flow to GDS, and
`signoff run` has been run whole on it; its misses stand in `signoff/pending`. The top has
been through its clock tree, and its global routing is not yet clean. Each figure names its run; runs/runs.csv gives each run's commit (S6 and
the top's runs at the commits listed there; RTL frozen at 72a953d).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice, routed (sign-off) | 1.25 ns, setup slack >= 0 | -14.8 ps, 17 endpoints (TT +154 ps, FF +220 ps) | S6 |
| hold, slice, routed (sign-off) | >= 0 at every corner | -7.0 ps at FF (22 endpoints), -4.5 ps at SS (1) | S6 |
| core clock at SS, top | 1.25 ns | not routed; -23.3 ps after the tree, placement parasitics | T7 |
| hold, top | >= 0 at every corner | not routed; -19.6 ps after the tree and 14,233 hold buffers | T7 |
| throughput, sustained workload | 8 products per cycle | 8.00 | bench `+test=workload` |
| latency, return port to slice port | 4 cycles | 3 (2 with the beat in its slot) | `make latency-check` |
| latency, slice port to committed sum | 15 cycles | 14 (13 clock edges from the transfer) | `make latency-check` |
| slice cells at first synthesis | about 26,000 (limit 78,000) | 31,359 with `BANKS = 2` | S6 |
| slice starting utilization | 54% | 54.1% | S6 |
| SLVT share, slice | at most 35% | 22.3% | S6 |
| SLVT share, top | at most 35% | 0.0% (the spine uses LVT and RVT only) | T5 |
| channel between slices | at most 12 um | 10.596 um | T3 |
| static IR drop, slice | 1% | 0.65% | S6 |
| static IR drop, top | 2% | not run (no routed top) | |
| port register skew, slice | 62.5 ps | 75.5 ps (one of 809 registers) | S6 |
| clock pin slew, slice | 60 ps at TT | 30.1 ps | S6 |
| DRC, LVS, routing, slice | clean | clean | S6 |
| DRC, LVS, routing, top | clean | not routed: global routing leaves 67 congested gcells beside the north slices' beat pins | T7, T8 |
| no unknown control output after reset (Icarus) | none | none at either level | `make xcheck` |
| scan shift through every chain | every chain | slice 8 of 8 (final netlist); top 41 of 41 (netlist after the tree, with the final slice netlist) | S6, T5 |
| flat timing, both levels | no miss | not run: the top has no extracted parasitics yet | |

Closed:
- RTL freeze at commit 72a953d. Both benches pass every run, and coverage (slice 100% of lines
  and branches, top 100% of lines and 98.7% of branches) and mutants run in CI.
- The slice: routed to GDS with DRC, LVS, routing, IR drop, power, gate simulation,
  equivalence, crossings and constraints clean in sign-off (S6).
- Own checks: `make xcheck` (four-state reset and latency), `make scan-check-slice` and
  `scan-check-top`, `make check-targets-*`, `make check-ir-split`, `make flat-timing`, each
  seen to fail on a bad input.

Open:
- Slice sign-off misses (signoff/pending): setup -14.8 ps at SS, hold -7.0 ps at FF, 33 slew
  misses, eight unbuffered scan ports and one port register 13 ps outside the skew limit. No
  timing repair has run after routing; the next step is a scripted ECO on the routed slice.
- The top has no routed database (runs T5 to T8). Its tree is built: the slice registers see
  the clock within 13.4 ps of the spine's at SS and 3.1 ps at FF (flow's figures, placement
  parasitics). Hold repair then puts about 14,000 buffers in. With the return ports' skid
  registers on their own clock-gate branches, global routing overflowed at the south edge
  under the 1,568 port inputs (3,610 congested gcells, T6). With those registers clocked two
  levels earlier, 67 congested gcells remain on the spine's edges beside the north slices'
  beat pins, 394 of them on every second M4 track (T7), and the flow stops at its parasitic
  estimate after an incremental route that ends congested (T8).
  The top then needs routing, `signoff run`, its own checks, flat timing and its hand-off
  views.
- The slice port budget has not been revised yet: that needs the first flat timing with
  extracted parasitics of both levels.
- In mode `shift`, OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held
  at 1. The flat timing script holds the scan enable at the flip-flops instead; the sign-off
  command times those registers itself.
- The spine's eight `clk` scan chains hold about 1,245 flip-flops each, against 465 in each
  slice chain, so a pattern shifts 2.7 times longer than balanced chains would need.
- Scan chains are stitched by location across clock gates, and each hop between two gated
  branches needs hold buffers (part of the slice's 1,229 and of the top's 14,233).
- Three top branches are not covered: the command hold waiting on a busy crossing, the drain
  engine waiting on a busy pipeline at the top, and `test_mode` in the reset synchronizer.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog 13 and Python 3. Nothing else is downloaded.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, both benches with mutants and coverage, the four-state and latency checks, the slice through global placement and the top through detailed placement on trial slice views, each with `check_placed.tcl` (slice), `check_floorplan.tcl` and `signoff run --early` |
| `make test` | model tests and both benches |
| `make slice-views` | the slice from RTL to GDS and its views, one corner a session, under build/gru_slice |
| `make top-final` | the top from RTL to GDS on the slice views, under build/gru_top |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks (scripts/signoff.sh) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make xcheck`, `make latency-check` | four-state reset simulation and latency measurement in Icarus |
| `make scan-check-slice`, `make scan-check-top` | a pattern shifted through every chain of the final netlists |
| `make flat-timing` | both final netlists with each copy's parasitics, every mode and corner, and each slice port's worst slack over the four copies |
| `make check-targets-slice`, `make check-targets-top`, `make check-ir-split` | SLVT share, clock arrival and alignment, and the two levels' IR drop together |
| `make picture` | the layout pictures in doc/images |

The flow's stages start from the last database whose inputs have not changed. A fresh
checkout dates every file anew, so `make signoff` first dates back each file whose content is
the one recorded when build/ was last completed (scripts/input_stamps.sh).

CI (`.ci/run`) passed in a clean clone with an empty HOME at commit d0d0197 ("ci: 11 passed,
0 failed") in 44 minutes, with other flow runs on the machine. The benches with mutants and
coverage take about 20 minutes, and the top's lane (the slice through global placement, then
the top's placement on trial slice views) about 43, so the top lane sets the time. CI aims at
20 minutes and is not there yet.

`build/` holds every result and may be a link to a cache folder. Runs are recorded in
runs/runs.csv, with a record for each run that decided something.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top and slice testbenches and the simulation models of the SRAM and clock gate |
| model/ | the bit-exact reference model and its tests |
| doc/ | specification, interface, integration notes and the design review table |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and Tcl hooks by level, and shared scan scripts |
| designs/, signoff/ | design descriptions and sign-off configurations, with the locked limits |
| scripts/ | own checks |
| tests/cases/ | test inputs written by the project (FP32 vectors from model/gen_vectors.py) |
| runs/ | the run table and run records |
