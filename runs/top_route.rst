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
