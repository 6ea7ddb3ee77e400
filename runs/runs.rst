Runs
====

Every run of the flow that decided something, in order. Figures are from the flow's own report at
the stage named, at the slow corner with ideal clocks, placement parasitics, 5% derates and the
SRAMs' 10%. Overflow and DRC counts come with routing.

=== ============ ============ =========== ========= ========== ========== ========= ======== ========= ======== ========= ===== ===============
Run Level        Commit       Stage       WNS (ps)  TNS (ns)   Hold (ps)  Hold bufs Cells    Cell area Util (%) Overflow  DRC   Record
=== ============ ============ =========== ========= ========== ========== ========= ======== ========= ======== ========= ===== ===============
1   tile_column  7adeee7 (4)  global pl.  -548.0    -763.4     -4.6       -         51,788   7,656     53.79    -         -     row_write_input
2   tile_column  7adeee7 (4)  placed      -183.8    -7.2       -4.7       -         48,463   7,366     52.88    -         -     row_write_input
3   tile_column  3d8a4a5 (2)  placed      -190.8    -8.6       -4.3       -         41,541   6,412     53.15    -         -     row_write_input
4   tile_column  710789d (2)  placed      -201.8    -9.2       -15.0      -         41,038   6,377     53.04    -         -     row_write_input
5   tile_column  5e59769 (2)  placed      -86.9     -1.2       -14.2      -         41,771   6,462     53.00    -         -     row_write_input
6   tile_column  b4ec8f7 (2)  placed      -93.3     -7.7       -15.1      -         41,309   6,403     52.98    -         -     row_write_input
7   tile_column  bc09d28 (2)  placed      -75.6     -3.4       -14.7      -         41,826   6,472     53.12    -         -     row_write_input
8   tile_column  3b08982 (2)  placed      -48.1     -0.6       -15.4      -         42,409   6,512     53.16    -         -     row_write_input
9   pinnacle_ctx 7adeee7      placed      -410.6    -73.8      16.2       -         8,532    1,303     69.78    -         -     top_placement
10  pinnacle_ctx bc09d28      placed      -545.3    -38.8      1.3        -         7,868    1,190     69.47    -         -     top_placement
11  pinnacle_ctx 1d3eab0+     placed      -446.6    -35.1      -6.2       -         7,833    1,180     69.5     -         -     top_placement
12  pinnacle_ctx 7016291      placed      -48.3     -0.13      1.5        -         8,126    1,236     69.46    -         -     top_placement
13  tile_column  d845040+ (2) clock tree  -78.4     -2.24      7.2        -         58,062   7,905     57.66    14,583    -     partition_route
14  tile_column  a511137+ (4) clock tree  -68.4     -3.09      9.4        -         61,989   8,629     52.58    322       -     partition_route
15  tile_column  a511137+ (4) global rt.  -198.0    -18.52     -10.7      -         65,986   8,969     53.54    0         -     partition_route
16  tile_column  a511137+ (4) routed      -186.3    -40.48     -45.8      10,262    61,989   8,629     52.58    0         0     partition_route
17  pinnacle_ctx 5a88870+     global rt.  -         -          -          -         -        -         -        450       -     top_route
18  pinnacle_ctx 5a88870+     routed      -233.9    -8.23      -16.9      4,817     13,193   1,694     70.45    0         0     top_route
19  tile_column  6ce5a78 (4)  placed      -90.9     -0.62      -14.9      -         53,186   8,054     48.89    -         -     rtl_freeze
20  tile_column  6ce5a78+ (4) clock tree  -0.7      -0.00      -47.9      7,905     68,688   -         -        -         -     rtl_freeze
21  tile_column  713cf14 (4)  placed      -78.9     -1.06      -15.8      -         53,553   8,092     48.99    -         -     partition_route
22  tile_column  a71622b (4)  clock tree  -8.9      -0.05      8.8        10,473    71,014   9,303     52.27    -         -     partition_route
23  tile_column  b4e61e4 (4)  global rt.  -53.9     -0.16      -146.9     -         -        -         -        0         -     partition_route
24  tile_column  d5be5a9+ (4) clock tree  -17.2     -0.02      8.4        3,145     64,026   8,704     50.65    -         -     partition_route
24  tile_column  d5be5a9+ (4) global rt.  -75.1     -1.86      -24.5      -         -        -         -        0         -     partition_route
25  tile_column  dbfcb5b (4)  clock tree  -0.3      -0.00      7.7        3,328     63,077   8,572     52.34    -         -     partition_route
25  tile_column  dbfcb5b (4)  global rt.  -179.6    -6.37      -174.1     -         -        -         -        0         -     partition_route
26  tile_column  03a7be9 (4)  clock tree  -0.9      -0.00      8.0        4,038     63,826   8,635     52.52    -         -     partition_route
26  tile_column  03a7be9 (4)  global rt.  -166.1    -0.35      -75.0      -         -        -         -        0         -     partition_route
27  tile_column  bcdd2e8+ (4) clock tree  -0.5      -0.00      9.9        -         -        -         -        -         -     partition_route
27  tile_column  bcdd2e8+ (4) global rt.  -10.6     -0.87      7.3        4,716     59,527   8,568     52.76    0         -     partition_route
28  tile_column  b0c118b (4)  clock tree  -2.6      -0.01      7.6        3,881     -        -         -        -         -     partition_route
28  tile_column  b0c118b (4)  global rt.  -42.6     -1.38      7.9        5,788     60,397   8,623     52.91    0         -     partition_route
28  tile_column  b0c118b (4)  det. route  -         -          -          -         -        -         -        -         729   partition_route
29  tile_column  b0c118b+ (4) clock tree  -1.5      -          9.0        -         -        -         -        -         -     partition_route
29  tile_column  b0c118b+ (4) global rt.  -21.3     -6.26      10.0       2,941     57,535   8,493     52.55    0         -     partition_route
30  tile_column  7b0717b (4)  clock tree  -4.2      -0.00      10.0       1,451     -        -         -        -         -     partition_route
30  tile_column  7b0717b (4)  global rt.  -25.3     -0.30      10.0       1,795     56,410   8,383     52.23    0         -     partition_route
30  tile_column  7b0717b (4)  det. route  -72.9     -12.38     5.3        -         -        -         -        -         0     partition_route
31  tile_column  7b0717b+ (4) clock tree  -0.8      -0.00      9.0        1,359     -        -         -        -         -     partition_route
31  tile_column  7b0717b+ (4) global rt.  -4.8      -0.01      -0.2       1,973     56,595   8,414     52.32    0         -     partition_route
32  tile_column  ff2a766 (4)  clock tree  0.6       0.00       6.1        1,527     -        -         -        -         -     partition_route
32  tile_column  ff2a766 (4)  global rt.  -19.6     -0.04      7.5        1,638     56,242   8,369     52.20    0         -     partition_route
32  tile_column  ff2a766+ (4) det. route  -34.3     -1.43      -0.5       -         -        -         -        -         0     partition_route
32  tile_column  ff2a766+ (4) final       -499.0    -71.64     9.1        -         56,360   8,379     52.22    0         0     partition_route
32  tile_column  85f8c0b (4)  final       -43.1     -0.85      9.5        -         56,435   8,404     52.29    0         0     partition_route
33  tile_column  ff2a766+ (4) global rt.  -34.4     -0.12      2.1        1,683     56,749   8,435     52.38    0         -     partition_route
35  tile_column  48229b7 (4)  final       -194.3    -1.84      -          -         -        -         -        -         0     partition_route
32  pinnacle_ctx 85f8c0b      global rt.  -68.8     -1.06      -8.3       -         8,911    1,134     70.27    0         -     top_route
32  pinnacle_ctx 85f8c0b      det. route  -         -          -          -         -        -         -        -         82    top_route
32  pinnacle_ctx aede404      det. route  -52.2     -          -8.8       -         -        -         -        -         0     top_route
32  pinnacle_ctx aede404      final       -0.3      -0.00      -8.9       -         9,101    1,154     70.28    0         0     top_route
37  tile_column  ff2a766+ (4) clock tree  -9.2      -          9.9        -         -        -         -        -         -     partition_route
37  tile_column  ff2a766+ (4) global rt.  -35.8     -0.55      5.6        1,779     56,368   8,379     52.22    0         -     partition_route
32  pinnacle_ctx 8df8472      sign-off    +3.6      -          -12.0      -         9,101    1,154     70.28    0         0     top_route
38  pinnacle_ctx aede404+     det. route  -52.2     -          -8.8       -         -        -         -        -         -     top_route
36  pinnacle_ctx c8d12fc      global rt.  -68.2     -1.06      -8.3       -         8,911    1,134     70.27    0         -     top_route
36  pinnacle_ctx c8d12fc      det. route  -67.9     -          -17.2      -         -        -         -        -         0     top_route
36  pinnacle_ctx c8d12fc      final       +2.3      0.00       -17.2      -         9,312    1,176     70.29    0         0     top_route
36  pinnacle_ctx 692e583      sign-off    +6.3      -          -13.5      -         9,312    1,176     70.29    0         0     top_route
39  tile_column  ff2a766+ (4) global rt.  -19.6     -0.04      7.5        1,638     56,242   8,369     52.20    0         -     partition_route
40  tile_column  fbfe9ef (4)  clock tree  -13.8     -0.10      -45.8      -         -        -         -        -         -     partition_route
42  pinnacle_ctx 1d9cd3e+     clock tree  -53.7     -0.24      -25.8      94        -        -         -        -         -     top_route
42  pinnacle_ctx 1d9cd3e+     global rt.  -50.9     -3.04      -9.9       -         8,873    1,130     70.30    0         -     top_route
44  tile_column  afc66b7 (4)  clock tree  -0.4      -0.00      8.2        1,305     -        -         -        -         -     partition_route
44  tile_column  afc66b7 (4)  global rt.  -39.3     -0.68      -1.4       -         56,232   -         52.40    0         -     partition_route
44  tile_column  afc66b7 (4)  det. route  -47.4     -3.09      -0.8       33        -        -         -        -         0     partition_route
45  tile_column  b6f0a9f (4)  clock tree  -27.6     -0.22      9.7        208       -        -         -        -         -     partition_route
45  tile_column  b6f0a9f (4)  global rt.  -33.5     -0.32      4.5        650       54,996   8,294     52.18    0         -     partition_route
45  tile_column  b6f0a9f (4)  det. route  -79.3     -2.07      -38.7      -         -        -         -        -         0     partition_route
46  tile_column  0ad3a4d+ (4) clock tree  -147.5    -          -          -         -        -         -        -         -     partition_route
47  tile_column  60ceabf (4)  clock tree  -27.6     -0.22      9.7        208       -        -         -        -         -     partition_route
47  tile_column  60ceabf (4)  global rt.  -33.5     -0.32      4.5        650       54,996   8,294     52.18    0         -     partition_route
47  tile_column  60ceabf (4)  det. route  -79.3     -2.07      -38.7      -         -        -         -        -         0     partition_route
49  tile_column  270d216 (4)  final       -63.3     -1.29      8.4        12        55,605   8,383     52.43    0         0     partition_route
49  tile_column  270d216 (4)  sign-off    -61.3     -1.23      8.1        662       55,605   8,383     52.43    0         0     partition_route
50  tile_column  270d216+ (4) placed      -77.3     -2.70      -14.4      -         53,134   8,119     51.26    -         -     partition_route
50  tile_column  270d216+ (4) clock tree  -0.1      -0.00      9.0        1,469     -        -         -        -         -     partition_route
50  tile_column  270d216+ (4) global rt.  -45.5     -2.65      -          -         -        -         -        -         -     partition_route
51  tile_column  270d216+ (4) placed      -171.7    -3.12      -14.4      -         53,138   8,120     51.26    -         -     partition_route
52  tile_column  270d216+ (4) placed      -75.4     -0.98      -14.6      -         52,253   7,985     50.88    -         -     partition_route
52  tile_column  270d216+ (4) clock tree  +0.5      0.00       -2.2       99        -        -         -        -         -     partition_route
52  tile_column  270d216+ (4) global rt.  -         -          -          -         -        -         -        225       -     partition_route
55  tile_column  5db9738 (4)  clock tree  -12.2     -0.02      9.6        242       -        -         -        -         -     partition_route
55  tile_column  5db9738 (4)  global rt.  +36.6     0.00       2.2        18        55,466   8,289     52.04    0         -     partition_route
55  tile_column  5db9738 (4)  det. route  -17.8     -0.15      2.8        -         -        -         -        -         0     partition_route
55  tile_column  5db9738 (4)  final       -3.1      -          4.7        26        55,865   8,361     52.25    0         4,204 partition_route
55  tile_column  5db9738 (4)  sign-off    -3.1      -          4.7        286       55,865   8,361     52.25    0         0     partition_route
55  pinnacle_ctx 5db9738      clock tree  +0.2      -          -2.5       -         -        -         -        -         -     top_route
55  pinnacle_ctx 5db9738      global rt.  -         -          -          -         -        -         -        3,436     -     top_route
56  pinnacle_ctx ff88f8c      clock tree  +0.0      -          -10.8      72        -        -         -        -         -     top_route
56  pinnacle_ctx ff88f8c      global rt.  -71.6     -4.38      -12.8      -         8,809    1,123     70.17    0         -     top_route
56  pinnacle_ctx ff88f8c      det. route  -34.3     -          -25.2      -         -        -         -        -         0     top_route
56  pinnacle_ctx ff88f8c      final       -332.2    -5.24      1.5        23        8,979    1,141     70.18    0         0     top_route
56  pinnacle_ctx ff88f8c      sign-off    -332.2    -5.21      1.5        -         8,979    1,141     70.18    0         0     top_route
49  pinnacle_ctx 270d216      global rt.  -83.7     -10.63     -20.1      -         8,828    1,121     70.3     0         -     top_route
49  pinnacle_ctx 270d216      final       -90.1     -3.38      -5.4       28        9,042    1,166     70.32    0         0     top_route
49  pinnacle_ctx 270d216      sign-off    -90.1     -3.39      -5.4       -         9,042    1,166     70.32    0         0     top_route
57  tile_column  69facb3 (4)  ECO         +18.0     -          -          -         -        -         -        -         5,909 partition_route
58  pinnacle_ctx 69facb3      ECO         -79.2     -          -          -         -        -         -        -         1,415 top_route
59  tile_column  9fac169 (4)  clock tree  -2.6      -0.01      -28.0      -         -        -         -        -         -     partition_route
59  tile_column  32c861f (4)  clock tree  -13.0     -0.01      9.6        242       -        -         -        -         -     partition_route
59  tile_column  32c861f (4)  global rt.  +36.6     0.00       2.2        18        55,466   8,289     52.04    0         -     partition_route
59  tile_column  32c861f (4)  det. route  -17.8     -0.15      2.8        -         -        -         -        -         0     partition_route
59  tile_column  32c861f (4)  final       +4.5      0.00       10.5       2,608     58,403   8,620     52.98    0         0     partition_route
59  tile_column  32c861f (4)  sign-off    +4.5      -          10.5       -         58,403   8,620     52.98    0         0     partition_route
59  pinnacle_ctx 32c861f      clock tree  +0.1      0.00       -9.6       -         -        -         -        -         -     top_route
59  pinnacle_ctx 32c861f      global rt.  -71.6     -1.13      -8.3       -         8,803    1,115     70.17    0         -     top_route
59  pinnacle_ctx 32c861f      det. route  -27.7     -0.60      -20.1      -         -        -         -        -         0     top_route
59  pinnacle_ctx 32c861f      final       -15.4     -0.08      -20.0      -         9,691    1,207     70.21    0         0     top_route
=== ============ ============ =========== ========= ========== ========== ========= ======== ========= ======== ========= ===== ===============

The commit column gives the RTL's ``GATHER_DEPTH`` in brackets. Runs 1 and 2 took the RTL while it
was still being written, on top of the commit named. Runs 5 to 8 are the flow on a clean checkout. Runs 10 and 11 took the top's flow settings while
they were being changed, on top of the commit named (run 11's settings are those of the commit
after 1d3eab0).
Cell counts include taps, tie cells and the buffers that placement added; utilization is standard
cells without fill and decap, plus macros, over the core.

Runs 13 to 15 took the back-end flow settings while they were being written, on top of the commit
named. From the clock tree on, figures are with propagated clocks and port budgets from the built
tree, the hold figure is the worse of the two corners, and the overflow is the global router's last
count (runs 13 and 14 were stopped during its extra rounds). Their cell counts leave out taps, and
their cell area and utilization count them.

Runs 19 and 20 are scratch runs of the frozen RTL outside the level's build folder. Run 20's
cell count includes taps and its 7,905 hold buffers; its global routing was stopped during hold
repair (see its record).
Run 23 ran in a scratch folder and was stopped in its last incremental route, so its figures are
the repair's own and it left no database.

The hold-buffer column counts the repair's hold buffers in the stage's database. Runs 24 to 26
ran in the level's build folder (run 24 on d5be5a9 with the tree scripts of dbfcb5b before their
last two changes). Their global-route rows are the repair's own figures: both repairs were stopped
during hold fixing, and the setup figure is the end of the setup repair. Run 27 ran in a scratch
folder with the SRAM grid of its record given on make's command line; its global-route row is the
stage's own report.

Run 28 is ``make signoff`` on a clean clone of b0c118b with an empty build folder. It was stopped
in the nineteenth iteration of detailed routing, whose last count the DRC column gives. Its
clock-tree row gives the repair's own count of hold buffers, and the global-route rows of runs 28
and 29 the hold buffers in the stage's database. Run 29 took run 28's placement in a scratch folder
with the kit's hold buffers allowed, as the flow does from the commit that records it.

Run 30 is ``make signoff`` on a clean clone of 7b0717b with an empty build folder. Its detailed-route
row gives the ECO stage's reading of the extracted database (the stage wrote it unchanged, with
more failing endpoints than its bar) and the router's last count; the final report stopped after
the GDS, so the run made no views, no top and no sign-off run of its own. From run 30 on, the hold
buffer column counts the cells that the hold repair inserted in the stage's database (``HB4xp67``,
and six ``BUFx4`` in run 32's global route). Since the flow lets the kit's hold cells in, the
placement's port buffering takes ``HB3xp67`` and ``HB1xp67`` for about 1,100 port buffers (runs 30
and 32), which an earlier count of every hold-cell master included (2,567 and 2,912 for run 30). Run 31 took run 28's global
placement in a scratch folder with the port-buffer hook of 7898d39 and run 30's flow after it.
Run 32 is ``make signoff`` on a clean clone of ff2a766 with an empty build folder, stopped at the
start of its detailed route and resumed from there with the later commits, which change only the
ECO stage, the finish stage, the top's flow and the records. Its clock-tree row gives the tree
hook's own report after its repair, its detailed-route row the ECO stage's reading of the
extraction before its repair (ECO of 6becdc1), and its final row the final report after the ECO
and the finish stage of a333682.
Run 33 took run 32's tree in a scratch folder and ran the global route with the estimate's wire
capacitance scaled by 1.15 for its repair (a hook kept out of the flow); its setup figures are
timed again on the kit's estimate, as the other rows are.
Run 32 was resumed at 85f8c0b from its ECO stage, whose stamp alone had changed; its second final
row is the finish stage's report after that ECO (SS setup, TNS and the lower hold of SS and FF).
Its top rows are the global route's own figures (hold at FF) and the violations at which the
top's detailed route held when the run was stopped (runs/top_route.rst); its aede404 rows are the
top rebuilt from its floorplan with the strip's grid fix (the ECO stage's reading of the
extraction, then the finish stage's report).
Runs 34 and 35 took run 32's routed database in scratch folders with the ECO stage of ff77c10 and
48229b7; run 34 stopped in its repair (GRT-0703), and run 35's row is the flow's own final report
on its result.
Run 32's partition went through its sign-off again at 8df8472 with no flow stage redone, and its
top's views, sign-off and flat timing ran there (the top's sign-off row: setup at SS and hold at
FF from the sign-off command). Run 37 took run 32's placed partition in a scratch folder on six
threads through the tree and the global route with the chains put in the order of the gates'
copies after the tree (a script kept out of the flow); its hold-buffer count leaves out the port
buffers, as run 32's does. Run 38 ran the top's ECO stage on run 32's routed top in a scratch
folder with a second hold pass at a 0 ps margin, and was stopped after that pass placed no buffer.
Run 36 is run 32's build folder copied, with the checkout at c8d12fc bound at run 32's path, so
that the stages' content stamps held: ``make signoff`` rebuilt only the top, from its floorplan,
on run 32's partition, and was stopped after the top's final report, measured and resumed at
692e583 with the pending rows written from that measurement. Its detailed-route row is the ECO
stage's reading of the extraction. Run 39 is run 37's control, without the new scan order.
Run 40 is ``make signoff`` on a clean clone of fbfe9ef, stopped in its global route; its row is
the tree hook's report after its repair, with the flow's 35 ps input hold margin that 37a1816
withdrew. Run 41 (37a1816) was stopped in its tree stage. Run 42 took run 36's placed top in a
scratch folder with the tree hook of 1d9cd3e (a span of 100 um) and run 36's partition views
written again with the view script of that commit; its figures count the global route's hold at
FF. Run 43, ``make signoff`` on a clean clone of dcd00f4, stopped in synthesis. Run 44 is ``make
signoff`` on a clean clone of afc66b7; its detailed-route row is the ECO stage's reading of the
extraction, with the hold buffers of the ECO's repair.
Run 45 is ``make signoff`` in a clean checkout of b6f0a9f with an empty build folder. Its
detailed-route row is the ECO stage's reading of the extraction before its repair; the machine was
replaced while the ECO stage's route ran, so the run left no database and no final report. Its
global-route hold-buffer count adds the tree's 208 and the route's repair's 442.
Run 46 took run 45's inputs in a scratch folder with the restoration request stage held at its
pins during global placement; its row is the tree's repair when we stopped it. Run 47 is ``make
signoff`` in a clean checkout of 60ceabf with an empty build folder, and run 48 (a stronger timing
weight in global placement, stopped in the tree stage) placed every cell where run 47 did. Run
47's detailed-route row is the ECO stage's reading of the extraction before its repair; the run was
stopped in the ECO's third detailed route.
Run 49 is ``make signoff`` at 270d216 in run 47's build folder, which the machine kept: the content
stamps held up to the detailed route, so it began at the partition's ECO stage. Its final row is the
flow's own report on the ECO's result (hold buffers: the ECO's 12), and its sign-off row is the
sign-off command's (hold at FF; hold buffers of the tree, the global route and the ECO together).
Runs 50 to 52 took the inputs of 270d216 with the CDEF pair moved north, in scratch worktrees on two
or three threads (runs/partition_route.rst). Run 50's global-route row is its repair's reading when
we stopped it after 1,513 iterations, run 51 (the reset register moved after global placement)
was stopped after its placement, and run 52's global route ended with the overflow shown
(GRT-0116) before its repair.
Run 53 is ``make signoff`` at 4e5a3d9 in run 49's build folder: every flow stage held, and it
wrote the views and hand-off of both levels and ran both sign-off runs and every project check
(runs/top_route.rst). Run 54 took run 47's routed partition in a scratch worktree with a useful-skew
step in the ECO stage; it stopped in the ECO's repair (runs/partition_route.rst).
Run 55 is ``make signoff`` on a clean clone of 5db9738 with an empty build folder; its partition's
final row counts the markers that the ECO's router left (4,204), where sign-off's routing check read
0 on the same database, and its top stopped at the global route (runs/top_route.rst). Run 56 is
``make signoff`` at ff88f8c in a copy of run 55's build folder: the partition's flow stages held,
its sign-off ran again with the current bench, and the top was built from its placement on run
55's partition views; its top's tree row is the tree hook's report after its repair, and its
detailed-route row is the ECO stage's reading of the extraction before its repair.
Runs 57 and 58 were stopped by the session's end during their ECO routes, and the machine was then
replaced with an empty build folder; their ECO rows give the repair's estimate of setup and the
router's last count. Run 58 ran in a scratch copy of run 56's folder. Run 59 is ``make signoff`` on
a clean clone of 4fc7360 with an empty build folder. Its first tree, at 9fac169, was withdrawn and
the run started again from the tree at 32c861f (runs/partition_route.rst); every later row is of
that flow. Its hold-buffer column for the partition's final row counts the ECO's new hold cells,
and its top's detailed-route row is the ECO stage's reading of the extraction before its repair.
