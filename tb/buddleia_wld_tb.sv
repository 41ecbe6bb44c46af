// ============================================================================
// buddleia_wld_tb.sv
// Self-checking top-level testbench of the decode engine
// ============================================================================

module buddleia_wld_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  parameter int  LANES             = 4;
  parameter int  CORE_RESET_CYCLES = 16;      // rst_n minimum, clk cycles
  parameter int  AHB_RESET_CYCLES  = 6;       // ahb_hresetn minimum, hclk cycles
  parameter real HCLK_PERIOD_NS    = 2.5;
  parameter real HCLK_PHASE_NS     = 0.731;
  parameter int  MEMORY_LATENCY    = 32;
  parameter int  SWEEP_CYCLES      = 24;      // clk cycles covered after a start or a done
  parameter int  ABORT_HCLK_DELAY  = 9;       // hclk edges from the sweep's reference to the ABORT write
  parameter int  ABORT_LEAD_STEPS  = 16;      // bs_ release points swept, each at three hclk phases
  parameter int  WATCHDOG_US       = 3000;
  parameter real DRIVE_DELAY_NS    = 0.2;     // inputs change this long after their clock edge

  localparam logic [5:0] REG_ID              = 6'h00;
  localparam logic [5:0] REG_COMMAND         = 6'h04;
  localparam logic [5:0] REG_STATUS          = 6'h08;
  localparam logic [5:0] REG_IRQ_STATUS      = 6'h0C;
  localparam logic [5:0] REG_IRQ_ENABLE      = 6'h10;
  localparam logic [5:0] REG_SPILL_BASE      = 6'h14;
  localparam logic [5:0] REG_SPILL_PITCH     = 6'h18;
  localparam logic [5:0] REG_ERROR_CODE      = 6'h1C;
  localparam logic [5:0] REG_SOFTWARE_REASON = 6'h20;
  localparam logic [5:0] REG_IMAGE_COUNT     = 6'h24;

  localparam logic [31:0] ENGINE_ID      = 32'h574C_4401;
  localparam logic [31:0] COMMAND_START  = 32'h1;
  localparam logic [31:0] COMMAND_ABORT  = 32'h2;
  localparam int          STATUS_BUSY    = 0;
  localparam int          STATUS_PENDING = 1;
  localparam int          STATUS_RESET   = 2;
  localparam int          STATUS_ABORTING = 3;
  localparam int          IRQ_DONE       = 0;
  localparam int          IRQ_ERROR      = 1;
  localparam int          IRQ_SOFTWARE   = 2;
  localparam int          IRQ_ABORTED    = 3;

  localparam string CASE_FOLDER  = "tests/cases";
  localparam string CLEAN_CASE   = "cache_run";       // short clean image after each upset
  localparam string TRAFFIC_CASE = "natural_small";   // side-image reads
  localparam string SPILL_CASE   = "width_682";       // spill writes and far reads
  localparam string FAR_CASE     = "far_window_2048";  // long far copies past a full window
  localparam string SWEEP_CASE   = "plain_24x6";       // victim and clean image of every sweep step
  localparam string SOFTWARE_CASE = "cache_11";        // software-path image ahead of a queued START
  localparam string STARTS_CASE  = "image_starts";     // small images back to back, also with late lanes
  localparam string BOUNDARY_CASE = "cache_between_images";  // two images for the abort at their boundary
  localparam string PALETTE_CASE = "palette_tiny";     // clean palette images after a bad PALETTE record
  localparam string QUEUED_CASE  = "spill_queued";     // spilling image queued behind a held one

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   ahb_hresetn;
  real    clk_period_ns;
  longint cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.937;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The hclk edges are offset from clk on purpose, so the two clocks never line up at the start.
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design and link partners
  // ==========================================================================

  logic         scan_en;
  logic         scan_mode;

  logic [63:0]  bs_tdata;
  logic [7:0]   bs_tkeep;
  logic         bs_tlast;
  logic         bs_tvalid;
  logic         bs_tready;

  logic [63:0]  pt_tdata;
  logic [0:0]   pt_tkeep;
  logic         pt_tlast;
  logic         pt_tvalid;
  logic         pt_tready;

  logic [127:0] px_tdata;
  logic [15:0]  px_tkeep;
  logic [1:0]   px_tid;
  logic [14:0]  px_tuser;
  logic         px_tlast;
  logic         px_tvalid;
  logic         px_tready;

  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         ahb_hsel;
  logic [5:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  buddleia_wld dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .bs_tdata      (bs_tdata),
    .bs_tkeep      (bs_tkeep),
    .bs_tlast      (bs_tlast),
    .bs_tvalid     (bs_tvalid),
    .bs_tready     (bs_tready),
    .pt_tdata      (pt_tdata),
    .pt_tlast      (pt_tlast),
    .pt_tvalid     (pt_tvalid),
    .pt_tready     (pt_tready),
    .px_tdata      (px_tdata),
    .px_tkeep      (px_tkeep),
    .px_tid        (px_tid),
    .px_tuser      (px_tuser),
    .px_tlast      (px_tlast),
    .px_tvalid     (px_tvalid),
    .px_tready     (px_tready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresetn   (ahb_hresetn),
    .irq           (irq)
  );

  wld_tb_stream_source #(.DATA_BITS(64), .KEEP_BITS(8)) u_bs_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (bs_tdata),
    .tkeep  (bs_tkeep),
    .tlast  (bs_tlast),
    .tvalid (bs_tvalid),
    .tready (bs_tready)
  );

  wld_tb_stream_source #(.DATA_BITS(64), .KEEP_BITS(1)) u_pt_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (pt_tdata),
    .tkeep  (pt_tkeep),
    .tlast  (pt_tlast),
    .tvalid (pt_tvalid),
    .tready (pt_tready)
  );

  wld_tb_pixel_sink #(.LANES(LANES)) u_px_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (px_tdata),
    .tkeep  (px_tkeep),
    .tid    (px_tid),
    .tuser  (px_tuser),
    .tlast  (px_tlast),
    .tvalid (px_tvalid),
    .tready (px_tready)
  );

  wld_tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  wld_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors;

  initial begin
    errors = 0;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 60) begin
      $display("BENCH ERROR %s (%0t)", message, $time);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_px_sink.mismatches + u_px_sink.unexpected + u_px_sink.protocol_errors
         + u_memory.errors + u_ahb.protocol_errors;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Port rules in reset
  // ==========================================================================

  // The first edge of a reset is not judged, because the outputs have had no edge to act on it yet.
  // One report per reset pulse is enough
  int core_reset_edges;
  int ahb_reset_edges;
  bit reset_fault_seen;

  initial begin
    core_reset_edges = 0;
    ahb_reset_edges = 0;
    reset_fault_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      core_reset_edges <= 0;
      reset_fault_seen <= 1'b0;
    end else begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 1 && !reset_fault_seen && (bs_tready || pt_tready || px_tvalid || m_axi_awvalid || m_axi_wvalid
                                    || m_axi_arvalid || m_axi_bready || m_axi_rready)) begin
        fail($sformatf("clk-domain handshake output high in reset: bs_tready %b pt_tready %b px_tvalid %b awvalid %b wvalid %b arvalid %b bready %b rready %b",
                       bs_tready, pt_tready, px_tvalid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready,
                       m_axi_rready));
        reset_fault_seen <= 1'b1;
      end
    end
  end

  // Neither read nor write responses ever wait on the engine once the core is out of reset.
  int core_run_edges;

  initial begin
    core_run_edges = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_run_edges <= 0;
    end else begin
      core_run_edges <= core_run_edges + 1;
      if (core_run_edges >= 4 && (!m_axi_bready || !m_axi_rready)) begin
        fail($sformatf("m_axi_bready %b, m_axi_rready %b outside reset", m_axi_bready, m_axi_rready));
      end
    end
  end

  always @(posedge hclk) begin
    if (ahb_hresetn) begin
      ahb_reset_edges <= 0;
    end else begin
      ahb_reset_edges <= ahb_reset_edges + 1;
      if (ahb_reset_edges >= 1 && irq) begin
        fail("irq high in ahb_hresetn reset");
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] irq_enable_shadow;

  initial begin
    irq_enable_shadow = '0;
  end

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    u_ahb.access(1'b1, address, data, unused);
    if (address == REG_IRQ_ENABLE) begin
      irq_enable_shadow = data & 32'hF;
    end
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    u_ahb.access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: offset %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic command(input logic [31:0] value, output bit error);
    u_ahb.write(REG_COMMAND, value, error);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) begin
      @(posedge hclk);
    end
  endtask

  // Interrupt line against the status it is made of
  task automatic check_irq_line_body(input string what);
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic        line;
    reg_read(REG_IRQ_STATUS, first_read);
    wait_hclk(3);
    line = irq;
    reg_read(REG_IRQ_STATUS, second_read);
    if (first_read == second_read && line !== |(second_read[3:0] & irq_enable_shadow[3:0])) begin
      fail($sformatf("%s: irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, line, second_read, irq_enable_shadow));
    end
  endtask

  // Idle engine, as seen in STATUS
  task automatic wait_idle_body(input int bound, input string what, output bit idle);
    logic [31:0] status;
    longint      limit;
    limit = cycle + bound;
    idle = 1'b0;
    while (cycle < limit) begin
      reg_read(REG_STATUS, status);
      if (status[3:0] == 4'd0) begin
        idle = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: engine not idle after %0d cycles, STATUS %h", what, bound, status));
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef struct {
    int         width;
    int         height;
    int         coded_width;
    int         palette_size;
    int         transform_count;
    logic [7:0] transform_types;
    int         cache_bits;
    int         bs_words;
    bit         header_seen;
  } image_t;

  string        case_name;
  logic [31:0]  meta [13];
  logic [67:0]  pt_words [$];
  logic [75:0]  bs_words [$];
  logic [167:0] px_beats [$];
  logic [27:0]  shared_beat [$];
  logic [127:0] shared_data [$];
  image_t       images [$];
  logic [167:0] scratch_values [$];
  logic [27:0]  scratch_address [$];

  // Reads one $readmemh-style file: values, with @ lines giving 16-byte addresses
  task automatic read_hex(input string path, output bit found);
    int           file;
    int           status;
    string        line;
    logic [167:0] value;
    logic [27:0]  address;
    scratch_values.delete();
    scratch_address.delete();
    address = '0;
    file = $fopen(path, "r");
    found = (file != 0);
    if (!found) begin
      return;
    end
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      while (line.len() != 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"
                                 || line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) begin
        continue;
      end
      if (line[0] == "@") begin
        status = $sscanf(line.substr(1, line.len() - 1), "%h", value);
        address = value[27:0];
      end else begin
        status = $sscanf(line, "%h", value);
        if (status != 1) begin
          fail($sformatf("unreadable line '%s' in %s", line, path));
        end
        scratch_values.push_back(value);
        scratch_address.push_back(address);
        address = address + 28'd1;
      end
    end
    $fclose(file);
  endtask

  task automatic load_case_body(input string name, output bit ok);
    bit    found;
    string folder;
    folder = {CASE_FOLDER, "/", name};
    case_name = name;
    ok = 1'b0;

    read_hex({folder, "/meta.hex"}, found);
    if (!found || scratch_values.size() < 12) begin
      fail($sformatf("case %s is missing (no %s/meta.hex with 12 values)", name, folder));
      return;
    end
    for (int index = 0; index < 12; index++) begin
      meta[index] = scratch_values[index][31:0];
    end
    meta[12] = (scratch_values.size() > 12) ? scratch_values[12][31:0] : 32'd0;

    read_hex({folder, "/pt.hex"}, found);
    pt_words.delete();
    foreach (scratch_values[index]) begin
      pt_words.push_back(scratch_values[index][67:0]);
    end
    if (!found || pt_words.size() != int'(meta[0])) begin
      fail($sformatf("case %s: pt.hex holds %0d words, meta.hex says %0d", name, pt_words.size(), meta[0]));
      return;
    end

    read_hex({folder, "/bs.hex"}, found);
    bs_words.delete();
    foreach (scratch_values[index]) begin
      bs_words.push_back(scratch_values[index][75:0]);
    end
    if (!found || bs_words.size() != int'(meta[1])) begin
      fail($sformatf("case %s: bs.hex holds %0d words, meta.hex says %0d", name, bs_words.size(), meta[1]));
      return;
    end

    read_hex({folder, "/px.hex"}, found);
    px_beats.delete();
    foreach (scratch_values[index]) begin
      px_beats.push_back(scratch_values[index]);
    end
    if (!found || px_beats.size() != int'(meta[2])) begin
      fail($sformatf("case %s: px.hex holds %0d beats, meta.hex says %0d", name, px_beats.size(), meta[2]));
      return;
    end

    read_hex({folder, "/shared.hex"}, found);
    shared_beat.delete();
    shared_data.delete();
    foreach (scratch_values[index]) begin
      shared_beat.push_back(scratch_address[index]);
      shared_data.push_back(scratch_values[index][127:0]);
    end
    if (int'(meta[11]) != 0 && (!found || shared_data.size() != int'(meta[11]))) begin
      fail($sformatf("case %s: shared.hex holds %0d words, meta.hex says %0d", name, shared_data.size(), meta[11]));
      return;
    end

    parse_images();
    if (images.size() != int'(meta[3])) begin
      fail($sformatf("case %s: pt.hex holds %0d images, meta.hex says %0d", name, images.size(), meta[3]));
      return;
    end
    ok = 1'b1;
  endtask

  // Image headers, from the IMAGE record that opens each image of the table stream
  task automatic parse_images();
    int index;
    int image_index;
    images.delete();
    index = 0;
    while (index < pt_words.size()) begin
      image_t      image;
      logic [63:0] header;
      header = pt_words[index][63:0];
      image.width = 0;
      image.height = 0;
      image.coded_width = 0;
      image.palette_size = 0;
      image.transform_count = 0;
      image.transform_types = '0;
      image.cache_bits = 0;
      image.bs_words = 0;
      image.header_seen = 1'b0;
      if (header[63:60] == 4'd1) begin
        image.header_seen = 1'b1;
        image.width = int'(header[11:0]) + 1;
        image.height = int'(header[27:14]) + 1;
        image.cache_bits = int'(header[31:28]);
        image.transform_count = int'(header[34:32]);
        image.transform_types = header[42:35];
        image.coded_width = image.width;
        for (int slot = 0; slot < image.transform_count && slot < 4; slot++) begin
          if (image.transform_types[2*slot +: 2] == 2'd3) begin
            image.coded_width = (image.width + (1 << header[52:51]) - 1) >> header[52:51];
          end
        end
        if (index + 1 < pt_words.size()) begin
          image.palette_size = int'(pt_words[index + 1][8:0]);
        end
      end
      while (index < pt_words.size() && !pt_words[index][64]) begin
        index++;
      end
      index++;
      images.push_back(image);
    end

    image_index = 0;
    foreach (bs_words[word]) begin
      if (image_index < images.size()) begin
        images[image_index].bs_words++;
      end
      if (bs_words[word][64]) begin
        image_index++;
      end
    end
  endtask

  function automatic bit uses_side_images(input image_t image);
    for (int slot = 0; slot < image.transform_count && slot < 4; slot++) begin
      if (image.transform_types[2*slot +: 2] == 2'd0 || image.transform_types[2*slot +: 2] == 2'd1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An image whose coded rows all fit in the residual window never reaches the shared buffer.
  function automatic bit stays_inside(input image_t image);
    int words_per_row;
    int rows_per_bank;
    if (!image.header_seen || image.coded_width == 0 || uses_side_images(image)) begin
      return 1'b0;
    end
    words_per_row = (image.coded_width + 7) / 8;
    rows_per_bank = 256 / words_per_row;
    return image.height <= 4 * rows_per_bank;
  endfunction

  // ==========================================================================
  // Playing a case
  // ==========================================================================

  int    gap_percent;
  int    ready_low_percent;
  int    stall_percent;
  int    memory_latency;
  string test_name;
  int    seed;

  initial begin
    gap_percent = 0;
    ready_low_percent = 0;
    stall_percent = 0;
    memory_latency = MEMORY_LATENCY;
    seed = 1;
  end

  task automatic apply_traffic_settings();
    u_bs_source.gap_percent = gap_percent;
    u_pt_source.gap_percent = gap_percent;
    u_px_sink.ready_low_percent = ready_low_percent;
    u_memory.stall_percent = stall_percent;
    u_memory.latency = memory_latency;
  endtask

  // Loads the streams, the expected beats and the shared buffer of the loaded case
  task automatic arm_case_body(input bit strict);
    int max_height;
    max_height = 1;
    foreach (images[index]) begin
      if (images[index].height > max_height) begin
        max_height = images[index].height;
      end
    end
    apply_traffic_settings();
    u_memory.forget_preloads();
    foreach (shared_data[index]) begin
      u_memory.preload(shared_beat[index], shared_data[index]);
    end
    u_memory.set_spill_region(meta[4] & 32'hFFFF_FFF0, (meta[5] & 32'h000F_FFF0) * max_height);
    u_memory.clear_records();

    u_px_sink.clear();
    u_px_sink.strict = strict;
    foreach (px_beats[index]) begin
      u_px_sink.expect_beat(int'(px_beats[index][165:164]), px_beats[index]);
    end

    u_bs_source.clear_stamps();
    u_pt_source.clear_stamps();
    push_streams();
  endtask

  task automatic push_streams();
    set_table_holds(u_pt_source.accepted + u_pt_source.remaining());
    foreach (pt_words[index]) begin
      u_pt_source.push(1'b1, pt_words[index][64], pt_words[index][63:0]);
    end
    foreach (bs_words[index]) begin
      u_bs_source.push(bs_words[index][75:68], bs_words[index][64], bs_words[index][63:0]);
    end
  endtask

  // A case's optional 13th meta value holds the table stream after each PALETTE header and again halfway
  // through its color words, while the bit stream flows on.
  task automatic set_table_holds(input int first_word);
    int index;
    int length;
    u_pt_source.hold_cycles = int'(meta[12]);
    if (meta[12] == 0) begin
      return;
    end
    index = 0;
    while (index < pt_words.size()) begin
      case (pt_words[index][63:60])
        4'd1: length = 3;
        4'd2, 4'd4: length = int'(pt_words[index][43:32]);
        4'd3: begin
          length = (int'(pt_words[index][40:32]) + 1) / 2;
          u_pt_source.hold_after.push_back(first_word + index + 1);
          if (length >= 2) begin
            u_pt_source.hold_after.push_back(first_word + index + 1 + length / 2);
          end
        end
        default: length = 0;
      endcase
      index += 1 + length;
    end
  endtask

  task automatic configure_case();
    reg_write(REG_SPILL_BASE, meta[4]);
    reg_write(REG_SPILL_PITCH, meta[5]);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    reg_write(REG_IRQ_STATUS, 32'hF);
  endtask

  function automatic longint case_bound();
    longint bound;
    bound = 60000 + 8 * longint'(meta[9]) + 4 * longint'(meta[10]) + 16 * longint'(meta[0] + meta[1]);
    foreach (images[index]) begin
      bound += 16 * longint'(images[index].height);
    end
    if (gap_percent != 0 || ready_low_percent != 0 || stall_percent != 0) begin
      bound = bound * 4;
    end
    return bound;
  endfunction

  // Starts every image of the case and collects the interrupt bits until IMAGE_COUNT has them all
  task automatic run_images_body(input int count, input longint bound, output logic [3:0] seen, output bit finished);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] first_count;
    bit          error;
    int          started;
    int          done;
    longint      limit;

    seen = '0;
    finished = 1'b0;
    started = 0;
    done = 0;
    limit = cycle + bound;
    reg_read(REG_IMAGE_COUNT, first_count);

    while (done < count) begin
      if (cycle > limit) begin
        reg_read(REG_STATUS, status);
        fail($sformatf("case %s: %0d of %0d images finished after %0d cycles (STATUS %h, %0d bs_ and %0d pt_ words left, %0d beats)",
                       case_name, done, count, bound, status, u_bs_source.remaining(), u_pt_source.remaining(),
                       u_px_sink.received));
        return;
      end

      if (started < count) begin
        reg_read(REG_STATUS, status);
        if (!status[STATUS_PENDING] && !status[STATUS_RESET]) begin
          command(COMMAND_START, error);
          if (error) begin
            fail($sformatf("case %s: START refused with STATUS %h", case_name, status));
          end else begin
            started++;
          end
        end
      end

      reg_read(REG_IRQ_STATUS, value);
      if (value[3:0] != 4'd0) begin
        if (!irq) begin
          wait_hclk(2);
          if (!irq) begin
            fail($sformatf("case %s: irq low with IRQ_STATUS %h", case_name, value));
          end
        end
        seen |= value[3:0];
        reg_write(REG_IRQ_STATUS, value);
      end

      reg_read(REG_IMAGE_COUNT, value);
      done = int'(value[15:0] - first_count[15:0]);
      if (done > count) begin
        fail($sformatf("case %s: IMAGE_COUNT went from %0d to %0d for %0d images", case_name, first_count[15:0],
                       value[15:0], count));
        return;
      end
    end

    reg_read(REG_IRQ_STATUS, value);
    seen |= value[3:0];
    reg_write(REG_IRQ_STATUS, value);
    finished = 1'b1;
  endtask

  // Checks once every image of the case has finished
  task automatic close_case_body(input logic [3:0] seen, input logic [3:0] expected_irq, input logic [31:0] expected_error,
                            input bit check_beats);
    logic [31:0] value;
    bit          idle;

    if (seen != expected_irq) begin
      fail($sformatf("case %s: IRQ_STATUS bits %b, expected %b", case_name, seen, expected_irq));
    end
    if (expected_irq[IRQ_ERROR]) begin
      reg_expect(REG_ERROR_CODE, expected_error, {"ERROR_CODE of case ", case_name});
    end
    if (expected_irq[IRQ_SOFTWARE]) begin
      reg_expect(REG_SOFTWARE_REASON, meta[8], {"SOFTWARE_REASON of case ", case_name});
    end

    wait_idle_body(20000, case_name, idle);
    wait_clk(64);

    // A held table stream can outlast the image, whose last palette words are then still to come
    if (meta[12] != 0) begin
      longint limit;
      limit = cycle + 4 * longint'(meta[12]) + 4 * longint'(meta[0]);
      while (u_pt_source.remaining() != 0 && cycle < limit) begin
        wait_clk(16);
      end
      wait_clk(64);
    end

    if (check_beats) begin
      if (u_px_sink.outstanding() != 0) begin
        fail($sformatf("case %s: %0d expected px_ beats never came", case_name, u_px_sink.outstanding()));
      end
      if (u_px_sink.received != px_beats.size()) begin
        fail($sformatf("case %s: %0d px_ beats, expected %0d", case_name, u_px_sink.received, px_beats.size()));
      end
    end
    if (u_bs_source.remaining() != 0 || u_pt_source.remaining() != 0) begin
      fail($sformatf("case %s: %0d bs_ and %0d pt_ words left unread", case_name, u_bs_source.remaining(),
                     u_pt_source.remaining()));
      u_bs_source.flush();
      u_pt_source.flush();
    end
    if (u_memory.outstanding() != 0) begin
      fail($sformatf("case %s: %0d shared-buffer transactions still open", case_name, u_memory.outstanding()));
    end

    if (expected_irq == 4'b0001) begin
      bit contained;
      contained = images.size() != 0;
      foreach (images[index]) begin
        contained &= stays_inside(images[index]);
      end
      if (contained && (u_memory.read_bursts != 0 || u_memory.write_bursts != 0)) begin
        fail($sformatf("case %s: fits the residual window but made %0d reads and %0d writes", case_name,
                       u_memory.read_bursts, u_memory.write_bursts));
      end
    end

    check_irq_line_body(case_name);
    reg_read(REG_STATUS, value);
    if (value[3:0] != 4'd0) begin
      fail($sformatf("case %s: STATUS %h after the last image", case_name, value));
    end
  endtask

  // A whole case as its files describe it
  task automatic play_case_body(input string name);
    bit         ok;
    bit         finished;
    logic [3:0] seen;
    bit         error_case;
    load_case_body(name, ok);
    if (!ok) begin
      return;
    end
    error_case = meta[6][IRQ_ERROR] || meta[6][IRQ_ABORTED];
    arm_case_body(!error_case);
    configure_case();
    run_images_body(int'(meta[3]), case_bound(), seen, finished);
    if (finished) begin
      close_case_body(seen, meta[6][3:0], meta[7], !error_case);
    end else begin
      recover_after_hang();
    end
    $display("case %-28s images %0d  beats %0d  reads %0d  writes %0d  at cycle %0d", name, meta[3],
             u_px_sink.received, u_memory.read_bursts, u_memory.write_bursts, cycle);
  endtask

  // After a hang the run goes on from a core and register reset, so later cases still report.
  task automatic recover_after_hang();
    pulse_resets(1'b1, 1'b1, 0);
    u_px_sink.clear();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_reset_length;
  int ahb_reset_length;

  initial begin
    core_reset_length = CORE_RESET_CYCLES;
    ahb_reset_length = AHB_RESET_CYCLES;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
  end

  // rst_n is asserted and released between clk edges, ahb_hresetn on hclk edges.
  task automatic core_reset_pulse(input int length);
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    u_px_sink.clear();
    repeat (length) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse(input int length);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b0;
    irq_enable_shadow = '0;
    repeat (length) begin
      @(posedge hclk);
    end
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
  endtask

  // Both resets, the second starting delay clk cycles after the first
  task automatic pulse_resets(input bit core, input bit ahb, input int delay);
    fork
      begin
        if (core) begin
          core_reset_pulse(core_reset_length);
        end
      end
      begin
        if (ahb) begin
          wait_clk(delay);
          ahb_reset_pulse(ahb_reset_length);
        end
      end
    join
    wait_core_out_of_reset();
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    longint      limit;
    limit = cycle + 2000;
    wait_hclk(2);
    reg_read(REG_STATUS, status);
    while (status[STATUS_RESET] && cycle < limit) begin
      reg_read(REG_STATUS, status);
    end
    if (status[STATUS_RESET]) begin
      fail("STATUS.CORE_RESET still set 2,000 cycles after rst_n rose");
    end
  endtask

  // ==========================================================================
  // Long tasks
  // ==========================================================================

  // The simulator expands a task at every call, so the long ones run in one process that callers hand a job to.
  typedef enum int {
    JOB_LOAD,
    JOB_ARM,
    JOB_RUN,
    JOB_CLOSE,
    JOB_PLAY,
    JOB_IDLE,
    JOB_IRQ_LINE
  } job_t;

  job_t        job_kind;
  string       job_text;
  bit          job_flag;
  int          job_count;
  longint      job_bound;
  logic [3:0]  job_bits;
  logic [3:0]  job_expected_irq;
  logic [31:0] job_expected_error;
  bit          job_result;
  int          job_requested;
  int          job_served;

  initial begin
    job_kind = JOB_LOAD;
    job_flag = 1'b0;
    job_count = 0;
    job_bound = 0;
    job_bits = '0;
    job_expected_irq = '0;
    job_expected_error = '0;
    job_result = 1'b0;
    job_requested = 0;
    job_served = 0;
  end

  task automatic run_job(input job_t kind);
    job_kind = kind;
    job_requested = job_requested + 1;
    wait (job_served == job_requested);
  endtask

  initial begin
    forever begin
      wait (job_served != job_requested);
      case (job_kind)
        JOB_LOAD: load_case_body(job_text, job_result);
        JOB_ARM: arm_case_body(job_flag);
        JOB_RUN: run_images_body(job_count, job_bound, job_bits, job_result);
        JOB_CLOSE: close_case_body(job_bits, job_expected_irq, job_expected_error, job_flag);
        JOB_PLAY: play_case_body(job_text);
        JOB_IDLE: wait_idle_body(int'(job_bound), job_text, job_result);
        JOB_IRQ_LINE: check_irq_line_body(job_text);
        default: fail("unknown job");
      endcase
      job_served = job_requested;
    end
  end

  task automatic load_case(input string name, output bit ok);
    job_text = name;
    run_job(JOB_LOAD);
    ok = job_result;
  endtask

  task automatic arm_case(input bit strict);
    job_flag = strict;
    run_job(JOB_ARM);
  endtask

  task automatic run_images(input int count, input longint bound, output logic [3:0] seen, output bit finished);
    job_count = count;
    job_bound = bound;
    run_job(JOB_RUN);
    seen = job_bits;
    finished = job_result;
  endtask

  task automatic close_case(input logic [3:0] seen, input logic [3:0] expected_irq, input logic [31:0] expected_error,
                            input bit check_beats);
    job_bits = seen;
    job_expected_irq = expected_irq;
    job_expected_error = expected_error;
    job_flag = check_beats;
    run_job(JOB_CLOSE);
  endtask

  task automatic play_case(input string name);
    job_text = name;
    run_job(JOB_PLAY);
  endtask

  task automatic wait_idle(input int bound, input string what, output bit idle);
    job_bound = longint'(bound);
    job_text = what;
    run_job(JOB_IDLE);
    idle = job_result;
  endtask

  task automatic check_irq_line(input string what);
    job_text = what;
    run_job(JOB_IRQ_LINE);
  endtask

  // ==========================================================================
  // Throughput figures
  // ==========================================================================

  real    symbol_span;
  real    symbol_count;
  real    lane_span;
  real    lane_pixels;
  real    palette_span;
  real    palette_pixels;

  initial begin
    symbol_span = 0.0;
    symbol_count = 0.0;
    lane_span = 0.0;
    lane_pixels = 0.0;
    palette_span = 0.0;
    palette_pixels = 0.0;
  end

  // Pass 1 is timed on bs_ words accepted, leaving out the first and last row's share of the words.
  // Symbols are shared out over the images, and over each image's words, in proportion to its bits.
  task automatic measure_pass1();
    int first_word;
    real symbols_per_word;
    first_word = 0;
    symbols_per_word = real'(meta[9]) / real'(bs_words.size());
    foreach (images[index]) begin
      int words;
      int skip;
      words = images[index].bs_words;
      skip = (words + images[index].height - 1) / images[index].height;
      if (words - 2 * skip >= 2 && first_word + words <= u_bs_source.accept_cycle.size()) begin
        symbol_span += real'(u_bs_source.accept_cycle[first_word + words - skip - 1]
                             - u_bs_source.accept_cycle[first_word + skip]);
        symbol_count += symbols_per_word * real'(words - 2 * skip - 1);
      end
      first_word += words;
    end
  endtask

  // Pass 2 is timed from the first beat of row 1 to the first beat of row H-2, over rows 1 to H-3.
  task automatic measure_pass2(input bit palette);
    foreach (images[index]) begin
      longint first_key;
      longint last_key;
      int     height;
      height = images[index].height;
      first_key = longint'(index) * 65536 + 1;
      last_key = longint'(index) * 65536 + longint'(height - 2);
      if (height >= 4 && u_px_sink.row_start.exists(first_key) && u_px_sink.row_start.exists(last_key)) begin
        real span;
        real pixels;
        span = real'(u_px_sink.row_start[last_key] - u_px_sink.row_start[first_key]);
        pixels = real'(images[index].width) * real'(height - 3);
        $display("case %s image %0d: %0d cycles from the first beat of row 1 to that of row %0d, %0d pixels",
                 case_name, index, longint'(span), height - 2, longint'(pixels));
        if (palette) begin
          palette_span += span;
          palette_pixels += pixels;
        end else begin
          lane_span += span;
          lane_pixels += pixels;
        end
      end else begin
        fail($sformatf("case %s: image %0d has no interior rows to time", case_name, index));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  string case_list [$];

  task automatic choose_cases(input string defaults);
    string text;
    string name;
    if (!$value$plusargs("cases=%s", text)) begin
      text = defaults;
    end
    case_list.delete();
    name = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == ",") begin
        if (name.len() != 0) begin
          case_list.push_back(name);
        end
        name = "";
      end else begin
        name = {name, text.substr(index, index)};
      end
    end
    if (name.len() != 0) begin
      case_list.push_back(name);
    end
  endtask

  task automatic play_list();
    foreach (case_list[index]) begin
      play_case(case_list[index]);
    end
  endtask

  // Register file rules
  task automatic test_registers();
    logic [31:0] value;
    bit          error;

    reg_expect(REG_ID, ENGINE_ID, "ID");
    reg_expect(REG_COMMAND, 32'd0, "COMMAND");
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
    reg_expect(REG_IMAGE_COUNT, 32'd0, "IMAGE_COUNT after reset");

    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0000_000A);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE");
    reg_write(REG_SPILL_BASE, 32'hFFFF_FFFF);
    reg_expect(REG_SPILL_BASE, 32'hFFFF_FFF0, "SPILL_BASE");
    reg_write(REG_SPILL_BASE, 32'h1234_5678);
    reg_expect(REG_SPILL_BASE, 32'h1234_5670, "SPILL_BASE");
    reg_write(REG_SPILL_PITCH, 32'hFFFF_FFFF);
    reg_expect(REG_SPILL_PITCH, 32'h000F_FFF0, "SPILL_PITCH");
    reg_write(REG_SPILL_PITCH, 32'h0005_A5A0);
    reg_expect(REG_SPILL_PITCH, 32'h0005_A5A0, "SPILL_PITCH");

    // Read-only and unused offsets
    for (int offset = 'h28; offset <= 'h3C; offset += 4) begin
      reg_write(6'(offset), 32'hFFFF_FFFF);
      reg_expect(6'(offset), 32'd0, "unused offset");
    end
    u_ahb.write(REG_ID, 32'h0, error);
    reg_expect(REG_ID, ENGINE_ID, "ID after a write");
    u_ahb.write(REG_IMAGE_COUNT, 32'hFFFF, error);
    reg_expect(REG_IMAGE_COUNT, 32'd0, "IMAGE_COUNT after a write");
    u_ahb.write(REG_ERROR_CODE, 32'hFF, error);
    reg_expect(REG_ERROR_CODE, 32'd0, "ERROR_CODE after a write");

    // Sizes other than a word
    u_ahb.transfer(1'b0, REG_ID, 32'd0, 3'b000, 1'b0, value, error);
    if (!error) begin
      fail("byte read of ID answered OKAY");
    end
    u_ahb.transfer(1'b1, REG_IRQ_ENABLE, 32'h5, 3'b001, 1'b0, value, error);
    if (!error) begin
      fail("halfword write of IRQ_ENABLE answered OKAY");
    end
    reg_expect(REG_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE after a halfword write");

    // Interrupt line with nothing pending
    reg_write(REG_IRQ_ENABLE, 32'hF);
    check_irq_line("idle");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_SPILL_BASE, 32'h0);
    reg_write(REG_SPILL_PITCH, 32'h0);
  endtask

  // Throughput workload
  task automatic test_workload();
    bit ok;
    bit finished;
    logic [3:0] seen;
    choose_cases("wl_symbols,wl_symbols_cache,wl_lanes,wl_palette");
    foreach (case_list[list_index]) begin
      bit palette;
      load_case(case_list[list_index], ok);
      if (!ok) begin
        continue;
      end
      arm_case(1'b1);
      configure_case();
      run_images(int'(meta[3]), case_bound(), seen, finished);
      if (!finished) begin
        recover_after_hang();
        continue;
      end
      close_case(seen, meta[6][3:0], meta[7], 1'b1);
      palette = images.size() != 0 && images[0].palette_size != 0;
      if (palette) begin
        measure_pass2(1'b1);
      end else if (meta[10] != 0 && real'(meta[9]) / real'(meta[10]) >= 2.0) begin
        measure_pass1();
      end else begin
        measure_pass2(1'b0);
      end
      $display("case %-28s images %0d  symbols %0d  pixels %0d  at cycle %0d", case_name, meta[3], meta[9],
               meta[10], cycle);
    end

    if (symbol_count > 0.0) begin
      $display("FIGURE symbol_cycles %0.2f", symbol_span / symbol_count);
      check_figure("symbol_cycles", symbol_span / symbol_count, 2.0);
    end else begin
      fail("no literal-heavy workload case was timed, so symbol_cycles is missing");
    end
    if (lane_pixels > 0.0) begin
      $display("FIGURE lane_pixel_cycles %0.2f", real'(LANES) * lane_span / lane_pixels);
      check_figure("lane_pixel_cycles", real'(LANES) * lane_span / lane_pixels, 2.0);
    end else begin
      fail("no copy-heavy workload case was timed, so lane_pixel_cycles is missing");
    end
    if (palette_pixels > 0.0) begin
      $display("FIGURE palette_pixel_cycles %0.2f", palette_span / palette_pixels);
      check_figure("palette_pixel_cycles", palette_span / palette_pixels, 1.0);
    end else begin
      fail("no palette workload case was timed, so palette_pixel_cycles is missing");
    end
  endtask

  // A figure fails once its two-decimal print exceeds the limit
  task automatic check_figure(string name, real figure, real limit);
    if (figure >= limit + 0.005) begin
      fail($sformatf("%s %0.4f over its limit of %0.2f", name, figure, limit));
    end
  endtask

  // Random backpressure on every port
  task automatic test_stalls();
    gap_percent = 20 + int'($urandom_range(30));
    ready_low_percent = 20 + int'($urandom_range(30));
    stall_percent = 20 + int'($urandom_range(30));
    memory_latency = 8 + int'($urandom_range(56));
    $display("stalls: input gaps %0d%%, px_tready low %0d%%, AXI stalls %0d%%, latency %0d", gap_percent,
             ready_low_percent, stall_percent, memory_latency);
    choose_cases("natural_cache,palette_4,back_to_back,cache_between_images,cache_dither,predictor_width_17,width_682");
    play_list();
    test_far_window();
  endtask

  // Long px_tready holds with far-copy and side-row reads in flight
  // A hold starts while reads of both kinds are open and lasts until spill traffic has stopped, which
  // means replay has filled the window and waits for the lanes, and then a while longer.
  localparam int FAR_HOLDS         = 4;
  localparam int FAR_QUIET_CYCLES  = 300;
  localparam int FAR_HOLD_LIMIT    = 40000;

  bit hold_driver_on;
  int crossed_holds;
  int full_holds;

  initial begin
    hold_driver_on = 1'b0;
    crossed_holds = 0;
    full_holds = 0;
    forever begin
      wait (hold_driver_on);
      @(posedge clk);
      if (hold_driver_on && crossed_holds < FAR_HOLDS && u_memory.open_reads(1'b1) != 0
          && u_memory.open_reads(1'b0) != 0) begin
        int progress;
        int quiet;
        int held;
        crossed_holds++;
        u_px_sink.hold_ready_low = 1'b1;
        progress = u_memory.write_bursts + u_memory.spill_read_bursts;
        quiet = 0;
        held = 0;
        while (quiet < FAR_QUIET_CYCLES && held < FAR_HOLD_LIMIT) begin
          @(posedge clk);
          held++;
          if (u_memory.write_bursts + u_memory.spill_read_bursts != progress) begin
            progress = u_memory.write_bursts + u_memory.spill_read_bursts;
            quiet = 0;
          end else begin
            quiet++;
          end
        end
        if (quiet >= FAR_QUIET_CYCLES) begin
          full_holds++;
        end
        wait_clk(int'($urandom_range(500, 100)));
        u_px_sink.hold_ready_low = 1'b0;
        wait_clk(int'($urandom_range(300, 100)));
      end
    end
  end

  // px_tready held low as each image of a case nears its last beat
  // A hold starts once the beats accepted come within two of the end of an image, counted over all lanes
  // together, so the lanes finish late while pass 1 and replay already hold the next image.
  localparam int LATE_HOLD_CYCLES = 40;

  longint late_points [$];

  initial begin
    forever begin
      wait (late_points.size() != 0);
      @(posedge clk);
      if (late_points.size() != 0 && longint'(u_px_sink.received) >= late_points[0]) begin
        void'(late_points.pop_front());
        u_px_sink.hold_ready_low = 1'b1;
        wait_clk(LATE_HOLD_CYCLES + int'($urandom_range(40)));
        u_px_sink.hold_ready_low = 1'b0;
      end
    end
  end

  task automatic play_case_late(input string name);
    bit         ok;
    bit         finished;
    logic [3:0] seen;
    longint     total;
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    arm_case(1'b1);

    total = 0;
    foreach (images[index]) begin
      longint beats;
      beats = longint'(images[index].height) * longint'((images[index].width + 3) / 4);
      late_points.push_back((beats > 2) ? total + beats - 2 : total);
      total += beats;
    end

    configure_case();
    run_images(int'(meta[3]), case_bound(), seen, finished);
    late_points.delete();
    wait (!u_px_sink.hold_ready_low);
    if (finished) begin
      close_case(seen, meta[6][3:0], meta[7], 1'b1);
    end else begin
      recover_after_hang();
    end
    $display("case %-28s images %0d  beats %0d  px_tready held near each image end  at cycle %0d", name, meta[3],
             u_px_sink.received, cycle);
  endtask

  task automatic test_far_window();
    bit         ok;
    bit         finished;
    logic [3:0] seen;
    load_case(FAR_CASE, ok);
    if (!ok) begin
      return;
    end
    gap_percent = 0;
    ready_low_percent = 0;
    stall_percent = 20;
    memory_latency = 48 + int'($urandom_range(48));
    arm_case(1'b1);
    configure_case();
    crossed_holds = 0;
    full_holds = 0;
    hold_driver_on = 1'b1;
    run_images(int'(meta[3]), case_bound(), seen, finished);
    hold_driver_on = 1'b0;
    wait (!u_px_sink.hold_ready_low);
    if (!finished) begin
      recover_after_hang();
      return;
    end
    close_case(seen, meta[6][3:0], meta[7], 1'b1);
    if (u_memory.spill_read_bursts == 0 || u_memory.read_bursts == u_memory.spill_read_bursts) begin
      fail($sformatf("case %s: %0d far-copy and %0d side-image reads, both kinds expected", case_name,
                     u_memory.spill_read_bursts, u_memory.read_bursts - u_memory.spill_read_bursts));
    end
    if (crossed_holds < FAR_HOLDS || full_holds == 0) begin
      fail($sformatf("case %s: %0d px_tready holds with both read kinds open, %0d with spill traffic stopped",
                     case_name, crossed_holds, full_holds));
    end
    $display("case %-28s latency %0d  holds %0d  window-full holds %0d  far reads %0d  side reads %0d  at cycle %0d",
             case_name, memory_latency, crossed_holds, full_holds, u_memory.spill_read_bursts,
             u_memory.read_bursts - u_memory.spill_read_bursts, cycle);
  endtask

  int image_count_mark;

  task automatic mark_image_count();
    logic [31:0] value;
    reg_read(REG_IMAGE_COUNT, value);
    image_count_mark = int'(value[15:0]);
  endtask

  task automatic wait_images(input int count, input longint bound);
    logic [31:0] value;
    longint      limit;
    limit = cycle + bound;
    reg_read(REG_IMAGE_COUNT, value);
    while (int'(value[15:0]) - image_count_mark < count && cycle < limit) begin
      reg_read(REG_IMAGE_COUNT, value);
    end
    if (int'(value[15:0]) - image_count_mark < count) begin
      fail($sformatf("%0d images finished, expected %0d", int'(value[15:0]) - image_count_mark, count));
    end
  endtask

  // Software path, each image followed by an ordinary one
  task automatic test_software();
    choose_cases("width_2049,tables_over_limit,second_over_limit,cache_11");
    foreach (case_list[index]) begin
      play_case(case_list[index]);
      play_case(CLEAN_CASE);
    end
    test_heights();
  endtask

  // Register file, interrupt masking and the START queue
  task automatic test_ahb();
    bit          ok;
    bit          error;
    logic [3:0]  seen;
    logic [31:0] value;

    // An event with its enable bit clear leaves irq low
    load_case(CLEAN_CASE, ok);
    if (ok) begin
      arm_case(1'b1);
      configure_case();
      reg_write(REG_IRQ_ENABLE, 32'hE);
      start_image("masked DONE");
      wait_irq_bit_kept(IRQ_DONE, int'(case_bound()), "masked DONE");
      wait_hclk(4);
      if (irq) begin
        fail("irq high with DONE set and its enable clear");
      end
      reg_write(REG_IRQ_ENABLE, 32'h1);
      wait_hclk(4);
      if (!irq) begin
        fail("irq low after DONE was enabled");
      end
      reg_write(REG_IRQ_STATUS, 32'hE);
      reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing other bits");
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
      wait_hclk(4);
      if (irq) begin
        fail("irq high after DONE was cleared");
      end
      reg_expect(REG_IMAGE_COUNT, 32'h1, "IMAGE_COUNT after one image");
      close_case(4'b0000, 4'b0000, 32'd0, 1'b1);
    end

    // ABORT on an idle engine, then an image that must not be swallowed
    command(COMMAND_ABORT, error);
    if (error) begin
      fail("ABORT refused on an idle engine");
    end
    play_case(CLEAN_CASE);
    reg_read(REG_ERROR_CODE, value);
    if (value != 32'd0) begin
      fail($sformatf("ERROR_CODE %h with no error since reset", value));
    end

    // Three STARTs: one runs, one waits, the third is refused.
    // The first image's bits come slowly, so the second START is still pending when the third arrives.
    load_case(CLEAN_CASE, ok);
    if (ok) begin
      logic [31:0] status;
      longint      limit;
      arm_case(1'b1);
      foreach (px_beats[index]) begin
        u_px_sink.expect_beat(int'(px_beats[index][165:164]), px_beats[index]);
      end
      push_streams();
      configure_case();
      mark_image_count();
      u_bs_source.gap_percent = 90;
      start_image("first START");
      limit = cycle + 4000;
      do begin
        reg_read(REG_STATUS, status);
      end while ((status[STATUS_PENDING] || !status[STATUS_BUSY]) && cycle < limit);
      command(COMMAND_START, error);
      if (error) begin
        fail($sformatf("second START refused with STATUS %h", status));
      end
      command(COMMAND_START, error);
      if (!error) begin
        fail("third START accepted while a START is pending");
      end
      u_bs_source.gap_percent = 0;
      wait_images(2, 2 * case_bound());
      reg_read(REG_IRQ_STATUS, status);
      seen = status[3:0];
      close_case(seen, 4'b0001, 32'd0, 1'b0);
      if (u_px_sink.outstanding() != 0 || u_px_sink.received != 2 * px_beats.size()) begin
        fail($sformatf("queued START: %0d px_ beats of %0d", u_px_sink.received, 2 * px_beats.size()));
      end
    end

    queued_spill_values();
  endtask

  // Spill values of a START that waits in the token buffer
  // Image A is held in the lanes by px_tready, so B is decoded by pass 1 and waits for replay while
  // C's START, with other spill values, is taken. Only B spills, and only into its own region.
  localparam logic [31:0] HELD_SPILL_BASE    = 32'h1000_0000;
  localparam logic [31:0] HELD_SPILL_PITCH   = 32'd1024;
  localparam logic [31:0] QUEUED_SPILL_BASE  = 32'h2000_0000;
  localparam logic [31:0] QUEUED_SPILL_PITCH = 32'd8192;
  localparam logic [31:0] LATER_SPILL_BASE   = 32'h3000_0000;
  localparam logic [31:0] LATER_SPILL_PITCH  = 32'd16;

  task automatic queued_spill_values();
    bit          ok;
    logic [31:0] status;
    logic [31:0] value;
    longint      limit;

    load_case(QUEUED_CASE, ok);
    if (!ok) begin
      return;
    end
    if (images.size() != 3) begin
      fail($sformatf("case %s holds %0d images, three expected", case_name, images.size()));
      return;
    end
    arm_case(1'b1);
    u_memory.set_spill_region(QUEUED_SPILL_BASE, QUEUED_SPILL_PITCH * 32'(images[1].height));
    u_px_sink.hold_ready_low = 1'b1;
    configure_case();
    mark_image_count();

    // Image A into the lanes
    reg_write(REG_SPILL_BASE, HELD_SPILL_BASE);
    reg_write(REG_SPILL_PITCH, HELD_SPILL_PITCH);
    start_image("image A");
    limit = cycle + case_bound();
    while (!px_tvalid && cycle < limit) begin
      @(posedge clk);
    end
    if (!px_tvalid) begin
      fail("image A never reached the pixel output");
    end

    // Image B, decoded whole into the token buffer
    reg_write(REG_SPILL_BASE, QUEUED_SPILL_BASE);
    reg_write(REG_SPILL_PITCH, QUEUED_SPILL_PITCH);
    start_image("image B");
    while (u_bs_source.remaining() > images[2].bs_words && cycle < limit) begin
      wait_clk(16);
    end
    if (u_bs_source.remaining() > images[2].bs_words) begin
      fail($sformatf("pass 1 left %0d bs_ words of image B", u_bs_source.remaining() - images[2].bs_words));
    end

    // Image C, taken while B waits for replay
    reg_write(REG_SPILL_BASE, LATER_SPILL_BASE);
    reg_write(REG_SPILL_PITCH, LATER_SPILL_PITCH);
    start_image("image C");
    do begin
      reg_read(REG_STATUS, status);
    end while ((status[STATUS_PENDING] || u_bs_source.remaining() != 0) && cycle < limit);
    if (status[STATUS_PENDING] || u_bs_source.remaining() != 0) begin
      fail($sformatf("START of image C not taken, STATUS %h, %0d bs_ words left", status, u_bs_source.remaining()));
    end
    if (u_px_sink.received != 0) begin
      fail($sformatf("%0d px_ beats accepted while px_tready was held low", u_px_sink.received));
    end

    u_px_sink.hold_ready_low = 1'b0;
    wait_images(3, case_bound());
    reg_read(REG_IRQ_STATUS, value);
    close_case(value[3:0], 4'b0001, 32'd0, 1'b1);
    if (u_memory.write_bursts == 0 || u_memory.spill_read_bursts == 0) begin
      fail($sformatf("case %s: image B made %0d spill writes and %0d far reads in its own region", case_name,
                     u_memory.write_bursts, u_memory.spill_read_bursts));
    end
    $display("case %-28s spill values changed behind a held image  writes %0d  far reads %0d  at cycle %0d",
             case_name, u_memory.write_bursts, u_memory.spill_read_bursts, cycle);
  endtask

  // Images of 16,381 to 16,384 rows, whose side-image reads must end at the last block row, each followed
  // by an ordinary image
  // A short memory latency keeps the run short, because one-pixel rows wait on a side-row read each.
  task automatic test_heights();
    int latency;
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 4;
    end
    memory_latency = latency;
    choose_cases("tall_predictor,tall_cross");
    foreach (case_list[index]) begin
      play_case(case_list[index]);
      play_case(CLEAN_CASE);
    end
  endtask

  // Decode errors and AXI error responses
  // A bad PALETTE record is followed by palette images, which must not take any color it left behind.
  task automatic test_corrupt();
    choose_cases({"error_invalid_code,error_copy_before_start,error_copy_before_near,error_copy_past_end,",
                  "error_truncated,error_then_image,",
                  "error_missing_row,error_palette_short,error_palette_long,error_palette_unused"});
    foreach (case_list[index]) begin
      play_case(case_list[index]);
      if (case_list[index].len() > 13 && case_list[index].substr(0, 12) == "error_palette") begin
        play_case(PALETTE_CASE);
      end else begin
        play_case(CLEAN_CASE);
      end
    end
  endtask

  // SLVERR and DECERR on R and on B, each followed by a clean image
  task automatic test_axi_error();
    for (int response = 2; response <= 3; response++) begin
      u_memory.error_response = 2'(response);
      axi_error_case(TRAFFIC_CASE, 1'b1);
      play_case(CLEAN_CASE);
      axi_error_case(SPILL_CASE, 1'b0);
      play_case(CLEAN_CASE);
    end
  endtask

  task automatic axi_error_case(input string name, input bit read_error);
    bit         ok;
    bit         finished;
    logic [3:0] seen;
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    u_memory.read_error_burst = read_error ? 0 : -1;
    u_memory.write_error_burst = read_error ? -1 : 0;
    arm_case(1'b0);
    configure_case();
    run_images(int'(meta[3]), case_bound(), seen, finished);
    u_memory.read_error_burst = -1;
    u_memory.write_error_burst = -1;
    if (!finished) begin
      recover_after_hang();
      return;
    end
    if (read_error && u_memory.read_bursts == 0) begin
      fail($sformatf("case %s made no AXI read, so no read error was given", name));
    end
    if (!read_error && u_memory.write_bursts == 0) begin
      fail($sformatf("case %s made no AXI write, so no write error was given", name));
    end
    close_case(seen, 4'b0010, {26'd0, u_memory.error_response, read_error ? 4'd5 : 4'd6}, 1'b0);
    $display("case %-28s AXI %s error  reads %0d  writes %0d", name, read_error ? "read" : "write",
             u_memory.read_bursts, u_memory.write_bursts);
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  // Waits until a third of the loaded case's pixel beats have left
  task automatic wait_mid_traffic(input string what, output bit reached);
    longint limit;
    limit = cycle + case_bound();
    reached = 1'b0;
    while (cycle < limit) begin
      @(posedge clk);
      if (u_px_sink.received * 3 >= px_beats.size() && u_px_sink.received != 0) begin
        reached = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: case %s never reached mid-traffic", what, case_name));
  endtask

  task automatic start_image(input string what);
    bit error;
    command(COMMAND_START, error);
    if (error) begin
      fail($sformatf("%s: START refused", what));
    end
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    bit          ok;
    bit          reached;
    bit          idle;
    bit          error;
    logic [31:0] value;
    logic [31:0] status;
    int          attempts;

    // rst_n alone, mid-image
    load_case(TRAFFIC_CASE, ok);
    if (ok) begin
      arm_case(1'b0);
      configure_case();
      start_image("rst_n mid-image");
      wait_mid_traffic("rst_n mid-image", reached);
      fork
        core_reset_pulse(core_reset_length + 96);
        begin
          wait_hclk(4);
          reg_expect(REG_ID, ENGINE_ID, "ID while rst_n is low");
          reg_read(REG_STATUS, status);
          if (!status[STATUS_RESET]) begin
            fail($sformatf("STATUS %h while rst_n is low", status));
          end
          command(COMMAND_START, error);
          if (!error) begin
            fail("START accepted while the core is in reset");
          end

          // The next case waits on the streams from the first clk cycle after the release.
          load_case(CLEAN_CASE, ok);
          if (ok) begin
            arm_case(1'b1);
          end
          if (rst_n) begin
            fail("rst_n released before the next case was queued");
          end
        end
      join

      if (ok) begin
        reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the image lost to rst_n");
        reg_write(REG_IRQ_STATUS, 32'hF);
        attempts = 0;
        do begin
          command(COMMAND_START, error);
          attempts++;
        end while (error && attempts < 400);
        if (error) begin
          fail("START refused 400 times after rst_n rose");
        end
        reg_read(REG_STATUS, status);
        finish_started_case("after rst_n");
      end
    end

    // ahb_hresetn alone, mid-image: the image is aborted and the registers cleared
    load_case(TRAFFIC_CASE, ok);
    if (ok) begin
      arm_case(1'b0);
      configure_case();
      start_image("ahb_hresetn mid-image");
      wait_mid_traffic("ahb_hresetn mid-image", reached);
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      ahb_hresetn = 1'b0;
      irq_enable_shadow = '0;
      repeat (ahb_reset_length) begin
        @(posedge hclk);
      end
      #(DRIVE_DELAY_NS);
      ahb_hresetn = 1'b1;
      u_ahb.transfer(1'b0, REG_ID, 32'd0, 3'b010, 1'b1, value, error);
      if (error || value !== ENGINE_ID) begin
        fail($sformatf("first read after ahb_hresetn: %h, error %b", value, error));
      end
      reg_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after ahb_hresetn");
      reg_expect(REG_SPILL_BASE, 32'd0, "SPILL_BASE after ahb_hresetn");
      reg_expect(REG_SPILL_PITCH, 32'd0, "SPILL_PITCH after ahb_hresetn");
      wait_idle(int'(case_bound()), "abort by ahb_hresetn", idle);
      wait_clk(64);
      reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the abort made by ahb_hresetn");
      reg_expect(REG_IMAGE_COUNT, 32'd0, "IMAGE_COUNT after the abort made by ahb_hresetn");
      if (u_bs_source.remaining() != 0 || u_pt_source.remaining() != 0) begin
        fail($sformatf("ahb_hresetn abort left %0d bs_ and %0d pt_ words", u_bs_source.remaining(),
                       u_pt_source.remaining()));
        u_bs_source.flush();
        u_pt_source.flush();
      end
      if (u_memory.outstanding() != 0) begin
        fail("ahb_hresetn abort left shared-buffer transactions open");
      end

      // ahb_hresetn on the idle engine, with a write in the first cycle after it
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      ahb_hresetn = 1'b0;
      repeat (ahb_reset_length) begin
        @(posedge hclk);
      end
      #(DRIVE_DELAY_NS);
      ahb_hresetn = 1'b1;
      u_ahb.transfer(1'b1, REG_IRQ_ENABLE, 32'h5, 3'b010, 1'b1, value, error);
      if (error) begin
        fail("first write after ahb_hresetn answered ERROR");
      end
      reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE written in the first cycle after ahb_hresetn");
      irq_enable_shadow = 32'h5;
      play_case(CLEAN_CASE);
    end

    commands_at_reset_fall();
    play_case(CLEAN_CASE);
  endtask

  // COMMAND writes sampled at the first hclk edge after rst_n falls
  // The fall is swept over the hclk period before that edge, for START, ABORT and both in one write.
  localparam int RESET_FALL_PHASES = 8;

  task automatic commands_at_reset_fall();
    logic [31:0] commands [3];
    logic [31:0] value;
    logic [31:0] status;
    bit          error;
    commands = '{COMMAND_START, COMMAND_ABORT, COMMAND_START | COMMAND_ABORT};
    foreach (commands[kind]) begin
      for (int phase = 0; phase < RESET_FALL_PHASES; phase++) begin
        real lead_ns;
        lead_ns = HCLK_PERIOD_NS * (real'(RESET_FALL_PHASES - phase) - 0.5) / real'(RESET_FALL_PHASES);
        @(posedge hclk);
        fork
          begin
            #(HCLK_PERIOD_NS - lead_ns);
            rst_n = 1'b0;
            u_px_sink.clear();
          end
          u_ahb.transfer(1'b1, REG_COMMAND, commands[kind], 3'b010, 1'b1, value, error);
        join
        if (!error) begin
          fail($sformatf("COMMAND %h sampled %0.3f ns after rst_n fell answered OKAY", commands[kind], lead_ns));
        end

        repeat (core_reset_length) begin
          @(posedge clk);
        end
        #(clk_period_ns * 0.61);
        rst_n = 1'b1;
        wait_core_out_of_reset();
        wait_clk(32);
        reg_read(REG_STATUS, status);
        reg_read(REG_IRQ_STATUS, value);
        if (status[3:0] != 4'd0 || value[3:0] != 4'd0) begin
          fail($sformatf("COMMAND %h refused in reset: STATUS %h, IRQ_STATUS %h after it", commands[kind], status, value));
          reg_write(REG_IRQ_STATUS, value);
        end
      end
    end
    $display("commands at the rst_n fall: %0d phases each of START, ABORT and both at cycle %0d", RESET_FALL_PHASES,
             cycle);
  endtask

  task automatic finish_started_case(input string what);
    logic [3:0] seen;
    bit         finished;
    run_images_started(int'(meta[3]), case_bound(), seen, finished);
    if (finished) begin
      close_case(seen, meta[6][3:0], meta[7], 1'b1);
    end else begin
      recover_after_hang();
    end
    $display("case %-28s %s", case_name, what);
  endtask

  // As run_images, for a case whose only START has already been written
  task automatic run_images_started(input int count, input longint bound, output logic [3:0] seen,
                                    output bit finished);
    logic [31:0] value;
    longint      limit;
    seen = '0;
    finished = 1'b0;
    limit = cycle + bound;
    reg_write(REG_IRQ_ENABLE, 32'hF);
    do begin
      reg_read(REG_IRQ_STATUS, value);
      seen |= value[3:0];
      if (value[3:0] != 4'd0) begin
        reg_write(REG_IRQ_STATUS, value);
      end
    end while (!seen[IRQ_DONE] && !seen[IRQ_ERROR] && cycle < limit);
    if (cycle >= limit) begin
      fail($sformatf("case %s: no DONE after %0d cycles", case_name, bound));
      return;
    end
    finished = (count == 1);
    if (count != 1) begin
      fail($sformatf("case %s: %0d images where one was expected", case_name, count));
    end
  endtask

  // Minimum-length resets, alone and together, in each cycle of a start and a done transfer
  task automatic test_reset_sweep();
    bit          ok;
    bit          idle;
    logic [31:0] value;
    logic [31:0] count_before;
    int          step;
    int          errors_before;

    if (!$value$plusargs("sweep_step=%d", step)) begin
      step = 1;
    end
    load_case(SWEEP_CASE, ok);
    if (!ok) begin
      return;
    end

    for (int phase = 0; phase < 2; phase++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < SWEEP_CYCLES; offset += step) begin
          bit core;
          bit ahb;
          int delay;
          core = (kind != 1);
          ahb = (kind != 0);
          delay = (kind == 2) ? int'($urandom_range(CORE_RESET_CYCLES)) : 0;

          // Victim image from a random start
          errors_before = total_errors();
          arm_case(1'b0);
          configure_case();
          wait_hclk(int'($urandom_range(7)));
          reg_read(REG_IMAGE_COUNT, count_before);
          start_image("sweep");
          if (phase == 1) begin
            wait_all_beats();
          end
          wait_clk(offset);
          pulse_resets(core, ahb, delay);

          // Outcome
          wait_idle(int'(case_bound()), $sformatf("sweep phase %0d kind %0d offset %0d", phase, kind, offset), idle);
          wait_clk(32);
          reg_read(REG_IRQ_STATUS, value);
          if (ahb && value[3:0] != 4'd0) begin
            fail($sformatf("sweep phase %0d kind %0d offset %0d: IRQ_STATUS %h after ahb_hresetn", phase, kind, offset,
                           value));
          end
          if (!ahb) begin
            logic [31:0] count_after;
            reg_read(REG_IMAGE_COUNT, count_after);
            if (phase == 0 && (value[3:0] != 4'd0 || count_after[15:0] != count_before[15:0])) begin
              fail($sformatf("start sweep offset %0d: IRQ_STATUS %h, IMAGE_COUNT %0d to %0d for an image lost to rst_n",
                             offset, value, count_before[15:0], count_after[15:0]));
            end
            if (value[IRQ_DONE] != (count_after[15:0] != count_before[15:0])) begin
              fail($sformatf("done sweep offset %0d: DONE %b but IMAGE_COUNT %0d to %0d", offset, value[IRQ_DONE],
                             count_before[15:0], count_after[15:0]));
            end
          end
          settle_streams();
          if (u_memory.outstanding() != 0) begin
            fail($sformatf("sweep offset %0d: shared-buffer transactions left open", offset));
          end

          // Clean image afterwards
          u_px_sink.clear();
          u_px_sink.strict = 1'b1;
          foreach (px_beats[index]) begin
            u_px_sink.expect_beat(int'(px_beats[index][165:164]), px_beats[index]);
          end
          configure_case();
          begin
            logic [3:0] seen;
            bit         finished;
            run_images(1, case_bound(), seen, finished);
            if (finished) begin
              close_case(seen, 4'b0001, 32'd0, 1'b1);
            end else begin
              recover_after_hang();
            end
          end
          if (total_errors() != errors_before) begin
            $display("sweep phase %0d kind %0d offset %0d delay %0d failed", phase, kind, offset, delay);
          end
        end
      end
      $display("sweep phase %0d done at cycle %0d", phase, cycle);
    end
  endtask

  task automatic wait_all_beats();
    longint limit;
    limit = cycle + case_bound();
    while (u_px_sink.received < px_beats.size() && cycle < limit) begin
      @(posedge clk);
    end
    if (u_px_sink.received < px_beats.size()) begin
      fail($sformatf("case %s: %0d of %0d beats before the done sweep", case_name, u_px_sink.received,
                     px_beats.size()));
    end
  endtask

  // Words that an image never started on stay queued for the next START, since the input registers may
  // already hold the first of them. A misframed stream then shows in the clean image that follows.
  task automatic settle_streams();
    if (u_bs_source.remaining() == 0 && u_pt_source.remaining() == 0) begin
      push_streams();
    end
  endtask

  // ==========================================================================
  // Abort runs
  // ==========================================================================

  task automatic test_abort();
    bit          ok;
    bit          error;
    bit          idle;
    bit          finished;
    logic [3:0]  seen;
    logic [31:0] value;
    longint      limit;

    // Abort in mid-burst
    load_case(SPILL_CASE, ok);
    if (ok) begin
      stall_percent = 30;
      arm_case(1'b0);
      configure_case();
      mark_image_count();
      start_image("abort mid-burst");
      limit = cycle + case_bound();
      while (cycle < limit && !(u_memory.write_beat_index != 0 || (u_memory.read_active && u_memory.read_beat_index != 0))) begin
        @(posedge clk);
      end
      if (cycle >= limit) begin
        fail("abort mid-burst: no burst was seen in progress");
      end
      command(COMMAND_ABORT, error);
      if (error) begin
        fail("ABORT refused during an image");
      end
      wait_irq_bit(IRQ_ABORTED, int'(case_bound()), "abort mid-burst");
      wait_idle(2000, "abort mid-burst", idle);
      if (u_memory.outstanding() != 0 || u_memory.write_bursts != u_memory.responses) begin
        fail($sformatf("abort mid-burst: %0d writes, %0d responses, %0d transactions open", u_memory.write_bursts,
                       u_memory.responses, u_memory.outstanding()));
      end
      if (u_bs_source.remaining() != 0 || u_pt_source.remaining() != 0) begin
        fail("abort mid-burst: inputs not drained to tlast");
        u_bs_source.flush();
        u_pt_source.flush();
      end
      wait_images(1, 2000);
      stall_percent = 0;
      $display("abort mid-burst: %0d reads, %0d writes at cycle %0d", u_memory.read_bursts, u_memory.write_bursts,
               cycle);
      play_case(CLEAN_CASE);
    end

    // Abort after both tlasts, with pixels still held back
    load_case(CLEAN_CASE, ok);
    if (ok) begin
      arm_case(1'b0);
      u_px_sink.hold_ready_low = 1'b1;
      configure_case();
      start_image("abort after tlast");
      limit = cycle + case_bound();
      while (cycle < limit && (u_bs_source.remaining() != 0 || u_pt_source.remaining() != 0)) begin
        @(posedge clk);
      end
      if (u_bs_source.remaining() != 0 || u_pt_source.remaining() != 0) begin
        fail("abort after tlast: inputs not read to tlast while px_tready was low");
      end
      wait_clk(16);
      reg_read(REG_STATUS, value);
      if (!value[STATUS_BUSY]) begin
        fail("abort after tlast: image already finished with px_tready low");
      end
      command(COMMAND_ABORT, error);
      if (error) begin
        fail("ABORT refused after both tlasts");
      end
      wait_hclk(8);
      u_px_sink.hold_ready_low = 1'b0;
      wait_irq_bit(IRQ_ABORTED, int'(case_bound()), "abort after tlast");
      wait_idle(2000, "abort after tlast", idle);
      $display("abort after both tlasts done at cycle %0d", cycle);
      play_case(CLEAN_CASE);
    end

    // Abort with a second START queued behind a busy image
    // The bit stream is paused before any word is offered, so the first image stays open. The queued START
    // is cancelled, so the abort must not read to its tlast, and the next START must decode its words.
    load_case(CLEAN_CASE, ok);
    if (ok) begin
      logic [31:0] status;
      u_bs_source.paused = 1'b1;
      arm_case(1'b0);
      push_streams();
      configure_case();
      mark_image_count();
      start_image("abort with a START queued");
      limit = cycle + 4000;
      do begin
        reg_read(REG_STATUS, status);
      end while ((status[STATUS_PENDING] || !status[STATUS_BUSY]) && cycle < limit);
      command(COMMAND_START, error);
      if (error) begin
        fail($sformatf("START refused behind a busy image, STATUS %h", status));
      end
      reg_read(REG_STATUS, status);
      if (!status[STATUS_PENDING] || !status[STATUS_BUSY]) begin
        fail($sformatf("abort with a START queued: STATUS %h before the abort", status));
      end
      command(COMMAND_ABORT, error);
      if (error) begin
        fail("ABORT refused with a START queued");
      end
      limit = cycle + 4000;
      do begin
        reg_read(REG_STATUS, status);
      end while (!status[STATUS_ABORTING] && cycle < limit);
      if (!status[STATUS_ABORTING]) begin
        fail($sformatf("abort with a START queued: STATUS %h, ABORTING never seen while the bit stream is paused", status));
      end
      if (status[STATUS_PENDING]) begin
        fail($sformatf("abort with a START queued: STATUS %h, the queued START was not cancelled", status));
      end
      u_bs_source.paused = 1'b0;
      wait_irq_bit_kept(IRQ_ABORTED, int'(case_bound()), "abort with a START queued");
      wait_idle(int'(case_bound()), "abort with a START queued", idle);
      wait_clk(64);
      reg_read(REG_IRQ_STATUS, value);
      if (value[3:0] != 4'b1000) begin
        fail($sformatf("abort with a START queued: IRQ_STATUS %h, expected ABORTED alone", value));
      end
      reg_write(REG_IRQ_STATUS, value);
      reg_read(REG_IMAGE_COUNT, value);
      if (int'(value[15:0]) - image_count_mark != 1) begin
        fail($sformatf("abort with a START queued: IMAGE_COUNT rose by %0d, expected 1",
                       int'(value[15:0]) - image_count_mark));
      end
      // The second image's two bs_ words fit in the input registers, so only its longer pt_ record is judged.
      if (u_pt_source.last_accepted != 1) begin
        fail($sformatf("abort with a START queued: %0d pt_ tlast accepted, expected the first image's only",
                       u_pt_source.last_accepted));
      end
      u_px_sink.clear();
      u_px_sink.strict = 1'b1;
      foreach (px_beats[index]) begin
        u_px_sink.expect_beat(int'(px_beats[index][165:164]), px_beats[index]);
      end
      settle_streams();
      run_images(1, case_bound(), seen, finished);
      if (finished) begin
        close_case(seen, 4'b0001, 32'd0, 1'b1);
      end else begin
        recover_after_hang();
      end
      $display("abort with a START queued done at cycle %0d", cycle);
    end

    // START and ABORT in one write on an idle engine: the ABORT goes first and the image is decoded
    load_case(CLEAN_CASE, ok);
    if (ok) begin
      arm_case(1'b1);
      configure_case();
      mark_image_count();
      command(COMMAND_START | COMMAND_ABORT, error);
      if (error) begin
        fail("START and ABORT in one write refused on an idle engine");
      end
      wait_images(1, case_bound());
      wait_idle(2000, "START and ABORT in one write", idle);
      reg_read(REG_IRQ_STATUS, value);
      if (value[3:0] != 4'b1001) begin
        fail($sformatf("START and ABORT in one write: IRQ_STATUS %h, expected DONE and ABORTED", value));
      end
      close_case(4'b0000, 4'b0000, 32'd0, 1'b1);
      reg_expect(REG_IMAGE_COUNT, 32'(image_count_mark + 1), "IMAGE_COUNT after START and ABORT in one write");
      reg_write(REG_IRQ_STATUS, 32'hF);
    end

    // ABORT, START and ABORT in back-to-back transfers on an idle engine
    // The START is written while the first ABORT still crosses, and the second ABORT while the START still
    // waits for it, so the START leaves first and the second ABORT cancels it or drains its image.
    load_case(CLEAN_CASE, ok);
    if (ok) begin
      logic [31:0] count_after;
      logic [31:0] commands [$];
      bit          responses [$];
      arm_case(1'b0);
      configure_case();
      mark_image_count();
      commands = '{COMMAND_ABORT, COMMAND_START, COMMAND_ABORT};
      u_ahb.write_sequence(REG_COMMAND, commands, responses);
      if (responses.size() != 3 || responses[0] || responses[1] || responses[2]) begin
        fail($sformatf("ABORT, START, ABORT: responses %p", responses));
      end
      wait_irq_bit_kept(IRQ_ABORTED, int'(case_bound()), "ABORT, START, ABORT");
      wait_idle(int'(case_bound()), "ABORT, START, ABORT", idle);
      wait_clk(64);
      reg_read(REG_IRQ_STATUS, value);
      reg_read(REG_IMAGE_COUNT, count_after);
      if (value[IRQ_DONE] || value[IRQ_ERROR]) begin
        fail($sformatf("ABORT, START, ABORT: IRQ_STATUS %h, the START outlived the second ABORT", value));
      end
      if (int'(count_after[15:0]) - image_count_mark == 1) begin
        if (u_bs_source.remaining() != 0 || u_pt_source.remaining() != 0) begin
          fail("ABORT, START, ABORT: the image was taken but its streams were not drained");
        end
      end else if (int'(count_after[15:0]) - image_count_mark == 0) begin
        if (u_bs_source.last_accepted != 0 || u_pt_source.last_accepted != 0) begin
          fail("ABORT, START, ABORT: the START was cancelled but its streams were read to tlast");
        end
      end else begin
        fail($sformatf("ABORT, START, ABORT: IMAGE_COUNT rose by %0d", int'(count_after[15:0]) - image_count_mark));
      end
      reg_write(REG_IRQ_STATUS, value);
      u_px_sink.clear();
      u_px_sink.strict = 1'b1;
      foreach (px_beats[index]) begin
        u_px_sink.expect_beat(int'(px_beats[index][165:164]), px_beats[index]);
      end
      settle_streams();
      run_images(1, case_bound(), seen, finished);
      if (finished) begin
        close_case(seen, 4'b0001, 32'd0, 1'b1);
      end else begin
        recover_after_hang();
      end
      $display("ABORT, START, ABORT done at cycle %0d, images %0d", cycle, int'(count_after[15:0]) - image_count_mark);
    end

    abort_at_boundary();

    // First abort after a core reset, taken just after a queued START
    // The software-path image holds pass 1 while its bit stream is paused, so a second START waits. The
    // bit stream is released a swept number of cycles before the ABORT, and the second image gets no word
    // until the check is over. An abort that took the second START cannot end before that image's tlast,
    // so IMAGE_COUNT must not rise by 2 while its words are withheld.
    // The ABORT is written on a fixed hclk edge and only the release moves, one clk cycle a step, so the
    // ABORT reaches the core in every cycle around the take of the START. The cycle right after the take
    // is the one that catches an abort ending before pass 1 reports its new image.
    load_case(SOFTWARE_CASE, ok);
    if (ok) begin
      int taken;
      taken = 0;
      for (int step = 0; step < 3 * ABORT_LEAD_STEPS; step++) begin
        logic [31:0] status;
        int          rise;
        int          lead;
        realtime     hclk_edge;
        lead = step / 3;
        pulse_resets(1'b1, 1'b0, 0);
        u_bs_source.paused = 1'b1;
        arm_case(1'b0);
        configure_case();
        mark_image_count();
        start_image("abort after a core reset");
        limit = cycle + 4000;
        do begin
          reg_read(REG_STATUS, status);
        end while ((status[STATUS_PENDING] || !status[STATUS_BUSY]) && cycle < limit);
        command(COMMAND_START, error);
        if (error) begin
          fail($sformatf("abort after a core reset: START refused behind a busy image, STATUS %h", status));
        end

        // reference clk edge at one of three phases to hclk
        do begin
          @(posedge hclk);
          hclk_edge = $realtime;
          @(posedge clk);
        end while ($rtoi(($realtime - hclk_edge) * 3.0 / clk_period_ns) != step % 3);
        fork
          begin
            wait_clk(ABORT_LEAD_STEPS - 1 - lead);
            #(DRIVE_DELAY_NS);
            u_bs_source.paused = 1'b0;
          end
          begin
            wait_hclk(ABORT_HCLK_DELAY);
            command(COMMAND_ABORT, error);
          end
        join
        if (error) begin
          fail($sformatf("abort after a core reset, lead %0d: ABORT refused", lead));
        end

        // second image withheld
        limit = cycle + 400;
        rise = 0;
        while (cycle < limit && rise < 2) begin
          reg_read(REG_IMAGE_COUNT, value);
          rise = int'(value[15:0]) - image_count_mark;
        end
        if (rise >= 2) begin
          fail($sformatf("abort after a core reset, lead %0d: IMAGE_COUNT rose by %0d with the second image's pt_ words withheld",
                         lead, rise));
        end

        push_streams();
        wait_irq_bit_kept(IRQ_ABORTED, int'(case_bound()), $sformatf("abort after a core reset, lead %0d", lead));
        wait_idle(int'(case_bound()), "abort after a core reset", idle);
        reg_read(REG_IMAGE_COUNT, value);
        rise = int'(value[15:0]) - image_count_mark;
        if (rise == 2) begin
          taken++;
          if (u_bs_source.remaining() != 0 || u_pt_source.remaining() != 0) begin
            fail($sformatf("abort after a core reset, lead %0d: second image taken but not drained", lead));
          end
        end else if (rise != 1) begin
          fail($sformatf("abort after a core reset, lead %0d: IMAGE_COUNT rose by %0d", lead, rise));
        end
        reg_write(REG_IRQ_STATUS, 32'hF);
      end
      if (taken == 0 || taken == 3 * ABORT_LEAD_STEPS) begin
        fail($sformatf("abort after a core reset: the second START was taken in %0d of %0d steps", taken,
                       3 * ABORT_LEAD_STEPS));
      end
      $display("abort after a core reset: second START taken in %0d of %0d steps, done at cycle %0d", taken,
               3 * ABORT_LEAD_STEPS, cycle);
      pulse_resets(1'b1, 1'b0, 0);
      play_case(CLEAN_CASE);
    end

    // Abort with no image open, then an image that must not be swallowed
    command(COMMAND_ABORT, error);
    wait_idle(2000, "abort when idle", idle);
    play_case(CLEAN_CASE);

    // Abort while the START is still crossing
    load_case(CLEAN_CASE, ok);
    if (ok) begin
      arm_case(1'b0);
      configure_case();
      start_image("abort during start");
      command(COMMAND_ABORT, error);
      wait_idle(int'(case_bound()), "abort during start", idle);
      wait_clk(32);
      u_px_sink.clear();
      u_px_sink.strict = 1'b1;
      foreach (px_beats[index]) begin
        u_px_sink.expect_beat(int'(px_beats[index][165:164]), px_beats[index]);
      end
      settle_streams();
      configure_case();
      run_images(1, case_bound(), seen, finished);
      if (finished) begin
        close_case(seen, 4'b0001, 32'd0, 1'b1);
      end else begin
        recover_after_hang();
      end
    end
  endtask

  // ABORT at the boundary of two images
  // The second START waits behind the first image, and px_tready is held low once the first image is two beats
  // from its end, so its lanes finish late while the second image is already taken. The ABORT is written a
  // swept number of cycles after the hold starts and reaches the core before, during or after the turn from
  // one image to the next. Either image may have ended by then, so every legal outcome is accepted and the
  // image left over is decoded afterwards.
  localparam int BOUNDARY_STEPS       = 8;
  localparam int BOUNDARY_STEP_CYCLES = 10;
  localparam int BOUNDARY_HOLD_CYCLES = 48;
  localparam int BOUNDARY_BOUND       = 20000;   // cycles for the image left over, about 30 times its need

  task automatic abort_at_boundary();
    bit          ok;
    bit          error;
    bit          idle;
    bit          finished;
    logic [3:0]  seen;
    logic [31:0] status;
    logic [31:0] value;
    longint      limit;
    int          first_beats;
    int          first_lane_beats [LANES];
    int          covered;
    int          second_taken;

    load_case(BOUNDARY_CASE, ok);
    if (!ok) begin
      return;
    end
    first_beats = images[0].height * ((images[0].width + 3) / 4);
    for (int lane = 0; lane < LANES; lane++) begin
      first_lane_beats[lane] = 0;
    end
    for (int row = 0; row < images[0].height; row++) begin
      first_lane_beats[row % LANES] += (images[0].width + 3) / 4;
    end
    covered = 0;
    second_taken = 0;

    for (int step = 0; step < BOUNDARY_STEPS; step++) begin
      int rise;
      int errors_before;
      errors_before = total_errors();
      arm_case(1'b1);
      configure_case();
      mark_image_count();
      start_image("abort at an image boundary");
      limit = cycle + 4000;
      do begin
        reg_read(REG_STATUS, status);
      end while ((status[STATUS_PENDING] || !status[STATUS_BUSY]) && cycle < limit);
      command(COMMAND_START, error);
      if (error) begin
        fail($sformatf("abort at an image boundary, step %0d: second START refused, STATUS %h", step, status));
      end

      // hold near the end of the first image, ABORT swept across it
      limit = cycle + case_bound();
      while (u_px_sink.received < first_beats - 2 && cycle < limit) begin
        @(posedge clk);
      end
      u_px_sink.hold_ready_low = 1'b1;
      fork
        begin
          wait_clk(BOUNDARY_HOLD_CYCLES);
          u_px_sink.hold_ready_low = 1'b0;
        end
        begin
          wait_clk(step * BOUNDARY_STEP_CYCLES);
          command(COMMAND_ABORT, error);
        end
      join
      if (error) begin
        fail($sformatf("abort at an image boundary, step %0d: ABORT refused", step));
      end

      // outcome
      wait_irq_bit_kept(IRQ_ABORTED, int'(case_bound()), $sformatf("abort at an image boundary, step %0d", step));
      wait_idle(int'(case_bound()), "abort at an image boundary", idle);
      wait_clk(64);
      reg_read(REG_IRQ_STATUS, value);
      reg_read(REG_IMAGE_COUNT, status);
      rise = int'(status[15:0]) - image_count_mark;
      if (value[IRQ_ERROR] || value[IRQ_SOFTWARE]) begin
        fail($sformatf("abort at an image boundary, step %0d: IRQ_STATUS %h", step, value));
      end
      if (value[IRQ_DONE] && u_px_sink.received < first_beats) begin
        fail($sformatf("abort at an image boundary, step %0d: DONE with %0d of the first image's %0d beats", step,
                       u_px_sink.received, first_beats));
      end
      if (!value[IRQ_DONE]) begin
        covered++;
      end
      if (rise == 2) begin
        second_taken++;
        if (u_bs_source.remaining() != 0 || u_pt_source.remaining() != 0) begin
          fail($sformatf("abort at an image boundary, step %0d: second image taken but not drained", step));
        end
      end else if (rise == 1) begin
        if (u_pt_source.last_accepted != 1 || u_px_sink.received > first_beats) begin
          fail($sformatf("abort at an image boundary, step %0d: second START cancelled, yet %0d pt_ tlast and %0d beats",
                         step, u_pt_source.last_accepted, u_px_sink.received));
        end
      end else begin
        fail($sformatf("abort at an image boundary, step %0d: IMAGE_COUNT rose by %0d", step, rise));
      end
      reg_write(REG_IRQ_STATUS, 32'hF);

      // image left over, or the whole case again
      u_px_sink.clear();
      u_px_sink.strict = 1'b1;
      if (u_bs_source.remaining() == 0 && u_pt_source.remaining() == 0) begin
        foreach (px_beats[index]) begin
          u_px_sink.expect_beat(int'(px_beats[index][165:164]), px_beats[index]);
        end
        push_streams();
        run_images(2, BOUNDARY_BOUND, seen, finished);
      end else begin
        int skipped [LANES];
        for (int lane = 0; lane < LANES; lane++) begin
          skipped[lane] = 0;
        end
        foreach (px_beats[index]) begin
          int lane;
          lane = int'(px_beats[index][165:164]);
          if (skipped[lane] < first_lane_beats[lane]) begin
            skipped[lane]++;
          end else begin
            u_px_sink.expect_beat(lane, px_beats[index]);
          end
        end
        run_images(1, BOUNDARY_BOUND, seen, finished);
      end
      if (finished) begin
        close_case(seen, 4'b0001, 32'd0, 1'b0);
        if (u_px_sink.outstanding() != 0) begin
          fail($sformatf("abort at an image boundary, step %0d: %0d beats of the image after the abort never came",
                         step, u_px_sink.outstanding()));
        end
      end else begin
        recover_after_hang();
      end

      // A failing step is reported once. The steps after it would repeat the fault and its long recovery.
      if (total_errors() != errors_before) begin
        $display("abort at an image boundary: step %0d of %0d failed, ABORT written %0d cycles into the px_tready hold",
                 step, BOUNDARY_STEPS, step * BOUNDARY_STEP_CYCLES);
        return;
      end
    end
    if (covered == 0 || covered == BOUNDARY_STEPS) begin
      fail($sformatf("abort at an image boundary: the first image ended by the abort in %0d of %0d steps", covered,
                     BOUNDARY_STEPS));
    end
    $display("abort at an image boundary: first image cut in %0d and second image taken in %0d of %0d steps, done at cycle %0d",
             covered, second_taken, BOUNDARY_STEPS, cycle);
  endtask

  task automatic wait_irq_bit_kept(input int bit_index, input int bound, input string what);
    logic [31:0] value;
    longint      limit;
    limit = cycle + bound;
    reg_read(REG_IRQ_STATUS, value);
    while (!value[bit_index] && cycle < limit) begin
      reg_read(REG_IRQ_STATUS, value);
    end
    if (!value[bit_index]) begin
      fail($sformatf("%s: IRQ_STATUS bit %0d never set (%h)", what, bit_index, value));
    end
  endtask

  task automatic wait_irq_bit(input int bit_index, input int bound, input string what);
    logic [31:0] value;
    longint      limit;
    limit = cycle + bound;
    reg_read(REG_IRQ_STATUS, value);
    while (!value[bit_index] && cycle < limit) begin
      reg_read(REG_IRQ_STATUS, value);
    end
    if (!value[bit_index]) begin
      fail($sformatf("%s: IRQ_STATUS bit %0d never set (%h)", what, bit_index, value));
    end
    reg_write(REG_IRQ_STATUS, value);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "encoder";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = WATCHDOG_US;
    end
    void'($value$plusargs("core_reset_cycles=%d", core_reset_length));
    void'($value$plusargs("ahb_reset_cycles=%d", ahb_reset_length));

    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        $display("BENCH FAIL watchdog: run %s still going after %0d us", test_name, watchdog_us);
        $finish;
      end
    join_none

    // Power-on reset of both domains
    wait_clk(core_reset_length + 4);
    ahb_reset_pulse(ahb_reset_length);
    #(clk_period_ns * 0.61);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    test_registers();

    case (test_name)
      "workload": test_workload();
      "encoder": begin
        choose_cases({"natural_small,natural_cache,natural_alpha,natural_fast,palette_2,palette_4,palette_16,",
                      "palette_256,palette_predictor,palette_wide,cache_on,meta_codes,repeat_rows,back_to_back"});
        play_list();
      end
      "crafted": begin
        choose_cases({"all_four_transforms,predictor_width_17,predictor_green_byte,predictor_width_1,predictor_width_2,",
                      "cross_first,code_lengths_1_15,tables_at_limit,second_at_limit,aligned_words,narrow_copies,cache_run,",
                      "cache_dither,cache_between_images,carry_between_images,width_100,width_682,copy_length_9,copy_after_skip,",
                      "cache_pending_hit,transform_orders,far_next_image,palette_tiny,palette_late,image_starts"});
        play_list();
        if (!$test$plusargs("cases=")) begin
          play_case_late(STARTS_CASE);
        end
      end
      "stalls": test_stalls();
      "software": test_software();
      "corrupt": test_corrupt();
      "axi_error": test_axi_error();
      "ahb": test_ahb();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "abort": test_abort();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase

    wait_clk(16);
    finish_run();
  end

endmodule
