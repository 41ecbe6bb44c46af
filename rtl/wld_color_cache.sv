// ============================================================================
// wld_color_cache.sv
// Color cache with hash pipeline and pending inserts
// ============================================================================

module wld_color_cache (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             flush,
  input  logic             clear_start,
  input  logic [3:0]       cache_bits,
  output logic             clear_busy,

  input  logic [1:0]       insert_valid,
  input  logic [1:0][31:0] insert_pixel,
  output logic [4:0]       queue_count,
  output logic             insert_idle,

  input  logic             lookup_valid,
  input  logic [9:0]       lookup_index,
  output logic [31:0]      lookup_pixel
);

  localparam logic [31:0] HASH_MULTIPLIER = 32'h1e35a7bd;
  localparam int          QUEUE_DEPTH     = 16;
  localparam int          PENDING_DEPTH   = 4;

  logic [3:0] index_shift;

  always_ff @(posedge clk) begin
    if (clear_start) begin
      index_shift <= 4'd10 - cache_bits;
    end
  end

  // ==========================================================================
  // Insert queue
  // ==========================================================================

  // The queue is two interleaved halves, so each half takes at most one
  // write and one read a cycle.
  logic [1:0][QUEUE_DEPTH/2-1:0][31:0] queue_data;
  logic [3:0]                          queue_read;
  logic [3:0]                          queue_write;
  logic [1:0]                          queue_pop;
  logic                                hash_stall;
  logic [1:0]                          half_write;
  logic [1:0][31:0]                    half_pixel;
  logic [1:0][31:0]                    half_head;

  always_comb begin
    queue_pop = 2'd0;
    if (!hash_stall) begin
      if (queue_count >= 5'd2) begin
        queue_pop = 2'd2;
      end else if (queue_count == 5'd1) begin
        queue_pop = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || clear_start) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 4'(insert_valid[0]) + 4'(insert_valid[1]);
      queue_read  <= queue_read + 4'(queue_pop);
      queue_count <= queue_count + 5'(insert_valid[0]) + 5'(insert_valid[1]) - 5'(queue_pop);
    end
  end

  // half routing
  always_comb begin
    half_write = '0;
    half_pixel = insert_pixel;
    if (insert_valid[0]) begin
      half_write[queue_write[0]] = 1'b1;
      half_pixel[queue_write[0]] = insert_pixel[0];
    end
    if (insert_valid[1]) begin
      half_write[queue_write[0] ^ insert_valid[0]] = 1'b1;
      half_pixel[queue_write[0] ^ insert_valid[0]] = insert_pixel[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (half_write[h]) begin
        queue_data[h][(queue_write + 4'(h != int'(queue_write[0]))) >> 1] <= half_pixel[h];
      end
    end
  end

  // ==========================================================================
  // Hash pipeline
  // ==========================================================================

  // Only product bits [31:22] reach the index. The first stage forms the
  // pixel times the low half of the constant, and the low pixel half times
  // the high half, which reaches bits [31:16] only. Both are shifts and adds
  // over the constant's set bits, and the second stage sums their top halves.
  logic [1:0]       product_valid;
  logic [1:0][31:0] product_pixel;
  logic [1:0][15:0] product_low;
  logic [1:0][15:0] product_high;

  logic [1:0]       sum_valid;
  logic [1:0][31:0] sum_pixel;
  logic [1:0][9:0]  sum_top;

  logic [1:0]       hashed_valid;
  logic [1:0][31:0] hashed_pixel;
  logic [1:0][9:0]  hashed_index;

  logic [1:0][31:0] popped_pixel;
  logic [1:0][31:0] low_terms;
  logic [1:0][15:0] high_terms;
  logic [1:0][15:0] top_sum;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_head[h] = queue_data[h][(queue_read + 4'(h != int'(queue_read[0]))) >> 1];
    end
    popped_pixel[0] = half_head[queue_read[0]];
    popped_pixel[1] = half_head[!queue_read[0]];
  end

  // shift and add
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      low_terms[s]  = '0;
      high_terms[s] = '0;
      for (int k = 0; k < 16; k++) begin
        if (HASH_MULTIPLIER[k]) begin
          low_terms[s] = low_terms[s] + (popped_pixel[s] << k);
        end
        if (HASH_MULTIPLIER[k + 16]) begin
          high_terms[s] = high_terms[s] + (popped_pixel[s][15:0] << k);
        end
      end
      top_sum[s] = product_low[s] + product_high[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || clear_start) begin
      product_valid <= '0;
      sum_valid     <= '0;
      hashed_valid  <= '0;
    end else if (!hash_stall) begin
      product_valid <= {queue_pop == 2'd2, queue_pop != 2'd0};
      sum_valid     <= product_valid;
      hashed_valid  <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hash_stall) begin
      for (int s = 0; s < 2; s++) begin
        product_pixel[s] <= popped_pixel[s];
        product_low[s]   <= low_terms[s][31:16];
        product_high[s]  <= high_terms[s];

        sum_pixel[s] <= product_pixel[s];
        sum_top[s]   <= top_sum[s][15:6];

        hashed_pixel[s] <= sum_pixel[s];
        hashed_index[s] <= sum_top[s] >> index_shift;
      end
    end
  end

  assign insert_idle = (queue_count == '0) && (product_valid == '0) && (sum_valid == '0) && (hashed_valid == '0);

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  logic        access_valid;
  logic [9:0]  access_index;
  logic        read_valid;
  logic [9:0]  read_index;
  logic        merge_valid;
  logic [9:0]  merge_index;
  logic [31:0] merge_data;
  logic [31:0] merge_pixel;
  logic        zero_insert;

  logic [3:0][31:0] bank_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      access_valid <= 1'b0;
      read_valid   <= 1'b0;
      merge_valid  <= 1'b0;
    end else begin
      access_valid <= lookup_valid;
      read_valid   <= access_valid;
      merge_valid  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_index <= lookup_index;
    read_index   <= access_index;
    merge_index  <= read_index;
    merge_data   <= bank_read_data[read_index[1:0]];
  end

  // ==========================================================================
  // Pending inserts
  // ==========================================================================

  // Index 0 has its own pending register. A cache-token pixel that read an
  // unwritten entry hashes to index 0 and must be inserted there whatever the
  // other pending entries hold, so that insert can never find its bank full.
  logic [3:0][PENDING_DEPTH-1:0]       pending_valid;
  logic [3:0][PENDING_DEPTH-1:0][7:0]  pending_entry;
  logic [3:0][PENDING_DEPTH-1:0][31:0] pending_value;
  logic                                zero_valid;
  logic [31:0]                         zero_value;

  logic [3:0][PENDING_DEPTH-1:0]       next_valid;
  logic [3:0][PENDING_DEPTH-1:0][7:0]  next_entry;
  logic [3:0][PENDING_DEPTH-1:0][31:0] next_value;
  logic                                next_zero_valid;
  logic [31:0]                         next_zero_value;

  logic [3:0]       drain_block;
  logic [3:0]       drain_enable;
  logic [3:0][PENDING_DEPTH-1:0] drain_mask;
  logic             drain_zero;
  logic [3:0][7:0]  drain_address;
  logic [3:0][31:0] drain_value;
  logic             overflow;
  logic             placed;

  // lookup result
  always_comb begin
    merge_pixel = merge_data;
    if (merge_index == 10'd0) begin
      if (zero_valid) begin
        merge_pixel = zero_value;
      end
    end else begin
      for (int e = 0; e < PENDING_DEPTH; e++) begin
        if (pending_valid[merge_index[1:0]][e] && pending_entry[merge_index[1:0]][e] == merge_index[9:2]) begin
          merge_pixel = pending_value[merge_index[1:0]][e];
        end
      end
    end
    zero_insert = merge_valid && (merge_pixel == 32'd0) && (merge_index != 10'd0);
  end

  always_ff @(posedge clk) begin
    lookup_pixel <= merge_pixel;
  end

  // drain choice
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_block[b] = (access_valid && access_index[1:0] == 2'(b))
                    || (read_valid && read_index[1:0] == 2'(b))
                    || (merge_valid && merge_index[1:0] == 2'(b))
                    || clear_busy;
      drain_enable[b]  = 1'b0;
      drain_mask[b]    = '0;
      drain_address[b] = 8'd0;
      drain_value[b]   = 32'd0;
      for (int e = PENDING_DEPTH - 1; e >= 0; e--) begin
        if (pending_valid[b][e]) begin
          drain_enable[b]  = !drain_block[b];
          drain_mask[b]    = PENDING_DEPTH'(1) << e;
          drain_address[b] = pending_entry[b][e];
          drain_value[b]   = pending_value[b][e];
        end
      end
    end
    drain_zero = zero_valid && !drain_block[0];
    if (drain_zero) begin
      drain_enable[0]  = 1'b1;
      drain_mask[0]    = '0;
      drain_address[0] = 8'd0;
      drain_value[0]   = zero_value;
    end
  end

  // merge and allocate
  always_comb begin
    next_valid      = pending_valid;
    next_entry      = pending_entry;
    next_value      = pending_value;
    next_zero_valid = zero_valid;
    next_zero_value = zero_value;
    overflow        = 1'b0;
    placed          = 1'b0;

    for (int b = 0; b < 4; b++) begin
      if (drain_enable[b]) begin
        next_valid[b] = pending_valid[b] & ~drain_mask[b];
      end
    end
    if (drain_zero) begin
      next_zero_valid = 1'b0;
    end

    if (zero_insert) begin
      next_zero_valid = 1'b1;
      next_zero_value = 32'd0;
    end

    for (int s = 0; s < 2; s++) begin
      if (hashed_valid[s]) begin
        if (hashed_index[s] == 10'd0) begin
          next_zero_valid = 1'b1;
          next_zero_value = hashed_pixel[s];
        end else begin
          placed = 1'b0;
          for (int e = 0; e < PENDING_DEPTH; e++) begin
            if (pending_valid[hashed_index[s][1:0]][e] && pending_entry[hashed_index[s][1:0]][e] == hashed_index[s][9:2]) begin
              next_valid[hashed_index[s][1:0]][e] = 1'b1;
              next_value[hashed_index[s][1:0]][e] = hashed_pixel[s];
              placed = 1'b1;
            end
          end
          if (s == 1 && hashed_valid[0] && hashed_index[0] == hashed_index[1] && !placed) begin
            for (int e = 0; e < PENDING_DEPTH; e++) begin
              if (next_valid[hashed_index[1][1:0]][e] && next_entry[hashed_index[1][1:0]][e] == hashed_index[1][9:2]) begin
                next_value[hashed_index[1][1:0]][e] = hashed_pixel[1];
                placed = 1'b1;
              end
            end
          end
          for (int e = 0; e < PENDING_DEPTH; e++) begin
            if (!placed && !pending_valid[hashed_index[s][1:0]][e] && !next_valid[hashed_index[s][1:0]][e]) begin
              next_valid[hashed_index[s][1:0]][e] = 1'b1;
              next_entry[hashed_index[s][1:0]][e] = hashed_index[s][9:2];
              next_value[hashed_index[s][1:0]][e] = hashed_pixel[s];
              placed = 1'b1;
            end
          end
          if (!placed) begin
            overflow = 1'b1;
          end
        end
      end
    end
  end

  // A full bank holds the whole hash pipeline for a cycle, and the drain of
  // that cycle makes room for the retry.
  assign hash_stall = overflow;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || clear_start) begin
      pending_valid <= '0;
      zero_valid    <= 1'b0;
    end else if (hash_stall) begin
      for (int b = 0; b < 4; b++) begin
        if (drain_enable[b]) begin
          pending_valid[b] <= pending_valid[b] & ~drain_mask[b];
        end
      end
      if (drain_zero) begin
        zero_valid <= zero_insert;
      end else if (zero_insert) begin
        zero_valid <= 1'b1;
      end
      if (zero_insert) begin
        zero_value <= 32'd0;
      end
    end else begin
      pending_valid <= next_valid;
      pending_entry <= next_entry;
      pending_value <= next_value;
      zero_valid    <= next_zero_valid;
      zero_value    <= next_zero_value;
    end
  end

  // ==========================================================================
  // Clear sequence
  // ==========================================================================

  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      clear_busy    <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][31:0] bank_write_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b]     = 1'b0;
      bank_write[b]      = 1'b0;
      bank_address[b]    = drain_address[b];
      bank_write_data[b] = drain_value[b];
      if (clear_busy) begin
        bank_enable[b]     = 1'b1;
        bank_write[b]      = 1'b1;
        bank_address[b]    = clear_address;
        bank_write_data[b] = 32'd0;
      end else if (access_valid && access_index[1:0] == 2'(b)) begin
        bank_enable[b]  = 1'b1;
        bank_address[b] = access_index[9:2];
      end else if (drain_enable[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b]  = 1'b1;
      end
    end
  end

  wld_sram_256x32 u_cache_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  wld_sram_256x32 u_cache_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  wld_sram_256x32 u_cache_bank2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  wld_sram_256x32 u_cache_bank3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

endmodule
