// Index queue read enable
module index_queue_equiv (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         job_start,
  input  wire [26:0]  index_base,
  input  wire [24:0]  feature_base,
  input  wire [31:0]  stream_end,
  input  wire         resync,
  input  wire [31:0]  resync_edge,
  input  wire         record_push,
  input  wire [7:0]   record_slot,
  input  wire [31:0]  record_degree,
  input  wire         write,
  input  wire [5:0]   write_entry,
  input  wire [255:0] write_data,
  input  wire [63:0]  weight_valid,
  input  wire         weight_busy,
  input  wire [255:0] weight_data,
  input  wire         rowptr_request,
  input  wire [31:0]  rowptr_address,
  input  wire [1:0]   rowptr_length,
  input  wire [5:0]   rowptr_entry,
  input  wire         weight_request,
  input  wire [31:0]  weight_address,
  input  wire [1:0]   weight_length,
  input  wire [5:0]   weight_request_entry,
  input  wire         tag_busy,
  input  wire         struct_release,
  input  wire [5:0]   struct_release_id,
  input  wire         feature_release,
  input  wire [5:0]   feature_release_id,
  input  wire         ar_ready
);
  wire         take, request, fetch_idle, open, index_loaded, index_read, emit;
  wire [5:0]   request_entry;
  wire [1:0]   request_length;
  wire [63:0]  valid;
  wire [6:0]   in_flight;
  wire [28:0]  next_beat;
  wire [2:0]   hold, space_part;
  wire [31:0]  edge_pointer;
  wire [255:0] ref_data, mut_data;
  wire [255:0] ref_word, mut_word;

  index_queue_pair u_pair (
    .clk(clk), .rst_n(rst_n), .job_start(job_start), .index_base(index_base), .feature_base(feature_base),
    .stream_end(stream_end), .resync(resync), .resync_edge(resync_edge),
    .record_push(record_push), .record_slot(record_slot), .record_degree(record_degree),
    .write(write), .write_entry(write_entry), .write_data(write_data),
    .weight_valid(weight_valid), .weight_busy(weight_busy), .weight_data(weight_data),
    .rowptr_request(rowptr_request), .rowptr_address(rowptr_address), .rowptr_length(rowptr_length), .rowptr_entry(rowptr_entry),
    .weight_request(weight_request), .weight_address(weight_address), .weight_length(weight_length), .weight_request_entry(weight_request_entry),
    .tag_busy(tag_busy), .struct_release(struct_release), .struct_release_id(struct_release_id),
    .feature_release(feature_release), .feature_release_id(feature_release_id), .ar_ready(ar_ready),
    .take(take), .request_entry(request_entry), .request_length(request_length), .request(request), .fetch_idle(fetch_idle),
    .valid(valid), .in_flight(in_flight), .open(open), .next_beat(next_beat), .hold(hold), .space_part(space_part),
    .edge_pointer(edge_pointer), .index_loaded(index_loaded), .index_read(index_read), .emit(emit),
    .ref_data(ref_data), .mut_data(mut_data), .track_entry(entry), .ref_word(ref_word), .mut_word(mut_word));

  (* anyconst *) reg [5:0] entry;
  reg        init = 1'b1;
  reg        synced;
  reg [63:0] reserved;
  reg [6:0]  below [0:64];

  // Entries of each taken burst, in queue order
  reg [63:0] burst_entries;
  integer i;
  always @* begin
    burst_entries = 64'd0;
    for (i = 0; i < 4; i = i + 1)
      if (i <= request_length)
        burst_entries[(request_entry + i) & 6'h3f] = 1'b1;
  end

  // Count the taken and written entries below each entry
  reg [2:0] taken_below [0:64];
  integer k;
  always @* begin
    for (i = 0; i <= 64; i = i + 1) begin
      taken_below[i] = 3'd0;
      for (k = 0; k < 4; k = k + 1)
        if (take && k <= request_length && ((request_entry + k) & 6'h3f) < i)
          taken_below[i] = taken_below[i] + 3'd1;
    end
  end

  // Follow the beats that are requested and not yet written. below[i]
  // counts them among entries 0 to i-1, which keeps every step of the
  // count local.
  always @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n) begin
      synced   <= 1'b0;
      reserved <= 64'd0;
      for (i = 0; i <= 64; i = i + 1)
        below[i] <= 7'd0;
    end else begin
      if (resync)
        synced <= 1'b1;
      reserved <= (reserved | (take ? burst_entries : 64'd0)) & ~(write ? (64'd1 << write_entry) : 64'd0);
      for (i = 0; i <= 64; i = i + 1)
        below[i] <= below[i] + taken_below[i] - ((write && write_entry < i) ? 7'd1 : 7'd0);
    end
  end

  wire [28:0] consumer_beat = edge_pointer[31:3];
  wire [28:0] occupancy = next_beat - consumer_beat;
  wire [5:0]  consumer_entry = edge_pointer[8:3];

  reg       count_ok;
  reg       window_ok;
  reg       disjoint_ok;
  always @* begin
    count_ok = below[0] == 7'd0 && below[64] == in_flight;
    window_ok = 1'b1;
    disjoint_ok = 1'b1;
    for (i = 0; i < 64; i = i + 1) begin
      if (below[i + 1] != below[i] + reserved[i])
        count_ok = 1'b0;
      if ((valid[i] || reserved[i]) && {23'd0, 6'(i - consumer_entry)} >= occupancy)
        window_ok = 1'b0;
      if (valid[i] && reserved[i])
        disjoint_ok = 1'b0;
    end
  end

  // Queue invariants, proved in the default run
  wire control_ok = disjoint_ok && (index_loaded == 1'b0 || valid[consumer_entry])
                 && (synced || (!open && !request && valid == 64'd0 && reserved == 64'd0 && !index_loaded))
                 && (!synced || (occupancy <= 29'd64 && window_ok
                                 && (hold[0] || {26'd0, space_part} <= 29'd64 - occupancy)
                                 && (!request || (request_entry == next_beat[5:0]
                                                  && {27'd0, request_length} + 29'd1 <= 29'd64 - occupancy))));

  reg control_held = 1'b1;
  always @(posedge clk)
    control_held <= control_held && (init || control_ok);

  always @* begin
    // Reset in the first cycle only
    assume (rst_n == !init);

    // The lookup writes a beat only into an entry that a taken burst names
    // and that has not been written since
    if (!init && write)
      assume (reserved[write_entry]);

    // The walker resynchronizes only with no index beat requested or in flight
    if (!init && resync)
      assume (fetch_idle);

`ifdef COUNT
    // Count lemma: in_flight counts the entries taken and not yet written.
    // It rests on the queue invariants of the earlier cycles only.
    assume (control_held);
    if (!init)
      assert (count_ok);
`else
    // With in_flight at 0 no taken entry is left unwritten (count lemma)
    if (!init && resync)
      assume (reserved == 64'd0);

    if (!init) begin
      // Queue bookkeeping
      assert (disjoint_ok);
      assert (index_loaded == 1'b0 || valid[consumer_entry]);
      if (!synced)
        assert (!open && !request && valid == 64'd0 && reserved == 64'd0 && !index_loaded);
      if (synced) begin
        assert (occupancy <= 29'd64);
        assert (window_ok);
        assert (hold[0] || {26'd0, space_part} <= 29'd64 - occupancy);
        assert (!request || (request_entry == next_beat[5:0] && {27'd0, request_length} + 29'd1 <= 29'd64 - occupancy));
      end

      // Both macros hold the same word in every written entry
      assert (!valid[entry] || ref_word == mut_word);

      // While the consumer holds an entry, both outputs show its word
      assert (!(index_loaded && consumer_entry == entry) || (ref_data == ref_word && mut_data == mut_word));

      // The consumer sees the same word from both macros
      assert (!(index_loaded && consumer_entry == entry) || ref_data == mut_data);

      // Reach an edge taken from a written entry, and a write while it is held
      cover (index_loaded && consumer_entry == entry && emit);
      cover (index_loaded && write);
    end
`endif
  end
endmodule
