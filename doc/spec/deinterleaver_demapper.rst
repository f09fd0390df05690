Deinterleaver
=============

The deinterleaver is built from two units. ``dil_write`` addresses every
stream B beat to its data symbol's slot, writes it over the south write port,
merges the NCP decoder's result words into the same port and keeps the ring
counters that decide overruns. ``dil_read`` reads each complete data symbol
back over the south read port through its return buffer
(``dil_return_buffer``), drops the void words and hands the result words and
data cells to the demapper. The store layout, the addresses and the overrun
rule are those of `Deinterleaver store`_. The model is ``model/deinterleaver.py``.

Write side
----------

A stream B beat passes an input register and three stages, and its write
appears on ``dil_wr_*`` four cycles after it was on stream B.

#. The input register holds the beat.
#. Stage 1 keeps the offset k mod D as a counter that restarts at ``b_sop``
   and wraps at D - 1, so no divider is needed. At ``b_sop`` it also makes the
   overrun decision for the arriving symbol and advances the ring counters.
#. Stage 2 forms the slot of the data symbol, sl(s) = (sl(r) - (k mod D)) mod
   S, by one subtraction and one conditional addition of S, and the position
   p(k) = bitrev_n(k) XOR (``FI_KEY`` mod N). The beat is written only when
   k mod D is at most r, that is s >= 0. A received-symbol count that
   saturates at 63 is enough for this test because D is at most 32.
#. Stage 3 registers the write port. A data cell is written as its cell word
   and every other class as the void word 0x00001000. The write is suppressed
   when the data symbol s is dropped.

The address is ``{sl(s), p}`` with a 6-bit slot and 12-bit position in 4K mode
and a 5-bit slot and 13-bit position in 8K mode. NCP cells are copied to
``ncp_cell_*`` in the same cycle as their void word is written, and
``ncp_symbol_end`` comes in the cycle of the write of subcarrier N - 1, with
``ncp_symbol_slot`` = sl(r) and ``ncp_symbol_drop`` set when data symbol r is
dropped. NCP cells of a dropped symbol are still sent to the decoder.

Result words wait in a one-word holding register. ``res_ready`` is high while
the register is empty, and the word is written in the next cycle in which
stage 2 holds no beat. Stream B beats come at most every second cycle, so a
result word waits at most one cycle and the decoder can send a word every
second or third cycle. Its address is B + 64 x ``res_slot`` + ``res_index``,
which is ``{6'b111111, res_slot, res_index}`` in 4K mode and
``{6'b111110, res_slot, res_index}`` in 8K mode. The write is suppressed when
the symbol of ``res_slot`` is dropped, and a header (``res_header``) is counted
whether it is written or not.

Ring counters
-------------

We call o the oldest data symbol that has not been read out completely. A
data symbol counts as read out when the read side has received the data of its
last position read, or when it has skipped the symbol. Because a symbol
counts as read out only once its data has returned, a later write to its slot
can never overtake one of its reads, whatever the memory does inside its
latency.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Meaning
   * - ``rx_slot``
     - 6
     - sl(r) of the symbol being received
   * - ``lag``
     - 16
     - received symbols minus o (counted at ``b_sop``)
   * - ``end_lag``
     - 16
     - received symbols whose last write has been issued, minus o
   * - ``head_lag``
     - 16
     - headers taken from the decoder, minus o
   * - ``read_slot``
     - 6
     - sl(o)
   * - ``write_drop[62:0]``
     - 63
     - per slot, the latest symbol received into the slot is dropped
   * - ``read_drop[62:0]``
     - 63
     - per slot, the symbol of that slot that is next to be read is dropped

At ``b_sop`` of received symbol r the symbol is dropped when ``lag`` is S or
more, which is the rule of `Deinterleaver store`_, and ``overrun_event`` is
pulsed one cycle later. ``write_drop`` of sl(r) takes the decision and masks
every cell write of data symbol s = r, which come during received symbols r to
r + D - 1, and the result writes of r.

``read_drop`` needs more care, because while the read side is held at o the
write side can receive symbols a whole ring ahead, and each of them lands on
the slot of a symbol that is still unread. When r is not dropped,
``read_drop`` of sl(r) is cleared. When r is dropped it is left alone, because
that slot still belongs to an unread symbol. When o is read out, its slot flag
is set if ``lag`` (with any arrival of the same cycle) exceeds S, because then
symbol o + S has already arrived, and it arrived while o was unread, so it was
dropped. With this rule the flag of ``read_slot`` always describes o itself.

``ring_ready`` tells the read side that o is complete and not dropped:
``lag`` > 0, ``end_lag`` >= D and ``head_lag`` > 0 (received symbol o + D - 1
has ended and the header of o has been written). This test takes D as it was
at the run's ``b_first``, because ``TI_DEPTH`` may be written while the slice
is halted and drained, and the incomplete tail of the run must stay unread. ``ring_skip`` tells it that o
is dropped and that its own symbol and header have passed: ``lag`` > 0,
``end_lag`` > 0, ``head_lag`` > 0 and the flag set. Both are registered and are
held low in the cycle after ``read_done``, so the read side never acts on a
stale value.

The three lags are 16 bits wide. During a stall the read side stays at o while
``lag`` grows by one per symbol, so a stall of more than 65,535 symbols (more
than half a second in 4K mode) wraps the counters. Such a stall is outside the
design, and the slice must be halted and restarted after one.

Read side
---------

For each data symbol the sequencer in ``dil_read`` waits in its idle state for
``ring_ready`` or ``ring_skip``. On ``ring_skip`` it pulses ``read_done`` at
once. On ``ring_ready`` it reads the header and the seven entry words at
B + 64 x sl(o) + 0 to 7, whatever the number of entries, and then positions
0 to N - 1 at sl(o) x N + p. After the last request it waits until every read
has returned and then pulses ``read_done``. A symbol costs N + 8 read cycles
and about 16 further cycles for the drain and the handshake with the ring
counters, so at one read per cycle the read side needs 4,120 cycles of the
8,192 that a 4K symbol takes to arrive (8,216 of 16,384 in 8K mode).

A read is issued only when the return buffer has an entry for its data, and
the request and address are registered (``dil_rd_req``, ``dil_rd_addr``). The
first request of a symbol leaves 8 cycles after the last stream B beat that
completes it, when its header is already in.

The output stage takes words from the return buffer in order. Result words
pass unchanged with ``cell_kind`` 0 (header) or 1 (entry). A position word whose
real part is -4096 is the void word and is dropped. Every other position word
is a data cell. It gets its index c from a counter that the header clears, and
its subcarrier k = bitrev_n(p XOR (``FI_KEY`` mod N)) from a position counter.
The stage holds the newest data cell back until the next data cell or the last
position arrives, so that ``cell_last`` can mark the symbol's last data cell.
When position N - 1 is itself a data cell, the held cell and that cell leave
in two cycles and the stage takes no word in the second one.

.. list-table:: Read side to demapper (valid and ready)
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``cell_valid``, ``cell_ready``
     - handshake, ``cell_ready`` from a flop in the demapper
   * - ``cell_kind[1:0]``
     - 0 header, 1 entry word, 2 data cell
   * - ``cell_data[31:0]``
     - the word as read (cell word for a data cell)
   * - ``cell_index[12:0]``
     - c, the cell's index among the symbol's data cells
   * - ``cell_subcarrier[12:0]``
     - k, the cell's subcarrier
   * - ``cell_last``
     - the symbol's last data cell

Return buffer
-------------

The return buffer has 16 entries. An entry is reserved when the read is
decided, the kind of word (header, entry, position, last position) is written
then, and the data is written when it returns. ``dil_rd_valid`` and
``dil_rd_data`` go straight into a register at the port. The loop from a read
decision to the freed entry being usable again is 12 cycles at the longest
latency: one cycle to the request register, 8 cycles of memory latency, one in
the port register, one in the array and one for the pointer update after the
word leaves. Sixteen entries cover that loop, so the read side sustains one
read per cycle while ``llr_ready`` is high and still never receives data that it
has no room for. In the 8K unit test with ready and grants always high, the
read side issued 40,960 reads in 40,960 cycles of slot reading.

Longest stall
-------------

When ``llr_ready`` stays low, the demapper, then the return buffer, then the
read sequencer stop, with o fixed. The next drop happens at the arrival of
received symbol o + S. Symbol o became readable when received symbol o + D - 1
ended, so the ring absorbs a stall of at least S - D symbol periods counted
from the moment o became readable, as stated in `Overrun`_. At D = 32 in 4K
mode that is 31 periods of 8.192 us, and at D = 16 in 8K mode 15 periods of
16.384 us. When ready returns, the back end reads a symbol in about half a
symbol period, so it gains about half a symbol per period until it has caught
up.

Halt and restart
----------------

When ``CTRL.run`` is cleared, the input side finishes its symbol and stream B
stops. The last D - 1 data symbols then never become complete, because the
received symbols that would complete them never come. They stay in the ring
unread and produce no LLRs. Every complete data symbol is read out and every
dropped one is skipped, after which ``dil_idle`` rises. ``dil_idle`` is high
when no symbol is being received, every ended symbol has its header, no beat or
result word is in flight, the sequencer is idle with nothing ready or to skip,
the return buffer is empty and the output stage holds nothing.

The next ``b_first`` resets the ring counters, the slot counters and the flags
and takes the run's depth, so the incomplete tail is forgotten and the new run
starts at slot 0. The read
side must be idle by then, because a read-out that finishes after the reset
would be counted against the new run. The host therefore sets ``CTRL.run``
again only after it has seen the slice drained. A restart before that is
outside the design.

Core reset
----------

A core reset clears the ring counters, the flags, the sequencer, the return
buffer pointers and the output stage, so the slice forgets every symbol in the
store and waits for the next ``b_first``. Reads that are in flight when the
reset starts still return, and the port register discards them only while
``rst`` is high. ``rst`` must therefore stay high for at least 9 cycles (the
longest read latency plus the port register). The core reset synchronizer holds
it for 16.

Deinterleaver latencies
-----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - stream B beat
     - its ``dil_wr_*`` write, ``ncp_cell_valid``, ``ncp_symbol_end``
     - 4
   * - ``b_sop``
     - ``overrun_event``
     - 2
   * - last beat completing a data symbol
     - first ``dil_rd_req`` of that symbol
     - 8
   * - ``dil_rd_req``
     - word at the return buffer head
     - latency + 2
   * - return buffer head
     - ``cell_valid`` (result word)
     - 1

Ports
-----

.. list-table:: ``dil_write``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - clock, synchronous reset, clock-gate test enable
   * - ``cfg_fft_8k``, ``cfg_ti_depth[5:0]``, ``cfg_fi_key[12:0]``
     - in
     - configuration
   * - ``b_valid``, ``b_sop``, ``b_first``, ``b_index[12:0]``, ``b_class[2:0]``, ``b_cell[31:0]``
     - in
     - stream B
   * - ``ncp_cell_valid``, ``ncp_cell_data[31:0]``, ``ncp_symbol_end``, ``ncp_symbol_slot[5:0]``, ``ncp_symbol_drop``
     - out
     - to the NCP decoder
   * - ``res_valid``, ``res_slot[5:0]``, ``res_index[5:0]``, ``res_data[31:0]``, ``res_header``
     - in
     - result words from the NCP decoder
   * - ``res_ready``
     - out
     - result holding register empty
   * - ``dil_wr_valid``, ``dil_wr_addr[17:0]``, ``dil_wr_data[31:0]``
     - out
     - south write port
   * - ``read_done``
     - in
     - from ``dil_read``
   * - ``ring_ready``, ``ring_skip``, ``ring_slot[5:0]``
     - out
     - to ``dil_read``
   * - ``overrun_event``
     - out
     - one cycle per dropped data symbol
   * - ``write_idle``
     - out
     - to ``dil_read`` for ``dil_idle``

.. list-table:: ``dil_read``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - clock, synchronous reset, clock-gate test enable
   * - ``cfg_fft_8k``, ``cfg_fi_key[12:0]``
     - in
     - configuration
   * - ``ring_ready``, ``ring_skip``, ``ring_slot[5:0]``, ``write_idle``
     - in
     - from ``dil_write``
   * - ``read_done``
     - out
     - data symbol o read out or skipped
   * - ``dil_rd_req``, ``dil_rd_addr[17:0]``
     - out
     - south read port
   * - ``dil_rd_valid``, ``dil_rd_data[31:0]``
     - in
     - south read data
   * - ``cell_valid``, ``cell_kind[1:0]``, ``cell_data[31:0]``, ``cell_index[12:0]``, ``cell_subcarrier[12:0]``, ``cell_last``
     - out
     - to the demapper
   * - ``cell_ready``
     - in
     - from the demapper
   * - ``dil_idle``
     - out
     - drained status

Deinterleaver registers without reset
-------------------------------------

The return buffer's kind array (16 x 2 bits) and data array (16 x 32 bits) have
no reset. An entry is read only when the return pointer has passed it, and the
pointers are reset, so every entry read was written first. Every other register
of the write and read sides has a synchronous reset.

Deinterleaver clock gating
--------------------------

The input register, stages 1 and 2, the result holding register, the write
port data, the read address, the two return buffer arrays, the held cell and
the output register each sit behind a ``clock_gate`` whose enable is the
group's load condition. Valid bits, counters and the ring state are on the
free clock.

Demapper
========

The demapper takes the read side's words through a two-entry skid buffer,
splits the data cells into codewords, looks up each sent cell's code in the
profile table, computes the cell's LLRs in a ten-stage pipeline and sends one
beat per cell through the link skid buffer (``llr_skid``). Its model is
``model/demapper.py`` and the transmitter's mapping is
``model/constellation.py``. Flow control runs from ``llr_ready`` back to the
read port and nowhere else.

Codeword split
--------------

``demap_split`` samples ``cfg_profile_en`` when it takes a data symbol's header
and uses the sample for the codewords of that symbol. It keeps the header
status and the number of entries, min(header[7:4], 7). Of the first that many entry
words, an entry is kept only when its start is above the start of every entry
kept before it. We read the rule of `Codewords and LLRs`_ this way so that the
kept starts rise strictly and no two codewords can overlap. Each kept entry
covers the cells from its start up to the next kept start, the last one up to
the symbol's last data cell, and an entry that covers no cell is not a
codeword.

For the cells, the split keeps the next two kept starts in registers. A cell
whose index equals the next start begins a codeword. A cell is the last of its
codeword when its index plus one equals the following start or when it is the
symbol's last data cell. Cells before the first start, every cell of a symbol
whose header status is not 0, and every cell of a codeword whose profile
identifier is above 3 or whose profile is not in the sampled enables are
consumed and not sent. ``skipped_codeword_event`` pulses once for each skipped
codeword, at its first cell, and never for a symbol whose status is not 0.

Code lookup
-----------

Each sent cell asks for word 128p + (k / 64), which is ``{p[1:0], k[12:6]}``,
and nibble k mod 64 (``demap_req_word``, ``demap_req_nibble``). The request
register is two deep, so a grant that comes a cycle late does not stop the
stream, and its head drives the request ports from flops. The code comes back
two cycles after the grant and is registered. Meanwhile the cell waits in an
eight-entry queue. A cell is taken only when the queue has a free entry,
because the arbiter's responses cannot be held off. Eight entries cover the
request, the two cycles to the response, the response register and the queue
head, so one cell per cycle passes while grants come every cycle.

Profiles in use
---------------

A cell reads its profile word at its code grant, not when it passes the split,
so the register bank must not rewrite a profile while one of its cells still
waits for a grant (interface description, Write rules). Bit p of
``demap_sampled_en`` is therefore 1 while the split's sample of the last
header has p enabled or a cell of p waits in the split's output register or
in either of the lookup's request registers. It comes from a register in
``demapper``, one cycle after the state that it shows.

For example, with ``llr_ready`` low the link, the pipeline and the lookup
queue hold 20 cells. When a codeword of p has 21 cells, its last cell stays in
the split's output register, and a header that follows with p disabled leaves
bit p at 1 until ``llr_ready`` rises and that cell is granted. Once bit p has
fallen with p disabled, it rises again only at a header that samples p
enabled, so no new cell of p appears behind it.

Bit loading and constellation
-----------------------------

The bit loading b of a cell is the code of its subcarrier in the codeword's
profile, and a code of 13 to 15 reads as 0 bits. The I axis carries
m_I = ceil(b/2) bits and the Q axis m_Q = floor(b/2) bits. Each axis is a
PAM with M = 2^m levels at odd multiples of a spacing A_b, (2i - M + 1) A_b in
Q2.11, for i = 0 to M - 1. A_b is the integer nearest to 2048 x sqrt(3 /
((M_I^2 - 1) + (M_Q^2 - 1))), so the average power is 1 to within 1.7%.

The bits of an axis are g_0 (sign bit) to g_(m-1). A level value y (in units
of A_b) is folded as t_0 = y and t_j = 2^(m-j) - \|t_(j-1)\|, and bit j is 0
exactly where t_j is positive. This is a Gray mapping, and a transmitter
builds the level from the last bit back. Within a cell, bit i with i even is
I-axis bit i/2, and bit i with i odd is Q-axis bit (i-1)/2, so bits 0 and 1
are the two sign bits. For example, 16-QAM bits (0, 0, 1, 1) give I bits
(0, 1) and Q bits (0, 1), so the point is (3 A_4, 3 A_4) = (1944, 1944).

.. list-table:: Spacing and reciprocal per bit loading
   :header-rows: 1

   * - b
     - m_I, m_Q
     - A_b (Q2.11)
     - R_b = round(2^18 / A_b)
   * - 1
     - 1, 0
     - 2048
     - 128
   * - 2
     - 1, 1
     - 1448
     - 181
   * - 3
     - 2, 1
     - 836
     - 314
   * - 4
     - 2, 2
     - 648
     - 405
   * - 5
     - 3, 2
     - 402
     - 652
   * - 6
     - 3, 3
     - 316
     - 830
   * - 7
     - 4, 3
     - 199
     - 1317
   * - 8
     - 4, 4
     - 157
     - 1670
   * - 9
     - 5, 4
     - 99
     - 2648
   * - 10
     - 5, 5
     - 78
     - 3361
   * - 11
     - 6, 5
     - 50
     - 5243
   * - 12
     - 6, 6
     - 39
     - 6722

LLR arithmetic
--------------

For a cell word ``{csw, X_im, X_re}`` with loading b, each axis value x (X_re
for I, X_im for Q) gives its m LLRs as follows:

    v = rhu(x x R_b, 13)

    w_0 = ``csw`` x v

    w_j = ``csw`` x 2^(m - j + 5) - \|w_(j-1)\|, for j = 1 to m - 1

    LLR_j = sat6(rhu(w_j, 9))

v is the axis value in units of A_b with five fraction bits, so w_j is
``csw`` x t_j with five fraction bits and LLR_j = rhu(``csw`` x t_j, 4) before
saturation. This is the usual piecewise-linear max-log LLR of each Gray bit,
measured in units of the constellation's half spacing and weighted by ``csw``.
Working in units of the spacing assumes that every bit loading is used at a
similar margin above its own noise floor, so a cell one half spacing from a
decision boundary gets the same LLR at every loading. A positive LLR favours
bit 0. At ``csw`` = 63 a noise-free point gives about 3.9 per half spacing, so
the 16-QAM point (1944, 1944) gives LLRs (12, 12, -4, -4). The widths are exact:
\|v\| <= 3,360, \|w\| < 2^19, and no intermediate value is rounded except v
and the LLRs.

LLR i of the beat is at ``llr_data[6*i +: 6]`` for i < b in the cell's bit
order, so the link carries I bit 0, Q bit 0, I bit 1 and so on, and the rest
of ``llr_data`` is zero. ``llr_count`` is b. A cell with b = 0 still gives a
beat, with ``llr_count`` 0.

LLR pipeline
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - cell fields, b from the code
   * - 1
     - x times R_b as two registered partial products (R_b[6:0] and R_b[12:7])
   * - 2
     - sum and round to v
   * - 3
     - w_0 = ``csw`` x v
   * - 4 to 9
     - stage 4 + n rounds w_n into LLR_n and forms w_(n+1), both axes at once

The fold threshold ``csw`` x 2^(m - j + 5) is a shift of ``csw`` selected by m.
The whole pipeline moves only while the link skid buffer can take a beat, and
that condition comes from a flop, so one clock gate serves every stage.

Link
----

``llr_skid`` has an output register, which drives ``llr_valid`` and the beat,
and one skid register. Its ready toward the pipeline is the skid register's
empty flag, a flop. A beat transfers in a cycle where ``llr_valid`` and
``llr_ready`` are both high, so the output register must know ``llr_ready`` of
the same cycle to decide whether to load the next beat. ``llr_ready`` therefore
reaches three places through one gate each: the D inputs of ``llr_valid`` and
of the skid valid flag, and the enable of the output register's clock gate. It
reaches no other logic, and the pipeline sees it only through the skid flag one
cycle later. A held beat stays unchanged until it transfers. The same module,
61 bits wide, is the demapper's input buffer toward ``dil_read``.

Demapper latencies and rate
---------------------------

With grants at once and ``llr_ready`` high, a sent cell's request leaves three
cycles after the cell transfers into the demapper, and its beat is on
``llr_valid`` 15 cycles after the request. A header or entry word takes effect
in the split two cycles after its transfer. The demapper sends one beat per cycle
while grants come every cycle and ``llr_ready`` is high. A late grant costs one
cycle per late grant.

``demap_idle`` is high when the input buffer, the split, the lookup queue, the
pipeline and the link hold nothing.

Ports
-----

.. list-table:: ``demapper``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - clock, synchronous reset, clock-gate test enable
   * - ``cfg_profile_en[3:0]``
     - in
     - profile enables, sampled per data symbol
   * - ``cell_valid``, ``cell_kind[1:0]``, ``cell_data[31:0]``, ``cell_index[12:0]``, ``cell_subcarrier[12:0]``, ``cell_last``
     - in
     - from ``dil_read``
   * - ``cell_ready``
     - out
     - to ``dil_read``, from a flop
   * - ``demap_req_valid``, ``demap_req_word[8:0]``, ``demap_req_nibble[5:0]``
     - out
     - profile arbiter request
   * - ``demap_req_grant``, ``demap_rsp_valid``, ``demap_rsp_code[3:0]``
     - in
     - profile arbiter grant and response
   * - ``llr_valid``, ``llr_data[71:0]``, ``llr_count[3:0]``, ``llr_first``, ``llr_last``, ``llr_profile[1:0]``
     - out
     - east LLR link
   * - ``llr_ready``
     - in
     - east LLR link
   * - ``demap_sampled_en[3:0]``, ``skipped_codeword_event``, ``demap_idle``
     - out
     - status to the register bank, from flops

Demapper registers without reset
--------------------------------

The kept entries of ``demap_split`` (7 x 17 bits) and the lookup queue's cell
and code arrays (8 x 36 and 8 x 4 bits) have no reset. A kept entry is read
only below the kept count, which the header clears, and a queue entry only
after its write pointer has passed it, so every entry read was written first.
Every other register has a synchronous reset. A core reset therefore empties
the skid buffers, so ``llr_valid`` is low from the first cycle of reset, and the
clock gates pass the reset edge because the wrapper ORs the reset into the
enable.

Demapper clock gating
---------------------

The skid registers (the output register's gate opens when the register is
free or its beat transfers, and a beat is waiting), the sent-cell register,
the kept entries, the lookup arrays and the whole LLR pipeline sit behind clock
gates. The pipeline's
enable is the link skid buffer's ready, so a stalled link stops the pipeline's
clock.

Unit test and size
------------------

The unit testbench in ``tests/unit/deinterleaver_demapper`` connects
``dil_write``, ``dil_read`` and ``demapper`` to a behavioural memory with a
random in-order latency of 2 to 8 cycles, a stand-in for the NCP decoder that
sends each symbol's entries and then its header at a random time within half a
symbol, and a stand-in for the profile arbiter that grants at random and
answers two cycles after the grant. ``gen_vectors.py`` makes the stream B
beats, the results, the profile table and the expected beats from the model.
The bench compares every LLR beat with the model, leaving out the data symbols
that the slice reported as dropped, and checks the drop decision against the
rule from its own count of read-out symbols, the slot and drop flag at every
``ncp_symbol_end``, the count of NCP cells, the skipped-codeword count, that a
held beat does not change, that every bit loading from 0 to 12 was sent, and
that the slice drains. ``run.sh`` builds it with Verilator and runs the cases
below, then runs the first case against a corrupted expectation, which must
fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Mode, D
     - Symbols
     - ``llr_ready``, grants
   * - ``4k_depth1``
     - 4K, 1
     - 5
     - 70%, 85%
   * - ``4k_depth6``
     - 4K, 6
     - 12
     - 90% with a stall of 3 symbols, 75%
   * - ``4k_depth32``
     - 4K, 32
     - 36
     - 60%, 90%
   * - ``8k_depth3``
     - 8K, 3
     - 7
     - always, always
   * - ``8k_overrun``
     - 8K, 2
     - 40
     - low for 36 symbols (9 symbols dropped), then 80%, 90%
   * - ``4k_overrun``
     - 4K, 0 (D = 1)
     - 70
     - low for 66 symbols (4 symbols dropped), then 95%, 95%
   * - ``4k_reset``
     - 4K, 3
     - 8
     - 80%, 90%, with a 16-cycle core reset in symbol 5 while ``llr_ready``
       is low, then a new run of all 8 symbols
   * - ``8k_reset``
     - 8K, 1
     - 5
     - always, always, with a 16-cycle core reset in symbol 2 while reads are
       in flight, then a new run of all 5 symbols
   * - ``4k_restart``
     - 4K, 2
     - 6
     - 90%, 90%, then halt, drain and a second run of all 6 symbols

In the reset cases the bench also checks that ``llr_valid``, ``dil_wr_valid``,
``dil_rd_req`` and ``demap_req_valid`` are low from the cycle after the reset
is sampled to the first cycle after it ends. A restart before the slice has
drained and a stall beyond the 16-bit lag are not covered by this bench. The
profile enables are fixed for a whole case, so ``demap_sampled_en`` is checked
in the register unit bench instead, where the demapper runs against the real
arbiter and register bank (Register bank, Verification).

Yosys (``read_slang``, ``synth -flatten``, then mapping to the ASAP7 LVT
cells at the slow corner without scan) gives the following counts. Cells
include the flops and the clock gates, and the area leaves the clock gates
out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - ``dil_write``
     - 2,154
     - 562
     - 5
     - 334
   * - ``dil_read`` with ``dil_return_buffer``
     - 3,236
     - 785
     - 5
     - 458
   * - ``demapper`` with ``llr_skid``
     - 9,011
     - 1,640
     - 9
     - 1,200

The LLR pipeline is about 70% of the demapper (its two multiplier
stages, twelve 20-bit folds and the 252 flops that carry finished LLRs down
the pipeline), and the return buffer's 544 flops are most of ``dil_read``.
