// Profile table arbiter
// Each of the two profile SRAMs serves one request a cycle, granted by fixed
// priority to the pilot unit's mark reader, the estimator's mark reader, the
// demapper and the table port, in that order. The read word is registered one
// cycle after the SRAM access and then formatted for its owner, so every
// response comes exactly two cycles after its grant. The table port's word
// register sits here, beside the SRAMs, so no 256-bit bus leaves the column.
module prof_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         mark_req_valid,
  input  logic [8:0]   mark_req_word,
  output logic         mark_req_grant,
  output logic         mark_rsp_valid,
  output logic [127:0] mark_rsp_marks,

  input  logic         estmark_req_valid,
  input  logic [8:0]   estmark_req_word,
  output logic         estmark_req_grant,
  output logic         estmark_rsp_valid,
  output logic [63:0]  estmark_rsp_excluded,

  input  logic         demap_req_valid,
  input  logic [8:0]   demap_req_word,
  input  logic [5:0]   demap_req_nibble,
  output logic         demap_req_grant,
  output logic         demap_rsp_valid,
  output logic [3:0]   demap_rsp_code,

  input  logic         prof_tp_piece_valid,
  input  logic [2:0]   prof_tp_piece_index,
  input  logic [31:0]  prof_tp_piece_data,
  input  logic [2:0]   prof_tp_read_index,
  output logic [31:0]  prof_tp_read_piece,
  input  logic         prof_tp_cmd_valid,
  input  logic         prof_tp_cmd_commit,
  input  logic [8:0]   prof_tp_cmd_word,
  output logic         prof_tp_cmd_done
);

  // Table command holding
  logic       table_pending;
  logic       table_commit;
  logic [8:0] table_word;
  logic       table_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      table_commit  <= 1'b0;
      table_word    <= '0;
    end else if (prof_tp_cmd_valid) begin
      table_pending <= 1'b1;
      table_commit  <= prof_tp_cmd_commit;
      table_word    <= prof_tp_cmd_word;
    end else if (table_grant) begin
      table_pending <= 1'b0;
    end
  end

  // Fixed-priority grant per SRAM
  logic [1:0] mark_hit;
  logic [1:0] estmark_hit;
  logic [1:0] demap_hit;
  logic [1:0] table_hit;
  logic [1:0] estmark_win;
  logic [1:0] demap_win;
  logic [1:0] table_win;
  logic [1:0] ram_enable;
  logic [1:0] ram_write;
  logic [7:0] ram_address [2];

  for (genvar s = 0; s < 2; s++) begin : g_grant
    localparam logic Ram = s[0];

    assign mark_hit[s]    = mark_req_valid & (mark_req_word[0] == Ram);
    assign estmark_hit[s] = estmark_req_valid & (estmark_req_word[0] == Ram);
    assign demap_hit[s]   = demap_req_valid & (demap_req_word[0] == Ram);
    assign table_hit[s]   = table_pending & (table_word[0] == Ram);

    assign estmark_win[s] = estmark_hit[s] & ~mark_hit[s];
    assign demap_win[s]   = demap_hit[s] & ~mark_hit[s] & ~estmark_hit[s];
    assign table_win[s]   = table_hit[s] & ~mark_hit[s] & ~estmark_hit[s] & ~demap_hit[s];

    assign ram_enable[s] = mark_hit[s] | estmark_hit[s] | demap_hit[s] | table_hit[s];
    assign ram_write[s]  = table_win[s] & table_commit;

    assign ram_address[s] = ({8{mark_hit[s]}} & mark_req_word[8:1])
                          | ({8{estmark_win[s]}} & estmark_req_word[8:1])
                          | ({8{demap_win[s]}} & demap_req_word[8:1])
                          | ({8{table_win[s]}} & table_word[8:1]);
  end

  assign mark_req_grant    = mark_req_valid;
  assign estmark_req_grant = |estmark_win;
  assign demap_req_grant   = |demap_win;
  assign table_grant       = |table_win;

  // Profile SRAMs
  logic [255:0] word_register;
  logic [255:0] ram_read_data [2];

  sram_256x256 prof_ram0 (
    .clk       (clk),
    .enable    (ram_enable[0]),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data(word_register),
    .read_data (ram_read_data[0])
  );

  sram_256x256 prof_ram1 (
    .clk       (clk),
    .enable    (ram_enable[1]),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data(word_register),
    .read_data (ram_read_data[1])
  );

  // Grant pipeline
  logic       mark_stage1_valid;
  logic       mark_stage1_ram;
  logic       mark_stage2_valid;
  logic       mark_stage2_ram;
  logic       estmark_stage1_valid;
  logic       estmark_stage1_ram;
  logic       estmark_stage2_valid;
  logic       estmark_stage2_ram;
  logic       demap_stage1_valid;
  logic       demap_stage1_ram;
  logic [5:0] demap_stage1_nibble;
  logic       demap_stage2_valid;
  logic       demap_stage2_ram;
  logic [5:0] demap_stage2_nibble;
  logic       table_stage1_valid;
  logic       table_stage1_ram;
  logic       table_stage1_load;
  logic       table_stage2_valid;
  logic       table_stage2_ram;
  logic       table_stage2_load;
  logic [1:0] read_stage1;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_stage1_valid    <= 1'b0;
      mark_stage1_ram      <= 1'b0;
      mark_stage2_valid    <= 1'b0;
      mark_stage2_ram      <= 1'b0;
      estmark_stage1_valid <= 1'b0;
      estmark_stage1_ram   <= 1'b0;
      estmark_stage2_valid <= 1'b0;
      estmark_stage2_ram   <= 1'b0;
      demap_stage1_valid   <= 1'b0;
      demap_stage1_ram     <= 1'b0;
      demap_stage1_nibble  <= '0;
      demap_stage2_valid   <= 1'b0;
      demap_stage2_ram     <= 1'b0;
      demap_stage2_nibble  <= '0;
      table_stage1_valid   <= 1'b0;
      table_stage1_ram     <= 1'b0;
      table_stage1_load    <= 1'b0;
      table_stage2_valid   <= 1'b0;
      table_stage2_ram     <= 1'b0;
      table_stage2_load    <= 1'b0;
      read_stage1          <= '0;
    end else begin
      mark_stage1_valid    <= mark_req_valid;
      mark_stage1_ram      <= mark_req_word[0];
      mark_stage2_valid    <= mark_stage1_valid;
      mark_stage2_ram      <= mark_stage1_ram;
      estmark_stage1_valid <= estmark_req_grant;
      estmark_stage1_ram   <= estmark_req_word[0];
      estmark_stage2_valid <= estmark_stage1_valid;
      estmark_stage2_ram   <= estmark_stage1_ram;
      demap_stage1_valid   <= demap_req_grant;
      demap_stage1_ram     <= demap_req_word[0];
      demap_stage1_nibble  <= demap_req_nibble;
      demap_stage2_valid   <= demap_stage1_valid;
      demap_stage2_ram     <= demap_stage1_ram;
      demap_stage2_nibble  <= demap_stage1_nibble;
      table_stage1_valid   <= table_grant;
      table_stage1_ram     <= table_word[0];
      table_stage1_load    <= ~table_commit;
      table_stage2_valid   <= table_stage1_valid;
      table_stage2_ram     <= table_stage1_ram;
      table_stage2_load    <= table_stage1_load;
      read_stage1          <= ram_enable & ~ram_write;
    end
  end

  // Read word registers
  // These need no reset because a response is taken only with its valid flag.
  logic [255:0] read_word [2];
  logic [1:0]   read_clk;

  for (genvar s = 0; s < 2; s++) begin : g_read_word
    clock_gate u_read_gate (
      .clk      (clk),
      .enable   (read_stage1[s]),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(read_clk[s])
    );

    logic [255:0] word;

    always_ff @(posedge read_clk[s]) begin
      word <= ram_read_data[s];
    end

    assign read_word[s] = word;
  end

  // Response formatting
  logic [255:0] mark_word;
  logic [255:0] estmark_word;
  logic [255:0] demap_word;
  logic [255:0] table_read_word;

  assign mark_word       = mark_stage2_ram ? read_word[1] : read_word[0];
  assign estmark_word    = estmark_stage2_ram ? read_word[1] : read_word[0];
  assign demap_word      = demap_stage2_ram ? read_word[1] : read_word[0];
  assign table_read_word = table_stage2_ram ? read_word[1] : read_word[0];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      mark_rsp_marks[2*i +: 2] = (mark_word[4*i+3] & mark_word[4*i+2]) ? mark_word[4*i +: 2] : 2'd0;
      estmark_rsp_excluded[i]  = estmark_word[4*i +: 4] == 4'd13;
    end
  end

  assign demap_rsp_code = demap_word[4*demap_stage2_nibble +: 4];

  assign mark_rsp_valid    = mark_stage2_valid;
  assign estmark_rsp_valid = estmark_stage2_valid;
  assign demap_rsp_valid   = demap_stage2_valid;
  assign prof_tp_cmd_done  = table_stage2_valid;

  // Table word register
  // Each 32-bit piece has its own clock gate, so a piece write needs no hold
  // multiplexer on the other seven pieces.
  logic word_load;

  assign word_load = table_stage2_valid & table_stage2_load;

  for (genvar i = 0; i < 8; i++) begin : g_piece
    logic        piece_clk;
    logic [31:0] piece;

    clock_gate u_piece_gate (
      .clk      (clk),
      .enable   (word_load | (prof_tp_piece_valid & (prof_tp_piece_index == i[2:0]))),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(piece_clk)
    );

    always_ff @(posedge piece_clk) begin
      if (rst) piece <= '0;
      else if (word_load) piece <= table_read_word[32*i +: 32];
      else piece <= prof_tp_piece_data;
    end

    assign word_register[32*i +: 32] = piece;
  end

  // Table read piece, registered at the end of the register bank's Select
  // state for the bank's answer in Decode (as in the estimator)
  always_ff @(posedge clk) begin
    prof_tp_read_piece <= word_register[32*prof_tp_read_index +: 32];
  end

endmodule
