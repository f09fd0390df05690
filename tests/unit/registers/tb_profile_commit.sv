// Profile commits through the register port against cells waiting in the demapper
`timescale 1ps/1ps

module tb_profile_commit;

  localparam int TAPS = 8;

  localparam logic [11:0] CTRL       = 12'h001;
  localparam logic [11:0] STATUS     = 12'h002;
  localparam logic [11:0] PROFILE_EN = 12'h007;
  localparam logic [11:0] TABLE_WORD = 12'h030;
  localparam logic [11:0] TABLE_CMD  = 12'h031;
  localparam logic [11:0] TABLE_DATA = 12'h038;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   errors = 0;

  always #500 clk = ~clk;

  initial begin
    #1370;
    forever #2000 cfg_clk = ~cfg_clk;
  end

  // Design
  logic              rst_n = 1'b0;
  logic              cfg_rst_n = 1'b0;
  logic              rst;
  logic              cfg_req = 1'b0;
  logic              cfg_write = 1'b0;
  logic [11:0]       cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic              cfg_error;
  logic              bridge_req;
  logic              bridge_write;
  logic [11:0]       bridge_addr;
  logic [31:0]       bridge_wdata;
  logic              bank_ack;
  logic              bank_busy;
  logic              bank_in_reset;
  logic [31:0]       bank_rdata;
  logic              bank_error;
  logic              cfg_run;
  logic              cfg_fft_8k;
  logic [5:0]        cfg_ti_depth;
  logic [12:0]       cfg_fi_key;
  logic [2:0]        cfg_est_alpha;
  logic [12:0]       cfg_prbs_seed;
  logic [3:0]        cfg_profile_en;
  logic [3:0]        cfg_ncp_blocks;
  logic [4:0]        cfg_ncp_iterations;
  logic [TAPS*12-1:0] cfg_tap_coef;
  logic              input_active = 1'b0;
  logic              estimator_idle = 1'b1;
  logic              dil_idle = 1'b1;
  logic              demap_idle;
  logic              ncp_idle = 1'b1;
  logic              overrun_event = 1'b0;
  logic              skipped_codeword_event;
  logic              ncp_error_event = 1'b0;
  logic [3:0]        demap_sampled_en;
  logic              est_tp_piece_valid;
  logic [2:0]        est_tp_piece_index;
  logic [31:0]       est_tp_piece_data;
  logic [2:0]        est_tp_read_index;
  logic [31:0]       est_tp_read_piece;
  logic              est_tp_cmd_valid;
  logic              est_tp_cmd_commit;
  logic [8:0]        est_tp_cmd_word;
  logic              est_tp_cmd_done;
  logic              prof_tp_piece_valid;
  logic [2:0]        prof_tp_piece_index;
  logic [31:0]       prof_tp_piece_data;
  logic [2:0]        prof_tp_read_index;
  logic [31:0]       prof_tp_read_piece;
  logic              prof_tp_cmd_valid;
  logic              prof_tp_cmd_commit;
  logic [8:0]        prof_tp_cmd_word;
  logic              prof_tp_cmd_done;
  logic              mark_req_valid = 1'b0;
  logic [8:0]        mark_req_word = '0;
  logic              mark_req_grant;
  logic              mark_rsp_valid;
  logic [127:0]      mark_rsp_marks;
  logic              estmark_req_valid = 1'b0;
  logic [8:0]        estmark_req_word = '0;
  logic              estmark_req_grant;
  logic              estmark_rsp_valid;
  logic [63:0]       estmark_rsp_excluded;
  logic              demap_req_valid;
  logic [8:0]        demap_req_word;
  logic [5:0]        demap_req_nibble;
  logic              demap_req_grant;
  logic              demap_rsp_valid;
  logic [3:0]        demap_rsp_code;
  logic              scan_en = 1'b0;

  logic              cell_valid = 1'b0;
  logic              cell_ready;
  logic [1:0]        cell_kind = '0;
  logic [31:0]       cell_data = '0;
  logic [12:0]       cell_index = '0;
  logic [12:0]       cell_subcarrier = '0;
  logic              cell_last = 1'b0;
  logic              llr_valid;
  logic              llr_ready = 1'b0;
  logic [71:0]       llr_data;
  logic [3:0]        llr_count;
  logic              llr_first;
  logic              llr_last;
  logic [1:0]        llr_profile;

  reset_sync #(.STRETCH(16)) u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset_out (rst)
  );

  cfg_bridge u_bridge (.*);

  reg_bank #(.TAPS(TAPS)) u_bank (.*);

  prof_arbiter u_arb (.*);

  demapper u_demap (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cfg_profile_en        (cfg_profile_en),
    .cell_valid            (cell_valid),
    .cell_ready            (cell_ready),
    .cell_kind             (cell_kind),
    .cell_data             (cell_data),
    .cell_index            (cell_index),
    .cell_subcarrier       (cell_subcarrier),
    .cell_last             (cell_last),
    .demap_req_valid       (demap_req_valid),
    .demap_req_word        (demap_req_word),
    .demap_req_nibble      (demap_req_nibble),
    .demap_req_grant       (demap_req_grant),
    .demap_rsp_valid       (demap_rsp_valid),
    .demap_rsp_code        (demap_rsp_code),
    .llr_valid             (llr_valid),
    .llr_ready             (llr_ready),
    .llr_data              (llr_data),
    .llr_count             (llr_count),
    .llr_first             (llr_first),
    .llr_last              (llr_last),
    .llr_profile           (llr_profile),
    .demap_sampled_en      (demap_sampled_en),
    .skipped_codeword_event(skipped_codeword_event),
    .demap_idle            (demap_idle)
  );

  est_table_stub u_est (
    .clk        (clk),
    .rst        (rst),
    .piece_valid(est_tp_piece_valid),
    .piece_index(est_tp_piece_index),
    .piece_data (est_tp_piece_data),
    .read_index (est_tp_read_index),
    .read_piece (est_tp_read_piece),
    .cmd_valid  (est_tp_cmd_valid),
    .cmd_commit (est_tp_cmd_commit),
    .cmd_word   (est_tp_cmd_word),
    .cmd_done   (est_tp_cmd_done)
  );

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // Register port master
  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int wait_cycles;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 4000);
    if (!cfg_ack) fail($sformatf("no cfg_ack for address %03h", address));
    rdata = cfg_rdata;
    error = cfg_error;
    cfg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (cfg_ack && wait_cycles < 4000);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] wdata, input logic error_expected,
                              input string what);
    logic [31:0] rdata;
    logic        error;
    cfg_access(1'b1, address, wdata, rdata, error);
    if (error !== error_expected)
      fail($sformatf("%s: write %03h=%08h gave error %b, expected %b", what, address, wdata, error, error_expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    logic error;
    cfg_access(1'b0, address, 32'd0, value, error);
    if (error) fail($sformatf("read %03h refused", address));
  endtask

  // One profile word with the same code on all 64 subcarriers
  task automatic commit_profile(input int word, input logic [3:0] code, input logic error_expected,
                                input string what);
    logic [255:0] value;
    value = {64{code}};
    write_expect(TABLE_WORD, 32'h200 | 32'(word), 1'b0, what);
    for (int i = 0; i < 8; i++) write_expect(TABLE_DATA + 12'(i), value[32*i +: 32], 1'b0, what);
    write_expect(TABLE_CMD, 32'd1, error_expected, what);
  endtask

  task automatic status_expect(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_value(STATUS, value);
    if (value !== expected) fail($sformatf("%s: STATUS %02h, expected %02h", what, value, expected));
  endtask

  // STATUS bit 4 + p falls once nothing of profile p is left before its grant
  task automatic wait_profile_free(input int profile, input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_value(STATUS, value);
      polls++;
    end while (value[4 + profile] && polls < 50);
    if (value[4 + profile]) fail($sformatf("%s: STATUS bit %0d stays set", what, 4 + profile));
  endtask

  // Read-side stand-in: words into the demapper through its valid and ready
  logic [60:0] word_queue [$];
  logic        transferred = 1'b0;

  always @(posedge clk) transferred <= cell_valid & cell_ready;

  always @(negedge clk) begin
    if (rst) begin
      cell_valid = 1'b0;
    end else if (transferred || !cell_valid) begin
      if (word_queue.size() != 0) begin
        {cell_kind, cell_data, cell_index, cell_subcarrier, cell_last} = word_queue.pop_front();
        cell_valid = 1'b1;
      end else begin
        cell_valid = 1'b0;
      end
    end
  end

  task automatic send_header(input int entries);
    word_queue.push_back({2'd0, 32'(entries << 4), 13'd0, 13'd0, 1'b0});
  endtask

  task automatic send_entry(input int start, input int profile);
    word_queue.push_back({2'd1, 32'((profile << 13) | start), 13'd0, 13'd0, 1'b0});
  endtask

  // QPSK-like point at csw 63, the value does not change llr_count
  task automatic send_cell(input int index, input int subcarrier, input logic last);
    word_queue.push_back({2'd2, {6'd63, 13'd1448, 13'd1448}, 13'(index), 13'(subcarrier), last});
  endtask

  task automatic wait_sent();
    while (word_queue.size() != 0 || cell_valid) @(negedge clk);
    repeat (60) @(negedge clk);
  endtask

  // LLR beats
  logic [7:0] beat_queue [$];

  always @(posedge clk) begin
    if (llr_valid && llr_ready) beat_queue.push_back({llr_profile, llr_last, llr_first, llr_count});
  end

  task automatic expect_beats(input int count, input logic [1:0] profile, input int loading_first,
                              input int loading_rest, input string what);
    logic [7:0] beat;
    int waited;
    waited = 0;
    while (beat_queue.size() < count && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (beat_queue.size() < count) begin
      fail($sformatf("%s: %0d beats, expected %0d", what, beat_queue.size(), count));
      beat_queue.delete();
      return;
    end
    for (int i = 0; i < count; i++) begin
      beat = beat_queue.pop_front();
      if (beat !== {profile, 1'(i == count - 1), 1'(i == 0), 4'(i == 0 ? loading_first : loading_rest)})
        fail($sformatf("%s: beat %0d profile %0d last %b first %b llr_count %0d", what, i, beat[7:6], beat[5],
                       beat[4], beat[3:0]));
    end
  endtask

  // Commit grants against cells that still wait for their own grant
  int commits_granted = 0;

  always @(negedge clk) begin
    logic [1:0] profile;
    if (u_arb.table_grant && u_arb.table_commit) begin
      profile = u_arb.table_word[8:7];
      commits_granted++;
      if (u_demap.u_split.cell_valid && u_demap.u_split.cell_profile == profile)
        fail($sformatf("commit of word %0d granted with a cell of its profile in the split register",
                       u_arb.table_word));
      if (demap_req_valid && !demap_req_grant && demap_req_word[8:7] == profile)
        fail($sformatf("commit of word %0d granted with a request of its profile waiting", u_arb.table_word));
      if (u_demap.u_lookup.second_valid && u_demap.u_lookup.second_request[14:13] == profile)
        fail($sformatf("commit of word %0d granted with a second request of its profile waiting",
                       u_arb.table_word));
    end
  end

  // A stalled demapper holds 20 cells beyond its split (link 2, pipeline 10,
  // lookup queue 8), so cell 20 of the codeword stays in the split register.
  localparam int Cells = 21;

  initial begin
    repeat (10) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    while (rst || u_bridge.rst) @(negedge clk);
    repeat (20) @(negedge cfg_clk);

    // Tables while halted: profile 1 QPSK on words 128 and 129, profile 2 64-QAM
    commit_profile(128, 4'd2, 1'b0, "setup");
    commit_profile(129, 4'd2, 1'b0, "setup");
    commit_profile(256, 4'd6, 1'b0, "setup");
    write_expect(PROFILE_EN, 32'h3, 1'b0, "setup");
    write_expect(CTRL, 32'h1, 1'b0, "setup");

    // Last cell of a profile 1 codeword held in the split's output register
    llr_ready = 1'b0;
    send_header(1);
    send_entry(0, 1);
    for (int i = 0; i < Cells; i++) send_cell(i, i, i == Cells - 1);
    wait_sent();
    if (!(u_demap.u_split.cell_valid && u_demap.u_split.cell_profile == 2'd1))
      fail("split register: the case left no profile 1 cell in the split register");
    write_expect(PROFILE_EN, 32'h1, 1'b0, "split register");
    send_header(0);
    wait_sent();
    if (u_demap.u_split.demap_sampled_en[1]) fail("split register: the header was not taken");
    status_expect(32'h30, "split register, header taken");
    commit_profile(128, 4'd4, 1'b1, "split register, commit of profile 1");
    commit_profile(256, 4'd8, 1'b0, "split register, commit of profile 2 while profile 1 waits");
    llr_ready = 1'b1;
    expect_beats(Cells, 2'd1, 2, 2, "split register");
    wait_profile_free(1, "split register");
    status_expect(32'h12, "split register, drained");
    commit_profile(128, 4'd4, 1'b0, "split register, commit after the last grant");

    // Last cell of a codeword held at the lookup's request head, whose
    // prof_ram0 the mark reader keeps busy
    write_expect(PROFILE_EN, 32'h3, 1'b0, "request head");
    @(negedge clk);
    mark_req_word  = 9'd0;
    mark_req_valid = 1'b1;
    send_header(1);
    send_entry(0, 1);
    send_cell(0, 5, 1'b1);
    wait_sent();
    if (!(demap_req_valid && !u_demap.u_lookup.second_valid && demap_req_word == 9'd128))
      fail("request head: the case left no profile 1 request waiting at the head alone");
    write_expect(PROFILE_EN, 32'h1, 1'b0, "request head");
    send_header(0);
    wait_sent();
    status_expect(32'h30, "request head, header taken");
    commit_profile(128, 4'd6, 1'b1, "request head, commit of profile 1");
    @(negedge clk);
    mark_req_valid = 1'b0;
    expect_beats(1, 2'd1, 4, 4, "request head");
    wait_profile_free(1, "request head");

    // Profile 1 cell in the lookup's second request register, behind a
    // profile 2 cell that waits at the head as above
    write_expect(PROFILE_EN, 32'h7, 1'b0, "request register");
    @(negedge clk);
    mark_req_word  = 9'd0;
    mark_req_valid = 1'b1;
    send_header(2);
    send_entry(0, 2);
    send_entry(1, 1);
    send_cell(0, 0, 1'b0);
    send_cell(1, 64, 1'b1);
    wait_sent();
    if (!(u_demap.u_lookup.second_valid && u_demap.u_lookup.second_request[14:13] == 2'd1
          && demap_req_word[8:7] == 2'd2))
      fail("request register: the case left no profile 1 cell in the second request register");
    write_expect(PROFILE_EN, 32'h5, 1'b0, "request register");
    send_header(0);
    wait_sent();
    status_expect(32'h70, "request register, header taken");
    commit_profile(129, 4'd4, 1'b1, "request register, commit of profile 1");
    @(negedge clk);
    mark_req_valid = 1'b0;
    expect_beats(1, 2'd2, 8, 8, "request register, profile 2");
    expect_beats(1, 2'd1, 2, 2, "request register, profile 1");
    wait_profile_free(1, "request register");
    commit_profile(129, 4'd4, 1'b0, "request register, commit after the last grant");

    // The committed loading reaches the next codeword of profile 1
    write_expect(PROFILE_EN, 32'h3, 1'b0, "after the commits");
    send_header(1);
    send_entry(0, 1);
    send_cell(0, 3, 1'b0);
    send_cell(1, 70, 1'b1);
    wait_sent();
    expect_beats(2, 2'd1, 4, 4, "after the commits");

    repeat (100) @(negedge clk);
    if (beat_queue.size() != 0) fail($sformatf("%0d beats more than expected", beat_queue.size()));
    if (commits_granted == 0) fail("no commit granted while running");
    $display("profile commits: %0d commits granted", commits_granted);
    if (errors == 0) $display("PASS tb_profile_commit");
    else $display("FAIL tb_profile_commit: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_profile_commit: time-out");
    $finish;
  end

endmodule
