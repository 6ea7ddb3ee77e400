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

The synchronized core reset leaves one register at the band's west end and must reach every
register of the top's core domain, along the whole 630 um row, within one cycle; frame start and the
enables fan out the same way. The fix is in the RTL: a local copy of the last reset stage (and of
the configuration registers) near each seam pair and the sequencer, kept apart in synthesis, so that
no single-cycle net spans the band. It has not been made yet, and the top's placed slack stays open.

============================ =========== =========== ===========
Placed, pinnacle_ctx         Run 9       Run 10      Run 11
============================ =========== =========== ===========
WNS (ps)                     -410.6      -545.3      -446.6
TNS (ns)                     -73.8       -38.8       -35.1
Utilization (%)              69.78       69.47       69.5
============================ =========== =========== ===========

Utilization at the top counts the partitions as macros, so it is not the 53% target, which is the
partitions' own. Timing repair before the clock tree is not run at either level yet.
