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

Clock balance against the partition views (fe87a2a, c4a9f1a)
------------------------------------------------------------

Run 18's hold misses from partition outputs into the sequencer, the seam logic and the seam SRAMs
came from the balance, not from the data paths: the top's registers were clocked about 475 ps after
the partition clock pins, while the partitions' own registers are reached through the clock-tree
paths of their views. The top's tree hooks now take the partition clock pins off the net before the
builder runs and feed them from a trunk that splits over the middle of the four partitions and then
over each pair (the four pins within 12 ps). The top's registers are brought to the partition pin
arrival plus the middle of the view's clock-tree paths (252 ps at SS, 393 ps the other bound) with
delay buffers at the builder's roots, the seam SRAMs come 20 ps ahead of the partitions' earliest
registers, and every register takes its clock from a group buffer of at most 16 registers within
20 um under the builder's leaves. Gate cloning is off at the top, and repair after the tree runs
with 30% slew and 20% capacitance margins. Nets that carry a top port to a partition pin alone are
kept out of the hold repair: their misses are the partition's own input hold at the fast corner
(-45.8 ps on run 16), and padding them took 2,219 buffers in the 5 um south strip and overflowed
global routing (6,760).

These runs took run 16's partition views, rewritten with the current view script, in a scratch
folder. "Before" is the previous hooks on the same floorplan, placement and views; the routed
column is a detailed route of fe87a2a with sign-off's corners, parasitics, slack, clocks and
electrical checks on a copy of the configuration.

=================================================== ================ ================ =======================
pinnacle_ctx, run 16's partition views              Run 18 (record)  Before           After
=================================================== ================ ================ =======================
Hold buffers                                        4,819            1,851            126
Setup at global route, SS (ps)                      -213.3           -243.1           -119.1
Hold at global route, SS / FF (ps)                  - / -40.6        -3.5 / -44.3     +10.5 / -23.9
Routed hold, partitions to the top's logic, SS / FF -55.6 / -41.9    not routed       +70.6 / +24.5
Clock-pin slew at typical (ps)                      180.3, 77 over   242.6, 56 over   44.9, none over 60
Port-register offset from the mean (ps)             -                83.2             23.1 (sign-off 28)
Clock-gate scan enable slew at SS (ps)              909 (cloned)     235              229, no gate copied
Slew and capacitance misses at SS                   28               33               0
Shift hold at scan_out[11], FF (ps)                 -0.88            +4.4             +78.5 routed
=================================================== ================ ================ =======================

On the routed copy, sign-off's clocks and electrical items all pass. Slack is still open: hold
misses from the top's ports into the partitions' inputs (worst -25.0 ps SS, -53.4 ps FF) and output
setup misses (worst -100.5 ps at SS on 1,035 endpoints) are the partition's own port paths, which
close with the partition. Three misses belong to the top: ``u_col2/seam_w_rd_valid`` to
``u_seam1.g_flow[0].full`` (-17.5 ps setup at SS) and two shift hold misses at FF into the scan
inputs of ``u_config.tile_width`` (-10.6 and -5.3 ps). Register skew inside the top's own tree is
about 114 ps at SS. Every figure rests on run 16's views and on typical-only SRAM views.

Rehearsal of the top's stages on run 30's partition
---------------------------------------------------

Run 30's ``make signoff`` stopped after the partition's GDS, so the top's stages had not run with
the partition's views since they carry the test-mode arcs. In run 30's clone (7b0717b, the flow of
that commit), the partition's views were written from its final database and the top was built on
them with three threads, to find what would stop ``make signoff`` at the top before run 32 reaches
it. The rehearsal is scratch: it is not a run of record and its figures are not the design's.

* After the tree and its repair the top read -326.3 ps of setup (TNS -4.01 ns) and -5.1 ps of hold
  in the flow mode. The worst path ran from ``g_column_reset[1].u_reset/stage_n`` through
  ``u_col1/core_rst_n`` and the partition to the output ``col1_cdef_req_ready``: the model's arc
  from ``core_rst_n`` to ``cdef_req_ready`` is 576 ps, and it exists only in test mode, where the
  reset pin bypasses the partition's reset register. The model keeps it under
  ``when : "test_mode"``, which func and shift resolve by case analysis, but the flow mode leaves
  ``test_mode`` free, so the flow timed it at the functional period. The same holds for the setup
  check at ``core_rst_n`` (505 ps in test mode, -174 ps in func), which read -229 ps in the flow
  mode on the placed top. The top's constraints now bound both by the shift period in the flow
  mode only (5d63fb9); on the same placement the flow mode then reads as func does, -43.1 ps on the
  partitions' own input paths, and func is unchanged.
* Global routing stopped with GRT-0116 after 30 rounds: one track of overflow on M2 and one on M4
  in two gcells at the die's south edge under ``u_col0``'s context-response pins, at a reserve of
  10%. At 8%, the router's own GRT-0704 advice, the same placement cleared in one extra round, and
  detailed routing ended without violations. The top holds back 8% (b83879c).
* The ECO stage of 7b0717b found 153 endpoints failing on the extraction (worst -299.6 ps, the same
  bypass arc into ``col1_cdef_req_ready``, which its repair could not move) and routed 1,994 nets
  again; its router read 658 violations after the first iteration, and the rehearsal was
  stopped there to free its threads, since run 32 takes the top with the later ECO stage.

Run 32's top: the detailed route in the port strip
--------------------------------------------------

``make signoff`` in run 32's clone built the top at 85f8c0b on the views of run 32's final
partition (eight threads). Global routing took 10 extra rounds and ended without overflow; the
estimate after its repair read -68.8 ps of setup at SS (TNS -1.06 ns) and -8.3 ps of hold at FF,
with 8,911 cells. The detailed route went from 134 violations (iteration 5) to 82, and then held
at 82 through iterations 9 and 10, each on one thread for 12 minutes, so the run was stopped
before its ECO stage.

All 82 markers (``5_route_drc.rpt-10.rpt``: 47 shorts on M2, M3 and M4, 33 end-of-line and
keep-out markers, 7 metal and cut spacing) lie in one window from x = 68 to 70 um and y = 0 to
5 um: the south port strip under ``u_col0``'s context pins, between the die edge and the partition
(y = 5.13 um). The nets are the top's context ports (``col0_ctx_rsp_data[111]``,
``col0_ctx_req_data[3]``, ``[8]``) and the port buffers' nets beside them. In that strip the
column pins stand on M3 and M5 at 24 to 48 nm pitch, and the strip's cells are the port buffers
alone (``HB3xp67``, 22% of the area between x = 60 and 70 um, no more than in the other columns).
The core grid put M5 straps into the strip at 1.8 um, each with M3 and M4 landing pads and vias on
every rail (0.54 um): in each column about 23% of the M3 and M5 pins (160 and 60 of 690 and 263
in ``u_col0``) stand within 50 nm of a strap in x, so their wires must leave their tracks inside
the strip. Since the partition step (168.048 um) is no multiple of the strap pitch, the straps
meet each column's pins at a different phase.

The strip's straps serve no cell but the port buffers. A hook after the grid (aede404) removes the
M5 straps of the strip under the partitions with their pads and the vias from M2 to M6 (12,474
shapes on run 32's floorplan); the strip's rails keep their supply through the channels' straps.
The top was rebuilt from its floorplan with it in run 32's clone (``make final-pinnacle_ctx`` at
aede404, eight threads). Placement and the global route came out as before (-68.8 ps setup at SS,
-8.3 ps hold at FF, 11 extra rounds, no overflow). The detailed route went from 2,778 violations
to 14 after five iterations, all still in the same window (shorts and end-of-line markers on M2
and M4 between the port buffers' nets and the context pins at the partition's edge, y = 4.7 to
5.0 um), and to 0 after ten iterations (38 minutes, 8.4 GB peak), where the run before had held at
82. The strip's remaining crowding at x = 68 to 70 um is not explained.

Its ECO stage (85f8c0b's, the first at the top with the global route in the session) read -52.2 ps
of setup and -8.8 ps of hold on 41 endpoints and one slew pin on the extraction; its repair
buffered three nets for slew, resized 19 cells and added one buffer for setup (+0.3 ps on its
estimate) and three hold buffers, and stopped with hold at -8.8 ps on ``u_col1/ctx_rsp_ready``
(RSZ-0064). 771 nets were routed again, 0 violations after the ECO route. The finish stage's own
report (flow mode, its extraction):

===================================== =======================================================
Final database, run 32's top          flow's final report, SS and FF
===================================== =======================================================
Setup, SS / FF                        -0.27 ps (one endpoint) / +150.11 ps
Hold, SS / FF                         +28.08 ps / -8.93 ps (TNS -64.4 ps)
Cells / utilization / SLVT            9,101 / 70.28% / 5.86%
Wire length, router violations        200,446 um, 0
===================================== =======================================================


Run 32's top through sign-off (8df8472)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` resumed in run 32's clone at 8df8472 wrote the top's views (one session a corner
and a mode) and ran the top's sign-off: **SIGNOFF FAIL**, 20 checks passed. Seven checks failed
only on pending rows with nothing left under them (``macros``, ``routing``, ``drc``, ``lvs``,
``clocks``, ``electrical``, ``record``): the rows had been written for run 18's top. What remains:

* ``slack``: setup met at every corner and mode (+3.6 ps at SS, ``u_col3/seam_w_rd_valid`` to the
  seam SRAM's address; +124.4 ps at typical, +180.5 ps at FF); hold -12.0 ps at FF in both modes,
  ``col1_ctx_rsp_ready`` to ``u_col1``, 18 of 4,545 endpoints, -112 ps in all (below); hold +28.1 ps
  at SS and +5.9 ps at typical.
* ``ir``: 14.39% on VDD (101 mV at ``input1004``, 250.8/2.4 um) and 12.81% on VSS (89.6 mV at
  ``input1041``, 252.5/2.2 um), against 1.6%: the port buffers in the middle of the strip under
  ``u_col1``, whose rails had no strap left between the channels (aede404). The sign-off ran
  with the committed bump sources, which the ``bump-sources`` check found older than this floorplan (the
  feed points had moved by up to 0.24 um); the drop's place and size come from the strip.
* ``levels``: the partition's run reads OPEN.

Routing (13,992 signal nets, 0 opens, shorts or violations), DRC (258 rules), LVS, macros (the
partition's LEF, Liberty and model equal the LEF that the top was laid out with), clocks (943 pins,
49.9 ps worst clock-pin slew at typical, port registers within 27.4 ps), electrical (worst slew
291.8 ps at SS), equivalence, bench, gate-level simulation, coverage, mutants and power (421.7 mW
at typical on the workload) pass. The project's checks: SLVT 5.86%, the final floorplan check, the
clock report and scan shift (34 chains) pass; ``bump-sources`` fails as above.

Hold at FF into the partitions' inputs (run 32's top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ``slack`` reads hold at FF -12.0 ps on ``col1_ctx_rsp_ready`` to ``u_col1``, 18 of 4,545
endpoints, -112 ps in all, the same in both modes; all 18 are top input ports that a single port
buffer carries to a partition pin (``ctx_rsp_ready``, ``lr_rsp_ready``, ``rw_data`` bits of the
four columns). The port's minimum delay of 0 counts from the register at the mean clock arrival
of the top's registers (``u_seam2.g_flow[0].read_served``), and the partition's Liberty gives its
pin a hold time that holds the partition's own tree. At the two corners (sign-off's paths):

==================================================== ============ ============
col1_ctx_rsp_ready to u_col1 (hold)                  SS           FF
==================================================== ============ ============
Reference register's clock (top mean)                678.6 ps     433.8 ps
Port buffer and wire                                 about 27 ps  26.4 ps
Partition pin's clock                                415.9 ps     276.3 ps
Partition pin's hold time (Liberty)                  270.3 ps     187.9 ps
Pin clock plus hold time                             686.2 ps     464.2 ps
Top mean less (pin clock plus hold time)             -7.6 ps      -30.4 ps
==================================================== ============ ============

The top's tree is lined up on the partition's view at SS (``CLOCK_TOP_OFFSET`` 0). Its register
branch reaches the mean through a chain of 16 lightly loaded ``BUFx12f`` delay buffers (about
9 ps each at FF), whose delay falls further from SS to FF (to about 0.64 of the SS figure at the
reference register) than the partition's pin clock plus its hold time (0.68), where wire counts for
more. So the top's registers stand 23 ps earlier against the partitions at FF than at SS, and
the port paths with one buffer lose hold there. The repair cannot pad them: the same paths have
14 to 32 ps of setup slack at SS on ``ctx_rsp_ready`` (flow report) against their 400 ps budget,
and a hold buffer that gains 12 ps at FF costs about twice that at SS. The ECO stage's hold repair stopped at -8.8 ps on
its estimate (RSZ-0064), and a scratch ECO on the same database with a second hold pass at a 0 ps
margin (run 38) found 13 endpoints and placed no buffer. The fix lies in the top's clock balance:
build the delay of the register branch from stages whose delay scales like the partition's
(buffers driving wire rather than a chain of unloaded buffers), or line the tree up at both
corners. Open.

Straps back in the port strip (run 36)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip's drop follows from its rails: M1 and M2 followpins 18 nm wide at 0.54 um pitch, which
without a strap between the channels carry the port buffers' current for up to 78 um each way. A
rail fed at both ends drops with the square of its free length, so a strap pair every 10.8 um
leaves (5.4 / 78)^2 of the 14.4%, about 0.07%. The grid hook of c8d12fc keeps, in each 10.8 um of
the strip under a partition, the VDD and VSS pair that stands farthest from the partition's south
pins, and leaves out a pair that stands over a pin where the pairs beside it stay within 21.6 um
(about 0.28% at most). On run 32's top floorplan it keeps 46 pairs, 11 of them over a pin in the
densest groups, where the 1.8 um straps had put about 220 of each column's 953 pins within 50 nm of
a strap. The committed bump sources were regenerated from the same floorplan.

Run 36 is run 32's build folder copied, with its checkout at c8d12fc bound at run 32's path so
that the content stamps of the stages matched: ``make signoff`` redid only the top, from its
floorplan, on run 32's partition (eight threads). The flow's own figures:

===================================== ======================== ========================
Top, SS unless named                  run 32 (aede404)         run 36 (c8d12fc)
===================================== ======================== ========================
Global route: setup, TNS              -68.8 ps, -1.06 ns       -68.2 ps, -1.06 ns
Global route: hold at FF              -8.3 ps                  -8.3 ps
Detailed route violations, iterations 2,778 to 0, 10           2,800 to 0, 9 (30 min)
ECO: extraction, setup / hold         -52.2 / -8.8 ps          -67.9 / -17.2 ps
ECO: nets routed again, violations    771, 0                   1,532, 1,076 to 0
Final: setup SS / FF                  -0.27 / +150.1 ps        +2.33 / +136.8 ps
Final: hold SS / FF                   +28.1 / -8.9 ps          +28.0 / -17.2 ps
Final: cells, utilization             9,101, 70.28%            9,312, 70.29%
Wire length                           200,446 um               200,492 um
===================================== ======================== ========================

The ECO's hold repair stopped at -17.2 ps on ``u_col1/ctx_rsp_ready`` with two buffers
(RSZ-0064), for the reason above. Before its full sign-off the run was stopped after the final
report, and ``signoff run --only slack,ir`` was made on its final database in a folder of its own:
0.99% on VDD and 0.97% on VSS (against 1.6%), worst on the middles of ``u_col3`` and ``u_col0``
where the estimate of 56335eb had put them; hold -13.5 ps at FF on 19 endpoints of the same kind
as run 32's; and -2.0 ps of output setup at SS in ``func`` on ``scan_out[16]``, three endpoints,
where ``u_col2/scan_out[0]`` reaches the pin through an ``HB2xp67`` port buffer (65 ps) and the
flow's extraction had read +2.3 ps. The pending rows were written from these figures and the run
resumed (692e583).

Run 36's sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off on run 36 reads **SIGNOFF OPEN**, 27 checks passed; open: ``slack`` (the hold
and output setup above, the same figures as the measurement before it) and ``levels`` (the
partition's run is open). Routing (14,203 signal nets, no open, short or violation), DRC, LVS,
ir (0.99% VDD, 0.97% VSS), clocks (clock-pin slew 49.7 ps at typical, port registers within
27.4 ps), electrical (worst slew 289.0 ps at SS), macros, power (421.7 mW), bench, gate-level
simulation, coverage and mutants pass. Every project check passes but flat timing and the
partition's scan order, which stand in ``signoff/pending``; ``make signoff`` ends with
"signoff: 4 open, not signed off".

Flat timing (``make check-flat-timing``, both final netlists with each copy's SPEF):

============================ ============================ ============================
Flat, worst slack            run 32's top                 run 36's top
============================ ============================ ============================
func SS setup                -80.2 ps (u_col3)            -78.1 ps (u_col3)
func SS setup, top's own     -13.8 ps                     -13.1 ps
func FF hold                 -17.9 ps (top)               -20.5 ps (top)
shift SS setup               met                          met
shift FF hold                -17.9 ps (top)               -20.5 ps (top)
============================ ============================ ============================

The worst setup path runs from ``col3_ctx_rsp_ready`` into ``u_col3``'s context response register.
The flat run reads the top's constraints, whose port budgets count from the mean clock arrival of
every register of the clock, and in the flat design most of those stand inside the partitions
(825.7 ps at SS against 677.4 ps in the top's own timing on run 36), so a port's budget starts
later there than in either level's own timing. The worst hold path is the top's own scan path from
``g_column_control[3].u_control/data_out[2]`` into ``east_edge_ready`` (capture clock 559.8 ps,
launch 438.1 ps, 50.6 ps of reconvergence credit), which the top's own sign-off meets; why the two
differ was not traced.

``signoff run --release`` was tried at both levels on run 36's databases, each in a folder of its
own: ``tile_column`` reads SIGNOFF FAIL, 26 checks passed
(the record among them), with ``ir``, ``slack`` and ``electrical`` failing, since the release bars
admit no open item; ``pinnacle_ctx`` reads SIGNOFF FAIL, 28 checks passed, with ``slack`` and
``levels`` failing.

Flat timing without the top's module nets (run 36's data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run reads both final netlists as Verilog. The top's SPEF declares ``|`` as its divider,
since its names hold slashes, and the script read it with that divider as for a database. The
Verilog reader keeps such a name escaped, so the nets inside the top's kept modules (the control
stages and reset synchronisers) were not found, and the run went on::

   Warning 1650: .../parasitics/SS.spef line 118560, net u_west_edge_reset/_3_ not found.
   Found 776 unannotated drivers.
   Found 265 partially unannotated drivers.

The SPEF is now read with the timer's own divider, which matches the escaped names, and the check
fails on any driver that has loads and no parasitics. On run 36's data read the old way it fails
with 910 such drivers; read the new way, the 665 drivers left without parasitics drive nothing
(unused SRAM outputs and ports, tie cells and the trees' dummy loads).

================================ ======================== ========================
Run 36's flat timing             without the module nets  with every net
================================ ======================== ========================
``func`` SS setup                -78.1 ps                 -77.7 ps (TNS -67.8 ns)
``func`` SS hold                 met                      +24.3 ps
``func`` FF hold                 -20.5 ps (top scan path) +2.3 ps
================================ ======================== ========================

The hold miss at FF came from the missing wires. The setup miss at SS stands: the worst path runs
from ``col3_ctx_rsp_ready`` through the top's port buffer (``HB3xp67``, 66.5 ps) and the
partition's input buffer (``HB2xp67``, 68.4 ps) to the context response's output register.

Partition views and the partition's own variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` leaves the constraints' derates out. Written from run 36's partition,
``ctx_rsp_ready`` had a setup of 71.1 ps (falling input) at SS in the view, where the partition's
own timing with its derates needs 110.1 ps: 434.6 ps of late data from the pin to
``u_ctx.u_response.out_data[187]``, 348.1 ps of early capture clock and a 23.6 ps setup time. The
nominal figures give exactly the view's value. The clock-to-output arcs are fine as nominal delays,
since the top derates them as cell delays, but the top takes the setup and hold arcs as they
stand. So the top read the partition inputs about 40 ps better at SS than the flat timing did.

Each view session now times every data input with the derates, at the clock's edge, over one
cycle and without uncertainty, and replaces the model's setup and hold values with the period less
the worst setup slack at the port and the negative of the worst hold slack. Paths that run on to an
output are the model's combinational arcs and are left out (``test_mode`` on to ``cdef_req_ready``
had given a setup of 566 ps). On run 36's partition, written again in a scratch folder:

=========================== =============== ===============
Functional model            SS              FF
=========================== =============== ===============
Setup arcs, change          +21.9 to +39.0  +13.8 to +24.9
Hold arcs, change           +22.5 to +35.8  +14.4 to +21.4
``ctx_rsp_ready`` setup     71.1 to 110.1   34.5 to 59.3
``ctx_rsp_ready`` hold      255.5 to 282.0  187.9 to 204.2
=========================== =============== ===============

Balance at both corners (run 42, scratch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With late arrivals at sign-off on run 36, the top's registers stood 9 ps before the partitions'
middle at SS and 29 ps at FF: the compact chains scale by about 0.6 from SS to FF and the
partitions' trees by 0.66. The tree hook now measures a trial of four compact stages and of four
stages that each drive 100 um of wire in front of every root of the builder's tree, rebuilds each
chain from both kinds to meet the partitions' middle at both corners, and trims it by a few
stages. Run 42 took run 36's placed top in a scratch folder (four threads):

=========================================== ================== ==========================================
Top, run 36's placement                     Run 36             Run 42 (old views, then new views)
=========================================== ================== ==========================================
Stage delay, compact / wire, SS / FF        16.8 / - ps        16.8 / 10.3 and 49.9 / 35.1 ps
Root means against the targets, SS / FF     -2.8, -5.4 / -     -7.1 / -5.5 and -4.7 / -4.8 ps
After the tree: setup / hold (flow)         -32.9 / -5.0 ps    -53.7 / +1.5 ps, then -53.7 / -25.8 ps
Hold buffers after the tree                 125                94, then 94
Global route: setup SS / hold FF            -68.2 / -8.3 ps    -50.9 / -9.9 ps (new views)
=========================================== ================== ==========================================

The balance holds at both corners on the estimate. The worst setup after the tree is a partition
output (``u_col3/seq_row_done``) into the sequencer's row count across the band, which the later
repairs mend. With the views that carry the partition's variation, the global route's hold misses
at FF are only on the ``*_rsp_ready`` inputs (-9.9 ps on ``u_col0/ctx_rsp_ready``), which also
miss setup at SS by up to 32.5 ps (``u_col0/cdef_rsp_ready``). The response-buffer change of
dcd00f4 answers those pins in the partition; run 42 used run 36's partition.

Run 49: the top on run 49's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 49 (``make signoff`` at 270d216, resumed at the partition's ECO stage) rebuilt the top from its
floorplan on the partition's new views, each corner written in a session of its own, with the tree
hook of 1d9cd3e and the ECO stage of 270d216::

   clock_balance: 0 registers short of hold from a partition, 0 moved up
   eco: 745 endpoints miss setup or hold, 0 pins miss slew or capacitance, worst setup -90.0 ps
   final |  0 | 1767 |  0 | ... |  -91.023 | ... |  361 | u_col3/lr_req_valid
   [INFO RSZ-0032] Inserted 28 hold buffers.
   eco: hold pass without the setup guard: setup -91.0 ps to -91.0 ps, TNS -4.01 ns to -4.01 ns

=========================================== ================== ==================
Top                                         Run 36             Run 49
=========================================== ================== ==================
After the tree: setup / hold (flow)         -32.9 / -5.0 ps    -58.3 / -2.4 ps
Hold buffers after the tree                 125                94
Global route: setup SS / hold FF            -68.2 / -8.3 ps    -83.7 / -20.1 ps
Final report: setup SS / hold FF            +2.3 / -17.2 ps    -90.1 / -5.4 ps
Sign-off: setup SS in ``func``              +6.3 ps            -90.1 ps (228 endpoints, -3.39 ns)
Sign-off: hold FF, both modes               -13.5 ps (19)      -5.4 ps (10, -19.3 ps in all)
Cells, utilization                          9,312, 70.29%      9,042, 70.32%
Router violations after the ECO             0                  0 (7 iterations)
=========================================== ================== ==================

Of the 228 failing setup endpoints at SS, 215 are partition inputs seen through the views: the
worst, ``col3_lr_req_valid`` into ``u_col3/lr_req_valid``, is the partition's own restoration credit
and pixel count path (-61.3 ps at the partition's sign-off), which its view carries in the input's
setup arc since 37a1816; then ``ctx_req_data`` (up to -43.8 ps, 156 endpoints over the four
columns) and ``cdef_req_x``, ``rw_count`` and ``rw_row`` (to -20.6 ps). These close with the
partition. The other 13 are the top's own: the write data and address of the seam SRAM pair
``u_seam2`` from its flow registers (-34.2 ps at ``u_seam2.u_ram_e.u_macro/wd_in[3]`` from
``u_seam2.g_flow[1].hold_valid``), not yet analysed. Setup meets at TT and FF. The hold misses of run 36 on the
``*_rsp_ready`` inputs are gone: the partition's response buffers (dcd00f4, afc66b7) keep the ready
off the data registers, and the tree put the top's registers within 8 ps at SS and 7 ps at FF of
the partitions' middle on its estimate (862.8 and 567.9 ps against 870.6 and 574.6). What is left
are ten partition outputs ``seam_w_wr_data`` into the top's seam write registers at FF
(``u_col3/seam_w_wr_data[8]`` to ``u_seam2.g_flow[1].hold_data[8]``, -5.4 ps), which the ECO's
repair read at +10.0 ps on its estimate after 28 hold buffers.

The hand-off of the top failed in run 49: the view script times each input's setup and hold arcs
again with every data input at the edge of the first clock, and at the top the APB inputs already
carry an input delay with a reference pin on ``apb_pclk``, which OpenSTA can neither replace nor
unset (``write_views.tcl, 321 apb_paddr[0] already has an input delay with a reference pin``). The
partition has one clock and was not affected. The top's views of the release came from the script
before 37a1816. ``make signoff`` stops at the failed phase, so its last phase (flat timing and the
macro check) did not run in run 49.

The top's ``ir`` stopped with an error in run 49: ``power.sources: ['M9', 14.583, 265.493] lies on
no wire of VSS``. The bump map is generated from the top's grid (``make bump-sources``), and the
top's die came out 799.5 x 266.5 um on run 49's partition against 801.1 x 267.0 um on run 32's, so
the committed map no longer matched; the project's ``bump-sources`` check failed on the same
difference in the same run. The map is now generated again from run 49's floorplan, and a
separate ``signoff run --only ir`` on run 49's top with it (out of the flow, its own output folder)
reads 0.99% on VDD (6.9 mV at ``u_col3``) and 0.96% on VSS (6.74 mV at ``u_col0``) against 1.6%.

Run 53: the top's hand-off, flat timing and the macro check on run 49's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view script now times each input's setup and hold arcs against the clock that the constraints
give it and replaces only the arcs related to that clock's port (4e5a3d9): run 49's top hand-off had
stopped on ``apb_paddr[0]``, an APB input with a reference-pin delay on ``apb_pclk`` that the script
set to ``core_clk``. The top's views now write (7,440 values timed at each corner, 12 kept at the
model's nominal values: the two asynchronous resets, which have no input delay, and arcs related
to the other clock), and the partition's slow view comes out byte-identical to run 49's.

Run 53 is ``make signoff`` at 4e5a3d9 in run 49's build folder. The content stamps held every flow
stage of both levels; it wrote both levels' views and hand-off folders, ran both sign-off runs again
(their pending rows and the top's bump map had changed) and every project check, including the
last phase that run 49 had not reached. It ended ``signoff: 4 open, not signed off``, with no item
failed, after 2 h 22 min::

   OPEN  signoff-tile_column   SIGNOFF OPEN tile_column (not signed off): 25 passed; open: slack, clocks, electrical
   OPEN  signoff-pinnacle_ctx  SIGNOFF OPEN pinnacle_ctx (not signed off): 27 passed; open: slack, levels
   OPEN  check-floorplan-final-tile_column   FAIL scan:clock_order  317 changes of clock gate ..., at most 296
   OPEN  check-flat-timing     FAIL flat func  slow setup worst -75.2 ps  total -6364.6 ps
   PASS  check-macros          check_macros: pass, 67 inputs

The top's ``ir`` passes with the bump map generated from its floorplan (0.99% VDD, 0.96% VSS against
1.6%), and ``bump-sources`` passes. Its timing is run 49's: setup -90.1 ps at SS, hold -5.4 ps at FF.
Flat timing (both final netlists, each copy's SPEF): func setup -75.2 ps at SS, the partition's
``lr_req_valid`` input path; hold -19.2 ps at FF in func and shift on
``u_col3/u_seam.seam_w_wr_data[8]`` into ``u_seam2.g_flow[1].hold_data[8]``, which the views read at
-5.4 ps: flat, the partition's clock to its seam output register shares only the top's trunk with
the top's capture clock, so less reconvergence is credited than the view's single arc gets; shift
setup met.

The 13 seam SRAM inputs among the top's failing endpoints were read on run 49's final top
(``u_seam2.u_ram_e.u_macro/wd_in[3]``, -34.2 ps): the path leaves ``u_seam2.g_flow[1].hold_valid``
through an HB4xp67 hold buffer at the root of its net (121.5 ps at SS), then through ten slew
buffers in series, each driving 8 to 12 of the SRAM's data-select loads along 110 um of the seam
SRAM's pins (about 450 ps), and an AO21 to the pin. The hold buffer belongs on the branch that
needed it and the select wants a tree, not a chain; neither is in the flow yet.

Run 55: the top on the mended RTL's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 55 (``make signoff`` on a clean clone of 5db9738) built the top on its own partition, whose
abstract is 156.222 x 231.930 um, 0.5 um taller than run 49's, so the outline script made the die
801.090 x 267.030 um. The tree met setup (+0.2 ps) with -2.5 ps of hold after its repair. The global
route then stopped::

   M2   1979100   146680   7.41%   5 / 0 / 1437
   M3   2208213   100848   4.57%   0 / 5 / 1191
   Total                           13 / 10 / 3436
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 414 congested gcells in its report, 380 lie between x = 50 and 100 um and y = 9 and 27 um,
over the south end of ``u_col0`` where its context port pins are, each naming one or two of
``col0_ctx_req_data`` and ``col0_ctx_rsp_data`` with a capacity of 0 (the partition's obstruction).
The other columns, with the same abstract, show none. The flow stopped there, so the top's views,
its sign-off run, flat timing and the macro check did not run, and the committed bump map (for run
49's die) does not match the new die.

The cause is where detailed placement put the port buffers. The signed distance from each context
pin to its buffer on the failed database (buffer minus pin, in x) has its median at +6.6 um under
``u_col0`` and at -6.2, -0.7 and -5.2 um under ``u_col1`` to ``u_col3``: ``u_col0``'s buffers all
went east of their pins, the others' mostly west. Counted in 8 um bins along each column's strip,
``u_col0``'s first 32 um hold no cell, where the other columns hold 22 to 78, and its 24 um from
56 to 80 um hold 321 cells against 246 to 284. The global placer leaves the top's port
buffers over the partitions (``input387`` at y = 5.86 um after global placement, inside
``u_col0``), and detailed placement then moves each into the strip's seven rows on whichever side
it finds room; under ``u_col0`` that side was east, into the row write and CDEF buffers, and 534
horizontal wires crossed the crowd. The same side-to-side drift at 6 um under ``u_col1`` and
``u_col3`` had still routed.

The top's placement now moves every port buffer to the row edge under its pin before its repair,
as the partition's does (8961f97, ``flow/scripts/port_buffers.tcl``), and detailed placement
spreads the buffers about their pins. A trial on run 55's partition views and floorplan (``make
grt-pinnacle_ctx`` in run 55's build folder, four threads): 3,942 port buffers moved, the signed
distance has its median at -0.3, -0.4, -0.2 and +0.4 um under the four columns (90% within 2 um),
the bins are alike under every column, and the global route ended with no overflow::

   M2   1979033   125154   6.32%   0 / 0 / 0
   M3   2208213    96067   4.35%   0 / 0 / 0
   Total                            0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 201064 um

against 238,801 um of wire in run 55. Its estimate read -71.6 ps of setup at SS and -12.8 ps of
hold at FF (8,809 cells, 70.17%). The committed bump map was generated again from this floorplan
(ff88f8c), which is run 55's.

Run 56: the top of the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 56 is ``make signoff`` at ff88f8c (the port buffers at their pins and the bump map of the new
die) in a copy of run 55's build folder. The content stamps held the partition's flow stages, so
it ran the partition's sign-off and checks again on run 55's database and built the top from its
placement on run 55's partition views, eight threads. The placement and global route came out as
the trial's above (-71.6 ps setup at SS, -12.8 ps hold at FF, no overflow); the detailed route
reached 0 violations in 15 minutes (10.8 GB peak). The ECO stage read -34.3 ps of setup and
-25.2 ps of hold on 117 endpoints of the extraction, and its setup repair (114 endpoints) ended
its table at -428.1 ps::

   final | 0 | 164 | 0 | 0 | 2 | -0.0% | -428.104 | -50857.7 | -6356.1 | 60 | u_seam2.u_ram_w.u_macro/wd_in[7]

The repair had resized five slew buffers on the seam SRAM pair's select net
(``load_slew5932`` to ``load_slew5942``, BUFx3) into HB3xp67 hold cells, although the stage marks
the hold cells dont-use for it; ``load_slew5932`` then drove 21 loads (28.0 fF against the cell's
23.0 fF) at 474 ps of slew. The top's sign-off read, on the routed database:

=================================== ======================================================
Item                                Run 56
=================================== ======================================================
Verdict                             SIGNOFF FAIL, 25 checks passed
Setup, SS ``func``                  -332.2 ps on 55 of 4,569 endpoints (TNS -5.21 ns),
                                    ``u_seam2.g_flow[0].hold_valid`` to
                                    ``u_seam2.u_ram_w.u_macro/addr_in[1]`` through the
                                    five hold cells; +4.7 ps TT, +127.7 ps FF; ``shift`` met
Hold                                +13.0 ps SS, +18.5 ps TT, +1.5 ps FF, both modes
Electrical (failed)                 22 slew pins (474 ps at SS) and one capacitance pin,
                                    all on the five cells' nets
Clocks                              pass (13.3 ps clock-pin slew at typical, port registers
                                    within 14.0 ps at SS)
Static drop (bump map of ff88f8c)   0.99% VDD, 0.98% VSS (limit 1.6%)
Routing, DRC, LVS                   0 violations, pass, pass
Cells, utilization, power           8,979, 70.18%, 422.6 mW for the block
=================================== ======================================================

A cell that the setup repair turns into a hold cell now takes its former cell again (69facb3).
The stage was run again on run 56's routed top in a scratch folder up to that point: five cells
went back, and the repair's estimate read -32.4 ps, whose worst path is ``col3_lr_req_valid``
through its port buffer (``HB2xp67``, 54 ps at SS) into ``u_col3``: the partition's input setup
arc, from the top's port budget.

Run 58: the ECO stage of 69facb3 on run 56's top (scratch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 58 ran the ECO stage of 69facb3 on run 56's routed top in a scratch copy of run 56's build
folder, to be followed by the final report and the top's sign-off. The five hold cells went back
to BUFx3 and the setup repair's estimate read -32.4 ps. Hold still missed after the guarded hold
repair, and the pass without the setup guard then took setup to -79.2 ps (``eco: hold pass
without the setup guard: setup -32.4 ps to -79.2 ps``). The stage changed 276 cells and routed
1,174 nets again, and its router stood at 1,415 markers when the session's end stopped the run
and the machine was replaced, so run 58 has no final report and no sign-off.

The pass without the guard now takes one endpoint at a time, and only endpoints with at least
100 ps of setup slack (4fc7360); the rest are listed in the stage's log and left to sign-off.

Run 59: the top on the partition of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 59 (``make signoff`` on a clean clone, flow of 32c861f) built the top on its own partition's
views. Placement, tree and global route came out as in run 56 (-71.6 ps at the global route,
no overflow). The ECO stage read -27.7 ps of setup and -20.1 ps of hold on 786 endpoints of the
extraction. Its setup repair gave two hold cells back their former cells and ended at -34.6 ps on
its estimate. After the guarded hold repair, the pass without the guard took 67 endpoints and left
14 with less than 100 ps of setup slack, all partition inputs::

   eco: hold -20.1 ps left at u_col1/lr_rsp_ready, setup slack 42.5 ps
   eco: hold pass without the setup guard on 67 endpoints (14 left): setup -34.6 ps to -34.6 ps, TNS -0.17 ns to -0.21 ns

Its router reached 0 violations in six iterations. The final report read -15.4 ps of setup and
-20.0 ps of hold at FF. The sign-off run read:

=================================== ======================================================
Item                                Run 59
=================================== ======================================================
Verdict                             SIGNOFF FAIL, 25 checks passed; failed ``electrical``
                                    (its pending row had nothing under it; removed); open
                                    ``slack`` and ``levels``
Setup, SS ``func``                  -16.4 ps on 4 outputs (``colN_rw_ready`` behind
                                    ``HB2xp67`` output buffers, 58 ps), -3.9 ps on 11 inputs
                                    (``rw_data`` into the partitions); +109.0 ps TT,
                                    +167.2 ps FF; ``shift`` met
Hold                                +13.7 ps SS, +3.6 ps TT, -21.3 ps FF on 40 endpoints
                                    (the partitions' ``*_rsp_ready`` and ``ctx_req_valid``
                                    inputs from the top's ports), both modes
Electrical                          met
Clocks                              pass (14.3 ps clock-pin slew at typical, port registers
                                    within 9.8 ps)
Static drop (bump map of ff88f8c)   0.99% (limit 1.6%)
Routing, DRC, LVS                   0 violations, pass, pass
Cells, utilization, power           9,691, 70.21%, 422.4 mW for the block
=================================== ======================================================

Flat timing read setup -54.1 ps at SS inside ``u_col0`` (TNS -7.73 ns), met at the top's own
endpoints (+10.3 ps), and hold met at both corners in both modes (+3.0 ps at FF in ``u_col1``). Its
worst path is ``col0_rw_data[78]`` to ``u_col0/u_rw.head[103]``, through four hold cells: the top's
hold buffer (``HB4xp67``, 109.5 ps), the top's port buffer (``HB3xp67``, 79.4 ps), the hold cell
that the partition's ECO added at its 15 ps margin (``HB4xp67``, 125.2 ps) and the partition's port
buffer (``HB3xp67``, 74.2 ps). Both levels pad the same input for hold, each against its own
budget, and the flat path then misses setup. The top's own hold misses at the partition inputs do
not appear flat.

Two trials on run 59's routed top in a scratch session, on its extraction:

* The 1,675 output buffers that were hold cells taken as BUFx4f: setup at the outputs met, worst
  setup -5.0 ps (an ``rw_data`` input), output hold at least +51.8 ps. This is in the flow since
  07bbd70.
* Each of the 14 hold misses mended by the repair at that pin with no margin: hold met, but each
  pin's hold cells cost about 108 ps of setup at SS (``u_col1/lr_rsp_ready`` from +42.3 to
  -66.3 ps). The kit's hold cells are too coarse for these windows, so the stage's limit of 100 ps
  of setup slack stays, and these misses stay open.
