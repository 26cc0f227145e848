// Test model of the gather partition
module gre_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [26:0]  job_rowptr_base,
  input  logic [26:0]  job_index_base,
  input  logic [26:0]  job_weight_base,
  input  logic [24:0]  job_feature_base,
  input  logic [31:0]  job_first,
  input  logic [31:0]  job_count,
  output logic         job_bad_rowptr,
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [5:0]   ar_id,
  output logic [31:5]  ar_addr,
  output logic [1:0]   ar_len,
  output logic         ar_struct,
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
  output logic         rt_valid,
  input  logic         rt_ready,
  output logic [7:0]   rt_slot,
  output logic [31:0]  rt_dest
);

  logic [31:0]  ar_addr_full;
  logic [7:0]   ar_len_full;

  assign ar_addr = ar_addr_full[31:5];
  assign ar_len = ar_len_full[1:0];

  import top_tb_pkg::*;

  // Destination d gets degree_of(d) feature rows, one slot each, and random
  // structure reads are mixed in. Every output is a register, as in the
  // partition, and lookup results follow lk_* by exactly three cycles.
  assign scan_out = 4'd0;

  // Job state
  logic        busy;
  logic [31:0] dest_next;
  logic [31:0] dest_end;
  int          edge_next;
  int          rows_left [256];
  logic [31:0] slot_dest [256];
  logic        slot_used [256];
  logic        touched [256][4];
  int          retire_fifo [$];
  logic [7:0]  slot_pick;

  // Read tags
  logic        id_busy [64];
  logic        id_struct [64];
  logic [7:0]  id_slot [64];
  logic [31:0] id_addr [64];

  // Lookup pipeline, three cycles
  typedef struct packed {
    logic       valid;
    logic       feature;
    logic [7:0] slot;
    logic [1:0] bank;
    logic       first;
    logic       ev_valid;
    logic [7:0] ev_slot;
    logic [1:0] ev_bank;
    logic       ev_untouched;
    logic [5:0] id;
    logic [3:0] beat;
    logic [31:0] addr;
  } lookup_t;

  lookup_t stage [3];
  lookup_t look;

  assign job_bad_rowptr = 1'b0;

  function automatic int free_id();
    int start = $urandom_range(0, 63);
    for (int i = 0; i < 64; i++)
      if (!id_busy[(start + i) % 64]) return (start + i) % 64;
    return -1;
  endfunction

  // Stage 1: tag lookup
  always_comb begin
    look = '0;
    look.valid = lk_valid;
    look.id = lk_id;
    look.beat = lk_beat;
    look.addr = id_addr[lk_id] + 32'(lk_beat) * 32;
    look.feature = !id_struct[lk_id];
    look.slot = id_slot[lk_id];
    look.bank = lk_beat[1:0];
    look.ev_valid = lk_ev_valid;
    look.ev_slot = lk_ev_slot;
    look.ev_bank = lk_ev_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      job_ready <= 1'b0;
      ar_valid <= 1'b0;
      rt_valid <= 1'b0;
      stage[0] <= '0;
      stage[1] <= '0;
      stage[2] <= '0;
      for (int i = 0; i < 64; i++)
        id_busy[i] <= 1'b0;
      for (int i = 0; i < 256; i++) begin
        slot_used[i] <= 1'b0;
        rows_left[i] <= 0;
      end
      retire_fifo.delete();
    end else begin
      // Accept a job
      job_ready <= !busy;
      if (job_valid && job_ready) begin
        busy <= 1'b1;
        job_ready <= 1'b0;
        dest_next <= job_first;
        dest_end <= job_first + job_count;
        edge_next <= 0;
      end

      // First touch is decided in lookup order
      stage[0] <= look;
      if (lk_valid && look.feature) begin
        stage[0].first <= !touched[look.slot][look.bank];
        touched[look.slot][look.bank] <= 1'b1;
      end
      if (lk_ev_valid) begin
        stage[0].ev_untouched <= !touched[lk_ev_slot][lk_ev_bank];
        if (lk_ev_bank == 2'd3)
          slot_used[lk_ev_slot] <= 1'b0;
      end
      if (lk_valid && lk_last) begin
        id_busy[lk_id] <= 1'b0;
        if (look.feature) begin
          rows_left[look.slot] <= rows_left[look.slot] - 1;
          if (rows_left[look.slot] == 1)
            retire_fifo.push_back(look.slot);
        end
      end
      stage[1] <= stage[0];
      stage[2] <= stage[1];

      // Issue reads
      if (ar_valid && ar_ready)
        ar_valid <= 1'b0;
      if ((!ar_valid || ar_ready) && busy && dest_next != dest_end) begin
        automatic int id = free_id();
        automatic int degree = degree_of(dest_next);
        if (id >= 0 && $urandom_range(0, 3) == 0) begin
          // Structure read, 1 to 4 beats
          ar_valid <= 1'b1;
          ar_id <= 6'(id);
          ar_len_full <= 8'($urandom_range(0, 3));
          ar_addr_full <= {job_rowptr_base, 5'd0} + 32'($urandom_range(0, 64) * 128);
          ar_struct <= 1'b1;
          id_busy[id] <= 1'b1;
          id_struct[id] <= 1'b1;
        end else if (id >= 0) begin
          // Feature row of the next edge
          if (edge_next == 0) begin
            slot_pick = 8'($urandom_range(0, 255));
            while (slot_used[slot_pick] || rows_left[slot_pick] != 0)
              slot_pick = slot_pick + 8'd1;
            slot_used[slot_pick] <= 1'b1;
            slot_dest[slot_pick] <= dest_next;
            rows_left[slot_pick] <= degree;
            for (int b = 0; b < 4; b++)
              touched[slot_pick][b] <= 1'b0;
          end
          ar_valid <= 1'b1;
          ar_id <= 6'(id);
          ar_len_full <= 8'd3;
          ar_addr_full <= {job_feature_base, 7'd0} + neighbour(dest_next, edge_next) * 128;
          ar_struct <= 1'b0;
          id_busy[id] <= 1'b1;
          id_struct[id] <= 1'b0;
          id_slot[id] <= slot_pick;
          if (edge_next + 1 == degree) begin
            edge_next <= 0;
            dest_next <= dest_next + 1;
          end else begin
            edge_next <= edge_next + 1;
          end
        end
      end
      if (busy && dest_next == dest_end && retire_fifo.size() == 0 && !rt_valid) begin
        automatic bit idle = 1;
        for (int i = 0; i < 64; i++)
          if (id_busy[i]) idle = 0;
        for (int i = 0; i < 256; i++)
          if (slot_used[i]) idle = 0;
        if (idle)
          busy <= 1'b0;
      end

      // Retire finished slots
      if (rt_valid && rt_ready)
        rt_valid <= 1'b0;
      if ((!rt_valid || rt_ready) && retire_fifo.size() != 0) begin
        rt_valid <= 1'b1;
        rt_slot <= 8'(retire_fifo[0]);
        rt_dest <= slot_dest[retire_fifo[0]];
        retire_fifo.pop_front();
      end
    end
  end

  // Lookup results
  always_comb begin
    lr_valid = stage[2].valid;
    lr_feature = stage[2].feature;
    lr_slot = stage[2].slot;
    lr_weight = 16'h3F80;
    lr_bank = stage[2].bank;
    lr_first = stage[2].first;
    lr_ev_valid = stage[2].ev_valid;
    lr_ev_slot = stage[2].ev_slot;
    lr_ev_bank = stage[2].ev_bank;
    lr_ev_untouched = stage[2].ev_untouched;
  end

  // Check the data of structure beats at the lookup result
  bit seen_reset = 0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      seen_reset <= 1;
    if (rst_n && seen_reset && stage[2].valid && !stage[2].feature)
      if (sd_data !== beat_data(stage[2].addr))
        $error("gather model: structure beat data mismatch, id %0d beat %0d", stage[2].id, stage[2].beat);
  end

  always_ff @(posedge clk) begin
    if (ar_valid && ar_ready)
      id_addr[ar_id] <= ar_addr_full;
  end

endmodule
