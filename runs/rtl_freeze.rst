RTL freeze
==========

The sign-off run of the first routed partition (run 16, RTL a511137) failed setup on four groups of
paths that no repair could move, because each ran through logic that the RTL put in series. We
changed the RTL for each of them and froze it at 6ce5a78. Worst slack of each group at sign-off, SS:

::

   -186.3  u_lr.u_ram_e0_hi.u_macro/wd_in[5]      <- u_lr_gather.g_entry[3].mask_q[7]      39 endpoints
   -170.9  u_lr_read.result[54]/D                 <- u_lr_read.s3_odd                      45
   -145.7  ctx_rsp_data[*]                        <- u_ctx.u_response.read_ptr             162
   -118.0  lr_rsp_data[*]                         <- u_lr_read.u_response.read_ptr         120
    -97.9  u_rw.u_head_gate.u_icg (gating check)  <- rw_valid                              1
    -45.4  u_cdef_read.u_head_gate.u_icg          <- cdef_req_valid                        1

Causes and changes
------------------

* Write data. The gather buffer chose the drain entry of each side through the group choice, which
  depends on the read and fill of the cycle, and one multiplexer then drove the write data of both
  groups' SRAMs, 85 um apart. Each group now takes the data of its own candidate, which is picked
  from registers only. The group choice still decides which macro writes.
* Read merge. The realigner shifted 240 bits in four steps selected by two stage-3 registers, each
  driving 240 selects. Stage 3 now holds a side bit and a one-hot position for each of the twelve
  window samples, computed from the stage-2 offset, so each select drives ten or twenty gates.
* Response data. The pins were driven through a five- or six-way read multiplexer from the read
  pointer. The oldest response now waits in an output register. It loads without a clock gate,
  because its load follows the response ready from the pin, and the ready only selects between words
  made from registers.
* Input-stage gates. The head and tail gates of the row write and read input stages opened on the
  request valid from the pin, and a gate's clock pin is about 230 ps ahead of its registers after
  the tree. They now open whenever the stage is empty or its head leaves, which the stage's own
  registers give. A stage that loads without a request stays invalid.

No latency or throughput changed (bench: context 4, CDEF 5, restoration 5 cycles; 1,231 CDEF and
1,470 restoration accesses and 500 context updates per 1,000 cycles). Bench, coverage (tile_column
100% / 100%, pinnacle_ctx 99.2% / 99.7% of lines and branches), mutants (tile_column 28 of 30 and
17 of 20, pinnacle_ctx 29 of 30 and 19 of 20) and the four-state check pass at 6ce5a78. The
synthesized partition grew from 47,947 to 51,904 cells (output registers and the window selects),
inside the sign-off size bar.

Placement and the clock tree on the frozen RTL
----------------------------------------------

Run 19 placed the frozen RTL with the floorplan and placement settings of run 14 (its own core,
157.2 x 234.6 um, from the core-size hook). Every failing endpoint left is a port path, and the four
groups above are gone at placement:

============================= ================== ==================
Placed, SS, ideal clocks      Run 14 (a511137)   Run 19 (6ce5a78)
============================= ================== ==================
WNS (ps)                      -85.6              -90.9
TNS (ns)                      -2.09              -0.62
Failing endpoints             225                52
Worst                         rw_count -> head   cdef_req_valid ->
                              target             response count
Utilization (%)               49.23              48.89
============================= ================== ==================

Run 20 built the tree with the committed tree scripts on run 19. Setup repair reached -0.7 ps, but
the tree clocks the input-stage and context gates 250 ps ahead of the registers they feed from, and
hold repair stopped with 7,905 buffers at -47.9 ps:

::

   [INFO RSZ-0046] Found 9012 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7905 hold buffers.
    427.98 source latency u_ctx.request_valid$_SDFF_PN0_/CLK ^
   -177.51 target latency u_ctx.u_data_gate.u_icg/CLK ^

Global routing of run 20 ended without overflow (906,476 um). Its repair left -49.1 ps of setup on
452 endpoints and then found 4,936 hold endpoints at -69 ps, and we stopped it there. The hold
misses come from the tree, not from the RTL, so the next runs take a new clock-tree stage.

Not checked
-----------

Runs 19 and 20 were scratch runs outside the level's build folder. Nothing of the frozen RTL has
been routed in detail or through the sign-off command yet.
