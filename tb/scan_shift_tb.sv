// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  parameter int  CHAINS        = 17;
  parameter int  CLK_CHAINS    = 16;
  parameter real PERIOD_NS     = 10.0;
  parameter real HCLK_PHASE_NS = 3.0;
  parameter int  MARGIN        = 64;      // cycles shifted beyond twice the longest chain

  localparam int MAX_LENGTH = 4096;
  localparam int MAX_SHIFT  = 2 * MAX_LENGTH + MARGIN;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  /* verilator lint_off PINCONNECTEMPTY */
  buddleia_wld u_design (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (1'b1),
    .ahb_hresetn   (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bs_tdata      (64'd0),
    .bs_tkeep      (8'd0),
    .bs_tlast      (1'b0),
    .bs_tvalid     (1'b0),
    .bs_tready     (),
    .pt_tdata      (64'd0),
    .pt_tlast      (1'b0),
    .pt_tvalid     (1'b0),
    .pt_tready     (),
    .px_tdata      (),
    .px_tkeep      (),
    .px_tid        (),
    .px_tuser      (),
    .px_tlast      (),
    .px_tvalid     (),
    .px_tready     (1'b0),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (6'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Chain list
  // ==========================================================================

  int    lengths [CHAINS];
  string roots   [CHAINS];
  int    shift_cycles;
  bit    list_ok;

  // The list is the scan stage's own report: a header line per chain
  // ("chain 3 clk 1519") followed by its flops, scan_in end first.
  task automatic read_chains();
    string path;
    string line;
    string root;
    int    handle;
    int    chain;
    int    count;
    int    longest;

    list_ok = 1'b1;
    longest = 0;
    foreach (lengths[i]) begin
      lengths[i] = 0;
      roots[i]   = "";
    end

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    end

    while ($fgets(line, handle) > 0) begin
      if (line.len() < 6 || line.substr(0, 5) != "chain ") begin
        continue;
      end
      if ($sscanf(line, "chain %d %s %d", chain, root, count) != 3 || chain < 0 || chain >= CHAINS) begin
        $display("scan_shift_tb: unreadable chain line: %s", line);
        list_ok = 1'b0;
        continue;
      end
      if (lengths[chain] != 0) begin
        $display("scan_shift_tb: chain %0d listed twice", chain);
        list_ok = 1'b0;
      end
      lengths[chain] = count;
      roots[chain]   = root;
    end
    $fclose(handle);

    foreach (lengths[i]) begin
      if (lengths[i] < 1 || lengths[i] > MAX_LENGTH) begin
        $display("scan_shift_tb: chain %0d has length %0d", i, lengths[i]);
        list_ok = 1'b0;
      end
      if (roots[i] != (i < CLK_CHAINS ? "clk" : "hclk")) begin
        $display("scan_shift_tb: chain %0d is on '%s'", i, roots[i]);
        list_ok = 1'b0;
      end
      if (lengths[i] > longest) begin
        longest = lengths[i];
      end
    end
    shift_cycles = 2 * longest + MARGIN;
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A 32-bit xorshift stream per chain, seeded from the chain number
  logic [31:0] state [CHAINS];
  bit          sent  [CHAINS][MAX_SHIFT];

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bit next_bit(int chain);
    logic [31:0] value;

    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[31];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  bit clk_done;
  bit hclk_done;

  // After the n-th rising edge the last flop holds the bit sent before edge
  // n - length + 1. Every scan flop is an SDFH, whose chain output is QN, so
  // the bit comes out inverted when the length is odd.
  task automatic shift_domain(bit on_hclk);
    int first;
    int last;
    bit expected;

    first = on_hclk ? CLK_CHAINS : 0;
    last  = on_hclk ? CHAINS - 1 : CLK_CHAINS - 1;

    for (int chain = first; chain <= last; chain++) begin
      sent[chain][0] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
    end

    for (int edge_count = 1; edge_count <= shift_cycles; edge_count++) begin
      if (on_hclk) begin
        @(negedge hclk);
      end else begin
        @(negedge clk);
      end

      for (int chain = first; chain <= last; chain++) begin
        if (edge_count >= lengths[chain]) begin
          expected = sent[chain][edge_count - lengths[chain]] ^ lengths[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_bad[chain] = edge_count;
            end
            mismatches[chain]++;
          end
        end
        if (edge_count < shift_cycles) begin
          sent[chain][edge_count] = next_bit(chain);
          scan_in[chain] = sent[chain][edge_count];
        end
      end
    end
  endtask

  initial begin
    scan_in   = '0;
    clk_done  = 1'b0;
    hclk_done = 1'b0;
    foreach (state[i]) begin
      state[i]      = 32'h9E37_79B9 ^ (32'(i + 1) * 32'h0101_0101);
      compared[i]   = 0;
      mismatches[i] = 0;
      first_bad[i]  = 0;
    end
    read_chains();
  end

  initial begin
    #1;
    shift_domain(1'b0);
    clk_done = 1'b1;
  end

  initial begin
    #1;
    shift_domain(1'b1);
    hclk_done = 1'b1;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  initial begin
    bit passed;

    #1;
    wait (clk_done && hclk_done);
    passed = list_ok;

    $display("chain  clock  length  shifted  compared  mismatches  first bad  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit    chain_ok;
      string first;

      chain_ok = mismatches[chain] == 0 && compared[chain] == shift_cycles - lengths[chain] + 1;
      passed   = passed && chain_ok;
      first    = mismatches[chain] == 0 ? "-" : $sformatf("%0d", first_bad[chain]);
      $display("%5d  %-5s  %6d  %7d  %8d  %10d  %9s  %s", chain, roots[chain], lengths[chain], shift_cycles,
               compared[chain], mismatches[chain], first, chain_ok ? "pass" : "FAIL");
    end
    $display("%s", passed ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL");
    $finish;
  end

endmodule
