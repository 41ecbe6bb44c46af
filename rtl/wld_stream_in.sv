// ============================================================================
// wld_stream_in.sv
// West-edge registers for the bit and table streams
// ============================================================================

module wld_stream_in (
  input  logic        clk,
  input  logic        rst_n,

  // Entropy-coded stream
  input  logic [63:0] bs_tdata,
  input  logic [7:0]  bs_tkeep,
  input  logic        bs_tlast,
  input  logic        bs_tvalid,
  output logic        bs_tready,

  // Prefix-table stream
  input  logic [63:0] pt_tdata,
  input  logic        pt_tlast,
  input  logic        pt_tvalid,
  output logic        pt_tready,

  // Bit words to the prefix decoder
  output logic        bs_word_valid,
  input  logic        bs_word_ready,
  output logic [63:0] bs_word_data,
  output logic [7:0]  bs_word_keep,
  output logic        bs_word_last,

  // Record words to the table loader
  output logic        pt_word_valid,
  input  logic        pt_word_ready,
  output logic [63:0] pt_word_data,
  output logic        pt_word_last
);

  wld_p1_skid #(
    .WIDTH (73)
  ) u_bs_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (bs_tvalid),
    .in_ready  (bs_tready),
    .in_data   ({bs_tlast, bs_tkeep, bs_tdata}),
    .out_valid (bs_word_valid),
    .out_ready (bs_word_ready),
    .out_data  ({bs_word_last, bs_word_keep, bs_word_data})
  );

  wld_p1_skid #(
    .WIDTH (65)
  ) u_pt_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pt_tvalid),
    .in_ready  (pt_tready),
    .in_data   ({pt_tlast, pt_tdata}),
    .out_valid (pt_word_valid),
    .out_ready (pt_word_ready),
    .out_data  ({pt_word_last, pt_word_data})
  );

endmodule
