Row write input path
====================

The first placement of the partition (run 1) missed by 548 ps. Two kinds of path were at fault.

::

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: lr_req_ready (output port clocked by core_clk)
     560.0 input external delay ... 948.0 data arrival time
     -548.0 slack (VIOLATED)

   Startpoint: rw_x[2] (input port clocked by core_clk)
   Endpoint: u_rw.write_word0[6]$_DFF_P_
     510.0 input external delay ... MAJx2 ... MAJx2 ... 1303.2 data arrival time
     -361.7 slack (VIOLATED)

The first is the test-mode reset bypass, ``test_mode`` into the partition's reset and from there
into every ready. In ``func`` the sign-off constraints hold ``test_mode`` at 0, and in ``shift`` the
period is 10 ns, so the path is not real in either mode. The flow's constraints now keep it out of
the functional timing, and the sign-off modes time it in ``shift``.

The second was the division by 12 of the row write position, done at the pins: the quotient of x
div 8 by 3 was written as a 256-step priority loop, which synthesis left as a chain of carry cells.
A constant table (commit 710789d) turned it into a mux tree, and the path fell to about -190 ps
(runs 3 and 4), now led by the width check:

::

   Startpoint: rw_x[3] (input port clocked by core_clk)
   Endpoint: error_q[0]$_SDFF_PN0_
     510.0 input external delay; rw_x[3] 546.9; buffers to 727.6; 14 logic levels to 1141.0
     -194.1 slack (VIOLATED)

About 200 ps of the 470 ps after the port's input delay go in buffering from the south-edge pins,
so the pins must feed registers almost directly. Commit 4cdd78d moved the word split and the
per-sample width check from the pins to the cycle in which the beat leaves the input skid, where
they run beside the rotation against limit words registered from the static width. Before and after
in synthesis alone (OpenSTA, ideal wires): paths from ``rw_*`` went from -25 to +256 ps, and the
skid-to-gather stage from +346 to +263 ps. The placed result (run 5) was -86.9 ps.

=================================== ========= =========
Placed, tile_column                 Run 4     Run 5
=================================== ========= =========
WNS (ps)                            -201.8    -86.9
TNS (ns)                            -9.2      -1.2
=================================== ========= =========

Run 5's worst paths started at ``cdef_req_valid``: the read's acceptance was added into the read
stamp of the row write skid and into the response credit count at the pins (-87 and -70 ps).
Commit b4ec8f7 stores the same-cycle acceptance as a bit beside the registered count, and lets the
valid select between counts made from registers. Run 6 then showed ``seam_w_wr_ready`` steering
the skid (-93 ps), since a side's seam write register took the next beat in the cycle the top took
the held one. Commit bc09d28 frees the register a cycle later instead, which halves the seam write
rate of one side and leaves pixel beats alone (run 7, -75.6 ps).

=================================== ========= ========= ========= =========
Placed, tile_column                 Run 4     Run 5     Run 6     Run 7
=================================== ========= ========= ========= =========
WNS (ps)                            -201.8    -86.9     -93.3     -75.6
TNS (ns)                            -9.2      -1.2      -7.7      -3.4
=================================== ========= ========= ========= =========

Run 7's worst paths ran from ``lr_rsp_ready`` into the response credit count (-75.6 ps) and from
``lr_req_valid`` into the pixel read count (-69.5 ps), where synthesis had folded the acceptance
into the count's carry chain. Commits c9b80f2 and 3b08982 make both counts' next values from
registers alone and let the pins only select them. Run 8 met the stage's aim:

=================================== ========= ========= ========= ========= =========
Placed, tile_column                 Run 4     Run 5     Run 6     Run 7     Run 8
=================================== ========= ========= ========= ========= =========
WNS (ps)                            -201.8    -86.9     -93.3     -75.6     -48.1
TNS (ns)                            -9.2      -1.2      -7.7      -3.4      -0.6
=================================== ========= ========= ========= ========= =========

::

   Startpoint: lr_req_valid (input port clocked by core_clk)
   Endpoint: u_lr_read.pixels_accepted[3]$_SDFFE_PN0P_       -48.1 slack (VIOLATED)
   Startpoint: u_ctx.u_response.read_ptr[1]$_SDFFE_PN0P_
   Endpoint: ctx_rsp_data[136] (output port clocked by core_clk)   -45.3 slack (VIOLATED)
   Startpoint: lr_req_valid (input port clocked by core_clk)
   Endpoint: u_rw.head[0]$_DFF_P_                               -40.2 slack (VIOLATED)

The rest are port paths of the same kind, a pin and a register far apart across the south strip,
which the clock tree's latency and timing repair after it will move. The figures are from placement
with ideal clocks.

Not checked: hold is -15 ps at placement, which the clock tree and hold repair address later.
