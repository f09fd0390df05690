Design review
=============

The plan was reviewed against the requirements before design work started, and
a second set of cases was worked through it later. A third set came from the
records of the signed-off layout (run record "Ninth pass: scan chains by leaf
group, routed and signed off") and a reading of the constraints. Each row gives the failing
case, its severity, the fix that the specification now carries (or why there
is none), and the run that covers it. Bench runs are named as in the
verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A table write while traffic runs reclassifies a subcarrier between the
       input side and the demapper, so every later cell of the symbol shifts.
     - high
     - Marks come from profile 0 and change only while halted and drained. A
       profile other than 0 is rewritten only while disabled, and the demapper
       samples the enables per symbol and skips and counts disabled codewords.
       Refused writes end with ``cfg_error``.
     - ``test=registers`` (profile B rewritten during traffic, mark write
       refused)
   * - R2
     - A long ``llr_ready`` stall lets a new symbol overwrite unread cells.
     - high
     - A ring of S symbol slots. The arriving data symbol is dropped whole when
       its slot is still unread, with a sticky status bit and a counter.
     - ``test=stalls``, ``test=overrun``
   * - R3
     - A core reset during a table commit lets the still-high request run a
       second time after the reset.
     - high
     - The bridge ends the interrupted access with ``cfg_error``, and the core
       takes a request only after it has seen ``cfg_req`` low.
     - ``test=core_reset`` (a reset in each phase of a table commit)
   * - R4
     - Read data in flight during a short core reset enters the new stream.
     - high
     - The core reset is held for 16 cycles, longer than the 8-cycle read
       latency.
     - ``test=core_reset`` (pulses of 2 and 4 cycles at the longest read
       latency)
   * - R5
     - Port registers in C0, C2 and C4 land outside 50 ps of the mean clock
       arrival on a one-tap-per-column trunk.
     - high
     - A spine with equal delay to every column tap, and every clock-gate
       group padded to the same mean arrival (port registers stay behind
       their RTL gates).
     - clock tree stage and ``check_port_skew.tcl``: every port register
       within 27.1 ps at SS on the global route database; the ``clocks``
       check of the sign-off run waits for a routed database
   * - R6
     - A gated register group with its enable low misses the synchronous reset.
     - medium
     - Every clock-gate wrapper ORs the synchronized reset into its enable.
     - ``test=core_reset`` (reset with ``llr_ready`` low); gate simulation
       not run yet
   * - R7
     - A symbol without NCP cells never gets a result, so the demapper waits
       forever.
     - medium
     - The NCP decoder gives a result for every symbol, with status no NCP,
       CRC failed or not converged where it has nothing to give.
     - ``test=ncp``
   * - R8
     - A register write to an estimate word is lost under the time-averaging
       write-back.
     - medium
     - Estimate words are written and loaded only while halted and drained.
     - ``test=registers``
   * - R9
     - A pilot on a word's last slot misses its write-back.
     - medium
     - The write-back leaves once the update pipeline has finished the word's
       last slot.
     - ``test=sweep`` (table compared after phases 0 to 3 only, not the full
       period of 128)
   * - R10
     - The cell plan left out real cell sizes and hold and tree buffers.
     - medium
     - The core is sized from measured cell area, and TAPS is confirmed at the
       first placement.
     - first synthesis and placement (``runs/``)
   * - R11
     - A 256-bit staging buffer in C0 drags whole words across three SRAMs.
     - medium
     - The register bank sends 32-bit pieces to a word register beside each
       SRAM pair.
     - register bank flop count at first synthesis; global route without
       overflow on any layer
   * - R12
     - An IR check fed over every M9 strap shows almost no drop.
     - medium
     - The check is fed at an assumed bump pattern, stated in the integration
       notes.
     - ``ir`` check of the sign-off run, with the bump feed points in the
       sign-off configuration (not run yet, no routed database)
   * - R13
     - The throughput figure had no margin over four symbols.
     - low
     - The workload runs 16 symbols at a fixed read latency.
     - ``test=workload`` and ``test=workload_ncp``
   * - R14
     - Column widths did not add up, and the ``cfg_clk`` chain ended on the
       east edge.
     - low
     - Widths restated with halos, and the ``cfg_clk`` chain starts and ends on
       the west edge.
     - floorplan check in CI, scan shift simulation through all 16 chains
       (passes)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - NCP results wait up to 64 symbols for their data, and holding them in
       flops would take about 2,700 flops.
     - high
     - The decoder writes each symbol's result into a result region of the
       deinterleaver store, and the read side reads it just before the data.
       The data ring shrinks to 63 slots (4K) or 31 (8K) to make room.
     - ``test=stalls`` and ``test=overrun`` (results read back after long
       stalls), ``test=ncp``
   * - C2
     - An overrun that drops the oldest unread symbol cuts a codeword that is
       already partly sent, or mixes two symbols in one slot.
     - high
     - The arriving data symbol is dropped instead, so nothing already started
       is touched.
     - ``test=overrun``
   * - C3
     - The read side cannot tell which stored positions held scattered pilots
       in their received symbol.
     - high
     - Every subcarrier position of a slot is written every symbol, with a
       void word for anything that is not a data cell, so the read side only
       skips void words.
     - every bench run with scattered pilots
   * - C4
     - A disabled profile is rewritten while the demapper still runs with its
       sampled enable.
     - medium
     - A profile commit is accepted only when both the enable register and the
       demapper's sampled enable are 0, and the sampled enables are readable
       in ``STATUS``.
     - ``test=registers`` (a rewrite right after the disable is refused)
   * - C5
     - A register-port reset alone repeats the interrupted access or hangs the
       master.
     - medium
     - If ``cfg_req`` is high when the bridge leaves reset, it answers with
       ``cfg_ack`` and ``cfg_error`` without forwarding the request.
     - ``test=cfg_reset``
   * - C6
     - The profile table had two layouts, one of which rules out rewriting a
       profile while another runs.
     - medium
     - One layout: 64 subcarriers of one profile per word, 128 words per
       profile.
     - ``test=registers``

Third review
------------

Each case was first run on the design as it stood, and each fix is listed with
its reason in the change table of the run record "RTL freeze" where it touches
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``scan_en`` is timed in no mode. The functional SDC holds it at 0 and
       the shift SDC held it at 1, so the enable tree to about 16,800 ``SE``
       pins and the clock gates' test enables had no check, and a slow tree
       would only fail on the tester at the shift-to-capture edge. Timed on
       the ninth pass's database, shift mode missed hold by 28.7 ps at FF on
       19 ``SE`` pins of the register bank (``scan_en`` through one input
       buffer to registers clocked 47 ps after the mean).
     - high
     - Shift mode leaves ``scan_en`` free with its 20% budget, so the capture
       paths are timed at the shift clock too, and into the ``cfg_clk``
       domain it is bounded at 8000 ps in place of the 1000 ps crossing
       bound. The functional mode keeps it at 0. The flow's hold repair ends
       with a pass on the ``SE`` paths with ``scan_en`` free and their setup
       at the functional period set aside.
     - ``signoff`` slack in shift mode at SS, TT and FF; the worst ``SE``
       paths are in the closure run's record
   * - D2
     - A clean NCP cell's channel LLR, clamp(rhu(``csw`` x rhu(X, 7), 8), -3,
       3), is 0 for ``csw`` below 12 (a received level under about 0.42 of
       full scale), so a channel whose whole level sits there loses its NCP
       and every codeword of the symbol. The model gave status 1 (CRC failed)
       on 4 of 4 clean symbols at ``csw`` 9, and status 3 with noise at
       ``csw`` 10.
     - high
     - The specification states the received level range, 0.365 to 0.583 of
       full scale (``csw`` 9 to 22), from the demapper's LLR arithmetic and
       the amplitude of the largest 2048-QAM point. The NCP demap scales
       each block's channel LLRs by 2^e, with e the leading zeros of its
       first cell's ``csw`` (at most 5), which keeps the ratios that the
       min-sum decoder uses and leaves ``csw`` 32 and up as before.
     - NCP unit bench (``b8_low``, ``b8_low_noise``, ``b8_levels``); bench
       run at level 0.375 and 0.40 with noise
   * - D3
     - With valid subcarriers only at 0 to 5 and 4090 to 4095 (4K, TAPS = 8),
       the filter of slots 2 to 5 reaches across the excluded middle to slot
       4090 and up, whose words are final in the previous symbol only 3 to 6
       subcarriers before those slots arrive. The FIFO ran empty at
       subcarrier 2 of symbol 1 (estimator unit bench ``edgepair_4k``).
     - medium
     - A valid slot that starts within subcarriers 0 to 30 and whose filter
       reaches the highest 32 subcarriers is a late slot. It has S = 0 in
       every symbol and waits for no window entry, so its cells reach the
       demapper and the NCP decoder with weight 0. No DOCSIS channel has
       valid subcarriers within 32 of both FFT edges, but the register port
       accepts such marks, and the slice now serves them.
     - estimator unit bench ``edgepair_4k``, ``edgepair_8k``,
       ``edgelimit_4k``, ``edgelimit_8k``, ``edgefar_4k``, ``edgefar_8k``,
       ``edgecount_4k`` at TAPS 8, 12 and 16; bench run with the edge pattern
   * - D4
     - The top-level bench read the estimate table only after scattered-pilot
       phases 0 to 3 of the period of 128, never moved the ``cfg_clk`` phase
       against ``clk``, and never left more than one idle cycle between FFT
       symbols. A lost write-back at a later phase, a crossing that fails at
       one phase, and faults that depend on the parity of the subcarrier
       cycles went unseen (an inverted bit of the received-symbol count
       passed every run for that last reason).
     - medium
     - The overrun run is one period of 128 symbols from one start, whose
       band holds each phase twice, and the table is read back at phase 127.
       The registers run repeats register, profile-table and estimate-table
       accesses at eight ``cfg_clk`` phases across the ``clk`` period and
       checks their answer times. Five runs leave 0 to 250 idle cycles after
       each symbol, while the workload keeps its back-to-back throughput
       figure.
     - ``test=overrun``, ``test=registers``, ``test=loadings``,
       ``test=mode8k``, ``test=workload_ncp``, ``test=sweep``
   * - D5
     - Five mutants of the ninth pass's sign-off run survived every bench
       run: the estimate SRAMs' table grant stuck at 1, the demapper split
       stage's idle flag stuck at 1, the reset value of the NCP decoder's
       iteration count, the reset value of an estimator lane's operand
       valid, and an inverted bit of the deinterleaver's received-symbol
       count.
     - low
     - The registers run requires an estimate-table command to be answered
       at least one ``cfg_clk`` cycle after a register read, which the early
       grant breaks, and the gaps between symbols expose the count bit. The
       iteration count and the operand valid change no output, and the
       split-stage flag shows only as one cycle of ``STATUS.drained`` after a
       halt, which about 32 drains would be needed to catch. The
       verification plan gives each argument, and the flag stays uncaught.
     - ``test=registers``, ``test=loadings``, ``test=mode8k``; mutants
       29 of 30 and 18 of 20 on be5a785's RTL
   * - D6
     - A profile commit that the write rules accept changes the code of a
       cell still waiting in the demapper. With profile 1 at QPSK and a
       21-cell codeword of profile 1 sent with ``llr_ready`` low, its last
       cell waits in the split's output register. After ``PROFILE_EN`` bit 1
       is cleared and the next header is taken, ``STATUS`` reads 0x10 and a
       16-QAM commit of profile 1 is accepted, so beat 20 carries 4 bits and
       beats 0 to 19 carry 2. Found by checking the interface description's
       requests that meet against the RTL.
     - medium
     - The demapper holds ``STATUS`` bit 4 + p at 1 until every cell of
       profile p between the split and its code grant has been granted, so
       the commit rule of C4 holds the commit back. A disabled profile that
       no waiting cell uses can still be rewritten while another runs (C6).
     - register unit bench ``tb_profile_commit`` (the last cell waiting in
       three places)
   * - D7
     - ``TI_DEPTH`` above its range (33 in 4K mode, 17 in 8K mode, or a
       ``CTRL`` write entering 8K mode with ``TI_DEPTH`` at 32) is accepted
       without ``cfg_error``, and the deinterleaver's ring counters do not
       cover such a depth.
     - low
     - The register bank refuses these writes with ``cfg_error``, and the
       model does the same.
     - register unit bench (directed cases and the model sequence)
   * - D8
     - A core reset shorter than one ``cfg_clk`` period can be missed by the
       bridge while it forwards an access, and the register port then waits
       until a register-port reset. Seen with ``cfg_clk`` at 40 ns in a
       scratch simulation, and not at 4, 10 or 20 ns.
     - low
     - None. At the specified 250 MHz every core reset (at least 19 core
       cycles) spans several ``cfg_clk`` edges. The interface description
       states the limit.
     - scratch simulation only (not in the bench)

