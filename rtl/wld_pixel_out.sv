// ============================================================================
// wld_pixel_out.sv
// Beat assembly and tagging of lane pixels
// ============================================================================

module wld_pixel_out
  import wld_pkg::image_cfg_t;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    abort_active,

  // Image settings
  /* verilator lint_off UNUSEDSIGNAL */
  input  image_cfg_t              image_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    image_cfg_valid,

  // Lane pixels
  input  logic [LANES-1:0]        pixel_valid,
  output logic [LANES-1:0]        pixel_ready,
  input  logic [LANES-1:0][31:0]  pixel_argb,
  input  logic [LANES-1:0][13:0]  pixel_row,
  input  logic [LANES-1:0]        pixel_row_last,
  input  logic [LANES-1:0]        pixel_image_first,

  // Pixel stream
  output logic [127:0]            px_tdata,
  output logic [15:0]             px_tkeep,
  output logic [1:0]              px_tid,
  output logic [14:0]             px_tuser,
  output logic                    px_tlast,
  output logic                    px_tvalid,
  input  logic                    px_tready,

  output logic                    image_done,
  output logic                    output_idle,
  output logic                    output_quiet
);

  // ==========================================================================
  // Image state and clock gate (ungated clock)
  // ==========================================================================

  logic        active;
  logic        gate_enable;
  logic        gated_clock;
  logic        output_valid;
  logic [13:0] height_minus_one;
  logic [13:0] rows_sent;
  logic        row_accepted;

  // The row count takes each accepted row end one edge later, which keeps
  // px_tready off the count and its compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_accepted <= 1'b0;
    end else begin
      row_accepted <= px_tvalid && px_tready && px_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (image_cfg_valid) begin
      height_minus_one <= image_cfg.height_minus_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      image_done  <= 1'b0;
      rows_sent   <= '0;
      gate_enable <= 1'b1;
    end else begin
      image_done  <= 1'b0;
      gate_enable <= image_cfg_valid || active || abort_active || output_valid;
      if (image_cfg_valid) begin
        active    <= 1'b1;
        rows_sent <= '0;
      end else if (abort_active) begin
        active <= 1'b0;
      end else if (row_accepted && active) begin
        if (rows_sent == height_minus_one) begin
          active     <= 1'b0;
          image_done <= 1'b1;
        end
        rows_sent <= rows_sent + 14'd1;
      end
    end
  end

  wld_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // Beat assembly, one per lane
  // ==========================================================================

  // A lane's pixels collect in its own beat register, and a completed beat
  // waits there until it is taken. The lanes' ready is then a flop, so no path
  // runs from a lane through the lane choice and back.
  logic [LANES-1:0]        beat_valid;
  logic [LANES-1:0][127:0] beat_data;
  logic [LANES-1:0][1:0]   beat_count;
  logic [LANES-1:0][13:0]  beat_row;
  logic [LANES-1:0]        beat_first;
  logic [LANES-1:0]        beat_last;
  logic [LANES-1:0]        beat_take;
  logic [LANES-1:0]        beat_held;

  for (genvar k = 0; k < LANES; k++) begin : gen_assembly
    logic [31:0] held [4];
    logic [1:0]  held_count;
    logic [13:0] held_row;
    logic        held_first;
    logic        held_last;
    logic        full;
    logic        completes;
    logic        accept;

    assign completes      = (held_count == 2'd3) || pixel_row_last[k];
    assign pixel_ready[k] = !abort_active && !full;
    assign accept         = pixel_valid[k] && pixel_ready[k];

    always_ff @(posedge gated_clock) begin
      if (!rst_n || abort_active) begin
        held_count <= '0;
        full       <= 1'b0;
      end else if (beat_take[k]) begin
        held_count <= '0;
        full       <= 1'b0;
      end else if (accept && completes) begin
        full <= 1'b1;
      end else if (accept) begin
        held_count <= held_count + 2'd1;
      end
    end

    always_ff @(posedge gated_clock) begin
      if (accept && (held_count == 2'd0)) begin
        held_row   <= pixel_row[k];
        held_first <= pixel_image_first[k];
      end
      if (accept) begin
        held[held_count] <= pixel_argb[k];
        held_last        <= pixel_row_last[k];
      end
    end

    assign beat_valid[k] = full;
    assign beat_data[k]  = {held[3], held[2], held[1], held[0]};
    assign beat_count[k] = held_count;
    assign beat_row[k]   = held_row;
    assign beat_first[k] = held_first;
    assign beat_last[k]  = held_last;
    assign beat_held[k]  = full || (held_count != '0);
  end

  // ==========================================================================
  // Lane arbitration and output queue
  // ==========================================================================

  logic [LANES-1:0] lane_priority;
  logic [LANES-1:0] lane_priority_next;
  logic [LANES-1:0] pick;
  logic             choose_any;
  logic             output_full;
  logic             take;
  logic             output_pop;

  // Rotating priority as a one-hot pick: the first lane with a beat at or
  // after the lane taken last plus one
  always_comb begin
    logic [LANES-1:0] high;
    logic [LANES-1:0] pool;
    logic             seen;
    high       = beat_valid & lane_priority;
    pool       = (high != '0) ? high : beat_valid;
    choose_any = (beat_valid != '0);
    seen       = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      pick[k]               = pool[k] && !seen;
      lane_priority_next[k] = seen;
      seen                  = seen || pool[k];
    end
    beat_take = pick & {LANES{!output_full}};
  end

  // Abort gates only the valid registers and pixel_ready, never the data selects
  assign take       = choose_any && !output_full && !abort_active;
  assign output_pop = output_valid && px_tready;

  logic [127:0] chosen_data;
  logic [15:0]  chosen_keep;
  logic [1:0]   chosen_lane;
  logic [14:0]  chosen_user;
  logic         chosen_last;

  always_comb begin
    chosen_data = '0;
    chosen_keep = '0;
    chosen_lane = '0;
    chosen_user = '0;
    chosen_last = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (pick[k]) begin
        chosen_data = chosen_data | beat_data[k];
        chosen_lane = chosen_lane | 2'(k);
        chosen_user = chosen_user | {beat_first[k], beat_row[k]};
        chosen_last = chosen_last | beat_last[k];
        case (beat_count[k])
          2'd0:    chosen_keep = chosen_keep | 16'h000f;
          2'd1:    chosen_keep = chosen_keep | 16'h00ff;
          2'd2:    chosen_keep = chosen_keep | 16'h0fff;
          default: chosen_keep = chosen_keep | 16'hffff;
        endcase
      end
    end
  end

  // Beats leave through a queue of two entries, and the port shows the entry
  // under the read pointer. px_tready then moves only the flags, and a free
  // entry loads on every edge. The read pointer has one copy for each slice of
  // the port, to keep its fanout off the pin paths. An abort drops the second
  // entry, while a beat already offered on the port stays there until it is
  // taken.
  localparam int DATA_SLICES = 8;

  logic                   output_write_pointer;
  logic [DATA_SLICES+1:0] output_select;
  logic [161:0]           output_entry [2];

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      output_valid         <= 1'b0;
      output_full          <= 1'b0;
      output_write_pointer <= 1'b0;
    end else begin
      if (abort_active) begin
        output_valid <= output_valid && !output_pop;
        output_full  <= 1'b0;
      end else begin
        output_valid <= output_pop ? (output_full || take) : (output_valid || take);
        output_full  <= !output_pop && (output_full || (output_valid && take));
      end
      // Dropping the second entry moves the write pointer off the entry on
      // the port, which would otherwise load over the waiting beat.
      if (take || (abort_active && output_full)) begin
        output_write_pointer <= !output_write_pointer;
      end
    end
  end

  (* keep *)
  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      output_select <= '0;
    end else if (output_pop) begin
      output_select <= ~output_select;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!output_full) begin
      output_entry[output_write_pointer] <= {chosen_last, chosen_user, chosen_lane, chosen_keep, chosen_data};
    end
  end

  for (genvar s = 0; s < DATA_SLICES; s++) begin : gen_data_slice
    assign px_tdata[16*s +: 16] = output_select[s] ? output_entry[1][16*s +: 16] : output_entry[0][16*s +: 16];
  end

  assign px_tkeep = output_select[DATA_SLICES] ? output_entry[1][143:128] : output_entry[0][143:128];
  assign px_tid   = output_select[DATA_SLICES+1] ? output_entry[1][145:144] : output_entry[0][145:144];
  assign px_tuser = output_select[DATA_SLICES+1] ? output_entry[1][160:146] : output_entry[0][160:146];
  assign px_tlast = output_select[DATA_SLICES+1] ? output_entry[1][161] : output_entry[0][161];

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      lane_priority <= '1;
    end else if (take) begin
      lane_priority <= lane_priority_next;
    end
  end

  assign px_tvalid = output_valid && rst_n;

  // ==========================================================================
  // Idle and quiet
  // ==========================================================================

  // Both flags leave flops for the trip to replay and core control. The quiet
  // flop also drops for a pixel taken or an image started in the cycle before,
  // the only ways out of the quiet state, so a high flag is never stale.
  logic [LANES-1:0] accepted;
  logic             quiet_now;

  for (genvar k = 0; k < LANES; k++) begin : gen_accepted
    assign accepted[k] = pixel_valid[k] && pixel_ready[k];
  end

  assign quiet_now   = !active && !output_valid && (beat_held == '0);
  assign output_idle = !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_quiet <= 1'b1;
    end else begin
      output_quiet <= quiet_now && (accepted == '0) && !image_cfg_valid;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) output_quiet |-> quiet_now)
    else $error("pixel output holds beats under a high output_quiet");

endmodule
