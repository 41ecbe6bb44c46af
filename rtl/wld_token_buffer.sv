// ============================================================================
// wld_token_buffer.sv
// Ping-pong token banks between the passes
// ============================================================================

module wld_token_buffer
  import wld_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        flush,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic [33:0] token_data,

  output logic        lookahead_valid,
  input  logic        lookahead_ready,
  output logic [33:0] lookahead_data,

  output logic        empty
);

  localparam int QUEUE_DEPTH = 4;

  // ==========================================================================
  // Bank state
  // ==========================================================================

  logic       fill_bank;
  logic [7:0] fill_address;
  logic       drain_bank;
  logic [7:0] drain_address;
  logic [1:0] bank_full;
  logic [1:0][7:0] bank_last;

  logic       write_token;
  logic       token_is_end;
  logic       read_token;
  logic       read_last;
  logic       read_returning;

  logic [QUEUE_DEPTH-1:0][33:0] queue_data;
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_write;
  logic [2:0]                   queue_count;

  assign token_is_end = (token_data[33:32] == TOKEN_CONTROL) && (token_data[31:28] == CONTROL_END);

  // Tokens are accepted and dropped during an abort so that pass 1 can drain.
  assign token_ready = flush || !bank_full[fill_bank];
  assign write_token = token_valid && !flush && !bank_full[fill_bank];

  assign read_token = bank_full[drain_bank] && !flush
                   && (3'(queue_count) + 3'(read_returning) < 3'(QUEUE_DEPTH));
  assign read_last  = (drain_address == bank_last[drain_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_bank     <= 1'b0;
      fill_address  <= '0;
      drain_bank    <= 1'b0;
      drain_address <= '0;
      bank_full     <= '0;
    end else begin
      if (write_token) begin
        if (token_is_end || fill_address == 8'd255) begin
          bank_full[fill_bank] <= 1'b1;
          bank_last[fill_bank] <= fill_address;
          fill_bank            <= !fill_bank;
          fill_address         <= '0;
        end else begin
          fill_address <= fill_address + 8'd1;
        end
      end
      if (read_token) begin
        if (read_last) begin
          bank_full[drain_bank] <= 1'b0;
          drain_bank            <= !drain_bank;
          drain_address         <= '0;
        end else begin
          drain_address <= drain_address + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][33:0] bank_read_data;

  // A bank is written only while it is not full and read only while it is, so
  // the two sides never meet on one port.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]   = write_token && (fill_bank == 1'(b));
      bank_enable[b]  = bank_write[b] || (read_token && drain_bank == 1'(b));
      bank_address[b] = bank_write[b] ? fill_address : drain_address;
    end
  end

  wld_sram_256x34 u_token_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (token_data),
    .read_data    (bank_read_data[0])
  );

  wld_sram_256x34 u_token_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (token_data),
    .read_data    (bank_read_data[1])
  );

  // ==========================================================================
  // Lookahead queue
  // ==========================================================================

  logic returning_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= read_token;
    end
  end

  always_ff @(posedge clk) begin
    returning_bank <= drain_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (read_returning) begin
        queue_write <= queue_write + 2'd1;
      end
      if (lookahead_valid && lookahead_ready) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(read_returning) - 3'(lookahead_valid && lookahead_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      queue_data[queue_write] <= bank_read_data[returning_bank];
    end
  end

  assign lookahead_valid = (queue_count != '0);
  assign lookahead_data  = queue_data[queue_read];
  assign empty           = (bank_full == '0) && (fill_address == '0) && (queue_count == '0) && !read_returning;

endmodule
