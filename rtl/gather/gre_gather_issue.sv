// Read issue
module gre_gather_issue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic [24:0]  feature_base,

  input  logic         record_push,
  input  logic [7:0]   record_slot,
  input  logic [31:0]  record_degree,
  output logic         record_full,

  input  logic         resync,
  input  logic [31:0]  resync_edge,
  output logic [31:0]  edge_pointer,
  output logic         edges_idle,

  input  logic [63:0]  index_valid,
  input  logic         index_busy,
  input  logic [255:0] index_data,
  output logic         index_read,
  output logic [5:0]   index_entry,
  output logic         index_pop,

  input  logic [63:0]  weight_valid,
  input  logic         weight_busy,
  input  logic [255:0] weight_data,
  output logic         weight_read,
  output logic [5:0]   weight_entry,
  output logic         weight_pop,

  input  logic         rowptr_request,
  input  logic [31:0]  rowptr_address,
  input  logic [1:0]   rowptr_length,
  input  logic [5:0]   rowptr_entry,
  output logic         rowptr_take,

  input  logic         index_request,
  input  logic [31:0]  index_address,
  input  logic [1:0]   index_length,
  input  logic [5:0]   index_request_entry,
  output logic         index_take,

  input  logic         weight_request,
  input  logic [31:0]  weight_address,
  input  logic [1:0]   weight_length,
  input  logic [5:0]   weight_request_entry,
  output logic         weight_take,

  input  logic         tag_busy,
  output logic         tag_write,
  output logic [5:0]   tag_write_id,
  output logic [24:0]  tag_write_data,

  input  logic         struct_release,
  input  logic [5:0]   struct_release_id,
  input  logic         feature_release,
  input  logic [5:0]   feature_release_id,
  output logic [63:0]  id_free,

  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [5:0]   ar_id,
  output logic [31:0]  ar_addr,
  output logic [7:0]   ar_len,
  output logic         ar_struct,

  output logic         issue_idle
);

  localparam logic [1:0] KIND_ROWPTR = 2'd0;
  localparam logic [1:0] KIND_INDEX  = 2'd1;
  localparam logic [1:0] KIND_WEIGHT = 2'd2;

  logic [7:0]  record_slots [16];
  logic [31:0] record_degrees [16];
  logic [3:0]  record_write;
  logic [3:0]  record_read;
  logic [4:0]  record_count;
  logic        record_load;

  logic        record_valid;
  logic [7:0]  slot;
  logic [31:0] edges_left;
  logic        index_loaded;
  logic        weight_loaded;
  logic        emit;

  logic        e1_valid;
  logic [7:0]  e1_slot;
  logic [24:0] e1_index;
  logic [15:0] e1_weight;

  logic        id_available;
  logic [63:0] id_search;
  logic [7:0]  group_free;
  logic [2:0]  group_lowest [8];
  logic [2:0]  first_group;
  logic [5:0]  id_candidate;
  logic        grant;
  logic        feature_take;
  logic        any_take;

  logic        s1_valid;
  logic        s1_tag_done;
  logic        s1_advance;
  logic        s1_free;
  logic [5:0]  s1_id;
  logic [31:0] s1_address;
  logic [1:0]  s1_length;
  logic        s1_struct;
  logic [24:0] s1_tag;

  // Find the lowest set bit of 8
  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (bits[i])
        index = 3'(i);
    return index;
  endfunction

  // Queue the destination records
  assign record_full = record_count == 5'd16;
  assign record_load = !record_valid && record_count != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 4'd0;
      record_read  <= 4'd0;
      record_count <= 5'd0;
    end else begin
      if (record_push)
        record_write <= record_write + 4'd1;
      if (record_load)
        record_read <= record_read + 4'd1;
      record_count <= record_count + 5'(record_push) - 5'(record_load);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_slots[record_write]   <= record_slot;
      record_degrees[record_write] <= record_degree;
    end
  end

  // Walk the edges
  assign index_entry = edge_pointer[8:3];
  assign weight_entry = edge_pointer[9:4];
  assign index_read = !index_loaded && index_valid[index_entry] && !index_busy;
  assign weight_read = !weight_loaded && weight_valid[weight_entry] && !weight_busy;
  assign emit = record_valid && index_loaded && weight_loaded && (!e1_valid || feature_take);
  assign index_pop = emit && edge_pointer[2:0] == 3'd7;
  assign weight_pop = emit && edge_pointer[3:0] == 4'd15;
  assign edges_idle = !record_valid && record_count == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid  <= 1'b0;
      index_loaded  <= 1'b0;
      weight_loaded <= 1'b0;
    end else if (job_start || resync) begin
      record_valid  <= 1'b0;
      index_loaded  <= 1'b0;
      weight_loaded <= 1'b0;
    end else begin
      if (record_load)
        record_valid <= 1'b1;
      else if (emit && edges_left == 32'd1)
        record_valid <= 1'b0;
      if (index_read)
        index_loaded <= 1'b1;
      else if (index_pop)
        index_loaded <= 1'b0;
      if (weight_read)
        weight_loaded <= 1'b1;
      else if (weight_pop)
        weight_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resync)
      edge_pointer <= resync_edge;
    else if (emit)
      edge_pointer <= edge_pointer + 32'd1;
    if (record_load) begin
      slot       <= record_slots[record_read];
      edges_left <= record_degrees[record_read];
    end else if (emit) begin
      edges_left <= edges_left - 32'd1;
    end
  end

  // Pair the edge with its weight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else if (emit) begin
      e1_valid <= 1'b1;
    end else if (feature_take) begin
      e1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      e1_slot   <= slot;
      e1_index  <= index_data[32 * edge_pointer[2:0] +: 25];
      e1_weight <= weight_data[16 * edge_pointer[3:0] +: 16];
    end
  end

  // Arbitrate the read requests
  // Let a request leave only after its tag was written in an earlier cycle,
  // which keeps the lookup's table read out of the grant path.
  assign s1_advance = s1_valid && s1_tag_done && !ar_valid;
  assign s1_free = !s1_valid || s1_advance;
  assign grant = s1_free && id_available;
  assign rowptr_take = grant && rowptr_request;
  assign index_take = grant && !rowptr_request && index_request;
  assign weight_take = grant && !rowptr_request && !index_request && weight_request;
  assign feature_take = grant && !rowptr_request && !index_request && !weight_request && e1_valid;
  assign any_take = rowptr_take || index_take || weight_take || feature_take;

  always_ff @(posedge clk) begin
    if (any_take) begin
      s1_id <= id_candidate;
      if (rowptr_take) begin
        s1_address <= rowptr_address;
        s1_length  <= rowptr_length;
        s1_struct  <= 1'b1;
        s1_tag     <= {1'b1, KIND_ROWPTR, rowptr_entry, 16'd0};
      end else if (index_take) begin
        s1_address <= index_address;
        s1_length  <= index_length;
        s1_struct  <= 1'b1;
        s1_tag     <= {1'b1, KIND_INDEX, index_request_entry, 16'd0};
      end else if (weight_take) begin
        s1_address <= weight_address;
        s1_length  <= weight_length;
        s1_struct  <= 1'b1;
        s1_tag     <= {1'b1, KIND_WEIGHT, weight_request_entry, 16'd0};
      end else begin
        s1_address <= {feature_base + e1_index, 7'd0};
        s1_length  <= 2'd3;
        s1_struct  <= 1'b0;
        s1_tag     <= {1'b0, e1_slot, e1_weight};
      end
    end
  end

  // Write the tag before the request leaves
  assign tag_write = s1_valid && !s1_tag_done && !tag_busy;
  assign tag_write_id = s1_id;
  assign tag_write_data = s1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_tag_done <= 1'b0;
    end else if (any_take) begin
      s1_valid    <= 1'b1;
      s1_tag_done <= 1'b0;
    end else begin
      if (s1_advance)
        s1_valid <= 1'b0;
      if (tag_write)
        s1_tag_done <= 1'b1;
    end
  end

  // Hold the request for the AR port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid  <= 1'b0;
      ar_id     <= 6'd0;
      ar_len    <= 8'd0;
      ar_struct <= 1'b0;
    end else if (s1_advance) begin
      ar_valid  <= 1'b1;
      ar_id     <= s1_id;
      ar_len    <= {6'd0, s1_length};
      ar_struct <= s1_struct;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance)
      ar_addr <= s1_address;
  end

  // Search the free IDs in two registered steps. The first step leaves out
  // the ID on offer, which may be taken, so the second never offers it twice.
  assign id_search = id_available ? id_free & ~(64'd1 << id_candidate) : id_free;
  assign first_group = lowest8(group_free);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++)
      group_lowest[g] <= lowest8(id_search[8 * g +: 8]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_free      <= '1;
      group_free   <= 8'd0;
      id_available <= 1'b0;
      id_candidate <= 6'd0;
    end else begin
      for (int g = 0; g < 8; g++)
        group_free[g] <= |id_search[8 * g +: 8];
      if (any_take) begin
        id_available <= 1'b0;
      end else begin
        id_available <= |group_free;
        id_candidate <= {first_group, group_lowest[first_group]};
      end
      if (any_take)
        id_free[id_candidate] <= 1'b0;
      if (struct_release)
        id_free[struct_release_id] <= 1'b1;
      if (feature_release)
        id_free[feature_release_id] <= 1'b1;
    end
  end

  assign issue_idle = !e1_valid && !s1_valid && !ar_valid;

  // Check ID ownership
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(any_take && !id_free[id_candidate]))
        else $error("gre_gather_issue: ID taken while outstanding");
      assert (!(struct_release && id_free[struct_release_id]))
        else $error("gre_gather_issue: structure ID released twice");
      assert (!(feature_release && id_free[feature_release_id]))
        else $error("gre_gather_issue: feature ID released twice");
      assert (!(struct_release && feature_release && struct_release_id == feature_release_id))
        else $error("gre_gather_issue: one ID released twice in a cycle");
      assert (!(record_push && record_full))
        else $error("gre_gather_issue: record queue overflow");
    end
  end

endmodule
