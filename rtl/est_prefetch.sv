// Window prefetch of the smoothing filter
// Walks the estimate words of every symbol ahead of the slot sequencer, reads
// each word that holds a valid slot into the word buffer of its SRAM, and
// writes the rounded valid slots into the window in slot order, up to two
// entries a cycle. A word of the next symbol is read only after the time
// averaging of the current symbol has written it back.
module est_prefetch #(
  parameter int TAPS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         fft_8k,
  input  logic         any_valid,
  input  logic [6:0]   last_mark_word,
  input  logic         head_valid,
  input  logic [6:0]   head_word,
  input  logic [63:0]  head_vector,
  output logic         mark_pop,
  input  logic [11:0]  final_count,
  input  logic [7:0]   next_valid_count,
  input  logic         end_known,
  output logic         end_publish,
  output logic [7:0]   end_count,
  output logic         top_found,
  output logic [5:0]   top_below,
  output logic         read_valid,
  output logic         read_ram,
  output logic [7:0]   read_address,
  input  logic         load0,
  input  logic [255:0] load0_data,
  input  logic         load1,
  input  logic [255:0] load1_data,
  input  logic         piece_valid,
  input  logic [2:0]   piece_index,
  input  logic [31:0]  piece_data,
  output logic [255:0] word0,
  output logic [1:0]   write_enable,
  output logic [63:0]  write_select,
  output logic [55:0]  write_data,
  output logic [7:0]   written_count
);

  localparam int CENTER = TAPS / 2 - 1;
  localparam int LIMIT = 24 - CENTER;

  logic [2:0]  step_q;
  logic [2:0]  symbol_q;
  logic [7:0]  alloc_q;
  logic [7:0]  mask_q [2];
  logic [7:0]  pick_q [2];
  logic [1:0]  loaded_q;
  logic        first_q;
  logic [4:0]  pointer_q;
  logic [255:0] word1;

  // current word
  logic [7:0]  word_valid;
  logic [8:0]  word_index;
  logic        last_step;
  logic        last_of_symbol;
  logic        parity;
  logic [11:0] position;
  logic [11:0] final_lead;
  logic        final_ok_q;
  logic [7:0]  alloc_lead;
  logic        space_ok_q;
  logic        fresh_q;
  logic        pop_pending_q;
  logic        head_ready;
  logic [1:0]  busy;
  logic        hold_end;
  logic        advance;
  logic        fetch;
  logic [3:0]  valid_count;

  assign word_valid = head_vector[8*step_q +: 8];
  assign word_index = fft_8k ? {head_word, step_q[1:0]} : {head_word[5:0], step_q};
  assign last_step = fft_8k ? (step_q[1:0] == 2'd3) : (step_q == 3'd7);
  assign last_of_symbol = last_step && head_word == last_mark_word;
  assign parity = step_q[0];
  assign position = {symbol_q, word_index};
  assign final_lead = position - final_count;
  assign alloc_lead = alloc_q - next_valid_count;
  assign busy[0] = |mask_q[0];
  assign busy[1] = |mask_q[1];
  assign hold_end = last_of_symbol && (end_known || end_publish);

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < 8; i++) begin
      valid_count = valid_count + 4'(word_valid[i]);
    end
  end

  // The interlock and space checks are registered. They are one cycle old, so
  // a word is fetched only when the previous cycle did not advance, publish or
  // pop a mark word (each of which changes the position that the checks were
  // taken at), and the counts that moved since can only have made the checks
  // pass more easily.
  // A mark word is popped from a register one cycle after its last word.
  assign head_ready = head_valid && !pop_pending_q;
  assign fetch = head_ready && !hold_end && word_valid != 8'd0
               && !busy[parity] && final_ok_q && space_ok_q && fresh_q;
  assign advance = head_ready && !hold_end && (word_valid == 8'd0 || fetch);
  assign mark_pop = pop_pending_q;

  // symbol ends, reported from registers
  logic [7:0] alloc_next;
  logic       publish;

  assign alloc_next = alloc_q + (fetch ? 8'(valid_count) : 8'd0);
  assign publish = (advance && last_of_symbol) || (!any_valid && !end_known && !end_publish);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      step_q        <= '0;
      symbol_q      <= '0;
      alloc_q       <= '0;
      final_ok_q    <= 1'b0;
      space_ok_q    <= 1'b0;
      fresh_q       <= 1'b0;
      pop_pending_q <= 1'b0;
      end_publish   <= 1'b0;
      end_count     <= '0;
      read_valid    <= 1'b0;
      read_ram      <= 1'b0;
      read_address  <= '0;
    end else begin
      read_valid    <= fetch;
      read_ram      <= parity;
      read_address  <= word_index[8:1];
      final_ok_q    <= final_lead[11] || final_lead[10:9] == 2'b00;
      space_ok_q    <= alloc_lead <= 8'(LIMIT);
      fresh_q       <= !advance && !publish && !pop_pending_q;
      pop_pending_q <= advance && last_step;
      end_publish   <= publish;
      alloc_q       <= alloc_next;
      if (publish) begin
        end_count <= alloc_next;
        symbol_q  <= symbol_q + 3'd1;
      end
      if (advance) begin
        step_q <= last_step ? 3'd0 : step_q + 3'd1;
      end
    end
  end

  // Valid slots below the highest 32 subcarriers (words 508 on in 4K mode,
  // 510 on in 8K mode), taken at the first fetch of a word among them in the
  // run. alloc_q counts modulo 256, so a count that ever reached 64 is kept
  // as 63. A fetch never follows a fetch directly, so many_q has seen the
  // alloc_q of the fetch cycle.
  logic top_word;
  logic many_q;

  assign top_word = fft_8k ? word_index[8:1] == 8'hff : word_index[8:2] == 7'h7f;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      many_q    <= 1'b0;
      top_found <= 1'b0;
      top_below <= '0;
    end else begin
      if (alloc_q[7:6] != 2'b00) begin
        many_q <= 1'b1;
      end
      if (fetch && top_word && !top_found) begin
        top_found <= 1'b1;
        top_below <= many_q ? 6'h3f : alloc_q[5:0];
      end
    end
  end

  // word buffers, buffer 0 doubling as the table port word register
  logic [7:0] word0_enable;
  logic [7:0] word0_clk;
  logic       word1_clk;

  for (genvar i = 0; i < 8; i++) begin : gen_word0
    logic [31:0] piece_q;

    assign word0_enable[i] = load0 | (piece_valid & piece_index == 3'(i));

    clock_gate u_gate (
      .clk      (clk),
      .enable   (word0_enable[i]),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(word0_clk[i])
    );

    // Word buffers have no reset because a word is always loaded before use.
    always_ff @(posedge word0_clk[i]) begin
      if (load0) begin
        piece_q <= load0_data[32*i +: 32];
      end else begin
        piece_q <= piece_data;
      end
    end

    assign word0[32*i +: 32] = piece_q;
  end

  clock_gate u_word1_gate (
    .clk      (clk),
    .enable   (load1),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    word1 <= load1_data;
  end

  // window writes in slot order
  logic       other;
  logic [7:0] pick [2];
  logic [1:0] write_now;
  logic       first_finishing;
  logic [4:0] port_pointer [2];
  logic [1:0] busy_next;
  logic [31:0] picked [2];

  assign other = ~first_q;

  // The buffer that came first writes first, and the other follows in the
  // same cycle once the first is finishing. Both are named by first_q, and
  // the per-buffer signals are selected from them without indexed writes,
  // which would make a combinational loop of write_now in the RTL.
  logic first_now;
  logic other_now;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pick[b] = pick_q[b];
    end
  end

  assign first_now       = busy[first_q] & loaded_q[first_q];
  assign first_finishing = first_now && (mask_q[first_q] & ~pick[first_q]) == 8'd0;
  assign other_now       = busy[other] & loaded_q[other] & (!busy[first_q] | first_finishing);
  assign write_now[0]    = first_q ? other_now : first_now;
  assign write_now[1]    = first_q ? first_now : other_now;
  assign port_pointer[0] = first_q ? pointer_q + 5'(first_now) : pointer_q;
  assign port_pointer[1] = first_q ? pointer_q : pointer_q + 5'(first_now);

  always_comb begin
    picked[0] = '0;
    picked[1] = '0;
    for (int i = 0; i < 8; i++) begin
      picked[0] = picked[0] | ({32{pick[0][i]}} & word0[32*i +: 32]);
      picked[1] = picked[1] | ({32{pick[1][i]}} & word1[32*i +: 32]);
    end
  end

  // sat14(rhu(T, 2)) is T[15:2] + T[1], which overflows only for T of 32766 and 32767
  function automatic logic [13:0] round_part(input logic [15:0] value);
    if (value[15:1] == 15'h3fff) begin
      return 14'h1fff;
    end
    return value[15:2] + 14'(value[1]);
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] mask);
    return mask & (~mask + 8'd1);
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      busy_next[b] = write_now[b] ? ((mask_q[b] & ~pick[b]) != 8'd0) : busy[b];
    end
    busy_next[parity] = busy_next[parity] | fetch;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      mask_q[0]     <= '0;
      mask_q[1]     <= '0;
      pick_q[0]     <= '0;
      pick_q[1]     <= '0;
      loaded_q      <= '0;
      first_q       <= 1'b0;
      pointer_q     <= '0;
      write_enable  <= '0;
      written_count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fetch && parity == 1'(b)) begin
          mask_q[b]   <= word_valid;
          pick_q[b]   <= lowest(word_valid);
          loaded_q[b] <= 1'b0;
        end else begin
          if (write_now[b]) begin
            mask_q[b] <= mask_q[b] & ~pick[b];
            pick_q[b] <= lowest(mask_q[b] & ~pick[b]);
          end
          if ((b == 0 && load0) || (b == 1 && load1)) begin
            loaded_q[b] <= 1'b1;
          end
        end
      end

      if (!busy_next[first_q] && busy_next[other]) begin
        first_q <= other;
      end

      write_enable  <= write_now;
      pointer_q     <= pointer_q + 5'(write_now[0]) + 5'(write_now[1]);
      written_count <= written_count + 8'(write_enable[0]) + 8'(write_enable[1]);
    end
  end

  // window write port registers
  logic port_clk;

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (|write_now),
    .reset    (rst | clear),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst || clear) begin
      write_select <= '0;
      write_data   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        write_select[32*b +: 32] <= 32'd1 << port_pointer[b];
        write_data[28*b +: 28]   <= {round_part(picked[b][31:16]), round_part(picked[b][15:0])};
      end
    end
  end

  // A late slot of the slot sequencer waits for no window entry, but the
  // prefetch has allocated its entry by then, so the lead is never negative.
  assert property (@(posedge clk) disable iff (rst || clear) !alloc_lead[7]);

endmodule
