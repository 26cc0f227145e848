// Gather unit testbench
`timescale 1ns/1ps

module gre_gather_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [26:0]  job_rowptr_base = '0;
  logic [26:0]  job_index_base = '0;
  logic [26:0]  job_weight_base = '0;
  logic [24:0]  job_feature_base = '0;
  logic [31:0]  job_first = '0;
  logic [31:0]  job_count = '0;
  logic         job_bad_rowptr;

  logic         ar_valid;
  logic         ar_ready = 1'b0;
  logic [5:0]   ar_id;
  logic [31:0]  ar_addr;
  logic [7:0]   ar_len;
  logic [31:5]  ar_addr_port;
  logic [1:0]   ar_len_port;

  assign ar_addr = {ar_addr_port, 5'd0};
  assign ar_len = {6'd0, ar_len_port};
  logic         ar_struct;

  logic         lk_valid = 1'b0;
  logic [5:0]   lk_id = '0;
  logic [3:0]   lk_beat = '0;
  logic         lk_last = 1'b0;
  logic         lk_ev_valid = 1'b0;
  logic [7:0]   lk_ev_slot = '0;
  logic [1:0]   lk_ev_bank = '0;

  logic         lr_valid;
  logic         lr_feature;
  logic [7:0]   lr_slot;
  logic [15:0]  lr_weight;
  logic [1:0]   lr_bank;
  logic         lr_first;
  logic         lr_ev_valid;
  logic [7:0]   lr_ev_slot;
  logic [1:0]   lr_ev_bank;
  logic         lr_ev_untouched;
  logic [255:0] sd_data = '0;

  logic         rt_valid;
  logic         rt_ready = 1'b0;
  logic [7:0]   rt_slot;
  logic [31:0]  rt_dest;
  logic [3:0]   scan_out;

  gre_gather dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_rowptr_base  (job_rowptr_base),
    .job_index_base   (job_index_base),
    .job_weight_base  (job_weight_base),
    .job_feature_base (job_feature_base),
    .job_first        (job_first),
    .job_count        (job_count),
    .job_bad_rowptr   (job_bad_rowptr),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_id            (ar_id),
    .ar_addr          (ar_addr_port),
    .ar_len           (ar_len_port),
    .ar_struct        (ar_struct),
    .lk_valid         (lk_valid),
    .lk_id            (lk_id),
    .lk_beat          (lk_beat),
    .lk_last          (lk_last),
    .lk_ev_valid      (lk_ev_valid),
    .lk_ev_slot       (lk_ev_slot),
    .lk_ev_bank       (lk_ev_bank),
    .lr_valid         (lr_valid),
    .lr_feature       (lr_feature),
    .lr_slot          (lr_slot),
    .lr_weight        (lr_weight),
    .lr_bank          (lr_bank),
    .lr_first         (lr_first),
    .lr_ev_valid      (lr_ev_valid),
    .lr_ev_slot       (lr_ev_slot),
    .lr_ev_bank       (lr_ev_bank),
    .lr_ev_untouched  (lr_ev_untouched),
    .sd_data          (sd_data),
    .rt_valid         (rt_valid),
    .rt_ready         (rt_ready),
    .rt_slot          (rt_slot),
    .rt_dest          (rt_dest)
  );

  always #0.625 clk = ~clk;

  // Scoreboard counters
  int passes = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      if (failures <= 20)
        $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Memory and graph
  bit [31:0] memory [bit [29:0]];
  bit [31:0] rowptr [];
  bit [31:0] edge_index [bit [31:0]];
  bit [15:0] edge_weight [bit [31:0]];
  int        expected_edges [$];
  int        expected_owner [$];
  int        degree_of [];
  int        rows_done [];
  int        retired [];
  int        slot_of [];
  int        owner_of_slot [256];
  bit        touched [256][4];
  bit [31:0] region_low [3];
  bit [31:0] region_high [3];

  // Job settings
  int        count;
  bit [31:0] first;
  bit [31:0] rowptr_base;
  bit [31:0] index_base;
  bit [31:0] weight_base;
  bit [31:0] feature_base;
  int        latency_low;
  int        latency_high;
  int        ar_ready_pct;
  int        rt_ready_pct;
  bit        interleave;
  int        beat_pct;
  int        bad_pairs;

  // Job progress
  longint    cycle = 0;
  int        feature_issued;
  int        bad_seen;
  int        struct_bursts;
  int        split_bursts;
  longint    first_feature_beat;
  longint    last_feature_beat;
  int        feature_rows;
  longint    last_row_cycle [];
  int        retire_wait_max;

  typedef struct {
    int        id;
    bit [31:0] address;
    int        length;
    bit        structure;
    longint    ready;
    int        beat;
    int        edge_number;
  } burst_t;

  burst_t    bursts [$];
  bit        outstanding [64];
  int        burst_edge [64];

  typedef struct {
    bit        valid;
    int        id;
    int        beat;
    bit        last;
    bit        structure;
    int        edge_number;
    bit        ev_valid;
    int        ev_slot;
    int        ev_bank;
    bit [255:0] data;
  } lookup_t;

  lookup_t   issued [8];
  int        evictions [$];
  int        eviction_wait;

  function automatic bit [31:0] read_word(input bit [31:0] address);
    if (memory.exists(address[31:2]))
      return memory[address[31:2]];
    return {address[31:2], 2'b01} ^ 32'h5a5a_0000;
  endfunction

  function automatic bit [255:0] read_beat(input bit [31:0] address);
    bit [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32 * w +: 32] = read_word(address + 32'(4 * w));
    return data;
  endfunction

  // Build one job's graph
  task automatic build_graph(input int mode);
    int        start;
    bit [31:0] e;
    int        degree;
    memory.delete();
    edge_index.delete();
    edge_weight.delete();
    expected_edges.delete();
    expected_owner.delete();
    rowptr = new[count + 1];
    degree_of = new[count];
    rows_done = new[count];
    retired = new[count];
    slot_of = new[count];
    last_row_cycle = new[count];
    start = $urandom_range(3, 200);
    rowptr[0] = 32'(start);
    bad_pairs = 0;
    for (int j = 0; j < count; j++) begin
      case (mode)
        0: begin
          int pick;
          pick = $urandom_range(0, 9);
          degree = pick < 3 ? 0 : pick < 6 ? 1 : $urandom_range(2, 13);
        end
        1: degree = $urandom_range(0, 1);
        2: degree = $urandom_range(0, 48);
        default: degree = $urandom_range(1, 6);
      endcase
      rowptr[j + 1] = rowptr[j] + 32'(degree);
      if (mode == 3 && (j % 7) == 3) begin
        rowptr[j + 1] = rowptr[j] - 32'($urandom_range(1, 9));
        bad_pairs++;
      end
    end

    // Place the arrays across 4 KB boundaries
    rowptr_base = (32'h0004_1000 - 32'h60 - 32'(4) * first) & ~32'h1f;
    index_base = (32'h0008_3000 - 32'h80 - 32'(4 * start)) & ~32'h1f;
    weight_base = (32'h000c_5000 - 32'h40 - 32'(2 * start)) & ~32'h1f;
    feature_base = 32'hfff0_0000;

    for (int j = 0; j <= count; j++)
      memory[(rowptr_base + 32'(4) * (first + 32'(j))) >> 2] = rowptr[j];

    region_low[0] = rowptr_base + 32'(4) * first;
    region_high[0] = rowptr_base + 32'(4) * (first + 32'(count)) + 3;
    region_low[1] = 32'hffff_ffff;
    region_high[1] = 32'h0;
    region_low[2] = 32'hffff_ffff;
    region_high[2] = 32'h0;

    for (int j = 0; j < count; j++) begin
      degree_of[j] = 0;
      rows_done[j] = 0;
      retired[j] = 0;
      slot_of[j] = -1;
      if (rowptr[j + 1] > rowptr[j]) begin
        degree_of[j] = int'(rowptr[j + 1] - rowptr[j]);
        for (e = rowptr[j]; e < rowptr[j + 1]; e++) begin
          bit [31:0] word;
          if (!edge_index.exists(e)) begin
            edge_index[e] = $urandom();
            edge_weight[e] = 16'($urandom());
          end
          expected_edges.push_back(int'(e));
          expected_owner.push_back(j);
          memory[(index_base + 32'(4) * e) >> 2] = edge_index[e];
          word = read_word(weight_base + 32'(2) * e);
          if (e[0])
            word[31:16] = edge_weight[e];
          else
            word[15:0] = edge_weight[e];
          memory[(weight_base + 32'(2) * e) >> 2] = word;
          if (index_base + 32'(4) * e < region_low[1])
            region_low[1] = index_base + 32'(4) * e;
          if (index_base + 32'(4) * e + 3 > region_high[1])
            region_high[1] = index_base + 32'(4) * e + 3;
          if (weight_base + 32'(2) * e < region_low[2])
            region_low[2] = weight_base + 32'(2) * e;
          if (weight_base + 32'(2) * e + 1 > region_high[2])
            region_high[2] = weight_base + 32'(2) * e + 1;
        end
      end
    end
  endtask

  // Accept AR requests
  bit        ar_hold_valid = 1'b0;
  bit [5:0]  ar_hold_id;
  bit [31:0] ar_hold_addr;
  bit [7:0]  ar_hold_len;
  bit        ar_hold_struct;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (ar_hold_valid)
        check(ar_valid && ar_id == ar_hold_id && ar_addr == ar_hold_addr && ar_len == ar_hold_len && ar_struct == ar_hold_struct,
              "AR request changed before its handshake");
      ar_hold_valid = ar_valid && !ar_ready;
      ar_hold_id = ar_id;
      ar_hold_addr = ar_addr;
      ar_hold_len = ar_len;
      ar_hold_struct = ar_struct;
      if (ar_valid && ar_ready)
        accept_request();
    end
    ar_ready <= $urandom_range(0, 99) < ar_ready_pct;
  end

  task automatic accept_request();
    burst_t b;
    check(!outstanding[ar_id], $sformatf("ID %0d reused while outstanding", ar_id));
    outstanding[ar_id] = 1'b1;
    b.id = int'(ar_id);
    b.address = ar_addr;
    b.length = int'(ar_len) + 1;
    b.structure = ar_struct;
    b.ready = cycle + longint'($urandom_range(latency_low, latency_high));
    b.beat = 0;
    b.edge_number = -1;
    if (ar_struct) begin
      int kind;
      bit in_graph;
      struct_bursts++;
      check(ar_addr[4:0] == 5'd0 && ar_len <= 8'd3, "structure read not aligned or too long");
      check(ar_addr[31:12] == (ar_addr + 32'(32 * int'(ar_len)) + 32'd31) >> 12, "structure read crosses 4 KB");
      if (((ar_addr + 32'(32 * (int'(ar_len) + 1))) & 32'hfff) == 32'd0 && ar_len != 8'd3)
        split_bursts++;
      in_graph = 1'b0;
      for (kind = 0; kind < 3; kind++)
        if (ar_addr + 32'(32 * int'(ar_len)) + 32'd31 >= (region_low[kind] & ~32'h1f) && ar_addr <= region_high[kind])
          in_graph = 1'b1;
      check(in_graph, $sformatf("structure read at %h outside the graph", ar_addr));
    end else begin
      int e;
      check(feature_issued < expected_edges.size(), "more feature reads than edges");
      if (feature_issued < expected_edges.size()) begin
        e = expected_edges[feature_issued];
        check(ar_addr == feature_base + edge_index[32'(e)] * 32'd128 && ar_len == 8'd3,
              $sformatf("feature read %0d address %h, expected %h", feature_issued, ar_addr,
                        feature_base + edge_index[32'(e)] * 32'd128));
        b.edge_number = feature_issued;
      end
      feature_issued++;
    end
    bursts.push_back(b);
  endtask

  // Drive the lookup like the top
  always @(posedge clk) begin
    lookup_t   now;
    int        pick;
    int        choices [$];
    bit        eviction_alone;
    now = '{default: 0};
    choices.delete();
    if (rst_n) begin
      for (int i = 0; i < bursts.size(); i++)
        if (bursts[i].ready <= cycle)
          choices.push_back(i);
      pick = -1;
      if (choices.size() != 0 && $urandom_range(0, 99) < beat_pct) begin
        if (interleave)
          pick = choices[$urandom_range(0, choices.size() - 1)];
        else
          pick = choices[0];
      end
      eviction_alone = evictions.size() != 0 && (pick < 0 || eviction_wait >= 8);
      if (pick >= 0 && eviction_alone && !bursts[pick].structure)
        pick = -1;
      if (pick >= 0) begin
        burst_t b;
        b = bursts[pick];
        now.valid = 1'b1;
        now.id = b.id;
        now.beat = b.beat;
        now.last = b.beat == b.length - 1;
        now.structure = b.structure;
        now.edge_number = b.edge_number;
        if (b.structure)
          now.data = read_beat(b.address + 32'(32 * b.beat));
        else
          now.data = {8{$urandom()}};
        if (!b.structure && b.beat == 0 && first_feature_beat < 0)
          first_feature_beat = cycle;
        if (!b.structure && now.last) begin
          last_feature_beat = cycle;
          feature_rows++;
        end
        bursts[pick].beat++;
        if (now.last) begin
          outstanding[b.id] = 1'b0;
          bursts.delete(pick);
        end
      end
      if (evictions.size() != 0 && (pick < 0 || now.structure)) begin
        int entry;
        entry = evictions.pop_front();
        now.ev_valid = 1'b1;
        now.ev_slot = entry / 4;
        now.ev_bank = entry % 4;
        eviction_wait = 0;
      end else if (evictions.size() != 0) begin
        eviction_wait++;
      end
    end
    issued[cycle[2:0]] = now;
    lk_valid <= now.valid;
    lk_id <= 6'(now.id);
    lk_beat <= 4'(now.beat);
    lk_last <= now.last;
    lk_ev_valid <= now.ev_valid;
    lk_ev_slot <= 8'(now.ev_slot);
    lk_ev_bank <= 2'(now.ev_bank);
    sd_data <= issued[3'(cycle - 3)].data;
  end

  // Check lookup results three cycles later
  always @(posedge clk) begin
    lookup_t expect_now;
    expect_now = issued[3'(cycle - 4)];
    if (rst_n && cycle >= 8) begin
      check(lr_valid == expect_now.valid, "lr_valid not three cycles after lk_valid");
      check(lr_ev_valid == expect_now.ev_valid, "lr_ev_valid not three cycles after lk_ev_valid");
      if (expect_now.valid && lr_valid) begin
        check(lr_feature == !expect_now.structure, "lr_feature wrong");
        if (!expect_now.structure && expect_now.edge_number >= 0) begin
          int e;
          int owner;
          e = expected_edges[expect_now.edge_number];
          owner = expected_owner[expect_now.edge_number];
          check(lr_weight == edge_weight[32'(e)], $sformatf("weight of edge %0d is %h, expected %h", e, lr_weight, edge_weight[32'(e)]));
          check(lr_bank == 2'(expect_now.beat), "lr_bank differs from the beat number");
          if (slot_of[owner] < 0) begin
            check(owner_of_slot[lr_slot] < 0, $sformatf("slot %0d given to destination %0d while in use", lr_slot, owner));
            slot_of[owner] = int'(lr_slot);
            owner_of_slot[lr_slot] = owner;
          end
          check(int'(lr_slot) == slot_of[owner], $sformatf("destination %0d moved from slot %0d to %0d", owner, slot_of[owner], lr_slot));
          check(lr_first == !touched[lr_slot][lr_bank], "lr_first wrong");
          touched[lr_slot][lr_bank] = 1'b1;
          if (expect_now.last) begin
            rows_done[owner]++;
            last_row_cycle[owner] = cycle;
          end
        end
      end
      if (expect_now.ev_valid && lr_ev_valid) begin
        check(int'(lr_ev_slot) == expect_now.ev_slot && int'(lr_ev_bank) == expect_now.ev_bank, "eviction result for another slot");
        check(lr_ev_untouched == !touched[lr_ev_slot][lr_ev_bank], "lr_ev_untouched wrong");
        if (lr_ev_bank == 2'd3) begin
          owner_of_slot[lr_ev_slot] = -1;
          for (int b = 0; b < 4; b++)
            touched[lr_ev_slot][b] = 1'b0;
        end
      end
    end
  end

  // Take retirements and queue their evictions
  always @(posedge clk) begin
    if (rst_n) begin
      if (job_bad_rowptr)
        bad_seen++;
      if (rt_valid && rt_ready) begin
        int j;
        j = int'(rt_dest - first);
        check(j >= 0 && j < count, $sformatf("retire of destination %0d outside the job", rt_dest));
        if (j >= 0 && j < count) begin
          check(retired[j] == 0, $sformatf("destination %0d retired twice", rt_dest));
          retired[j]++;
          check(rows_done[j] == degree_of[j], $sformatf("destination %0d retired after %0d of %0d rows", rt_dest, rows_done[j], degree_of[j]));
          if (degree_of[j] != 0) begin
            check(int'(rt_slot) == slot_of[j], $sformatf("destination %0d retired from slot %0d, expected %0d", rt_dest, rt_slot, slot_of[j]));
            if (cycle - last_row_cycle[j] > longint'(retire_wait_max))
              retire_wait_max = int'(cycle - last_row_cycle[j]);
          end else begin
            check(owner_of_slot[rt_slot] < 0, $sformatf("empty destination %0d given busy slot %0d", rt_dest, rt_slot));
            owner_of_slot[rt_slot] = j;
          end
          for (int b = 0; b < 4; b++)
            evictions.push_back(4 * int'(rt_slot) + b);
        end
      end
    end
    rt_ready <= $urandom_range(0, 99) < rt_ready_pct;
  end

  // Run one job
  task automatic run_job(input string name, input int mode, input int destinations, input bit [31:0] first_destination,
                         input int low, input int high, input int ar_pct, input int rt_pct, input int r_pct, input bit mix);
    longint start_cycle;
    longint limit;
    int     failures_before;
    count = destinations;
    first = first_destination;
    latency_low = low;
    latency_high = high;
    ar_ready_pct = ar_pct;
    rt_ready_pct = rt_pct;
    interleave = mix;
    beat_pct = r_pct;
    failures_before = failures;
    build_graph(mode);
    feature_issued = 0;
    bad_seen = 0;
    struct_bursts = 0;
    split_bursts = 0;
    first_feature_beat = -1;
    last_feature_beat = -1;
    feature_rows = 0;
    retire_wait_max = 0;
    $display("job %s: %0d destinations from %0d, %0d edges", name, count, first, expected_edges.size());
    while (!job_ready)
      @(posedge clk);
    job_valid <= 1'b1;
    job_rowptr_base <= rowptr_base[31:5];
    job_index_base <= index_base[31:5];
    job_weight_base <= weight_base[31:5];
    job_feature_base <= feature_base[31:7];
    job_first <= first;
    job_count <= 32'(count);
    @(posedge clk);
    job_valid <= 1'b0;
    start_cycle = cycle;
    limit = cycle + 20000 + 200 * longint'(expected_edges.size());
    @(posedge clk);
    @(posedge clk);
    while (!job_ready && cycle < limit)
      @(posedge clk);
    check(job_ready, $sformatf("job %s did not finish", name));
    check(feature_issued == expected_edges.size(), $sformatf("%0d feature reads for %0d edges", feature_issued, expected_edges.size()));
    for (int j = 0; j < count; j++)
      check(retired[j] == 1, $sformatf("destination %0d retired %0d times", first + 32'(j), retired[j]));
    check(bad_seen == bad_pairs, $sformatf("%0d decreasing pairs flagged, %0d expected", bad_seen, bad_pairs));
    check(bursts.size() == 0, "reads still outstanding at job end");
    check(evictions.size() == 0, "evictions still queued at job end");
    $display("job %s: %0d cycles, %0d structure bursts (%0d cut at 4 KB), longest retire wait %0d cycles, %0d new failures",
             name, cycle - start_cycle, struct_bursts, split_bursts, retire_wait_max, failures - failures_before);
    if (feature_rows > 1 && last_feature_beat > first_feature_beat)
      $display("job %s: %0d rows in %0d cycles, %0.1f%% of one row per 4 cycles", name, feature_rows,
               last_feature_beat - first_feature_beat, 400.0 * real'(feature_rows) / real'(last_feature_beat - first_feature_beat + 4));
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int s = 0; s < 256; s++)
      owner_of_slot[s] = -1;
    for (int i = 0; i < 8; i++)
      issued[i] = '{default: 0};
    ar_ready_pct = 100;
    rt_ready_pct = 100;
    repeat (20)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (5)
      @(posedge clk);

    run_job("random", 0, 48, 32'd1005, 4, 60, 70, 60, 90, 1'b1);
    run_job("degree01", 1, 80, 32'd7, 2, 40, 80, 70, 90, 1'b1);
    run_job("decreasing", 3, 30, 32'd3, 4, 50, 70, 60, 90, 1'b1);
    run_job("empty", 0, 0, 32'd12, 4, 10, 100, 100, 100, 1'b0);
    run_job("one", 3, 1, 32'd64, 4, 10, 100, 100, 100, 1'b0);
    run_job("sustained", 2, 170, 32'd40, 80, 160, 100, 100, 100, 1'b0);

    $display("checks: %0d passed, %0d failed", passes, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
