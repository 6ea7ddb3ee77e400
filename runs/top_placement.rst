Top placement
=============

The top's floorplan takes the partition's outline from the LEF of the placed partition: four
copies in a row above a 5 um strip, 12 um channels, a band above them for the top's logic with each
seam SRAM pair over its channel, the north-east keep-out and the empty east sixth below it. The
partitions are timed by Liberty views written from the placed partition, one corner per session.

Both placements so far miss by more than 400 ps, and the worst paths are the same kind in both:

::

   Startpoint: core_rst_n (input port)
   Endpoint: u_sequencer.go[2]$_SDFF_PP0_
     21.4 core_rst_n (in) ... 14 buffers across the band ... 1443.9 data arrival time
     1000.0 max_delay
     -508.6 slack (VIOLATED)

In run 9 the start point was ``test_mode`` into ``u_config.tile_width``. Both come from the
test-mode reset bypass: with ``test_mode`` free, as the flow's own constraints leave it, the raw
reset pin reaches every register of the top's core domain through the bypass mux, and the crossing
bound of 1,000 ps on the asynchronous reset then covers a net that spans the whole 600 um band. The
path does not exist in either sign-off mode: ``func`` holds ``test_mode`` at 0, so the pin reaches
only the reset synchronizer, and ``shift`` runs at 10 ns.

The flow's constraints now bound the reset pins by the 10 ns shift period in the flow and in
``shift``, and by one period of their own clock in ``func``, where only the synchronizer reads
them. Run 11 then showed the functional cause:

::

   u_core_reset stage 2 -> AND/OR -> eight BUFx16 wire buffers in a chain -> u_config.tile_width
   -446.6 slack (VIOLATED)

The synchronized core reset left one register at the band's west end and had to reach every
register of the top's core domain, along the whole 630 um row, within one cycle; frame start and the
enables fanned out the same way.

Run 12 took the fix in the RTL. The core reset's second pipeline stage is now a register in each
region (``reset_stage``: configuration, sequencer, each seam pair, each partition, each edge of the
row), and frame start, the enables and the widths reach the sequencer, each seam pair and each
partition through a register of their own (``control_stage``). Both modules carry
``keep_hierarchy``, because flattening merged the equal copies back into one register in a first
try. The reset still has two stages to every load, so the reset lengths in the interface stand, and
every load sees a configuration transfer in the same cycle, one cycle later than before. The
partitions are timed by the views of run 8's placement, whose RTL is unchanged.

::

   u_config.u_config_dest.acknowledge -> wire and slew buffers -> AND2 (capture, 9 loads)
   -> seven BUFx16f -> NAND2x1 (246 ps slew) -> OA211 -> u_config.tile_width[34]/D
   -48.3 slack (VIOLATED)
   col0_lr_rsp_ready -> u_col0                              -13.2
   col1_lr_rsp_ready -> u_col1                              -12.4

The worst path left is the configuration capture enable, which reaches the 57 configuration
registers of ``core_config``. The placer spreads those registers between the APB side and their
regional copies, so the enable still crosses part of the band, through a NAND2x1 that placement's
repair did not size up. Timing repair after the clock tree is expected to take it. The column input
paths are the partition's own input budgets at the top's pins.

============================ =========== =========== =========== ===========
Placed, pinnacle_ctx         Run 9       Run 10      Run 11      Run 12
============================ =========== =========== =========== ===========
WNS (ps)                     -410.6      -545.3      -446.6      -48.3
TNS (ns)                     -73.8       -38.8       -35.1       -0.13
Hold (ps)                    16.2        1.3         -6.2        1.5
Cells                        8,532       7,868       7,833       8,126
Utilization (%)              69.78       69.47       69.5        69.46
============================ =========== =========== =========== ===========

Utilization at the top counts the partitions as macros, so it is not the 53% target, which is the
partitions' own. Timing repair before the clock tree is not run at either level yet.
