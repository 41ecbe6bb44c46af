// ============================================================================
// wld_replay.sv
// Token expansion into residual pixels
// ============================================================================

module wld_replay
  import wld_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  abort_active,
  output logic                  pass2_quiet,
  output logic                  pass2_error,
  output logic [3:0]            pass2_error_code,
  output logic [1:0]            pass2_error_resp,

  input  logic                  lookahead_valid,
  output logic                  lookahead_ready,
  input  logic [33:0]           lookahead_data,
  input  logic                  token_buffer_empty,
  output logic                  flush,

  output image_cfg_t            image_cfg,
  output logic                  image_cfg_valid,
  input  logic                  lanes_idle,

  output logic                  window_image_start,
  output logic [2:0]            window_row_last_offset,
  output logic [7:0]            window_words_per_row_minus_one,
  output logic [8:0]            window_ring_words,
  output logic [3:0]            window_read_valid,
  output logic [3:0][7:0]       window_read_address,
  output logic [1:0][1:0]       window_select_bank,
  output logic [1:0]            window_select_carry,
  output logic [3:0]            window_read_spare,
  output logic [1:0]            window_select_spare,
  output logic [1:0][2:0]       window_select_offset,
  input  logic [1:0][31:0]      window_read_pixel,
  output logic [1:0]            window_write_valid,
  output logic [1:0][31:0]      window_write_pixel,
  output logic [1:0][1:0]       window_write_bank,
  output logic [1:0][7:0]       window_write_address,
  output logic [1:0][2:0]       window_write_offset,
  output logic [1:0]            window_write_complete,
  output logic [1:0]            window_write_row_end,
  input  logic [3:0]            window_lane_row_done,
  input  logic [3:0][7:0]       window_lane_word,
  input  logic                  window_lanes_drained,

  output logic                  cache_clear_start,
  output logic [3:0]            cache_bits,
  input  logic                  cache_clear_busy,
  output logic [1:0]            cache_insert_valid,
  output logic [1:0][31:0]      cache_insert_pixel,
  input  logic [4:0]            cache_queue_count,
  input  logic                  cache_insert_idle,
  output logic                  cache_lookup_valid,
  output logic [9:0]            cache_lookup_index,
  input  logic [31:0]           cache_lookup_pixel,

  output logic                  spill_aw_valid,
  input  logic                  spill_aw_ready,
  output logic [31:0]           spill_aw_addr,
  output logic [7:0]            spill_aw_len,
  output logic                  spill_w_valid,
  input  logic                  spill_w_ready,
  output logic [127:0]          spill_w_data,
  output logic [15:0]           spill_w_strb,
  output logic                  spill_w_last,
  input  logic                  spill_b_valid,
  input  logic                  spill_b_error,
  input  logic [1:0]            spill_b_resp,

  output logic                  far_ar_valid,
  input  logic                  far_ar_ready,
  output logic [31:0]           far_ar_addr,
  output logic [7:0]            far_ar_len,
  input  logic                  far_r_valid,
  input  logic [127:0]          far_r_data,
  input  logic                  far_r_last,
  input  logic                  far_r_error,
  input  logic [1:0]            far_r_resp
);

  // ==========================================================================
  // Sizes and private formats
  // ==========================================================================

  localparam int QUEUE_DEPTH      = 16;
  localparam int HISTORY_DEPTH    = 18;
  localparam int INSERT_CREDITS   = 16;
  localparam int SPILL_DEPTH      = 8;
  localparam int SPILL_BURSTS     = 8;
  localparam int FAR_PIXELS       = 64;
  localparam int FAR_BURSTS       = 4;
  localparam int PIPE_STAGES      = 6;
  localparam int WRITE_TO_READ    = 6;

  typedef enum logic [2:0] {
    ENTRY_LITERAL,
    ENTRY_CACHE,
    ENTRY_HISTORY,
    ENTRY_WINDOW,
    ENTRY_FAR,
    ENTRY_START
  } entry_kind_t;

  // A cursor keeps the word address and the pixels left in its row beside
  // its column, and the base of the next group of four rows beside its own,
  // so that a step needs no carry chain that a slot decision waits for.
  typedef struct packed {
    logic [1:0]  bank;
    logic [7:0]  base;
    logic [7:0]  base_next;
    logic [11:0] column;
    logic [11:0] left;
    logic [7:0]  word;
  } cursor_t;

  typedef struct packed {
    logic [13:0] row;
    cursor_t     place;
  } position_t;

  typedef struct packed {
    entry_kind_t kind;
    logic [11:0] length_minus_one;
    logic [31:0] payload;
    cursor_t     source;
  } entry_t;

  typedef struct packed {
    logic       skips;
    logic       distant_copy;
    logic [1:0] bank;
    logic [7:0] word;
  } ahead_t;

  typedef struct packed {
    logic        valid;
    entry_kind_t kind;
    logic [11:0] length_minus_one;
    logic [31:0] payload;
    logic [13:0] row;
    logic [11:0] column;
    logic [7:0]  slot;
  } look_t;

  typedef enum logic [1:0] {
    SOURCE_VALUE,
    SOURCE_CACHE,
    SOURCE_WINDOW,
    SOURCE_HISTORY
  } source_t;

  typedef struct packed {
    logic        valid;
    source_t     source;
    logic [31:0] payload;
    logic [1:0]  bank;
    logic [7:0]  address;
    logic [2:0]  offset;
    logic        row_end;
  } slot_t;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // Sums on timing paths are written as gates with a Kogge-Stone carry. The
  // default adders map to ripple carry, and synthesis shares one adder among
  // sums that a late select chooses from, which puts the carry after the
  // select. Operands are zero-extended to 32 bits and the unused part of the
  // tree is removed in synthesis.
  function automatic logic [32:0] fast_add(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    propagate_bits     = a ^ b;
    group_generate     = a & b;
    group_propagate    = propagate_bits;
    group_generate[0]  = group_generate[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    return {group_generate[31], propagate_bits ^ {group_generate[30:0], carry_in}};
  endfunction

  function automatic logic [31:0] fast_sub(input logic [31:0] a, input logic [31:0] b);
    return 32'(fast_add(a, ~b, 1'b1));
  endfunction

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic fast_less(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] difference;
    difference = fast_add(a, ~b, 1'b1);
    return !difference[32];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // three and four operands through carry-save adders
  function automatic logic [31:0] fast_add3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] majority;
    majority = 31'((a & b) | (a & c) | (b & c));
    return 32'(fast_add(a ^ b ^ c, {majority, 1'b0}, 1'b0));
  endfunction

  function automatic logic [31:0] fast_add4(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                            input logic [31:0] d);
    logic [30:0] majority;
    majority = 31'((a & b) | (a & c) | (b & c));
    return fast_add3(a ^ b ^ c, {majority, 1'b0}, d);
  endfunction

  // A count known late in the cycle selects among sums formed early
  function automatic logic [31:0] add_late_count(input logic [31:0] base, input logic [1:0] count);
    case (count)
      2'd0:    return base;
      2'd1:    return 32'(fast_add(base, 32'd1, 1'b0));
      default: return 32'(fast_add(base, 32'd2, 1'b0));
    endcase
  endfunction

  function automatic logic [31:0] fast_multiply(input logic [15:0] x, input logic [3:0] y);
    logic [3:0][31:0] rows;
    for (int k = 0; k < 4; k++) begin
      rows[k] = y[k] ? 32'(x) << k : 32'd0;
    end
    return fast_add4(rows[0], rows[1], rows[2], rows[3]);
  endfunction

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic unit_clock;
  logic clock_enable;
  logic unit_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= unit_busy || lookahead_valid || abort_active || !token_buffer_empty;
    end
  end

  wld_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (unit_clock)
  );

  assign flush = abort_active;

  // ==========================================================================
  // Image settings
  // ==========================================================================

  image_cfg_t  next_cfg;
  logic [27:0] next_spill_base;
  logic [15:0] next_spill_pitch;
  logic        setup_pending;
  logic        setup_busy;
  logic [1:0]  setup_step;
  logic [8:0]  next_rows_per_bank;
  logic [8:0]  next_ring_words;
  logic [8:0]  next_wrap_threshold;
  logic [12:0] next_coded_width;
  logic [13:0] next_reciprocal;
  logic [10:0] next_window_rows;
  logic [11:2] next_near_rows;
  logic [13:0] near_row_limit;
  logic        next_fits;
  logic        start_consumed;
  logic        inject_start;

  logic [3:0]  token_kind_is;
  logic [1:0]  token_kind;
  logic [3:0]  token_subtype;
  logic        token_is_control;
  logic        pixel_accept;
  logic        control_accept;
  logic        look_advance;
  logic        look_pipe_empty;

  logic        divider_start;
  logic [13:0] divider_dividend;
  logic [11:0] divider_divisor;
  logic        divider_busy;
  logic        divider_done;
  logic [13:0] divider_quotient;
  logic [11:0] divider_remainder;

  // The token from the buffer is registered before any decision, so the
  // ready back to the buffer depends only on replay's own registers.
  logic        token_held_valid;
  logic [33:0] token_held;

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      token_held_valid <= 1'b0;
    end else if (lookahead_ready) begin
      token_held_valid <= lookahead_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (lookahead_ready) begin
      token_held <= lookahead_data;
    end
  end

  assign token_kind       = token_held[33:32];
  assign token_subtype    = token_held[31:28];
  assign token_is_control = (token_kind == TOKEN_CONTROL);
  assign token_kind_is    = 4'b0001 << token_kind;

  wld_p2_divider #(
    .DIVIDEND_WIDTH (14),
    .DIVISOR_WIDTH  (12)
  ) u_setup_divider (
    .clk       (unit_clock),
    .rst_n     (rst_n),
    .start     (divider_start),
    .dividend  (divider_dividend),
    .divisor   (divider_divisor),
    .busy      (divider_busy),
    .done      (divider_done),
    .quotient  (divider_quotient),
    .remainder (divider_remainder)
  );

  // control tokens
  always_ff @(posedge unit_clock) begin
    if (control_accept) begin
      case (token_subtype)
        CONTROL_SIZE: begin
          next_cfg.width_minus_one  <= token_held[11:0];
          next_cfg.height_minus_one <= token_held[25:12];
        end
        CONTROL_FORMAT: begin
          next_cfg.coded_width_minus_one <= token_held[11:0];
          next_coded_width               <= 13'(token_held[11:0]) + 13'd1;
          next_cfg.cache_bits            <= token_held[15:12];
          next_cfg.transform_count       <= token_held[18:16];
          next_cfg.transform_types       <= token_held[26:19];
        end
        CONTROL_BLOCKS: begin
          next_cfg.predictor_bits <= token_held[3:0];
          next_cfg.cross_bits     <= token_held[7:4];
          next_cfg.bundle_bits    <= token_held[9:8];
          next_cfg.palette_size   <= token_held[18:10];
        end
        CONTROL_PREDICTOR_BASE: begin
          next_cfg.predictor_base <= token_held[27:0];
        end
        CONTROL_CROSS_BASE: begin
          next_cfg.cross_base <= token_held[27:0];
        end
        CONTROL_SPILL_BASE: begin
          next_spill_base <= token_held[27:0];
        end
        CONTROL_SPILL_PITCH: begin
          next_spill_pitch <= token_held[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Rows per bank is floor(256 / words per row), with the coded width padded
  // to whole words, and the ring holds 256 minus the division remainder.
  always_comb begin
    divider_start    = 1'b0;
    divider_dividend = 14'd256;
    divider_divisor  = 12'(next_cfg.coded_width_minus_one[10:3]) + 12'd1;
    if (setup_busy && !divider_busy && !divider_done) begin
      if (setup_step == 2'd0 && look_pipe_empty) begin
        divider_start = 1'b1;
      end else if (setup_step == 2'd1) begin
        divider_start    = 1'b1;
        divider_dividend = 14'd8192;
        divider_divisor  = next_cfg.coded_width_minus_one + 12'd1;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      setup_busy    <= 1'b0;
      setup_step    <= 2'd0;
      setup_pending <= 1'b0;
    end else begin
      if (control_accept && token_subtype == CONTROL_SPILL_PITCH) begin
        setup_busy <= 1'b1;
        setup_step <= 2'd0;
      end else if (divider_start && setup_step == 2'd1) begin
        setup_step <= 2'd2;
      end else if (divider_start) begin
        setup_step <= 2'd1;
      end else if (divider_done && setup_step == 2'd1) begin
        next_rows_per_bank <= divider_quotient[8:0];
        next_ring_words    <= 9'(12'd256 - divider_remainder);
        next_wrap_threshold <= 9'(12'd255 - divider_remainder) - 9'(next_cfg.coded_width_minus_one[10:3]);
        next_window_rows   <= {divider_quotient[8:0], 2'b00};
        next_near_rows     <= {1'b0, divider_quotient[8:0]} - 10'd1;
      end else if (divider_done && setup_step == 2'd2) begin
        next_reciprocal <= divider_quotient[13:0] + 14'd1;
        next_fits       <= ({1'b0, next_cfg.height_minus_one} < 15'(next_window_rows));
        setup_step      <= 2'd3;
      end else if (setup_step == 2'd3 && look_advance) begin
        setup_busy    <= 1'b0;
        setup_step    <= 2'd0;
        setup_pending <= 1'b1;
      end
      if (start_consumed) begin
        setup_pending <= 1'b0;
      end
    end
  end

  assign inject_start = setup_busy && (setup_step == 2'd3) && look_advance;

  // The near-row limit is four times the rows per bank, minus one, so its low
  // two bits are always set and its top three bits are one borrow. Only bits
  // [11:2] are registered.
  assign near_row_limit = {{2{next_near_rows[11]}}, next_near_rows, 2'b11};

  // ==========================================================================
  // Lookahead position tracking
  // ==========================================================================

  logic [13:0] track_row;
  logic [12:0] track_total;
  logic [12:0] track_excess;
  logic [7:0]  track_slot;
  logic        track_busy;
  logic [11:0] token_length_minus_one;

  // The excess over one row is kept beside the total, so the wrap test is a
  // sign bit. It holds a negative value from reset until the first start.
  assign track_busy             = !track_excess[12];
  assign token_length_minus_one = (token_kind == TOKEN_COPY) ? token_held[31:20] : 12'd0;

  // Settings of the next image wait until the lookahead pipeline has
  // finished with the current one, which still uses the coded width.
  logic pixel_takes;
  logic control_takes;

  assign pixel_takes    = token_held_valid && !token_is_control && look_advance && !track_busy && !setup_busy;
  assign control_takes  = token_held_valid && token_is_control && !setup_busy && look_pipe_empty && !track_busy
                       && !(token_subtype == CONTROL_SIZE && setup_pending);
  assign pixel_accept   = pixel_takes && !flush;
  assign control_accept = control_takes && !flush;

  // The ready leaves out the abort, which clears the held token and the
  // token buffer's queue in the same cycle, so a token taken then is lost
  // as intended.
  assign lookahead_ready = !token_held_valid || pixel_takes || control_takes;

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      track_row    <= '0;
      track_total  <= '0;
      track_excess <= 13'h1000;
      track_slot   <= '0;
    end else if (inject_start) begin
      track_row    <= '0;
      track_total  <= '0;
      track_excess <= 13'(fast_sub(32'd0, 32'(next_coded_width)));
      track_slot   <= '0;
    end else if (track_busy) begin
      track_total  <= track_excess;
      track_excess <= 13'(fast_sub(32'(track_excess), 32'(next_coded_width)));
      track_row    <= track_row + 14'd1;
      if (track_row[1:0] == 2'd3) begin
        if (9'(track_slot) + 9'd1 == next_rows_per_bank) begin
          track_slot <= '0;
        end else begin
          track_slot <= track_slot + 8'd1;
        end
      end
    end else if (pixel_accept) begin
      track_total  <= 13'(fast_add(32'(track_total), 32'(token_length_minus_one), 1'b1));
      track_excess <= 13'(fast_add(32'(track_excess), 32'(token_length_minus_one), 1'b1));
    end
  end

  // ==========================================================================
  // Lookahead pipeline
  // ==========================================================================

  // Copy distances are divided by the coded width with the reciprocal
  // floor(8192 / Wc) + 1. The stages form partial products, the quotient
  // estimate, the product of estimate and width, the signed remainder and a
  // one-step correction, then the near test, the source row and column, the
  // source slot and the word base of that slot. Each stage holds at most one
  // sum or compare in its longest path.
  localparam int LOOK_STAGES = 13;
  localparam int STAGE_NEAR  = 8;
  localparam int STAGE_TEST  = 9;
  localparam int STAGE_FAR   = 10;
  localparam int STAGE_LAST  = LOOK_STAGES - 1;

  look_t       look [LOOK_STAGES];
  logic [16:0] product_low_first;
  logic [15:0] product_low_second;
  logic [16:0] product_high_first;
  logic [15:0] product_high_second;
  logic [19:0] product_low;
  logic [19:0] product_high;
  logic [13:0] quotient_estimate;
  logic [13:0] quotient_stage [4:7];
  logic [17:0] back_first;
  logic [16:0] back_second;
  logic [16:0] back_third;
  logic [16:0] back_fourth;
  logic [19:0] back_low;
  logic [19:0] back_high;
  logic [20:0] back_sum;
  logic        remainder_negative;
  logic [11:0] remainder_low;
  logic        remainder_low_less;
  logic        remainder_high_less;
  logic        remainder_high_same;
  logic        quotient_below;
  logic        quotient_at_most;
  logic        quotient_at;
  logic        quotient_above;
  logic        rows_below;
  logic        rows_at;
  logic [13:0] row_back;
  logic [11:0] column_back;
  logic [13:0] far_row_back;
  logic [11:0] far_column_back;
  logic        is_near;
  logic        within_row_first;
  logic [LOOK_STAGES-1:1] within_row;

  logic        queue_full;
  logic        far_job_full;
  logic        far_job_push;

  assign look_advance = !(look[STAGE_LAST].valid && queue_full)
                     && !(look[STAGE_FAR].valid && look[STAGE_FAR].kind == ENTRY_FAR && far_job_full);
  assign far_job_push = look_advance && look[STAGE_FAR].valid && look[STAGE_FAR].kind == ENTRY_FAR;

  always_comb begin
    look_pipe_empty = 1'b1;
    for (int s = 0; s < LOOK_STAGES; s++) begin
      if (look[s].valid) begin
        look_pipe_empty = 1'b0;
      end
    end
  end

  // stage 0
  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      look[0].valid <= 1'b0;
    end else if (look_advance) begin
      look[0].valid <= pixel_accept || inject_start;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (look_advance) begin
      look[0].row              <= track_row;
      look[0].column           <= track_total[11:0];
      look[0].slot             <= track_slot;
      look[0].length_minus_one <= token_length_minus_one;
      if (inject_start) begin
        look[0].kind    <= ENTRY_START;
        look[0].payload <= '0;
      end else if (token_kind_is[TOKEN_LITERAL]) begin
        look[0].kind    <= ENTRY_LITERAL;
        look[0].payload <= token_held[31:0];
      end else if (token_kind_is[TOKEN_CACHE]) begin
        look[0].kind    <= ENTRY_CACHE;
        look[0].payload <= {22'd0, token_held[9:0]};
      end else if (token_held[19:0] <= 20'(HISTORY_DEPTH)) begin
        // A read issued six cycles after the last pixel of its word meets
        // the word's write and takes the word from the window's
        // deferred-write register, and a later one reads it from the bank.
        // At two pixels a cycle that covers distances above 18, so shorter
        // ones come from the history.
        look[0].kind    <= ENTRY_HISTORY;
        look[0].payload <= {12'd0, token_held[19:0]};
      end else begin
        look[0].kind    <= ENTRY_WINDOW;
        look[0].payload <= {12'd0, token_held[19:0]};
      end
    end
  end

  // stages 1 and up
  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      for (int s = 1; s < LOOK_STAGES; s++) begin
        look[s].valid <= 1'b0;
      end
    end else if (look_advance) begin
      for (int s = 1; s < LOOK_STAGES; s++) begin
        look[s].valid <= look[s-1].valid;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (look_advance) begin
      for (int s = 1; s < LOOK_STAGES; s++) begin
        look[s].kind             <= look[s-1].kind;
        look[s].length_minus_one <= look[s-1].length_minus_one;
        look[s].payload          <= look[s-1].payload;
        look[s].row              <= look[s-1].row;
        look[s].column           <= look[s-1].column;
        look[s].slot             <= look[s-1].slot;
      end
      within_row[1] <= within_row_first;
      for (int s = 2; s < LOOK_STAGES; s++) begin
        within_row[s] <= within_row[s-1];
      end
      if (look[STAGE_TEST].valid && look[STAGE_TEST].kind == ENTRY_WINDOW && !is_near) begin
        look[STAGE_FAR].kind <= ENTRY_FAR;
      end
    end
  end

  // A copy that stays in its row may reach R - 1 rows up plus its start
  // column, because its source then never lies in the row slot being
  // overwritten. A copy that wraps keeps the limit of (R - 1) rows.
  assign within_row_first = !fast_less(32'(next_cfg.coded_width_minus_one),
                                       32'(fast_add(32'(look[0].column), 32'(look[0].length_minus_one), 1'b0)));

  // stages 1 to 7: quotient estimate and signed remainder
  always_ff @(posedge unit_clock) begin
    if (look_advance) begin
      product_low_first   <= 17'(fast_multiply(16'(look[0].payload[12:0]), next_reciprocal[3:0]));
      product_low_second  <= 16'(fast_multiply(16'(look[0].payload[12:0]), {1'b0, next_reciprocal[6:4]}));
      product_high_first  <= 17'(fast_multiply(16'(look[0].payload[12:0]), next_reciprocal[10:7]));
      product_high_second <= 16'(fast_multiply(16'(look[0].payload[12:0]), {1'b0, next_reciprocal[13:11]}));

      product_low  <= 20'(fast_add(32'(product_low_first), 32'({product_low_second, 4'd0}), 1'b0));
      product_high <= 20'(fast_add(32'(product_high_first), 32'({product_high_second, 4'd0}), 1'b0));

      quotient_estimate <= 14'(fast_add(32'(product_low), 32'({product_high, 7'd0}), 1'b0) >> 13);

      back_first  <= 18'(fast_multiply(16'(quotient_estimate), {1'b0, next_coded_width[2:0]}));
      back_second <= 17'(fast_multiply(16'(quotient_estimate), {1'b0, next_coded_width[5:3]}));
      back_third  <= 17'(fast_multiply(16'(quotient_estimate), {1'b0, next_coded_width[8:6]}));
      back_fourth <= 17'(fast_multiply(16'(quotient_estimate), next_coded_width[12:9]));
      quotient_stage[4] <= quotient_estimate;

      back_low          <= 20'(fast_add(32'(back_first), 32'({back_second, 3'd0}), 1'b0));
      back_high         <= 20'(fast_add(32'(back_third), 32'({back_fourth, 3'd0}), 1'b0));
      quotient_stage[5] <= quotient_stage[4];

      back_sum          <= 21'(fast_add(32'(back_low), 32'({back_high, 6'd0}), 1'b0));
      quotient_stage[6] <= quotient_stage[5];

      // the sign of the remainder and the row limit tests, split in halves
      remainder_low       <= 12'(fast_sub(32'(look[6].payload[11:0]), 32'(back_sum[11:0])));
      remainder_low_less  <= fast_less(32'(look[6].payload[9:0]), 32'(back_sum[9:0]));
      remainder_high_less <= fast_less(32'(look[6].payload[19:10]), 32'(back_sum[20:10]));
      remainder_high_same <= (11'(look[6].payload[19:10]) == back_sum[20:10]);
      quotient_below      <= fast_less(32'(quotient_stage[6]), 32'(near_row_limit));
      quotient_at_most    <= !fast_less(32'(near_row_limit), 32'(quotient_stage[6]));
      quotient_at         <= (quotient_stage[6] == near_row_limit);
      quotient_above      <= (quotient_stage[6] == near_row_limit + 14'd1);
      quotient_stage[7]   <= quotient_stage[6];

      // The estimate is at least 1 whenever the remainder is negative,
      // because the distance is above 18.
      if (remainder_negative) begin
        row_back     <= quotient_stage[7] - 14'd1;
        column_back  <= 12'(fast_add(32'(remainder_low), 32'(next_cfg.coded_width_minus_one), 1'b1));
        rows_below   <= quotient_at_most;
        rows_at      <= quotient_above;
      end else begin
        row_back     <= quotient_stage[7];
        column_back  <= remainder_low;
        rows_below   <= quotient_below;
        rows_at      <= quotient_at;
      end
    end
  end

  assign remainder_negative = remainder_high_less || (remainder_high_same && remainder_low_less);

  // stage 8: column tests and the differences to the source
  logic [12:0] column_difference;
  logic [13:0] row_difference;
  logic [9:0]  slot_group;
  logic [9:0]  slot_group_held;
  logic        near_rows_below;
  logic        near_rows_at;
  logic        near_column_zero;
  logic        near_column_reach;
  logic [13:0] test_row_back;
  logic [11:0] test_column_back;

  always_ff @(posedge unit_clock) begin
    if (look_advance) begin
      near_rows_below   <= rows_below;
      near_rows_at      <= rows_at;
      near_column_zero  <= (column_back == '0);
      near_column_reach <= !fast_less(32'(look[STAGE_NEAR].column), 32'(column_back));
      column_difference <= 13'(fast_sub(32'(look[STAGE_NEAR].column), 32'(column_back)));
      row_difference    <= 14'(fast_sub(32'(look[STAGE_NEAR].row), 32'(row_back)));
      slot_group        <= 10'(fast_sub(32'(look[STAGE_NEAR].slot), 32'(look[STAGE_NEAR].row[13:2])));
      test_row_back     <= row_back;
      test_column_back  <= column_back;
      far_row_back      <= test_row_back;
      far_column_back   <= test_column_back;
    end
  end

  // stage 9: near test
  assign is_near = next_fits
                || ((look[STAGE_TEST].payload[19:13] == '0)
                    && (near_rows_below
                        || (near_rows_at && (near_column_zero || (near_column_reach && within_row[STAGE_TEST])))));

  // stage 9: source row and column
  logic [13:0] source_row;
  logic [11:0] source_column;

  always_ff @(posedge unit_clock) begin
    if (look_advance) begin
      if (column_difference[12]) begin
        source_column <= 12'(fast_add(32'(column_difference[11:0]), 32'(next_cfg.coded_width_minus_one), 1'b1));
        source_row    <= row_difference - 14'd1;
      end else begin
        source_column <= column_difference[11:0];
        source_row    <= row_difference;
      end
      slot_group_held <= slot_group;
    end
  end

  // stage 10: source slot, counted back in row groups of four
  logic [9:0]  slot_difference;
  logic [1:0]  source_bank_held;
  logic [7:0]  source_slot_held;
  logic [11:0] source_column_held;

  assign slot_difference = 10'(fast_add(32'(slot_group_held), 32'(source_row[13:2]), 1'b0));

  always_ff @(posedge unit_clock) begin
    if (look_advance) begin
      source_bank_held   <= source_row[1:0];
      source_slot_held   <= 8'(slot_difference[9] ? fast_add(32'(slot_difference), 32'(next_rows_per_bank), 1'b0)
                                                  : 33'(slot_difference));
      source_column_held <= source_column;
    end
  end

  // stage 11: word base of the source row
  logic [1:0]  source_bank_last;
  logic [7:0]  source_base_last;
  logic [11:0] source_column_last;
  logic [11:0] source_left_last;

  always_ff @(posedge unit_clock) begin
    if (look_advance) begin
      source_bank_last   <= source_bank_held;
      source_base_last   <= 8'(source_slot_held * (next_cfg.coded_width_minus_one[10:3] + 9'd1));
      source_column_last <= source_column_held;
      source_left_last   <= next_cfg.coded_width_minus_one - source_column_held;
    end
  end

  // ==========================================================================
  // Decoded token queue
  // ==========================================================================

  entry_t [QUEUE_DEPTH-1:0] queue_data;
  logic [3:0]               queue_read;
  logic [3:0]               third_index;
  logic [3:0]               fourth_index;
  logic [3:0]               queue_write;
  logic [4:0]               queue_count;
  logic                     queue_push;
  logic                     queue_pop;
  entry_t                   queue_entry;
  entry_t                   queue_head;
  entry_t                   queue_after;
  entry_t                   queue_third;
  entry_t                   queue_fourth;
  logic                     queue_head_single;
  logic                     queue_pop_second;

  assign queue_full = (queue_count == 5'(QUEUE_DEPTH));
  assign queue_push = look_advance && look[STAGE_LAST].valid;

  always_comb begin
    queue_entry.kind             = look[STAGE_LAST].kind;
    queue_entry.length_minus_one = look[STAGE_LAST].length_minus_one;
    queue_entry.payload          = look[STAGE_LAST].payload;
    queue_entry.source.bank      = source_bank_last;
    queue_entry.source.base      = source_base_last;
    queue_entry.source.base_next = advance_base(source_base_last, next_wrap_threshold,
                                                next_cfg.coded_width_minus_one[10:3]);
    queue_entry.source.column    = source_column_last;
    queue_entry.source.left      = source_left_last;
    queue_entry.source.word      = source_base_last + 8'(source_column_last[10:3]);
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      queue_read   <= '0;
      third_index  <= 4'd2;
      fourth_index <= 4'd3;
      queue_write  <= '0;
      queue_count  <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read   <= queue_read + 4'd1 + 4'(queue_pop_second);
        third_index  <= third_index + 4'd1 + 4'(queue_pop_second);
        fourth_index <= fourth_index + 4'd1 + 4'(queue_pop_second);
      end
      queue_count <= 5'(fast_sub(32'(5'(queue_count + 5'(queue_push))),
                                 32'(2'(queue_pop) + 2'(queue_pop_second))));
    end
  end

  always_ff @(posedge unit_clock) begin
    if (queue_push) begin
      queue_data[queue_write] <= queue_entry;
    end
  end

  // The entry at the read pointer and the one behind it are kept in
  // registers of their own, so the issue stage and the read-ahead see no
  // select on the pointer. Each loads the pushed entry when the queue holds
  // too few entries to supply it. The two read ports have index registers of
  // their own to split the fanout of the read pointer.
  assign queue_third       = queue_data[third_index];
  assign queue_fourth      = queue_data[fourth_index];
  assign queue_head_single = (queue_head.length_minus_one == '0);

  always_ff @(posedge unit_clock) begin
    if (queue_pop_second && queue_count >= 5'd3) begin
      queue_head <= queue_third;
    end else if (queue_pop_second) begin
      queue_head <= queue_entry;
    end else if (queue_pop && queue_count >= 5'd2) begin
      queue_head <= queue_after;
    end else if (queue_pop || queue_count == '0) begin
      queue_head <= queue_entry;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (queue_pop_second && queue_count >= 5'd4) begin
      queue_after <= queue_fourth;
    end else if (queue_pop_second) begin
      queue_after <= queue_entry;
    end else if (queue_pop && queue_count >= 5'd3) begin
      queue_after <= queue_third;
    end else if (queue_pop || queue_count <= 5'd1) begin
      queue_after <= queue_entry;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   queue_count >= 5'd2 |-> queue_after == queue_data[queue_read + 4'd1])
    else $error("queue_after differs from the entry behind the head");

  assert property (@(posedge clk) disable iff (!rst_n)
                   third_index == queue_read + 4'd2 && fourth_index == queue_read + 4'd3)
    else $error("queue read indices out of step");

  // ==========================================================================
  // Current image
  // ==========================================================================

  logic        image_active;
  logic [11:0] width_minus_one;
  logic [13:0] height_minus_one;
  logic [7:0]  words_minus_one;
  logic [8:0]  wrap_threshold;
  logic [12:0] coded_width;
  logic [8:0]  rows_per_bank;
  logic        cache_on;
  logic        spill_on;
  logic [31:0] spill_base;
  logic [19:0] spill_pitch;

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  function automatic logic [7:0] advance_base(input logic [7:0] base, input logic [8:0] threshold,
                                              input logic [7:0] words_last);
    return fast_less(32'(base), 32'(threshold)) ? 8'(fast_add(32'(base), 32'(words_last), 1'b1)) : 8'd0;
  endfunction

  function automatic cursor_t step_cursor(input cursor_t cursor, input logic [11:0] last_column,
                                          input logic [7:0] words_last, input logic [8:0] threshold);
    cursor_t result;
    result = cursor;
    if (cursor.left == '0) begin
      result.column = '0;
      result.left   = last_column;
      result.bank   = cursor.bank + 2'd1;
      result.word   = cursor.base;
      if (cursor.bank == 2'd3) begin
        result.base      = cursor.base_next;
        result.base_next = advance_base(cursor.base_next, threshold, words_last);
        result.word      = cursor.base_next;
      end
    end else begin
      result.column = 12'(fast_add(32'(cursor.column), 32'd0, 1'b1));
      result.left   = 12'(fast_sub(32'(cursor.left), 32'd1));
      result.word   = 8'(fast_add(32'(cursor.word), 32'd0, cursor.column[2:0] == 3'd7));
    end
    return result;
  endfunction

  // Two steps cross at most one group boundary of four rows, so the next
  // base is advanced at most once.
  function automatic cursor_t step_cursor_twice(input cursor_t cursor, input logic [11:0] last_column,
                                                input logic [7:0] words_last, input logic [8:0] threshold);
    cursor_t    result;
    logic       first_wraps;
    logic       second_wraps;
    logic       group_wraps;
    logic [1:0] rows_crossed;
    first_wraps      = (cursor.left == '0);
    second_wraps     = first_wraps ? (last_column == '0) : (cursor.left == 12'd1);
    rows_crossed     = 2'(first_wraps) + 2'(second_wraps);
    group_wraps      = (rows_crossed != 2'd0)
                    && (cursor.bank == 2'd3 || (rows_crossed == 2'd2 && cursor.bank == 2'd2));
    result.bank      = cursor.bank + rows_crossed;
    result.base      = group_wraps ? cursor.base_next : cursor.base;
    result.base_next = group_wraps ? advance_base(cursor.base_next, threshold, words_last) : cursor.base_next;
    if (second_wraps) begin
      result.column = '0;
      result.left   = last_column;
      result.word   = result.base;
    end else if (first_wraps) begin
      result.column = 12'd1;
      result.left   = 12'(fast_sub(32'(last_column), 32'd1));
      result.word   = result.base;
    end else begin
      result.column = 12'(fast_add(32'(cursor.column), 32'd2, 1'b0));
      result.left   = 12'(fast_sub(32'(cursor.left), 32'd2));
      result.word   = 8'(fast_add(32'(cursor.word), 32'd0, cursor.column[2:0] >= 3'd6));
    end
    return result;
  endfunction

  function automatic position_t step_position(input position_t position, input logic [11:0] last_column,
                                              input logic [7:0] words_last, input logic [8:0] threshold);
    position_t result;
    result.place = step_cursor(position.place, last_column, words_last, threshold);
    result.row   = 14'(fast_add(32'(position.row), 32'd0, position.place.left == '0));
    return result;
  endfunction

  function automatic position_t step_position_twice(input position_t position, input logic [11:0] last_column,
                                                    input logic [7:0] words_last, input logic [8:0] threshold);
    position_t result;
    logic      first_wraps;
    logic      second_wraps;
    first_wraps  = (position.place.left == '0);
    second_wraps = first_wraps ? (last_column == '0) : (position.place.left == 12'd1);
    result.place = step_cursor_twice(position.place, last_column, words_last, threshold);
    result.row   = 14'(fast_add(32'(position.row), 32'(first_wraps), second_wraps));
    return result;
  endfunction

  logic        head_valid;
  entry_t      head;
  cursor_t     head_next_source;
  logic        head_more;
  logic        head_single;
  logic        head_pair;
  logic        head_triple;
  logic        head_quad;
  position_t   destination;
  position_t   destination_next;
  position_t   destination_start;

  logic [3:0]       reg_valid;
  logic [3:0][7:0]  reg_word;
  logic [3:0]       carry_valid;
  logic [3:0][7:0]  carry_word;
  logic [3:0][2:0]  carry_offset;
  logic [3:0]       write_reserved [WRITE_TO_READ];
  logic             deferral_pending;
  logic [3:0]       deferral_bank;
  logic [3:0]       read_blocked;
  logic [3:0][8:0]  rows_open;

  logic [4:0]  insert_outstanding;
  logic [3:0]  spill_reserved;
  logic [6:0]  far_count;
  logic [5:0]  far_read;
  logic [1:0][FAR_PIXELS/2-1:0][31:0] far_data;
  logic [1:0][31:0] far_half_head;
  logic [31:0]      far_head;
  logic [31:0]      far_next;

  entry_kind_t [1:0] slot_kind;
  logic [1:0][31:0]  slot_payload;
  cursor_t [1:0]     slot_cursor;
  position_t [1:0]   slot_position;
  logic              second_from_head;
  logic              second_exists;

  logic [1:0][1:0]   window_bank;
  logic [1:0][7:0]   window_word;
  logic [1:0][2:0]   window_offset;
  logic [1:0]        use_carry;
  logic [1:0]        use_spare;
  logic [1:0]        carry_select;
  logic [3:0]        spare_valid;
  logic [3:0][7:0]   spare_word;
  logic [3:0]        slot_read;
  logic              head_finishing;
  logic              ahead_read;
  logic [1:0]        ahead_bank;
  logic [7:0]        ahead_word;
  logic [3:0]        bank_read;
  logic [3:0][7:0]   bank_read_word;
  logic [1:0]        need_read;
  logic [1:0]        window_ok;
  logic              convert_first;

  logic [1:0]        row_start;
  logic [1:0]        row_end;
  logic [1:0]        word_complete;
  logic [1:0]        beat_complete;
  logic [1:0]        inserts;
  logic              first_is_last;
  logic [1:0]        last_row;
  logic [1:0]        slot_ok;
  logic [1:0]        issue;
  logic [1:0]        issue_count;
  logic              lookup_ok;
  logic              start_ready;
  logic              start_load;
  logic              pipe_empty;
  logic              spill_idle;
  logic              far_idle;
  logic              far_current_idle;

  // Even and odd far pixels sit in separate halves, so the two pixels at
  // the read pointer need one 32-way select each.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      far_half_head[h] = far_data[h][5'((far_read + 6'(h != int'(far_read[0]))) >> 1)];
    end
    far_head = far_half_head[far_read[0]];
    far_next = far_half_head[!far_read[0]];
  end

  // slot sources
  always_comb begin
    second_from_head = head_more;
    second_exists    = second_from_head || (queue_count != '0 && queue_head.kind != ENTRY_START);

    slot_kind[0]    = head.kind;
    slot_payload[0] = head.payload;
    slot_cursor[0]  = head.source;
    if (second_from_head) begin
      slot_kind[1]   = head.kind;
      slot_cursor[1] = head_next_source;
    end else begin
      slot_kind[1]   = queue_head.kind;
      slot_cursor[1] = queue_head.source;
    end
    slot_payload[1] = head_single ? queue_head.payload : head.payload;
    if (slot_kind[0] == ENTRY_FAR) begin
      slot_payload[0] = far_head;
    end
    if (slot_kind[1] == ENTRY_FAR) begin
      slot_payload[1] = (slot_kind[0] == ENTRY_FAR) ? far_next : far_head;
    end

    slot_position[0] = destination;
    slot_position[1] = destination_next;

    for (int s = 0; s < 2; s++) begin
      row_start[s]     = (slot_position[s].place.column == '0);
      row_end[s]       = (slot_position[s].place.left == '0);
      word_complete[s] = (slot_position[s].place.column[2:0] == 3'd7) || row_end[s];
      beat_complete[s] = (slot_position[s].place.column[1:0] == 2'd3) || row_end[s];
      last_row[s]      = (slot_position[s].row == height_minus_one);
      inserts[s]       = cache_on && (slot_kind[s] != ENTRY_CACHE);
      window_bank[s]   = slot_cursor[s].bank;
      window_word[s]   = slot_cursor[s].word;
      window_offset[s] = slot_cursor[s].column[2:0];
    end
    first_is_last = row_end[0] && last_row[0];
  end

  // window read plan

  // Each source word is compared with the word, spare word and carry of
  // every bank, and the bank picks one result last, so the bank select drives
  // single bits and not the 8-bit compares.
  logic [2:0][3:0] source_reg_hits;
  logic [2:0][3:0] source_spare_hits;
  logic [2:0][3:0] source_carry_hits;
  logic [2:0]      source_reg_hit;
  logic [2:0]      source_spare_hit;
  logic [2:0]      source_carry_hit;

  always_comb begin
    cursor_t sources [3];
    sources[0] = head.source;
    sources[1] = head_next_source;
    sources[2] = queue_head.source;
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < 4; b++) begin
        source_reg_hits[c][b]   = reg_valid[b] && (reg_word[b] == sources[c].word);
        source_spare_hits[c][b] = spare_valid[b] && (spare_word[b] == sources[c].word);
        source_carry_hits[c][b] = carry_valid[b] && (carry_word[b] == sources[c].word)
                               && (carry_offset[b] == sources[c].column[2:0]);
      end
      source_reg_hit[c]   = source_reg_hits[c][sources[c].bank];
      source_spare_hit[c] = source_spare_hits[c][sources[c].bank];
      source_carry_hit[c] = source_carry_hits[c][sources[c].bank];
    end
  end

  // A window write reaches its bank in the cycle that a read issued now
  // would use when the bank was reserved six cycles ago. The read goes first,
  // and the window keeps the word until a cycle in which its bank has neither
  // a read nor another write. The window has one such register, so a read
  // waits only when its bank has a write landing while another is deferred.
  // Replay follows the register with the same rule.
  assign read_blocked = deferral_pending ? write_reserved[WRITE_TO_READ-1] : '0;

  // When one slot loads a new word into a bank whose register the other slot
  // still needs, the window keeps that slot's pixel of the old word as the
  // bank's carry. Otherwise the carry keeps pixel 7.
  always_comb begin
    logic       first_reg_hit;
    logic       first_carry_hit;
    logic       first_spare_hit;
    logic       second_reg_hit;
    logic       second_carry_hit;
    logic       second_spare_hit;
    logic       second_reserved;
    logic       second_same_bank;
    logic       second_same_word;
    logic [1:0] candidate_reserved;
    logic [1:0] candidate_same_bank;
    logic [1:0] candidate_same_word;

    convert_first    = 1'b0;
    first_reg_hit    = source_reg_hit[0];
    first_carry_hit  = source_carry_hit[0];
    first_spare_hit  = source_spare_hit[0];
    need_read[0]     = !first_reg_hit && !first_carry_hit && !first_spare_hit;
    use_carry[0]     = !first_reg_hit && first_carry_hit;
    use_spare[0]     = !first_reg_hit && !first_carry_hit && first_spare_hit;
    window_ok[0]     = !need_read[0] || !read_blocked[window_bank[0]];

    // Slot 1 checks are made for both of its sources and picked by
    // head_more last, so the wide source select stays off the compares.
    for (int c = 0; c < 2; c++) begin
      logic [1:0] bank;
      logic [7:0] word;
      bank                   = (c == 0) ? head_next_source.bank : queue_head.source.bank;
      word                   = (c == 0) ? head_next_source.word : queue_head.source.word;
      candidate_reserved[c]  = read_blocked[bank];
      candidate_same_bank[c] = (bank == window_bank[0]);
      candidate_same_word[c] = (word == window_word[0]);
    end

    second_reg_hit   = second_from_head ? source_reg_hit[1] : source_reg_hit[2];
    second_carry_hit = second_from_head ? source_carry_hit[1] : source_carry_hit[2];
    second_spare_hit = second_from_head ? source_spare_hit[1] : source_spare_hit[2];
    second_reserved  = second_from_head ? candidate_reserved[0] : candidate_reserved[1];
    second_same_bank = second_from_head ? candidate_same_bank[0] : candidate_same_bank[1];
    second_same_word = second_from_head ? candidate_same_word[0] : candidate_same_word[1];
    need_read[1]     = 1'b0;
    use_carry[1]     = 1'b0;
    use_spare[1]     = 1'b0;
    window_ok[1]     = 1'b0;

    if (slot_kind[0] != ENTRY_WINDOW || !second_same_bank) begin
      need_read[1] = !second_reg_hit && !second_carry_hit && !second_spare_hit;
      use_carry[1] = !second_reg_hit && second_carry_hit;
      use_spare[1] = !second_reg_hit && !second_carry_hit && second_spare_hit;
      window_ok[1] = !need_read[1] || !second_reserved;
    end else if (need_read[0]) begin
      // slot 0 loads a new word; slot 1 sees that word, the old one as carry
      // or the spare word
      use_carry[1] = !second_same_word && second_reg_hit;
      use_spare[1] = !second_same_word && !second_reg_hit && second_spare_hit;
      window_ok[1] = second_same_word || use_carry[1] || use_spare[1];
    end else if (second_reg_hit || second_carry_hit) begin
      use_carry[1] = !second_reg_hit;
      window_ok[1] = 1'b1;
    end else if (second_spare_hit) begin
      use_spare[1] = 1'b1;
      window_ok[1] = 1'b1;
    end else if (slot_kind[1] == ENTRY_WINDOW && (first_reg_hit || use_spare[0]) && !second_reserved) begin
      // slot 1 loads its word, and slot 0 takes its pixel as carry or from
      // the spare word
      need_read[1]  = 1'b1;
      convert_first = first_reg_hit;
      window_ok[1]  = 1'b1;
    end
  end

  assign carry_select[0] = use_carry[0] || (convert_first && issue[1]);
  assign carry_select[1] = use_carry[1];

  // issue checks
  logic [4:0] cache_count_bound;
  logic [5:0] insert_used;
  logic       room_none;
  logic       room_one;
  logic [3:0] bank_full;

  // The window's free pulse is taken into a register first, because it comes
  // from the lane fetch logic beside the banks. A row freed in the cycle
  // after its last lane read may be reused at once, since its bank sees the
  // first write of the new row eight cycles later. A pulse that meets an
  // image start or a flush is dropped, as the counts restart then.
  logic [3:0] row_free;
  logic [3:0][7:0] lane_position;

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush || start_load) begin
      row_free <= '0;
    end else begin
      row_free <= window_lane_row_done;
    end
  end

  always_ff @(posedge unit_clock) begin
    lane_position <= window_lane_word;
  end

  // Each bank keeps flags for rows_open + 1 >= R + k, k = 0 to 3, where R is
  // rows_per_bank. The next flags are compared for every possible next count
  // and selected once the issue is known.
  logic [3:0][3:0] open_reach;
  logic [3:0][5:0] open_compare;
  logic [3:0]      bank_shared;
  logic [1:0]      row_shared;
  logic [1:0]      word_read;

  // The cache's queue count comes from the far side of the cache, so the
  // room is taken from its value a cycle ago plus the inserts sent to it in
  // that cycle. Pops of that cycle are not counted, which can only
  // understate the room.
  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      cache_count_bound <= '0;
    end else begin
      cache_count_bound <= 5'(cache_queue_count + 5'(cache_insert_valid[0]) + 5'(cache_insert_valid[1]));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int d = 0; d < 6; d++) begin
        open_compare[b][d] = (11'(rows_open[b]) + 11'd2 >= 11'(rows_per_bank) + 11'(d));
      end
      if (row_free[b]) begin
        bank_full[b]       = open_reach[b][3];
        bank_shared[b]     = open_reach[b][2];
      end else begin
        bank_full[b]       = open_reach[b][2];
        bank_shared[b]     = open_reach[b][1];
      end
    end
  end

  // A bank may start one row more than it holds, in the slot of the oldest
  // row while its lane still reads that row. Such a shared row completes a
  // word only once the lane has read the old word, which the lane's word
  // index of a cycle ago shows. The new word reaches the bank eight cycles
  // later, and the index only grows until the old row is freed.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [1:0] bank;
      bank         = slot_position[s].place.bank;
      word_read[s] = ({1'b0, lane_position[bank]} > slot_position[s].place.column[11:3]);
    end
    row_shared[0] = row_start[0] ? bank_shared[slot_position[0].place.bank] : bank_full[slot_position[0].place.bank];
    row_shared[1] = (row_start[1] || (row_start[0] && !row_end[0])) ? bank_shared[slot_position[1].place.bank]
                                                                      : bank_full[slot_position[1].place.bank];
  end

  always_comb begin
    insert_used = 6'(insert_outstanding) + 6'(cache_count_bound);
    room_none   = (insert_used >= 6'(INSERT_CREDITS));
    room_one    = (insert_used >= 6'(INSERT_CREDITS - 1));
    // The hash of an earlier pixel is known only in the cache, so a lookup
    // waits until every earlier insert has reached the pending buffers.
    lookup_ok   = cache_insert_idle && (insert_outstanding == '0) && !cache_clear_busy;

    slot_ok[0] = head_valid && image_active && (head.kind != ENTRY_START);
    if (row_start[0] && bank_full[slot_position[0].place.bank]) begin
      slot_ok[0] = 1'b0;
    end
    if (word_complete[0] && row_shared[0] && !word_read[0]) begin
      slot_ok[0] = 1'b0;
    end
    if (spill_on && beat_complete[0] && spill_reserved >= 4'(SPILL_DEPTH)) begin
      slot_ok[0] = 1'b0;
    end
    if (inserts[0] && room_none) begin
      slot_ok[0] = 1'b0;
    end
    case (slot_kind[0])
      ENTRY_CACHE:  slot_ok[0] = slot_ok[0] && lookup_ok;
      ENTRY_WINDOW: slot_ok[0] = slot_ok[0] && window_ok[0];
      ENTRY_FAR:    slot_ok[0] = slot_ok[0] && (far_count != '0);
      default: begin
      end
    endcase

    slot_ok[1] = slot_ok[0] && second_exists && !first_is_last && !(beat_complete[0] && beat_complete[1]);
    if (row_start[1] && (row_start[0] && slot_position[0].place.bank == slot_position[1].place.bank
                         ? bank_shared[slot_position[1].place.bank]
                         : bank_full[slot_position[1].place.bank])) begin
      slot_ok[1] = 1'b0;
    end
    if (word_complete[1] && row_shared[1] && !word_read[1]) begin
      slot_ok[1] = 1'b0;
    end
    if (spill_on && beat_complete[1] && (spill_reserved + 4'(beat_complete[0])) >= 4'(SPILL_DEPTH)) begin
      slot_ok[1] = 1'b0;
    end
    if (inserts[1] && (room_none || (inserts[0] && room_one))) begin
      slot_ok[1] = 1'b0;
    end
    case (slot_kind[1])
      ENTRY_CACHE:  slot_ok[1] = 1'b0;
      ENTRY_WINDOW: slot_ok[1] = slot_ok[1] && window_ok[1];
      ENTRY_FAR:    slot_ok[1] = slot_ok[1] && (far_count > 7'(slot_kind[0] == ENTRY_FAR));
      default: begin
      end
    endcase

    issue[0]    = slot_ok[0];
    issue[1]    = slot_ok[1];
    issue_count = 2'(issue[0]) + 2'(issue[1]);
  end

  // read-ahead and bank reads
  // The first word of the next copy is read into the bank's spare register
  // once the head has at most two pixels left after this cycle, when no slot
  // reads that bank or uses its spare word now. The next copy may lie behind
  // one literal or cache entry. A copy that starts at pixel 7 of its word, or
  // one whose first pixel shares a cycle with a new word of the copy before,
  // then keeps both slots. The read comes 6 cycles after the source word's
  // last pixel once 12 pixels have issued after that pixel, and the head's
  // last 2 pixels and a skipped entry's pixel issue after the read, hence
  // the bounds of 22 and 23 in ahead_of.
  ahead_t          ahead;
  ahead_t          ahead_reference;
  logic [3:0]      reg_hit_by_bank;
  logic [3:0]      spare_hit_by_bank;
  logic            ahead_reg_hit;
  logic            ahead_spare_hit;
  logic            ahead_possible;
  logic [3:0]      read_ahead;
  logic [1:0][3:0] read_by_slot;

  always_comb begin
    if (issue[1]) begin
      head_finishing = head_more && (head_pair || head_triple || head_quad);
    end else if (issue[0]) begin
      head_finishing = !head_more || head_pair || head_triple;
    end else begin
      head_finishing = head_valid && head.kind != ENTRY_START && (!head_more || head_pair);
    end
  end

  // A one-pixel literal or cache entry at the head is skipped, and a copy
  // is a candidate when its distance is 22 or more, or 23 or more behind a
  // skipped entry: up to 2 pixels of the head and the skipped pixel issue
  // after the read, so the bound is 20 plus the pixels left (section 3.4).
  function automatic ahead_t ahead_of(input entry_t first, input entry_t second);
    ahead_t result;
    entry_t chosen;
    result.skips        = first.length_minus_one == '0 && (first.kind == ENTRY_LITERAL || first.kind == ENTRY_CACHE);
    chosen              = result.skips ? second : first;
    result.distant_copy = chosen.kind == ENTRY_WINDOW
                       && (chosen.payload[19:5] != '0
                           || chosen.payload[4:0] >= (result.skips ? 5'd23 : 5'd22));
    result.bank         = chosen.source.bank;
    result.word         = chosen.source.word;
    return result;
  endfunction

  // The candidate copy is chosen from the next head and the entry behind
  // it, so that the compares start at a register. The cases follow the
  // loads of queue_head and queue_after.
  always_ff @(posedge unit_clock) begin
    if (queue_pop_second && queue_count >= 5'd4) begin
      ahead <= ahead_of(queue_third, queue_fourth);
    end else if (queue_pop_second && queue_count == 5'd3) begin
      ahead <= ahead_of(queue_third, queue_entry);
    end else if (queue_pop_second) begin
      ahead <= ahead_of(queue_entry, queue_entry);
    end else if (queue_pop && queue_count >= 5'd3) begin
      ahead <= ahead_of(queue_after, queue_third);
    end else if (queue_pop && queue_count == 5'd2) begin
      ahead <= ahead_of(queue_after, queue_entry);
    end else if (queue_pop || queue_count == '0) begin
      ahead <= ahead_of(queue_entry, queue_entry);
    end else if (queue_count == 5'd1) begin
      ahead <= ahead_of(queue_head, queue_entry);
    end
  end

  assign ahead_reference = ahead_of(queue_head, queue_data[queue_read + 4'd1]);

  assert property (@(posedge clk) disable iff (!rst_n)
                   queue_count > 5'(ahead_reference.skips) |-> ahead == ahead_reference)
    else $error("registered read-ahead candidate differs from the queue");

  assign ahead_bank      = ahead.bank;
  assign ahead_word      = ahead.word;

  // compare every bank, then select
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reg_hit_by_bank[b]   = reg_valid[b] && (reg_word[b] == ahead_word);
      spare_hit_by_bank[b] = spare_valid[b] && (spare_word[b] == ahead_word);
    end
  end

  assign ahead_reg_hit   = reg_hit_by_bank[ahead_bank];
  assign ahead_spare_hit = spare_hit_by_bank[ahead_bank];
  assign ahead_possible  = queue_count > 5'(ahead.skips) && ahead.distant_copy
                        && !ahead_reg_hit && !ahead_spare_hit && !read_blocked[ahead_bank];

  always_comb begin
    ahead_read = head_finishing && ahead_possible;
    for (int s = 0; s < 2; s++) begin
      if (issue[s] && slot_kind[s] == ENTRY_WINDOW && window_bank[s] == ahead_bank
          && (need_read[s] || use_spare[s])) begin
        ahead_read = 1'b0;
      end
    end

    // a slot read takes the bank over a read-ahead, and slot 1 over slot 0
    for (int b = 0; b < 4; b++) begin
      read_ahead[b] = ahead_read && ahead_bank == 2'(b);
      for (int s = 0; s < 2; s++) begin
        read_by_slot[s][b] = issue[s] && slot_kind[s] == ENTRY_WINDOW && need_read[s] && window_bank[s] == 2'(b);
      end
      slot_read[b] = read_by_slot[0][b] || read_by_slot[1][b];
      bank_read[b] = read_ahead[b] || slot_read[b];
      if (read_by_slot[1][b]) begin
        bank_read_word[b] = window_word[1];
      end else if (read_by_slot[0][b]) begin
        bank_read_word[b] = window_word[0];
      end else if (read_ahead[b]) begin
        bank_read_word[b] = ahead_word;
      end else begin
        bank_read_word[b] = reg_word[b];
      end
    end
  end

  // image start
  logic       start_drained;
  logic       clear_issued;
  logic       clear_go;
  logic [1:0] clear_settle;

  // The cache clear starts once the previous image has left replay, so it
  // runs while the lanes finish that image. The start itself waits for the
  // lanes, and lookups wait for the clear.
  assign start_drained  = head_valid && (head.kind == ENTRY_START) && !flush
                       && pipe_empty && cache_insert_idle && (insert_outstanding == '0)
                       && spill_idle && far_current_idle;
  assign clear_go       = start_drained && !clear_issued;
  assign start_ready    = start_drained && clear_issued && (clear_settle == '0)
                       && lanes_idle && window_lanes_drained;
  assign start_consumed = start_ready;

  // The image state loads one cycle after the start decision, from a flop,
  // because it spans some 500 flip-flops and the decision waits on flags from
  // across the die. The head, the spill base, the width the head steps with
  // and image_active still take the decision, as the head loads the first
  // entry in the next cycle and image_active keeps the unit clock running.
  // Nothing issues in that cycle, since the head is empty, and far jobs wait
  // for the image tag that flips with the load.
  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      start_load <= 1'b0;
    end else begin
      start_load <= start_ready;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      clear_issued      <= 1'b0;
      clear_settle      <= '0;
      cache_clear_start <= 1'b0;
    end else begin
      cache_clear_start <= clear_go && (next_cfg.cache_bits != '0);
      if (clear_go) begin
        clear_issued <= 1'b1;
        clear_settle <= 2'd2;
      end else if (clear_settle != '0) begin
        clear_settle <= clear_settle - 2'd1;
      end
      if (start_ready) begin
        clear_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (clear_go) begin
      cache_bits <= next_cfg.cache_bits;
    end
  end

  // head register and queue pop
  logic head_done;
  logic head_spent;

  // The head is spent when its last pixel issues and slot 1 takes nothing
  // from the queue. A start leaves the head empty for a cycle.
  assign head_spent = issue[0] && (head_more ? (issue[1] && head_pair) : !issue[1]);
  assign head_done  = start_ready || head_spent;
  assign queue_pop  = (queue_count != '0) && (!head_valid || head_spent || (issue[1] && !head_more));

  // When slot 1 takes the whole of a one-pixel entry, such as a literal, the
  // entry behind it becomes the head at once, so the head is not left empty
  // for a cycle.
  assign queue_pop_second = issue[1] && !head_more && queue_head_single && (queue_count >= 5'd2);

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
    end else if (!head_valid) begin
      head_valid <= (queue_count != '0);
    end else if (issue[1] && !second_from_head) begin
      head_valid <= !queue_head_single || queue_pop_second;
    end else if (head_done) begin
      head_valid <= queue_pop;
    end
  end

  // head_single is the inverse of head_more and drives only the payload
  // select of slot 1, so that the issue checks see a lighter head_more. It
  // is stored inverted because synthesis merges equal flip-flops.
  always_ff @(posedge unit_clock) begin
    if (!head_valid || (head_spent && queue_count != '0)) begin
      head             <= queue_head;
      head_more        <= (queue_head.length_minus_one != '0);
      head_single      <= (queue_head.length_minus_one == '0);
      head_pair        <= (queue_head.length_minus_one == 12'd1);
      head_triple      <= (queue_head.length_minus_one == 12'd2);
      head_quad        <= (queue_head.length_minus_one == 12'd3);
      head_next_source <= step_cursor(queue_head.source, width_minus_one, words_minus_one, wrap_threshold);
    end else if (queue_pop_second) begin
      head             <= queue_after;
      head_more        <= (queue_after.length_minus_one != '0);
      head_single      <= (queue_after.length_minus_one == '0);
      head_pair        <= (queue_after.length_minus_one == 12'd1);
      head_triple      <= (queue_after.length_minus_one == 12'd2);
      head_quad        <= (queue_after.length_minus_one == 12'd3);
      head_next_source <= step_cursor(queue_after.source, width_minus_one, words_minus_one, wrap_threshold);
    end else if (issue[1] && !second_from_head) begin
      head                  <= queue_head;
      head.length_minus_one <= 12'(fast_sub(32'(queue_head.length_minus_one), 32'd1));
      head_more             <= (queue_head.length_minus_one != 12'd1);
      head_single           <= (queue_head.length_minus_one == 12'd1);
      head_pair             <= (queue_head.length_minus_one == 12'd2);
      head_triple           <= (queue_head.length_minus_one == 12'd3);
      head_quad             <= (queue_head.length_minus_one == 12'd4);
      head.source           <= step_cursor(queue_head.source, width_minus_one, words_minus_one, wrap_threshold);
      head_next_source      <= step_cursor_twice(queue_head.source, width_minus_one, words_minus_one, wrap_threshold);
    end else if (issue_count == 2'd2) begin
      head.length_minus_one <= 12'(fast_sub(32'(head.length_minus_one), 32'd2));
      head_more             <= (head.length_minus_one != 12'd2);
      head_single           <= (head.length_minus_one == 12'd2);
      head_pair             <= (head.length_minus_one == 12'd3);
      head_triple           <= (head.length_minus_one == 12'd4);
      head_quad             <= (head.length_minus_one == 12'd5);
      head.source           <= step_cursor(head_next_source, width_minus_one, words_minus_one, wrap_threshold);
      head_next_source      <= step_cursor_twice(head_next_source, width_minus_one, words_minus_one, wrap_threshold);
    end else if (issue_count == 2'd1) begin
      head.length_minus_one <= 12'(fast_sub(32'(head.length_minus_one), 32'd1));
      head_more             <= (head.length_minus_one != 12'd1);
      head_single           <= (head.length_minus_one == 12'd1);
      head_pair             <= (head.length_minus_one == 12'd2);
      head_triple           <= (head.length_minus_one == 12'd3);
      head_quad             <= (head.length_minus_one == 12'd4);
      head.source           <= head_next_source;
      head_next_source      <= step_cursor(head_next_source, width_minus_one, words_minus_one, wrap_threshold);
    end
  end

  // image state and destination
  always_comb begin
    destination_start                 = '0;
    destination_start.place.left      = next_cfg.coded_width_minus_one;
    destination_start.place.base_next = advance_base(8'd0, next_wrap_threshold, next_cfg.coded_width_minus_one[10:3]);
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      image_active <= 1'b0;
    end else if (start_ready) begin
      image_active <= 1'b1;
    end else if ((issue[0] && first_is_last)
                 || (issue[1] && row_end[1] && last_row[1])) begin
      image_active <= 1'b0;
    end
  end

  // The spill burst length is worked out from the width, so the width is
  // reset to keep an idle engine from starting a burst after power-up.
  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      width_minus_one <= '0;
    end else if (start_ready) begin
      width_minus_one <= next_cfg.coded_width_minus_one;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (start_ready) begin
      words_minus_one <= next_cfg.coded_width_minus_one[10:3];
      wrap_threshold  <= next_wrap_threshold;
      spill_base      <= {next_spill_base, 4'd0};
      spill_pitch     <= {next_spill_pitch, 4'd0};
    end
  end

  always_ff @(posedge unit_clock) begin
    if (start_load) begin
      destination      <= destination_start;
      destination_next <= step_position(destination_start, next_cfg.coded_width_minus_one,
                                        next_cfg.coded_width_minus_one[10:3], next_wrap_threshold);
      height_minus_one <= next_cfg.height_minus_one;
      coded_width      <= next_coded_width;
      rows_per_bank    <= next_rows_per_bank;
      cache_on         <= (next_cfg.cache_bits != '0);
      spill_on         <= !next_fits;
      image_cfg        <= next_cfg;
    end else if (issue_count == 2'd2) begin
      destination      <= step_position(destination_next, width_minus_one, words_minus_one, wrap_threshold);
      destination_next <= step_position_twice(destination_next, width_minus_one, words_minus_one, wrap_threshold);
    end else if (issue_count == 2'd1) begin
      destination      <= destination_next;
      destination_next <= step_position(destination_next, width_minus_one, words_minus_one, wrap_threshold);
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      image_cfg_valid    <= 1'b0;
      window_image_start <= 1'b0;
    end else begin
      image_cfg_valid    <= start_load && !flush;
      window_image_start <= start_load && !flush;
    end
  end

  // The pulse is a unit_clock flop, so a gated edge would stretch it
  assert property (@(posedge clk) disable iff (!rst_n) image_cfg_valid |=> !image_cfg_valid)
    else $error("image_cfg_valid held for two cycles");

  always_ff @(posedge unit_clock) begin
    if (start_load) begin
      window_row_last_offset         <= next_cfg.coded_width_minus_one[2:0];
      window_words_per_row_minus_one <= next_cfg.coded_width_minus_one[10:3];
      window_ring_words              <= next_ring_words;
    end
  end

  // window model, write reservations and open rows

  // The words that a completed slot invalidates are compared against every
  // candidate for the bank's next word and carry ahead of the late bank
  // selects.
  logic [1:0][3:0] match_register;
  logic [1:0][3:0] match_carry;
  logic [1:0][1:0] match_window;
  logic [1:0]      match_ahead;
  logic [1:0][3:0] match_spare;
  logic [3:0]      drop_register;
  logic [3:0]      drop_spare;
  logic [3:0]      drop_carry;
  logic [3:0]      row_opened;
  logic [3:0]      word_reserved;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        match_register[s][b] = (reg_word[b] == slot_position[s].place.word);
        match_carry[s][b]    = (carry_word[b] == slot_position[s].place.word);
        match_spare[s][b]    = (spare_word[b] == slot_position[s].place.word);
      end
      for (int k = 0; k < 2; k++) begin
        match_window[s][k] = (window_word[k] == slot_position[s].place.word);
      end
      match_ahead[s] = (ahead_word == slot_position[s].place.word);
    end

    drop_register = '0;
    drop_spare    = '0;
    drop_carry    = '0;
    row_opened    = '0;
    word_reserved = '0;
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        if (issue[s] && word_complete[s] && slot_position[s].place.bank == 2'(b)) begin
          word_reserved[b] = 1'b1;
          if (read_by_slot[1][b]) begin
            drop_register[b] = drop_register[b] || match_window[s][1];
          end else if (read_by_slot[0][b]) begin
            drop_register[b] = drop_register[b] || match_window[s][0];
          end else begin
            drop_register[b] = drop_register[b] || match_register[s][b];
          end
          if (read_ahead[b]) begin
            drop_spare[b] = drop_spare[b] || match_ahead[s];
          end else begin
            drop_spare[b] = drop_spare[b] || match_spare[s][b];
          end
          if (slot_read[b]) begin
            drop_carry[b] = drop_carry[b] || match_register[s][b];
          end else begin
            drop_carry[b] = drop_carry[b] || match_carry[s][b];
          end
        end
        if (issue[s] && row_start[s] && slot_position[s].place.bank == 2'(b)) begin
          row_opened[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush || start_load) begin
      reg_valid   <= '0;
      spare_valid <= '0;
      carry_valid <= '0;
      for (int k = 0; k < WRITE_TO_READ; k++) begin
        write_reserved[k] <= '0;
      end
      deferral_pending <= 1'b0;
      rows_open <= '0;
      for (int b = 0; b < 4; b++) begin
        open_reach[b] <= {2'b00, next_rows_per_bank == '0, next_rows_per_bank <= 9'd1};
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (slot_read[b]) begin
          reg_valid[b]   <= !drop_register[b];
          carry_valid[b] <= reg_valid[b] && !drop_carry[b];
        end else begin
          reg_valid[b]   <= reg_valid[b] && !drop_register[b];
          carry_valid[b] <= carry_valid[b] && !drop_carry[b];
        end
        spare_valid[b] <= read_ahead[b] ? !drop_spare[b] : spare_valid[b] && !drop_spare[b];
        // a bank never opens two rows in one cycle
        if (row_opened[b] && !row_free[b]) begin
          rows_open[b]  <= 9'(fast_add(32'(rows_open[b]), 32'd1, 1'b0));
          open_reach[b] <= open_compare[b][3:0];
        end else if (!row_opened[b] && row_free[b]) begin
          rows_open[b]  <= 9'(fast_sub(32'(rows_open[b]), 32'd1));
          open_reach[b] <= open_compare[b][5:2];
        end else begin
          open_reach[b] <= open_compare[b][4:1];
        end
      end
      write_reserved[0] <= word_reserved;
      if (deferral_pending) begin
        deferral_pending <= ((bank_read | write_reserved[WRITE_TO_READ-1]) & deferral_bank) != '0;
      end else begin
        deferral_pending <= (bank_read & write_reserved[WRITE_TO_READ-1]) != '0;
      end
      for (int k = 1; k < WRITE_TO_READ; k++) begin
        write_reserved[k] <= write_reserved[k-1];
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!deferral_pending) begin
      deferral_bank <= bank_read & write_reserved[WRITE_TO_READ-1];
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int b = 0; b < 4; b++) begin
      if (read_ahead[b]) begin
        spare_word[b] <= ahead_word;
      end
      if (slot_read[b]) begin
        reg_word[b]     <= bank_read_word[b];
        carry_word[b]   <= reg_word[b];
        carry_offset[b] <= 3'd7;
        for (int k = 0; k < 2; k++) begin
          if (carry_select[k] && window_bank[k] == 2'(b)) begin
            carry_offset[b] <= window_offset[k];
          end
        end
      end
    end
  end

  // window and cache commands
  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      window_read_valid  <= '0;
      window_read_spare  <= '0;
      cache_lookup_valid <= 1'b0;
    end else begin
      window_read_valid  <= bank_read;
      window_read_spare  <= read_ahead;
      cache_lookup_valid <= issue[0] && slot_kind[0] == ENTRY_CACHE;
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_read[b]) begin
        window_read_address[b] <= bank_read_word[b];
      end
    end
    for (int s = 0; s < 2; s++) begin
      window_select_bank[s]   <= window_bank[s];
      window_select_offset[s] <= window_offset[s];
    end
    window_select_carry    <= carry_select;
    window_select_spare    <= use_spare;
    cache_lookup_index     <= slot_payload[0][9:0];
  end

  // ==========================================================================
  // Slot pipeline to the output stage
  // ==========================================================================

  slot_t [1:0] slot_pipe [PIPE_STAGES];
  slot_t [1:0] issued;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      issued[s].valid         = issue[s];
      issued[s].payload       = slot_payload[s];
      issued[s].bank          = slot_position[s].place.bank;
      issued[s].address       = slot_position[s].place.word;
      issued[s].offset        = slot_position[s].place.column[2:0];
      issued[s].row_end       = row_end[s];
      case (slot_kind[s])
        ENTRY_CACHE:   issued[s].source = SOURCE_CACHE;
        ENTRY_WINDOW:  issued[s].source = SOURCE_WINDOW;
        ENTRY_HISTORY: issued[s].source = SOURCE_HISTORY;
        default:       issued[s].source = SOURCE_VALUE;
      endcase
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      for (int k = 0; k < PIPE_STAGES; k++) begin
        slot_pipe[k][0].valid <= 1'b0;
        slot_pipe[k][1].valid <= 1'b0;
      end
    end else begin
      slot_pipe[0] <= issued;
      for (int k = 1; k < PIPE_STAGES; k++) begin
        slot_pipe[k] <= slot_pipe[k-1];
      end
    end
  end

  always_comb begin
    pipe_empty = !window_write_valid[0] && !window_write_valid[1] && (cache_insert_valid == '0);
    for (int k = 0; k < PIPE_STAGES; k++) begin
      if (slot_pipe[k][0].valid || slot_pipe[k][1].valid) begin
        pipe_empty = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic [1:0][31:0] window_pixel_held;
  logic [31:0]      cache_pixel_held;
  logic [31:0]      history [HISTORY_DEPTH];
  logic [1:0][31:0] value;
  slot_t [1:0]      out;

  logic [1:0]       out_word_complete;
  logic [1:0]       out_insert;
  logic [1:0]       out_beat_complete;

  assign out = slot_pipe[PIPE_STAGES-1];

  // word and insert flags
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      out_word_complete[s] = (out[s].offset == 3'd7) || out[s].row_end;
      out_insert[s]        = cache_on && (out[s].source != SOURCE_CACHE);
      out_beat_complete[s] = (out[s].offset[1:0] == 2'd3) || out[s].row_end;
    end
  end

  always_ff @(posedge unit_clock) begin
    window_pixel_held <= window_read_pixel;
    cache_pixel_held  <= cache_lookup_pixel;
  end

  // Slot 1 of a distance-1 copy takes slot 0 of the same cycle, which is the
  // only pixel not yet in the history.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (out[s].source)
        SOURCE_CACHE:  value[s] = cache_pixel_held;
        SOURCE_WINDOW: value[s] = window_pixel_held[s];
        SOURCE_HISTORY: begin
          if (s == 0) begin
            value[s] = history[5'(out[s].payload[5:0] - 6'd1)];
          end else if (out[s].payload[5:0] == 6'd1) begin
            value[s] = value[0];
          end else begin
            value[s] = history[5'(out[s].payload[5:0] - 6'd2)];
          end
        end
        default: value[s] = out[s].payload;
      endcase
    end
  end

  always_ff @(posedge unit_clock) begin
    if (out[0].valid && out[1].valid) begin
      history[0] <= value[1];
      history[1] <= value[0];
      for (int k = 2; k < HISTORY_DEPTH; k++) begin
        history[k] <= history[k-2];
      end
    end else if (out[0].valid) begin
      history[0] <= value[0];
      for (int k = 1; k < HISTORY_DEPTH; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      window_write_valid <= '0;
      cache_insert_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        window_write_valid[s] <= out[s].valid;
        cache_insert_valid[s] <= out[s].valid && out_insert[s];
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int s = 0; s < 2; s++) begin
      window_write_pixel[s]    <= value[s];
      window_write_bank[s]     <= out[s].bank;
      window_write_address[s]  <= out[s].address;
      window_write_offset[s]   <= out[s].offset;
      window_write_complete[s] <= out_word_complete[s];
      window_write_row_end[s]  <= out[s].row_end;
      cache_insert_pixel[s]    <= value[s];
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      insert_outstanding <= '0;
    end else begin
      insert_outstanding <= 5'(add_late_count(32'(5'(insert_outstanding - 5'(cache_insert_valid[0])
                                                        - 5'(cache_insert_valid[1]))),
                                              2'(issue[0] && inserts[0]) + 2'(issue[1] && inserts[1])));
    end
  end

  // ==========================================================================
  // Spill beats
  // ==========================================================================

  logic [3:0][31:0]           spill_beat;
  logic [3:0][31:0]           spill_first;
  logic [3:0][31:0]           spill_both;
  logic [SPILL_DEPTH-1:0][129:0] spill_queue;
  logic [2:0]                 spill_queue_read;
  logic [2:0]                 spill_queue_write;
  logic [3:0]                 spill_queue_count;
  logic                       spill_push;
  logic [129:0]               spill_push_data;
  logic                       spill_pop;

  always_comb begin
    spill_first = spill_beat;
    if (out[0].valid) begin
      spill_first[out[0].offset[1:0]] = value[0];
    end
    spill_both = spill_first;
    if (out[1].valid) begin
      spill_both[out[1].offset[1:0]] = value[1];
    end
    spill_push      = spill_on && ((out[0].valid && out_beat_complete[0]) || (out[1].valid && out_beat_complete[1]));
    spill_push_data = (out[1].valid && out_beat_complete[1]) ? {out[1].offset[1:0], spill_both}
                                                             : {out[0].offset[1:0], spill_first};
  end

  // A pushed beat is written into the queue a cycle late from a register of
  // its own, which keeps the history select off the queue's write enables.
  // It is counted at once, because the earliest pop of it follows two cycles
  // later, after its address has been accepted.
  logic         spill_store_valid;
  logic [2:0]   spill_store_slot;
  logic [129:0] spill_store_data;

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      spill_store_valid <= 1'b0;
    end else begin
      spill_store_valid <= spill_push && !flush;
    end
  end

  always_ff @(posedge unit_clock) begin
    spill_beat       <= spill_both;
    spill_store_slot <= spill_queue_write;
    spill_store_data <= spill_push_data;
    if (spill_store_valid) begin
      spill_queue[spill_store_slot] <= spill_store_data;
    end
  end

  logic [7:0] spill_w_left;
  logic [7:0] spill_next_length;
  logic       spill_next_valid;
  logic [3:0] spill_claimed;
  logic       spill_abort_hold;

  // Beats of a burst whose address is out stay queued through an abort.
  assign spill_abort_hold = flush && (spill_w_left == '0) && !spill_next_valid && !spill_aw_valid;

  always_ff @(posedge unit_clock) begin
    if (!rst_n || spill_abort_hold) begin
      spill_queue_read  <= '0;
      spill_queue_write <= '0;
      spill_queue_count <= '0;
    end else begin
      if (spill_push && !flush) begin
        spill_queue_write <= spill_queue_write + 3'd1;
      end
      if (spill_pop) begin
        spill_queue_read <= spill_queue_read + 3'd1;
      end
      spill_queue_count <= spill_queue_count + 4'(spill_push && !flush) - 4'(spill_pop);
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      spill_reserved <= '0;
    end else begin
      spill_reserved <= 4'(add_late_count(32'(4'(spill_reserved - 4'(spill_pop))),
                                          2'(spill_on && issue[0] && beat_complete[0])
                                          + 2'(spill_on && issue[1] && beat_complete[1])));
    end
  end

  // ==========================================================================
  // Spill writes
  // ==========================================================================

  logic [13:0] spill_row;
  logic [8:0]  spill_beat_index;
  logic [31:0] spill_row_address;
  logic [9:0]  beats_left;
  logic [7:0]  page_beat;
  logic [2:0]  row_beats;
  logic [2:0]  page_beats;
  logic [2:0]  burst_beats;
  logic [31:0] burst_address;
  logic [3:0]  bursts_open;
  logic [13:0] frontier_row;
  logic [8:0]  frontier_beat;
  logic [SPILL_BURSTS-1:0][22:0] burst_end;
  logic [2:0]  burst_end_read;
  logic [2:0]  burst_end_write;
  logic        spill_address_go;

  // The 4 KB page limit needs only the beat within the page, an 8-bit sum
  // beside the full address.
  always_comb begin
    burst_address = 32'(fast_add(spill_row_address, {19'd0, spill_beat_index, 4'd0}, 1'b0));
    beats_left    = 10'(fast_sub(32'(width_minus_one[11:2]), 32'(spill_beat_index)));
    page_beat     = 8'(fast_add(32'(spill_row_address[11:4]), 32'(spill_beat_index[7:0]), 1'b0));
    row_beats     = (beats_left < 10'd3) ? 3'(beats_left[1:0]) + 3'd1 : 3'd4;
    page_beats    = (page_beat[7:2] == 6'h3f) ? 3'd4 - 3'(page_beat[1:0]) : 3'd4;
    burst_beats   = (page_beats < row_beats) ? page_beats : row_beats;
  end

  // The burst is planned from registers a cycle ahead. An accepted address
  // keeps the address valid for a cycle, and the queue is empty for several
  // cycles after an image start, so the plan is always taken fresh.
  logic        spill_plan_valid;
  logic [2:0]  spill_plan_beats;
  logic        spill_plan_row_end;
  logic [31:0] spill_plan_address;
  logic [8:0]  spill_plan_index;

  always_ff @(posedge unit_clock) begin
    if (!rst_n || start_load) begin
      spill_plan_valid <= 1'b0;
    end else begin
      spill_plan_valid <= !spill_address_go;
    end
  end

  // The next beat index and the row end are formed for every burst size
  // and picked by the size.
  logic [4:1][8:0] index_after;
  logic [4:1]      row_end_after;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      index_after[k]   = 9'(fast_add(32'(spill_beat_index), 32'(k), 1'b0));
      row_end_after[k] = (beats_left == 10'(k - 1));
    end
  end

  always_ff @(posedge unit_clock) begin
    spill_plan_beats   <= burst_beats;
    spill_plan_row_end <= row_end_after[burst_beats];
    spill_plan_address <= burst_address;
    spill_plan_index   <= index_after[burst_beats];
  end

  // A beat pushed in this cycle counts, so the address leaves a cycle
  // earlier. It is in the queue before the address is valid.
  logic [3:0] spill_unclaimed;
  logic [3:0] spill_unclaimed_pushed;

  assign spill_unclaimed        = spill_queue_count - spill_claimed;
  assign spill_unclaimed_pushed = spill_queue_count + 4'd1 - spill_claimed;
  assign spill_address_go       = spill_plan_valid && !spill_aw_valid && !spill_next_valid && !flush
                               && (spill_push ? (spill_unclaimed_pushed >= 4'(spill_plan_beats))
                                              : (spill_unclaimed >= 4'(spill_plan_beats)))
                               && (bursts_open < 4'(SPILL_BURSTS));

  assign spill_pop     = spill_w_valid && spill_w_ready;
  assign spill_w_valid = (spill_w_left != '0);
  assign spill_w_data  = spill_queue[spill_queue_read][127:0];
  assign spill_w_last  = (spill_w_left == 8'd1);

  always_comb begin
    spill_w_strb = 16'hffff;
    case (spill_queue[spill_queue_read][129:128])
      2'd0:    spill_w_strb = 16'h000f;
      2'd1:    spill_w_strb = 16'h00ff;
      2'd2:    spill_w_strb = 16'h0fff;
      default: spill_w_strb = 16'hffff;
    endcase
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      spill_aw_valid    <= 1'b0;
      spill_w_left      <= '0;
      spill_next_valid  <= 1'b0;
      spill_claimed     <= '0;
      bursts_open       <= '0;
      burst_end_read  <= '0;
      burst_end_write <= '0;
    end else begin
      if (spill_address_go) begin
        spill_aw_valid <= 1'b1;
        spill_aw_addr  <= spill_plan_address;
        spill_aw_len   <= 8'(spill_plan_beats) - 8'd1;
      end else if (spill_aw_valid && spill_aw_ready) begin
        spill_aw_valid  <= 1'b0;
        burst_end_write <= burst_end_write + 3'd1;
      end

      // W follows its accepted address, and one more burst may wait behind it
      if (spill_aw_valid && spill_aw_ready && (spill_w_left == '0 || (spill_pop && spill_w_left == 8'd1))) begin
        spill_w_left <= spill_aw_len + 8'd1;
      end else if (spill_aw_valid && spill_aw_ready) begin
        spill_next_valid  <= 1'b1;
        spill_next_length <= spill_aw_len + 8'd1;
        if (spill_pop) begin
          spill_w_left <= spill_w_left - 8'd1;
        end
      end else if (spill_pop && spill_w_left == 8'd1) begin
        spill_w_left     <= spill_next_valid ? spill_next_length : 8'd0;
        spill_next_valid <= 1'b0;
      end else if (spill_pop) begin
        spill_w_left <= spill_w_left - 8'd1;
      end

      spill_claimed <= spill_claimed + (spill_address_go ? 4'(spill_plan_beats) : 4'd0) - 4'(spill_pop);
      bursts_open <= bursts_open + 4'(spill_address_go) - 4'(spill_b_valid);
      if (spill_b_valid) begin
        burst_end_read <= burst_end_read + 3'd1;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || start_load) begin
      spill_row         <= '0;
      spill_beat_index  <= '0;
      spill_row_address <= spill_base;
      frontier_row      <= '0;
      frontier_beat     <= '0;
    end else begin
      if (spill_address_go) begin
        if (spill_plan_row_end) begin
          spill_row         <= spill_row + 14'd1;
          spill_beat_index  <= '0;
          spill_row_address <= 32'(fast_add(spill_row_address, 32'(spill_pitch), 1'b0));
        end else begin
          spill_beat_index <= spill_plan_index;
        end
      end
      if (spill_b_valid) begin
        {frontier_row, frontier_beat} <= burst_end[burst_end_read];
      end
    end
  end

  // The end of a burst enters its table a cycle after the address leaves,
  // from registers, so the address decision drives no table enables. The
  // table pointer moves only once that address is accepted.
  logic        burst_end_store;
  logic [22:0] burst_end_value;

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      burst_end_store <= 1'b0;
    end else begin
      burst_end_store <= spill_address_go;
    end
  end

  always_ff @(posedge unit_clock) begin
    burst_end_value <= spill_plan_row_end ? {spill_row + 14'd1, 9'd0} : {spill_row, spill_plan_index};
    if (burst_end_store) begin
      burst_end[burst_end_write] <= burst_end_value;
    end
  end

  assign spill_idle = (spill_queue_count == '0) && (bursts_open == '0) && (spill_w_left == '0) && !spill_next_valid
                   && !spill_aw_valid;

  // ==========================================================================
  // Far copies
  // ==========================================================================

  typedef enum logic [2:0] {
    FAR_IDLE,
    FAR_DIVIDE,
    FAR_SOURCE,
    FAR_MULTIPLY,
    FAR_BASE,
    FAR_BURST
  } far_state_t;

  far_state_t  far_state;
  logic [1:0][64:0] far_job;
  logic [1:0]  far_job_count;
  logic [1:0]  far_job_image;
  logic        far_push_image;
  logic        far_active_image;
  logic        far_job_pop;
  logic        far_job_start;
  logic [13:0] job_row;
  logic [11:0] job_column;
  logic [19:0] job_distance;
  logic [11:0] job_length;
  logic        job_divided;
  logic [25:0] job_offset;
  logic        far_job_divided;
  logic [25:0] far_job_offset;
  logic [13:0] job_rows_back;
  logic [11:0] job_columns_back;
  logic [19:0] far_rows_back;
  logic [11:0] far_columns_back;
  logic [3:0]  far_row_top;

  logic        far_divider_start;
  logic        far_divider_done;
  logic        far_divider_busy;
  logic [19:0] far_quotient;
  logic [11:0] far_remainder;

  logic [13:0] far_row;
  logic [11:0] far_column;
  logic [12:0] far_left;
  logic [31:0] far_row_address;
  logic [3:0]  multiply_step;
  logic [2:0]  far_bursts_open;
  logic [5:0]  far_write;

  logic [31:0] far_address;
  logic [7:0]  far_page_beat;
  logic [12:0] far_pixels;
  logic [6:0]  far_room;
  logic        far_piece_ok;
  logic [12:0] far_row_pixels;
  logic [4:0]  far_burst_limit;
  logic        far_frontier_ok;
  logic        far_request;

  assign far_job_full = (far_job_count == 2'd2);

  // A divided job holds rows and columns back in place of its distance
  assign far_job_divided = (look[STAGE_FAR].payload[19:13] == '0);
  assign far_job_offset  = far_job_divided ? {far_row_back, far_column_back}
                                           : {6'd0, look[STAGE_FAR].payload[19:0]};

  assign {job_divided, job_row, job_column, job_offset, job_length} = far_job[0];
  assign job_distance = job_offset[19:0];
  assign {job_rows_back, job_columns_back} = job_offset;

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      far_job_count <= '0;
    end else begin
      far_job_count <= far_job_count + 2'(far_job_push) - 2'(far_job_pop);
    end
  end

  // image tags of far jobs
  // The lookahead runs into the next image while the current one still
  // issues, so each job carries a tag of its image and starts only once that
  // image is active. Untagged, a job of the next image planned against the
  // current image's width and spill frontier, and could wait on it forever.
  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      far_push_image   <= 1'b0;
      far_active_image <= 1'b0;
    end else begin
      if (look_advance && look[STAGE_FAR].valid && look[STAGE_FAR].kind == ENTRY_START) begin
        far_push_image <= !far_push_image;
      end
      if (start_load) begin
        far_active_image <= !far_active_image;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (far_job_pop) begin
      far_job[0]       <= far_job[1];
      far_job_image[0] <= far_job_image[1];
    end
    if (far_job_push) begin
      far_job[far_job_pop ? 2'(far_job_count) - 2'd1 : 2'(far_job_count)]
        <= {far_job_divided, look[STAGE_FAR].row, look[STAGE_FAR].column, far_job_offset,
            look[STAGE_FAR].length_minus_one};
      far_job_image[far_job_pop ? 2'(far_job_count) - 2'd1 : 2'(far_job_count)] <= far_push_image;
    end
  end

  wld_p2_divider #(
    .DIVIDEND_WIDTH (20),
    .DIVISOR_WIDTH  (12)
  ) u_far_divider (
    .clk       (unit_clock),
    .rst_n     (rst_n),
    .start     (far_divider_start),
    .dividend  (job_distance),
    .divisor   (width_minus_one + 12'd1),
    .busy      (far_divider_busy),
    .done      (far_divider_done),
    .quotient  (far_quotient),
    .remainder (far_remainder)
  );

  // Distances below 8192 come already divided from the lookahead, so only
  // longer ones wait for the sequential divider.
  assign far_job_start     = (far_state == FAR_IDLE) && (far_job_count != '0) && image_active && !flush
                          && (far_job_image[0] == far_active_image) && !far_divider_busy;
  assign far_divider_start = far_job_start && !job_divided;
  assign far_job_pop       = far_job_start;

  always_comb begin
    far_row_top = '0;
    for (int b = 1; b < 14; b++) begin
      if (far_row[b]) begin
        far_row_top = 4'(b);
      end
    end
  end

  // A burst is planned over two cycles from registers and requested in the
  // third. The first step takes the size limits of the row, the copy and the
  // 4 KB page, the second the room and the spill frontier. A plan is taken
  // only when no request came in between, and the room and the frontier only
  // grow meanwhile, so a plan two cycles old stays safe.
  logic        far_limit_valid;
  logic [12:0] far_limit_pixels;
  logic        far_plan_valid;
  logic        far_plan_ok;
  logic [12:0] far_plan_pixels;
  logic [12:0] far_plan_row_pixels;
  logic [12:0] far_limit_row_pixels;
  logic [31:0] far_plan_address;
  logic [31:0] far_limit_address;

  always_comb begin
    far_address     = 32'(fast_add(far_row_address, {18'd0, far_column[11:2], 4'd0}, 1'b0));
    far_page_beat   = 8'(fast_add(32'(far_row_address[11:4]), 32'(far_column[9:2]), 1'b0));
    far_burst_limit = (far_page_beat[7:2] == 6'h3f) ? 5'({3'd4 - 3'(far_page_beat[1:0]), 2'b00}) : 5'd16;
    far_burst_limit = far_burst_limit - 5'(far_column[1:0]);
    far_row_pixels        = 13'(fast_sub(32'(coded_width), 32'(far_column)));
    // smallest of three, with the compares side by side
    if (13'(far_burst_limit) < far_left && 13'(far_burst_limit) < far_row_pixels) begin
      far_pixels = 13'(far_burst_limit);
    end else if (far_row_pixels < far_left) begin
      far_pixels = far_row_pixels;
    end else begin
      far_pixels = far_left;
    end
  end

  always_ff @(posedge unit_clock) begin
    far_limit_pixels     <= far_pixels;
    far_limit_row_pixels <= far_row_pixels;
    far_limit_address    <= far_address;
  end

  // A burst shrinks to the free room once that holds 8 pixels, so a long
  // copy streams through the far buffer instead of waiting for 16. The
  // frontier is tested for both sizes ahead of the choice.
  logic [12:0]     far_fitted;
  logic [1:0][9:0] far_last_beat;
  logic [1:0]      far_frontier_fits;

  always_comb begin
    far_piece_ok = (7'(far_limit_pixels) <= far_room) || (far_room >= 7'd8);
    far_fitted   = far_limit_pixels;
    if (7'(far_limit_pixels) > far_room) begin
      far_fitted = 13'(far_room);
    end
    for (int k = 0; k < 2; k++) begin
      far_last_beat[k]   = 10'(fast_add3(32'(far_column), (k == 0) ? 32'(far_limit_pixels) : 32'(far_room),
                                         32'hffffffff) >> 2);
      far_frontier_fits[k] = (frontier_row > far_row)
                          || (frontier_row == far_row && 10'(frontier_beat) > far_last_beat[k]);
    end
    far_frontier_ok = (7'(far_limit_pixels) > far_room) ? far_frontier_fits[1] : far_frontier_fits[0];
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      far_limit_valid <= 1'b0;
      far_plan_valid  <= 1'b0;
    end else begin
      far_limit_valid <= (far_state == FAR_BURST) && !far_request;
      far_plan_valid  <= far_limit_valid && !far_request;
    end
  end

  always_ff @(posedge unit_clock) begin
    far_plan_ok         <= far_frontier_ok && far_piece_ok;
    far_plan_pixels     <= far_fitted;
    far_plan_row_pixels <= far_limit_row_pixels;
    far_plan_address    <= far_limit_address;
  end

  assign far_request = (far_state == FAR_BURST) && far_plan_valid && far_plan_ok && !far_ar_valid && !flush
                    && (far_bursts_open < 3'(FAR_BURSTS));

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      far_state <= FAR_IDLE;
    end else begin
      case (far_state)
        FAR_IDLE: begin
          if (far_job_start) begin
            far_state        <= job_divided ? FAR_SOURCE : FAR_DIVIDE;
            far_column       <= job_column;
            far_row          <= job_row;
            far_left         <= 13'(job_length) + 13'd1;
            far_rows_back    <= 20'(job_rows_back);
            far_columns_back <= job_columns_back;
          end
        end
        FAR_DIVIDE: begin
          if (far_divider_done) begin
            far_state        <= FAR_SOURCE;
            far_rows_back    <= far_quotient;
            far_columns_back <= far_remainder;
          end
        end
        FAR_SOURCE: begin
          if (far_column < far_columns_back) begin
            far_column <= far_column + width_minus_one + 12'd1 - far_columns_back;
            far_row    <= 14'(20'(far_row) - far_rows_back) - 14'd1;
          end else begin
            far_column <= far_column - far_columns_back;
            far_row    <= 14'(20'(far_row) - far_rows_back);
          end
          far_row_address <= '0;
          multiply_step   <= 4'd13;
          far_state       <= FAR_MULTIPLY;
        end
        // leading zero rows skipped
        FAR_MULTIPLY: begin
          if (multiply_step > far_row_top) begin
            multiply_step <= far_row_top;
          end else begin
            far_row_address <= 32'(fast_add({far_row_address[30:0], 1'b0},
                                            far_row[multiply_step] ? 32'(spill_pitch) : 32'd0, 1'b0));
            multiply_step   <= multiply_step - 4'd1;
            if (multiply_step == 4'd0) begin
              far_state <= FAR_BASE;
            end
          end
        end
        FAR_BASE: begin
          far_row_address <= 32'(fast_add(far_row_address, spill_base, 1'b0));
          far_state       <= FAR_BURST;
        end
        FAR_BURST: begin
          if (far_request) begin
            far_left <= far_left - far_plan_pixels;
            if (far_plan_pixels == far_plan_row_pixels) begin
              far_column      <= '0;
              far_row         <= far_row + 14'd1;
              far_row_address <= 32'(fast_add(far_row_address, 32'(spill_pitch), 1'b0));
            end else begin
              far_column <= far_column + 12'(far_plan_pixels);
            end
            if (far_left == far_plan_pixels) begin
              far_state <= FAR_IDLE;
            end
          end
        end
        default: far_state <= FAR_IDLE;
      endcase
    end
  end

  // far read requests
  logic [FAR_BURSTS-1:0][6:0] far_burst_info;
  logic [1:0]  far_info_read;
  logic [1:0]  far_info_write;
  logic [1:0]  far_beat;
  logic [4:0]  far_burst_written;

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      far_ar_valid <= 1'b0;
    end else if (far_request) begin
      far_ar_valid <= 1'b1;
      far_ar_addr  <= far_plan_address;
      far_ar_len   <= 8'((13'(far_column[1:0]) + far_plan_pixels - 13'd1) >> 2);
    end else if (far_ar_ready) begin
      far_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (far_request) begin
      far_burst_info[far_info_write] <= {far_column[1:0], 5'(far_plan_pixels)};
    end
  end

  // Read data is registered at the port, which adds a cycle to the read
  // latency. The error response is still taken straight from the port.
  logic         far_beat_valid;
  logic         far_beat_last;
  logic [127:0] far_beat_data;

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      far_beat_valid <= 1'b0;
    end else begin
      far_beat_valid <= far_r_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (far_r_valid) begin
      far_beat_last <= far_r_last;
      far_beat_data <= far_r_data;
    end
  end

  // far data, compacted to wanted pixels
  logic [2:0] far_beat_first;
  logic [4:0] far_beat_wanted;
  logic [2:0] far_beat_count;
  logic [1:0] far_popped;
  logic [4:0] info_count;
  logic [1:0] info_first;

  assign {info_first, info_count} = far_burst_info[far_info_read];

  always_comb begin
    far_beat_first  = (far_beat == 2'd0) ? 3'(info_first) : 3'd0;
    far_beat_wanted = info_count - far_burst_written;
    far_beat_count  = 3'd4 - far_beat_first;
    if (5'(far_beat_count) > far_beat_wanted) begin
      far_beat_count = 3'(far_beat_wanted);
    end
    far_popped = 2'(issue[0] && slot_kind[0] == ENTRY_FAR) + 2'(issue[1] && slot_kind[1] == ENTRY_FAR);
  end

  // The beat is rotated once so that every buffer entry takes the pixel lane
  // of its own low address bits.
  logic [3:0][31:0] far_aligned;
  logic [3:0]       far_lane_write;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      far_aligned[j]    = far_beat_data[32 * 32'(2'(far_beat_first[1:0] + 2'(j) - far_write[1:0])) +: 32];
      far_lane_write[j] = (3'(2'(2'(j) - far_write[1:0])) < far_beat_count);
    end
  end

  // The aligned beat and its entry enables are registered before the write,
  // because one enable drives 32 buffer bits. The pixels count as present
  // only after that write.
  logic                  far_store_valid;
  logic [2:0]            far_store_count;
  logic [3:0][31:0]      far_store_pixel;
  logic [FAR_PIXELS-1:0] far_store_enable;

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      far_store_valid <= 1'b0;
    end else begin
      far_store_valid <= far_beat_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    far_store_count <= far_beat_count;
    far_store_pixel <= far_aligned;
    for (int e = 0; e < FAR_PIXELS; e++) begin
      far_store_enable[e] <= far_lane_write[e % 4] && (6'(e) - far_write) < 6'd4;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (far_store_valid && !flush) begin
      for (int e = 0; e < FAR_PIXELS; e++) begin
        if (far_store_enable[e]) begin
          far_data[e % 2][e / 2] <= far_store_pixel[e % 4];
        end
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      far_bursts_open   <= '0;
      far_info_read     <= '0;
      far_info_write    <= '0;
      far_beat          <= '0;
      far_burst_written <= '0;
    end else begin
      if (far_request) begin
        far_info_write <= far_info_write + 2'd1;
      end
      far_bursts_open <= far_bursts_open + 3'(far_request)
                       - 3'(far_beat_valid && far_beat_last);
      if (far_beat_valid) begin
        if (far_beat_last) begin
          far_beat          <= '0;
          far_burst_written <= '0;
          far_info_read     <= far_info_read + 2'd1;
        end else begin
          far_beat          <= far_beat + 2'd1;
          far_burst_written <= far_burst_written + 5'(far_beat_count);
        end
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (!rst_n || flush) begin
      far_write    <= '0;
      far_read     <= '0;
      far_count    <= '0;
      far_room     <= 7'(FAR_PIXELS);
    end else begin
      if (far_beat_valid) begin
        far_write <= far_write + 6'(far_beat_count);
      end
      far_read     <= 6'(add_late_count(32'(far_read), far_popped));
      far_count    <= 7'(fast_sub(32'(7'(far_count + 7'(far_store_valid ? far_store_count : 3'd0))), 32'(far_popped)));
      // buffer room, less the pixels of bursts in flight
      far_room     <= 7'(add_late_count(fast_sub(32'(far_room), far_request ? 32'(far_plan_pixels) : 32'd0),
                                        far_popped));
    end
  end

  assign far_idle = (far_state == FAR_IDLE) && (far_job_count == '0) && (far_bursts_open == '0)
                 && !far_ar_valid && !far_store_valid && (far_count == '0);

  // Jobs already queued for the next image must not hold back its start
  assign far_current_idle = (far_state == FAR_IDLE) && (far_bursts_open == '0) && !far_ar_valid && !far_store_valid
                         && (far_count == '0)
                         && ((far_job_count == '0) || (far_job_image[0] != far_active_image));

  // ==========================================================================
  // Errors and quiet
  // ==========================================================================

  logic error_reported;

  always_ff @(posedge unit_clock) begin
    if (!rst_n) begin
      pass2_error      <= 1'b0;
      error_reported   <= 1'b0;
      pass2_error_code <= '0;
      pass2_error_resp <= '0;
    end else begin
      pass2_error <= 1'b0;
      if (!error_reported && far_r_valid && far_r_error) begin
        pass2_error      <= 1'b1;
        error_reported   <= 1'b1;
        pass2_error_code <= ERROR_AXI_READ;
        pass2_error_resp <= far_r_resp;
      end else if (!error_reported && spill_b_valid && spill_b_error) begin
        pass2_error      <= 1'b1;
        error_reported   <= 1'b1;
        pass2_error_code <= ERROR_AXI_WRITE;
        pass2_error_resp <= spill_b_resp;
      end else if (flush && pass2_quiet) begin
        error_reported <= 1'b0;
      end
    end
  end

  logic axi_idle;
  logic work_idle;

  assign axi_idle  = (bursts_open == '0) && (spill_w_left == '0) && !spill_next_valid && !spill_aw_valid
                  && (far_bursts_open == '0) && !far_ar_valid;
  assign work_idle = !token_held_valid && !image_active && !head_valid && (queue_count == '0) && look_pipe_empty && !setup_busy
                  && !setup_pending && pipe_empty && (spill_queue_count == '0) && far_idle
                  && window_lanes_drained && !cache_clear_busy;

  assign pass2_quiet = axi_idle && (flush || (work_idle && token_buffer_empty && !lookahead_valid));
  assign unit_busy   = !(axi_idle && work_idle);

endmodule
