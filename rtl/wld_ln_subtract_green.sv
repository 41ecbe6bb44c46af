// ============================================================================
// wld_ln_subtract_green.sv
// Inverse subtract-green transform of one lane
// ============================================================================

module wld_ln_subtract_green (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [32:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [32:0] out_data,

  output logic        busy
);

  logic [1:0]  fifo_count;
  logic [7:0]  green;
  logic [32:0] restored;

  assign green    = in_data[15:8];
  assign restored = {in_data[32:24], in_data[23:16] + green, green, in_data[7:0] + green};
  assign in_ready = (fifo_count < 2'd2);
  assign busy     = out_valid;

  wld_ln_fifo #(
    .WIDTH (33),
    .DEPTH (2)
  ) u_output_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .push       (in_valid && in_ready),
    .push_data  (restored),
    .pop        (out_valid && out_ready),
    .head_valid (out_valid),
    .head_data  (out_data),
    .count      (fifo_count)
  );

endmodule
