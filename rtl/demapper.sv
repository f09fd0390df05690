// Demapper
// Cells from the deinterleaver read side pass a skid buffer, are split into
// codewords, look up their codes in the profile table and go through the LLR
// pipeline to the link's skid buffer. Back-pressure comes from llr_ready alone.
module demapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  cfg_profile_en,

  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [1:0]  cell_kind,
  input  logic [31:0] cell_data,
  input  logic [12:0] cell_index,
  input  logic [12:0] cell_subcarrier,
  input  logic        cell_last,

  output logic        demap_req_valid,
  output logic [8:0]  demap_req_word,
  output logic [5:0]  demap_req_nibble,
  input  logic        demap_req_grant,
  input  logic        demap_rsp_valid,
  input  logic [3:0]  demap_rsp_code,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [71:0] llr_data,
  output logic [3:0]  llr_count,
  output logic        llr_first,
  output logic        llr_last,
  output logic [1:0]  llr_profile,

  output logic [3:0]  demap_sampled_en,
  output logic        skipped_codeword_event,
  output logic        demap_idle
);

  // Input skid buffer
  logic        word_valid;
  logic        word_pop;
  logic [1:0]  word_kind;
  logic [31:0] word_data;
  logic [12:0] word_index;
  logic [12:0] word_subcarrier;
  logic        word_last;

  llr_skid #(.WIDTH(61)) u_input_skid (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (cell_valid),
    .in_ready (cell_ready),
    .in_data  ({cell_kind, cell_data, cell_index, cell_subcarrier, cell_last}),
    .out_valid(word_valid),
    .out_ready(word_pop),
    .out_data ({word_kind, word_data, word_index, word_subcarrier, word_last})
  );

  // Codeword split
  logic        sent_valid;
  logic        sent_take;
  logic [31:0] sent_word;
  logic [12:0] sent_subcarrier;
  logic        sent_first;
  logic        sent_last;
  logic [1:0]  sent_profile;
  logic [3:0]  split_sampled_en;
  logic        split_idle;

  demap_split u_split (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cfg_profile_en        (cfg_profile_en),
    .in_valid              (word_valid),
    .in_pop                (word_pop),
    .in_kind               (word_kind),
    .in_data               (word_data),
    .in_index              (word_index),
    .in_subcarrier         (word_subcarrier),
    .in_last               (word_last),
    .cell_valid            (sent_valid),
    .cell_take             (sent_take),
    .cell_word             (sent_word),
    .cell_subcarrier       (sent_subcarrier),
    .cell_first            (sent_first),
    .cell_last             (sent_last),
    .cell_profile          (sent_profile),
    .demap_sampled_en      (split_sampled_en),
    .skipped_codeword_event(skipped_codeword_event),
    .split_idle            (split_idle)
  );

  // Code lookup
  logic        coded_valid;
  logic        coded_pop;
  logic [31:0] coded_word;
  logic [3:0]  coded_code;
  logic        coded_first;
  logic        coded_last;
  logic [1:0]  coded_profile;
  logic [3:0]  request_profiles;
  logic        lookup_idle;

  demap_lookup u_lookup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (sent_valid),
    .in_take         (sent_take),
    .in_word         (sent_word),
    .in_subcarrier   (sent_subcarrier),
    .in_first        (sent_first),
    .in_last         (sent_last),
    .in_profile      (sent_profile),
    .demap_req_valid (demap_req_valid),
    .demap_req_word  (demap_req_word),
    .demap_req_nibble(demap_req_nibble),
    .demap_req_grant (demap_req_grant),
    .demap_rsp_valid (demap_rsp_valid),
    .demap_rsp_code  (demap_rsp_code),
    .out_valid       (coded_valid),
    .out_pop         (coded_pop),
    .out_word        (coded_word),
    .out_code        (coded_code),
    .out_first       (coded_first),
    .out_last        (coded_last),
    .out_profile     (coded_profile),
    .request_profiles(request_profiles),
    .lookup_idle     (lookup_idle)
  );

  // LLR pipeline and link
  logic        beat_valid;
  logic        beat_ready;
  logic [79:0] beat_data;
  logic        llr_idle;

  demap_llr u_llr (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (coded_valid),
    .in_pop    (coded_pop),
    .in_word   (coded_word),
    .in_code   (coded_code),
    .in_first  (coded_first),
    .in_last   (coded_last),
    .in_profile(coded_profile),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data),
    .llr_idle  (llr_idle)
  );

  llr_skid #(.WIDTH(80)) u_link_skid (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (beat_valid),
    .in_ready (beat_ready),
    .in_data  (beat_data),
    .out_valid(llr_valid),
    .out_ready(llr_ready),
    .out_data ({llr_profile, llr_last, llr_first, llr_count, llr_data})
  );

  // Status to the register bank
  // A cell reads its profile word only at its code grant, so a profile is
  // reported as sampled until its last cell past the split has been granted.
  logic [3:0] split_profiles;

  for (genvar p = 0; p < 4; p++) begin : g_split_profile
    assign split_profiles[p] = sent_valid & (sent_profile == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      demap_idle       <= 1'b0;
      demap_sampled_en <= '0;
    end else begin
      demap_idle       <= ~cell_valid & cell_ready & ~word_valid & split_idle & lookup_idle & llr_idle & ~llr_valid;
      demap_sampled_en <= split_sampled_en | split_profiles | request_profiles;
    end
  end

endmodule
