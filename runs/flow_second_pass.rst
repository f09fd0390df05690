Second pass: registered table read, cloned clock gates, reordered chains
=========================================================================

This pass took up the misses of "First pass to GDS". It made three RTL
changes that the reports asked for, changed synthesis to keep the flops'
names, added two steps to the tree stage (clock gates cloned by location,
scan chains reordered by the tree) and a routed-database ECO stage, and ran
the flow of commit ``3b0d54f`` from synthesis (8 threads to global route, 14
for detailed route). A second tree on the same placement tried the other
chain order. All timing rests on the SRAM's typical-only model and is an
estimate.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Report line that asked for it
     - Result
   * - The estimator and the profile arbiter register the table read piece at
       the end of the register bank's ``Select`` state; the bank takes it in
       ``Decode`` as before.
     - placement of ``e16312d`` (CI dry run): ``u_reg_bank.access_addr[1]`` to
       the arbiters' piece multiplexers and back to
       ``u_reg_bank.bank_rdata[21]``, -143.3 ps
     - placement WNS -6.52 ps, TNS -42.1 ps (ideal clocks); the register and
       estimator unit benches read the piece one edge after its index, and pass
   * - ``est_prefetch`` selects ``write_now`` and ``port_pointer`` of the two
       buffers from ``first_q`` without indexed writes.
     - ``rtl`` check on the placement of ``4a07ce4``: "loops: only in the RTL:
       the loop through u_estimator.u_prefetch.write_now[1]"
     - Yosys's ``check`` finds no loop in the module (it finds one in the
       previous version); estimator unit bench passes
   * - Synthesis runs ``splitnets`` and Yosys's ``rename -wire -suffix _reg`` on
       the flops before ``dfflibmap``. The script had ``renames -wire``, which
       is no Yosys command.
     - same ``rtl`` run: 1,896 RTL registers without a partner
     - 7 of 16,931 flops keep generated names; the crossings entries now name
       the ``_reg`` flops

``make test`` passes on this RTL (bench 15 of 15, coverage, mutants 2 of 2;
the runs take 84 s together).

Flow settings added
-------------------

- ``GATE_CLONE_SINKS`` = 24: before the tree, a clock gate with more sinks is
  split by location (``flow/gate_clones.tcl``). 227 of 291 gates were split
  into 472 clones, 763 gates in all. A gate with hundreds of registers had a
  deep tree of its own, and its clock pin arrived about 230 ps before its
  registers, which took that much from its enable's cycle.
- ``SCAN_WINDOW`` = 24 and ``SCAN_ORDER`` = ``arrival``: after the tree, each
  chain is cut into windows of 24 consecutive flops, and each window is put
  in the order of fast-corner clock arrival, rising and falling in turn
  (``flow/scan_restitch.tcl``).
- ``DPL_PAD_SITES`` = 1: legalization leaves one free site east of every cell,
  for pin access on M1 and M2.
- Global route holds back 0.5 of M2 and 0.4 of M3 (was 0.4 and 0.3).
- The SRAM clock feed is chosen at the fast corner.
- Stage ``7_eco`` (``flow/eco.tcl``) repairs the routed database on its
  extracted parasitics.

Flow run of ``3b0d54f``
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (slow corner unless named)
   * - synthesis and scan
     - 88,834 cells, 13,454.1 um2 of standard cells; 16,925 scan flops, the
       six synchronizer first stages kept plain
   * - floorplan
     - 388.80 x 129.60 um die (unchanged from the freeze), 51.91%
   * - placement (ideal clocks)
     - WNS -6.52 ps, TNS -42.1 ps, hold +5.99 ps; 90,708 cells, 25,169 um2
       (53%), SLVT 11.5%; 91.3% of ``clk`` flops behind a gate
   * - tree: padding
     - 763 groups; eight rounds added 3,179 delay buffers (3,183 pads with the
       spine's four); group means 503.1 to 525.9 ps (mean 513.4) slow, 289.2 to
       315.2 ps (mean 303.4) fast
   * - tree: SRAM clocks
     - 17 to 47 ps ahead of the mean at the fast corner, 66 to 109 ps at the slow
       (the target was 60 ps at the fast corner: the estimate of the new
       buffer and its wire, scaled from the slow corner, is short)
   * - tree: chains
     - hops whose capture clock comes more than 15 ps after the launch: 78
       before the reorder, 4 after
   * - tree: repair
     - setup after the tree -492.5 ps (TNS -95,661); after setup repair
       -32.2 ps; after hold repair -49.2 ps (TNS -1,091), hold -28.1 ps slow,
       -12.7 ps fast; 6,805 hold buffers; 105,153 cells, 27,249 um2 (57%)
   * - global route
     - no overflow (M2 43.9%, M3 35.2%, M4 34.0% of the held-back capacity);
       984,849 um
   * - global route: repair
     - setup -102.2 ps (TNS -9,139) on the routed estimates, -89.5 after design
       repair, -25.3 after setup repair, -34.3 ps (TNS -428.8) after hold
       repair; hold +10.6 ps slow, -2.6 ps fast; ``window_read`` +326.9 ps
   * - global route: clocks
     - ``clk`` latency mean 548.4 ps slow (496.7 to 631.9), 327.1 ps fast; port
       registers worst -36.0 ps slow, -31.2 ps fast; ``cfg_clk`` +3.2 and
       -3.0 ps

The setup misses left at global route are in the equalizer's third product
stage (``u_equalizer.ii3[2][18]_reg/D`` -34.3 ps, then ``ri3`` and ``rr3``
bits). One maximum-slew miss remains on the scan enable net
(``u_ncp_decoder.u_pipe_gate.u_icg_clone38/SE``, 423 ps against 320 ps): the
clones joined the scan enable's buffered net after its repair, and the
repairs after the tree run with ``scan_en`` held at 0, which hides the net.
The ECO stage repairs design with ``scan_en`` free.

Where the hold buffers go
-------------------------

The tree stage's hold buffers were traced to the first pins past each chain
of them (an OpenDB script run by hand on ``5_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Pins that the hold buffers feed
     - Chains by arrival (the flow run)
     - Chains by clock path (second tree)
   * - ``SI`` only
     - 4,919
     - 3,084
   * - logic inputs only
     - 930
     - 1,056
   * - ``SI`` and a logic input
     - 421
     - 275
   * - ``D``
     - 380
     - 399
   * - ``SI`` and ``D``
     - 155
     - 137
   * - all
     - 6,805
     - 4,951

Ordering by arrival left almost no hop with a late capture clock, but most
``SI`` hold buffers stayed. A traced shift hop shows why: the launching flop's
clock left the capturing flop's at ``clkbuf_2_0_0_clock_tap_c1``, and the
190 ps below that point are derated 5% early on one side and 5% late on the
other, so the hop needs about 20 ps beyond the skew, the 8 ps hold
uncertainty and the 10 ps margin. Hops between flops of one leaf net share
nearly all their clock path. The second tree (same placement,
``SCAN_ORDER`` = ``tree``, ``SCAN_WINDOW`` = 32) sorted each window by the
clock path's cell names: hops between leaf nets fell from 12,369 to 5,278,
hold buffers from 6,805 to 4,951, and cells from 105,153 to 103,286, with
setup at the end of the stage -44.4 ps (TNS -493.5). It was too late to
route it. The flow's default is now ``tree`` with windows of 32, which has run
through the tree stage only.

Each clone adds a branch whose clock pin needs padding to the latest group:
the tree now has 3,183 delay buffers against 1,245 in the first pass, and
every group sits behind up to four of them. That depth below the common
point is what the derating works on.

Detailed route
--------------

``make route`` on the global route database (14 threads, end iteration 64)
was stopped in its fourth pass after three hours; the router's own lines for
each pass (violations by type and layer at the end of the third)::

   [INFO DRT-0199]   Number of violations = 32805.   (pass 0, 48 min 43 s)
   [INFO DRT-0199]   Number of violations = 4922.    (pass 1, 79 min 23 s)
   [INFO DRT-0199]   Number of violations = 3908.    (pass 2, 49 min 5 s)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     97      0     93      0     15      0      7      0
   EOL                  0    118      0     44      0     97      0     21      0      5      0      1
   Metal Spacing      236     93      0    574      0    147      0     44      0     18      0      2
   Recheck              8    379      0    258      0     27      0      0      0      0      0      0
   Short                0     99      2    129      1    113      4     19      0      4      0      0
   eolKeepOut           0    531      0    173      0    441      0     87      0     18      0      3

Peak memory was 42.1 GB. The wires came to 792,572 um with 1.18 million vias,
642,085 of them from M2 to M3. The first pass of the previous run had left
35,471; the second pass now cuts the count by seven, where the previous run's
had not finished in an hour, but the third removed only a fifth of what was
left, at 49 minutes a pass.

The globally routed picture shows why the router works so long: the global
placer packs the cells to its target density of 0.62 in clumps, while the
standard cells fill only about 39% of the core area outside the SRAMs (44% after the
tree), and leaves the rest of the columns empty. No overflow is reported at
global route, but the clumps carry most of the pins.

Next run, judged by the count after the first detailed-route pass:

- chains ordered by clock path (the default now), for about 1,850 fewer
  hold buffers;
- a lower placement density, near the cells' share of the free area, so that
  the clumps spread;
- hold repair in the tree and global route stages with ``scan_en`` held at 1
  and then at 0, as the ECO stage does, so that no delay cell goes on a
  path into an SE pin.

Sign-off checks on the placed database
--------------------------------------

With a copy of the sign-off configuration that names ``4_place.odb`` of this
run as the final database: ``structure`` and ``equiv`` pass (6 of 6 each),
``crossings`` passes (6 of 6) once the entries name the ``_reg`` flops (it
failed on the old names), and ``gatesim`` passes on the synthesized and the
placed netlists (22 of 22, 3,023 s). ``rtl`` had not finished after an hour
and has no verdict. ``make early`` passes (placement, exceptions,
constrained, sdc), as do ``check_floorplan.py`` and ``check_cells.py``. A dry
run of CI on a clean clone of ``ca1d870`` passed in 37 minutes, with the
scan shift simulation through all 16 chains of the same placement (101 s).
