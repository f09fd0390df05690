// Code lookup
// Each sent cell asks the profile arbiter for its code and waits in the cell
// queue until the code returns two cycles after the grant. A cell is taken
// only while the queue has an entry for it, because responses cannot be held
// off, and the request register is two deep so a late grant costs no cycle.
module demap_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_take,
  input  logic [31:0] in_word,
  input  logic [12:0] in_subcarrier,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_profile,

  output logic        demap_req_valid,
  output logic [8:0]  demap_req_word,
  output logic [5:0]  demap_req_nibble,
  input  logic        demap_req_grant,
  input  logic        demap_rsp_valid,
  input  logic [3:0]  demap_rsp_code,

  output logic        out_valid,
  input  logic        out_pop,
  output logic [31:0] out_word,
  output logic [3:0]  out_code,
  output logic        out_first,
  output logic        out_last,
  output logic [1:0]  out_profile,

  output logic [3:0]  request_profiles,
  output logic        lookup_idle
);

  // Request register, two deep
  logic        second_valid;
  logic [14:0] second_request;
  logic [14:0] new_request;
  logic        request_pop;
  logic        queue_full;

  assign new_request = {in_profile, in_subcarrier};
  assign request_pop = demap_req_valid & demap_req_grant;
  assign in_take     = in_valid & ~second_valid & ~queue_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      demap_req_valid  <= 1'b0;
      second_valid     <= 1'b0;
      demap_req_word   <= '0;
      demap_req_nibble <= '0;
      second_request   <= '0;
    end else begin
      if (!demap_req_valid || request_pop) begin
        demap_req_valid <= second_valid | in_take;
        if (second_valid) begin
          {demap_req_word, demap_req_nibble} <= second_request;
        end else begin
          {demap_req_word, demap_req_nibble} <= new_request;
        end
        second_valid <= second_valid & in_take;
        if (in_take) begin
          second_request <= new_request;
        end
      end else if (in_take) begin
        second_valid   <= 1'b1;
        second_request <= new_request;
      end
    end
  end

  // Profiles of the requests not yet granted
  for (genvar p = 0; p < 4; p++) begin : g_request_profile
    assign request_profiles[p] = (demap_req_valid & (demap_req_word[8:7] == 2'(p)))
                               | (second_valid & (second_request[14:13] == 2'(p)));
  end

  // Response register
  logic       code_valid;
  logic [3:0] code;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
      code       <= '0;
    end else begin
      code_valid <= demap_rsp_valid;
      code       <= demap_rsp_code;
    end
  end

  // Cell and code queues, eight entries, written before they are read
  logic [35:0] cell_array [8];
  logic [3:0]  code_array [8];
  logic [3:0]  cell_write_pointer;
  logic [3:0]  code_write_pointer;
  logic [3:0]  read_pointer;
  logic        cell_clk;
  logic        code_clk;

  assign queue_full = (cell_write_pointer[2:0] == read_pointer[2:0]) & (cell_write_pointer[3] != read_pointer[3]);
  assign out_valid = (code_write_pointer != read_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_write_pointer <= '0;
      code_write_pointer <= '0;
      read_pointer       <= '0;
    end else begin
      if (in_take) begin
        cell_write_pointer <= cell_write_pointer + 4'd1;
      end
      if (code_valid) begin
        code_write_pointer <= code_write_pointer + 4'd1;
      end
      if (out_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  clock_gate u_cell_gate (
    .clk      (clk),
    .enable   (in_take),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(cell_clk)
  );

  clock_gate u_code_gate (
    .clk      (clk),
    .enable   (code_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (in_take) begin
      cell_array[cell_write_pointer[2:0]] <= {in_profile, in_last, in_first, in_word};
    end
  end

  always_ff @(posedge code_clk) begin
    if (code_valid) begin
      code_array[code_write_pointer[2:0]] <= code;
    end
  end

  assign {out_profile, out_last, out_first, out_word} = cell_array[read_pointer[2:0]];
  assign out_code    = code_array[read_pointer[2:0]];
  assign lookup_idle = (cell_write_pointer == read_pointer) & ~demap_req_valid;

endmodule
