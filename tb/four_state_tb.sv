// ============================================================================
// four_state_tb.sv
// Unknown-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_RESET_NS    = 15.0;  // 16 clk cycles
  localparam int  HOST_RESET_EDGES = 6;
  localparam int  SETTLE_EDGES     = 4;
  localparam int  CORE_OUTPUTS     = 10;
  localparam int  HOST_OUTPUTS     = 3;

  // Index of every core control output, and those held low in reset
  localparam int  BS_TREADY     = 0;
  localparam int  PT_TREADY     = 1;
  localparam int  PX_TVALID     = 2;
  localparam int  PX_TLAST      = 3;
  localparam int  M_AXI_AWVALID = 4;
  localparam int  M_AXI_WVALID  = 5;
  localparam int  M_AXI_WLAST   = 6;
  localparam int  M_AXI_BREADY  = 7;
  localparam int  M_AXI_ARVALID = 8;
  localparam int  M_AXI_RREADY  = 9;
  localparam logic [CORE_OUTPUTS-1:0] LOW_IN_RESET = 10'b11_1011_0111;

  localparam int  AHB_HREADYOUT = 0;
  localparam int  AHB_HRESP     = 1;
  localparam int  IRQ           = 2;

  int             run_cycles;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         scan_en;
  logic         scan_mode;

  logic [63:0]  bs_tdata;
  logic [7:0]   bs_tkeep;
  logic         bs_tlast;
  logic         bs_tvalid;
  wire          bs_tready;

  logic [63:0]  pt_tdata;
  logic         pt_tlast;
  logic         pt_tvalid;
  wire          pt_tready;

  /* verilator lint_off UNUSEDSIGNAL */
  wire  [127:0] px_tdata;
  wire  [15:0]  px_tkeep;
  wire  [1:0]   px_tid;
  wire  [14:0]  px_tuser;
  /* verilator lint_on UNUSEDSIGNAL */
  wire          px_tlast;
  wire          px_tvalid;
  logic         px_tready;

  /* verilator lint_off UNUSEDSIGNAL */
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  /* verilator lint_on UNUSEDSIGNAL */
  wire          m_axi_awvalid;
  logic         m_axi_awready;
  /* verilator lint_off UNUSEDSIGNAL */
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  /* verilator lint_on UNUSEDSIGNAL */
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  wire          m_axi_bready;
  /* verilator lint_off UNUSEDSIGNAL */
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  /* verilator lint_on UNUSEDSIGNAL */
  wire          m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  wire          m_axi_rready;

  logic         ahb_hsel;
  logic [5:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  /* verilator lint_off UNUSEDSIGNAL */
  wire  [31:0]  ahb_hrdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         ahb_hresetn;
  wire          irq;

  buddleia_wld u_dut (.*);

  // ==========================================================================
  // Idle environment
  // ==========================================================================

  initial begin
    scan_en       = 1'b0;
    scan_mode     = 1'b0;

    bs_tdata      = '0;
    bs_tkeep      = '0;
    bs_tlast      = 1'b0;
    bs_tvalid     = 1'b0;
    pt_tdata      = '0;
    pt_tlast      = 1'b0;
    pt_tvalid     = 1'b0;
    px_tready     = 1'b1;

    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;
    m_axi_bresp   = 2'b00;
    m_axi_bvalid  = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rdata   = '0;
    m_axi_rresp   = 2'b00;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;

    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'b010;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The 0.937 ns period is split 0.468 + 0.469 to stay on the 1 ps grid
  initial begin
    clk = 1'b0;
    forever begin
      #0.468 clk = 1'b1;
      #0.469 clk = 1'b0;
    end
  end

  // Start hclk 0.8 ns late so that no edge of the two clocks coincides at start
  initial begin
    hclk = 1'b0;
    #0.8;
    forever begin
      hclk = 1'b1;
      #1.25 hclk = 1'b0;
      #1.25;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit core_in_reset;
  bit core_running;
  bit host_in_reset;
  bit host_running;

  initial begin
    rst_n = 1'b0;
    #CORE_RESET_NS;
    rst_n = 1'b1;
  end

  // The synchronized reset may end at the third edge after release, so the
  // in-reset values are checked up to the second
  initial begin
    @(posedge clk);
    core_in_reset = 1'b1;
    wait (rst_n);
    repeat (2) @(posedge clk);
    core_in_reset = 1'b0;
    repeat (SETTLE_EDGES - 2) @(posedge clk);
    core_running = 1'b1;
  end

  // Release shortly after an hclk edge, as a synchronous reset
  initial begin
    ahb_hresetn = 1'b0;
    @(posedge hclk);
    host_in_reset = 1'b1;
    repeat (HOST_RESET_EDGES - 1) @(posedge hclk);
    #0.1;
    host_in_reset = 1'b0;
    ahb_hresetn   = 1'b1;
    @(posedge hclk);
    host_running = 1'b1;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  wire [CORE_OUTPUTS-1:0] core_outputs = {
    m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wlast, m_axi_wvalid,
    m_axi_awvalid, px_tlast, px_tvalid, pt_tready, bs_tready
  };
  wire [HOST_OUTPUTS-1:0] host_outputs = {irq, ahb_hresp, ahb_hreadyout};

  function automatic string output_name(int index);
    case (index)
      BS_TREADY:                    return "bs_tready";
      PT_TREADY:                    return "pt_tready";
      PX_TVALID:                    return "px_tvalid";
      PX_TLAST:                     return "px_tlast";
      M_AXI_AWVALID:                return "m_axi_awvalid";
      M_AXI_WVALID:                 return "m_axi_wvalid";
      M_AXI_WLAST:                  return "m_axi_wlast";
      M_AXI_BREADY:                 return "m_axi_bready";
      M_AXI_ARVALID:                return "m_axi_arvalid";
      M_AXI_RREADY:                 return "m_axi_rready";
      CORE_OUTPUTS + AHB_HREADYOUT: return "ahb_hreadyout";
      CORE_OUTPUTS + AHB_HRESP:     return "ahb_hresp";
      default:                      return "irq";
    endcase
  endfunction

  int       failures;
  int       core_cycles;
  int       host_cycles;
  int       misses     [CORE_OUTPUTS + HOST_OUTPUTS];
  real      first_miss [CORE_OUTPUTS + HOST_OUTPUTS];

  // Print the first few misses of each output and count the rest
  task automatic report_miss(int index, string kind, logic value);
    if (misses[index] == 0) begin
      first_miss[index] = $realtime;
    end
    if (misses[index] < 4) begin
      $display("four_state: %t %s %s (%b)", $realtime, output_name(index), kind, value);
    end
    misses[index] = misses[index] + 1;
    failures      = failures + 1;
  endtask

  // Core outputs are sampled mid-cycle, at the falling edge of clk
  always @(negedge clk) begin
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (core_in_reset && LOW_IN_RESET[i] && core_outputs[i] !== 1'b0) begin
        report_miss(i, "not low in reset", core_outputs[i]);
      end else if (core_running && $isunknown(core_outputs[i])) begin
        report_miss(i, "unknown", core_outputs[i]);
      end
    end
    if (core_running) begin
      core_cycles <= core_cycles + 1;
    end
  end

  always @(negedge hclk) begin
    if (host_in_reset && ahb_hreadyout !== 1'b1) begin
      report_miss(CORE_OUTPUTS + AHB_HREADYOUT, "not high in reset", ahb_hreadyout);
    end
    if (host_in_reset && irq !== 1'b0) begin
      report_miss(CORE_OUTPUTS + IRQ, "not low in reset", irq);
    end
    if (host_running) begin
      for (int i = 0; i < HOST_OUTPUTS; i++) begin
        if ($isunknown(host_outputs[i])) begin
          report_miss(CORE_OUTPUTS + i, "unknown", host_outputs[i]);
        end
      end
      host_cycles <= host_cycles + 1;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 600;
    end
    wait (core_running && host_running);
    repeat (run_cycles) @(posedge clk);
    #0.5;

    $display("four_state: core reset %.3f ns, host reset %0d hclk edges", CORE_RESET_NS, HOST_RESET_EDGES);
    $display("four_state: %0d clk and %0d hclk cycles checked", core_cycles, host_cycles);
    for (int i = 0; i < CORE_OUTPUTS + HOST_OUTPUTS; i++) begin
      if (misses[i] > 0) begin
        $display("four_state: %-14s %4d misses from %.3f ns", output_name(i), misses[i], first_miss[i]);
      end
    end

    if (failures == 0 && core_cycles >= run_cycles && host_cycles > 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
