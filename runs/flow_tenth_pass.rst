Tenth pass: closure from an empty build folder
==============================================

This pass takes the third review's changes (shift mode with ``scan_en``
free and a hold pass on the ``SE`` paths, the NCP block scaling and the
estimator's late slots) from an empty build folder through the whole flow.
All timing rests on the SRAM's typical-only model and is an estimate.

``make signoff FLOW_THREADS=12 SIGNOFF_CORES=12`` on a clean clone of
``be5a785`` ran every stage in 4 h 24 min (detailed route 2 h 7 min, peak
memory 40.1 GB).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Note
   * - placement
     - -5.1
     - +9.2
     - 89,869 cells synthesized
   * - tree stage
     - -33.4
     - +13.5 SS, +10.0 FF
     - 98,942 cells; the ``scan_en`` free pass found 18 ``SE`` endpoints and added one buffer
   * - global route
     - -33.0
     - +10.1 SS, +10.0 FF
     - no overflow
   * - detailed route (extracted)
     - -58.4
     - -40.9 SS, -30.1 FF
     - 30,675, 3,979, 2,429, 75, 16, 6, 6, 0 violations
   * - ECO rounds 1, 2, 3
     - +4.2, +7.3, +7.7 (stage timing)
     - +10.0 FF
     - 421, 38 and 7 cells changed

The own checks passed: port registers -34.3 ps at SS and -32.1 ps at FF,
scan shift of all 16 chains, four-state run, floorplan and cells (12.4%
SLVT), and every view check with its self-test. ``window_read`` closed in
the first ECO round's timing with +273.2 ps (``u_estimator.gen_lane[2]``).

The sign-off run that ``make signoff`` started failed bench, coverage and
mutants, because the clone's vectors came from the old NCP model, and
crossings:

::

    fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset.stage1_reg (clk)

Shift mode now leaves ``scan_en`` free, so the crossing check traces the
reset there too. ``e1b0972`` lists it for shift mode. A second whole run on
the same database from a clone of ``e1b0972`` is void: that clone's RTL was
moved on to ``102cbbe`` while the run was going, so its ``rtl`` check
(2,927 registers differ) compared the netlist with RTL that was never laid
out. Its other 27 checks passed (setup +7.7 ps, hold +8.5 ps), but none of
its figures are recorded. The run has to be repeated on ``e1b0972``.
