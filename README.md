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
above and below it. The routed top of record (run T17) is in doc/images/gru_top_routed.png and
the routed slice (run S14) in doc/images/gru_slice_routed.png. Written by
scripts/layout_picture.tcl (`make picture`).*

## Status

**Both levels are signed off** on the locked limits: the slice of record S14 reads SIGNOFF PASS
(27 checks passed, commit 614a135) and the top of record T17, which carries four copies of
S14, reads SIGNOFF PASS (29 checks passed, `levels` included; commit 55de0be's ECO stage with
the sign-off configuration of this text's commit). Both whole runs were made with `--record`
(runs/signoff.csv) and with no pending row (signoff/pending is empty).

Both came from the ECO stage (flow/scripts/eco.tcl) on routed databases of earlier runs: S14
on S12's routed slice, T17 on T13's routed top. The stage swaps threshold voltages, then puts
a delay buffer in front of each endpoint under the hold margin and a buffer on long port nets
within 15% of the transition limit or under the port setup margin, and routes only the nets
it touched
(runs/s13_s14_t17_eco_buffers.rst):

- S13 (slice, 66 hold buffers, router clean in 4 rounds) passed hold but missed setup by 2.4 ps:
  a hold swap had made the first flip-flop of bank 0's adder path RVT, at a cost of about 49 ps
  against the 30 ps guard read before the swap. Each swap now reads the other side again and
  is taken back under its margin. S14 (72 hold buffers) passes at +19.9 ps setup and +7.9 ps
  hold.
- T17 (top, 125 hold buffers and 13 port buffers, router clean in 5 rounds, no neighbour
  unrouted and the DRT-1231 pin's net routed again from the start) passes at +5.7 ps setup
  (the output delay of `scan_out[21]`) and +1.7 ps hold, with every transition within the limit.

Flat timing across both levels (`make flat-timing`, T17 with S14) still fails in mode `func`
at SS: -14.4 ps at `scan_in[16]` into a slice scan input, through one of five port buffers
that T17 put on scan inputs whose transitions were within 15% of the limit (the flat budgets
also stand 30 ps later than the top's, since flat timing counts the slices' registers in the
mean arrival). T18 repeated T17 with port buffers only on nets over the limit: its slack and
electrical checks passed at sign-off, but flat timing then missed by 20.9 ps at `scan_in[31]`,
which had lost its buffer, so its sign-off was stopped and T17 stays the top of record. Each
figure names its run, and runs/runs.csv gives each run's commit.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, slice, routed (sign-off) | 1.25 ns, setup slack >= 0 | +19.9 ps (S13: -2.4 ps, S12: -3.3 ps on bank 0's adder) | S14 |
| hold, slice, routed (sign-off) | >= 0 at every corner | +7.9 ps at FF (S12: -0.07 ps at `dense_in_data[33]`, against data 20 ps early) | S14 |
| core clock at SS, top (sign-off) | 1.25 ns | +5.7 ps, the output delay of `scan_out[21]`; registers and every other port met at every corner (T16: -29.4 ps at `scan_out[22]`) | T17 |
| hold, top (sign-off) | >= 0 at every corner | +1.7 ps at FF (T16: -6.1 ps on 13 endpoints) | T17 |
| core clock, top, routed (flow) | setup slack >= 0 | -17.8 ps before the ECO stage (S12's views), +18.0 ps after it in the stage's own session (30 cells to LVT, 8 to RVT, 125 hold and 13 port buffers) | T17 |
| hold, top, global route (flow) | >= 0 | +10.0 ps after the repair (10 ps margin, 440 buffers) | T13 |
| throughput, sustained workload | 8 products per cycle | 8.00 | bench `+test=workload` |
| latency, return port to slice port | 4 cycles | 3 (2 with the beat in its slot) | `make latency-check` |
| latency, slice port to committed sum | 15 cycles | 14 (13 clock edges from the transfer) | `make latency-check` |
| slice cells at first synthesis | about 26,000 (limit 78,000) | 31,359 with `BANKS = 2` | S6 |
| slice starting utilization | 54% | 54.1% | S6 |
| SLVT share, slice | at most 35% | 22.7% | S14 |
| SLVT share, top | at most 35% | 0.0% (the spine uses LVT and RVT only) | T17 |
| channel between slices | at most 12 um | 10.596 um | T11 |
| static IR drop, slice | 1% | 0.60% | S14 |
| static IR drop, top | 2% | 0.73%; 1.33% with the slice's (`make check-ir-split`) | T17 |
| port register skew, slice | 62.5 ps | 53.2 ps at SS | S14 |
| clock pin slew, slice | 60 ps at TT | 29.1 ps | S14 |
| clock pin slew, top | 60 ps at TT | 26.6 ps (T12: 88.3 ps at `beat_count[104]/CLK`) | T17 |
| power, slice | (reported) | 28.58 mW at TT, workload `test=hazard` | S14 |
| power, top | (reported) | 122.83 mW at TT with the four slices, workload (sign-off's own sum; T16 recorded 8.49 mW, the spine alone) | T17 |
| DRC, LVS, routing, slice | clean | clean | S14 |
| DRC, LVS, routing, top | clean | clean: sign-off DRC on 237 of 1,184 windows, LVS and routing pass | T17 |
| equivalence, top (sign-off) | final netlist equivalent to synthesis | passes (T12 failed on the restitch, DR-32) | T17 |
| no unknown control output after reset (Icarus) | none | none at either level | `make xcheck` |
| scan shift through every chain | every chain | slice 8 of 8 (final netlist of S14); top 41 of 41 (final netlist of T17) | S14, T17 |
| flat timing, both levels | no miss | fails in one of four runs: func slow setup -14.4 ps (`scan_in[16]` through a T17 port buffer, 2 endpoints); func fast, shift slow and shift fast pass, hold +7.9 ps (T16: -0.7 ps setup, -4.0 ps hold) | T17 |

Closed:
- RTL freeze: the slice at commit 6b4bdd3 (the commit checker's reset guard of DR-31; its
  layout is now S14's: S12's route, synthesized from that source in S11, with the ECO stage), the top at b8147d4 (the assertion
  of DR-30; synthesis gives T13's netlist but for the source line numbers in its attributes).
  Both benches pass every run, and coverage (slice 100% of lines and branches, top 100% of
  lines and 99.6% of branches) and mutants run in CI.
- The scan restitch rewires only the scan path (DR-32). It stops if any other pin changed its
  driver, a check that names the T12 fault on T12's placement. T13's and T17's final netlists pass sign-off's `equiv` and `rtl` checks, and the workload bench runs on it, so `power` and `ir` pass too.
- Sign-off at both levels (S14, T17): SIGNOFF PASS on the locked limits, with no pending
  row. The ECO stage's buffers mended what swaps could not: the slice's dense input hold, the
  top's hold at slice inputs, skid registers and scan hops, the output delay of
  `scan_out[22]` and four APB port nets over the transition limit
  (runs/s13_s14_t17_eco_buffers.rst). Its router ended clean on both levels: the stage
  unroutes only the nets it touches, and the net of the pin that stopped T14 and T15
  (DRT-1231) from the start.
- The ECO stage takes back a threshold voltage swap that leaves the other side's slack under
  its margin (S13's setup miss, a flip-flop made RVT for hold).
- Top setup before the buffers (T13): threshold voltage swaps alone took the routed block
  from -4.0 ps to +7.7 ps (runs/t13_top_restitch_eco.rst).
- Gate simulation at the top (DR-31): the slice's commit checker waits for a first reset, and the top's gate simulation passes all 18 runs (T13, T17).
- The slice port budget is revised once, from T13's flat timing: the dense inputs hold
  against data 20 ps early. Each port's worst flat slack over the four copies, before (T13
  with S10) and after (T16, T13's top with S12), is tabled in runs/s11_s12_slice_budget.rst.
  The revision did not mend the dense inputs' flat hold (-0.5 ps before, -4.0 ps after; see
  Open). After the ECO stage (S14 with T17) flat hold passes in both modes (+7.9 ps).
- Both levels' sign-off figures are in runs/signoff.csv (S14 and T17, written by `--record`).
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
- Flat timing fails in mode `func` at SS: -14.4 ps from `scan_in[16]` and -0.7 ps from
  `scan_in[23]` into slice scan inputs (T17 with S14). The first path runs through a port
  buffer that T17 put on a scan input within 15% of the transition limit; the channels
  between the slices are closed to cells, so that buffer stands at the spine's edge, 110 um
  from its pin, and adds 67 ps. Flat timing also takes its port budgets from the register
  nearest the mean arrival of all registers, the slices' included, 30.2 ps later at SS than
  the top's own reference, so the same path holds about 16 ps at the top's sign-off. T18,
  with port buffers only over the limit, moved the miss to `scan_in[31]` (-20.9 ps), whose
  slice scan input runs through five RVT buffers, two of them S14's ECO hold buffers. A fix
  wants the scan inputs' port paths and the slices' scan input hold buffers looked at
  together; it was not tried.
- The slices' registers clock 37 to 47 ps after the spine's mean at SS and 31 to 37 ps at FF
  (`make check-targets-top` on T17), where the plan has them level with it (DR-9); the top's tree
  was balanced against S10's views. Sign-off passes, and this offset is what moves the flat
  budgets.
- The ECO stage's own session reads port paths about 12 ps better than sign-off (T16:
  -17.8 ps before the swaps against -29.4 ps), from its constraints, not its extraction; the
  port setup margin of 20 ps covers it. Not traced further.
- `make signoff` from a clean checkout was not run after these runs. T17's filler stage ran
  the ECO script of commit 55de0be at 8 threads; the committed script adds the take-back of
  swaps (which took none back on T13's database in T18) and the unused port margin option,
  and `make signoff` runs the top at 12 threads, so a rebuild follows T17's choices but its
  route need not be identical.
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
  place of 4 (`rtl/gru_beat_input.sv`), the skid head's load while empty
  (`rtl/gru_return_xbar.sv`) and a beat ready during a drain (`rtl/gru_slice.sv`), which
  the spine never offers (the slice bench catches that one). Bit 29 of a drop counter needs
  2^29 drops. The fifth brings the first snapshot after a reset of either domain one `pclk`
  cycle early, which the specification leaves free. Each was compared with the design port
  by port on every edge in scratch runs.
- The synthesis merges the four slices' reset registers into one flip-flop that drives all
  four `rst_n` pins, where the plan has one stage for each slice.
- In mode `shift`, OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held
  at 1. The flat timing script holds the scan enable at the flip-flops instead; the sign-off
  command times those registers itself.
- The spine's eight `clk` scan chains hold about 1,245 flip-flops each, against 465 in each
  slice chain, so a pattern shifts 2.7 times longer than balanced chains would need.
- The top's scan ports all sit on the west edge, as the plan sets, so the east slices' chains
  cross the die: the output delays of `scan_out[21]` and `scan_out[22]` from `u_slice_se`
  are the top's worst setup paths (+5.7 ps in T17 after two repeaters went to LVT; -29.4 ps
  in T16).
- One top branch is not covered, and no port stimulus reaches it: the drain engine waiting on
  a busy pipeline after its last word (`rtl/gru_drain_engine.sv` line 96). The bank is busy
  with the last word until six cycles after its read request, and the engine reaches its
  last state two cycles after it sends that word, so the branch needs the word sent four
  cycles after its request, in the first cycle that it can be. At the top a drain credit
  that a slice spends comes back five cycles later at the earliest, and the slice requests a
  word at most every two cycles with at most four outstanding, so the last word leaves at
  least five cycles after its request (at least 14 in scratch runs of the bench). The slice
  bench, which returns credits at once, covers the branch. No exclusion is listed, because
  line 86 has the same text and would be left out with it. The command hold waiting on a
  busy crossing is covered by `+test=crossing`, and `test_mode` in the reset synchronizer by
  `+test=test_mode`.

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
run again. build/ holds S14's slice (S12's global and detailed route,
the ECO stage of 614a135) and T17's top (T13's route, the ECO stage of 55de0be, S14's GDS
merged), and build/input_stamps.txt was not recorded after them, so the next `make signoff`
builds the slice again from its global route stage and the top from its synthesis.

CI (`.ci/run`) passed in a clean clone of commit 822071b with an empty HOME ("ci: 11 passed,
0 failed") in 28 min 15 s (20:41 to 21:09), beside T18's ECO route on 6 threads. The slice's
global placement runs on eight threads in CI (10 minutes here). The slice through global
placement, then the top's placement on trial slice views and its early sign-off set the
time. CI aims at 20 minutes and is not there yet.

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
