Thirteenth pass: the scan-enable branch and sign-off
====================================================

The twelfth pass failed sign-off only on electrical: four clock-gate ``SE``
pins in the estimator's window were over the 320 ps slew limit. This pass
adds a fourth ECO round on the twelfth pass's routed database for that miss
and signs off again.

Cause
-----

The four pins hang on one scan-enable net, ``net21391``, with 72 loads and a
BUFx24 driver (``load_slew21408``) at (59.1, 72.2) um. Sixty-eight loads lie
within 15 um of the driver, and the four window clock-gate clones lie 70 um
away at (119 to 127, 54) um. The third ECO round found the net, with two
more scan-enable nets, over 288 ps (the limit less the 10% margin) on the
extracted parasitics, but left it to the report because its driver is a cell
that the repair may resize:

::

    slew buffer: net net21391 is driven by BUFx24_ASAP7_75t_R, which the repair may resize, left to the report
    slew buffers: 3 nets over 288 ps, 0 buffers

repair_design had counted all three nets as repaired, since in the ECO it
times new wires on wire load models and not on the extracted parasitics.
Sign-off then read up to 347.0 ps at FF on the four far pins.

Fix
---

``buffer_slew_nets`` (``flow/eco_targets.tcl``) now parts the loads of such
a net by halving the longer side of their bounding box until each group is
at most ``ECO_SLEW_SPLIT_UM`` across and holds at most 32 pins, and puts a
BUFx4 at the centre of each group, fed from the net. A fourth ECO round
(``7_eco4``) runs on the third round's database with the split at 30 um and
no leaf moves or splits. The first three rounds are unchanged by this, since
they keep ``ECO_SLEW_SPLIT_UM`` at 0.

::

    slew split: eco_slew_split_0 (BUFx4_ASAP7_75t_L) on net21391 at (61.4, 76.1), 31 loads
    ...
    slew split: eco_slew_split_4 (BUFx4_ASAP7_75t_L) on net21391 at (121.9, 54.8), 4 loads
    ...
    slew buffers: 3 nets over 288 ps, 14 buffers
    eco: 14 cells added, resized, swapped or moved, 0 removed
    eco: 17 nets routed again

The router went from 220 to 27, 14 and 0 violations, and the clean-up step
found no net left to route again.

Flow
----

The twelfth pass's build folder was copied, and ``make gds views`` ran at
``FLOW_THREADS=12`` on a clone of ``d898256`` from 17:04 to 17:37, with
``make -o`` holding the stamps of the first three ECO rounds (their script
changed, but not for them). All timing rests on the SRAM's typical-only
model and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth pass
     - Thirteenth pass
   * - Worst slew, sign-off (functional mode)
     - 347.0 ps at FF (4 pins over 320)
     - 287.3 ps at SS, 282.9 ps at FF
   * - Setup at SS, last ECO round's own timing
     - +5.6 ps
     - +5.6 ps
   * - Hold at FF, last ECO round's own timing
     - +10.0 ps
     - +10.0 ps
   * - Cells without filler and taps (``check_cells.py``)
     - 102,952
     - 102,966

The own checks on the final database pass: floorplan (51.96% at floorplan,
395.28 x 131.76 um), cells (14.0% SLVT, 92.3% of ``clk`` flops gated), port
skew at SS and FF, scan shift through all 16 chains, the four-state run and
every view check with its self-test.

A second make started for the own checks without the ``-o`` options began
the first ECO round again in the same build folder. It was stopped in that
round's detailed route, after it had rewritten ``7_route.spef`` and
``7_eco_repaired.odb`` but before it wrote any database that later stages
read. ``8_final.odb``, the GDS and the views stayed those of 17:30 to 17:37.

Sign-off
--------

The first whole sign-off run on this database stopped when the machine ran
out of memory: the stray make's router held 40 GB, and the kernel killed a
19 GB process of the sign-off run at about 17:53. It gave no verdict.

The second whole sign-off run (``signoff run signoff/demod_slice.toml -j 12
--record`` on the clone, pulled to ``443abc4``, which adds the bench's
``drain`` case and changes documents) ended SIGNOFF PASS, 18:45 to 19:40:

::

    PASS  electrical   13 of 13 items passed, 597 s
    PASS  slack        36 of 36 items passed, 603 s
    PASS  mutants      2 of 2 items passed, 2448 s
    SIGNOFF PASS demod_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, worst of both modes at SS
     - +5.6 ps (``u_estimator.u_prefetch.step_q[0]`` to ``end_count[7]``)
   * - Hold, worst of both modes
     - +9.3 ps at FF
   * - ``window_read`` at SS
     - +291.1 ps
   * - Worst slew
     - 287.3 ps at SS (``_088760_/Y``), limit 320 ps
   * - Power in the workload at TT
     - 55.6 mW (estimate)
   * - Static IR drop
     - 2.41% on ``VDD``, 2.39% on ``VSS``
   * - Mutants
     - 30 of 30 and 19 of 20 caught, mutant 107 left
   * - Coverage
     - 99.4% of lines, 98.2% of branches
   * - Cell area, wire
     - 16,551 um2, 863,614 um

The bench runs took 66 s in all against the 40 s at which the sign-off
command warns. The placed-cell count (102,966) stays above the planned
100,000 and is listed open.
