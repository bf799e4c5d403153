# Gismondine-GRU

Gismondine-GRU is the gather-reduce return unit of one vector core in a sparse-matrix vector
processor. Gathered lines return out of order on four 392-bit return ports. Each beat holds 16
BF16 vector elements and four product descriptors. The unit forms the four BF16 products in
FP32, adds the products of equal rows within the beat, and accumulates the row sums into
4 x 4,096 FP32 partial sums held in 16 SRAM macros. Software drains the sums over one 128-bit
writeback port. The design is built in ASAP7 at 800 MHz with OpenROAD-flow-scripts, as four
placed copies of one slice partition (`gru_slice`) around a spine (`gru_top`).

![gru_top routed, run T24](doc/images/gru_top_routed.png)

*`gru_top` routed (run T24, the final database of the `make signoff` run of commit 894cb28,
not signed off): four slice copies, R0 in the west column and MY in the east, the spine up the
middle, return ports on the south edge and writeback on the north.*

## Targets

Figures come from the release run, `make signoff RELEASE=1` at commit fcd0851 in a clean
clone (runs/release_1_0.rst), on the layouts of the `make signoff` run of commit 0beddf4:
S15 is the slice and T22 the top (T21's route with the top's ECO stage of commit 92dd5b7).
runs/runs.csv gives each run's commit and runs/s15_t21_clean_rebuild.rst how they were built.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 800 MHz, slice (sign-off) | slack >= 0 | +19.5 ps | S15 |
| hold, slice (sign-off, every corner) | slack >= 0 | +6.1 ps at FF | S15 |
| setup at SS, top (sign-off) | slack >= 0 | +42.3 ps | T22 |
| hold, top (sign-off, every corner) | slack >= 0 | +3.7 ps at FF | T22 |
| flat timing, both levels, every mode and corner | no miss | passes (func SS setup +19.5 ps, func FF hold +3.7 ps) | T22 with S15 |
| slice clock offset from the spine | 20 ps SS, 15 ps FF | -11.0 to -14.0 ps SS, -1.3 to -5.4 ps FF | T22 |
| transition | 320 ps | no pin over at either level | S15, T22 |
| scan chains, longest `clk` chain | within 1% of the mean | 621 against a mean of 621.0 (T17: 1,245) | T22 |
| scan shift through every chain | every chain | slice 8 of 8, top 41 of 41 | S15, T22 |
| throughput, sustained workload | 8 products per cycle | 8.00 | bench `+test=workload` |
| latency, return port to slice port | 4 cycles | 3 | `make latency-check` |
| latency, slice port to committed sum | 15 cycles | 14 | `make latency-check` |
| cells | about 120,000 (slice 26,000, spine 16,000) | slice 31,359 and spine 26,022 at synthesis (unit 151,458), slice 35,821 placed | S15, T22 |
| die area | slice 18,201 um2, top 114,585 um2 | 18,200.7 um2, 114,584.9 um2 | S15, T22 |
| slice starting utilization | 54% | 54.1% | S15 |
| channels between slices | at most 12 um | 10.596 um | T22 |
| SLVT share | at most 35% | slice 22.7%, top 0.0% | S15, T22 |
| static IR drop | 3% per rail (1% slice, 2% top) | slice 0.60%, top 0.65%, together 1.25% | S15, T22 |
| port register skew, slice | 62.5 ps | 52.9 ps | S15 |
| clock pin slew at TT | 60 ps | slice 29.1 ps, top 36.3 ps | S15, T22 |
| power at TT, workload | (reported) | slice 28.58 mW, unit 122.99 mW | S15, T22 |
| DRC, LVS, routing, equivalence | clean | clean at both levels | S15, T22 |
| unknown control outputs after reset | none | none at either level | `make xcheck` |

## Status

- **The RTL has changed since release 1.0, and the new top is not signed off: one clock pin
  of T24 misses the transition limit.** The drop counters now take `CLEAR_ERRORS` with the
  slices' error flags, and the snapshot's error flags lag as much as the counts (DR-54).
  `make handoff` writes the slice's func SDC in mode func and checks both levels' mode SDCs
  (DR-55). The `make signoff` run of commit 894cb28 (runs/s16_t24_clear_race.rst) built both
  levels on this RTL:
  - The slice, S16, reads SIGNOFF PASS, with every figure equal to S15's.
  - The top, T24, reads SIGNOFF FAIL on `clocks` alone. The clock pin of
    `u_return_xbar.g_slice[1].presented` switches in 84.9 ps at TT, against a limit of
    60 ps, because the tree stage hung that flip-flop on a second-level tree net. The
    other 28 items pass: setup +29.1 ps at SS and hold +0.7 ps at FF, DRC and LVS, and the
    `heads` run at gate level.
  - Every own check passes: flat timing, the slice clock offsets, 41 of 41 scan chains,
    the IR split at 1.18%, and xcheck and latency.
  - `make handoff` writes a slice func SDC that holds `test_mode` and `scan_en` at 0.

  The table above still gives release 1.0's figures (S15 and T22), which are signed off. Its
  spine predates DR-54. The picture shows T24.
- Open on T24:
  - The clock pin above must move onto a leaf net, and the top's sign-off must run again.
    The tree-stage hook that moves far sinks onto a near leaf now searches the nets above
    the leaves too. In a scratch run of the tree stage on T24's placement, it moved that
    flip-flop and nothing else beyond T24's moves. That flow has not been routed or signed
    off. `make signoff` redoes the top from its tree stage.
  - The top's hold margin is +0.7 ps at FF on a return-port input (T22: +3.7 ps).
  - One mutant survives in the new RTL's draw and is not listed in tb/README.rst:
    `gru_top.sv:406 drain_done[1]` inverted. No bench run checks that no word follows the
    end of a drain.
- Since T24, the top's ECO stage names the two pins where the router found no access in
  T24 (DRT-1231), so that their nets lose their wires before the first route. A route that
  stops now ends the stage with no retry in the same session. Such a retry had left the
  router at 690 violations, and the stage had gone on. A route that leaves violations also
  ends the stage.
- **Release 1.0 is commit 4d04135** (tag `v1.0`). Its layouts and figures are those of the
  release run at fcd0851, which differs from it only in documents and in the hand-off
  manifest's wording; `make handoff` at 4d04135 wrote the views (runs/release_1_0.rst).
- In the release run, from a clean clone with an empty HOME and a copy of the 0beddf4 run's
  build folder, `signoff run --release` read SIGNOFF PASS at both levels (slice 28 checks,
  top 29, each figure matching the committed record), every own check passed, and
  `make signoff: PASS`. Nothing was rebuilt: every stage was up to date.
- Signed off in release 1.0: both levels, every target in the table above. `signoff/pending`
  is empty.
- The release run's `lock` check found no locked limits beside the clone to compare with
  (N/A); `signoff lock` in the working checkout at the same commit reads LOCK PASS. A clone
  into which the locked limits are copied compares them in the run itself.
- **Not yet released: the top's flow as it stands.** Since release 1.0 the top's flow fixes
  its hold buffers, its congestion and its transition at their causes (runs/t23_top_closing_causes.rst,
  DR-47 to DR-49). T24 is its first run through to sign-off. Its tree stage inserted 917
  hold cells (T22: 8,589), and global routing ended with no overflow. The router was clean
  after 14 rounds, and the ECO stage added 199 hold buffers and 12 transition buffers
  (runs/s16_t24_clear_race.rst).
- Open: the slice clock balance still aims at constants from an earlier routed top and is
  trimmed after the route (DR-50); the top's hold margin in release 1.0 is +3.7 ps at FF (a
  scan hop in the crossbar); SRAM figures rest on the typical-only SRAM model
  (doc/integration.rst).
- The spine synthesizes to 26,022 cells against the 16,000 planned, and the unit to about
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
  each port's worst slack over the four copies before, after and in T22.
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

CI (`.ci/run`) took 900 s (15 min) in a clean clone of commit fcd0851 with an empty HOME on
this machine, alone on it, and passed 10 of 10 steps; it passed in 1,071 s at the landing
of commit 620d743. The aim is 20 minutes. The slice's global placement (9 min 15 s), then
the top's synthesis on trial views and its early sign-off (5 min 45 s) set the time; the
top's bench (12 min 29 s) runs beside them.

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
