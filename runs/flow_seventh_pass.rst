Seventh pass: two ECO rounds to a clean route
=============================================

This pass took the fifth pass's routed database (``7_route``, no router
violation) through the ECO stage with repair once more, now with the tree
builder's non-default rules taken off, and then through a new stage that
routes again the nets that the ECO's router left violations on
(``flow/eco_clean.tcl``). The stages ran outside make, on copies of the
databases, 14 threads each, with ``ECO_REPAIR=1`` and ``CLOCK_LEAF_UM=25``.
No RTL, placement, tree or global-route script changed. All timing rests on
the SRAM's typical-only model and is an estimate.

First ECO round
---------------

The repairs gave exactly the sixth pass's figures in the stage's own timing
(setup +6.0 ps at SS, hold +12.4 ps SS and +10.0 ps FF, 545 cells changed,
910 nets to route again). With the tree builder's rules off its 1,553 nets,
the router's first pass took 16.8 minutes instead of 69.8 and left 3,684
violations instead of 8,388, and the second left 121 instead of 3,603. So
the doubled spacing of those rules, judged on the existing wires, was what
held the sixth pass's router back.

The router then stopped in its third pass on the same pin as in the sixth
pass::

    [ERROR DRT-1231] Pin u_prof_arbiter.g_read_word\[1\].word\[252\]_reg/SE does not have access point

The stage's retry read the pin from the log file, which OpenROAD had not
flushed at the stop, found nothing and gave up. The retry now takes the
router's messages from the logger (``utl::teeStringBegin``) and lives in
``flow/route_retry.tcl``. In the run that followed, the retry took the
wires off that cell's nets and the router ran again from the repaired
database:

.. list-table::
   :header-rows: 1

   * - Router run
     - Pass
     - Time (min)
     - Violations after it
   * - first
     - 0
     - 16.8
     - 3,684
   * - first
     - 1
     - 16.0
     - 121
   * - first
     - 2
     - stopped (DRT-1231)
     -
   * - after the retry
     - 0
     - 16.6
     - 3,834
   * - after the retry
     - 1
     - 14.3
     - 220
   * - after the retry
     - 2, 3
     - 0.8, 0.4
     - 166, 98
   * - after the retry
     - 4 (guide tiles), 5 (stubborn tiles)
     - 0, 0
     - 98, 98

The router ended there with 98 violations (33 shorts, 29 cut spacings on V5
and V3, 15 rechecks, 10 metal spacings and 11 end-of-line rules), nearly
all on nets that the ECO had added or moved (repair buffers, split leaves),
and its last two passes changed nothing. The stage took 75 minutes in all,
with a peak of 43.9 GB.

Routing the violating nets again
--------------------------------

``flow/eco_clean.tcl`` reads the router's last report, takes the wires off
every signal net that a violation names (88 nets) and runs the router
again. It ended with no violation in 28 minutes::

    [INFO DRT-0199]   Number of violations = 983.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off of the first round
---------------------------

Filler, the GDS, and ``signoff run --only slack,clocks,electrical`` and
``--only drc,lvs,antenna,routing``, each with its own folder, on that
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (whole run)
     - First ECO round
   * - Setup WNS at SS (func)
     - -33.7 ps, 44 endpoints
     - -4.6 ps, 1 endpoint (``u_reg_bank.access_addr[1]`` to the enable of ``u_prof_arbiter.g_piece[7]``'s gate)
   * - Hold WNS SS / TT / FF
     - -35.7 / -24.4 / -18.6 ps
     - -0.3 / -4.3 / -10.2 ps (6 endpoints at FF, into the equalizer's fifth stage and its scan inputs)
   * - Slew over 320 ps
     - 110 pins at SS, 14 at TT and FF
     - 5 pins at SS (worst 355.2 ps), none at TT and FF
   * - Clock pins over 60 ps at TT
     - 51 (worst 163.2 ps)
     - 6 (worst 70.4 ps, ``u_estimator.u_window.gen_entry[12].entry_q[22]_reg/CLK``)
   * - Port registers (sign-off)
     - pass
     - pass, worst +47.6 ps at SS (``u_equalizer.ir3[1][17]``, a chain end)
   * - routing, lvs
     - pass
     - pass

The own port-skew check (``check_port_skew.tcl``) read the same chain end
at +54.1 ps and failed: a delay cell of the useful skew stands ahead of its
gate. The second round therefore keeps the groups of port registers out of
the useful skew (``ECO_SKEW_KEEP_PORTS``); the first round's setting is
kept as it ran, so that make rebuilds it.

Second ECO round
----------------

The misses left were small, and the first round's routing moved the
parasitics that its repair was judged on (+6.0 ps in its own timing came
out -4.6 ps). The flow therefore runs the ECO stage once more on the clean
database, with its own extraction, and routes again what its router leaves
(``7_eco2``, ``7_eco2_clean``); ``flow/final.tcl`` reads the second round's
database. On the new extraction the stage's own timing equalled sign-off's
first-round figures (setup -4.6 ps, hold -0.3 ps SS and -10.2 ps FF):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells
   * - first round's clean database
     - -4.6
     - -0.3
     - -10.2
     -
   * - leaf moves
     - -4.6
     - -0.4
     - -6.7
     - 18 moved or added
   * - slew repair
     - -4.6
     - -0.4
     - -6.7
     - 18 buffers on 14 nets
   * - useful skew
     - +6.8
     - +6.5
     - -5.8
     - 3 delay cells (one ahead of ``u_prof_arbiter.g_piece[7]``'s gate)
   * - hold repair by mode
     - +6.8
     - +15.2
     - +10.0
     - 7 buffers (``scan_en`` 1), 56 (``scan_en`` 0)

It changed 103 cells and routed 183 nets again. Its router left 574, 11, 4
and then no violation, in 28 minutes, so the clean stage passed the
database on unchanged.

Sign-off of the second round
----------------------------

Filler, the GDS, the own checks and ``signoff run --only
slack,clocks,electrical`` on the second round's database (each group in its
own folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
     - Second round
   * - Setup WNS at SS (func)
     - -4.6 ps, 1 endpoint
     - +2.8 ps (met)
   * - Hold WNS, worst corner
     - -10.2 ps at FF, 6 endpoints
     - +4.0 ps (met)
   * - Slew over 320 ps at SS
     - 5 pins (355.2 ps)
     - 3 pins (355.3 ps), none at TT and FF
   * - Clock pins over 60 ps at TT
     - 6 (70.4 ps)
     - 6 (70.4 ps)
   * - Port registers, own check at SS
     - +54.1 ps (``u_equalizer.ir3[1][17]``)
     - +54.0 ps, the same register
   * - Cells (``check_cells.py``)
     - not counted
     - 102,020, SLVT 12.2%, 91.3% of ``clk`` flops gated

The slack check passes in every mode and corner. The three slew misses are
on one net (``_004465_``): an ``SDFHx1`` output (``u_estimator.fill_vector_q[59]``)
drives the scan input beside it and an inverter 40 um away. The ECO's own
report after routing shows the same 355 ps on it, and its slew repair
inserted nothing there in either round. The flow bars every ``SDF*`` cell
from resizing, so the driver could not be sized. A probe on the first
round's extraction (the same 355.2 ps) gave 311.0 ps at the inverter with
the driver swapped to ``SDFHx1_ASAP7_75t_SL`` (same outline, no routing),
213.2 ps with ``SDFHx2_ASAP7_75t_L``, and 430.1 ps with the RVT flop.
The count of clock pins over 60 ps and the worst of them did not change in
the second round. A probe at TT on sign-off's extraction listed the same
six: two on leaves that the first round split off (``clkleaf_split_40`` and
``clkleaf_split_42``, a ``BUFx16f`` each for 4 registers spread over 71 and
72 um, since the split gives every far register of a leaf one new buffer
wherever they lie), and four on one leaf of 12 registers spread over 92 um
in height (``net19103``, ``u_pilot_unit.ncp_left``). The
own port-skew check still reads the chain end behind the delay cell of the
first round at +54.0 ps, while sign-off's port-skew items pass (its figure
in the first round was +47.6 ps); we have not yet compared how the two
measure. The floorplan, cell and scan checks pass, and every chain shifts.

What was not run
----------------

``--only drc,lvs,antenna,routing`` passed on both rounds' GDS (drc on 102
of 507 windows; 51 and 57 minutes for drc beside the other runs). Power and
IR were not measured on either round's database except in the whole run
below.

Whole sign-off run on the second round's database
-------------------------------------------------

``signoff run signoff/demod_slice.toml -j 14 --record`` on the final
database, GDS and netlist of the second round, in 1 h 8 min (23.5 GB
peak)::

    PASS  slack        36 of 36 items passed, 860 s
    OPEN  clocks       14 of 16 items passed, 2095 s
    PASS  ir           2 of 2 items passed, 2997 s
    PASS  rtl          6 of 6 items passed, 4014 s
    SIGNOFF OPEN demod_slice (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop is 2.57% on VDD and 2.60% on VSS at 54.3 mW (fifth pass
2.56% and 2.59% at 54.05 mW), and cell area 15,698 um2 (15,631). The two
open checks are the two rows of ``signoff/pending`` with the figures above.
``runs/signoff.csv`` holds this run's figures (setup +0.0028 ns, hold
+0.0040 ns).
