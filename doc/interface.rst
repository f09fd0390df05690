=======================================
demod_slice: interface description
=======================================

``demod_slice`` is the downstream OFDM demodulator slice of the cable modem
chip. It sits as a strip between the chip's FFT engine, which serves all five
slices, on its north edge and the deinterleaver memory on its south edge. It
sends LLRs to the LDPC decoder and NCP results on its east edge, and takes its
configuration over a request and acknowledge register port on its west edge. This document states
what is seen at the ports and in the registers, fully enough to verify the
block from its ports. The function and the number formats are in the
specification, and this document uses its names.

Clocks and resets
=================

The slice has two clocks, which are asynchronous to each other. Their periods
and uncertainties are those of the specification (Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Ports timed on it
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - ``fft_*``, ``dil_*``, ``llr_*``, ``ncp_*``, ``scan_en``,
       ``scan_in[14:0]``, ``scan_out[14:0]``
   * - ``cfg_clk``
     - 4.0 ns
     - 10 ns
     - ``cfg_*`` (``cfg_rst_n`` included), ``scan_in[15]``, ``scan_out[15]``

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. Each passes a two-flop synchronizer and is then
used synchronously, and the least low widths are those of the specification
(Clocks, resets and modes). The internal core reset is asserted from the third
``clk`` edge that samples ``rst_n`` low, so the core's output flops are reset
at the fourth. The core leaves reset after the 19th ``clk`` edge that samples
``rst_n`` high (two synchronizer stages and a stretch of 16 cycles), so the
internal reset lasts at least 19 ``clk`` cycles. The register-port bridge
follows the same pattern on ``cfg_clk`` with a stretch of four, so its outputs
are reset at the fourth ``cfg_clk`` edge that samples ``cfg_rst_n`` low and it
leaves reset after the seventh edge that samples ``cfg_rst_n`` high.

Ports
=====

Inputs are registered in the slice with at most one gate in front of the first
flop, and ``llr_ready`` also reaches the enable of the link's output clock gate
(specification, Demapper, Link). Outputs are driven straight from flops. The
constraints drive every input with a ``BUFx2_ASAP7_75t_L`` and load every
output with 10 fF.

Every functional output of the ``clk`` domain is 0 from the fourth ``clk`` edge
that samples ``rst_n`` low and stays 0 after the reset until its first
transfer. ``cfg_ack``, ``cfg_rdata`` and ``cfg_error`` are 0 from the fourth
``cfg_clk`` edge that samples ``cfg_rst_n`` low. Outside reset every
functional output other than ``dil_wr_valid``, ``dil_rd_req``, ``llr_valid``,
``ncp_valid`` and ``cfg_ack`` keeps its last value between transfers and means
something only with its valid.

North edge
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``clk``
     - in
     - 1
     - none
     - must run
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - low
     - core reset, active low
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - a subcarrier is on ``fft_re`` and ``fft_im``
   * - ``fft_sop``
     - in
     - 1
     - ``clk``
     - ignored
     - with ``fft_valid``, subcarrier k = 0 of a symbol
   * - ``fft_sync``
     - in
     - 1
     - ``clk``
     - ignored
     - with ``fft_sop``, the symbol has scattered-pilot phase 0
   * - ``fft_re``, ``fft_im``
     - in
     - 16 each
     - ``clk``
     - ignored
     - received value, signed Q1.15

South edge
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``dil_wr_valid``
     - out
     - 1
     - ``clk``
     - 0
     - write request
   * - ``dil_wr_addr``
     - out
     - 18
     - ``clk``
     - 0
     - cell address in the slice's region
   * - ``dil_wr_data``
     - out
     - 32
     - ``clk``
     - 0
     - cell word, void word or NCP result word
   * - ``dil_rd_req``
     - out
     - 1
     - ``clk``
     - 0
     - read request
   * - ``dil_rd_addr``
     - out
     - 18
     - ``clk``
     - 0
     - cell address in the slice's region
   * - ``dil_rd_valid``
     - in
     - 1
     - ``clk``
     - discarded
     - read data returned
   * - ``dil_rd_data``
     - in
     - 32
     - ``clk``
     - discarded
     - returned word

East edge
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - 0
     - an LLR beat is offered
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - ignored
     - the LDPC decoder takes the beat
   * - ``llr_data``
     - out
     - 72
     - ``clk``
     - 0
     - twelve 6-bit LLRs, LLR i at ``[6*i +: 6]``
   * - ``llr_count``
     - out
     - 4
     - ``clk``
     - 0
     - number of valid LLRs (0 to 12)
   * - ``llr_first``, ``llr_last``
     - out
     - 1 each
     - ``clk``
     - 0
     - first and last cell of a codeword
   * - ``llr_profile``
     - out
     - 2
     - ``clk``
     - 0
     - profile of the codeword
   * - ``ncp_valid``
     - out
     - 1
     - ``clk``
     - 0
     - an NCP beat
   * - ``ncp_data``
     - out
     - 24
     - ``clk``
     - 0
     - NCP message of one codeword
   * - ``ncp_status``
     - out
     - 2
     - ``clk``
     - 0
     - 0 decoded, 1 CRC failed, 2 no NCP, 3 not converged
   * - ``ncp_last``
     - out
     - 1
     - ``clk``
     - 0
     - last beat of a symbol
   * - ``scan_out[14:0]``
     - out
     - 15
     - ``clk``
     - 0 in the RTL
     - ends of the ``clk`` scan chains

West edge
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``cfg_clk``
     - in
     - 1
     - none
     - must run
     - register-port clock
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - low
     - register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - sampled, see `Register access and resets`_
     - access request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - ignored
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - ignored
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - ignored
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - access answered
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 0
     - read data, valid while ``cfg_ack`` is high
   * - ``cfg_error``
     - out
     - 1
     - ``cfg_clk``
     - 0
     - access refused or interrupted, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - not reset
     - scan shift enable and the clock gates' test enable, 0 in
       functional operation
   * - ``scan_in``
     - in
     - 16
     - ``clk`` ([14:0]), ``cfg_clk`` ([15])
     - not reset
     - starts of the scan chains, unused in the RTL
   * - ``scan_out[15]``
     - out
     - 1
     - ``cfg_clk``
     - 0 in the RTL
     - end of the ``cfg_clk`` scan chain

Port timing
-----------

Every budget below is the external delay that the constraints apply, as a
maximum, against the mean clock arrival at the registers of the port's clock.
Every minimum delay is 0, so hold is checked at each port against a change
right at the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``fft_*``
     - ``clk``
     - 400 ps input delay
     - 2 ns input delay
   * - ``dil_rd_valid``, ``dil_rd_data``
     - ``clk``
     - 500 ps input delay
     - 2 ns input delay
   * - ``dil_wr_*``, ``dil_rd_req``, ``dil_rd_addr``
     - ``clk``
     - 450 ps output delay
     - 2 ns output delay
   * - ``llr_ready``
     - ``clk``
     - 500 ps input delay
     - 2 ns input delay
   * - ``llr_*`` outputs, ``ncp_*``
     - ``clk``
     - 500 ps output delay
     - 2 ns output delay
   * - ``scan_en``, ``scan_in[14:0]``
     - ``clk``
     - 200 ps input delay (``scan_en`` held at 0)
     - 2 ns input delay
   * - ``scan_out[14:0]``
     - ``clk``
     - 200 ps output delay
     - 2 ns output delay
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rst_n``
     - ``cfg_clk``
     - 1.8 ns input delay
     - 2 ns input delay
   * - ``cfg_ack``, ``cfg_rdata``, ``cfg_error``
     - ``cfg_clk``
     - 1.8 ns output delay
     - 2 ns output delay
   * - ``scan_in[15]``
     - ``cfg_clk``
     - 800 ps input delay
     - 2 ns input delay
   * - ``scan_out[15]``
     - ``cfg_clk``
     - 800 ps output delay
     - 2 ns output delay
   * - ``rst_n``
     - none
     - at most 1 ns to the synchronizer, no hold check
     - at most 10 ns to the synchronizer, no hold check

The scan ports take 20% of the period of their chain's clock in both modes,
and every port takes 20% of the 10 ns period in ``shift``. ``scan_en`` is
driven against ``clk``. In ``shift`` it also reaches the ``cfg_clk`` chain and
its clock gates, where it gets 8 ns after the ``clk`` edge, because the tester
changes it only with both clocks stopped. ``cfg_rst_n`` passes a reset
synchronizer but is timed like the other register-port inputs.

Protocols
=========

Every ``clk`` port is sampled and driven at the rising edge of ``clk``, and
every ``cfg_clk`` port at the rising edge of ``cfg_clk``.

FFT input
---------

The FFT engine delivers every subcarrier of a symbol in order, k = 0 to N - 1,
one per ``fft_valid`` cycle, with at least one cycle without ``fft_valid``
between two subcarriers. N is 4096, or 8192 with ``CTRL.fft_8k``. The other
``fft_*`` inputs are read only in cycles with ``fft_valid``. ``fft_sop`` is
high with k = 0, and ``fft_sync`` is read only with an ``fft_sop`` that starts
a symbol. Symbols may follow back to back, and the engine always
delivers whole symbols. There is no flow control, so the slice accepts every
subcarrier that arrives while it runs. The slice counts the subcarriers of a
symbol itself, so an ``fft_sop`` inside a symbol is outside the protocol.

The input side starts at the first ``fft_sop`` that comes at least 256 cycles
after ``CTRL.run`` is set, and numbers the received symbols from 0. An earlier
``fft_sop`` is ignored with its whole symbol. When ``CTRL.run`` is cleared, the
symbol in progress is finished and later input is ignored. Input is also
ignored while the slice is halted and while the core is in reset. The
specification gives these rules to the cycle (Pilot unit, Run and halt).

Deinterleaver write
-------------------

The slice writes one word in each cycle with ``dil_wr_valid``, at most one a
cycle, with no back-pressure. Cell words take one cycle of each subcarrier
period and NCP result words fill the other cycles.
Every subcarrier of received symbol r whose data symbol s is not negative is
written once, at ``sl(s) x N + p(k)``, as its cell word or the void word
0x00001000. The NCP result of symbol r is written from ``B + 64 x sl(r)``,
entries first and the header last. Addresses, slots and layouts are those of
the specification (Deinterleaver store). The words of a dropped data symbol
are not written, its NCP result included.

Deinterleaver read
------------------

Each cycle with ``dil_rd_req`` high is one read of ``dil_rd_addr``, so reads
can follow in consecutive cycles. The memory returns each word with
``dil_rd_valid`` between 2 and 8 cycles after its request, in request order,
at most one a cycle. The latency may differ from read to read within that
range, and the slice cannot hold a return off. The slice keeps at most 16 reads
outstanding or unconsumed, the size of its return buffer, so every return finds
room. The slice reads a slot only after every write to it has left the write
port, so the memory must return the written word to any read requested in a
later cycle than the write.

For each data symbol in order, the read side reads the eight words at
``B + 64 x sl(s)`` (the header and up to seven entries), then positions 0 to
N - 1 of its slot, and sends the data cells of its codewords on the LLR link.

LLR link
--------

A beat passes at a rising edge of ``clk`` at which ``llr_valid`` and
``llr_ready`` are both high. Once ``llr_valid`` is high, it and the beat's
fields stay unchanged until the beat passes, except that a core reset drops the
beat (see `Reset of one domain alone`_). ``llr_ready`` may change in any cycle
and may stay low for any time. The beats, their fields and the codewords that
are skipped and counted in ``SKIPPED_CODEWORDS`` are given in the
specification (Codewords and LLRs). A symbol whose NCP status is not 0 sends no
beat and counts no skipped codeword.

NCP port
--------

For every received symbol, a dropped one included, the slice sends one group of
``ncp_valid`` beats within one symbol period after the symbol's last
subcarrier. ``ncp_valid`` is high for one cycle per beat and has no ready. A
symbol decoded with status 0 and at least one entry gives one beat per entry,
in NCP order, with ``ncp_status`` = 0 and ``ncp_data`` holding the 24-bit
message with the codeword start at ``[12:0]`` and the profile identifier at
``[16:13]``. Any other symbol gives one beat with ``ncp_data`` = 0 and its
status. ``ncp_last`` marks the last beat of the group. The beats of a group
need not be in consecutive cycles.

Register port
-------------

The port uses a four-phase handshake. The master raises ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and holds all four until
``cfg_ack`` rises. Outside a bridge reset, ``cfg_rdata`` and ``cfg_error``
change only at the edge at which ``cfg_ack`` rises, so they are valid while
``cfg_ack`` is high. The master then drops ``cfg_req``, and ``cfg_ack`` falls
at the second ``cfg_clk`` edge that samples ``cfg_req`` low. The master raises
the next request after it has seen ``cfg_ack`` low. A write, and any access answered with ``cfg_error``,
returns ``cfg_rdata`` = 0. The slice serves one access at a time, and a write
has taken effect before its ``cfg_ack`` rises.

With ``clk`` at 1 ns, ``cfg_ack`` rises at the Nth ``cfg_clk`` edge that
samples ``cfg_req`` high, counting the first such edge as the first. For any
access other than a table command it is the 5th or 6th edge with ``cfg_clk``
at 4 ns, and the 5th at 10 ns. At 4 ns it is the 6th when the edges of the two
clocks are apart. It is the 5th when they nearly coincide and the ``cfg_clk``
period varies within its uncertainty, because both synchronizers can then
resolve a cycle early. A table command (a ``TABLE_CMD`` write that is not
refused) adds its SRAM access and any wait behind the readers of that SRAM.
With the SRAM free it is answered at the 7th edge at 4 ns. At 10 ns a commit or
a profile load is answered at the 5th edge and an estimate load at the 6th.
When the edges of the two clocks nearly coincide, an estimate commit at 10 ns
can be answered one edge later, and under the conditions given above for the
5th edge, a profile-table command at 4 ns or an estimate load at 10 ns one edge
earlier. A request also waits while the bank still finishes an earlier access.
``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are both low.

``cfg_error`` is set in these cases, and a refused access has no effect:

* an unmapped address, read or write (a read returns 0);
* a write to a read-only register (``ID`` and the three counters);
* a write that breaks a write rule (see `Write rules`_);
* a request that is already high when the bridge leaves its reset, or an
  access that a core reset interrupts (see `Register access and resets`_).

A read of a mapped address is never refused, and no read has a side effect.

Scan
----

In ``shift`` mode both clocks run at 100 MHz, and the tester holds
``scan_en`` at 1 while it shifts. The chains, their clocks and the inverting
scan outputs are given in the specification (Floorplan and clocking, Scan).
The chains are stitched after placement, so in the RTL ``scan_in`` is unused
and ``scan_out`` is 0.

Register map
============

Addresses are word addresses on ``cfg_addr``. Bits not listed read 0 and are
ignored on writes. Every register is in the ``clk`` domain and returns to the
reset value on a core reset. ``halted`` means ``CTRL.run`` = 0, and
``drained`` means that the input side is inactive and the estimator, the
deinterleaver, the demapper and the NCP decoder are idle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x444D0001
     - block identifier
   * - 0x001
     - ``CTRL``
     - RW
     - [0] ``run``, [1] ``fft_8k``
     - 0
     - run, 8K mode
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - [0] ``input_active``, [1] ``drained``, [2] ``overrun``, [3] ``ncp_error``,
       [7:4] sampled enables
     - 0x2 once idle
     - [2] and [3] are sticky and cleared by writing 1 to them, writes to the
       other bits are ignored. Bit 4 + p is the enable of profile p that the
       demapper sampled at the last data symbol header that it has taken,
       held at 1 until every cell of p sent before that header has been
       granted its code. [0] and [1] are one ``clk`` cycle behind their
       sources, [7:4] two, and [2] and [3] rise two cycles after their
       events.
   * - 0x003
     - ``TI_DEPTH``
     - RW
     - [5:0]
     - 1
     - time-interleaver depth, used as 1 when 0 is written (reads back 0)
   * - 0x004
     - ``FI_KEY``
     - RW
     - [12:0]
     - 0
     - frequency-interleaver key
   * - 0x005
     - ``EST_ALPHA``
     - RW
     - [2:0]
     - 2
     - time-averaging shift
   * - 0x006
     - ``PRBS_SEED``
     - RW
     - [12:0]
     - 1
     - pilot sequence seed, used as 1 when 0 is written (reads back 0)
   * - 0x007
     - ``PROFILE_EN``
     - RW
     - [3:0]
     - 0
     - profile enables, sampled by the demapper at each data symbol header
   * - 0x008
     - ``NCP_CONFIG``
     - RW
     - [3:0] ``blocks``, [12:8] ``iterations``
     - 0x800
     - NCP blocks per symbol, decoder iterations
   * - 0x010 + i
     - ``TAP_COEF`` i
     - RW
     - [11:0]
     - 0
     - signed filter coefficient c_i, for i below ``TAPS`` (8), higher
       addresses unmapped
   * - 0x020
     - ``OVERRUN_COUNT``
     - RO
     - [15:0]
     - 0
     - dropped data symbols, saturating at 0xFFFF
   * - 0x021
     - ``SKIPPED_CODEWORDS``
     - RO
     - [15:0]
     - 0
     - skipped codewords, saturating at 0xFFFF
   * - 0x022
     - ``NCP_ERROR_COUNT``
     - RO
     - [15:0]
     - 0
     - symbols with NCP status 1 or 3, saturating at 0xFFFF
   * - 0x030
     - ``TABLE_WORD``
     - RW
     - [8:0] ``word``, [9] ``table``
     - 0
     - table word for ``TABLE_CMD`` and ``TABLE_DATA``, table 0 estimates and
       1 profiles
   * - 0x031
     - ``TABLE_CMD``
     - WO
     - [0]
     - none
     - 1 commits the selected word register to the table, 0 loads the table
       word into it, reads return 0
   * - 0x038 to 0x03F
     - ``TABLE_DATA`` 0 to 7
     - RW
     - [31:0]
     - 0
     - piece i holds bits ``[32*i +: 32]`` of the selected table's word register

Every other address is unmapped. ``TI_DEPTH`` is at most 32 in 4K mode and 16
in 8K mode (specification, Deinterleaver store). A write of a larger value is
refused, and so is a ``CTRL`` write that sets ``fft_8k`` while ``TI_DEPTH`` is
above 16, so ``TI_DEPTH`` always lies within the range of the current mode.
The range is judged on bits [5:0], the bits that are kept. Every value of
``NCP_CONFIG`` has a defined outcome (specification, NCP decoder).

A table word is reached through its word register. To write word w, select it
in ``TABLE_WORD``, write the eight pieces and write ``TABLE_CMD`` = 1. To read
it, select it, write ``TABLE_CMD`` = 0 and read the pieces. Table words are
whole 256-bit words, so a piece that was not written goes into the table with
the word register's current contents. ``TABLE_CMD`` is answered only after the
SRAM access has finished, and after a load the pieces read the loaded word.
The table layouts are those of the specification (Channel estimate table,
Profile table).

The two word registers differ. The profile word register is used by the
register port alone and keeps its contents until the next piece write or load.
The estimate word register is also the estimator's prefetch buffer, so while
the slice runs a piece read returns whatever the prefetch last put there, and
pieces written while halted are lost once ``CTRL.run`` is set.

Write rules
-----------

A write that breaks a rule is refused with ``cfg_error`` and has no effect. The
rules are judged against the status as the bank sees it when it decodes the
access, which is the lag given for each ``STATUS`` bit in the register map.

.. list-table::
   :header-rows: 1

   * - Access
     - Allowed when
   * - write of ``CTRL`` that changes ``fft_8k`` or sets ``run`` from 0
     - halted and drained (a write that keeps both is always allowed), and
       ``TI_DEPTH`` at most 16 if the write sets ``fft_8k``
   * - write of ``TI_DEPTH``
     - halted and drained, and the value at most 32, or at most 16 while
       ``CTRL.fft_8k`` is set
   * - write of ``FI_KEY``, ``EST_ALPHA``, ``PRBS_SEED``, ``NCP_CONFIG`` or
       ``TAP_COEF``
     - halted and drained
   * - ``TABLE_CMD`` (commit or load) or ``TABLE_DATA`` write, estimate table
     - halted and drained
   * - ``TABLE_CMD`` commit, profile table, word w, profile p = w / 128
     - halted and drained, or p is not 0 and both ``PROFILE_EN`` bit p and
       ``STATUS`` bit 4 + p are 0
   * - ``TABLE_CMD`` load or ``TABLE_DATA`` write, profile table
     - always
   * - ``PROFILE_EN``, ``CTRL`` write that clears ``run`` and keeps
       ``fft_8k``, ``STATUS`` W1C, ``TABLE_WORD``
     - always

Profile 0 holds the marks (codes 13 to 15) of every profile, so it changes only
while the slice is halted and drained. A host that has just cleared
``CTRL.run`` polls ``STATUS.drained`` before it writes a locked register or
sets ``CTRL.run`` again, so a run always starts from an empty slice, with the
symbol ring, the estimator and the NCP decoder at their start. To change
profile p (1 to 3) while the slice runs, the host clears ``PROFILE_EN`` bit p,
polls ``STATUS`` until bit 4 + p is 0, and commits. The bit falls only after
the demapper has taken a header with p disabled and the last cell of p before
that header has been granted its code, so no cell of p reads a word that the
commit changes. With ``llr_ready`` low the wait lasts as long as the stall.
To enter 8K mode with a depth above 16, the host writes ``TI_DEPTH`` to 16 or
less first, and to leave 8K mode for a depth above 16 it writes ``CTRL``
first.

Reset of one domain alone
=========================

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core (``rst_n``)
     - Every core register returns to its reset value, the register map and
       both word registers included. The SRAM contents are kept. Every
       ``clk`` output is 0 from the fourth ``clk`` edge that samples ``rst_n``
       low, so a beat on the LLR link is dropped without passing and a
       codeword in progress ends without ``llr_last``. FFT input and
       ``llr_ready`` are ignored. Read data returned during the reset is
       discarded, and the internal reset outlasts the longest read latency, so
       no read requested before the reset returns after it. The slice forgets
       every symbol in the deinterleaver store and starts again at slot 0.
       The bridge keeps running and answers as given below.
   * - Register port (``cfg_rst_n``)
     - Only the bridge returns to idle, and ``cfg_ack``, ``cfg_rdata`` and
       ``cfg_error`` are 0 from the fourth ``cfg_clk`` edge that samples
       ``cfg_rst_n`` low. An access that the bank has already taken runs to
       its end once. The core, the registers and the tables are not touched
       otherwise, and traffic on the other ports goes on.

After a core reset the slice is halted, and the input side starts with the
first ``fft_sop`` that comes at least 256 cycles after ``CTRL.run`` is set
again, with symbol number 0.

Register access and resets
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``cfg_req`` high at the last edge of the bridge reset
     - ``cfg_ack`` rises with ``cfg_error`` once the core is out of reset, and
       the access is not forwarded. The handshake then completes normally.
   * - ``cfg_req`` raised in the first cycle after the bridge reset
     - normal access, forwarded once the bank has finished any access that it
       took before the bridge reset
   * - bridge reset during an access
     - ``cfg_ack`` goes low. The access is carried out at most once. If
       ``cfg_req`` is still high when the bridge leaves reset, the first row
       applies, and its error answer does not wait for the earlier access to
       finish in the bank.
   * - ``cfg_req`` raised while the core is in reset
     - The access waits and is carried out after the core reset, on registers
       at their reset values. When the request comes in the last cycles
       before the bridge has seen the reset, the next row applies instead.
   * - core reset during an access
     - ``cfg_ack`` rises with ``cfg_error`` once the core is out of reset. An
       access that the core finished just before its reset may still be
       answered normally within three ``cfg_clk`` cycles of the reset, and its
       write is then undone by the reset. An access ended with ``cfg_error``
       may have taken effect (a table commit may be in the SRAM, always as a
       whole word), and no access is ever carried out twice.
   * - core reset while ``cfg_ack`` is high
     - The answer stays until ``cfg_req`` falls.
   * - ``cfg_req`` raised in the first cycle after the core reset
     - normal access, answered once the bridge sees the core out of reset
   * - both resets together
     - The rows above apply to each reset as it ends. A request that is high
       when the bridge leaves reset is answered with ``cfg_error`` once the
       core is out of reset.

``cfg_ack`` never rises while the bridge is in reset, and never rises later
than three ``cfg_clk`` cycles into a core reset. The bridge learns of a core
reset only by seeing it, and the internal core reset lasts at least 19 ``clk``
cycles. With ``cfg_clk`` at 4 ns this is always seen. With a ``cfg_clk`` period
longer than the core reset, a reset during a forwarded access can pass unseen,
and the access then never gets an answer until a register-port reset.

Requests that meet
==================

The tables below give the outcome wherever two requests can meet on one
register, SRAM, port or store, and the unit that decides it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Decided in
   * - W1C write of ``STATUS.overrun`` or ``STATUS.ncp_error`` and the event
       that sets the bit, in the same cycle
     - The bit stays set, and the counter advances.
     - ``reg_bank``
   * - read of a counter at the edge at which it advances
     - The read returns the count before the event. A counter cannot be
       written.
     - ``reg_bank``
   * - read of ``STATUS`` while the slice changes state
     - Every bit of one read is taken at the same ``clk`` edge, with the lag
       given in the register map, and no read changes a bit.
     - ``reg_bank``
   * - port write of any other register
     - No hardware writes these registers, so nothing meets. The value stays
       as written until the next write or a core reset.
     - ``reg_bank``
   * - two register-port requests
     - Served one at a time in handshake order.
     - ``cfg_bridge``
   * - ``PROFILE_EN`` write and the demapper taking a data symbol header in
       the same cycle
     - The demapper takes the old enables. The new ones apply from the next
       header that it takes, and cells of earlier headers keep theirs. At the
       ports, a data symbol's header is taken after it returns on
       ``dil_rd_valid`` and before the symbol's first beat, so a write
       answered in that window applies to that symbol or to the next, and
       which is free. ``STATUS`` bits 7:4 show the sample in use.
     - ``demap_split``
   * - ``PROFILE_EN`` bit p cleared and a commit to profile p that follows
     - The commit is refused while ``STATUS`` bit 4 + p is 1. The bit falls
       two cycles after the later of the next header that the demapper takes
       and the code grant of the last cell of p sent before that header.
     - ``demapper``, ``reg_bank``
   * - ``TI_DEPTH`` and ``CTRL.fft_8k`` written one after the other
     - A write that would leave ``TI_DEPTH`` above the range of the mode is
       refused and changes neither register, whichever of the two comes
       second.
     - ``reg_bank``

Profile SRAMs
-------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Decided in
   * - two users on one profile SRAM in one cycle
     - One request a cycle per SRAM, granted by fixed priority: pilot unit,
       estimator, demapper, register port. The others wait, and the other SRAM
       can serve a different user in the same cycle. Each response comes
       exactly two cycles after its grant.
     - ``prof_arbiter``
   * - commit and a read of the same word
     - A read granted in a later cycle than the commit returns the committed
       word, and a read granted earlier the old word. Both are never granted
       in the same cycle.
     - ``prof_arbiter``
   * - table command and busy readers
     - The command waits as long as higher-priority requests keep its SRAM
       busy, and ``cfg_ack`` waits with it.
     - ``prof_arbiter``
   * - commit to profile 0 and the mark readers of the pilot unit and the
       estimator
     - Refused unless halted and drained. The mark readers run only from the
       setting of ``CTRL.run`` until the slice is drained again, so they never
       read a word that is changing.
     - ``reg_bank``
   * - commit to profile p (1 to 3) and the demapper
     - Codewords of p that the demapper meets after the header at which it
       sampled p disabled are skipped and counted, so they read nothing. A
       cell of p that passed the demapper's codeword split before that header
       reads the word at its code grant, and until that grant (in the split's
       output register or the lookup's two request registers, for as long as
       ``llr_ready`` stays low) it keeps ``STATUS`` bit 4 + p at 1, so the
       commit is refused. Every cell of p therefore reads the bit loading from
       before the commit, and another profile can be committed meanwhile.
     - ``demapper``, ``reg_bank``
   * - profile load or ``TABLE_DATA`` write while the slice runs
     - Allowed. A load is a read at the lowest priority, and a piece write
       changes only the word register.
     - ``prof_arbiter``

Estimate SRAMs
--------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Decided in
   * - table command or piece write and the estimator
     - Refused unless halted and drained. The estimator then uses neither its
       SRAMs nor the word register, and it starts only when ``CTRL.run`` is
       set, so the two never meet. Within the estimator the priority is
       window prefetch, time averaging, register port.
     - ``reg_bank``, ``estimator``
   * - ``TABLE_DATA`` read of the estimate table while the slice runs
     - Allowed. It returns the prefetch buffer, not a table word.
     - ``estimator``

Deinterleaver store and ports
-----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Decided in
   * - cell word and NCP result word for the write port in the same cycle
     - The cell word is written. The result word waits in a one-word holding
       register, and the NCP decoder waits behind it. A result word goes out
       in a cycle without a cell, and at most one subcarrier arrives every two
       cycles, so it waits at most one cycle. Cell addresses lie below B and
       result addresses from B on, so the two never write the same address.
     - ``dil_write``
   * - read and write of one data symbol's slot
     - The read side reads a data symbol only after its last cell word and
       its NCP header have left the write port, so every read of a data
       symbol comes in a later cycle than every write of it.
     - ``dil_write``, ``dil_read``
   * - write into a slot that is not yet read out
     - The arriving data symbol is dropped whole, as given in the
       specification (Deinterleaver store, Overrun). ``STATUS.overrun`` is
       set and ``OVERRUN_COUNT`` advances. With the back end halted by
       ``llr_ready`` low, the ring absorbs a stall of S - D data symbols before
       the first drop. The back end then resumes with the oldest symbol that
       is still held.
     - ``dil_write``
   * - read returns
     - Any latency from 2 to 8 cycles, varying per read, gives the same LLRs.
     - ``dil_return_buffer``
   * - back-to-back symbols
     - Accepted at the full rate with one idle cycle between subcarriers,
       including across a symbol boundary.
     - ``pilot_unit``
   * - ``CTRL.run`` cleared during a symbol
     - The symbol is finished and the run ends with it, even if ``run`` is
       set again before the symbol ends (such a write is refused anyway,
       because the slice is not drained).
     - ``pilot_unit``
