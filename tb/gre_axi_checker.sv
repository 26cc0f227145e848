// AXI4 protocol checks at the manager port
module gre_axi_checker
  import gre_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic [5:0]   arid,
  input logic [31:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         arlock,
  input logic [3:0]   arcache,
  input logic [2:0]   arprot,
  input logic [3:0]   arqos,
  input logic         arvalid,
  input logic         arready,

  input logic [5:0]   rid,
  input logic         rlast,
  input logic         rvalid,
  input logic         rready,

  input logic [5:0]   awid,
  input logic [31:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic         awlock,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,
  input logic [3:0]   awqos,
  input logic         awvalid,
  input logic         awready,

  input logic [255:0] wdata,
  input logic [31:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,

  input logic         bvalid,
  input logic         bready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [64:0] ar_held;
  logic [64:0] aw_held;
  logic [288:0] w_held;
  bit ar_waiting = 0;
  bit aw_waiting = 0;
  bit w_waiting = 0;
  bit reset_before = 1;
  bit outstanding [64];
  int beats_left [64];
  int w_count = 0;
  int unsigned aw_total = 0;
  int unsigned w_bursts = 0;
  int unsigned b_total = 0;
  int unsigned checks = 0;

  function automatic logic [64:0] ar_payload();
    return {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
  endfunction

  function automatic logic [64:0] aw_payload();
    return {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
  endfunction

  // Check the fixed fields and the 4 KB rule of one request
  function automatic void check_request(string channel, logic [31:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst, logic [11:0] fixed);
    if (size != 3'd5 || burst != 2'd1 || fixed != 0)
      fail($sformatf("%s: size %0d burst %0d lock/cache/prot/qos %h, expected 5, 1 and 0",
                     channel, size, burst, fixed));
    if (address[4:0] != 0)
      fail($sformatf("%s: address %h not aligned to a beat", channel, address));
    if (length > 8'd3)
      fail($sformatf("%s: length %0d, at most 3 expected", channel, length));
    if (13'(address[11:0]) + 13'((length + 1) * 32) > 13'd4096)
      fail($sformatf("%s: burst at %h of %0d beats crosses 4 KB", channel, address, length + 1));
  endfunction

  always @(posedge clk) begin
    checks++;

    // Quiet outputs in reset, from the first reset after power-up
    if (!rst_n && reset_before && powered_up) begin
      if (arvalid || awvalid || wvalid || rready || bready)
        fail($sformatf("AXI outputs active in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       arvalid, awvalid, wvalid, rready, bready));
    end

    if (!rst_n) begin
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
      w_count = 0;
      aw_total = 0;
      w_bursts = 0;
      b_total = 0;
      for (int k = 0; k < 64; k++)
        outstanding[k] = 0;
    end else begin

      // Payload held until the handshake
      if (ar_waiting && (!arvalid || ar_payload() != ar_held))
        fail($sformatf("AR changed before arready: was %h, now valid %b %h", ar_held, arvalid, ar_payload()));
      if (aw_waiting && (!awvalid || aw_payload() != aw_held))
        fail($sformatf("AW changed before awready: was %h, now valid %b %h", aw_held, awvalid, aw_payload()));
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held))
        fail("W changed before wready");

      // Read requests
      if (arvalid && arready) begin
        check_request("AR", araddr, arlen, arsize, arburst, {arlock, arcache, arprot, arqos});
        if (outstanding[arid])
          fail($sformatf("AR reuses ID %0d while its burst is outstanding", arid));
        outstanding[arid] = 1;
        beats_left[arid] = int'(arlen) + 1;
      end

      // Read data against the open bursts
      if (rvalid && rready) begin
        if (!outstanding[rid]) begin
          fail($sformatf("R beat for ID %0d with no burst open", rid));
        end else begin
          beats_left[rid]--;
          if (rlast != (beats_left[rid] == 0))
            fail($sformatf("R ID %0d: rlast %b with %0d beats left", rid, rlast, beats_left[rid]));
          if (beats_left[rid] == 0)
            outstanding[rid] = 0;
        end
      end

      // Write requests
      if (awvalid && awready) begin
        check_request("AW", awaddr, awlen, awsize, awburst, {awlock, awcache, awprot, awqos});
        if (awid != 0 || awlen != 8'd3 || awaddr[6:0] != 0)
          fail($sformatf("AW: id %0d length %0d address %h, expected id 0, 4 beats, 128-byte aligned",
                         awid, awlen, awaddr));
        aw_total++;
      end

      // Write data: strobes, beat count and wlast
      if (wvalid && wready) begin
        if (wstrb != '1)
          fail($sformatf("W: strobes %h, all expected", wstrb));
        if (wlast != (w_count == 3))
          fail($sformatf("W: wlast %b on beat %0d of a 4-beat burst", wlast, w_count));
        w_count = (w_count + 1) % 4;
        if (w_count == 0)
          w_bursts++;
      end
      if (bvalid && bready) begin
        b_total++;
        if (b_total > aw_total || b_total > w_bursts)
          fail("B returned before its address and data (bench)");
      end

      // Remember payloads waiting for ready
      ar_waiting = arvalid && !arready;
      ar_held = ar_payload();
      aw_waiting = awvalid && !awready;
      aw_held = aw_payload();
      w_waiting = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
    end
    reset_before = !rst_n;
  end

endmodule
