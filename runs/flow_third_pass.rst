Third pass: spread placement and a clock tree held in place
============================================================

This pass took up the misses of "Second pass: registered table read, cloned
clock gates, reordered chains": detailed routing that did not converge on a
clumped placement, and a tree whose arrivals moved after it was measured. No
RTL changed. Two trial placements at lower densities were taken through the
tree and global route, a detailed-route trial ran on one of them, and the
flow of commit ``c6f5ef0`` ran from synthesis (6 threads to global route, 14
for detailed route). All timing rests on the SRAM's typical-only model and is
an estimate.

Trials
------

Both trials ran the flow of ``d03263e`` (the second pass's flow with the
chains ordered by clock path in windows of 32) with 7 threads, and differ
from it only in placement settings.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement (ideal clocks)
     - Tree stage, after the final legalization
     - Global route
   * - density 0.50, one pad site
     - WNS -6.85 ps, TNS -50.5 ps, hold +5.83 ps; 90,954 cells, SLVT 11.6%
     - setup -32.6 ps after setup repair, then -205.6 ps and hold -147.1 ps
       after hold repair and legalization
     - no overflow; 1,040,946 um (M2 51.3%, M3 39.4%, M4 36.1%); after
       repair setup -325.1 ps, hold +6.5 ps slow and +4.8 ps fast; ``clk``
       latency 493 to 826 ps slow
   * - density 0.45, two pad sites
     - WNS -4.39 ps, TNS -40.6 ps, hold +9.41 ps
     - setup -82.2 ps after setup repair, then -125.0 ps and hold -57.6 ps
       slow, -29.7 ps fast
     - no overflow; 1,097,896 um (M2 56.1%, M3 42.1%, M4 37.6%); setup
       -210.5 ps before repair; stopped there

In both trials the tree stage's last legalization undid its timing. The
worst hold path of the first trial (``u_equalizer.re_low4[3]_reg/SI``,
-69.0 ps fast) captures behind four padding buffers of
``u_equalizer.g_gate[4]`` whose delays had grown from about 30 ps to 61, 56,
33 and 27 ps: the padding buffers go in beside their gate, unlegalized, and
the legalization at the end of the stage, with 5,046 hold buffers to fit in
as well, moved cells up to 21.5 um. The second trial, with two pad sites per
cell, had more to move.

The global placer reports 0.45 as the least feasible density for these
cells. At 0.62 (second pass) the cells filled about two thirds of the core
outside the SRAMs in clumps; at 0.50 they reach every column and the channel
south of the SRAMs (layout picture of the flow run). The wire grows 6% at
0.50 and 11% at 0.45 with two pad sites.

Detailed route on the first trial's global route, with 8 threads: the first
pass had reached 70% after 41 minutes with 12,188 violations (30 GB), and was
stopped to make room for the flow run.

Flow changes
------------

- ``PLACE_DENSITY`` = 0.50 (was 0.62).
- The tree stage legalizes the tree's buffers before it measures arrivals,
  pads the gate groups, legalizes the padding buffers and pads again from
  the legalized positions, then legalizes once more after the SRAM clocks
  are hung. From then on every legalization, in the tree stage and in the
  global route stage's repairs, locks the clock cells (tree and padding
  buffers, SRAM clock buffers, clock gates; ``legalize_around_clock`` in
  ``flow/load.tcl``).
- Detailed route writes its violations after every pass and keeps to the
  layers that ``set_routing_layers`` gives (its own ``-top_routing_layer`` is
  deprecated and stops the stage).

Flow run of ``c6f5ef0``
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (slow corner unless named)
   * - placement (ideal clocks)
     - WNS -6.85 ps, TNS -50.5 ps, hold +5.83 ps; 90,954 cells, 25,219 um2
       (53%), SLVT 11.6%; 91.3% of ``clk`` flops behind a gate; floorplan
       and cell checks, the scan shift simulation (16 chains) and the early
       sign-off pass on it
   * - tree: padding
     - 764 groups; eight rounds before legalization added 3,313 delay
       buffers, group means 506.9 to 528.9 ps (mean 520.9); after
       legalization 505.7 to 542.1 ps, and three more rounds added 1,710
       buffers and moved the mean to 613.8 ps (596.6 to 644.1) without
       narrowing the spread
   * - tree: SRAM clocks
     - 26 to 44 ps ahead of the mean at the fast corner (target 60 ps), 96 to
       110 ps at the slow
   * - tree: chains
     - hops between leaf nets 642 to 217 in chain 0 (similar in the others)
   * - tree: repair
     - setup after the tree -582.8 ps (TNS -130,124); after setup repair
       -60.1 ps; after hold repair and legalization around the tree -172.0 ps
       (TNS -6,636), hold +11.4 ps slow, +5.3 ps fast; 5,888 hold buffers;
       105,953 cells, 27,301 um2 (58%)
   * - global route
     - no overflow (M2 51.4%, M3 39.4%, M4 36.6%, M5 12.6%, M6 24.1%, M7 1.8%
       of the held-back capacity); 1,046,875 um
   * - global route: repair
     - setup -179.1 ps (TNS -34,675) and hold -132.8 ps slow, -88.9 ps fast on
       the routed estimates; -60.3 ps after setup repair; -142.5 ps (TNS
       -1,904.7) after hold repair (196 buffers); hold +10.0 ps at both
       corners; ``window_read`` +284.2 ps
   * - global route: clocks
     - ``clk`` latency mean 644.1 ps slow (600.3 to 796.1), 377.3 ps fast; port
       registers worst -25.5 ps slow, -21.2 ps fast; ``cfg_clk`` +3.9 and
       +2.3 ps
   * - global route: electrical
     - one maximum-slew miss on the scan enable net
       (``u_equalizer.g_gate[3].u_gate.u_icg_clone15/SE``, 647 ps against
       320 ps)

The worst setup endpoints at global route are the enables of
``u_demapper.u_link_skid.u_head_gate`` (-142.5 ps): ``llr_ready`` comes in
with its 500 ps budget, and the path carries a hold buffer
(``hold26637``, HB4xp67, 148 ps at a 149 ps slew) ahead of the gate, whose
clock pin arrives 187 ps before the budget's reference register. Hold repair
took the path from -60.3 to -142.5 ps despite its setup guard of 20 ps. The
next misses are the equalizer's third product stage (``rr3``, ``ri3``, -60.3
to -44.8 ps).

The legalization around the tree held hold where the tree stage left it
(+11.4 ps before global route, against -147.1 ps in the first trial).

Padding without overshoot
-------------------------

The padding loop chose for each group the largest pad whose delay, measured
once on the first pad, came within the shortfall plus the tolerance of 8 ps.
Pads elsewhere drive other wires and loads, and in the flow run each round
made new latest groups: the mean rose by 10 to 60 ps a round and never
settled (table above). ``flow/clock_spine.tcl`` now takes only pads whose
measured delay fits within the shortfall, and leaves a group alone whose
shortfall is below the smallest pad. A tree stage of the same placement with
this change (2 threads, stopped after the padding to give detailed route its
memory) settled in five rounds:

.. list-table::
   :header-rows: 1

   * - Padding before legalization
     - Flow run of ``c6f5ef0``
     - With pads that never overshoot
   * - rounds
     - 8, still adding 473 buffers in the last
     - 5, adding none in the last
   * - delay buffers
     - 3,313
     - 1,015
   * - group means at SS
     - 506.9 to 528.9 ps (mean 520.9)
     - 444.5 to 467.0 ps (mean 454.6)
   * - group means at FF
     - 293.2 to 322.5 ps (mean 308.1)
     - 253.4 to 287.7 ps (mean 270.8)

The rest of that tree stage (legalization, the second padding, repairs) did
not run, so its hold buffers and slack are not known.

Detailed route of ``c6f5ef0``
-----------------------------

The router (14 threads) took 47 minutes for its first pass, with a peak of
38.3 GB, and left 30,053 violations (32,805 in the second pass's run):

.. list-table::
   :header-rows: 1

   * - Violation
     - M1
     - M2
     - M3
     - M4
     - M5 to M7
     - vias
   * - end-of-line keep-out
     - 0
     - 6,597
     - 776
     - 1,126
     - 192
     - 0
   * - recheck
     - 16
     - 5,996
     - 3,513
     - 1,036
     - 376
     - 0
   * - short
     - 0
     - 2,178
     - 440
     - 788
     - 400
     - 162
   * - metal spacing
     - 438
     - 671
     - 1,717
     - 968
     - 330
     - 0
   * - end of line
     - 0
     - 1,065
     - 208
     - 213
     - 37
     - 0
   * - cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 810

The first pass's wire was 853,564 um with 1,175,882 vias. The lower density
took a tenth off the violations of the first pass and none of its time; M2
pin access (end-of-line keep-out and recheck) is most of what is left.

The router ran twice on this global route. The first run was stopped at a
third of its second pass, so that the stage could be split in two parts that
each write a database; the second, the stage's first part, repeated the
first pass with the same count. Its ``-droute_end_iter 1`` runs passes 0 and
1, not pass 0 alone. It was stopped at 30% of its second pass (22,107
violations, 40 GB), before it wrote a database, to free the machine for a CI
dry run; both runs' second pass reached 30% after about 19 minutes. The trial's detailed route had first stopped at once on
the router's own option for the top layer (DRT-0510: deprecated).

The same tree stage with the new rule was run again to its end (4 threads,
beside a CI dry run). Its first padding settled as before (1,015 pads,
444.5 to 467.0 ps). After legalization the groups spread from 442.9 to 468.6
ps, and the second padding then chased as the old rule had: three rounds
added 1,387 pads and moved the mean from 454.9 to 505.5 ps (486.8 to
524.3 ps) without narrowing the spread. ``flow/cts.tcl`` now legalizes the
padding once and keeps the spread that this leaves; this last change has not
run. After the tree that run read setup -543.5 ps and hold -64.7 ps slow,
-68.1 ps fast, against -582.8, -99.4 and -86.8 ps in the flow run; it was
stopped in setup repair, so its repaired slack and hold buffers are not
known.
