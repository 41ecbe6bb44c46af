// ============================================================================
// wld_p2_divider.sv
// Sequential restoring divider for replay setup
// ============================================================================

module wld_p2_divider #(
  parameter int DIVIDEND_WIDTH = 20,
  parameter int DIVISOR_WIDTH  = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,

  output logic                      busy,
  output logic                      done,
  output logic [DIVIDEND_WIDTH-1:0] quotient,
  output logic [DIVISOR_WIDTH-1:0]  remainder
);

  localparam int COUNT_WIDTH = 5;

  logic [COUNT_WIDTH-1:0]   steps_left;
  logic [DIVISOR_WIDTH-1:0] partial;
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [DIVISOR_WIDTH-1:0] divisor_held;

  assign shifted = {partial, quotient[DIVIDEND_WIDTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      steps_left <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        steps_left <= COUNT_WIDTH'(DIVIDEND_WIDTH);
      end else if (busy) begin
        steps_left <= steps_left - 1'b1;
        if (steps_left == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      quotient     <= dividend;
      partial      <= '0;
      divisor_held <= divisor;
    end else if (busy) begin
      if (shifted >= {1'b0, divisor_held}) begin
        partial  <= DIVISOR_WIDTH'(shifted - {1'b0, divisor_held});
        quotient <= {quotient[DIVIDEND_WIDTH-2:0], 1'b1};
      end else begin
        partial  <= shifted[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[DIVIDEND_WIDTH-2:0], 1'b0};
      end
    end
  end

  assign remainder = partial;

endmodule
