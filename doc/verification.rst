=====================================
demod_slice: verification plan
=====================================

The slice is verified at its ports by one self-checking testbench,
``demod_tb`` (``tb/demod_tb.sv``), which instantiates the design once as
``dut`` beside a model of the deinterleaver memory (``tb/dil_memory.sv``). The
bench was written from the specification and the interface description, not
from the RTL. It compares every LLR beat and every NCP beat bit for bit with
the Python model, and it reads the estimate and profile tables back through
the register port where a run needs them.

Stimulus and expected results
=============================

``tests/gen_cases.py`` drives the model (``model/transmit.py`` builds the
tables and the received symbols, ``model/demod.py`` computes the outputs) and
writes one folder per case under ``tests/cases/``. The folders are committed
with the generator, and

.. code-block:: sh

   python3 tests/gen_cases.py

regenerates all of them from fixed seeds, with identical results on every run.
The bench reads the files with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``case.hex``
     - mode, received and data symbol counts, list lengths, expected
       ``NCP_ERROR_COUNT``, interleaver depth, whether a renewed stream is
       given
   * - ``config.hex``
     - register writes before the run (address and value)
   * - ``profile.hex``, ``estimate.hex``
     - table words to load (word number and 256-bit word)
   * - ``estimate_after.hex``
     - the same estimate words as the model leaves them after the run
   * - ``symbols.hex``, ``samples.hex``
     - per received symbol the ``fft_sync`` flag and the band that carries
       samples, and the samples of that band (zero outside it)
   * - ``llr.hex``, ``llr_symbols.hex``
     - every expected LLR beat, and per data symbol its beat count and skipped
       codewords
   * - ``alternate.hex``, ``alternate_symbols.hex``
     - the same for a second set of profile enables, where the run changes
       ``PROFILE_EN`` during traffic
   * - ``renewed.hex``, ``renewed_symbols.hex``
     - the same for the case's enables with the words of
       ``profile_rewrite.hex``, where the run commits them during traffic
   * - ``profile_rewrite.hex``
     - profile words that the run commits while their profile is disabled
   * - ``wait.hex``
     - the data symbol whose last cell the run holds in the demapper, and the
       profile word of that cell
   * - ``ncp.hex``, ``ncp_symbols.hex``
     - every expected NCP beat, and the beat count per received symbol

Most cases exclude all subcarriers outside a band of a few hundred, so the
files stay small and only the estimate words of the band are loaded. The two
workload cases use the full band. The generator asserts what a case is built
to show (for example the NCP status of each symbol, or that every scattered
pilot of the overrun case moves its slot), so a model change that takes a case
away from its purpose stops ``make vectors``.

Bench operation
===============

``clk`` runs at the ``+period_ns`` that the run is given, and ``cfg_clk`` at
4.0 ns with its edges at whole nanoseconds from 3 ns on. At the 1 ns core
period they fall on falling edges of ``clk``, so no ``cfg_clk`` edge meets a
rising one and the simulator needs no time steps for ``cfg_clk`` alone. The
registers run moves the ``cfg_clk`` phase in eight steps of an eighth of the
``clk`` period, once through the whole period, and ends on the grid again.
The stalls run moves it by whole ``clk`` periods, which keeps it on the grid.
Inputs change on falling edges and outputs are sampled on rising edges. The register
port is the exception. There the bench samples ``cfg_ack`` on the falling edges
of ``cfg_clk`` at which it drives the port, so ``cfg_req`` falls, and the next
request rises, on the edge that sees ``cfg_ack`` change. The FFT input sends
one subcarrier every two cycles with random values on ``fft_re`` and ``fft_im``
in the idle cycles. In the runs with gaps, each symbol is followed by extra
idle cycles taken in turn from the list 1, 6, 3, 0, 17, 2, 250, 5, 64, 9. An odd
gap moves the subcarriers of the next symbol to the other parity of ``clk``
cycles. The memory model holds the 2^18 words of the region, takes
one write and one read a cycle, and returns reads in order after a latency that
is fixed per run or drawn from 2 to 8 cycles per read.

Every run starts with both resets and then plays its cases. A case starts with
a core reset unless its run says otherwise, writes the configuration, loads the
tables through the word registers, sets ``CTRL.run``, waits 300 cycles and
sends its symbols. It ends when every expected beat has passed, and 500
cycles later the bench clears ``CTRL.run``, polls ``STATUS.drained`` and
checks ``SKIPPED_CODEWORDS``, ``NCP_ERROR_COUNT``, ``OVERRUN_COUNT`` and the
sticky bits, which it then clears. Loading a table costs about 33 ns per
register access, so the bench writes only the pieces of a word register that
differ from what it last wrote.

Checks made in every run:

* every LLR and NCP beat against the model, in order, with no extra beat;
* where a run changes the profiles during traffic, each data symbol against
  one of the case's streams (as loaded, with the alternate enables, with the
  renewed words), taken in that order and never back;
* ``llr_valid`` held, and the beat unchanged, until ``llr_ready`` takes it;
* once a ``STATUS`` read after a halt has returned ``drained``, no LLR or NCP
  beat and no deinterleaver write or read until the next ``CTRL.run`` write
  that starts a run;
* outside a core reset, ``dil_wr_addr`` and ``dil_wr_data`` change only at an
  edge with ``dil_wr_valid``, ``dil_rd_addr`` only with ``dil_rd_req``, the
  other ``llr_*`` outputs only with ``llr_valid`` and the other ``ncp_*``
  outputs only with ``ncp_valid``, and outside a register-port reset
  ``cfg_rdata`` and ``cfg_error`` change only at the edge at which ``cfg_ack``
  rises (``scan_out`` is not checked, because in a netlist it follows the last
  flop of each chain);
* ``cfg_ack`` rises only while ``cfg_req`` is high and falls only after
  ``cfg_req`` has fallen, and is low during a register-port reset;
* ``llr_valid``, ``ncp_valid``, ``dil_wr_valid`` and ``dil_rd_req`` are low
  from the fourth edge of a core reset to the end of its stretch;
* every write and read lies in the ring or the result region, no read asks
  for a word that was never written, and no cell word holds -4096 in a
  component unless it is the void word;
* the number of cell writes equals one per subcarrier whose data symbol is not
  negative;
* a watchdog ends the run after 2,000,000 cycles or 300,000 cycles without
  progress.

In the registers run, at every ``cfg_clk`` phase step, the ``ID`` read must be
answered at the 6th or 7th ``cfg_clk`` edge that samples ``cfg_req`` high, the
count of the interface description (Register port). The bench raises
``cfg_req`` on a falling edge and counts falling edges up to the one that sees
``cfg_ack`` high, which gives the same number. The interface gives the 6th
edge here, because the bench keeps the ``cfg_clk`` period steady during an
access, so the check accepts one edge more than the interface allows. The
bank's table request leaves a flop in the cycle after its decode, and the
estimator's table port answers a commit four cycles after the request and a
load five (specification, Register bank and Estimator, Table port). An
estimate-table command therefore waits at least five ``clk`` cycles longer than
a register read, more than a ``cfg_clk`` period, and both estimate commits and
the load must be answered at a later edge than the read at the same phase. No
run checks the edge of a table command against the interface, or any edge with
``cfg_clk`` at 10 ns. The register unit bench also runs at 10 ns, but it only
prints the range of edges that it sees.

A run passes when its last line is ``BENCH PASS``. The first failed check
prints ``BENCH FAIL`` with its reason and ends the run.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Review findings
   * - ``+test=workload``
     - 17 back-to-back full-band 4K symbols (depth 2, 16 data symbols, two NCP
       blocks), ``llr_ready`` high, read latency 8. Prints ``FIGURE
       subcarriers_per_us``, which is 1000 x 15 x 4096 over the nanoseconds
       between the last LLR of data symbol 1 and of data symbol 16, rounded,
       and fails below 500.
     - R13
   * - ``+test=workload_ncp``
     - Nine full-band 4K symbols with eight NCP blocks (up to seven entries per
       symbol) and gaps, ``llr_ready`` high, read latency 8. The LLR output
       must follow the input: the time between the last LLRs of data symbols 1
       and 7 may exceed the time between the ends of the received symbols that
       complete them by at most 600 cycles. No figure is printed.
     - R13
   * - ``+test=mode8k``
     - Five 8K symbols at depth 3 with a notch, continual pilots and PLC,
       gaps, read latency 2, estimate table compared after the run.
     -
   * - ``+test=loadings``
     - Every bit loading 0 to 12 in each of the four profiles, codes 13 to 15
       in profiles 1 to 3, exclusion runs of 1 to 17 subcarriers at word
       boundaries and band edges, continual pilots and PLC, depth 4, gaps,
       estimate table compared after the run. At depth 4 the cell write count
       of the first three symbols depends on the symbol number, and the odd
       gaps make those symbols start on either parity of ``clk``. Then two
       symbols on a flat channel whose real part is negative, with filter
       coefficients that sum to four times
       unity (8192), so the smoothed estimates saturate at -32768 and 32767 in
       both parts before the equalizer. The generator checks that a slot
       reaches -32768 in both parts. Between the two cases, once the slice
       is drained with the last three data symbols of ``loadings`` still
       incomplete, ``TI_DEPTH`` is written to 1. For 2,000 cycles after that
       no read may be requested and no beat offered, four reads of
       ``STATUS`` must find the slice drained, and an ``FI_KEY`` write must
       then be accepted. The second case follows without a core reset, at
       depth 1, so its first symbol must clear the ring of the earlier run,
       and the counters are checked from the values that ``loadings`` left.
     -
   * - ``+test=ncp``
     - A run with every subcarrier excluded (each symbol gives status 2 and no
       LLR, and the slice drains), then a run with a CRC failure in symbol 1
       and a non-codeword in symbol 3 (status 1 and 3, no LLRs of those
       symbols, ``NCP_ERROR_COUNT`` = 2, ``STATUS.ncp_error`` set). Then
       four symbols of eight NCP blocks at up to 31 iterations with noise on
       the NCP cells (0.44 of the cell amplitude per part), where most blocks
       need several iterations to correct hard-decision errors and symbol 1
       does not converge (status 3). Then four symbols of eight blocks
       decoded with an iteration limit of 1, in which every imaginary part
       that carries a 1 is equalized to 128c + 63, one below the rounding
       point of rhu(X, 7), with a channel LLR of -1 at its block's scaling.
       Each of their blocks converges in its first iteration only if that
       rounding is exact and every hard decision is right. Each symbol has
       seven entries at odd starts that change from symbol to symbol, so every
       store chain of both banks is written twice with new cells. A chain that
       is not written holds the I parts that passed its input while its slot
       was last read. Those are the I parts of the next block's first cells,
       which the odd starts keep from being all zero, so the block fails. For
       slot 7 it is the last cell of the CRC block, and the generator checks
       that this cell carries a 1 in symbols 0 and 1. Then two cases of four
       blocks near the low end of the received level range (0.365 of full scale,
       ``csw`` 9), with the weakest subcarrier in use at 0.375 and no noise,
       and at 0.40 with noise of 0.3 of the cell amplitude per part on the NCP
       cells. Every block must decode (status 0).
     - R7, D2
   * - ``+test=stalls``
     - Random read latency of 2 to 8 cycles, ``llr_ready`` random at 60%, and
       ``llr_ready`` low for three symbol periods in mid-traffic. Every beat
       must still match. At the end ``llr_ready`` is held low with two beats
       still owed, the run is halted, and ``STATUS.drained`` must read 0 in
       four reads 500 cycles apart. The halt after the last beat then polls
       for ``drained`` as in every case. A second case (``profile_wait``, 4K,
       D = 1, profiles 0 and 1 enabled, profile 1 at QPSK) follows, in which
       data symbol 1 ends with a codeword of 64 cells of profile 1. The link
       is stalled with 45 of its beats owed, ``PROFILE_EN`` is cleared, and
       single beats are let through 150 cycles apart until 21 are owed. The
       link, the LLR pipeline and the lookup queue then hold 20 cells, so the
       codeword's last cell waits in the codeword split. ``llr_ready`` stays
       low until 2,000 cycles after the NCP result of the next symbol, by
       which time that symbol's header has been taken with both profiles
       disabled. ``STATUS`` must then read 0x2 in bits 7:4, since only the
       waiting cell keeps a profile in use. Profile 0 is enabled again before
       data symbol 3 has arrived, a commit of the waiting cell's profile word
       must be refused, and a commit to the disabled profile 2 must be
       accepted (it is read back after the halt). Once ``llr_ready`` is high,
       the codeword must end with the old bit loading and bit 5 must fall.
       The bench then commits 16-QAM for profile 1 and enables profile 1
       alone. Data symbol 2, which carries profile 1 alone, must skip both its
       codewords, the last symbol must carry the new loading, and
       ``SKIPPED_CODEWORDS`` must count the skipped ones. While the first
       codeword of profile 1 with the new loading streams, 20 reads of
       ``STATUS`` must each give 0x2 in bits 7:4, so a cell's request must
       count for its own profile alone. The band's cells arrive in a short
       fixed pattern of cycles and a read samples at one ``clk`` phase of its
       ``cfg_clk`` period, so the bench moves the ``cfg_clk`` phase by one
       ``clk`` period before each of these reads. On the RTL of
       5db6652, from before the demapper reported waiting cells, the run
       fails at the ``STATUS`` read, which shows that the header had been
       taken while the cell waited. A third case (``drain``, one 4K symbol
       at D = 1 on a static noiseless channel, so its table does not change)
       is replayed 32 times as a run of one symbol, halted 1,000 cycles after
       ``CTRL.run`` is set, with ``STATUS`` read back to back from the halt
       until the slice is drained. No data cell lies in the last 64 positions
       of its slot, so the last cell reaches the demapper well after the one
       before it. Once every beat but the last has passed, ``llr_ready`` is
       held low until 200 cycles after the last beat is offered. Each replay
       starts the symbol one ``clk`` cycle later, and the reads come every 32
       cycles, so the sweep puts a read on every cycle of the drain. Any
       ``drained`` read before the last beat is then followed by a beat. The
       run fails if the reads are more than 32 cycles apart.
     - R2, D6
   * - ``+test=overrun``
     - ``llr_ready`` low from the start of a 128-symbol run with gaps until
       symbol 65 has arrived. The received stream must be the expected
       per-symbol streams in order with whole symbols missing, the first
       missing one must be symbol 63 (the first that finds the ring of 63 slots
       full), the missing ones must be consecutive and followed by a complete
       symbol, and ``OVERRUN_COUNT`` and ``STATUS.overrun`` must match. The run
       passes every scattered-pilot phase once. Its band of 256 subcarriers
       holds each phase twice, its continual pilots sit at all eight slot
       positions of an estimate word, and every scattered pilot of the run
       moves its slot, with no later pilot of the run on that slot. The
       estimate table is compared after the halt, at phase 127, so a lost
       write-back at any phase of the period shows there.
     - R2, R9, C2
   * - ``+test=registers``
     - Reset values, writable bits, refused accesses (read-only, unmapped,
       ``TAP_COEF`` 8). Then the ``cfg_clk`` phase steps, each with an ``ID``
       read, ``TAP_COEF`` and ``FI_KEY`` written and read back, a refused
       write, ``STATUS``, a profile word committed and read back, and two
       estimate commits and a load with the loaded word read back, all answer
       times checked as above. During traffic with profiles A (0) and B (2),
       where every symbol starts with a codeword of B: locked registers, a mark
       write, a commit to the enabled B and every estimate access are refused,
       a profile word reads back. Then B is disabled, the bench waits for the
       sampled enable to drop and rewrites B. Each data symbol must match
       either the stream with B or the one without it, never returning to B,
       and ``SKIPPED_CODEWORDS`` must count B's codewords. After the halt,
       profile 0, the new B and the estimate word of the refused writes read
       back, an estimate word written while halted reads back equal, and a
       second case runs B with its new bit loading without reloading it.
       Before the phase steps, while halted and drained after the reset,
       ``TI_DEPTH`` is written across the range of each mode. 33, 63 and 0x61
       are refused in 4K mode and 17 in 8K mode, each leaving the old value.
       32, 0xE0 (read back as 32) and 17 are accepted in 4K mode and 16, 0x50
       (read back as 16) and 0 in 8K mode. A ``CTRL`` write that sets
       ``fft_8k`` is refused at a depth of 32 or 17, also together with
       ``run``, and leaves ``CTRL`` at 0. At a depth of 16 it is accepted.
       On the RTL of 5db6652, from before the range check, the run fails at
       the write of 33.
     - R1, R8, D7
   * - ``+test=core_reset``
     - A 20-cycle core reset in mid-traffic with ``llr_ready`` low and a beat
       waiting, then core reset pulses of 2 and 4 cycles in mid-traffic at read
       latency 8, each followed by a check that nothing leaves the slice. The
       traffic after each reset that cut a run starts without another reset,
       so it replays the case from the kept tables, and after the last cut the
       first three symbols are played to the end with the counters checked.
       Sixteen table commits, estimate and profile words on both SRAMs of each
       pair, with a core reset 2 to 32 cycles after ``cfg_req`` rises: a commit
       answered without ``cfg_error`` must be in the table, one answered with
       it may be in the table or not, and at the end every known word of all
       four SRAMs is compared, estimate and profile word 0 included. That
       comparison also covers the tables across the three cuts. After every reset an access is raised in the first
       cycle and must be answered normally (after the 2- and 4-cycle pulses
       ``cfg_error`` is accepted, because the bridge may not have seen so short
       a reset).
     - R3, R4, R6
   * - ``+test=cfg_reset``
     - During traffic, a register-port reset in the middle of a write with the
       request dropped during the reset (no ``cfg_ack``, then a normal access
       in the first cycle after the bridge leaves reset), and a reset with
       ``cfg_req`` held high through it (answered with ``cfg_error``, write not
       carried out). The traffic, the first six symbols of the case, must
       stay bit-exact throughout.
     -
   * - ``+test=sweep``
     - Two cases of 1 and 4 symbols with gaps, each from a fresh start, so
       their last symbols have scattered-pilot phases 0 and 3. Continual pilots
       sit at all eight slot positions of an estimate word. The estimate table
       is compared with the model after each case. Then three back-to-back
       symbols whose only valid slots are subcarriers 0 to 5 and 4090 to 4095,
       so the filter of slots 2 to 5 reaches across the excluded middle into
       the top 32 subcarriers. Every symbol has too few cells for its two NCP
       blocks (status 2), and the estimate table is compared after the run.
     - R9, D3

Estimator unit bench
====================

The estimator unit bench (specification, Estimator, Unit test) drives the
estimator's inputs from vectors of the model and compares every FIFO entry at
its pop and the whole table at the end. It also repeats the prefetch's
interlock check in the cycle of every fetch, on the word that is read. The
prefetch decides on a copy of that check registered one cycle earlier, so the
bench reports an ``INTERLOCK`` line for a fetch whose copy was taken at another
position, even where the early read happens to give the same estimate.
``run.sh`` builds the RTL in ``rtl/`` unless ``RTL`` names another folder, and
``WORK`` sets the build folder.

The scenarios below hold so few valid slots that the prefetch can run a whole
symbol ahead of the input, and its reads of the next symbol then wait for the
interlock. The case to watch is a fetch right after a mark-word pop, because a
pop changes the position without an advance. In 8K mode every valid slot holds
one continual pilot and one data subcarrier, and in 4K mode every other valid
slot is a continual pilot. Every valid slot starts with its own table value,
and three symbols arrive at the full rate. Each scenario runs at TAPS = 8 and
16.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Mode, alpha
     - Marks
   * - ``spread_4k``, ``spread_8k``
     - 4K, 2 and 8K, 1
     - 12 valid slots, one in each twelfth of the band, every other one in the
       first estimate word of its mark word
   * - ``fewslots_4k``, ``fewslots_8k``
     - 4K, 0 and 8K, 3
     - the same with 6 valid slots
   * - ``rare1_4k`` to ``rare8_8k``
     - 4K and 8K, 0 to 3
     - every slot valid with a probability of 0.5% (13 to 29 valid slots), one
       seed per scenario

With more valid slots per symbol than the window-space limit of about 24 - C
entries, the prefetch cannot run a whole symbol ahead. Random marks of 0.5%
are close to that bound, so only some of the ``rare`` scenarios reach the
case. On the RTL of 52b6eac, where a fetch could follow a pop directly, the
``spread`` and ``fewslots`` scenarios fail at both filter lengths with wrong
FIFO entries from symbol 1 on. Of the ``rare`` scenarios,
seven fail at TAPS = 8 (``rare2_8k``, ``rare3_8k``, ``rare4_8k``,
``rare5_4k`` to ``rare8_4k``) and three at TAPS = 16 (``rare2_8k``,
``rare5_4k``, ``rare7_4k``). ``rare5_4k`` and ``rare7_4k`` fail on the
interlock check alone, because the slot that was read early had no pilot.

NCP unit bench
==============

The NCP unit bench (specification, NCP decoder, Verification) drives the
inputs of ``ncp_decoder`` from case files that ``tests/unit/ncp/gen_cases.py``
writes with the model, and ``make -C tests/unit/ncp run`` builds and runs all
of them. Every cell word in a case file carries the cycle at which it arrives
in its symbol of 8,192 cycles. ``RTL`` (or ``ROOT``) selects the RTL folder and
``BUILD`` the build folder. The testbench, the model and the cell models always
come from the checkout that holds the Makefile.

The cases below load the block store across symbol ends, all at 31
iterations. Mark-like timing places a cell on every subcarrier of a 4K symbol
that is neither excluded nor the scattered pilot, two cycles per subcarrier,
with the pilot phase stepping by one each symbol.

.. list-table::
   :header-rows: 1
   :widths: 18 10 44 28

   * - Case
     - Blocks
     - Cell timing
     - Noise
   * - ``b8_step``, ``b4_step``
     - 8, 4
     - Marks with subcarriers 48 to 3,500 excluded, at pilot phases 44 to 50.
       Up to phase 47 block 0 is complete about 7,000 cycles into the symbol,
       and from phase 48 on about 100 cycles in.
     - every block of the first six symbols needs 6 or more iterations
       (``b8_step``) or 31 (``b4_step``)
   * - ``b8_worst``, ``b3_worst``
     - 8, 3
     - One symbol with all its cells at the end, then two with all their cells
       at the start, two cycles apart, twice over.
     - every converging block needs 31 iterations, and two of the six
       symbols end with a block that does not converge
   * - ``b8_marks``, ``b5_marks``
     - 8, 5
     - 40 symbols on random marks, with one to four excluded runs of 1 to 8 or
       100 to 3,600 subcarriers and a random pilot phase, new every one to
       eight symbols.
     - chosen per symbol from noise of 3 dB, blocks that need 6 or more
       iterations and blocks that need 31 (``b5_marks`` also has wrong CRCs)

Blocks that need 31 iterations are rare in noise. The generator therefore
searches once for five noise draws at 1.5 dB that need 29 iterations or more,
keeps each draw as offsets along the signs of the code bits, and gives every
such block the slowest draw that still decodes its payload. The search takes
about 20 s, a quarter of the bench's run time.

In the step cases the decoder has not yet loaded the last block of a symbol
when the first cell of the next one arrives. The generator estimates this from
the block timing of the specification and stops if fewer than three symbols of
a step case do so. The worst cases check that a symbol is decoded before the
cells of the symbol after next arrive, through the RTL's store assertion and
the testbench's limit of one symbol period on each header's latency. In
their run the largest header latency was 5,512 cycles at eight blocks and 2,134 at three, against the
specification's bounds of 5,530 and 2,155 and the symbol period of 8,192.
``b8_marks`` also has symbols whose decoding runs into the next symbol
(largest header latency 3,187 cycles).

Mutants
=======

The mutant check of the sign-off run draws 30 mutants over all modules and 20
in control logic. In the ninth pass's whole sign-off run it left five
survivors. Three of them now fail a run, and the other two are explained
below. On the RTL of be5a785, a sign-off run of the function checks alone
(design, bench, coverage and mutants) caught 29 of 30 and 18 of 20, with
mutants 9, 105 and 110 left, and its runs reached 99.3% of the lines and 98.1%
of the branches. With the present bench on the RTL of a208514, the mutant check
catches 29 of 30 and 19 of 20, with mutants 9 and 107 left. With the
``drain`` case in the stalls run, the thirteenth pass's whole sign-off run
caught 30 of 30 and 19 of 20, with mutant 107 left (mutant 9 fails
``+test=stalls``), and its runs reached 99.4% of the lines and 98.2% of the
branches.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Mutant
     - What it changes at the ports
     - Outcome
   * - ``rtl/estimator.sv``: the estimate SRAMs' table grant stuck at 1
     - After an estimate commit the table port's done flag stays high, so the
       next estimate-table command is answered in the cycle after the bank
       asks, before its SRAM access and one ``clk`` cycle later than a
       register read instead of five or six.
     - fails ``+test=registers`` (answer time at the first phase step)
   * - ``rtl/demap_split.sv``: the split stage's idle flag stuck at 1
     - ``STATUS.drained`` reads 1 for one cycle while the last cell of a
       symbol is in the split stage. This happens after a halt, and only when
       the last data cell of the slot comes long enough after the one before
       it for the rest of the demapper to empty.
     - fails ``+test=stalls`` (a beat after ``drained``, replay 28 of the
       ``drain`` case) in the thirteenth pass's mutant check
   * - ``rtl/ncp_decoder.sv``: bit 0 of the iteration count's reset value
       inverted
     - Nothing. The decoder enters its decode state only from its load state,
       which clears the count. Before that the count only chooses the previous
       message at the check units, which are clocked during a reset and while
       decoding. The stale values that a reset leaves in them reach no output,
       because the pipeline's valid bits mask the first results and the first
       iteration of a block reads zero instead of the message store.
     - no test possible
   * - ``rtl/est_lane.sv``: lane 3's operand valid reset to 1
     - Nothing. After the smoothing reset the lane's operand and coefficient
       registers are zero, so the extra valid forms zero products into a sum
       register that is already zero, and the sum's valid stays low because
       the operand phase is 0.
     - no test possible
   * - ``rtl/ncp_buffer.sv``: the write enable of one store chain (bank 1,
       slot 5, chain 0) stuck at 0
     - Block 5 of odd symbols is decoded with eight stale cells in base
       column 0. The 8 or 31 iterations of ``workload_ncp`` and
       ``ncp_marginal`` correct such cells, or they already hold the right
       hard decisions, so only a case at one iteration shows them. With the
       write enable of any one of the 96 chains forced low in a copy of the
       RTL, ``+test=ncp`` fails.
     - fails ``+test=ncp`` (status 3 in symbol 1 of ``ncp_ties``)
   * - ``rtl/dil_write.sv``: bit 4 of the received-symbol count inverted
     - The hold path reads the inverted bit too, so the bit toggles in every
       cycle without an arriving symbol and the count is right on one parity
       of cycles only. With one idle cycle between subcarriers it is right at
       every subcarrier. After an odd gap between symbols the first D - 1
       symbols write cells of negative data symbols, and some later symbols
       leave cells out.
     - fails ``+test=loadings`` and ``+test=mode8k`` (cell write count)

Limits of the plan
==================

Estimate words can be read only while the slice is halted, and a halt
restarts the scattered-pilot phase at 0, so reading the table at phase p costs
p + 1 symbols. The table is therefore read at phases 0, 3 and 127 only. The
phases between are checked through the table at the end of the period, where
each scattered pilot's update still stands, and through the LLRs of the
symbols that follow it.

The overrun run must fill the ring of 63 slots of 4096 cells at the input rate
before the first drop, which takes about 524,000 cycles, and the whole period
of 128 symbols takes about 1,050,000 cycles at the input. The back end reads
the held slots at one word a cycle and has caught up by the last symbol. This
run alone takes about 1,090,000 cycles, about a third of the 3.4 million
cycles of all runs.

The final hold of the stalls run keeps the LLR output register full, so it
checks ``drained`` against a demapper that forgets its output beat but not
against one that forgets a cell in its codeword split stage alone. Such a cell
is held there for one cycle while the later stages are empty, so
``STATUS.drained`` would read 1 for that one cycle. A register read samples
``drained`` once per access, every 32 ``clk`` cycles, so the ``drain`` case of
the stalls run needs 32 replays of one symbol, about 440,000 cycles. The case
covers the end of the read-out of a slot only. A cell that waits in the split
stage at any other time does so while a later stage or the read side is busy,
which keeps ``drained`` low anyway.

The stalls run holds the waiting cell of profile 1 only in the codeword
split's output register. A cell can also wait in either of the lookup's two
request registers, while the mark readers keep its profile SRAM busy, but the
ports give no control over the cycles in which those readers ask, so that case
is covered by the register unit bench alone.

The register port is checked at eight ``cfg_clk`` phases while the slice is
halted. During traffic ``cfg_clk`` keeps its phase on the falling edges of
``clk``.

Scan, gate-level and four-state simulations are separate checks and are not
part of this bench.
