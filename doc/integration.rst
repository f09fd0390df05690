====================================
demod_slice: integration notes
====================================

The chip places five copies of ``demod_slice``, one per OFDM channel, between
the shared FFT engine to the north and the deinterleaver memory to the south.
These notes give what the top-level owner needs beyond the interface
description, which holds every port, its protocol and its timing budget.

Block
=====

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 388.80 x 129.60 um, long edges north and south
   * - Pins
     - ``fft_``, ``clk`` and ``rst_n`` on the north edge above the pilot unit;
       ``dil_wr_`` south under the pilot unit and ``dil_rd_`` south at the east
       end; ``llr_``, ``ncp_`` and ``scan_out[14:0]`` east; ``cfg_``,
       ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_in`` and
       ``scan_out[15]`` west
   * - Supply
     - ``VDD`` and ``VSS`` as M9 straps, 1.6 um wide at a 21.6 um pitch; the
       block uses M1 to M7 for signals and nothing above M9
   * - Macros
     - four ``fakeram7_256x256``, flush with the north edge

Each copy is placed unmirrored, so that its pins meet the FFT engine and the
deinterleaver memory on the same edges in every copy.

Clocks and resets
=================

``clk`` (1.0 GHz) and ``cfg_clk`` (250 MHz) are asynchronous to each other.
Each domain's reset is synchronized inside the block, so ``rst_n`` and
``cfg_rst_n`` may be driven from any source. ``rst_n`` must be held low for at
least three ``clk`` cycles and ``cfg_rst_n`` for at least three ``cfg_clk``
cycles. The port budgets count from the mean clock arrival at the block's
registers, so the top's clock tree must present ``clk`` at the block pin with
the latency that the block's timing views state. The block's own insertion
delay from the ``clk`` pin to its registers is about 520 ps at SS and 305 ps
at FF (tree stage of the flow run in the run record "First pass to GDS"),
because every clock-gate group is padded to the latest one.

Power and IR drop
=================

The specification allows a static drop of 3% per rail inside the block. In a
hierarchy the drops of the levels add, so the top must keep its own share
under whatever remains of the chip's budget.

The block's drop is to be computed with the supply fed at an assumed flip-chip
bump pattern over it, not over every M9 strap, because a grid fed everywhere
shows almost no drop. We assume ``VDD`` and ``VSS`` bumps alternating on a
50 um grid, which gives each rail one feed point every 100 um along the block
and in two rows, at a quarter and three quarters of the height. Each point
lies where the rail's M9 strap nearest the bump crosses the rail's M8 strap
nearest the bump, on the via stack that a pad over the crossing lands on.
``flow/bump_sources.py`` writes these feed points (eight per rail) into the
``[power]`` table of the sign-off configuration from the power grid. Each
SRAM counts 3 mW on top of its Liberty power.

Timing views
============

``make views`` writes the hand-off views of the routed block to
``build/views/``: the GDS, an abstract LEF, the netlist without filler and
taps, the SPEF from OpenRCX, the SDC of each mode with its port budgets
resolved against this tree, and Liberty timing models of the functional mode
at SS and at FF. Each model is written in a session that has only its own
corner loaded, and from the SDC without a driving cell on the clock ports,
since the model would otherwise add that cell's delay to every arc. The
views have not been built yet, because detailed routing has not converged.

Every SRAM timing figure rests on the macro's typical-only Liberty view with a
10% derate either way, so it is an estimate.
