Register bank
=============

The register port is served by three units. The bridge ``cfg_bridge`` is the
whole ``cfg_clk`` domain. It runs the four-phase handshake of the port and
passes one access at a time to the register bank ``reg_bank`` in the ``clk``
domain. The bank holds the registers of the register map in the interface
description, applies the write rules and reaches both tables through their
table ports. The profile arbiter ``prof_arbiter`` holds the two profile SRAMs,
their fixed-priority arbiter and the profile word register.
``model/registers.py`` holds the register map, the reset values and the write
rules, and the testbench generators use it to predict every answer.

Bridge
------

The bridge registers ``cfg_req`` on every edge, reset included, so that it
knows the level of the request in the last cycle of its own reset. When it
sees a request and the bank is idle, it loads ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` straight from the port into the forwarded bus and raises
``bridge_req`` at the same edge. The bank's answer comes back as the level
``bank_ack`` with ``bank_rdata`` and ``bank_error`` held behind it. The bridge
copies the answer into ``cfg_rdata`` and ``cfg_error``, raises ``cfg_ack`` and
drops ``bridge_req`` at the same edge. ``cfg_ack`` falls in the cycle after the
bridge sees ``cfg_req`` low.

.. list-table:: Bridge states
   :header-rows: 1

   * - State
     - Waits for
     - Then
   * - ``Start``
     - one cycle after the bridge reset
     - ``Early`` if the request is high, else ``Idle``
   * - ``Early``
     - the bank out of reset
     - answers with ``cfg_error`` without forwarding (``Answer``), or returns
       to ``Idle`` if the request falls first
   * - ``Idle``
     - a request with ``bank_ack`` and ``bank_busy`` both low as synchronized
     - forwards the request (``Forward``)
   * - ``Forward``
     - ``bank_ack`` or ``bank_in_reset`` as synchronized
     - copies the bank's answer (``Answer``), or drops the request on a core
       reset (``Abort``)
   * - ``Abort``
     - the bank out of reset
     - answers with ``cfg_error`` (``Answer``)
   * - ``Answer``
     - ``cfg_req`` low
     - drops ``cfg_ack`` (``Idle``)

The bridge's reset synchronizer has a stretch of four cycles. The bridge
leaves reset after the seventh rising edge of ``cfg_clk`` that samples
``cfg_rst_n`` high, and a request that is high at that edge is answered with
``cfg_error``. The stretch is needed for the following case. When a bridge
reset begins, ``bridge_req`` falls, but the bank can still capture the request
that it saw during the two or three core cycles of its synchronizer. The bank
raises ``bank_busy`` at that capture, and the stretch makes sure that
``bank_busy`` has reached the bridge's synchronizer before the bridge can
forward again.

Crossing scheme
---------------

Every crossing is a level through a two-flop synchronizer (``sync_2ff``) or a
bus that is qualified by one of those levels. A qualified bus is held stable
from before its level rises until after the other side has taken it, so each
crossing path needs to settle within one core cycle, which the crossing
constraints bound.

.. list-table:: Crossings between the bridge and the bank
   :header-rows: 1

   * - Signal
     - Direction
     - Kind
     - Held stable
   * - ``bridge_req``
     - to ``clk``
     - level, synchronized in the bank
     - from the forward edge until the answer or a reset
   * - ``bridge_write``, ``bridge_addr[11:0]``, ``bridge_wdata[31:0]``
     - to ``clk``
     - bus qualified by ``bridge_req``, captured by the bank
     - from the forward edge until the next forward
   * - ``bank_ack``
     - to ``cfg_clk``
     - level, synchronized in the bridge
     - until the bank sees ``bridge_req`` low
   * - ``bank_busy``
     - to ``cfg_clk``
     - level, synchronized in the bridge
     - from the capture until the bank is idle and has seen the request low
   * - ``bank_in_reset``
     - to ``cfg_clk``
     - level, synchronized in the bridge
     - while the core is in reset, one cycle late
   * - ``bank_rdata[31:0]``, ``bank_error``
     - to ``cfg_clk``
     - bus qualified by ``bank_ack``, captured by the bridge
     - from the rise of ``bank_ack`` until the next access is answered

A few registers have no reset. The bridge's ``cfg_req`` register samples the
port through the bridge reset, as described above. The synchronizer flops on
both sides follow their inputs through every reset, so that a side that leaves reset sees
the other side's true level at once and never mistakes a reset value for a
dropped request or an idle bank. The forwarded bus and the bank's answer
register keep their values through a reset of their own side, because the
other side may be capturing them at the moment the reset begins. Their clock
gates therefore take no reset. The bank's capture register has no reset either,
because it is always written before it is read.

The bank's busy level is high during a core reset, so the bridge does not
forward to a bank in reset. The bridge also waits for both ``bank_ack`` and
``bank_busy`` to be low before it forwards, because the two synchronizers can
resolve the same edge one cycle apart.

Reset of one side
-----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset while the bridge is idle or answering
     - No effect on the bridge. An answer already on the port stays until
       ``cfg_req`` falls.
   * - Request raised while the bridge sees the core in reset
     - The request waits and is served after the core reset, on registers at
       their reset values.
   * - Core reset while a forwarded access is in the bank
     - The bridge drops ``bridge_req`` and answers with ``cfg_error`` once the
       core has left reset. If the bank had answered before the reset and the
       bridge saw ``bank_ack`` first, the normal answer is given, up to three
       ``cfg_clk`` cycles after the core reset began. The access may have taken
       effect (a table commit may be in the SRAM), and it never runs twice.
   * - Bridge reset at any point
     - ``cfg_ack`` falls. An access that the bank has captured runs to its end
       once. If ``cfg_req`` is still high when the bridge leaves reset, the
       bridge answers with ``cfg_error`` without forwarding.

After its own reset the bank starts in a state that waits for ``bridge_req``
low before it takes a request. The core reset lasts at least 19 core cycles,
which is longer than the bridge needs to see it and drop its request when
``cfg_clk`` runs at 250 MHz. The wait matters when the bridge is slower, and
the unit testbench shows it with ``cfg_clk`` at 100 MHz.

Bank
----

The bank takes one access through six states. It waits for the request low
after reset (``WaitLow``), captures the forwarded bus (``Idle``), registers the
address decode and the verdict of the write rules (``Select``), writes and
forms the read data (``Decode``), waits for the
table port on a table command (``TableWait``) and holds ``bank_ack`` until
``bridge_req`` falls (``Acknowledge``). Writes take effect at the end of the
``Decode`` cycle, and the answer register is loaded at the same edge, or at the
end of the cycle in which ``cmd_done`` arrives.

The status inputs are registered once on entry. ``drained`` is formed at that
register from the five inputs, and the events advance the counters one cycle
later. ``demap_sampled_en`` already leaves the demapper from a register, so
the sampled enables are two cycles behind the demapper when the bank reads
them. A sticky status bit that is set by an event in the cycle of its W1C
write stays set. The counters saturate at 65535 and are cleared only by a core
reset.

The write rules of the interface description are checked in ``Select``
against the registered status, one cycle before the write takes effect. Beyond them the bank refuses a write of
``TABLE_DATA`` while ``TABLE_WORD`` selects the estimate table unless the
slice is halted and drained, because the estimator's word register is also
its prefetch word buffer. For the same reason a read of an estimate piece
while the slice runs returns the prefetch buffer, not a table word.

The range of ``TI_DEPTH`` is judged against the current ``fft_8k``, and a
``CTRL`` write with ``fft_8k`` set against the current ``TI_DEPTH``. Both
registers start within range after a core reset, so ``dil_write`` never sees
a depth above 32 in 4K mode or above 16 in 8K mode. The model
(``model/registers.py``) applies the same two checks, and ``model/demod.py``
refuses a configuration outside the range.

The commit rule for profile p reads the demapper's state of two cycles
earlier, and the lag cannot let a commit through while a cell of p waits for
its code. Once the demapper reports p free with ``PROFILE_EN`` bit p at 0,
p stays free, because only a header that samples bit p at 1 can send another
cell of p. A ``PROFILE_EN`` write takes effect at the end of ``Decode``, and
the next access reaches ``Select`` at least two cycles later, after
``Acknowledge`` and ``Idle``, so the enables that the demapper's headers
sampled in those two cycles are the ones that the bank checks. While the
accepted commit waits for its grant, the bank is in ``TableWait`` and takes no
``PROFILE_EN`` write.

Each field drives its ``cfg_*`` output straight from its register. Every
register has its own clock gate enabled by its write, and the counters have
one each enabled by their event.

Table port
----------

``piece_valid`` and ``cmd_valid`` are one-cycle pulses from flops.
``piece_index`` and ``read_index`` come from the captured address,
``piece_data`` from the captured data, ``cmd_commit`` from bit 0 of the
captured data and ``cmd_word`` from ``TABLE_WORD``, so all of them are stable
for the whole access. The receiver holds a command until it is served and
answers it with one ``cmd_done`` pulse. The bank sends nothing else to that
port before ``cmd_done``. A read of ``TABLE_DATA`` samples ``read_piece`` in
the ``Decode`` cycle, two cycles after ``read_index`` has settled.

The decode register exists for timing. The read multiplexer gathers fields
from across the die, and with the address bus driving it directly the path
from the captured address to the answer register missed the 1 ns period by
308 ps on the global route's parasitics (run record "Clock tree and global
route of the retimed placement"). The extra state adds one core cycle to
every access. The verdict of the write rules is registered there too, because
with the rules read from the captured data in ``Decode`` the enables of the
register gates missed by 240 ps after the clock tree (run record "First pass
to GDS").

Profile arbiter
---------------

A request for word w goes to ``prof_ram0`` or ``prof_ram1`` by bit 0 of w, at
SRAM address w[8:1]. Each SRAM grants one request a cycle, to the first of the
pilot unit, the estimator, the demapper and the table port that asks for it,
so the pilot unit is always granted in its request cycle. Each SRAM's read word
is registered in the cycle after the access, and the response for the owner is
formed from that register.

.. list-table:: Arbiter timing
   :header-rows: 1

   * - Cycle
     - Step
   * - g
     - grant, SRAM enable, address and write data at the SRAM pins
   * - g + 1
     - SRAM read data registered
   * - g + 2
     - ``*_rsp_valid`` and the formatted response, or ``cmd_done``

A table command is held in the arbiter from its ``cmd_valid`` pulse until its
grant. A commit writes the word register into the SRAM at its grant. A load
reads the word, and the word register takes it at the end of the ``cmd_done``
cycle. Two requests never reach one SRAM in the same cycle. A read granted in
a later cycle than a commit of the same word returns the committed word, and a
read granted earlier returns the old one. A table command can wait for as long
as the three readers keep its SRAM busy, and the register port's answer waits
with it.

The word register is reset to zero by a core reset. Each of its eight pieces
has its own clock gate, enabled by a piece write or a load. The two read word
registers have no reset, because a response is taken only with its valid flag.

Ports
-----

.. list-table:: ``cfg_bridge``
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``cfg_clk``, ``cfg_rst_n``, ``scan_en``
     - in
     - register-port clock, its raw reset, clock-gate test enable
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - register port
   * - ``cfg_ack``, ``cfg_rdata[31:0]``, ``cfg_error``
     - out
     - register port, from flops
   * - ``bridge_req``, ``bridge_write``, ``bridge_addr[11:0]``, ``bridge_wdata[31:0]``
     - out
     - forwarded access, from flops
   * - ``bank_ack``, ``bank_busy``, ``bank_in_reset``, ``bank_rdata[31:0]``, ``bank_error``
     - in
     - bank answer and status

.. list-table:: ``reg_bank``
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - core clock, synchronous reset, clock-gate test enable
   * - ``bridge_req``, ``bridge_write``, ``bridge_addr[11:0]``, ``bridge_wdata[31:0]``
     - in
     - forwarded access
   * - ``bank_ack``, ``bank_busy``, ``bank_in_reset``, ``bank_rdata[31:0]``, ``bank_error``
     - out
     - answer and status, from flops
   * - ``cfg_run``, ``cfg_fft_8k``, ``cfg_ti_depth[5:0]``, ``cfg_fi_key[12:0]``, ``cfg_est_alpha[2:0]``, ``cfg_prbs_seed[12:0]``, ``cfg_profile_en[3:0]``, ``cfg_ncp_blocks[3:0]``, ``cfg_ncp_iterations[4:0]``, ``cfg_tap_coef[TAPS*12-1:0]``
     - out
     - configuration, from flops
   * - ``input_active``, ``estimator_idle``, ``dil_idle``, ``demap_idle``, ``ncp_idle``, ``overrun_event``, ``skipped_codeword_event``, ``ncp_error_event``, ``demap_sampled_en[3:0]``
     - in
     - status, registered on entry
   * - ``est_tp_piece_valid``, ``est_tp_piece_index[2:0]``, ``est_tp_piece_data[31:0]``, ``est_tp_read_index[2:0]``, ``est_tp_cmd_valid``, ``est_tp_cmd_commit``, ``est_tp_cmd_word[8:0]``
     - out
     - estimate table port, from flops
   * - ``est_tp_read_piece[31:0]``, ``est_tp_cmd_done``
     - in
     - estimate table port
   * - ``prof_tp_piece_valid``, ``prof_tp_piece_index[2:0]``, ``prof_tp_piece_data[31:0]``, ``prof_tp_read_index[2:0]``, ``prof_tp_cmd_valid``, ``prof_tp_cmd_commit``, ``prof_tp_cmd_word[8:0]``
     - out
     - profile table port, from flops
   * - ``prof_tp_read_piece[31:0]``, ``prof_tp_cmd_done``
     - in
     - profile table port

.. list-table:: ``prof_arbiter``
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - core clock, synchronous reset, clock-gate test enable
   * - ``mark_req_valid``, ``mark_req_word[8:0]``
     - in
     - pilot unit request
   * - ``mark_req_grant``, ``mark_rsp_valid``, ``mark_rsp_marks[127:0]``
     - out
     - grant in the request cycle, response two cycles later
   * - ``estmark_req_valid``, ``estmark_req_word[8:0]``
     - in
     - estimator request
   * - ``estmark_req_grant``, ``estmark_rsp_valid``, ``estmark_rsp_excluded[63:0]``
     - out
     - grant in the request cycle, response two cycles later
   * - ``demap_req_valid``, ``demap_req_word[8:0]``, ``demap_req_nibble[5:0]``
     - in
     - demapper request
   * - ``demap_req_grant``, ``demap_rsp_valid``, ``demap_rsp_code[3:0]``
     - out
     - grant in the request cycle, response two cycles later
   * - ``prof_tp_piece_valid``, ``prof_tp_piece_index[2:0]``, ``prof_tp_piece_data[31:0]``, ``prof_tp_read_index[2:0]``, ``prof_tp_cmd_valid``, ``prof_tp_cmd_commit``, ``prof_tp_cmd_word[8:0]``
     - in
     - table port
   * - ``prof_tp_read_piece[31:0]``, ``prof_tp_cmd_done``
     - out
     - combinational piece read, and one cycle two cycles after the grant

Verification
------------

The unit testbench in ``tests/unit/registers`` runs the bridge, the bank and
the arbiter with a stand-in for the estimator's table port, ``clk`` at 1 ns
and ``cfg_clk`` at 4 ns with three phase offsets, and once more with
``cfg_clk`` at 10 ns. ``make -C tests/unit/registers run`` builds it with
Verilator, writes a random sequence of about 4,000 accesses with the model's
answers and runs it. Every run checks the following:

* the reset values, and every answer of the model sequence, which covers the
  write rules, both tables, the counters and the status bits;
* ``TI_DEPTH`` writes of 32, 33, 63 and 16 in 4K mode (the last two with bits
  above [5:0] set) and of 17, 32 and 0 in 8K mode, and a ``CTRL`` write that
  sets ``fft_8k`` with ``TI_DEPTH`` at 32 and 17 (refused) and at 16
  (accepted);
* a request held high through a bridge reset (refused, not forwarded) and an
  access in the first cycle after each reset;
* 60 core resets swept across a table commit, a commit held behind the
  demapper and a read, and 60 bridge resets swept across a write, for at most
  one run of each access, an answer only for an access that ran, and the
  tables read back against the commits that reached the SRAM;
* ``cfg_ack`` never high in a bridge reset and never rising later than three
  ``cfg_clk`` cycles into a core reset;
* every grant of the arbiter against the fixed priority, and every response
  exactly two cycles after its grant, with random requests from the three
  readers and profile commits and loads through the register port while the
  slice runs;
* a counter driven past saturation and a W1C clear.

A second testbench, ``tb_profile_commit``, runs the bridge, the bank and the
arbiter with the real demapper, fed by a stand-in for the read side, and
``make run`` runs it after the first. Profile 1 starts as QPSK. The bench
leaves the last cell of a profile 1 codeword waiting for its code in three
places: in the split's output register with ``llr_ready`` low (a codeword of
21 cells, one more than the stalled demapper holds beyond its split), at the
lookup's request head while the mark reader keeps ``prof_ram0`` busy, and in
the second request register behind a waiting cell of profile 2. Each time it
clears ``PROFILE_EN`` bit 1, sends the next header and checks the following:

* ``STATUS`` still shows profile 1 in use (0x30, or 0x70 with profile 2
  enabled);
* a commit of profile 1 is refused, and in the first case a commit of the
  disabled profile 2 is accepted meanwhile;
* every beat of the codeword carries the old bit loading;
* the bit falls once the cell has been granted, a commit of profile 1 is then
  accepted, and the next codeword of profile 1 carries the new loading;
* at every commit grant, no cell of the committed profile waits in the split's
  output register or either request register.

Each of these design faults, put into a copy of the RTL, made the testbench
fail: the bank taking requests at once after reset (with ``cfg_clk`` at
10 ns), the bridge forwarding a request that was high through its reset, the
bridge ignoring the core reset status (with ``cfg_clk`` at 10 ns), the bridge
forwarding while the bank is busy, the answer register cleared by a core
reset, a changed reset value, a missing part of the profile commit rule, a
missing estimate piece rule, the demapper ranked above the estimator, and a
response one cycle early. So did each of these: the sampled enables without
the split's output register, without the request head, without the second
request register or without both request registers, a ``TI_DEPTH`` range
that ignores 8K mode or ends at 31 in 4K mode, and a ``CTRL`` check that is
missing or lets a depth of 17 into 8K mode.

Size
----

Counted with Yosys ``synth`` alone on each module, at ``TAPS`` = 12, and again
after mapping to the ASAP7 LVT cells at the slow corner (flops as
``DFFHQx4``, before scan replacement). Clock gates and SRAMs are counted as
instances.

.. list-table::
   :header-rows: 1

   * - Module
     - Generic cells
     - Mapped cells
     - Flops
     - Clock gates
   * - ``cfg_bridge``
     - 187
     - 191
     - 102
     - 2
   * - ``reg_bank``
     - 1,330
     - 996
     - 357
     - 25
   * - ``prof_arbiter``
     - 4,452
     - 3,697
     - 811
     - 10

The arbiter's flops are the two 256-bit read word registers, the 256-bit word
register and 43 control flops.
