// Slot sequencer of the smoothing filter
// Walks the 4096 slots of every symbol in order. An excluded slot becomes a
// one-cycle token with a zero estimate, and a valid slot takes two cycles in
// which every lane reads one window entry, with the filter span clamped to the
// symbol's valid slots. A token starts only when the output FIFO has room and
// the window holds every entry that the slot needs. A late slot, near the
// bottom of the band with a filter that reaches the top, takes two cycles
// without lane reads and gives a zero estimate.
module est_issue #(
  parameter int TAPS  = 12,
  parameter int LANES = TAPS / 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               fft_8k,
  input  logic [127:0]       summary,
  input  logic               head_valid,
  input  logic [63:0]        head_vector,
  output logic               mark_pop,
  input  logic [7:0]         written_count,
  input  logic               end_publish,
  input  logic [7:0]         end_count,
  output logic               end_known,
  input  logic               top_found,
  input  logic [5:0]         top_below,
  input  logic               space_available,
  output logic               reserve,
  output logic [7:0]         next_valid_count,
  output logic               lane_load,
  output logic               lane_phase,
  output logic [LANES*5-1:0] lane_address,
  output logic               complete,
  output logic               complete_valid
);

  localparam int CENTER = TAPS / 2 - 1;
  localparam int NEED = TAPS - CENTER;
  localparam int REACH = NEED - 1;

  logic [11:0] slot_q;
  logic [7:0]  count_q;
  logic [4:0]  early_q;
  logic        second_q;
  logic        late_second_q;
  logic        current_nonempty_q;
  logic        next_nonempty_q;
  logic        pop_pending_q;
  logic [7:0]  end_count_q;

  // slot state
  logic        last_in_word;
  logic        last_slot;
  logic [6:0]  word_index;
  logic [6:0]  next_word;
  logic [5:0]  bit_index;
  logic        known;
  logic        slot_valid;
  logic [7:0]  end_lead;
  logic        ready_q;
  logic        in_low;
  logic        late;
  logic [7:0]  count_next;
  logic [7:0]  ready_lead;
  logic        end_soon;
  logic [7:0]  end_count_soon;
  logic [7:0]  end_ready_lead;
  logic        decide;
  logic        start_valid;
  logic        start_invalid;

  assign last_in_word = fft_8k ? (slot_q[4:0] == 5'd31) : (slot_q[5:0] == 6'd63);
  assign last_slot = slot_q == 12'd4095;
  assign word_index = fft_8k ? slot_q[11:5] : {1'b0, slot_q[11:6]};
  assign next_word = fft_8k ? word_index + 7'd1 : {1'b0, word_index[5:0] + 6'd1};

  // The mark word is popped one cycle after its last slot, so that the pop is a
  // register and the next nonempty word waits for its head at most one cycle.
  assign bit_index = fft_8k ? {1'b0, slot_q[4:0]} : slot_q[5:0];
  assign known = !current_nonempty_q || (head_valid && !pop_pending_q);
  assign slot_valid = current_nonempty_q & head_vector[bit_index];
  assign end_lead = end_count_q - count_q;

  // Window readiness for the next cycle's slot, registered. written_count can
  // only have grown since, and the first cycle of a symbol waits.
  assign count_next = count_q + 8'(second_q);
  assign ready_lead = written_count - count_next;
  assign end_soon = end_known || end_publish;
  assign end_count_soon = end_publish ? end_count : end_count_q;
  assign end_ready_lead = written_count - end_count_soon;

  // A late slot starts within subcarriers 0 to 30, and the last entry that
  // its filter reads lies at or above top_below, the count of valid slots
  // below the highest 32 subcarriers. It waits for no window entry, because in
  // the next symbol those entries are final too late for the FIFO.
  assign in_low = fft_8k ? slot_q[11:4] == 8'd0 : slot_q[11:5] == 7'd0 && slot_q[4:0] != 5'd31;
  assign late = in_low && top_found && 6'(early_q) + 6'(REACH) >= top_below;

  assign decide = !second_q && known && space_available && (!last_slot || end_known)
                && (!slot_valid || late || ready_q);
  assign start_valid = decide & slot_valid & ~late;
  assign start_invalid = decide & ~slot_valid;

  assign reserve = decide;
  assign mark_pop = pop_pending_q;
  assign next_valid_count = count_q;

  // symbol end consumed after the last slot of the symbol
  logic consume_end;

  assign consume_end = (start_invalid && last_slot) || (second_q && slot_q == 12'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q             <= '0;
      count_q            <= '0;
      early_q            <= '0;
      second_q           <= 1'b0;
      late_second_q      <= 1'b0;
      pop_pending_q      <= 1'b0;
      ready_q            <= 1'b0;
      current_nonempty_q <= summary[0];
      next_nonempty_q    <= summary[1];
      end_known          <= 1'b0;
      end_count_q        <= '0;
    end else begin
      next_nonempty_q <= summary[next_word];
      pop_pending_q   <= decide && current_nonempty_q && last_in_word;
      ready_q         <= !consume_end && ((ready_lead >= 8'(NEED) && !ready_lead[7])
                                       || (end_soon && !end_ready_lead[7]));

      if (decide) begin
        slot_q <= slot_q + 12'd1;
        if (last_in_word) begin
          current_nonempty_q <= next_nonempty_q;
        end
      end

      second_q      <= decide & slot_valid;
      late_second_q <= decide & slot_valid & late;

      if (second_q) begin
        count_q <= count_q + 8'd1;
        if (early_q != 5'd31) begin
          early_q <= early_q + 5'd1;
        end
      end

      if (consume_end) begin
        early_q   <= '0;
        end_known <= 1'b0;
      end else if (end_publish) begin
        end_known   <= 1'b1;
        end_count_q <= end_count;
      end
    end
  end

  // lane addresses with the span clamped to the symbol
  logic [LANES*5-1:0] address_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int offset;
      offset = 2 * l + (second_q ? 1 : 0) - CENTER;
      if (offset < -int'(early_q)) begin
        offset = -int'(early_q);
      end
      if (end_known && offset >= int'(end_lead)) begin
        offset = int'(end_lead) - 1;
      end
      address_next[l*5 +: 5] = 5'(int'(count_q) + offset);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_load      <= 1'b0;
      lane_phase     <= 1'b0;
      lane_address   <= '0;
      complete       <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      lane_load      <= start_valid | (second_q & ~late_second_q);
      lane_phase     <= second_q;
      complete       <= start_invalid | second_q;
      complete_valid <= second_q & ~late_second_q;
      lane_address   <= address_next;
    end
  end

endmodule
