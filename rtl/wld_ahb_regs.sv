// ============================================================================
// wld_ahb_regs.sv
// AHB-Lite register file and interrupt
// ============================================================================

module wld_ahb_regs (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [5:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // Crossing
  output logic        host_start,
  output logic        host_abort,
  output logic [31:0] spill_base,
  output logic [19:0] spill_pitch,
  input  logic        core_reset_seen,
  input  logic        status_busy,
  input  logic        status_start_pending,
  input  logic        status_aborting,
  input  logic        host_event_valid,
  input  logic [3:0]  host_event_kinds,
  input  logic [3:0]  host_event_count,
  input  logic [3:0]  host_error_code,
  input  logic [1:0]  host_error_resp,
  input  logic [2:0]  host_software_reason
);

  // ==========================================================================
  // Register offsets and constants
  // ==========================================================================

  localparam logic [3:0]  OFFSET_ID              = 4'h0;
  localparam logic [3:0]  OFFSET_COMMAND         = 4'h1;
  localparam logic [3:0]  OFFSET_STATUS          = 4'h2;
  localparam logic [3:0]  OFFSET_IRQ_STATUS      = 4'h3;
  localparam logic [3:0]  OFFSET_IRQ_ENABLE      = 4'h4;
  localparam logic [3:0]  OFFSET_SPILL_BASE      = 4'h5;
  localparam logic [3:0]  OFFSET_SPILL_PITCH     = 4'h6;
  localparam logic [3:0]  OFFSET_ERROR_CODE      = 4'h7;
  localparam logic [3:0]  OFFSET_SOFTWARE_REASON = 4'h8;
  localparam logic [3:0]  OFFSET_IMAGE_COUNT     = 4'h9;

  localparam logic [31:0] ENGINE_ID              = 32'h574C_4401;
  localparam logic [2:0]  SIZE_WORD              = 3'b010;

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  // Every transfer takes one wait state, in which the write data is checked
  // and the response registered, so no port path is combinational.
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CHECK,
    PHASE_OKAY,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic       address_phase;
  logic       data_write;
  logic [3:0] data_offset;
  logic       data_size_ok;
  logic       command_bits;
  logic       command_rejected;
  logic       transfer_error;
  logic       write_accepted;

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];

  // START is refused while one waits, START and ABORT while the core is in reset
  assign command_bits     = ahb_hwdata[0] || ahb_hwdata[1];
  assign command_rejected = (command_bits && core_reset_seen) || (ahb_hwdata[0] && status_start_pending);
  assign transfer_error   = !data_size_ok || (data_write && data_offset == OFFSET_COMMAND && command_rejected);
  assign write_accepted   = phase == PHASE_CHECK && data_write && !transfer_error;

  always_comb begin
    case (phase)
      PHASE_CHECK:       phase_next = transfer_error ? PHASE_ERROR_FIRST : PHASE_OKAY;
      PHASE_ERROR_FIRST: phase_next = PHASE_ERROR_SECOND;
      default:           phase_next = address_phase ? PHASE_CHECK : PHASE_IDLE;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      phase         <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      phase         <= phase_next;
      ahb_hreadyout <= phase_next != PHASE_CHECK && phase_next != PHASE_ERROR_FIRST;
      ahb_hresp     <= phase_next == PHASE_ERROR_FIRST || phase_next == PHASE_ERROR_SECOND;
    end
  end

  // Misaligned or narrow transfers get ERROR
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      data_write   <= ahb_hwrite;
      data_offset  <= ahb_haddr[5:2];
      data_size_ok <= ahb_hsize == SIZE_WORD && ahb_haddr[1:0] == 2'b00;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [3:0]  irq_status;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [27:0] spill_base_field;
  logic [15:0] spill_pitch_field;
  logic [5:0]  error_code;
  logic [2:0]  software_reason;
  logic [15:0] image_count;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_set;

  // An event sets its bit even when a clear of it lands in the same cycle
  assign irq_clear       = (write_accepted && data_offset == OFFSET_IRQ_STATUS) ? ahb_hwdata[3:0] : 4'd0;
  assign irq_set         = host_event_valid ? host_event_kinds : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_accepted && data_offset == OFFSET_IRQ_ENABLE) ? ahb_hwdata[3:0] : irq_enable;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      irq_status        <= 4'd0;
      irq_enable        <= 4'd0;
      spill_base_field  <= 28'd0;
      spill_pitch_field <= 16'd0;
      error_code        <= 6'd0;
      software_reason   <= 3'd0;
      image_count       <= 16'd0;
      irq               <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);

      if (write_accepted && data_offset == OFFSET_SPILL_BASE) begin
        spill_base_field <= ahb_hwdata[31:4];
      end

      if (write_accepted && data_offset == OFFSET_SPILL_PITCH) begin
        spill_pitch_field <= ahb_hwdata[19:4];
      end

      if (host_event_valid) begin
        image_count <= image_count + {12'd0, host_event_count};
      end

      if (host_event_valid && host_event_kinds[1]) begin
        error_code <= {host_error_resp, host_error_code};
      end

      if (host_event_valid && host_event_kinds[2]) begin
        software_reason <= host_software_reason;
      end
    end
  end

  assign spill_base  = {spill_base_field, 4'd0};
  assign spill_pitch = {spill_pitch_field, 4'd0};

  // Command pulses to the crossing
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      host_start <= 1'b0;
      host_abort <= 1'b0;
    end else begin
      host_start <= write_accepted && data_offset == OFFSET_COMMAND && ahb_hwdata[0];
      host_abort <= write_accepted && data_offset == OFFSET_COMMAND && ahb_hwdata[1];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (data_offset)
      OFFSET_ID:              read_value = ENGINE_ID;
      OFFSET_STATUS:          read_value = {28'd0, status_aborting, core_reset_seen, status_start_pending, status_busy};
      OFFSET_IRQ_STATUS:      read_value = {28'd0, irq_status};
      OFFSET_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
      OFFSET_SPILL_BASE:      read_value = spill_base;
      OFFSET_SPILL_PITCH:     read_value = {12'd0, spill_pitch};
      OFFSET_ERROR_CODE:      read_value = {26'd0, error_code};
      OFFSET_SOFTWARE_REASON: read_value = {29'd0, software_reason};
      OFFSET_IMAGE_COUNT:     read_value = {16'd0, image_count};
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (phase == PHASE_CHECK && !data_write && !transfer_error) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
