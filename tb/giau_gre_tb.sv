// Giau-GRE top-level testbench
module giau_gre_tb;

  import gre_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [3:0]  opcode;
    logic [3:0]  status;
    bit          check_value;
    logic [31:0] value;
  } expect_t;

  // Clocks and resets
  real period_ns = 1.25;
  real fab_period_ns = 1.6667;
  real reset_ns = 26.7;
  real fab_phase_ns;
  real fab_stretch_ns = 0.0;
  realtime clk_edge_time = 0;
  realtime fab_edge_time = 0;
  realtime fab_next_edge_time = 0;
  logic clk = 0;
  logic fab_clk = 0;
  logic rst_n = 0;
  logic fab_rst_n = 0;

  // Ports
  logic        cmd_valid, cmd_ready, rsp_valid, rsp_ready;
  logic [63:0] cmd_data, rsp_data;
  logic [5:0]  arid, awid, rid, bid;
  logic [31:0] araddr, awaddr;
  logic [7:0]  arlen, awlen;
  logic [2:0]  arsize, awsize, arprot, awprot;
  logic [1:0]  arburst, awburst, rresp, bresp;
  logic        arlock, awlock;
  logic [3:0]  arcache, awcache, arqos, awqos;
  logic        arvalid, arready, awvalid, awready;
  logic [255:0] rdata, wdata;
  logic        rlast, rvalid, rready;
  logic [31:0] wstrb;
  logic        wlast, wvalid, wready;
  logic        bvalid, bready;
  logic [23:0] scan_out;

  giau_gre dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .m_axi_arid       (arid),
    .m_axi_araddr     (araddr),
    .m_axi_arlen      (arlen),
    .m_axi_arsize     (arsize),
    .m_axi_arburst    (arburst),
    .m_axi_arlock     (arlock),
    .m_axi_arcache    (arcache),
    .m_axi_arprot     (arprot),
    .m_axi_arqos      (arqos),
    .m_axi_arvalid    (arvalid),
    .m_axi_arready    (arready),
    .m_axi_rid        (rid),
    .m_axi_rdata      (rdata),
    .m_axi_rresp      (rresp),
    .m_axi_rlast      (rlast),
    .m_axi_rvalid     (rvalid),
    .m_axi_rready     (rready),
    .m_axi_awid       (awid),
    .m_axi_awaddr     (awaddr),
    .m_axi_awlen      (awlen),
    .m_axi_awsize     (awsize),
    .m_axi_awburst    (awburst),
    .m_axi_awlock     (awlock),
    .m_axi_awcache    (awcache),
    .m_axi_awprot     (awprot),
    .m_axi_awqos      (awqos),
    .m_axi_awvalid    (awvalid),
    .m_axi_awready    (awready),
    .m_axi_wdata      (wdata),
    .m_axi_wstrb      (wstrb),
    .m_axi_wlast      (wlast),
    .m_axi_wvalid     (wvalid),
    .m_axi_wready     (wready),
    .m_axi_bid        (bid),
    .m_axi_bresp      (bresp),
    .m_axi_bvalid     (bvalid),
    .m_axi_bready     (bready),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (24'd0),
    .scan_out         (scan_out)
  );

  gre_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arvalid (arvalid),
    .arready (arready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready),
    .awid    (awid),
    .awaddr  (awaddr),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wvalid  (wvalid),
    .wready  (wready),
    .bid     (bid),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready)
  );

  gre_axi_checker u_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arsize  (arsize),
    .arburst (arburst),
    .arlock  (arlock),
    .arcache (arcache),
    .arprot  (arprot),
    .arqos   (arqos),
    .arvalid (arvalid),
    .arready (arready),
    .rid     (rid),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready),
    .awid    (awid),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .awsize  (awsize),
    .awburst (awburst),
    .awlock  (awlock),
    .awcache (awcache),
    .awprot  (awprot),
    .awqos   (awqos),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .wvalid  (wvalid),
    .wready  (wready),
    .bvalid  (bvalid),
    .bready  (bready)
  );

  gre_scoreboard u_scoreboard (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arvalid (arvalid),
    .arready (arready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rvalid  (rvalid),
    .rready  (rready),
    .awaddr  (awaddr),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wvalid  (wvalid),
    .wready  (wready),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready)
  );

  // Command words that the port had accepted when rst_n last fell
  int unsigned accepted_at_rst_n = 0;
  always @(negedge rst_n)
    accepted_at_rst_n = u_command.accepted;

  gre_cmd_port u_command (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      clk_edge_time = $realtime;
    end
  end

  // Start fab_clk at a phase drawn from the seed. The periods are close to 3 to 4, so the phase drifts only about
  // 1 ns in a run, and a reset task can stretch one low phase to move it.
  initial begin
    fab_phase_ns = random_ns(fab_period_ns);
    note($sformatf("fab_clk starts %0.3f ns after clk", fab_phase_ns));
    #(fab_phase_ns);
    forever begin
      fab_next_edge_time = $realtime + fab_period_ns / 2.0;
      #(fab_period_ns / 2.0);
      fab_clk = ~fab_clk;
      fab_edge_time = $realtime;
      if (!fab_clk && fab_stretch_ns > 0.0) begin
        fab_next_edge_time = $realtime + fab_stretch_ns + fab_period_ns / 2.0;
        #(fab_stretch_ns);
        fab_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Hold the design's assertions off until the power-up reset has reached every flop
  initial begin
    $assertoff;
    #10;
    $asserton;
  end

  // Register model, bench side
  logic [31:0] bases [1:5];
  logic [7:0] tag_next = 8'd1;
  expect_t expects [int];
  bit job_tags [int];
  int unsigned jobs_finished = 0;
  logic [7:0] last_job_tag = 0;
  logic [3:0] last_job_status = 0;
  logic [31:0] job_log [JOB_LOG_ENTRIES];
  string test_name;

  // Count and list read addresses
  int unsigned reads_issued = 0;
  bit list_reads = 0;
  logic [31:0] read_addresses [$];
  int read_beats [$];

  always @(posedge clk)
    if (rst_n && arvalid && arready) begin
      reads_issued++;
      if (list_reads) begin
        read_addresses.push_back(araddr);
        read_beats.push_back(int'(arlen) + 1);
      end
    end

  // Interleave coverage on R
  int unsigned interleaved_beats = 0;
  int unsigned first_beat_run = 0;
  int unsigned longest_first_beat_run = 0;
  logic [5:0] previous_rid = 0;
  bit previous_open = 0;
  int beat_number [64];

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (beat_number[k])
        beat_number[k] = 0;
      previous_open <= 0;
    end else if (rvalid && rready) begin
      if (previous_open && rid != previous_rid)
        interleaved_beats++;

      // Count first beats of different bursts in a row, all for bank 0
      if (beat_number[rid] == 0 && !(previous_open && rid == previous_rid))
        first_beat_run++;
      else
        first_beat_run = 0;
      if (first_beat_run > longest_first_beat_run)
        longest_first_beat_run = first_beat_run;
      beat_number[rid] = rlast ? 0 : beat_number[rid] + 1;
      previous_rid <= rid;
      previous_open <= !rlast;
    end
  end

  // Watchdog, about one and a half times the longest run
  initial begin
    real limit_ns;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    limit_ns = (name == "workload" || name == "sharedbus") ? 80_000.0 : 60_000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Count clk cycles and R beats held off by rready
  longint unsigned clk_cycles = 0;
  longint unsigned r_held_cycles = 0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (rvalid && !rready)
      r_held_cycles <= r_held_cycles + 1;
  end

  // Test sequences; a class keeps Verilator from inlining every task at each call
  class Runs;

    // Packets

    function automatic logic [63:0] header(logic [3:0] opcode, logic [3:0] length, logic [7:0] tag,
                                           logic [7:0] index, logic [31:0] value);
      return {opcode, length, tag, 8'h00, index, value};
    endfunction

    function automatic logic [7:0] new_tag();
      logic [7:0] tag;
      tag = tag_next;
      tag_next = (tag_next == 8'd255) ? 8'd1 : tag_next + 8'd1;
      if (expects.exists(tag) || job_tags.exists(tag))
        fail($sformatf("bench: tag %0d reused while its response is awaited", tag));
      return tag;
    endfunction

    function automatic void reset_register_model();
      for (int k = 1; k <= 5; k++)
        bases[k] = 0;
      jobs_finished = 0;
      last_job_tag = 0;
      last_job_status = 0;
      foreach (job_log[k])
        job_log[k] = 0;
    endfunction

    // Count a finished job, which takes the next number and its log entry
    function automatic void record_job(logic [7:0] tag, logic [3:0] status);
      logic [7:0] number;
      jobs_finished++;
      number = jobs_finished[7:0];
      last_job_tag = tag;
      last_job_status = status;
      job_log[number % JOB_LOG_ENTRIES] = {number, tag, 4'd0, status, 7'd0, 1'b1};
    endfunction

    function automatic logic [7:0] send_write(logic [7:0] index, logic [31:0] value);
      logic [7:0] tag;
      expect_t expected;
      tag = new_tag();
      expected.opcode = OP_WRITE;
      expected.check_value = 0;
      expected.value = 0;
      if (index >= REG_ROWPTR_BASE && index <= REG_WEIGHT_BASE) begin
        expected.status = (value[4:0] == 0) ? ST_OK : ST_ALIGN;
      end else if (index == REG_FEATURE_BASE || index == REG_OUTPUT_BASE) begin
        expected.status = (value[6:0] == 0) ? ST_OK : ST_ALIGN;
      end else begin
        expected.status = ST_REGISTER;
      end
      if (expected.status == ST_OK)
        bases[index] = value;
      expects[tag] = expected;
      u_command.send(header(OP_WRITE, 4'd0, tag, index, value));
      return tag;
    endfunction

    function automatic logic [7:0] send_read(logic [7:0] index);
      logic [7:0] tag;
      expect_t expected;
      tag = new_tag();
      expected.opcode = OP_READ;
      expected.status = ST_OK;
      expected.check_value = 1;
      if (index == REG_ID)
        expected.value = ID_VALUE;
      else if (index >= REG_ROWPTR_BASE && index <= REG_OUTPUT_BASE)
        expected.value = bases[index];
      else if (index == REG_STATUS || index == REG_ROWS
               || (index >= REG_JOB_LOG && index < REG_JOB_LOG + JOB_LOG_ENTRIES))
        expected.check_value = 0;
      else begin
        expected.status = ST_REGISTER;
        expected.value = 0;
      end
      expects[tag] = expected;
      u_command.send(header(OP_READ, 4'd0, tag, index, 32'd0));
      return tag;
    endfunction

    function automatic logic [7:0] send_bad(logic [3:0] opcode, logic [3:0] length);
      logic [7:0] tag;
      expect_t expected;
      tag = new_tag();
      expected.opcode = opcode;
      expected.status = ST_PACKET;
      expected.check_value = 0;
      expected.value = 0;
      expects[tag] = expected;
      u_command.send(header(opcode, length, tag, REG_FEATURE_BASE, 32'h0000_0080));
      for (int k = 0; k < int'(length); k++)
        u_command.send({header(OP_WRITE, 4'd0, tag, REG_OUTPUT_BASE, 32'h0000_0100 * (k + 1))});
      return tag;
    endfunction

    function automatic logic [7:0] send_job(logic [31:0] first, logic [31:0] count);
      logic [7:0] tag;
      job_t descriptor;
      tag = new_tag();
      descriptor.tag = tag;
      descriptor.rowptr_base = bases[REG_ROWPTR_BASE];
      descriptor.index_base = bases[REG_INDEX_BASE];
      descriptor.weight_base = bases[REG_WEIGHT_BASE];
      descriptor.feature_base = bases[REG_FEATURE_BASE];
      descriptor.output_base = bases[REG_OUTPUT_BASE];
      descriptor.first = first;
      descriptor.count = count;
      u_scoreboard.add_job(descriptor);
      job_tags[tag] = 1;
      u_command.send(header(OP_JOB, 4'd1, tag, 8'd0, 32'd0));
      u_command.send({count, first});
      return tag;
    endfunction

    // Wait for one response by tag; 0 on time-out
    task automatic wait_response(input logic [7:0] tag, input real timeout_ns, output logic [63:0] data,
                                 output realtime arrival, output bit found);
      realtime start;
      start = $realtime;
      found = 0;
      while (!found) begin
        found = u_command.take(tag, data, arrival);
        if (!found) begin
          if ($realtime - start > timeout_ns)
            return;
          @(posedge fab_clk);
        end
      end
    endtask

    // Wait for a register response and check it against the model
    task automatic await(input logic [7:0] tag, output logic [63:0] data);
      realtime arrival;
      await_at(tag, data, arrival);
    endtask

    task automatic await_at(input logic [7:0] tag, output logic [63:0] data, output realtime arrival);
      bit found;
      expect_t expected;
      wait_response(tag, 4000.0, data, arrival, found);
      expected = expects[tag];
      expects.delete(tag);
      if (!found) begin
        fail($sformatf("no response for tag %0d (opcode %0d) within 4 us", tag, expected.opcode));
        data = '0;
        return;
      end
      if (data[63:60] != expected.opcode || data[59:56] != expected.status
          || (expected.check_value && data[31:0] != expected.value))
        fail($sformatf("response %h for tag %0d, expected opcode %0d status %0d%s", data, tag, expected.opcode,
                       expected.status, expected.check_value ? $sformatf(" value %h", expected.value) : ""));
    endtask

    task automatic await_job(input logic [7:0] tag, input real timeout_ns);
      realtime arrival;
      await_job_at(tag, timeout_ns, arrival);
    endtask

    task automatic await_job_at(input logic [7:0] tag, input real timeout_ns, output realtime arrival);
      logic [63:0] data;
      bit found;
      wait_response(tag, timeout_ns, data, arrival, found);
      job_tags.delete(tag);
      if (!found) begin
        fail($sformatf("no response for job tag %0d within %0.0f ns", tag, timeout_ns));
        return;
      end
      u_scoreboard.check_response(data, arrival);
      record_job(tag, data[59:56]);
    endtask

    task automatic write_register(input logic [7:0] index, input logic [31:0] value);
      logic [63:0] data;
      await(send_write(index, value), data);
    endtask

    task automatic read_register(input logic [7:0] index, output logic [31:0] value);
      logic [63:0] data;
      await(send_read(index), data);
      value = data[31:0];
    endtask

    task automatic set_bases(input logic [31:0] rowptr_base, input logic [31:0] index_base,
                             input logic [31:0] weight_base, input logic [31:0] feature_base,
                             input logic [31:0] output_base);
      write_register(REG_ROWPTR_BASE, rowptr_base);
      write_register(REG_INDEX_BASE, index_base);
      write_register(REG_WEIGHT_BASE, weight_base);
      write_register(REG_FEATURE_BASE, feature_base);
      write_register(REG_OUTPUT_BASE, output_base);
    endtask

    // STATUS and ROWS once the engine is idle
    task automatic check_idle_registers();
      logic [31:0] status, rows;
      read_register(REG_STATUS, status);
      read_register(REG_ROWS, rows);
      if (status[31:24] != jobs_finished[7:0] || status[1:0] != 2'b00
          || (jobs_finished != 0 && (status[23:16] != last_job_tag || status[11:8] != last_job_status)))
        fail($sformatf("STATUS %h, expected %0d jobs finished, last tag %0d status %0d, idle", status,
                       jobs_finished, last_job_tag, last_job_status));
      if (rows != u_scoreboard.rows_acknowledged)
        fail($sformatf("ROWS %0d, expected %0d", rows, u_scoreboard.rows_acknowledged));
      check_job_log();
    endtask

    // Check all eight JOB_LOG entries, in one report
    task automatic check_job_log();
      logic [7:0] tags [JOB_LOG_ENTRIES];
      logic [63:0] data;
      realtime arrival;
      bit found;
      string wrong;
      wrong = "";
      for (int k = 0; k < JOB_LOG_ENTRIES; k++) begin
        tags[k] = send_read(REG_JOB_LOG + k[7:0]);
        expects.delete(tags[k]);
      end
      for (int k = 0; k < JOB_LOG_ENTRIES; k++) begin
        wait_response(tags[k], 4000.0, data, arrival, found);
        if (!found)
          wrong = {wrong, $sformatf(" JOB_LOG%0d not answered;", k)};
        else if (data[63:60] != OP_READ || data[59:56] != ST_OK || data[31:0] != job_log[k])
          wrong = {wrong, $sformatf(" JOB_LOG%0d answered %h, expected value %h;", k, data, job_log[k])};
      end
      if (wrong != "")
        fail($sformatf("job log after %0d jobs:%s", jobs_finished, wrong));
    endtask

    // Graph building

    function automatic void write_structure(logic [31:0] rowptr_base, logic [31:0] index_base,
                                            logic [31:0] weight_base, logic [31:0] first, int degrees [$],
                                            logic [31:0] indices [$], logic [15:0] weights [$]);
      logic [31:0] pointer;
      pointer = 0;
      for (int k = 0; k < degrees.size(); k++) begin
        memory_write32(rowptr_base + 4 * (first + k), pointer);
        pointer += degrees[k];
      end
      memory_write32(rowptr_base + 4 * (first + degrees.size()), pointer);
      for (int e = 0; e < indices.size(); e++) begin
        memory_write32(index_base + 4 * e, indices[e]);
        memory_write16(weight_base + 2 * e, weights[e]);
      end
    endfunction

    function automatic void write_row(logic [31:0] feature_base, logic [31:0] index, logic [15:0] values [64]);
      /*verilator unroll_disable*/
      for (int k = 0; k < 64; k++)
        memory_write16(feature_base + 128 * index + 2 * k, values[k]);
    endfunction

    function automatic void write_random_row(logic [31:0] feature_base, logic [31:0] index, int low_exponent,
                                             int high_exponent);
      logic [15:0] values [64];
      /*verilator unroll_disable*/
      for (int k = 0; k < 64; k++)
        values[k] = random_bf16(low_exponent, high_exponent);
      write_row(feature_base, index, values);
    endfunction

    // Random graph with distinct neighbour rows, features written too
    function automatic int random_graph(logic [31:0] rowptr_base, logic [31:0] index_base,
                                        logic [31:0] weight_base, logic [31:0] feature_base,
                                        logic [31:0] first, int degrees [$], int table_rows);
      logic [31:0] indices [$];
      logic [15:0] weights [$];
      int pool [];
      int total, pick, swap;
      total = 0;
      foreach (degrees[k])
        total += degrees[k];
      if (total > table_rows)
        fail("bench: graph has more edges than feature rows");
      pool = new[table_rows];
      foreach (pool[k])
        pool[k] = k;
      for (int e = 0; e < total; e++) begin
        pick = $urandom_range(table_rows - 1, e);
        swap = pool[e];
        pool[e] = pool[pick];
        pool[pick] = swap;
        indices.push_back(pool[e]);
        weights.push_back(random_bf16(118, 134));
        write_random_row(feature_base, pool[e], 118, 134);
      end
      write_structure(rowptr_base, index_base, weight_base, first, degrees, indices, weights);
      return total;
    endfunction

    function automatic void random_degrees(int count, int low, int high, ref int degrees [$]);
      degrees.delete();
      for (int k = 0; k < count; k++)
        degrees.push_back($urandom_range(high, low));
    endfunction

    // Degrees of mean 24 from 0 to 96, about 4,096 edges
    function automatic void workload_degrees(ref int degrees [$]);
      int total, degree, pick;
      real draw;
      degrees = '{0, 96, 1, 1, 0, 2, 24};
      total = 124;

      // Draw exponential degrees, 171 destinations in all
      while (degrees.size() < 171) begin
        draw = real'($urandom_range(999_999, 1)) / 1_000_000.0;
        degree = int'(-24.0 * $ln(draw));
        if (degree > 96)
          degree = 96;
        degrees.push_back(degree);
        total += degree;
      end

      // Trim or pad random destinations to exactly 4,096 edges
      while (total != 4096) begin
        pick = $urandom_range(170, 7);
        if (total < 4096 && degrees[pick] < 96) begin
          degrees[pick]++;
          total++;
        end else if (total > 4096 && degrees[pick] > 0) begin
          degrees[pick]--;
          total--;
        end
      end
    endfunction

    // Resets

    // Move fab_clk against clk by up to one clk period at its next falling edge
    function automatic void shift_clock_phase();
      fab_stretch_ns = random_ns(period_ns);
    endfunction

    function automatic bit near_time(realtime moment);
      return $realtime > moment - 0.02 && $realtime < moment + 0.02;
    endfunction

    // Keep a reset edge 20 ps clear of every clock edge, since on an edge the zero-delay simulation decides by
    // event order whether that edge saw the reset
    task automatic clear_of_edges();
      while (near_time(clk_edge_time) || near_time(clk_edge_time + period_ns / 2.0) || near_time(fab_edge_time)
             || near_time(fab_next_edge_time))
        #0.02;
    endtask

    // Both resets together release apart by up to one fab_clk period, the first at the given length
    task automatic pulse_reset(input bit engine, input bit fabric, input real length_ns);
      real spread;
      bit engine_first;
      shift_clock_phase();
      clear_of_edges();
      spread = (engine && fabric) ? random_ns(fab_period_ns) : 0.0;
      engine_first = $urandom_range(1, 0);
      note($sformatf("reset: rst_n %0d fab_rst_n %0d for %0.3f ns, fab_clk moved %0.3f ns, releases %0.3f ns apart",
                     !engine, !fabric, length_ns, fab_stretch_ns, spread));
      if (engine)
        rst_n = 0;
      if (fabric)
        fab_rst_n = 0;
      #(length_ns);
      clear_of_edges();
      if (engine_first)
        rst_n = 1;
      else
        fab_rst_n = 1;
      #(spread);
      clear_of_edges();
      rst_n = 1;
      fab_rst_n = 1;
      if (engine) begin
        reset_register_model();
        drop_jobs();
      end
    endtask

    // Forget jobs that a reset of the engine has lost
    function automatic void drop_jobs();
      foreach (job_tags[tag])
        lost_tags[tag] = 1;
      job_tags.delete();
    endfunction

    bit lost_tags [int];

    // Clear responses that may or may not come, and fail on any other
    task automatic settle(input real wait_ns);
      logic [63:0] data;
      realtime arrival;
      #(wait_ns);
      foreach (lost_tags[tag])
        if (u_command.take(tag, data, arrival))
          fail($sformatf("response %h for tag %0d of a job lost in reset", data, tag));
    endtask

    // Wait until a number of command words has been taken, just after the edge that took the last
    task automatic wait_accepted(input int count);
      while (u_command.accepted < count) begin
        @(posedge fab_clk);
        #0.01;
      end
    endtask

    task automatic wait_clk(input int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_idle(input real timeout_ns);
      realtime start;
      start = $realtime;
      while (!u_scoreboard.idle() && $realtime - start < timeout_ns)
        @(posedge clk);
      if (!u_scoreboard.idle())
        fail($sformatf("jobs still open after %0.0f ns", timeout_ns));
    endtask

    // Common start
    task automatic start_up();
      logic [31:0] value;
      reset_register_model();
      rst_n = 0;
      fab_rst_n = 0;
      #40.1;
      rst_n = 1;
      fab_rst_n = 1;
      powered_up = 1;
      read_register(REG_ID, value);
    endtask

    task automatic finish_run();
      if (u_command.responses.size() != 0)
        foreach (u_command.responses[k])
          fail($sformatf("unexpected response %h", u_command.responses[k].data));
      if (!u_scoreboard.idle())
        fail("scoreboard still holds jobs at the end");
      note($sformatf("%s: %0d rows checked, %0d R beats interleaved, %0d cycles", test_name,
                     u_scoreboard.rows_checked, interleaved_beats, cycle));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    // Runs

    task automatic test_workload(input bit shared);
      int degrees [$];
      int edges;
      logic [7:0] tag;
      real percent;
      longint unsigned span;
      longint unsigned job_cycles;
      longint unsigned held_cycles;
      int degree;
      int latency;
      bit probe;

      // Take a uniform degree or another read latency for a probe run
      probe = 0;
      if ($value$plusargs("workload_degree=%d", degree)) begin
        probe = 1;
        degrees.delete();
        repeat (degree > 0 ? 4096 / degree : 1024)
          degrees.push_back(degree);
      end else begin
        workload_degrees(degrees);
      end
      if ($value$plusargs("latency_min=%d", latency)) begin
        probe = 1;
        u_memory.latency_min = latency;
      end
      if ($value$plusargs("latency_max=%d", latency)) begin
        probe = 1;
        u_memory.latency_max = latency;
      end

      edges = random_graph(32'h0010_0000, 32'h0020_0FA0, 32'h0030_0F60, 32'h0100_0000, 0, degrees, 8192);
      if (shared)
        note($sformatf("sustained graph: %0d destinations, %0d edges, one data bus for R and W", degrees.size(),
                       edges));
      else
        note($sformatf("sustained graph: %0d destinations, %0d edges, independent R and W", degrees.size(), edges));
      set_bases(32'h0010_0000, 32'h0020_0FA0, 32'h0030_0F60, 32'h0100_0000, 32'h0200_0000);
      u_memory.shared_bus = shared;
      u_scoreboard.clear_throughput();
      job_cycles = clk_cycles;
      held_cycles = r_held_cycles;
      tag = send_job(0, degrees.size());
      await_job(tag, 150_000.0);
      job_cycles = clk_cycles - job_cycles;
      held_cycles = r_held_cycles - held_cycles;
      span = u_scoreboard.last_feature_cycle - u_scoreboard.first_feature_cycle + 1;
      percent = 100.0 * (real'(u_scoreboard.feature_beats) / 4.0) * (16.0 / LANES) / real'(span);
      note($sformatf("%0d feature rows in %0d cycles", u_scoreboard.feature_beats / 4, span));
      if (u_scoreboard.feature_beats != 4 * edges)
        fail($sformatf("%0d feature beats returned, %0d expected", u_scoreboard.feature_beats, 4 * edges));
      if (shared) begin
        $display("FIGURE shared_bus_throughput_pct %0.2f", percent);
      end else begin
        $display("FIGURE throughput_pct %0.2f", percent);

        // Hold the sustained graph to the required 90% of peak
        if (!probe && percent < 90.0)
          fail($sformatf("workload: throughput %0.2f%% of peak, at least 90%% required", percent));
      end
      $display("FIGURE cycles %0d", span);
      note($sformatf("%0d destinations: %0.2f job cycles and %0.2f cycles of an R beat held off by rready each",
                     degrees.size(), real'(job_cycles) / real'(degrees.size()),
                     real'(held_cycles) / real'(degrees.size())));
      check_idle_registers();
    endtask

    task automatic test_interleave();
      int degrees [$];
      logic [7:0] tag;
      int unsigned switches, batches;

      // Eight first beats of eight IDs back to back, all bank 0
      note("interleave: round robin over 8 bursts, degree 1");
      degrees.delete();
      repeat (32)
        degrees.push_back(1);
      void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 512));
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
      u_memory.latency_min = 30;
      u_memory.latency_max = 30;
      u_memory.interleave = 2;
      u_memory.interleave_width = 8;
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      note($sformatf("interleave: longest run of first beats of different bursts %0d", longest_first_beat_run));
      if (longest_first_beat_run < 8)
        fail("interleave: no eight first beats of eight bursts back to back");

      // Two rows of one slot alternating beat by beat
      note("interleave: two rows of one slot alternating");
      degrees.delete();
      repeat (16)
        degrees.push_back(2);
      void'(random_graph(32'h0013_0000, 32'h0014_0000, 32'h0015_0000, 32'h0101_0000, 0, degrees, 512));
      set_bases(32'h0013_0000, 32'h0014_0000, 32'h0015_0000, 32'h0101_0000, 32'h0201_0000);
      u_memory.interleave_width = 2;
      for (int e = 0; e < 32; e++)
        u_memory.partner[32'h0101_0000 + 128 * memory_read32(32'h0014_0000 + 4 * e)] = e / 2;
      switches = u_scoreboard.same_slot_switches;
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      note($sformatf("interleave: %0d beats alternated between two rows of one slot",
                     u_scoreboard.same_slot_switches - switches));
      if (u_scoreboard.same_slot_switches - switches < 64)
        fail("interleave: two rows of one slot were not alternated");
      u_memory.partner.delete();

      // Random beat order over up to six bursts
      note("interleave: random beat order over 6 bursts");
      random_degrees(48, 0, 10, degrees);
      void'(random_graph(32'h0016_0000, 32'h0017_0000, 32'h0018_0000, 32'h0102_0000, 0, degrees, 1024));
      set_bases(32'h0016_0000, 32'h0017_0000, 32'h0018_0000, 32'h0102_0000, 32'h0202_0000);
      u_memory.latency_min = 10;
      u_memory.latency_max = 60;
      u_memory.interleave = 1;
      u_memory.interleave_width = 6;
      tag = send_job(0, degrees.size());
      await_job(tag, 60_000.0);
      if (interleaved_beats < 100)
        fail($sformatf("only %0d R beats were interleaved", interleaved_beats));

      // Beat orders from the protocol models, each over batches of three rows
      u_memory.latency_min = 30;
      u_memory.latency_max = 30;
      u_memory.interleave = 3;
      u_memory.script_width = 3;
      u_memory.script_low = 32'h0104_0000;
      scripted_job("beat 0 of two rows of one destination back to back, a third row whole, then the rest", 3,
                   '{0, 1, 2, 2, 2, 2, 0, 0, 0, 1, 1, 1});
      scripted_job("a beat three cycles after a same-bank beat of another row of one destination", 3,
                   '{0, 0, 0, 1, 0, 1, 1, 1, 2, 2, 2, 2});
      scripted_job("a beat three cycles after a same-bank beat of another destination", 1,
                   '{0, 0, 0, 1, 0, 1, 1, 1, 2, 2, 2, 2});
      scripted_job("same-bank beats of three rows three cycles apart, gaps between", 3,
                   '{0, -1, -1, 1, -1, -1, 2, 0, -1, 1, -1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2});
      u_memory.interleave = 0;
      u_memory.script.delete();

      // Evictions of degree 0 destinations while index and weight beats fill R
      note("interleave: degree 0 destinations evicted during a long run of structure beats");
      degrees.delete();
      repeat (12)
        degrees.push_back(0);
      repeat (20)
        degrees.push_back(48);
      void'(random_graph(32'h001C_0000, 32'h001D_0000, 32'h001E_0000, 32'h0104_0000, 0, degrees, 1024));
      set_bases(32'h001C_0000, 32'h001D_0000, 32'h001E_0000, 32'h0104_0000, 32'h0205_0000);
      switches = u_scoreboard.structure_runs;
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      if (u_scoreboard.structure_runs == switches)
        fail("interleave: no run of 32 structure beats on R");

      // Every other row pointer pair decreasing, so each destination restarts the edge stream and its index and
      // weight beats fill R while the destination before it is evicted
      note("interleave: edge stream restarted at every other destination, evictions during structure beats");
      degrees = '{910};
      void'(random_graph(32'h001C_0000, 32'h001D_0000, 32'h001E_0000, 32'h0104_0000, 0, degrees, 1024));
      for (int d = 0; d <= 12; d++)
        memory_write32(32'h001C_0000 + 4 * d, (d % 2 == 0) ? 75 * d : 75 * d + 85);
      set_bases(32'h001C_0000, 32'h001D_0000, 32'h001E_0000, 32'h0104_0000, 32'h0206_0000);
      u_memory.latency_min = 60;
      u_memory.latency_max = 60;
      switches = u_scoreboard.structure_runs;
      tag = send_job(0, 12);
      await_job(tag, 40_000.0);
      note($sformatf("interleave: %0d runs of 32 structure beats", u_scoreboard.structure_runs - switches));
      if (u_scoreboard.structure_runs == switches)
        fail("interleave: no run of 32 structure beats on R");
      check_idle_registers();
    endtask

    // One job of 12 destinations whose rows return in scripted batches
    task automatic scripted_job(input string title, input int degree, input int order [$]);
      int degrees [$];
      logic [7:0] tag;
      int unsigned batches;
      note($sformatf("interleave: %s", title));
      degrees.delete();
      repeat (12 * 3 / degree)
        degrees.push_back(degree);
      void'(random_graph(32'h001C_0000, 32'h001D_0000, 32'h001E_0000, 32'h0104_0000, 0, degrees, 256));
      set_bases(32'h001C_0000, 32'h001D_0000, 32'h001E_0000, 32'h0104_0000, 32'h0204_0000);
      u_memory.script = order;
      batches = u_memory.scripted_batches;
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      if (u_memory.scripted_batches - batches < 12)
        fail($sformatf("interleave: only %0d scripted batches of three rows", u_memory.scripted_batches - batches));
    endtask

    task automatic test_backpressure();
      int degrees [$];
      logic [7:0] tags [3];
      logic [7:0] reads [$];
      logic [63:0] data;
      u_memory.latency_min = 4;
      u_memory.latency_max = 60;
      u_memory.ar_ready_pct = 40;
      u_memory.aw_ready_pct = 35;
      u_memory.w_ready_pct = 45;
      u_memory.r_valid_pct = 55;
      u_memory.b_valid_pct = 40;
      u_command.valid_pct = 50;
      u_command.ready_pct = 40;

      // Queue three jobs with register reads among them
      for (int j = 0; j < 3; j++) begin
        random_degrees(40, 0, 14, degrees);
        void'(random_graph(32'h0010_0000 + 32'h1_0000 * j, 32'h0020_0000 + 32'h1_0000 * j,
                           32'h0030_0000 + 32'h1_0000 * j, 32'h0100_0000 + 32'h10_0000 * j, 0, degrees, 2048));
        set_bases(32'h0010_0000 + 32'h1_0000 * j, 32'h0020_0000 + 32'h1_0000 * j,
                  32'h0030_0000 + 32'h1_0000 * j, 32'h0100_0000 + 32'h10_0000 * j, 32'h0200_0000 + 32'h1_0000 * j);
        tags[j] = send_job(0, degrees.size());
        reads.push_back(send_read(REG_ID));
        reads.push_back(send_read(REG_FEATURE_BASE));
      end
      foreach (reads[k])
        await(reads[k], data);
      for (int j = 0; j < 3; j++)
        await_job(tags[j], 150_000.0);

      // Interleaved beats under the same pressure
      u_memory.interleave = 1;
      u_memory.interleave_width = 4;
      random_degrees(40, 0, 8, degrees);
      void'(random_graph(32'h0014_0000, 32'h0024_0000, 32'h0034_0000, 32'h0140_0000, 0, degrees, 2048));
      set_bases(32'h0014_0000, 32'h0024_0000, 32'h0034_0000, 32'h0140_0000, 32'h0204_0000);
      tags[0] = send_job(0, degrees.size());
      await_job(tags[0], 150_000.0);
      slot_pileup();
      check_idle_registers();
    endtask

    // Hold W, then AW, off in turns while degree 1 destinations keep taking slots. Retired slots are then neither
    // evicted nor freed, so the walker takes slots up to the engine's live maximum, and each later turn takes the
    // high slots again while their bank words still hold the previous rows' sums.
    task automatic slot_pileup();
      int degrees [$];
      logic [7:0] tag;
      int held [3];
      string channel;
      note("backpressure: W and AW held off in turns, so slots pile up and high slots are taken again");
      u_memory.interleave = 0;
      u_memory.latency_min = 100;
      u_memory.latency_max = 200;
      u_memory.ar_ready_pct = 100;
      u_memory.r_valid_pct = 100;
      u_memory.b_valid_pct = 100;
      degrees.delete();
      repeat (900)
        degrees.push_back(1);
      void'(random_graph(32'h0018_0000, 32'h0028_0000, 32'h0038_0000, 32'h0180_0000, 0, degrees, 2048));
      set_bases(32'h0018_0000, 32'h0028_0000, 32'h0038_0000, 32'h0180_0000, 32'h0208_0000);
      tag = send_job(0, degrees.size());
      while (!u_scoreboard.seen_ar)
        @(posedge clk);
      for (int turn = 0; turn < 3; turn++) begin
        u_scoreboard.slots_held_max = 0;
        channel = (turn % 2 == 0) ? "W" : "AW";
        if (channel == "W")
          u_memory.w_ready_pct = 0;
        else
          u_memory.aw_ready_pct = 0;
        wait_clk(2000);
        u_memory.w_ready_pct = 100;
        u_memory.aw_ready_pct = 100;
        held[turn] = u_scoreboard.slots_held_max;
        note($sformatf("backpressure: %s held off, at least %0d slots held at once, so slot %0d or higher was taken",
                       channel, held[turn], held[turn] - 1));
        wait_clk(1500);
      end
      await_job(tag, 60_000.0);
      foreach (held[turn])
        if (held[turn] < 60)
          fail($sformatf("backpressure: turn %0d held only %0d slots at once, at least 60 expected", turn,
                         held[turn]));
    endtask

    task automatic test_errors();
      logic [63:0] data;
      logic [31:0] value;
      int degrees [$];
      logic [31:0] indices [$];
      logic [15:0] weights [$];
      logic [7:0] tag;
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);

      // Misaligned bases leave the registers unchanged
      note("errors: misaligned bases");
      write_register(REG_FEATURE_BASE, 32'h0000_0FC0);
      write_register(REG_FEATURE_BASE, 32'h0000_0010);
      write_register(REG_OUTPUT_BASE, 32'hFFFF_FFC0);
      write_register(REG_ROWPTR_BASE, 32'h0010_0004);
      write_register(REG_INDEX_BASE, 32'h0011_0010);
      write_register(REG_WEIGHT_BASE, 32'h0012_0002);
      for (int k = 1; k <= 5; k++)
        read_register(k[7:0], value);

      // Unknown and read-only registers
      note("errors: unknown and read-only registers");
      write_register(REG_ID, 32'h1234_5678);
      write_register(REG_STATUS, 32'h0);
      write_register(REG_ROWS, 32'h0);
      write_register(8'h06, 32'h0);
      write_register(8'hFF, 32'h0);
      write_register(REG_JOB_LOG, 32'h0);
      write_register(REG_JOB_LOG + 8'd7, 32'h0100_0001);
      read_register(8'h07, value);
      read_register(8'h0A, value);
      read_register(8'h0F, value);
      read_register(REG_JOB_LOG + JOB_LOG_ENTRIES, value);
      read_register(8'hFF, value);
      read_register(REG_ID, value);

      // Bad opcodes and lengths, each followed by a good packet
      note("errors: bad opcodes and lengths");
      await(send_bad(4'd0, 4'd0), data);
      await(send_bad(4'd4, 4'd2), data);
      await(send_bad(4'd15, 4'd15), data);
      await(send_bad(OP_WRITE, 4'd1), data);
      await(send_bad(OP_READ, 4'd3), data);
      await(send_bad(OP_JOB, 4'd0), data);
      read_register(REG_ID, value);
      await(send_bad(OP_JOB, 4'd2), data);
      read_register(REG_FEATURE_BASE, value);

      // Read error on a feature row
      note("errors: rresp on a feature row");
      random_degrees(12, 1, 4, degrees);
      void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 256));
      u_memory.read_error[(32'h0100_0000 + 128 * memory_read32(32'h0011_0000 + 4 * 3) + 64) >> 5] = 1;
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      u_memory.read_error.delete();

      // Read error on an index beat
      note("errors: rresp on a structure read");
      random_degrees(12, 1, 4, degrees);
      void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 256));
      u_memory.read_error[32'h0011_0000 >> 5] = 1;
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      u_memory.read_error.delete();

      // Write error on one output row
      note("errors: bresp on an output row");
      random_degrees(12, 0, 4, degrees);
      void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 256));
      u_memory.write_error[32'h0200_0000 + 128 * 5] = 1;
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      u_memory.write_error.delete();

      // Output and feature addresses that wrap at 2^32
      note("errors: addresses wrapping at 2^32");
      write_register(REG_FEATURE_BASE, 32'hFFF0_0000);
      write_register(REG_OUTPUT_BASE, 32'hFFFF_FF80);
      degrees = '{1, 2, 0, 1};
      indices = '{8190, 8191, 9000, 9001};
      weights = '{16'h3F80, 16'h4000, 16'hBF80, 16'h3E00};
      foreach (indices[k])
        write_random_row(32'hFFF0_0000, indices[k], 120, 130);
      write_structure(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 0, degrees, indices, weights);
      tag = send_job(0, 4);
      await_job(tag, 40_000.0);
      for (int d = 0; d < 4; d++)
        if (!memory.exists((32'hFFFF_FF80 + 128 * d) >> 5))
          fail($sformatf("no row written at %h", 32'hFFFF_FF80 + 128 * d));
      check_idle_registers();
    endtask

    task automatic test_degrees();
      logic [31:0] index_base, weight_base;
      int degrees [$];
      logic [31:0] indices [$];
      logic [15:0] weights [$];
      logic [7:0] tag;

      // Degree 0, 1 and 2 destinations back to back, then slot reuse
      note("degrees: 0, 1 and 2 back to back, 300 of degree 1, one of 96");
      degrees = '{0, 1, 0, 1, 1, 0, 0, 1, 2, 2, 0, 2, 1, 1, 2, 96, 0, 1, 3};
      repeat (300)
        degrees.push_back(1);
      repeat (20)
        degrees.push_back(0);
      void'(random_graph(32'h0010_0FC0, 32'h0020_0FE0, 32'h0030_0FC0, 32'h0100_0000, 5, degrees, 4096));
      set_bases(32'h0010_0FC0, 32'h0020_0FE0, 32'h0030_0FC0, 32'h0100_0000, 32'h0200_0000);
      tag = send_job(5, degrees.size());
      await_job(tag, 100_000.0);

      // One neighbour twice in a destination, same weight
      note("degrees: repeated neighbour");
      degrees = '{3, 1, 2};
      indices = '{7, 9, 7, 11, 11, 11};
      weights = '{16'h3FC0, 16'h4040, 16'h3FC0, 16'hC000, 16'hC000, 16'hC000};
      foreach (indices[k])
        write_random_row(32'h0100_0000, indices[k], 120, 130);
      write_structure(32'h0040_0000, 32'h0041_0000, 32'h0042_0000, 0, degrees, indices, weights);
      set_bases(32'h0040_0000, 32'h0041_0000, 32'h0042_0000, 32'h0100_0000, 32'h0210_0000);
      tag = send_job(0, 3);
      await_job(tag, 40_000.0);

      // Decreasing row pointer at the last destination
      note("degrees: decreasing row pointer");
      degrees = '{2, 3, 1};
      indices = '{20, 21, 22, 23, 24, 25};
      weights = '{16'h3F80, 16'h3F80, 16'h4000, 16'h4000, 16'h4000, 16'hBF80};
      foreach (indices[k])
        write_random_row(32'h0100_0000, indices[k], 120, 130);
      write_structure(32'h0043_0000, 32'h0044_0000, 32'h0045_0000, 0, degrees, indices, weights);
      memory_write32(32'h0043_0000 + 4 * 4, 32'd4);
      memory_write32(32'h0043_0000 + 4 * 3, 32'd6);
      set_bases(32'h0043_0000, 32'h0044_0000, 32'h0045_0000, 32'h0100_0000, 32'h0220_0000);
      tag = send_job(0, 4);
      await_job(tag, 40_000.0);

      // Decreasing row pointer in the middle, later rows reread earlier edges
      note("degrees: decreasing row pointer in the middle");
      memory_write32(32'h0043_0000 + 4 * 0, 32'd0);
      memory_write32(32'h0043_0000 + 4 * 1, 32'd4);
      memory_write32(32'h0043_0000 + 4 * 2, 32'd2);
      memory_write32(32'h0043_0000 + 4 * 3, 32'd6);
      memory_write32(32'h0043_0000 + 4 * 4, 32'd6);
      tag = send_job(0, 4);
      await_job(tag, 40_000.0);

      // Two decreasing pairs of a long job, met while earlier rows are still being read
      note("degrees: decreasing row pointers in the middle of a long job");
      random_degrees(48, 3, 8, degrees);
      void'(random_graph(32'h0047_0000, 32'h0047_4000, 32'h0047_8000, 32'h0100_0000, 0, degrees, 1024));
      memory_write32(32'h0047_0000 + 4 * 21, memory_read32(32'h0047_0000 + 4 * 20) - 32'd3);
      memory_write32(32'h0047_0000 + 4 * 36, memory_read32(32'h0047_0000 + 4 * 35) - 32'd1);
      set_bases(32'h0047_0000, 32'h0047_4000, 32'h0047_8000, 32'h0100_0000, 32'h0230_0000);
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);

      // Row pointer, index and weight reads across 4 KB, the first destination on and around the boundary
      foreach (boundary_firsts[k]) begin
        note($sformatf("degrees: row pointers from byte %h of a 4 KB page", 4 * boundary_firsts[k]));
        random_degrees(12 + k, 0, 5, degrees);
        index_base = 32'h0049_1000 - 32'h20 * (k + 1);
        weight_base = 32'h004A_1000 - 32'h20 * (k % 3 + 1);
        void'(random_graph(32'h0048_0000, index_base, weight_base, 32'h0100_0000, boundary_firsts[k], degrees, 1024));
        set_bases(32'h0048_0000, index_base, weight_base, 32'h0100_0000, 32'h0240_0000);
        tag = send_job(boundary_firsts[k], degrees.size());
        await_job(tag, 40_000.0);
      end

      // Edge streams ending below 2^32
      edge_stream_top(5, '{32'hFFFF_FFEE, 32'hFFFF_FFF1});
      edge_stream_top(21, '{32'hFFFF_FFF4, 32'hFFFF_FFF9});
      edge_stream_top(37, '{32'hFFFF_FFFA, 32'hFFFF_FFFF});
      edge_stream_top(55, '{32'hFFFF_FFC3, 32'hFFFF_FFE0, 32'hFFFF_FFFF});

      // Degree 1 and degree 0 destinations on reused slots, with W held off at times so slots pile up
      note("degrees: 600 destinations of degree 1 and 0 on reused slots, W held off at times");
      degrees.delete();
      for (int d = 0; d < 600; d++)
        degrees.push_back((d % 3 == 2) ? 0 : 1);
      void'(random_graph(32'h004B_0000, 32'h004C_0000, 32'h004D_0000, 32'h0110_0000, 0, degrees, 1024));
      set_bases(32'h004B_0000, 32'h004C_0000, 32'h004D_0000, 32'h0110_0000, 32'h0250_0000);
      u_memory.latency_min = 20;
      u_memory.latency_max = 60;
      u_memory.w_ready_pct = 0;
      tag = send_job(0, degrees.size());
      repeat (2) begin
        wait_clk(1500);
        u_memory.w_ready_pct = 100;
        wait_clk(300);
        u_memory.w_ready_pct = 0;
      end
      u_memory.w_ready_pct = 100;
      await_job(tag, 60_000.0);
      check_idle_registers();
    endtask

    int boundary_firsts [$] = '{1016, 1017, 1020, 1023, 1015, 1008, 2040, 1012};

    // One job whose row pointers are given, every read checked against the beats that the job may read. Index and
    // weight addresses wrap at 2^32, so the stream's beats lie just below the bases.
    task automatic edge_stream_top(input logic [31:0] first, input logic [31:0] pointers [$]);
      logic [31:0] rowptr_base, index_base, weight_base, feature_base, output_base;
      logic [31:0] address;
      logic [31:0] row;
      logic [7:0] tag;
      bit allowed [int unsigned];
      int unsigned outside;
      rowptr_base = 32'h0070_0000;
      index_base = 32'h0072_0000;
      weight_base = 32'h0074_0000;
      feature_base = 32'h0100_0000;
      output_base = 32'h0260_0000;
      note($sformatf("degrees: edges %h to %h, the stream ending below 2^32, destinations %0d to %0d",
                     pointers[0], pointers[pointers.size() - 1] - 1, first, first + pointers.size() - 2));

      // Write the row pointers, edges and rows, and list their beats
      for (int k = 0; k < pointers.size(); k++) begin
        address = rowptr_base + 4 * (first + k);
        memory_write32(address, pointers[k]);
        allowed[address[31:5]] = 1;
      end
      row = 600;
      for (logic [32:0] e = {1'b0, pointers[0]}; e < {1'b0, pointers[pointers.size() - 1]}; e++) begin
        address = index_base + 4 * e[31:0];
        memory_write32(address, row);
        allowed[address[31:5]] = 1;
        address = weight_base + 2 * e[31:0];
        memory_write16(address, random_bf16(120, 132));
        allowed[address[31:5]] = 1;
        write_random_row(feature_base, row, 120, 132);
        for (int b = 0; b < 4; b++) begin
          address = feature_base + 128 * row + 32 * b;
          allowed[address[31:5]] = 1;
        end
        row++;
      end

      // Run the job with every read listed
      set_bases(rowptr_base, index_base, weight_base, feature_base, output_base);
      read_addresses.delete();
      read_beats.delete();
      list_reads = 1;
      tag = send_job(first, pointers.size() - 1);
      await_job(tag, 20_000.0);
      wait_clk(200);
      list_reads = 0;

      // Check every beat of every read
      outside = 0;
      foreach (read_addresses[k])
        for (int b = 0; b < read_beats[k]; b++) begin
          address = read_addresses[k] + 32 * b;
          if (!allowed.exists(address[31:5])) begin
            outside++;
            if (outside <= 6)
              fail($sformatf("degrees: job tag %0d read beat %h (burst at %h, %0d beats) outside its structure and rows",
                             tag, address, read_addresses[k], read_beats[k]));
          end
        end
      note($sformatf("degrees: %0d reads, %0d beats outside the job's structure and rows", read_addresses.size(),
                     outside));
      if (outside > 6)
        fail($sformatf("degrees: job tag %0d read %0d beats outside its structure and rows", tag, outside));
    endtask

    // Vector of column k when the elements of each beat are rotated by r places
    function automatic int rotated(int k, int r);
      return 16 * (k / 16) + (k % 16 + r) % 16;
    endfunction

    task automatic test_arith();
      int vector;
      logic [15:0] values [64];
      logic [31:0] indices [$];
      logic [15:0] weights [$];
      int degrees [$];
      logic [7:0] tag;
      logic [15:0] seen, expected;
      int mismatches;
      mismatches = 0;

      // Products at the range ends and random patterns, one edge each, every vector through all 16 element
      // positions of its beat
      note("arith: 64 product groups from the model's vectors, 16 rotations");
      /*verilator unroll_disable*/
      for (int r = 0; r < 16; r++) begin
        /*verilator unroll_disable*/
        for (int g = 0; g < 64; g++) begin
          /*verilator unroll_disable*/
          for (int k = 0; k < 64; k++)
            values[k] = mul_vectors[1 + 64 * g + rotated(k, r)][63:48];
          write_row(32'h0100_0000, 64 * r + g, values);
          indices.push_back(64 * r + g);
          weights.push_back(mul_vectors[1 + 64 * g][79:64]);
          degrees.push_back(1);
        end
      end
      write_structure(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 0, degrees, indices, weights);
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      /*verilator unroll_disable*/
      for (int d = 0; d < 1024; d++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 64; k++) begin
          vector = 1 + 64 * (d % 64) + rotated(k, d / 64);
          seen = memory_read16(32'h0200_0000 + 128 * d + 2 * k);
          expected = mul_vectors[vector][15:0];
          if (seen != expected) begin
            mismatches++;
            if (mismatches < 10)
              fail($sformatf("arith: %h x %h written as %h, model %h", mul_vectors[vector][79:64],
                             mul_vectors[vector][63:48], seen, expected));
          end
        end
      end

      // Sums of two BF16 values with weight 1.0, 16 rotations
      note("arith: 1024 sums from the model's vectors, 16 rotations");
      indices.delete();
      weights.delete();
      degrees.delete();
      /*verilator unroll_disable*/
      for (int d = 0; d < 16 * ADD_BF16_COUNT / 64; d++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 64; k++)
          values[k] = add_vectors[1 + 64 * (d % 16) + rotated(k, d / 16)][95:80];
        write_row(32'h0100_0000, 1100 + 2 * d, values);
        /*verilator unroll_disable*/
        for (int k = 0; k < 64; k++)
          values[k] = add_vectors[1 + 64 * (d % 16) + rotated(k, d / 16)][63:48];
        write_row(32'h0100_0000, 1101 + 2 * d, values);
        indices.push_back(1100 + 2 * d);
        indices.push_back(1101 + 2 * d);
        weights.push_back(16'h3F80);
        weights.push_back(16'h3F80);
        degrees.push_back(2);
      end
      write_structure(32'h0013_0000, 32'h0014_0000, 32'h0015_0000, 0, degrees, indices, weights);
      set_bases(32'h0013_0000, 32'h0014_0000, 32'h0015_0000, 32'h0100_0000, 32'h0210_0000);
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      /*verilator unroll_disable*/
      for (int d = 0; d < 16 * ADD_BF16_COUNT / 64; d++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 64; k++) begin
          vector = 1 + 64 * (d % 16) + rotated(k, d / 16);
          seen = memory_read16(32'h0210_0000 + 128 * d + 2 * k);
          expected = fp32_to_bf16(add_vectors[vector][31:0]);
          if (seen != expected) begin
            mismatches++;
            if (mismatches < 10)
              fail($sformatf("arith: %h + %h written as %h, model %h", add_vectors[vector][95:64],
                             add_vectors[vector][63:32], seen, expected));
          end
        end
      end

      // Random bit patterns, several edges each
      note("arith: random bit patterns");
      indices.delete();
      weights.delete();
      random_degrees(40, 1, 6, degrees);
      foreach (degrees[d])
        for (int e = 0; e < degrees[d]; e++) begin
          /*verilator unroll_disable*/
          for (int k = 0; k < 64; k++)
            values[k] = 16'($urandom);
          write_row(32'h0100_0000, 200 + indices.size(), values);
          indices.push_back(200 + indices.size());
          weights.push_back(16'($urandom));
        end
      write_structure(32'h0016_0000, 32'h0017_0000, 32'h0018_0000, 0, degrees, indices, weights);
      set_bases(32'h0016_0000, 32'h0017_0000, 32'h0018_0000, 32'h0100_0000, 32'h0220_0000);
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);

      // Accumulation chains through every element position, returned in edge order
      note($sformatf("arith: %0d accumulation chains of %0d edges", 64 * CHAIN_GROUPS, CHAIN_EDGES));
      indices.delete();
      weights.delete();
      degrees.delete();
      /*verilator unroll_disable*/
      for (int g = 0; g < CHAIN_GROUPS; g++) begin
        for (int k = 0; k < CHAIN_EDGES; k++) begin
          /*verilator unroll_disable*/
          for (int c = 0; c < 64; c++)
            values[c] = chain_element(g, c, k);
          write_row(32'h0103_0000, indices.size(), values);
          indices.push_back(indices.size());
          weights.push_back(chain_weight(g, k));
        end
        degrees.push_back(CHAIN_EDGES);
      end
      write_structure(32'h0019_0000, 32'h001A_0000, 32'h001B_0000, 0, degrees, indices, weights);
      set_bases(32'h0019_0000, 32'h001A_0000, 32'h001B_0000, 32'h0103_0000, 32'h0230_0000);
      u_memory.latency_min = 40;
      u_memory.latency_max = 40;
      tag = send_job(0, degrees.size());
      await_job(tag, 40_000.0);
      /*verilator unroll_disable*/
      for (int g = 0; g < CHAIN_GROUPS; g++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 64; c++) begin
          seen = memory_read16(32'h0230_0000 + 128 * g + 2 * c);
          if (seen != chain_result(g, c)) begin
            mismatches++;
            if (mismatches < 10)
              fail($sformatf("arith: chain %0d column %0d written as %h, model %h", g, c, seen,
                             chain_result(g, c)));
          end
        end
      end
      note($sformatf("arith: %0d elements differ from the model's vectors", mismatches));
      check_idle_registers();
    endtask

    task automatic test_jobs();
      int degrees [$];
      logic [31:0] indices [$];
      logic [15:0] weights [$];
      logic [7:0] first_tag, second_tag;
      logic [7:0] writes [$];
      logic [7:0] queued [$];
      logic [7:0] status_tag, rows_tag, base_tag;
      logic [63:0] status_word, rows_word, base_word;
      int unsigned acknowledged_before;
      realtime arrival;
      bit found;

      // Job 1 and its graph
      random_degrees(24, 1, 6, degrees);
      void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 512));
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);

      // Job 2 reads job 1's output rows as features
      degrees = '{2, 3, 1, 4, 2, 0, 3, 5, 4};
      for (int e = 0; e < 24; e++) begin
        indices.push_back((e * 7) % 24);
        weights.push_back(random_bf16(124, 130));
      end
      write_structure(32'h0013_0000, 32'h0014_0000, 32'h0015_0000, 0, degrees, indices, weights);

      // Queue both, with a base write between the packets
      note("jobs: two queued jobs, the second reading the first's output");
      first_tag = send_job(0, 24);
      writes.push_back(send_write(REG_FEATURE_BASE, 32'h0200_0000));
      writes.push_back(send_write(REG_ROWPTR_BASE, 32'h0013_0000));
      writes.push_back(send_write(REG_INDEX_BASE, 32'h0014_0000));
      writes.push_back(send_write(REG_WEIGHT_BASE, 32'h0015_0000));
      writes.push_back(send_write(REG_OUTPUT_BASE, 32'h0300_0000));
      second_tag = send_job(0, 9);
      foreach (writes[k])
        await(writes[k], base_word);

      // Read registers while job 1 runs
      while (!u_scoreboard.seen_ar)
        @(posedge clk);
      wait_clk(20);
      acknowledged_before = u_scoreboard.rows_acknowledged;
      status_tag = send_read(REG_STATUS);
      rows_tag = send_read(REG_ROWS);
      base_tag = send_read(REG_FEATURE_BASE);
      expects.delete(status_tag);
      expects.delete(rows_tag);
      wait_response(status_tag, 4000.0, status_word, arrival, found);
      if (!found || u_scoreboard.finished_jobs != 0)
        fail("jobs: STATUS read while job 1 runs not answered before job 1 finished");
      else if (status_word[59:56] != ST_OK || status_word[1:0] != 2'b11 || status_word[31:24] != 0)
        fail($sformatf("jobs: STATUS %h while job 1 runs and job 2 waits, expected bits 1:0 set, none finished",
                       status_word));
      wait_response(rows_tag, 4000.0, rows_word, arrival, found);
      if (!found || rows_word[31:0] < acknowledged_before || rows_word[31:0] > u_scoreboard.rows_checked)
        fail($sformatf("jobs: ROWS %h while job 1 runs, expected %0d to %0d", rows_word, acknowledged_before,
                       u_scoreboard.rows_checked));

      // Job 2 runs alone once job 1 has finished
      await(base_tag, base_word);
      await_job(first_tag, 60_000.0);
      while (!(u_scoreboard.active && u_scoreboard.job.tag == second_tag && u_scoreboard.seen_ar))
        @(posedge clk);
      status_tag = send_read(REG_STATUS);
      expects.delete(status_tag);
      wait_response(status_tag, 4000.0, status_word, arrival, found);
      if (!found || u_scoreboard.finished_jobs != 1)
        fail("jobs: STATUS read while job 2 runs not answered before job 2 finished");
      else if (status_word[1:0] != 2'b01 || status_word[31:24] != 1 || status_word[23:16] != first_tag
               || status_word[11:8] != ST_OK)
        fail($sformatf("jobs: STATUS %h while job 2 runs alone, expected 1 finished, last tag %0d, bit 0 set",
                       status_word, first_tag));
      await_job(second_tag, 60_000.0);
      if (u_scoreboard.results.size() != 0)
        fail("jobs: finished jobs left without a response");
      check_idle_registers();

      // More responses than the crossing holds, first behind rsp_ready low, then behind a random rsp_ready
      note("jobs: 14 packets answered while rsp_ready is low");
      u_command.hold_ready_low = 1;
      response_burst(14);
      note("jobs: 24 packets answered under a random rsp_ready");
      u_command.ready_pct = 20;
      response_burst(24);
      u_command.ready_pct = 100;

      // Three jobs back to back, each ending on degree 1 and degree 0 destinations
      note("jobs: three queued jobs, each ending with its last decrements in flight");
      for (int j = 0; j < 3; j++) begin
        random_degrees(10, 2, 9, degrees);
        degrees.push_back(1);
        degrees.push_back(0);
        degrees.push_back(1);
        void'(random_graph(32'h0060_0000 + 32'h1000 * j, 32'h0061_0000 + 32'h1000 * j, 32'h0062_0000 + 32'h1000 * j,
                           32'h0100_0000, 0, degrees, 512));
        set_bases(32'h0060_0000 + 32'h1000 * j, 32'h0061_0000 + 32'h1000 * j, 32'h0062_0000 + 32'h1000 * j,
                  32'h0100_0000, 32'h0310_0000 + 32'h1_0000 * j);
        queued.push_back(send_job(0, degrees.size()));
      end
      foreach (queued[k])
        await_job(queued[k], 60_000.0);
      check_idle_registers();

      // Answers against job completions
      u_memory.latency_min = 20;
      u_memory.latency_max = 40;
      read_meets_job_end(0);
      read_meets_job_end(1);
      held_answers(1, REG_STATUS);
      held_answers(0, REG_STATUS);
      held_answers(0, REG_ROWS);
      jobs_without_room();
      u_memory.latency_min = 80;
      u_memory.latency_max = 160;
      check_idle_registers();
    endtask

    // Model value of a register before or after a job ends
    function automatic logic [31:0] model_value(logic [7:0] index, bit after, logic [7:0] tag, logic [3:0] status);
      logic [7:0] number;
      number = jobs_finished[7:0] + 8'(after);
      if (index == REG_ROWS)
        return u_scoreboard.rows_acknowledged;
      if (index == REG_STATUS)
        return after ? {number, tag, 4'd0, status, 8'd0} : {number, last_job_tag, 4'd0, last_job_status, 8'd0};
      if (after && index - REG_JOB_LOG == number % JOB_LOG_ENTRIES)
        return {number, tag, 4'd0, status, 7'd0, 1'b1};
      return job_log[index - REG_JOB_LOG];
    endfunction

    // A register read parsed in each of ten clk cycles around the end of a one-destination job, whose only B is
    // let through at a chosen cycle after the read's word was taken. A read answered after the job's response
    // must count the job, and one answered before it must not.
    task automatic read_meets_job_end(input bit log_entry);
      int degrees [$];
      logic [7:0] index;
      logic [7:0] job_tag, read_tag;
      logic [63:0] job_word, read_word;
      realtime job_arrival, read_arrival;
      logic [31:0] value_before, value_after, expected;
      int unsigned accepted;
      int reads_after;
      bit found;
      string name, side;
      if (log_entry)
        note("jobs: read of the job's JOB_LOG entry in each of the ten clk cycles around its last write response");
      else
        note("jobs: STATUS read in each of the ten clk cycles around a job's last write response");
      degrees = '{3};
      void'(random_graph(32'h0070_0000, 32'h0071_0000, 32'h0072_0000, 32'h0100_0000, 0, degrees, 64));
      set_bases(32'h0070_0000, 32'h0071_0000, 32'h0072_0000, 32'h0100_0000, 32'h0270_0000);
      u_memory.b_latency_min = 1;
      u_memory.b_latency_max = 1;
      reads_after = 0;
      for (int k = 0; k < 10; k++) begin

        // Hold the job's B once its row has been written
        u_memory.b_valid_pct = 0;
        job_tag = send_job(0, 1);
        while (u_memory.responses.size() == 0)
          @(posedge clk);
        wait_clk(20);
        if (u_scoreboard.results.exists(job_tag))
          fail($sformatf("jobs: job tag %0d finished with its B held", job_tag));
        index = log_entry ? REG_JOB_LOG + 8'((jobs_finished + 1) % JOB_LOG_ENTRIES) : REG_STATUS;
        if (log_entry)
          name = $sformatf("JOB_LOG%0d", index - REG_JOB_LOG);
        else
          name = "STATUS";
        value_before = model_value(index, 0, job_tag, ST_OK);
        value_after = model_value(index, 1, job_tag, ST_OK);

        // Read, then let the B through k cycles after the read's word leaves the command port register. Counting
        // from that fab_clk edge keeps the read's parse at a fixed clk cycle, so the steps cannot skip the cycle in
        // which the job ends as the read is parsed.
        accepted = u_command.accepted;
        read_tag = send_read(index);
        expects.delete(read_tag);
        wait_accepted(accepted + 1);
        @(posedge fab_clk);
        wait_clk(k);
        u_memory.b_valid_pct = 100;

        // Compare the read with its place against the job's response
        await_job_at(job_tag, 4000.0, job_arrival);
        wait_response(read_tag, 4000.0, read_word, read_arrival, found);
        if (!found) begin
          fail($sformatf("jobs: no answer to the %s read of tag %0d", name, read_tag));
          continue;
        end
        if (read_arrival > job_arrival) begin
          side = "after";
          expected = value_after;
          reads_after++;
        end else begin
          side = "before";
          expected = value_before;
          if (index == REG_STATUS)
            expected[0] = 1'b1;
        end
        note($sformatf("jobs: B let through %0d cycles after the %s read's word entered the FIFO, read answered %s %s",
                       k, name, side, "the job's response"));
        if (read_word[63:56] != {OP_READ, ST_OK} || read_word[31:0] != expected)
          fail($sformatf("jobs: %s read answered %h %s the response of job tag %0d, expected value %h", name,
                         read_word, side, job_tag, expected));
      end
      u_memory.b_latency_min = 1;
      u_memory.b_latency_max = 6;
      if (reads_after == 0 || reads_after == 10)
        fail($sformatf("jobs: the %s reads were all answered on one side of the job's response",
                       log_entry ? "JOB_LOG" : "STATUS"));
    endtask

    // Packets sent while rsp_ready is low: register answers ahead of a one-destination job, the job, and a read.
    // No job may start while every place for an answer is taken. Once rsp_ready rises the answers must leave in
    // the order their packets finished and the read's value must fit its place against the job's response.
    task automatic held_answers(input bit lead_read, input logic [7:0] index);
      int degrees [$];
      logic [31:0] bases_new [1:5];
      logic [7:0] ahead [$];
      logic [7:0] job_tag, read_tag;
      logic [63:0] data, read_word;
      realtime arrival, previous, job_arrival, read_arrival;
      logic [31:0] value_before, value_after, expected;
      int unsigned reads_before;
      bit found;
      string lead, name, side;
      lead = "";
      if (lead_read)
        lead = " an ID read,";
      name = "ROWS";
      if (index == REG_STATUS)
        name = "STATUS";
      note($sformatf("jobs: rsp_ready low,%s five base writes, a job and a %s read, rsp_ready up 2000 cycles later",
                     lead, name));
      degrees = '{2};
      bases_new = '{32'h0073_0000, 32'h0074_0000, 32'h0075_0000, 32'h0108_0000, 32'h0272_0000};
      void'(random_graph(bases_new[1], bases_new[2], bases_new[3], bases_new[4], 0, degrees, 64));

      // Queue every packet behind rsp_ready low
      u_command.hold_ready_low = 1;
      reads_before = reads_issued;
      if (lead_read)
        ahead.push_back(send_read(REG_ID));
      for (int k = 1; k <= 5; k++)
        ahead.push_back(send_write(k[7:0], bases_new[k]));
      job_tag = send_job(0, 1);
      read_tag = send_read(index);
      expects.delete(read_tag);
      wait_clk(2000);
      if (reads_issued != reads_before)
        fail($sformatf("jobs: job tag %0d started (%0d reads) with every place for an answer taken", job_tag,
                       reads_issued - reads_before));
      value_before = model_value(index, 0, job_tag, ST_OK);
      value_after = model_value(index, 1, job_tag, ST_OK);
      if (index == REG_ROWS)
        value_after = value_before + 1;
      u_command.hold_ready_low = 0;

      // Check the order of the answers
      previous = 0;
      foreach (ahead[k]) begin
        await_at(ahead[k], data, arrival);
        if (arrival <= previous)
          fail($sformatf("jobs: answer to tag %0d left before the answer to the packet ahead of it", ahead[k]));
        previous = arrival;
      end
      await_job_at(job_tag, 8000.0, job_arrival);
      if (job_arrival <= previous)
        fail($sformatf("jobs: response of job tag %0d left before the answer %h of a packet parsed ahead of the job",
                       job_tag, data));

      // Check the read's value
      wait_response(read_tag, 4000.0, read_word, read_arrival, found);
      if (!found) begin
        fail($sformatf("jobs: no answer to the read of tag %0d", read_tag));
        return;
      end
      side = "before";
      expected = value_before;
      if (read_arrival > job_arrival) begin
        side = "after";
        expected = value_after;
      end
      note($sformatf("jobs: %s read answered %h, %s the job's response", name, read_word, side));
      if (index == REG_STATUS && read_arrival < job_arrival) begin
        if (read_word[1:0] == 2'b00)
          fail($sformatf("jobs: STATUS %h answered before the response of job tag %0d shows it %s", read_word,
                         job_tag, "neither queued nor running"));
        read_word[1:0] = 2'b00;
      end
      if (read_word[63:56] != {OP_READ, ST_OK} || read_word[31:0] != expected)
        fail($sformatf("jobs: %s read answered %h %s the response of job tag %0d, expected value %h", name,
                       read_word, side, job_tag, expected));
    endtask

    // Twelve one-destination jobs while rsp_ready is low. Four places in the crossing and one on rsp_data take
    // five completions, so at most five jobs may start until responses are taken. Each job reads its own row
    // pointer beat, which counts the jobs that started.
    task automatic jobs_without_room();
      int degrees [$];
      logic [7:0] tags [$];
      bit beats [int unsigned];
      logic [31:0] address;
      realtime arrival, previous;
      int started;
      note("jobs: twelve jobs sent while rsp_ready is low");
      degrees.delete();
      for (int d = 0; d <= 88; d++)
        degrees.push_back((d % 8 == 0) ? 1 + d / 8 % 3 : 0);
      void'(random_graph(32'h0076_0000, 32'h0077_0000, 32'h0078_0000, 32'h0109_0000, 0, degrees, 64));
      set_bases(32'h0076_0000, 32'h0077_0000, 32'h0078_0000, 32'h0109_0000, 32'h0274_0000);
      u_command.hold_ready_low = 1;
      read_addresses.delete();
      read_beats.delete();
      list_reads = 1;
      for (int j = 0; j < 12; j++)
        tags.push_back(send_job(8 * j, 1));
      wait_clk(3000);
      list_reads = 0;

      // Count the jobs that read their row pointers
      foreach (read_addresses[k]) begin
        address = read_addresses[k] - 32'h0076_0000;
        if (address < 32 * 12)
          beats[address[31:5]] = 1;
      end
      started = beats.size();
      note($sformatf("jobs: %0d of the 12 jobs started before rsp_ready rose", started));
      if (started > 5)
        fail($sformatf("jobs: %0d jobs started with rsp_ready low, at most 5 completions have a place", started));
      if (started == 0)
        fail("jobs: no job started with rsp_ready low although the response places were free");

      // Take every response in order
      u_command.hold_ready_low = 0;
      previous = 0;
      foreach (tags[j]) begin
        await_job_at(tags[j], 8000.0, arrival);
        if (arrival <= previous)
          fail($sformatf("jobs: response of job tag %0d left before that of the job ahead of it", tags[j]));
        previous = arrival;
      end
    endtask

    // Send register packets while responses back up, then check each arrives once and in order
    task automatic response_burst(input int count);
      logic [7:0] tags [$];
      logic [63:0] data;
      realtime arrival, previous;
      bit found;
      expect_t expected;
      for (int k = 0; k < count; k++)
        case (k % 3)
          0: tags.push_back(send_read(REG_ID));
          1: tags.push_back(send_write(REG_OUTPUT_BASE, 32'h0400_0000 + 32'h80 * k));
          default: tags.push_back(send_read(REG_OUTPUT_BASE));
        endcase
      wait_clk(400);
      if (u_command.hold_ready_low)
        note($sformatf("jobs: %0d of %0d packets taken before rsp_ready rose", count - u_command.words.size(), count));
      u_command.hold_ready_low = 0;
      previous = 0;
      foreach (tags[k]) begin
        expected = expects[tags[k]];
        wait_response(tags[k], 4000.0, data, arrival, found);
        if (!found) begin
          fail($sformatf("jobs: no response for tag %0d, packet %0d of %0d", tags[k], k, count));
          continue;
        end
        expects.delete(tags[k]);
        if (arrival <= previous)
          fail($sformatf("jobs: response for tag %0d arrived before the response of the packet ahead of it",
                         tags[k]));
        previous = arrival;
        if (data[63:60] != expected.opcode || data[59:56] != expected.status
            || (expected.check_value && data[31:0] != expected.value))
          fail($sformatf("jobs: response %h for tag %0d, expected opcode %0d status %0d value %h", data, tags[k],
                         expected.opcode, expected.status, expected.value));
      end
    endtask

    // Assert a reset at a chosen point while a job runs
    task automatic reset_in_traffic(input bit engine, input bit fabric, input int cycles_after_read);
      while (!u_scoreboard.seen_ar)
        @(posedge clk);
      wait_clk(cycles_after_read);
      #(0.05 + random_ns(period_ns - 0.1));
      note($sformatf("reset in traffic: rst_n %0d fab_rst_n %0d", !engine, !fabric));
      pulse_reset(engine, fabric, reset_ns);
    endtask

    task automatic test_reset_clk();
      int degrees [$];
      logic [7:0] tag, cut_tag;
      logic [31:0] value;
      logic [63:0] data;
      int accepted;

      // rst_n alone in mid-traffic, a command waiting at its end
      random_degrees(60, 2, 12, degrees);
      void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 1024));
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
      tag = send_job(0, degrees.size());
      while (!u_scoreboard.seen_ar)
        @(posedge clk);
      wait_clk(300);
      #(0.05 + random_ns(period_ns - 0.1));
      shift_clock_phase();
      clear_of_edges();
      rst_n = 0;
      #(reset_ns - 2.0);
      reset_register_model();
      drop_jobs();
      tag = send_read(REG_ID);
      #2.0;
      clear_of_edges();
      rst_n = 1;
      await(tag, data);
      for (int k = 1; k <= 5; k++)
        read_register(k[7:0], value);
      check_idle_registers();
      settle(2000.0);

      // The engine works after it
      note("reset_clk: job after the reset");
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
      tag = send_job(0, degrees.size());
      await_job(tag, 60_000.0);
      check_idle_registers();

      // Fill the job log past its eight entries with jobs of no destination
      note("reset_clk: nine jobs of no destination fill the job log");
      for (int k = 0; k < 9; k++) begin
        tag = send_job(k, 0);
        await_job(tag, 4000.0);
      end
      check_idle_registers();

      // A packet cut by rst_n after two words
      note("reset_clk: packet cut after two words");
      accepted = u_command.accepted;
      cut_tag = new_tag();
      u_command.send(header(OP_READ, 4'd4, cut_tag, REG_ID, 32'd0));
      u_command.send(header(OP_WRITE, 4'd0, cut_tag, REG_FEATURE_BASE, 32'h0000_0100));
      u_command.send(header(OP_WRITE, 4'd0, cut_tag, REG_OUTPUT_BASE, 32'h0000_0100));
      u_command.send(header(OP_WRITE, 4'd0, cut_tag, REG_ROWPTR_BASE, 32'h0000_0100));
      u_command.send(header(OP_WRITE, 4'd0, cut_tag, REG_WEIGHT_BASE, 32'h0000_0100));
      wait_accepted(accepted + 2);
      #(0.05 + random_ns(fab_period_ns - 0.2));
      lost_tags[cut_tag] = 1;
      pulse_reset(1, 0, reset_ns);
      tag = send_read(REG_ID);
      await(tag, data);
      for (int k = 1; k <= 5; k++)
        read_register(k[7:0], value);
      settle(1000.0);
      note("reset_clk: STATUS, ROWS and the job log after rst_n");
      check_idle_registers();

      // Reset in the middle of queued jobs
      note("reset_clk: reset with a job running and one queued");
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
      void'(send_job(0, degrees.size()));
      void'(send_job(0, degrees.size()));
      reset_in_traffic(1, 0, 150);
      settle(3000.0);
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
      tag = send_job(0, degrees.size());
      await_job(tag, 60_000.0);
      check_idle_registers();

      // rst_n in each cycle of a one-row job
      reset_each_cycle_of_a_row();

      // rst_n alone while responses wait behind rsp_ready low, at eight phases against fab_clk
      for (int phase = 0; phase < 8; phase++)
        reset_with_responses_waiting(phase);
      read_register(REG_ID, value);
      check_idle_registers();
    endtask

    // rst_n in each cycle of a one-row job, from its first read to four cycles after its first W beat. With a fixed
    // read latency the job repeats cycle for cycle, so the resets meet every stage of the row's accumulation, its
    // eviction reads in the tiles and its write queue once each. No AW, W or response of the cut job may follow
    // (the scoreboard fails on a W beat with no job running), and the next job must write its row in whole bursts.
    task automatic reset_each_cycle_of_a_row();
      int degrees [$];
      logic [7:0] tag;
      int saved_latency_min, saved_latency_max;
      int span;
      saved_latency_min = u_memory.latency_min;
      saved_latency_max = u_memory.latency_max;
      u_memory.latency_min = 8;
      u_memory.latency_max = 8;
      degrees = '{1};
      void'(random_graph(32'h0060_0000, 32'h0061_0000, 32'h0062_0000, 32'h0100_0000, 0, degrees, 16));

      // The undisturbed job gives the span from its first read to its first W beat
      set_bases(32'h0060_0000, 32'h0061_0000, 32'h0062_0000, 32'h0100_0000, 32'h0200_0000);
      tag = send_job(0, 1);
      while (!u_scoreboard.seen_ar)
        @(posedge clk);
      span = 0;
      while (!wvalid && span < 2000) begin
        @(posedge clk);
        span++;
      end
      if (!wvalid)
        fail("reset_clk: no W beat of the one-row job within 2000 cycles of its first read");
      await_job(tag, 20_000.0);
      note($sformatf("reset_clk: rst_n in each of the %0d cycles from a one-row job's first read to after its first W beat",
                     span + 5));
      for (int point = 0; point <= span + 4; point++) begin
        set_bases(32'h0060_0000, 32'h0061_0000, 32'h0062_0000, 32'h0100_0000, 32'h0200_0000);
        void'(send_job(0, 1));
        while (!u_scoreboard.seen_ar)
          @(posedge clk);
        wait_clk(point);
        #(0.05 + random_ns(period_ns - 0.1));
        pulse_reset(1, 0, reset_ns);
        settle(20.0);
      end
      u_memory.latency_min = saved_latency_min;
      u_memory.latency_max = saved_latency_max;

      // The engine works after them
      set_bases(32'h0060_0000, 32'h0061_0000, 32'h0062_0000, 32'h0100_0000, 32'h0200_0000);
      tag = send_job(0, 1);
      await_job(tag, 20_000.0);
      check_idle_registers();
    endtask

    // Responses not yet taken are discarded, and each packet is answered once at most
    task automatic reset_with_responses_waiting(input int phase);
      logic [7:0] tags [$];
      logic [63:0] data;
      logic [31:0] value;
      realtime arrival;
      int unsigned first_word;
      int unsigned taken_before;
      note($sformatf("reset_clk: rst_n with responses waiting, %0.1f to %0.1f ns after a fab_clk edge", 0.2 * phase,
                     0.2 * phase + 0.2));
      u_command.hold_ready_low = 1;
      first_word = u_command.accepted;
      for (int k = 0; k < 8; k++)
        tags.push_back(send_read(REG_ID));
      wait_clk(200);
      @(posedge fab_clk);
      #(0.2 * phase + random_ns(0.2));
      pulse_reset(1, 0, reset_ns);
      // Reads that the port took before the reset are cleared with it, in
      // whichever FIFO or register their responses wait: none may be answered
      taken_before = accepted_at_rst_n - first_word;
      note($sformatf("reset_clk: %0d of the 8 reads taken before the reset", taken_before));
      u_command.hold_ready_low = 0;
      wait_clk(150);
      foreach (tags[k]) begin
        expects.delete(tags[k]);
        if (u_command.take(tags[k], data, arrival)) begin
          if (k < taken_before)
            fail($sformatf("reset_clk: response %h for tag %0d, whose read was taken before the reset", data, tags[k]));
          else if (data[63:60] != OP_READ || data[31:0] != ID_VALUE)
            fail($sformatf("reset_clk: response %h for tag %0d after the reset", data, tags[k]));
        end
        if (u_command.take(tags[k], data, arrival))
          fail($sformatf("reset_clk: second response for tag %0d", tags[k]));
      end
      read_register(REG_ID, value);
      if (u_command.responses.size() != 0)
        fail($sformatf("reset_clk: %0d responses not asked for after the reset", u_command.responses.size()));
    endtask

    // Latency from a job's last B to its response, measured undisturbed
    realtime completion_latency = 0;

    task automatic short_job(output logic [7:0] tag, input int base_offset);
      int degrees [$];
      degrees = '{1, 2};
      void'(random_graph(32'h0050_0000 + base_offset, 32'h0051_0000 + base_offset, 32'h0052_0000 + base_offset,
                         32'h0100_0000, 0, degrees, 64));
      set_bases(32'h0050_0000 + base_offset, 32'h0051_0000 + base_offset, 32'h0052_0000 + base_offset,
                32'h0100_0000, 32'h0200_0000);
      tag = send_job(0, 2);
    endtask

    // Whether the next rising clk edge comes within lo to hi ns
    function automatic bit clk_rise_within(input real lo, input real hi);
      realtime next_rise;
      next_rise = clk ? clk_edge_time + period_ns : clk_edge_time + period_ns / 2.0;
      return next_rise - $realtime >= lo && next_rise - $realtime <= hi;
    endfunction

    // Let the memory's write responses through after a delay
    task automatic release_b_after(input real delay_ns);
      #(delay_ns);
      u_memory.b_valid_pct = 100;
    endtask

    task automatic test_reset_fab();
      int degrees [$];
      logic [7:0] tag, cut_tag, running_tag;
      logic [31:0] value;
      logic [63:0] data;
      realtime arrival, release_time, b_time;
      bit found;
      string outcome;
      int saved_latency_min, saved_latency_max;

      // fab_rst_n alone in mid-traffic; the job goes on
      note("reset_fab: fab_rst_n in mid-traffic");
      random_degrees(60, 2, 12, degrees);
      void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 1024));
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
      running_tag = send_job(0, degrees.size());
      while (!u_scoreboard.seen_ar)
        @(posedge clk);
      wait_clk(200);

      // Cut a packet after its header
      cut_tag = new_tag();
      u_command.send(header(OP_WRITE, 4'd2, cut_tag, REG_FEATURE_BASE, 32'h0000_0100));
      u_command.send(header(OP_WRITE, 4'd0, cut_tag, REG_OUTPUT_BASE, 32'h0000_0100));
      u_command.send(header(OP_WRITE, 4'd0, cut_tag, REG_ROWPTR_BASE, 32'h0000_0100));
      wait_accepted(u_command.accepted + 1);
      #(0.05 + random_ns(fab_period_ns - 0.2));
      lost_tags[cut_tag] = 1;
      pulse_reset(0, 1, reset_ns);
      tag = send_read(REG_ID);
      await(tag, data);
      read_register(REG_FEATURE_BASE, value);
      await_job(running_tag, 60_000.0);
      check_idle_registers();

      // Measure the completion latency undisturbed
      short_job(tag, 0);
      while (!u_scoreboard.results.exists(tag))
        @(posedge clk);
      b_time = u_scoreboard.last_b_time;
      wait_response(tag, 4000.0, data, arrival, found);
      completion_latency = arrival - b_time;
      u_scoreboard.check_response(data, arrival);
      job_tags.delete(tag);
      record_job(tag, ST_OK);
      note($sformatf("reset_fab: completion %0.2f ns after the last B", completion_latency));

      // fab_rst_n in each fab_clk cycle 0 to 11 after the last B, which spans the completion push, and with
      // rsp_ready low
      for (int k = 0; k <= 12; k++) begin
        short_job(tag, 32'h1000 * (k + 1));
        u_command.hold_ready_low = (k == 12);
        while (!u_scoreboard.results.exists(tag))
          @(posedge clk);
        b_time = u_scoreboard.last_b_time;
        if (k == 12) begin
          while (!rsp_valid)
            @(posedge fab_clk);
          repeat (4)
            @(posedge fab_clk);
        end else begin
          repeat (k)
            @(posedge fab_clk);
        end
        #(0.05 + random_ns(fab_period_ns - 0.2));
        pulse_reset(0, 1, reset_ns);
        release_time = $realtime;
        u_command.hold_ready_low = 0;
        found = u_command.take(tag, data, arrival);
        if (!found) begin
          wait_response(tag, 300.0, data, arrival, found);
          if (found && (k == 12 || b_time + completion_latency < release_time))
            fail($sformatf("reset_fab: completion of tag %0d taken at %0t after fab_rst_n at %0t", tag, arrival,
                           release_time - reset_ns));
        end
        if (found)
          u_scoreboard.check_response(data, arrival);
        else
          u_scoreboard.results.delete(tag);
        job_tags.delete(tag);
        record_job(tag, ST_OK);
        outcome = found ? "taken" : "discarded";
        if (k == 12)
          note($sformatf("reset_fab: fab_rst_n with the completion held by rsp_ready low, completion %s", outcome));
        else
          note($sformatf("reset_fab: fab_rst_n %0d fab_clk cycles after the last B, completion %s", k, outcome));
        check_idle_registers();
      end

      // Two fab_rst_n pulses, the second starting just before the third fab_clk edge after the first one's
      // release, the edge at which the read halves would restart. The first is released just after a fab_clk
      // edge that a clk edge follows within 0.1 to 0.6 ns, so that the write half of the response FIFO restarts
      // a clk cycle before that edge and runs alone for it. The job's last B is let through at 0.4 ns steps
      // from 4.4 ns before to 3.6 ns after the first release, so that its completion is pushed in each cycle
      // around the gap (a B is seen three to four clk edges after it is let through). A completion that would
      // have reached the port before the second release is pushed
      // during a reset, or between them and cleared by the second, so it must never arrive.
      note("reset_fab: two fab_rst_n pulses in a row around the completion push");
      saved_latency_min = u_memory.latency_min;
      saved_latency_max = u_memory.latency_max;
      u_memory.b_latency_min = 1;
      u_memory.b_latency_max = 1;
      u_memory.latency_min = 4;
      u_memory.latency_max = 12;
      for (int k = 0; k <= 20; k++) begin
        real lead_ns;
        realtime first_release, second_release;
        lead_ns = 4.4 - 0.4 * k;
        u_memory.b_valid_pct = 0;
        short_job(tag, 32'h1000 * (k + 16));
        while (u_memory.responses.size() == 0)
          @(posedge clk);
        wait_clk(40);
        if (u_scoreboard.results.exists(tag))
          fail($sformatf("reset_fab: tag %0d finished with its B held", tag));
        shift_clock_phase();
        while (fab_stretch_ns > 0.0)
          @(posedge fab_clk);
        do
          @(posedge fab_clk);
        while (!clk_rise_within(0.1, 0.6));
        #(0.03);
        fab_rst_n = 0;
        fork
          release_b_after(30.0 - lead_ns);
        join_none
        // 30 ns are 18 fab_clk and 24 clk periods: the release keeps the alignment
        #(30.0);
        fab_rst_n = 1;
        first_release = $realtime;
        @(posedge fab_clk);
        @(posedge fab_clk);
        #(fab_period_ns - 0.15);
        clear_of_edges();
        fab_rst_n = 0;
        #(reset_ns);
        clear_of_edges();
        fab_rst_n = 1;
        second_release = $realtime;
        while (!u_scoreboard.results.exists(tag))
          @(posedge clk);
        b_time = u_scoreboard.last_b_time;
        wait_response(tag, 300.0, data, arrival, found);
        if (found && b_time + completion_latency < second_release)
          fail($sformatf("reset_fab: completion of tag %0d (last B at %0t) taken at %0t after fab_rst_n released at %0t and %0t",
                         tag, b_time, arrival, first_release, second_release));
        if (found)
          u_scoreboard.check_response(data, arrival);
        else
          u_scoreboard.results.delete(tag);
        job_tags.delete(tag);
        record_job(tag, ST_OK);
        note($sformatf("reset_fab: last B %0.2f ns from the first release, second pulse %0.2f ns after it, completion %s",
                       b_time - first_release, second_release - reset_ns - first_release, found ? "taken" : "discarded"));
        check_idle_registers();
      end
      u_memory.b_latency_min = 1;
      u_memory.b_latency_max = 6;

      // Jobs whose responses fab_rst_n drops, read back from STATUS and the job log
      dropped_pair();
      dropped_seven();
      u_memory.latency_min = saved_latency_min;
      u_memory.latency_max = saved_latency_max;

      // Empty command FIFO, then a command in the first cycle after
      note("reset_fab: reset with nothing queued");
      wait_clk(50);
      #(0.05 + random_ns(period_ns - 0.1));
      shift_clock_phase();
      clear_of_edges();
      fab_rst_n = 0;
      #(reset_ns);
      tag = send_read(REG_ID);
      clear_of_edges();
      fab_rst_n = 1;
      await(tag, data);
      short_job(tag, 32'h2_0000);
      await_job(tag, 20_000.0);
      check_idle_registers();
      settle(500.0);
    endtask

    // Highest status the scoreboard saw for a job
    function automatic logic [3:0] scored_status(logic [7:0] tag);
      for (int code = 15; code > 0; code--)
        if (u_scoreboard.results[tag].statuses[code])
          return code[3:0];
      return ST_OK;
    endfunction

    // Settle jobs whose responses a fab_rst_n released at release_time may have dropped. A job that finished
    // before the release must not answer, a later one may. Every one is counted in order, as STATUS counts them.
    task automatic account_dropped(input logic [7:0] tags [$], input logic [3:0] intended [$],
                                   input realtime release_time);
      logic [63:0] data;
      realtime arrival;
      int unsigned answered;
      answered = 0;
      wait_idle(20_000.0);
      foreach (tags[j]) begin
        if (!u_scoreboard.results.exists(tags[j])) begin
          fail($sformatf("reset_fab: job tag %0d never finished", tags[j]));
          continue;
        end
        if (scored_status(tags[j]) != intended[j])
          fail($sformatf("bench: job tag %0d saw errors for status %0d, it was meant to end with status %0d", tags[j],
                         scored_status(tags[j]), intended[j]));
        record_job(tags[j], scored_status(tags[j]));
        job_tags.delete(tags[j]);
        if (u_command.take(tags[j], data, arrival)) begin
          answered++;
          if (u_scoreboard.results[tags[j]].last_b_time < release_time)
            fail($sformatf("reset_fab: response %h of job tag %0d, whose last B came before fab_rst_n ended", data,
                           tags[j]));
          u_scoreboard.check_response(data, arrival);
        end else begin
          u_scoreboard.results.delete(tags[j]);
        end
      end
      note($sformatf("reset_fab: %0d of %0d jobs answered after fab_rst_n, the others dropped", answered, tags.size()));
    endtask

    // Two jobs of two destinations finish behind rsp_ready low, the first with a write error on each row, then
    // fab_rst_n of minimum length drops both responses
    task automatic dropped_pair();
      int degrees [$];
      logic [7:0] tags [$];
      realtime release_time;
      note("reset_fab: two jobs finish behind rsp_ready low, the first with write errors, then fab_rst_n drops both");
      degrees = '{2, 3};
      void'(random_graph(32'h0080_0000, 32'h0081_0000, 32'h0082_0000, 32'h0100_0000, 0, degrees, 64));
      set_bases(32'h0080_0000, 32'h0081_0000, 32'h0082_0000, 32'h0100_0000, 32'h0280_0000);
      u_memory.latency_min = 20;
      u_memory.latency_max = 40;
      u_memory.write_error[32'h0280_0000] = 1;
      u_memory.write_error[32'h0280_0080] = 1;
      u_command.hold_ready_low = 1;
      tags.push_back(send_job(0, 2));
      tags.push_back(send_job(0, 2));

      // Clear the write errors before the second job writes
      while (!u_scoreboard.results.exists(tags[0]))
        @(posedge clk);
      u_memory.write_error.delete();
      while (!u_scoreboard.results.exists(tags[1]))
        @(posedge clk);
      wait_clk(100);
      pulse_reset(0, 1, reset_ns);
      release_time = $realtime;
      u_command.hold_ready_low = 0;
      settle(300.0);
      account_dropped(tags, '{ST_WRITE_ERROR, ST_OK}, release_time);
      check_idle_registers();
    endtask

    // Seven jobs and a read behind rsp_ready low, then a long fab_rst_n. Five completions fill the response places
    // (one behind the read's answer when the read is parsed while the fifth job runs), and the two queued jobs
    // run while the response FIFO is held in reset. Every job must be in the job log with its status, and the
    // seventh overwrites the entry of the job eight numbers before it.
    task automatic dropped_seven();
      int degrees [$];
      logic [7:0] tags [$];
      logic [7:0] read_tag;
      logic [31:0] pointer;
      logic [63:0] data;
      realtime arrival, release_time;
      int unsigned finished_before;
      int firsts [7] = '{0, 2, 4, 6, 8, 10, 12};
      int counts [7] = '{2, 2, 2, 2, 2, 2, 0};
      note("reset_fab: seven jobs and a read behind rsp_ready low, then fab_rst_n of 1 us");

      // Build 14 destinations, one pair decreasing
      degrees = '{2, 1, 1, 2, 2, 1, 1, 1, 3, 0, 1, 2, 0, 0};
      void'(random_graph(32'h0084_0000, 32'h0085_0000, 32'h0086_0000, 32'h0100_0000, 0, degrees, 128));
      pointer = memory_read32(32'h0084_0000 + 4 * 4);
      memory_write32(32'h0084_0000 + 4 * 5, pointer - 32'd1);
      set_bases(32'h0084_0000, 32'h0085_0000, 32'h0086_0000, 32'h0100_0000, 32'h0290_0000);

      // Inject read and write errors
      pointer = memory_read32(32'h0085_0000 + 4 * memory_read32(32'h0084_0000 + 4 * 0));
      u_memory.read_error[(32'h0100_0000 + 128 * pointer + 64) >> 5] = 1;
      pointer = memory_read32(32'h0085_0000 + 4 * memory_read32(32'h0084_0000 + 4 * 10));
      u_memory.read_error[(32'h0100_0000 + 128 * pointer + 32) >> 5] = 1;
      u_memory.write_error[32'h0290_0000 + 128 * 2] = 1;

      // Queue everything behind rsp_ready low
      u_command.hold_ready_low = 1;
      finished_before = u_scoreboard.finished_jobs;
      foreach (firsts[j])
        tags.push_back(send_job(firsts[j], counts[j]));
      read_tag = send_read(REG_STATUS);
      expects.delete(read_tag);
      wait_clk(2500);
      note($sformatf("reset_fab: %0d of the 7 jobs finished with rsp_ready low",
                     u_scoreboard.finished_jobs - finished_before));

      // Check that a completion waited for a place
      if (u_command.words.size() != 0 || !u_scoreboard.results.exists(tags[4])
          || u_scoreboard.results[tags[4]].last_b_time <= u_command.last_accept_time)
        fail("reset_fab: the read was not taken while the fifth job ran, so no completion waited for a place");
      else
        note($sformatf("reset_fab: the read's word was taken %0.1f ns before the fifth job's last B",
                       u_scoreboard.results[tags[4]].last_b_time - u_command.last_accept_time));
      if (u_scoreboard.finished_jobs - finished_before > 5)
        fail($sformatf("reset_fab: %0d jobs finished with rsp_ready low, at most 5 responses have a place",
                       u_scoreboard.finished_jobs - finished_before));

      // Hold fab_rst_n long enough for the queued jobs to run in it
      pulse_reset(0, 1, 1000.0);
      release_time = $realtime;
      note($sformatf("reset_fab: %0d of the 7 jobs finished by the release",
                     u_scoreboard.finished_jobs - finished_before));
      u_command.hold_ready_low = 0;
      settle(500.0);
      account_dropped(tags, '{ST_READ_ERROR, ST_WRITE_ERROR, ST_ROWPTR, ST_OK, ST_OK, ST_READ_ERROR, ST_OK},
                      release_time);
      if (u_command.take(read_tag, data, arrival))
        fail($sformatf("reset_fab: answer %h to a read parsed before fab_rst_n", data));
      u_memory.read_error.delete();
      u_memory.write_error.delete();
      check_idle_registers();
    endtask

    // Reset while a command word crosses between the clocks
    task automatic reset_during_crossing(input bit engine, input bit fabric, input int point);
      logic [7:0] tag;
      logic [63:0] data;
      logic [31:0] value;
      realtime arrival;
      int accepted;
      bit found;
      accepted = u_command.accepted;
      tag = send_read(REG_ID);
      wait_accepted(accepted + 1);
      #(u_command.last_accept_time + 0.05 + random_ns(period_ns - 0.1) + point * period_ns - $realtime);
      pulse_reset(engine, fabric, reset_ns);
      if (fabric)
        u_command.words.delete();

      // The read may be answered once, or lost
      wait_clk(100);
      found = u_command.take(tag, data, arrival);
      expects.delete(tag);
      if (found && (data[63:60] != OP_READ || data[59:56] != ST_OK || data[31:0] != ID_VALUE))
        fail($sformatf("reset during crossing: response %h", data));
      if (u_command.take(tag, data, arrival))
        fail($sformatf("reset during crossing: second response for tag %0d", tag));

      // An access right after, then the registers
      read_register(REG_ID, value);
      for (int k = 1; k <= 5; k++)
        read_register(k[7:0], value);
    endtask

    task automatic test_reset_both();
      int degrees [$];
      logic [7:0] tag;
      logic [63:0] data;
      realtime arrival;
      for (int kind = 0; kind < 3; kind++) begin

        // Random start state: traffic under pressure, reset at a random point
        case (kind)
          0: note("reset_both: both resets from a random state");
          1: note("reset_both: rst_n alone from a random state");
          default: note("reset_both: fab_rst_n alone from a random state");
        endcase
        u_memory.ar_ready_pct = 70;
        u_memory.w_ready_pct = 60;
        u_memory.latency_min = 4;
        u_memory.latency_max = 40;
        u_command.ready_pct = 60;
        random_degrees(24, 0, 8, degrees);
        void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 512));
        set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
        tag = send_job(0, degrees.size());
        while (!u_scoreboard.seen_ar)
          @(posedge clk);
        wait_clk($urandom_range(400, 1));
        #(0.05 + random_ns(period_ns - 0.1));
        pulse_reset(kind != 2, kind != 1, reset_ns);
        if (kind == 2) begin
          wait_idle(60_000.0);
          settle(500.0);
          if (u_command.take(tag, data, arrival))
            u_scoreboard.check_response(data, arrival);
          else
            u_scoreboard.results.delete(tag);
          job_tags.delete(tag);
          record_job(tag, ST_OK);
        end
        settle(500.0);
        check_idle_registers();

        // Sweep the assertion over a command word's crossing
        for (int point = 0; point < 16; point++)
          reset_during_crossing(kind != 2, kind != 1, point);
      end

      // A normal job at the end
      note("reset_both: job after the resets");
      u_memory.ar_ready_pct = 100;
      u_memory.w_ready_pct = 100;
      u_command.ready_pct = 100;
      random_degrees(30, 0, 10, degrees);
      void'(random_graph(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 0, degrees, 512));
      set_bases(32'h0010_0000, 32'h0011_0000, 32'h0012_0000, 32'h0100_0000, 32'h0200_0000);
      tag = send_job(0, degrees.size());
      await_job(tag, 60_000.0);
      check_idle_registers();
    endtask

  endclass

  // Main sequence
  initial begin
    Runs runs;
    runs = new;
    $timeformat(-9, 3, " ns", 12);
    check_arithmetic();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("run %s, clk period %0.4f ns", test_name, period_ns));
    runs.start_up();
    case (test_name)
      "workload": runs.test_workload(0);
      "sharedbus": runs.test_workload(1);
      "interleave": runs.test_interleave();
      "backpressure": runs.test_backpressure();
      "errors": runs.test_errors();
      "degrees": runs.test_degrees();
      "arith": runs.test_arith();
      "jobs": runs.test_jobs();
      "reset_clk": runs.test_reset_clk();
      "reset_fab": runs.test_reset_fab();
      "reset_both": runs.test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    runs.settle(200.0);
    runs.finish_run();
  end

endmodule
