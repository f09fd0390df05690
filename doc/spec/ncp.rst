NCP decoder
===========

The NCP decoder reads the next codeword pointers (NCP) of every received
symbol and gives the start and profile of each codeword to the deinterleaver
store and the ``ncp_`` port. It is the unit ``ncp_decoder``
(``rtl/ncp_decoder.sv``) with the submodules ``ncp_buffer``, ``ncp_column``,
``ncp_check`` and ``ncp_result``, and ``model/ncp.py`` is its bit-exact model.

The NCP of a symbol is B blocks (B = ``NCP_CONFIG.blocks``) of 48 NCP cells
each. Every block is one codeword of a short LDPC code of length 96 with 48
payload bits, carried on QPSK cells. Blocks 0 to B - 2 are message blocks, and
block B - 1 carries a CRC-24 over the message payloads. The structure follows
the NCP of the DOCSIS 3.1 Physical Layer Specification (section on the next
codeword pointer), but the code, the block size and the payload layout are the
project's own. The code is not the one in that specification.

The decoder demaps each NCP cell to two 3-bit channel LLRs as it arrives and
keeps them in a block store of two banks of eight slots. A serial layered min-sum decoder
takes one block at a time, processes two check rows a cycle and stops a block
early once an iteration has satisfied every check. The message payloads feed a
CRC that the last block must match. Every received symbol gets a result,
including symbols without NCP and symbols that the deinterleaver drops.

Code
----

The parity-check matrix H has 48 rows and 96 columns and is built from a 3 x 6
base matrix of 16 x 16 blocks. A base entry s is the identity matrix rotated by
s, and a dash is a zero block. Row 16b + i of H (base row b, check i = 0 to 15)
has a one in column 16c + ((i + s) mod 16) for every base column c with an
entry s.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Base row
     - c = 0
     - c = 1
     - c = 2
     - c = 3
     - c = 4
     - c = 5
   * - b = 0
     - 15
     - 3
     - 0
     - 5
     - 0
     - \-
   * - b = 1
     - 11
     - 1
     - 7
     - 0
     - 0
     - 0
   * - b = 2
     - 8
     - 9
     - 10
     - 5
     - \-
     - 0

Columns 0 to 47 carry the payload, so code bit v equals payload bit v for
v < 48. Columns 48 to 95 carry the parity, which the transmitter finds by
solving H x = 0, because the parity part of H (base columns 3 to 5, in the
dual-diagonal form with shifts 5, 0, 5 in column 3) is invertible. No two rows
of H share more than one column, so the code has no cycles of length four.
Base rows 0 and 2 have five entries and base row 1 has six.

Cell n (0 to 47) of a block carries code bit 2n on its real part (I) and code
bit 2n + 1 on its imaginary part (Q). A bit 0 is sent as +1448 and a bit 1 as
-1448 in Q2.11, which is 1/sqrt(2) of unit amplitude. Block j takes the NCP
cells 48j to 48j + 47 of the symbol, in subcarrier order.

Payloads and CRC
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - Bits
     - Content
   * - message
     - [12:0]
     - start of the codeword among the symbol's data cells
   * - message
     - [16:13]
     - profile identifier
   * - message
     - [46:17]
     - zero
   * - message
     - [47]
     - null message: the block carries no entry
   * - CRC (block B - 1)
     - [23:0]
     - CRC-24 of the message payloads
   * - CRC (block B - 1)
     - [47:24]
     - zero

A symbol with fewer codewords than B - 1 fills its remaining message blocks
with null messages (bit 47 set, every other bit zero). The CRC runs over the
48-bit payloads of all B - 1 message blocks in block order, null messages
included, bit 47 of each payload first. It uses the polynomial 0x5D6DCB
(x^24 + x^22 + x^20 + x^19 + x^18 + x^16 + x^14 + x^13 + x^11 + x^10 + x^8 +
x^7 + x^6 + x^3 + x + 1), starts from 0xFFFFFF, shifts the register left with
the feedback taken as bit 23 XOR the input bit, and has no final inversion.
The check passes when the whole 48-bit payload of block B - 1 equals the CRC
with 24 zero bits above it.

Demap
-----

Each NCP cell word ``{csw[5:0], X_im[12:0], X_re[12:0]}`` of block j gives the
channel LLRs

    lambda_I = clamp(rhu(csw x rhu(X_re, 7), 8 - e_j), -3, 3),
    lambda_Q = clamp(rhu(csw x rhu(X_im, 7), 8 - e_j), -3, 3),

with csw taken as unsigned. A positive LLR favours bit 0. The block exponent
e_j is the number of leading zeros of the 6-bit csw of the block's first cell
(cell 48j of the symbol), at most 5. It is the largest shift that keeps that
cell's csw x 2^e_j within 63, so the first cell's weight is brought to 32..63,
and csw 0 and 1 both give 5. Every cell of the block, the first included, uses
e_j.

A clean cell has rhu(1448, 7) = 11 and gives these LLRs:

.. list-table::
   :header-rows: 1

   * - csw of the first cell
     - e_j
     - LLR of a clean first cell
   * - 63
     - 0
     - rhu(693, 8) = 3
   * - 32
     - 0
     - rhu(352, 8) = 1
   * - 25 (L = 0.62)
     - 1
     - rhu(275, 7) = 2
   * - 9 (low end of the received level range)
     - 2
     - rhu(99, 6) = 2
   * - 1
     - 5
     - rhu(11, 3) = 1
   * - 0
     - 5
     - 0

We scale by block because csw follows the received power (see `Received
level`_). With a fixed gain, as in rhu(csw x rhu(X, 7), 8), a clean cell reads
0 below csw 12 (L = 0.42), inside the received level range, and every codeword
of such a symbol is lost with its NCP. Since csw spans 1 to 63, any fixed gain
leaves either the weak blocks with LLRs of 0 and 1 or the strong ones clamped
at 3, and a clamped cell has lost the soft value that the decoder needs in
noise. The min-sum decoder depends only on the ratios of the LLRs within a
block, so a gain common to the block changes nothing but the quantization, and
a power of two keeps it to a shift. The largest csw of a block would be the
better reference, but cells are demapped as they arrive and the store keeps
only their 3-bit LLRs, so the first cell stands in for it. On a cable channel
the 48 neighbouring subcarriers of a block have weights close to each other. A
later cell with a larger weight than the first one clamps at a smaller
\|X\|, as every cell does at csw 63.

A block whose first cell has csw 32 or more gets e_j = 0 and the plain
weights. Over the received level range (csw 9 to 22) a clean first cell reads
1 to 3. Below the range the decoder still gets a usable block down to a first
cell of csw 1 (L = 0.088), although the weights of its cells then differ in
steps of a factor of two. A cell with csw 0 gives zero LLRs. A block whose
cells all have csw 0 converges at once to the all-zero word, so a symbol whose
NCP cells all lie below L = 0.088 ends with status 1, because the CRC of zero
payloads is not zero.

The first rounding keeps the multiplier at 6 x 7 bits, and it is done as the
cell word enters the unit. The exponent only moves the point of the final
rounding (a shift of 8 down to 3), so the multiplier does not grow. One
multiplier serves both parts, I in the first cycle and Q in the second, which
relies on NCP cells arriving at least two cycles apart. A cell is the first of
its block when the store's write position is at the start of a block or the
symbol has just ended. Its exponent is then taken for its own I part and kept
in a 3-bit register for the rest of the block.

Decoder arithmetic
------------------

A block is decoded from its 96 channel LLRs with 5-bit posteriors L_v, which
start as lambda_v and stay within [-15, 15]. Each check row keeps its last
check-to-variable message in compressed form: the magnitudes min1 and min2
(0 to 7), the column index of min1 and one sign per column. R_c denotes the
message to column c, which is -m or +m by its sign with m = min2 for the index
column and min1 for the others. In the first iteration of a block every
message is zero.

The update of one check row with the posteriors L_c of its present columns is:

#. Q_c = clamp(L_c - R_c, -15, 15).
#. m_c = min(7, rhu(3 abs(Q_c), 2)), which is the normalized min-sum factor 3/4.
   An absent column counts as m_c = 7 with a positive sign.
#. min1 is the smallest m_c and its index is the lowest column that holds it.
   min2 is the smallest m_c of the other columns.
#. The new sign of column c is the sign of Q_c XOR the signs of all Q
   (negative counts as 1, zero as positive).
#. Each present column gets the change d_c = R_c(new) - R_c(old), and its
   posterior becomes clamp(L_c + d_c, -15, 15) when the change is applied.

The same row also checks the hard decisions: its parity is even when an even
number of its present L_c are negative.

Schedule and stopping
---------------------

After a block is loaded the decoder counts cycles g = 0, 1, 2 and so on. In
cycle g it reads check rows g mod 16 and (g + 8) mod 16 of base row
(g mod 24) / 8, so an iteration is 24 cycles, three layers of eight. Both rows
read the posteriors as they stand at the start of cycle g. Their changes are
applied at the end of cycle g + 4, so reads from cycle g + 5 on see them, and
reads of the four cycles in between see the older value. The two rows of one
cycle never share a variable.

Iteration k covers the reads of cycles 24k to 24k + 23. At cycle 24(k + 1)
the decoder checks two things: every one of the 48 reads of iteration k found
even parity, and no change applied in cycles 24k to 24k + 23 flipped the sign
of a posterior. Together they mean that all the reads saw one vector of hard
decisions and that it satisfies every check. If both hold, the block has
converged: changes still in the pipeline are dropped, and the payload is the
signs of L_0 to L_47 (1 for negative). Otherwise the decoder goes on, or stops
with the block not converged when k + 1 equals the iteration limit
(``NCP_CONFIG.iterations``, 0 read as 1, at most 31).

The decoder works through the blocks of a symbol in order. A block that does
not converge ends the decoding of its symbol.

Status
------

.. list-table::
   :header-rows: 1

   * - Status
     - Condition, in order of precedence
   * - 2, no NCP
     - B is below 2 or above 8, or the symbol had fewer than 48B NCP cells
   * - 3, not converged
     - a block did not converge within the iteration limit
   * - 1, CRC failed
     - the payload of block B - 1 differs from the CRC of the message payloads
   * - 0, decoded
     - otherwise

With status 0 the entries are the low 24 bits of the message payloads that
are not null, in block order, so a symbol has 0 to B - 1 entries. With any
other status the symbol has no entries. NCP cells beyond the first 384 of a
symbol, which only B above 8 produces, are ignored.

Block store and timing
----------------------

The store has two banks of eight slots of 96 channel LLRs. The symbols take
the banks in turn, and block j of a symbol goes to slot j of its bank. The
write side turns to the other bank at each ``ncp_symbol_end``, and the decoder
at each result that it sends, so the decoder always reads the bank of the
symbol it works on. Each slot is six shift chains of eight cells, one chain
per base column, and the decoder empties a slot in 16 cycles by shifting all
six chains together into the column rings.

A block takes the following cycles from the one in which the decoder starts
it, for a block that converges after k iterations:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - start
     - 1
   * - load the 96 LLRs
     - 16
   * - decode, up to and with the stopping cycle
     - 24k + 1
   * - wait for the ring to come round (g a multiple of 16)
     - 8 for odd k, 16 for even k
   * - capture the payload
     - 1

This is 24k + 27 cycles for odd k and 24k + 35 for even k, and at most 771
cycles (k = 31). A block that does not converge takes 24k + 18 cycles. The
serial CRC of a message payload takes 48 cycles and always finishes before the
next block captures. After the last block the result leaves in at most 30
cycles when ``res_ready`` is high at least every other cycle, which the
deinterleaver write guarantees.

The worst symbol has B = 8 and every block converging in the 31st iteration,
6,168 cycles of decoding. Its block 0 is complete at least 7 x 96 = 672 cycles
before ``ncp_symbol_end``, because the 336 later NCP cells arrive at least two
cycles apart. The header is therefore sent at most 6,168 - 672 + 34 = 5,530
cycles after ``ncp_symbol_end``, inside one symbol period of 8,192 cycles.
For B blocks the bound is 771B - 96(B - 1) + 34 cycles. The decoder has then
also finished the previous symbol before the next one starts, so one symbol is
decoded at a time and the queue of ended symbols never holds more than one
waiting entry (it has room for two).

A bank may be written again only after the decoder has sent the result of
the symbol that it holds. The symbol that writes a bank next is two symbols
later, and its first cell arrives at least one symbol period (8,192 cycles)
after the end of that symbol. The decoder sends the result of a symbol at most
6,168 + 34 cycles after the symbol's end, even when every block of the symbol
is complete only at its end, because it has then finished the symbol before
(by the same bound, one symbol earlier). The store is therefore safe for every
mark pattern and iteration count, with about 1,990 cycles to spare. The cells
of the next symbol go to the other bank while the decoder still works on a
symbol, whatever their place in the symbol. The RTL has assertions that stop a
simulation in which a cell lands in the bank of a symbol whose result has not
left, cells come closer than two cycles, or the queue overflows.

Output order
------------

For each symbol the decoder sends its result words to the deinterleaver write
over ``res_valid`` and ``res_ready``: entries 1 to n with ``res_index`` = i and
``res_data`` = ``{8'b0, entry[23:0]}``, then the header with ``res_index`` = 0,
``res_header`` = 1 and ``res_data`` = ``{24'b0, n[3:0], 2'b00, status[1:0]}``.
All words carry ``res_slot`` = ``ncp_symbol_slot`` of the symbol. The header is
last, and every symbol has one, dropped symbols included. The decoder does not
use ``ncp_symbol_drop``, because the deinterleaver write suppresses the words
of a dropped symbol.

On the ``ncp_`` port a symbol with status 0 and n > 0 gives one beat per entry
(``ncp_data`` = entry, ``ncp_status`` = 0) with ``ncp_last`` on the last. Any
other symbol gives one beat with ``ncp_data`` = 0, its status and
``ncp_last``. An entry beat leaves when its result word is loaded toward the
deinterleaver write, and the status beat with the header.
``ncp_error_event`` is high for one cycle with the header of a symbol whose
status is 1 or 3. ``ncp_idle`` is high when no cell, symbol or result is held
anywhere in the unit.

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
   * - ``cfg_ncp_blocks[3:0]``, ``cfg_ncp_iterations[4:0]``
     - in
     - configuration, registered on entry
   * - ``ncp_cell_valid``, ``ncp_cell_data[31:0]``
     - in
     - NCP cell words, registered on entry
   * - ``ncp_symbol_end``, ``ncp_symbol_slot[5:0]``, ``ncp_symbol_drop``
     - in
     - end of a received symbol (``ncp_symbol_drop`` is not used)
   * - ``res_valid``, ``res_slot[5:0]``, ``res_index[5:0]``, ``res_data[31:0]``, ``res_header``
     - out
     - result words, from flops
   * - ``res_ready``
     - in
     - result word taken
   * - ``ncp_valid``, ``ncp_data[23:0]``, ``ncp_status[1:0]``, ``ncp_last``
     - out
     - ``ncp_`` port beats, from flops
   * - ``ncp_error_event``, ``ncp_idle``
     - out
     - status to the register bank, from flops

Registers without reset
-----------------------

These registers are always written before they are read, so they have no
reset. Every other register of the unit has one.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Why no reset is needed
   * - block store chains (``ncp_buffer``)
     - 4,608
     - a slot is read only after 48 cells of the block were shifted in
   * - column rings (``ncp_column``)
     - 480
     - all 16 entries are loaded before the first read of a block
   * - message stores (``ncp_decoder``)
     - 630
     - the first iteration of a block reads zero messages instead
   * - check pipeline data (``ncp_check``)
     - 2 x 155
     - qualified by the reset valid bits of the pipeline
   * - entry register (``ncp_result``)
     - 168
     - only the entries pushed for the current symbol are sent

The store chains, the message stores and the entry register hold the
complement of their data at alternate stages. The library flop has only a QN
output, so a plain shift chain would need an inverter between every two
stages. The column rings do the same at their odd positions.

Clock gating
------------

Each of the 42 store chains has its own clock gate, enabled when a cell is
written to it or its slot is read. The column rings run in the load, decode
and align steps, the check pipelines and message stores only while decoding,
and the input, multiplier, payload, queue, entry and result registers on their
own enables.

Verification
------------

The unit testbench (``tests/unit/ncp``, ``make run``) drives symbols of 8,192
cycles from case files that ``gen_cases.py`` writes with the model, and checks
every ``ncp_`` beat, every result word, the count of ``ncp_error_event``,
``ncp_idle`` at the end and each header's latency against one symbol period.
The cases cover B = 0, 1, 2, 5, 8 and 9, noisy cells, blocks flipped beyond
repair, wrong CRCs, short symbols, cells early, late and spread in the symbol,
blocks that need up to 31 iterations, back-to-back symbols and ``res_ready``
high 20 to 100% of the time. Three cases sit at low received levels: every
cell at csw 9, the low end of the range (``b8_low``), csw 9 to 11 at a
signal-to-noise ratio of 6 dB (``b8_low_noise``), and blocks whose weights
cover every block exponent, some of them right after a short symbol
(``b8_levels``). ``gen_cases.py`` stops if the model does not decode a symbol
of these cases to the entries sent. ``make bad`` runs a case with one wrong
expected bit and passes only when the testbench reports the failure.
