Reference model
===============

The reference model in ``model/`` is a Python package with one module per
unit and a top-level model, ``model/demod.py``, that chains the units one
received symbol at a time. It works on whole transactions: a symbol goes in as
N received values, and the model gives the LLR beats of every complete data
symbol, the NCP beats of every received symbol and the estimate table after
the last update. It is bit-exact with the RTL at those points and has no
notion of cycles. ``model/transmit.py`` builds the stimulus for it and records
what was sent. The testbench generator runs both and writes the vectors into
``tests/cases/``.

Every module uses Python integers for the data path. numpy is used only in
the transmitter, where the values are floating point until they are rounded
to the FFT port format.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``common``
     - ``rhu``, ``sat``, ``sat13``, bit reversal, class and code numbers, the
       profile table and estimate table layouts, cell word packing
   * - ``pilot``
     - pilot sequence, scattered-pilot phase, classes and raw estimates of one
       symbol
   * - ``estimator``
     - time averaging, frequency smoothing, reciprocal and channel-state
       weight
   * - ``equalizer``
     - one-tap equalization of a data or NCP cell into a cell word
   * - ``deinterleaver``
     - store addresses, result region, read-out order and cell numbering
   * - ``ncp``
     - NCP code, CRC-24, encoder for the transmitter, min-sum decoder, port
       beats and result words
   * - ``constellation``
     - QAM mapping of 1 to 12 bits, as the demapper expects it
   * - ``demapper``
     - codeword split, bit loading and LLRs of one data symbol
   * - ``registers``
     - register map and the rules that refuse an access
   * - ``demod``
     - the whole slice, ``run()``
   * - ``transmit``
     - tables, channel, noise and received symbols, ``make_case()``

Running the model
-----------------

``demod.run(config, prof_words, est_words, symbols)`` models one run of the
slice, from the first symbol after ``CTRL.run`` is set to the last symbol
given. ``prof_words`` and ``est_words`` are the 512 words of the profile table
and the estimate table as the register port would write them (word w, bit
``[255:0]``). ``symbols`` is a list with one entry per received symbol, each a
dictionary with ``re`` and ``im`` (N signed 16-bit integers each) and
``sync`` (the value of ``fft_sync`` at its first subcarrier).

.. list-table:: Configuration keys
   :header-rows: 1

   * - Key
     - Register field
     - Range
   * - ``fft_8k``
     - ``CTRL.fft_8k``
     - 0 or 1
   * - ``ti_depth``
     - ``TI_DEPTH``
     - 0 to 32 (4K), 0 to 16 (8K)
   * - ``fi_key``
     - ``FI_KEY``
     - 0 to 8191
   * - ``est_alpha``
     - ``EST_ALPHA``
     - 0 to 7
   * - ``prbs_seed``
     - ``PRBS_SEED``
     - 0 to 8191
   * - ``profile_en``
     - ``PROFILE_EN``
     - 4-bit mask, bit p enables profile p
   * - ``ncp_blocks``
     - ``NCP_CONFIG.blocks``
     - 0 to 15
   * - ``ncp_iterations``
     - ``NCP_CONFIG.iterations``
     - 0 to 31
   * - ``tap_coef``
     - ``TAP_COEF``
     - list of TAPS signed 12-bit integers, c_0 first

The result is a dictionary.

.. list-table:: Result of ``run()``
   :header-rows: 1

   * - Key
     - Contents
   * - ``data_symbols``
     - one entry per complete data symbol s (s + D - 1 below the number of
       received symbols), in order of s
   * - ``ncp_beats``
     - per received symbol, the list of ``ncp_`` port beats as
       ``(data, status, last)``
   * - ``est_words_after``
     - the 512 estimate words after every update of every received symbol
   * - ``classes``
     - per received symbol, the N class codes of stream A (0 data, 1 NCP,
       2 scattered pilot, 3 continual pilot, 4 excluded, 5 PLC)

A data symbol entry holds ``s``, ``ncp_status`` (the status field of its NCP
header), ``entries`` (the header's entries as ``(start, profile)``), the
number ``skipped_codewords`` by which ``SKIPPED_CODEWORDS`` advances for it,
and ``llr_beats``. Each beat is ``(data, count, first, last, profile)``, which
are the values of ``llr_data``, ``llr_count``, ``llr_first``, ``llr_last`` and
``llr_profile``.

For each received symbol r the model takes these steps in order:

#. The pilot unit model sets the scattered-pilot phase, classes every
   subcarrier and forms the raw estimates.
#. The estimator model smooths the table as it stands and gives the FIFO entry
   of every subcarrier. Then it applies the pilot updates of r in subcarrier
   order.
#. Every data and NCP cell is equalized with the FIFO entry of its subcarrier.
#. The NCP decoder model decodes the NCP cells of r, which gives the port
   beats and the result words.
#. Every subcarrier with s = r - (k mod D) >= 0 is written into a model of the
   store at the deinterleaver address, as its cell word or the void word, and
   the result words of r are written into the result region.
#. When s = r - D + 1 >= 0, data symbol s is complete. Its header, entries and
   data cells are read from the store and the demapper model gives its beats.

The store holds the ring of S slots, so a slot is overwritten only by a later
data symbol, as in the RTL. ``demod.slot_valid(marks, fft_8k)`` gives the
valid estimate slots for the profile-0 codes, for a testbench that checks only
the estimate words that the slice uses.

Transmitter
-----------

``transmit.make_case(config, prof_words, num_symbols, seed, channel='smooth',
snr_db=None, plan=None, level=0.62, pilot_gain=1.0, drift=0.0, sync=None)``
returns ``(symbols, sent)``. ``symbols`` is the list that ``run()`` takes.
The same seed gives the same case.

The transmitter classes every subcarrier of every received symbol with the
pilot unit model. It then builds each data symbol s from -(D - 1) to the last
received symbol in read order. Its data cells are the positions p = 0 to
N - 1 whose subcarrier k = bitrev(p XOR ``fi_key``) is a data cell in received
symbol s + (k mod D). The NCP entries of s split these cells into codewords
with the demapper's rule, and every cell of a codeword carries random bits at
the loading of its subcarrier in the codeword's profile. Cells outside a
codeword and cells of data symbols that are not complete carry random bits at
the loading of profile 0. Bit i of a cell, which the demapper returns as
LLR i, is bit i of the integer recorded for the cell. A cell is the
constellation point in units where 2048 is 1.0.

Received symbol r then gets the NCP cells of data symbol s = r from the NCP
encoder, BPSK pilots of amplitude ``pilot_gain`` from the pilot sequence
(+1 for w(k) = 0), random QPSK at PLC subcarriers and zero at excluded
subcarriers. Every value is multiplied by the channel H(k) and by ``level``,
complex Gaussian noise is added, and the result is rounded to Q1.15 and
saturated.

.. list-table:: Options of ``make_case()``
   :header-rows: 1

   * - Option
     - Meaning
   * - ``channel``
     - ``'unit'`` (H = 1), ``'flat'`` (one random complex gain of magnitude
       0.7 to 1.0) or ``'smooth'`` (a main path and two weak echoes within
       8 samples, scaled so that the largest \|H\| is 1)
   * - ``drift``
     - phase rotation of each path in cycles per symbol, so the channel
       changes slowly from symbol to symbol
   * - ``snr_db``
     - signal-to-noise ratio in dB of a unit-power cell at \|H\| = 1, or
       ``None`` for no noise
   * - ``plan``
     - ``None`` for codewords of 100 to 1499 cells in enabled profiles,
       ``'mixed'`` for some codewords in disabled profiles, profile
       identifiers above 3 and repeated starts, a list indexed by s, or a
       function ``plan(s, num_cells, rng)``, each giving ``(start, profile)``
       entries
   * - ``level``
     - scale of a unit cell at the FFT port
   * - ``sync``
     - ``fft_sync`` per received symbol, by default on every 128th symbol
       from symbol 0

The default level of 0.62 lies above the high end of the received level range
of the specification (section "Received level") for a rotated channel. At
\|H\| = 1 it keeps every point of every constellation inside full scale only
while the channel phase stays within 6 degrees of 0, 90, 180 or 270 degrees.
Cases at the low end of that range set the level (``level``) and
pass the same value to ``estimate_words``, so that the first symbols run on
estimates at that level too.

``sent`` has the key ``data``, with one entry per complete data symbol that
holds ``s``, ``entries``, the number of data cells ``cells`` and
``codewords``. A codeword holds ``start``, ``end``, ``profile``, ``skipped``
(profile above 3 or disabled), and per cell ``loading``, ``bits`` and
``subcarriers``. ``sent`` also holds ``ncp`` (the entries sent in each
received symbol), ``channel`` (H per received symbol and subcarrier) and
``classes``.

The helpers build the rest of a case:

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``default_taps(taps=12)``
     - a Hann-shaped low-pass of TAPS coefficients in Q1.11 that sum to 2048
   * - ``make_profiles(fft_8k, loading, excluded, continual, plc)``
     - the 512 profile words from four bit loadings (a code per subcarrier or
       one for all), excluded ranges ``(low, high)``, continual pilot
       subcarriers and a PLC band ``(start, count)``, with the marks in
       profile 0
   * - ``default_profiles(fft_8k, seed)``
     - excluded band edges of 148 (4K) or 296 (8K) subcarriers, a notch and
       two short excluded runs, a PLC band of 8 or 16 subcarriers between
       continual pilots, 20 or 40 more continual pilots, and loadings of
       256-QAM, 4096-QAM, one random loading per block of 64 subcarriers, and
       a random loading per subcarrier that includes zero bits and codes 13
       to 15
   * - ``estimate_words(channel, fft_8k, level)``
     - the estimate table of a channel, level x H(k) in Q1.15 per slot (the
       even subcarrier of the slot in 8K mode)
   * - ``zero_estimates()``
     - an estimate table of zeros

Limits
------

The model covers the function of a run and nothing of its timing. It has no
cycles, latencies or stalls, so ``llr_ready`` never holds the back end, no data
symbol is dropped, and ``STATUS.overrun`` and ``OVERRUN_COUNT`` are not
modelled. It has no resets and no register port, and it models exactly one run
over the symbols given, so the start rules of a run (the 256-cycle wait, a
halt within a symbol) are left to the testbench. ``profile_en`` and the tables stay fixed for the whole run,
so the rules that refuse a table write while running belong to
``model/registers.py`` alone. The testbench compares whole data symbols, which
lets it check runs in which the RTL drops a symbol against the model's list.
