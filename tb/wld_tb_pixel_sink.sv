// ============================================================================
// wld_tb_pixel_sink.sv
// Pixel stream sink, checker and row timer
// ============================================================================

module wld_tb_pixel_sink #(
  parameter real DRIVE_DELAY_NS = 0.2,
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic [1:0]   tid,
  input  logic [14:0]  tuser,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  // Outputs change a short delay after the clock edge, so no simulator samples them on the edge that drives them.
  logic tready_q;

  assign #(DRIVE_DELAY_NS) tready = tready_q;

  typedef logic [167:0] beat_t;

  beat_t  expected [LANES][$];
  longint row_start [longint];
  longint cycle;
  int     ready_low_percent;
  bit     hold_ready_low;
  int     ready_hold_low;
  bit     strict;
  int     received;
  int     mismatches;
  int     unexpected;
  int     protocol_errors;
  int     lane_image [LANES];
  int     lane_row [LANES];
  bit     lane_row_open [LANES];
  bit     was_stalled;
  beat_t  stalled_beat;

  initial begin
    tready_q = 1'b0;
    cycle = 0;
    ready_low_percent = 0;
    hold_ready_low = 1'b0;
    ready_hold_low = 0;
    strict = 1'b1;
    received = 0;
    mismatches = 0;
    unexpected = 0;
    protocol_errors = 0;
    was_stalled = 1'b0;
    stalled_beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_image[lane] = 0;
      lane_row[lane] = -1;
      lane_row_open[lane] = 1'b0;
    end
  end

  // Expectation control
  task automatic expect_beat(input int lane, input beat_t beat);
    expected[lane].push_back(beat);
  endtask

  task automatic clear();
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
      lane_image[lane] = 0;
      lane_row[lane] = -1;
      lane_row_open[lane] = 1'b0;
    end
    row_start.delete();
    received = 0;
  endtask

  function automatic int outstanding();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += expected[lane].size();
    end
    return total;
  endfunction

  function automatic longint row_key(input int image, input int row);
    return longint'(image) * 65536 + longint'(row);
  endfunction

  // Beat comparison
  // Bytes outside tkeep are not compared, every other field is.
  function automatic bit beat_matches(input beat_t got, input beat_t want);
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (want[128 + byte_index] && got[8*byte_index +: 8] !== want[8*byte_index +: 8]) begin
        return 1'b0;
      end
    end
    return got[167:128] === want[167:128];
  endfunction

  // Ready pattern
  always @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      ready_hold_low <= 0;
    end else if (hold_ready_low) begin
      tready_q <= 1'b0;
    end else if (ready_low_percent == 0) begin
      tready_q <= 1'b1;
    end else if (ready_hold_low != 0) begin
      tready_q <= 1'b0;
      ready_hold_low <= ready_hold_low - 1;
    end else if ($urandom_range(99) < ready_low_percent) begin
      tready_q <= 1'b0;
      ready_hold_low <= $urandom_range(6);
    end else begin
      tready_q <= 1'b1;
    end
  end

  // Beat checks
  always @(posedge clk) begin
    beat_t got;
    int    lane;
    int    row;

    cycle <= cycle + 1;
    got = {2'b00, tid, 1'b0, tuser, 3'b000, tlast, tkeep, tdata};

    if (rst_n && was_stalled && (!tvalid || got !== stalled_beat)) begin
      protocol_errors <= protocol_errors + 1;
      $display("BENCH ERROR px_ beat changed or withdrawn before px_tready at cycle %0d", cycle);
    end
    was_stalled <= rst_n && tvalid && !tready_q;
    stalled_beat <= got;

    if (rst_n && tvalid && tready_q) begin
      lane = int'(tid);
      row = int'(tuser[13:0]);
      received <= received + 1;

      if (!lane_row_open[lane]) begin
        if (lane_row[lane] >= 0 && row <= lane_row[lane]) begin
          lane_image[lane] = lane_image[lane] + 1;
        end
        lane_row[lane] = row;
        if (!row_start.exists(row_key(lane_image[lane], row))) begin
          row_start[row_key(lane_image[lane], row)] = cycle;
        end
      end
      lane_row_open[lane] = !tlast;

      if (expected[lane].size() == 0) begin
        if (strict) begin
          unexpected <= unexpected + 1;
          $display("BENCH ERROR unexpected px_ beat lane %0d row %0d at cycle %0d", lane, row, cycle);
        end
      end else begin
        beat_t want;
        want = expected[lane].pop_front();
        if (strict && !beat_matches(got, want)) begin
          mismatches <= mismatches + 1;
          if (mismatches < 8) begin
            $display("BENCH ERROR px_ lane %0d row %0d at cycle %0d", lane, row, cycle);
            $display("  got  %h", got);
            $display("  want %h", want);
          end
        end
      end
    end
  end

endmodule
