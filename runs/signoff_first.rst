First sign-off runs
===================

We ran ``signoff run`` complete on the routed partition (run 16) and then on the routed top (run
18), with the partition's views from its final database. Neither passes. Each miss stands in
``signoff/pending`` with its figure. The runs are the first of the design, so the check that holds
the main figures to ``runs/signoff.csv`` had nothing to compare with.

Partition
---------

::

   SIGNOFF FAIL tile_column (not signed off): 24 passed; failed: ir, slack, clocks, electrical,
   record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=47934 die_area_um2=36228 core_area_um2=35394 cell_area_um2=8478.6
   wire_length_um=6.601e+05 power_mw=90.83 period_ns=1 setup_slack_ns=-0.18627
   hold_slack_ns=-0.045789

The function checks pass on the final netlist too: bench, gate-level simulation from three random
starts and from all ones on the synthesized and the final netlist, coverage, mutants and
equivalence. The layout checks pass: placement, macros, grid, routing (no marker of the router's
checker), DRC and LVS. The misses:

================ ============================================================================
Check            Worst item
================ ============================================================================
slack            setup -186.3 ps at SS, gather mask into a stripe SRAM's ``wd_in``; response
                 data to the pins -145.7 ps; hold -45.8 ps at FF on SRAM write data
clocks           clock-pin slew 232.9 ps at typical (limit 60); port-register skew 74.8 ps at SS
                 (limit 50)
electrical       272 pins over the 320 ps slew limit at SS, worst 605 ps
ir               0.99% on VDD and 0.79% on VSS against the partition's 0.4%
record           no earlier row in ``runs/signoff.csv``
================ ============================================================================

Top
---

::

   SIGNOFF FAIL pinnacle_ctx (not signed off): 20 passed; failed: macros, routing, ir, drc, lvs,
   slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=3677 die_area_um2=2.1348e+05 core_area_um2=2.1118e+05 cell_area_um2=1420.9
   wire_length_um=2.0064e+05 power_mw=40.272 period_ns=1 setup_slack_ns=-0.26681
   hold_slack_ns=-0.055603

The bench, gate-level simulation, coverage, mutants, equivalence, crossings, structure, placement,
grid and the constraint checks pass.

================ ============================================================================
Check            Worst item
================ ============================================================================
slack            setup -266.8 ps at SS on ``col0_rw_valid`` into ``u_col0``; hold -55.6 ps at SS
                 (``u_col0/seq_row_done`` into the sequencer), -41.9 ps at FF
clocks           clock-pin slew 180.3 ps at typical (limit 60), 77 of 933 pins
electrical       28 pins over the 320 ps slew limit, worst 909 ps at a cloned clock gate's scan
                 enable
ir               2.29% on VDD and 2.46% on VSS from the bump map, against the top's 1.6%
routing, drc     9,845 V1-by-M2 enclosure and 906 corner-spacing markers, nearly all in the band's
                 logic, where the detailed router had reported none
lvs              one M2 shape missing from the GDS, one short of VSS into ``u_col3``
macros           the final partition LEF differs in its obstructions from the one the top used
levels           the partition's run had failed, so it did not judge the GDS for the top
record           no earlier row in ``runs/signoff.csv``
================ ============================================================================

The partition's run was made again with ``--record`` (build/me/tc_record), with the same verdict,
and wrote its 18 figures to ``runs/signoff.csv``.

The top's misses add to those of the partition. Its setup misses are the partitions' own input
paths, which its Liberty views carry. Its hold misses come from the partitions' early outputs
against a tree that was balanced to the globally routed partition's views, 6 to 18 ps away from
the final ones. The drop is highest at the seam SRAMs in the band, where the M9 bumps are at their
sparsest relative to the current.

Flat timing
-----------

``make check-flat-timing`` read both levels' final netlists and the extracted parasitics of the two
runs, the partition's once for each of the four copies:

================ ============ ============ ============ ============
Mode, corner     Setup (ps)   Setup TNS    Hold (ps)    Hold TNS
================ ============ ============ ============ ============
func, slow       -181.0       -90.6 ns     -73.2        -9.8 ns
func, fast       77.0         0            -66.9        -54.4 ns
shift, slow      444.1        0            -73.2        -9.8 ns
shift, fast      678.6        0            -66.9        -54.4 ns
================ ============ ============ ============ ============

The setup miss is the partition's own (-186.3 ps alone). Hold is worse flat than at either level
alone, as expected where the top's tree was balanced against views other than the final ones.

Not run
-------

``make signoff`` as a whole, from a clean checkout,
was not run: the partition's database came from a session run that took the clock tree of run 14
and routed it with this commit's settings, and the top's came from the commands that ``make``
runs, with the partition's globally routed views given on the command line for its tree.
