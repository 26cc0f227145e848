// Tag lookup
module gre_gather_lookup (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lk_valid,
  input  logic [5:0]   lk_id,
  input  logic [3:0]   lk_beat,
  input  logic         lk_last,
  input  logic         lk_ev_valid,
  input  logic [7:0]   lk_ev_slot,
  input  logic [1:0]   lk_ev_bank,

  output logic         lr_valid,
  output logic         lr_feature,
  output logic [7:0]   lr_slot,
  output logic [15:0]  lr_weight,
  output logic [1:0]   lr_bank,
  output logic         lr_first,
  output logic         lr_ev_valid,
  output logic [7:0]   lr_ev_slot,
  output logic [1:0]   lr_ev_bank,
  output logic         lr_ev_untouched,

  input  logic [255:0] sd_data,

  output logic         tag_read,
  output logic [5:0]   tag_read_id,
  input  logic [27:0]  tag_data,

  output logic         touch,
  output logic [7:0]   touch_slot,
  output logic [1:0]   touch_bank,
  output logic [7:0]   probe_slot,
  output logic [1:0]   probe_bank,
  input  logic         probe_untouched,
  output logic         slot_release,
  output logic [7:0]   slot_release_slot,

  output logic         row_done,
  output logic [5:0]   row_done_id,
  input  logic [5:0]   tag_query_id,
  output logic [7:0]   tag_query_slot,

  output logic         struct_release,
  output logic [5:0]   struct_release_id,
  output logic         struct_write_rowptr,
  output logic         struct_write_index,
  output logic         struct_write_weight,
  output logic [5:0]   struct_write_entry,
  output logic [255:0] struct_write_data,

  input  logic [63:0]  id_free,
  output logic         lookup_idle
);

  localparam logic [1:0] KIND_ROWPTR = 2'd0;
  localparam logic [1:0] KIND_INDEX  = 2'd1;
  localparam logic [1:0] KIND_WEIGHT = 2'd2;

  logic        s1_valid;
  logic [5:0]  s1_id;
  logic [3:0]  s1_beat;
  logic        s1_last;
  logic        s1_ev_valid;
  logic [7:0]  s1_ev_slot;
  logic [1:0]  s1_ev_bank;

  logic        s2_valid;
  logic [5:0]  s2_id;
  logic [1:0]  s2_bank;
  logic        s2_last;
  logic        s2_read;
  logic        s2_probe_table;
  logic [1:0]  s2_probe_bank;
  logic        s2_ev_valid;
  logic [7:0]  s2_ev_slot;
  logic [1:0]  s2_ev_bank;
  logic [24:0] held_tag;
  logic [24:0] query_tag;
  logic [24:0] tag;
  logic        s2_feature;
  logic        s2_struct;

  logic [63:0][24:0] tags;

  logic        s3_struct;
  logic [1:0]  s3_kind;
  logic [5:0]  s3_entry;
  logic        s4_valid;
  logic [1:0]  s4_kind;

  // Pick one tag with a tree of two-way selects
  function automatic logic [24:0] pick_tag(input logic [63:0][24:0] entries, input logic [5:0] select);
    logic [63:0][24:0] level;
    level = entries;
    for (int depth = 0; depth < 6; depth++)
      for (int i = 0; i < (32 >> depth); i++)
        level[i] = select[depth] ? level[2 * i + 1] : level[2 * i];
    return level[0];
  endfunction

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_ev_valid <= 1'b0;
    end else begin
      s1_valid    <= lk_valid;
      s1_ev_valid <= lk_ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_id      <= lk_id;
    s1_beat    <= lk_beat;
    s1_last    <= lk_last;
    s1_ev_slot <= lk_ev_slot;
    s1_ev_bank <= lk_ev_bank;
  end

  // Read the tag table on the first beat
  assign tag_read = s1_valid && s1_beat == 4'd0;
  assign tag_read_id = s1_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      s2_ev_valid <= 1'b0;
    end else begin
      s2_valid    <= s1_valid;
      s2_ev_valid <= s1_ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_id          <= s1_id;
    s2_bank        <= s1_beat[1:0];
    s2_last        <= s1_last;
    s2_read        <= tag_read;
    s2_probe_table <= tag_read && !s1_ev_valid;
    s2_probe_bank  <= s1_ev_valid ? s1_ev_bank : s1_beat[1:0];
    s2_ev_slot     <= s1_ev_slot;
    s2_ev_bank     <= s1_ev_bank;
  end

  // Keep each open burst's tag in flops
  // Read the held tag a stage early. A first beat one cycle ahead has not
  // reached the flops yet, so its tag comes straight from the table.
  always_ff @(posedge clk) begin
    if (s2_valid && s2_read && s2_id == s1_id)
      held_tag <= tag_data[24:0];
    else
      held_tag <= pick_tag(tags, s1_id);
  end

  assign tag = s2_read ? tag_data[24:0] : held_tag;

  always_ff @(posedge clk) begin
    if (s2_valid && s2_read)
      tags[s2_id] <= tag_data[24:0];
  end

  assign query_tag = pick_tag(tags, tag_query_id);
  assign tag_query_slot = query_tag[23:16];

  // Resolve the beat
  assign s2_feature = s2_valid && !tag[24];
  assign s2_struct = s2_valid && tag[24];
  assign touch = s2_feature;
  assign touch_slot = tag[23:16];
  assign touch_bank = s2_bank;

  // Share one first-touch read, since an eviction never comes with a feature beat
  // Let the table data enter through the last select, as it arrives last
  assign probe_slot = s2_probe_table ? tag_data[23:16] : (s2_ev_valid ? s2_ev_slot : held_tag[23:16]);
  assign probe_bank = s2_probe_bank;
  assign slot_release = s2_ev_valid && s2_ev_bank == 2'd3;
  assign slot_release_slot = s2_ev_slot;
  assign row_done = s2_feature && s2_last;
  assign row_done_id = s2_id;
  assign struct_release = s2_struct && s2_last;
  assign struct_release_id = s2_id;

  // Register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_valid        <= 1'b0;
      lr_feature      <= 1'b0;
      lr_first        <= 1'b0;
      lr_ev_valid     <= 1'b0;
      lr_ev_untouched <= 1'b0;
      s3_struct       <= 1'b0;
    end else begin
      lr_valid        <= s2_valid;
      lr_feature      <= s2_feature;
      lr_first        <= s2_feature && !s2_ev_valid && probe_untouched;
      lr_ev_valid     <= s2_ev_valid;
      lr_ev_untouched <= s2_ev_valid && probe_untouched;
      s3_struct       <= s2_struct;
    end
  end

  always_ff @(posedge clk) begin
    lr_slot    <= tag[23:16];
    lr_weight  <= tag[15:0];
    lr_bank    <= s2_bank;
    lr_ev_slot <= s2_ev_slot;
    lr_ev_bank <= s2_ev_bank;
    s3_kind    <= tag[23:22];
    s3_entry   <= tag[21:16] + {4'd0, s2_bank};
  end

  // Take structure data from the top
  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_struct;
  end

  always_ff @(posedge clk) begin
    s4_kind <= s3_kind;
    struct_write_entry <= s3_entry;
    if (s3_struct)
      struct_write_data <= sd_data;
  end

  assign struct_write_rowptr = s4_valid && s4_kind == KIND_ROWPTR;
  assign struct_write_index = s4_valid && s4_kind == KIND_INDEX;
  assign struct_write_weight = s4_valid && s4_kind == KIND_WEIGHT;

  assign lookup_idle = !s1_valid && !s2_valid && !s3_struct && !s4_valid;

  // Check the beats
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s1_valid && id_free[s1_id]))
        else $error("gre_gather_lookup: beat for an ID that is not outstanding");
      assert (!(s1_valid && s1_beat > 4'd3))
        else $error("gre_gather_lookup: burst longer than four beats");
      assert (!(s2_feature && s2_ev_valid))
        else $error("gre_gather_lookup: eviction in the cycle of a feature beat");
      assert (!(s4_valid && s4_kind == 2'd3))
        else $error("gre_gather_lookup: unknown structure kind");
    end
  end

endmodule
