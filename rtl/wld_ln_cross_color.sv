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
  logic [2:0]  occupancy;
  logic        accept;
  logic        output_pop;
  logic        last_column;

  assign last_column  = in_data[32];
  assign entry_index  = 2'(column >> block_bits);
  assign beat_mask    = (12'd4 << block_bits) - 12'd1;
  assign in_ready     = (occupancy < 3'(FIFO_DEPTH)) && entry_valid;
  assign accept       = in_valid && in_ready;
  assign entry_pop    = accept && (((column & beat_mask) == beat_mask) || last_column);
  assign output_pop   = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      column    <= '0;
      occupancy <= '0;
    end else begin
      if (accept && last_column) begin
        column <= '0;
      end else if (accept) begin
        column <= column + 12'd1;
      end
      if (accept && !output_pop) begin
        occupancy <= occupancy + 3'd1;
      end else if (output_pop && !accept) begin
        occupancy <= occupancy - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic [3:0]  stage_valid;
  logic [32:0] pixel_a;
  logic [23:0] element_a;
  logic [32:0] pixel_b;
  logic [7:0]  red_to_blue_b;
  logic [7:0]  delta_red_b;
  logic [7:0]  delta_blue_b;
  logic [32:0] pixel_c;
  logic [7:0]  red_to_blue_c;
  logic [32:0] pixel_d;
  logic [7:0]  delta_blue_d;

  logic [7:0]  delta_red;
  logic [7:0]  delta_blue;
  logic [7:0]  delta_red_blue;
  logic [7:0]  red_new;
  logic [7:0]  blue_partial;

  // Signed 8-bit products, arithmetic shift by five, low byte kept
  assign delta_red      = 8'(($signed({{8{element_a[7]}}, element_a[7:0]}) * $signed({{8{pixel_a[15]}}, pixel_a[15:8]})) >>> 5);
  assign delta_blue     = 8'(($signed({{8{element_a[15]}}, element_a[15:8]}) * $signed({{8{pixel_a[15]}}, pixel_a[15:8]})) >>> 5);
  assign red_new        = pixel_b[23:16] + delta_red_b;
  assign blue_partial   = pixel_b[7:0] + delta_blue_b;
  assign delta_red_blue = 8'(($signed({{8{red_to_blue_c[7]}}, red_to_blue_c}) * $signed({{8{pixel_c[23]}}, pixel_c[23:16]})) >>> 5);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], accept};
    end
  end

  // Green products
  always_ff @(posedge clk) begin
    if (accept) begin
      pixel_a   <= in_data;
      element_a <= entry_elements[24*entry_index +: 24];
    end
    if (stage_valid[0]) begin
      pixel_b       <= pixel_a;
      red_to_blue_b <= element_a[23:16];
      delta_red_b   <= delta_red;
      delta_blue_b  <= delta_blue;
    end
  end

  // Red, then its product
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      pixel_c         <= {pixel_b[32:24], red_new, pixel_b[15:8], blue_partial};
      red_to_blue_c   <= red_to_blue_b;
    end
    if (stage_valid[2]) begin
      pixel_d      <= pixel_c;
      delta_blue_d <= delta_red_blue;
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
    .push_data  ({pixel_d[32:8], pixel_d[7:0] + delta_blue_d}),
    .pop        (output_pop),
    .head_valid (out_valid),
    .head_data  (out_data),
    .count      (fifo_count)
  );

  assign busy = (occupancy != '0) || (fifo_count != '0);

endmodule
