// ============================================================================
// wld_side_rows.sv
// Palette, side-entry ring and lane entry queues
// ============================================================================

module wld_side_rows
  import wld_pkg::image_cfg_t;
  import wld_pkg::TRANSFORM_PREDICTOR;
  import wld_pkg::TRANSFORM_CROSS_COLOR;
  import wld_pkg::TRANSFORM_COLOR_INDEXING;
  import wld_pkg::ERROR_AXI_READ;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   abort_active,

  // Image settings
  /* verilator lint_off UNUSEDSIGNAL */
  input  image_cfg_t             image_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   image_cfg_valid,
  input  logic                   image_done,

  // Palette from the table loader
  input  logic                   palette_valid,
  output logic                   palette_ready,
  input  logic [7:0]             palette_index,
  input  logic [31:0]            palette_color,

  // Palette lookups of the lanes
  input  logic [LANES-1:0]       lookup_request,
  input  logic [LANES-1:0][7:0]  lookup_index,
  output logic [LANES-1:0]       lookup_grant,
  output logic [LANES-1:0]       lookup_response,
  output logic [31:0]            lookup_color,

  // Entry queues of the lanes
  output logic [LANES-1:0]       predictor_entry_valid,
  output logic [LANES-1:0][15:0] predictor_entry_modes,
  input  logic [LANES-1:0]       predictor_entry_pop,
  output logic [LANES-1:0]       cross_entry_valid,
  output logic [LANES-1:0][95:0] cross_entry_elements,
  input  logic [LANES-1:0]       cross_entry_pop,

  // Side read client of the shared-buffer master
  output logic                   side_ar_valid,
  input  logic                   side_ar_ready,
  output logic [31:0]            side_ar_addr,
  output logic [7:0]             side_ar_len,
  input  logic                   side_r_valid,
  input  logic [127:0]           side_r_data,
  input  logic                   side_r_last,
  input  logic                   side_r_error,
  input  logic [1:0]             side_r_resp,

  output logic                   lanes_error,
  output logic [3:0]             lanes_error_code,
  output logic [1:0]             lanes_error_resp,
  output logic                   side_quiet
);

  localparam int FETCHERS      = 2 * LANES;
  localparam int FETCHER_BITS  = $clog2(FETCHERS);
  localparam int LANE_BITS     = $clog2(LANES);
  localparam int QUEUE_DEPTH   = 2;
  localparam int RING_DEPTH    = 16;
  localparam int RING_BASE     = 64;
  localparam int BURST_LIMIT   = 4;
  localparam int TAG_DEPTH     = 8;

  // ==========================================================================
  // Image settings
  // ==========================================================================

  logic        image_has_palette;
  logic        use_ring;
  logic [8:0]  palette_size;
  logic [13:0] height_minus_one;

  // Slot of each transform, in read order
  logic [2:0]  slot_of [4];
  logic [3:0]  present_next;
  logic [11:0] predictor_width_minus_one;
  logic [11:0] cross_width_minus_one;

  always_comb begin
    present_next = '0;
    for (int t = 0; t < 4; t++) begin
      slot_of[t] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      if (s < int'(image_cfg.transform_count)) begin
        present_next[image_cfg.transform_types[2*s +: 2]] = 1'b1;
        slot_of[image_cfg.transform_types[2*s +: 2]]      = 3'(s);
      end
    end

    // Transforms read after color indexing work on the packed width
    predictor_width_minus_one = image_cfg.width_minus_one;
    cross_width_minus_one     = image_cfg.width_minus_one;
    if (present_next[TRANSFORM_COLOR_INDEXING]) begin
      if (slot_of[TRANSFORM_PREDICTOR] > slot_of[TRANSFORM_COLOR_INDEXING]) begin
        predictor_width_minus_one = image_cfg.coded_width_minus_one;
      end
      if (slot_of[TRANSFORM_CROSS_COLOR] > slot_of[TRANSFORM_COLOR_INDEXING]) begin
        cross_width_minus_one = image_cfg.coded_width_minus_one;
      end
    end
  end

  // Per side image: block bits, beats a block row, base
  logic [3:0]  kind_bits [2];
  logic [7:0]  kind_row_beats [2];
  logic [27:0] kind_base [2];

  always_ff @(posedge clk) begin
    if (image_cfg_valid) begin
      kind_bits[0]      <= image_cfg.predictor_bits;
      kind_bits[1]      <= image_cfg.cross_bits;
      kind_row_beats[0] <= 8'(predictor_width_minus_one >> (image_cfg.predictor_bits + 4'd2)) + 8'd1;
      kind_row_beats[1] <= 8'(cross_width_minus_one >> (image_cfg.cross_bits + 4'd2)) + 8'd1;
      kind_base[0]      <= image_cfg.predictor_base;
      kind_base[1]      <= image_cfg.cross_base;
      palette_size      <= image_cfg.palette_size;
      height_minus_one  <= image_cfg.height_minus_one;
      use_ring          <= (image_cfg.palette_size == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_has_palette <= 1'b0;
    end else if (image_cfg_valid) begin
      image_has_palette <= (image_cfg.palette_size != '0);
    end else if (image_done || abort_active) begin
      image_has_palette <= 1'b0;
    end
  end

  // ==========================================================================
  // Fetchers, one per lane and side image
  // ==========================================================================

  // Fetcher f serves lane f % LANES, predictor entries below LANES, cross-color above
  logic [13:0]  fetch_row [FETCHERS];
  logic [19:0]  fetch_row_start [FETCHERS];
  logic [19:0]  fetch_beat [FETCHERS];
  logic [7:0]   fetch_left [FETCHERS];
  logic [4:0]   fetch_reserved [FETCHERS];
  logic [FETCHERS-1:0] fetch_enabled;

  logic [FETCHERS-1:0] fetch_wants;
  logic [2:0]   fetch_length [FETCHERS];
  logic [27:0]  fetch_address [FETCHERS];

  always_comb begin
    for (int f = 0; f < FETCHERS; f++) begin
      logic        kind;
      logic [4:0]  room;
      logic [8:0]  to_boundary;
      logic [8:0]  length;

      kind             = (f >= LANES);
      fetch_address[f] = kind_base[kind] + {8'd0, fetch_beat[f]};
      room             = (use_ring ? 5'(RING_DEPTH) : 5'(QUEUE_DEPTH)) - fetch_reserved[f];
      to_boundary      = 9'd256 - {1'b0, fetch_address[f][7:0]};

      // Bursts stay inside a 4 KB page
      length = 9'(BURST_LIMIT);
      if ({4'd0, room} < length) begin
        length = {4'd0, room};
      end
      if ({1'b0, fetch_left[f]} < length) begin
        length = {1'b0, fetch_left[f]};
      end
      if (to_boundary < length) begin
        length = to_boundary;
      end
      fetch_length[f] = length[2:0];

      // Ring bursts wait for room for a whole burst, to keep tags for long bursts
      fetch_wants[f] = fetch_enabled[f] && (room != '0) && !abort_active;
      if (use_ring && (length < 9'(BURST_LIMIT)) && (length < {1'b0, fetch_left[f]}) && (length < to_boundary)) begin
        fetch_wants[f] = 1'b0;
      end
    end
  end

  // Read requests, in order, with a tag per burst
  logic [FETCHER_BITS-1:0] first_fetcher;
  logic [FETCHER_BITS-1:0] chosen;
  logic                    choose_any;
  logic [$clog2(TAG_DEPTH):0] tag_count;
  logic                    tag_valid;
  logic [FETCHER_BITS-1:0] tag_fetcher;
  logic                    issue;

  always_comb begin
    choose_any = 1'b0;
    chosen     = '0;
    for (int i = FETCHERS - 1; i >= 0; i--) begin
      logic [FETCHER_BITS-1:0] f;
      f = first_fetcher + FETCHER_BITS'(i);
      if (fetch_wants[f]) begin
        choose_any = 1'b1;
        chosen     = f;
      end
    end
  end

  assign issue = choose_any
              && (!side_ar_valid || side_ar_ready)
              && (tag_count < ($clog2(TAG_DEPTH) + 1)'(TAG_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_ar_valid <= 1'b0;
      first_fetcher <= '0;
    end else begin
      if (issue) begin
        side_ar_valid <= 1'b1;
        first_fetcher <= chosen + 1'b1;
      end else if (side_ar_ready) begin
        side_ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      side_ar_addr <= {fetch_address[chosen], 4'h0};
      side_ar_len  <= {5'd0, fetch_length[chosen] - 3'd1};
    end
  end

  wld_ln_fifo #(
    .WIDTH (FETCHER_BITS),
    .DEPTH (TAG_DEPTH)
  ) u_tag_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (1'b0),
    .push       (issue),
    .push_data  (chosen),
    .pop        (side_r_valid && side_r_last),
    .head_valid (tag_valid),
    .head_data  (tag_fetcher),
    .count      (tag_count)
  );

  // Fetcher progress through the rows of its lane
  logic [FETCHERS-1:0] queue_pop;
  logic [FETCHERS-1:0] queue_push;
  logic [FETCHERS-1:0] ring_grant;
  logic [FETCHERS-1:0] reservation_release;

  assign reservation_release = use_ring ? ring_grant : queue_pop;

  always_ff @(posedge clk) begin
    for (int f = 0; f < FETCHERS; f++) begin
      logic kind;
      kind = (f >= LANES);
      if (!rst_n || abort_active) begin
        fetch_enabled[f]  <= 1'b0;
        fetch_reserved[f] <= '0;
      end else if (image_cfg_valid) begin
        fetch_enabled[f]  <= present_next[kind ? TRANSFORM_CROSS_COLOR : TRANSFORM_PREDICTOR]
                          && (14'(f % LANES) <= image_cfg.height_minus_one);
        fetch_reserved[f] <= '0;
      end else begin
        if (issue && (chosen == FETCHER_BITS'(f))) begin
          if (fetch_left[f] == 8'(fetch_length[f])) begin
            if ((fetch_row[f] + 14'(LANES)) > height_minus_one) begin
              fetch_enabled[f] <= 1'b0;
            end
          end
        end
        fetch_reserved[f] <= fetch_reserved[f]
                           + ((issue && (chosen == FETCHER_BITS'(f))) ? {2'b00, fetch_length[f]} : 5'd0)
                           - {4'd0, reservation_release[f]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FETCHERS; f++) begin
      logic kind;
      kind = (f >= LANES);
      if (image_cfg_valid) begin
        fetch_row[f]       <= 14'(f % LANES);
        fetch_row_start[f] <= '0;
        fetch_beat[f]      <= '0;
        fetch_left[f]      <= (f < LANES) ? 8'(predictor_width_minus_one >> (image_cfg.predictor_bits + 4'd2)) + 8'd1
                                          : 8'(cross_width_minus_one >> (image_cfg.cross_bits + 4'd2)) + 8'd1;
      end else if (issue && (chosen == FETCHER_BITS'(f))) begin
        if (fetch_left[f] == 8'(fetch_length[f])) begin
          logic [13:0] next_row;
          logic [19:0] next_start;
          next_row   = fetch_row[f] + 14'(LANES);
          next_start = fetch_row_start[f];
          if ((next_row >> kind_bits[kind]) != (fetch_row[f] >> kind_bits[kind])) begin
            next_start = fetch_row_start[f] + {12'd0, kind_row_beats[kind]};
          end
          fetch_row[f]       <= next_row;
          fetch_row_start[f] <= next_start;
          fetch_beat[f]      <= next_start;
          fetch_left[f]      <= kind_row_beats[kind];
        end else begin
          fetch_beat[f] <= fetch_beat[f] + {17'd0, fetch_length[f]};
          fetch_left[f] <= fetch_left[f] - 8'(fetch_length[f]);
        end
      end
    end
  end

  // ==========================================================================
  // Ring of side beats
  // ==========================================================================

  // Images without a palette park every side beat in the fetcher's ring in the
  // macro, and the register queues refill from there. With a palette the
  // lookups own the port, so beats go straight to the register queues.
  localparam int SLOT_BITS = $clog2(RING_DEPTH);

  logic                    beat_accept;
  logic                    ring_write;
  logic [SLOT_BITS-1:0]    ring_write_slot [FETCHERS];
  logic [SLOT_BITS-1:0]    ring_read_slot [FETCHERS];
  logic [SLOT_BITS:0]      ring_count [FETCHERS];
  logic [1:0]              queue_reserved [FETCHERS];
  logic [FETCHERS-1:0]     ring_wants;
  logic [FETCHER_BITS-1:0] first_reader;
  logic [FETCHER_BITS-1:0] reader;
  logic                    ring_read;
  logic                    palette_write;

  assign beat_accept = side_r_valid && tag_valid && !abort_active;
  assign ring_write  = beat_accept && use_ring;

  always_comb begin
    for (int f = 0; f < FETCHERS; f++) begin
      ring_wants[f] = use_ring
                   && !abort_active
                   && (ring_count[f] != '0)
                   && (queue_reserved[f] != 2'(QUEUE_DEPTH));
    end
  end

  // Ring reads take the cycles that no write needs
  always_comb begin
    ring_read = 1'b0;
    reader    = '0;
    for (int i = FETCHERS - 1; i >= 0; i--) begin
      logic [FETCHER_BITS-1:0] f;
      f = first_reader + FETCHER_BITS'(i);
      if (ring_wants[f]) begin
        ring_read = 1'b1;
        reader    = f;
      end
    end
    if (ring_write || palette_write) begin
      ring_read = 1'b0;
    end
    ring_grant = '0;
    if (ring_read) begin
      ring_grant[reader] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_reader <= '0;
    end else if (ring_read) begin
      first_reader <= reader + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FETCHERS; f++) begin
      logic written;
      written = ring_write && (tag_fetcher == FETCHER_BITS'(f));
      if (!rst_n || abort_active || image_cfg_valid) begin
        ring_write_slot[f] <= '0;
        ring_read_slot[f]  <= '0;
        ring_count[f]      <= '0;
        queue_reserved[f]  <= '0;
      end else begin
        if (written) begin
          ring_write_slot[f] <= ring_write_slot[f] + 1'b1;
        end
        if (ring_grant[f]) begin
          ring_read_slot[f] <= ring_read_slot[f] + 1'b1;
        end
        ring_count[f]     <= ring_count[f] + {{SLOT_BITS{1'b0}}, written} - {{SLOT_BITS{1'b0}}, ring_grant[f]};
        queue_reserved[f] <= queue_reserved[f] + {1'b0, ring_grant[f]} - {1'b0, queue_pop[f] && use_ring};
      end
    end
  end

  // ==========================================================================
  // Entry queues
  // ==========================================================================

  logic                    ring_returning;
  logic [FETCHER_BITS-1:0] returning_reader;
  logic [127:0]            memory_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]            queue_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]             beat_modes;
  logic [95:0]             beat_elements;

  // Modes sit in the low four bits of green, elements in the low 24 bits
  assign queue_beat    = use_ring ? memory_read_data : side_r_data;
  assign beat_modes    = {queue_beat[107:104], queue_beat[75:72], queue_beat[43:40], queue_beat[11:8]};
  assign beat_elements = {queue_beat[119:96], queue_beat[87:64], queue_beat[55:32], queue_beat[23:0]};

  always_comb begin
    for (int f = 0; f < FETCHERS; f++) begin
      if (use_ring) begin
        queue_push[f] = ring_returning && !abort_active && (returning_reader == FETCHER_BITS'(f));
      end else begin
        queue_push[f] = beat_accept && (tag_fetcher == FETCHER_BITS'(f));
      end
    end
    queue_pop = {cross_entry_pop, predictor_entry_pop};
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_queue
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] predictor_count;
    logic [1:0] cross_count;
    /* verilator lint_on UNUSEDSIGNAL */

    wld_ln_fifo #(
      .WIDTH (16),
      .DEPTH (QUEUE_DEPTH)
    ) u_predictor_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (abort_active || image_cfg_valid),
      .push       (queue_push[k]),
      .push_data  (beat_modes),
      .pop        (predictor_entry_pop[k]),
      .head_valid (predictor_entry_valid[k]),
      .head_data  (predictor_entry_modes[k]),
      .count      (predictor_count)
    );

    wld_ln_fifo #(
      .WIDTH (96),
      .DEPTH (QUEUE_DEPTH)
    ) u_cross_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (abort_active || image_cfg_valid),
      .push       (queue_push[LANES + k]),
      .push_data  (beat_elements),
      .pop        (cross_entry_pop[k]),
      .head_valid (cross_entry_valid[k]),
      .head_data  (cross_entry_elements[k]),
      .count      (cross_count)
    );
  end

  // ==========================================================================
  // Read errors
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_error <= 1'b0;
    end else begin
      lanes_error <= side_r_valid && side_r_error;
    end
  end

  always_ff @(posedge clk) begin
    if (side_r_valid && side_r_error) begin
      lanes_error_resp <= side_r_resp;
    end
  end

  assign lanes_error_code = ERROR_AXI_READ;

  // ==========================================================================
  // Palette writes
  // ==========================================================================

  // A palette that starts at index 0 waits while an earlier palette is still
  // pending, so that the lanes never see the next image's colors. A side beat
  // bound for the ring takes the port first, because the read channel cannot wait.
  logic         palette_pending;
  logic [95:0]  palette_assembly;
  logic [127:0] palette_word;

  assign palette_ready = rst_n
                      && ((palette_index != 8'd0) || !palette_pending)
                      && !(side_r_valid && use_ring);
  assign palette_write = palette_valid && palette_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || abort_active) begin
      palette_pending <= 1'b0;
    end else if (palette_write && (palette_index == 8'd0)) begin
      palette_pending <= 1'b1;
    end else if (image_done && image_has_palette) begin
      palette_pending <= 1'b0;
    end
  end

  // Entries arrive in index order, so each write carries the word so far
  always_comb begin
    palette_word = {palette_color, palette_assembly};
    case (palette_index[1:0])
      2'd0:    palette_word = {96'd0, palette_color};
      2'd1:    palette_word = {64'd0, palette_color, palette_assembly[31:0]};
      2'd2:    palette_word = {32'd0, palette_color, palette_assembly[63:0]};
      default: palette_word = {palette_color, palette_assembly};
    endcase
  end

  always_ff @(posedge clk) begin
    if (palette_write) begin
      palette_assembly <= palette_word[95:0];
    end
  end

  // ==========================================================================
  // Palette lookups
  // ==========================================================================

  logic [LANE_BITS-1:0] first_lane;
  logic [LANE_BITS-1:0] lookup_lane;
  logic                 lookup_any;
  logic                 lookup_go;

  always_comb begin
    lookup_any  = 1'b0;
    lookup_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      logic [LANE_BITS-1:0] k;
      k = first_lane + LANE_BITS'(i);
      if (lookup_request[k]) begin
        lookup_any  = 1'b1;
        lookup_lane = k;
      end
    end
    lookup_go    = lookup_any && !palette_write && !ring_write && !ring_read;
    lookup_grant = '0;
    if (lookup_go) begin
      lookup_grant[lookup_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else if (lookup_go) begin
      first_lane <= lookup_lane + 1'b1;
    end
  end

  // ==========================================================================
  // Memory, inputs registered
  // ==========================================================================

  logic                    memory_enable;
  logic                    memory_write;
  logic [7:0]              memory_address;
  logic [127:0]            memory_write_data;
  logic                    lookup_issued;
  logic                    lookup_returning;
  logic                    ring_issued;
  logic [FETCHER_BITS-1:0] issued_reader;
  logic [LANE_BITS-1:0]    issued_lane;
  logic [LANE_BITS-1:0]    returning_lane;
  logic [1:0]              issued_select;
  logic [1:0]              returning_select;
  logic                    issued_outside;
  logic                    returning_outside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable    <= 1'b0;
      memory_write     <= 1'b0;
      lookup_issued    <= 1'b0;
      lookup_returning <= 1'b0;
      ring_issued      <= 1'b0;
      ring_returning   <= 1'b0;
    end else begin
      memory_enable    <= ring_write || palette_write || ring_read || lookup_go;
      memory_write     <= ring_write || palette_write;
      lookup_issued    <= lookup_go;
      lookup_returning <= lookup_issued;
      ring_issued      <= ring_read;
      ring_returning   <= ring_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      memory_address    <= 8'(RING_BASE) + {1'b0, tag_fetcher, ring_write_slot[tag_fetcher]};
      memory_write_data <= side_r_data;
    end else if (palette_write) begin
      memory_address    <= {2'b00, palette_index[7:2]};
      memory_write_data <= palette_word;
    end else if (ring_read) begin
      memory_address <= 8'(RING_BASE) + {1'b0, reader, ring_read_slot[reader]};
    end else if (lookup_any) begin
      memory_address <= {2'b00, lookup_index[lookup_lane][7:2]};
    end
    issued_reader     <= reader;
    returning_reader  <= issued_reader;
    issued_lane       <= lookup_lane;
    issued_select     <= lookup_index[lookup_lane][1:0];
    issued_outside    <= {1'b0, lookup_index[lookup_lane]} >= palette_size;
    returning_lane    <= issued_lane;
    returning_select  <= issued_select;
    returning_outside <= issued_outside;
  end

  // An index at or above the palette size gives transparent black
  always_ff @(posedge clk) begin
    if (lookup_returning) begin
      lookup_color <= returning_outside ? 32'd0 : memory_read_data[32*returning_select +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_response <= '0;
    end else begin
      lookup_response <= '0;
      if (lookup_returning) begin
        lookup_response[returning_lane] <= 1'b1;
      end
    end
  end

  assign side_quiet = !side_ar_valid && !tag_valid && !ring_issued && !ring_returning;

  wld_sram_256x128 u_side_rows_ram (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

endmodule
