// ============================================================================
// wld_ln_cross_color.sv
// Inverse cross-color transform of one lane
// ============================================================================

module wld_ln_cross_color (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic [3:0]  block_bits,

  // Pixels in and out, {row_last, ARGB}
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [32:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [32:0] out_data,

  // Elements, four a beat, {red_to_blue, green_to_blue, green_to_red}
  input  logic        entry_valid,
  input  logic [95:0] entry_elements,
  output logic        entry_pop,

  output logic        busy
);

  localparam int FIFO_DEPTH = 4;

  // ==========================================================================
  // Acceptance and block position
  // ==========================================================================

  logic [11:0] column;
  logic [1:0]  entry_index;
  logic [11:0] beat_mask;
  logic [11:0] block_mask;
  logic [2:0]  occupancy;
  logic        accept;
  logic        output_pop;
  logic        last_column;
  logic        entry_done;

  assign last_column  = in_data[32];
  assign beat_mask    = (12'd4 << block_bits) - 12'd1;
  assign block_mask   = (12'd1 << block_bits) - 12'd1;
  assign in_ready     = (occupancy < 3'(FIFO_DEPTH)) && entry_valid && !entry_done;
  assign accept       = in_valid && in_ready;
  assign entry_pop    = entry_done;
  assign output_pop   = out_valid && out_ready;

  // The entry is popped from a register in the cycle after its last pixel,
  // so the pixel accept never reaches the side rows. No pixel is taken in
  // that cycle, while the side rows still show the old entry.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_done <= 1'b0;
    end else begin
      entry_done <= accept && (((column & beat_mask) == beat_mask) || last_column);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      column      <= '0;
      entry_index <= '0;
      occupancy   <= '0;
    end else begin
      if (accept && last_column) begin
        column <= '0;
      end else if (accept) begin
        column <= column + 12'd1;
      end
      // Elements are counted by block, so stage a takes no shift of the column
      if (accept && last_column) begin
        entry_index <= '0;
      end else if (accept && ((column & block_mask) == block_mask)) begin
        entry_index <= entry_index + 2'd1;
      end
      if (accept && !output_pop) begin
        occupancy <= occupancy + 3'd1;
      end else if (output_pop && !accept) begin
        occupancy <= occupancy - 3'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) entry_index == 2'(column >> block_bits))
    else $error("element index differs from the block of the column");

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic [3:0]  stage_valid;
  logic [32:0] pixel_a;
  logic [23:0] element_a;
  logic [32:0] pixel_b;
  logic [7:0]  red_to_blue_b;
  logic [23:0] green_to_red_b;
  logic [23:0] green_to_blue_b;
  logic [32:0] pixel_c;
  logic [7:0]  red_to_blue_c;
  logic [32:0] pixel_d;
  logic [23:0] red_to_blue_d;

  // Each signed 8-bit product is formed as two halves, the second factor's
  // low nibble taken unsigned and its high nibble signed. The next stage adds
  // them and keeps bits 12 to 5, the low byte of the product shifted by five.
  function automatic logic [23:0] product_halves(input logic [7:0] element, input logic [7:0] value);
    logic [11:0] low;
    logic [11:0] high;
    low  = 12'($signed({{4{element[7]}}, element}) * $signed({8'd0, value[3:0]}));
    high = 12'($signed({{4{element[7]}}, element}) * $signed({{8{value[7]}}, value[7:4]}));
    return {high, low};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] product_byte(input logic [23:0] halves);
    logic [12:0] product;
    product = {halves[20:12], 4'd0} + {halves[11], halves[11:0]};
    return product[12:5];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], accept};
    end
  end

  // Stage a loads in every cycle and stage_valid marks the cycles that
  // count, which keeps the late accept off these enables
  always_ff @(posedge clk) begin
    pixel_a   <= in_data;
    element_a <= entry_elements[24*entry_index +: 24];
  end

  // Green products
  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      pixel_b         <= pixel_a;
      red_to_blue_b   <= element_a[23:16];
      green_to_red_b  <= product_halves(element_a[7:0], pixel_a[15:8]);
      green_to_blue_b <= product_halves(element_a[15:8], pixel_a[15:8]);
    end
  end

  // Red, then its product
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      pixel_c       <= {pixel_b[32:24], pixel_b[23:16] + product_byte(green_to_red_b),
                        pixel_b[15:8], pixel_b[7:0] + product_byte(green_to_blue_b)};
      red_to_blue_c <= red_to_blue_b;
    end
    if (stage_valid[2]) begin
      pixel_d       <= pixel_c;
      red_to_blue_d <= product_halves(red_to_blue_c, pixel_c[23:16]);
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [2:0] fifo_count;

  wld_ln_fifo #(
    .WIDTH (33),
    .DEPTH (FIFO_DEPTH)
  ) u_output_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .push       (stage_valid[3]),
    .push_data  ({pixel_d[32:8], pixel_d[7:0] + product_byte(red_to_blue_d)}),
    .pop        (output_pop),
    .head_valid (out_valid),
    .head_data  (out_data),
    .count      (fifo_count)
  );

  assign busy = (occupancy != '0) || (fifo_count != '0) || entry_done;

endmodule
