// Channel estimator of the demodulator slice
// The time averaging applies the pilot updates of stream A to the estimate
// table in the two SRAMs. Running ahead of the input, the prefetch fills the
// window register file with the valid slots of each symbol, the lanes filter
// them across frequency, and the reciprocal pipeline completes one FIFO entry
// per slot for the equalizer. At each start the estimator first reads all
// profile 0 mark words to learn which mark words hold a valid slot.
module estimator #(
  parameter int TAPS  = 12,
  parameter int LANES = TAPS / 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               cfg_run,
  input  logic               cfg_fft_8k,
  input  logic [2:0]         cfg_est_alpha,
  input  logic [TAPS*12-1:0] cfg_tap_coef,
  input  logic               input_active,

  input  logic               a_valid,
  input  logic               a_sop,
  input  logic               a_first,
  input  logic [12:0]        a_index,
  input  logic [2:0]         a_class,
  input  logic [15:0]        a_raw_re,
  input  logic [15:0]        a_raw_im,

  input  logic               est_pop,
  output logic               est_available,
  output logic [15:0]        est_s_re,
  output logic [15:0]        est_s_im,
  output logic [11:0]        est_recip_mant,
  output logic [4:0]         est_recip_shift,
  output logic [5:0]         est_csw,

  output logic               estmark_req_valid,
  output logic [8:0]         estmark_req_word,
  input  logic               estmark_req_grant,
  input  logic               estmark_rsp_valid,
  input  logic [63:0]        estmark_rsp_excluded,

  input  logic               est_tp_piece_valid,
  input  logic [2:0]         est_tp_piece_index,
  input  logic [31:0]        est_tp_piece_data,
  input  logic [2:0]         est_tp_read_index,
  output logic [31:0]        est_tp_read_piece,
  input  logic               est_tp_cmd_valid,
  input  logic               est_tp_cmd_commit,
  input  logic [8:0]         est_tp_cmd_word,
  output logic               est_tp_cmd_done,

  output logic               estimator_idle
);

  // run control
  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    RUN
  } state_t;

  state_t     state_q;
  logic       run_q;
  logic       active_q;
  logic       fft_8k_q;
  logic [2:0] alpha_q;
  logic   stop;
  logic   ta_idle;
  logic   scan_done;
  logic   smooth_reset_q;
  state_t state_next;

  assign stop = !run_q && !active_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (run_q && ta_idle) state_next = SCAN;
      end
      SCAN: begin
        if (stop) state_next = IDLE;
        else if (scan_done) state_next = RUN;
      end
      default: begin
        if (stop) state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q          <= 1'b0;
      active_q       <= 1'b0;
      fft_8k_q       <= 1'b0;
      alpha_q        <= '0;
      state_q        <= IDLE;
      smooth_reset_q <= 1'b1;
      estimator_idle <= 1'b0;
    end else begin
      run_q          <= cfg_run;
      active_q       <= input_active;
      fft_8k_q       <= cfg_fft_8k;
      alpha_q        <= cfg_est_alpha;
      state_q        <= state_next;
      smooth_reset_q <= state_next != RUN;
      estimator_idle <= state_q == IDLE && ta_idle;
    end
  end

  // mark reader: start scan, prefetch stream and slot sequencer stream
  localparam logic [1:0] OWNER_SCAN = 2'd0;
  localparam logic [1:0] OWNER_PREFETCH = 2'd1;
  localparam logic [1:0] OWNER_ISSUE = 2'd2;

  logic [7:0]   scan_next_q;
  logic [7:0]   scan_count_q;
  logic [127:0] summary_q;
  logic         any_valid_q;
  logic [6:0]   last_mark_word_q;
  logic         scan_want;
  logic         prefetch_want;
  logic [6:0]   prefetch_want_word;
  logic         issue_want;
  logic [6:0]   issue_want_word;
  logic         request_free;
  logic         take_scan;
  logic         take_prefetch;
  logic         take_issue;
  logic [1:0]   owner_q;
  logic [2:0]   tag_valid_q;
  logic [1:0]   tag_owner_q [3];
  logic         response_valid_q;
  logic [63:0]  response_excluded_q;
  logic [63:0]  response_vector;
  logic [7:0]   mark_words;

  assign mark_words = fft_8k_q ? 8'd128 : 8'd64;
  assign scan_want = state_q == SCAN && scan_next_q != mark_words;
  assign request_free = !estmark_req_valid || estmark_req_grant;
  assign take_scan = request_free && scan_want;
  assign take_prefetch = request_free && state_q == RUN && prefetch_want;
  assign take_issue = request_free && state_q == RUN && !prefetch_want && issue_want;
  assign scan_done = scan_count_q == mark_words;

  always_ff @(posedge clk) begin
    if (rst || state_q == IDLE) begin
      estmark_req_valid <= 1'b0;
      estmark_req_word  <= '0;
      owner_q           <= OWNER_SCAN;
    end else if (request_free) begin
      estmark_req_valid <= take_scan | take_prefetch | take_issue;
      if (take_scan) begin
        estmark_req_word <= {2'b00, scan_next_q[6:0]};
        owner_q          <= OWNER_SCAN;
      end else if (take_prefetch) begin
        estmark_req_word <= {2'b00, prefetch_want_word};
        owner_q          <= OWNER_PREFETCH;
      end else begin
        estmark_req_word <= {2'b00, issue_want_word};
        owner_q          <= OWNER_ISSUE;
      end
    end
  end

  // The response comes exactly two cycles after the grant. It is registered,
  // then converted to one valid bit per slot and registered again.
  logic        response_clk;
  logic        fill_clk;
  logic        fill_valid_q;
  logic [1:0]  fill_owner_q;
  logic [63:0] fill_vector_q;
  logic        fill_nonempty_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q      <= '0;
      tag_owner_q[0]   <= '0;
      tag_owner_q[1]   <= '0;
      tag_owner_q[2]   <= '0;
      response_valid_q <= 1'b0;
      fill_valid_q     <= 1'b0;
      fill_owner_q     <= '0;
    end else begin
      tag_valid_q      <= {tag_valid_q[1:0], estmark_req_valid & estmark_req_grant};
      tag_owner_q[0]   <= owner_q;
      tag_owner_q[1]   <= tag_owner_q[0];
      tag_owner_q[2]   <= tag_owner_q[1];
      response_valid_q <= estmark_rsp_valid;
      fill_valid_q     <= response_valid_q && tag_valid_q[2];
      fill_owner_q     <= tag_owner_q[2];
    end
  end

  clock_gate u_response_gate (
    .clk      (clk),
    .enable   (estmark_rsp_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      response_excluded_q <= '0;
    end else begin
      response_excluded_q <= estmark_rsp_excluded;
    end
  end

  always_comb begin
    if (fft_8k_q) begin
      response_vector = '0;
      for (int i = 0; i < 32; i++) begin
        response_vector[i] = !(response_excluded_q[2*i] & response_excluded_q[2*i+1]);
      end
    end else begin
      response_vector = ~response_excluded_q;
    end
  end

  clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (response_valid_q),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (rst) begin
      fill_vector_q   <= '0;
      fill_nonempty_q <= 1'b0;
    end else begin
      fill_vector_q   <= response_vector;
      fill_nonempty_q <= |response_vector;
    end
  end

  logic scan_fill;
  logic prefetch_fill;
  logic issue_fill;

  assign scan_fill = fill_valid_q && fill_owner_q == OWNER_SCAN;
  assign prefetch_fill = fill_valid_q && fill_owner_q == OWNER_PREFETCH;
  assign issue_fill = fill_valid_q && fill_owner_q == OWNER_ISSUE;

  always_ff @(posedge clk) begin
    if (rst || state_q == IDLE) begin
      scan_next_q      <= '0;
      scan_count_q     <= '0;
      any_valid_q      <= 1'b0;
      last_mark_word_q <= '0;
    end else if (state_q == SCAN) begin
      if (take_scan) begin
        scan_next_q <= scan_next_q + 8'd1;
      end
      if (scan_fill) begin
        scan_count_q <= scan_count_q + 8'd1;
        if (fill_nonempty_q) begin
          any_valid_q      <= 1'b1;
          last_mark_word_q <= scan_count_q[6:0];
        end
      end
    end
  end

  logic summary_clk;
  logic summary_reset;

  assign summary_reset = rst || state_q == IDLE;

  clock_gate u_summary_gate (
    .clk      (clk),
    .enable   (scan_fill),
    .reset    (summary_reset),
    .scan_en  (scan_en),
    .gated_clk(summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    if (summary_reset) begin
      summary_q <= '0;
    end else begin
      summary_q[scan_count_q[6:0]] <= fill_nonempty_q;
    end
  end

  logic        prefetch_head_valid;
  logic [6:0]  prefetch_head_word;
  logic [63:0] prefetch_head_vector;
  logic        prefetch_mark_pop;
  logic        issue_head_valid;
  logic [6:0]  issue_head_word;
  logic [63:0] issue_head_vector;
  logic        issue_mark_pop;

  est_mark_stream u_prefetch_marks (
    .clk        (clk),
    .rst        (smooth_reset_q),
    .scan_en    (scan_en),
    .fft_8k     (fft_8k_q),
    .summary    (summary_q),
    .take       (take_prefetch),
    .fill       (prefetch_fill),
    .fill_vector(fill_vector_q),
    .pop        (prefetch_mark_pop),
    .want       (prefetch_want),
    .want_word  (prefetch_want_word),
    .head_valid (prefetch_head_valid),
    .head_word  (prefetch_head_word),
    .head_vector(prefetch_head_vector)
  );

  est_mark_stream u_issue_marks (
    .clk        (clk),
    .rst        (smooth_reset_q),
    .scan_en    (scan_en),
    .fft_8k     (fft_8k_q),
    .summary    (summary_q),
    .take       (take_issue),
    .fill       (issue_fill),
    .fill_vector(fill_vector_q),
    .pop        (issue_mark_pop),
    .want       (issue_want),
    .want_word  (issue_want_word),
    .head_valid (issue_head_valid),
    .head_word  (issue_head_word),
    .head_vector(issue_head_vector)
  );

  // time averaging
  logic         ta_request_valid;
  logic         ta_request_write;
  logic [8:0]   ta_request_word;
  logic         ta_grant;
  logic         ta_load;
  logic [255:0] ta_load_data;
  logic [255:0] ta_word;
  logic [11:0]  final_count;
  logic         ta_overflow;

  est_time_average u_time_average (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fft_8k       (fft_8k_q),
    .alpha        (alpha_q),
    .a_valid      (a_valid),
    .a_index      (a_index),
    .a_class      (a_class),
    .a_raw_re     (a_raw_re),
    .a_raw_im     (a_raw_im),
    .clear_count  (state_q == IDLE),
    .request_valid(ta_request_valid),
    .request_write(ta_request_write),
    .request_word (ta_request_word),
    .grant        (ta_grant),
    .load         (ta_load),
    .load_data    (ta_load_data),
    .word         (ta_word),
    .final_count  (final_count),
    .idle         (ta_idle),
    .overflow     (ta_overflow)
  );

  // prefetch and window
  logic         end_known;
  logic         end_publish;
  logic [7:0]   end_count;
  logic         top_found;
  logic [5:0]   top_below;
  logic [7:0]   next_valid_count;
  logic         prefetch_read;
  logic         prefetch_ram;
  logic [7:0]   prefetch_address;
  logic         word0_load;
  logic [255:0] word0_load_data;
  logic         word1_load;
  logic [255:0] ram_read_data [2];
  logic [255:0] word0;
  logic         piece_valid_q;
  logic [2:0]   piece_index_q;
  logic [31:0]  piece_data_q;
  logic [1:0]   window_write_enable;
  logic [63:0]  window_write_select;
  logic [55:0]  window_write_data;
  logic [7:0]   written_count;

  est_prefetch #(
    .TAPS(TAPS)
  ) u_prefetch (
    .clk             (clk),
    .rst             (rst),
    .clear           (smooth_reset_q),
    .scan_en         (scan_en),
    .fft_8k          (fft_8k_q),
    .any_valid       (any_valid_q),
    .last_mark_word  (last_mark_word_q),
    .head_valid      (prefetch_head_valid),
    .head_word       (prefetch_head_word),
    .head_vector     (prefetch_head_vector),
    .mark_pop        (prefetch_mark_pop),
    .final_count     (final_count),
    .next_valid_count(next_valid_count),
    .end_known       (end_known),
    .end_publish     (end_publish),
    .end_count       (end_count),
    .top_found       (top_found),
    .top_below       (top_below),
    .read_valid      (prefetch_read),
    .read_ram        (prefetch_ram),
    .read_address    (prefetch_address),
    .load0           (word0_load),
    .load0_data      (word0_load_data),
    .load1           (word1_load),
    .load1_data      (ram_read_data[1]),
    .piece_valid     (piece_valid_q),
    .piece_index     (piece_index_q),
    .piece_data      (piece_data_q),
    .word0           (word0),
    .write_enable    (window_write_enable),
    .write_select    (window_write_select),
    .write_data      (window_write_data),
    .written_count   (written_count)
  );

  logic               lane_load;
  logic               lane_phase;
  logic [LANES*5-1:0] lane_address;
  logic               complete;
  logic               complete_valid;
  logic               space_available;
  logic               reserve;

  est_issue #(
    .TAPS (TAPS),
    .LANES(LANES)
  ) u_issue (
    .clk             (clk),
    .rst             (smooth_reset_q),
    .fft_8k          (fft_8k_q),
    .summary         (summary_q),
    .head_valid      (issue_head_valid),
    .head_vector     (issue_head_vector),
    .mark_pop        (issue_mark_pop),
    .written_count   (written_count),
    .end_publish     (end_publish),
    .end_count       (end_count),
    .end_known       (end_known),
    .top_found       (top_found),
    .top_below       (top_below),
    .space_available (space_available),
    .reserve         (reserve),
    .next_valid_count(next_valid_count),
    .lane_load       (lane_load),
    .lane_phase      (lane_phase),
    .lane_address    (lane_address),
    .complete        (complete),
    .complete_valid  (complete_valid)
  );

  logic [LANES*32-1:0] read_select_next;
  logic [LANES*28-1:0] window_read_data;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_select_next[l*32 +: 32] = 32'd1 << lane_address[l*5 +: 5];
    end
  end

  est_window #(
    .ENTRIES   (32),
    .WIDTH     (28),
    .READ_PORTS(LANES)
  ) u_window (
    .clk             (clk),
    .rst             (smooth_reset_q),
    .scan_en         (scan_en),
    .write_enable    (window_write_enable),
    .write_select    (window_write_select),
    .write_data      (window_write_data),
    .read_load       (lane_load),
    .read_select_next(read_select_next),
    .read_data       (window_read_data)
  );

  // lanes
  logic               read_valid_q;
  logic               read_phase_q;
  logic [3:0]         complete_q;
  logic [3:0]         complete_valid_q;
  logic [LANES*27-1:0] lane_re;
  logic [LANES*27-1:0] lane_im;
  logic [LANES-1:0]   lane_valid;

  always_ff @(posedge clk) begin
    if (smooth_reset_q) begin
      read_valid_q     <= 1'b0;
      read_phase_q     <= 1'b0;
      complete_q       <= '0;
      complete_valid_q <= '0;
    end else begin
      read_valid_q     <= lane_load;
      read_phase_q     <= lane_phase;
      complete_q       <= {complete_q[2:0], complete};
      complete_valid_q <= {complete_valid_q[2:0], complete_valid};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    est_lane u_lane (
      .clk        (clk),
      .rst        (smooth_reset_q),
      .scan_en    (scan_en),
      .load       (read_valid_q),
      .phase      (read_phase_q),
      .window_data(window_read_data[l*28 +: 28]),
      .coef_even  (cfg_tap_coef[12*(2*l) +: 12]),
      .coef_odd   (cfg_tap_coef[12*(2*l+1) +: 12]),
      .sum_re     (lane_re[l*27 +: 27]),
      .sum_im     (lane_im[l*27 +: 27]),
      .sum_valid  (lane_valid[l])
    );
  end

  // adder tree, reciprocal and output FIFO
  logic               smoothed_token;
  logic signed [15:0] smoothed_re;
  logic signed [15:0] smoothed_im;
  logic               recip_token;
  logic [22:0]        recip;
  logic [54:0]        head;

  est_combine #(
    .LANES(LANES)
  ) u_combine (
    .clk        (clk),
    .rst        (smooth_reset_q),
    .scan_en    (scan_en),
    .token      (complete_q[3]),
    .token_valid(complete_valid_q[3]),
    .lane_re    (lane_re),
    .lane_im    (lane_im),
    .out_token  (smoothed_token),
    .out_re     (smoothed_re),
    .out_im     (smoothed_im)
  );

  est_recip u_recip (
    .clk      (clk),
    .rst      (smooth_reset_q),
    .scan_en  (scan_en),
    .in_token (smoothed_token),
    .in_re    (smoothed_re),
    .in_im    (smoothed_im),
    .out_token(recip_token),
    .out_recip(recip)
  );

  est_fifo #(
    .DEPTH(32)
  ) u_fifo (
    .clk            (clk),
    .rst            (smooth_reset_q),
    .scan_en        (scan_en),
    .fft_8k         (fft_8k_q),
    .reserve        (reserve),
    .space_available(space_available),
    .write_estimate (smoothed_token),
    .estimate       ({smoothed_im, smoothed_re}),
    .write_recip    (recip_token),
    .recip          (recip),
    .pop            (est_pop),
    .available      (est_available),
    .head           (head)
  );

  assign est_s_re = head[15:0];
  assign est_s_im = head[31:16];
  assign est_recip_mant = head[43:32];
  assign est_recip_shift = head[48:44];
  assign est_csw = head[54:49];

  // estimate SRAM arbiter: prefetch, then time averaging, then table port
  localparam logic [1:0] USER_NONE = 2'd0;
  localparam logic [1:0] USER_PREFETCH = 2'd1;
  localparam logic [1:0] USER_AVERAGE = 2'd2;
  localparam logic [1:0] USER_TABLE = 2'd3;

  logic       cmd_valid_q;
  logic       cmd_commit_q;
  logic [8:0] cmd_word_q;
  logic       table_pending_q;
  logic       table_commit_q;
  logic [8:0] table_word_q;
  logic       table_grant;
  logic       table_write_done_q;

  logic [1:0] prefetch_on;
  logic [1:0] average_on;
  logic [1:0] table_on;
  logic       ram_enable_q  [2];
  logic       ram_write_q   [2];
  logic [7:0] ram_address_q [2];
  logic       ram_table_q   [2];
  logic [1:0] ram_user_q    [2];
  logic [1:0] ram_return_q  [2];
  logic [255:0] ram_write_data [2];

  for (genvar r = 0; r < 2; r++) begin : gen_ram_select
    assign prefetch_on[r] = prefetch_read && prefetch_ram == 1'(r);
    assign average_on[r] = ta_request_valid && ta_request_word[0] == 1'(r);
    assign table_on[r] = table_pending_q && table_word_q[0] == 1'(r);
  end

  assign ta_grant = ta_request_valid && !prefetch_on[ta_request_word[0]];
  assign table_grant = table_pending_q && !prefetch_on[table_word_q[0]] && !average_on[table_word_q[0]];

  for (genvar r = 0; r < 2; r++) begin : gen_ram
    logic grant_average;
    logic grant_table;

    assign grant_average = ta_grant && average_on[r];
    assign grant_table = table_grant && table_on[r];

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_enable_q[r]  <= 1'b0;
        ram_write_q[r]   <= 1'b0;
        ram_address_q[r] <= '0;
        ram_table_q[r]   <= 1'b0;
        ram_user_q[r]    <= USER_NONE;
        ram_return_q[r]  <= USER_NONE;
      end else begin
        ram_enable_q[r] <= prefetch_on[r] | grant_average | grant_table;
        ram_write_q[r]  <= (grant_average && ta_request_write) || (grant_table && table_commit_q);
        ram_table_q[r]  <= grant_table;
        if (prefetch_on[r]) begin
          ram_address_q[r] <= prefetch_address;
          ram_user_q[r]    <= USER_PREFETCH;
        end else if (grant_average) begin
          ram_address_q[r] <= ta_request_word[8:1];
          ram_user_q[r]    <= ta_request_write ? USER_NONE : USER_AVERAGE;
        end else if (grant_table) begin
          ram_address_q[r] <= table_word_q[8:1];
          ram_user_q[r]    <= table_commit_q ? USER_NONE : USER_TABLE;
        end else begin
          ram_user_q[r] <= USER_NONE;
        end
        ram_return_q[r] <= ram_user_q[r];
      end
    end

    assign ram_write_data[r] = ram_table_q[r] ? word0 : ta_word;
  end

  sram_256x256 est_ram0 (
    .clk       (clk),
    .enable    (ram_enable_q[0]),
    .write     (ram_write_q[0]),
    .address   (ram_address_q[0]),
    .write_data(ram_write_data[0]),
    .read_data (ram_read_data[0])
  );

  sram_256x256 est_ram1 (
    .clk       (clk),
    .enable    (ram_enable_q[1]),
    .write     (ram_write_q[1]),
    .address   (ram_address_q[1]),
    .write_data(ram_write_data[1]),
    .read_data (ram_read_data[1])
  );

  // read returns, registered by their users
  logic table_load;
  logic table_load_ram;

  assign table_load = ram_return_q[0] == USER_TABLE || ram_return_q[1] == USER_TABLE;
  assign table_load_ram = ram_return_q[1] == USER_TABLE;
  assign word0_load = ram_return_q[0] == USER_PREFETCH || table_load;
  assign word0_load_data = (table_load && table_load_ram) ? ram_read_data[1] : ram_read_data[0];
  assign word1_load = ram_return_q[1] == USER_PREFETCH;
  assign ta_load = ram_return_q[0] == USER_AVERAGE || ram_return_q[1] == USER_AVERAGE;
  assign ta_load_data = (ram_return_q[1] == USER_AVERAGE) ? ram_read_data[1] : ram_read_data[0];

  // table port
  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid_q      <= 1'b0;
      piece_index_q      <= '0;
      piece_data_q       <= '0;
      cmd_valid_q        <= 1'b0;
      cmd_commit_q       <= 1'b0;
      cmd_word_q         <= '0;
      table_pending_q    <= 1'b0;
      table_commit_q     <= 1'b0;
      table_word_q       <= '0;
      table_write_done_q <= 1'b0;
      est_tp_cmd_done    <= 1'b0;
    end else begin
      piece_valid_q <= est_tp_piece_valid;
      piece_index_q <= est_tp_piece_index;
      piece_data_q  <= est_tp_piece_data;
      cmd_valid_q   <= est_tp_cmd_valid;
      cmd_commit_q  <= est_tp_cmd_commit;
      cmd_word_q    <= est_tp_cmd_word;
      if (cmd_valid_q && !table_pending_q) begin
        table_pending_q <= 1'b1;
        table_commit_q  <= cmd_commit_q;
        table_word_q    <= cmd_word_q;
      end else if (table_grant) begin
        table_pending_q <= 1'b0;
      end
      table_write_done_q <= table_grant && table_commit_q;
      est_tp_cmd_done    <= table_write_done_q || table_load;
    end
  end

  // Table read piece
  // The register bank holds the index from its Select state on and takes the
  // piece in Decode, so the piece is registered here at the end of Select:
  // the bank's answer then starts from a flop instead of a round trip from
  // its address register through this multiplexer and back.
  always_ff @(posedge clk) begin
    est_tp_read_piece <= word0[32*est_tp_read_index +: 32];
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) !ta_overflow);
  assert property (@(posedge clk) disable iff (smooth_reset_q) lane_valid[0] == complete_valid_q[3]);
  assert property (@(posedge clk) disable iff (rst) estmark_rsp_valid == tag_valid_q[1]);

endmodule
