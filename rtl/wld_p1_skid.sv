// ============================================================================
// wld_p1_skid.sv
// Registered skid buffer for one stream
// ============================================================================

module wld_p1_skid #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             output_free;
  logic             skid_valid_next;

  assign in_ready    = ready_q;
  assign accept      = in_valid && ready_q;
  assign output_free = out_ready || !out_valid;

  // Skid state
  always_comb begin
    skid_valid_next = skid_valid;
    if (output_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      skid_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      ready_q    <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (output_free) begin
        out_valid <= skid_valid || accept;
      end
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (accept) begin
        out_data <= in_data;
      end
    end
    if (!output_free && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
