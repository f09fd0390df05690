Sixth pass: the ECO repair on the routed database
=================================================

This pass took the fifth pass's routed database (``7_route``, no router
violation) through the ECO stage with repair (``flow/eco.tcl`` of
``19dcb6a``), then filler, the GDS, the views, the own checks and a whole
sign-off run. Before that it read the causes of the fifth pass's setup
misses. No RTL, placement, tree or global-route script changed. The stages
ran outside make, on copies of the databases, with the scripts of the
commits named in the README. All timing rests on the SRAM's typical-only
model and is an estimate.

Cause of the setup misses
-------------------------

The ECO stage's timing of the fifth pass's routed database (extracted
wires, functional SDC, propagated clocks) equals sign-off's: setup -33.7 ps
at SS, TNS -0.67 ns, hold -36.5 ps SS and -19.6 ps FF. Forty of the 44
endpoints short of setup are registers of the equalizer's third stage
(``u_equalizer.ri3``, ``rr3``, ``ii3``, ``ir3``). The worst path,
``y_re2[1]`` to ``ri3[2][18]``, has 25 cells of logic, every one of them
SLVT already, so Vt swaps could not mend it (the fifth pass's Vt-only repair
stopped at -22.5 ps). Its launch comes from column C1 and its capture in
column C3::

    launch   clock_tap_c1 at 219.2 ps, u_equalizer.g_gate[2] clone 1, CLK at 499.1 ps
    capture  clock_tap_c3 at 166.0 ps (early), g_gate[3] clone 14, CLK at 410.7 ps
    data     830 ps of logic, arrival 1,395.2 ps against 1,361.5 ps required

The tree stage brought every gate group's mean arrival at SS to within
444.5 to 467.0 ps (global-placement parasitics); on the routed wires the
groups' means spread from 413.2 to 481.1 ps (764 groups). The launching
group's mean is 460.4 ps and the capturing groups' (``g_gate[3]`` clones 10
to 15) 424.1 to 449.0 ps, and the derates for the two distinct clock paths
come on top. Those capturing groups launch paths with 115 to 212 ps of setup
slack, and the worst hold into them is +10.9 to +19.4 ps at FF.

Useful skew
-----------

``flow/useful_skew.tcl`` gives such a group its clock later: a delay cell
(the tree stage's pad cells, ``BUFx2``, ``BUFx4``, ``HB1xp67`` to
``HB4xp67``) ahead of the gate's clock pin, sized to the shortfall plus a
margin of 8 ps and never more than the setup slack of the group's own paths
less that margin. A miss at a gate's own enable pin counts for the group
behind the gate. Groups on the free tree are left to the setup repair. The
pad's delay is measured on the pads that the tree stage placed (median per
cell, at SS); one placed ahead of a gate gave about two thirds of it, so the
proc runs up to three rounds.

A trial on the fifth pass's routed database, in a session of its own and
without the other repairs, took setup at SS from -33.7 to -16.3 ps with 20
delay cells (TNS -0.67 to -0.04 ns); every equalizer endpoint then met it,
and the five misses left were on the free tree in ``u_estimator``
(``u_prefetch.end_count``, ``estimator_idle``), whose paths have RVT cells
that the setup repair can swap.

ECO stage
---------

``flow/eco.tcl`` of ``19dcb6a``, 14 threads, on the fifth pass's routed
database and its SPEF (one extraction for both corners). Its own timing:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells
   * - routed database
     - -33.7
     - -671.5
     - -36.5
     - -19.6
     -
   * - leaf moves (25 um, splits at 40 um)
     - -33.7
     - -688.5
     - -36.5
     - -30.2
     - moved or added by ``flow/clock_leaves.tcl``
   * - slew repair, ``scan_en`` free, 10% margin
     - -33.7
     - -669.5
     - -36.5
     - -30.2
     - 169 buffers on 101 nets, 6 resized
   * - useful skew (margin 8 ps)
     - -16.3
     - -43.6
     - -36.5
     - -30.2
     - 23 delay cells (three rounds)
   * - setup repair (margin 5 ps, no pin swaps)
     - +6.0
     - 0
     - -36.5
     - -30.2
     - 9 endpoints repaired
   * - hold repair by mode (margin 10 ps)
     - +6.0
     - 0
     - +12.4
     - +10.0
     - 13 buffers (``scan_en`` 1), 190 (``scan_en`` 0)

In all, 545 cells were added, resized, swapped or moved, and the wires of
910 nets were taken off and routed again. A first run without a setup margin
ended its repairs at +0.2 ps and was stopped before its router's first pass,
for the margin.

The router started on the repaired database at 13:16 and stopped with an
error in its third pass, 2 h 27 min in::

    [INFO DRT-0199]   Number of violations = 8388.
    [INFO DRT-0267] cpu time = 15:27:23, elapsed time = 01:09:46, memory = 39737.20 (MB), peak = 43914.05 (MB)
    [INFO DRT-0199]   Number of violations = 3603.
    [INFO DRT-0267] cpu time = 13:26:24, elapsed time = 00:59:47, memory = 40593.90 (MB), peak = 44419.24 (MB)
    [ERROR DRT-1231] Pin u_prof_arbiter.g_read_word\[1\].word\[252\]_reg/SE does not have access point
    Error: eco.tcl, 182 DRT-1231

The stage wrote its database only at the end, so nothing of the run was
kept but its log and the router's report after the second pass
(``7_eco_drc.rpt-1.rpt``). The router's peak was 44.4 GB of the machine's
47.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
   * - 0
     - 69.8
     - 8,388
   * - 1
     - 59.8
     - 3,603
   * - 2
     - stopped at half way after 19.8
     - 3,561 at half way

Of the 3,603 violations after the second pass, 3,514 name a clock net, on
1,380 clock nets in all, and 2,903 lie between a clock net and the ``VDD``
or ``VSS`` rail, 2,890 of them metal spacing on M1 (1,002) or M2 (1,888). The
number on M1 did not fall between the passes (1,227 and 1,226). Most of
those clock nets were not among the 910 that the stage routed again, and the
fifth pass's router had left no violation on them. Every net of the tree
builder's trees carries its non-default rule (``CTS_NDR_*``, double
spacing), 1,553 nets in all. Our reading, not yet tried, is that the router
started on a routed database judges those nets' existing shapes, and the
pins of their cells beside the rails, against the doubled spacing, which no
routing can meet; sign-off holds such nets to the LEF's spacing.

Changes after the run
---------------------

``flow/eco.tcl`` now writes the repaired database (``7_eco_repaired.odb``)
before the router. After a stop on DRT-1231 it takes the wires off every net
of the named pin's cell and runs the router again, up to
``ECO_DRT_RETRIES`` (2) times, since the stop can come on a net that the
repair did not touch. The log parser was run on this run's log and found the
pin; the retry itself has not run yet. The stage also takes the tree
builder's rules off its 1,553 nets before the repairs
(``ECO_DROP_TREE_RULES``), the spine's five nets keeping theirs; that step
was run on the routed database alone, and no router has run after it yet.

What was not run
----------------

No repaired database exists, so there is no final database, GDS, views or
sign-off of the ECO. The fifth pass's database stays the best routed one,
and this pass ran the whole sign-off on it instead (below).

Whole sign-off run on the fifth pass's database
-----------------------------------------------

``signoff run signoff/demod_slice.toml -j 14 --record`` on the fifth pass's
final database, GDS and netlist, with the configuration and pending list of
``b7a33b8``, in 1 h 15 min (23.3 GB peak)::

    PASS  rtl          6 of 6 items passed, 3968 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN demod_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three open checks are the three rows of ``signoff/pending``, with the
figures that the fifth pass's runs with ``--only`` gave (setup -33.7 ps,
hold -35.7 ps, 110 pins over the slew limit at SS, 51 clock pins over 60 ps
at TT). Every other check passes, the lock among them, and the bench runs
took 68 s in all. The fourth pass's failures of gatesim, rtl and goals were
stale pending rows and are gone. ``runs/signoff.csv`` now holds this run's
figures (setup -0.0337 ns, hold -0.0357 ns, 54.05 mW, 835,947 um of wire).
