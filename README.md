# Gismondine-GRU

Gismondine-GRU is the gather-reduce return unit of one vector core in a sparse-matrix vector
processor. Gathered lines return out of order on four 392-bit return ports. Each beat holds 16
BF16 vector elements and four product descriptors. The unit forms the four BF16 products in
FP32, adds the products of equal rows within the beat, and accumulates the row sums into
4 x 4,096 FP32 partial sums held in 16 SRAM macros. Software drains the sums over one 128-bit
writeback port. The design is built in ASAP7 at 800 MHz with OpenROAD-flow-scripts, as four
placed copies of one slice partition (`gru_slice`) around a spine (`gru_top`).

![gru_top after detailed placement, run T12](doc/images/gru_top_placed.png)

*`gru_top` after detailed placement (run T12, whose placement T13 kept): four slice copies,
R0 in the west column and MY in the east, under the M7 straps and the M8 mesh, the spine up
the middle, the return ports on the south edge under it and each column's dense-vector pins
above and below it. The routed slice (run S10) is in doc/images/gru_slice_routed.png.
Written by scripts/layout_picture.tcl.*

## Status

The design is **not signed off**: neither level passes. The slice port budget was revised once
from the first flat timing (its dense inputs now hold against data 20 ps early), and the slice
was built again from synthesis with it (S11) and then from its tree stage with a slew margin
in the repair after global routing and threshold voltage swaps on the routed database (S12).
A whole `signoff run` on S12 (commit d30a24f, `--record`) failed only on slack; with those
misses listed in signoff/pending, a second whole run ends SIGNOFF OPEN (27 checks passed): setup -3.3 ps at SS on three endpoints of a
bank adder and hold -0.07 ps at FF on one dense input. S10 passed sign-off against the old
budget, but its dense inputs held by as little as 1.9 ps there, so against the revised budget
they would miss by about 13 ps or more (reasoned from S10's report, not run); it is not the
build of record. The top of
record is T16: T13's routed layout with S12's slice views and GDS. A whole `signoff run` on it (`-j 8 --record`) ended SIGNOFF FAIL:
26 checks passed, slack and electrical open, and `levels` failed because the slice's run
then ended FAIL; after the slice's run was repeated with its pending rows (SIGNOFF OPEN, 27
passed), `--only levels` on the top reads OPEN. Its open
items, listed in signoff/pending: hold -6.1 ps at FF on 13 endpoints (the dense inputs of the
west slices against S12's view, a return skid register and the snapshot crossing's scan
hops), output setup -29.4 ps on `scan_out[22]` (S12's clock-to-scan-out arc is 25.6 ps slower
than S10's) and four APB port nets over the slew limit. An ECO that buffers those paths on
T13's routed database (T15) met setup and left one hold endpoint at -0.4 ps, but its router
ended at 723 violations and 19 pins over the slew limit, so it stays a record only
(runs/t14_t15_top_eco_buffers.rst). Each figure names its run, and runs/runs.csv gives each
run's commit. Figures in this section come from the runs of commit d30a24f and the sign-off
configuration of the commit that carries this text.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice, routed (sign-off) | 1.25 ns, setup slack >= 0 | -3.3 ps on 3 endpoints (bank 0's adder); S10: +8.5 ps against the old budget | S12 |
| hold, slice, routed (sign-off) | >= 0 at every corner | -0.07 ps at FF on 1 endpoint (`dense_in_data[33]`, against data 20 ps early); S11: -6.6 ps; S10: +0.2 ps against the old budget | S12 |
| core clock at SS, top (sign-off) | 1.25 ns | register paths met at every corner; the output delay of `scan_out[22]` misses by 29.4 ps (T13 with S10: 3.9 ps; T15: met) | T16 |
| hold, top (sign-off) | >= 0 at every corner | -6.1 ps at FF (13 endpoints), -0.08 ps at TT (1); T13 with S10: -3.6 ps at FF on 88; T15: -0.4 ps at FF on 1 | T16 |
| core clock, top, routed (flow) | setup slack >= 0 | -4.0 ps before the ECO stage, +7.7 ps after it (27 cells to LVT, 8 to RVT) | T13 |
| hold, top, global route (flow) | >= 0 | +10.0 ps after the repair (10 ps margin, 440 buffers) | T13 |
| throughput, sustained workload | 8 products per cycle | 8.00 | bench `+test=workload` |
| latency, return port to slice port | 4 cycles | 3 (2 with the beat in its slot) | `make latency-check` |
| latency, slice port to committed sum | 15 cycles | 14 (13 clock edges from the transfer) | `make latency-check` |
| slice cells at first synthesis | about 26,000 (limit 78,000) | 31,359 with `BANKS = 2` | S6 |
| slice starting utilization | 54% | 54.1% | S6 |
| SLVT share, slice | at most 35% | 22.7% | S12 |
| SLVT share, top | at most 35% | 0.0% (the spine uses LVT and RVT only) | T13 |
| channel between slices | at most 12 um | 10.596 um | T11 |
| static IR drop, slice | 1% | 0.60% | S12 |
| static IR drop, top | 2% | 0.73% | T16 |
| port register skew, slice | 62.5 ps | 53.1 ps at SS | S12 |
| clock pin slew, slice | 60 ps at TT | 29.1 ps | S12 |
| clock pin slew, top | 60 ps at TT | 26.6 ps (T12: 88.3 ps at `beat_count[104]/CLK`) | T16 |
| power, slice | (reported) | 28.57 mW at TT, workload `test=hazard` | S12 |
| power, top | (reported) | 8.49 mW at TT for the spine, workload; with four slices at S12's 28.57 mW, about 122.8 mW (summed here, not by sign-off; T13: 121.5 mW) | T16 |
| DRC, LVS, routing, slice | clean | clean | S12 |
| DRC, LVS, routing, top | clean | clean: sign-off DRC on 237 of 1,184 windows, LVS and routing pass | T16 |
| equivalence, top (sign-off) | final netlist equivalent to synthesis | passes (T12 failed on the restitch, DR-32) | T16 |
| no unknown control output after reset (Icarus) | none | none at either level | `make xcheck` |
| scan shift through every chain | every chain | slice 8 of 8 (final netlist of S12); top 41 of 41 (final netlist of T13, before the rerun of its filler stage) | S12, T13 |
| flat timing, both levels | no miss | fails: func slow setup -0.7 ps (4 endpoints), fast hold -4.0 ps (func) and -3.0 ps (shift); T13 with S10: setup +6.8 ps, hold -3.0 ps | T16 |

Closed:
- RTL freeze: the slice at commit 6b4bdd3 (the commit checker's reset guard of DR-31; its
  layout is now S12's, synthesized from that source in S11), the top at b8147d4 (the assertion
  of DR-30; synthesis gives T13's netlist but for the source line numbers in its attributes).
  Both benches pass every run, and coverage (slice 100% of lines and branches, top 100% of
  lines and 98.7% of branches) and mutants run in CI.
- The scan restitch rewires only the scan path (DR-32). It stops if any other pin changed its
  driver, a check that names the T12 fault on T12's placement. T13's final netlist passes sign-off's `equiv` and `rtl` checks, and the workload bench runs on it, so `power` and `ir` pass too.
- Top setup (T13): the ECO stage took the routed block from -4.0 ps to +7.7 ps by threshold
  voltage swaps alone (runs/t13_top_restitch_eco.rst). Sign-off's setup passes at every corner in both modes; only the output delay of `scan_out[22]` misses (see Open).
- Gate simulation at the top (DR-31) : the slice's commit checker waits for a first reset, and the top's gate simulation passes all 18 runs (T13).
- The slice port budget is revised once, from T13's flat timing: the dense inputs hold
  against data 20 ps early. Each port's worst flat slack over the four copies, before (T13
  with S10) and after (T16, T13's top with S12), is tabled in runs/s11_s12_slice_budget.rst.
  The revision did not mend the dense inputs' flat hold (-0.5 ps before, -4.0 ps after; see
  Open).
- Both levels' sign-off figures are in runs/signoff.csv (S12 and T16, written by `--record`).
- Slice timing: the flow repairs setup (10 ps margin), hold and, since S12, transitions (15%
  margin) again on global routing's parasitics before detailed routing. S12's sign-off passes
  every transition; S11, without the slew margin, had 3 pins over. S9, without that repair, missed setup by 55.1 ps and
  hold by 13.3 ps (runs/s10_slice_route_repair.rst).
- Top hold after routing (DR-27): the return ports' clock gates have a repeated branch of their
  own, whose skid registers clock 31.7 ps (SS) and 22.5 ps (FF) ahead of the spine's mean
  (T12, T13). T11's return port hold misses (-20.0 ps on 1,461 endpoints) are gone.
- The top's power grid is clean in sign-off's DRC (DR-28, T12): M6 and M7 straps carry the M5
  straps up to M8, where T11's via stacks left 652 markers.
- `test_mode` is buffered (DR-29).
- The top's M5 straps stop 0.45 um short of the slices' north and south edges, where T10's
  route held at 141 violations beside the dense-vector pins (DR-26).
- Top detailed routing clean in 9 rounds (T11), 10 rounds (T12, 1 h 53 min) and 10 rounds
  (T13, 2 h 9 min), 12 threads, the GDS written with the four slice copies.
- Top global routing without overflow (T10 to T13). Each scan chain keeps a clock leaf's
  registers together after the tree, and the slice's beat pins take every third M4 track.
- Slice scan ports are buffered (sign-off's `port_buffers` passes, S8 to S10).
- The top's sign-off configuration lists its 32 unread APB inputs under `[[allow]]` and its
  reset, synchronizer and held-word crossings under `[[crossing]]`, each with its reason.
- Own checks: `make xcheck` (four-state reset and latency), `make scan-check-slice` and
  `scan-check-top`, `make check-targets-*`, `make check-ir-split`, `make flat-timing`, each
  seen to fail on a bad input. Flat timing lists drivers without a load or a wire (the tree's
  dummy loads) as open instead of failing on them.

Open:
- Slice (S12, sign-off): setup -3.3 ps at SS on 3 endpoints of bank 0's adder
  (`write_data[119]` to `u_add/sum_stage[22]`, -0.6 ps flat in each copy) and hold -0.07 ps
  at FF on `dense_in_data[33]` against the revised budget. The ECO stage's swaps did not reach
  either: the adder path read 9 ps better in the flow, and the dense input's cells are RVT
  hold buffers already.
- Top hold (T16, sign-off): -6.1 ps at FF on 13 endpoints and -0.08 ps at TT on 1, in both
  modes: the west slices' dense inputs (`dense_in_data[33]` into `u_slice_sw`, -6.1 ps),
  `ret0_slice[0]` to a return skid register (-3.4 ps) and the snapshot crossing into the
  counters' scan inputs. Flat timing reads -4.0 ps at the same dense input: S12's dense stage
  clock leaf arrives late, and the slice's five hold buffers on that input only matched it.
- Output setup on `scan_out[22]`: -29.4 ps at SS (T16; -3.9 ps in T13 with S10). S12's
  clock-to-`scan_out[6]` arc is 25.6 ps slower than S10's, and the east slice's chain crosses
  the die to the west-edge scan ports.
- Slew on 4 APB port nets at SS (T13, T16): `input24/A` 0.337 ns and `output2187/Y` 0.330 ns
  against 0.32 ns, between a west-edge pin and its buffer 143 to 187 um away.
- The ECO stage's buffer step (hold buffers, and buffers on long port nets) mended hold to
  -0.4 ps and met the output delay on T13's routed top (T15), but the router stopped twice on
  a pin without access (`beat_count[4]/SE`, DRT-1231) and ended at 723 violations after the
  unrouted net was routed again, and the midway port buffers put 19 pins over the slew limit.
  The step is off (runs/t14_t15_top_eco_buffers.rst).
- The top's recorded power in runs/signoff.csv (8.49 mW) leaves out the slices, since T16's
  `levels` check failed in that run; the next whole top run will read about 122.8 mW and
  must be recorded again.
- The hand-off views of the top were written from T13 with S10's views (`make
  top-views-final`); `make handoff` has not been run on T16, and `make flat-timing` fails (T16).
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
  cross the die: `scan_out[22]` from `u_slice_se/scan_out[6]` misses output setup by a few
  picoseconds in T12 and T13.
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
rules depend on the previous stage's database and the design files. The top's tree and
filler stages also depend on their hook scripts (flow/gru_top/config.mk); the other hook
scripts under flow/gru_top, flow/gru_slice and flow/scripts are not stage prerequisites, so
after a change to one of those, remove that stage's database so that it and every later stage
run again. build/input_stamps.txt was not recorded after S12 and T16: build/ holds S12's
slice and T16 (T13's routed top with S12's GDS merged, whose filler stage ran the ECO script of
9ea0488), so the next `make signoff` builds the slice again from its global route stage
and the top from its synthesis, since the slice views it reads are newer.

CI (`.ci/run`) passed in a clean clone of commit 4babd86 with an empty HOME ("ci: 11 passed,
0 failed") in about 27 minutes (15:37 to 16:04), beside the top's sign-off run of T16 on 8
jobs. The slice's global placement runs on eight threads in CI (10 minutes here). The slice
through global placement, then the top's placement on trial slice views and its early sign-off
set the time. CI aims at 20 minutes and is not there yet.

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
