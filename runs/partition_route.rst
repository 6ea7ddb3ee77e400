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

Not checked in run 16
---------------------

The ECO stage was not run on run 16, and its views and hand-off came from a session run. The
clock-tree figures of run 16 come from the sign-off run and ``clock-report-tile_column``.

Clock tree of the frozen RTL
----------------------------

The tree builder treated the 113 clock gates as macros (``CTS-0011 Clock net "core_clk" for macros
has 113 sinks``, clustered in groups of four over up to 93.6 um) and balanced the registers behind
each gate by delaying the gate (``CTS-0033``, 51 delay buffers), which put chains of seven to eleven
buffers above the left-context gates. Gated nets under 250 sinks got no leaf clustering: each
32-flop gate drove five buffers and three dummy loads. The write path's tail gate had no leaf
buffer for its 145 flops and drove 110 um of wire, which gave 230 ps of slew at ``u_rw.tail[100]``.
The clock port's driver reached the root over 140 um (122 ps of slew). Timing repair swapped tree
buffers to SLVT, which moved a balanced tree by up to 29 ps, and the SRAMs came 10 to 43 ps after
their registers against their 55 ps of input hold.

The tree stage now builds the gated branches itself. The registers of each gate are split into
groups of at most 32 within 30 um, each on a BUFx12f at its centre, a gate with several groups drives
one branch buffer at their centre, and the gate moves beside the buffer that it drives. A buffer at
the clock port drives repeaters to the core's centre, and the builder gets the root and a macro
cluster diameter of 30 um. After the tree, chains of BUFx12f bring each gate and each leaf of
ungated registers to the latest group's arrival, shared in front of a tree buffer where all its
groups need them, and each SRAM is clocked 20 ps ahead of the registers' mean through a tap buffer.
The tree's cells are kept out of timing repair. On run 14's placement, after the tree's repair with
placement parasitics:

=============================================== ================== ==================
tile_column, run 14's placement                 Builder's tree     Own gated branches
=============================================== ================== ==================
Register arrival SS, skew (ps)                  332-453, 122       408-452, 45
Register arrival FF, skew (ps)                  210-285, 75        244-285, 41
Port registers, worst off their mean, SS/FF     52.6 / 26.9        23.4 / 20.1
Worst clock-pin slew, SS (ps)                   133.6              39.8
Clock port slew, SS (ps)                        122                19.6
Tree buffers                                    1,392              1,538
Hold buffers in the database                    10,262             9,766
Setup WNS / TNS after the repair (ps)           -68.4 / -3,090     -25.3 / -59
Hold WNS after the repair (ps)                  +9.4               +9.7
=============================================== ================== ==================

About 6,000 of the hold buffers sit on scan inputs, where one register's output feeds the next
register's scan input between clock groups. Gate clock pins are no later than before, because a
group span of 60 um, which gives 32-flop gates one level, raised skew to 49 ps.

Run 21 placed the frozen RTL with the partition's denser M5 straps (713cf14) at 48.99%, -78.9 ps
(ideal clocks, all port paths). Run 22 built the new tree on it: setup -8.9 ps and hold +8.8 ps after
the tree's repair, 71,014 cells with 10,473 hold buffers, 52.3% utilization with the tree.

Global routing of run 22 needed 43 minutes to remove its overflow. The last three gcells were at
the top of the 12 um channel between the CDEF SRAM stacks (x 84 to 96 um, y 110 um), and the
router took the double-spacing rule off one clock net on the way. It ended without overflow at
36.1% usage and 1,010,831 um, against 28.1% and 772,104 um for run 15. The repair after it then
stopped:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cdef_read.u_result_gate.u_icg/ENA' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net15548

The tree stage marks its cells do-not-touch, the clock gates among them. The global-route stage
now releases the gates before its repair, and gate cloning is turned off so that no gate is copied.

Run 23: global routing of the new tree
--------------------------------------

Run 23 took run 22's tree to global routing with a reserve of 10% (b4e61e4), in a scratch folder
beside the level's own. The route ended without overflow after six minutes, at 32.5% usage and
951,236 um, and the repair after it ran as follows:

::

   [INFO RSZ-0038] Inserted 474 buffers in 288 nets.                      (repair_design)
   [INFO RSZ-0094] Found 2184 endpoints with setup violations.
       final |  ... |  -53.894 |  -157.8 |  -638.4 |  86 | u_lr_read.pixels_accepted\[3\]$_SDFFE_PN0P_/D
   [INFO RSZ-0046] Found 3134 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Took 3690 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -skip_gate_cloning -verbose

Hold began at -172.2 ps (TNS -47.8 ns) on the scan inputs of ``u_cdef.g_side[0]`` and ended near
-146.9 ps (TNS about -2.4 ns). A probe that routed run 22 globally and timed it without repair
showed the cause. The gated branch buffer ``clkbuf_gate_148`` at (86.2, 74.0) um drives 18 loads
(127.8 fF) between y 17 and 115 um and x 56 and 99 um, on both sides of the CDEF SRAM stack, and
its wire to ``clkbuf_delay_47`` at (56.7, 111.8) um reads 351.7 ps at the fast corner on
global-route parasitics. The placement estimate takes every clock wire on M5 and saw none of it. The
same probe with ``set_routing_layers -clock M4-M6`` gave identical figures, so that setting did not
act on these nets. The gated branches need buffer trees of their own, built around the SRAMs, before
the partition is routed in detail.

The incremental route after the repair had not ended after 50 minutes, and we stopped it, so run 23
left no database. No detailed routing of the frozen RTL has run.

Runs 24 and 25: scan chains in clock order, gated branches off the SRAMs
-------------------------------------------------------------------------

About 6,000 of run 22's 10,473 hold buffers sat on scan inputs, because the chains were stitched by
place alone and changed clock group at almost every link. The stitch now keeps the registers of
each clock gate together as one run of a chain (d5be5a9). On the placed partition the chains change
clock gate 139 times instead of 6,680, and the floorplan check fails the old order:

::

   ok   scan:clock_order             139 changes of clock gate along the chains, at most 236 for 110 gates
   FAIL scan:clock_order             6680 changes of clock gate along the chains, at most 236 for 110 gates

Run 23's probe left the question of the clock layers open. The platform's route settings, read at the
floorplan and kept in the database, already give clock nets M4 to M6, so the probe set the same
layers again. The global route of run 24 confirms it: clock nets use M4 to M6, and their M1 to M3
guides are the pin stacks.

The tree stage now keeps the gated branches off the SRAMs. A group of registers never spans a macro,
a branch wire that must pass a macro goes round its end through buffers, and the group buffers of a
gate are lined up within 10 ps with delays shared in front of a common buffer. A first version kept
groups 3 um clear of the macros, and since registers stand right beside the SRAM pins, 713 of 1,077
groups held fewer than eight registers and the branches took 1,341 delay buffers. With the groups
kept off the macro outlines only, run 24's tree took 674 branch buffers and 337 delay buffers:

======================================== ============== ============== ==============
tile_column                              Run 22         Run 24         Run 25
======================================== ============== ============== ==============
Commit                                   a71622b        d5be5a9+       dbfcb5b
Core (um)                                157.2 x 234.6  157.2 x 234.6  154.3 x 229.8
Gated branches, copies                   110, 0         110, 0         134, 24
Setup / hold after the tree's repair     -8.9 / +8.8    -17.2 / +8.4   -0.3 / +7.7
Hold buffers                             10,473         3,145          3,328
Cells, utilization                       71,014, 52.3%  64,026, 50.7%  63,077, 52.3%
Register arrival SS, skew (ps)           408-452, 45    451-541, 90    391-498, 107
Register arrival FF, skew (ps)           244-285, 41    295-392, 97    247-356, 109
Worst clock-pin slew, typical (ps)       -              33.5           44.8
Global route, extra rounds, wire         6, 951,236 um  10, 863,394 um 14, 878,442 um
Setup after the repair at global route   -53.9          -75.1          -179.6
Hold at global route                     -146.9 (end)   -24.5, stopped -174.1 (start)
======================================== ============== ============== ==============

Arrivals and slew are on placement estimates after the tree's repair (clock_report on the tree's
database, func mode). Run 22's figures are from the tree stage's own report, on run 14's placement.

Utilization fell to 50.7% with 7,300 fewer hold buffers, against the specification's 53% within a
point, so run 25 sized the core for a growth of 1.15 from the scan netlist to routing in place of
1.25 (1.137 measured after run 24's tree).

At global route the tree no longer held. A probe that routed run 24 without repair and compared each
leaf's arrival on both parasitics found most leaves 0 to 60 ps later than on the placement estimate,
and the registers of the row write path's head and tail gates 212 ps later:

::

   placement slow min 417.6 max 452.7; grt slow min 433.8 max 656.6
   clock_wires: slow 163.7 ps from clkbuf_gate_616/Y to clkbuf_gate_622/A
   -375.6 (VIOLATED)  u_rw.u_head_gate.u_icg/ENA     (175 ps and 525 ps of slew on the enable wire)
   -161.5 (VIOLATED)  u_rw.head[3]$_DFF_P_/D, fast   (220 ps between the two clock pins)

The head gate's 145 registers lie in the south strip, in the CDEF channel and above the CDEF stack.
The gate sat in the middle of the channel and drove six branch wires up and down it, and those wires
were routed round the congested mouth of the channel (clknet_gate_616: 443 um of route for 96 um of
half perimeter). Run 25 copies such a gate once for each side of an SRAM, and no wire round a macro
was then needed. Its tree met timing on placement estimates, but at global route setup began at
-247.3 ps and ended the repair at -179.6 ps on the restoration port's address path, and hold began at
-174.1 ps on a scan input of ``u_cdef.g_side[0]``. We stopped the repair. The cause is the same: the
tree is lined up on placement estimates, and the global route moves its branches apart. The tree
stage now lines the tree up on the parasitics of a global route of the whole partition, kept up to
date as it adds delays (CLOCK_BALANCE_ROUTED).

Run 26: the tree lined up on global-route parasitics
----------------------------------------------------

Run 26 (03a7be9) routes the partition globally inside the tree stage and lines the tree up on
those parasitics, updating the route after each change. The branches needed 42 delay buffers inside
the gates and 187 in front of groups, for a latest group at 455.9 ps at SS. After the tree's repair
(on placement estimates, as before): setup -0.9 ps, hold +8.0 ps, 4,038 hold buffers, 63,826 cells,
52.5% utilization.

At global route the repair now reached far fewer endpoints than in run 25:

======================================== ================= =================
Global route, after repair_design        Run 25            Run 26
======================================== ================= =================
Setup at the start of the repair         -247.3 ps         -265.5 ps
Setup at the end of the setup repair     -179.6 ps, 2,123  -166.1 ps, 57
                                         endpoints,        endpoints,
                                         TNS -6.37 ns      TNS -0.35 ns
Hold at the start of the hold repair     -174.1 ps,        -75.0 ps,
                                         TNS -47.6 ns      TNS -13.9 ns
======================================== ================= =================

We stopped the hold repair in both. What is left of setup is no longer the clock. A probe that
timed run 26's tree on a global route without repair shows SRAM data wires that the route takes far
round:

::

   place12561/Y (BUFx10)      65.9 fF  801.4 ps slew  355.9 ps wire  u_lr.u_ram_e0_lo.u_macro/wd_in[32]  -353.8
   u_cdef.g_side[1].word_q[99]/QN  51.0 fF  666.3 ps slew  place15622/Y  1007 ps slew, 320 ps wire     -305.9

The write data of the stripe buffer's group 0 leaves the gather logic above the CDEF stack and must
reach pins on the east face of stripe bank E. M1 to M4 are blocked over the SRAMs, so the only ways
in are over the stack tops on M5, where the straps stand at 1.8 um, and a 1.2 um gap between the
group-0 and group-1 stacks. The same holds for the CDEF read data leaving the channel. A probe of run
22's placement measured the congestion: almost all overflow is vertical, over the bank SRAMs near
the stack tops and at the mouth of the CDEF channel. With the bank SRAMs' M5 straps at 5.4 um in a
grid of their own, the overflow of the second round fell from 15,958 to 3,161 at a 10% reserve,
global routing ended in 10 rounds instead of 14, and the wire fell from 951,236 to 906,130 um. A
static drop estimate with the flow's own analysis rose from 0.20% to 0.31-0.34% at the SRAMs, which
sign-off reads higher (0.287% / 0.300% for the 1.8 um grid on run 16, against the partition's 0.4%).
Run 27 tries that grid on run 26's settings.

The same probe lists the slowest clock wires on the global route. None is on a gated branch any
more: the worst, 128.9 ps at SS, is a net of the builder's own tree (``clkbuf_2_1_0_clknet_root_557``)
that feeds eight leaves and gates over the stripe stacks, against 351.7 ps on a gated branch in
run 23 and 163.7 ps in run 24. The builder's upper levels are not yet kept off the SRAMs.

Run 27: coarser M5 straps over the bank SRAMs
---------------------------------------------

Run 27 took run 26's settings with two more changes, in a scratch folder (build/exp27, with the
grid script given on make's command line, the tree and route stages on six threads): the bank
SRAMs' M5 straps at 5.4 um in a grid of their own, with the core's 1.8 um straps stopping at their
halos, and a repeater every 60 um on the builder's upper tree levels (committed after the run). The
effect of each alone was not measured.

=========================================== ====================== ======================
tile_column, global route                   Run 26                 Run 27
=========================================== ====================== ======================
Extra rounds, time of the route             15, 379 s              8, 153 s
Wire length                                 885,134 um             830,137 um
Buffers of repair_design                    427                    127
Setup at the start of the repair            -265.5 ps              -80.7 ps
Setup after the repair and the reroute      -166.1 ps, 57 ends     -10.6 ps, TNS -0.87 ns
Hold after the repair, SS / FF              stopped at -75.0       +20.9 / +7.3 ps
Hold buffers                                -                      4,716
Utilization                                 -                      52.76%
Slowest clock wire, SS                      128.9 ps               94.0 ps
=========================================== ====================== ======================

This is the first global route of the frozen RTL that is ready for detailed routing. The grid
does not meet the partition's share of static drop, though. Sign-off's ``ir`` on run 16's routed
database with the grid rebuilt this way read:

::

   OPEN  ir           1 of 2 items passed, 538 s
           fail drop/VDD: 0.476 % (at most 0.4), 3.33 mV at place11032 (116.694, 199.53)

against 0.287% / 0.300% with 1.8 um straps everywhere. With the SRAM grid's straps at 3.6 um the
same check read 0.474% at the same cell, so the pitch over the SRAMs does not set the drop there.
The grid builder printed no warning of dropped via stacks in either rebuild, and the cause is not
yet found. The worst cell sits in the first row above
the halo of the stripe group-1 stack, where the core's straps begin. The grid therefore stays at
1.8 um in the committed flow until a grid that relieves the stack tops within the drop share is
found.

We started a detailed route of run 27 on twelve threads to see its first pass: the initial
iteration took 11 min 19 s and 25.8 GB and ended with 43,370 violations. It was stopped in the
first optimization iteration, since the grid is not adopted, and left no database.

The SRAM grid without a halo (ad69eab)
--------------------------------------

The worst cell of the 5.4 um grid lies in the row just above the 2 um halo that the grid gave the
bank SRAMs. The halo cut the core's M2 rails short of the stacks and removed the M2 to M5 vias in
the halo rows, so each rail in the rows beside a stack was fed from its far end only. Adding an
M2-to-M5 connection to the SRAM grid left the via count and the drop unchanged (0.476%). With the
bank grid's halo at zero the core's straps run up to the SRAM edge and the rails keep their vias.
Sign-off's ``ir`` on run 16 with the grid rebuilt:

=================================== ============== ==============
Grid on run 16's database           VDD            VSS
=================================== ============== ==============
1.8 um straps everywhere            0.287%         0.300%
5.4 um over the bank SRAMs, 2 um    0.476%         -
halo
5.4 um over the bank SRAMs, no      0.286%         0.289%
halo (ad69eab)
=================================== ============== ==============

The context SRAM keeps the default halo, since its grid connects M4 to M5 only. The flow takes this
grid from ad69eab on. The routing figures of run 27 were made with the 2 um halo, and the first
route with the new grid is the ``make signoff`` run of record (run 28).

Run 28: the first ``make signoff`` from a clean checkout
--------------------------------------------------------

Run 28 is ``make signoff`` on a fresh clone of b0c118b with an empty build folder (the grid of
ad69eab, the ECO bar raised to 400 endpoints). It is the first partition of the frozen RTL routed
in detail, and the first whose databases come from ``make`` alone.

================================================ ======================== ========================
tile_column                                      Run 27 (scratch)         Run 28 (``make signoff``)
================================================ ======================== ========================
After the tree and its repair, setup / hold      -0.5 / +9.9 ps           -2.6 / +7.6 ps
Hold buffers of the tree stage                   -                        3,881
Global route, extra rounds                       8                        8
Global route, wire length                        830,137 um               830,653 um
Setup after the setup repair                     -                        +0.1 ps, 0 endpoints
Hold at the start of the hold repair             -                        -37.6 ps, TNS -9.1 ns
Stage report after hold repair, setup / hold     -10.6 ps, TNS -0.87 ns / -42.6 ps, TNS -1.38 ns /
                                                 +7.3 ps                  +7.9 ps
Hold buffers of the global-route repair          -                        254
Utilization                                      52.76%                   52.91%
================================================ ======================== ========================

The global route again cleared its overflow in eight rounds at the 10% reserve, so the grid
without a halo costs the route nothing. Setup was met after the setup repair, and the hold repair
that followed pushed the row write path's seam data registers back to -42.6 ps:

::

   Startpoint: u_rw.seam_addr[1]$_DFF_P_      clock network delay 452.6
   Endpoint:   u_rw.seam_data[28]$_DFF_P_     clock network delay 369.9
   wire16870/Y (BUFx16f)  34.5 fF  240.6 ps slew  79.6 ps wire  _60813_/A2
   -42.6   slack (VIOLATED)

The capture register sees its clock 83 ps before the launch register, and two long wires with 240
ps of slew take 160 ps. 110 endpoints miss, all in ``u_rw``. The ECO stage repairs these on the
routed database.

We counted the cells that the hold buffers of the global-route database drive, other than hold
buffers. Scan inputs are now few:

============================== ==========
Hold buffer chain ends at      Count
============================== ==========
a logic input (A, A1, B, ...)  2,565
a register's D                 739
an SRAM's ``wd_in``            321
a register's SI                323
other (SE, ``addr_in``)        16
============================== ==========

Most hold buffers sit on functional paths between clock groups of different delay, and on the
SRAM write data, whose clock comes 20 ps early. Finding 1 of the first pass (about 6,000 on scan
inputs) is fixed. The total is still several thousand, against a few hundred that a tree with
tighter group skew would need.

The detailed route came down from 51,874 violations after its first pass to 367 after fourteen
iterations, and then stood at 367 for three iterations of five minutes each:

::

   51874 20077 18344 3730 2112 1935 1677 1555 1423 1359 916 806 656 550 367 367 367 2714 729

The router's reports place more and more of what is left at the south edge under the context
port's pins (x 24 to 44 um, y 0 to 12 um): 1,470 of 1,935 after iteration 5, 836 of 916 after
iteration 10 and 365 of 367 after iteration 15.

::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short               17      1     35      0     19      0      6      0      0
   eolKeepOut          18      0     33      0     60      0     30      0      9
   Metal Spacing        4      0     58      0      4      0      5      0      2

A probe of the global-route database counts 127 pins on M3 and 1,516 cells in the 20 x 12 um box
around that square, 77% of its area, and 760 of the cells are hold buffers. 155 of their chains
start at the context port's input buffers and end at ``u_ctx.request_data``, and most of the rest
start at ``u_ctx.u_bank.writeback_data``. An input's minimum delay is 0 from the clock arrival of
the reference register, so its hold check carries the 5% derates on both clock paths below their
common point, about 30 ps on a 440 ps tree, with the 8 ps hold uncertainty. Each of the 256 request
bits therefore needs 40 to 60 ps of delay, which the repair builds from three ``BUFx2`` at 24 ps
each at SS, all beside the pins. The kit's hold buffers (``HB1xp67`` to ``HB4xp67``, 67 ps for
``HB4xp67`` at SS in 0.10 um2 against 0.22 um2 for three ``BUFx2``) fall under the platform's ban
of every ``xp`` cell.

We stopped run 28 in its nineteenth iteration (729 violations after a wider rip-up) after 1 h
54 min of detailed routing, so it left no routed database and no sign-off figures.

Run 29: the kit's hold buffers
------------------------------

Run 29 took run 28's placement in a scratch folder and ran the tree and global route again with the
platform's ban on ``xp`` cells lifted for ``HB1xp67`` to ``HB4xp67`` only (the ban stays in
synthesis). The repair took ``HB4xp67_ASAP7_75t_R`` for every hold buffer.

================================================ ======================== ========================
tile_column                                      Run 28                   Run 29 (hold buffers)
================================================ ======================== ========================
After the tree and its repair, setup / hold      -2.6 / +7.6 ps           -1.5 / +9.0 ps
Hold buffer cells at global route                5,788 (``BUFx2``)        2,941 (``HB4xp67``)
Cells / cell area at global route                60,397 / 8,623 um2       57,535 / 8,493 um2
Utilization                                      52.91%                   52.55%
Global route, extra rounds                       8                        7
Cells in the box at the context port's pins      1,516 (77% of its area)  957 (63%)
Hold buffers in that box                         760                      220
Stage report, setup                              -42.6 ps, TNS -1.38 ns   -21.3 ps, TNS -6.26 ns
Stage report, hold SS / FF                       +28.8 / +7.9 ps          +25.4 / +10.0 ps
================================================ ======================== ========================

The pin access step of the global route found access points for every hold buffer. The hold fix
halves the cells that it adds and empties the square where run 28's route stalled. The setup figure
moved for another reason. A probe of run 29's global route finds 1,024 of its failing endpoints in
the left-context store:

::

   Startpoint: seq_frame_start (input port clocked by core_clk)   clock network delay 440.1
   Endpoint:   u_ctx.u_left.g_copy[0].g_word[3].g_field[2].field[23]$_DFF_P_   clock 345.1
   -21.3   slack (VIOLATED)

``seq_frame_start`` clears all 2,048 left-context flops within its 500 ps budget, and these flops
take their clock 95 ps before the reference register of the port budgets. Run 28's repair had
closed the same paths, so the buffer tree of this net comes out differently from run to run. It
needs a tree of its own, or the left-context flops need their clock lined up with the gated
groups. With more failing endpoints than the ECO's bar, run 29's route would reach sign-off with
these misses.

The flow takes the hold buffers from this commit on. Run 29's detailed route on twelve threads
came down faster than run 28's, and its report after iteration 5 has no violation in the square at
the pins:

=============================== ========== ========== ========== ========== ========== ==========
Violations after iteration      0          1          2          3          4          5
=============================== ========== ========== ========== ========== ========== ==========
Run 28                          51,874     20,077     18,344     3,730      2,112      1,935
Run 29                          49,417     17,402     15,291     2,410      849        560
=============================== ========== ========== ========== ========== ========== ==========

========================================== ==================== ====================
Iteration 5, where the violations lie      Run 28               Run 29
========================================== ==================== ====================
Square at the context port's pins          1,470                0
Above the CDEF stack (x 50-100, y 105-135)  445                  550
========================================== ==================== ====================

In run 28 the router cleared the cluster above the CDEF stack by iteration 15 (80 after iteration
10, 2 after iteration 15). Run 29 went on to 387, 316, 221, 196, 168, 93 and 53 after iterations 6
to 12 (run 28: 1,359 after iteration 9). It was still running when this record was written, and
its end is not recorded here.

Run 29's detailed route ended with the session that ran it, after iteration 12.

Port buffers at their pins (runs 30 and 31)
-------------------------------------------

The probe of run 29 above read the 95 ps against the port budgets' reference register, whose own
clock (443.4 ps late at SS) stands at the registers' mean at global route. A second probe of the
same database (the arrival of every register clock pin, late, SS) puts the mean at 442.6 ps and the
left-context flops' mean at 427.5 ps: these flops are 15 ps early on average, and the failing ones
up to about 55 ps once the early derate is counted. The larger part lay in the data path:

::

   PIN  seq_frame_start  at x 63.5, y 231.8 um (north edge)
   INST input659 (the port buffer, BUFx2)       x 61.3, y 108.8 um
   left-context flops                           x 4.0 to 51.7, y 1.4 to 122.3 um
                                                                   delay (ps, SS)
   seq_frame_start (in)   the top's driver on 31.3 fF of wire      78.5
   input659/Y             BUFx2 sized up to BUFx12f by the repair  40.4
   _63231_/Y              OR3x4 (!rst_n || frame_start || sbrow_end) 62.0
   place13717 .. place13580  four buffers and the field's NOR2    150.9

The global placer pulls each port buffer to its loads, so the buffer of ``seq_frame_start`` stood
125 um from its pin and the top's driver drove that wire. The specification's port budgets count a
port's buffer at its pin with 5 fF of load. On run 29's detailed placement 149 of 1,271 port
buffers stood more than 15 um from their pins: seam read data, row-write and restoration data,
scan outputs, the sequencer's controls.

Fix: the hook before the placement's repair (``flow/scripts/port_buffers.tcl``) moves every port
buffer that stands more than ``PORT_BUFFER_SPAN`` (10 um) from its pin to the core's edge beside
the pin, and a moved input buffer becomes ``BUFx12f`` in its own threshold voltage, since it now
drives the wire. The repair and legalization follow as before. On run 28's global placement, with
the hook (scratch, 3 threads), 222 of 1,227 port buffers moved. Before the tree's repair the path
above reads 708.8 ps at the OR3's output against 728.0 ps without the hook, and the placed TNS
-0.82 ns against -0.92 ns.

Run 30 is ``make signoff`` on a clean clone of 7b0717b (the flow before this hook) with an empty
build folder; run 31 took run 28's global placement in a scratch folder with the hook and the
flow of run 30 from there on.

================================================ ======================== ========================
tile_column                                      Run 30 (7b0717b)         Run 31 (port buffers)
================================================ ======================== ========================
After the tree and its repair, setup / hold      -4.2 / +10.0 ps          -0.8 / +9.0 ps
Global route, extra rounds to no overflow        9                        8
Stage report, setup (SS)                         -25.3 ps, TNS -0.30 ns   -4.8 ps, TNS -0.01 ns
Stage report, hold SS / FF                       +26.4 / +10.0 ps         +30.0 / -0.2 ps
Hold buffer cells (``HB4xp67``) at global route  2,912                    1,973
Cells / utilization at global route              56,410 / 52.23%          56,595 / 52.32%
Worst setup path                                 ``u_rw.seam_addr`` to    ``u_lr_gather`` mask to
                                                 ``u_rw.seam_data``       the stripe SRAM ``wd_in``
================================================ ======================== ========================

No left-context flop fails in either run at global route. Run 30's worst path is internal to the
row-write path, with two wires of 47 and 68 ps between placement buffers; run 31's worst three
endpoints read -4.8, -4.0 and -0.4 ps. Run 31 also has a third fewer hold buffers; which of its
changes made that was not probed, and both runs come from different global placements. The flow
takes the hook from the commit that records this; run 30 goes on with the flow of 7b0717b.

Run 30 to GDS
-------------

Run 30 went on from global routing with the flow of 7b0717b. The detailed route on twelve threads
ended clean after 34 iterations in 1 h 53 min, with a peak of 28.4 GB:

========================= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== =====
Iteration                 0      1      2      3     4     5     9     11    17    21    29    33
========================= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== =====
Violations after it       47,138 17,530 15,391 2,061 806   450   114   47    36    17    4     0
========================= ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== ===== =====

The ECO stage extracted the routed database and read it as sign-off does:

::

   tns max -12377.51
   worst slack max -72.93
   worst slack min 5.30
   eco: 1123 endpoints miss setup or hold, the database is written unchanged

More endpoints missed than the ECO's bar of 400, so it wrote the database unchanged, and the final
stage wrote the GDS. The final report then stopped on the wire length
(``expected floating-point number but got "_907ddf70e3550000_p_uint64_t"``: this build's
``dbWire getLength`` returns a pointer), so ``make signoff`` ended there, with no views, no top and
no sign-off runs, and printed every later check as not run. Run 30 therefore gives no figures of
record. ``doc/tile_column_routed.png`` is its final database, drawn by the rule of ``make image``
(``scripts/layout_image.tcl``, 900 pixels wide) with the database named by hand.

A probe on the final database with its SPEF (the ECO stage's reading) groups the setup misses:

=============================================== ==========
Endpoints missing setup, by register group      Endpoints
=============================================== ==========
``u_ctx.u_left.g_copy`` (left-context fields)   563
``u_lr_gather.g_entry``, ``u_cdef_gather``      265
``u_ctx.u_response.out_data``                   65
Restoration stripe SRAM ``wd_in`` and ``addr``  90
``u_lr_read`` / ``u_cdef_read`` snapshots       56
Others                                          84
=============================================== ==========

The worst path (-72.9 ps) runs from ``u_rw.seam_addr[0]`` to ``u_rw.seam_data[28]``, both behind
the head gate of the row-write path, whose registers the tree splits between the gate and its copy
(``u_icg`` and ``u_icg_clone1``) on two level-2 branches. Launch reaches 427.2 ps, capture 336.2 ps
with the early derate; the wire from ``clkbuf_2_1_0`` (10 loads, 68.4 fF) to the delay buffer in
front of the launch leaf reads 67.4 ps at global route and about 80 ps extracted. On the data side,
two buffered wires read 100 and 85 ps extracted, where the global route's estimate of the same
kind of wire read 47 ps. On these wires the global route's estimate read about half the extracted
delay; which share comes from coupling, vias or the layers that the router took was not probed. The
repair at global route stopped short of what the routed wires need.

Fixes, all for the next run:

- The final report reads the wire length from the detailed router's own total in its log
  (ea0a5aa).
- The global route's repair works to a setup margin of 40 ps (``GRT_SETUP_MARGIN``), for the 48 ps
  that run 30's worst endpoint lost from global route to extraction (ff2a766).
- The ECO stage connects supply pins also when it leaves the database unchanged (ff2a766): the
  final database of run 30 had 1,882 supply pins of cells added after the floorplan (tree, delay
  and repair buffers) on no net, which sign-off's grid check reported.
- The ECO stage runs ``repair_design`` on the extracted database before ``repair_timing``, and
  repairs slew and capacitance whatever the count of timing misses (run 30: 251 pins over the
  320 ps slew limit at SS on the extraction, none at global route).

Sign-off on run 30's partition (hand-run, not of record)
--------------------------------------------------------

``signoff run signoff/tile_column.toml --only timing,layout,decks,logic`` on run 30's final
database, in the run's clone with its own output folder, to see every physical class before the
next run. It is not a run of record (``make signoff`` did not reach it) and its pending rows were
those of the commit, written before run 30:

::

   SIGNOFF FAIL tile_column (not signed off): 16 passed; failed: grid; open: ir, slack, clocks,
   electrical; not applicable: frozen, antenna

========================= ======================================================================
Check                     Run 30's final partition
========================= ======================================================================
placement, structure,     pass
size, macros, power
routing, drc, lvs         pass (lvs traces metal and vias to the cells' pins; the kit has no
                          LVS deck)
equiv, rtl, crossings     pass (compared with scan_en = 0 and test_mode = 0)
sdc, constrained,         pass
exceptions, corners,
parasitics
slack                     setup -72.9 ps at SS in func, 1,122 of 20,838 endpoints; an output,
                          ``rst_n_q`` to ``cdef_req_ready``, -20.6 ps; hold met at every corner
clocks                    one clock pin of 9,804 over the 60 ps slew bar at typical (92.3 ps,
                          ``u_cdef_read.s3_pick[46]``); the port registers within the 50 ps bar
electrical                251 pins over the 320 ps slew limit at SS (worst 405.8 ps), 33 at
                          typical, 28 at FF
grid                      1,882 supply pins of cells added after the floorplan on no net
ir                        not counted: the same cells have no supply net
========================= ======================================================================

The grid and ir items come from the ECO stage that left the database unchanged without
``global_connect``, fixed in ff2a766. The slew misses come from the same skipped stage, which now
runs ``repair_design`` in every case. The clock tree of the frozen RTL passes its port-register
bar and all but one clock pin; the tree of run 16 had 58 pins over the slew bar and 14 port
registers over the skew bar.

The ECO stage with the fixes above was then run on run 30's routed database in a scratch folder,
with the bar lifted to 2,000 endpoints, to see what a repair on the routed database can do:

::

   eco: 1123 endpoints miss setup or hold, 251 pins miss slew or capacitance
   [INFO RSZ-0034] Found 87 slew violations.
   [INFO RSZ-0038] Inserted 75 buffers in 86 nets.
   [INFO RSZ-0094] Found 1108 endpoints with setup violations.
          0* ...  -72.935 |    -2047.7 |   -12129.0 |   1108 | u_rw.seam_data\[28\]$_DFF_P_/D
       final ...  -55.605 |     -198.8 |     -156.1 |     30 | u_rw.seam_data\[28\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 360 instances: 66 up, 0 up match, 0 down, 294 VT
   [INFO RSZ-0032] Inserted 62 hold buffers.
   eco: 1585 nets routed again

Sizing and threshold-voltage swaps mend 1,078 of the 1,108 setup endpoints on the routed
database. What is left is the row-write path's head gate split across two level-2 branches of the
tree (-55.6 ps), which needs the tree, not the ECO.

The first try of that scratch ECO stopped in its detailed route, four minutes into the first
iteration:

::

   [ERROR DRT-1231] Pin u_cdef_gather.g_entry\[0\].data_q\[67\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 117 DRT-1231

The pin is a flop's scan enable on a net that the repair had not touched. The ECO stage now reads
the pins that the router names in its log, takes the wires off their nets too and routes again, up
to three times. In the second try on the same database the stage logged
``eco: DRT-1231 on 1 pins, 1 more nets routed again (attempt 1)`` and its router went past the
point where the first had stopped; the try was still routing when this record was written.

Run 32 (global route with the margin)
-------------------------------------

Run 32 is ``make signoff`` on a clean clone of ff2a766 (port buffers, the 40 ps margin at global
route, the fixed final report). It was stopped at the start of its detailed route, so that its
router and the scratch ECO above would not share the machine's memory; it resumes from its global
route.

=============================================== =================================================
tile_column, run 32                             Figure
=============================================== =================================================
Port buffers moved to their pins                218 of 1,179
Repair at global route                          4,315 endpoints under the 40 ps margin at its
                                                start, 1,239 at its end (worst -9.1 ps), 572 s
Stage report, setup (SS)                        -19.6 ps, TNS -0.04 ns
Stage report, hold SS / FF                      +28.1 / +7.5 ps
Cells / utilization                             56,242 / 52.20%
Global route, overflow                          0
=============================================== =================================================

The margin did not lift the worst endpoint: ``cdef_rsp_ready`` into the response counter
(``u_cdef_read.u_response.outstanding``) keeps 440 ps inside the partition, of which the capture
clock, 349.8 ps with the early derate against the reference register's 418.5 ps late, takes 69 ps,
and a 57.8 ps wire between two repair buffers most of the rest. The left-context clear reads
-0.4 ps.
