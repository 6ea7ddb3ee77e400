Top back end
============

The top took the partition's views from its globally routed database (run 16 before detailed
routing), which carry the clock latency of the partition's tree: 258 ps at the earliest and 411 ps
at the latest register at the slow corner. Its outline and pins are the routed partition's, so the
floorplan does not change when the final views replace them. The top's own tree is balanced
against that latency by the tree builder, which inserted 112 delay buffers ahead of the top's
registers.

Clock tree and hold
-------------------

The first repair after the tree stopped at the resizer's default limit of buffers:

::

   [INFO RSZ-0046] Found 962 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

The top has about 8,000 cells, and every write-data pin of a seam SRAM is short of hold by up to
85 ps against the partitions' earliest outputs, which leave 258 ps into the partition's tree while
the SRAM is clocked with the top's registers. With a share of 100% the repair inserted 4,819 hold
buffers and ended at -6.1 ps of hold and -236 ps of setup. The setup misses are the partitions'
own input paths (``rw_valid``, ``cdef_req_valid``), which the views carry from the partition's
global-route timing, so no repair at the top can take them.

Global routing
--------------

With the platform's reserve of 25% a layer, global routing ended with an overflow of 450, all in the
strip under column 1's context port, where the 534 port pins, the partition's pins and the port and
hold buffers share 5 um:

::

   Total          8597981        357804            4.16%            10 /  4 / 450
   [ERROR GRT-0116] Global routing finished with congestion.

A reserve of 10% left none, at 3.5% usage. Detailed routing then ended without violations.

============================ =========== =========== ===========
pinnacle_ctx                 Run 17      Run 18      Run 18
Stage                        global rt.  global rt.  routed
============================ =========== =========== ===========
Overflow                     450         0           -
Router violations            -           -           0
WNS setup, slow (ps)         -           -213.3      -233.9
TNS setup, slow (ns)         -           -8.97       -8.23
WNS hold, fast (ps)          -           -40.6       -16.9
Cells                        -           13,193      -
Utilization (%)              -           70.45       -
============================ =========== =========== ===========

The routed figures are the flow's own extraction with the views of the globally routed partition.
The ECO stage found 227 endpoints failing and left the database unchanged, since that many need a
change before routing. The flow's grid analysis over the top's own straps read 1.38% of drop on
VDD and 1.08% on VSS; sign-off's analysis from the bump map is separate.

Routing, DRC and LVS faults of run 18
-------------------------------------

The detailed router reported no violation, but sign-off's routing check found 14,104 markers (10,643
of them M2 minimum area) and its DRC 10,755 judged markers (9,845 ``V1.M2.EN.2``), nearly all in the
band's logic, and LVS found one M2 shape missing from the GDS and a short of VSS into ``u_col3``.
There were two causes.

* The ECO stage extracted the parasitics in its own session and then wrote the database, unchanged
  because it had more endpoints to repair than its limit. Extraction rewrites the wires that it
  measures and drops the router's patches: ``5_3_fillcell.odb`` held 17,472 patch shapes and
  ``5_route.odb`` none. Every minimum-area, corner-spacing and via-enclosure marker sat on a dropped
  patch. The missing M2 shape was the end of ``core_alive`` at the D pin of
  ``u_regs.u_alive_sync.stage1``, where the router's two segments (41,301 to 50,730 and 50,730 to
  50,733 nm) became one path without its extension, and the GDS merge joined it (``Warning: Joining
  path ... M2 (20/0)``). The partition passed only because its run 16 database never went through
  the ECO stage. The stage now extracts in a child session from the source database and reads the
  SPEF, so an unchanged result is the same database as its source.
* The top was floorplanned with the globally routed partition's abstract, whose M1 to M6
  obstructions cover only the partition's core (x 1.08 to 155.304 um), while the routed partition
  has M4 to M6 wires out to x 156.371 of its 156.384 um outline. The grid drew a VSS M5 strap at
  x 665.520 to 665.640 um, inside ``u_col3``, with 43 M6 stubs and their vias. The floorplan now
  obstructs the west and east margins of each partition's outline on every layer that its abstract
  obstructs, before the grid is drawn. Those sides have no partition pins.

Run 18 was rebuilt from its clock-tree database with both changes (grid drawn again, global and
detailed routing, the ECO stage, final database and GDS; detailed routing 22 minutes) and checked by
``signoff run --only routing,drc,lvs`` with a copy of the configuration pointed at the result:

==================================== =========== ==========================
pinnacle_ctx                         Run 18      Run 18 rebuilt, both fixes
==================================== =========== ==========================
Routing check markers                14,104      0
DRC judged markers                   10,755      0
DRC markers in unjudged classes      158,377     158,372
M2 shapes missing from the GDS       1           0
LVS shorts                           1           0
Detailed router violations           0           0
==================================== =========== ==========================

The rebuilt database is a check of the two fixes only. Its placement and tree are run 18's, and the
top has not been rebuilt from its floorplan with them yet.
