// NCP decoder
// NCP cells are demapped into a two-bank block store as they arrive. A serial
// layered min-sum decoder takes one block at a time: it loads the block's 96
// channel LLRs into six column rings, runs two check rows a cycle through a
// four-stage pipeline until an iteration passes every check or the iteration
// limit is reached, and keeps the 48 payload bits. Message payloads feed a
// serial CRC-24 that the last block must match. Every symbol gets a result.
module ncp_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  cfg_ncp_blocks,
  input  logic [4:0]  cfg_ncp_iterations,

  input  logic        ncp_cell_valid,
  input  logic [31:0] ncp_cell_data,
  input  logic        ncp_symbol_end,
  input  logic [5:0]  ncp_symbol_slot,
  input  logic        ncp_symbol_drop,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [5:0]  res_slot,
  output logic [5:0]  res_index,
  output logic [31:0] res_data,
  output logic        res_header,

  output logic        ncp_valid,
  output logic [23:0] ncp_data,
  output logic [1:0]  ncp_status,
  output logic        ncp_last,
  output logic        ncp_error_event,
  output logic        ncp_idle
);

  localparam logic [23:0] CRC_POLY = 24'h5D6DCB;
  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;

  typedef enum logic [2:0] {
    WAIT,
    LOAD,
    DECODE,
    ALIGN,
    CAPTURE,
    RESULT,
    OUTPUT
  } state_t;

  // Configuration
  logic [3:0] blocks;
  logic [4:0] iteration_limit;
  logic       blocks_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks          <= '0;
      iteration_limit <= 5'd1;
    end else begin
      blocks          <= cfg_ncp_blocks;
      iteration_limit <= (cfg_ncp_iterations == 5'd0) ? 5'd1 : cfg_ncp_iterations;
    end
  end

  assign blocks_ok = (blocks >= 4'd2) & (blocks <= 4'd8);

  // Block store
  logic        read_bank;
  logic [2:0]  read_slot;
  logic        read_shift;
  logic [35:0] read_cells;
  logic [3:0]  written_blocks;
  logic        writing;
  logic        writing_bank;
  logic        end_valid;
  logic [5:0]  end_slot;
  logic        end_complete;
  logic        buffer_idle;

  ncp_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .blocks        (blocks),
    .blocks_ok     (blocks_ok),
    .cell_valid    (ncp_cell_valid),
    .cell_data     (ncp_cell_data),
    .symbol_end    (ncp_symbol_end),
    .symbol_slot   (ncp_symbol_slot),
    .read_bank     (read_bank),
    .read_slot     (read_slot),
    .read_shift    (read_shift),
    .read_cells    (read_cells),
    .written_blocks(written_blocks),
    .writing       (writing),
    .writing_bank  (writing_bank),
    .end_valid     (end_valid),
    .end_slot      (end_slot),
    .end_complete  (end_complete),
    .idle          (buffer_idle)
  );

  // Ended symbols waiting for their result, two deep
  logic [1:0] queue_count;
  logic [6:0] queue [2];
  logic       head_valid;
  logic       head_complete;
  logic [5:0] head_slot;
  logic       result_done;
  logic       queue_clk;

  assign head_valid    = queue_count != 2'd0;
  assign head_complete = queue[0][6];
  assign head_slot     = queue[0][5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else if (end_valid & ~result_done) begin
      queue_count <= queue_count + 2'd1;
    end else if (result_done & ~end_valid) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (end_valid | result_done),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      queue[0] <= '0;
      queue[1] <= '0;
    end else begin
      if (result_done) begin
        queue[0] <= queue[1];
      end
      if (end_valid) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && result_done)) begin
          queue[0] <= {end_complete, end_slot};
        end else begin
          queue[1] <= {end_complete, end_slot};
        end
      end
    end
  end

  // Control
  state_t     state;
  logic [3:0] block;
  logic       failed;
  logic [3:0] load_count;
  logic [4:0] cycle;
  logic [4:0] iteration;
  logic [3:0] phase;
  logic       parity_all;
  logic       unchanged_all;
  logic       parity_now;
  logic       changed_now;
  logic       boundary;
  logic       clean;
  logic       stop;
  logic       start_block;
  logic [5:0] crc_count;
  logic       crc_busy;
  logic [1:0] layer;

  logic       parity_a;
  logic       parity_b;
  logic [5:0] changed;
  logic [3:0] valid_pipe;
  logic [1:0] layer_pipe [4];
  logic       write_enable;

  assign crc_busy    = crc_count != 6'd0;
  assign start_block = ~failed & blocks_ok & (block < blocks)
                       & (head_valid ? head_complete : (written_blocks > block));
  assign layer       = cycle[4:3];
  assign boundary    = (state == DECODE) & (cycle == 5'd0) & (iteration != 5'd0);
  assign parity_now  = parity_a & parity_b;
  assign changed_now = |changed;
  assign clean       = parity_all & parity_now & unchanged_all;
  assign stop        = boundary & (clean | (iteration == iteration_limit));
  assign write_enable = (state == DECODE) & valid_pipe[3] & ~stop;
  assign read_slot   = block[2:0];
  assign read_shift  = (state == LOAD) & load_count[0];

  // Payload and CRC
  logic [47:0] payload;
  logic [23:0] crc;
  logic [47:0] captured;
  logic        capture;
  logic        last_block;
  logic [1:0]  status;
  logic        payload_clk;

  assign capture    = (state == ALIGN) & (phase == 4'd0) & ~crc_busy;
  assign last_block = block == blocks - 4'd1;

  always_comb begin
    if (~blocks_ok | ~head_complete) begin
      status = 2'd2;
    end else if (failed) begin
      status = 2'd3;
    end else if (payload != {24'd0, crc}) begin
      status = 2'd1;
    end else begin
      status = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= WAIT;
      block         <= '0;
      failed        <= 1'b0;
      load_count    <= '0;
      cycle         <= '0;
      iteration     <= '0;
      phase         <= '0;
      parity_all    <= 1'b0;
      unchanged_all <= 1'b0;
      crc_count     <= '0;
      crc           <= CRC_INIT;
    end else begin
      if (crc_busy) begin
        crc_count <= crc_count - 6'd1;
        crc       <= {crc[22:0], 1'b0} ^ ((crc[23] ^ payload[47]) ? CRC_POLY : 24'd0);
      end

      case (state)
        WAIT: begin
          if (start_block) begin
            state      <= LOAD;
            load_count <= '0;
          end else if (head_valid & ~crc_busy) begin
            state <= RESULT;
          end
        end
        LOAD: begin
          load_count <= load_count + 4'd1;
          if (load_count == 4'd15) begin
            state     <= DECODE;
            cycle     <= '0;
            iteration <= '0;
            phase     <= '0;
          end
        end
        DECODE: begin
          phase <= phase + 4'd1;
          if (cycle == 5'd0) begin
            parity_all    <= 1'b1;
            unchanged_all <= ~changed_now;
          end else begin
            parity_all    <= parity_all & parity_now;
            unchanged_all <= unchanged_all & ~changed_now;
          end
          if (stop) begin
            if (clean) begin
              state <= ALIGN;
            end else begin
              state  <= WAIT;
              failed <= 1'b1;
            end
          end else if (cycle == 5'd23) begin
            cycle     <= '0;
            iteration <= iteration + 5'd1;
          end else begin
            cycle <= cycle + 5'd1;
          end
        end
        ALIGN: begin
          phase <= phase + 4'd1;
          if (capture) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          block <= block + 4'd1;
          state <= WAIT;
          if (~last_block) begin
            crc_count <= 6'd48;
          end
        end
        RESULT: begin
          state <= OUTPUT;
        end
        default: begin
          if (result_done) begin
            state  <= WAIT;
            block  <= '0;
            failed <= 1'b0;
            crc    <= CRC_INIT;
          end
        end
      endcase
    end
  end

  // Payload register: captured signs, then shifted out into the CRC
  clock_gate u_payload_gate (
    .clk      (clk),
    .enable   (capture | crc_busy),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (rst) begin
      payload <= '0;
    end else if (capture) begin
      payload <= captured;
    end else begin
      payload <= {payload[46:0], 1'b0};
    end
  end

  // Column rings
  localparam logic [5:0] PRESENT0 = 6'b011111;
  localparam logic [5:0] PRESENT1 = 6'b111111;
  localparam logic [5:0] PRESENT2 = 6'b101111;

  // Base matrix shifts per layer, column 0 in the low nibble, absent blocks as 0
  localparam logic [23:0] SHIFT0 = {4'd0, 4'd0, 4'd5, 4'd0, 4'd3, 4'd15};
  localparam logic [23:0] SHIFT1 = {4'd0, 4'd0, 4'd0, 4'd7, 4'd1, 4'd11};
  localparam logic [23:0] SHIFT2 = {4'd0, 4'd0, 4'd5, 4'd10, 4'd9, 4'd8};

  logic        ring_clk;
  logic        pipe_clk;
  logic [29:0] values_a;
  logic [29:0] values_b;
  logic [29:0] deltas_a;
  logic [29:0] deltas_b;
  logic [5:0]  present;

  assign present = (layer == 2'd0) ? PRESENT0 : ((layer == 2'd1) ? PRESENT1 : PRESENT2);

  clock_gate u_ring_gate (
    .clk      (clk),
    .enable   ((state == LOAD) | (state == DECODE) | (state == ALIGN)),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(ring_clk)
  );

  for (genvar c = 0; c < 6; c++) begin : g_column
    logic [2:0]  cell_llr;
    logic [15:0] signs;

    assign cell_llr = load_count[0] ? read_cells[6 * c + 3 +: 3] : read_cells[6 * c +: 3];

    ncp_column #(
      .SHIFT0  (int'(SHIFT0[4 * c +: 4])),
      .SHIFT1  (int'(SHIFT1[4 * c +: 4])),
      .SHIFT2  (int'(SHIFT2[4 * c +: 4])),
      .PRESENT0(PRESENT0[c]),
      .PRESENT1(PRESENT1[c]),
      .PRESENT2(PRESENT2[c])
    ) u_column (
      .clk         (ring_clk),
      .load        (state == LOAD),
      .load_value  (5'($signed(cell_llr))),
      .read_layer  (layer),
      .read_a      (values_a[5 * c +: 5]),
      .read_b      (values_b[5 * c +: 5]),
      .write_enable(write_enable),
      .write_layer (layer_pipe[3]),
      .delta_a     (deltas_a[5 * c +: 5]),
      .delta_b     (deltas_b[5 * c +: 5]),
      .changed     (changed[c]),
      .signs       (signs)
    );
  end

  // Payload columns
  assign captured = {g_column[2].signs, g_column[1].signs, g_column[0].signs};

  // Check units and their message stores
  // Unit A reads check (g mod 16) and unit B check (g + 8) mod 16 of the layer.
  // Twenty-four cycles later each row comes round on the other unit, so each
  // unit's messages feed the other unit's store.
  localparam int STORE_DEPTH = 21;

  logic [14:0] message_a;
  logic [14:0] message_b;
  logic [14:0] store_a [STORE_DEPTH];
  logic [14:0] store_b [STORE_DEPTH];
  logic [14:0] previous_a;
  logic [14:0] previous_b;
  logic        first_iteration;

  assign first_iteration = iteration == 5'd0;
  assign previous_a      = first_iteration ? 15'd0 : store_a[STORE_DEPTH - 1];
  assign previous_b      = first_iteration ? 15'd0 : store_b[STORE_DEPTH - 1];

  clock_gate u_pipe_gate (
    .clk      (clk),
    .enable   (state == DECODE),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(pipe_clk)
  );

  ncp_check u_check_a (
    .clk        (pipe_clk),
    .values     (values_a),
    .previous   (previous_a),
    .present    (present),
    .parity_even(parity_a),
    .message    (message_a),
    .deltas     (deltas_a)
  );

  ncp_check u_check_b (
    .clk        (pipe_clk),
    .values     (values_b),
    .previous   (previous_b),
    .present    (present),
    .parity_even(parity_b),
    .message    (message_b),
    .deltas     (deltas_b)
  );

  // No reset: the first iteration of a block reads zero instead of the stores.
  // Each stage holds the complement of the one before, so that the QN-only
  // flops chain without inverters. The depth is odd, so the last stage holds
  // the message itself.
  always_ff @(posedge pipe_clk) begin
    store_a[0] <= message_b;
    store_b[0] <= message_a;
    for (int i = 1; i < STORE_DEPTH; i++) begin
      store_a[i] <= ~store_a[i - 1];
      store_b[i] <= ~store_b[i - 1];
    end
  end

  // Pipeline valid and layer
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      for (int i = 0; i < 4; i++) begin
        layer_pipe[i] <= '0;
      end
    end else begin
      if (state == DECODE) begin
        valid_pipe <= {valid_pipe[2:0], ~stop};
      end else begin
        valid_pipe <= '0;
      end
      layer_pipe[0] <= layer;
      for (int i = 1; i < 4; i++) begin
        layer_pipe[i] <= layer_pipe[i - 1];
      end
    end
  end

  // Store bank of the symbol being decoded. The buffer writes the symbols in
  // the two banks in turn, and each ended symbol gets one result, so the
  // decoder moves to the other bank with each result. While no ended symbol
  // waits, the decoder works on the symbol being written, in the same bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (result_done) begin
      read_bank <= ~read_bank;
    end
  end

  // Store hazards
  // A cell must never land in the bank of an ended symbol whose result has
  // not left. The block timing in the specification rules this out, and these
  // checks stop a simulation that breaks it.
  assert property (@(posedge clk) disable iff (rst)
                   !(writing & head_valid & (writing_bank == read_bank)));
  assert property (@(posedge clk) disable iff (rst)
                   !end_valid || (queue_count != 2'd2) | result_done);

  // Results
  logic result_idle;

  ncp_result u_result (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push           ((state == CAPTURE) & ~last_block & ~payload[47]),
    .push_entry     (payload[23:0]),
    .start          (state == RESULT),
    .start_status   (status),
    .start_slot     (head_slot),
    .done           (result_done),
    .idle           (result_idle),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_slot       (res_slot),
    .res_index      (res_index),
    .res_data       (res_data),
    .res_header     (res_header),
    .ncp_valid      (ncp_valid),
    .ncp_data       (ncp_data),
    .ncp_status     (ncp_status),
    .ncp_last       (ncp_last),
    .ncp_error_event(ncp_error_event)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ncp_idle <= 1'b1;
    end else begin
      ncp_idle <= (state == WAIT) & (block == 4'd0) & ~failed & ~head_valid & buffer_idle & result_idle
                  & ~crc_busy;
    end
  end

endmodule
