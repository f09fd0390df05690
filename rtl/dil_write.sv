// Deinterleaver write side and ring control
// Each stream B beat is addressed to its data symbol's slot at its frequency
// position and written as a cell or the void word, and NCP result words fill
// the cycles between beats. The ring counters decide the overrun drop at each
// symbol's first subcarrier and tell the read side when its oldest data symbol
// is complete or dropped.
module dil_write (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_fft_8k,
  input  logic [5:0]  cfg_ti_depth,
  input  logic [12:0] cfg_fi_key,

  input  logic        b_valid,
  input  logic        b_sop,
  input  logic        b_first,
  input  logic [12:0] b_index,
  input  logic [2:0]  b_class,
  input  logic [31:0] b_cell,

  output logic        ncp_cell_valid,
  output logic [31:0] ncp_cell_data,
  output logic        ncp_symbol_end,
  output logic [5:0]  ncp_symbol_slot,
  output logic        ncp_symbol_drop,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [5:0]  res_slot,
  input  logic [5:0]  res_index,
  input  logic [31:0] res_data,
  input  logic        res_header,

  output logic        dil_wr_valid,
  output logic [17:0] dil_wr_addr,
  output logic [31:0] dil_wr_data,

  input  logic        read_done,
  output logic        ring_ready,
  output logic        ring_skip,
  output logic [5:0]  ring_slot,

  output logic        overrun_event,
  output logic        write_idle
);

  localparam logic [31:0] VOID_WORD = 32'h0000_1000;

  // Mode constants
  logic [5:0]  slot_count;
  logic [5:0]  slot_last;
  logic [12:0] key_masked;
  logic [12:0] index_last;
  logic [5:0]  depth;
  logic [5:0]  depth_last;

  assign slot_count = cfg_fft_8k ? 6'd31 : 6'd63;
  assign slot_last  = slot_count - 6'd1;
  assign key_masked = cfg_fft_8k ? cfg_fi_key : {1'b0, cfg_fi_key[11:0]};
  assign index_last = cfg_fft_8k ? 13'd8191 : 13'd4095;
  assign depth      = (cfg_ti_depth == 6'd0) ? 6'd1 : cfg_ti_depth;
  assign depth_last = depth - 6'd1;

  // Input register
  logic        in_valid;
  logic        in_sop;
  logic        in_first;
  logic [12:0] in_index;
  logic [2:0]  in_class;
  logic [31:0] in_cell;
  logic        in_clk;

  clock_gate u_in_gate (
    .clk      (clk),
    .enable   (b_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= b_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    if (rst) begin
      in_sop   <= 1'b0;
      in_first <= 1'b0;
      in_index <= '0;
      in_class <= '0;
      in_cell  <= '0;
    end else begin
      in_sop   <= b_sop;
      in_first <= b_first;
      in_index <= b_index;
      in_class <= b_class;
      in_cell  <= b_cell;
    end
  end

  // Ring state
  logic        running;
  logic [5:0]  rx_slot;
  logic [5:0]  rx_count;
  logic [15:0] lag;
  logic [15:0] end_lag;
  logic [15:0] head_lag;
  logic [5:0]  read_slot;
  logic [62:0] write_drop;
  logic [62:0] read_drop;
  logic        symbol_drop;

  logic        arrive;
  logic        restart;
  logic        drop_now;
  logic [5:0]  rx_slot_next;
  logic [5:0]  read_slot_next;
  logic        end_event;
  logic        head_event;
  logic [15:0] lag_arrived;
  logic        lag_at_ring;
  logic        lag_beyond;

  assign arrive         = in_valid & in_sop & (running | in_first);
  assign restart        = in_valid & in_sop & in_first;
  assign drop_now       = ~restart & (lag >= {10'd0, slot_count});
  assign rx_slot_next   = restart ? 6'd0 : ((rx_slot == slot_last) ? 6'd0 : rx_slot + 6'd1);
  assign lag_arrived    = lag + {15'd0, arrive};
  assign read_slot_next = (read_slot == slot_last) ? 6'd0 : read_slot + 6'd1;
  assign lag_at_ring    = (lag == {10'd0, slot_count});
  assign lag_beyond     = (lag > {10'd0, slot_count});

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      rx_slot       <= '0;
      rx_count      <= '0;
      lag           <= '0;
      end_lag       <= '0;
      head_lag      <= '0;
      read_slot     <= '0;
      write_drop    <= '0;
      read_drop     <= '0;
      symbol_drop   <= 1'b0;
      overrun_event <= 1'b0;
    end else if (restart) begin
      running       <= 1'b1;
      rx_slot       <= '0;
      rx_count      <= '0;
      lag           <= 16'd1;
      end_lag       <= '0;
      head_lag      <= '0;
      read_slot     <= '0;
      write_drop    <= '0;
      read_drop     <= '0;
      symbol_drop   <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= arrive & drop_now;
      lag           <= lag_arrived - {15'd0, read_done};
      end_lag       <= end_lag + {15'd0, end_event} - {15'd0, read_done};
      head_lag      <= head_lag + {15'd0, head_event} - {15'd0, read_done};

      if (arrive) begin
        rx_slot                  <= rx_slot_next;
        symbol_drop              <= drop_now;
        write_drop[rx_slot_next] <= drop_now;
        if (rx_count != 6'd63) begin
          rx_count <= rx_count + 6'd1;
        end
      end

      // A symbol that arrived a whole ring ahead of the one just read out was dropped
      if (read_done) begin
        read_slot            <= read_slot_next;
        read_drop[read_slot] <= lag_beyond | (arrive & lag_at_ring);
      end
      if (arrive & ~drop_now) begin
        read_drop[rx_slot_next] <= 1'b0;
      end
    end
  end

  // Read-side status, cleared for the cycle after a read-out
  logic read_slot_dropped;

  assign read_slot_dropped = read_drop[read_slot];

  // The depth that the run started with. TI_DEPTH may be written while the
  // slice is halted and drained, and the incomplete tail of the run must not
  // look complete under a smaller depth.
  logic [5:0] run_depth;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_depth <= 6'd1;
    end else if (restart) begin
      run_depth <= depth;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_ready <= 1'b0;
      ring_skip  <= 1'b0;
      ring_slot  <= '0;
    end else begin
      ring_ready <= ~read_done & ~restart & (lag != 16'd0) & ~read_slot_dropped
                    & (end_lag >= {10'd0, run_depth}) & (head_lag != 16'd0);
      ring_skip  <= ~read_done & ~restart & (lag != 16'd0) & read_slot_dropped
                    & (end_lag != 16'd0) & (head_lag != 16'd0);
      ring_slot  <= read_slot;
    end
  end

  // Stage 1: time-interleaver offset k mod D
  logic [5:0]  offset_count;
  logic [5:0]  offset;
  logic        s1_valid;
  logic        s1_ncp;
  logic        s1_data;
  logic        s1_last;
  logic        s1_current;
  logic [12:0] s1_index;
  logic [31:0] s1_cell;
  logic [5:0]  s1_offset;
  logic [5:0]  s1_rx_slot;
  logic [5:0]  s1_rx_count;
  logic        s1_clk;

  assign offset = in_sop ? 6'd0 : offset_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_count <= '0;
      s1_valid     <= 1'b0;
    end else begin
      s1_valid <= in_valid & (running | (in_sop & in_first));
      if (in_valid) begin
        offset_count <= (offset == depth_last) ? 6'd0 : offset + 6'd1;
      end
    end
  end

  clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (in_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (rst) begin
      s1_ncp      <= 1'b0;
      s1_data     <= 1'b0;
      s1_last     <= 1'b0;
      s1_current  <= 1'b0;
      s1_index    <= '0;
      s1_cell     <= '0;
      s1_offset   <= '0;
      s1_rx_slot  <= '0;
      s1_rx_count <= '0;
    end else begin
      s1_ncp      <= (in_class == 3'd1);
      s1_data     <= (in_class == 3'd0);
      s1_last     <= (in_index == index_last);
      s1_current  <= arrive ? drop_now : symbol_drop;
      s1_index    <= in_index;
      s1_cell     <= in_cell;
      s1_offset   <= offset;
      s1_rx_slot  <= arrive ? rx_slot_next : rx_slot;
      s1_rx_count <= restart ? 6'd0 : ((arrive && rx_count != 6'd63) ? rx_count + 6'd1 : rx_count);
    end
  end

  // Stage 2: data symbol slot and frequency position
  logic [6:0]  slot_difference;
  logic [5:0]  data_slot;
  logic [12:0] reversed;
  logic        s2_valid;
  logic        s2_write;
  logic        s2_ncp;
  logic        s2_last;
  logic        s2_current;
  logic [5:0]  s2_slot;
  logic [12:0] s2_position;
  logic [31:0] s2_word;
  logic [31:0] s2_cell;
  logic [5:0]  s2_rx_slot;
  logic        s2_clk;

  assign slot_difference = {1'b0, s1_rx_slot} - {1'b0, s1_offset};
  assign data_slot       = slot_difference[6] ? slot_difference[5:0] + slot_count : slot_difference[5:0];

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      if (cfg_fft_8k) begin
        reversed[i] = s1_index[12 - i];
      end else if (i < 12) begin
        reversed[i] = s1_index[11 - i];
      end else begin
        reversed[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (s1_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (rst) begin
      s2_write    <= 1'b0;
      s2_ncp      <= 1'b0;
      s2_last     <= 1'b0;
      s2_current  <= 1'b0;
      s2_slot     <= '0;
      s2_position <= '0;
      s2_word     <= '0;
      s2_cell     <= '0;
      s2_rx_slot  <= '0;
    end else begin
      s2_write    <= (s1_offset <= s1_rx_count);
      s2_ncp      <= s1_ncp;
      s2_last     <= s1_last;
      s2_current  <= s1_current;
      s2_slot     <= data_slot;
      s2_position <= reversed ^ key_masked;
      s2_word     <= s1_data ? s1_cell : VOID_WORD;
      s2_cell     <= s1_cell;
      s2_rx_slot  <= s1_rx_slot;
    end
  end

  // Result holding register
  logic        hold_valid;
  logic        hold_header;
  logic [5:0]  hold_slot;
  logic [5:0]  hold_index;
  logic [31:0] hold_data;
  logic        hold_take;
  logic        hold_clk;

  assign res_ready = ~hold_valid;
  assign hold_take = hold_valid & ~s2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      head_event <= 1'b0;
    end else begin
      head_event <= hold_take & hold_header;
      if (res_valid & ~hold_valid) begin
        hold_valid <= 1'b1;
      end else if (hold_take) begin
        hold_valid <= 1'b0;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (res_valid & ~hold_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_header <= 1'b0;
      hold_slot   <= '0;
      hold_index  <= '0;
      hold_data   <= '0;
    end else begin
      hold_header <= res_header;
      hold_slot   <= res_slot;
      hold_index  <= res_index;
      hold_data   <= res_data;
    end
  end

  // Stage 3: write port, cells ahead of results
  logic        cell_write;
  logic        result_write;
  logic [17:0] cell_address;
  logic [17:0] result_address;
  logic        write_clk;

  assign cell_write     = s2_valid & s2_write & ~write_drop[s2_slot];
  assign result_write   = hold_take & ~write_drop[hold_slot];
  assign cell_address   = cfg_fft_8k ? {s2_slot[4:0], s2_position} : {s2_slot, s2_position[11:0]};
  assign result_address = cfg_fft_8k ? {6'b111110, hold_slot, hold_index} : {6'b111111, hold_slot, hold_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      dil_wr_valid   <= 1'b0;
      ncp_cell_valid <= 1'b0;
      ncp_symbol_end <= 1'b0;
      end_event      <= 1'b0;
    end else begin
      dil_wr_valid   <= cell_write | result_write;
      ncp_cell_valid <= s2_valid & s2_ncp;
      ncp_symbol_end <= s2_valid & s2_last;
      end_event      <= s2_valid & s2_last;
    end
  end

  // The port's address and data load only with a write, so that they keep
  // the last written address and word between writes.
  logic port_clk;

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (cell_write | result_write),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      dil_wr_addr <= '0;
      dil_wr_data <= '0;
    end else begin
      dil_wr_addr <= cell_write ? cell_address : result_address;
      dil_wr_data <= cell_write ? s2_word : hold_data;
    end
  end

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (s2_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      ncp_cell_data   <= '0;
      ncp_symbol_slot <= '0;
      ncp_symbol_drop <= 1'b0;
    end else begin
      ncp_cell_data   <= s2_cell;
      ncp_symbol_slot <= s2_rx_slot;
      ncp_symbol_drop <= s2_current;
    end
  end

  // Idle once no symbol is open, every header is in and no beat is in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      write_idle <= 1'b1;
    end else begin
      write_idle <= ~in_valid & ~s1_valid & ~s2_valid & ~hold_valid & ~dil_wr_valid
                    & ~end_event & ~head_event & (lag == end_lag) & (end_lag == head_lag);
    end
  end

endmodule
