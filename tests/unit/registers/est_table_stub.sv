// Estimate table port stand-in with a fixed five-cycle command time; the read
// piece is registered, one cycle after its index, as the arbiters give it
module est_table_stub (
  input  logic        clk,
  input  logic        rst,
  input  logic        piece_valid,
  input  logic [2:0]  piece_index,
  input  logic [31:0] piece_data,
  input  logic [2:0]  read_index,
  output logic [31:0] read_piece,
  input  logic        cmd_valid,
  input  logic        cmd_commit,
  input  logic [8:0]  cmd_word,
  output logic        cmd_done
);

  logic [255:0] word;
  logic [255:0] memory [512];
  logic         pending;
  logic         commit;
  logic [8:0]   address;
  logic [2:0]   delay;

  initial begin
    for (int i = 0; i < 512; i++) memory[i] = '0;
  end

  always_ff @(posedge clk) begin
    cmd_done <= 1'b0;
    if (rst) begin
      word    <= '0;
      pending <= 1'b0;
    end else begin
      if (piece_valid) word[32*piece_index +: 32] <= piece_data;
      if (cmd_valid) begin
        pending <= 1'b1;
        commit  <= cmd_commit;
        address <= cmd_word;
        delay   <= 3'd4;
      end else if (pending && delay != 0) begin
        delay <= delay - 3'd1;
      end else if (pending) begin
        pending  <= 1'b0;
        cmd_done <= 1'b1;
        if (commit) memory[address] <= word;
        else word <= memory[address];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_piece <= word[32*read_index +: 32];
  end

endmodule
