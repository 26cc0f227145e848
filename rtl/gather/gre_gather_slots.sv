// Slot manager
module gre_gather_slots (
  input  logic         clk,
  input  logic         rst_n,

  output logic         slot_available,
  output logic [7:0]   slot_candidate,
  input  logic         slot_take,
  input  logic         slot_write,
  input  logic         empty_retire,
  input  logic [31:0]  destination,
  input  logic [31:0]  degree,
  output logic         slot_write_grant,
  output logic         empty_retire_grant,

  input  logic         touch,
  input  logic [7:0]   touch_slot,
  input  logic [1:0]   touch_bank,
  input  logic [7:0]   probe_slot,
  input  logic [1:0]   probe_bank,
  output logic         probe_untouched,
  input  logic         slot_release,
  input  logic [7:0]   slot_release_slot,

  input  logic         row_done,
  input  logic [5:0]   row_done_id,
  output logic [5:0]   tag_query_id,
  input  logic [7:0]   tag_query_slot,
  output logic         feature_release,
  output logic [5:0]   feature_release_id,

  output logic         table_read,
  output logic         table_write,
  output logic [7:0]   table_address,
  output logic [63:0]  table_wdata,
  input  logic [63:0]  table_rdata,

  output logic         rt_valid,
  input  logic         rt_ready,
  output logic [7:0]   rt_slot,
  output logic [31:0]  rt_dest,

  output logic         slots_idle
);

  logic [255:0] slot_free;
  logic [255:0] slot_search;
  logic [15:0]  group_free;
  logic [3:0]   group_lowest [16];
  logic [3:0]   first_group;
  logic [3:0]   touched [256];
  logic [255:0] probe_column;
  logic [15:0]  probe_upper;
  logic [15:0]  probe_lower;
  logic [15:0]  probe_group;
  logic         probe_hit;

  logic [63:0]  pending;
  logic         d0_valid;
  logic [5:0]   d0_id;
  logic         d0_load;

  logic         p1_valid;
  logic [7:0]   p1_slot;
  logic         p1_ready;
  logic         p1_advance;
  logic         forward;
  logic [31:0]  count_in;

  logic         p2_valid;
  logic [7:0]   p2_slot;
  logic [31:0]  p2_dest;
  logic [31:0]  p2_count;
  logic         p2_zero;
  logic         p2_write;
  logic         p2_retire;
  logic         p2_advance;

  // Find the lowest set bit of 16
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--)
      if (bits[i])
        index = 4'(i);
    return index;
  endfunction

  // Find the lowest pending ID
  function automatic logic [5:0] lowest_id(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] members;
    logic [2:0] member;
    for (int g = 0; g < 8; g++)
      group_any[g] = |bits[8 * g +: 8];
    group = 3'd0;
    for (int g = 7; g >= 0; g--)
      if (group_any[g])
        group = 3'(g);
    members = bits[8 * group +: 8];
    member = 3'd0;
    for (int m = 7; m >= 0; m--)
      if (members[m])
        member = 3'(m);
    return {group, member};
  endfunction

  // Search the free list in two registered steps. The first step leaves out
  // the slot on offer, which may be taken, so the second never offers it twice.
  assign slot_search = slot_available ? slot_free & ~(256'd1 << slot_candidate) : slot_free;
  assign first_group = lowest16(group_free);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++)
      group_lowest[g] <= lowest16(slot_search[16 * g +: 16]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free      <= '1;
      group_free     <= 16'd0;
      slot_available <= 1'b0;
      slot_candidate <= 8'd0;
    end else begin
      for (int g = 0; g < 16; g++)
        group_free[g] <= |slot_search[16 * g +: 16];
      if (slot_take) begin
        slot_available <= 1'b0;
      end else begin
        slot_available <= |group_free;
        slot_candidate <= {first_group, group_lowest[first_group]};
      end
      if (slot_take)
        slot_free[slot_candidate] <= 1'b0;
      if (slot_release)
        slot_free[slot_release_slot] <= 1'b1;
    end
  end

  // Read the first-touch bits
  // Select the bank first from flops, then decode the late slot number into
  // an AND-OR tree, which keeps its fanout low.
  always_comb begin
    for (int s = 0; s < 256; s++)
      probe_column[s] = touched[s][probe_bank];
    probe_upper = 16'd1 << probe_slot[7:4];
    probe_lower = 16'd1 << probe_slot[3:0];
    for (int g = 0; g < 16; g++)
      probe_group[g] = |(probe_column[16 * g +: 16] & probe_lower);
    probe_hit = |(probe_group & probe_upper);
  end

  assign probe_untouched = !probe_hit;

  // Clear the bits at allocation, so they need no reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      if (slot_take && slot_candidate == 8'(s))
        touched[s] <= 4'd0;
      else if (touch && touch_slot == 8'(s))
        touched[s][touch_bank] <= 1'b1;
    end
  end

  // Pick a finished row for its decrement
  assign d0_load = (!d0_valid || table_read) && pending != 64'd0;
  assign tag_query_id = d0_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= 64'd0;
      d0_valid <= 1'b0;
    end else begin
      if (d0_load)
        d0_valid <= 1'b1;
      else if (table_read)
        d0_valid <= 1'b0;
      if (d0_load)
        pending[lowest_id(pending)] <= 1'b0;
      if (row_done)
        pending[row_done_id] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (d0_load)
      d0_id <= lowest_id(pending);
  end

  // Share the slot table port
  assign p2_write = p2_valid && !p2_zero;
  assign p2_retire = p2_valid && p2_zero;
  assign slot_write_grant = !p2_write;
  assign empty_retire_grant = !rt_valid && !p2_retire;
  assign p1_ready = !p1_valid || p1_advance;
  assign table_read = d0_valid && !p2_write && !slot_write && p1_ready;
  assign table_write = p2_write || slot_write;
  assign feature_release = table_read;
  assign feature_release_id = d0_id;

  always_comb begin
    if (p2_write) begin
      table_address = p2_slot;
      table_wdata   = {p2_dest, p2_count};
    end else if (slot_write) begin
      table_address = slot_candidate;
      table_wdata   = {destination, degree};
    end else begin
      table_address = tag_query_slot;
      table_wdata   = {destination, degree};
    end
  end

  // Decrement the edges outstanding
  assign p2_advance = p2_write || (p2_retire && !rt_valid);
  assign p1_advance = p1_valid && (!p2_valid || p2_advance);
  assign forward = p2_valid && p2_slot == p1_slot;
  assign count_in = forward ? p2_count : table_rdata[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      if (table_read)
        p1_valid <= 1'b1;
      else if (p1_advance)
        p1_valid <= 1'b0;
      if (p1_advance)
        p2_valid <= 1'b1;
      else if (p2_advance)
        p2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read)
      p1_slot <= tag_query_slot;
    if (p1_advance) begin
      p2_slot  <= p1_slot;
      p2_dest  <= table_rdata[63:32];
      p2_count <= count_in - 32'd1;
      p2_zero  <= count_in == 32'd1;
    end
  end

  // Retire the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
    end else if (!rt_valid) begin
      rt_valid <= p2_retire || empty_retire;
    end else if (rt_ready) begin
      rt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rt_valid) begin
      if (p2_retire) begin
        rt_slot <= p2_slot;
        rt_dest <= p2_dest;
      end else begin
        rt_slot <= slot_candidate;
        rt_dest <= destination;
      end
    end
  end

  assign slots_idle = &slot_free && pending == 64'd0 && !d0_valid && !p1_valid && !p2_valid && !rt_valid;

  // Check slot ownership
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_take && !slot_free[slot_candidate]))
        else $error("gre_gather_slots: slot taken while in use");
      assert (!(slot_release && slot_free[slot_release_slot]))
        else $error("gre_gather_slots: slot freed twice");
      assert (!(slot_take && slot_release && slot_candidate == slot_release_slot))
        else $error("gre_gather_slots: slot taken and freed in one cycle");
      assert (!(row_done && pending[row_done_id]))
        else $error("gre_gather_slots: second row end for one ID");
      assert (!(p1_advance && slot_free[p1_slot]))
        else $error("gre_gather_slots: row returned for a free slot");
      assert (!(touch && slot_free[touch_slot]))
        else $error("gre_gather_slots: feature beat for a free slot");
      assert (!(slot_write && empty_retire))
        else $error("gre_gather_slots: allocation and empty retire together");
    end
  end

endmodule
