// Beat skid buffer and bank scheduler
module gre_beat_sched (
  input  logic         clk,
  input  logic         rst_n,

  // Accepted beat from the R port register
  input  logic         r_valid,
  input  logic [5:0]   r_id,
  input  logic [255:0] r_data,
  input  logic         r_last,
  input  logic         rready_now,
  output logic         rready_next,

  // Read requests as they are issued
  input  logic         ar_mark_valid,
  input  logic [5:0]   ar_mark_id,
  input  logic         ar_mark_struct,

  // Eviction reads
  input  logic         ev_req_valid,
  input  logic [7:0]   ev_req_slot,
  input  logic [1:0]   ev_req_bank,
  output logic         ev_sent,

  // Lookup request and beat data to the gather
  output logic         lk_valid,
  output logic [5:0]   lk_id,
  output logic [3:0]   lk_beat,
  output logic         lk_last,
  output logic         lk_ev_valid,
  output logic [7:0]   lk_ev_slot,
  output logic [1:0]   lk_ev_bank,
  output logic [255:0] sd_data
);

  localparam int SKID_DEPTH = 4;
  localparam int MAX_WAIT = 4;
  localparam logic [3:0] STARVE_LIMIT = 4'd8;

  // Per-ID state
  logic [3:0]   beat_count [64];
  logic [63:0]  struct_read;
  logic [3:0]   r_beat;

  // Skid buffer
  logic [5:0]   skid_id [SKID_DEPTH];
  logic [3:0]   skid_beat [SKID_DEPTH];
  logic         skid_last [SKID_DEPTH];
  logic         skid_struct [SKID_DEPTH];
  logic [255:0] skid_data [SKID_DEPTH];
  logic [1:0]   skid_write;
  logic [1:0]   skid_read;
  logic [3:0]   data_read;
  logic [255:0] head_data;
  logic [2:0]   skid_count;
  logic [2:0]   committed;

  // Schedule
  logic         head_valid;
  logic [1:0]   head_bank;
  logic         head_feature;
  logic         head_held;
  logic         beat_sent;
  logic         ev_bank_free;
  logic         ev_turn;
  logic [3:0]   bank_busy;
  logic [3:0]   sent_last;
  logic [3:0]   feature_one;
  logic [3:0]   feature_two;
  logic [3:0]   feature_three;
  logic [3:0]   feature_mask;
  logic [3:0]   eviction_mask;
  logic [3:0]   ev_wait;
  logic         starve;
  logic [255:0] data_stage [3];

  // Count beats per ID, the beat number gives the bank
  assign r_beat = beat_count[r_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++)
        beat_count[i] <= 4'd0;
    end else if (r_valid) begin
      if (r_last)
        beat_count[r_id] <= 4'd0;
      else
        beat_count[r_id] <= r_beat + 4'd1;
    end
  end

  // Mark structure reads when they are issued
  always_ff @(posedge clk) begin
    if (!rst_n)
      struct_read <= '0;
    else if (ar_mark_valid)
      struct_read[ar_mark_id] <= ar_mark_struct;
  end

  // Push accepted beats
  always_ff @(posedge clk) begin
    if (r_valid) begin
      skid_id[skid_write] <= r_id;
      skid_beat[skid_write] <= r_beat;
      skid_last[skid_write] <= r_last;
      skid_struct[skid_write] <= struct_read[r_id];
      skid_data[skid_write] <= r_data;
    end
  end

  // Hold a beat whose bank port is taken
  // A bank is busy when the previous cycle sent anything to it, or when the
  // cycle three before sent a feature beat, whose write owns the port now.
  // Structure beats never reach a tile and take no bank.
  assign head_valid = (skid_count != 3'd0);
  assign head_bank = skid_beat[skid_read][1:0];
  assign head_feature = ~skid_struct[skid_read];
  assign bank_busy = sent_last | feature_three;
  assign head_held = head_feature & bank_busy[head_bank];
  assign beat_sent = head_valid & ~head_held;

  // Give an eviction read a cycle that delays no beat
  // It goes with a structure beat, into an empty cycle, or beside a held beat
  // of another bank. A held beat then still leaves in the next cycle, so every
  // beat is held at most once.
  assign ev_bank_free = ~bank_busy[ev_req_bank];
  assign ev_turn = ~head_valid
                 | (beat_sent & ~head_feature)
                 | (head_held & (head_bank != ev_req_bank));
  assign ev_sent = ev_req_valid & ev_bank_free & ev_turn;

  always_comb begin
    feature_mask = 4'd0;
    eviction_mask = 4'd0;
    if (beat_sent && head_feature)
      feature_mask[head_bank] = 1'b1;
    if (ev_sent)
      eviction_mask[ev_req_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last <= 4'd0;
      feature_one <= 4'd0;
      feature_two <= 4'd0;
      feature_three <= 4'd0;
    end else begin
      sent_last <= feature_mask | eviction_mask;
      feature_one <= feature_mask;
      feature_two <= feature_one;
      feature_three <= feature_two;
    end
  end

  // Skid pointers
  // The data select has a one-hot pointer of its own, so the 256-bit read
  // mux does not load the binary pointer on the schedule path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      data_read <= 4'b0001;
      skid_count <= 3'd0;
    end else begin
      if (r_valid)
        skid_write <= skid_write + 2'd1;
      if (beat_sent) begin
        skid_read <= skid_read + 2'd1;
        data_read <= {data_read[2:0], data_read[3]};
      end
      skid_count <= skid_count + {2'd0, r_valid} - {2'd0, beat_sent};
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < SKID_DEPTH; i++)
      head_data = head_data | (skid_data[i] & {256{data_read[i]}});
  end

  // Lower rready before any beat could wait more than four cycles
  // A held beat leaves in the next cycle, so each beat leaves at most two
  // cycles after the one before it. Counting the beat in the port register
  // and the one that the current rready may take, a new beat keeps the bound
  // only while at most three beats are committed.
  assign committed = skid_count + {2'd0, r_valid} + {2'd0, rready_now};
  assign rready_next = ~starve & (committed <= 3'd3);

  // Stop new beats for an eviction that waited too long
  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_wait <= 4'd0;
    else if (ev_sent || !ev_req_valid)
      ev_wait <= 4'd0;
    else if (!starve)
      ev_wait <= ev_wait + 4'd1;
  end

  assign starve = (ev_wait == STARVE_LIMIT);

  // Lookup request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      lk_ev_valid <= 1'b0;
    end else begin
      lk_valid <= beat_sent;
      lk_ev_valid <= ev_sent;
    end
  end

  always_ff @(posedge clk) begin
    lk_id <= skid_id[skid_read];
    lk_beat <= skid_beat[skid_read];
    lk_last <= skid_last[skid_read];
    lk_ev_slot <= ev_req_slot;
    lk_ev_bank <= ev_req_bank;
  end

  // Carry the beat data to the lookup result
  always_ff @(posedge clk) begin
    data_stage[0] <= head_data;
    data_stage[1] <= data_stage[0];
    data_stage[2] <= data_stage[1];
    sd_data <= data_stage[2];
  end

  // Check the wait bound and the skid depth
  logic [2:0] cycle;
  logic [2:0] skid_stamp [SKID_DEPTH];
  logic [2:0] head_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle <= 3'd0;
    else
      cycle <= cycle + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (r_valid)
      skid_stamp[skid_write] <= cycle + 3'd1;
  end

  assign head_wait = cycle - skid_stamp[skid_read];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!head_valid || head_wait <= 3'(MAX_WAIT))
        else $error("gre_beat_sched: beat waited more than %0d cycles", MAX_WAIT);
      assert (!(r_valid && skid_count == 3'(SKID_DEPTH) && !beat_sent))
        else $error("gre_beat_sched: skid buffer overflow");
    end
  end

endmodule
