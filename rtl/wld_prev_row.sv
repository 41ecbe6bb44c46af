// ============================================================================
// wld_prev_row.sv
// Predictor-domain row above every lane
// ============================================================================

module wld_prev_row #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    image_cfg_valid,

  // Word reads, one outstanding a lane
  input  logic [LANES-1:0]        read_request,
  input  logic [LANES-1:0][7:0]   read_address,
  output logic [LANES-1:0]        read_grant,
  output logic [LANES-1:0]        read_response,
  output logic [255:0]            read_data,

  // Finished words
  input  logic [LANES-1:0]        write_request,
  input  logic [LANES-1:0][7:0]   write_address,
  input  logic [LANES-1:0][255:0] write_data,
  input  logic [LANES-1:0]        write_row_last,
  output logic [LANES-1:0]        write_grant
);

  // Lane numbers wrap, so LANES must be a power of two
  localparam int LANE_BITS = $clog2(LANES);

  // ==========================================================================
  // Rows and words written by each lane
  // ==========================================================================

  logic [13:0] lane_row [LANES];
  logic [8:0]  words_written [LANES];
  logic [LANES-1:0] read_allowed;

  // A word may be read once the lane on the row above has written it
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [LANE_BITS-1:0] ahead;
      ahead = LANE_BITS'(k) - 1'b1;
      read_allowed[k] = (lane_row[ahead] != (lane_row[k] - 14'd1))
                     || (words_written[ahead] > {1'b0, read_address[k]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || image_cfg_valid) begin
      for (int k = 0; k < LANES; k++) begin
        lane_row[k]      <= 14'(k);
        words_written[k] <= '0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (write_grant[k] && write_row_last[k]) begin
          lane_row[k]      <= lane_row[k] + 14'(LANES);
          words_written[k] <= '0;
        end else if (write_grant[k]) begin
          words_written[k] <= {1'b0, write_address[k]} + 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Arbitration, writes ahead of reads, rotating between lanes
  // ==========================================================================

  logic [LANE_BITS-1:0] first_lane;
  logic                 grant_any;
  logic                 grant_write;
  logic [LANE_BITS-1:0] grant_lane;

  always_comb begin
    grant_any   = 1'b0;
    grant_write = 1'b0;
    grant_lane  = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      logic [LANE_BITS-1:0] k;
      k = first_lane + LANE_BITS'(i);
      if (read_request[k] && read_allowed[k]) begin
        grant_any  = 1'b1;
        grant_lane = k;
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      logic [LANE_BITS-1:0] k;
      k = first_lane + LANE_BITS'(i);
      if (write_request[k]) begin
        grant_any   = 1'b1;
        grant_write = 1'b1;
        grant_lane  = k;
      end
    end
    write_grant = '0;
    read_grant  = '0;
    if (grant_any && grant_write) begin
      write_grant[grant_lane] = 1'b1;
    end else if (grant_any) begin
      read_grant[grant_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else if (grant_any) begin
      first_lane <= grant_lane + 1'b1;
    end
  end

  // ==========================================================================
  // Memory, inputs and outputs registered
  // ==========================================================================

  logic                 memory_enable;
  logic                 memory_write;
  logic [7:0]           memory_address;
  logic [255:0]         memory_write_data;
  logic [255:0]         memory_read_data;
  logic                 read_issued;
  logic                 read_returning;
  logic [LANE_BITS-1:0] issued_lane;
  logic [LANE_BITS-1:0] returning_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      read_issued    <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      memory_enable  <= grant_any;
      memory_write   <= grant_write;
      read_issued    <= grant_any && !grant_write;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      memory_address    <= grant_write ? write_address[grant_lane] : read_address[grant_lane];
      memory_write_data <= write_data[grant_lane];
      issued_lane       <= grant_lane;
    end
    returning_lane <= issued_lane;
  end

  // Lanes take the word straight from the macro outputs, which hold until the next access
  assign read_data = memory_read_data;

  always_comb begin
    read_response = '0;
    if (read_returning) begin
      read_response[returning_lane] = 1'b1;
    end
  end

  wld_sram_256x256 u_prev_row_ram (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

endmodule
