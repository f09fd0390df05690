// Estimator unit testbench: compares every FIFO entry and the final table with the model
`timescale 1ns / 10ps

module tb_estimator #(
  parameter int TAPS = 12
);

  localparam int MAX_BEATS = 3 * 8192;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic               rst;
  logic               cfg_run;
  logic               cfg_fft_8k;
  logic [2:0]         cfg_est_alpha;
  logic [TAPS*12-1:0] cfg_tap_coef;
  logic               input_active;
  logic               a_valid;
  logic               a_sop;
  logic               a_first;
  logic [12:0]        a_index;
  logic [2:0]         a_class;
  logic [15:0]        a_raw_re;
  logic [15:0]        a_raw_im;
  logic               est_pop;
  logic               est_available;
  logic [15:0]        est_s_re;
  logic [15:0]        est_s_im;
  logic [11:0]        est_recip_mant;
  logic [4:0]         est_recip_shift;
  logic [5:0]         est_csw;
  logic               estmark_req_valid;
  logic [8:0]         estmark_req_word;
  logic               estmark_req_grant;
  logic               estmark_rsp_valid;
  logic [63:0]        estmark_rsp_excluded;
  logic               est_tp_piece_valid;
  logic [2:0]         est_tp_piece_index;
  logic [31:0]        est_tp_piece_data;
  logic [2:0]         est_tp_read_index;
  logic [31:0]        est_tp_read_piece;
  logic               est_tp_cmd_valid;
  logic               est_tp_cmd_commit;
  logic [8:0]         est_tp_cmd_word;
  logic               est_tp_cmd_done;
  logic               estimator_idle;

  estimator #(
    .TAPS(TAPS)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .cfg_run             (cfg_run),
    .cfg_fft_8k          (cfg_fft_8k),
    .cfg_est_alpha       (cfg_est_alpha),
    .cfg_tap_coef        (cfg_tap_coef),
    .input_active        (input_active),
    .a_valid             (a_valid),
    .a_sop               (a_sop),
    .a_first             (a_first),
    .a_index             (a_index),
    .a_class             (a_class),
    .a_raw_re            (a_raw_re),
    .a_raw_im            (a_raw_im),
    .est_pop             (est_pop),
    .est_available       (est_available),
    .est_s_re            (est_s_re),
    .est_s_im            (est_s_im),
    .est_recip_mant      (est_recip_mant),
    .est_recip_shift     (est_recip_shift),
    .est_csw             (est_csw),
    .estmark_req_valid   (estmark_req_valid),
    .estmark_req_word    (estmark_req_word),
    .estmark_req_grant   (estmark_req_grant),
    .estmark_rsp_valid   (estmark_rsp_valid),
    .estmark_rsp_excluded(estmark_rsp_excluded),
    .est_tp_piece_valid  (est_tp_piece_valid),
    .est_tp_piece_index  (est_tp_piece_index),
    .est_tp_piece_data   (est_tp_piece_data),
    .est_tp_read_index   (est_tp_read_index),
    .est_tp_read_piece   (est_tp_read_piece),
    .est_tp_cmd_valid    (est_tp_cmd_valid),
    .est_tp_cmd_commit   (est_tp_cmd_commit),
    .est_tp_cmd_word     (est_tp_cmd_word),
    .est_tp_cmd_done     (est_tp_cmd_done),
    .estimator_idle      (estimator_idle)
  );

  // vectors
  logic [31:0]  config_words [5+TAPS];
  logic [63:0]  marks [128];
  logic [255:0] table_initial [512];
  logic [255:0] table_final [512];
  logic [39:0]  beats [MAX_BEATS];
  logic [54:0]  expected [MAX_BEATS];
  string        vectors;
  int           errors = 0;
  int           grant_percent = 70;

  // profile arbiter: random grants, response two cycles after the grant
  logic       grant_enable;
  logic       response_valid_q [2];
  logic [6:0] response_word_q [2];

  assign estmark_req_grant = estmark_req_valid && grant_enable;
  assign estmark_rsp_valid = response_valid_q[1];
  assign estmark_rsp_excluded = response_valid_q[1] ? marks[response_word_q[1]] : 64'hx;

  always @(negedge clk) begin
    grant_enable <= ($urandom_range(99) < grant_percent);
  end

  always_ff @(posedge clk) begin
    response_valid_q[0] <= estmark_req_grant;
    response_word_q[0]  <= estmark_req_word[6:0];
    response_valid_q[1] <= response_valid_q[0];
    response_word_q[1]  <= response_word_q[0];
    if (estmark_req_grant && estmark_req_word[8:7] != 2'b00) begin
      $error("mark request outside profile 0: %0d", estmark_req_word);
      errors++;
    end
  end

  // FIFO lead: fewest complete entries besides the head at a pop
  int fifo_low = 32;

  always @(posedge clk) begin
    if (est_pop && int'(dut.u_fifo.stored_q) < fifo_low) begin
      fifo_low = int'(dut.u_fifo.stored_q);
    end
  end

  // The prefetch takes its interlock check from a register, so the bench
  // repeats it in the fetch cycle against the word that is actually read.
  int          interlock_errors = 0;
  logic [11:0] fetch_lead;

  assign fetch_lead = dut.u_prefetch.position - dut.u_prefetch.final_count;

  always @(posedge clk) begin
    if (!rst && !dut.u_prefetch.clear && dut.u_prefetch.fetch
        && !fetch_lead[11] && fetch_lead[10:9] != 2'b00) begin
      interlock_errors++;
      if (interlock_errors <= 10) begin
        $display("INTERLOCK word %0d of symbol %0d fetched with %0d words final",
                 dut.u_prefetch.position[8:0], dut.u_prefetch.position[11:9],
                 dut.u_prefetch.final_count);
      end
    end
  end

  // table port
  task automatic table_write(input int word, input logic [255:0] value);
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      est_tp_piece_valid = 1'b1;
      est_tp_piece_index = 3'(i);
      est_tp_piece_data  = value[32*i +: 32];
    end
    @(negedge clk);
    est_tp_piece_valid = 1'b0;
    est_tp_cmd_valid   = 1'b1;
    est_tp_cmd_commit  = 1'b1;
    est_tp_cmd_word    = 9'(word);
    @(negedge clk);
    est_tp_cmd_valid = 1'b0;
    while (!est_tp_cmd_done) @(negedge clk);
  endtask

  task automatic table_read(input int word, output logic [255:0] value);
    @(negedge clk);
    est_tp_cmd_valid  = 1'b1;
    est_tp_cmd_commit = 1'b0;
    est_tp_cmd_word   = 9'(word);
    @(negedge clk);
    est_tp_cmd_valid = 1'b0;
    while (!est_tp_cmd_done) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      // The piece is registered: it follows its index at the next rising edge.
      est_tp_read_index = 3'(i);
      @(negedge clk);
      value[32*i +: 32] = est_tp_read_piece;
    end
  endtask

  initial begin
    int symbols;
    int first_run;
    int count;
    int beat;
    int entry_errors;
    logic [255:0] value;
    logic [54:0] actual;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= given");
    end
    void'($value$plusargs("grant=%d", grant_percent));
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/marks.hex"}, marks);
    $readmemh({vectors, "/table_initial.hex"}, table_initial);
    $readmemh({vectors, "/table_final.hex"}, table_final);
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/expected.hex"}, expected);
    symbols = int'(config_words[2]);
    count = int'(config_words[3]);
    first_run = int'(config_words[4+TAPS]);

    rst                = 1'b1;
    cfg_run            = 1'b0;
    cfg_fft_8k         = config_words[0][0];
    cfg_est_alpha      = config_words[1][2:0];
    for (int i = 0; i < TAPS; i++) begin
      cfg_tap_coef[12*i +: 12] = config_words[4+i][11:0];
    end
    input_active       = 1'b0;
    a_valid            = 1'b0;
    a_sop              = 1'b0;
    a_first            = 1'b0;
    a_index            = '0;
    a_class            = '0;
    a_raw_re           = '0;
    a_raw_im           = '0;
    est_pop            = 1'b0;
    est_tp_piece_valid = 1'b0;
    est_tp_piece_index = '0;
    est_tp_piece_data  = '0;
    est_tp_read_index  = '0;
    est_tp_cmd_valid   = 1'b0;
    est_tp_cmd_commit  = 1'b0;
    est_tp_cmd_word    = '0;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // load the table while halted
    for (int w = 0; w < 512; w++) begin
      table_write(w, table_initial[w]);
    end

    // run
    @(negedge clk);
    cfg_run = 1'b1;
    repeat (256 + $urandom_range(40)) @(negedge clk);
    input_active = 1'b1;
    beat = 0;
    entry_errors = 0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      for (int k = 0; k < count; k++) begin
        if ((symbol == symbols - 1 || symbol == first_run - 1) && k == count / 2) begin
          cfg_run = 1'b0;
        end
        a_valid  = 1'b1;
        a_sop    = k == 0;
        a_first  = k == 0 && symbol == 0;
        a_index  = 13'(k);
        a_class  = beats[beat][34:32];
        a_raw_re = beats[beat][31:16];
        a_raw_im = beats[beat][15:0];
        est_pop  = 1'b1;
        actual = {est_csw, est_recip_shift, est_recip_mant, est_s_im, est_s_re};
        if (!est_available || actual !== expected[beat]) begin
          entry_errors++;
          if (entry_errors <= 10) begin
            $display("MISMATCH symbol %0d k %0d available %0d got %014x expected %014x",
                     symbol, k, est_available, actual, expected[beat]);
          end
        end
        @(negedge clk);
        a_valid = 1'b0;
        est_pop = 1'b0;
        repeat (int'(beats[beat][39:36])) @(negedge clk);
        beat++;
      end

      // stop after the first run, wait for idle, and start again
      if (symbol == first_run - 1 && symbol != symbols - 1) begin
        @(negedge clk);
        input_active = 1'b0;
        for (int t = 0; t < 2000 && !estimator_idle; t++) @(negedge clk);
        if (!estimator_idle) begin
          $display("estimator did not become idle between runs");
          errors++;
        end
        repeat ($urandom_range(30)) @(negedge clk);
        cfg_run = 1'b1;
        repeat (256 + $urandom_range(40)) @(negedge clk);
        input_active = 1'b1;
      end
    end
    errors += entry_errors;
    @(negedge clk);
    input_active = 1'b0;

    // wait for the end of the time averaging, then compare the table
    for (int t = 0; t < 2000 && !estimator_idle; t++) @(negedge clk);
    if (!estimator_idle) begin
      $display("estimator did not become idle");
      errors++;
    end
    for (int w = 0; w < 512; w++) begin
      table_read(w, value);
      if (value !== table_final[w]) begin
        errors++;
        if (errors <= 20) begin
          $display("TABLE word %0d got %064x expected %064x", w, value, table_final[w]);
        end
      end
    end

    errors += interlock_errors;
    $display("entries checked %0d, entry errors %0d, interlock errors %0d, total errors %0d, fewest stored entries at a pop %0d",
             beat, entry_errors, interlock_errors, errors, fifo_low);
    if (errors != 0) begin
      $fatal(1, "FAIL %s", vectors);
    end
    $display("PASS %s", vectors);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

endmodule
