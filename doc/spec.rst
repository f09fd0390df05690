==========================================
demod_slice: downstream OFDM demodulator
==========================================

The slice takes one downstream OFDM channel from the chip's shared FFT engine,
estimates and equalizes the channel, writes the equalized cells to the chip's
deinterleaver memory, reads them back in deinterleaved order, and sends 6-bit
LLRs to the LDPC decoder. The chip carries five copies, one per OFDM channel.
The block is flat, built on ASAP7 at 1.0 GHz with four ``fakeram7_256x256``
SRAMs behind the wrapper ``sram_256x256``.

Port timing, the register map and the outcome of colliding requests are given
in the interface description. This document gives the
function, the number formats and the memory layouts that the Python model in
``model/`` follows bit for bit.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Contents
   * - ``clk``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - 30 ps, 8 ps
     - data path, the four SRAMs, the register bank
   * - ``cfg_clk``
     - 4.0 ns (``func``), 10 ns (``shift``)
     - 120 ps, 8 ps
     - register-port bridge

The two clocks are asynchronous. Each domain has an active-low reset input
(``rst_n``, ``cfg_rst_n``) that is brought in through a two-flop synchronizer
and then used synchronously, because the ASAP7 scan flop has no asynchronous
reset. The core reset synchronizer holds the internal reset for 16 cycles after
the synchronized input rises, which is longer than the longest read latency of
the deinterleaver memory (8 cycles). ``rst_n`` must be held low for at least
three ``clk`` cycles to be seen, and ``cfg_rst_n`` for three ``cfg_clk``
cycles.

A core reset returns every core register, the register bank included, to its
reset value and leaves the SRAM contents alone. A register-port reset returns
only the bridge to idle. The reset of each domain alone, and its effect on a
register access in flight, is given in the interface description.

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is held at 1.
There are 16 scan chains: 15 on ``clk`` and one on ``cfg_clk``.

Subcarriers and symbols
=======================

A symbol has N subcarriers, N = 4096 in 4K mode and 8192 in 8K mode
(``CTRL.fft_8k``). The FFT engine delivers every subcarrier of a symbol in
order, k = 0 to N - 1, with at least one idle cycle between two subcarriers.
``fft_sop`` is asserted with k = 0. Symbols can follow back to back. The slice
has no flow control toward the FFT engine, and the FFT engine always delivers
whole symbols.

When ``CTRL.run`` is set, the input side starts at the next ``fft_sop`` and
numbers the received symbols r = 0, 1, 2 and so on. When ``CTRL.run`` is
cleared, the input side finishes the symbol in progress and then ignores the
input.

Received values ``fft_re`` and ``fft_im`` are signed 16-bit numbers with 15
fraction bits (Q1.15).

Received level
--------------

The received level L of a subcarrier is the amplitude of a unit-power cell on
it at the FFT port, as a fraction of full scale (1.0 in Q1.15). Pilots are sent
at the power of a unit cell, so the smoothed estimate of the subcarrier has
\|S\| = 2^15 L, E = 2^30 L^2, and ``csw`` is 64 L^2 rounded to the nearest
integer, at most 63.

The slice accepts L from 0.365 to 0.583 (-8.8 to -4.7 dBFS) at every
subcarrier in use, which is ``csw`` 9 to 22. This window of 4.1 dB must hold
the tilt and ripple of the channel as well as the gain error of the FFT engine
and the stages ahead of it.

The high end keeps every point of every bit loading inside full scale when
there is no noise, at any channel phase. The channel rotates each cell, so at a
phase other than 0, 90, 180 or 270 degrees one part of a point at the FFT port
can reach up to the point's whole amplitude times L. The largest amplitude is
that of the 2048-QAM corner (63 + 31j) x 50 / 2048 = 1.538 + 0.757j, which is
1.714, so L must stay at or below 1 / 1.714 = 0.583. Above it, clean cells can
clip at the port, and some of their LLRs can then come out zero or of the wrong
sign. At L = 0.649 and 45 degrees, for example, cells of 256- to 4096-QAM clip.
Profiles without 2048-QAM can go up to 1 over their own largest amplitude.

The low end is the lowest level at which the demapper gives a nonzero LLR to
every bit of every noise-free point. The weakest bit lies half a spacing from
its decision boundary (t = 1 or -1, v = 32 or -32 in `LLR arithmetic`_), where
its LLR is rhu(32 ``csw``, 9) or rhu(-32 ``csw``, 9). Both are nonzero from
``csw`` = 9 on, that is for 64 L^2 >= 8.5 and L >= 0.365. Below the low end
these LLRs round to zero, for one sign at ``csw`` 8 and for both from 7 down,
where BPSK and QPSK cells give only zero LLRs and the inner bits of every other
loading lose their information. Below L = 0.088 (-21.1 dBFS) ``csw`` is 0 and
every LLR of the cell is zero. The NCP decoder scales the weights of
each block by a power of two and decodes down to ``csw`` 1 (see `Demap`_).

.. list-table::
   :header-rows: 1

   * - L
     - Full scale
     - ``csw``
     - Note
   * - 0.988
     - -0.1 dBFS
     - 63
     - ``csw`` saturates above
   * - 0.62
     - -4.2 dBFS
     - 25
     - default level of the transmitter model, above the high end for a
       rotated channel
   * - 0.583
     - -4.7 dBFS
     - 22
     - high end
   * - 0.365
     - -8.8 dBFS
     - 9
     - low end
   * - 0.088
     - -21.1 dBFS
     - 1
     - ``csw`` is 0 below

Subcarrier classes
------------------

Each subcarrier k of received symbol r gets one class. The class is decided in
this order:

#. The code of profile 0 at subcarrier k (see `Profile table`_) is 13, 14 or
   15: the class is excluded, continual pilot or PLC.
#. k mod 128 equals the scattered-pilot phase of the symbol: scattered pilot.
#. The subcarrier is among the first ``NCP_CONFIG.blocks`` x 48 subcarriers
   that reached this step in the symbol: NCP cell.
#. Otherwise: data cell.

The scattered-pilot phase is 0 for a symbol that starts with ``fft_sync``
asserted, and otherwise the previous symbol's phase plus one, modulo 128. The
first symbol after ``CTRL.run`` is set has phase 0 if ``fft_sync`` is low. This
follows the diagonal structure of the scattered pilots in the DOCSIS 3.1
physical layer specification (section on scattered pilots), with a fixed
spacing of 128 subcarriers in both modes.

Pilot values
------------

Pilots are BPSK. The pilot sign at subcarrier k is bit w(k) of a 13-bit
Fibonacci LFSR with the polynomial x^13 + x^12 + x^11 + x^8 + 1, after the
pilot-sequence generator of the DOCSIS 3.1 physical layer specification. The
register is loaded with ``PRBS_SEED`` (zero is replaced by 1) at k = 0 of every
symbol, w(k) is its most significant bit, and it advances once per subcarrier
whatever the class. The new bit shifted in at the least significant end is the
XOR of bits 12, 11, 10 and 7. The raw estimate at a pilot (continual or
scattered) is the received value with its sign set by the pilot:
Hr = Y if w(k) = 0, and Hr = sat16(-Y) per component if w(k) = 1.

Arithmetic conventions
======================

All arithmetic is in two's complement. Two operations are used at every
requantization:

* ``rhu(v, s)``, round half up: floor((v + 2^(s-1)) / 2^s) for s >= 1, and v
  for s = 0.
* ``satW(v)``: clamp v to the range of a W-bit signed number. ``sat13`` is the
  one exception: it clamps to [-4095, 4095], so that -4096 stays free for the
  void word of the deinterleaver store.

Channel estimate table
======================

The estimate table holds 4096 slots, one per 50 kHz. Slot j covers subcarrier
j in 4K mode and subcarriers 2j and 2j + 1 in 8K mode. Each slot holds T_j, two
signed 16-bit numbers in Q1.15, at bits ``[32*i +: 32]`` of its word with the
real part in the low half. Slot j lives in word w = j / 8 (integer division) at
i = j mod 8. Even words are in ``est_ram0`` and odd words in ``est_ram1``, at
SRAM address w / 2.

Time averaging
--------------

At every pilot (continual or scattered) of symbol r, in subcarrier order, slot
j = slot(k) is updated per component:

    T_j = sat16(T_j + rhu(Hr - T_j, ``EST_ALPHA``))

Frequency smoothing
-------------------

Slot j is valid unless every subcarrier that it covers is excluded. The window
value of a slot is W_j = sat14(rhu(T_j, 2)) per component. Let v(0) to v(V-1)
be the valid slots in ascending order. For the valid slot v(m), with
the signed 12-bit coefficients c_0 to c_(TAPS-1) of ``TAP_COEF`` (TAPS = 8 in
this build, see `Filter length`_):

    A = sum over i of c_i x W_v(clamp(m + i - (TAPS/2 - 1), 0, V - 1))

    S_j = sat16(rhu(A, 9))

per component. An invalid slot has S_j = 0, and so has a late slot, a valid
slot near the lower band edge whose filter reaches the highest 32 subcarriers
(estimator specification, section "Late slots"). Equalization of symbol r uses the
smoothed estimates of the table as it stands after every update of symbols
before r and before any update of symbol r.

Filter length
-------------

The filter length ``TAPS`` is a parameter of ``demod_slice`` from 8 to 16 (even),
with ``LANES`` = TAPS/2 multiply-accumulate lanes and window read ports, so the
estimator finishes one valid slot every two cycles at any length. The plan
started at 12 and set the length at the first synthesis to the value whose
estimated placed count comes nearest 50,000 cells. The first full synthesis at
12 taps gave about 97,000 cells with 16,700 flops, so every allowed length lands
well above 50,000, and the smallest, 8, is nearest. Each step of two taps
moves about 4,000 cells (one lane, one read port of the window and one pair of
coefficient registers). The build therefore uses TAPS = 8. The run records give
the counts.

Reciprocal and channel-state weight
-----------------------------------

With E = S_re^2 + S_im^2 (unsigned, at most 2^31), let z be the position of the
leading one of E (z = 0 for E = 0 or 1). The 12-bit normalized value is
e = E >> (z - 11) for z >= 11 and E << (11 - z) otherwise. Then:

* ``recip_mant`` = min(4095, rhu(2^23 / e)) with the division exact, that is
  floor((2^24 / e + 1) / 2). For E = 0 it is 4095.
* ``recip_shift`` = z.
* ``csw`` = min(63, rhu(E, 24)).

``csw`` measures the power of the estimate in units of 1/64 of full-scale
power, so a subcarrier at received level L (see `Received level`_) has ``csw``
close to 64 L^2. Every LLR of the cell scales with it.

Equalizer
---------

For a data or NCP cell with received value Y and the estimate of its slot:

    P_re = Y_re S_re + Y_im S_im,  P_im = Y_im S_re - Y_re S_im

    X = sat13(rhu(P x ``recip_mant``, ``recip_shift`` + 1))

per component. X is in Q2.11, so a cell of unit amplitude reads 2048. The cell
word is ``{csw[5:0], X_im[12:0], X_re[12:0]}``.

Profile table
=============

The profile table holds a 4-bit code for each of four profiles and each of
8192 subcarriers. Profile p occupies words 128p to 128p + 127, and word
128p + (k / 64) holds the code of subcarrier k at bits ``[4*(k mod 64) +: 4]``.
Even words are in ``prof_ram0`` and odd words in ``prof_ram1``, at SRAM address
w / 2. In 4K mode only the first 64 words of each profile are used.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - data subcarrier loaded with zero bits
   * - 1 to 12
     - data subcarrier with that many bits per cell (BPSK to 4096-QAM)
   * - 13
     - excluded
   * - 14
     - continual pilot
   * - 15
     - PLC

The marks (codes 13 to 15) are taken from profile 0 alone. In profiles 1 to 3
a code of 13 to 15 is read as zero bits.

Deinterleaver store
===================

The store is the slice's region of 2^18 cells in the chip's deinterleaver
memory. It holds a ring of S data-symbol slots of N cells, with S = 63 in 4K
mode and S = 31 in 8K mode, and after them the NCP result region at
B = S x N (258048 or 253952).

Time interleaving has depth D = max(1, ``TI_DEPTH``), at most 32 in 4K mode and
16 in 8K mode. Subcarrier k of received symbol r carries a cell of data symbol
s = r - (k mod D). Its frequency position is p(k) = bitrev_n(k) XOR
(``FI_KEY`` mod N), where n = log2 N. Every subcarrier of received symbol r with
s >= 0 is written exactly once, at address sl(s) x N + p(k), where sl(s) = s mod
S. A data cell is written as its cell word. Every other class is written as the
void word 0x00001000, whose real part (-4096) no cell word can hold.

The NCP decoder writes the result of received symbol r into 64 words at
B + 64 x sl(r). Word 0 is the header and the entries follow it.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - [1:0]
     - status: 0 decoded, 1 CRC failed, 2 no NCP, 3 not converged
   * - header
     - [7:4]
     - number of entries (0 to 7)
   * - entry
     - [12:0]
     - start: index of the codeword's first cell among the symbol's data cells
   * - entry
     - [16:13]
     - profile identifier

Data symbol s is complete once every subcarrier of received symbol s + D - 1
and the header of symbol s have been written. The read side takes data symbols
in order. For each one that is complete and not dropped, it reads the header
and entries and then positions p = 0 to N - 1 of its slot, and skips void
words. The remaining cells, in that order, are the symbol's data cells, with
index c = 0, 1, 2 and so on. The cell at position p came from subcarrier
k = bitrev_n(p XOR (``FI_KEY`` mod N)).

Overrun
-------

At the first subcarrier of received symbol r, if r minus the oldest data symbol
that has not been read out completely is S or more, data symbol r is dropped.
Every write of its cells and of its NCP result is suppressed, the read side
skips it, ``STATUS.overrun`` is set and ``OVERRUN_COUNT`` advances. Symbols
never mix in a slot, and a codeword never spans symbols, so a drop never cuts a
codeword. With the back end halted by ``llr_ready`` low, the ring absorbs a stall
of S - D symbols (31 symbols of 8.192 us at D = 32 in 4K mode) before the
first drop.

At the ports, the decision is taken 15 cycles after the ``fft_sop`` of r is at
the port. A data symbol counts as read out from the fourth cycle after its last
position returns on ``dil_rd_valid``, and a dropped one from the third cycle
after the data symbol before it counts.

Codewords and LLRs
==================

The entries of data symbol s split its data cells into codewords. The entries
are taken in order, and an entry is kept only if its start is above the start
of every entry kept before it. A kept entry covers cells from its start up to
the next kept entry's start, and the last one up to the symbol's last data
cell. Cells before the first start are dropped. For example, starts 10, 5 and
20 give two codewords, cells 10 to 19 and cells 20 to the end, and the entry
with start 5 covers nothing and is not counted anywhere. The
demapper samples ``PROFILE_EN`` when it starts a data symbol. A codeword whose
profile identifier is above 3 or whose profile is not enabled is skipped, and
``SKIPPED_CODEWORDS`` advances. If the header status is not 0, no cell of the
symbol is sent.

Every cell of a sent codeword gives one beat on the LLR link, with
``llr_count`` equal to the bit loading b of its subcarrier in the codeword's
profile (0 to 12), ``llr_first`` on the first cell, ``llr_last`` on the last,
and ``llr_profile`` equal to the profile. LLR i of the beat is at
``llr_data[6*i +: 6]`` for i < b, and the rest of ``llr_data`` is zero.

The demapper's LLR arithmetic is given in `Demapper`_.

Floorplan and clocking
======================

The block is a strip between the FFT engine to the north and the
deinterleaver memory to the south. Cells move across its short height, while
the estimator's traffic runs along its length between the two estimate SRAMs.

Sizes
-----

The core is sized from the synthesized cell area with scan flops at 52%
starting utilization, counting the SRAMs. At ``TAPS`` = 8, with both banks
of the NCP block store, the standard cells take 14,497 um2 and the four SRAMs
11,172 um2, so the core needs 49,363 um2. A 3:1 die then measures
395.28 x 131.76 um (52,082 um2) with a core of 390.96 x 126.36 um in 468 rows
(51.96%). The SRAMs are 84 um tall and stand flush with the north core edge,
which leaves a channel of 42 um along the south edge where rows still get
taps.

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - From (um)
     - To (um)
     - Contents
   * - C0
     - 2.16
     - 20.37
     - register bridge and bank, reset synchronizers, ``cfg_`` and scan-in pins
   * - ``est_ram0``
     - 20.37
     - 57.62
     - SRAM (mirrored, pins east) with 2 um halos
   * - C1
     - 57.62
     - 166.89
     - estimator: window, lanes, prefetch, time averaging, reciprocal
   * - ``est_ram1``
     - 166.89
     - 204.14
     - SRAM (pins west)
   * - C2
     - 204.14
     - 250.98
     - pilot unit under the ``fft_`` pins, equalizer, deinterleaver write
       above the ``dil_wr_`` pins
   * - ``prof_ram0``
     - 250.98
     - 288.23
     - SRAM (mirrored, pins east)
   * - C3
     - 288.23
     - 327.25
     - profile arbiter and word register, NCP decoder
   * - ``prof_ram1``
     - 327.25
     - 364.50
     - SRAM (pins west)
   * - C4
     - 364.50
     - 393.12
     - read return buffer, demapper, LLR skid buffer, ``dil_rd_`` pins south,
       ``llr_``, ``ncp_`` and ``scan_out[14:0]`` pins east

The logic columns keep the plan's proportions (14, 84, 36, 30 and 22) of the
width that the four SRAM columns leave. The placer is free inside the core,
so the columns describe where the connectivity pulls each unit rather than
fences.

Power grid
----------

M1 and M2 carry the row rails. M5 straps at a 5.4 um pitch cross every SRAM and
land on its M4 supply pins. M6 and M7 straps join them to an M8 and M9 mesh at a
21.6 um pitch, whose M9 straps are the block's supply pins. Signals use M1 to
M7 only. The vias between M6 and M7 and between M8 and M9 use a cut pitch of
78 nm and 114 nm, because the stock via arrays break the cut spacing rules.

Clocking
--------

``clk`` enters on the north edge above C2 and ``cfg_clk`` on the west edge.
Port registers sit in C0, C2 and C4, far apart, and sign-off holds each of
them within 50 ps (5% of the period) of the mean arrival of all ``clk``
registers.

The tree stage (``flow/cts.tcl`` with ``flow/clock_spine.tcl``) builds the top
of the ``clk`` tree itself. A root buffer stands at mid-height in C2, and
repeaters at the inner edges of C1 and C3 carry a spine west and east. Each
logic column that holds ``clk`` registers gets one tap buffer at its centre,
and the near taps get padding buffers, so that every tap sits behind the same
number of spine stages (C2 two pads, C1 and C3 one, C4 none; C0 holds only
``cfg_clk`` registers after placement and gets no tap). The spine nets carry
a rule of double width and spacing on M4 to M7. The tree builder then buffers
each tap net and the net behind every clock gate, and ``cfg_clk`` from its
port.

The builder balances each net that it is given on its own, so the registers
behind a clock gate arrive later than the free registers of the same tap by
the gate and its own subtree (up to 184 ps in the flow run). The stage
therefore groups the registers by their entry into the tap (a gate's clock
pin, or the input of the tap's free-register tree) and brings every group's
mean arrival at the slow corner to within about 20 ps of the latest group's,
with delay buffers (``BUFx2``, ``BUFx4`` and the hold cells ``HB1`` to
``HB4``) ahead of the entry pin. This also keeps the port registers near the
mean, since most of them sit behind clock gates. The port registers are not
moved to ungated leaves, as the plan first asked, because 276 of the 354 are
behind RTL clock gates and the balanced groups already bring them inside the
window.

Each SRAM's clock pin is detached before the tree and hung afterwards on a
buffer of its own, fed from a free (ungated) net of the tree on the side that
its pins face, chosen so that the SRAM's clock leads the registers' mean by
about 60 ps. Every SRAM input needs 50 ps of hold, while the SRAM outputs
leave 218 ps after the edge, so the lead costs the SRAM inputs some setup
margin and saves most of their hold buffers.

The ECO stage on the routed database (``flow/eco.tcl``) changes the tree in
two ways. Leaf buffers that legalization left more than 25 um from the
median place of their registers, most of them across an SRAM, move back to
their registers, and registers more than 40 um from that place get a leaf
buffer of their own (``flow/clock_leaves.tcl``). And a gate group whose
registers capture setup misses gets its clock later by delay cells ahead of
the gate's clock pin, never by more than the setup slack of the paths that
the group launches (``flow/useful_skew.tcl``). On the fifth pass's routed
database that was the equalizer's third stage (``u_equalizer.g_gate[3]``),
whose paths come from the second stage in column C1 and are SLVT
throughout; the groups' means after routing spread from 413 to 481 ps at
SS, against 445 to 467 ps after the tree stage. Hold repair follows both
changes. The stage runs three times, each round on the previous round's
routed and extracted database. From the second round on, a group that
holds a port register keeps its clock, so that the port budgets still count
from the mean arrival. The third round moves no leaf buffer; it splits each
leaf whose register clock pins exceed 52 ps at TT (sign-off's clock slew
limit there is 60 ps) into groups at most 30 um long, the driver serving
the first and a buffer of the same cell, fed from the same net, each other
group, so that every register keeps the same number of buffers to the root
(``flow/eco_targets.tcl``).

Scan
----

Every flop except the first stages of the synchronizers is an ``SDFH`` scan
flop, whose ``QN`` output inverts the chain. The chains are stitched by
location after global placement: fifteen ``clk`` chains in horizontal bands of
equal count, each running west to east from ``scan_in[i]`` to
``scan_out[i]`` (about 1,116 flops each), and one ``cfg_clk`` chain of 98
flops that starts and ends on the west edge.

.. include:: spec/estimator.rst
.. include:: spec/pilot_equalizer.rst
.. include:: spec/deinterleaver_demapper.rst
.. include:: spec/ncp.rst
.. include:: spec/registers.rst
.. include:: spec/internal.rst
.. include:: spec/model.rst
