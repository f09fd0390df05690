Eleventh pass: the four port faults, from an empty build folder
===============================================================

This pass lays out the RTL of ``addc2e1``, which fixes four faults seen at
the slice's ports: the write port's address and data changed without a
write, a ``TI_DEPTH`` write while halted and drained made the incomplete
tail readable, the NCP block store could overwrite a block that the decoder
had not loaded, and the estimator's prefetch could fetch on an interlock
result taken at the previous mark-stream head. Each fault first failed a
test on the RTL before the fix:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test that failed before the fix
     - Fix
   * - write port held between writes
     - top-level bench, the hold check of every run (eight runs failed, for
       example ``dil_wr_addr changed from 0x5a3 to 0x3eda3 while
       dil_wr_valid was low``)
     - the port register has its own clock gate, opened by a cell or result
       write
   * - tail read after a ``TI_DEPTH`` write
     - top-level bench, ``loadings`` (read of 0x3f0c0 after ``TI_DEPTH`` was
       lowered while halted)
     - the ring's readiness test uses the depth taken at ``b_first``
   * - NCP block store overwritten
     - NCP unit bench, ``b8_step``, ``b8_worst``, ``b3_worst``, ``b8_marks``
       (store-hazard assertion; with it removed, lost NCPs)
     - two banks of eight slots, one per symbol parity
   * - stale interlock after a mark-word pop
     - estimator unit bench, ``spread_*``, ``fewslots_*`` and four of the
       ``rare*`` runs (11 at ``TAPS`` 8, 7 at 16)
     - ``fresh_q`` is also cleared in the pop cycle

The store's second bank adds 2,592 flops. The outline stays at the frozen
388.80 x 129.60 um (``CORE_ROWS = 457``), so the starting utilization rose
from 51.91% to 54.11%, which stands open in ``signoff/pending``.

``make gds views FLOW_THREADS=12`` on a clean clone of ``addc2e1`` with an
empty build folder. All timing rests on the SRAM's typical-only model and
is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Note
   * - placement
     - -34.8
     - +11.3
     - 54.11% at floorplan
   * - tree stage
     - -83.3 (-833.9 before repair)
     - +11.8 SS, +9.2 FF
     - 102,526 cells without taps, 2,195 hold buffers
   * - global route
     - -109.2 (-246.5 before repair)
     - +12.5 SS, +3.4 FF
     - no overflow
   * - detailed route (extracted)
     - -89.7
     - -28.2 SS, -25.3 FF
     - 34,166, 4,195, 2,453, 35, 4, 4, 0 violations; peak 42.3 GB

The first ECO round's setup repair could not move the worst paths, from the
estimator prefetch's ``step_q`` through the valid-slot count and
``alloc_next`` into ``end_count`` and ``alloc_q``:

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _090948_/Y
        final |  0 |  67 |  0 |  0 |  0 | +0.0% | -89.716 | -1053.9 | -762.3 | 27 | u_estimator.u_prefetch.end_count\[7\]_reg/D

Those registers hang on the free tree, where the useful skew of the ECO
rounds had not acted, and the paths that they launch had 184 ps (``end_count``)
and 304 ps (``alloc_q``) to spare, with at least 96 ps of hold into them. The
second and third rounds therefore pad the clock pins of free-tree registers
that miss setup as well (``ECO_SKEW_FREE``). A timing-only trial on the routed
database took TNS from -2,782 to -509 ps before any repair. In the second
round the setup repair then stopped with a segmentation fault in its second
pass, after the pads had taken setup from -89.7 to -47.6 ps:

::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -47.612 | -933.1 | -117.1 | 7 | u_equalizer.rr3\[0\]\[19\]_reg/D
    Signal 11 received

Those rounds now repair setup by sizing and Vt swaps only
(``ECO_SETUP_MOVES``). The first round's database was kept, and the second
and third rounds ran from it on ``c5dab70``.

With the session's time running out, the second and third rounds were not
run again without the padding. The final stage took the first round's
database (``make -o build/flow/7_eco_clean.odb FINAL_IN=7_eco_clean gds
views FLOW_THREADS=12`` on a clone of ``a73b1ca``), and the whole sign-off
run (``signoff run signoff/demod_slice.toml -j 14 --record``) ran on it from
the same clone.

Sign-off
--------

The run ended SIGNOFF FAIL. Beside the timing misses that the skipped
rounds would have worked on, the equivalence check found the layout's logic
changed:

::

    FAIL  equiv   5 of 6 items passed
          fail registers: 153 of 19563 registers' next states differ from the synthesised netlist: u_dil_read.cell_count[0]_reg, ...
    ERROR power   error run: the workload test=workload fails on the final netlist: BENCH FAIL LLR mismatch at data symbol 0 beat 27 (stream 0)

The registers are the output stage (``cell_*``, ``held_*``, ``position``,
``flush``) and the return buffer (``read_pointer``, one ``data_array``
entry) of ``u_dil_read``. The equivalence check alone, run on each stage's
database, passes on ``3_pdn``, ``4_2_stitched`` and ``4_place`` and fails the
same way on ``5_cts``, ``6_grt`` and ``7_route``, so the tree stage changed
their logic. The tree stage's five cloned logic cells (``clone22001``,
``clone22235``, ``clone22236``, ``clone22255``, ``clone22267``) take the same
inputs as their originals, the clock-gate clones of ``u_dil_read`` keep
their enable, and the registers read from the same D drivers. The buffers,
split loads and pin swaps of its repair, the leaf padding and the scan
restitch were not compared yet. The tenth pass, through the same scripts,
passed equiv.

The own checks on the final database: floorplan passes with the utilization
open, cells pass (104,832 cells, 15.8% SLVT, 92.3% of ``clk`` flops gated),
port skew fails (2 port registers beyond 50 ps at SS), scan shift through
all 16 chains, the four-state run and every view check pass.
