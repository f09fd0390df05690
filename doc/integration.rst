====================================
demod_slice: integration notes
====================================

The chip places five copies of ``demod_slice``, one per OFDM channel, between
the shared FFT engine to the north and the deinterleaver memory to the south.
These notes give what the top-level owner needs beyond the interface
description, which holds every port, its protocol and its timing budget.

Every figure below comes from the thirteenth pass's final database (run
record "Thirteenth pass: the scan-enable branch and sign-off") and from the
views written from it. Every figure that
involves the SRAMs rests on the macro's typical-only Liberty view with a 10%
derate either way, so it is an estimate.

Block
=====

The die is 395.28 x 131.76 um, with the long edges north and south. Four
``fakeram7_256x256`` sit flush with the north edge of the core. The block
uses M1 to M7 for signals and M8 and M9 for its power grid.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``fft_*``, ``clk``, ``rst_n``
     - north
     - M5
     - over the pilot unit's column, between the second and third SRAM
   * - ``dil_wr_*``
     - south
     - M5
     - under the pilot unit's column
   * - ``dil_rd_*``
     - south
     - M5
     - east of the fourth SRAM
   * - ``llr_*``, ``ncp_*``, ``scan_out[14:0]``
     - east
     - M4
     - along the whole edge
   * - ``cfg_*``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15]``
     - west
     - M4
     - along the whole edge

The pin table is that of the floorplan script (``flow/floorplan.py``), and
the LEF check reads it from there.

Placing the copies
==================

Each copy is placed unmirrored (R0), so that its pins meet the FFT engine and
the deinterleaver memory on the same edges in every copy. Copies side by side
face each other east to west, so the LLR and NCP outputs of one copy and the
register port of the next share the channel between them. The channel
carries about 225 nets north or south, and we suggest 15.12 um: the copies'
pitch is then 410.4 um, 19 times the pitch of the M9 straps, and one top grid
lines up with every copy. The channel then holds 315 M5 tracks and 236 M7
tracks.

The abstract obstructs M1 to M9 over the whole block, so the top routes no
signal over it. The only connections on the block's area are the supply pins
on M9.

Clocks and resets
=================

``clk`` (1.0 GHz) and ``cfg_clk`` (250 MHz) are asynchronous to each other.
The port budgets in the interface description count from the mean clock
arrival at the block's registers, so the top's tree must balance the block's
``clk`` pin to its own registers at the neighbours with the insertion delay
below taken into account. Measured on the routed block with its SPEF, one
corner a session, with the BUFx2 that the block's SDC assumes at each clock
pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Reference register (early, late)
     - Spread in the model (min, max clock tree path)
   * - ``clk``
     - SS
     - 436.9 ps
     - 400.6, 473.2 ps
     - 262.9 to 466.6 ps
   * - ``clk``
     - FF
     - 264.3 ps
     - 242.4, 286.1 ps
     - 178.2 to 295.0 ps
   * - ``cfg_clk``
     - SS
     - 188.3 ps
     - 175.3, 207.1 ps
     - 128.0 to 181.9 ps
   * - ``cfg_clk``
     - FF
     - 108.4 ps
     - 101.0, 118.2 ps
     - 79.1 to 111.3 ps

The early and late figures carry the 5% OCV of the block's SDC. The model's
minimum includes the SRAMs' clock pins, which are clocked 60 to 130 ps ahead
of the registers' mean arrival at SS for their hold. The top must present each clock with a slew of at
most that of a BUFx2 driving the pin (75 ps at SS on ``clk``, whose pin has
11.1 fF), because the block's timing was closed with that driver.

Each clock has its own active-low reset, synchronized inside the block:
``rst_n`` for ``clk`` and ``cfg_rst_n`` for ``cfg_clk``. Either may be
asserted asynchronously, and each must be held low for at least three cycles
of its clock. The interface description gives what a reset of one domain
alone does. ``rst_n`` reaches only its synchronizer, and the block's SDC
bounds that path to 1000 ps without clock latency, with no hold check.
``cfg_rst_n`` is timed like the other register-port inputs.

Power
=====

``VDD`` and ``VSS`` are pins on M9, 18 straps each, 1.6 um wide and 126.4 um
long, at a pitch of 21.6 um. The first ``VSS`` strap is centred at
x = 8.16 um and the first ``VDD`` strap at x = 11.36 um. The top's M9 grid
must run on the same pitch and offsets over each copy and join these pins
there.

The block's static drop was computed with the supply fed at an assumed
flip-chip bump pattern over it, since a grid fed on every M9 strap shows
almost no drop. ``VDD`` and ``VSS`` bumps alternate on a 50 um grid in two
rows, at a quarter and at three quarters of the die height. Each bump feeds
its rail at one point, where the rail's M9 strap nearest the bump crosses the
rail's M8 strap nearest the bump, eight points a rail. ``flow/bump_sources.py``
writes these points into the ``[power]`` table of the sign-off configuration
from the power grid. Each SRAM counts 3 mW on top of its Liberty power.

With this pattern the block drops 2.41% on ``VDD`` (16.9 mV) and 2.39% on
``VSS`` (16.7 mV) of the specification's 3% per rail. The drops of the
levels add, so the top's path from its bumps to these M9 pins may take at
most the remaining 0.59% (4.1 mV at TT) on ``VDD`` and 0.61% (4.3 mV) on
``VSS``. A different bump pattern needs
the block's drop computed again.

Scan
====

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``,
which shift at 100 MHz on both clocks with ``scan_en`` high. The chains are
those of the tree stage's report (``reports/5_cts_scan_chains.txt`` of the
flow folder).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 2, 4 to 6, 8 to 10, 12, 13
     - ``clk``
     - 1,297
   * - 3, 7, 11, 14
     - ``clk``
     - 1,298
   * - 15
     - ``cfg_clk``
     - 98

``scan_in[15]`` and ``scan_out[15]`` are on the west edge with the register
port. The other chains enter on the west edge and leave on the east edge.

Views
=====

``make views`` writes the hand-off views of the routed block to
``build/views/``, one OpenROAD session a part, and fails when a part leaves
its file missing or empty. ``make check-views`` builds the views and runs the
checks below. ``make check-views-selftest`` runs each check once on a bad copy
of a good view (a moved pin, a pin on the wrong edge, a missing arc, the
wrong corner, a late clock-to-output, an output without its delay), which
must fail.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Check
   * - GDS
     - ``demod_slice.gds``
     - sign-off's DRC and LVS on the same file (``signoff run``)
   * - Abstract LEF
     - ``demod_slice.lef``
     - ``check-views-lef``: size against the die, every port a pin on its
       planned edge and layer and where the database has it, supply pins on
       M9, M1 to M7 obstructed
   * - Netlist
     - ``demod_slice.v``
     - ``check-views-netlist``: links with the kit's cells and the SRAM views
   * - SDC by mode
     - ``demod_slice_func.sdc``, ``demod_slice_shift.sdc``
     - ``check-views-netlist``: reads on the netlist with no warning and no
       unconstrained endpoint but the synchronizers' first stages
   * - SPEF
     - ``demod_slice.spef``
     - read by ``check-views-timing`` for the block's flat timing
   * - Liberty at SS and FF
     - ``demod_slice_slow.lib``, ``demod_slice_fast.lib``
     - ``check-views-liberty``: reads in OpenSTA and Yosys, every port with
       its direction and its clock's arcs, the kit's corner;
       ``check-views-timing``: the model in a wrapper against flat timing

The netlist leaves out taps, filler and decaps, and has no supply ports. The
SDC of each mode has the port budgets resolved against this tree's reference
registers at SS. The models are of the functional mode and are written from
its SDC without driving cells and output loads, with only their own corner
loaded.

Using the timing models
=======================

``check-views-timing`` times one instance of each model in a wrapper with
the block's port budgets and its 5% OCV, and compares the slack at the ports
and the clock-to-output times with the routed block's flat timing at the
same corner. These are the worst figures per port group (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup, flat / model
     - SS hold, flat / model
     - FF setup, flat / model
     - FF hold, flat / model
   * - ``fft_*`` (in)
     - 134.0 / 167.6
     - 16.7 / 47.8
     - 367.9 / 391.3
     - 11.9 / 24.8
   * - ``dil_rd_*`` (in)
     - 188.4 / 213.4
     - 54.8 / 86.7
     - 321.5 / 339.5
     - 20.3 / 35.5
   * - ``llr_ready`` (in)
     - 83.2 / 102.5
     - 56.4 / 89.0
     - 259.5 / 275.0
     - 23.2 / 37.1
   * - ``cfg_*`` (in)
     - 1,814.3 / 1,828.8
     - 21.3 / 42.0
     - 1,952.7 / 1,962.0
     - 10.0 / 18.3
   * - ``dil_wr_*`` (out)
     - 222.8 / 231.9
     - 104.9 / 134.0
     - 378.2 / 378.3
     - 51.8 / 72.3
   * - ``dil_rd_*`` (out)
     - 305.5 / 314.7
     - 97.0 / 120.3
     - 427.3 / 427.5
     - 42.0 / 57.9
   * - ``llr_*`` (out)
     - 211.0 / 220.1
     - 92.9 / 114.5
     - 356.7 / 356.9
     - 39.7 / 54.1
   * - ``ncp_*`` (out)
     - 196.2 / 205.4
     - 138.3 / 161.8
     - 345.4 / 345.7
     - 60.5 / 74.2
   * - ``cfg_*`` (out)
     - 1,891.0 / 1,903.6
     - 104.5 / 111.9
     - 1,985.0 / 1,988.2
     - 48.8 / 54.2

The model reads better than flat timing in three ways, which the top must
allow for:

- write_timing_model leaves the SDC's derates out of the model, and a check
  arc takes no derate at the top, so an input's setup and hold read better by
  the OCV on the block's own clock and data paths: up to 41 ps at SS and
  23 ps at FF.
- Each output has one clock-to-output table, from its latest path. The top's
  early derate on it does not reach the earliest path, so hold at an output
  reads up to 30 ps better at SS and 21 ps at FF.
- The arcs start from an ideal edge at the clock pin, so a slow clock edge at
  the pin costs the top up to 13 ps of clock-to-output at SS that the model
  does not show.

Where the top's margin at a block port is smaller than these figures, that
port is to be timed flat, with this netlist, the SPEF (``read_spef -path``
for each copy) and the SDC. Note that hold inside a block has read 4 to 6 ps
worse in flat timing of a whole chip than in the block alone. The model's
``rst_n`` arc counts the clock latency that the block's 1000 ps bound
ignores, so it reads about 410 ps better at SS than flat timing.

Caveats
=======

- Every SRAM figure rests on the macro's typical-only model and is an
  estimate.
- The kit has one RC corner, so the SPEF and both timing corners use the same
  extraction.
- The models are of the functional mode alone. Shift is timed from the
  netlist and the shift SDC.
- write_timing_model lists ``VDD`` and ``VSS`` as plain input pins without
  arcs, not as supply pins.
