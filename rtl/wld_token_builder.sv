// ============================================================================
// wld_token_builder.sv
// Symbols to tokens, position and prefix group
// ============================================================================

module wld_token_builder
  import wld_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Image settings and control
  input  logic             decode_start,
  input  logic             decode_stop,
  input  logic             abort_active,
  input  logic [11:0]      width_minus_one,
  input  logic [13:0]      height_minus_one,
  input  logic [3:0]       cache_bits,
  input  logic [2:0]       transform_count,
  input  logic [7:0]       transform_types,
  input  logic [3:0]       predictor_bits,
  input  logic [3:0]       cross_bits,
  input  logic [1:0]       bundle_bits,
  input  logic [8:0]       palette_size,
  input  logic [27:0]      predictor_base,
  input  logic [27:0]      cross_base,
  input  logic [3:0]       entropy_bits,
  input  logic [30:0]      single_group,

  // Decoded symbols
  input  logic             symbol_valid,
  input  logic [2:0]       symbol_code,
  input  logic [1:0]       symbol_class,
  input  logic [19:0]      symbol_value,
  input  logic [17:0]      symbol_extra,
  input  logic             decode_error,
  input  logic [3:0]       decode_error_code,

  // Group and position state to the prefix decoder
  output logic [4:0][10:0] group_base,
  output logic [4:0][3:0]  group_bits,
  output logic             group_valid,
  output logic [10:0]      next_green_base,
  output logic [3:0]       next_green_bits,
  output logic             next_green_valid,
  output logic             cross_next,
  output logic             last_pixel,
  output logic             copy_in_current,
  output logic             copy_in_next,
  output logic             copy_ends_image,
  output logic             builder_settled,
  output logic             token_room,

  // Group directory reads
  output logic             directory_read_valid,
  output logic             directory_read_bank,
  output logic [10:0]      directory_read_address,
  input  logic             directory_read_accept,
  input  logic             directory_data_valid,
  input  logic [30:0]      directory_data,

  // Entropy row buffers
  input  logic [1:0]       row_valid,
  input  logic [1:0][13:0] row_index,
  output logic [13:0]      decode_block_row,

  // Tokens to pass 2
  output logic             token_valid,
  input  logic             token_ready,
  output logic [33:0]      token_data,

  // Status
  output logic             build_error,
  output logic [3:0]       build_error_code,
  output logic             image_decoded,
  output logic             tokens_empty
);

  // ==========================================================================
  // Codes and phases
  // ==========================================================================

  localparam logic [2:0] CODE_GREEN    = 3'd0;
  localparam logic [2:0] CODE_RED      = 3'd1;
  localparam logic [2:0] CODE_BLUE     = 3'd2;
  localparam logic [2:0] CODE_ALPHA    = 3'd3;
  localparam logic [2:0] CODE_DISTANCE = 3'd4;

  localparam int FIFO_DEPTH = 8;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_RUN,
    PHASE_END,
    PHASE_DONE
  } phase_t;

  phase_t phase;

  // ==========================================================================
  // Image sizes
  // ==========================================================================

  logic [11:0] coded_width_minus_one;
  logic [12:0] start_width;
  logic [12:0] coded_width;
  logic [12:0] block_size;
  logic        meta;

  assign coded_width_minus_one = width_minus_one >> bundle_bits;
  assign start_width           = {1'b0, coded_width_minus_one} + 13'd1;
  assign meta                  = entropy_bits != 4'd0;

  // Held per image to keep the block arithmetic off the loop path
  always_ff @(posedge clk) begin
    if (decode_start) begin
      coded_width <= start_width;
      block_size  <= 13'd1 << entropy_bits;
    end
  end

  // Pixel total by shift and add over the height bits
  logic [24:0] total_pixels;
  logic [24:0] multiplicand;
  logic [14:0] multiplier;
  logic        multiply_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
    end else if (decode_start) begin
      multiply_busy <= 1'b1;
    end else if (multiplier == 15'd0) begin
      multiply_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_start) begin
      total_pixels <= 25'd0;
      multiplicand <= {12'd0, start_width};
      multiplier   <= {1'b0, height_minus_one} + 15'd1;
    end else if (multiply_busy && (multiplier != 15'd0)) begin
      if (multiplier[0]) begin
        total_pixels <= total_pixels + multiplicand;
      end
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
    end
  end

  // ==========================================================================
  // Token pipeline
  // ==========================================================================

  // Every token passes the same stages so that copies, which need the
  // distance map, stay in stream order with literals, cache indexes and
  // control tokens. Errors travel as markers in the same order, so the first
  // error in the stream is the one reported.
  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic [31:0] entry_payload;
  logic [20:0] entry_distance_code;
  logic [11:0] entry_length_minus_one;
  logic [24:0] entry_decoded_before;
  logic        entry_end;
  logic        entry_error;

  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic [31:0] stage1_payload;
  logic [20:0] stage1_distance_code;
  logic [11:0] stage1_length_minus_one;
  logic [24:0] stage1_decoded_before;
  logic        stage1_end;
  logic        stage1_error;

  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [31:0] stage2_payload;
  logic        stage2_far;
  logic [19:0] stage2_far_distance;
  logic [2:0]  stage2_row_offset;
  logic signed [4:0] stage2_column_offset;
  logic [11:0] stage2_length_minus_one;
  logic [24:0] stage2_decoded_before;
  logic        stage2_end;
  logic        stage2_error;

  logic        stage3_valid;
  logic [1:0]  stage3_kind;
  logic [31:0] stage3_payload;
  logic [19:0] stage3_distance;
  logic [11:0] stage3_length_minus_one;
  logic [24:0] stage3_decoded_before;
  logic        stage3_end;
  logic        stage3_error;

  logic        halted;
  logic        flush;

  assign flush = decode_stop || halted;

  // Stage 2, distance map lookup
  logic [2:0]        map_row_offset;
  logic signed [4:0] map_column_offset;

  wld_p1_distance_map u_distance_map (
    .code          (stage1_distance_code[6:0]),
    .row_offset    (map_row_offset),
    .column_offset (map_column_offset)
  );

  // Stage 3, offset to pixel distance
  logic signed [17:0] near_distance;
  logic [19:0]        mapped_distance;

  assign near_distance = $signed({5'd0, stage2_row_offset[0] ? coded_width : 13'd0})
                       + $signed({4'd0, stage2_row_offset[1] ? coded_width : 13'd0, 1'b0})
                       + $signed({3'd0, stage2_row_offset[2] ? coded_width : 13'd0, 2'b00})
                       + 18'(stage2_column_offset);

  always_comb begin
    if (stage2_far) begin
      mapped_distance = stage2_far_distance;
    end else if (near_distance < 18'sd1) begin
      mapped_distance = 20'd1;
    end else begin
      mapped_distance = 20'(near_distance);
    end
  end

  // Push with copy check
  logic        push;
  logic        copy_before_start;
  logic [33:0] push_token;

  assign copy_before_start = (stage3_kind == TOKEN_COPY) && ({5'd0, stage3_distance} > stage3_decoded_before);
  assign push              = stage3_valid && !flush && !copy_before_start && !stage3_error;

  always_comb begin
    push_token = {stage3_kind, stage3_payload};
    if (stage3_kind == TOKEN_COPY) begin
      push_token = {TOKEN_COPY, stage3_length_minus_one, stage3_distance};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= entry_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind             <= entry_kind;
    stage1_payload          <= entry_payload;
    stage1_distance_code    <= entry_distance_code;
    stage1_length_minus_one <= entry_length_minus_one;
    stage1_decoded_before   <= entry_decoded_before;
    stage1_end              <= entry_end;
    stage1_error            <= entry_error;

    stage2_kind             <= stage1_kind;
    stage2_payload          <= stage1_payload;
    stage2_far              <= stage1_distance_code > 21'd120;
    stage2_far_distance     <= 20'(stage1_distance_code - 21'd120);
    stage2_row_offset       <= map_row_offset;
    stage2_column_offset    <= map_column_offset;
    stage2_length_minus_one <= stage1_length_minus_one;
    stage2_decoded_before   <= stage1_decoded_before;
    stage2_end              <= stage1_end;
    stage2_error            <= stage1_error;

    stage3_kind             <= stage2_kind;
    stage3_payload          <= stage2_payload;
    stage3_distance         <= mapped_distance;
    stage3_length_minus_one <= stage2_length_minus_one;
    stage3_decoded_before   <= stage2_decoded_before;
    stage3_end              <= stage2_end;
    stage3_error            <= stage2_error;
  end

  // ==========================================================================
  // Token FIFO
  // ==========================================================================

  logic [FIFO_DEPTH-1:0][33:0] fifo;
  logic [2:0]                  read_pointer;
  logic [2:0]                  write_pointer;
  logic [3:0]                  fifo_count;
  logic                        pop;
  logic [3:0]                  tokens_in_flight;

  assign token_valid = fifo_count != 4'd0;
  assign token_data  = fifo[read_pointer];
  assign pop         = token_valid && token_ready;

  assign tokens_in_flight = fifo_count + {3'd0, stage1_valid} + {3'd0, stage2_valid}
                          + {3'd0, stage3_valid} + {3'd0, symbol_valid};
  assign token_room       = tokens_in_flight <= 4'(FIFO_DEPTH - 3);
  assign tokens_empty     = (fifo_count == 4'd0) && !stage1_valid && !stage2_valid && !stage3_valid;

  // An abort keeps only the token already offered, so the link keeps its
  // valid until the transfer completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count    <= 4'd0;
    end else if (abort_active) begin
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      write_pointer <= read_pointer + 3'd1;
      fifo_count    <= (token_valid && !pop) ? 4'd1 : 4'd0;
      if (!token_valid) begin
        write_pointer <= read_pointer;
      end
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= push_token;
    end
  end

  // ==========================================================================
  // Control tokens
  // ==========================================================================

  logic [2:0]  control_count;
  logic [31:0] control_payload;
  logic        control_emit;
  logic        control_done;

  always_comb begin
    case (control_count)
      3'd0:    control_payload = {CONTROL_SIZE, 2'd0, height_minus_one, width_minus_one};
      3'd1:    control_payload = {CONTROL_FORMAT, 1'b0, transform_types, transform_count, cache_bits,
                                  coded_width_minus_one};
      3'd2:    control_payload = {CONTROL_BLOCKS, 9'd0, palette_size, bundle_bits, cross_bits, predictor_bits};
      3'd3:    control_payload = {CONTROL_PREDICTOR_BASE, predictor_base};
      default: control_payload = {CONTROL_CROSS_BASE, cross_base};
    endcase
  end

  assign control_done = control_count == 3'd5;
  assign control_emit = (phase == PHASE_SETUP) && !control_done && token_room;

  always_ff @(posedge clk) begin
    if (decode_start) begin
      control_count <= 3'd0;
    end else if (control_emit) begin
      control_count <= control_count + 3'd1;
    end
  end

  // ==========================================================================
  // Pixel counts
  // ==========================================================================

  logic [24:0] remaining;
  logic [24:0] decoded;
  logic [12:0] copy_length;
  logic [12:0] length_sum;
  logic [20:0] distance_sum;
  logic        pixel_step;
  logic        copy_step;
  logic        length_step;
  logic        copy_past_end;

  assign pixel_step  = symbol_valid && (((symbol_code == CODE_GREEN) && (symbol_class == CLASS_CACHE))
                                        || (symbol_code == CODE_ALPHA));
  assign length_step = symbol_valid && (symbol_code == CODE_GREEN) && (symbol_class == CLASS_PREFIX);
  assign copy_step   = symbol_valid && (symbol_code == CODE_DISTANCE);

  assign length_sum    = symbol_value[12:0] + symbol_extra[12:0];
  assign distance_sum  = {1'b0, symbol_value} + {3'd0, symbol_extra};
  assign copy_past_end = length_step && ({12'd0, length_sum} > remaining);
  assign last_pixel    = remaining == 25'd1;

  always_ff @(posedge clk) begin
    if (phase == PHASE_SETUP) begin
      remaining <= total_pixels;
      decoded   <= 25'd0;
    end else if (pixel_step) begin
      remaining <= remaining - 25'd1;
      decoded   <= decoded + 25'd1;
    end else if (copy_step) begin
      remaining <= remaining - {12'd0, copy_length};
      decoded   <= decoded + {12'd0, copy_length};
    end
  end

  // ==========================================================================
  // Position and block
  // ==========================================================================

  logic [12:0] x;
  logic [13:0] y;
  logic [10:0] block_column;
  logic [13:0] block_row;
  logic        resolving;
  logic [13:0] resolve_rest;

  logic [13:0] block_end;
  logic        row_has_next;
  logic [12:0] segment_end;
  logic [10:0] next_column;
  logic [13:0] next_row;
  logic        next_exists;
  logic        next_same;
  logic [12:0] next_extent;
  logic [12:0] left_in_block;
  logic [13:0] left_through_next;
  logic [12:0] width_after_block;

  assign row_has_next      = block_end < {1'b0, coded_width};
  assign segment_end       = row_has_next ? block_end[12:0] : coded_width;
  assign next_column       = row_has_next ? block_column + 11'd1 : 11'd0;
  assign next_row          = row_has_next ? block_row : 14'((y + 14'd1) >> entropy_bits);
  assign next_exists       = row_has_next || (y != height_minus_one);
  assign next_same         = (next_column == block_column) && (next_row == block_row);
  assign width_after_block = coded_width - block_end[12:0];
  assign next_extent       = row_has_next ? ((width_after_block < block_size) ? width_after_block : block_size)
                                          : ((coded_width < block_size) ? coded_width : block_size);
  assign left_in_block     = segment_end - x;
  assign left_through_next = {1'b0, left_in_block} + {1'b0, next_extent};
  assign cross_next        = meta && ((x + 13'd1) == segment_end) && !next_same;
  assign decode_block_row  = block_row;

  logic [13:0] following_end;
  logic [13:0] copy_target;

  assign following_end = row_has_next ? block_end + {1'b0, block_size} : {1'b0, block_size};

  assign copy_target = {1'b0, x} + {1'b0, copy_length};

  // ==========================================================================
  // Group sets
  // ==========================================================================

  logic             current_valid;
  logic [4:0][10:0] current_base;
  logic [4:0][3:0]  current_bits;
  logic             following_valid;
  logic [4:0][10:0] following_base;
  logic [4:0][3:0]  following_bits;

  assign group_base       = current_base;
  assign group_bits       = current_bits;
  assign group_valid      = current_valid;
  assign next_green_base  = next_same ? current_base[0] : following_base[0];
  assign next_green_bits  = next_same ? current_bits[0] : following_bits[0];
  assign next_green_valid = next_same ? current_valid : following_valid;
  assign builder_settled  = (phase == PHASE_RUN) && !resolving;

  // Directory fetch
  logic             fetch_busy;
  logic             fetch_single;
  logic [10:0]      fetch_column;
  logic [13:0]      fetch_row;
  logic             want_current;
  logic             want_following;
  logic [10:0]      target_column;
  logic [13:0]      target_row;
  logic             target_loaded;
  logic             bases_valid;
  logic [4:0][10:0] fetched_base;
  logic [4:0][3:0]  fetched_bits;
  logic             position_change;
  logic             fill_current;
  logic             fill_following;

  assign want_current   = !current_valid && !resolving;
  assign want_following = !following_valid && next_exists && !next_same && !resolving;
  assign target_column  = want_current ? block_column : next_column;
  assign target_row     = want_current ? block_row : next_row;
  assign target_loaded  = row_valid[target_row[0]] && (row_index[target_row[0]] == target_row);

  assign directory_read_valid   = meta && (phase == PHASE_RUN) && !fetch_busy
                                && (want_current || want_following) && target_loaded;
  assign directory_read_bank    = target_row[0];
  assign directory_read_address = 11'(POOL_ROW_BASE) + target_column;

  wld_p1_group_bases u_group_bases (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_valid (directory_data_valid || (decode_start && (entropy_bits == 4'd0))),
    .entry       (directory_data_valid ? directory_data : single_group),
    .bases_valid (bases_valid),
    .bases       (fetched_base),
    .bits        (fetched_bits)
  );

  // A fetch that lands in the same cycle as a position change is dropped and
  // issued again, because its target set may just have moved.
  assign position_change = pixel_step || copy_step || resolving;
  assign fill_current    = bases_valid && (fetch_single || (!position_change && !current_valid
                         && (fetch_column == block_column) && (fetch_row == block_row)));
  assign fill_following  = bases_valid && !fetch_single && !position_change && !following_valid
                         && !next_same && (fetch_column == next_column) && (fetch_row == next_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy   <= 1'b0;
      fetch_single <= 1'b0;
    end else if (decode_start) begin
      fetch_busy   <= entropy_bits == 4'd0;
      fetch_single <= entropy_bits == 4'd0;
    end else if (directory_read_valid && directory_read_accept) begin
      fetch_busy <= 1'b1;
    end else if (bases_valid) begin
      fetch_busy   <= 1'b0;
      fetch_single <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (directory_read_valid && directory_read_accept) begin
      fetch_column <= target_column;
      fetch_row    <= target_row;
    end
  end

  // ==========================================================================
  // Symbol processing
  // ==========================================================================

  logic [7:0] green;
  logic [7:0] red;
  logic [7:0] blue;

  always_comb begin
    entry_valid            = 1'b0;
    entry_kind             = TOKEN_LITERAL;
    entry_payload          = {symbol_value[7:0], red, green, blue};
    entry_distance_code    = distance_sum;
    entry_length_minus_one = 12'(copy_length - 13'd1);
    entry_decoded_before   = decoded;
    entry_end              = 1'b0;
    entry_error            = 1'b0;
    if (control_emit) begin
      entry_valid   = 1'b1;
      entry_kind    = TOKEN_CONTROL;
      entry_payload = control_payload;
    end else if (phase == PHASE_END) begin
      entry_valid   = 1'b1;
      entry_kind    = TOKEN_CONTROL;
      entry_payload = {CONTROL_END, 28'd0};
      entry_end     = 1'b1;
    end else if (decode_error && (phase == PHASE_RUN)) begin
      entry_valid   = 1'b1;
      entry_error   = 1'b1;
      entry_payload = {28'd0, decode_error_code};
    end else if (copy_past_end && (phase == PHASE_RUN)) begin
      entry_valid   = 1'b1;
      entry_error   = 1'b1;
      entry_payload = {28'd0, ERROR_COPY_PAST_END};
    end else if (symbol_valid && (phase == PHASE_RUN)) begin
      if (symbol_code == CODE_ALPHA) begin
        entry_valid = 1'b1;
      end else if (pixel_step) begin
        entry_valid   = 1'b1;
        entry_kind    = TOKEN_CACHE;
        entry_payload = {22'd0, symbol_value[9:0]};
      end else if (copy_step) begin
        entry_valid = 1'b1;
        entry_kind  = TOKEN_COPY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid && (symbol_code == CODE_GREEN)) begin
      green <= symbol_value[7:0];
    end
    if (symbol_valid && (symbol_code == CODE_RED)) begin
      red <= symbol_value[7:0];
    end
    if (symbol_valid && (symbol_code == CODE_BLUE)) begin
      blue <= symbol_value[7:0];
    end
    if (length_step) begin
      copy_length     <= length_sum;
      copy_ends_image <= {12'd0, length_sum} == remaining;
      copy_in_current <= !meta || (length_sum < left_in_block);
      copy_in_next    <= meta && ({1'b0, length_sum} < left_through_next);
    end
  end

  // Position and group sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
      resolving       <= 1'b0;
    end else if (decode_start) begin
      x               <= 13'd0;
      y               <= 14'd0;
      block_column    <= 11'd0;
      block_row       <= 14'd0;
      block_end       <= 14'd1 << entropy_bits;
      current_valid   <= 1'b0;
      following_valid <= 1'b0;
      resolving       <= 1'b0;
    end else begin
      if (fill_current) begin
        current_valid <= 1'b1;
        current_base  <= fetched_base;
        current_bits  <= fetched_bits;
      end
      if (fill_following) begin
        following_valid <= 1'b1;
        following_base  <= fetched_base;
        following_bits  <= fetched_bits;
      end

      if (meta && pixel_step) begin
        if ((x + 13'd1) == segment_end) begin
          if ((x + 13'd1) == coded_width) begin
            x <= 13'd0;
            y <= y + 14'd1;
          end else begin
            x <= x + 13'd1;
          end
          if (!next_same) begin
            block_column    <= next_column;
            block_row       <= next_row;
            block_end       <= following_end;
            current_valid   <= following_valid;
            current_base    <= following_base;
            current_bits    <= following_bits;
            following_valid <= 1'b0;
          end
        end else begin
          x <= x + 13'd1;
        end
      end

      if (meta && copy_step) begin
        if (copy_in_current) begin
          x <= copy_target[12:0];
        end else if (copy_in_next) begin
          if (copy_target >= {1'b0, coded_width}) begin
            x <= 13'(copy_target - {1'b0, coded_width});
            y <= y + 14'd1;
          end else begin
            x <= copy_target[12:0];
          end
          if (!next_same) begin
            block_column    <= next_column;
            block_row       <= next_row;
            block_end       <= following_end;
            current_valid   <= following_valid;
            current_base    <= following_base;
            current_bits    <= following_bits;
            following_valid <= 1'b0;
          end
        end else begin
          resolving       <= 1'b1;
          resolve_rest    <= copy_target;
          current_valid   <= 1'b0;
          following_valid <= 1'b0;
        end
      end

      // Row wrap after a long copy, one row a cycle
      if (resolving) begin
        if (resolve_rest >= {1'b0, coded_width}) begin
          resolve_rest <= resolve_rest - {1'b0, coded_width};
          y            <= y + 14'd1;
        end else begin
          resolving    <= 1'b0;
          x            <= resolve_rest[12:0];
          block_column <= 11'(resolve_rest >> entropy_bits);
          block_row    <= y >> entropy_bits;
          block_end    <= (resolve_rest & ~{1'b0, block_size - 13'd1}) + {1'b0, block_size};
        end
      end
    end
  end

  // ==========================================================================
  // Phase and errors
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= PHASE_IDLE;
      halted           <= 1'b0;
      build_error      <= 1'b0;
      build_error_code <= 4'd0;
      image_decoded    <= 1'b0;
    end else begin
      build_error   <= 1'b0;
      image_decoded <= 1'b0;

      if (stage3_valid && !flush && stage3_error) begin
        build_error      <= 1'b1;
        build_error_code <= stage3_payload[3:0];
        halted           <= 1'b1;
      end else if (stage3_valid && !flush && copy_before_start) begin
        build_error      <= 1'b1;
        build_error_code <= ERROR_COPY_BEFORE_START;
        halted           <= 1'b1;
      end

      if (push && stage3_end) begin
        image_decoded <= 1'b1;
      end

      if (decode_start) begin
        phase  <= PHASE_SETUP;
        halted <= 1'b0;
      end else if (decode_stop) begin
        phase <= PHASE_IDLE;
      end else begin
        case (phase)
          PHASE_SETUP: begin
            if (control_done && !multiply_busy && (meta || current_valid)) begin
              phase <= PHASE_RUN;
            end
          end
          PHASE_RUN: begin
            if ((remaining == 25'd0) && !symbol_valid) begin
              phase <= PHASE_END;
            end
          end
          PHASE_END: begin
            phase <= PHASE_DONE;
          end
          PHASE_DONE: begin
            if (image_decoded) begin
              phase <= PHASE_IDLE;
            end
          end
          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

endmodule
