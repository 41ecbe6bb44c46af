// ============================================================================
// wld_window.sv
// Residual window banks and their port logic
// ============================================================================

module wld_window
  import wld_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   flush,
  input  logic                   image_start,
  input  logic [2:0]             row_last_offset,
  input  logic [7:0]             words_per_row_minus_one,
  input  logic [8:0]             ring_words,

  input  logic [3:0]             read_valid,
  input  logic [3:0][7:0]        read_address,
  input  logic [1:0][1:0]        select_bank,
  input  logic [1:0]             select_carry,
  input  logic [3:0]             read_spare,
  input  logic [1:0]             select_spare,
  input  logic [1:0][2:0]        select_offset,
  output logic [1:0][31:0]       read_pixel,

  input  logic [1:0]             write_valid,
  input  logic [1:0][31:0]       write_pixel,
  input  logic [1:0][1:0]        write_bank,
  input  logic [1:0][7:0]        write_address,
  input  logic [1:0][2:0]        write_offset,
  input  logic [1:0]             write_complete,
  input  logic [1:0]             write_row_end,

  output logic [3:0]             lane_row_done,
  output logic [3:0][7:0]        lane_read_word,
  output logic                   lanes_drained,

  output logic [LANES-1:0]       residual_valid,
  input  logic [LANES-1:0]       residual_ready,
  output logic [LANES-1:0][31:0] residual_pixel,
  output logic [LANES-1:0]       residual_row_last
);

  localparam int FIFO_DEPTH = 4;

  // ==========================================================================
  // Local abort
  // ==========================================================================

  // Abort reaches the whole engine through a deep buffer tree, so the window
  // takes it one cycle late through a register.
  logic flush_local;

  always_ff @(posedge clk) begin
    flush_local <= flush;
  end

  // ==========================================================================
  // Image geometry
  // ==========================================================================

  logic [2:0] last_word_offset;
  logic [7:0] last_word_index;
  logic [8:0] ring_size;

  always_ff @(posedge clk) begin
    if (image_start) begin
      last_word_offset <= row_last_offset;
      last_word_index  <= words_per_row_minus_one;
      ring_size        <= ring_words;
    end
  end

  // ==========================================================================
  // Replay read commands at the pins
  // ==========================================================================

  logic [3:0]      pin_read_valid;
  logic [3:0][7:0] pin_read_address;
  logic [3:0]      replay_capture;
  logic [3:0]      pin_read_spare;
  logic [3:0]      capture_spare;

  logic [1:0][1:0]      select_bank_stage [2];
  logic [1:0]           select_carry_stage [2];
  logic [1:0]           select_spare_stage [2];
  logic [1:0][2:0]      select_offset_stage [2];
  logic [1:0][3:0][7:0] pick_word;
  logic [1:0][3:0]      pick_carry;
  logic [1:0][3:0][7:0] pick_spare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_read_valid <= '0;
      replay_capture <= '0;
    end else begin
      pin_read_valid <= read_valid;
      replay_capture <= pin_read_valid;
    end
    pin_read_spare <= read_spare;
    capture_spare  <= pin_read_spare;
  end

  always_ff @(posedge clk) begin
    pin_read_address       <= read_address;
    select_bank_stage[0]   <= select_bank;
    select_carry_stage[0]  <= select_carry;
    select_spare_stage[0]  <= select_spare;
    select_offset_stage[0] <= select_offset;
    select_bank_stage[1]   <= select_bank_stage[0];
    select_carry_stage[1]  <= select_carry_stage[0];
    select_spare_stage[1]  <= select_spare_stage[0];
    select_offset_stage[1] <= select_offset_stage[0];
  end

  // The last stage holds its select one-hot, so each flop drives one 32-bit
  // lane of the pixel select.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        pick_carry[s][b] <= select_carry_stage[1][s] && select_bank_stage[1][s] == 2'(b);
        for (int k = 0; k < 8; k++) begin
          pick_word[s][b][k]  <= !select_carry_stage[1][s] && !select_spare_stage[1][s]
                              && select_bank_stage[1][s] == 2'(b) && select_offset_stage[1][s] == 3'(k);
          pick_spare[s][b][k] <= select_spare_stage[1][s] && select_bank_stage[1][s] == 2'(b)
                              && select_offset_stage[1][s] == 3'(k);
        end
      end
    end
  end

  // ==========================================================================
  // Word assembly and write hold
  // ==========================================================================

  logic [7:0][31:0] assembly_word;
  logic [7:0][31:0] merged_first;
  logic [7:0][31:0] merged_both;
  logic [7:0][31:0] hold_word [4];
  logic             hold_valid;
  logic [31:0]      hold_first;
  logic [3:0]       hold_write;
  logic [7:0]       hold_address;
  logic             hold_row_end;

  always_comb begin
    merged_first = assembly_word;
    if (write_valid[0]) begin
      merged_first[write_offset[0]] = write_pixel[0];
    end
    merged_both = merged_first;
    if (write_valid[1]) begin
      merged_both[write_offset[1]] = write_pixel[1];
    end
  end

  // The assembly register still holds a completed word in the cycle of its
  // bank write, except for pixel 0 when slot 1 has already started the next
  // word. That one pixel is kept aside.
  always_ff @(posedge clk) begin
    assembly_word <= merged_both;
    hold_first    <= merged_first[0];
    if (write_valid[1] && write_complete[1]) begin
      hold_address <= write_address[1];
      hold_row_end <= write_row_end[1];
    end else begin
      hold_address <= write_address[0];
      hold_row_end <= write_row_end[0];
    end
  end

  // Each bank has its own copy of the split flag, because one flop driving
  // the data pins of all four macros misses setup across the port channel.
  // The keep attribute stops synthesis from merging the copies again.
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic hold_split;

    (* keep *)
    always_ff @(posedge clk) begin
      hold_split <= write_valid[1] && !write_complete[1];
    end

    assign hold_word[b] = {assembly_word[7:1], hold_split ? hold_first : assembly_word[0]};
  end

  // The held word's bank is kept one-hot with its valid folded in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_write <= '0;
    end else begin
      hold_valid <= (write_valid[0] && write_complete[0]) || (write_valid[1] && write_complete[1]);
      for (int b = 0; b < 4; b++) begin
        hold_write[b] <= (write_valid[1] && write_complete[1]) ? write_bank[1] == 2'(b)
                                                               : write_valid[0] && write_complete[0] && write_bank[0] == 2'(b);
      end
    end
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][255:0] bank_read_data;
  logic [3:0]        lane_read_request;
  logic [3:0]        lane_read_grant;
  logic [3:0][7:0]   lane_address;
  logic [3:0][255:0] bank_write_data;

  // A replay read takes its bank over a word write, which then waits in the
  // deferred-write register for a cycle in which its bank has neither a replay
  // read nor another word write. Replay issues no read that would defer a
  // second word while the register is full.
  logic [3:0]       deferred_write;
  logic [7:0]       deferred_address;
  logic [7:0][31:0] deferred_word;
  logic [3:0]       deferred_forward;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_read_grant[b] = 1'b0;
      bank_write[b]      = 1'b0;
      bank_address[b]    = lane_address[b];
      bank_write_data[b] = hold_word[b];
      if (pin_read_valid[b]) begin
        bank_address[b] = pin_read_address[b];
      end else if (hold_write[b]) begin
        bank_write[b]   = 1'b1;
        bank_address[b] = hold_address;
      end else if (deferred_write[b]) begin
        bank_write[b]      = 1'b1;
        bank_address[b]    = deferred_address;
        bank_write_data[b] = deferred_word;
      end else begin
        lane_read_grant[b] = lane_read_request[b];
      end
      bank_enable[b] = pin_read_valid[b] || bank_write[b] || lane_read_grant[b];
    end
  end

  // deferred write
  // A replay read of the deferred word takes it from the register in place
  // of the bank's old contents. Lanes read a bank only when it has no replay
  // read and no write, so never before the deferred word is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_write   <= '0;
      deferred_forward <= '0;
    end else begin
      deferred_write <= (hold_write & pin_read_valid) | (deferred_write & (hold_write | pin_read_valid));
      for (int b = 0; b < 4; b++) begin
        deferred_forward[b] <= pin_read_valid[b]
                            && ((hold_write[b] && pin_read_address[b] == hold_address)
                                || (deferred_write[b] && pin_read_address[b] == deferred_address));
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((hold_write & pin_read_valid) != '0) begin
      deferred_address <= hold_address;
      deferred_word    <= hold_word[0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(deferred_write != '0 && (hold_write & pin_read_valid) != '0))
    else $error("a second window write deferred while one waits");

  wld_sram_256x256 u_residual_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  wld_sram_256x256 u_residual_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  wld_sram_256x256 u_residual_bank2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  wld_sram_256x256 u_residual_bank3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  // ==========================================================================
  // Replay read registers and pixel selects
  // ==========================================================================

  // Each bank's port logic registers the word at the bank's pins and selects
  // there the pixels that each slot and the bank's lane take, so that only
  // 64 bits leave a bank for replay and 32 for its lane. The per-bank selects
  // are kept through synthesis, so the select across banks stays a plain OR
  // of four 64-bit buses away from the pins.
  logic [3:0][7:0]       carry_pick;
  logic [1:0][31:0]      selected;
  (* keep *) logic [3:0][1:0][31:0] port_selected;
  (* keep *) logic [3:0][31:0]      port_lane_pixel;
  logic [3:0][1:0]       lane_offset;
  logic [3:0]            lane_pending;
  logic [3:0]            lane_pending_half;

  // The carry keeps the pixel of the old word that a slot of the same issue
  // selects as carry, else pixel 7. Replay keeps the same choice.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      carry_pick[b] = 8'h80;
      for (int s = 0; s < 2; s++) begin
        if (select_carry_stage[1][s] && select_bank_stage[1][s] == 2'(b)) begin
          carry_pick[b] = 8'd1 << select_offset_stage[1][s];
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_port
    logic [7:0][31:0] replay_word;
    logic [7:0][31:0] replay_spare;
    logic [31:0]      replay_carry;
    logic [31:0]      carry_pixel;
    logic [3:0][31:0] lane_word_data;
    logic [7:0][31:0] capture_word;

    assign capture_word = deferred_forward[b] ? deferred_word : bank_read_data[b];

    always_comb begin
      carry_pixel = '0;
      for (int k = 0; k < 8; k++) begin
        carry_pixel = carry_pixel | (replay_word[k] & {32{carry_pick[b][k]}});
      end
    end

    always_ff @(posedge clk) begin
      if (replay_capture[b] && capture_spare[b]) begin
        replay_spare <= capture_word;
      end else if (replay_capture[b]) begin
        replay_word  <= capture_word;
        replay_carry <= carry_pixel;
      end
    end

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        port_selected[b][s] = replay_carry & {32{pick_carry[s][b]}};
        for (int k = 0; k < 8; k++) begin
          port_selected[b][s] = port_selected[b][s] | (replay_word[k] & {32{pick_word[s][b][k]}})
                                                    | (replay_spare[k] & {32{pick_spare[s][b][k]}});
        end
      end
    end

    // The lane register holds half a word; the lane's pixel leaves the port
    // already selected.
    always_ff @(posedge clk) begin
      if (lane_pending[b]) begin
        lane_word_data <= bank_read_data[b][128 * lane_pending_half[b] +: 128];
      end
    end

    assign port_lane_pixel[b] = lane_word_data[lane_offset[b]];
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      selected[s] = '0;
      for (int b = 0; b < 4; b++) begin
        selected[s] = selected[s] | port_selected[b][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pixel <= selected;
  end

  // ==========================================================================
  // Lane ports
  // ==========================================================================

  logic [3:0][11:0]      rows_written;
  logic [3:0][8:0]       words_written;
  logic [3:0][11:0]      lane_rows;
  logic [3:0][7:0]       lane_base;
  logic [3:0][7:0]       lane_word;
  logic [3:0]            lane_half;
  logic [3:0]            lane_pending_last;
  logic [3:0]            lane_loaded;
  logic [3:0][1:0]       lane_last_offset;
  logic [3:0]            lane_word_row_end;
  logic [3:0]            lane_available;
  logic [3:0]            lane_row_last_half;
  logic [3:0]            lane_last_push;

  logic [3:0][FIFO_DEPTH-1:0][32:0] fifo_data;
  logic [3:0][2:0]                  fifo_read;
  logic [3:0][2:0]                  fifo_write;
  logic [3:0]                       fifo_full;
  logic [3:0]                       fifo_filled;
  logic [3:0]                       fifo_push;
  logic [3:0]                       fifo_pop;
  logic [3:0]                       output_load;
  logic [3:0]                       output_valid;
  logic [3:0][32:0]                 output_data;

  // A lane register holds half a word, so a word is read twice. The second
  // read of the last word of a row is skipped when the row ends in its low
  // half. The next read may be granted in the cycle of the last push,
  // because its data lands a cycle later.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fifo_full[b]          = (fifo_write[b] == {!fifo_read[b][2], fifo_read[b][1:0]});
      fifo_push[b]          = lane_loaded[b] && !fifo_full[b];
      lane_last_push[b]     = fifo_push[b] && (lane_offset[b] == lane_last_offset[b]);
      lane_available[b]     = (rows_written[b] != lane_rows[b]) || (9'(lane_word[b]) < words_written[b]);
      lane_read_request[b]  = (!lane_loaded[b] || lane_last_push[b]) && !lane_pending[b] && lane_available[b];
      lane_address[b]       = lane_base[b] + lane_word[b];
      lane_row_last_half[b] = (lane_word[b] == last_word_index) && (lane_half[b] || !last_word_offset[2]);
      fifo_filled[b]        = (fifo_read[b] != fifo_write[b]);
      output_load[b]        = !output_valid[b] || residual_ready[b];
      fifo_pop[b]           = output_load[b] && fifo_filled[b];
    end
  end

  // write progress
  always_ff @(posedge clk) begin
    if (!rst_n || flush_local || image_start) begin
      rows_written  <= '0;
      words_written <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (hold_write[b] && hold_row_end) begin
          rows_written[b]  <= rows_written[b] + 12'd1;
          words_written[b] <= '0;
        end else if (hold_write[b]) begin
          words_written[b] <= words_written[b] + 9'd1;
        end
      end
    end
  end

  // A row is freed in the cycle its last read is granted, because any write
  // that replay issues from then on reaches the bank at least eight cycles
  // later.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_row_done[b] = lane_read_grant[b] && lane_row_last_half[b];
    end
  end

  // Every word of a row before lane_read_word has been read in full, so
  // replay may overwrite it with the row that takes the same slot.
  assign lane_read_word = lane_word;

  // lane word fetch
  always_ff @(posedge clk) begin
    if (!rst_n || flush_local || image_start) begin
      lane_rows     <= '0;
      lane_base     <= '0;
      lane_word     <= '0;
      lane_half     <= '0;
      lane_pending  <= '0;
      lane_loaded   <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        lane_pending[b] <= lane_read_grant[b];
        if (lane_read_grant[b]) begin
          if (lane_row_last_half[b]) begin
            lane_word[b]     <= '0;
            lane_half[b]     <= 1'b0;
            lane_rows[b]     <= lane_rows[b] + 12'd1;
            if (9'(lane_base[b]) + 9'(last_word_index) + 9'd1 >= ring_size) begin
              lane_base[b] <= '0;
            end else begin
              lane_base[b] <= lane_base[b] + last_word_index + 8'd1;
            end
          end else if (lane_half[b]) begin
            lane_word[b] <= lane_word[b] + 8'd1;
            lane_half[b] <= 1'b0;
          end else begin
            lane_half[b] <= 1'b1;
          end
        end
        if (lane_pending[b]) begin
          lane_loaded[b] <= 1'b1;
        end else if (lane_last_push[b]) begin
          lane_loaded[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      lane_pending_half[b] <= lane_half[b];
      lane_pending_last[b] <= lane_row_last_half[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (lane_pending[b]) begin
        lane_offset[b]       <= '0;
        lane_last_offset[b]  <= lane_pending_last[b] ? last_word_offset[1:0] : 2'd3;
        lane_word_row_end[b] <= lane_pending_last[b];
      end else if (fifo_push[b]) begin
        lane_offset[b] <= lane_offset[b] + 2'd1;
      end
    end
  end

  // lane pixel queues
  // The pointers carry a wrap bit and there is no count, so the lane's ready
  // reaches only the read pointer and the output register.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_local || image_start) begin
      fifo_read  <= '0;
      fifo_write <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (fifo_push[b]) begin
          fifo_write[b] <= fifo_write[b] + 3'd1;
        end
        if (fifo_pop[b]) begin
          fifo_read[b] <= fifo_read[b] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (fifo_push[b]) begin
        fifo_data[b][fifo_write[b][1:0]] <= {lane_word_row_end[b] && (lane_offset[b] == lane_last_offset[b]),
                                        port_lane_pixel[b]};
      end
    end
  end

  // lane output registers
  // Each lane port is driven from flip-flops and the lane answers with a
  // registered ready, so the queue logic of either end stays local.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_local || image_start) begin
      output_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (output_load[b]) begin
          output_valid[b] <= fifo_filled[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (fifo_pop[b]) begin
        output_data[b] <= fifo_data[b][fifo_read[b][1:0]];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      residual_valid[b]    = output_valid[b];
      residual_pixel[b]    = output_data[b][31:0];
      residual_row_last[b] = output_data[b][32];
    end
  end

  // drain flag to replay
  // The flag leaves from a register. It is set only when nothing is granted
  // and no word write follows, so it is never early, only a cycle late.
  logic drained_now;

  assign drained_now = (lane_loaded == '0) && (lane_pending == '0) && (fifo_read == fifo_write)
                    && (output_valid == '0) && !hold_valid
                    && (deferred_write == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_drained <= 1'b1;
    end else begin
      lanes_drained <= drained_now && (lane_read_grant == '0)
                    && !(write_valid[0] && write_complete[0]) && !(write_valid[1] && write_complete[1]);
    end
  end

endmodule
