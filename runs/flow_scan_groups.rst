Scan chains by leaf group
=========================

The final database holds 102,030 placed cells, over the specification's bar
of 100,000. The tree stage is where most of the rest comes from: on the
rebuilt placement (run record "Rebuild on a new machine") it went from 90,954
cells to 95,845 with the tree and its padding, and its hold repair then added
4,224 delay cells. We traced every delay cell of that database to the pins it
feeds. 3,194 end on an ``SI`` pin, so shift hops still carry three quarters
of the tree stage's hold repair after the reordering of the second pass.

Cause
-----

``scripts/scan_hops.py`` counts the hops of a database by how much of the
clock path the two flops share and whether a cell sits between them. On the
rebuild's tree stage database:

.. list-table::
   :header-rows: 1

   * - Hops
     - Count
     - With a buffer or delay cell
   * - same leaf net
     - 11,637
     - 68
   * - different leaf nets below one parent buffer
     - 974
     - 24
   * - two or three tree stages not shared
     - 61
     - 20
   * - four or more tree stages not shared
     - 4,237
     - 3,209

A hop between two leaves below one parent shares all of the clock path but
the leaf buffer, and almost never needs a delay cell. A hop between leaf
groups sees the 5% derating on about 190 ps of unshared tree, as the record
"Second pass: registered table read, cloned clock gates, reordered chains"
found. The windows of 32 flops in location order hold flops of several
groups, so the order within a window cannot avoid those hops. The tree has
1,643 leaf nets of 10 flops (median) below 779 parents, mostly two leaves
each.

Change
------

``SCAN_ORDER`` = ``group`` (``flow/scan_restitch.tcl``, ``scan_group_order``)
pools the flops of the fifteen ``clk`` chains after the tree, deals the leaf
groups out whole into bands from south to north by their centre (a group that
straddles two bands is split by height), and keeps each chain's length. Within
a band the groups run west to east by centre. Inside a group the chain takes
whole leaves, each time going on to the flop nearest the last. The ``cfg_clk``
chain keeps its windows. Before the tree stage was run, the orders were
compared offline on the tree of the rebuilt database, from its chain listing
(the fifteen ``clk`` chains only, so a little below ``scan_hops.py``):

.. list-table::
   :header-rows: 1

   * - Order of the ``clk`` chains
     - Scan hop wiring (um, Manhattan)
     - Hops between leaves
     - Hops between groups
   * - windows of 32 by clock path (flow default)
     - 58,007
     - 5,256
     - 4,289
   * - groups and leaves west to east by centre
     - 80,122
     - 1,638
     - 772
   * - groups west to east, nearest flop within a group (``group``)
     - 57,190
     - 1,638
     - 772

The first trial of the tree stage used the second order. Its 80,000 um of
scan wiring added load to functional nets, and the stage ended at -46.2 ps
(TNS -442.9), so the nearest-flop order replaced it.

Tree and global route stages
----------------------------

Both stages ran on a copy of the rebuilt placement with ``SCAN_ORDER=group``
and 4 threads, beside the rebuild, and are compared with the rebuild's own
stages (14 threads). Timing is at placement or global-route parasitics, on
the SRAM's typical-only model, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Windows by clock path (rebuild)
     - Leaf groups
   * - tree: hops between leaf nets
     - 5,272
     - 1,654
   * - tree: hops with a buffer or delay cell (``scan_hops.py``)
     - 3,321
     - 725
   * - tree: scan hop wiring (``scan_hops.py``)
     - 58,299 um
     - 57,523 um
   * - tree: hold delay cells added
     - 4,224
     - 1,874
   * - tree: cells at the end of the stage
     - 100,761
     - 98,454
   * - tree: setup at SS
     - -21.0 ps, TNS -119.1 ps
     - -43.9 ps, TNS -381.2 ps
   * - tree: hold at SS and FF
     - +10.3 ps, +5.4 ps
     - +9.7 ps, +10.0 ps
   * - tree: port registers against the mean
     - -10.9 ps SS, +16.4 ps FF
     - -10.9 ps SS, +16.4 ps FF
   * - global route: overflow
     - none
     - none
   * - global route: setup at SS after repair
     - -66.7 ps, TNS -1,193.7 ps
     - -55.9 ps, TNS -682.1 ps
   * - global route: hold at SS and FF after repair
     - +13.7 ps, +1.1 ps
     - +13.4 ps, +10.0 ps
   * - global route: ``window_read``
     - +335.6 ps
     - +327.4 ps
   * - global route: cells without taps and filler
     - 101,484
     - 99,138

The worst setup path is the same in both, from ``u_equalizer.y_re2[1]_reg``
and ``y_im2[1]_reg`` in column C1 to the product registers in C3; only the
repair's outcome on it differs. At global route the grouped chains leave
2,346 fewer cells and less negative slack. The rebuilt database gained 546
cells after global route in the three ECO rounds, so the same gain would
leave about 99,700 cells, under the bar with little room.

The shift simulation (``tests/scan/run.sh`` on the tree stage's database and
its chain listing) passes on all 16 chains. The default order still writes
the same chains: the tree stage with the changed script and the default
order, run at 4 threads, wrote a database equal byte for byte to the
rebuild's.

Not run
-------

Detailed routing, the ECO rounds and sign-off were not run with the grouped
chains. ``group`` stays off by default until a whole pass with it has been
signed off.

Run record "Ninth pass: scan chains by leaf group, routed and signed off"
then took these stages through detailed route, the ECO rounds and a whole
sign-off run (99,768 cells, SIGNOFF PASS), and ``group`` became the
default.
