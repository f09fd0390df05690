// NCP cell demap and block store
// Each NCP cell is demapped to two 3-bit channel LLRs with one shared multiplier
// (I in the first cycle, Q in the second), scaled by the block exponent that
// the block's first cell sets, and the pair is shifted into the eight-cell
// chain of its block slot and column. The store has two banks of eight slots,
// one bank for each symbol parity, and block j of a symbol goes to slot j of
// its bank. The decoder empties a slot by shifting all six chains of the slot
// out together, one cell every two cycles.
module ncp_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  blocks,
  input  logic        blocks_ok,

  input  logic        cell_valid,
  input  logic [31:0] cell_data,
  input  logic        symbol_end,
  input  logic [5:0]  symbol_slot,

  input  logic        read_bank,
  input  logic [2:0]  read_slot,
  input  logic        read_shift,
  output logic [35:0] read_cells,

  output logic [3:0]  written_blocks,
  output logic        writing,
  output logic        writing_bank,
  output logic        end_valid,
  output logic [5:0]  end_slot,
  output logic        end_complete,
  output logic        idle
);

  // Input register, cell parts rounded to rhu(X, 7) on the way in
  function automatic logic signed [6:0] coarse(input logic [12:0] value);
    return 7'((14'($signed(value)) + 14'sd64) >>> 7);
  endfunction

  // Left shift that brings the weight to 32..63, at most 5
  function automatic logic [2:0] leading_zeros(input logic [5:0] weight);
    logic [2:0] count;
    count = 3'd5;
    for (int i = 1; i < 6; i++) begin
      if (weight[i]) begin
        count = 3'(5 - i);
      end
    end
    return count;
  endfunction

  logic              in_valid;
  logic signed [6:0] in_re;
  logic signed [6:0] in_im;
  logic [5:0]        in_weight;
  logic [2:0]        in_exponent;
  logic              in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cell_valid;
    end
  end

  clock_gate u_in_gate (
    .clk      (clk),
    .enable   (cell_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (rst) begin
      in_re       <= '0;
      in_im       <= '0;
      in_weight   <= '0;
      in_exponent <= '0;
    end else begin
      in_re       <= coarse(cell_data[12:0]);
      in_im       <= coarse(cell_data[25:13]);
      in_weight   <= cell_data[31:26];
      in_exponent <= leading_zeros(cell_data[31:26]);
    end
  end

  // Shared multiplier, I then Q
  logic               product_i;
  logic               product_q;
  logic signed [6:0]  operand;
  logic signed [6:0]  weight;
  logic signed [12:0] product;
  logic signed [12:0] product_reg;
  logic               product_clk;

  assign operand = product_i ? in_im : in_re;
  assign weight  = $signed({1'b0, in_weight});
  assign product = weight * operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_i <= 1'b0;
      product_q <= 1'b0;
    end else begin
      product_i <= in_valid;
      product_q <= product_i;
    end
  end

  clock_gate u_product_gate (
    .clk      (clk),
    .enable   (in_valid | product_i),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (rst) begin
      product_reg <= '0;
    end else begin
      product_reg <= product;
    end
  end

  // Write position
  logic       write;
  logic [2:0] write_cell;
  logic [2:0] write_column;
  logic [3:0] write_block;
  logic [2:0] write_slot;
  logic       write_bank;
  logic       block_full;

  assign write      = product_q & blocks_ok & (write_block < blocks);
  assign write_slot = write_block[2:0];
  assign block_full = (write_cell == 3'd7) & (write_column == 3'd5);

  // Symbol end, delayed past the last write
  logic [3:0] end_delay;
  logic [5:0] slot_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_delay    <= '0;
      end_valid    <= 1'b0;
      end_complete <= 1'b0;
      write_cell   <= '0;
      write_column <= '0;
      write_block  <= '0;
      write_bank   <= 1'b0;
    end else begin
      end_delay    <= {end_delay[2:0], symbol_end};
      end_valid    <= end_delay[3];
      end_complete <= blocks_ok & (write_block == blocks);
      if (end_delay[3]) begin
        write_cell   <= '0;
        write_column <= '0;
        write_block  <= '0;
        write_bank   <= ~write_bank;
      end else if (write) begin
        write_cell <= write_cell + 3'd1;
        if (write_cell == 3'd7) begin
          write_column <= block_full ? 3'd0 : write_column + 3'd1;
        end
        if (block_full) begin
          write_block <= write_block + 4'd1;
        end
      end
    end
  end

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk      (clk),
    .enable   (symbol_end | end_delay[3]),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_hold <= '0;
      end_slot  <= '0;
    end else begin
      if (symbol_end) begin
        slot_hold <= symbol_slot;
      end
      if (end_delay[3]) begin
        end_slot <= slot_hold;
      end
    end
  end

  // Block exponent and channel LLRs
  logic [2:0]        block_exponent;
  logic [2:0]        exponent;
  logic              first_cell;
  logic signed [2:0] llr;
  logic signed [2:0] llr_i;
  logic signed [2:0] llr_q;

  function automatic logic signed [2:0] channel_llr(input logic signed [12:0] value, input logic [2:0] shift);
    logic signed [19:0] scaled;
    logic signed [11:0] rounded;
    scaled  = 20'(value) <<< shift;
    rounded = 12'((scaled + 20'sd128) >>> 8);
    if (rounded > 12'sd3) begin
      return 3'sd3;
    end
    if (rounded < -12'sd3) begin
      return -3'sd3;
    end
    return rounded[2:0];
  endfunction

  // The write position already points at this cell while its I part is
  // rounded, because cells come at least two cycles apart. A symbol end in
  // the same cycle clears the position before the write.
  assign first_cell = end_delay[3] | ((write_cell == 3'd0) & (write_column == 3'd0));
  assign exponent   = (product_i & first_cell) ? in_exponent : block_exponent;
  assign llr        = channel_llr(product_reg, exponent);
  assign llr_q      = llr;

  always_ff @(posedge product_clk) begin
    if (rst) begin
      block_exponent <= '0;
      llr_i          <= '0;
    end else begin
      if (product_i & first_cell) begin
        block_exponent <= in_exponent;
      end
      if (product_i) begin
        llr_i <= llr;
      end
    end
  end

  assign written_blocks = write_block;
  assign writing        = write;
  assign writing_bank   = write_bank;

  // Cells come from subcarriers, at least two cycles apart
  assert property (@(posedge clk) disable iff (rst) !$past(cell_valid) || ~cell_valid);
  assign idle = ~in_valid & ~product_i & ~product_q & (end_delay == 4'd0) & ~end_valid & (write_block == 4'd0)
                & (write_cell == 3'd0) & (write_column == 3'd0);

  // Block store: two banks of eight slots of six chains of eight cells
  logic [5:0] tail [2][8][6];
  logic [5:0] write_pair;

  assign write_pair = {llr_q, llr_i};

  for (genvar b = 0; b < 2; b++) begin : g_bank
  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar c = 0; c < 6; c++) begin : g_chain
      logic       chain_enable;
      logic       chain_clk;
      logic [5:0] stage [8];

      assign chain_enable = (write & (write_bank == 1'(b)) & (write_slot == 3'(s)) & (write_column == 3'(c)))
                            | (read_shift & (read_bank == 1'(b)) & (read_slot == 3'(s)));

      clock_gate u_chain_gate (
        .clk      (clk),
        .enable   (chain_enable),
        .reset    (rst),
        .scan_en  (scan_en),
        .gated_clk(chain_clk)
      );

      // No reset: a cell is always written before the decoder reads it.
      // Each stage holds the complement of the stage before it, so that the
      // QN outputs of the library flops feed the next stage without inverters.
      always_ff @(posedge chain_clk) begin
        stage[0] <= write_pair;
        for (int i = 1; i < 8; i++) begin
          stage[i] <= ~stage[i - 1];
        end
      end

      assign tail[b][s][c] = ~stage[7];
    end
  end
  end

  // Chain tails of the slot being read
  always_comb begin
    read_cells = '0;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < 6; c++) begin
          if (read_bank == 1'(b) && read_slot == 3'(s)) begin
            read_cells[6 * c +: 6] = tail[b][s][c];
          end
        end
      end
    end
  end

endmodule
