# Gismondine-GRU

Gismondine-GRU is the gather-reduce return unit of one vector core in a sparse-matrix vector
processor. Gathered lines return out of order on four 392-bit return ports. Each beat holds 16
BF16 vector elements and four product descriptors. The unit forms the four BF16 products in
FP32, adds the products of equal rows within the beat, and accumulates the row sums into
4 x 4,096 FP32 partial sums held in 16 SRAM macros. Software drains the sums over one 128-bit
writeback port. The design is built in ASAP7 at 800 MHz with OpenROAD-flow-scripts, as four
placed copies of one slice partition (`gru_slice`) around a spine (`gru_top`).

![gru_top after detailed placement, run T12](doc/images/gru_top_placed.png)

*`gru_top` after detailed placement (run T12): four slice copies, R0 in the west column and MY
in the east, under the M7 straps and the M8 mesh, the spine up the middle, the return ports on
the south edge under it and each column's dense-vector pins above and below it. The routed slice (run S10)
is in doc/images/gru_slice_routed.png. Written by scripts/layout_picture.tcl.*

## Status

The design is **not signed off**: the slice is, the top is not. The slice has been through
the whole flow to GDS (run S10), and a whole `signoff run` on it ends in SIGNOFF PASS
(27 checks passed, `--record`, figures in runs/signoff.csv). The top was built again from
synthesis to GDS (run T12) with a clock branch of its own for the return ports' skid
registers (DR-27), M6 and M7 straps in place of the power grid's M5-M8 via stacks (DR-28), a
buffered `test_mode` net (DR-29) and the repair after global routing. Its detailed route is
clean, sign-off's DRC, LVS and routing checks pass, its setup and hold misses fell to
14.6 ps and 7.7 ps and its slew misses to 15 pins. But T12's
netlist is not equivalent to its synthesis: the tree stage's scan restitch rewired one
crossbar data bit (DR-32), so sign-off's equivalence, power and IR checks fail and the layout
is not fit for hand-off. The restitch is fixed and waits for the next top run. Each figure
names its run, and runs/runs.csv gives each run's commit. The top's RTL changed at 8d3ffa1
(DR-30), the slice's last at 72a953d. S10 ran the flow of commit 46e5d56 from global routing
on, on the tree stage of S8. T12 ran the flow of 9db6cf2 from synthesis, and its sign-off
used the configuration of commit 84ebb45.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice, routed (sign-off) | 1.25 ns, setup slack >= 0 | +8.5 ps | S10 |
| hold, slice, routed (sign-off) | >= 0 at every corner | +0.2 ps at FF, +5.8 ps at TT, +16.8 ps at SS | S10 |
| core clock at SS, top (sign-off) | 1.25 ns | -14.6 ps, 10 of 23,297 endpoints (port counters to crossbar data); T11: -61.5 ps | T12 |
| hold, top (sign-off) | >= 0 at every corner | -7.7 ps at FF (32 endpoints, `ret3_valid` to the port counters), -1.0 ps at SS and -0.8 ps at TT (one shift path); T11: -20.0 ps at FF on 1,461 | T12 |
| core clock, top, global route (flow) | setup slack >= 0 | +12.3 ps after the repair (10 ps margin) | T12 |
| hold, top, global route (flow) | >= 0 | +10.0 ps after the repair, +0.04 ps before it | T12 |
| throughput, sustained workload | 8 products per cycle | 8.00 | bench `+test=workload` |
| latency, return port to slice port | 4 cycles | 3 (2 with the beat in its slot) | `make latency-check` |
| latency, slice port to committed sum | 15 cycles | 14 (13 clock edges from the transfer) | `make latency-check` |
| slice cells at first synthesis | about 26,000 (limit 78,000) | 31,359 with `BANKS = 2` | S6 |
| slice starting utilization | 54% | 54.1% | S6 |
| SLVT share, slice | at most 35% | 23.3% | S10 |
| SLVT share, top | at most 35% | 0.0% (the spine uses LVT and RVT only) | T5 |
| channel between slices | at most 12 um | 10.596 um | T11 |
| static IR drop, slice | 1% | 0.64% (VDD) | S10 |
| static IR drop, top | 2% | 0.54% (VDD), 0.51% (VSS) | T11 |
| port register skew, slice | 62.5 ps | 29.2 ps at SS | S10 |
| clock pin slew, slice | 60 ps at TT | 25.1 ps | S10 |
| power, slice | (reported) | 28.21 mW at TT, workload `test=hazard` | S10 |
| DRC, LVS, routing, slice | clean | clean | S10 |
| DRC, LVS, routing, top | clean | clean: sign-off DRC on 237 of 1,184 windows (T11: 652 markers in the power grid's via stacks), LVS and routing pass | T12 |
| equivalence, top (sign-off) | final netlist equivalent to synthesis | fails: 3 registers and one slice input take one crossbar bit from the wrong register (DR-32) | T12 |
| no unknown control output after reset (Icarus) | none | none at either level | `make xcheck` |
| scan shift through every chain | every chain | slice 8 of 8 (final netlist of S10); top 41 of 41 (final netlist of T12) | S10, T12 |
| flat timing, both levels | no miss | fails: setup -14.6 ps and hold -1.0 ps (func slow), hold -4.1 ps (func fast, shift fast), hold -1.0 ps (shift slow) | T12, S10 |

Closed:
- RTL freeze: the slice at commit 72a953d, the top at 8d3ffa1, where the handshake stopped
  launching during its source half's reset (DR-30). Both benches pass every run, and coverage
  (slice 100% of lines and branches, top 100% of lines and 98.7% of branches) and mutants run
  in CI.
- Slice timing (S10): the flow repairs setup (10 ps margin) and hold again on global routing's
  parasitics before detailed routing. S9, without that repair, missed setup by 55.1 ps and
  hold by 13.3 ps (runs/s10_slice_route_repair.rst).
- Top hold after routing (DR-27): the return ports' clock gates have a repeated branch of their
  own, whose skid registers clock 31.7 ps (SS) and 22.5 ps (FF) ahead of the spine's mean. On
  global routing's parasitics the worst hold slack before any repair was +0.04 ps, where T11
  read -29.5 ps, and sign-off on T12 no longer finds the return ports' hold misses (T11:
  -20.0 ps on 1,461 endpoints) (runs/t12_top_branch_grid.rst).
- The top's power grid is clean in sign-off's DRC (DR-28): M6 and M7 straps carry the M5
  straps up to M8, where T11's via stacks left 652 markers (T12, 237 of 1,184 windows).
- `test_mode` is buffered (DR-29): T12's slew misses are 15 pins of at most 0.355 ns, none on
  `test_mode` (T11: 48 pins, 0.93 ns).
- The top's M5 straps stop 0.45 um short of the slices' north and south edges, where T10's
  route held at 141 violations beside the dense-vector pins (DR-26).
- Top detailed routing clean in 9 rounds (T11) and 10 rounds (T12, 12 threads, 1 h 53 min),
  the GDS written with the four slice copies.
- Top global routing without overflow (T10, T11, T12). Each scan chain keeps a clock leaf's
  registers together after the tree, and the slice's beat pins take every third M4 track.
- Slice scan ports are buffered (sign-off's `port_buffers` passes, S8 to S10).
- The top's sign-off configuration lists its 32 unread APB inputs under `[[allow]]` and its
  reset, synchronizer and held-word crossings under `[[crossing]]`, each with its reason.
  `signoff run --only structure,crossings` passed both on T11's layout, and on a copy whose
  generated names were all renumbered.
- Own checks: `make xcheck` (four-state reset and latency), `make scan-check-slice` and
  `scan-check-top`, `make check-targets-*`, `make check-ir-split`, `make flat-timing`, each
  seen to fail on a bad input. Flat timing lists drivers without a load or a wire (the tree's
  dummy loads, 2,338 on T11) as open instead of failing on them.

Open:
- T12's final netlist is not equivalent to its synthesis (DR-32). The tree stage's scan
  restitch moved the input of a placement repair buffer on the way to `scan_out[35]`, which
  also feeds the crossbar, so one data bit for slice 1 comes from
  `g_port[2].first_entry[303]` instead of `g_port[3].first_entry[307]`. Sign-off's
  equivalence check fails, and its power and IR checks stop because the workload bench fails
  on the final netlist. `flow/scripts/scan_restitch.tcl` now moves only the port's own
  buffer; the change has not yet run in a flow, and the top needs a new tree stage and route.
- Sign-off's RTL check on T12 fails as well: besides the crossbar bit of DR-32, it cannot pair
  `control_drain[0]` and `core_idle` with the RTL, since synthesis merged `control_drain[3:0]`
  into one flip-flop and left two registers unnamed. T11's synthesis passed the same check.
  Not yet traced further.
- Top timing on T12 (sign-off): setup -14.6 ps at SS on 10 endpoints from the port counters to
  the crossbar's data, hold -7.7 ps at FF on 32 `ret3_valid` inputs of the port counters, which
  sit on the spine's tree, hold -1.0 ps on one shift path, output setup -4.3 ps on
  `scan_out[22]`, slew on 15 pins at SS and one clock pin at 88.3 ps at TT
  (`beat_count[104]/CLK`, limit 60 ps). The ECO stage is off, so none was repaired after
  routing. T12's whole `signoff run` ended in SIGNOFF FAIL with 20 checks passed.
- Gate simulation at the top (DR-31): the top's gate simulation runs the slices as RTL from a
  random start, and the slice's commit checker (`rtl/gru_slice.sv` line 358) can start armed
  before any reset reaches the slice. Holding the checks until a first reset passed all 72
  gate simulation runs in scratch, but it changes the slice's RTL and so waits for the next
  slice build.
- The top has no recorded sign-off figures yet (`record`).
- The slice port budget revision is not done. `make handoff` ran on T12 and wrote every view,
  but T12's netlist is not fit for hand-off (DR-32).
- Slice hold at FF passes by 0.2 ps on the dense column's inputs.
- The ECO stage on the routed database (`flow/scripts/eco.tcl`, `make ... ECO=1`) is off:
  its new route broke the deck in S8 (12,500 DRC and 3,400 routing-rule violations), where
  the flow's own route stage leaves none (runs/s7_slice_pins_eco.rst).
- The mutant check of the slice passes (96.7% of all mutants, 95% of control mutants) and
  lists two survivors in every run: bit 2 of bank 1's word address (`rtl/gru_slice.sv` line
  233) and `u_segment_tree.out_valid_a` stuck at 1. Both were traced cycle by cycle in
  scratch runs with identical port outputs. The first swaps bank 1's words in pairs for
  every read and write alike, and the second adds -0 to a row that had no product. Only the
  RTL's own assertions, which the mutant check leaves out, see them. No bench test can fail
  on them, so none was added.
- The top's mutant check passes with 27 of 30 mutants caught (18 of 20 control), after two
  bench checks were added (the drain's round-robin order, and the counters during core
  resets). Five survive. Three cannot change a top port: a one-row beat's split of 5 in
  place of 4 (`rtl/gru_slice.sv`), the skid head's load while empty
  (`rtl/gru_return_xbar.sv`) and a beat ready during a drain, which the spine never offers
  (the slice bench catches that one). Bit 29 of a drop counter needs 2^29 drops. The fifth
  brings the first snapshot after an APB reset one `pclk` cycle early, which the
  specification leaves free. Each was compared with the design port by port on every edge
  in scratch runs.
- The synthesis merges the four slices' reset registers into one flip-flop that drives all
  four `rst_n` pins, where the plan has one stage for each slice.
- In mode `shift`, OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held
  at 1. The flat timing script holds the scan enable at the flip-flops instead; the sign-off
  command times those registers itself.
- The spine's eight `clk` scan chains hold about 1,245 flip-flops each, against 465 in each
  slice chain, so a pattern shifts 2.7 times longer than balanced chains would need.
- The top's scan ports all sit on the west edge, as the plan sets, so the east slices' chains
  cross the die: `u_slice_se/scan_in[7]` was the worst setup endpoint after the tree in T7
  and T9 (-23.3 ps).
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
the one recorded when build/ was last completed (scripts/input_stamps.sh). The flow's stage
rules depend on the previous stage's database and the design files, but not on the hook
scripts under flow/gru_top, flow/gru_slice and flow/scripts. After a change to one of
those, remove that stage's database (for the top's tree stage,
build/gru_top/results/asap7/gru_top/base/4_1_cts.odb) so that it and every later stage run
again. The restitch fix of DR-32 is such a change: the next top run starts by removing
T12's `4_1_cts.odb`.

CI (`.ci/run`) passed in a clean clone with an empty HOME at commit 5db2a09 ("ci: 11 passed,
0 failed") in 41 minutes, beside the top's 11-job sign-off run, and at 8f5265e in 28 minutes
beside the top's tree and global route stages. The slice through global placement, then the
top's placement on trial slice views and its early sign-off set the time. CI aims at 20
minutes and is not there yet.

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
