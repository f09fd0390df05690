Fifth pass: the first clean route and the causes of three misses
================================================================

This pass routed the global-route database of the current flow's tree and
global route stages, run on the third pass's placement (``c6f5ef0``; the
placement scripts have not changed since), and took it through the ECO stage,
filler, the GDS, the views, the own checks and the sign-off checks of the
layout and timing. Before that it read the causes of three misses of the
fourth pass's sign-off run (drop on VSS, clock slew, hold in shift) and
changed the scripts or the constraints for each; the clock-slew change is not
in this database. No RTL changed. The stages ran with the scripts of the
commits named in the README, outside make, on copies of the databases.
All timing rests on the SRAM's typical-only model and is an estimate.

Drop on VSS
-----------

The fourth pass's run found 10.03% on VSS with every VSS pin at 49.5 mV or
more, so most of the drop was common to the whole net. The solver's current
report (``ir/VSS.current.csv``) showed the whole current of each VSS feed
point, 11.9 mA, running 18 um along its M9 strap before it reached an M8
strap::

    M9,180.9600,32.4000,M9,180.9600,33.2410,1.194e-02
    ...
    M9,180.9600,50.0410,M9,181.4730,50.5090,1.194e-02

Each VSS point lay 2.75 um from the nearest VSS M8 strap (y = 29.65 um), and
the solver's model of the strap joined the point to the strap above it only.
The VDD points happened to lie on VDD M8 straps. At 0.4 ohm a square, 18 um of
the 1.6 um strap is about 4.5 ohm, which gives the 50 mV. The feed points now
lie where the rail's M9 strap crosses its nearest M8 strap
(``flow/bump_sources.py``), which is where the via stack under a bump's pad
lands.

Clock slew
----------

The 65 clock pins over 60 ps at TT hang on a few leaf nets whose buffer
stands far from its registers. On the current global route (global-route
parasitics, SS), the worst leaf (``u_prefetch_marks.u_vector0_gate``, clone 2)
has its buffer at (284.0, 94.6) um and its ten registers at x = 243 um, on
the other side of ``prof_ram0``; the buffer of the neighbouring leaf stands
at x = 245 um and its registers at x = 286 um. Both buffers stand on the
SRAM's edges, where legalization puts a cell that the tree builder placed
over the SRAM, and each ended on the far side from its registers. In all, 42
clock pins were over 70 ps and 27 over 90 ps, worst 202.1 ps.

``flow/clock_leaves.tcl`` moves every leaf buffer that stands more than 25 um
from the median place of its registers to that place, and gives the
registers more than 40 um from it (those across an SRAM) a buffer of their
own. The ECO stage can run it (``CLOCK_LEAF_UM``), but the moves need
routing, and the ECO stage's routing did not fit in this pass (below), so
the final database does not have them. On the same global route, after an
incremental global route of the changed nets, 51 leaves were split and 128 cells moved or
added; 3 clock pins were over 70 ps and none over 90 ps (worst 84.7 ps, on a
register file entry beside ``est_ram0``). The cause lies in the tree stage:
clock-gate clones are grouped by halving their registers' spread, which does
not keep a group on one side of an SRAM.

Hold in shift
-------------

The shift mode timed ``rst_n`` against ``clk`` with a minimum input delay of
0, and missed hold by 79.8 ps into the reset synchronizer. ``rst_n`` is held
inactive by the tester while shifting, so no such change occurs. The shift
SDC now treats it as the functional SDC does: asynchronous, bounded to one
shift cycle without clock latency, with no hold check. Early sign-off on the
placed database passes sdc, constrained and exceptions with it.

Detailed route
--------------

``flow/route.tcl`` of ``1ec53b4`` in one session from ``6_grt`` to pass 8
(``DRT_ITERATIONS`` = 8), 14 threads.

The router's peak was 42.8 GB, and it took 3 h 27 min in all. It ended after
pass 6 with no violation left, so the database is the first one that routes
clean. Antenna check: 0 net and 0 pin violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - Kind
     - Time (min)
     - Violations after it
   * - 0
     - optimization
     - 47.4
     - 28,971
   * - 1
     - optimization
     - 68.8
     - 3,511
   * - 2
     - optimization
     - 47.1
     - 2,169
   * - 3
     - optimization
     - 21.8
     - 51
   * - 4
     - guides tiles
     - 11.0
     - 6
   * - 5
     - guides tiles
     - 0.0
     - 6
   * - 6
     - stubborn tiles
     - 11.0
     - 0

Wire: 835,946 um (M2 180,848, M3 244,840, M4 218,121, M5 73,367, M6
111,660, M7 7,109), 1,104,121 vias. The six violations left after pass 4
were five M3 spacings to VSS and one V5 cut spacing. Against the fourth
pass's route of the older tree on the same placement (30,053, 3,745 and
2,345 after passes 0 to 2), the first passes left about as many violations,
and the later passes, which the fourth pass did not run, cleared them.

Routing hot spot
----------------

Half of the fourth pass's violations lay in the channel between ``est_ram0``
and ``est_ram1``, and the worst 50 x 20 um of it (x = 70 to 120 um, y = 40
to 60 um) holds 1,408 ``OAI22x1`` beside the register file's read-select
registers, 54 of the register file's clock gates and 158 ``BUFx16f`` of
their trees, at 46% cell area (global-route database of this pass). The tree builder gives
each gated net its own tree of three ``BUFx16f`` (a root and two leaves),
though most of these gates clock eight to sixteen registers, and places the
trees beside their gates, so that 54 gates bring 158 large buffers and as
many clock nets with double spacing into the channel's mouth. This pass
routed that placement unchanged, and the later passes of the router cleared
the area; the tree stage's buffers there are still the next change to judge
at global route, for a shorter route.

ECO stage
---------

The extraction took a minute. On its SPEF, the ECO stage's own timing (both
corners in one session, propagated clocks, functional SDC) read:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - routed
     - -33.7
     - -671.5
     - -36.5
     - -19.6
   * - full repair (run stopped)
     - -15.8
     - -44.7
     - +12.4
     - +10.0
   * - Vt swaps only (wires lost)
     - -22.5
     - -190.4
     - -36.5
     - -19.6

The full repair (slew, setup, hold) with the leaf moves added, resized or
moved 377 cells, among them 34 slew buffers, 199 hold buffers and the 128
clock cells of the leaf moves, and 651 nets lost their wires. The router
then routes the nets without wires in its first three passes, but each of
those passes still visits the whole block:
after 23 minutes the first pass was half done, with 2,538 violations, and the
run was stopped, since it would not have ended within the session. The ECO
stage was run again with Vt swaps alone (``ECO_REPAIR`` = ``vt``), which
swapped 56 cells.

The first such run left 217 nets open (LVS in a sign-off run, since
stopped): the incremental global route, started ahead of the repair, took
the wires off every net of the swapped cells, and with no cell to legalize
the stage ran no detailed route. Without the incremental global route the
setup repair crashed (signal 11). Started but not ended, it still took the
same 217 nets' wires, so they go when a cell is swapped. The stage now stops
when any signal net has no wires (0 on the routed database, 217 on the
faulty one; it stopped the third run), and the fourth run, with no repair
(``ECO_REPAIR`` = 0), left the routed database as it is.

Sign-off checks
---------------

On the final database (the routed one, filled and streamed) two runs of
``signoff`` with ``--only`` ran drc, lvs, antenna and routing, and slack,
clocks, electrical, ir, power, parasitics and corners. The rest of the checks
were not run again: they passed in the fourth pass's whole run, on the same
RTL and placement.

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Fifth pass
   * - drc
     - 120 markers of seven rules in the hot spot
     - passes (102 of 507 windows)
   * - lvs
     - 92 shorts
     - passes
   * - routing
     - 4 of 42 items
     - passes (the router left no violation)
   * - slack, setup SS
     - -114.8 ps, 81 endpoints
     - -33.7 ps, 44 endpoints, TNS -0.67 ns
   * - slack, hold
     - -26.4 ps SS, -11.3 ps FF; shift -79.8 ps SS
     - -35.7 ps SS, -18.6 ps FF; shift the same
   * - electrical
     - 210 ``scan_en`` pins over 320 ps, 672 ps at SS
     - 110 pins over at SS (374.5 ps), 14 ``scan_en`` pins of clock gates at TT and FF
   * - clocks, slew at TT
     - 65 pins over 60 ps, 179.5 ps
     - 51 pins over 60 ps, 163.2 ps (the same leaf)
   * - ir
     - VSS 10.03%, VDD 2.88%
     - VSS 2.59%, VDD 2.56% (passes); 54.05 mW at TT
   * - power, parasitics, corners
     - pass
     - pass

The worst setup path runs in the equalizer (``y_re2[1]`` to ``ri3[2][18]``),
as at global route. The hold misses start at ``scan_in[7]`` and end on a scan
input of the estimator's lanes. At global route the stage had left +13.7 ps
at SS there, so the extracted wires took about 50 ps from it.

Own checks on the final database: ``check_floorplan.py`` 0 misses;
``check_cells.py`` 101,484 cells, 12.2% SLVT, 91.3% of ``clk`` flops gated;
``check_port_skew.tcl`` passes (worst +33.3 ps SS, +18.3 ps FF); the scan
shift simulation passes on all 16 chains. The tree stage of ``082fc40`` did
not yet write its chain order, so the chain report was written from the tree
stage's database by the stage's own trace procedure
(``scan_chain_trace``). ``make views`` wrote every view.

Not run in this pass: a whole sign-off run, the DRC deck on the other 405
windows, and the ECO stage's repair to its end.
