RTL freeze
==========

The RTL is frozen at commit ``c1cd4a8``. From here on an RTL change needs a
reason from a report, a review row or a failing test, and its commit message
names it.

The last change before the freeze was the register bank's decode stage, which
the global route of the first tree asked for (run record "First pass to GDS").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized standard cells with scan flops
     - 13,490.7 um2 (89,409 instances with the four SRAMs)
   * - SRAMs
     - 11,172.0 um2 (four ``fakeram7_256x256``)
   * - core at 52% starting utilization
     - 47,441 um2, 384.48 x 123.39 um
   * - die, 3:1
     - 388.80 x 129.60 um = 50,388.5 um2
   * - utilization at the floorplan
     - 51.99%

The outline stands in the sign-off configuration as a goal on
``die_area_um2`` (50,388 to 50,389 um2). Coverage was already part of
``make test``, which CI runs.

Changes since the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checked by
   * - The register bank judges the write rules in ``Select`` and registers
       the verdict with the decode, so ``write_go`` in ``Decode`` starts from
       flops.
     - tree stage of the flow run of ``c1cd4a8``:
       ``u_reg_bank.u_table_word_gate.u_icg/ENA`` -239.67 ps, the worst
       setup endpoint, through the write rules from
       ``u_reg_bank.access_wdata[0]``
     - register unit bench, four-state run and ``make test``; through the
       flow of ``3b0d54f``
   * - The estimator and the profile arbiter register the table read piece at
       the end of ``Select``.
     - placement in the CI dry run of ``e16312d``: the round trip from
       ``u_reg_bank.access_addr[1]`` to ``u_reg_bank.bank_rdata[21]``,
       -143.3 ps
     - register and estimator unit benches (reading the piece one edge after
       its index), ``make test``; placement of ``3b0d54f`` at -6.52 ps
   * - ``est_prefetch`` selects ``write_now`` and ``port_pointer`` without
       indexed writes.
     - ``rtl`` check on the placement of ``4a07ce4``: 28 loops through
       ``u_estimator.u_prefetch.write_now`` only in the RTL
     - Yosys ``check`` (no loop; one in the previous version), estimator unit
       bench, ``make test``
   * - ``ncp_buffer`` scales each NCP block's channel LLRs by 2^e, with e
       the leading zeros of the first cell's ``csw`` (at most 5), as the
       shift of the final rounding.
     - design review D2: a clean NCP cell read 0 below ``csw`` 12, inside the
       received level range (``csw`` 9 to 27)
     - NCP unit bench 12 of 12 (``b8_low``, ``b8_low_noise``,
       ``b8_levels``), Yosys ``check``, four-state run, ``make test``
   * - ``est_issue`` takes a late slot (first subcarrier 30 or lower, filter
       reaching the top 32 subcarriers) as a two-cycle token without lane
       reads and with a zero estimate, and ``est_prefetch`` supplies the
       count of valid slots below the top 32 subcarriers.
     - design review D3: estimator unit bench ``edgepair_4k``, the FIFO
       empty at subcarrier 2 of symbol 1
     - estimator unit bench, 19 scenarios at TAPS 8, 12 and 16 against the
       model; Yosys ``check`` (no loop); four-state run
   * - ``demapper`` drives ``demap_sampled_en`` from a register: the split's
       sample, or the profile of a cell in the split's output register or in
       either of the lookup's request registers (``request_profiles``).
     - design review D6: a commit accepted while the last cell of a profile
       1 codeword waited gave beat 20 of 21 the new loading
     - register unit benches (``tb_profile_commit``), demapper unit bench 9
       of 9, Yosys ``check``, four-state run
   * - ``reg_bank`` refuses ``TI_DEPTH`` above 32 (4K) or 16 (8K), and a
       ``CTRL`` write that sets ``fft_8k`` with ``TI_DEPTH`` above 16.
     - design review D7: ``TI_DEPTH`` 33 was accepted in 4K mode, 17 in 8K
       mode
     - register unit bench, Yosys ``check``, four-state run

The outline stays as frozen: the changes add 65 flops, and the floorplan of
``3b0d54f`` came out at the same 388.80 x 129.60 um.

A dry run of CI on a clean clone of ``e16312d`` placed the changed RTL with
hold met and setup missed by 143.3 ps (ideal clocks), on the table read round
trip from ``u_reg_bank.access_addr[1]`` out to the arbiters' piece
multiplexers and back to ``u_reg_bank.bank_rdata[21]``. The placement of
``c1cd4a8`` had met the same path, so it sits close to the period and moves
with placement. Registering the piece in each arbiter during ``Select`` would
halve it.
