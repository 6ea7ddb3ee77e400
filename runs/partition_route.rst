Partition back end
==================

The partition goes from placement to GDS in stages of its own: the clock tree with timing repair
at both corners, global routing with repair and antenna repair, detailed routing with fill, a
timing ECO on the routed database, and the final report, which times the database at each corner
from its extraction with the constraints read after the parasitics, as sign-off reads them. Runs
13 to 15 reached global routing. None has been routed in detail yet, so there is no GDS, no
extracted timing and no hand-off from them.

Clock tree
----------

The SRAM clock pins leave the clock net before ``clock_tree_synthesis`` and come back after it,
because the tree builder otherwise gives the SRAMs a macro tree of their own. Run 13 first hung
each SRAM straight on the nearest leaf of the ungated register tree. Only 342 registers are
ungated, so those leaves lie up to 73 um from an SRAM, and the SRAM clock came 60 ps after its
registers with up to 223 ps of slew:

::

   clkbuf_leaf_20_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)      15 loads   76.9 fF
   u_lr.u_ram_o0_lo.u_macro/clk (fakeram_256x64)   slew 223.5   wire 98.5 ps
   worst slack min -144.03      [INFO RSZ-0032] Inserted 7533 hold buffers.

Each SRAM now gets a BUFx12f of its own, 3 um out from its clock pin, fed from the net that drives
the nearest leaf. The SRAM is then clocked a little ahead of its registers, which suits its 55 ps
hold (50 ps and the 10% derate), and its outputs keep over 250 ps of setup margin. The worst hold
before repair went from -144.0 to -133.8 ps on run 13's placement with a buffer on the leaf, and was
-64.4 ps in run 14 with the buffer on the leaf's feed.

Clock gates are sinks of the upper tree, each with its own tree below it. The builder balances the
gated registers against the ungated ones, so a gate's clock pin is about 230 ps ahead of the
registers (203 ps against 435 ps of insertion at the slow corner). A port that reaches a gate's
enable therefore loses that much against its budget, which counts from the registers' mean
arrival:

::

   Startpoint: cdef_req_valid (input port clocked by core_clk)
   Endpoint: u_cdef_read.u_head_gate.u_icg (rising clock gating-check end-point)
   391.6 reference register clock ... 560.0 input external delay ... 1212.8 arrival
   1223.0 u_cdef_read.u_head_gate.u_icg/CLK ... 1138.9 required      -73.9 slack (VIOLATED)

No repair moves this path. It needs the request register loaded without the gate (an enable on
the flops) or the gate's enable taken from a register.

Core size and global routing
----------------------------

Run 13 (``GATHER_DEPTH`` 2, the first core of 144.7 x 214.4 um) reached the clock tree at -78.4 ps
with 7,094 hold buffers. Cell area had grown 30% from the synthesized netlist with its scan flops
(6,094 um2) to the clock tree (7,905 um2 with taps), against the 6% that sized the core, and the
partition stood at 57.7%. Global routing did not converge, and we stopped it:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   congestion report, round 5:  9,766 gcells, total overflow 16,536
   congestion report, round 10: 9,760 gcells, total overflow 14,583

Half of the nets in the overflowing gcells were repair and hold nets, and most of the rest carried
the context SRAM's read and write data through the 20.5 um between the context SRAM and the CDEF
bank E.

The core is now sized for the routed partition. ``ROUTED_GROWTH`` takes the place of the placement
growth in the core-size hook. It is the cell area with taps (without fill and decap) over the
synthesized cells with their scan flops, measured on a routed partition. Run 14 took
``GATHER_DEPTH`` 4 (commit a511137), whose synthesized cells with scan flops are 7,020 um2, and a
growth of 1.25, from the clock tree of that RTL (1.229) and about 2% for the repair at global
routing. The core became 154.2 x 229.5 um with 30.0 um of context logic, and the placement stood
at 49.23% (-85.6 ps). With the SRAM clock buffers the clock-tree repair needed 6,020 hold
buffers.

Global routing with the platform's adjustment of 0.25 then left an overflow of one track in
gcells of three to five tracks along the SRAM edges and was stopped:

::

   round 5: 963 gcells, overflow 1,166     round 10: 348 gcells, overflow 383
   round 15: 298 gcells, overflow 322      comment: capacity:4 usage:5 overflow:1 (103 of 298)

Run 15 took run 14's clock tree and routed with an adjustment of 0.15. It ended without overflow
after ten rounds, at 28% usage (M3 44%, M5 35%):

::

   Total          4074780       1143732           28.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 772104 um

============================ =========== =========== ===========
tile_column                  Run 13      Run 14      Run 15
============================ =========== =========== ===========
Core (um)                    144.7x214.4 154.2x229.5 154.2x229.5
Stage reached                clock tree  clock tree  global rt.
Hold buffers at the tree     7,094       6,020       6,020
Overflow (last count)        14,583      322         0
WNS setup, slow (ps)         -78.4       -68.4       -198.0
TNS setup, slow (ns)         -2.24       -3.09       -18.52
WNS hold, both corners (ps)  7.2         9.4         -10.7
Utilization (%)              57.66       52.58       53.54
============================ =========== =========== ===========

Timing at global routing
------------------------

Run 15 is 53.54% utilized at global routing, within the target, but its timing is far from the
stage's aim of about -30 ps, so detailed routing was stopped before its first pass. The repair at
global routing ran 45 minutes (``Took 2731 seconds: repair_timing``) and ended at -58.1 ps with
620 failing endpoints. Its hold pass then added 86 buffers and sizing on the same paths, and after
the last incremental route the stage read -198.0 ps. The failing endpoints, worst first:

* Write data of the stripe SRAMs (``wd_in``), from the gather entries' masks. About 20 levels of
  merge logic lead to one buffer that drives both groups' SRAMs, 85 um apart in the stack:

  ::

     u_lr_gather.g_entry[1].mask_q[10]/QN  482.8 ... 20 levels ... place10560/Y (BUFx6f) 1220.9
     2   73.1 fF   slew 685.1   wire 305.4   u_lr.u_ram_e0_lo.u_macro/wd_in[19]  1526.3
     -198.0 slack (VIOLATED)

  The same paths need hold buffers at the fast corner, since their short branches end on a 55 ps
  SRAM hold. The hold buffers go on the shared part and lengthen the long branch.
* Response data of the read ports (``cdef_rsp_data``, ``lr_rsp_data``), through the response
  buffer's read multiplexer to the south-edge pins against 570 ps.
* The left-context fields, and the enables of clock gates that take a port or the row write path.

The first and third need a change in the RTL or the plan: a register between the gather merge and
the SRAM write data (the write has no latency bound, but the forwarding then has to see the
register), and gate enables taken from registers. For the second we will try a write-data buffer
for each SRAM group and the response multiplexer placed near the pins.

Run 16: detailed routing
------------------------

Run 16 took run 14's clock tree and routed it with the 15% reserve and without the repair at
global routing (``SKIP_INCREMENTAL_REPAIR``), which in run 15 had cost 45 minutes and left the
stage no better. Global routing ended without overflow at -155.1 ps (slow) and -47.5 ps of hold
(fast) on global-route parasitics. Detailed routing took 1 h 58 min on six threads and 26 GB, in
nine passes:

::

   [INFO DRT-0199]   Number of violations = 28010.
   [INFO DRT-0199]   Number of violations = 5547.
   [INFO DRT-0199]   Number of violations = 4450.
   [INFO DRT-0199]   Number of violations = 294.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The final database reads -186.3 ps of setup and -40.5 ns of TNS at the slow corner on the flow's
extraction, at 52.58% utilization (cells with taps 8,629 um2, SRAMs 9,983 um2, core 35,394 um2),
inside the 53% target. The die is 156.4 x 231.7 um. The worst paths are the ones run 15 named:
the gather mask into the stripe SRAMs' write data, and the response data of the context and read
ports. The ECO stage was not run on this database, because the timing misses need the RTL change
above and not a repair of a few endpoints. The sign-off run on it is summarized in the sign-off
record.

Not checked
-----------

Nothing past global routing has run: detailed routing, fill, the timing ECO, the final report with
extracted parasitics at both corners, GDS, the views from the final database and the hand-off. The
ECO and final-report scripts have not run. The figure script that they share with the global-route
hook was run on the placed and clock-tree databases, and every figure here comes from placement or
global-route parasitics. The clock slew limit, the port registers' skew against sign-off's bar and
the antenna check were not read. Antenna repair found no diode cell on ASAP7 (``GRT-0246``).
