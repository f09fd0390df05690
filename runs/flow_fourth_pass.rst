Fourth pass: the first routed database and its sign-off run
============================================================

This pass took the global-route database of the flow run of ``c6f5ef0``
(run record "Third pass: spread placement and a clock tree held in place")
through the first part of detailed route (passes 0 to 2), the ECO stage
without repair, filler, the GDS and the hand-off views, and ran the own
checks and a whole sign-off run on it. It also ran the tree stage of the
current flow on the same placement. No RTL changed. The later stages ran
with the scripts of the commits named below, outside make, on copies of the
third pass's databases. All timing rests on the SRAM's typical-only model
and is an estimate.

Detailed route, first part
--------------------------

``flow/route.tcl`` with ``DRT_ITERATIONS`` = 2 on the global-route database
of ``c6f5ef0``, 14 threads; the router's peak was 43.4 GB. The first pass
shared the machine with a two-thread tree stage.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
     - Wire (um)
     - Vias
   * - 0
     - 58.5
     - 30,053
     - 853,564
     - 1,175,882
   * - 1
     - 83.3
     - 3,745
     - 851,097
     - 1,150,413
   * - 2
     - 49.6
     - 2,345
     - 850,865
     - 1,148,308

The 2,345 violations left after pass 2, by kind and layer (the router's
report, counted by script):

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
   * - end-of-line keep-out, M2 / M4 / M3
     - 408 / 213 / 65
   * - recheck, M2 / M3
     - 316 / 200
   * - metal spacing, M3 / M1 / M4 / M2
     - 303 / 144 / 87 / 53
   * - end-of-line spacing, M2 / M4
     - 88 / 54
   * - shorts, M3 / M2
     - 80 / 59
   * - cut spacing, V3 / V4
     - 63 / 54

By layer: M2 924, M3 668, M4 416, M1 146, V3 64, V4 54, M5 53, the rest 20.
They cluster: 1,069 of them (46%) lie in four 20 x 43 um tiles between x =
60 and 140 um and y = 43 and 129 um, in the channel between ``est_ram0``
(whose pins face east at x = 55 um) and ``est_ram1``; VSS or VDD is one side
of 378 of them.

Whether the second part keeps these wires was tried on a small design of
the platform (the flow's own ``gcd`` example, one thread): a second
``detailed_route`` on the saved database kept the saved wires (same length
and vias), but ran passes 0 to 2 again over them before its later passes
repaired the rest. The cost of those three passes on this design is not
known. The second part was not run here: its 43 GB would have left no
memory for the stages after it.

Stages after routing
--------------------

- ECO stage with ``ECO_REPAIR`` = 0 (so the routed database passes on
  unchanged): OpenROAD's own timing on the extracted wires read setup WNS
  -106.6 ps (TNS -1,254.0) at SS, hold -38.1 ps at SS and -26.3 ps at FF.
  Reading its SPEF dropped 979 coupling capacitances (STA-1652) on 669 clock
  pad nets, each named like the buffer that drives it.
- Final stage: the filler placer stopped at once (DPL-0050, no filler for
  the RVT cells' neighbours); with filler and decaps in all three Vt
  (``223dae3``) it placed 197,235 of them, and the grid check passed on both
  supplies.
- The first sign-off run on that database stopped in equiv, power, ir and
  gatesim: Yosys could not read the written netlist, since 5,037 clock nets
  bore their buffers' names (``Cannot add cell clock_pad_c1_0 ... a signal
  with the same name``). The final stage now renames such nets
  (``216752b``), and the tree stage names its nets apart (``961b0dd``).
- GDS through KLayout with the platform's layer map: 144 MB. Views (``flow/views.tcl``,
  one session each): netlist, abstract LEF, SPEF, SDC of both modes, and
  Liberty at SS and at FF, all written.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_floorplan.py``
     - 0 misses: outline 388.80 x 129.60 um (3:1), SRAMs flush north and
       upright facing their columns, halos clear, 365 signal pins on their
       planned sides, signal wires on M1 to M7, supplies on M9, 16 chains
   * - ``check_cells.py``
     - pass: 107,350 cells, SLVT 13.2%; 15,365 of 16,829 ``clk`` flops
       behind a gate (91.3%)
   * - ``check_port_skew.tcl`` (extracted parasitics, first run of this
       branch)
     - pass: ``clk`` latency mean 439.0 ps SS (386.8 to 488.3), 250.1 ps FF;
       port registers worst +44.9 ps SS, +25.0 ps FF; ``cfg_clk`` -0.4 and
       +3.1 ps
   * - scan shift simulation (``tests/scan/run.sh --database``)
     - fail: every chain shifts its samples without a difference or an
       unknown, but each chain's order differs from the placement's chain
       report, which the tree stage's reordering made stale. The tree stage
       now writes the reordered chains (``454310a``, not yet run), which
       the simulation of the final database reads.

Tree stage of the current flow
------------------------------

The tree stage of ``082fc40`` (pad once, legalize, hold repaired with
``scan_en`` at 1 and then at 0) on the placement of ``c6f5ef0``, 2 threads,
beside the router. A second run with the clock nets renamed (``961b0dd``)
gave the same figures.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Flow run of ``c6f5ef0``
     - Flow of ``082fc40``
   * - clock pads
     - 5,023 (two paddings), mean 613.8 ps
     - 1,015 (one padding, five rounds), mean 454.9 ps after legalization,
       group means 442.9 to 468.6 ps
   * - setup after the tree
     - -582.8 ps
     - -537.2 ps (TNS -98,799)
   * - setup after setup repair
     - -60.1 ps
     - -19.4 ps
   * - hold buffers
     - 5,888 (``scan_en`` free)
     - 4,224: 26 with ``scan_en`` at 1 (shift hops), 4,198 at 0
   * - at the end of the stage
     - setup -172.0 ps (TNS -6,636), hold +11.4 / +5.3 ps
     - setup -21.0 ps (TNS -119.1), hold +10.3 / +5.4 ps
   * - cells
     - 105,953
     - 100,761

With the hold repair in each mode's state, no hold buffer lands on
``llr_ready``: the worst endpoints after the stage are the equalizer's
``y_re2`` and ``y_im2`` bits (-21.0 to -12.0 ps). Every port register lies
within 10.9 ps (SS) and 16.4 ps (FF) of the mean after the stage.

Global route of the current flow
--------------------------------

The global route stage of ``961b0dd`` (3 threads) on that tree stage's
database, with slew repaired with ``scan_en`` free and hold in each mode's
state:

.. list-table::
   :header-rows: 1

   * - Global route
     - Flow run of ``c6f5ef0``
     - Flow of ``961b0dd``
   * - wire, overflow
     - 1,046,875 um, none
     - 1,025,860 um, none (M2 51.1%, M3 39.1%, M4 35.5%)
   * - setup before repair
     - -179.1 ps
     - -240.6 ps (TNS -33,418); -198.7 ps after slew repair
   * - after setup repair
     - -60.3 ps
     - -66.7 ps (TNS -1,193.7); worst the equalizer's ``y_re2`` and
       ``y_im2`` bits
   * - after hold repair
     - -142.5 ps (TNS -1,904.7), hold +10.0 / +10.0 ps
     - -66.7 ps (TNS -1,193.7), hold +13.7 ps SS, +1.1 ps FF (237 hold
       buffers)
   * - slew
     - one miss on the scan enable net (647 ps)
     - none (55 slew misses repaired, the scan enable net among them)
   * - ``window_read``
     - +284.2 ps
     - +335.6 ps
   * - clocks
     - ``clk`` mean 644.1 ps SS; port registers -25.5 / -21.2 ps
     - ``clk`` mean 477.9 ps SS (454.3 to 548.4), 287.6 ps FF; port
       registers -14.8 ps SS, -22.9 ps FF; ``cfg_clk`` -3.8 and +2.5 ps

Hold repair no longer costs setup at global route. This database has not
been routed.

Sign-off run
------------

``signoff run signoff/demod_slice.toml -j 8 --record`` on the final database
(the scripts of ``216752b``), 1 h 55 min, verdict SIGNOFF FAIL. Seventeen
checks printed FAIL only because a pending row from before the routed
database had nothing left under it; they passed every item of their own,
and those rows are removed. The run wrote ``runs/signoff.csv`` (14
figures: setup -0.1148 ns, hold -0.0798 ns, 60.63 mW, 850,866 um of wire,
88,834 synthesized cells).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage, mutants, size
     - pass (bench 15 of 15; mutants 2 of 2 items)
   * - gatesim, equiv, rtl, structure, crossings
     - pass on the synthesized and the final netlist (gatesim 22 of 22 runs;
       rtl 6,800 s, compared with ``scan_en`` at 0)
   * - placement, macros, grid, antenna
     - pass
   * - power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass (60.6 mW; die 50,388.5 um2 within its goal)
   * - slack
     - open: setup -114.8 ps at SS in the functional mode, 81 of 35,683
       endpoints, TNS -2.259 ns (``llr_ready`` to
       ``u_demapper.u_link_skid.u_head_gate.u_icg_clone3/ENA``); hold -26.4
       ps SS, -10.9 ps TT, -11.3 ps FF (functional), -79.8 ps SS (shift,
       ``rst_n`` to ``u_core_reset.stage1_reg/D``)
   * - electrical
     - open: 210 pins over the 320 ps slew limit at SS, all on the scan
       enable net (worst 672 ps at ``u_equalizer.g_gate[3].u_gate.u_icg_clone15/SE``)
   * - clocks
     - open: 65 of 16,931 clock pins over the 60 ps slew at TT (worst 179.5
       ps, a leaf of ``u_estimator.u_prefetch_marks.u_vector0_gate`` whose 11
       sinks span 42 x 19 um); the port-register items pass
   * - ir
     - open: VSS 10.03% (70.2 mV), VDD 2.88% (20.2 mV), 60.6 mW. Every VSS
       pin sees at least 49.5 mV, every VDD pin at most 20.2 and at least 3.5
       mV: the VSS drop has a common part of about 50 mV whose cause is not
       established (the VSS feed points lie between the VSS M8 straps and the
       VDD ones on theirs; both grids have the same straps and via counts)
   * - routing
     - open: 4 of 42 items pass; the tool's own rule check lists, among
       others, 6,889 M3 and 2,040 M4 corner-spacing markers
   * - lvs
     - open: 84 shorts; 17 M2 shapes of the database missing from the GDS
   * - drc
     - open: 2 of 15 items pass on 102 of 507 windows; 29,559 V1 enclosure
       markers (V1.M2.EN.2), 1,851 M3 corner spacing (M3.S.6), 240 M2.S.6,
       and fewer of eight more rules, which stock blocks do not break

The router's patches
--------------------

The routing check noted that no wire had a patch: ``extract_parasitics``
drops the router's patches from the database that it reads, and the ECO
stage extracted and then wrote its database. The extraction now runs in a
session of its own (``flow/extract.tcl``, ``8bf259e``), and the ECO stage
reads its SPEF. The ECO stage (no repair), the final stage and the GDS ran
again on the same routed database (the GDS grew from 144 to 158 MB), and
``signoff run --only drc,lvs,routing`` on it gave:

- lvs: every shape of the database is in the GDS (gds/wires passes); 92
  shorts (84 before).
- drc, in the first eight windows of the deck, counted by script from its
  marker files against the same windows of the whole run: V1.M2.EN.2 4,766
  before, 5 after; all markers 15,058 before, 10,257 after. The tool's
  verdict on all 102 windows: 3 of 10 items pass; seven rules break, 120
  markers in all (M4.S.2 64, V4.S.1-2-3 17, M4.AUX.3 16, M4.S.1 16,
  V6.S.1-2-3 3, M6.S.2 2, V5.S.1-2-3 2), between x = 77 and 105 um and y =
  45 and 58 um, where the router's violations cluster; V1.M2.EN.2, M2.S.6,
  M3.S.6 and M2.S.2 no longer break. The routing check of this run had not
  ended when the session's results were written.
