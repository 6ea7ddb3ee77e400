# Pinnacle-CTX

Pinnacle-CTX is the superblock context and loop-filter line-buffer store of a 6K AV1 decoder. Four
hardened tile-column partitions (`tile_column`, one per decoder pipeline, up to 1,536 luma samples
wide at 10-bit 4:2:0) sit in a row under a top level (`pinnacle_ctx`) that holds the APB register
file, the seam buffers of the three tile-column boundaries and the superblock-row sequencer. It is
built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) on the memory release that withdraws the 256x128
SRAM: each former 256x128 is two `fakeram_256x64` at one address, twelve per partition.

<img src="doc/pinnacle_ctx_routed.png" alt="Routed top" width="480">

The routed top of run 59 (`make image` on its final database): four partitions with 12 um
channels, the top's logic and the seam SRAM pairs in the band above them, the north-east keep-out
and the empty east sixth below it. The routed partition of the same run is in
`doc/tile_column_routed.png`.

## Release 1.0: not signed off

Release 1.0 is commit 0fa4f4c on main, tagged `v1.0`. **The design is not signed off**: neither level
reaches SIGNOFF PASS. Its figures come from one `make signoff` run, run 36, described below, and
every miss that remains stands in `signoff/pending` with its figure and cause.

| Level | Sign-off verdict (`signoff run`) | What is open |
| --- | --- | --- |
| `tile_column` | SIGNOFF OPEN: 25 checks passed | `slack` (setup -43.1 ps at SS in `func`), `electrical` (19 slew pins at SS), `ir` (VSS 0.55% against 0.4%) |
| `pinnacle_ctx` | SIGNOFF OPEN: 27 checks passed | `slack` (hold -13.5 ps at FF on 19 partition inputs; output setup -2.0 ps at SS on three scan outputs), `levels` (the partition is open) |

The project's own checks in that run: the four-state check, the memory map test, SLVT share,
partition utilization, the top's final floorplan check, both clock reports, both scan shift runs, the
bump sources and the withdrawn-shape check pass; the partition's final floorplan check misses its
scan-order item (open), and flat timing is open (below).

How the run was made. Run 32 is `make signoff` on a clean clone of ff2a766 with an empty build
folder. It was stopped and resumed at later commits; each time the content stamps redid exactly
the stages whose inputs had changed (`runs/runs.rst` lists each resumption). Its partition went
through every stage to GDS, its views and its sign-off. Run 36 is run 32's build folder copied,
with the checkout moved to c8d12fc, where only the top's grid in its port strip had changed.
`make signoff` rebuilt the top from its floorplan on run 32's partition; it was stopped after the
top's final report, measured, and resumed at 692e583 with the pending rows written from that
measurement, and it then wrote the top's views and hand-off, ran both sign-off runs and the
project's checks. At the release commit (documents only) it ran again: it wrote the partition's
hand-off folder afresh, whose manifest run 32 had written without the run's name, and found every
other stage and verdict up to date. No database of record comes from a scratch folder or a
hand-run step. `make signoff` has not run from a clean checkout in one go; the partition alone
takes about five hours of it.

## Since release 1.0

The commits after the release change the design and its flow for the misses above. Run 49,
`make signoff` at 270d216, is the first run since the release to take both levels through their
sign-off runs. It resumed run 47's build folder (`make signoff` in a clean checkout of 60ceabf with
an empty build folder, whose stages up to the partition's detailed route have the inputs of
270d216 by their content stamps) at the partition's ECO stage, so it is not a run from a clean
checkout in one go. Its results (`runs/partition_route.rst`, `runs/top_route.rst`):

- `tile_column`: SIGNOFF FAIL, 24 checks passed; failed `clocks`, and `ir`, whose pending row
  had no miss under it any more; open `slack` and `electrical`. Setup -61.3 ps at SS in `func` (60 of 20,856
  endpoints, TNS -1.23 ns), met at TT and FF and in `shift`; hold met at every corner in both modes
  (+8.1 ps at FF) with 662 hold buffers; static drop 0.32% VDD and 0.26% VSS (passes); 5 pins over
  the slew limit (323.4 ps, the inputs of two of the tree's delay buffers); clock-pin slew at
  typical 73.4 ps on 34 pins of one gate group against 60 ps (fails); routing, DRC and LVS pass.
- `pinnacle_ctx`: SIGNOFF FAIL, 26 checks passed; failed `ir` (the committed bump map no longer
  matched the die, 799.5 x 266.5 um, which the partition's new outline set; the map generated
  again reads 0.99% VDD and 0.96% VSS in a separate `--only ir` run); open `slack` (setup -90.1 ps
  at SS, 215 of 228 endpoints partition inputs; hold -5.4 ps at FF on ten seam outputs of a
  partition) and `levels`; electrical, clocks, routing, DRC and LVS pass. The top's hand-off views
  failed, so the last phase (flat timing, macro check) did not run. `make signoff` ended with 5
  failed and 1 open items (both levels, `bump-sources`, flat timing and the macro check not run).
- The partition's setup comes from its floorplan: the data ports are on the south edge, and the
  read ports' request stages and the row-write head sit at the north edge beside the write
  gathers, 215 um from their pins, since the CDEF pair fills the column above those ports. Scratch
  runs 50 to 52 moved the pair north. With it beside the stripe banks' upper group, setup met
  after the tree (-0.08 ps against run 47's -27.6 ps), but the global route took 17% more wire and
  its repair stood at -45.5 ps when stopped; with the pair at the core's north edge (run 52)
  setup met after the tree as well (+0.46 ps), but the global route ended with an overflow of 225
  after 30 extra rounds, against congestion at the pair's lower edge, the only mouth of its channel. Neither is in the flow yet.
- The ECO stage now holds every cell that its repair leaves alone in place while it legalizes the
  repair's cells: on run 47's routed partition 627 cells changed in place of 1,708, 3,040 nets were
  routed again in place of 5,245, and the router reached 0 violations after one retry on a pin
  without access.

Run 53, `make signoff` at 4e5a3d9 in run 49's build folder, kept every flow stage of run 49 and
ran what run 49 had not: the top's views and hand-off (the view script now times each input
against its own clock, 4e5a3d9), both sign-off runs with the current pending rows and bump map, and
the last phase. It ended `signoff: 4 open, not signed off` with no item failed:

- `tile_column`: SIGNOFF OPEN, 25 checks passed; open `slack`, `clocks`, `electrical` (run 49's
  figures, above).
- `pinnacle_ctx`: SIGNOFF OPEN, 27 checks passed; open `slack` (setup -90.1 ps at SS, hold -5.4 ps
  at FF) and `levels`; `ir` passes (0.99% VDD, 0.96% VSS), and so do electrical, clocks, routing,
  DRC and LVS.
- Flat timing (open): setup -75.2 ps at SS in `func` on the partition's `lr_req_valid` path, hold
  -19.2 ps at FF on the partition's seam outputs into the top's seam registers; shift setup met.
  The macro check, the bump sources and every other project check pass; the partition's final
  floorplan check stays open on its scan-order item.

| Change | Commit | Miss it answers | Evidence so far |
| --- | --- | --- | --- |
| Row-write head takes its load select from the tail flag; gather entry gates open on the port valid (RTL) | fbfe9ef | partition setup on the row-write seam path (-43.1 ps) and at the gather gates (-34.8 ps) | bench, coverage, mutants pass; latencies unchanged; run 49: no row-write seam path among the partition's failing endpoints |
| Response buffers keep two output registers behind a two-way select, so the response ready loads no data register (RTL) | dcd00f4, afc66b7 | partition ready paths (-27.5 ps, -14.9 ps); the top's narrow window on the `*_rsp_ready` pins | bench, coverage, mutants, four-state check and memory map test pass; latencies and throughput unchanged |
| ECO stage repairs slew and capacitance to 20% and 10% margins, and setup to 10 ps | fbfe9ef | partition slew (19 pins); the top's -2.0 ps output setup | run 49: 5 slew pins at sign-off in place of 19, all on clock nets that the repair leaves alone; top electrical passes |
| Partition views carry the partition's own on-chip variation in their setup and hold arcs | 37a1816, 1d9cd3e | the top read partition inputs about 40 ps better at SS than flat timing | run 49: the top's worst setup endpoints are the partition inputs whose own paths miss (`lr_req_valid`); the script fails on the top's own views (APB inputs with reference-pin delays on a second clock) |
| Top tree balanced against the partitions at both corners, with delay stages that drive 100 um of wire | 1d9cd3e | the top's hold at FF into the partitions (registers 29 ps early at FF, 9 ps at SS) | run 49: the top's registers within 8 ps at SS and 7 ps at FF of the partitions' middle; the `*_rsp_ready` hold misses are gone |
| Flat timing reads every net's parasitics and fails on drivers without them | 8c3a232 | the flat hold miss (-20.5 ps), which came from unannotated nets | run 36's data: flat hold met (+2.3 ps at FF), setup -77.7 ps at SS |
| Partition tree buffers kept off the rail past a row's last strap stack | afc66b7 | the partition's VSS drop (0.55%) | run 49: VSS 0.26%, VDD 0.32% (passes) |
| Left-context store registers the frame start before its clear (RTL) | b6f0a9f | setup at the field gate enables after `seq_frame_start` (-39.3 ps, run 44) | run 45 and 47: gone from the failing endpoints, about 1,100 fewer hold buffers; bench case of a request in the pulse's cycle (7f3a695) |
| ECO stage reroutes the signal nets of cells abutting the cells that its repair changes | b6f0a9f | the ECO router's stops on pins without access points (DRT-1231, run 44) | run 49: one stop on the same scan-enable pin, and the retry routed to 0 violations |
| ECO stage runs a second hold pass without the repair's setup guard while hold misses | 76caba3 | hold left by the ECO (-25.6 ps at SS, `scan_in[0]`, run 47) | run 49: one buffer mended `scan_in[0]`; partition hold met at sign-off (+8.1 ps at FF), setup unchanged |
| ECO stage holds the cells that its repair leaves alone while the placer legalizes the repair's cells | 270d216 | the ECO route's slow convergence (run 47: 6,620 violations after five iterations, stopped) | run 49: 627 cells changed, 3,040 nets routed again, 0 violations after 15 iterations |

## Faults mended after run 53

Two design faults were found after run 53, and both are mended (the design review's VF4 and VF5,
`runs/seam_deadlock_powerup.rst`):

- Seam deadlock (5db9738, RTL of the partition). Two neighbouring columns that kept the usage rule
  could stop the block: each had a seam read of the other's row ahead of a stripe read, and a
  stripe beat ahead of its own seam word. The restoration port now holds `lr_req_ready` low while
  the seam read at the head of its input stage waits for its side, so no read is accepted behind
  it. The bench's `seam_deadlock` and `seam_random` cases hang before the change and pass after it.
- Power-up configuration (specification only). With both resets at 8 cycles from power-up, the
  core's configuration receiver could take the APB side's request flop before that flop had taken
  its reset, and run columns under a configuration that nobody wrote. The minimum length of
  `core_rst_n` is now 16 `core_clk` cycles. Every bench run powers up that way from a random start
  state, and the four-state check has the power-up case in both release orders.

With the bench of b07e4f0 the function checks pass at both levels (`signoff run --only
lock,design,bench,mutants,coverage`): mutants caught 28 of 30 and 19 of 20 in `tile_column`, 29 of
30 and 20 of 20 in `pinnacle_ctx`, coverage unchanged. Port latencies and throughput are unchanged.

The layout of the mended RTL took four runs that finished (`runs/partition_route.rst`,
`runs/top_route.rst`); run 59 is the run of record:

- Run 55, `make signoff` on a clean clone of 5db9738 with an empty build folder, built the
  partition (global route +36.6 ps, 0 overflow; detailed route 0 violations; its ECO's route ended
  with 4,204 markers by the router's own count, where sign-off's routing check reads 0 on the same
  database) and signed it off as
  SIGNOFF FAIL, 24 checks passed: setup -3.1 ps at SS in `func` on one of 20,855 endpoints (a
  gather entry's mask into a CDEF SRAM's write data), clock-pin slew at typical 84.4 ps on 22 pins
  of one left-context gate group, and a stale `electrical` row (now removed). Its top stopped at
  the global route with an overflow of 3,436 over `u_col0`'s context port pins: detailed placement
  had pushed that column's port buffers east of their pins into the strip's other buffers. The
  top's placement now puts every port buffer at its pin first (8961f97), and the bump map was
  generated again for the new die, 801.1 x 267.0 um (ff88f8c).
- Run 56, `make signoff` at ff88f8c in a copy of run 55's build folder, ran the partition's
  sign-off again with the bench of b07e4f0 (SIGNOFF OPEN, 25 checks passed; open `slack` and
  `clocks` as in run 55) and built the top on run 55's partition: global route without overflow,
  detailed route 0 violations, and a top that routes, passes DRC, LVS, clocks and static drop
  (0.99% VDD, 0.98% VSS). Its ECO's setup repair turned five slew buffers into hold cells against
  its dont-use list, and sign-off read -332.2 ps of setup and 22 slew pins on them (SIGNOFF FAIL, 25
  passed). The ECO now gives such cells back their former cells (69facb3).
- Runs 57 and 58 (the ECO stage of 69facb3 on run 55's partition and on run 56's top) were stopped
  by a session's end, and the machine was then replaced with an empty build folder.
- Run 59, `make signoff` on a clean clone with an empty build folder, ran every stage of both
  levels, both sign-off runs and every project check, and ended with `make` exit 2 (4 h 01 min).
  It was started at 201a6e7 and restarted once, at its clock tree, at 32c861f, when a change of the
  tree's gate groups (9fac169) was withdrawn; the flow before the tree is the same at both
  commits, and every stage from the tree on ran once at 32c861f. Its partition's ECO repaired to
  25 ps of setup and 15 ps of hold (4fc7360) and its router reached 0 violations. The partition
  meets setup (+4.5 ps at SS) and hold at every corner; its verdict is SIGNOFF FAIL with 25 checks
  passed, only because the `slack` row had nothing under it (now removed), with `clocks` open. The
  top reads SIGNOFF FAIL with 25 checks passed for the same reason on its `electrical` row (now
  removed), with `slack` and `levels` open. No ECO script or metal patch outside the flow exists
  for these layouts: every change went through the flow's own stages.

## Targets and measured results

Layout figures are of the mended RTL, from run 59 (`make signoff` on a clean clone, flow of
32c861f, bench of b07e4f0). Timing is at SS (0.63 V, 100 C) with the 5% derates unless a row says
otherwise.
The release's figures (run 36) are in `doc/release_notes.rst`. The SRAMs' timing views are typical
only, so every timing figure is an estimate.

| Target | Limit | Measured | Run, source |
| --- | --- | --- | --- |
| CDEF accesses per 1,000 cycles | >= 1000 | 1230 | run 59, bench `+test=workload`, sign-off `bench` |
| Restoration accesses per 1,000 cycles | >= 1000 | 1472 | run 59, bench `+test=workload` |
| Context updates per 1,000 cycles | >= 500 | 500 | run 59, bench `+test=workload` |
| Context / CDEF / restoration read latency (cycles) | <= 5 (plan 4 / 5 / 5) | 4 / 5 / 5 (seam words 5) | bench, every run |
| Other port counts (cycles): write to read, seam write to a waiting read, APB access, first APB access after its reset, first core acceptance after a core reset | 6, 8 (first seam row after a frame start; 9 for later rows), 1, 3, 45 to 50 (interface document, Port latency) | 6, 8 (first seam row only), 1, 3, 47 to 49 | bench of b07e4f0, run 59 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | tile_column 28 / 19, pinnacle_ctx 29 / 20 (survivors 5, 29, 105 and 27; runs/mutants.rst) | run 59, sign-off `mutants` |
| Coverage, lines / branches | >= 90% | tile_column 100% / 100%, pinnacle_ctx 99.2% / 99.7% | run 59, sign-off `coverage` |
| Partition cells (synthesis) | plan 52,000 (size check to 78,000; statement estimate 26,000) | 51,595 | run 59, sign-off `size` |
| Top cells, own logic | plan 4,000 (size check to 6,000; statement estimate 10,000) | 3,397 (3,677 with buffers and ties) | run 59, sign-off `size` |
| Partition die / core | 38,000 um2 at most | 36,233 um2 (156.2 x 231.9 um) | run 59 |
| Top die | 223,000 um2 at most, 3:1 | 801.1 x 267.0 um, 213,915 um2 | run 59 |
| Partition utilization (routed) | 53% +- 1 | 52.98% | run 59, `check-utilization` |
| Partition setup WNS | >= 0 | `func`: +4.5 ps SS, +107.4 ps TT, +160.4 ps FF; `shift`: met at every corner | run 59, sign-off `slack` |
| Partition hold WNS | >= 0 | +31.3 ps SS, +21.0 ps TT, +10.5 ps FF, both modes | run 59, sign-off `slack` |
| Top setup WNS | >= 0 | `func`: -16.4 ps SS (open; 4 outputs `colN_rw_ready` behind hold-cell output buffers, and -3.9 ps on 11 `rw_data` inputs), +109.0 ps TT, +167.2 ps FF; `shift`: met at every corner | run 59, sign-off `slack` |
| Top hold WNS | >= 0 | +13.7 ps SS, +3.6 ps TT, -21.3 ps FF (open; 40 partition inputs from the top's ports), both modes | run 59, sign-off `slack` |
| Flat timing (top with its four partition copies) | >= 0 | setup -54.1 ps at SS in `func` (open, inside `u_col0` on a row-write input with hold cells from both levels; the top's own endpoints +10.3 ps), met in `shift`; hold met in both modes (+3.0 ps at FF) | run 59, `check-flat-timing` |
| Slew / capacitance at SS | 320 ps / Liberty | met at both levels | run 59, sign-off `electrical` |
| Static IR drop, partition | <= 0.4% each rail | 0.29% | run 59, sign-off `ir` |
| Static IR drop, top | <= 1.6% each rail | 0.99%, from the bump map of ff88f8c | run 59, sign-off `ir` |
| Clock-pin slew at typical / port-register offset | 60 ps / 50 ps | partition 81.5 ps (fails, 25 pins, worst on a left-context gate group) / within 48.3 ps; top 14.3 ps / within 9.8 ps | run 59, sign-off `clocks` |
| Partition insertion delay and skew | - | mean arrival 371 ps at SS and 243 ps at FF, skew 87.5 ps | run 59, sign-off `clocks` figures |
| Hold buffers, partition | a few hundred (review's aim) | 242 after the tree, 18 more at the global route and 2,608 in the ECO, whose hold repair works to 15 ps (10,473 in run 22) | run 59 |
| Router violations, DRC, LVS | 0, pass, pass | partition 0, pass, pass; top 0, pass, pass | run 59, sign-off `routing`, `drc`, `lvs` |
| SLVT share | <= 35% | 10.70% partition, 9.84% top | run 59, `check-slvt-*` |
| Power at typical on the workload | - | 96.0 mW a partition, 422.4 mW the block | run 59, sign-off `power` |
| Scan chains | 8 a partition, 2 in the top | 8 a partition, shifted on the final netlist (`scan-shift-tile_column` passes); 34 chains through the top shifted on the final netlists (`scan-shift-pinnacle_ctx` passes) | run 59, `scan-shift-*`, `check-floorplan-final-*` |

## Closed

Figures of the mended RTL are from run 59 unless a line says otherwise; older lines name their run.

- The seam deadlock of VF4 (5db9738) and the power-up configuration of VF5 (core reset minimum 16
  cycles), each with bench tests that fail before the mend and pass after it; both sign-off runs
  of run 59 ran that bench (bench, coverage, mutants, gate-level simulation pass at both levels).
- The partition meets setup (+4.5 ps at SS) and hold (+10.5 ps at FF) at every corner in both
  modes, with slew, capacitance and fanout, static drop (0.29%), routing, DRC and LVS passing, and
  its final floorplan check, utilization (52.98%), SLVT, clock report and scan shift pass.
- The top routes with no global-route overflow and 0 router violations, and routing, DRC, LVS,
  electrical, clocks and static drop (0.99% from the bump map of ff88f8c) pass at sign-off;
  `bump-sources`, the top's final floorplan check, SLVT, clock report, scan shift and the macro
  check pass.
- Flat hold is met at both corners in both modes (+3.0 ps at FF inside `u_col1`; run 56 read
  -0.8 ps), with the partition's ECO hold margin of 15 ps.
- `make signoff` runs both levels from a clean clone with an empty build folder through every
  stage, both sign-off runs and every project check (run 59, one restart at its clock tree).
- The ECO stage puts back cells that its setup repair turned into hold cells (two at run 59's
  top), and its pass without the setup guard takes only endpoints with 100 ps of setup slack.
- CI holds the top's floorplan and grid to the north-east keep-out (`check-floorplan-early-pinnacle_ctx`
  on the top's floorplan database; it fails on a strap piece and a buffer put into the corner).
- The partition's gated branches do not cross an SRAM stack, and its port registers stand within
  48.3 ps of their mean (bar 50 ps).
- Views of both levels, one session a corner, with the shift arcs kept under `test_mode`, and
  the hand-off folders of both levels (run 59).
- `make signoff` resumes by content stamps and prints a verdict for each level and check;
  `runs/signoff.csv` holds its record (run 59).

## Open

Each miss stands in `signoff/pending` with its figure and cause. Neither level is signed off.

- `tile_column` clocks: clock-pin slew at typical 81.5 ps on 25 pins, worst on a left-context gate
  group of 32 registers whose M2 and M3 wire is resistive. Smaller groups (20 um, 9fac169) left a
  hold miss of -28.0 ps after the tree, and a second driver in the ECO stage stopped its repair
  (EST-0104), so neither is in the flow.
- `pinnacle_ctx` slack: setup -16.4 ps at SS on the four `colN_rw_ready` outputs behind hold-cell
  output buffers; the flow gives those buffers BUFx4f since 07bbd70 (in a scratch session on run
  59's top this met the outputs and left -5.0 ps on `rw_data` inputs), and no run of record has
  that placement yet. Hold -21.3 ps at FF on 40 partition inputs from the top's ports
  (`*_rsp_ready`, `ctx_req_valid`), with 26 to 43 ps of setup slack; one of the kit's hold cells
  there cost about 108 ps of setup at SS, and flat timing reads these paths met.
- `pinnacle_ctx` levels: open while the partition is not signed off.
- Flat timing: setup -54.1 ps at SS inside the partition copies on row-write inputs, where the top
  and the partition each add a hold cell (HB4xp67, 110 to 125 ps at SS) to the same input.
- The hold margin of the partition's ECO (15 ps) added 2,608 hold cells, against the review's aim
  of a few hundred hold buffers.
- A useful-skew step in the ECO stage (scratch run 54) is not in the flow.
- Freedom from deadlock under the usage rules rests on an argument, the bench's random frames and a
  small model (runs/seam_deadlock_powerup.rst).

## Known weaknesses

- Neighbouring columns can deadlock through the seam SRAMs if the tile engines break the usage
  rules of the design review's VF2 and VF6 (a column ends its seam reads of a row on both sides
  before it offers the next row's seam writes or seam reads), which the design does not check.
  Freedom from deadlock with the rules kept rests on the interface document's argument, the bench's
  random frames and a small model, not on a proof at the block's size.
- A row read right after its own column's row-write beats can take 7 to 20 cycles while the beats
  wait for gather entries. Three or four rows written in turn at unaligned positions took 313
  cycles for 40 beats. The interface allows both.
- At the release three mutants survived (5, 105 and 26 in runs/mutants.rst), because they change
  only what the documents leave free. The draw of dcd00f4 leaves nine survivors at the two levels,
  two of them the same sites and the others changing nothing that a port can show (one of them
  settled by a proof on a scratch model). The bench cannot see the gather entries, so the held read
  cycles are checked in the stated cases only.
- At the release the row-write seam path (`u_rw.seam_addr` to `u_rw.seam_data`) went from the head
  register in the south strip to the write gathers' acceptance logic at the north end of the
  stripe stack and back within one cycle, about 240 ps of wire at SS. Since fbfe9ef the acceptance
  reaches only the head's gate and flags; the path from the head north to the gathers remains,
  and in run 49 it is not among the failing endpoints (runs/partition_route.rst).
- The top's hold at FF on input ports that pass one buffer into a partition: at the release the
  top's delay chain scaled from SS to FF unlike the partition's clock. Since 1d9cd3e the chain
  meets the partitions at both corners on the estimate (run 42), but with views that carry the
  partition's variation the `*_rsp_ready` pins still miss hold at FF (-21.3 ps in run 59, with 26
  to 43 ps of setup slack at SS), where flat timing reads them met. The kit's hold cells are too
  coarse for that window: on run 59's top one repair at such a pin cost about 108 ps of setup.
- The ECO stage estimates the nets that it changes from a global route made in its session, 12 to
  17% light in wire capacitance on the median, which it scales by 1.15; on run 32 it read -27.8 ps
  where the extraction after its route read -43.1 ps, and 19 pins stayed over the slew limit. It
  keeps slew, capacitance and setup margins since fbfe9ef; in run 49 its setup estimate (-63.1 ps) came within 2 ps of sign-off's (-61.3 ps), and on the top its hold estimate (+10.0 ps) read 15 ps better than sign-off's (-5.4 ps at FF). Its setup repair removes no buffer, since a buffer removal ended
  in a segmentation fault of the repair (a68e39c). On run 32's top its incremental global route
  wrote its congestion report to a file with a garbled name in the checkout's root.
- The tree hook's delay buffers hang on the branch net that they delay, with no limit on its loads:
  in run 49 one BUFx12f drove 14 of them over about 100 um, and two of their inputs read 323 ps of
  slew at SS (limit 320 ps). Its gate groups are sized on the placement estimate, and one group's
  routed leaf read 73.4 ps of clock slew at typical (bar 60 ps).
- The chains are stitched in clock-gate order at placement, and the tree's gate copies then split
  22 of those runs (291 changes of gate against the check's bound of 280). Re-ordering after the
  tree passed the bound but cost 16 ps of setup at global route (run 37 against its control, run
  39), so it is not in the flow.
- Every partition input needs 40 to 60 ps of hold delay a bit, because its minimum delay of 0
  counts from a reference register and the derates apply below the common clock point. The
  partition's port buffers are the kit's hold cells for that reason.
- In run 59's layout the top's output ports are driven through the kit's hold cells (`HB2xp67`, 58
  ps at SS on `col1_rw_ready`), which costs output setup where a partition output uses its whole
  budget; the flow gives them BUFx4f since 07bbd70.
- Both levels add hold delay to the same partition inputs, each against its own budget: in run 59
  a row-write input passed the top's hold cell, its port buffer, the partition's ECO hold cell and
  the partition's port buffer (about 390 ps at SS), and flat timing missed setup by 54.1 ps there.
- Flat timing judges each port of the top against the mean clock arrival of every register in the
  flat design, most of them inside the partitions, so its port figures differ from the two levels'
  own (see `check-flat-timing`).
- The via pitches of the grids above M6 come from notes and a windowed DRC, not from a full run.
- The ECO stage's router counts markers that sign-off's routing check does not: run 55's partition
  ECO held at 4,204 markers (spacing, end-of-line and shorts, many against `VSS`) through its last
  50 iterations, about 50 minutes, where sign-off's check, which runs the router's checker afresh
  on the same database, read 0. We have not read why. Run 59's partition ECO reached 0 markers.
- The setup repair of the ECO stage turned buffers into hold cells on the top (five in run 56,
  two in run 59) although the hold cells were dont-use; the stage now puts such cells back
  (69facb3), but the repair's reason for choosing them is not known.
- A second driver for a slow gate group (the clock-pin slew miss) stopped the repair after it with
  EST-0104 in the ECO stage, so the gate groups keep their size from the placement estimate.
- Flat timing prints about 270 pairs of warnings a corner and mode (`object 'NULL' not found`, `net
  'NULL' not found`): the drivers that the timer lists as unannotated include output pins on no
  net, and the check's count of their loads (`scripts/timing_inputs.tcl`) asks for the loads of a
  null net, finds none and leaves them out, as it should; the warnings are noise.

## Requirements

- The `signoff` command of this machine (the project's sign-off; only SIGNOFF PASS signs off).
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
  Verilator, Icarus Verilog, Python 3, GNU make, and `xvfb-run` for the layout picture.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels (design, bench, mutants, coverage), the Icarus four-state run, the partition flow through placement, the early constraint checks of both levels, the partition's floorplan check, the top through its floorplan on the placed partition's views with the top's floorplan check (keep-out cells, rows and grid shapes, outline, channels, macro rules), the withdrawn-shape check, and the memory map test |
| `make kit` | the run-time ASAP7 platform under `build/kit`, without the withdrawn 256x128 shape |
| `make place-LEVEL`, `make final-LEVEL` | a level through placement, or through routing, the ECO stage and the final report |
| `make views-LEVEL` | the level's views from its final database under `build/LEVEL/abstract`: abstract LEF, Liberty at the slow, typical and fast corners (one session a corner, shift arcs under `test_mode` conditions), netlists with and without physical cells, and the SDC of each mode |
| `make handoff`, `make handoff-LEVEL` | the views of both levels, or of one, with the final GDS and a SPEF for each corner (copies of the one extraction) under `build/LEVEL/handoff`, and a `MANIFEST` with the commit, the run and each file's checksum and source |
| `make signoff` | both levels from this checkout to GDS in phases that resume after a stop, the sign-off command on each (with `--record` unless `SIGNOFF_RECORD=` is given), and the project's own checks, with a verdict line for each at the end; it takes hours and runs outside CI |
| `make bench` | the bench alone, through the sign-off command |
| `make memory-map-test` | every logical row, context word, left-context entry and seam word written and read through the top's ports on the RTL (Icarus), with each sample checked at its place in the memory map. Its tables are generated from the memory map document. It runs in `make ci` and `make signoff`. |
| `make image` | the pictures of the routed top (above) and of the routed partition (`doc/tile_column_routed.png`) |

`make kit` runs `scripts/setup_kit.sh`, which builds the run-time ASAP7 platform under
`build/kit/asap7` from the installed one, and every flow step reads that copy. It links each file
of the installed platform but leaves out the LEF, Liberty and Verilog model of the withdrawn 256x128
SRAM (`fakeram_256x128`), and it fails if any linked file still names that shape. Other targets run
it first whenever the script or `FLOW_HOME` has changed.

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level bench, the plain-write SRAM models, the four-state check, the scan shift benches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hooks by level |
| `scripts/` | kit set-up, macro check, floorplan check, flat timing, SLVT share, utilization, clock report, bump map, scan shift, layout picture |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `doc/` | specification, interface, memory map, integration notes, release notes, design review, layout pictures |
| `runs/` | the run table and records |
| `tests/` | test inputs that the project writes (`tests/cases/`: the bench's cases and the memory map tables) and the memory map test |
| `mk/` | make rules of the hand-off views and of the memory map test, included by the Makefile |
