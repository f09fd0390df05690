Runs
====

One row per flow run that decided something, newest last. Timing is at the
slow corner, with ideal clocks and placement parasitics in the placement
table, and rests on the SRAM's typical-only model, so every figure is an
estimate. Overflow in the placement table is the global placer's final
density overflow, and in the second table the global router's.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - TAPS 12, timing-driven placement (Scan enable in the first placements)
     - stopped in timing repair
     - -2,580
     - not reached
     - not reached
     - not reached
     - not run
     - not reported
   * - TAPS 12, routability-driven (Scan enable in the first placements)
     - stopped in timing repair
     - -2,270
     - not reached
     - not reached
     - not reached
     - not run
     - not reported
   * - TAPS 8, scan inputs tied (Trial placement of the complete RTL)
     - placement
     - -68.9
     - -2,380
     - +9.4
     - 0.0999
     - not run
     - 25,594
   * - TAPS 8, chains stitched (Trial placement of the complete RTL)
     - placement
     - -87.9
     - -3,780
     - +9.4
     - 0.0999
     - not run
     - 24,866
   * - TAPS 8, equalizer retimed (Placement after the equalizer retiming)
     - placement
     - -6.66
     - -42.1
     - +8.15
     - 0.0986
     - not run
     - 25,123
   * - TAPS 8, old ``scan_out`` drivers removed at stitching (Scan shift simulation of the placed netlist)
     - placement
     - -6.66
     - -42.1
     - +8.15
     - 0.0986
     - not run
     - 25,121 (90,435 cells)
   * - TAPS 8, table read piece registered, flop names kept (Second pass: registered table read, cloned clock gates, reordered chains)
     - placement
     - -6.52
     - -42.1
     - +5.99
     - 0.0986
     - not run
     - 25,169 (90,708 cells)
   * - density 0.50, flow of ``d03263e`` and of ``c6f5ef0`` (Third pass: spread placement and a clock tree held in place)
     - placement
     - -6.85
     - -50.5
     - +5.83
     - 0.0987
     - not run
     - 25,219 (90,954 cells)
   * - density 0.45, two free sites per cell (Third pass: spread placement and a clock tree held in place)
     - placement
     - -4.39
     - -40.6
     - +9.41
     - not read
     - not run
     - 25,240

Runs past placement
-------------------

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - stock clock tree and global route (Clock tree and global route of the retimed placement)
     - global route; hold repair stopped at its buffer limit (RSZ-0060)
     - -308.0 (global-route parasitics, no repair after routing)
     - -45,113
     - -154.2 slow, -196.4 fast
     - 0 on every layer
     - not run
     - 27,353 (113,557 cells, over the bar of 100,000)
   * - stock tree again, hold cells freed (First pass to GDS)
     - global route, stopped in its setup repair
     - -298.4 (global route, after design repair)
     - -41,669
     - -81.5 slow, -89.9 fast (before repair)
     - 0 on every layer
     - not run
     - not reported (102,581 cells after the tree)
   * - spine, first padding rule (First pass to GDS)
     - clock tree
     - -11.5 (placement estimates)
     - -75.0
     - -46.8 slow, -43.7 fast
     - not run
     - not run
     - not reported (106,514 cells)
   * - spine, final padding rule (First pass to GDS)
     - clock tree
     - -19.9 (placement estimates)
     - -168.5
     - -20.5 slow, -35.8 fast
     - not run
     - not run
     - not reported (104,946 cells)
   * - flow run of ``c1cd4a8`` with the register-bank decode stage (First pass to GDS)
     - detailed route, stopped in its second pass (not converged)
     - -238.6 (global route, after repair)
     - -791
     - +10.3 slow, +4.9 fast (global route)
     - 0 on every layer
     - 35,471 router violations after the first pass
     - 27,156 after the tree (106,222 cells)
   * - flow run of ``3b0d54f``: clock gates cloned, chains reordered by arrival, one free site per cell (Second pass: registered table read, cloned clock gates, reordered chains)
     - detailed route, stopped after its third pass (not converged)
     - -34.3 (global route, after repair)
     - -428.8
     - +10.6 slow, -2.6 fast (global route)
     - 0 on every layer
     - 32,805, 4,922 and 3,908 router violations after the first three passes
     - 27,249 after the tree (105,153 cells)
   * - second tree on the same placement, chains by clock path (Second pass: registered table read, cloned clock gates, reordered chains)
     - clock tree
     - -44.4 (placement estimates)
     - -493.5
     - -21.5 slow, -11.4 fast
     - not run
     - not run
     - 27,060 (103,286 cells)
   * - trial at density 0.50, tree legalized only at its end (Third pass: spread placement and a clock tree held in place)
     - detailed route, stopped in its first pass
     - -325.1 (global route, after repair)
     - -9,782
     - +6.5 slow, +4.8 fast (global route)
     - 0 on every layer
     - 12,188 router violations at 70% of the first pass (8 threads)
     - 27,136 after the tree (103,599 cells)
   * - trial at density 0.45, two free sites per cell (Third pass: spread placement and a clock tree held in place)
     - global route, stopped in its setup repair
     - -210.5 (global route, before repair)
     - -28,136
     - -94.0 slow, -52.9 fast (global route, before repair)
     - 0 on every layer
     - not run
     - 27,194 after the tree (104,116 cells)
   * - flow run of ``c6f5ef0``: density 0.50, tree held in place (Third pass: spread placement and a clock tree held in place)
     - detailed route, first pass
     - -142.5 (global route, after repair)
     - -1,904.7
     - +10.0 slow, +10.0 fast (global route)
     - 0 on every layer
     - 30,053 router violations after the first pass
     - 27,301 after the tree (105,953 cells)
   * - padding without overshoot on the same placement (Third pass: spread placement and a clock tree held in place)
     - clock tree, stopped after padding
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reported (1,015 padding buffers)
   * - detailed route of the ``c6f5ef0`` global route, passes 0 to 2, final stage, GDS, views and sign-off (Fourth pass: the first routed database and its sign-off run)
     - sign-off of a routed database that is not clean
     - -114.8 (sign-off, extracted, functional mode)
     - -2,259
     - -26.4 slow, -11.3 fast (functional); -79.8 slow (shift)
     - 0 on every layer
     - 2,345 router violations after the third pass; LVS 84 shorts
     - see the record (107,350 cells)
   * - tree stage of ``082fc40`` on the ``c6f5ef0`` placement: pad once, hold repaired in each mode's state of ``scan_en`` (Fourth pass: the first routed database and its sign-off run)
     - clock tree
     - -21.0 (placement estimates)
     - -119.1
     - +10.3 slow, +5.4 fast
     - not run
     - not run
     - not reported (100,761 cells)
   * - global route of the ``082fc40`` tree on the ``c6f5ef0`` placement, routed in one session (Fifth pass: the first clean route and the causes of three misses)
     - global route
     - -66.7 (global-route parasitics, after repair)
     - -1,194
     - +13.7 slow, +1.1 fast
     - 0 on every layer
     - not run
     - not reported
   * - the same, detailed route to pass 6, ECO stage without repair, filler, GDS, views and sign-off checks (Fifth pass: the first clean route and the causes of three misses)
     - sign-off checks of a clean routed database
     - -33.7 (sign-off, extracted, functional mode)
     - -672
     - -35.7 slow, -18.6 fast (functional and shift)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - see the record (101,484 cells)
   * - ECO stage of ``19dcb6a`` with repair on the fifth pass's routed database (Sixth pass: the ECO repair on the routed database)
     - stopped in the ECO's detailed route (DRT-1231, third pass)
     - +6.0 (stage's own timing before routing)
     - 0
     - +12.4 slow, +10.0 fast (before routing)
     - not run
     - 3,603 router violations after the second pass
     - not reported (545 cells changed)
   * - whole sign-off run on the fifth pass's final database (Sixth pass: the ECO repair on the routed database)
     - sign-off: SIGNOFF OPEN, 25 checks passed
     - -33.7 (sign-off, extracted, functional mode)
     - -672
     - -35.7 slow, -18.6 fast (functional and shift)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - 15,631 um2 of cells (sign-off figure)
   * - first ECO round (without the tree builder's rules) and the router's violating nets routed again, filler, GDS, sign-off groups (Seventh pass: two ECO rounds to a clean route)
     - sign-off checks of a clean routed database
     - -4.6 (sign-off, extracted, functional mode)
     - -4.6
     - -0.3 slow, -10.2 fast (functional and shift)
     - 0 on every layer
     - 98 router violations after the ECO's router, 0 after routing 88 nets again; lvs and routing pass
     - not reported (545 cells changed)
   * - second ECO round on the first round's clean database, filler, GDS, sign-off groups slack, clocks and electrical (Seventh pass: two ECO rounds to a clean route)
     - sign-off checks of a clean routed database
     - +2.8 (sign-off, extracted, functional mode)
     - 0
     - +4.0 worst of SS, TT and FF (functional and shift)
     - 0 on every layer
     - 0 router violations; drc, lvs and routing pass
     - not reported (102,020 cells)
   * - whole sign-off run on the second round's final database (Seventh pass: two ECO rounds to a clean route)
     - sign-off: SIGNOFF OPEN, 26 checks passed, clocks and electrical open
     - +2.8 (sign-off, extracted, functional mode)
     - 0
     - +4.0 worst of SS, TT and FF (functional and shift)
     - 0 on every layer
     - 0 router violations; drc and lvs pass
     - 15,698 um2 of cells (sign-off figure)
   * - third ECO round on the second round's clean database (leaf splits at TT, buffers on two scan flops' nets), filler, GDS and whole sign-off run with the seventh pass's pending rows (Eighth pass: a third ECO round for the last slew misses)
     - sign-off: SIGNOFF FAIL, 26 checks passed; clocks and electrical failed only on their pending rows, under which nothing failed
     - +5.6 (sign-off, extracted, functional mode)
     - 0
     - +3.5 worst of SS, TT and FF (functional and shift)
     - 0 on every layer
     - 0 router violations; drc, lvs and routing pass
     - 15,700 um2 of cells (sign-off figure)
   * - the same database, whole sign-off run with those two rows removed (Eighth pass: a third ECO round for the last slew misses)
     - sign-off: SIGNOFF PASS, 28 checks passed
     - +5.6 (sign-off, extracted, functional mode)
     - 0
     - +3.5 worst of SS, TT and FF (functional and shift)
     - 0 on every layer
     - 0 router violations; drc, lvs and routing pass
     - 15,700 um2 of cells (sign-off figure)
   * - ``make signoff`` on a clean clone of ``4b2ec2c`` on a new machine, 14 threads (Rebuild on a new machine)
     - views; stopped at the own port-skew check before the whole sign-off run
     - +5.6 (third ECO round's own timing, extracted)
     - 0
     - +15.2 slow, +10.0 fast (third ECO round's own timing)
     - not read
     - not read; the clean stages passed
     - 102,030 cells (check_cells.py)
   * - ``make signoff`` on a clean clone of ``57fee1d`` on a second new machine, 14 threads, with the whole sign-off run (Rebuild on a new machine)
     - sign-off: SIGNOFF PASS, 29 checks passed
     - +5.6 (sign-off, extracted, functional mode)
     - 0
     - +3.5 worst of SS, TT and FF (functional and shift)
     - none
     - 0 router violations; drc, lvs and routing pass
     - 15,700 um2 of cells (sign-off figure), 102,030 cells
   * - tree stage of the rebuilt placement with ``SCAN_ORDER=group``, 4 threads (Scan chains by leaf group)
     - tree stage
     - -43.9
     - -381.2
     - +9.7 slow, +10.0 fast
     - not run
     - not run
     - 98,454 cells (stage count, without taps)
   * - global route of that tree stage, with repair (Scan chains by leaf group)
     - global route
     - -55.9
     - -682.1
     - +13.4 slow, +10.0 fast
     - none
     - not run
     - 99,138 cells (without taps and filler)
   * - ``make signoff`` on a clean clone of ``ef3aaaa`` (``SCAN_ORDER=group`` by default), 14 threads, from the tree stage of "Scan chains by leaf group" (Ninth pass: scan chains by leaf group, routed and signed off)
     - views and own checks (all pass)
     - +7.9 (third ECO round's own timing, extracted)
     - 0
     - +18.0 slow, +10.0 fast (third ECO round's own timing)
     - none
     - 0 router violations; the clean stages found none
     - 99,768 cells (check_cells.py)
   * - whole sign-off run with ``--record`` on that database (Ninth pass: scan chains by leaf group, routed and signed off)
     - sign-off: SIGNOFF PASS, 28 checks passed
     - +7.9 (sign-off, extracted, functional mode)
     - 0
     - +7.3 worst of SS, TT and FF (functional and shift)
     - none
     - 0 router violations; drc, lvs and routing pass
     - 15,469 um2 of cells (sign-off figure), 99,768 cells
   * - the same run without ``--record`` (Ninth pass: scan chains by leaf group, routed and signed off)
     - sign-off: SIGNOFF PASS, 29 checks passed (record passes)
     - +7.9 (sign-off, extracted, functional mode)
     - 0
     - +7.3 worst of SS, TT and FF (functional and shift)
     - none
     - 0 router violations; drc, lvs and routing pass
     - 15,469 um2 of cells (sign-off figure), 99,768 cells
   * - ``make signoff`` from an empty build folder on a clean clone of ``be5a785``, 12 threads (Tenth pass: closure from an empty build folder)
     - views and own checks (all pass); sign-off run not valid
     - +7.7 (third ECO round's own timing)
     - not reported
     - +10.0 fast
     - none
     - 0 router violations
     - 98,942 cells after the tree stage
   * - ``make gds views`` from an empty build folder on ``addc2e1``, 12 threads, first ECO round only (Eleventh pass: the four port faults, from an empty build folder)
     - views and own checks; sign-off: SIGNOFF FAIL (equiv, slack, clocks, electrical; power and ir error)
     - -100.8 (sign-off, functional mode)
     - -4,704 (first ECO round's database, extracted)
     - -15.1 fast (sign-off)
     - none
     - 0 router violations
     - 104,832 cells (check_cells.py)
   * - ``make -f flow/flow.mk place``, then ``gds views``, from an empty build folder on ``150b495``, 12 threads (Twelfth pass: outline at 52% and the scan restitch's tail)
     - views and own checks (all pass); sign-off: SIGNOFF FAIL, 27 passed (electrical: 4 slew pins)
     - +5.6 (third ECO round's own timing); slack passes in sign-off
     - 0.0 (third ECO round's own timing)
     - +10.0 fast (third ECO round); hold passes in sign-off
     - none
     - 0 router violations; drc, lvs and routing pass
     - 102,952 cells (check_cells.py)
   * - fourth ECO round on the twelfth pass's database (``make gds views``, ``d898256``, 12 threads), whole sign-off run on ``443abc4`` (Thirteenth pass: the scan-enable branch and sign-off)
     - views and own checks (all pass); sign-off: SIGNOFF PASS, 28 passed
     - +5.6 (sign-off, SS)
     - 0.0 (sign-off)
     - +9.3 fast (sign-off)
     - none
     - 0 router violations; drc, lvs and routing pass
     - 102,966 cells (check_cells.py), 16,551 um2 of cells (sign-off)

The records of the bench and of the first synthesis are "First top-level bench
runs" and "First synthesis and the filter length".
