// Output row scoreboard
module gre_scoreboard
  import gre_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic [5:0]   arid,
  input logic [31:0]  araddr,
  input logic [7:0]   arlen,
  input logic         arvalid,
  input logic         arready,

  input logic [5:0]   rid,
  input logic [255:0] rdata,
  input logic [1:0]   rresp,
  input logic         rvalid,
  input logic         rready,

  input logic [31:0]  awaddr,
  input logic         awvalid,
  input logic         awready,

  input logic [255:0] wdata,
  input logic         wvalid,
  input logic         wready,

  input logic [1:0]   bresp,
  input logic         bvalid,
  input logic         bready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Queued and finished jobs
  job_t jobs [$];
  result_t results [int];
  bit active = 0;
  job_t job;

  // Edges of the running job
  int edge_total;
  int edge_dest [];
  logic [31:0] edge_index [];
  logic [15:0] edge_weight [];
  int edge_next [];
  int index_head [int unsigned];
  int index_tail [int unsigned];

  // Destinations of the running job
  int dest_beats_left [];
  bit dest_written [];
  bit [31:0] sums [];
  bit touched [];
  bit bad_pointer;
  bit read_error;
  bit write_error;
  int unsigned b_count;
  realtime first_ar_time;
  longint unsigned first_ar_cycle;
  bit seen_ar;
  logic [26:0] rowptr_low, rowptr_high;
  logic [26:0] index_low, index_high;
  logic [26:0] weight_low, weight_high;
  bit no_edges;

  // Open reads and writes
  int id_edge [64];
  int id_beat [64];
  int write_dest [$];
  bit [255:0] write_beats [$];

  // Counters read by the tests
  int unsigned rows_checked = 0;
  int unsigned rows_acknowledged = 0;
  int unsigned feature_beats = 0;
  longint unsigned first_feature_cycle = 0;
  longint unsigned last_feature_cycle = 0;
  int unsigned mismatch_reports = 0;
  realtime last_b_time = 0;
  int unsigned finished_jobs = 0;
  int unsigned same_slot_switches = 0;
  int previous_dest = -1;
  int previous_entry = -1;
  longint unsigned other_beat_cycle = 0;
  int unsigned structure_runs = 0;
  int unsigned structure_run = 0;
  int feature_dest_high = -1;
  int unsigned job_w_beats = 0;
  int unsigned job_aw_rows = 0;
  int slots_held_max = 0;

  function automatic void add_job(job_t descriptor);
    jobs.push_back(descriptor);
    if (!active)
      activate();
  endfunction

  function automatic void clear_throughput();
    feature_beats = 0;
    first_feature_cycle = 0;
    last_feature_cycle = 0;
  endfunction

  function automatic bit idle();
    return !active && jobs.size() == 0;
  endfunction

  // Take the next queued job and read its graph from memory
  function automatic void activate();
    logic [31:0] pointers [];
    int degree [];
    int entry;
    logic [31:0] low, high;
    int unsigned key;
    if (jobs.size() == 0)
      return;
    job = jobs.pop_front();
    active = 1;
    bad_pointer = 0;
    read_error = 0;
    write_error = 0;
    b_count = 0;
    seen_ar = 0;
    feature_dest_high = -1;
    job_w_beats = 0;
    job_aw_rows = 0;
    write_dest.delete();
    write_beats.delete();
    index_head.delete();
    index_tail.delete();

    // Read the row pointers
    pointers = new[job.count + 1];
    degree = new[job.count];
    low = 32'hFFFF_FFFF;
    high = 0;
    edge_total = 0;
    for (int k = 0; k <= int'(job.count); k++) begin
      pointers[k] = memory_read32(job.rowptr_base + 4 * (job.first + k));
      if (pointers[k] < low)
        low = pointers[k];
      if (pointers[k] > high)
        high = pointers[k];
    end
    for (int k = 0; k < int'(job.count); k++) begin
      if (pointers[k + 1] < pointers[k]) begin
        bad_pointer = 1;
        degree[k] = 0;
      end else begin
        degree[k] = int'(pointers[k + 1] - pointers[k]);
      end
      edge_total += degree[k];
    end

    // Structure extents in beats, with addresses taken modulo 2^32
    rowptr_low = beat_of(job.rowptr_base + 4 * job.first);
    rowptr_high = beat_of(job.rowptr_base + 4 * (job.first + job.count));
    index_low = beat_of(job.index_base + 4 * low);
    index_high = beat_of(job.index_base + 4 * (high - 1));
    weight_low = beat_of(job.weight_base + 2 * low);
    weight_high = beat_of(job.weight_base + 2 * (high - 1));
    no_edges = high == low;

    // Read the edges in row pointer order
    edge_dest = new[edge_total];
    edge_index = new[edge_total];
    edge_weight = new[edge_total];
    edge_next = new[edge_total];
    entry = 0;
    for (int k = 0; k < int'(job.count); k++) begin
      for (int e = 0; e < degree[k]; e++) begin
        edge_dest[entry] = k;
        edge_index[entry] = memory_read32(job.index_base + 4 * (pointers[k] + e));
        edge_weight[entry] = memory_read16(job.weight_base + 2 * (pointers[k] + e));
        edge_next[entry] = -1;
        key = edge_index[entry];
        if (!index_head.exists(key)) begin
          index_head[key] = entry;
        end else begin
          if (edge_weight[index_tail[key]] != edge_weight[entry])
            fail($sformatf("bench: job %0d uses row %0d in two edges of different weight", job.tag, key));
          edge_next[index_tail[key]] = entry;
        end
        index_tail[key] = entry;
        entry++;
      end
    end

    // Clear the destination state
    dest_beats_left = new[job.count];
    dest_written = new[job.count];
    sums = new[job.count * 64];
    touched = new[job.count * 64];
    for (int k = 0; k < int'(job.count); k++)
      dest_beats_left[k] = 4 * degree[k];
    for (int k = 0; k < 64; k++)
      id_edge[k] = -2;
    if (bad_pointer)
      note($sformatf("scoreboard: job tag %0d, destinations %0d to %0d, %0d edges, decreasing row pointer", job.tag,
                     job.first, job.first + job.count - 1, edge_total));
    else
      note($sformatf("scoreboard: job tag %0d, destinations %0d to %0d, %0d edges", job.tag, job.first,
                     job.first + job.count - 1, edge_total));
    if (job.count == 0)
      finish_job();
  endfunction

  // Record the outcome of a job once its last B is in
  function automatic void finish_job();
    result_t result;
    int missing;
    missing = 0;
    for (int k = 0; k < int'(job.count); k++)
      if (!dest_written[k])
        missing++;
    if (missing != 0)
      fail($sformatf("job tag %0d: all write responses in but %0d destinations never written", job.tag, missing));
    result.statuses = 0;
    if (bad_pointer)
      result.statuses[ST_ROWPTR] = 1;
    if (read_error)
      result.statuses[ST_READ_ERROR] = 1;
    if (write_error)
      result.statuses[ST_WRITE_ERROR] = 1;
    if (result.statuses == 0)
      result.statuses[ST_OK] = 1;
    result.rows = job.count;
    result.last_b_time = $realtime;
    result.first_ar_time = first_ar_time;
    result.first_ar_cycle = first_ar_cycle;
    results[job.tag] = result;
    last_b_time = $realtime;
    finished_jobs++;
    active = 0;
    activate();
  endfunction

  // Check a job's response word against its outcome
  function automatic void check_response(logic [63:0] response, realtime arrival);
    int tag;
    tag = response[55:48];
    if (!results.exists(tag)) begin
      fail($sformatf("job response %h (tag %0d) before the job's last write response", response, tag));
      return;
    end
    if (response[63:60] != OP_JOB || !results[tag].statuses[response[59:56]] || response[31:0] != results[tag].rows)
      fail($sformatf("job tag %0d: response %h, expected opcode 3, status mask %b, %0d rows", tag, response,
                     results[tag].statuses, results[tag].rows));
    if (arrival <= results[tag].last_b_time)
      fail($sformatf("job tag %0d: response at %0t not after its last B at %0t", tag, arrival,
                     results[tag].last_b_time));
    results.delete(tag);
  endfunction

  function automatic logic [26:0] beat_of(logic [31:0] address);
    return address[31:5];
  endfunction

  // Whether a burst lies within the beats low to high, counted modulo 2^27 like the addresses
  function automatic bit inside_extent(logic [31:0] address, int beats, logic [26:0] low, logic [26:0] high);
    logic [26:0] offset, span;
    offset = beat_of(address) - low;
    span = high - low;
    return {5'd0, offset} + 32'(beats - 1) <= {5'd0, span};
  endfunction

  // Compare one written row with its prediction
  function automatic void check_row();
    int dest;
    int mismatches;
    logic [15:0] expected, seen;
    dest = write_dest.pop_front();
    if (dest < 0) begin
      for (int k = 0; k < 4; k++)
        void'(write_beats.pop_front());
      return;
    end
    if (dest_written[dest])
      fail($sformatf("job tag %0d: destination %0d written twice", job.tag, job.first + dest));
    if (dest_beats_left[dest] != 0)
      fail($sformatf("job tag %0d: destination %0d written with %0d of its feature beats still to come",
                     job.tag, job.first + dest, dest_beats_left[dest]));
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        expected = touched[dest * 64 + 16 * b + k] ? fp32_to_bf16(sums[dest * 64 + 16 * b + k]) : 16'h0000;
        seen = write_beats[b][16 * k +: 16];
        if (seen !== expected) begin
          mismatches++;
          if (mismatch_reports < 12) begin
            mismatch_reports++;
            fail($sformatf("job tag %0d: destination %0d element %0d is %h, expected %h (FP32 %h%s)", job.tag,
                           job.first + dest, 16 * b + k, seen, expected, sums[dest * 64 + 16 * b + k],
                           touched[dest * 64 + 16 * b + k] ? "" : ", untouched"));
          end
        end
      end
    end
    if (mismatches > 0 && mismatch_reports >= 12)
      fail($sformatf("job tag %0d: destination %0d has %0d wrong elements", job.tag, job.first + dest, mismatches));
    for (int k = 0; k < 4; k++)
      void'(write_beats.pop_front());
    dest_written[dest] = 1;
    rows_checked++;
  endfunction

  always @(posedge clk) begin
    longint unsigned offset;
    logic [31:0] delta;
    logic [31:0] row;
    int entry;
    int dest;
    int column;
    int unsigned key;
    logic [31:0] product;
    int freed_bound;

    if (!rst_n) begin
      other_beat_cycle = cycle;
      jobs.delete();
      active = 0;
      write_dest.delete();
      write_beats.delete();
      rows_acknowledged = 0;
    end else begin

      // Map each read to its edge
      if (arvalid && arready) begin
        if (!active) begin
          fail($sformatf("AR at %h with no job running", araddr));
        end else begin
          if (!seen_ar) begin
            seen_ar = 1;
            first_ar_time = $realtime;
            first_ar_cycle = cycle;
          end
          id_beat[arid] = 0;
          if (inside_extent(araddr, int'(arlen) + 1, rowptr_low, rowptr_high)
              || (!no_edges && inside_extent(araddr, int'(arlen) + 1, index_low, index_high))
              || (!no_edges && inside_extent(araddr, int'(arlen) + 1, weight_low, weight_high))) begin
            id_edge[arid] = -1;
          end else begin
            delta = araddr - job.feature_base;
            offset = longint'(delta);
            key = int'(offset >> 7);
            id_edge[arid] = -2;
            if (offset[6:0] != 0 || arlen != 8'd3)
              fail($sformatf("job tag %0d: read at %h of %0d beats is neither a structure read nor a feature row",
                             job.tag, araddr, arlen + 1));
            else if (!index_head.exists(key) || index_head[key] < 0)
              fail($sformatf("job tag %0d: read at %h (feature row %0d) that no outstanding edge needs",
                             job.tag, araddr, key));
            else begin
              id_edge[arid] = index_head[key];
              if (edge_dest[index_head[key]] > feature_dest_high)
                feature_dest_high = edge_dest[index_head[key]];
              index_head[key] = edge_next[index_head[key]];
            end
          end
        end
      end

      // Check that rready stays high once only structure beats have arrived for 16 cycles. Structure beats are
      // never held and an eviction read may always go beside one, so neither the skid buffer nor a starving
      // eviction can lower it.
      if (rvalid && rready && id_edge[rid] != -1) begin
        other_beat_cycle = cycle;
        structure_run = 0;
      end else if (rvalid && rready) begin
        structure_run++;
        if (structure_run == 32)
          structure_runs++;
      end
      if (active && rvalid && !rready && cycle > other_beat_cycle + 16)
        fail($sformatf("rready low %0d cycles after the last feature beat, with only structure beats since",
                       cycle - other_beat_cycle));

      // Accumulate feature beats in the order they are taken
      if (rvalid && rready && active) begin
        if (rresp != 2'b00)
          read_error = 1;
        entry = id_edge[rid];
        if (entry >= 0) begin
          dest = edge_dest[entry];
          /*verilator unroll_disable*/
          for (int k = 0; k < 16; k++) begin
            column = dest * 64 + 16 * id_beat[rid] + k;
            product = bf16_mul(edge_weight[entry], rdata[16 * k +: 16]);
            if (touched[column])
              sums[column] = fp32_add(sums[column], product);
            else
              sums[column] = product;
            touched[column] = 1;
          end
          dest_beats_left[dest]--;
          if (dest == previous_dest && entry != previous_entry)
            same_slot_switches++;
          previous_dest = dest;
          previous_entry = entry;
          if (feature_beats == 0)
            first_feature_cycle = cycle;
          last_feature_cycle = cycle;
          feature_beats++;
        end
        id_beat[rid]++;
      end

      // Pair write addresses with their data
      if (awvalid && awready) begin
        if (!active) begin
          fail($sformatf("AW at %h with no job running", awaddr));
          write_dest.push_back(-1);
        end else begin
          delta = awaddr - job.output_base;
          row = (delta >> 7) - job.first;
          if (delta[6:0] != 0 || row >= job.count) begin
            fail($sformatf("job tag %0d: write at %h is not an output row of the job", job.tag, awaddr));
            write_dest.push_back(-1);
          end else begin
            write_dest.push_back(int'(row));
          end
        end
      end
      if (wvalid && wready) begin
        if (!active)
          fail("W beat with no job running");
        write_beats.push_back(wdata);
        job_w_beats++;
      end
      while (write_dest.size() > 0 && write_beats.size() >= 4)
        check_row();

      // Count the slots held at once, from the ports alone. Every destination up to the one of the latest feature
      // read has taken a slot. A slot is freed only after its row has entered the write queue of 16 rows and its
      // address the two-entry AW queue, so at most 16 more rows than have begun on W are freed, and at most four
      // more than have left on AW (the queue, the register ahead of it and the port register).
      if (awvalid && awready)
        job_aw_rows++;
      freed_bound = int'((job_w_beats + 3) / 4) + 16;
      if (int'(job_aw_rows) + 4 < freed_bound)
        freed_bound = int'(job_aw_rows) + 4;
      if (active && feature_dest_high + 1 - freed_bound > slots_held_max)
        slots_held_max = feature_dest_high + 1 - freed_bound;

      // Count write responses
      if (bvalid && bready) begin
        rows_acknowledged++;
        if (!active) begin
          fail("B with no job running");
        end else begin
          if (bresp != 2'b00)
            write_error = 1;
          b_count++;
          if (b_count == job.count)
            finish_job();
        end
      end
    end
  end

endmodule
