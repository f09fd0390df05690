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
