// Register bank
// Takes one register access at a time from the bridge through a synchronized
// request level and a bus that the bridge holds stable, decodes it against the
// register map and the write rules, and answers through a held answer register
// and an acknowledge level. Table accesses go as 32-bit pieces and commands to
// the word register beside each SRAM pair. After its reset the bank takes a
// request only once it has seen the request low, so an interrupted access is
// never served twice.
module reg_bank #(
  parameter int TAPS = 12
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              bridge_req,
  input  logic              bridge_write,
  input  logic [11:0]       bridge_addr,
  input  logic [31:0]       bridge_wdata,
  output logic              bank_ack,
  output logic              bank_busy,
  output logic              bank_in_reset,
  output logic [31:0]       bank_rdata,
  output logic              bank_error,

  output logic              cfg_run,
  output logic              cfg_fft_8k,
  output logic [5:0]        cfg_ti_depth,
  output logic [12:0]       cfg_fi_key,
  output logic [2:0]        cfg_est_alpha,
  output logic [12:0]       cfg_prbs_seed,
  output logic [3:0]        cfg_profile_en,
  output logic [3:0]        cfg_ncp_blocks,
  output logic [4:0]        cfg_ncp_iterations,
  output logic [TAPS*12-1:0] cfg_tap_coef,

  input  logic              input_active,
  input  logic              estimator_idle,
  input  logic              dil_idle,
  input  logic              demap_idle,
  input  logic              ncp_idle,
  input  logic              overrun_event,
  input  logic              skipped_codeword_event,
  input  logic              ncp_error_event,
  input  logic [3:0]        demap_sampled_en,

  output logic              est_tp_piece_valid,
  output logic [2:0]        est_tp_piece_index,
  output logic [31:0]       est_tp_piece_data,
  output logic [2:0]        est_tp_read_index,
  input  logic [31:0]       est_tp_read_piece,
  output logic              est_tp_cmd_valid,
  output logic              est_tp_cmd_commit,
  output logic [8:0]        est_tp_cmd_word,
  input  logic              est_tp_cmd_done,

  output logic              prof_tp_piece_valid,
  output logic [2:0]        prof_tp_piece_index,
  output logic [31:0]       prof_tp_piece_data,
  output logic [2:0]        prof_tp_read_index,
  input  logic [31:0]       prof_tp_read_piece,
  output logic              prof_tp_cmd_valid,
  output logic              prof_tp_cmd_commit,
  output logic [8:0]        prof_tp_cmd_word,
  input  logic              prof_tp_cmd_done
);

  localparam logic [11:0] AddressId           = 12'h000;
  localparam logic [11:0] AddressCtrl         = 12'h001;
  localparam logic [11:0] AddressStatus       = 12'h002;
  localparam logic [11:0] AddressTiDepth      = 12'h003;
  localparam logic [11:0] AddressFiKey        = 12'h004;
  localparam logic [11:0] AddressEstAlpha     = 12'h005;
  localparam logic [11:0] AddressPrbsSeed     = 12'h006;
  localparam logic [11:0] AddressProfileEn    = 12'h007;
  localparam logic [11:0] AddressNcpConfig    = 12'h008;
  localparam logic [11:0] AddressOverrunCount = 12'h020;
  localparam logic [11:0] AddressSkipped      = 12'h021;
  localparam logic [11:0] AddressNcpErrors    = 12'h022;
  localparam logic [11:0] AddressTableWord    = 12'h030;
  localparam logic [11:0] AddressTableCmd     = 12'h031;
  localparam logic [31:0] IdValue             = 32'h444D_0001;

  typedef enum logic [2:0] {
    WaitLow,
    Idle,
    Select,
    Decode,
    TableWait,
    Acknowledge
  } state_t;

  // Request synchronizer
  // Its flops have no reset so that after a core reset the bank sees the true
  // request level at once and cannot mistake a reset value for a dropped request.
  logic request_seen;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .reset   (1'b0),
    .async_in(bridge_req),
    .sync_out(request_seen)
  );

  state_t state;
  state_t state_next;
  logic   capture;

  assign capture = (state == Idle) & request_seen;

  // Request capture
  // The bridge holds the bus from its request until the bank is idle again, so
  // the capture registers need no reset.
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (capture),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= bridge_write;
    access_addr  <= bridge_addr;
    access_wdata <= bridge_wdata;
  end

  // Status inputs
  logic       input_active_seen;
  logic       drained;
  logic       overrun_seen;
  logic       skipped_seen;
  logic       ncp_error_seen;
  logic [3:0] sampled_enables;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_active_seen <= 1'b0;
      drained           <= 1'b0;
      overrun_seen      <= 1'b0;
      skipped_seen      <= 1'b0;
      ncp_error_seen    <= 1'b0;
      sampled_enables   <= '0;
    end else begin
      input_active_seen <= input_active;
      drained           <= ~input_active & estimator_idle & dil_idle & demap_idle & ncp_idle;
      overrun_seen      <= overrun_event;
      skipped_seen      <= skipped_codeword_event;
      ncp_error_seen    <= ncp_error_event;
      sampled_enables   <= demap_sampled_en;
    end
  end

  // Register fields
  logic        ctrl_run;
  logic        ctrl_fft_8k;
  logic [5:0]  ti_depth;
  logic [12:0] fi_key;
  logic [2:0]  est_alpha;
  logic [12:0] prbs_seed;
  logic [3:0]  profile_en;
  logic [3:0]  ncp_blocks;
  logic [4:0]  ncp_iterations;
  logic [8:0]  table_word;
  logic        table_profiles;
  logic        overrun_sticky;
  logic        ncp_error_sticky;
  logic [15:0] overrun_count;
  logic [15:0] skipped_count;
  logic [15:0] ncp_error_count;

  // Address decode
  // The decode is registered in Select, so that the read multiplexer and the
  // write gates in Decode start from flops rather than from the address bus.
  logic        decode_id;
  logic        decode_ctrl;
  logic        decode_status;
  logic        decode_ti_depth;
  logic        decode_fi_key;
  logic        decode_est_alpha;
  logic        decode_prbs_seed;
  logic        decode_profile_en;
  logic        decode_ncp_config;
  logic        decode_tap;
  logic        decode_overrun_count;
  logic        decode_skipped;
  logic        decode_ncp_errors;
  logic        decode_table_word;
  logic        decode_table_cmd;
  logic        decode_table_data;
  logic [TAPS-1:0] decode_tap_select;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_ti_depth;
  logic        hit_fi_key;
  logic        hit_est_alpha;
  logic        hit_prbs_seed;
  logic        hit_profile_en;
  logic        hit_ncp_config;
  logic        hit_tap;
  logic        hit_overrun_count;
  logic        hit_skipped;
  logic        hit_ncp_errors;
  logic        hit_table_word;
  logic        hit_table_cmd;
  logic        hit_table_data;
  logic [TAPS-1:0] tap_select;

  always_comb begin
    decode_id            = access_addr == AddressId;
    decode_ctrl          = access_addr == AddressCtrl;
    decode_status        = access_addr == AddressStatus;
    decode_ti_depth      = access_addr == AddressTiDepth;
    decode_fi_key        = access_addr == AddressFiKey;
    decode_est_alpha     = access_addr == AddressEstAlpha;
    decode_prbs_seed     = access_addr == AddressPrbsSeed;
    decode_profile_en    = access_addr == AddressProfileEn;
    decode_ncp_config    = access_addr == AddressNcpConfig;
    decode_tap           = (access_addr[11:4] == 8'h01) & (32'(access_addr[3:0]) < TAPS);
    decode_overrun_count = access_addr == AddressOverrunCount;
    decode_skipped       = access_addr == AddressSkipped;
    decode_ncp_errors    = access_addr == AddressNcpErrors;
    decode_table_word    = access_addr == AddressTableWord;
    decode_table_cmd     = access_addr == AddressTableCmd;
    decode_table_data    = access_addr[11:3] == 9'h007;
    for (int i = 0; i < TAPS; i++) begin
      decode_tap_select[i] = access_addr[3:0] == 4'(i);
    end
  end

  logic select_clk;

  clock_gate u_select_gate (
    .clk      (clk),
    .enable   (state == Select),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  // Like the capture registers, these are loaded before every use and need no reset.
  always_ff @(posedge select_clk) begin
    hit_id            <= decode_id;
    hit_ctrl          <= decode_ctrl;
    hit_status        <= decode_status;
    hit_ti_depth      <= decode_ti_depth;
    hit_fi_key        <= decode_fi_key;
    hit_est_alpha     <= decode_est_alpha;
    hit_prbs_seed     <= decode_prbs_seed;
    hit_profile_en    <= decode_profile_en;
    hit_ncp_config    <= decode_ncp_config;
    hit_tap           <= decode_tap;
    hit_overrun_count <= decode_overrun_count;
    hit_skipped       <= decode_skipped;
    hit_ncp_errors    <= decode_ncp_errors;
    hit_table_word    <= decode_table_word;
    hit_table_cmd     <= decode_table_cmd;
    hit_table_data    <= decode_table_data;
    tap_select        <= decode_tap_select;
  end

  // Write rules
  // They are judged in Select from the decode and registered with it, so
  // that the write gates' enables in Decode start from flops.
  logic       mapped;
  logic       read_only;
  logic       halted_drained;
  logic [1:0] command_profile;
  logic       profile_free;
  logic       depth_over;
  logic       depth_over_8k;
  logic       refused;
  logic       decode_error;
  logic       access_error;
  logic       write_go;

  always_comb begin
    mapped = decode_id | decode_ctrl | decode_status | decode_ti_depth | decode_fi_key | decode_est_alpha
           | decode_prbs_seed | decode_profile_en | decode_ncp_config | decode_tap | decode_overrun_count
           | decode_skipped | decode_ncp_errors | decode_table_word | decode_table_cmd | decode_table_data;
    read_only = decode_id | decode_overrun_count | decode_skipped | decode_ncp_errors;
  end

  assign halted_drained  = ~ctrl_run & drained;
  assign command_profile = table_word[8:7];
  assign profile_free    = (command_profile != 2'd0)
                         & ~profile_en[command_profile]
                         & ~sampled_enables[command_profile];

  // TI_DEPTH range
  // A depth above 32 in 4K mode or 16 in 8K mode is refused, and so is the
  // CTRL write that would enter 8K mode with a depth above 16.
  assign depth_over    = ctrl_fft_8k ? (access_wdata[5:0] > 6'd16) : (access_wdata[5:0] > 6'd32);
  assign depth_over_8k = ti_depth > 6'd16;

  always_comb begin
    refused = 1'b0;
    if (decode_ctrl & (access_wdata[1] != ctrl_fft_8k)) refused = ~halted_drained;
    if (decode_ctrl & access_wdata[0] & ~ctrl_run) refused = ~halted_drained;
    if (decode_ctrl & access_wdata[1] & depth_over_8k) refused = 1'b1;
    if (decode_ti_depth | decode_fi_key | decode_est_alpha | decode_prbs_seed | decode_ncp_config | decode_tap) refused = ~halted_drained;
    if (decode_ti_depth & depth_over) refused = 1'b1;
    if (decode_table_data & ~table_profiles) refused = ~halted_drained;
    if (decode_table_cmd & ~table_profiles) refused = ~halted_drained;
    if (decode_table_cmd & table_profiles & access_wdata[0]) refused = ~(halted_drained | profile_free);
  end

  assign decode_error = ~mapped | (access_write & (read_only | refused));

  always_ff @(posedge select_clk) begin
    access_error <= decode_error;
  end

  assign write_go = (state == Decode) & access_write & ~access_error;

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) read_value = IdValue;
    if (hit_ctrl) read_value[1:0] = {ctrl_fft_8k, ctrl_run};
    if (hit_status) read_value[7:0] = {sampled_enables, ncp_error_sticky, overrun_sticky, drained, input_active_seen};
    if (hit_ti_depth) read_value[5:0] = ti_depth;
    if (hit_fi_key) read_value[12:0] = fi_key;
    if (hit_est_alpha) read_value[2:0] = est_alpha;
    if (hit_prbs_seed) read_value[12:0] = prbs_seed;
    if (hit_profile_en) read_value[3:0] = profile_en;
    if (hit_ncp_config) read_value[12:0] = {ncp_iterations, 4'd0, ncp_blocks};
    for (int i = 0; i < TAPS; i++) begin
      if (hit_tap & tap_select[i]) read_value[11:0] = cfg_tap_coef[12*i +: 12];
    end
    if (hit_overrun_count) read_value[15:0] = overrun_count;
    if (hit_skipped) read_value[15:0] = skipped_count;
    if (hit_ncp_errors) read_value[15:0] = ncp_error_count;
    if (hit_table_word) read_value[9:0] = {table_profiles, table_word};
    if (hit_table_data) read_value = table_profiles ? prof_tp_read_piece : est_tp_read_piece;
  end

  // Access sequence
  logic table_go;
  logic table_done;
  logic answer_load;

  assign table_go   = write_go & hit_table_cmd;
  assign table_done = table_profiles ? prof_tp_cmd_done : est_tp_cmd_done;

  always_comb begin
    state_next = state;
    case (state)
      WaitLow:     if (~request_seen) state_next = Idle;
      Idle:        if (request_seen) state_next = Select;
      Select:      state_next = Decode;
      Decode:      if (table_go) state_next = TableWait;
                   else state_next = Acknowledge;
      TableWait:   if (table_done) state_next = Acknowledge;
      Acknowledge: if (~request_seen) state_next = Idle;
      default:     state_next = WaitLow;
    endcase
  end

  assign answer_load = ((state == Decode) & ~table_go) | ((state == TableWait) & table_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= WaitLow;
      bank_ack      <= 1'b0;
      bank_busy     <= 1'b1;
      bank_in_reset <= 1'b1;
    end else begin
      state         <= state_next;
      bank_ack      <= state_next == Acknowledge;
      bank_busy     <= state_next != Idle;
      bank_in_reset <= 1'b0;
    end
  end

  // Answer register
  // It has no reset and keeps its value through a core reset, because the
  // bridge may be sampling it at the moment the reset begins.
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk      (clk),
    .enable   (answer_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state == TableWait) begin
      bank_rdata <= '0;
      bank_error <= 1'b0;
    end else begin
      bank_rdata <= (access_write | access_error) ? 32'd0 : read_value;
      bank_error <= access_error;
    end
  end

  // Register writes
  logic ctrl_clk;
  logic ti_depth_clk;
  logic fi_key_clk;
  logic est_alpha_clk;
  logic prbs_seed_clk;
  logic profile_en_clk;
  logic ncp_config_clk;
  logic table_word_clk;

  clock_gate u_ctrl_gate (
    .clk      (clk),
    .enable   (write_go & hit_ctrl),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctrl_run    <= 1'b0;
      ctrl_fft_8k <= 1'b0;
    end else begin
      ctrl_run    <= access_wdata[0];
      ctrl_fft_8k <= access_wdata[1];
    end
  end

  clock_gate u_ti_depth_gate (
    .clk      (clk),
    .enable   (write_go & hit_ti_depth),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(ti_depth_clk)
  );

  always_ff @(posedge ti_depth_clk) begin
    if (rst) ti_depth <= 6'd1;
    else ti_depth <= access_wdata[5:0];
  end

  clock_gate u_fi_key_gate (
    .clk      (clk),
    .enable   (write_go & hit_fi_key),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(fi_key_clk)
  );

  always_ff @(posedge fi_key_clk) begin
    if (rst) fi_key <= '0;
    else fi_key <= access_wdata[12:0];
  end

  clock_gate u_est_alpha_gate (
    .clk      (clk),
    .enable   (write_go & hit_est_alpha),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(est_alpha_clk)
  );

  always_ff @(posedge est_alpha_clk) begin
    if (rst) est_alpha <= 3'd2;
    else est_alpha <= access_wdata[2:0];
  end

  clock_gate u_prbs_seed_gate (
    .clk      (clk),
    .enable   (write_go & hit_prbs_seed),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(prbs_seed_clk)
  );

  always_ff @(posedge prbs_seed_clk) begin
    if (rst) prbs_seed <= 13'd1;
    else prbs_seed <= access_wdata[12:0];
  end

  clock_gate u_profile_en_gate (
    .clk      (clk),
    .enable   (write_go & hit_profile_en),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(profile_en_clk)
  );

  always_ff @(posedge profile_en_clk) begin
    if (rst) profile_en <= '0;
    else profile_en <= access_wdata[3:0];
  end

  clock_gate u_ncp_config_gate (
    .clk      (clk),
    .enable   (write_go & hit_ncp_config),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(ncp_config_clk)
  );

  always_ff @(posedge ncp_config_clk) begin
    if (rst) begin
      ncp_blocks     <= '0;
      ncp_iterations <= 5'd8;
    end else begin
      ncp_blocks     <= access_wdata[3:0];
      ncp_iterations <= access_wdata[12:8];
    end
  end

  clock_gate u_table_word_gate (
    .clk      (clk),
    .enable   (write_go & hit_table_word),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(table_word_clk)
  );

  always_ff @(posedge table_word_clk) begin
    if (rst) begin
      table_word     <= '0;
      table_profiles <= 1'b0;
    end else begin
      table_word     <= access_wdata[8:0];
      table_profiles <= access_wdata[9];
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic        tap_clk;
    logic [11:0] coef;

    clock_gate u_tap_gate (
      .clk      (clk),
      .enable   (write_go & hit_tap & tap_select[i]),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (rst) coef <= '0;
      else coef <= access_wdata[11:0];
    end

    assign cfg_tap_coef[12*i +: 12] = coef;
  end

  // Sticky status
  logic clear_overrun;
  logic clear_ncp_error;

  assign clear_overrun   = write_go & hit_status & access_wdata[2];
  assign clear_ncp_error = write_go & hit_status & access_wdata[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_sticky   <= 1'b0;
      ncp_error_sticky <= 1'b0;
    end else begin
      overrun_sticky   <= overrun_seen | (overrun_sticky & ~clear_overrun);
      ncp_error_sticky <= ncp_error_seen | (ncp_error_sticky & ~clear_ncp_error);
    end
  end

  // Event counters
  logic overrun_count_clk;
  logic skipped_count_clk;
  logic ncp_error_count_clk;

  clock_gate u_overrun_count_gate (
    .clk      (clk),
    .enable   (overrun_seen),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(overrun_count_clk)
  );

  always_ff @(posedge overrun_count_clk) begin
    if (rst) overrun_count <= '0;
    else if (overrun_count != 16'hFFFF) overrun_count <= overrun_count + 16'd1;
  end

  clock_gate u_skipped_count_gate (
    .clk      (clk),
    .enable   (skipped_seen),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(skipped_count_clk)
  );

  always_ff @(posedge skipped_count_clk) begin
    if (rst) skipped_count <= '0;
    else if (skipped_count != 16'hFFFF) skipped_count <= skipped_count + 16'd1;
  end

  clock_gate u_ncp_error_count_gate (
    .clk      (clk),
    .enable   (ncp_error_seen),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(ncp_error_count_clk)
  );

  always_ff @(posedge ncp_error_count_clk) begin
    if (rst) ncp_error_count <= '0;
    else if (ncp_error_count != 16'hFFFF) ncp_error_count <= ncp_error_count + 16'd1;
  end

  // Table port strobes
  logic piece_strobe;

  assign piece_strobe = write_go & hit_table_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_tp_piece_valid  <= 1'b0;
      prof_tp_piece_valid <= 1'b0;
      est_tp_cmd_valid    <= 1'b0;
      prof_tp_cmd_valid   <= 1'b0;
    end else begin
      est_tp_piece_valid  <= piece_strobe & ~table_profiles;
      prof_tp_piece_valid <= piece_strobe & table_profiles;
      est_tp_cmd_valid    <= table_go & ~table_profiles;
      prof_tp_cmd_valid   <= table_go & table_profiles;
    end
  end

  assign est_tp_piece_index  = access_addr[2:0];
  assign est_tp_piece_data   = access_wdata;
  // The arbiters register the read piece at the end of Select from this
  // index, and the answer in Decode takes it from there.
  assign est_tp_read_index   = access_addr[2:0];
  assign est_tp_cmd_commit   = access_wdata[0];
  assign est_tp_cmd_word     = table_word;
  assign prof_tp_piece_index = access_addr[2:0];
  assign prof_tp_piece_data  = access_wdata;
  assign prof_tp_read_index  = access_addr[2:0];
  assign prof_tp_cmd_commit  = access_wdata[0];
  assign prof_tp_cmd_word    = table_word;

  // Configuration outputs
  assign cfg_run            = ctrl_run;
  assign cfg_fft_8k         = ctrl_fft_8k;
  assign cfg_ti_depth       = ti_depth;
  assign cfg_fi_key         = fi_key;
  assign cfg_est_alpha      = est_alpha;
  assign cfg_prbs_seed      = prbs_seed;
  assign cfg_profile_en     = profile_en;
  assign cfg_ncp_blocks     = ncp_blocks;
  assign cfg_ncp_iterations = ncp_iterations;

endmodule
