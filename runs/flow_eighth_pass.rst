Eighth pass: a third ECO round for the last slew misses
=======================================================

The seventh pass closed setup and hold but left two checks open in its whole
sign-off run (run record "Seventh pass: two ECO rounds to a clean route"):
three pins over the 320 ps slew limit at SS, all on one net, and six clock
pins over the 60 ps clock slew at TT, all on three leaves. Probes on that
pass's database gave the causes:

- The ECO's ``repair_design`` judges slew on its own estimates: it warns
  ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
  even with the extracted SPEF read, so the 355 ps of the net ``_004465_``
  on the extracted wires never reached it. The net's driver, the ``SDFHx1``
  flop ``u_estimator.fill_vector_q[59]``, drives the scan input beside it
  and an inverter 40 um away, and the flow keeps every ``SDF*`` cell out of
  resizing.
- The leaf split of the first round (``flow/clock_leaves.tcl``) gives every
  register far from a leaf's median one new buffer, wherever those
  registers lie. Three such buffers (``clkleaf_split_35``, ``_40`` and
  ``_42``) each drove three registers spread over about 70 um, and the
  leaf ``net19103`` (``u_pilot_unit.ncp_left``) spread 11 registers over
  92 um in height. Their slew at TT on sign-off's extraction was 56.5,
  65.9, 70.4 and 66.9 ps. At SS the same pins read 60 to 74 ps while the
  pads ahead of clock gates read 55 ps (37 ps at TT), so no threshold at SS
  picks these leaves: their slew is wire-bound, which changes little with
  the corner.

The stages ran outside make, on copies of the databases, 14 threads each,
with the stage scripts of ``9e7327a``; the whole sign-off run used the
configuration of that commit. All timing rests on the SRAM's typical-only
model and is an estimate.

The third round
---------------

``flow/eco_targets.tcl`` adds two steps to the ECO stage, both off in the
first two rounds, which run as before:

- ``split_slow_clock_leaves``: the stage loads TT as a third corner where
  ``ECO_LEAF_SLEW_PS`` is set, reads the slew of every register clock pin
  there, and splits each leaf whose worst pin breaks it into groups along
  the leaf's longer side, each at most ``ECO_LEAF_SPAN_UM`` long. The
  driver moves to the first group and a buffer of its own cell, fed from
  the same net, drives each other group, so every register keeps the same
  number of buffers to the root. The third round splits from 52 ps at TT,
  8 ps under sign-off's limit, since the new nets are timed without wires
  until the router.
- ``buffer_slew_nets``: after ``repair_design``, the slew report on the
  extracted parasitics, against the library limit less
  ``ECO_SLEW_MARGIN_PCT`` (288 ps), names the nets to mend. Each whose
  driver is on the don't-use list gets a ``BUFx4_ASAP7_75t_L`` beside the
  driver, taking all the net's loads. A first trial took every such net
  and put buffers beside two ``BUFx24`` drivers of 59 and 67 loads (under
  320 ps, over 288), where a buffer only adds a stage; it was stopped
  before routing, and those nets are now printed and left to the report.

The round (``7_eco3`` on ``7_eco2_clean`` with its own extraction,
``ECO_SKEW_KEEP_PORTS=1 CLOCK_LEAF_UM=0 ECO_LEAF_SLEW_PS=52
ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_L``) read, in the stage's own timing:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells
   * - second round's clean database
     - +2.8
     - +15.2
     - +4.0
     -
   * - leaf splits
     - +2.8
     - +15.2
     - +2.1
     - 4 leaves split, 4 buffers added, 4 drivers moved
   * - slew repair and slew buffers
     - +2.8
     - +15.2
     - +2.1
     - 1 buffer by ``repair_design`` (4 nets), 2 slew buffers (``fill_vector_q[59]`` and ``u_pilot_unit.port_re[9]``, both ``SDFHx1``)
   * - useful skew
     - +2.8
     - +15.2
     - +2.1
     - none
   * - setup repair
     - +5.6
     - +15.2
     - +2.1
     - 1 cell sized up
   * - hold repair by mode
     - +5.6
     - +15.2
     - +10.0
     - 0 buffers (``scan_en`` 1), 3 (``scan_en`` 0)

The splits were, on the second round's extraction at TT:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Worst pin at TT (ps)
     - Groups
   * - ``clkleaf_split_42_net``
     - 70.4
     - 2 registers at (57.8, 62.8) um, 1 at (129.9, 44.4)
   * - ``net19103``
     - 67.0
     - 4 registers at (219.2, 35.5), 7 at (206.8, 126.2)
   * - ``clkleaf_split_40_net``
     - 65.9
     - 2 registers at (59.9, 62.5), 1 at (129.8, 46.0)
   * - ``clkleaf_split_35_net``
     - 56.5
     - 2 registers at (57.8, 64.9), 1 at (127.1, 43.1)

It changed 15 cells and routed 26 nets again. Its router left 164, 9 and
then no violation, in 32 minutes (41 minutes for the stage, 45.5 GB peak of
the machine's 47 GB, so nothing else can run beside it at 14 threads); the
clean stage passed the database on unchanged. The stage's closing slew
report still reads 325.3 ps at the new buffer's input, on the old wires of
``_004465_``, since the stage does not extract again.

Filler, GDS and own checks
--------------------------

``flow/final.tcl`` (192,992 filler cells, both supplies connected) and the
GDS took 3.5 minutes. On the final database the floorplan check reports no
miss, the cell check 102,030 cells (SLVT 12.2%, 91.3% of ``clk`` flops
behind a gate), and every one of the 16 chains shifts in the scan
simulation. The own port-skew check still reads the chain end
``u_equalizer.ir3[1][17]`` at +54.0 ps from the mean at SS (+29.7 ps at
FF, the rest within +32.6 ps), as in the seventh pass: this round keeps
port registers' groups out of the useful skew and moved no cell of that
leaf, and the first round's delay cell stays ahead of its gate. The views
(``flow/views.tcl``, each view in a session of its own) were written from
this database.

Whole sign-off run with the seventh pass's pending rows
-------------------------------------------------------

``signoff run signoff/demod_slice.toml -j 14 --record`` on the final
database, GDS and netlist, in 66 minutes::

    FAIL  electrical   13 of 14 items passed, 860 s
            fail pending/*: nothing fails under the pending row demod_slice:electrical: remove the row
    PASS  slack        36 of 36 items passed, 875 s
    FAIL  clocks       16 of 17 items passed, 1986 s
            fail pending/*: nothing fails under the pending row demod_slice:clocks: remove the row
    PASS  ir           2 of 2 items passed, 2384 s
    SIGNOFF FAIL demod_slice (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of both checks passed; each failed only on its pending row,
which must go once nothing fails under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass (whole run)
     - Eighth pass
   * - Setup WNS at SS (func)
     - +2.8 ps
     - +5.6 ps
   * - Hold WNS, worst corner
     - +4.0 ps
     - +3.5 ps (FF, both modes)
   * - Slew, worst pin
     - 355.3 ps at SS (3 pins over 320)
     - 287.6 ps at SS (``_085698_/Y``), 299.4 ps at FF (``u_ncp_decoder.u_result.u_beat_gate.u_icg_clone1/SE``); none over 320
   * - Clock pins over 60 ps at TT
     - 6 (70.4 ps)
     - none; worst 49.2 ps (``u_reg_bank.table_profiles_reg/CLK``)
   * - Port registers (sign-off), worst at SS
     - pass
     - pass, +47.2 ps (``u_equalizer.ir3[1][17]``, limit 50)
   * - Static IR drop VDD / VSS
     - 2.57% / 2.60%
     - 2.57% / 2.60%, 54.3 mW
   * - Cell area
     - 15,698 um2
     - 15,700 um2

Whole sign-off run with the rows removed
----------------------------------------

With the rows ``demod_slice:electrical`` and ``demod_slice:clocks`` taken out
of ``signoff/pending`` (only the project's own row ``port_skew`` stays), the
same command on the same database, GDS and netlist, in 63 minutes::

    PASS  electrical   13 of 13 items passed, 476 s
    PASS  slack        36 of 36 items passed, 490 s
    PASS  clocks       16 of 16 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 2510 s
    PASS  drc          3 of 3 items passed, 2744 s
    PASS  rtl          6 of 6 items passed, 3698 s
    SIGNOFF PASS demod_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's (setup +0.005565 ns, hold +0.003457 ns,
54.307 mW, 15,700 um2 of cells); ``runs/signoff.csv`` holds them. The bench
runs took 93 s in all in both runs, beside the other checks.

What was not run and what stays open
------------------------------------

- No rebuild from a clean checkout through make: the stages of this pass
  ran on copies of the seventh pass's databases. ``flow/eco.tcl`` changed
  for the third round, so make reruns all three rounds on a build folder
  of the seventh pass; the first two rounds take the new steps off, and
  they were not run again to show that they repeat.
- The own port-skew check fails on the chain end ``u_equalizer.ir3[1][17]``
  (+54.0 ps at SS) while sign-off's items pass with it at +47.2 ps; the
  row ``port_skew`` stays.
- 102,030 placed cells, over the bar of 100,000.
- Margins are thin: hold +3.5 ps at FF, slew 299.4 ps at FF against 320.
