// Slots held at once: every held slot is named by a record, an edge, a read
// ID, the decrement stages, the retire register or the evictor
module slot_bound (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         slot_write,
  input  wire         empty_retire,
  input  wire [31:0]  destination,
  input  wire [31:0]  degree,
  input  wire         slot_release,
  input  wire [7:0]   slot_release_slot,
  input  wire         row_done,
  input  wire [5:0]   row_done_id,
  input  wire [7:0]   tag_query_slot,
  input  wire         rt_ready,
  input  wire         job_start,
  input  wire         resync,
  input  wire [31:0]  resync_edge,
  input  wire [63:0]  index_valid,
  input  wire         index_busy,
  input  wire [255:0] index_data,
  input  wire [63:0]  weight_valid,
  input  wire         weight_busy,
  input  wire [255:0] weight_data,
  input  wire         rowptr_request,
  input  wire         index_request,
  input  wire         weight_request,
  input  wire         tag_busy,
  input  wire         struct_release,
  input  wire [5:0]   struct_release_id,
  input  wire         ar_ready
);
  (* anyconst *) reg [7:0] s;

  wire          slot_available, slot_take, slot_write_grant, empty_retire_grant, table_read;
  wire [7:0]    slot_candidate;
  wire [255:0]  slot_free;
  wire [5:0]    tag_query_id, d0_id, id_candidate;
  wire [63:0]   pending, table_rdata, id_free;
  wire          d0_valid, p1_valid, p2_valid, p2_zero, rt_valid;
  wire [7:0]    p1_slot, p2_slot, rt_slot, slot, e1_slot;
  wire [31:0]   p2_count, track_count, edges_left;
  wire [15:0]   slot_group_free;
  wire [63:0]   slot_group_lowest;
  wire          record_full, records_idle, issue_idle, record_valid, e1_valid, id_available, feature_take, any_take;
  wire [3:0]    record_read, record_write;
  wire [4:0]    record_count;
  wire [127:0]  record_slots;
  wire [511:0]  record_degrees;
  wire [7:0]    id_group_free;
  wire [23:0]   id_group_lowest;

  slot_issue_pair u_pair (
    .clk(clk), .rst_n(rst_n), .slot_write(slot_write), .empty_retire(empty_retire),
    .destination(destination), .degree(degree), .slot_release(slot_release), .slot_release_slot(slot_release_slot),
    .row_done(row_done), .row_done_id(row_done_id), .tag_query_slot(tag_query_slot), .rt_ready(rt_ready),
    .job_start(job_start), .resync(resync), .resync_edge(resync_edge),
    .index_valid(index_valid), .index_busy(index_busy), .index_data(index_data),
    .weight_valid(weight_valid), .weight_busy(weight_busy), .weight_data(weight_data),
    .rowptr_request(rowptr_request), .index_request(index_request), .weight_request(weight_request),
    .tag_busy(tag_busy), .struct_release(struct_release), .struct_release_id(struct_release_id), .ar_ready(ar_ready),
    .track_slot(s),
    .slot_available(slot_available), .slot_candidate(slot_candidate), .slot_take(slot_take),
    .slot_write_grant(slot_write_grant), .empty_retire_grant(empty_retire_grant), .slot_free(slot_free),
    .tag_query_id(tag_query_id), .table_read(table_read), .pending(pending), .d0_valid(d0_valid), .d0_id(d0_id),
    .p1_valid(p1_valid), .p1_slot(p1_slot), .p2_valid(p2_valid), .p2_slot(p2_slot), .p2_count(p2_count),
    .p2_zero(p2_zero), .rt_valid(rt_valid), .rt_slot(rt_slot), .table_rdata(table_rdata), .track_count(track_count),
    .slot_group_free(slot_group_free), .slot_group_lowest(slot_group_lowest),
    .record_full(record_full), .records_idle(records_idle), .issue_idle(issue_idle),
    .record_read(record_read), .record_write(record_write), .record_count(record_count),
    .record_slots(record_slots), .record_degrees(record_degrees), .record_valid(record_valid), .slot(slot),
    .edges_left(edges_left), .e1_valid(e1_valid), .e1_slot(e1_slot), .id_available(id_available),
    .id_candidate(id_candidate), .id_free(id_free), .id_group_free(id_group_free), .id_group_lowest(id_group_lowest),
    .feature_take(feature_take), .any_take(any_take));

  reg        init = 1'b1;
  reg [63:0] id_feature;
  reg [63:0] id_row_done;
  reg [7:0]  id_slot [0:63];
  reg        evicting;
  reg [6:0]  reads;
  reg [1:0]  rows_finished;
  reg [6:0]  named_below [0:64];
  integer i, j;

  // A feature read of the tracked slot takes an ID, or its row end frees one
  wire read_named = any_take && feature_take && e1_slot == s;
  wire read_done = table_read && tag_query_slot == s;

  // Follow each ID's read kind, slot and row end, the tracked slot's reads
  // and its eviction. named_below[i] counts the IDs below i that name the
  // tracked slot, which keeps every step of the count local.
  always @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n) begin
      id_feature  <= 64'd0;
      id_row_done <= 64'd0;
      evicting    <= 1'b0;
      reads       <= 7'd0;
      rows_finished <= 2'd0;
      for (i = 0; i <= 64; i = i + 1)
        named_below[i] <= 7'd0;
    end else begin
      if (any_take) begin
        id_feature[id_candidate]  <= feature_take;
        id_row_done[id_candidate] <= 1'b0;
        id_slot[id_candidate]     <= e1_slot;
      end
      if (row_done)
        id_row_done[row_done_id] <= 1'b1;
      if (rt_valid && rt_ready && rt_slot == s)
        evicting <= 1'b1;
      else if (slot_release && slot_release_slot == s)
        evicting <= 1'b0;
      reads <= reads + (read_named ? 7'd1 : 7'd0) - (read_done ? 7'd1 : 7'd0);
      if (read_done && rows_finished != 2'd3)
        rows_finished <= rows_finished + 2'd1;
      for (i = 0; i <= 64; i = i + 1)
        named_below[i] <= named_below[i] + ((read_named && id_candidate < i) ? 7'd1 : 7'd0)
                                         - ((read_done && d0_id < i) ? 7'd1 : 7'd0);
    end
  end

  // Where the tracked slot is named
  wire held = !slot_free[s];
  wire current = record_valid && slot == s;
  wire edge_named = e1_valid && e1_slot == s;
  wire first_stage = p1_valid && p1_slot == s;
  wire second_stage = p2_valid && p2_slot == s;
  wire retiring = rt_valid && rt_slot == s;

  reg        queued;
  reg        queued_once;
  reg [31:0] queued_degree;
  reg [15:0] queue_hit;
  reg [63:0] id_named;
  reg        count_ok;
  reg        pending_ok;
  always @* begin
    queued = 1'b0;
    queued_degree = 32'd0;
    for (i = 0; i < 16; i = i + 1) begin
      queue_hit[i] = ((i - record_read) & 4'hf) < record_count && record_slots[8 * i +: 8] == s;
      if (queue_hit[i]) begin
        queued = 1'b1;
        queued_degree = record_degrees[32 * i +: 32];
      end
    end
    queued_once = 1'b1;
    for (i = 0; i < 16; i = i + 1)
      for (j = i + 1; j < 16; j = j + 1)
        if (queue_hit[i] && queue_hit[j])
          queued_once = 1'b0;
    count_ok = named_below[0] == 7'd0 && named_below[64] == reads;
    pending_ok = 1'b1;
    for (i = 0; i < 64; i = i + 1) begin
      id_named[i] = !id_free[i] && id_feature[i] && id_slot[i] == s;
      if (named_below[i + 1] != named_below[i] + (id_named[i] ? 7'd1 : 7'd0))
        count_ok = 1'b0;
      if (pending[i] && (id_free[i] || !id_feature[i] || !id_row_done[i] || (d0_valid && d0_id == i)))
        pending_ok = 1'b0;
      if (!id_free[i] && id_feature[i] && id_row_done[i] && !pending[i] && !(d0_valid && d0_id == i))
        pending_ok = 1'b0;
    end
  end

  wire named = queued || current || edge_named || id_named != 64'd0 || first_stage || second_stage || retiring || evicting;
  wire [33:0] outstanding = {2'd0, queued ? queued_degree : 32'd0} + {2'd0, current ? edges_left : 32'd0}
                          + {33'd0, edge_named} + {27'd0, reads} + {33'd0, first_stage};
  wire [31:0] count = second_stage ? p2_count : track_count;
  wire        counting = held && !retiring && !evicting && !(second_stage && p2_zero);

  // Next candidates of both two-step searches
  wire [3:0] slot_group = slot_group_free[0] ? 4'd0 : slot_group_free[1] ? 4'd1 : slot_group_free[2] ? 4'd2 : slot_group_free[3] ? 4'd3 :
                          slot_group_free[4] ? 4'd4 : slot_group_free[5] ? 4'd5 : slot_group_free[6] ? 4'd6 : slot_group_free[7] ? 4'd7 :
                          slot_group_free[8] ? 4'd8 : slot_group_free[9] ? 4'd9 : slot_group_free[10] ? 4'd10 : slot_group_free[11] ? 4'd11 :
                          slot_group_free[12] ? 4'd12 : slot_group_free[13] ? 4'd13 : slot_group_free[14] ? 4'd14 : 4'd15;
  wire [7:0] slot_next = {slot_group, slot_group_lowest[4 * slot_group +: 4]};
  wire [2:0] id_group = id_group_free[0] ? 3'd0 : id_group_free[1] ? 3'd1 : id_group_free[2] ? 3'd2 : id_group_free[3] ? 3'd3 :
                        id_group_free[4] ? 3'd4 : id_group_free[5] ? 3'd5 : id_group_free[6] ? 3'd6 : 3'd7;
  wire [5:0] id_next = {id_group, id_group_lowest[3 * id_group +: 3]};

  // Invariants of the default run
  wire [19:0] holds;
  assign holds[0]  = !slot_available || slot_free[slot_candidate];
  assign holds[1]  = slot_group_free == 16'd0 || slot_free[slot_next];
  assign holds[2]  = !id_available || id_free[id_candidate];
  assign holds[3]  = id_group_free == 8'd0 || id_free[id_next];
  assign holds[4]  = record_count <= 5'd16;
  assign holds[5]  = record_write == record_read + record_count[3:0];
  assign holds[6]  = !d0_valid || (!id_free[d0_id] && id_feature[d0_id] && id_row_done[d0_id]);
  assign holds[7]  = pending_ok;
  assign holds[8]  = !p2_valid || p2_zero == (p2_count == 32'd0);
  assign holds[9]  = held || !(queued || current || edge_named || reads != 7'd0 || first_stage || second_stage || retiring || evicting);
  assign holds[10] = queued_once;
  assign holds[11] = !queued || (!current && !edge_named && reads == 7'd0 && !first_stage && !second_stage && !retiring
                                 && !evicting && queued_degree != 32'd0 && track_count == queued_degree);
  assign holds[12] = !current || edges_left != 32'd0;
  assign holds[13] = !retiring || (!evicting && !current && !edge_named && reads == 7'd0 && !first_stage && !second_stage);
  assign holds[14] = !evicting || (!current && !edge_named && reads == 7'd0 && !first_stage && !second_stage);
  assign holds[15] = !(second_stage && p2_zero) || (!current && !edge_named && reads == 7'd0 && !first_stage);
  assign holds[16] = !counting || ({2'd0, count} == outstanding && count != 32'd0);
  assign holds[17] = !(counting && first_stage && !second_stage) || table_rdata[31:0] == track_count;
  assign holds[18] = !held || named;
  assign holds[19] = !held || (queued || current || edge_named || reads != 7'd0 || first_stage || second_stage
                               || retiring || evicting);

  reg invariants_held = 1'b1;
  always @(posedge clk)
    invariants_held <= invariants_held && (init || holds == 20'hfffff);

  always @* begin
    // Reset in the first cycle only
    assume (rst_n == !init);

    // Walker: allocate only an offered slot, and a slot with edges only with
    // room in the record queue
    if (slot_write)
      assume (slot_available && !record_full && degree != 32'd0 && !empty_retire);
    if (empty_retire)
      assume (slot_available);

    // Walker: clear or restart the edge stream only with no record left
    if (job_start || resync)
      assume (records_idle);

    // Lookup: one row end for each feature read, and the slot of its tag
    if (row_done)
      assume (!id_free[row_done_id] && id_feature[row_done_id] && !id_row_done[row_done_id]);
    if (table_read)
      assume (tag_query_slot == id_slot[tag_query_id]);
    if (struct_release)
      assume (!id_free[struct_release_id] && !id_feature[struct_release_id]);

`ifndef ANY_RELEASE
    // Evictor: free a slot only after taking it from the retire port
    if (slot_release && slot_release_slot == s)
      assume (evicting);
`endif

`ifdef COUNT
    // Count lemma: reads counts the IDs that name the tracked slot. It rests
    // on the invariants of the earlier cycles only.
    assume (invariants_held);
    if (!init)
      assert (count_ok);
`else
    // An ID names the tracked slot exactly when reads is above 0 (count lemma)
    if (!init)
      assume ((reads == 7'd0) == (id_named == 64'd0));

`ifdef SUBSET
    // Prove one group of invariants from all of them in the earlier cycles
    assume (invariants_held);
    if (!init) begin
      for (i = 0; i < 20; i = i + 1)
        if (`SUBSET & (1 << i))
          assert (holds[i]);
    end
`else
    if (!init) begin
      for (i = 0; i < 20; i = i + 1)
        assert (holds[i]);

      // Reach a release of the tracked slot after its rows, and two rows of
      // it in both decrement stages
      cover (slot_release && slot_release_slot == s && rows_finished == 2'd2);
      cover (first_stage && second_stage && !p2_zero);
    end
`endif
`endif
  end
endmodule
