// NCP decoder unit testbench: drives symbols from a case file and checks every
// ncp_ beat and result word against the model's, each header's latency, and
// the demapped LLR pair of every cell written to the block store.
module tb_ncp_decoder;

  localparam int SYMBOL_PERIOD = 8192;

  logic        clk;
  logic        rst;
  logic [3:0]  cfg_ncp_blocks;
  logic [4:0]  cfg_ncp_iterations;
  logic        ncp_cell_valid;
  logic [31:0] ncp_cell_data;
  logic        ncp_symbol_end;
  logic [5:0]  ncp_symbol_slot;
  logic        ncp_symbol_drop;
  logic        res_valid;
  logic        res_ready;
  logic [5:0]  res_slot;
  logic [5:0]  res_index;
  logic [31:0] res_data;
  logic        res_header;
  logic        ncp_valid;
  logic [23:0] ncp_data;
  logic [1:0]  ncp_status;
  logic        ncp_last;
  logic        ncp_error_event;
  logic        ncp_idle;

  ncp_decoder dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .cfg_ncp_blocks    (cfg_ncp_blocks),
    .cfg_ncp_iterations(cfg_ncp_iterations),
    .ncp_cell_valid    (ncp_cell_valid),
    .ncp_cell_data     (ncp_cell_data),
    .ncp_symbol_end    (ncp_symbol_end),
    .ncp_symbol_slot   (ncp_symbol_slot),
    .ncp_symbol_drop   (ncp_symbol_drop),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_slot          (res_slot),
    .res_index         (res_index),
    .res_data          (res_data),
    .res_header        (res_header),
    .ncp_valid         (ncp_valid),
    .ncp_data          (ncp_data),
    .ncp_status        (ncp_status),
    .ncp_last          (ncp_last),
    .ncp_error_event   (ncp_error_event),
    .ncp_idle          (ncp_idle)
  );

  // Inputs change on the falling edge, away from the sampling edge
  initial clk = 1'b0;
  always #500 clk = ~clk;

  // Case file
  typedef struct {
    int slot;
    int drop;
    int period;
    int cells;
    int first_word;
  } symbol_t;

  symbol_t     symbols[$];
  logic [31:0] words[$];
  int          cell_cycles[$];
  logic [5:0]  expected_llrs[$];
  logic [27:0] expected_beats[$];
  logic [44:0] expected_results[$];
  int          expected_errors;
  int          blocks;
  int          iterations;
  int          ready_percent;
  int          seed;

  task automatic read_case(string path);
    int      file;
    string   kind;
    int      a;
    int      b;
    int      c;
    int      d;
    int      e;
    int      fields;
    int      wanted;
    symbol_t s;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    expected_errors = 0;
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "C") begin
        fields = $fscanf(file, "%d %d %d %d", blocks, iterations, ready_percent, seed);
        wanted = 4;
      end else if (kind == "Y") begin
        fields = $fscanf(file, "%d %d %d %d", a, b, c, d);
        wanted = 4;
        s.slot = a;
        s.drop = b;
        s.period = c;
        s.cells = d;
        s.first_word = words.size();
        symbols.push_back(s);
      end else if (kind == "W") begin
        fields = $fscanf(file, "%h %d %d %d %d", a, b, c, d, e);
        wanted = 5;
        words.push_back(a);
        cell_cycles.push_back(e);
        if (d != 0) begin
          expected_llrs.push_back({c[2:0], b[2:0]});
        end
      end else if (kind == "X") begin
        fields = $fscanf(file, "%d %d", a, b);
        wanted = 2;
      end else if (kind == "B") begin
        fields = $fscanf(file, "%h %d %d", a, b, c);
        wanted = 3;
        expected_beats.push_back({a[23:0], b[1:0], c[0], 1'b1});
        if (b == 1 || b == 3) begin
          expected_errors++;
        end
      end else if (kind == "R") begin
        fields = $fscanf(file, "%d %d %h %d", a, b, c, d);
        wanted = 4;
        expected_results.push_back({a[5:0], b[5:0], c[31:0], d[0]});
      end else begin
        fields = 0;
        wanted = 1;
      end
      if (fields != wanted) begin
        $display("FAIL unreadable %s line in %s", kind, path);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // Checks
  int     errors;
  int     beats_seen;
  int     results_seen;
  int     error_events;
  longint cycle;
  longint end_cycles[$];
  longint worst_latency;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (ncp_symbol_end) begin
        end_cycles.push_back(cycle);
      end
      if (ncp_error_event) begin
        error_events++;
      end
      // Demapped pair at each store write
      if (dut.u_buffer.write) begin
        if (expected_llrs.size() == 0) begin
          $display("ERROR cycle %0d unexpected store write", cycle);
          errors++;
        end else begin
          logic [5:0] want_pair;
          want_pair = expected_llrs.pop_front();
          if (dut.u_buffer.write_pair !== want_pair) begin
            $display("ERROR cycle %0d store write %b want %b", cycle, dut.u_buffer.write_pair, want_pair);
            errors++;
          end
        end
      end
      if (ncp_valid) begin
        if (expected_beats.size() == 0) begin
          $display("ERROR cycle %0d unexpected ncp beat %h %0d %0d", cycle, ncp_data, ncp_status, ncp_last);
          errors++;
        end else begin
          logic [27:0] want;
          want = expected_beats.pop_front();
          if ({ncp_data, ncp_status, ncp_last, 1'b1} !== want) begin
            $display("ERROR cycle %0d beat %0d got %h %0d %0d want %h %0d %0d", cycle, beats_seen, ncp_data,
                     ncp_status, ncp_last, want[27:4], want[3:2], want[1]);
            errors++;
          end
        end
        beats_seen++;
      end
      if (res_valid && res_ready) begin
        if (expected_results.size() == 0) begin
          $display("ERROR cycle %0d unexpected result word", cycle);
          errors++;
        end else begin
          logic [44:0] want;
          want = expected_results.pop_front();
          if ({res_slot, res_index, res_data, res_header} !== want) begin
            $display("ERROR cycle %0d result %0d got %0d %0d %h %0d want %0d %0d %h %0d", cycle, results_seen,
                     res_slot, res_index, res_data, res_header, want[44:39], want[38:33], want[32:1], want[0]);
            errors++;
          end
        end
        if (res_header) begin
          if (end_cycles.size() == 0) begin
            $display("ERROR cycle %0d header before its symbol end", cycle);
            errors++;
          end else begin
            longint latency;
            latency = cycle - end_cycles.pop_front();
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
            if (latency > SYMBOL_PERIOD) begin
              $display("ERROR cycle %0d header %0d cycles after its symbol end", cycle, latency);
              errors++;
            end
          end
        end
        results_seen++;
      end
    end
  end

  // Result port back-pressure, driven between clock edges
  always @(negedge clk) begin
    res_ready = ($urandom % 100) < ready_percent;
  end

  // Stimulus
  initial begin
    string path;
    int    busy_limit;
    if (!$value$plusargs("case=%s", path)) path = "case.txt";
    read_case(path);
    void'($urandom(seed));
    errors = 0;
    beats_seen = 0;
    results_seen = 0;
    error_events = 0;
    worst_latency = 0;
    cycle = 0;
    cfg_ncp_blocks = 4'(blocks);
    cfg_ncp_iterations = 5'(iterations);
    ncp_cell_valid = 1'b0;
    ncp_cell_data = '0;
    ncp_symbol_end = 1'b0;
    ncp_symbol_slot = '0;
    ncp_symbol_drop = 1'b0;
    rst = 1'b1;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    foreach (symbols[i]) begin
      int next_cell;
      next_cell = 0;
      for (int t = 0; t < symbols[i].period; t++) begin
        logic cell_now;
        cell_now = (next_cell < symbols[i].cells) && (t == cell_cycles[symbols[i].first_word + next_cell]);
        ncp_cell_valid = cell_now;
        if (cell_now) begin
          ncp_cell_data = words[symbols[i].first_word + next_cell];
          next_cell++;
        end
        ncp_symbol_end = (t == symbols[i].period - 2);
        ncp_symbol_slot = 6'(symbols[i].slot);
        ncp_symbol_drop = symbols[i].drop[0];
        @(negedge clk);
      end
    end
    ncp_cell_valid = 1'b0;
    ncp_symbol_end = 1'b0;

    busy_limit = 2 * SYMBOL_PERIOD;
    while ((expected_results.size() != 0 || !ncp_idle) && busy_limit > 0) begin
      @(posedge clk);
      busy_limit--;
    end
    repeat (4) @(posedge clk);

    if (expected_results.size() != 0 || expected_beats.size() != 0 || expected_llrs.size() != 0) begin
      $display("ERROR %0d result words, %0d beats and %0d store writes never came", expected_results.size(),
               expected_beats.size(), expected_llrs.size());
      errors++;
    end
    if (!ncp_idle) begin
      $display("ERROR ncp_idle low after the last symbol");
      errors++;
    end
    if (error_events != expected_errors) begin
      $display("ERROR %0d error events, expected %0d", error_events, expected_errors);
      errors++;
    end
    $display("symbols %0d beats %0d result words %0d error events %0d worst header latency %0d cycles",
             symbols.size(), beats_seen, results_seen, error_events, worst_latency);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
