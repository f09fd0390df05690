// Unit testbench of the register port, register bank and profile table arbiter
`timescale 1ps/1ps

module tb_registers;

  localparam int TAPS = 8;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h001;
  localparam logic [11:0] STATUS     = 12'h002;
  localparam logic [11:0] TI_DEPTH   = 12'h003;
  localparam logic [11:0] PROFILE_EN = 12'h007;
  localparam logic [11:0] OVERRUN    = 12'h020;
  localparam logic [11:0] TABLE_WORD = 12'h030;
  localparam logic [11:0] TABLE_CMD  = 12'h031;
  localparam logic [11:0] TABLE_DATA = 12'h038;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   phase_ps;
  int   errors = 0;

  always #500 clk = ~clk;

  int   cfg_half_ps;

  initial begin
    if (!$value$plusargs("phase=%d", phase_ps)) phase_ps = 1370;
    if (!$value$plusargs("cfg_half=%d", cfg_half_ps)) cfg_half_ps = 2000;
    #(phase_ps);
    forever #(cfg_half_ps) cfg_clk = ~cfg_clk;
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
  logic              demap_idle = 1'b1;
  logic              ncp_idle = 1'b1;
  logic              overrun_event = 1'b0;
  logic              skipped_codeword_event = 1'b0;
  logic              ncp_error_event = 1'b0;
  logic [3:0]        demap_sampled_en = '0;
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
  logic              demap_req_valid = 1'b0;
  logic [8:0]        demap_req_word = '0;
  logic [5:0]        demap_req_nibble = '0;
  logic              demap_req_grant;
  logic              demap_rsp_valid;
  logic [3:0]        demap_rsp_code;
  logic              scan_en = 1'b0;

  reset_sync #(.STRETCH(16)) u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset_out (rst)
  );

  cfg_bridge u_bridge (.*);

  reg_bank #(.TAPS(TAPS)) u_bank (.*);

  prof_arbiter u_arb (.*);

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

  task automatic write_expect(input logic [11:0] address, input logic [31:0] wdata, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    cfg_access(1'b1, address, wdata, rdata, error);
    if (error !== error_expected)
      fail($sformatf("write %03h=%08h: error %b, expected %b", address, wdata, error, error_expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    cfg_access(1'b0, address, 32'd0, rdata, error);
    if (error !== error_expected || rdata !== expected)
      fail($sformatf("read %03h: %08h error %b, expected %08h error %b", address, rdata, error, expected,
                     error_expected));
  endtask

  // Activity counters
  int captures = 0;
  int profile_writes = 0;

  always @(negedge clk) begin
    if (u_bank.capture) captures++;
    if (|u_arb.ram_write) profile_writes++;
  end

  // Profile table shadow, updated at the grant of each commit
  logic [255:0] shadow [512];
  logic         shadow_known [512];

  initial begin
    for (int i = 0; i < 512; i++) shadow_known[i] = 1'b0;
  end

  always @(negedge clk) begin
    if (u_arb.table_grant && u_arb.table_commit) begin
      shadow[u_arb.table_word]       = u_arb.word_register;
      shadow_known[u_arb.table_word] = 1'b1;
    end
  end

  // Port rules during reset
  logic    bridge_reset_before = 1'b0;
  logic    ack_before = 1'b0;
  realtime core_reset_start = 0;
  int      late_acks = 0;

  realtime request_start = 0;
  logic    reset_seen_at_request = 1'b0;

  always @(posedge rst) core_reset_start = $realtime;

  always @(posedge cfg_req) begin
    request_start = $realtime;
    reset_seen_at_request = u_bridge.core_reset_seen;
  end

  always @(negedge cfg_clk) begin
    if (bridge_reset_before && u_bridge.rst && cfg_ack) fail("cfg_ack high during bridge reset");
    if (cfg_ack && !ack_before && rst) begin
      if ($realtime - core_reset_start > 6 * cfg_half_ps) fail("cfg_ack rose during core reset");
      else late_acks++;
    end
    bridge_reset_before = u_bridge.rst;
    ack_before = cfg_ack;
  end

  // Handshake latency in cfg_clk cycles, from cfg_req rising to cfg_ack rising
  int latency_count = 0;
  int latency_min = 1000;
  int latency_max = 0;
  logic latency_on = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_req && !cfg_ack) latency_count++;
    if (cfg_ack && latency_count != 0) begin
      if (latency_on && latency_count < latency_min) latency_min = latency_count;
      if (latency_on && latency_count > latency_max) latency_max = latency_count;
      latency_count = 0;
    end
    if (!cfg_req) latency_count = 0;
  end

  // Arbiter checker
  typedef struct packed {
    logic       valid;
    logic [8:0] word;
    logic [5:0] nibble;
  } grant_t;

  logic   arbiter_check = 1'b0;
  grant_t mark_pipe [2];
  grant_t estmark_pipe [2];
  grant_t demap_pipe [2];
  int     contention_all = 0;
  int     table_waits = 0;
  int     responses = 0;
  logic [255:0] mark_expected [2];
  logic [255:0] estmark_expected [2];
  logic [255:0] demap_expected [2];

  function automatic logic [127:0] marks_of(input logic [255:0] word);
    logic [127:0] marks;
    for (int i = 0; i < 64; i++) begin
      case (word[4*i +: 4])
        4'd13:   marks[2*i +: 2] = 2'd1;
        4'd14:   marks[2*i +: 2] = 2'd2;
        4'd15:   marks[2*i +: 2] = 2'd3;
        default: marks[2*i +: 2] = 2'd0;
      endcase
    end
    return marks;
  endfunction

  function automatic logic [63:0] excluded_of(input logic [255:0] word);
    logic [63:0] excluded;
    for (int i = 0; i < 64; i++) excluded[i] = word[4*i +: 4] == 4'd13;
    return excluded;
  endfunction

  always @(negedge clk) begin
    logic est_expected;
    logic demap_expected_grant;
    logic table_expected;
    if (arbiter_check) begin
      // responses of grants two cycles back
      if (mark_rsp_valid !== mark_pipe[1].valid) fail("mark response timing");
      if (mark_pipe[1].valid && mark_rsp_marks !== marks_of(mark_expected[1])) fail("mark response data");
      if (estmark_rsp_valid !== estmark_pipe[1].valid) fail("estimator response timing");
      if (estmark_pipe[1].valid && estmark_rsp_excluded !== excluded_of(estmark_expected[1]))
        fail("estimator response data");
      if (demap_rsp_valid !== demap_pipe[1].valid) fail("demapper response timing");
      if (demap_pipe[1].valid && demap_rsp_code !== demap_expected[1][4*demap_pipe[1].nibble +: 4])
        fail("demapper response data");
      responses += int'(mark_rsp_valid) + int'(estmark_rsp_valid) + int'(demap_rsp_valid);

      // grants of this cycle
      est_expected = estmark_req_valid && !(mark_req_valid && mark_req_word[0] == estmark_req_word[0]);
      demap_expected_grant = demap_req_valid
                           && !(mark_req_valid && mark_req_word[0] == demap_req_word[0])
                           && !(estmark_req_valid && estmark_req_word[0] == demap_req_word[0]);
      table_expected = u_arb.table_pending
                     && !(mark_req_valid && mark_req_word[0] == u_arb.table_word[0])
                     && !(estmark_req_valid && estmark_req_word[0] == u_arb.table_word[0])
                     && !(demap_req_valid && demap_req_word[0] == u_arb.table_word[0]);
      if (mark_req_grant !== mark_req_valid) fail("mark grant");
      if (estmark_req_grant !== est_expected) fail("estimator grant");
      if (demap_req_grant !== demap_expected_grant) fail("demapper grant");
      if (u_arb.table_grant !== table_expected) fail("table port grant");
      if (mark_req_valid && estmark_req_valid && demap_req_valid && mark_req_word[0] == estmark_req_word[0]
          && mark_req_word[0] == demap_req_word[0]) contention_all++;
      if (u_arb.table_pending && !table_expected) table_waits++;
    end

    mark_pipe[1]        = mark_pipe[0];
    estmark_pipe[1]     = estmark_pipe[0];
    demap_pipe[1]       = demap_pipe[0];
    mark_expected[1]    = mark_expected[0];
    estmark_expected[1] = estmark_expected[0];
    demap_expected[1]   = demap_expected[0];
    mark_pipe[0]        = '{mark_req_grant, mark_req_word, 6'd0};
    estmark_pipe[0]     = '{estmark_req_grant, estmark_req_word, 6'd0};
    demap_pipe[0]       = '{demap_req_grant, demap_req_word, demap_req_nibble};
    mark_expected[0]    = shadow[mark_req_word];
    estmark_expected[0] = shadow[estmark_req_word];
    demap_expected[0]   = shadow[demap_req_word];
  end

  // Random requesters
  logic   requesters_on = 1'b0;
  int     word_choices [8] = '{0, 1, 2, 3, 130, 131, 257, 384};

  logic mark_granted = 1'b0;
  logic estmark_granted = 1'b0;
  logic demap_granted = 1'b0;

  always @(negedge clk) begin
    mark_granted    = mark_req_grant;
    estmark_granted = estmark_req_grant;
    demap_granted   = demap_req_grant;
  end

  always @(posedge clk) begin
    #100;
    if (!requesters_on) begin
      mark_req_valid    = 1'b0;
      estmark_req_valid = 1'b0;
      demap_req_valid   = 1'b0;
    end else begin
      if (!mark_req_valid || mark_granted) begin
        mark_req_valid = ($urandom % 100) < 25;
        mark_req_word  = 9'(word_choices[$urandom % 8]);
      end
      if (!estmark_req_valid || estmark_granted) begin
        estmark_req_valid = ($urandom % 100) < 45;
        estmark_req_word  = 9'(word_choices[$urandom % 8]);
      end
      if (!demap_req_valid || demap_granted) begin
        demap_req_valid  = ($urandom % 100) < 60;
        demap_req_word   = 9'(word_choices[$urandom % 8]);
        demap_req_nibble = 6'($urandom % 64);
      end
    end
  end

  // Status inputs and resets
  task automatic set_status(input logic active, input logic [3:0] idle, input logic [3:0] sampled);
    @(negedge clk);
    input_active     = active;
    estimator_idle   = idle[0];
    dil_idle         = idle[1];
    demap_idle       = idle[2];
    ncp_idle         = idle[3];
    demap_sampled_en = sampled;
    repeat (4) @(negedge clk);
  endtask

  task automatic pulse_events(input logic overrun, input logic skipped, input logic ncp_error);
    @(negedge clk);
    overrun_event          = overrun;
    skipped_codeword_event = skipped;
    ncp_error_event        = ncp_error;
    @(negedge clk);
    overrun_event          = 1'b0;
    skipped_codeword_event = 1'b0;
    ncp_error_event        = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic bridge_reset_pulse(input int low_cycles);
    cfg_rst_n = 1'b0;
    repeat (low_cycles) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_both_out_of_reset();
    while (rst || u_bridge.rst) @(negedge clk);
    repeat (20) @(negedge cfg_clk);
  endtask

  // Profile word setup and check through the register port
  task automatic stage_profile_word(input int word, input logic [255:0] value);
    write_expect(TABLE_WORD, 32'h200 | 32'(word), 1'b0);
    for (int i = 0; i < 8; i++) write_expect(TABLE_DATA + 12'(i), value[32*i +: 32], 1'b0);
  endtask

  task automatic load_profile_word(input int word, output logic [255:0] value);
    logic [31:0] rdata;
    logic        error;
    write_expect(TABLE_WORD, 32'h200 | 32'(word), 1'b0);
    write_expect(TABLE_CMD, 32'd0, 1'b0);
    for (int i = 0; i < 8; i++) begin
      cfg_access(1'b0, TABLE_DATA + 12'(i), 32'd0, rdata, error);
      if (error) fail("table data read error");
      value[32*i +: 32] = rdata;
    end
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Model-generated sequence
  task automatic run_cases(input string path);
    int          file;
    string       kind;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    int          f;
    int          count;
    logic [31:0] rdata;
    logic        error;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata_expected;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "S") begin
        void'($fscanf(file, "%d %d %d %d %d %h", a, b, c, d, e, f));
        set_status(a[0], {e[0], d[0], c[0], b[0]}, f[3:0]);
      end else if (kind == "E") begin
        void'($fscanf(file, "%d %d %d", a, b, c));
        pulse_events(a[0], b[0], c[0]);
      end else begin
        void'($fscanf(file, "%d %h %h %h %d", a, address, wdata, rdata_expected, e));
        cfg_access(a[0], address[11:0], wdata, rdata, error);
        count++;
        if (rdata !== rdata_expected || error !== e[0])
          fail($sformatf("case %0d: %s %03h %08h gave %08h/%b, model %08h/%b", count, a[0] ? "write" : "read",
                         address[11:0], wdata, rdata, error, rdata_expected, e[0]));
      end
    end
    $fclose(file);
    $display("model sequence: %0d accesses", count);
  endtask

  // Tests
  initial begin
    string       cases_path;
    logic [31:0] rdata;
    logic        error;
    logic [255:0] value;
    logic [255:0] loaded;
    logic [255:0] previous;
    int          caps;
    int          writes;
    int          outcome_ok;
    int          outcome_error;
    int          executed_on_error;
    int          reset_first;

    if (!$value$plusargs("cases=%s", cases_path)) cases_path = "cases.txt";

    repeat (10) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_both_out_of_reset();

    // reset values
    read_expect(ID, 32'h444D0001, 1'b0);
    read_expect(CTRL, 32'd0, 1'b0);
    read_expect(STATUS, 32'h2, 1'b0);
    read_expect(12'h003, 32'd1, 1'b0);
    read_expect(12'h005, 32'd2, 1'b0);
    read_expect(12'h006, 32'd1, 1'b0);
    read_expect(12'h008, 32'h800, 1'b0);
    read_expect(12'h01C, 32'd0, 1'b1);
    read_expect(12'h040, 32'd0, 1'b1);
    write_expect(ID, 32'd5, 1'b1);

    // TI_DEPTH range in each mode, and the mode change that would leave it out of range
    write_expect(TI_DEPTH, 32'd32, 1'b0);
    write_expect(TI_DEPTH, 32'd33, 1'b1);
    write_expect(TI_DEPTH, 32'hFFFF_FFFF, 1'b1);
    read_expect(TI_DEPTH, 32'd32, 1'b0);
    write_expect(CTRL, 32'h2, 1'b1);
    read_expect(CTRL, 32'd0, 1'b0);
    write_expect(TI_DEPTH, 32'd17, 1'b0);
    write_expect(CTRL, 32'h2, 1'b1);
    write_expect(TI_DEPTH, 32'hFFFF_FFD0, 1'b0);
    write_expect(CTRL, 32'h2, 1'b0);
    write_expect(TI_DEPTH, 32'd17, 1'b1);
    write_expect(TI_DEPTH, 32'd32, 1'b1);
    read_expect(TI_DEPTH, 32'd16, 1'b0);
    write_expect(TI_DEPTH, 32'd0, 1'b0);
    write_expect(CTRL, 32'h0, 1'b0);
    write_expect(TI_DEPTH, 32'd1, 1'b0);
    read_expect(CTRL, 32'd0, 1'b0);
    read_expect(TI_DEPTH, 32'd1, 1'b0);

    // model sequence
    latency_on = 1'b1;
    run_cases(cases_path);
    latency_on = 1'b0;
    $display("handshake: cfg_ack %0d to %0d cfg_clk edges after cfg_req", latency_min, latency_max);
    set_status(1'b0, 4'hF, 4'h0);

    // request high when the bridge leaves its reset
    wait_both_out_of_reset();
    write_expect(PROFILE_EN, 32'h3, 1'b0);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    caps = captures;
    cfg_write = 1'b1;
    cfg_addr  = PROFILE_EN;
    cfg_wdata = 32'hC;
    cfg_req   = 1'b1;
    cfg_rst_n = 1'b1;
    while (!cfg_ack) @(negedge cfg_clk);
    if (!cfg_error) fail("request held through bridge reset was not refused");
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge cfg_clk);
    if (captures != caps) fail("request held through bridge reset was forwarded");
    read_expect(PROFILE_EN, 32'h3, 1'b0);

    // access in the first cycle after the bridge reset ends
    bridge_reset_pulse(3);
    @(negedge u_bridge.rst);
    write_expect(PROFILE_EN, 32'h5, 1'b0);
    read_expect(PROFILE_EN, 32'h5, 1'b0);

    // access in the first cycle after the core reset ends, and one raised during it
    core_reset_pulse(3);
    @(negedge rst);
    write_expect(PROFILE_EN, 32'h6, 1'b0);
    read_expect(PROFILE_EN, 32'h6, 1'b0);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    fork
      write_expect(PROFILE_EN, 32'h9, 1'b0);
      begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    read_expect(PROFILE_EN, 32'h9, 1'b0);

    // core reset in each phase of a handshake
    outcome_ok = 0;
    outcome_error = 0;
    executed_on_error = 0;
    reset_first = 0;
    for (int k = 0; k < 60; k++) begin
      int  delay_ps;
      int  kind;
      logic [31:0] answer;
      wait_both_out_of_reset();
      kind = k % 3;
      delay_ps = 700 + k * 1230;
      value = random_word();
      if (kind != 2) begin
        stage_profile_word(4 + k, value);
        previous = shadow[4 + k];
      end
      caps = captures;
      writes = profile_writes;
      @(negedge cfg_clk);
      fork
        begin
          repeat (3) @(negedge cfg_clk);
          if (kind == 1) begin
            demap_req_word  = 9'(4 + k);
            demap_req_valid = 1'b1;
          end
          if (kind == 2) cfg_access(1'b0, ID, 32'd0, answer, error);
          else cfg_access(1'b1, TABLE_CMD, 32'd1, answer, error);
        end
        begin
          #(delay_ps);
          core_reset_pulse(3);
        end
      join
      demap_req_valid = 1'b0;
      wait_both_out_of_reset();
      caps = captures - caps;
      writes = profile_writes - writes;
      if (caps > 1 || writes > 1) fail($sformatf("core reset case %0d ran the access twice", k));
      if (!error && caps != 1) fail($sformatf("core reset case %0d answered without running", k));
      if (core_reset_start < request_start) begin
        // A request that the bridge sees only after the reset status waits and runs on the reset bank.
        if (reset_seen_at_request && error) fail($sformatf("core reset case %0d: request during reset refused", k));
        reset_first++;
      end else if (!error && kind != 2 && writes != 1) fail($sformatf("core reset case %0d lost its commit", k));
      if (!error && kind == 2 && answer !== 32'h444D0001) fail($sformatf("core reset case %0d read %08h", k, answer));
      if (error) outcome_error++;
      else outcome_ok++;
      if (error && writes == 1) executed_on_error++;
      if (kind != 2 && core_reset_start > request_start) begin
        load_profile_word(4 + k, loaded);
        if (writes == 1 && loaded !== value) fail($sformatf("core reset case %0d: committed word wrong", k));
        if (writes == 0 && shadow_known[4 + k] && loaded !== previous)
          fail($sformatf("core reset case %0d: word changed without commit", k));
      end
      read_expect(ID, 32'h444D0001, 1'b0);
    end
    $display("core reset sweep: %0d answered (%0d with the reset ahead of the request), %0d ended with cfg_error (%0d of them had written), %0d late acks",
             outcome_ok, reset_first, outcome_error, executed_on_error, late_acks);

    // bridge reset in each phase of a handshake
    outcome_ok = 0;
    outcome_error = 0;
    executed_on_error = 0;
    for (int k = 0; k < 60; k++) begin
      int  delay_ps;
      logic [31:0] answer;
      logic [3:0]  enable_before;
      logic [3:0]  enable_after;
      logic [31:0] readback;
      logic        readback_error;
      wait_both_out_of_reset();
      delay_ps = 300 + k * 970;
      enable_before = 4'(k);
      write_expect(PROFILE_EN, 32'(enable_before), 1'b0);
      caps = captures;
      @(negedge cfg_clk);
      fork
        begin
          repeat (3) @(negedge cfg_clk);
          cfg_access(1'b1, PROFILE_EN, 32'(~enable_before), answer, error);
        end
        begin
          #(delay_ps);
          bridge_reset_pulse(3);
        end
      join
      wait_both_out_of_reset();
      caps = captures - caps;
      cfg_access(1'b0, PROFILE_EN, 32'd0, readback, readback_error);
      enable_after = readback[3:0];
      if (readback_error) fail("PROFILE_EN read after bridge reset");
      if (caps > 1) fail($sformatf("bridge reset case %0d ran the access twice", k));
      if ((caps == 1) != (enable_after == ~enable_before))
        fail($sformatf("bridge reset case %0d: captures %0d but PROFILE_EN %h", k, caps, enable_after));
      if (!error && caps != 1) fail($sformatf("bridge reset case %0d answered without running", k));
      if (error) outcome_error++;
      else outcome_ok++;
      if (error && caps == 1) executed_on_error++;
    end
    $display("bridge reset sweep: %0d answered, %0d ended with cfg_error (%0d of them had run)",
             outcome_ok, outcome_error, executed_on_error);

    // arbiter priority with table traffic while running
    wait_both_out_of_reset();
    set_status(1'b0, 4'hF, 4'h0);
    for (int i = 0; i < 8; i++) begin
      value = random_word();
      for (int j = 0; j < 8; j++) value[4*(8*j) +: 4] = 4'(13 + (i + j) % 3);
      stage_profile_word(word_choices[i], value);
      write_expect(TABLE_CMD, 32'd1, 1'b0);
    end
    write_expect(PROFILE_EN, 32'h1, 1'b0);
    write_expect(CTRL, 32'h1, 1'b0);
    set_status(1'b1, 4'h0, 4'h1);
    requesters_on = 1'b1;
    repeat (3) @(negedge clk);
    arbiter_check = 1'b1;
    for (int k = 0; k < 40; k++) begin
      int word;
      word = word_choices[k % 8];
      if (word >= 128) begin
        value = random_word();
        stage_profile_word(word, value);
        write_expect(TABLE_CMD, 32'd1, 1'b0);
        load_profile_word(word, loaded);
        if (loaded !== value) fail($sformatf("running commit to word %0d not read back", word));
      end else begin
        write_expect(TABLE_WORD, 32'h200 | 32'(word), 1'b0);
        write_expect(TABLE_CMD, 32'd1, 1'b1);
        load_profile_word(word, loaded);
        if (loaded !== shadow[word]) fail($sformatf("running load of word %0d", word));
      end
    end
    arbiter_check = 1'b0;
    requesters_on = 1'b0;
    $display("arbiter: %0d responses checked, %0d cycles with three requesters on one SRAM, %0d table waits",
             responses, contention_all, table_waits);
    if (contention_all == 0 || table_waits == 0) fail("arbiter contention not reached");

    // saturating counter
    set_status(1'b0, 4'hF, 4'h0);
    write_expect(CTRL, 32'h0, 1'b0);
    core_reset_pulse(3);
    wait_both_out_of_reset();
    @(negedge clk);
    overrun_event = 1'b1;
    repeat (65540) @(negedge clk);
    overrun_event = 1'b0;
    repeat (4) @(negedge clk);
    read_expect(OVERRUN, 32'hFFFF, 1'b0);
    read_expect(STATUS, 32'h6, 1'b0);
    write_expect(STATUS, 32'h4, 1'b0);
    read_expect(STATUS, 32'h2, 1'b0);

    if (errors == 0) $display("PASS tb_registers phase=%0d cfg_half=%0d", phase_ps, cfg_half_ps);
    else $display("FAIL tb_registers phase=%0d cfg_half=%0d: %0d errors", phase_ps, cfg_half_ps, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_registers: time-out");
    $finish;
  end

endmodule
