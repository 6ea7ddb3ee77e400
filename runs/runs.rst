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
60  tile_column  a09fdea (4)  det. route  -17.8     -0.15      2.8        -         -        -         -        -         0     partition_route
60  tile_column  a09fdea (4)  sign-off    -5.7      -0.01      6.8        -         58,413   8,623     52.98    0         0     partition_route
60  pinnacle_ctx e2ef4a8      clock tree  -45.4     -          10.1       -         -        -         -        -         -     top_route
60  pinnacle_ctx e2ef4a8      det. route  -30.7     -          -8.5       -         -        -         -        -         0     top_route
60  pinnacle_ctx e2ef4a8      sign-off    -12.5     -0.04      -3.7       -         8,915    1,189     -        0         0     top_route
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
Run 60 is ``make signoff`` at e2ef4a8 in run 59's build folder, at the same checkout path. The
content stamps held the partition up to its detailed route, so it began at the partition's ECO
stage (a09fdea, which splits slow clock leaf nets after the repairs; a first start at 7ea6177
stopped at the split on a pin name, 16 minutes in), and rebuilt the top from synthesis with the
tree offset of 599363a and the port-buffer rule of e2ef4a8. Its partition's detailed-route row is
the ECO stage's reading of the extraction before its repair, as in run 59; its sign-off rows are
the sign-off command's (hold at FF). A scratch top at 599363a on run 59's partition views (in a
copy of the top's folder, four threads) read hold -11.4 ps at FF on ``col3_lr_rsp_ready`` after
its ECO, with that input's port buffer made HB1xp67 by the setup repair after the tree, which led
to the rule of e2ef4a8 (runs/top_route.rst).


Runs of record up to run 59
---------------------------

The project's summary named these runs of record before run 60; the account stands here as it
stood then.

Release 1.0: not signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~


Release 1.0 is commit 0fa4f4c on main, tagged ``v1.0``. **The design is not signed off**: neither level
reaches SIGNOFF PASS. Its figures come from one ``make signoff`` run, run 36, described below, and
every miss that remains stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict (``signoff run``)
     - What is open
   * - ``tile_column``
     - SIGNOFF OPEN: 25 checks passed
     - ``slack`` (setup -43.1 ps at SS in ``func``), ``electrical`` (19 slew pins at SS), ``ir`` (VSS 0.55% against 0.4%)
   * - ``pinnacle_ctx``
     - SIGNOFF OPEN: 27 checks passed
     - ``slack`` (hold -13.5 ps at FF on 19 partition inputs; output setup -2.0 ps at SS on three scan outputs), ``levels`` (the partition is open)


The project's own checks in that run: the four-state check, the memory map test, SLVT share,
partition utilization, the top's final floorplan check, both clock reports, both scan shift runs, the
bump sources and the withdrawn-shape check pass; the partition's final floorplan check misses its
scan-order item (open), and flat timing is open (below).

How the run was made. Run 32 is ``make signoff`` on a clean clone of ff2a766 with an empty build
folder. It was stopped and resumed at later commits; each time the content stamps redid exactly
the stages whose inputs had changed (``runs/runs.rst`` lists each resumption). Its partition went
through every stage to GDS, its views and its sign-off. Run 36 is run 32's build folder copied,
with the checkout moved to c8d12fc, where only the top's grid in its port strip had changed.
``make signoff`` rebuilt the top from its floorplan on run 32's partition; it was stopped after the
top's final report, measured, and resumed at 692e583 with the pending rows written from that
measurement, and it then wrote the top's views and hand-off, ran both sign-off runs and the
project's checks. At the release commit (documents only) it ran again: it wrote the partition's
hand-off folder afresh, whose manifest run 32 had written without the run's name, and found every
other stage and verdict up to date. No database of record comes from a scratch folder or a
hand-run step. ``make signoff`` has not run from a clean checkout in one go; the partition alone
takes about five hours of it.

Since release 1.0
~~~~~~~~~~~~~~~~~


The commits after the release change the design and its flow for the misses above. Run 49,
``make signoff`` at 270d216, is the first run since the release to take both levels through their
sign-off runs. It resumed run 47's build folder (``make signoff`` in a clean checkout of 60ceabf with
an empty build folder, whose stages up to the partition's detailed route have the inputs of
270d216 by their content stamps) at the partition's ECO stage, so it is not a run from a clean
checkout in one go. Its results (``runs/partition_route.rst``, ``runs/top_route.rst``):

- ``tile_column``: SIGNOFF FAIL, 24 checks passed; failed ``clocks``, and ``ir``, whose pending row
  had no miss under it any more; open ``slack`` and ``electrical``. Setup -61.3 ps at SS in ``func`` (60 of 20,856
  endpoints, TNS -1.23 ns), met at TT and FF and in ``shift``; hold met at every corner in both modes
  (+8.1 ps at FF) with 662 hold buffers; static drop 0.32% VDD and 0.26% VSS (passes); 5 pins over
  the slew limit (323.4 ps, the inputs of two of the tree's delay buffers); clock-pin slew at
  typical 73.4 ps on 34 pins of one gate group against 60 ps (fails); routing, DRC and LVS pass.
- ``pinnacle_ctx``: SIGNOFF FAIL, 26 checks passed; failed ``ir`` (the committed bump map no longer
  matched the die, 799.5 x 266.5 um, which the partition's new outline set; the map generated
  again reads 0.99% VDD and 0.96% VSS in a separate ``--only ir`` run); open ``slack`` (setup -90.1 ps
  at SS, 215 of 228 endpoints partition inputs; hold -5.4 ps at FF on ten seam outputs of a
  partition) and ``levels``; electrical, clocks, routing, DRC and LVS pass. The top's hand-off views
  failed, so the last phase (flat timing, macro check) did not run. ``make signoff`` ended with 5
  failed and 1 open items (both levels, ``bump-sources``, flat timing and the macro check not run).
- The partition's setup comes from its floorplan: the data ports are on the south edge, and the
  read ports' request stages and the row-write head sit at the north edge beside the write
  gathers, 215 um from their pins, since the CDEF pair fills the column above those ports. Scratch
  runs 50 to 52 moved the pair north. With it beside the stripe banks' upper group, setup met
  after the tree (-0.08 ps against run 47's -27.6 ps), but the global route took 17% more wire and
  its repair stood at -45.5 ps when stopped; with the pair at the core's north edge (run 52)
  setup met after the tree as well (+0.46 ps), but the global route ended with an overflow of 225
  after 30 extra rounds, against congestion at the pair's lower edge, the only mouth of its channel. Neither is in the flow yet.
- The ECO stage now holds every cell that its repair leaves alone in place while it legalizes the
  repair's cells: on run 47's routed partition 627 cells changed in place of 1,708, 3,040 nets were
  routed again in place of 5,245, and the router reached 0 violations after one retry on a pin
  without access.

Run 53, ``make signoff`` at 4e5a3d9 in run 49's build folder, kept every flow stage of run 49 and
ran what run 49 had not: the top's views and hand-off (the view script now times each input
against its own clock, 4e5a3d9), both sign-off runs with the current pending rows and bump map, and
the last phase. It ended ``signoff: 4 open, not signed off`` with no item failed:

- ``tile_column``: SIGNOFF OPEN, 25 checks passed; open ``slack``, ``clocks``, ``electrical`` (run 49's
  figures, above).
- ``pinnacle_ctx``: SIGNOFF OPEN, 27 checks passed; open ``slack`` (setup -90.1 ps at SS, hold -5.4 ps
  at FF) and ``levels``; ``ir`` passes (0.99% VDD, 0.96% VSS), and so do electrical, clocks, routing,
  DRC and LVS.
- Flat timing (open): setup -75.2 ps at SS in ``func`` on the partition's ``lr_req_valid`` path, hold
  -19.2 ps at FF on the partition's seam outputs into the top's seam registers; shift setup met.
  The macro check, the bump sources and every other project check pass; the partition's final
  floorplan check stays open on its scan-order item.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Miss it answers
     - Evidence so far
   * - Row-write head takes its load select from the tail flag; gather entry gates open on the port valid (RTL)
     - fbfe9ef
     - partition setup on the row-write seam path (-43.1 ps) and at the gather gates (-34.8 ps)
     - bench, coverage, mutants pass; latencies unchanged; run 49: no row-write seam path among the partition's failing endpoints
   * - Response buffers keep two output registers behind a two-way select, so the response ready loads no data register (RTL)
     - dcd00f4, afc66b7
     - partition ready paths (-27.5 ps, -14.9 ps); the top's narrow window on the ``*_rsp_ready`` pins
     - bench, coverage, mutants, four-state check and memory map test pass; latencies and throughput unchanged
   * - ECO stage repairs slew and capacitance to 20% and 10% margins, and setup to 10 ps
     - fbfe9ef
     - partition slew (19 pins); the top's -2.0 ps output setup
     - run 49: 5 slew pins at sign-off in place of 19, all on clock nets that the repair leaves alone; top electrical passes
   * - Partition views carry the partition's own on-chip variation in their setup and hold arcs
     - 37a1816, 1d9cd3e
     - the top read partition inputs about 40 ps better at SS than flat timing
     - run 49: the top's worst setup endpoints are the partition inputs whose own paths miss (``lr_req_valid``); the script fails on the top's own views (APB inputs with reference-pin delays on a second clock)
   * - Top tree balanced against the partitions at both corners, with delay stages that drive 100 um of wire
     - 1d9cd3e
     - the top's hold at FF into the partitions (registers 29 ps early at FF, 9 ps at SS)
     - run 49: the top's registers within 8 ps at SS and 7 ps at FF of the partitions' middle; the ``*_rsp_ready`` hold misses are gone
   * - Flat timing reads every net's parasitics and fails on drivers without them
     - 8c3a232
     - the flat hold miss (-20.5 ps), which came from unannotated nets
     - run 36's data: flat hold met (+2.3 ps at FF), setup -77.7 ps at SS
   * - Partition tree buffers kept off the rail past a row's last strap stack
     - afc66b7
     - the partition's VSS drop (0.55%)
     - run 49: VSS 0.26%, VDD 0.32% (passes)
   * - Left-context store registers the frame start before its clear (RTL)
     - b6f0a9f
     - setup at the field gate enables after ``seq_frame_start`` (-39.3 ps, run 44)
     - run 45 and 47: gone from the failing endpoints, about 1,100 fewer hold buffers; bench case of a request in the pulse's cycle (7f3a695)
   * - ECO stage reroutes the signal nets of cells abutting the cells that its repair changes
     - b6f0a9f
     - the ECO router's stops on pins without access points (DRT-1231, run 44)
     - run 49: one stop on the same scan-enable pin, and the retry routed to 0 violations
   * - ECO stage runs a second hold pass without the repair's setup guard while hold misses
     - 76caba3
     - hold left by the ECO (-25.6 ps at SS, ``scan_in[0]``, run 47)
     - run 49: one buffer mended ``scan_in[0]``; partition hold met at sign-off (+8.1 ps at FF), setup unchanged
   * - ECO stage holds the cells that its repair leaves alone while the placer legalizes the repair's cells
     - 270d216
     - the ECO route's slow convergence (run 47: 6,620 violations after five iterations, stopped)
     - run 49: 627 cells changed, 3,040 nets routed again, 0 violations after 15 iterations


Faults mended after run 53
~~~~~~~~~~~~~~~~~~~~~~~~~~


Two design faults were found after run 53, and both are mended (the design review's VF4 and VF5,
``runs/seam_deadlock_powerup.rst``):

- Seam deadlock (5db9738, RTL of the partition). Two neighbouring columns that kept the usage rule
  could stop the block: each had a seam read of the other's row ahead of a stripe read, and a
  stripe beat ahead of its own seam word. The restoration port now holds ``lr_req_ready`` low while
  the seam read at the head of its input stage waits for its side, so no read is accepted behind
  it. The bench's ``seam_deadlock`` and ``seam_random`` cases hang before the change and pass after it.
- Power-up configuration (specification only). With both resets at 8 cycles from power-up, the
  core's configuration receiver could take the APB side's request flop before that flop had taken
  its reset, and run columns under a configuration that nobody wrote. The minimum length of
  ``core_rst_n`` is now 16 ``core_clk`` cycles. Every bench run powers up that way from a random start
  state, and the four-state check has the power-up case in both release orders.

With the bench of b07e4f0 the function checks pass at both levels (`signoff run --only
lock,design,bench,mutants,coverage``): mutants caught 28 of 30 and 19 of 20 in ``tile_column`, 29 of
30 and 20 of 20 in ``pinnacle_ctx``, coverage unchanged. Port latencies and throughput are unchanged.

The layout of the mended RTL took four runs that finished (``runs/partition_route.rst``,
``runs/top_route.rst``); run 59 is the run of record:

- Run 55, ``make signoff`` on a clean clone of 5db9738 with an empty build folder, built the
  partition (global route +36.6 ps, 0 overflow; detailed route 0 violations; its ECO's route ended
  with 4,204 markers by the router's own count, where sign-off's routing check reads 0 on the same
  database) and signed it off as
  SIGNOFF FAIL, 24 checks passed: setup -3.1 ps at SS in ``func`` on one of 20,855 endpoints (a
  gather entry's mask into a CDEF SRAM's write data), clock-pin slew at typical 84.4 ps on 22 pins
  of one left-context gate group, and a stale ``electrical`` row (now removed). Its top stopped at
  the global route with an overflow of 3,436 over ``u_col0``'s context port pins: detailed placement
  had pushed that column's port buffers east of their pins into the strip's other buffers. The
  top's placement now puts every port buffer at its pin first (8961f97), and the bump map was
  generated again for the new die, 801.1 x 267.0 um (ff88f8c).
- Run 56, ``make signoff`` at ff88f8c in a copy of run 55's build folder, ran the partition's
  sign-off again with the bench of b07e4f0 (SIGNOFF OPEN, 25 checks passed; open ``slack`` and
  ``clocks`` as in run 55) and built the top on run 55's partition: global route without overflow,
  detailed route 0 violations, and a top that routes, passes DRC, LVS, clocks and static drop
  (0.99% VDD, 0.98% VSS). Its ECO's setup repair turned five slew buffers into hold cells against
  its dont-use list, and sign-off read -332.2 ps of setup and 22 slew pins on them (SIGNOFF FAIL, 25
  passed). The ECO now gives such cells back their former cells (69facb3).
- Runs 57 and 58 (the ECO stage of 69facb3 on run 55's partition and on run 56's top) were stopped
  by a session's end, and the machine was then replaced with an empty build folder.
- Run 59, ``make signoff`` on a clean clone with an empty build folder, ran every stage of both
  levels, both sign-off runs and every project check, and ended with ``make`` exit 2 (4 h 01 min).
  It was started at 201a6e7 and restarted once, at its clock tree, at 32c861f, when a change of the
  tree's gate groups (9fac169) was withdrawn; the flow before the tree is the same at both
  commits, and every stage from the tree on ran once at 32c861f. Its partition's ECO repaired to
  25 ps of setup and 15 ps of hold (4fc7360) and its router reached 0 violations. The partition
  meets setup (+4.5 ps at SS) and hold at every corner; its verdict is SIGNOFF FAIL with 25 checks
  passed, only because the ``slack`` row had nothing under it (now removed), with ``clocks`` open. The
  top reads SIGNOFF FAIL with 25 checks passed for the same reason on its ``electrical`` row (now
  removed), with ``slack`` and ``levels`` open. No ECO script or metal patch outside the flow exists
  for these layouts: every change went through the flow's own stages.

