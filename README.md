# Gismondine-GRU

Gismondine-GRU is the gather-reduce return unit of one vector core in a sparse-matrix vector
processor. Gathered lines return out of order on four 392-bit return ports. Each beat holds 16
BF16 vector elements and four product descriptors. The unit forms the four BF16 products in
FP32, adds the products of equal rows within the beat, and accumulates the row sums into
4 x 4,096 FP32 partial sums held in 16 SRAM macros. Software drains the sums over one 128-bit
writeback port. The design is built in ASAP7 at 800 MHz with OpenROAD-flow-scripts, as four
placed copies of one slice partition (`gru_slice`) around a spine (`gru_top`).

![gru_top routed, run T25](doc/images/gru_top_routed.png)

*`gru_top` routed (run T25, the final database of the `make signoff` run of commit 9a2a8cc,
signed off): four slice copies, R0 in the west column and MY in the east, the spine up the
middle, return ports on the south edge and writeback on the north.*

## Targets

Figures come from the `make signoff` run of commit 9a2a8cc (runs/t25_tree_far_sinks.rst), in
which both levels read SIGNOFF PASS and every own check passed: S16 is the slice (built at
commit 00243e2, runs/s16_t24_clear_race.rst) and T25 the top, built again from its tree
stage in that run. This is not a release run; release 1.0's figures are in
runs/release_1_0.rst. runs/runs.csv gives each run's commit.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 800 MHz, slice (sign-off) | slack >= 0 | +19.5 ps | S16 |
| hold, slice (sign-off, every corner) | slack >= 0 | +6.1 ps at FF | S16 |
| setup at SS, top (sign-off) | slack >= 0 | +11.6 ps | T25 |
| hold, top (sign-off, every corner) | slack >= 0 | +7.0 ps at FF | T25 |
| flat timing, both levels, every mode and corner | no miss | passes (func SS setup +11.6 ps, func FF hold +7.0 ps) | T25 with S16 |
| slice clock offset from the spine | 20 ps SS, 15 ps FF | -5.1 to -13.6 ps SS, +1.6 to -3.6 ps FF | T25 |
| transition | 320 ps | no pin over at either level | S16, T25 |
| scan chains, longest `clk` chain | within 1% of the mean | 622 against a mean of 621.1 (T17: 1,245) | T25 |
| scan shift through every chain | every chain | slice 8 of 8, top 41 of 41 | S16, T25 |
| throughput, sustained workload | 8 products per cycle | 8.00 | bench `+test=workload` |
| latency, return port to slice port | 4 cycles | 3 | `make latency-check` |
| latency, slice port to committed sum | 15 cycles | 14 | `make latency-check` |
| cells | about 120,000 (slice 26,000, spine 16,000) | slice 31,359 and spine 26,061 at synthesis (unit 151,497), slice 35,821 placed | S16, T25 |
| die area | slice 18,201 um2, top 114,585 um2 | 18,200.7 um2, 114,584.9 um2 | S16, T25 |
| slice starting utilization | 54% | 54.1% | S16 |
| channels between slices | at most 12 um | 10.596 um | T25 |
| SLVT share | at most 35% | slice 22.7%, top 0.0% | S16, T25 |
| static IR drop | 3% per rail (1% slice, 2% top) | slice 0.60%, top 0.58%, together 1.18% | S16, T25 |
| port register skew, slice | 62.5 ps | 52.9 ps | S16 |
| clock pin slew at TT | 60 ps | slice 29.1 ps, top 30.4 ps | S16, T25 |
| power at TT, workload | (reported) | slice 28.58 mW, unit 121.59 mW | S16, T25 |
| DRC, LVS, routing, equivalence | clean | clean at both levels | S16, T25 |
| unknown control outputs after reset | none | none at either level | `make xcheck` |

## Status

- **Both levels of the current RTL are signed off.** In the `make signoff` run of commit
  9a2a8cc the slice, S16, and the top, T25, read SIGNOFF PASS (28 and 29 checks), every own
  check passed (flat timing, the slice clock offsets, 41 of 41 scan chains, scan_func,
  xcheck, latency and the IR split at 1.18%), and `make handoff` passed.
  - The drop counters take `CLEAR_ERRORS` with the slices' error flags, and the snapshot's
    error flags lag as much as the counts (DR-54). The locked top bench's `heads` run
    passes at RTL and at gate level on T25's netlists.
  - `make handoff` writes the slice's func SDC in mode func, which holds `test_mode` and
    `scan_en` at 0, and checks both levels' mode SDCs (DR-55).
  - The top's tree stage moves a register or clock gate that hangs more than 40 um from its
    driver onto a near leaf, on the leaf nets and on the nets above them. T24 missed the
    clock pin transition limit at one flip-flop that hung on a second-level net (84.9 ps at
    TT); T25's worst clock pin reads 30.4 ps (runs/s16_t24_clear_race.rst,
    runs/t25_tree_far_sinks.rst).
  - The top's ECO stage names the pins where the router found no access in T24 (DRT-1231),
    so that their nets lose their wires before the first route. A route that stops, or that
    leaves violations in its report, ends the stage with no retry in the same session. In
    T25 both of the stage's routes ended clean (690 to 0 and 248 to 0 violations).
- Open on T25:
  - The top's setup margin is +11.6 ps at SS (T24: +29.1 ps, release 1.0: +42.3 ps), on a
    return crossbar path from a port count register to an entry. Its hold margin is +7.0 ps
    at FF on a return-port input (release 1.0: +3.7 ps).
  - One mutant survives in the current RTL's draw and is not listed in tb/README.rst:
    `gru_top.sv:406 drain_done[1]` inverted. No bench run checks that no word follows the
    end of a drain, and no test has been added for it.
  - S16, T25 and these figures are not a release. No release run (`make signoff RELEASE=1`
    in a clean clone) has been made on them.
- **The snapshot bench** (tests/gru_top_snapshot_tb.sv, described in tests/README.rst)
  checks the counter fields and `STATUS.ERROR` around a reset of either domain: 0 from the
  reset until the first snapshot after it, and never a snapshot older than seven `pclk`
  cycles. It is an extra bench of the top's mutants and coverage checks, and `make
  bench-snapshot` runs it on its own. The top's faults check plants an inverted
  snapshot-present condition in `gru_apb_regs` (line 182), on which every run of the top
  bench in tb/ passes, and requires the snapshot bench to fail on it; it fails in 9 of 24
  `core_reset` rounds and all 16 `apb_reset` rounds. With the bench added, `make bench-top`
  passes (mutants 90% over all modules and 90% in control logic, the same five survivors as
  without it) and `make faults-top` passes. The RTL and layouts are unchanged, but the top's
  whole sign-off has not been run since the bench and the fault entered
  signoff/gru_top.toml, so T25's 29 checks do not include `faults`.
- Open: started from all ones, or from some random values, the RTL's assertions in
  `gru_return_xbar` (`fast_path_latency`, `output_overflow`) fail at the first `clk` edges,
  before the reset synchronizer has acted, in both top benches. Sign-off runs the RTL benches
  from zeros and the netlists, which carry no assertions, from random starts, so no check sees
  it.
- **Release 1.0 is commit 4d04135** (tag `v1.0`). Its layouts and figures are those of the
  release run at fcd0851, which differs from it only in documents and in the hand-off
  manifest's wording; `make handoff` at 4d04135 wrote the views (runs/release_1_0.rst).
- In the release run, from a clean clone with an empty HOME and a copy of the 0beddf4 run's
  build folder, `signoff run --release` read SIGNOFF PASS at both levels (slice 28 checks,
  top 29, each figure matching the committed record), every own check passed, and
  `make signoff: PASS`. Nothing was rebuilt: every stage was up to date.
- Signed off in release 1.0: both levels (S15 and T22), every target in its record, on the
  RTL before DR-54. `signoff/pending` is empty.
- The release run's `lock` check found no locked limits beside the clone to compare with
  (N/A); `signoff lock` in the working checkout at the same commit reads LOCK PASS. A clone
  into which the locked limits are copied compares them in the run itself.
- **Not yet released: the top's flow as it stands.** Since release 1.0 the top's flow fixes
  its hold buffers, its congestion and its transition at their causes (runs/t23_top_closing_causes.rst,
  DR-47 to DR-49). In T25 its tree stage left 2,018 hold cells in the database, global
  routing ended with no overflow, the router was clean after 10 rounds, and the ECO stage
  added 147 hold buffers and 13 transition buffers (runs/t25_tree_far_sinks.rst). The
  hold repair's closing message counts its last pass only, so the tree-stage counts that
  earlier records quote from it (T24: 917, T22: 8,589) are not totals.
- Open: the slice clock balance still aims at constants from an earlier routed top and is
  trimmed after the route (DR-50); SRAM figures rest on the typical-only SRAM model
  (doc/integration.rst).
- The spine synthesizes to 26,061 cells against the 16,000 planned, and the unit to about
  151,000 against 120,000. The sizing parameter `BANKS` sizes the slice alone, so nothing
  tunes the spine's count.
- A one-piece run of commit 66db7fd from an empty build folder with an empty HOME (`make
  signoff RELEASE=1`) took 3 h 35 min: the slice from RTL to its views in 54 min and its
  sign-off in 11 min, the top from synthesis to its views in 2 h 9 min (its ECO stage 44 min,
  at most 25.0 GB) and the top's sign-off in 30 min. Every stage repeated the committed
  record, both levels read SIGNOFF PASS under the release bars with the lock compared, and
  `make handoff` wrote views whose LEF, Liberty, netlists, SDC and insertion files equal
  release 1.0's manifest byte for byte.
- The slice port budget was revised once, from T13's flat timing; doc/integration.rst tables
  each port's worst slack over the four copies before, after and in T25.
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
| `make ci` | the test command of CI: model tests, both benches with mutants and coverage, the top's snapshot bench, the four-state and latency checks, the slice through global placement with its floorplan and scan check and `signoff run --early`, the top synthesized on trial slice views with `signoff run --early` on its netlist, and last the top's planted faults |
| `make bench-snapshot` | the top's snapshot bench on the RTL (scripts/snapshot_bench.sh) |
| `make faults-top` | `signoff run --only faults` on the top: each planted fault in tests/faults/ against the test that must catch it |
| `make signoff` | both levels from RTL to GDS, `signoff run --record` on each, and every own check (scripts/signoff.sh); results and each step's wall time in build/signoff_steps |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make picture` | the layout pictures in doc/images |

`make signoff` runs the slice (8 threads), then the top (12 threads) beside the slice's
sign-off (8 jobs) and checks, then the top's sign-off (12 jobs) beside the top's checks;
`make signoff RELEASE=1` applies the release bars at both levels. A stopped run
resumes. After each step, build/stage_stamps.txt notes for every stage result the content
(Git blob) of the committed files that make names as its prerequisites. At the start of a
run every committed file is dated 2000-01-01, and a stage whose noted content differs from
the checkout, or which has no note, is dated a day earlier. Make then redoes those stages,
any stage that a stop left missing or older than its inputs, and every stage after them.
An edit that you undo before the run rebuilds nothing. An input edited during a run is
noted as unknown, so the stages that read it are redone by the next run. A build folder
with only the earlier per-file record (build/input_stamps.txt) keeps every stage that is
newer than the dates noted for its inputs. Each level's flow/*/config.mk counts as an input
of its synthesis, so a change to its settings rebuilds that level.

From a clean clone, `make signoff` builds both levels from RTL when build/ is empty (3 h 35 min
in one piece at commit 66db7fd, alone on this machine). To check a commit
against results already built, link or copy an earlier run's build folder to build/ first:
the release run did so (`cp -a` of the 0beddf4 run's folder, then `make signoff RELEASE=1`
and `make handoff` with an empty HOME) and took 88 min, 61 of them the top's sign-off.
A copy must keep the file dates (`cp -a`), because a stage whose result date differs from
its note is built again.
`make handoff` names in build/handoff/MANIFEST.txt the commit and the run that built the
layouts.

CI (`.ci/run`) took 846 s (14 min 6 s) in a clean clone of commit deeca76 with an empty HOME
on this machine, alone on it, and passed 12 of 12 steps. The aim is 20 minutes. The slice's
global placement (8 min 7 s), then the top's synthesis on trial views and its early sign-off
(5 min 37 s) set the time, and the top's planted faults (23 s) close it; the top's bench
(12 min 14 s) runs beside them.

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
| tests/ | the snapshot bench of the top and its planted fault (tests/README.rst), and in tests/cases/ test inputs written by the project (FP32 vectors from model/gen_vectors.py) |
| runs/ | the run table and run records |
