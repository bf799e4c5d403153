# Gismondine-GRU

Gismondine-GRU is the gather-reduce return unit of one vector core in a sparse-matrix vector
processor. Gathered lines return out of order on four 392-bit return ports. Each beat holds 16
BF16 vector elements and four product descriptors. The unit forms the four BF16 products in
FP32, adds the products of equal rows within the beat, and accumulates the row sums into
4 x 4,096 FP32 partial sums held in 16 SRAM macros. Software drains the sums over one 128-bit
writeback port. The design is built in ASAP7 at 800 MHz with OpenROAD-flow-scripts, as four
placed copies of one slice partition (`gru_slice`) around a spine (`gru_top`).

![gru_top routed, run T21](doc/images/gru_top_routed.png)

*`gru_top` routed (run T21, the rebuild, after its ECO stage; not yet signed off): four slice
copies, R0 in the west column and MY in the east, the spine up the middle, return ports on
the south edge and writeback on the north.*

## Targets

Figures come from the runs named; runs/runs.csv gives each run's commit. S15 is the slice of
the `make signoff` run of commit 3d57a91, checked again at cbe00ad. T21 is that run's top,
routed and checked at cbe00ad but not signed off; T17 is the last top that read SIGNOFF PASS.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 800 MHz, slice (sign-off) | slack >= 0 | +19.5 ps | S15 |
| hold, slice (sign-off, every corner) | slack >= 0 | +6.1 ps at FF | S15 |
| setup at SS, top (sign-off) | slack >= 0 | +5.7 ps at `scan_out[21]`; +27.3 ps under the current func constraints (timing checks only) | T17 |
| hold, top (sign-off) | slack >= 0 | +1.7 ps at FF | T17 |
| flat timing, both levels, every mode and corner | no miss | passes (func SS setup +19.5 ps, func FF hold +6.9 ps) | T21 with S15 |
| slice clock offset from the spine | 20 ps SS, 15 ps FF | -9.8 to -21.0 ps SS, -2.9 to +4.4 ps FF (fails by 1.0 ps; T17: +36.9 to +46.6 ps) | T21 |
| scan chains, longest `clk` chain | within 1% of the mean | 621 against a mean of 621.0 (T17: 1,245, fails) | T21 |
| throughput, sustained workload | 8 products per cycle | 8.00 | bench `+test=workload` |
| latency, return port to slice port | 4 cycles | 3 | `make latency-check` |
| latency, slice port to committed sum | 15 cycles | 14 | `make latency-check` |
| cells | about 120,000 (slice 26,000, spine 16,000) | slice 31,359 at synthesis, 35,821 placed | S15 |
| die area | slice 18,201 um2, top 114,585 um2 | 18,200.7 um2, 114,584.9 um2 | S15, T17 |
| slice starting utilization | 54% | 54.1% | S15 |
| channels between slices | at most 12 um | 10.596 um | T17 |
| SLVT share | at most 35% | slice 22.7%, top 0.0% | S15, T17 |
| static IR drop | 3% per rail (1% slice, 2% top) | slice 0.60%, top 0.73%, together 1.33% | S15, T17 |
| port register skew, slice | 62.5 ps | 52.9 ps | S15 |
| clock pin slew at TT | 60 ps | slice 29.1 ps, top 26.6 ps | S15, T17 |
| power at TT, workload | (reported) | slice 28.58 mW, unit 122.83 mW | S15, T17 |
| DRC, LVS, routing, equivalence | clean | clean at both levels | S15, T17 |
| scan shift through every chain | every chain | slice 8 of 8, top 41 of 41 | S15, T17 |
| unknown control outputs after reset | none | none at either level | `make xcheck` |

## Status

- The slice is signed off from the rebuild: S15 reads SIGNOFF PASS (28 checks, `--record`,
  again at commit cbe00ad), and its floorplan, scan and targets checks pass.
- The top's rebuild T21 (the same `make signoff` run) was routed and checked, and missed
  sign-off: 126 pins over the 320 ps transition limit on scan enable nets of 50 loads among
  the crossbar entries, 32 func-mode scan inputs into the slices unlisted as crossings, the
  levels check (the slice GDS copy beside the views came from an earlier merge than the one
  S15's sign-off judged), and a timing audit that passed its time-out beside an ECO run.
  Its slack passed (setup +38.6 ps, hold +8.5 ps), and so did flat timing across both levels
  in every mode and corner (func SS +19.5 ps, FF hold +6.9 ps), the scan shift through all
  41 chains and the four-state and latency checks. One slice copy's clock offset missed its
  limit by 1.0 ps (-21.0 ps at SS against 20).
- Each miss is fixed at its cause (runs/s15_t21_clean_rebuild.rst, DR-44 and DR-45): the
  top's ECO stage now trims the slice copies' clock branches and buffers slow nets after
  `flow/scripts/eco.tcl`, the scan inputs are listed as crossings with their reason, the
  slice GDS beside the views follows the merged file, and the top's time-outs are longer.
  T22, T21's routed database through that ECO stage, is being built; its sign-off decides
  whether the block closes.
- `signoff/pending` is empty.
- The slice port budget was revised once, from T13's flat timing; each port's worst slack over
  the four copies before and after is tabled in runs/s11_s12_slice_budget.rst.
- Mutant survivors and the one uncovered top branch are listed with their reasons in
  tb/README.rst.
- In mode `shift`, OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held
  at 1, so the flat timing script holds the scan enable at the flip-flops instead; the
  sign-off command times those registers itself.

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog 13 and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, both benches with mutants and coverage, the four-state and latency checks, the slice through global placement with its floorplan and scan check and `signoff run --early`, and the top synthesized on trial slice views with `signoff run --early` on its netlist |
| `make signoff` | both levels from RTL to GDS, `signoff run --record` on each, and every own check (scripts/signoff.sh); results and each step's wall time in build/signoff_steps |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make picture` | the layout pictures in doc/images |

`make signoff` runs the slice (8 threads), then the top (12 threads) beside the slice's
sign-off (8 jobs) and checks, then the top's sign-off (12 jobs) beside the top's checks;
`make signoff RELEASE=1` applies the release bars at both levels. A stopped run
resumes: build/input_stamps.txt notes each input's content with its date, a fresh checkout
gets those dates back, and only stages behind a changed input run again. The slice took
2 h 20 min from RTL to its views in S15.

CI (`.ci/run`) passed in a clean clone of commit 10e619a with an empty HOME ("ci: 10
passed, 0 failed") in 25 min 39 s, at low priority beside the top's global route on 12
threads and the slice's sign-off. It has not been timed on an idle machine, so the aim of
20 minutes is not shown to be met. The slice's global placement (14 min 29 s of it under that
load) and then the top's synthesis on trial views and its early sign-off set the time.

The RTL is in rtl/, the slice port budget in constraints/gru_slice_func.sdc, the flow scripts
in flow/, and the top-level GDS comes out at build/gru_top/results/asap7/gru_top/base/6_final.gds
(with `make handoff`, build/handoff/gru_top/gru_top.gds).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top and slice testbenches and the simulation models of the SRAM and clock gate |
| model/ | the bit-exact reference model and its tests |
| doc/ | specification, interface, integration notes and the design review table |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and Tcl hooks by level, and shared scan and ECO scripts |
| designs/, signoff/ | design descriptions and sign-off configurations, with the locked limits |
| scripts/ | own checks and the sign-off driver |
| tests/cases/ | test inputs written by the project (FP32 vectors from model/gen_vectors.py) |
| runs/ | the run table and run records |
