// ============================================================================
// wld_ln_predictor.sv
// Inverse predictor transform of one lane
// ============================================================================

module wld_ln_predictor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // Image settings
  input  logic         start,
  input  logic         enable,
  input  logic [13:0]  first_row,
  input  logic [13:0]  height_minus_one,
  input  logic [8:0]   row_words,
  input  logic [3:0]   block_bits,

  // Pixels in and out, {row_last, ARGB}
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [32:0]  in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [32:0]  out_data,

  // Predictor entries, four modes a beat
  input  logic         entry_valid,
  input  logic [15:0]  entry_modes,
  output logic         entry_pop,

  // Previous-row memory
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic         read_response,
  input  logic [255:0] read_data,
  output logic         write_request,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         write_row_last,
  input  logic         write_grant,

  output logic         busy
);

  localparam int FIFO_DEPTH = 2;

  // ==========================================================================
  // Row position and neighbour words
  // ==========================================================================

  logic [11:0] column;
  logic [13:0] row;
  logic        row_inside;
  logic        top_row;
  logic        row_closing;
  logic [31:0] buffer [2][8];
  logic        current;
  logic        have_current;
  logic        have_next;
  logic [8:0]  next_read_word;
  logic        read_waiting;

  logic [2:0]  position;
  logic [7:0]  word;
  logic        last_column;
  logic        ends_word;
  logic        shift_words;
  logic        neighbours_ready;

  assign position    = column[2:0];
  assign word        = column[10:3];
  assign last_column = in_data[32];
  assign ends_word   = (position == 3'd7) || last_column;

  always_comb begin
    neighbours_ready = 1'b1;
    if (!top_row) begin
      if (!have_current) begin
        neighbours_ready = 1'b0;
      end else if ((position == 3'd7) && !last_column && !have_next) begin
        neighbours_ready = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic                         stage1_valid;
  logic                         stage2_valid;
  logic                         ends_word_2;
  logic                         write_pending;
  logic [$clog2(FIFO_DEPTH):0]  fifo_count;
  logic                         fifo_room;
  logic                         word_in_flight;
  logic                         accept;
  logic                         output_pop;

  logic                         buffer_1;
  logic                         buffer_2;
  logic                         write_buffer;
  logic                         other_free;

  // Room for this pixel and the one still in stage 2
  assign fifo_room = (fifo_count + {{$clog2(FIFO_DEPTH){1'b0}}, stage2_valid}) < 3'(FIFO_DEPTH);

  // One finished word at a time waits for the previous-row memory
  assign word_in_flight = write_pending || (stage2_valid && ends_word_2);

  assign in_ready = !stage1_valid
                 && fifo_room
                 && entry_valid
                 && neighbours_ready
                 && !row_closing
                 && !(ends_word && word_in_flight);

  assign accept      = in_valid && in_ready;
  assign shift_words = accept && (position == 3'd7) && !last_column;

  // The other buffer takes the next word only once its own word is written back
  assign other_free = !(stage1_valid && (buffer_1 != current))
                   && !(stage2_valid && (buffer_2 != current))
                   && !write_pending;

  // Entry of the current block
  logic [1:0]  entry_index;
  logic [11:0] beat_mask;
  logic [3:0]  entry_mode;
  logic [3:0]  mode;

  assign entry_index  = 2'(column >> block_bits);
  assign beat_mask    = (12'd4 << block_bits) - 12'd1;
  assign entry_mode   = entry_modes[{entry_index, 2'b00} +: 4];
  assign entry_pop    = accept && (((column & beat_mask) == beat_mask) || last_column);

  // Border rules; modes 14 and 15 act as mode 0
  always_comb begin
    if (top_row && (column == '0)) begin
      mode = 4'd0;
    end else if (top_row) begin
      mode = 4'd1;
    end else if (column == '0) begin
      mode = 4'd2;
    end else if (entry_mode > 4'd13) begin
      mode = 4'd0;
    end else begin
      mode = entry_mode;
    end
  end

  // ==========================================================================
  // Row state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || flush || start) begin
      column         <= '0;
      row            <= first_row;
      row_inside     <= (first_row <= height_minus_one);
      top_row        <= (first_row == '0);
      row_closing    <= 1'b0;
      have_current   <= 1'b0;
      have_next      <= 1'b0;
      next_read_word <= '0;
      read_waiting   <= 1'b0;
      read_request   <= 1'b0;
      current        <= 1'b0;
    end else begin
      if (accept && last_column) begin
        column         <= '0;
        row            <= row + 14'(wld_pkg::LANES);
        row_inside     <= ((row + 14'(wld_pkg::LANES)) <= height_minus_one);
        top_row        <= 1'b0;
        row_closing    <= 1'b1;
        have_current   <= 1'b0;
        have_next      <= 1'b0;
        next_read_word <= '0;
      end else if (accept) begin
        column <= column + 12'd1;
      end

      if (write_grant && write_row_last) begin
        row_closing <= 1'b0;
      end

      if (shift_words) begin
        have_next <= 1'b0;
      end

      // Word reads, one outstanding
      if (read_request && read_grant) begin
        read_request   <= 1'b0;
        read_waiting   <= 1'b1;
        next_read_word <= next_read_word + 9'd1;
      end else if (enable && row_inside && !read_request && !read_waiting && !row_closing && !top_row
                   && !(accept && ends_word)
                   && (next_read_word < row_words)
                   && (!have_current || (!have_next && other_free))) begin
        read_request <= 1'b1;
      end

      if (read_response && read_waiting) begin
        read_waiting <= 1'b0;
        if (!have_current) begin
          have_current <= 1'b1;
        end else begin
          have_next <= 1'b1;
        end
      end

      if (accept && ends_word) begin
        current <= !current;
      end
    end
  end

  assign read_address = next_read_word[7:0];

  // ==========================================================================
  // Stage 1 inputs
  // ==========================================================================

  logic [31:0] residual_1;
  logic [31:0] top_1;
  logic [31:0] top_left_1;
  logic [31:0] top_right_1;
  logic [3:0]  mode_1;
  logic        last_1;
  logic        first_1;
  logic        ends_word_1;
  logic [2:0]  position_1;
  logic [7:0]  word_1;

  always_ff @(posedge clk) begin
    if (accept) begin
      residual_1  <= in_data[31:0];
      // The slot above-left may already hold a finished pixel, so the
      // top-left is the top taken with the previous pixel
      top_1       <= buffer[current][position];
      top_left_1  <= top_1;
      top_right_1 <= (position == 3'd7) ? buffer[!current][0] : buffer[current][position + 3'd1];
      buffer_1    <= current;
      mode_1      <= mode;
      last_1      <= last_column;
      first_1     <= (column == '0);
      ends_word_1 <= ends_word;
      position_1  <= position;
      word_1      <= word;
    end
  end

  // ==========================================================================
  // Stage 1, predictor forms
  // ==========================================================================

  logic [31:0] left_pixel;
  logic [31:0] first_pixel;
  logic [31:0] top_right_used;

  // The last pixel of a row takes the row's first pixel as its top-right
  assign top_right_used = last_1 ? first_pixel : top_right_1;

  logic [31:0] average_left_top_right;
  logic [31:0] average_left_top_left;
  logic [31:0] average_top_top_right;
  logic [31:0] average_left_top;
  logic [39:0] full_sum;
  logic [35:0] half_difference;
  logic [9:0]  distance_left;
  logic [9:0]  distance_top;
  logic        choose_left;

  always_comb begin
    distance_left = '0;
    distance_top  = '0;
    for (int c = 0; c < 4; c++) begin
      logic [8:0] top_minus_top_left;
      logic [8:0] left_minus_top_left;
      logic [7:0] left_channel;
      logic [7:0] top_channel;
      logic [7:0] top_left_channel;
      logic [7:0] top_right_channel;

      left_channel      = left_pixel[8*c +: 8];
      top_channel       = top_1[8*c +: 8];
      top_left_channel  = top_left_1[8*c +: 8];
      top_right_channel = top_right_used[8*c +: 8];

      average_left_top_right[8*c +: 8] = 8'(({1'b0, left_channel} + {1'b0, top_right_channel}) >> 1);
      average_left_top_left[8*c +: 8]  = 8'(({1'b0, left_channel} + {1'b0, top_left_channel}) >> 1);
      average_top_top_right[8*c +: 8]  = 8'(({1'b0, top_channel} + {1'b0, top_right_channel}) >> 1);
      average_left_top[8*c +: 8]       = 8'(({1'b0, left_channel} + {1'b0, top_channel}) >> 1);

      full_sum[10*c +: 10] = {2'b00, left_channel} + {2'b00, top_channel} - {2'b00, top_left_channel};
      half_difference[9*c +: 9] = {1'b0, average_left_top[8*c +: 8]} - {1'b0, top_left_channel};

      // Select, as Manhattan distances of the estimate to top and to left
      top_minus_top_left  = {1'b0, top_channel} - {1'b0, top_left_channel};
      left_minus_top_left = {1'b0, left_channel} - {1'b0, top_left_channel};
      distance_left = distance_left + {2'b00, (top_minus_top_left[8] ? (~top_minus_top_left[7:0] + 8'd1) : top_minus_top_left[7:0])};
      distance_top  = distance_top + {2'b00, (left_minus_top_left[8] ? (~left_minus_top_left[7:0] + 8'd1) : left_minus_top_left[7:0])};
    end
  end

  // A difference of -256 cannot occur, so the 8-bit magnitude is exact
  assign choose_left = (distance_left < distance_top);

  localparam logic [1:0] FORM_VALUE   = 2'd0;
  localparam logic [1:0] FORM_AVERAGE = 2'd1;
  localparam logic [1:0] FORM_FULL    = 2'd2;
  localparam logic [1:0] FORM_HALF    = 2'd3;

  logic [1:0]  form_next;
  logic [31:0] operand_a_next;
  logic [31:0] operand_b_next;

  always_comb begin
    form_next      = FORM_VALUE;
    operand_a_next = 32'hff00_0000;
    operand_b_next = top_1;
    case (mode_1)
      4'd1:    operand_a_next = left_pixel;
      4'd2:    operand_a_next = top_1;
      4'd3:    operand_a_next = top_right_used;
      4'd4:    operand_a_next = top_left_1;
      4'd5: begin
        form_next      = FORM_AVERAGE;
        operand_a_next = average_left_top_right;
        operand_b_next = top_1;
      end
      4'd6: begin
        form_next      = FORM_AVERAGE;
        operand_a_next = left_pixel;
        operand_b_next = top_left_1;
      end
      4'd7: begin
        form_next      = FORM_AVERAGE;
        operand_a_next = left_pixel;
        operand_b_next = top_1;
      end
      4'd8: begin
        form_next      = FORM_AVERAGE;
        operand_a_next = top_left_1;
        operand_b_next = top_1;
      end
      4'd9: begin
        form_next      = FORM_AVERAGE;
        operand_a_next = top_1;
        operand_b_next = top_right_used;
      end
      4'd10: begin
        form_next      = FORM_AVERAGE;
        operand_a_next = average_left_top_left;
        operand_b_next = average_top_top_right;
      end
      4'd11:   operand_a_next = choose_left ? left_pixel : top_1;
      4'd12:   form_next = FORM_FULL;
      4'd13: begin
        form_next      = FORM_HALF;
        operand_a_next = average_left_top;
      end
      default: operand_a_next = 32'hff00_0000;
    endcase
  end

  // ==========================================================================
  // Stage 2 inputs
  // ==========================================================================

  logic [1:0]  form_2;
  logic [31:0] operand_a_2;
  logic [31:0] operand_b_2;
  logic [39:0] full_sum_2;
  logic [35:0] half_difference_2;
  logic [31:0] residual_2;
  logic        last_2;
  logic        first_2;
  logic [2:0]  position_2;
  logic [7:0]  word_2;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      form_2            <= form_next;
      operand_a_2       <= operand_a_next;
      operand_b_2       <= operand_b_next;
      full_sum_2        <= full_sum;
      half_difference_2 <= half_difference;
      residual_2        <= residual_1;
      last_2            <= last_1;
      first_2           <= first_1;
      ends_word_2       <= ends_word_1;
      position_2        <= position_1;
      word_2            <= word_1;
      buffer_2          <= buffer_1;
    end
  end

  // ==========================================================================
  // Stage 2, clamp, average and residual add
  // ==========================================================================

  logic [31:0] result;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [9:0] full_channel;
      logic [8:0] difference;
      logic [8:0] half;
      logic [9:0] half_sum;
      logic [7:0] channel;

      full_channel = full_sum_2[10*c +: 10];
      difference   = half_difference_2[9*c +: 9];
      half         = $signed(difference + {8'd0, difference[8]}) >>> 1;
      half_sum     = {2'b00, operand_a_2[8*c +: 8]} + {half[8], half};

      case (form_2)
        FORM_AVERAGE: channel = 8'(({1'b0, operand_a_2[8*c +: 8]} + {1'b0, operand_b_2[8*c +: 8]}) >> 1);
        FORM_FULL:    channel = full_channel[9] ? 8'd0 : (full_channel[8] ? 8'd255 : full_channel[7:0]);
        FORM_HALF:    channel = half_sum[9] ? 8'd0 : (half_sum[8] ? 8'd255 : half_sum[7:0]);
        default:      channel = operand_a_2[8*c +: 8];
      endcase

      result[8*c +: 8]     = channel + residual_2[8*c +: 8];
    end
  end

  // Word buffers, each finished pixel written over the pixel above it
  always_ff @(posedge clk) begin
    if (read_response && read_waiting) begin
      for (int i = 0; i < 8; i++) begin
        buffer[have_current ? !current : current][i] <= read_data[32*i +: 32];
      end
    end
    if (stage2_valid) begin
      buffer[buffer_2][position_2] <= result;
    end
  end

  // ==========================================================================
  // Pipeline valids and left neighbour
  // ==========================================================================

  assign output_pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || start) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      left_pixel <= result;
      if (first_2) begin
        first_pixel <= result;
      end
    end
  end

  // ==========================================================================
  // Finished words to the previous-row memory
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || flush || start) begin
      write_pending <= 1'b0;
    end else if (stage2_valid && ends_word_2) begin
      write_pending <= 1'b1;
    end else if (write_grant) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && ends_word_2) begin
      write_buffer   <= buffer_2;
      write_address  <= word_2;
      write_row_last <= last_2;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_data[32*i +: 32] = buffer[write_buffer][i];
    end
  end

  assign write_request = write_pending;

  // ==========================================================================
  // Output queue
  // ==========================================================================

  wld_ln_fifo #(
    .WIDTH (33),
    .DEPTH (FIFO_DEPTH)
  ) u_output_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush || start),
    .push       (stage2_valid),
    .push_data  ({last_2, result}),
    .pop        (output_pop),
    .head_valid (out_valid),
    .head_data  (out_data),
    .count      (fifo_count)
  );

  assign busy = stage1_valid || stage2_valid || out_valid || write_pending || read_request || read_waiting;

endmodule
