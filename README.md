# Pinnacle-CTX

Pinnacle-CTX is the superblock context and loop-filter line-buffer store of a 6K AV1 decoder. Four
hardened tile-column partitions (`tile_column`, one per decoder pipeline, up to 1,536 luma samples
wide at 10-bit 4:2:0) sit in a row under a top level (`pinnacle_ctx`) that holds the APB register
file, the seam buffers of the three tile-column boundaries and the superblock-row sequencer. It is
built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) on the memory release that withdraws the 256x128
SRAM: each former 256x128 is two `fakeram_256x64` at one address, twelve per partition.

![Routed top](doc/pinnacle_ctx_routed.png)

The routed top of run 32 (`make image`; the flow's final database, not yet signed off): four
partitions with 12 um channels, the top's logic and the seam SRAM pairs in the band above them,
the north-east keep-out and the empty east sixth below it.

## State

The design is in its second pass and is **not signed off**. Both levels were routed to GDS on the
RTL before the freeze (a511137), and a full sign-off run of each was made. The RTL is **frozen at
6ce5a78**, which makes the changes that the first routed partition called for (see the
specification's RTL freeze section). The frozen RTL's partition has been routed and run through
sign-off once (run 32, below, with SIGNOFF FAIL); its top has been routed to GDS on it, and has
not been run through sign-off.

`make signoff` has been started three times from a clean checkout with an empty build folder, and
none has finished. Run 28 (b0c118b) stalled in the partition's detailed route at 367 violations
under the context port's pins; the flow now takes the kit's `HB4xp67` hold cells (f392f67). Run 30
(7b0717b) took the frozen RTL's partition to GDS with -72.9 ps on 1,123 endpoints on the
extraction; its final report stopped on a fault of its own script (runs/partition_route.rst).

Run 32 (`make signoff` on a clean clone of ff2a766 with an empty build folder) is the furthest. It
was resumed with the later commits, each time after checking that only the stamps of the stages
that those commits change had moved (last at 85f8c0b, where only the ECO stage's stamp changed).
Its partition went through the ECO stage of 85f8c0b, the finish stage, its views and a complete
sign-off run:

- **`tile_column`: SIGNOFF FAIL**, 24 checks passed; failed: `clocks`, only because the pending row
  of the clocks had nothing left under it (every clock pin within 60 ps at typical, worst 52.5 ps;
  port registers within 21.5 ps of their mean); open: `slack` (setup -43.1 ps at SS in `func`,
  112 of 20,838 endpoints, TNS -0.85 ns; every other mode and corner met, hold met everywhere,
  +9.5 ps worst at FF), `electrical` (19 pins over the 320 ps slew limit at SS, worst 374.5 ps) and
  `ir` (VSS 0.55% against 0.4%, VDD 0.35%). Routing, DRC, LVS, grid, equivalence, bench,
  gate-level simulation, coverage, mutants and the timing-constraint checks pass.
- The project's checks on it: SLVT 12.40%, utilization 52.29%, the clock report, scan shift, the
  memory map test and the four-state check pass; the final floorplan check fails its scan-order
  item (291 changes of clock gate along the chains against at most 280 for 132 gates).
- The top was then built on the partition's views: global route without overflow (setup -68.8 ps
  at SS, hold -8.3 ps at FF on the estimate, 8,911 cells), and its detailed route held at 82
  violations for two iterations in a 2 x 6 um window of the south port strip under `u_col0`'s
  context pins, and was stopped. The core grid's M5 straps stood over about a quarter of the
  column pins in that strip; the grid now leaves them out of the strip (aede404). Rebuilt from its
  floorplan with it (`make final-pinnacle_ctx` in run 32's clone), the top's detailed route ended
  with 0 violations in ten iterations, its ECO with 0, and the flow's own final report read setup
  -0.27 ps at SS (one endpoint), +150.1 ps at FF, hold +28.1 ps at SS and -8.9 ps at FF (TNS
  -64.4 ps; the ECO's hold repair had stopped at -8.8 ps on `u_col1/ctx_rsp_ready`), 9,101 cells, 0
  router violations
  (runs/top_route.rst). The top's views, its sign-off run, flat timing and the hand-off of run 32
  have not run yet; `make signoff` resumed in run 32's clone takes them next.

Found and fixed on the way (each with its record):

- the ECO stage timed the nets that its repair made or changed on wire-load models (only the SPEF
  was read), so on run 32 it made the partition worse (-499.0 ps, then -194.3 ps in a scratch ECO).
  It now routes the block globally in its session, estimates every net from that route with the
  layers' capacitance at 1.15 times the kit's, reads the SPEF over the estimate, repairs without
  buffer removal, and takes the incremental route's guides for the changed nets (a68e39c, a261006,
  85f8c0b). On run 32 the final report then read -43.1 ps (TNS -0.85 ns) against -34.3 ps (TNS
  -1.43 ns) before the ECO, with hold and 270 of 289 electrical misses mended;
- the flow's `global_connect` skips do-not-touch cells, so the clock tree's 925 buffers had their
  supply pins on no net; the finish stage connects them and stops if any supply pin is left open
  (a333682);
- threshold-voltage swaps keep their wires in the ECO, and nets that the detailed route leaves with
  violations are routed again (c426d2a, 6becdc1);
- a rehearsal of the top's stages on run 30's views found the top's flow mode timing the partition
  model's test-mode reset bypass at the functional period (now bounded by the shift period in the
  flow mode only, 5d63fb9) and the top's global route stopping on an overflow of two tracks at a
  10% reserve (now 8%, b83879c); runs/top_route.rst;
- the estimate at global route reads signal wire capacitance about 15% below the extraction
  (median of 12,437 nets on run 30); a global route with the estimate's capacitance scaled by 1.15
  spent 507 more cells without a better estimate on the kit's figures (run 33, scratch), so it is
  not in the flow.

The figures below are from runs 16 and 18 unless a row names another run; the partition's come from run 32's sign-off run.

The partition's grid has coarser M5 straps over the bank SRAMs and no halo round them
(ad69eab). The global route cleared overflow in eight rounds with it (runs 27 and 28); on run 32
the sign-off `ir` check read 0.35% on VDD and 0.55% on VSS, both worst at one large clock buffer
of the tree's register branch, whose VSS spot is not yet analysed. The
top's tree hooks (tried on run 16's views) and its grid and bump map (estimated on run 18's
database) were made in scratch folders and wait for the top's rebuild. Every miss stands in
`signoff/pending` with its figure.

Routed figures of the partition come from run 32 (frozen RTL, `make signoff` resumed to
85f8c0b) where a row names it; the top's come from run 18 (RTL a511137, 5a88870 and the settings
of the commits after it, with its tree built against the views of the globally routed partition),
since the frozen RTL's top has not finished its route. The SRAMs' timing views
are typical only, so every timing figure is an estimate.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| CDEF accesses per 1,000 cycles | >= 1000 | 1231 | bench `+test=workload`, 6ce5a78 |
| Restoration accesses per 1,000 cycles | >= 1000 | 1470 | bench `+test=workload`, 6ce5a78 |
| Context updates per 1,000 cycles | >= 500 | 500 | bench `+test=workload`, 6ce5a78 |
| Context read latency (cycles) | <= 5 (plan 4) | 4 | bench of 8d4ceda, every run |
| CDEF read latency (cycles) | <= 5 (plan 5) | 5 | bench of 8d4ceda, every run |
| Restoration read latency, stripe row / seam word (cycles) | <= 5 (plan 5) | 5 / 5 | bench of 8d4ceda, every run / the runs with seam reads |
| Other port counts (cycles): write to read, seam write to a waiting read, APB access, first APB access after its reset, first core acceptance after a core reset | 6, 8, 1, 3, 45 to 50 (interface document, Port latency) | 6, 8, 1, 3, 45 to 50 | bench of 8d4ceda, the reset count over `reset_core` seeds 1 to 26 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | tile_column 29 / 19, pinnacle_ctx 29 / 20 (survivors 5, 105 and 26, runs/mutants.rst) | sign-off `mutants`, bench of this commit on 6ce5a78 |
| Coverage, lines / branches | >= 90% | tile_column 100% / 100%, pinnacle_ctx 99.2% / 99.7% | sign-off `coverage`, 6ce5a78 |
| Partition cells (synthesis) | statement 26,000, plan 52,000 (size check to 78,000) | 51,904 on the frozen RTL (47,947 before the freeze) | run 19, 6ce5a78 |
| Top cells, own logic (synthesis) | statement 10,000, plan 3,700 (`cells` entry 4,000, size check to 6,000) | about 3,680 (3,677 in run 18 on the same top RTL) | run 12, 7016291 |
| Partition utilization (routed) | 53% +- 1 | 52.29% | run 32, `check-utilization` |
| Partition die | plan about 140 x 205 um core | 156.4 x 231.7 um | run 16 |
| Top die | 3:1 | 800.3 x 266.8 um | run 18 |
| Partition setup WNS, routed | >= 0 | -43.1 ps at SS in `func` (open; 112 endpoints, TNS -0.85 ns, the row-write seam path); +61.3 ps at typical, +106.9 ps at FF; `shift` met at every corner | run 32 (85f8c0b), sign-off `slack` |
| Partition hold WNS, routed | >= 0 | +24.3 ps at SS, +15.5 ps at typical, +9.5 ps at FF, both modes | run 32 (85f8c0b), sign-off `slack` |
| Top setup WNS, slow, routed | >= 0 | -266.8 ps (open, the partitions' own input paths) | run 18, sign-off `slack` |
| Flat timing, setup / hold | >= 0 | -181.0 ps / -73.2 ps (open) | `check-flat-timing`, runs 16 and 18 |
| Top hold WNS, routed | >= 0 | -55.6 ps at SS, -41.9 ps at FF (open) | run 18, sign-off `slack` |
| Static IR drop, partition | <= 0.4% | 0.35% VDD, 0.55% VSS (open; both worst at one clock buffer, `clkbuf_3_3__f_clknet_root_574_regs`) | run 32 (85f8c0b), sign-off `ir` |
| Static IR drop, top, from the bump map | <= 1.6% | 2.29% VDD, 2.46% VSS (open); estimate 0.94% / 0.91% with each partition's power and the grid and bump map of 56335eb, not yet routed | run 18, sign-off `ir` (estimate on run 18 with the grid rebuilt) |
| Partition insertion delay and skew | - | 376-452 ps, 75.6 ps at SS; 237-301 ps, 63.3 ps at FF; clock-pin slew 52.5 ps at typical (bar 60), port registers within 21.5 ps of their mean (bar 50) | run 32 (85f8c0b), `clock-report-tile_column` and sign-off `clocks` |
| Partition clock tree and global route, frozen RTL | - | after the tree setup -4.2 ps, hold +10.0 ps; at global route setup -25.3 ps (TNS -0.30 ns), hold +26.4 ps SS / +10.0 ps FF, 1,795 hold buffers (5,788 in run 28, 10,473 in run 22); with port buffers at their pins -4.8 ps and 1,973 hold buffers | runs 30 (`make signoff`, 7b0717b) and 31 (scratch); runs/partition_route.rst |
| Partition routed, frozen RTL (not of record) | - | detailed route 0 violations after 34 iterations; extracted setup -72.9 ps on 1,123 endpoints, hold met; hand-run sign-off: routing, DRC and LVS pass, 251 slew pins, one clock pin at 92.3 ps, port registers within the bar | run 30 (`make signoff`, 7b0717b, stopped at its final report) |
| Partition routed, frozen RTL, run 32 | - | global route -19.6 ps (TNS -0.04 ns), hold +28.1 / +7.5 ps, 1,638 hold buffers; detailed route 0 violations after 33 iterations; extracted before the ECO -34.3 ps on 157 endpoints, hold -0.5 ps, 289 slew or capacitance pins; after the ECO of 85f8c0b (33 more hold buffers, 1,072 nets routed again, 0 violations) -43.1 ps, 19 slew pins; sign-off: routing, DRC, LVS, grid, equivalence, gate-level simulation pass | run 32, `make signoff` on ff2a766 resumed to 85f8c0b; runs/partition_route.rst |
| Top placed setup WNS | >= -50 ps | -48.3 ps | run 12, 7016291 |
| Router violations | 0 | partition: detailed router 0 and sign-off `routing`, `drc`, `lvs` pass (run 32); top: 14,104 markers on run 18 from patches that the ECO stage dropped (fixed in 4231f67, 0 on run 18 rebuilt), and run 32's top detailed route stopped at 82 violations in the port strip (grid fix aede404) | runs 32 and 18 |
| SLVT share | <= 35% | 12.40% partition (run 32), 6.61% top (run 18) | `check-slvt-*` |
| Scan chains | 8 a partition, 2 in the top | 8 x 1,188, 722 and 211 flops, shifted through on the final netlists | `scan-shift-*`, runs 16 and 18 |

The first complete runs of the sign-off command are summarized in `runs/signoff_first.rst`. At the
partition, the bench, gate-level simulation on both netlists, coverage, mutants, equivalence,
placement, grid, routing, DRC and LVS pass, and slack, clocks, electrical and IR drop fail. At the top, the function and
constraint checks pass, and slack, clocks, electrical, IR drop, routing, DRC, LVS, the macro view
and the level check fail. Flat timing of the top with its four partitions (`make check-flat-timing`) reads -181.0 ps of
setup and -73.2 ps of hold. The floorplan, utilization, SLVT and scan checks pass on the final
layouts.

Open items are listed in `signoff/pending`, and the runs in `runs/runs.rst` with a record of
each that decided something.

## Known weaknesses

- Neighbouring columns can deadlock through the seam SRAMs unless the tile engines keep the usage
  rule of the design review's VF2. The design does not prevent it.
- A row read right after its own column's row-write beats can take 7 to 20 cycles while the beats
  wait for gather entries. Three or four rows written in turn at unaligned positions took 313
  cycles for 40 beats. The interface allows both.
- Three mutants survive (5, 105 and 26 in runs/mutants.rst), because they change only what the
  documents leave free. The bench cannot see the gather entries, so the held read cycles are
  checked in the stated cases only.
- The partition's port inputs need 40 to 60 ps of hold delay on every bit, because their minimum
  delay of 0 counts from a reference register and the 5% derates apply below the common clock
  point. The hold buffers crowd the context port's pins (runs 28 and 29).
- `seq_frame_start` clears 2,048 left-context flops within its 500 ps budget from a pin on the north
  edge to flops in the south-west corner, about 230 um away. With its port buffer at the pin the
  path met at global route (run 31); it failed when the buffer stood 125 um from its pin (run 29).
- The ECO stage's repair estimates the nets that it makes or changes from a global route made in
  its session, 12 to 17% light in wire capacitance on the median, which it scales by 1.15; on run
  32 it read -27.8 ps where the extraction after its route read -43.1 ps, and it keeps no slew
  margin, so 19 pins stay over the slew limit. Its setup repair removes no buffer, since a buffer
  removal ended in a segmentation fault of the repair (a68e39c); placement estimates in place of
  the global route's end in one at the first move.
- The row-write seam path (`u_rw.seam_addr` to `u_rw.seam_data`) crosses the partition's height
  three times on single-sink wires of 26 to 42 fF, about 240 ps of its delay at SS; it is the
  partition's worst path at every stage from global route on, and sizing cannot take it back.
- The scan chains were put in clock order before the tree; the final partition changes clock gate
  291 times along its chains against the check's bound of 280 for 132 gates (run 32).
- The top's south port strip carries every column pin at 24 to 48 nm pitch among the port
  buffers; with the core grid's M5 straps over it the top's detailed route stalled at 82
  violations under `u_col0` (run 32). The straps are now out of the strip (aede404), and the
  rebuilt top routed clean; the strip's rails are fed from the channels' straps, which the top's
  `ir` check has not yet judged. The last 14 violations of its route stood in the same window.
- The global route's estimate reads signal wire capacitance about 15% below the extraction after
  detailed routing (median of 12,437 nets; 30% or more on one net in ten), and long wires are as
  much slower (run 30, runs/partition_route.rst). The repair's 40 ps margin at global route stands
  for it and rests on that one run.
- Clock gates sit up to about 200 ps before their registers, which their enable paths lose.
- The partition's register skew reads about 107 ps on placement estimates after the tree (run 25).
- The top's grid and bump map of 56335eb rest on an estimate (0.94% VDD, 0.91% VSS on run 18 with
  the grid rebuilt). The top has not been routed with them.
- The top's own misses on run 16's views: one seam path at -17.5 ps of setup and two shift hold
  misses at -10.6 and -5.3 ps (runs/top_route.rst).
- The via pitches of the grids above M6 come from notes and a windowed DRC, not from a full run.

## Requirements

- The `signoff` command of this machine (the project's sign-off; only SIGNOFF PASS signs off).
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
  Verilator, Icarus Verilog, Python 3, GNU make, and `xvfb-run` for the layout picture.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels (design, bench, mutants, coverage), the Icarus four-state run, the partition flow through placement, the early constraint checks of both levels, the floorplan and withdrawn-shape checks, and the memory map test |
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
| `doc/` | specification, interface, memory map, design review |
| `runs/` | the run table and records |
| `tests/` | test inputs that the project writes (`tests/cases/`: the bench's cases and the memory map tables) and the memory map test |
| `mk/` | make rules of the hand-off views and of the memory map test, included by the Makefile |
