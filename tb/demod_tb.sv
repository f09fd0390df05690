// Self-checking top-level testbench of demod_slice
`timescale 1ns / 1ps

module demod_tb;

  localparam int MaxSamples = 131072;
  localparam int MaxBeats = 131072;
  localparam int MaxNcpBeats = 8192;
  localparam int MaxSymbols = 160;
  localparam int MaxConfig = 64;
  localparam int Words = 512;

  // register map
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h001;
  localparam logic [11:0] RegStatus = 12'h002;
  localparam logic [11:0] RegTiDepth = 12'h003;
  localparam logic [11:0] RegFiKey = 12'h004;
  localparam logic [11:0] RegEstAlpha = 12'h005;
  localparam logic [11:0] RegPrbsSeed = 12'h006;
  localparam logic [11:0] RegProfileEn = 12'h007;
  localparam logic [11:0] RegNcpConfig = 12'h008;
  localparam logic [11:0] RegTapCoef = 12'h010;
  localparam int          Taps = 8;
  localparam logic [11:0] RegOverrunCount = 12'h020;
  localparam logic [11:0] RegSkippedCodewords = 12'h021;
  localparam logic [11:0] RegNcpErrorCount = 12'h022;
  localparam logic [11:0] RegTableWord = 12'h030;
  localparam logic [11:0] RegTableCmd = 12'h031;
  localparam logic [11:0] RegTableData = 12'h038;
  localparam logic [31:0] IdValue = 32'h444D0001;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        fft_valid = 1'b0;
  logic        fft_sop = 1'b0;
  logic        fft_sync = 1'b0;
  logic [15:0] fft_re = '0;
  logic [15:0] fft_im = '0;
  logic        dil_wr_valid;
  logic [17:0] dil_wr_addr;
  logic [31:0] dil_wr_data;
  logic        dil_rd_req;
  logic [17:0] dil_rd_addr;
  logic        dil_rd_valid;
  logic [31:0] dil_rd_data;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [71:0] llr_data;
  logic [3:0]  llr_count;
  logic        llr_first;
  logic        llr_last;
  logic [1:0]  llr_profile;
  logic        ncp_valid;
  logic [23:0] ncp_data;
  logic [1:0]  ncp_status;
  logic        ncp_last;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  demod_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .fft_valid    (fft_valid),
    .fft_sop      (fft_sop),
    .fft_sync     (fft_sync),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .dil_wr_valid (dil_wr_valid),
    .dil_wr_addr  (dil_wr_addr),
    .dil_wr_data  (dil_wr_data),
    .dil_rd_req   (dil_rd_req),
    .dil_rd_addr  (dil_rd_addr),
    .dil_rd_valid (dil_rd_valid),
    .dil_rd_data  (dil_rd_data),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_count    (llr_count),
    .llr_first    (llr_first),
    .llr_last     (llr_last),
    .llr_profile  (llr_profile),
    .ncp_valid    (ncp_valid),
    .ncp_data     (ncp_data),
    .ncp_status   (ncp_status),
    .ncp_last     (ncp_last),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_error    (cfg_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  dil_memory memory (
    .clk      (clk),
    .wr_valid (dil_wr_valid),
    .wr_addr  (dil_wr_addr),
    .wr_data  (dil_wr_data),
    .rd_req   (dil_rd_req),
    .rd_addr  (dil_rd_addr),
    .rd_valid (dil_rd_valid),
    .rd_data  (dil_rd_data)
  );

  // clocks
  // At the 1 ns core period every cfg_clk edge falls on a falling edge of clk,
  // so no cfg_clk edge meets a rising one, and the simulator spends no time
  // steps of its own on cfg_clk. Only the phase steps of the registers run
  // leave that grid for a while.
  real period_ns = 1.0;
  string test_name = "";
  int seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A phase step lengthens the next low phase of cfg_clk once.
  real cfg_shift_ns = 0.0;

  task automatic shift_cfg_clk(real delay_ns);
    cfg_shift_ns = delay_ns;
    wait (cfg_shift_ns == 0.0);
  endtask

  initial begin
    #(1.0);
    forever begin
      #(2.0) cfg_clk = ~cfg_clk;
      if (!cfg_clk && cfg_shift_ns != 0.0) begin
        #(cfg_shift_ns);
        cfg_shift_ns = 0.0;
      end
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // failure and watchdog
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  longint watchdog_cycles = 2000000;
  longint progress_cycle = 0;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) fail("watchdog: run limit reached");
    if (cycle - progress_cycle > 300000) fail("watchdog: no progress for 300000 cycles");
  end

  function automatic void progress();
    progress_cycle = cycle;
  endfunction

  // case data
  string case_name;
  string case_dir;
  int unsigned case_info [16];
  logic [43:0]  config_list [MaxConfig];
  logic [267:0] profile_list [Words];
  logic [267:0] estimate_list [Words];
  logic [267:0] estimate_after [Words];
  logic [32:0]  symbol_list [MaxSymbols];
  logic [31:0]  samples [MaxSamples];
  logic [79:0]  llr_beats [MaxBeats];
  logic [31:0]  llr_symbols [MaxSymbols];
  logic [79:0]  alternate_beats [MaxBeats];
  logic [31:0]  alternate_symbols [MaxSymbols];
  logic [79:0]  renewed_beats [MaxBeats];
  logic [31:0]  renewed_symbols [MaxSymbols];
  logic [26:0]  ncp_beats [MaxNcpBeats];
  logic [31:0]  ncp_symbols [MaxSymbols];

  int fft_8k;
  int symbol_size;
  int received_count;
  int data_count;
  int config_count;
  int profile_count;
  int estimate_count;
  int has_alternate;
  int has_renewed;
  int expected_ncp_errors;
  int interleaver_depth;
  int sample_base [MaxSymbols];
  int llr_base [MaxSymbols];
  int alternate_base [MaxSymbols];
  int renewed_base [MaxSymbols];
  int ncp_base [MaxSymbols];

  // profile and estimate contents as the bench expects them in the SRAMs
  logic [255:0] profile_image [Words];
  logic [255:0] estimate_image [Words];
  bit           profile_known [Words];
  bit           estimate_known [Words];

  task automatic load_case(string name);
    int total;
    case_name = name;
    case_dir = {"tests/cases/", name, "/"};
    foreach (case_info[i]) case_info[i] = 0;
    $readmemh({case_dir, "case.hex"}, case_info);
    fft_8k = int'(case_info[0]);
    symbol_size = fft_8k != 0 ? 8192 : 4096;
    received_count = int'(case_info[1]);
    data_count = int'(case_info[2]);
    config_count = int'(case_info[3]);
    profile_count = int'(case_info[4]);
    estimate_count = int'(case_info[5]);
    has_alternate = int'(case_info[6]);
    expected_ncp_errors = int'(case_info[8]);
    interleaver_depth = int'(case_info[9]);
    has_renewed = int'(case_info[10]);
    if (received_count == 0 || received_count > MaxSymbols || data_count > MaxSymbols) begin
      fail($sformatf("case %s: bad header", name));
    end

    if (config_count != 0) $readmemh({case_dir, "config.hex"}, config_list);
    if (profile_count != 0) $readmemh({case_dir, "profile.hex"}, profile_list);
    if (estimate_count != 0) begin
      $readmemh({case_dir, "estimate.hex"}, estimate_list);
      $readmemh({case_dir, "estimate_after.hex"}, estimate_after);
    end
    $readmemh({case_dir, "symbols.hex"}, symbol_list);
    $readmemh({case_dir, "llr_symbols.hex"}, llr_symbols);
    $readmemh({case_dir, "ncp_symbols.hex"}, ncp_symbols);

    total = 0;
    for (int r = 0; r < received_count; r++) begin
      sample_base[r] = total;
      total += int'(symbol_list[r][15:0]);
    end
    if (total > MaxSamples) fail($sformatf("case %s: too many samples", name));
    if (total != 0) $readmemh({case_dir, "samples.hex"}, samples);

    total = 0;
    for (int s = 0; s < data_count; s++) begin
      llr_base[s] = total;
      total += int'(llr_symbols[s][15:0]);
    end
    if (total > MaxBeats) fail($sformatf("case %s: too many LLR beats", name));
    if (total != 0) $readmemh({case_dir, "llr.hex"}, llr_beats);

    if (has_alternate != 0) begin
      $readmemh({case_dir, "alternate_symbols.hex"}, alternate_symbols);
      total = 0;
      for (int s = 0; s < data_count; s++) begin
        alternate_base[s] = total;
        total += int'(alternate_symbols[s][15:0]);
      end
      if (total > MaxBeats) fail($sformatf("case %s: too many alternate beats", name));
      if (total != 0) $readmemh({case_dir, "alternate.hex"}, alternate_beats);
    end

    if (has_renewed != 0) begin
      $readmemh({case_dir, "renewed_symbols.hex"}, renewed_symbols);
      total = 0;
      for (int s = 0; s < data_count; s++) begin
        renewed_base[s] = total;
        total += int'(renewed_symbols[s][15:0]);
      end
      if (total > MaxBeats) fail($sformatf("case %s: too many renewed beats", name));
      if (total != 0) $readmemh({case_dir, "renewed.hex"}, renewed_beats);
    end

    total = 0;
    for (int r = 0; r < received_count; r++) begin
      ncp_base[r] = total;
      total += int'(ncp_symbols[r]);
    end
    if (total > MaxNcpBeats) fail($sformatf("case %s: too many NCP beats", name));
    if (total != 0) $readmemh({case_dir, "ncp.hex"}, ncp_beats);
    $display("case %s: %0d received symbols, %0d data symbols, N = %0d", name, received_count, data_count,
             symbol_size);
  endtask

  // deinterleaver store limits
  int ring_slots;
  int result_base;
  longint store_data_writes = 0;
  longint store_result_writes = 0;

  // core reset window
  // Outputs are judged only once the core reset has surely taken effect and
  // until the 16-cycle stretch of the reset synchronizer is over.
  int reset_low_cycles = 0;
  int reset_guard = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
      reset_guard <= 18;
      if (reset_low_cycles >= 2) reset_seen <= 1'b1;
    end else begin
      reset_low_cycles <= 0;
      if (reset_guard != 0) reset_guard <= reset_guard - 1;
      else reset_seen <= 1'b0;
    end
  end

  // A gate-level run starts from random register states, so no output is judged before the first reset has acted.
  bit core_judged = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && reset_low_cycles >= 4) core_judged <= 1'b1;
  end

  wire core_quiet = (!rst_n && reset_low_cycles >= 4) || (rst_n && reset_seen && reset_guard > 1);
  wire core_settling = !rst_n || reset_guard != 0;

  always @(posedge clk) begin
    if (core_quiet) begin
      if (llr_valid) fail("llr_valid during core reset");
      if (ncp_valid) fail("ncp_valid during core reset");
      if (dil_wr_valid) fail("dil_wr_valid during core reset");
      if (dil_rd_req) fail("dil_rd_req during core reset");
    end
  end

  // deinterleaver port rules
  always @(posedge clk) begin
    if (core_judged && dil_wr_valid) begin
      if (int'(dil_wr_addr) < result_base) begin
        store_data_writes++;
        if (dil_wr_data[12:0] == 13'h1000 && dil_wr_data != 32'h0000_1000) begin
          fail($sformatf("cell word 0x%08x at 0x%05x has a real part of -4096", dil_wr_data, dil_wr_addr));
        end
        if (dil_wr_data[25:13] == 13'h1000) begin
          fail($sformatf("cell word 0x%08x at 0x%05x has an imaginary part of -4096", dil_wr_data, dil_wr_addr));
        end
      end else if (int'(dil_wr_addr) < result_base + 64 * ring_slots) begin
        store_result_writes++;
      end else begin
        fail($sformatf("write outside the store at 0x%05x", dil_wr_addr));
      end
    end
    if (core_judged && dil_rd_req) begin
      if (int'(dil_rd_addr) >= result_base + 64 * ring_slots) begin
        fail($sformatf("read outside the store at 0x%05x", dil_rd_addr));
      end
      // The read side fetches all seven entry words of a result area, so only data reads must hit written cells.
      if (!memory.written[dil_rd_addr] && int'(dil_rd_addr) < result_base) begin
        fail($sformatf("read of store address 0x%05x before any write to it", dil_rd_addr));
      end
    end
  end

  // LLR link rules
  logic        llr_held = 1'b0;
  logic [79:0] llr_held_beat;

  always @(posedge clk) begin
    logic [79:0] beat;
    beat = {llr_profile, llr_last, llr_first, llr_count, llr_data};
    if (core_judged && llr_held && !core_settling) begin
      if (!llr_valid) fail("llr_valid fell before llr_ready");
      if (beat != llr_held_beat) fail("LLR beat changed while llr_ready was low");
    end
    llr_held <= llr_valid && !llr_ready;
    llr_held_beat <= beat;
  end

  // outputs held between transfers
  function automatic void check_held(string port, logic [71:0] value, logic [71:0] last, logic transfer,
                                     string qualifier);
    if (!transfer && value != last) begin
      fail($sformatf("%s changed from 0x%0h to 0x%0h %s", port, last, value, qualifier));
    end
  endfunction

  logic [17:0] wr_addr_seen;
  logic [31:0] wr_data_seen;
  logic [17:0] rd_addr_seen;
  logic [71:0] llr_data_seen;
  logic [3:0]  llr_count_seen;
  logic        llr_first_seen;
  logic        llr_last_seen;
  logic [1:0]  llr_profile_seen;
  logic [23:0] ncp_data_seen;
  logic [1:0]  ncp_status_seen;
  logic        ncp_last_seen;

  always @(posedge clk) begin
    if (core_judged && !core_settling) begin
      check_held("dil_wr_addr", 72'(dil_wr_addr), 72'(wr_addr_seen), dil_wr_valid, "while dil_wr_valid was low");
      check_held("dil_wr_data", 72'(dil_wr_data), 72'(wr_data_seen), dil_wr_valid, "while dil_wr_valid was low");
      check_held("dil_rd_addr", 72'(dil_rd_addr), 72'(rd_addr_seen), dil_rd_req, "while dil_rd_req was low");
      check_held("llr_data", llr_data, llr_data_seen, llr_valid, "while llr_valid was low");
      check_held("llr_count", 72'(llr_count), 72'(llr_count_seen), llr_valid, "while llr_valid was low");
      check_held("llr_first", 72'(llr_first), 72'(llr_first_seen), llr_valid, "while llr_valid was low");
      check_held("llr_last", 72'(llr_last), 72'(llr_last_seen), llr_valid, "while llr_valid was low");
      check_held("llr_profile", 72'(llr_profile), 72'(llr_profile_seen), llr_valid, "while llr_valid was low");
      check_held("ncp_data", 72'(ncp_data), 72'(ncp_data_seen), ncp_valid, "while ncp_valid was low");
      check_held("ncp_status", 72'(ncp_status), 72'(ncp_status_seen), ncp_valid, "while ncp_valid was low");
      check_held("ncp_last", 72'(ncp_last), 72'(ncp_last_seen), ncp_valid, "while ncp_valid was low");
    end
    wr_addr_seen <= dil_wr_addr;
    wr_data_seen <= dil_wr_data;
    rd_addr_seen <= dil_rd_addr;
    llr_data_seen <= llr_data;
    llr_count_seen <= llr_count;
    llr_first_seen <= llr_first;
    llr_last_seen <= llr_last;
    llr_profile_seen <= llr_profile;
    ncp_data_seen <= ncp_data;
    ncp_status_seen <= ncp_status;
    ncp_last_seen <= ncp_last;
  end

  // LLR stream checker
  // Each data symbol must match one of up to three expected streams: the case
  // as loaded, the alternate profile enables and the renewed profile words. A
  // run moves through them in that order and never back, so a symbol is
  // matched against the stream of the symbol before it and the later ones.
  localparam int StreamLoaded = 0;
  localparam int StreamAlternate = 1;
  localparam int StreamRenewed = 2;

  bit      llr_armed = 1'b0;
  bit      drops_allowed = 1'b0;
  int      llr_symbol = 0;
  int      llr_index = 0;
  int      llr_stream = StreamLoaded;
  int      stream_floor = StreamLoaded;
  int      symbol_stream [MaxSymbols];
  int      missing_symbols = 0;
  int      missing_list [$];
  int      expected_skipped = 0;
  longint  llr_received = 0;
  realtime last_beat_time [MaxSymbols];
  int      ready_credit = 0;

  function automatic bit stream_present(int stream);
    case (stream)
      StreamLoaded: return 1'b1;
      StreamAlternate: return has_alternate != 0;
      default: return has_renewed != 0;
    endcase
  endfunction

  function automatic int symbol_beats(int s, int stream);
    case (stream)
      StreamAlternate: return int'(alternate_symbols[s][15:0]);
      StreamRenewed: return int'(renewed_symbols[s][15:0]);
      default: return int'(llr_symbols[s][15:0]);
    endcase
  endfunction

  function automatic int symbol_skipped(int s, int stream);
    case (stream)
      StreamAlternate: return int'(alternate_symbols[s][31:16]);
      StreamRenewed: return int'(renewed_symbols[s][31:16]);
      default: return int'(llr_symbols[s][31:16]);
    endcase
  endfunction

  function automatic logic [79:0] expected_beat(int s, int index, int stream);
    case (stream)
      StreamAlternate: return alternate_beats[alternate_base[s] + index];
      StreamRenewed: return renewed_beats[renewed_base[s] + index];
      default: return llr_beats[llr_base[s] + index];
    endcase
  endfunction

  function automatic string beat_text(logic [79:0] beat);
    return $sformatf("profile %0d last %0d first %0d count %0d data %018x", beat[79:78], beat[77], beat[76],
                     beat[75:72], beat[71:0]);
  endfunction

  task automatic arm_llr(bit drops);
    llr_armed = 1'b1;
    drops_allowed = drops;
    llr_symbol = 0;
    llr_index = 0;
    llr_stream = StreamLoaded;
    stream_floor = StreamLoaded;
    foreach (symbol_stream[s]) symbol_stream[s] = -1;
    missing_symbols = 0;
    missing_list.delete();
    expected_skipped = 0;
  endtask

  function automatic void choose_stream(int s, int stream);
    stream_floor = stream;
    symbol_stream[s] = stream;
    expected_skipped += symbol_skipped(s, stream);
  endfunction

  // A symbol with no beats in the chosen stream is passed over when the next
  // beat arrives, since the link carries nothing for it.
  function automatic bit pass_empty(int s);
    for (int stream = stream_floor; stream <= StreamRenewed; stream++) begin
      if (stream_present(stream) && symbol_beats(s, stream) == 0) begin
        choose_stream(s, stream);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void start_symbol(logic [79:0] beat);
    int s;
    int found;
    s = llr_symbol;
    while (1) begin
      if (s >= data_count) fail($sformatf("LLR beat after the last expected symbol: %s", beat_text(beat)));
      found = -1;
      for (int stream = stream_floor; stream <= StreamRenewed && found < 0; stream++) begin
        if (stream_present(stream) && symbol_beats(s, stream) != 0 && beat == expected_beat(s, 0, stream)) begin
          found = stream;
        end
      end
      if (found >= 0) begin
        choose_stream(s, found);
        llr_stream = found;
        break;
      end
      if (!pass_empty(s)) begin
        if (!drops_allowed) begin
          fail($sformatf("LLR mismatch at data symbol %0d beat 0: got %s, expected %s", s, beat_text(beat),
                         beat_text(expected_beat(s, 0, stream_floor))));
        end
        missing_symbols++;
        missing_list.push_back(s);
      end
      s++;
    end
    llr_symbol = s;
    llr_index = 0;
  endfunction

  function automatic void take_llr_beat(logic [79:0] beat);
    logic [79:0] expected;
    if (!llr_armed) fail($sformatf("LLR beat while none is expected: %s", beat_text(beat)));
    if (llr_index == 0) start_symbol(beat);
    expected = expected_beat(llr_symbol, llr_index, llr_stream);
    if (beat != expected) begin
      fail($sformatf("LLR mismatch at data symbol %0d beat %0d (stream %0d): got %s, expected %s", llr_symbol,
                     llr_index, llr_stream, beat_text(beat), beat_text(expected)));
    end
    llr_received++;
    progress();
    llr_index++;
    if (llr_index == symbol_beats(llr_symbol, llr_stream)) begin
      last_beat_time[llr_symbol] = $realtime;
      llr_symbol++;
      llr_index = 0;
    end
  endfunction

  // The stream is complete once every remaining symbol is empty.
  function automatic bit llr_complete();
    int s;
    int saved_floor;
    int saved_skipped;
    if (llr_index != 0) return 1'b0;
    saved_floor = stream_floor;
    saved_skipped = expected_skipped;
    for (s = llr_symbol; s < data_count; s++) begin
      if (!pass_empty(s)) begin
        stream_floor = saved_floor;
        expected_skipped = saved_skipped;
        return 1'b0;
      end
    end
    llr_symbol = data_count;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (core_judged && llr_valid && llr_ready) begin
      take_llr_beat({llr_profile, llr_last, llr_first, llr_count, llr_data});
      if (ready_credit != 0) ready_credit--;
    end
  end

  // NCP result checker
  bit ncp_armed = 1'b0;
  bit ncp_drops_allowed = 1'b0;
  int ncp_symbol = 0;
  int ncp_index = 0;
  int ncp_missing = 0;

  function automatic string ncp_text(logic [26:0] beat);
    return $sformatf("last %0d status %0d data %06x", beat[26], beat[25:24], beat[23:0]);
  endfunction

  task automatic arm_ncp(bit drops);
    ncp_armed = 1'b1;
    ncp_drops_allowed = drops;
    ncp_symbol = 0;
    ncp_index = 0;
    ncp_missing = 0;
  endtask

  function automatic void take_ncp_beat(logic [26:0] beat);
    logic [26:0] expected;
    if (!ncp_armed) fail($sformatf("NCP beat while none is expected: %s", ncp_text(beat)));
    while (ncp_index == 0 && ncp_symbol < received_count) begin
      if (ncp_symbols[ncp_symbol] != 0 && beat == ncp_beats[ncp_base[ncp_symbol]]) break;
      if (ncp_symbols[ncp_symbol] != 0 && !ncp_drops_allowed) break;
      if (ncp_symbols[ncp_symbol] != 0) ncp_missing++;
      ncp_symbol++;
    end
    if (ncp_symbol >= received_count) fail($sformatf("NCP beat after the last expected symbol: %s", ncp_text(beat)));
    expected = ncp_beats[ncp_base[ncp_symbol] + ncp_index];
    if (beat != expected) begin
      fail($sformatf("NCP mismatch at received symbol %0d beat %0d: got %s, expected %s", ncp_symbol, ncp_index,
                     ncp_text(beat), ncp_text(expected)));
    end
    progress();
    ncp_index++;
    if (ncp_index == int'(ncp_symbols[ncp_symbol])) begin
      ncp_symbol++;
      ncp_index = 0;
    end
  endfunction

  function automatic bit ncp_complete();
    if (ncp_index != 0) return 1'b0;
    for (int r = ncp_symbol; r < received_count; r++) begin
      if (ncp_symbols[r] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (core_judged && ncp_valid) take_ncp_beat({ncp_last, ncp_status, ncp_data});
  end

  // LLR ready
  localparam int ReadyHigh = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyLow = 2;
  localparam int ReadyCounted = 3;
  int ready_mode = ReadyHigh;
  int ready_percent = 60;

  always @(negedge clk) begin
    case (ready_mode)
      ReadyHigh: llr_ready <= 1'b1;
      ReadyRandom: llr_ready <= $urandom_range(99) < ready_percent;
      ReadyCounted: llr_ready <= ready_credit != 0;
      default: llr_ready <= 1'b0;
    endcase
  end

  // FFT input
  int  fft_symbols_sent = 0;
  bit  fft_busy = 1'b0;
  bit  fft_stop = 1'b0;
  bit  gaps_on = 1'b0;
  realtime symbol_end_time [MaxSymbols];

  task automatic send_symbol(int r);
    int start;
    int length;
    logic [31:0] value;
    start = int'(symbol_list[r][31:16]);
    length = int'(symbol_list[r][15:0]);
    for (int k = 0; k < symbol_size; k++) begin
      if (k >= start && k < start + length) value = samples[sample_base[r] + k - start];
      else value = '0;
      @(negedge clk);
      fft_valid = 1'b1;
      fft_sop = k == 0;
      fft_sync = k == 0 && symbol_list[r][32];
      fft_re = value[15:0];
      fft_im = value[31:16];
      @(negedge clk);
      fft_valid = 1'b0;
      fft_sop = 1'b0;
      fft_sync = 1'b0;
      fft_re = 16'($urandom);
      fft_im = 16'($urandom);
    end
    symbol_end_time[r] = $realtime;
    fft_symbols_sent++;
    progress();
  endtask

  // Idle cycles after each symbol, cycled through a run; odd counts move the
  // subcarrier cycles of the next symbol to the other clock parity.
  localparam int GapPattern [10] = '{1, 6, 3, 0, 17, 2, 250, 5, 64, 9};

  function automatic int symbol_gap(int r);
    return gaps_on ? GapPattern[r % 10] : 0;
  endfunction

  task automatic send_symbols(int first, int count);
    fft_busy = 1'b1;
    for (int r = first; r < first + count && r < received_count; r++) begin
      if (fft_stop) break;
      send_symbol(r);
      repeat (symbol_gap(r)) @(negedge clk);
    end
    fft_busy = 1'b0;
  endtask

  // register port
  bit cfg_in_reset = 1'b1;
  logic cfg_ack_seen = 1'b0;
  logic cfg_req_seen = 1'b0;
  int cfg_reset_cycles = 0;

  bit cfg_judged = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_cycles <= cfg_reset_cycles + 1;
    else cfg_reset_cycles <= 0;
    if (!cfg_rst_n && cfg_reset_cycles >= 4) cfg_judged <= 1'b1;
    if (!cfg_rst_n && cfg_reset_cycles >= 4 && cfg_ack) fail("cfg_ack during register-port reset");
    if (cfg_judged && cfg_rst_n && !cfg_in_reset) begin
      if (cfg_ack && !cfg_ack_seen && !cfg_req_seen) fail("cfg_ack rose without cfg_req");
      if (!cfg_ack && cfg_ack_seen && cfg_req_seen) fail("cfg_ack fell while cfg_req was high");
    end
    cfg_ack_seen <= cfg_ack;
    cfg_req_seen <= cfg_req;
  end

  // answer held between rises of cfg_ack
  logic [31:0] cfg_rdata_seen;
  logic        cfg_error_seen;

  always @(posedge cfg_clk) begin
    logic answer;
    if (cfg_judged && cfg_rst_n && !cfg_in_reset) begin
      answer = cfg_ack && !cfg_ack_seen;
      check_held("cfg_rdata", 72'(cfg_rdata), 72'(cfg_rdata_seen), answer, "outside a rise of cfg_ack");
      check_held("cfg_error", 72'(cfg_error), 72'(cfg_error_seen), answer, "outside a rise of cfg_ack");
    end
    cfg_rdata_seen <= cfg_rdata;
    cfg_error_seen <= cfg_error;
  end

  // The port is sampled on falling edges, half a cycle after cfg_ack moves, so
  // that the request can fall, and the next one rise, on the edge that sees it.
  realtime port_free_time = -1.0;
  int      ack_wait;

  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output logic error);
    int waited;
    if ($realtime != port_free_time) @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 4000) fail($sformatf("no cfg_ack for %s of 0x%03x", write ? "write" : "read", address));
    end while (!cfg_ack);
    ack_wait = waited;
    read_value = cfg_rdata;
    error = cfg_error;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 4000) fail($sformatf("cfg_ack stuck high after access to 0x%03x", address));
    end while (cfg_ack);
    port_free_time = $realtime;
    progress();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic error;
    cfg_access(1'b1, address, value, unused, error);
    if (error) fail($sformatf("write of 0x%08x to 0x%03x refused", value, address));
    if (unused != 32'h0) fail($sformatf("write to 0x%03x returned cfg_rdata 0x%08x", address, unused));
  endtask

  task automatic reg_write_refused(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic error;
    cfg_access(1'b1, address, value, unused, error);
    if (!error) fail($sformatf("write of 0x%08x to 0x%03x accepted, expected cfg_error", value, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    cfg_access(1'b0, address, 32'h0, value, error);
    if (error) fail($sformatf("read of 0x%03x refused", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, value,
                     expected, mask));
    end
  endtask

  // tables
  // The bench keeps a copy of each table's word register and writes only the
  // pieces that differ, because every register access takes about 33 ns.
  logic [255:0] word_register [2];
  bit           word_register_known [2] = '{1'b0, 1'b0};

  function automatic void forget_word_registers();
    word_register_known[0] = 1'b0;
    word_register_known[1] = 1'b0;
  endfunction

  task automatic table_store(bit profile, int word, logic [255:0] value, bit refused = 1'b0);
    // TABLE_DATA writes go to the word register of the table that TABLE_WORD selects
    reg_write(RegTableWord, {22'h0, profile, 9'(word)});
    for (int i = 0; i < 8; i++) begin
      if (!word_register_known[profile] || word_register[profile][32*i +: 32] != value[32*i +: 32]) begin
        reg_write(RegTableData + 12'(i), value[32*i +: 32]);
      end
    end
    word_register[profile] = value;
    word_register_known[profile] = 1'b1;
    if (refused) reg_write_refused(RegTableCmd, 32'h1);
    else reg_write(RegTableCmd, 32'h1);
  endtask

  task automatic table_fetch(bit profile, int word, output logic [255:0] value);
    reg_write(RegTableWord, {22'h0, profile, 9'(word)});
    reg_write(RegTableCmd, 32'h0);
    for (int i = 0; i < 8; i++) reg_read(RegTableData + 12'(i), value[32*i +: 32]);
    word_register[profile] = value;
    word_register_known[profile] = 1'b1;
  endtask

  task automatic table_check(bit profile, int word, string what);
    logic [255:0] value;
    logic [255:0] expected;
    expected = profile ? profile_image[word] : estimate_image[word];
    table_fetch(profile, word, value);
    if (value != expected) begin
      fail($sformatf("%s: %s word %0d reads %064x, expected %064x", what, profile ? "profile" : "estimate", word,
                     value, expected));
    end
  endtask

  task automatic load_tables();
    for (int i = 0; i < profile_count; i++) begin
      table_store(1'b1, int'(profile_list[i][264:256]), profile_list[i][255:0]);
      profile_image[profile_list[i][264:256]] = profile_list[i][255:0];
      profile_known[profile_list[i][264:256]] = 1'b1;
    end
    for (int i = 0; i < estimate_count; i++) begin
      table_store(1'b0, int'(estimate_list[i][264:256]), estimate_list[i][255:0]);
      estimate_image[estimate_list[i][264:256]] = estimate_list[i][255:0];
      estimate_known[estimate_list[i][264:256]] = 1'b1;
    end
  endtask

  task automatic check_estimates_after(string what);
    for (int i = 0; i < estimate_count; i++) begin
      estimate_image[estimate_after[i][264:256]] = estimate_after[i][255:0];
      table_check(1'b0, int'(estimate_after[i][264:256]), what);
    end
  endtask

  task automatic check_known_tables(string what);
    for (int w = 0; w < Words; w++) begin
      if (profile_known[w]) table_check(1'b1, w, what);
      if (estimate_known[w]) table_check(1'b0, w, what);
    end
  endtask

  // resets
  // A case that follows another without a core reset starts from the counts
  // that the earlier case left.
  int skipped_before = 0;
  int ncp_errors_before = 0;
  int overruns_before = 0;

  task automatic reset_core(int cycles);
    @(negedge clk);
    forget_word_registers();
    skipped_before = 0;
    ncp_errors_before = 0;
    overruns_before = 0;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    repeat (12) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    cfg_in_reset = 1'b0;
    repeat (30) @(negedge clk);
  endtask

  // case flow
  task automatic settle_core();
    repeat (40) @(negedge clk);
  endtask

  task automatic configure(bit tables);
    ring_slots = fft_8k != 0 ? 31 : 63;
    result_base = ring_slots * symbol_size;
    reg_expect(RegId, 32'hFFFF_FFFF, IdValue, "identification");
    reg_write(RegCtrl, {30'h0, 1'(fft_8k), 1'b0});
    for (int i = 0; i < config_count; i++) reg_write(config_list[i][43:32], config_list[i][31:0]);
    if (tables) load_tables();
  endtask

  // Once a STATUS read after the halt has found the slice drained, nothing
  // may leave it until the next run is started.
  bit     drain_watch = 1'b0;
  longint poll_period = 0;

  always @(posedge clk) begin
    if (drain_watch && llr_valid && llr_ready) fail("LLR beat after STATUS reported the slice drained");
    if (drain_watch && ncp_valid) fail("NCP beat after STATUS reported the slice drained");
    if (drain_watch && dil_rd_req) fail("deinterleaver read after STATUS reported the slice drained");
    if (drain_watch && dil_wr_valid) fail("deinterleaver write after STATUS reported the slice drained");
  end

  task automatic start_run();
    drain_watch = 1'b0;
    forget_word_registers();
    fft_symbols_sent = 0;
    store_data_writes = 0;
    reg_write(RegCtrl, {30'h0, 1'(fft_8k), 1'b1});
    repeat (300) @(negedge clk);
  endtask

  task automatic halt_run();
    logic [31:0] status;
    int polls;
    longint last_poll;
    reg_write(RegCtrl, {30'h0, 1'(fft_8k), 1'b0});
    polls = 0;
    last_poll = cycle;
    do begin
      reg_read(RegStatus, status);
      if (cycle - last_poll > poll_period) poll_period = cycle - last_poll;
      last_poll = cycle;
      if (status[1]) drain_watch = 1'b1;
      polls++;
      if (polls > 20000) fail("slice never reports drained after halt");
    end while (status[0] || !status[1]);
  endtask

  task automatic wait_outputs(string what, int limit_cycles = 400000);
    longint start;
    start = cycle;
    while (!(llr_complete() && ncp_complete())) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: outputs incomplete, LLR at data symbol %0d beat %0d, NCP at symbol %0d", what,
                       llr_symbol, llr_index, ncp_symbol));
      end
    end
    // late extra beats
    repeat (500) @(posedge clk);
  endtask

  function automatic longint expected_data_writes(int received);
    longint total;
    total = 0;
    for (int r = 0; r < received; r++) begin
      for (int d = 0; d < interleaver_depth && d <= r; d++) begin
        total += (symbol_size - d + interleaver_depth - 1) / interleaver_depth;
      end
    end
    return total;
  endfunction

  task automatic check_store_writes(string what);
    if (store_data_writes != expected_data_writes(received_count)) begin
      fail($sformatf("%s: %0d cell writes to the store, expected %0d", what, store_data_writes,
                     expected_data_writes(received_count)));
    end
  endtask

  // Counters and sticky bits after a halt; the sticky bits are then cleared.
  task automatic keep_counts();
    logic [31:0] value;
    reg_read(RegSkippedCodewords, value);
    skipped_before = int'(value);
    reg_read(RegNcpErrorCount, value);
    ncp_errors_before = int'(value);
    reg_read(RegOverrunCount, value);
    overruns_before = int'(value);
  endtask

  task automatic check_counters(string what, int overruns);
    logic [31:0] expected_status;
    reg_expect(RegSkippedCodewords, 32'hFFFF_FFFF, skipped_before + expected_skipped,
               {what, ", SKIPPED_CODEWORDS"});
    reg_expect(RegNcpErrorCount, 32'hFFFF_FFFF, ncp_errors_before + expected_ncp_errors,
               {what, ", NCP_ERROR_COUNT"});
    reg_expect(RegOverrunCount, 32'hFFFF_FFFF, overruns_before + overruns, {what, ", OVERRUN_COUNT"});
    expected_status = {28'h0, expected_ncp_errors != 0, overruns != 0, 2'b10};
    reg_expect(RegStatus, 32'h0000_000F, expected_status, {what, ", STATUS"});
    reg_write(RegStatus, 32'h0000_000C);
    reg_expect(RegStatus, 32'h0000_000F, 32'h2, {what, ", STATUS after clearing"});
  endtask

  // One case from a core reset, or from the halt of the case before, to its
  // halt, every output checked.
  task automatic play_case(string name, int latency_low, int latency_high, bit tables = 1'b1, bit reset = 1'b1);
    load_case(name);
    if (reset) begin
      reset_core(6);
      settle_core();
    end else begin
      keep_counts();
    end
    memory.set_latency(latency_low, latency_high);
    configure(tables);
    arm_llr(1'b0);
    arm_ncp(1'b0);
    start_run();
    send_symbols(0, received_count);
    wait_outputs(name);
    check_store_writes(name);
    halt_run();
    check_counters(name, 0);
  endtask

  // runs
  localparam int MaxLag = 600;

  task automatic print_throughput();
    realtime span;
    longint figure;
    if (data_count < 16) fail("throughput needs 16 data symbols");
    span = last_beat_time[15] - last_beat_time[0];
    figure = longint'(1000.0 * 15.0 * real'(symbol_size) / span + 0.5);
    $display("span between the last LLRs of data symbols 1 and 16: %0.3f ns", span);
    $display("FIGURE subcarriers_per_us %0d", figure);
    if (figure < 500) fail($sformatf("throughput of %0d subcarriers per us is below 500", figure));
  endtask

  task automatic test_workload(string name);
    play_case(name, 8, 8);
    print_throughput();
  endtask

  // With gaps between symbols the input sets the pace, so over the measured
  // symbols the LLR output may lag the input by at most MaxLag cycles instead
  // of reaching a fixed rate.
  task automatic test_workload_gaps(string name);
    realtime output_span;
    realtime input_span;
    int last;
    gaps_on = 1'b1;
    play_case(name, 8, 8);
    last = data_count - 1;
    output_span = last_beat_time[last] - last_beat_time[1];
    input_span = symbol_end_time[last + interleaver_depth - 1] - symbol_end_time[interleaver_depth];
    $display("%s: data symbols 1 to %0d, output span %0.1f ns, input span %0.1f ns", name, last, output_span,
             input_span);
    if (output_span > input_span + MaxLag * period_ns) begin
      fail($sformatf("%s: the LLR output falls behind the input by %0.1f ns", name, output_span - input_span));
    end
  endtask

  task automatic test_plain(string name, int latency_low, int latency_high, bit reset = 1'b1);
    play_case(name, latency_low, latency_high, 1'b1, reset);
    check_estimates_after({name, ", estimate table after the run"});
  endtask

  // The last D - 1 data symbols of a run stay incomplete in the ring after the
  // halt, and a lower TI_DEPTH written then must not make them readable. Only
  // the next run's first symbol clears them.
  localparam int TailWatchCycles = 2000;

  bit tail_watch = 1'b0;

  always @(posedge clk) begin
    if (tail_watch && dil_rd_req) begin
      fail($sformatf("read of 0x%05x after TI_DEPTH was lowered while halted", dil_rd_addr));
    end
    if (tail_watch && llr_valid) fail("llr_valid after TI_DEPTH was lowered while halted");
  end

  task automatic lower_depth_after_halt(string what);
    logic [31:0] value;
    logic error;
    if (interleaver_depth < 2) fail({what, ": the case leaves no incomplete data symbol"});
    tail_watch = 1'b1;
    reg_write(RegTiDepth, 32'd1);
    for (int i = 0; i < 4; i++) begin
      repeat (TailWatchCycles / 4) @(negedge clk);
      reg_expect(RegStatus, 32'h0000_0003, 32'h2, {what, ", STATUS after TI_DEPTH was lowered"});
    end
    cfg_access(1'b1, RegFiKey, 32'h0, value, error);
    if (error) fail({what, ": FI_KEY write refused after TI_DEPTH was lowered"});
    tail_watch = 1'b0;
    $display("%s: no read and no beat for %0d cycles after TI_DEPTH was lowered to 1", what, TailWatchCycles);
  endtask

  task automatic test_ncp();
    play_case("all_excluded", 4, 4);
    play_case("ncp_failures", 3, 6);
    play_case("ncp_marginal", 2, 8);
    play_case("ncp_ties", 4, 4);
    test_ncp_low();
  endtask

  // NCP blocks whose weakest subcarrier is at the low end of the received level range
  task automatic test_ncp_low();
    play_case("ncp_low_clean", 3, 3);
    play_case("ncp_low_noise", 2, 8);
  endtask

  // Drain after a halt
  // The last data cell of the drain case reaches the demapper after the rest
  // of the slice has gone idle, and the demapper alone then holds it for a
  // single cycle. The case's one symbol is replayed as a run of its own,
  // halted during the symbol, and each replay starts one clk cycle later
  // against the fixed rhythm of the STATUS reads, so that one read of the
  // sweep falls on any given cycle. The last beat is held on the link for a
  // while, so a read that finds the slice drained too early is followed by a
  // beat. The replays rely on a table that the symbol leaves unchanged.
  localparam int DrainOffsets = 32;
  localparam int DrainHaltDelay = 1000;
  localparam int DrainHold = 200;

  task automatic test_drain();
    longint beats_before;
    int beats;
    load_case("drain");
    reset_core(6);
    settle_core();
    memory.set_latency(3, 3);
    configure(1'b1);
    for (int i = 0; i < estimate_count; i++) begin
      if (estimate_after[i] != estimate_list[i]) fail("drain: the symbol changes the estimate table");
    end
    if (received_count != 1 || data_count != 1) fail("drain: the case must hold one data symbol");
    beats = symbol_beats(0, StreamLoaded);
    poll_period = 0;

    for (int offset = 0; offset < DrainOffsets; offset++) begin
      string what;
      what = $sformatf("drain at offset %0d", offset);
      keep_counts();
      arm_llr(1'b0);
      arm_ncp(1'b0);
      ready_mode = ReadyHigh;
      beats_before = llr_received;
      start_run();
      fork
        begin
          repeat (offset) @(negedge clk);
          send_symbols(0, 1);
        end
        begin
          repeat (DrainHaltDelay) @(negedge clk);
          halt_run();
        end
        begin
          wait (llr_received == beats_before + beats - 1);
          ready_mode = ReadyLow;
          wait (llr_valid);
          repeat (DrainHold) @(negedge clk);
          if (llr_received != beats_before + beats - 1) fail({what, ": the last beat passed during the hold"});
          ready_mode = ReadyHigh;
        end
      join
      wait_outputs(what);
      check_store_writes(what);
      check_counters(what, 0);
    end

    if (poll_period > DrainOffsets) begin
      fail($sformatf("drain: STATUS reads %0d cycles apart, more than the %0d offsets of the sweep", poll_period,
                     DrainOffsets));
    end
    $display("drain: %0d replays one clk cycle apart, STATUS read every %0d cycles", DrainOffsets, poll_period);
  endtask

  localparam int SweepPhases [2] = '{0, 3};

  task automatic test_sweep();
    gaps_on = 1'b1;
    foreach (SweepPhases[i]) begin
      play_case($sformatf("sweep%0d", SweepPhases[i]), 2, 8, i == 0);
      check_estimates_after($sformatf("sweep, estimate table after phase %0d", SweepPhases[i]));
    end

    // back to back, where the top slots' words are final latest
    gaps_on = 1'b0;
    test_plain("band_edges", 2, 8);
  endtask

  task automatic test_stalls();
    logic [31:0] status;
    longint total_beats;
    load_case("stalls");
    reset_core(6);
    settle_core();
    memory.set_latency(2, 8);
    configure(1'b1);
    arm_llr(1'b0);
    arm_ncp(1'b0);
    ready_mode = ReadyRandom;
    start_run();
    fork
      send_symbols(0, received_count);
      begin
        wait (fft_symbols_sent == 4);
        repeat (1500) @(negedge clk);
        // three symbol periods, one subcarrier every two cycles
        ready_mode = ReadyLow;
        repeat (3 * 2 * symbol_size) @(negedge clk);
        ready_mode = ReadyRandom;
      end
    join

    // held with two beats still owed, the slice is not drained
    total_beats = 0;
    for (int s = 0; s < data_count; s++) total_beats += symbol_beats(s, StreamLoaded);
    wait (llr_received >= total_beats - 2);
    ready_mode = ReadyLow;
    repeat (3000) @(negedge clk);
    if (llr_received != total_beats - 2) fail("stalls: the final hold did not start two beats before the end");
    reg_write(RegCtrl, {30'h0, 1'(fft_8k), 1'b0});
    for (int i = 0; i < 4; i++) begin
      reg_read(RegStatus, status);
      if (status[1]) begin
        fail($sformatf("stalls: STATUS reads 0x%08x, drained while LLR beats are owed", status));
      end
      repeat (500) @(negedge clk);
    end
    ready_mode = ReadyRandom;
    wait_outputs("stalls");
    check_store_writes("stalls");
    halt_run();
    check_counters("stalls", 0);
    ready_mode = ReadyHigh;
  endtask

  // Profiles 0 and 1 are disabled while the last cell of a codeword of
  // profile 1 waits for its code. The link is stalled with 45 beats of the
  // codeword owed, and single beats are then let through, far apart, until 21
  // are owed. That packs the link, the LLR pipeline and the lookup queue with
  // 20 cells and leaves the last one in the codeword split, and it has to wait
  // there until the next data symbol's header has been taken with both
  // profiles disabled. Only profile 1 may then read as in use. Profile 0 is
  // enabled again before the symbol after next has arrived, and the symbol
  // between carries profile 1 alone, so it skips the same codewords either way.
  // At the end profile 1 is enabled alone with its new words, and while its
  // cells stream profile 0 must read as not in use.
  localparam int WaitOwedAtStall = 45;
  localparam int WaitOwed = 21;

  task automatic release_beats(int count);
    ready_credit = count;
    ready_mode = ReadyCounted;
    wait (ready_credit == 0);
  endtask

  task automatic test_profile_wait();
    logic [31:0]  wait_info [2];
    logic [267:0] rewrite [64];
    logic [255:0] other_word;
    logic [31:0]  status;
    int rewrite_count;
    int wait_symbol;
    int wait_word;
    int wait_entry;
    int other;
    int polls;
    int wait_beats;
    longint stall_cycle;
    longint ready_cycle;
    logic [31:0] waiting_status;

    load_case("profile_wait");
    $readmemh({case_dir, "wait.hex"}, wait_info);
    $readmemh({case_dir, "profile_rewrite.hex"}, rewrite);
    wait_symbol = int'(wait_info[0]);
    wait_word = int'(wait_info[1]);
    wait_beats = symbol_beats(wait_symbol, StreamLoaded);
    rewrite_count = 0;
    wait_entry = -1;
    while (rewrite_count < 64 && rewrite[rewrite_count][267:265] == 3'b0
           && rewrite[rewrite_count][264:263] == 2'd1) begin
      if (int'(rewrite[rewrite_count][264:256]) == wait_word) wait_entry = rewrite_count;
      rewrite_count++;
    end
    if (wait_entry < 0) fail("profile wait: the waiting cell's word is not among the rewritten words");
    reset_core(6);
    settle_core();
    memory.set_latency(2, 8);
    configure(1'b1);
    arm_llr(1'b0);
    arm_ncp(1'b0);
    ready_mode = ReadyHigh;
    start_run();
    fork
      send_symbols(0, received_count);
      begin
        // stall inside the codeword, then disable both profiles
        wait (llr_symbol == wait_symbol && llr_index == wait_beats - WaitOwedAtStall);
        ready_mode = ReadyLow;
        stall_cycle = cycle;
        reg_write(RegProfileEn, 32'h0);
        repeat (300) @(negedge clk);

        // single beats until the last cell is left in the split
        while (llr_index < wait_beats - WaitOwed) begin
          release_beats(1);
          repeat (150) @(negedge clk);
        end
        ready_mode = ReadyLow;

        // the next header is taken once its NCP result is out
        wait (ncp_symbol > wait_symbol + 1);
        repeat (2000) @(negedge clk);
        if (llr_symbol != wait_symbol || llr_index != wait_beats - WaitOwed) begin
          fail("profile wait: beats passed during the stall");
        end

        // profile 1 alone stays in use
        reg_read(RegStatus, status);
        waiting_status = status;
        if ((status & 32'hF2) != 32'h20) begin
          fail($sformatf("profile wait: STATUS reads 0x%08x with a cell of profile 1 waiting", status));
        end

        // profile 0 again, before the symbol after next can reach the demapper
        if (fft_symbols_sent > wait_symbol + 2) fail("profile wait: the symbol after next arrived with profile 0 off");
        reg_write(RegProfileEn, 32'h1);

        // its commit is refused, and profile 2 can be committed
        table_store(1'b1, wait_word, rewrite[wait_entry][255:0], 1'b1);
        other = 256 + wait_word % 128;
        other_word = {8{$urandom}};
        table_store(1'b1, other, other_word);
        profile_image[other] = other_word;
        profile_known[other] = 1'b1;

        // the waiting cell leaves with the old bit loading and frees profile 1
        ready_mode = ReadyHigh;
        ready_cycle = cycle;
        polls = 0;
        do begin
          reg_read(RegStatus, status);
          polls++;
          if (polls > 100) fail($sformatf("profile wait: STATUS still reads 0x%08x after the stall", status));
        end while (status[5]);

        // new bit loading, then profile 1 enabled alone
        for (int i = 0; i < rewrite_count; i++) begin
          table_store(1'b1, int'(rewrite[i][264:256]), rewrite[i][255:0]);
          profile_image[rewrite[i][264:256]] = rewrite[i][255:0];
        end
        reg_write(RegProfileEn, 32'h2);

        // Each cell's request counts for its own profile only. The first
        // codeword of a symbol is profile 1's, so 20 reads fall among its
        // requests. The band's cells come in a short fixed pattern of cycles,
        // and a read samples at one clk phase of its cfg_clk period, so the
        // cfg_clk phase moves by one clk period before each read.
        wait (llr_stream == StreamRenewed);
        repeat (20) begin
          shift_cfg_clk(period_ns);
          reg_expect(RegStatus, 32'h0000_00F0, 32'h20, "profile wait: sampled enables in profile 1 traffic");
        end
      end
    join
    wait_outputs("profile_wait");
    $display("profile wait: stall from cycle %0d to %0d, STATUS 0x%02x while the cell waited, free after %0d reads",
             stall_cycle, ready_cycle, waiting_status, polls);
    for (int s = 0; s < data_count; s++) $display("profile wait: data symbol %0d from stream %0d", s, symbol_stream[s]);

    // old loading up to the stalled symbol, skipped while disabled, new loading after
    if (symbol_stream[wait_symbol] != StreamLoaded) fail("profile wait: the stalled symbol left the old bit loading");
    if (symbol_stream[wait_symbol + 1] != StreamAlternate) begin
      fail("profile wait: the symbol after the stall did not skip profile 1");
    end
    if (symbol_stream[data_count - 1] != StreamRenewed) begin
      fail("profile wait: the new bit loading never reached the link");
    end
    check_store_writes("profile_wait");
    halt_run();
    check_counters("profile_wait", 0);
    table_check(1'b1, other, "profile 2 word committed while profile 1 waited");
  endtask

  // The back end is held from the start, so the ring fills and the first
  // symbol to be dropped is the one that would reuse the slot of symbol 0. The
  // case runs a whole scattered-pilot period, and the table is read back at
  // phase 127.
  task automatic test_overrun();
    int drops;
    load_case("overrun");
    reset_core(6);
    settle_core();
    memory.set_latency(4, 4);
    gaps_on = 1'b1;
    configure(1'b1);
    arm_llr(1'b1);
    arm_ncp(1'b0);
    ready_mode = ReadyLow;
    start_run();
    fork
      send_symbols(0, received_count);
      begin
        wait (fft_symbols_sent == ring_slots + 2);
        ready_mode = ReadyHigh;
      end
    join
    wait_outputs("overrun", 1500000);
    drops = missing_symbols;
    $display("overrun: %0d data symbols dropped, first %0d", drops, drops != 0 ? missing_list[0] : -1);
    if (drops == 0) fail("overrun: no data symbol was dropped");
    if (missing_list[0] != ring_slots) begin
      fail($sformatf("overrun: first dropped data symbol is %0d, expected %0d", missing_list[0], ring_slots));
    end
    for (int i = 1; i < drops; i++) begin
      if (missing_list[i] != missing_list[i - 1] + 1) fail("overrun: dropped symbols are not consecutive");
    end
    if (missing_list[drops - 1] + 1 >= data_count) fail("overrun: no symbol follows the dropped ones");
    halt_run();
    check_counters("overrun", drops);
    check_estimates_after("estimate table after a whole scattered-pilot period");
  endtask

  // Register traffic with the cfg_clk phase stepped across the clk period
  // An estimate-table command waits four or five clk cycles for the table port,
  // so its cfg_ack comes at least one cfg_clk cycle after that of a register
  // read at the same phase. The last step brings the edges back onto falling
  // edges of clk.
  localparam int CfgPhaseSteps = 8;

  task automatic test_cfg_phases();
    logic [31:0] value;
    logic [255:0] word;
    logic [255:0] read_word;
    int read_wait;
    int load_wait;
    int estimate_word;
    estimate_word = int'(estimate_list[0][264:256]);
    for (int step = 0; step < CfgPhaseSteps; step++) begin
      string what;
      what = $sformatf("cfg_clk phase step %0d", step);
      shift_cfg_clk(period_ns / CfgPhaseSteps);

      // plain accesses
      reg_expect(RegId, 32'hFFFF_FFFF, IdValue, what);
      read_wait = ack_wait;
      if (read_wait < 6 || read_wait > 7) fail($sformatf("%s: cfg_ack after %0d cfg_clk cycles", what, read_wait));
      value = $urandom;
      reg_write(RegTapCoef + 12'(step % Taps), value);
      reg_write(RegFiKey, ~value);
      reg_expect(RegTapCoef + 12'(step % Taps), 32'hFFFF_FFFF, value & 32'hFFF, what);
      reg_expect(RegFiKey, 32'hFFFF_FFFF, ~value & 32'h1FFF, what);
      reg_write_refused(RegId, value);
      reg_expect(RegStatus, 32'h0000_00FF, 32'h2, what);

      // profile word
      word = {8{$urandom}};
      table_store(1'b1, 128 + step, word);
      profile_image[128 + step] = word;
      table_check(1'b1, 128 + step, what);

      // estimate word, a commit and a load after a commit
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      table_store(1'b0, estimate_word, word);
      if (ack_wait <= read_wait) fail($sformatf("%s: estimate commit answered after %0d cycles", what, ack_wait));
      table_store(1'b0, estimate_word, ~word);
      if (ack_wait <= read_wait) fail($sformatf("%s: later estimate commit answered after %0d cycles", what, ack_wait));
      reg_write(RegTableCmd, 32'h0);
      load_wait = ack_wait;
      if (load_wait <= read_wait) fail($sformatf("%s: estimate load answered after %0d cycles", what, load_wait));
      for (int i = 0; i < 8; i++) reg_read(RegTableData + 12'(i), read_word[32*i +: 32]);
      if (read_word != ~word) fail($sformatf("%s: estimate word reads %064x, expected %064x", what, read_word, ~word));
      word_register[0] = read_word;
      $display("%s: register read answered after %0d cfg_clk cycles, estimate load after %0d", what, read_wait,
               load_wait);
    end
    reg_write(RegFiKey, 32'h0);
    for (int i = 0; i < Taps; i++) reg_write(RegTapCoef + 12'(i), 32'h0);
  endtask

  // TI_DEPTH against the range of the mode, halted and drained after a reset
  task automatic test_depth_rules();
    reg_write_refused(RegTiDepth, 32'd33);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd1, "TI_DEPTH after 33 in 4K mode");
    reg_write_refused(RegTiDepth, 32'h3F);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd1, "TI_DEPTH after 63 in 4K mode");
    reg_write(RegTiDepth, 32'd32);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd32, "TI_DEPTH of 32 in 4K mode");
    reg_write_refused(RegCtrl, 32'h2);
    reg_expect(RegCtrl, 32'hFFFF_FFFF, 32'h0, "CTRL after 8K mode at depth 32");

    // 8K mode
    reg_write(RegTiDepth, 32'd16);
    reg_write(RegCtrl, 32'h2);
    reg_expect(RegCtrl, 32'hFFFF_FFFF, 32'h2, "CTRL after 8K mode at depth 16");
    reg_write_refused(RegTiDepth, 32'd17);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd16, "TI_DEPTH after 17 in 8K mode");
    reg_write(RegTiDepth, 32'h50);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd16, "TI_DEPTH after 0x50 in 8K mode");
    reg_write(RegTiDepth, 32'd0);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd0, "TI_DEPTH of 0 in 8K mode");
    reg_write(RegCtrl, 32'h0);
    reg_write(RegTiDepth, 32'd32);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd32, "TI_DEPTH of 32 back in 4K mode");

    // 17 is allowed in 4K mode only, and the range is judged on bits [5:0]
    reg_write(RegTiDepth, 32'd17);
    reg_write_refused(RegCtrl, 32'h2);
    reg_write_refused(RegCtrl, 32'h3);
    reg_expect(RegCtrl, 32'hFFFF_FFFF, 32'h0, "CTRL after 8K mode at depth 17");
    reg_write_refused(RegTiDepth, 32'h61);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd17, "TI_DEPTH after 0x61 in 4K mode");
    reg_write(RegTiDepth, 32'hE0);
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'd32, "TI_DEPTH after 0xE0 in 4K mode");
    reg_write(RegTiDepth, 32'd1);
    reg_expect(RegStatus, 32'h0000_00FF, 32'h2, "STATUS after the depth writes");
  endtask

  // Profile B is disabled and rewritten while symbols carrying A and B run.
  task automatic test_registers();
    logic [31:0] value;
    logic [255:0] word_value;
    logic [267:0] rewrite [64];
    int rewrite_count;
    int estimate_word;

    load_case("profiles_ab");
    reset_core(6);
    settle_core();
    memory.set_latency(3, 3);

    // reset values and plain accesses
    reg_expect(RegCtrl, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    reg_expect(RegTiDepth, 32'hFFFF_FFFF, 32'h1, "TI_DEPTH reset value");
    reg_expect(RegEstAlpha, 32'hFFFF_FFFF, 32'h2, "EST_ALPHA reset value");
    reg_expect(RegNcpConfig, 32'hFFFF_FFFF, 32'h800, "NCP_CONFIG reset value");
    reg_expect(RegStatus, 32'h0000_000F, 32'h2, "STATUS after reset");
    reg_write_refused(RegId, 32'h0);
    reg_expect(RegId, 32'hFFFF_FFFF, IdValue, "ID after a write");
    reg_write_refused(RegOverrunCount, 32'h5);
    begin
      logic error;
      cfg_access(1'b0, 12'h0FF, 32'h0, value, error);
      if (!error) fail("read of unmapped address 0x0ff not refused");
      if (value != 32'h0) fail("read of unmapped address 0x0ff returned data");
      cfg_access(1'b1, RegTapCoef + 12'(Taps), 32'h1, value, error);
      if (!error) fail("write to TAP_COEF above the last tap not refused");
      cfg_access(1'b1, 12'h7FF, 32'h1, value, error);
      if (!error) fail("write to unmapped address 0x7ff not refused");
    end
    reg_write(RegFiKey, 32'hFFFF_FFFF);
    reg_expect(RegFiKey, 32'hFFFF_FFFF, 32'h1FFF, "FI_KEY writable bits");
    reg_write(RegNcpConfig, 32'hFFFF_FFFF);
    reg_expect(RegNcpConfig, 32'hFFFF_FFFF, 32'h1F0F, "NCP_CONFIG writable bits");
    reg_write(RegTapCoef + 12'(Taps - 1), 32'hFFFF_FABC);
    reg_expect(RegTapCoef + 12'(Taps - 1), 32'hFFFF_FFFF, 32'h0000_0ABC, "last TAP_COEF writable bits");
    test_depth_rules();
    test_cfg_phases();

    configure(1'b1);
    for (int i = 0; i < config_count; i++) begin
      reg_expect(config_list[i][43:32], 32'hFFFF_FFFF, config_list[i][31:0], "configuration read back");
    end
    $readmemh({case_dir, "profile_rewrite.hex"}, rewrite);
    rewrite_count = 0;
    while (rewrite_count < 64 && rewrite[rewrite_count][267:265] == 3'b0 && rewrite[rewrite_count][264:263] == 2'd2) begin
      rewrite_count++;
    end
    estimate_word = int'(estimate_list[0][264:256]);

    arm_llr(1'b0);
    arm_ncp(1'b0);
    start_run();
    fork
      send_symbols(0, received_count);
      begin
        wait (llr_symbol >= 3);

        // refused while running
        reg_write_refused(RegTiDepth, 32'h2);
        reg_write_refused(RegTapCoef, 32'h1);
        reg_write_refused(RegCtrl, 32'h3);
        reg_write_refused(RegNcpConfig, 32'h0803);
        table_store(1'b1, 20, ~profile_image[20], 1'b1);
        table_store(1'b1, 256 + 20, profile_image[256 + 20], 1'b1);
        reg_write(RegTableWord, {22'h0, 1'b0, 9'(estimate_word)});
        reg_write_refused(RegTableData, 32'h1234_5678);
        reg_write_refused(RegTableCmd, 32'h1);
        reg_write_refused(RegTableCmd, 32'h0);
        table_check(1'b1, 21, "profile word read while running");

        // disable B; while the demapper still runs B with its sampled enable, a rewrite is refused
        reg_write(RegProfileEn, 32'h1);
        reg_read(RegStatus, value);
        if (!value[6]) fail("profile B sampled disabled at once; the early rewrite was not tried");
        table_store(1'b1, int'(rewrite[0][264:256]), rewrite[0][255:0], 1'b1);

        // wait until the demapper samples it disabled, then rewrite it
        do begin
          reg_read(RegStatus, value);
        end while (value[6]);
        for (int i = 0; i < rewrite_count; i++) begin
          table_store(1'b1, int'(rewrite[i][264:256]), rewrite[i][255:0]);
          profile_image[rewrite[i][264:256]] = rewrite[i][255:0];
        end
      end
    join
    wait_outputs("profiles_ab");
    if (stream_floor == StreamLoaded) fail("profile B was never skipped");
    halt_run();
    reg_expect(RegStatus, 32'h0000_00F0, 32'h0000_0010, "sampled enables after B was disabled");
    check_counters("profiles_ab", 0);
    for (int i = 0; i < rewrite_count; i++) table_check(1'b1, int'(rewrite[i][264:256]), "rewritten profile B");
    for (int w = 0; w < 64; w++) table_check(1'b1, w, "profile 0 after refused mark writes");

    estimate_image[estimate_word] = estimate_after[0][255:0];
    table_check(1'b0, estimate_word, "estimate word after the refused writes");

    // estimate writes while halted read back equal
    word_value = {8{32'h1357_9BDF}} ^ estimate_image[estimate_word];
    table_store(1'b0, estimate_word, word_value);
    estimate_image[estimate_word] = word_value;
    table_check(1'b0, estimate_word, "estimate word written while halted");

    // B enabled again with the bit loading written during traffic
    play_case("profiles_ab_after", 3, 3);
  endtask

  // core reset
  // A request raised as rst_n rises waits for the core and is then answered
  // normally, once the bridge has seen the reset. After a short reset the
  // bridge may not have seen it yet and may end the access with cfg_error.
  task automatic first_access_after_reset(string what, bit strict);
    logic [31:0] value;
    logic error;
    cfg_access(1'b0, RegCtrl, 32'h0, value, error);
    if (strict && error) fail({what, ": first access after the core reset refused"});
    if (!error && value != 32'h0) fail($sformatf("%s: CTRL reads 0x%08x after the core reset", what, value));
    if (error) $display("%s: first access after a short core reset ended with cfg_error", what);
    reg_expect(RegId, 32'hFFFF_FFFF, IdValue, {what, ", second access after reset"});
  endtask

  task automatic start_traffic(int latency, bit reset = 1'b1);
    if (reset) begin
      reset_core(6);
      settle_core();
    end
    memory.set_latency(latency, latency);
    configure(1'b0);
    arm_llr(1'b0);
    arm_ncp(1'b0);
    fft_stop = 1'b0;
    start_run();
  endtask

  task automatic finish_traffic(string what);
    wait (!fft_busy);
    wait_outputs(what);
    check_store_writes(what);
    halt_run();
    check_counters(what, 0);
  endtask

  // Only the first received symbols of the loaded case are expected.
  task automatic limit_case(int count);
    received_count = count;
    data_count = count - interleaver_depth + 1;
    expected_ncp_errors = 0;
    for (int r = 0; r < count; r++) begin
      bit ncp_failed;
      ncp_failed = 1'b0;
      for (int i = 0; i < int'(ncp_symbols[r]); i++) begin
        if (ncp_beats[ncp_base[r] + i][25:24] inside {2'd1, 2'd3}) ncp_failed = 1'b1;
      end
      if (ncp_failed) expected_ncp_errors++;
    end
  endtask

  // replay of the first three symbols
  task automatic replay(string what);
    int full_received;
    int full_data;
    int full_errors;
    full_received = received_count;
    full_data = data_count;
    full_errors = expected_ncp_errors;
    limit_case(3);
    start_traffic(8, !traffic_cut);
    send_symbols(0, received_count);
    finish_traffic(what);
    received_count = full_received;
    data_count = full_data;
    expected_ncp_errors = full_errors;
  endtask

  // Cuts traffic with a core reset of the given width and checks that
  // nothing leaves the slice afterwards.
  bit traffic_cut = 1'b0;

  task automatic cut_traffic(int width, bit ready_low, string what);
    longint llr_before;
    int ncp_before;
    logic [31:0] value;
    traffic_cut = 1'b0;
    wait (fft_symbols_sent == 3);
    repeat (2500) @(negedge clk);
    if (ready_low) begin
      ready_mode = ReadyLow;
      repeat (200) @(negedge clk);
      if (!llr_valid) fail({what, ": no LLR beat waiting when the reset starts"});
    end
    reset_core(width);
    ready_mode = ReadyHigh;
    first_access_after_reset(what, width >= 20);
    reg_read(RegCtrl, value);
    if (value[0]) begin
      if (width >= 3) fail($sformatf("%s: a reset of %0d cycles was not seen", what, width));
      $display("%s: reset of %0d cycles not seen, traffic goes on", what, width);
      finish_traffic(what);
      return;
    end
    settle_core();
    llr_before = llr_received;
    ncp_before = ncp_symbol * 1000 + ncp_index;
    fft_stop = 1'b1;
    wait (!fft_busy);
    repeat (3000) @(negedge clk);
    if (llr_received != llr_before || ncp_symbol * 1000 + ncp_index != ncp_before) begin
      fail({what, ": outputs after the core reset"});
    end
    fft_stop = 1'b0;
    traffic_cut = 1'b1;
  endtask

  bit commit_reset_over;

  task automatic commit_with_reset(bit profile, int word, int delay, string what);
    logic [255:0] old_value;
    logic [255:0] new_value;
    logic [255:0] value;
    logic error;
    int waited;
    old_value = profile ? profile_image[word] : estimate_image[word];
    new_value = {8{$urandom}} ^ {256{1'b1}} ^ old_value;
    reg_write(RegTableWord, {22'h0, profile, 9'(word)});
    for (int i = 0; i < 8; i++) reg_write(RegTableData + 12'(i), new_value[32*i +: 32]);

    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = RegTableCmd;
    cfg_wdata = 32'h1;
    commit_reset_over = 1'b0;
    fork
      begin
        repeat (delay) @(negedge clk);
        reset_core(20);
        commit_reset_over = 1'b1;
      end
    join_none
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 4000) fail({what, ": no cfg_ack for a commit cut by a core reset"});
    end while (!cfg_ack);
    error = cfg_error;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 4000) fail({what, ": cfg_ack stuck after a commit cut by a core reset"});
    end while (cfg_ack);
    wait (commit_reset_over);
    first_access_after_reset(what, 1'b1);
    settle_core();
    forget_word_registers();

    table_fetch(profile, word, value);
    if (value == new_value) begin
      if (profile) profile_image[word] = new_value;
      else estimate_image[word] = new_value;
    end else if (value != old_value) begin
      fail($sformatf("%s: word %0d holds neither its old nor its new value", what, word));
    end else if (!error) begin
      fail($sformatf("%s: commit acknowledged without error but word %0d is unchanged", what, word));
    end
    $display("%s: reset %0d cycles after the request, error %0d, word %s", what, delay, error,
             value == new_value ? "written" : "unchanged");
  endtask

  localparam int CutWidths [3] = '{20, 2, 4};

  task automatic test_core_reset();
    logic [255:0] pattern;
    load_case("reset_static");
    reset_core(6);
    settle_core();
    configure(1'b1);

    // Mid-traffic with llr_ready low, then short pulses at the longest read
    // latency. Each run after a reset that cut traffic starts without another
    // reset, so it replays the case from the kept tables.
    traffic_cut = 1'b0;
    foreach (CutWidths[i]) begin
      start_traffic(8, !traffic_cut);
      fork
        send_symbols(0, received_count);
        cut_traffic(CutWidths[i], i == 0, $sformatf("reset of %0d cycles", CutWidths[i]));
      join
    end
    replay("replay after the last reset");

    // resets across the phases of a table commit
    pattern = {8{32'hA5C3_0F96}};
    table_store(1'b0, 0, pattern);
    estimate_image[0] = pattern;
    estimate_known[0] = 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (i[0]) commit_with_reset(1'b1, int'(profile_list[64 + i / 2][264:256]), 2 + 2 * i, "commit");
      else commit_with_reset(1'b0, int'(estimate_list[i / 2][264:256]), 2 + 2 * i, "commit");
    end
    check_known_tables("tables after resets during commits");
  endtask

  // register-port reset alone, with the core running traffic
  task automatic reset_bridge();
    @(negedge cfg_clk);
    cfg_in_reset = 1'b1;
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    int waited;
    load_case("reset_static");
    limit_case(6);
    reset_core(6);
    settle_core();
    configure(1'b1);
    start_traffic(3);
    fork
      send_symbols(0, received_count);
      begin
        // in mid-transaction, the request dropped during the reset
        wait (fft_symbols_sent == 2);
        @(negedge cfg_clk);
        cfg_req = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = RegProfileEn;
        cfg_wdata = 32'h3;
        repeat (2) @(negedge cfg_clk);
        fork
          reset_bridge();
          begin
            repeat (3) @(negedge cfg_clk);
            cfg_req = 1'b0;
            cfg_write = 1'b0;
          end
        join
        for (waited = 0; waited < 7; waited++) begin
          @(posedge cfg_clk);
          if (cfg_ack) fail("cfg_ack while the bridge leaves reset");
        end
        cfg_in_reset = 1'b0;
        reg_expect(RegId, 32'hFFFF_FFFF, IdValue, "first access after a register-port reset");
        reg_expect(RegProfileEn, 32'hFFFF_FFFF, 32'h3, "PROFILE_EN after a write cut by a register-port reset");

        // with cfg_req held high through the reset
        wait (fft_symbols_sent == 4);
        @(negedge cfg_clk);
        cfg_req = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = RegProfileEn;
        // The bridge may forward the write before it sees its own reset, so it
        // writes the value in force and the traffic is the same either way.
        cfg_wdata = 32'h3;
        @(negedge cfg_clk);
        reset_bridge();
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
          if (waited > 200) fail("no cfg_ack for a request held through a register-port reset");
        end while (!cfg_ack);
        if (!cfg_error) fail("request held through a register-port reset answered without cfg_error");
        @(negedge cfg_clk);
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
          if (waited > 100) fail("cfg_ack stuck after a register-port reset");
        end while (cfg_ack);
        cfg_in_reset = 1'b0;
        reg_expect(RegProfileEn, 32'hFFFF_FFFF, 32'h3, "PROFILE_EN after a refused held request");
      end
    join
    finish_traffic("traffic across register-port resets");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    reset_both();
    case (test_name)
      "workload": test_workload("workload");
      "workload_ncp": test_workload_gaps("workload_ncp");
      "mode8k": begin
        gaps_on = 1'b1;
        test_plain("mode8k", 2, 2);
      end
      "loadings": begin
        gaps_on = 1'b1;
        test_plain("loadings", 5, 5);
        lower_depth_after_halt("loadings");
        test_plain("saturation", 3, 3, 1'b0);
      end
      "ncp": test_ncp();
      "stalls": begin
        test_stalls();
        test_profile_wait();
        test_drain();
      end
      "overrun": test_overrun();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "sweep": test_sweep();
      "ncp_low": test_ncp_low();
      "band_edges": test_plain("band_edges", 2, 8);
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
