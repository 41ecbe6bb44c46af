// ============================================================================
// wld_p1_group_bases.sv
// Root-table bases of one group directory entry
// ============================================================================

module wld_p1_group_bases (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             entry_valid,
  input  logic [30:0]      entry,
  output logic             bases_valid,
  output logic [4:0][10:0] bases,
  output logic [4:0][3:0]  bits
);

  // Stage 1, table sizes
  logic             size_valid;
  logic [10:0]      first_base;
  logic [4:0][3:0]  size_bits;
  logic [9:0]       green_size;
  logic [9:0]       green_red_size;
  logic [9:0]       blue_alpha_size;
  logic [9:0]       blue_size;

  // Stage 2, offsets
  logic             offset_valid;
  logic [10:0]      offset_base;
  logic [4:0][3:0]  offset_bits;
  logic [4:0][10:0] offsets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid   <= 1'b0;
      offset_valid <= 1'b0;
      bases_valid  <= 1'b0;
    end else begin
      size_valid   <= entry_valid;
      offset_valid <= size_valid;
      bases_valid  <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_base      <= entry[10:0];
    size_bits[0]    <= entry[14:11];
    size_bits[1]    <= entry[18:15];
    size_bits[2]    <= entry[22:19];
    size_bits[3]    <= entry[26:23];
    size_bits[4]    <= entry[30:27];
    green_size      <= 10'd1 << entry[14:11];
    green_red_size  <= (10'd1 << entry[14:11]) + (10'd1 << entry[18:15]);
    blue_alpha_size <= (10'd1 << entry[22:19]) + (10'd1 << entry[26:23]);
    blue_size       <= 10'd1 << entry[22:19];
  end

  always_ff @(posedge clk) begin
    offset_base <= first_base;
    offset_bits <= size_bits;
    offsets[0]  <= 11'd0;
    offsets[1]  <= {1'b0, green_size};
    offsets[2]  <= {1'b0, green_red_size};
    offsets[3]  <= {1'b0, green_red_size} + {1'b0, blue_size};
    offsets[4]  <= {1'b0, green_red_size} + {1'b0, blue_alpha_size};
  end

  // Stage 3, bases
  always_ff @(posedge clk) begin
    for (int code = 0; code < 5; code++) begin
      bases[code] <= offset_base + offsets[code];
    end
    bits <= offset_bits;
  end

endmodule
