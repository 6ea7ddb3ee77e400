# Pinnacle-CTX

Pinnacle-CTX is the superblock context and loop-filter line-buffer store of a 6K AV1 decoder. Four
hardened tile-column partitions (`tile_column`, one per decoder pipeline, up to 1,536 luma samples
wide at 10-bit 4:2:0) sit in a row under a top level (`pinnacle_ctx`) that holds the APB register
file, the seam buffers of the three tile-column boundaries and the superblock-row sequencer. It is
built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) on the memory release that withdraws the 256x128
SRAM: each former 256x128 is two `fakeram_256x64` at one address, twelve per partition.

![Routed top](doc/pinnacle_ctx_routed.png)

The placed top: four partitions with 12 um channels, the seam SRAM pairs above the channels, the
north-east keep-out and the empty east sixth below it (`make image`, from the placed database).

## State

The design is at the trial-netlist stage: full RTL, bench, constraints and both levels placed. It
is **not signed off**, and the RTL is not frozen. Routing, clock trees, GDS and the whole sign-off
run come next.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| CDEF accesses per 1,000 cycles | >= 1000 | 1231 | bench `+test=workload`, GATHER_DEPTH 4 commit |
| Restoration accesses per 1,000 cycles | >= 1000 | 1470 | bench `+test=workload`, GATHER_DEPTH 4 commit |
| Context updates per 1,000 cycles | >= 500 | 500 | bench `+test=workload`, 3b08982 |
| Context read latency (cycles) | <= 5 (plan 4) | 4 | bench, all runs, 3b08982 |
| CDEF read latency (cycles) | <= 5 (plan 5) | 5 | bench, all runs, 3b08982 |
| Restoration read latency (cycles) | <= 5 (plan 5) | 5 | bench, all runs, 3b08982 |
| Mutants caught, all / control | 85% / 70% | passed at both levels | CI `function-*`, bc09d28 |
| Partition cells (synthesis) | plan 26,000 | 47,947 at `GATHER_DEPTH` 4 | runs/gather_depth.rst |
| Partition utilization | 53% +- 1 | 53.16% (placed) | run 8, 3b08982 |
| Partition placed setup WNS | >= -50 ps | -48.1 ps | run 8, 3b08982 |
| Top placed setup WNS | >= -50 ps | -48.3 ps | run 12, runs/top_placement.rst |
| SLVT share | <= 35% | 6.1% (placed partition) | run 8, 3b08982 |
| Scan chains, partition | 8, balanced | 8 x 1,104 flops | floorplan check, bc09d28 |

Figures from placement come from ideal clocks and placement parasitics. Nothing here rests on a
routed database, and the SRAMs' timing views are typical-only, so every timing figure is an
estimate.

Open items are listed in `signoff/pending` and in the run table `runs/runs.rst`.

## Requirements

- The `signoff` command of this machine (the project's sign-off; only SIGNOFF PASS signs off).
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
  Verilator, Icarus Verilog, Python 3, GNU make, and `xvfb-run` for the layout picture.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels (design, bench, mutants), the Icarus four-state run, the partition flow through placement, the early constraint checks of both levels, the floorplan and macro checks |
| `make kit` | the run-time ASAP7 platform under `build/kit`, without the withdrawn 256x128 shape |
| `make place-tile_column`, `make place-pinnacle_ctx` | synthesis, floorplan and placement of a level |
| `make bench` | the bench alone, through the sign-off command |
| `make image` | the layout picture above |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level bench, the plain-write SRAM models, the four-state check |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and hooks by level |
| `scripts/` | kit set-up, macro check, floorplan check, layout picture |
| `signoff/` | sign-off configurations, the locked limits, pending items |
| `doc/` | specification, interface, memory map, design review |
| `runs/` | the run table and records |
