// Unit bench of the top level with test models of the partitions
`timescale 1ps/1ps
module top_tb;

  import top_tb_pkg::*;

  localparam int CLK_PS = 1250;
  localparam int FAB_PS = 1666;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [63:0]  rsp_data;
  logic [5:0]   arid;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arlock;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic [3:0]   arqos;
  logic         arvalid;
  logic         arready = 1'b0;
  logic [5:0]   rid = '0;
  logic [255:0] rdata = '0;
  logic [1:0]   rresp = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  logic         rready;
  logic [5:0]   awid;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awlock;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic [3:0]   awqos;
  logic         awvalid;
  logic         awready = 1'b0;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready = 1'b0;
  logic [5:0]   bid = '0;
  logic [1:0]   bresp = '0;
  logic         bvalid = 1'b0;
  logic         bready;
  logic [23:0]  scan_out;

  int errors = 0;

  always #(CLK_PS / 2) clk = ~clk;
  always #(FAB_PS / 2) fab_clk = ~fab_clk;

  giau_gre dut (
    .clk (clk), .rst_n (rst_n), .fab_clk (fab_clk), .fab_rst_n (fab_rst_n),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data),
    .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_data (rsp_data),
    .m_axi_arid (arid), .m_axi_araddr (araddr), .m_axi_arlen (arlen), .m_axi_arsize (arsize),
    .m_axi_arburst (arburst), .m_axi_arlock (arlock), .m_axi_arcache (arcache),
    .m_axi_arprot (arprot), .m_axi_arqos (arqos), .m_axi_arvalid (arvalid), .m_axi_arready (arready),
    .m_axi_rid (rid), .m_axi_rdata (rdata), .m_axi_rresp (rresp), .m_axi_rlast (rlast),
    .m_axi_rvalid (rvalid), .m_axi_rready (rready),
    .m_axi_awid (awid), .m_axi_awaddr (awaddr), .m_axi_awlen (awlen), .m_axi_awsize (awsize),
    .m_axi_awburst (awburst), .m_axi_awlock (awlock), .m_axi_awcache (awcache),
    .m_axi_awprot (awprot), .m_axi_awqos (awqos), .m_axi_awvalid (awvalid), .m_axi_awready (awready),
    .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast), .m_axi_wvalid (wvalid),
    .m_axi_wready (wready),
    .m_axi_bid (bid), .m_axi_bresp (bresp), .m_axi_bvalid (bvalid), .m_axi_bready (bready),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (24'd0), .scan_out (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // ------------------------------------------------------------------
  // AXI4 controller model
  // ------------------------------------------------------------------
  typedef struct {
    int          id;
    logic [31:0] addr;
    int          len;
    int          sent;
    longint      ready_cycle;
  } burst_t;

  burst_t      bursts [$];
  bit          id_open [64];
  int          r_mode = 0;          // 0 random interleave, 1 first beats first, 2 whole bursts
  int          ready_percent = 80;
  int          rresp_error_percent = 0;
  longint      cycle = 0;
  logic [31:0] feature_base = 32'h0010_0000;
  logic [31:0] out_base_expected [$];
  int          rows_written [int];
  logic [31:0] aw_queue [$];
  logic [255:0] w_beats [$];
  int          b_pending [$];
  int          w_rows = 0;
  int          max_wait = 0;

  function automatic logic [255:0] expected_beat(input logic [31:0] dest, input int b);
    logic [255:0] value = '0;
    for (int k = 0; k < degree_of(dest); k++)
      value ^= beat_data(feature_base + neighbour(dest, k) * 128 + 32'(b * 32));
    return value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      bursts.delete();
      for (int i = 0; i < 64; i++) id_open[i] = 0;
      aw_queue.delete();
      w_beats.delete();
      b_pending.delete();
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      // AR
      if (arvalid && arready) begin
        automatic burst_t burst;
        if (id_open[arid]) fail($sformatf("AR reuses open ID %0d", arid));
        if (arsize != 3'd5 || arburst != 2'd1) fail("AR size or burst");
        if (araddr[4:0] != 0) fail("AR unaligned");
        if ((araddr & 32'hFFF) + (32'(arlen) + 1) * 32 > 32'h1000) fail("AR crosses 4 KB");
        id_open[arid] = 1;
        burst.id = int'(arid);
        burst.addr = araddr;
        burst.len = int'(arlen) + 1;
        burst.sent = 0;
        burst.ready_cycle = cycle + longint'($urandom_range(4, 30));
        bursts.push_back(burst);
      end
      arready <= ($urandom_range(0, 99) < ready_percent);

      // R: hold the beat until taken, then pick the next
      if (!rvalid || rready) begin
        automatic int pick = -1;
        rvalid <= 1'b0;
        if (rvalid && rready) begin
          foreach (bursts[i])
            if (bursts[i].id == int'(rid) && pick < 0) pick = i;
          bursts[pick].sent++;
          if (bursts[pick].sent == bursts[pick].len) begin
            id_open[bursts[pick].id] = 0;
            bursts.delete(pick);
          end
        end
        pick = -1;
        if ($urandom_range(0, 99) < ready_percent + 10) begin
          case (r_mode)
            1: begin
              automatic int fewest = 99;
              foreach (bursts[i])
                if (bursts[i].ready_cycle <= cycle && bursts[i].sent < fewest) begin
                  fewest = bursts[i].sent;
                  pick = i;
                end
            end
            2: begin
              foreach (bursts[i])
                if (bursts[i].ready_cycle <= cycle && pick < 0 && bursts[i].sent > 0) pick = i;
              if (pick < 0)
                foreach (bursts[i])
                  if (bursts[i].ready_cycle <= cycle && pick < 0) pick = i;
            end
            default: begin
              automatic int count = 0;
              foreach (bursts[i])
                if (bursts[i].ready_cycle <= cycle) count++;
              if (count > 0) begin
                automatic int choose = $urandom_range(0, count - 1);
                foreach (bursts[i])
                  if (bursts[i].ready_cycle <= cycle) begin
                    if (choose == 0 && pick < 0) pick = i;
                    choose--;
                  end
              end
            end
          endcase
        end
        if (pick >= 0) begin
          rvalid <= 1'b1;
          rid <= 6'(bursts[pick].id);
          rdata <= beat_data(bursts[pick].addr + 32'(bursts[pick].sent * 32));
          rlast <= (bursts[pick].sent + 1 == bursts[pick].len);
          rresp <= ($urandom_range(0, 99) < rresp_error_percent) ? 2'b10 : 2'b00;
        end
      end

      // AW and W
      if (awvalid && awready) begin
        if (awid != 0 || awlen != 8'd3 || awsize != 3'd5 || awburst != 2'd1) fail("AW fixed fields");
        aw_queue.push_back(awaddr);
      end
      if (wvalid && wready) begin
        if (wstrb != '1) fail("W strobes");
        if (wlast != ((w_beats.size() % 4) == 3)) fail("W last");
        w_beats.push_back(wdata);
      end
      awready <= ($urandom_range(0, 99) < ready_percent);
      wready <= ($urandom_range(0, 99) < ready_percent);
      if (aw_queue.size() > 0 && w_beats.size() >= 4) begin
        automatic logic [31:0] address = aw_queue.pop_front();
        automatic logic [31:0] dest = (address - out_base_expected[0]) >> 7;
        for (int b = 0; b < 4; b++) begin
          automatic logic [255:0] beat = w_beats.pop_front();
          if (beat !== expected_beat(dest, b))
            fail($sformatf("row %0d beat %0d data", dest, b));
        end
        if (address[6:0] != 0) fail("AW unaligned");
        if (rows_written.exists(int'(dest)))
          rows_written[int'(dest)]++;
        else
          rows_written[int'(dest)] = 1;
        w_rows++;
        b_pending.push_back($urandom_range(1, 8));
      end

      // B
      if (bvalid && bready)
        bvalid <= 1'b0;
      if (b_pending.size() > 0 && (!bvalid || bready)) begin
        if (b_pending[0] == 0) begin
          void'(b_pending.pop_front());
          bvalid <= 1'b1;
          bid <= 6'd0;
          bresp <= 2'b00;
        end else begin
          b_pending[0]--;
        end
      end
    end
  end

  // Record the longest scheduler wait, read from the scheduler's own stamp
  always @(posedge clk) begin
    if (rst_n && dut.u_beat_sched.head_valid && int'(dut.u_beat_sched.head_wait) > max_wait)
      max_wait = int'(dut.u_beat_sched.head_wait);
  end

  // AXI outputs quiet once the reset has reached the port registers
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3)
      if (arvalid || awvalid || wvalid || rready || bready) fail("AXI handshake output active in reset");
  end

  // ------------------------------------------------------------------
  // Command port driver and response monitor
  // ------------------------------------------------------------------
  logic [63:0] responses [$];
  int          rsp_ready_percent = 70;

  int          fab_edges = 0;

  // Judge the response port once the first reset has reached it
  always @(posedge fab_clk) begin
    fab_edges++;
    if (fab_edges > 2 && rsp_valid && rsp_ready)
      responses.push_back(rsp_data);
    rsp_ready <= ($urandom_range(0, 99) < rsp_ready_percent);
  end

  // Drive on the falling edge, where cmd_ready is stable for the next edge
  task automatic send_word(input logic [63:0] word);
    bit taken = 0;
    @(negedge fab_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    while (!taken) begin
      taken = cmd_ready;
      @(negedge fab_clk);
    end
    cmd_valid = 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge fab_clk);
  endtask

  function automatic logic [63:0] header(input int opcode, input int length, input int tag,
                                         input int index, input logic [31:0] value);
    return {4'(opcode), 4'(length), 8'(tag), 8'd0, 8'(index), value};
  endfunction

  task automatic expect_response(input logic [63:0] expected, input string what);
    int waited = 0;
    while (responses.size() == 0 && waited < 20000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("%s: no response", what));
    end else begin
      logic [63:0] got = responses.pop_front();
      if (got !== expected)
        fail($sformatf("%s: response %016h, expected %016h", what, got, expected));
      else
        $display("  %s: %016h", what, got);
    end
  endtask

  task automatic write_register(input int index, input logic [31:0] value, input int status, input int tag);
    send_word(header(1, 0, tag, index, value));
    expect_response({4'd1, 4'(status), 8'(tag), 16'd0, 32'd0}, $sformatf("write 0x%02h", index));
  endtask

  task automatic read_register(input int index, input logic [31:0] value, input int status, input int tag);
    send_word(header(2, 0, tag, index, 32'd0));
    expect_response({4'd2, 4'(status), 8'(tag), 16'd0, value}, $sformatf("read 0x%02h", index));
  endtask

  task automatic send_job(input int tag, input logic [31:0] first, input logic [31:0] count);
    send_word(header(3, 1, tag, 0, 32'd0));
    send_word({count, first});
  endtask

  task automatic check_rows(input logic [31:0] first, input logic [31:0] count);
    for (int d = int'(first); d < int'(first + count); d++)
      if (!rows_written.exists(d) || rows_written[d] != 1)
        fail($sformatf("row %0d written %0d times", d, rows_written.exists(d) ? rows_written[d] : 0));
  endtask

  task automatic apply_resets(input bit engine, input bit fabric, input int fab_cycles);
    @(posedge fab_clk);
    #(137);
    if (engine) rst_n = 1'b0;
    if (fabric) fab_rst_n = 1'b0;
    @(posedge fab_clk);
    #1;
    if (cmd_ready || rsp_valid) fail("command port active in the cycle after a reset");
    repeat (fab_cycles - 1) @(posedge fab_clk);
    #(311);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  initial begin
    logic [31:0] output_base = 32'h0800_0000;
    int          rows_before;

    // Checks inside the design start once the first reset has reached them
    $assertoff;
    $display("top_tb: reset");
    apply_resets(1, 1, 16);
    $asserton;
    repeat (10) @(posedge fab_clk);

    $display("top_tb: registers");
    read_register(8'h00, 32'h4752_4501, 0, 1);
    write_register(8'h04, feature_base, 0, 2);
    write_register(8'h05, output_base, 0, 3);
    write_register(8'h01, 32'h2000_0000, 0, 4);
    write_register(8'h04, 32'h0010_0040, 2, 5);
    read_register(8'h04, feature_base, 0, 6);
    write_register(8'h00, 32'h1, 1, 7);
    write_register(8'h09, 32'h1, 1, 8);
    read_register(8'h07, 32'd0, 1, 9);
    read_register(8'h01, 32'h2000_0000, 0, 10);

    $display("top_tb: bad packets");
    send_word(header(5, 2, 11, 0, 0));
    send_word(64'h1);
    send_word(64'h2);
    expect_response({4'd5, 4'd3, 8'd11, 48'd0}, "opcode 5");
    send_word(header(3, 0, 12, 0, 0));
    expect_response({4'd3, 4'd3, 8'd12, 48'd0}, "job without payload");
    send_word(header(1, 1, 13, 5, 0));
    send_word(64'h3);
    expect_response({4'd1, 4'd3, 8'd13, 48'd0}, "write with payload");
    read_register(8'h00, 32'h4752_4501, 0, 14);

    $display("top_tb: job, random interleave");
    r_mode = 0;
    out_base_expected.push_back(output_base);
    send_job(20, 0, 60);
    expect_response({4'd3, 4'd0, 8'd20, 16'd0, 32'd60}, "job 20");
    check_rows(0, 60);
    read_register(8'h08, {8'd1, 8'd20, 16'd0}, 0, 21);
    read_register(8'h09, 32'd60, 0, 22);

    $display("top_tb: queued jobs, first beats first");
    r_mode = 1;
    ready_percent = 95;
    send_job(30, 100, 40);
    write_register(8'h05, 32'h0900_0000, 0, 31);
    send_job(32, 300, 40);
    read_register(8'h08, {8'd1, 8'd20, 4'd0, 4'd0, 6'd0, 1'b1, 1'b1}, 0, 33);
    expect_response({4'd3, 4'd0, 8'd30, 16'd0, 32'd40}, "job 30");
    void'(out_base_expected.pop_front());
    out_base_expected.push_back(32'h0800_0000);
    out_base_expected.push_back(32'h0900_0000);
    void'(out_base_expected.pop_front());
    expect_response({4'd3, 4'd0, 8'd32, 16'd0, 32'd40}, "job 32");
    check_rows(100, 40);
    check_rows(300, 40);

    $display("top_tb: whole bursts, read errors");
    r_mode = 2;
    ready_percent = 60;
    rresp_error_percent = 5;
    send_job(40, 500, 30);
    expect_response({4'd3, 4'd5, 8'd40, 16'd0, 32'd30}, "job 40");
    rresp_error_percent = 0;
    check_rows(500, 30);

    $display("top_tb: rst_n alone cuts a job packet");
    send_word(header(3, 1, 50, 0, 0));
    repeat (4) @(posedge fab_clk);
    apply_resets(1, 0, 16);
    repeat (4) @(posedge fab_clk);
    send_word({32'd5, 32'd700});
    read_register(8'h00, 32'h4752_4501, 0, 51);
    read_register(8'h08, 32'd0, 0, 52);
    write_register(8'h04, feature_base, 0, 53);
    write_register(8'h05, 32'h0900_0000, 0, 54);

    $display("top_tb: fab_rst_n alone during a job");
    r_mode = 0;
    ready_percent = 80;
    rows_written.delete();
    rows_before = w_rows;
    send_job(60, 800, 50);
    repeat (60) @(posedge clk);
    apply_resets(0, 1, 16);
    repeat (4) @(posedge fab_clk);
    read_register(8'h00, 32'h4752_4501, 0, 61);
    begin
      int waited = 0;
      while (w_rows < rows_before + 50 && waited < 40000) begin
        @(posedge clk);
        waited++;
      end
    end
    repeat (200) @(posedge clk);
    if (responses.size() > 1) fail("responses left over");
    if (responses.size() == 1)
      expect_response({4'd3, 4'd0, 8'd60, 16'd0, 32'd50}, "job 60 after fab_rst_n");
    read_register(8'h08, {8'd1, 8'd60, 16'd0}, 0, 62);
    check_rows(800, 50);

    $display("top_tb: fab_rst_n discards a waiting response");
    rsp_ready_percent = 0;
    send_word(header(2, 0, 70, 0, 0));
    repeat (30) @(posedge fab_clk);
    apply_resets(0, 1, 16);
    rsp_ready_percent = 70;
    repeat (10) @(posedge fab_clk);
    read_register(8'h00, 32'h4752_4501, 0, 71);

    $display("top_tb: longest scheduler wait %0d cycles", max_wait);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
