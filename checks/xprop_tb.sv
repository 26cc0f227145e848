// Unknown control outputs after reset
`timescale 1ns/1ps
module xprop_tb;

  localparam real CLK_NS = 1.25;
  localparam real FAB_NS = 1.6667;
  localparam int RESET_FAB_CYCLES = 16;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;
  logic [5:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [5:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  giau_gre dut (.*);

  // Clocks, with a random phase between them
  int seed;
  int state;
  bit random_inputs;
  int cycles;
  real fab_phase;
  real release_offset;

  function automatic logic [31:0] draw();
    return $random(state);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = seed;
    random_inputs = $test$plusargs("random");
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    fab_phase = (draw() % 1000 + 1000) % 1000 / 1000.0 * FAB_NS;
    release_offset = (draw() % 1000 + 1000) % 1000 / 1000.0 * CLK_NS;
  end

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #(fab_phase);
    forever #(FAB_NS / 2) fab_clk = ~fab_clk;
  end

  // Drive every input idle: no valid, and readies and payloads at rest or random
  task automatic drive_clk_inputs(bit shuffle);
    m_axi_arready = shuffle ? 1'(draw()) : 1'b0;
    m_axi_awready = shuffle ? 1'(draw()) : 1'b0;
    m_axi_wready = shuffle ? 1'(draw()) : 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rid = shuffle ? 6'(draw()) : '0;
    m_axi_rresp = shuffle ? 2'(draw()) : '0;
    m_axi_rlast = shuffle ? 1'(draw()) : 1'b0;
    for (int word = 0; word < 8; word++)
      m_axi_rdata[32 * word +: 32] = shuffle ? draw() : '0;
    m_axi_bid = shuffle ? 6'(draw()) : '0;
    m_axi_bresp = shuffle ? 2'(draw()) : '0;
    scan_in = shuffle ? 24'(draw()) : '0;
  endtask

  task automatic drive_fab_inputs(bit shuffle);
    cmd_valid = 1'b0;
    cmd_data = shuffle ? {draw(), draw()} : '0;
    rsp_ready = shuffle ? 1'(draw()) : 1'b0;
  endtask

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    drive_clk_inputs(1'b0);
    drive_fab_inputs(1'b0);
  end

  always @(negedge clk)
    if (random_inputs)
      drive_clk_inputs(1'b1);

  always @(negedge fab_clk)
    if (random_inputs)
      drive_fab_inputs(1'b1);

  // Control outputs under watch
  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(cmd_ready)) names = {names, " cmd_ready"};
    if ($isunknown(rsp_valid)) names = {names, " rsp_valid"};
    if ($isunknown(m_axi_arvalid)) names = {names, " m_axi_arvalid"};
    if ($isunknown(m_axi_arlen)) names = {names, " m_axi_arlen"};
    if ($isunknown(m_axi_arsize)) names = {names, " m_axi_arsize"};
    if ($isunknown(m_axi_arburst)) names = {names, " m_axi_arburst"};
    if ($isunknown(m_axi_arlock)) names = {names, " m_axi_arlock"};
    if ($isunknown(m_axi_arcache)) names = {names, " m_axi_arcache"};
    if ($isunknown(m_axi_arprot)) names = {names, " m_axi_arprot"};
    if ($isunknown(m_axi_arqos)) names = {names, " m_axi_arqos"};
    if ($isunknown(m_axi_awvalid)) names = {names, " m_axi_awvalid"};
    if ($isunknown(m_axi_awlen)) names = {names, " m_axi_awlen"};
    if ($isunknown(m_axi_awsize)) names = {names, " m_axi_awsize"};
    if ($isunknown(m_axi_awburst)) names = {names, " m_axi_awburst"};
    if ($isunknown(m_axi_awlock)) names = {names, " m_axi_awlock"};
    if ($isunknown(m_axi_awcache)) names = {names, " m_axi_awcache"};
    if ($isunknown(m_axi_awprot)) names = {names, " m_axi_awprot"};
    if ($isunknown(m_axi_awqos)) names = {names, " m_axi_awqos"};
    if ($isunknown(m_axi_wvalid)) names = {names, " m_axi_wvalid"};
    if ($isunknown(m_axi_wlast)) names = {names, " m_axi_wlast"};
    if ($isunknown(m_axi_rready)) names = {names, " m_axi_rready"};
    if ($isunknown(m_axi_bready)) names = {names, " m_axi_bready"};
    return names;
  endfunction

  // Sample the outputs just before each edge of their clock
  int samples = 0;
  int errors = 0;
  bit watching = 1'b0;

  task automatic sample(string moment);
    string names;
    samples++;
    names = unknown_names();
    if (names != "") begin
      errors++;
      if (errors <= 10)
        $display("UNKNOWN at %0.3f ns, %s:%s", $realtime, moment, names);
    end
  endtask

  always @(negedge clk)
    if (watching)
      sample("before a clk edge");

  always @(negedge fab_clk)
    if (watching)
      sample("before a fab_clk edge");

  // Hold both resets for the minimum length, then watch
  initial begin
    #0;
    $display("xprop: seed %0d, %s inputs, fab_clk phase %0.3f ns", seed,
             random_inputs ? "random idle" : "quiet", fab_phase);
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    if ($realtime < RESET_FAB_CYCLES * FAB_NS)
      #(RESET_FAB_CYCLES * FAB_NS - $realtime);
    #(release_offset);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    watching = 1'b1;
    $display("xprop: both resets released at %0.3f ns", $realtime);
    sample("at release");
    repeat (cycles) @(posedge clk);
    $display("XPROP SAMPLES %0d UNKNOWN %0d", samples, errors);
    $finish;
  end

endmodule
