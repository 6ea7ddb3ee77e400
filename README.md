# Pinnacle-CTX

Pinnacle-CTX is the superblock context and loop-filter line-buffer store of a 6K AV1 decoder. Four
hardened tile-column partitions (`tile_column`, one per decoder pipeline, up to 1,536 luma samples
wide at 10-bit 4:2:0) sit in a row under a top level (`pinnacle_ctx`) that holds the APB register
file, the seam buffers of the three tile-column boundaries and the superblock-row sequencer. It is
built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) on the memory release that withdraws the 256x128
SRAM: each former 256x128 is two `fakeram_256x64` at one address, twelve per partition.

<img src="doc/pinnacle_ctx_routed.png" alt="Routed top" width="480">

The routed top of run 60 (`make image` on its final database): four partitions with 12 um
channels, the top's logic and the seam SRAM pairs in the band above them, the north-east keep-out
and the empty east sixth below it. The routed partition of the same run is in
`doc/tile_column_routed.png`.

## Status: not signed off

Neither level reaches SIGNOFF PASS. Release 1.0 is commit 0fa4f4c on main, tagged `v1.0`; its
figures (run 36) are in `doc/release_notes.rst`. The layout of record is run 60, `make signoff`
at e2ef4a8 in the build folder of run 59 (`make signoff` on a clean clone with an empty build
folder). Its content stamps kept run 59's partition up to its detailed route, so run 60 ran the
partition's ECO stage (a09fdea; the later commits change only the top's tree hook), its final
stage, views and sign-off, and the whole top from synthesis, both sign-off runs and every project
check. `make` at e2ef4a8 and at every later commit builds the layout that these figures describe.
No ECO script or metal patch exists outside the flow's own stages. Every miss stands in
`signoff/pending`; the history of the runs is in `runs/runs.rst` and the records it names.

| Level | Sign-off verdict, run 60 | What is open |
| --- | --- | --- |
| `tile_column` | SIGNOFF FAIL: 25 checks passed; failed `slack`, `clocks` | `slack`: setup -5.7 ps at SS on one input path. `clocks` failed only because its pending row had nothing under it any more (clock-pin slew 57.5 ps against 60 ps); the row is removed |
| `pinnacle_ctx` | SIGNOFF OPEN: 26 checks passed; open `slack`, `levels` | `slack`: setup -12.5 ps at SS on the partition input that misses inside the partition, hold -3.7 ps at FF on four response-ready inputs; `levels` while the partition is open |

Flat timing is open: setup -14.6 ps at SS (the partition's own input miss) and hold -11.9 ps at FF
on `col1_lr_rsp_ready`. Every other project check of run 60 passes.

## Targets and measured results

Layout figures are from run 60 (`make signoff` at e2ef4a8, partition ECO of a09fdea, bench of
b07e4f0). Timing is at SS (0.63 V, 100 C) with the 5% derates unless a row says otherwise.
The release's figures (run 36) are in `doc/release_notes.rst`. The SRAMs' timing views are typical
only, so every timing figure is an estimate.

| Target | Limit | Measured | Run, source |
| --- | --- | --- | --- |
| CDEF accesses per 1,000 cycles | >= 1000 | 1230 | run 60, bench `+test=workload`, sign-off `bench` |
| Restoration accesses per 1,000 cycles | >= 1000 | 1472 | run 60, bench `+test=workload` |
| Context updates per 1,000 cycles | >= 500 | 500 | run 60, bench `+test=workload` |
| Context / CDEF / restoration read latency (cycles) | <= 5 (plan 4 / 5 / 5) | 4 / 5 / 5 (seam words 5) | bench, every run |
| Other port counts (cycles): write to read, seam write to a waiting read, APB access, first APB access after its reset, first core acceptance after a core reset | 6, 8 (first seam row after a frame start; 9 for later rows), 1, 3, 45 to 50 (interface document, Port latency) | 6, 8 (first seam row only), 1, 3, 47 to 49 | bench of b07e4f0, run 60 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | tile_column 28 / 19, pinnacle_ctx 29 / 20 (survivors 5, 29, 105 and 27; runs/mutants.rst) | run 60, sign-off `mutants` |
| Coverage, lines / branches | >= 90% | tile_column 100% / 100%, pinnacle_ctx 99.2% / 99.7% | run 60, sign-off `coverage` |
| Partition cells (synthesis) | plan 52,000 (size check to 78,000; statement estimate 26,000) | 51,595 | run 60, sign-off `size` |
| Top cells, own logic | plan 4,000 (size check to 6,000; statement estimate 10,000) | 3,397 (3,677 with buffers and ties) | run 60, sign-off `size` |
| Partition die / core | 38,000 um2 at most | 36,233 um2 (156.2 x 231.9 um) | run 60 |
| Top die | 223,000 um2 at most, 3:1 | 801.1 x 267.0 um, 213,915 um2 | run 60 |
| Partition utilization (routed) | 53% +- 1 | 52.98% | run 60, `check-utilization` |
| Partition setup WNS | >= 0 | `func`: -5.7 ps SS (open, one input path), +88.0 ps TT, +144.2 ps FF; `shift`: met at every corner | run 60, sign-off `slack` |
| Partition hold WNS | >= 0 | +29.7 ps SS, +16.2 ps TT, +6.8 ps FF, both modes | run 60, sign-off `slack` |
| Top setup WNS | >= 0 | `func`: -12.5 ps SS (open; 4 `lr_req_row[1]` inputs, the partition's own miss carried by its view; outputs +59.2 ps), +92.6 ps TT, +154.0 ps FF; `shift`: met at every corner | run 60, sign-off `slack` |
| Top hold WNS | >= 0 | +31.4 ps SS, +16.8 ps TT, -3.7 ps FF (open; 4 response-ready inputs from the top's ports), both modes | run 60, sign-off `slack` |
| Flat timing (top with its four partition copies) | >= 0 | setup -14.6 ps at SS in `func` (open, the partition's `lr_req_row[1]` input), met in `shift`; hold -11.9 ps at FF in both modes (open, `col1_lr_rsp_ready`), +29.7 ps at SS | run 60, `check-flat-timing` |
| Slew / capacitance at SS | 320 ps / Liberty | met at both levels | run 60, sign-off `electrical` |
| Static IR drop, partition | <= 0.4% each rail | 0.29% VDD, 0.26% VSS | run 60, sign-off `ir` |
| Static IR drop, top | <= 1.6% each rail | 0.99% VDD, 0.98% VSS, from the bump map of ff88f8c | run 60, sign-off `ir` |
| Clock-pin slew at typical / port-register offset | 60 ps / 50 ps | partition 57.5 ps (met) / within 48.8 ps; top 35.3 ps / within 22.3 ps | run 60, sign-off `clocks` |
| Partition insertion delay and skew | - | mean arrival 371 ps at SS and 243 ps at FF, skew 87.6 ps | run 60, sign-off `clocks` figures |
| Hold buffers, partition | a few hundred (review's aim) | 242 after the tree, 18 more at the global route and 2,608 in the ECO, whose hold repair works to 15 ps (run 59; run 60's ECO repairs the same database with the same settings) | run 59, run 60 |
| Router violations, DRC, LVS | 0, pass, pass | partition 0, pass, pass; top 0, pass, pass | run 60, sign-off `routing`, `drc`, `lvs` |
| SLVT share | <= 35% | 10.70% partition, 6.79% top | run 60, `check-slvt-*` |
| Power at typical on the workload | - | 96.2 mW a partition, 423.1 mW the block | run 60, sign-off `power` |
| Scan chains | 8 a partition, 2 in the top | 8 a partition, shifted on the final netlist (`scan-shift-tile_column` passes); 34 chains through the top shifted on the final netlists (`scan-shift-pinnacle_ctx` passes) | run 60, `scan-shift-*`, `check-floorplan-final-*` |

## Closed

Figures are from run 60 unless a line says otherwise.

- The seam deadlock of VF4 (5db9738) and the power-up configuration of VF5 (core reset minimum of 16
  cycles), each with bench tests that fail before the mend and pass after it; both sign-off runs
  ran that bench (bench, coverage, mutants and gate-level simulation pass at both levels).
- Partition clock-pin slew at typical: 57.5 ps on 9,809 pins against 60 ps. The ECO stage gives a
  clock leaf net whose pins read over 50 ps at SS on its extraction a second driver for the
  farther half of its sinks (nine gate groups of 32 registers in run 60).
- The partition meets hold at every corner in both modes (+6.8 ps at FF), setup at TT and FF and in
  `shift`, slew, capacitance and fanout, static drop (0.29%), routing, DRC and LVS, and its final
  floorplan check, utilization (52.98%), SLVT, clock report and scan shift pass.
- The top's outputs meet setup (+59.2 ps at SS) behind BUFx4f output buffers. The top routes with no
  global-route overflow and 0 router violations; routing, DRC, LVS, electrical, clocks and static
  drop (0.99% from the bump map of ff88f8c) pass, and so do `bump-sources`, the top's final
  floorplan check, SLVT, clock report, scan shift and the macro check.
- The top's tree balances its registers 22 ps after the partitions' middle on the placement
  estimate; at sign-off they stand 12.1 ps after it at FF (clock report; run 59: 22.4 ps before
  it), and the top's hold at FF on the partitions' response-ready inputs is -3.7 ps (run 59:
  -21.3 ps).
- The ECO stage puts back cells that its setup repair turned into hold cells, and its pass without
  the setup guard takes only endpoints with 100 ps of setup slack.
- CI holds the top's floorplan and grid to the north-east keep-out (`check-floorplan-early-pinnacle_ctx`
  on the top's floorplan database; it fails on a strap piece and a buffer put into the corner).
- The partition's gated branches do not cross an SRAM stack, and its port registers stand within
  48.8 ps of their mean (bar 50 ps).
- Views of both levels, one session a corner, with the shift arcs kept under `test_mode`, and the
  hand-off folders of both levels.
- `make signoff` resumes by content stamps and prints a verdict for each level and check;
  `runs/signoff.csv` holds its record (run 60).

## Open

Each miss stands in `signoff/pending` with its figure and cause. Neither level is signed off.

- `tile_column` slack: setup -5.7 ps at SS on one input path (`lr_req_row[1]` to
  `u_lr_read.head_kind[1]`). The ECO's setup repair read +18.0 ps before the stage split its nine
  clock leaf nets, and no repair times the split nets; run 59, without the split, read +4.5 ps.
  Why this path lost 24 ps between the ECO's reading and sign-off has not been read.
- `pinnacle_ctx` slack: the same input miss in the four partition copies (-12.5 ps at SS), and
  hold -3.7 ps at FF on four response-ready inputs, where the ECO's setup repair made the port
  buffer of `col1_lr_rsp_ready` a BUFx3 (HB3xp67 before); the tree hook's rule that gives such
  buffers back their cells does not reach the ECO stage.
- `pinnacle_ctx` levels: open while the partition is not signed off.
- Flat timing: setup -14.6 ps at SS (the partition's input miss) and hold -11.9 ps at FF on
  `col1_lr_rsp_ready` (run 59: +3.0 ps), the port buffer above.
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
- The top's hold at FF on input ports that pass one buffer into a partition: the input budgets
  count from the mean of the top's registers, and the check carries the 5% derates over the whole
  latency of the top's tree and the partition's, with no common-path credit, so these inputs hold
  only where the top's registers come after the partitions' middle. The top's tree is balanced on
  the placement estimate, and the routed tree came 16 ps (run 59) and 6 ps (run 60) earlier than
  the estimate at FF; the 22 ps offset is set from run 59's figure. The kit's hold cells take about
  2 ps of setup at SS for each ps of hold at FF, too coarse for these inputs' window.
- The ECO stage estimates the nets that it changes from a global route made in its session, 12 to
  17% light in wire capacitance on the median, which it scales by 1.15; on run 32 it read -27.8 ps
  where the extraction after its route read -43.1 ps, and 19 pins stayed over the slew limit. It
  keeps slew, capacitance and setup margins since fbfe9ef; in run 49 its setup estimate (-63.1 ps) came within 2 ps of sign-off's (-61.3 ps), and on the top its hold estimate (+10.0 ps) read 15 ps better than sign-off's (-5.4 ps at FF). Its setup repair removes no buffer, since a buffer removal ended
  in a segmentation fault of the repair (a68e39c). On run 32's top its incremental global route
  wrote its congestion report to a file with a garbled name in the checkout's root.
- The tree hook's delay buffers hang on the branch net that they delay, with no limit on its loads:
  in run 49 one BUFx12f drove 14 of them over about 100 um, and two of their inputs read 323 ps of
  slew at SS (limit 320 ps). Its gate groups are sized on the placement estimate; the ECO stage
  splits the groups whose routed leaves are slow (nine in run 60), after its repairs and without
  timing the split nets again.
- The chains are stitched in clock-gate order at placement, and the tree's gate copies then split
  22 of those runs (291 changes of gate against the check's bound of 280). Re-ordering after the
  tree passed the bound but cost 16 ps of setup at global route (run 37 against its control, run
  39), so it is not in the flow.
- Every partition input needs 40 to 60 ps of hold delay a bit, because its minimum delay of 0
  counts from a reference register and the derates apply below the common clock point. The
  partition's port buffers are the kit's hold cells for that reason.

- Both levels add hold delay to the same partition inputs, each against its own budget: in run 59
  a row-write input passed the top's hold cell, its port buffer, the partition's ECO hold cell and
  the partition's port buffer (about 390 ps at SS), and flat timing missed setup by 54.1 ps there.
  In run 60, with the top's registers later, the top added no hold cell there (flat setup -14.6
  ps, on another input).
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
- The ECO stage's setup repair may resize a top port buffer into a partition to a faster cell
  (`col1_lr_rsp_ready` in run 60, HB3xp67 to BUFx3), which costs hold at FF; the tree hook gives
  such buffers back their cells where hold is short, the ECO stage does not.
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
