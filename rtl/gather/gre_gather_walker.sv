// Row walker
module gre_gather_walker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [26:0]  job_rowptr_base,
  input  logic [26:0]  job_index_base,
  input  logic [26:0]  job_weight_base,
  input  logic [24:0]  job_feature_base,
  input  logic [31:0]  job_first,
  input  logic [31:0]  job_count,
  output logic         job_bad_rowptr,

  output logic         job_start,
  output logic [26:0]  index_base,
  output logic [26:0]  weight_base,
  output logic [24:0]  feature_base,

  output logic         rowptr_request,
  output logic [31:0]  rowptr_address,
  output logic [1:0]   rowptr_length,
  output logic [5:0]   rowptr_entry,
  input  logic         rowptr_take,

  input  logic         rowptr_write,
  input  logic [5:0]   rowptr_write_entry,
  input  logic [255:0] rowptr_write_data,

  input  logic         slot_available,
  input  logic         slot_write_grant,
  input  logic         empty_retire_grant,
  output logic         slot_write,
  output logic         empty_retire,
  output logic         slot_take,
  output logic [31:0]  destination,
  output logic [31:0]  degree,

  input  logic         record_full,
  output logic         record_push,
  output logic [31:0]  stream_end,
  output logic         resync,
  output logic [31:0]  resync_edge,
  input  logic         edges_idle,

  input  logic         units_idle
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;

  logic [1:0]   state;
  logic         accept;
  logic         finished;
  logic         walker_idle;
  logic         done;

  logic [26:0]  rowptr_base;
  logic [31:0]  first;
  logic [31:0]  count;

  logic [26:0]  rowptr_beat;
  logic [29:0]  rowptr_left;
  logic         rowptr_write_pointer;
  logic [1:0]   rowptr_used;
  logic [1:0]   rowptr_free;
  logic [1:0]   rowptr_fetch;
  logic [1:0]   rowptr_burst;

  logic [255:0] buffer [2];
  logic [1:0]   buffer_valid;
  logic         read_entry;
  logic [2:0]   word_pointer;
  logic [32:0]  words_left;
  logic [31:0]  word;
  logic         word_go;
  logic         word_pop;
  logic         first_word;

  logic         w1_valid;
  logic         w1_first;
  logic [31:0]  w1_word;
  logic         w1_advance;
  logic [31:0]  previous_word;
  logic [32:0]  difference;
  logic [31:0]  destination_counter;

  logic         w2_valid;
  logic [31:0]  w2_start;
  logic [31:0]  w2_end;
  logic         w2_empty;
  logic         w2_bad;
  logic         w2_allocate;
  logic         w2_done;
  logic         stream_break;

  assign accept = job_valid && job_ready;
  assign job_start = state == START;

  // Capture the job
  always_ff @(posedge clk) begin
    if (accept) begin
      rowptr_base  <= job_rowptr_base;
      index_base   <= job_index_base;
      weight_base  <= job_weight_base;
      feature_base <= job_feature_base;
      first        <= job_first;
      count        <= job_count;
    end
  end

  // Run the job
  assign walker_idle = words_left == 33'd0 && !w1_valid && !w2_valid && rowptr_left == 30'd0 && !rowptr_request;
  assign finished = state == RUN && done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      job_ready <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= walker_idle && units_idle && state == RUN;
      case (state)
        IDLE: begin
          job_ready <= !accept;
          if (accept)
            state <= START;
        end
        START: begin
          state <= RUN;
        end
        default: begin
          if (finished) begin
            state     <= IDLE;
            job_ready <= 1'b1;
          end
        end
      endcase
    end
  end

  // Size the row pointer fetch
  assign rowptr_free = 2'd2 - rowptr_used;

  always_comb begin
    if (rowptr_left == 30'd0 || rowptr_free == 2'd0)
      rowptr_fetch = 2'd0;
    else if (rowptr_free == 2'd2 && rowptr_left != 30'd1 && rowptr_beat[6:0] != 7'h7f)
      rowptr_fetch = 2'd2;
    else
      rowptr_fetch = 2'd1;
  end

  assign rowptr_burst = {1'b0, rowptr_length[0]} + 2'd1;

  // Request row pointer beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rowptr_request <= 1'b0;
    end else if (state != RUN || rowptr_take) begin
      rowptr_request <= 1'b0;
    end else begin
      rowptr_request <= rowptr_fetch != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    rowptr_address <= {rowptr_beat, 5'd0};
    rowptr_length  <= rowptr_fetch - 2'd1;
    rowptr_entry   <= {5'd0, rowptr_write_pointer};
  end

  // Track row pointer beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rowptr_left  <= 30'd0;
      rowptr_used  <= 2'd0;
      buffer_valid <= 2'b00;
    end else if (state == START) begin
      rowptr_beat          <= rowptr_base + first[29:3];
      rowptr_left          <= count == 32'd0 ? 30'd0 : 30'((35'(first[2:0]) + 35'(count) + 35'd8) >> 3);
      rowptr_write_pointer <= 1'b0;
      rowptr_used          <= 2'd0;
      buffer_valid         <= 2'b00;
    end else begin
      if (rowptr_take) begin
        rowptr_beat          <= rowptr_beat + 27'(rowptr_burst);
        rowptr_left          <= rowptr_left - 30'(rowptr_burst);
        rowptr_write_pointer <= rowptr_write_pointer ^ rowptr_burst[0];
        rowptr_used          <= rowptr_used + rowptr_burst - {1'b0, word_pop};
      end else begin
        rowptr_used <= rowptr_used - {1'b0, word_pop};
      end
      if (rowptr_write)
        buffer_valid[rowptr_write_entry[0]] <= 1'b1;
      if (word_pop)
        buffer_valid[read_entry] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rowptr_write)
      buffer[rowptr_write_entry[0]] <= rowptr_write_data;
  end

  // Read the next row pointer
  assign word = buffer[read_entry][32 * word_pointer +: 32];
  assign word_go = state == RUN && buffer_valid[read_entry] && words_left != 33'd0 && (!w1_valid || w1_advance);
  assign word_pop = word_go && (word_pointer == 3'd7 || words_left == 33'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= 33'd0;
    end else if (state == START) begin
      words_left   <= count == 32'd0 ? 33'd0 : 33'(count) + 33'd1;
      word_pointer <= first[2:0];
      read_entry   <= 1'b0;
      first_word   <= 1'b1;
    end else if (word_go) begin
      words_left   <= words_left - 33'd1;
      word_pointer <= word_pointer + 3'd1;
      first_word   <= 1'b0;
      if (word_pop)
        read_entry <= !read_entry;
    end
  end

  // Form the degree
  assign w1_advance = w1_valid && (w1_first || !w2_valid || w2_done);
  assign difference = {1'b0, w1_word} - {1'b0, previous_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else if (state == START) begin
      w1_valid <= 1'b0;
    end else if (word_go) begin
      w1_valid <= 1'b1;
    end else if (w1_advance) begin
      w1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_go) begin
      w1_word  <= word;
      w1_first <= first_word;
    end
    if (w1_advance)
      previous_word <= w1_word;
  end

  // Allocate a slot for each destination
  assign w2_allocate = w2_valid && !w2_empty && !stream_break && slot_available && !record_full;
  assign slot_write = w2_allocate;
  assign empty_retire = w2_valid && w2_empty && slot_available;
  assign w2_done = (w2_allocate && slot_write_grant) || (empty_retire && empty_retire_grant);
  assign slot_take = w2_done;
  assign record_push = w2_allocate && slot_write_grant;
  assign resync = w2_valid && !w2_empty && stream_break && edges_idle;
  assign resync_edge = w2_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else if (state == START) begin
      w2_valid <= 1'b0;
    end else if (w1_advance && !w1_first) begin
      w2_valid <= 1'b1;
    end else if (w2_done) begin
      w2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      destination_counter <= first;
    end else if (w1_advance && !w1_first) begin
      destination         <= destination_counter;
      destination_counter <= destination_counter + 32'd1;
      w2_start            <= previous_word;
      w2_end              <= w1_word;
      degree              <= difference[31:0];
      w2_bad              <= difference[32];
      w2_empty            <= difference[32] || w1_word == previous_word;
    end
  end

  // Follow the edge stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_break   <= 1'b1;
      stream_end     <= 32'd0;
      job_bad_rowptr <= 1'b0;
    end else begin
      job_bad_rowptr <= empty_retire && empty_retire_grant && w2_bad;
      if (state == START) begin
        stream_break <= 1'b1;
      end else if (resync) begin
        stream_break <= 1'b0;
        stream_end   <= w2_start;
      end else if (record_push) begin
        stream_end <= w2_end;
      end else if (empty_retire && empty_retire_grant && w2_bad) begin
        stream_break <= 1'b1;
      end
    end
  end

  // Check the row pointer buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rowptr_write && buffer_valid[rowptr_write_entry[0]]))
        else $error("gre_gather_walker: row pointer beat overwrites a full entry");
      assert (rowptr_used <= 2'd2)
        else $error("gre_gather_walker: row pointer buffer overflow");
    end
  end

endmodule
