Ninth pass: scan chains by leaf group, routed and signed off
============================================================

The eighth pass and both rebuilds ended with 102,030 placed cells, over the
specification's bar of 100,000. Run record "Scan chains by leaf group" found
the cause (hold delay cells on scan shift hops between leaf groups of the
tree) and showed that ``SCAN_ORDER=group`` left 99,138 cells at global
route. This pass takes that order through detailed route, the three ECO
rounds, filler, GDS, views, the own checks and a whole sign-off run, and
makes it the flow's default (``flow/flow.mk``). All timing rests on the
SRAM's typical-only model and is an estimate.

How it ran
----------

``make signoff FLOW_THREADS=14 SIGNOFF_CORES=14`` on a clean clone of
``ef3aaaa``, whose only change to the flow is the default of
``SCAN_ORDER``. The build folder held a copy of the stage files and stamps
of run record "Scan chains by leaf group": synthesis to placement of the
second rebuild (``57fee1d``, 14 threads) and the tree stage with
``SCAN_ORDER=group`` (4 threads). The stamps hash the inputs and settings,
so make took those stages as they were. The global route stage was deleted
and ran again at 14 threads: its database is byte for byte the one that the
4-thread run wrote, as the tree stage's was in the earlier record (the
default order at 4 threads against the rebuild at 14).

Stages and times, with nothing else running: global route 18 minutes,
detailed route with its extraction 114, the first ECO round with its clean
stage and extraction 24, the second 19, the third 17, filler, GDS and views
6, the own checks 3 (23:19 to 02:38, 3 h 19 min). ``make signoff`` was
stopped as its whole sign-off run began, since the figures of that run
would move past the 2% that the ``record`` check allows against
``runs/signoff.csv``; the same command was then run by hand with
``--record`` (below).

Global route and detailed route
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass and rebuilds (tree order)
     - Ninth pass (group order)
   * - global route: setup at SS after repair
     - -66.7 ps, TNS -1,194
     - -55.9 ps, TNS -682.1
   * - global route: hold SS, FF after repair
     - +13.7, +1.1 ps
     - +13.4, +10.0 ps
   * - global route: overflow
     - none
     - none
   * - detailed route: violations after passes 0 to 3
     - 28,971, 3,511, 2,169, 51 (second rebuild)
     - 29,561, 3,869, 2,324, 81
   * - detailed route: end
     - none left after pass 6 (6, 6, 0)
     - none left after pass 7 (6, 4, 4, 0)
   * - routed database: setup at SS, hold SS, FF (extracted)
     - -33.7 ps TNS -671.5; -36.5, -19.6 ps
     - -72.6 ps TNS -1,745.7; -28.8, -15.8 ps

The routed database starts worse for setup than the tree order's did. The
worst endpoints after the route are the equalizer's 4-bit partial products
(``u_equalizer.im_low4[23]``) and the estimator's prefetch, whose paths
carry the scan hops' new neighbours; the ECO rounds close them.

ECO rounds
----------

Each round ran with the settings of the eighth pass (``flow/flow.mk``), in
the stage's own timing on the extraction of the database it starts from:

.. list-table::
   :header-rows: 1

   * - Round
     - Start: setup SS; hold SS, FF (ps)
     - End: setup SS; hold SS, FF (ps)
     - Changes
     - Router
   * - first (leaf moves and splits, slew, useful skew, setup, hold)
     - -72.6 (TNS -1,745.7); -28.8, -15.8
     - -5.4 (TNS -6.2, two endpoints); +18.6, +10.0
     - 610 cells added, resized, swapped or moved, among them 128 leaf buffers moved or added (51 leaves split), 161 buffers by ``repair_design`` on 94 nets, 57 delay cells ahead of clock gates and 234 hold buffers; 1,027 nets routed again
     - 3,567, 107, 47, 1, 1, 0; the clean stage found none
   * - second (port registers' groups kept out of the useful skew)
     - -28.0 (TNS -51.8); -5.2, -18.2
     - +7.9; +18.2, +10.0
     - 133 cells added, resized, swapped or moved (13 buffers by ``repair_design`` on 7 nets, 2 delay cells ahead of clock gates); 247 nets
     - 277, 15, 6, 0; none
   * - third (leaf splits over 52 ps at TT, slew buffers)
     - +7.9; +18.0, +9.6
     - +7.9; +18.0, +10.0
     - 12 cells (3 leaves split, ``net19103`` at 71.1 ps at TT among them; 2 buffers by ``repair_design`` on one net; no net over 288 ps after it, so no slew buffer; 4 hold buffers), 20 nets
     - 78, 1, 1, 0; none

The first round could not close the last 5.4 ps of setup on two endpoints
(``RSZ-0062``); the second, on the first round's routed wires, closed them.
At the end of the third round the worst setup endpoint is the enable of the
demapper's clock gate ``u_demapper.u_llr.u_stage_gate.u_icg_clone2``
(+7.9 ps), and the ``window_read`` group's worst is +280.5 ps (a lane input
register of ``u_estimator.gen_lane[1]``).

Filler, GDS and own checks
--------------------------

On the final database (``make signoff``'s own checks, ``CHECK_STAGE=8_final``):

- floorplan check: 0 misses, 16 chains from ``scan_in`` to ``scan_out``
  (15 of 1,121 or 1,122 ``clk`` flops, one of 98 ``cfg_clk`` flops), every
  signal pin on its planned side;
- cell check: **99,768 cells** (without filler and taps; 102,030 in the
  eighth pass), SLVT 12.2%, 15,365 of 16,829 ``clk`` flops (91.3%) behind a
  clock gate: pass;
- port-skew check on the SPEF, one corner a session: SS mean 455.1 ps,
  worst port register +46.7 ps; FF mean 277.8 ps, worst -32.1 ps;
  ``cfg_clk`` within 3.2 ps: pass at both;
- scan shift simulation of all 16 chains on the final netlist: pass;
- four-state run: pass.

The layout picture (``doc/layout.png``, ``flow/picture.py``) is of this
database.

Whole sign-off run
------------------

``signoff run signoff/demod_slice.toml -j 14 --record`` on the final
database, GDS and netlist, with the pending list of ``ef3aaaa`` (only the
project's own row ``placed_cells``, which the command does not judge), from
02:46 to 03:26 (40 minutes)::

    PASS  electrical   13 of 13 items passed, 370 s
    PASS  slack        36 of 36 items passed, 375 s
    PASS  clocks       16 of 16 items passed, 786 s
    PASS  power        4 of 4 items passed, 1328 s
    PASS  routing      6 of 6 items passed, 1435 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 1552 s
    PASS  gatesim      22 of 22 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1669 s
    PASS  rtl          6 of 6 items passed, 2333 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS demod_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass and rebuild (tree order)
     - Ninth pass (group order)
   * - Placed cells
     - 102,030
     - 99,768
   * - Cell area
     - 15,699.6 um2
     - 15,469.2 um2
   * - Setup WNS at SS (func)
     - +5.6 ps
     - +7.9 ps (``u_demapper.u_llr.u_stage_gate.u_icg_clone2/ENA`` in the stage's timing)
   * - Hold WNS, worst corner
     - +3.5 ps (FF)
     - +7.3 ps (FF); +18.0 ps at SS, +15.6 ps at TT; both modes
   * - Slew, worst pin
     - 287.6 ps at SS, 299.4 ps at FF
     - 293.9 ps at SS (``clkbuf_0_u_estimator.u_issue_marks.u_vector0_gate.gated_clk_clone1/A``), 276.8 ps at FF; none over 320
   * - Capacitance, worst pin
     - 16.5 of 23.0 fF
     - 13.8 of 23.0 fF
   * - Clock slew at TT, worst pin
     - 49.2 ps
     - 45.5 ps (``u_estimator.u_window.gen_entry[8].entry_q[0]_reg/CLK``)
   * - Port registers, worst against the mean
     - +47.2 ps at SS
     - +46.7 ps at SS (``u_equalizer.ir3[1][18]``, mean 455.1 ps), +31.2 ps at TT, -32.1 ps at FF
   * - Static IR drop VDD / VSS
     - 2.57% / 2.60%
     - 2.58% / 2.60% (18.2 mV)
   * - Power on the workload at TT
     - 54.3 mW
     - 54.7 mW (clock 16.5 mW, SRAMs 23.3 mW)
   * - Wire length
     - 834,934 um
     - 836,197 um
   * - Bench time (``rtl_simulation_s``), coverage, mutants
     - 36.6 s (``make test``), 99.2% / 98.0%, 28 of 30, 17 of 20
     - 34.0 s, 99.2% / 98.0%, 28 of 30, 17 of 20

The run wrote ``runs/signoff.csv`` with these figures, since the cell area
moved by 1.5% and the slacks by more than the file's rounding. The drc
check ran the deck on 102 of the die's 507 windows, as in every earlier
run.

The same command without ``--record``, on the same database, from 03:31 to
04:13 (42 minutes, with a CI dry run of ``a6bb2f7`` beside it), compared
the figures with that file::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's. The bench runs took 44.4 s there
(``rtl_simulation_s``, beside the CI run's bench), against 34.0 s in the
first run; the bench check passed with a note that over 40 s makes
gatesim and mutants slow. Both runs read the pending list of ``ef3aaaa``,
whose one row is the project's own and is not judged; ``a6bb2f7`` removes
it.

What was not run and what stays open
------------------------------------

- Synthesis to placement and the tree stage were not run again in this
  pass; they are the runs named above, from the same committed files, and
  the stamps matched. The whole flow from an empty build folder under one
  ``make signoff`` last ran on ``57fee1d``, with the tree order.
- The size margin is 232 cells. Hold at FF (+7.3 ps), the slew of one
  clock buffer's input at SS (293.9 of 320 ps) and the worst port register
  (+46.7 of 50 ps) are thin too.
- The own port-skew check reads the same worst offset as sign-off's
  clocks check on this database (+46.7 ps at SS, -32.1 ps at FF); it
  prints no register name, and sign-off names ``u_equalizer.ir3[1][18]``.
