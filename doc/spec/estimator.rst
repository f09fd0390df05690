Estimator
=========

The estimator keeps the channel estimate table, time-averages it with the
pilots of stream A, and smooths it across frequency for the equalizer. It is
the unit ``estimator`` (``rtl/estimator.sv``) with the submodules ``est_*``,
and ``model/estimator.py`` is its bit-exact model. The table lives in the
SRAM pair ``est_ram0`` and ``est_ram1`` inside the unit.

Two paths share the table. The time averaging follows the input and applies
the pilot updates of each symbol. The smoothing path runs ahead of the input.
Its prefetch reads the estimate words of each symbol into the window register
file, a slot sequencer starts one token per slot, the lanes filter the valid
slots, and a reciprocal pipeline completes one FIFO entry per slot. The
equalizer pops one entry per stream A beat.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - core clock, synchronous reset, clock-gate test enable
   * - ``cfg_run``, ``cfg_fft_8k``, ``cfg_est_alpha[2:0]``, ``cfg_tap_coef[TAPS*12-1:0]``
     - in
     - configuration, registered on entry (``cfg_tap_coef`` in the lane
       coefficient registers)
   * - ``input_active``
     - in
     - input side busy, registered on entry
   * - ``a_valid``, ``a_sop``, ``a_first``, ``a_index[12:0]``, ``a_class[2:0]``, ``a_raw_re[15:0]``, ``a_raw_im[15:0]``
     - in
     - stream A, registered on entry (``a_sop`` and ``a_first`` are not used)
   * - ``est_pop``
     - in
     - one pop per stream A beat
   * - ``est_available``, ``est_s_re[15:0]``, ``est_s_im[15:0]``, ``est_recip_mant[11:0]``, ``est_recip_shift[4:0]``, ``est_csw[5:0]``
     - out
     - FIFO head, all from flops
   * - ``estmark_req_valid``, ``estmark_req_word[8:0]``
     - out
     - mark request to the profile arbiter, from flops
   * - ``estmark_req_grant``, ``estmark_rsp_valid``, ``estmark_rsp_excluded[63:0]``
     - in
     - grant in the request cycle, response two cycles later
   * - ``est_tp_piece_valid``, ``est_tp_piece_index[2:0]``, ``est_tp_piece_data[31:0]``, ``est_tp_cmd_valid``, ``est_tp_cmd_commit``, ``est_tp_cmd_word[8:0]``
     - in
     - table port, registered on entry
   * - ``est_tp_read_index[2:0]``, ``est_tp_read_piece[31:0]``
     - in, out
     - combinational read of a piece of the word register
   * - ``est_tp_cmd_done``
     - out
     - one cycle when a table-port access has finished
   * - ``estimator_idle``
     - out
     - halted with the time averaging finished

Start, run and stop
-------------------

The unit has three states. In ``IDLE`` the smoothing path is held in reset.
When ``cfg_run`` is set and the time averaging is idle, the unit enters
``SCAN`` and reads every profile 0 mark word of the mode (64 in 4K mode, 128 in
8K mode) through its mark reader, back to back. For each word it keeps one bit
that says whether the word covers a valid slot, and it also keeps the last such
word. One request is granted per cycle at most. With every request granted the
scan takes 69 cycles in 4K mode and 133 in 8K mode, and with 70% of the
requests granted 99 and 184 cycles. The unit then enters ``RUN``, and the
smoothing path starts symbol 0 and fills the FIFO before the input starts,
256 or more cycles after ``cfg_run`` rose. The start therefore relies on the
mark port being mostly free before the first symbol. In 8K mode with only 40%
of the requests granted the scan does not finish in time and the first entry
is late.

The smoothing path continues with one symbol after another. When ``cfg_run``
and ``input_active`` are both low, the unit returns to ``IDLE`` and the
smoothing path, the FIFO included, is reset. Entries made ahead for a symbol
that never arrives are dropped this way. The time averaging is not reset. It
finishes its queued updates, and ``estimator_idle`` rises once it is empty and
the unit is in ``IDLE``.

Because the marks may change only while the slice is halted, the scan result
holds for the whole run. Mark words without a valid slot are never read again
during the run. The prefetch and the slot sequencer each read the other mark
words once per symbol through their own mark stream (``est_mark_stream``),
which queues up to two words as one valid bit per slot. The two streams and
the scan share the one request port. A request is held in
``estmark_req_valid`` until granted. The response is registered, matched to
its owner by a tag pipeline, converted to one valid bit per slot and
registered again, so it reaches its owner four cycles after the grant.

Time averaging
--------------

``est_time_average`` registers stream A and queues every beat that is a pilot
(class 2 or 3) or the last subcarrier of an estimate word (subcarrier
8w + 7 in 4K mode, 16w + 15 in 8K mode). The queue holds 8 entries and a
head register that feeds the update pipeline. For each word that receives a
pilot, the word is read into the time-averaging word buffer, and the updates
are applied in subcarrier order by a three-stage pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
   * - 0
     - T of the slot from the word buffer, or forwarded from stage 2
   * - 1
     - q = (Hr - T + 2^(alpha-1)) >> alpha, with no offset for alpha = 0, 18 bits
   * - 2
     - T = sat16(T + q), written into the word buffer

Updates of different slots follow each other every cycle. Two updates of one
slot, which happen in 8K mode, are started two cycles apart, and the second
takes the first one's result from stage 2. The word's last-subcarrier entry
ends the word. Once the pipeline is empty, the whole word is written back. A
pilot on the last slot of a word is therefore written back with its word.

A word is final when its write-back has been granted, or when its
last-subcarrier entry leaves the queue and the word had no pilot. The count of
final words (``final_count``, 512 per symbol) goes to the prefetch. In the unit
test scenarios, 60% and 70% pilots included, the queue held at most 4
entries besides the head. An assertion checks that it never overflows.

Window prefetch and window register file
----------------------------------------

``est_prefetch`` walks the estimate words of every symbol in order through its
mark stream. It skips a word without a valid slot and reads any other word
into the word buffer of its SRAM (word buffer 0 for even words from
``est_ram0``, word buffer 1 for odd words from ``est_ram1``). A word w of
symbol s + 1 is read only after word w of symbol s is final. This interlock is
the comparison of the prefetch position 512 s + w with ``final_count``, and it
makes the smoothing of symbol r use the table after every update of the symbols
before r. The interlock and window-space checks are registered, so a word is
read at most every second cycle, while a word without a valid slot is skipped
in one cycle. A read waits one cycle after every change of the position, the
pop of a mark word included, so that the checks it uses were taken at its own
position. Reads of symbol r itself always come before its own updates,
because the smoothing path is ahead of the input.

From the word buffers the valid slots are written into the window in slot
order as W = sat14(rhu(T, 2)) per part. Write port 0 takes word buffer 0 and
write port 1 word buffer 1. Each port writes at most one entry a cycle, and
where the older buffer writes its last entry the other buffer can write its
first entry in the same cycle, so two entries are written in that cycle. The
write enables, one-hot entry selects and data are registered before the
window.

The window register file ``est_window`` holds 32 entries of 28 bits (W_im in
bits 27:14, W_re in bits 13:0) and has ``LANES`` read ports. An entry written at
a clock edge is readable from the next cycle, with no bypass. Each read port
holds a registered one-hot select, and the read data is an AND-OR tree of the
entries under that select. The tree drives the lane input register with no
other logic. This path is the ``window_read`` timing group, with these ends:

.. list-table::
   :header-rows: 1

   * - End
     - Register (RTL hierarchy)
     - Width
   * - start
     - ``u_window/read_select_q`` (port p at bits 32p to 32p + 31)
     - LANES x 32
   * - end
     - ``gen_lane[l].u_lane/window_data_q``
     - 28 per lane

Entries are counted without wrap as they are allocated and written, and the
window index of an entry is its count modulo 32. The prefetch reads a word only
if the entries allocated, less the count of the next valid slot to be started,
is at most 24 - C (19 at TAPS = 12), where C = TAPS/2 - 1 is the filter
centre. A word adds at most 8 entries and lands 6 cycles after the read
decision, so no entry is overwritten while a started slot can still read it.
The read request itself is registered before it reaches the SRAM arbiter.

The first time in a run that the prefetch fetches a word among the highest 32
subcarriers of the band (words 508 to 511 in 4K mode, 510 and 511 in 8K mode),
it sets ``top_found`` and keeps its count of valid slots below that word in
``top_below``. The count is taken from the window allocation count, which
wraps at 256, so a count that has ever reached 64 is kept as 63. The slot
sequencer uses both to find the late slots (`Late slots`_).

Slot sequencer and lanes
------------------------

``est_issue`` walks the 4096 slots of every symbol. It takes the validity of
each slot from the scan result and the head of its mark stream, and pops a
mark word one cycle after its last slot. An invalid slot becomes a
one-cycle token whose estimate is zero. A valid slot v(m) takes two cycles. In
the first, lane l reads the entry for tap 2l and in the second the entry for
tap 2l + 1, with the entry for tap i at offset i - C from v(m), clamped to the
first and last valid slot of the symbol. A token starts only when the FIFO has
room for it, and a valid slot also needs the window to hold every entry that
it reads. That is TAPS - C entries from v(m) on, or all entries up to the last
valid slot once the prefetch has reported the symbol's end. This check is
registered for the next cycle, and it is cleared for one cycle at the end of a
symbol, when the reported end changes. A late slot (`Late slots`_) also takes
two cycles, but waits for no window entry, reads nothing and gives a zero
estimate.

The one-hot read selects are decoded from registered 5-bit addresses, so the
read happens two cycles after the start. Each lane (``est_lane``) registers the
window data with the coefficient of its tap, forms the two partial products
W x c[5:0] and W x c[11:6] in one stage, and adds them to its accumulator in
the next. After the second tap it
holds the sum of its two taps. ``est_combine`` adds the lanes in two stages and
forms S = sat16(rhu(A, 9)), or 0 for an invalid slot.

Reciprocal and channel-state weight
-----------------------------------

The estimate S is written into its FIFO entry as soon as it leaves the adder
tree. ``est_recip`` squares each part in two stages (three registered partial
products, then their sum), forms E, finds the leading-one position z and the
weight min(63, rhu(E, 24)), and normalizes E to the 12-bit e. For e in 2049 to
4095, the quotient q = 2^24 / e lies in 4097 to 8188, so a restoring divider
of 12 stages, one quotient bit per stage from the remainder 4096 - e, gives
its low 12 bits, and the mantissa is 2048 + rhu(q mod 4096, 1). For e = 0
(E = 0) and e = 2048 (E a power of two, or 1) the mantissa is 4095. E reaches
2^31 when both parts are -32768, so E is kept in 32 bits and z can be 31. The
mantissa, z and the weight complete the FIFO entry 19 cycles after S, in the
same order as the estimates, so the FIFO needs no index to match them.

Pipeline and latencies
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - prefetch read decision to entry readable in the window
     - 6
   * - token start to window read into the lane input register
     - 2
   * - last token cycle to lane sum
     - 5
   * - lane sum to S (adder tree, requantization)
     - 3
   * - S to the completion of its FIFO entry (squares, energy, leading one, normalization, divider, mantissa)
     - 19
   * - last token cycle to ``est_available`` with the FIFO empty
     - 29
   * - stream A beat to the head of the time-averaging queue
     - 3
   * - word's first pilot at the queue head to word loaded
     - 4
   * - last subcarrier of a word to the SRAM write of the word, SRAM free
     - 8

FIFO
----

The FIFO holds 32 slot entries, and its head sits in the output registers,
loaded through an AND-OR tree from a one-hot read pointer. In
8K mode every entry is popped twice, once for each subcarrier of its slot. The
slot sequencer reserves an entry when a token starts, so tokens in the
pipeline and stored entries together never exceed 32.

The depth is set by the input rate. A valid slot takes two cycles, which is the
input's fastest rate in 4K mode, so in a band of valid slots the smoothing path
keeps its lead but cannot gain on the input. With 29 cycles of latency about
14 reserved entries are in flight at that rate, and the other 18 are stored,
about 36 cycles of lead. This covers a window refill after an excluded run and
the wait for the interlock at a symbol boundary. The lead is built in the
cycles between the scan and the first beat of the input, and regained in
excluded runs, where tokens start every cycle. In the unit test runs at
TAPS = 8, 12 and 16 (vector seed 1, 70% of mark requests granted) the FIFO held
at least 13 complete entries besides the head at every pop. The exceptions are
``edgelimit_4k`` and ``edgelimit_8k``, which hold a slot at a dependency
distance of 32 and 33 subcarriers (see below) and kept at least 6 and 4
entries. An assertion in the FIFO checks that ``est_pop`` never comes while
``est_available`` is low.

The smoothing of slot v(m) in symbol r + 1 must wait until the word holding
u(m) = v(min(m + TAPS/2, V - 1)) is final in symbol r. We call the count of
input subcarriers from the last subcarrier of that word in symbol r to the
first subcarrier of v(m) in symbol r + 1 the dependency distance of v(m). The
FIFO stays ahead of the input wherever the distance is 32 or more, and
ordinary marks meet this by a wide margin. The distance is short only where the
filter of a slot near the bottom of the band reaches across the excluded middle
to slots near the top. For example, with valid slots only at subcarriers 0 to 5
and 4090 to 4095 in 4K mode at TAPS = 8, slot 2 of symbol r + 1 depends on the
update of subcarrier 4095 in symbol r, which arrives 3 subcarriers before it.
The FFT input cannot be stalled and the equalizer has no fixed delay to wait
with, so such slots are not smoothed but handled as late slots.

Late slots
----------

A valid slot v(m) is late when its first subcarrier is 30 or lower and u(m)
lies in the highest 32 subcarriers of the band (slot 4064 and up in 4K mode,
4080 and up in 8K mode). Every valid slot with a dependency distance below 32
is late. The converse does not hold, because the rule does not look at which of
the top words holds u(m), and a late slot can be up to 55 subcarriers (4K) or
47 (8K) from its dependency. We accept that to get by with one count and one
flag.

A late slot has S = 0 in every symbol, as an invalid slot has, so its FIFO
entry holds mantissa 4095, shift 0 and weight 0. The equalizer gives its cells
the value 0 with weight 0, the demapper gives them zero LLRs, and the NCP
decoder zero channel LLRs. The slot stays valid for everything else: its
window entry is written, the filters of the other slots read it, and the time
averaging updates it. In the example above, slots 2 to 5 are late, and slots 0
and 1, whose filters reach only slot 5, are smoothed as usual. The pattern is
the same in every symbol, since the marks change only while the slice is
halted.

The slot sequencer counts the valid slots that it has started in the symbol
(``early_q``, saturating at 31). A valid slot that starts within subcarriers 0
to 30 is late when ``top_found`` is set and that count plus TAPS/2 is at least
``top_below``. In symbol 0 ``top_found`` can still be low when the sequencer
reaches such a slot. The slot then waits for its window entries like any
valid slot, and since these include an entry among the highest 32
subcarriers, ``top_found`` is set before it starts, and it is taken as late.
From symbol 1 on the sequencer takes a late slot at once. Its own entry has
been allocated by then. The sequencer starts the last valid slot of the
previous symbol only once the prefetch has reported that symbol's end and the
entries of its last fetched word are in the window, which is at least 6 cycles
after that fetch. Each empty word that the prefetch passes after it, in one
cycle, leaves the sequencer 8 more slots to start. After the end report the
prefetch reaches the words at the bottom of the band within a few cycles. An
assertion in the prefetch checks that the allocation count never falls below
the sequencer's count.

SRAM arbitration
----------------

Each SRAM serves one access a cycle. The users, highest priority first, are
the window prefetch (reads), the time averaging (one load or write-back at a
time) and the table port. The arbiter registers enable, write, address and the
write-data select before the SRAM, and the user registers the read data from
the SRAM output one cycle after the access. The table port and the time
averaging write from their own word registers.

.. list-table::
   :header-rows: 1

   * - Users meeting on one SRAM
     - Outcome
   * - prefetch and time averaging
     - the prefetch is served, the time-averaging access waits; the prefetch
       never reads a word that the time averaging holds, because of the
       interlock, so both see the same data in either order
   * - prefetch or time averaging, and table port
     - the table-port access waits; it occurs only while the slice is halted
       and drained, when neither other user is active

Table port
----------

The table-port word register is word buffer 0 of the prefetch. A piece write
reaches the register one cycle after ``est_tp_piece_valid``. ``est_tp_cmd_valid``
is a one-cycle request, and a request that arrives while one is pending is
ignored. A commit writes the register to word ``est_tp_cmd_word`` and raises
``est_tp_cmd_done`` four cycles after the request cycle when the SRAM is free.
A load reads the word into the register and raises ``est_tp_cmd_done`` five
cycles after the request cycle, when ``est_tp_read_piece`` already shows the
new word. Table-port accesses are meant for a halted slice. While the unit runs, the
register is a prefetch buffer and its contents change.

Registers without reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - window entries
     - the slot sequencer reads an entry only after the prefetch wrote it
   * - FIFO entries
     - an entry is copied to the head only after it was written
   * - time-averaging queue entries
     - an entry is read only after it was pushed
   * - time-averaging word buffer
     - a word is loaded before its first update
   * - prefetch word buffers, table-port word register
     - a buffer is loaded before its slots are written into the window, and
       the table-port word register is cleared through its gates during a
       core reset

Every other register is reset by ``rst``, and the smoothing path is also held
in reset outside ``RUN``.

Clock gating
------------

Clock gates (``clock_gate``) drive every window entry and the read selects,
the window write-port registers, each lane's input, partial-product and
accumulator registers, the adder-tree and reciprocal stages, the FIFO entries
and head, the time-averaging queue entries and word-buffer slots, the prefetch
word buffers, the mark-stream slot vectors and the scan result. Each gate opens
on the register group's own load condition.

Unit test
---------

``tests/unit/estimator/run.sh`` builds the Verilator testbench
``tb_estimator.sv`` and runs it for each scenario of ``make_vectors.py``,
which writes its vectors from the model into ``build/est/``. The testbench
loads the table through the table port, drives stream A back to back from 256
or more cycles after ``cfg_run``, answers mark requests with random grants,
compares every FIFO entry at its pop, and reads the whole table back at the end.
``TAPS`` selects the filter length of the build and the vectors (8, the
slice's length, unless set), and ``+grant=`` the percentage of granted mark
requests (70 unless set).

.. list-table::
   :header-rows: 1

   * - Scenario
     - Mode, alpha
     - Marks and input
   * - ``edges_4k``
     - 4K, 2
     - excluded band edges and a short run
   * - ``runs_8k``
     - 8K, 3
     - long excluded runs and random single exclusions
   * - ``dense_4k``
     - 4K, 0
     - no exclusions, 60% pilots, full-range coefficients
   * - ``pairs_8k``
     - 8K, 7
     - random exclusions (slots with one valid subcarrier), 70% pilots, gaps in the input
   * - ``sparse_4k``
     - 4K, 1
     - one valid slot in 37, gaps in the input
   * - ``gaps_8k``
     - 8K, 4
     - two short valid bands and single valid subcarriers
   * - ``allexcluded_4k``
     - 4K, 5
     - every subcarrier excluded
   * - ``wrap_4k``
     - 4K, 6
     - valid slots only near both band edges, 196 at the top
   * - ``edgegap_4k``, ``edgegap_8k``
     - 4K and 8K, 2
     - 6 valid subcarriers at each edge, 64 subcarriers from the top
   * - ``edgepair_4k``, ``edgepair_8k``
     - 4K and 8K, 2
     - 6 valid subcarriers at each edge of the band, late slots
   * - ``edgelimit_4k``, ``edgelimit_8k``
     - 4K and 8K, 3
     - subcarriers 27 to 31 and the top 8 (4K), or 24 to 33 and the top 12
       (8K), late slots next to one with a dependency distance of 32 (4K) or
       33 (8K), random coefficients
   * - ``edgefar_4k``, ``edgefar_8k``
     - 4K and 8K, 1
     - 6 (4K) or 12 (8K) valid subcarriers from subcarrier 20 and from 32 below
       the top, late slots 32 or more subcarriers from their dependency
   * - ``edgecount_4k``
     - 4K, 4
     - subcarriers 0 to 3, 256 in the middle and the top 8, so the count
       below the top passes 256 and no slot is late
   * - ``spread_4k``, ``spread_8k``
     - 4K, 2 and 8K, 1
     - 12 valid slots, one in each twelfth of the band, every other one in
       the first estimate word of its mark word, continual pilots
   * - ``fewslots_4k``, ``fewslots_8k``
     - 4K, 0 and 8K, 3
     - the same with 6 valid slots
   * - ``rare1_4k`` to ``rare8_8k``
     - 4K and 8K, seed mod 4
     - each slot valid with probability 0.5% (seeds 1 to 8), continual pilots
