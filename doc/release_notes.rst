Pinnacle-CTX release 1.0
========================

Release 1.0 is commit 0fa4f4c on main, tagged ``v1.0``. ``.ci/run`` passed on it. It is **not signed off**: neither level reaches
SIGNOFF PASS, and what is open is listed below with its figure and cause. Every figure in these
notes comes from ``make signoff`` run 36 unless it names another run; the run's history is in
the README (Release 1.0) and in ``runs/runs.rst``.

What the release contains
-------------------------

* RTL of both levels, frozen at 6ce5a78 (specification, RTL freeze), and the Python reference
  model with the bench's cases.
* The self-checking bench, the four-state check, the scan shift benches and the memory map test.
* Constraints of both levels in the ``func`` and ``shift`` modes.
* The flow of both levels: settings and hooks for OpenROAD-flow-scripts, the ECO stage on the routed
  database, the finish stage, and the view writer.
* ``make kit``, which builds the run-time ASAP7 platform without the withdrawn 256x128 SRAM, and
  the check that no build step names that shape.
* ``make signoff`` and ``make handoff``: both levels to GDS, views, hand-off folders with their
  manifests, both sign-off runs and the project's own checks. The GDS, netlists and views are build
  products and are not committed; ``make handoff`` rebuilds them.
* Documents: the specification, the interface with its port latency table, the memory map, the
  integration notes, the design review, and the run records under ``runs/``.

Sign-off of each level
----------------------

``tile_column`` (run 32's partition): **SIGNOFF OPEN**. 25 checks pass: lock, design, bench,
coverage (100% of lines and branches), mutants (29 of 30 caught, 19 of 20 in control logic), gate-level
simulation, size, equivalence, RTL, structure, crossings, placement, macros, grid, routing, power
(95.79 mW at typical on the workload), DRC, LVS, corners, parasitics, clocks (clock-pin slew 52.5 ps
at typical, port registers within 21.5 ps of their mean), SDC, constrained, exceptions and goals.
Open: ``slack``, ``electrical`` and ``ir`` (below). Not applicable: frozen, antenna (the kit has no
antenna rules), rebuilt, levels, faults, and record (the run wrote its figures to
``runs/signoff.csv``).

``pinnacle_ctx`` (run 36's top): **SIGNOFF OPEN**. 27 checks pass, among them routing (14,203 signal nets, no violation), DRC, LVS, ir, clocks (clock-pin slew 49.7 ps at typical), electrical, macros (the partition's LEF, Liberty and model equal the LEF that the top was laid out with), bench, gate-level simulation, coverage and mutants. Open: ``slack`` and ``levels`` (the partition is open). Not applicable: frozen, antenna, rebuilt, faults, and record (the run wrote its figures to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``tile_column``
     - ``pinnacle_ctx``
   * - Setup WNS, ``func``, SS / TT / FF
     - -43.1 / +61.3 / +106.9 ps
     - +6.3 / +125.9 / +181.9 ps; output setup -2.0 ps at SS on three scan outputs
   * - Setup WNS, ``shift``, SS / TT / FF
     - +5,969.5 / +6,247.9 / +6,397.6 ps
     - +422.8 / +598.9 / +689.4 ps
   * - Hold WNS, both modes, SS / TT / FF
     - +24.3 / +15.5 / +9.5 ps
     - +28.0 / +6.3 / -13.5 ps (19 of 4,545 endpoints)
   * - Slew over 320 ps at SS / TT / FF
     - 19 / 10 / 28 pins
     - 0 / 0 / 0 pins
   * - Static drop, VDD / VSS
     - 0.35% / 0.55% (limit 0.4%)
     - 0.99% / 0.97% (limit 1.6%)
   * - Power at typical, workload
     - 95.79 mW
     - 421.7 mW, each partition at 95.79 mW
   * - Cells, utilization
     - 56,435, 52.29%
     - 9,312 (3,397 of its own logic, buffers and ties aside), 70.29%
   * - Die
     - 156.4 x 231.9 um
     - 801.1 x 267.0 um


The project's own checks
------------------------

``make signoff`` runs these after the levels; each prints a verdict line.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Check
     - Result
     - Figure
   * - Four-state check (Icarus)
     - pass
     - 30 control outputs known in each of 1,847 cycles after reset
   * - Memory map test
     - pass
     - 6,552 samples at the places that the memory map gives, in 58 SRAMs and the left-context
       registers
   * - SLVT share, both levels
     - pass
     - 12.40% of the partition's cells, 5.75% of the top's (at most 35%)
   * - Partition utilization
     - pass
     - 52.29% (53% within a point)
   * - Final floorplan check, partition
     - open
     - scan order: 291 changes of clock gate along the chains against at most 280
   * - Final floorplan check, top
     - pass
     - pins, keep-out, macros, routing layers, 34 scan chains
   * - Clock reports, both levels
     - pass
     - insertion delay, skew and clock-pin slew at both corners in both modes
   * - Scan shift, both levels
     - pass
     - a pattern through each of the partition's 8 chains and the top's 34
   * - Bump sources
     - pass
     - the committed bump map equals the one generated from the top's grid
   * - Flat timing
     - open
     - ``func`` setup -78.1 ps at SS, hold -20.5 ps at FF in both modes; ``shift`` setup met
   * - Withdrawn shape (``check-macros``)
     - pass
     - no netlist, LEF, DEF, GDS cell list or flow setting of either level names ``fakeram_256x128``
       (67 inputs)


Not run, or estimated
---------------------

* The three SRAM shapes have typical timing views only. Every timing figure that passes through an
  SRAM (setup and hold of both levels, flat timing, the Liberty views at every corner) is an
  estimate, with the 10% derate of the specification.
* Power and static drop are estimates: each SRAM counts at an assumed 3 mW, and the activity comes
  from a run without cell delays, so glitch power is left out.
* The kit has one set of extraction rules; the SPEF of every corner is the same extraction.
* The kit has no LVS deck: sign-off's ``lvs`` traces the GDS's metal and vias to the cells' pins
  and extracts no device. The SRAMs are black boxes with their LEF pins in DRC and LVS, and the
  partition is traced to its pins at the top, not inside.
* The DRC deck runs on a sample of windows (77 of the partition's 384; ``--seed`` draws others),
  and 15 rules that stock blocks break too are not judged.
* ``signoff run --release`` was tried at both levels: ``tile_column`` SIGNOFF FAIL (26 passed; failed: ``ir``, ``slack``, ``electrical``), ``pinnacle_ctx`` SIGNOFF FAIL (28 passed; failed: ``slack``, ``levels``), since the release bars admit no open item (runs/top_route.rst).
* ``make signoff`` has not run from a clean checkout in one go (see the README).

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Row
     - Figure and cause
   * - ``tile_column:slack``
     - Setup -43.1 ps at SS in ``func`` (112 of 20,838 endpoints, TNS -0.85 ns) on the row-write
       seam path, which goes from the head register in the south strip to the write gathers'
       acceptance logic at the north end of the stripe SRAM stack and back within one cycle (about
       240 ps of wire). Three attempts: run 30 -72.9 ps, run 32 -34.3 ps before its ECO and -43.1 ps
       after it. The fix is an RTL change.
   * - ``tile_column:electrical``
     - 19 pins over the 320 ps slew limit at SS (worst 374.5 ps), 10 at typical, 28 at FF. The ECO
       stage repairs on a global-route estimate that reads some wires lighter than the extraction,
       with no slew margin.
   * - ``tile_column:ir``
     - VSS 0.55% against 0.4% (3.82 mV under one large clock buffer), VDD 0.35%. Not yet analysed.
   * - ``pinnacle_ctx:slack``
     - Hold -13.5 ps at FF on 19 inputs that pass one buffer into a partition. The top's clock
       balance holds at SS only, and the same paths keep 14 to 32 ps of setup at SS, so no hold
       buffer fits. Output setup -2.0 ps at SS on three scan outputs behind hold-cell port buffers.
   * - ``pinnacle_ctx:levels``
     - The partition's run is open.
   * - ``flat_timing``
     - ``func`` setup -78.1 ps at SS, judged against the mean clock of the whole flat design; hold
       -20.5 ps at FF on the top's scan path into ``east_edge_ready``, not traced.
   * - ``floorplan_final_tile_column``
     - The chains change clock gate 291 times against the bound of 280, because the tree copies
       22 gates after the chains are stitched. Re-ordering after the tree cost 16 ps of setup at
       global route (run 37 against its control, run 39), so it is not in the flow.

