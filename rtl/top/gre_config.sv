// Configuration decoder and job queue
module gre_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        parser_rst_n,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,

  output logic        resp_write,
  output logic [63:0] resp_data,
  input  logic        resp_full,
  input  logic        resp_blocked,

  input  logic [31:0] status_word,
  input  logic [31:0] rows_word,
  output logic [2:0]  log_index,
  input  logic [31:0] log_word,
  input  logic        job_idle,
  input  logic        job_end,
  input  logic        cmpl_valid,
  input  logic [63:0] cmpl_word,
  output logic        cmpl_taken,
  output logic        job_queued,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [26:0] job_rowptr_base,
  output logic [26:0] job_index_base,
  output logic [26:0] job_weight_base,
  output logic [24:0] job_feature_base,
  output logic [31:0] job_first,
  output logic [31:0] job_count,
  output logic        job_start,
  output logic [7:0]  job_start_tag,
  output logic [24:0] job_start_output_base
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_JOB   = 4'd3;

  localparam logic [3:0] ST_OK         = 4'd0;
  localparam logic [3:0] ST_REGISTER   = 4'd1;
  localparam logic [3:0] ST_MISALIGNED = 4'd2;
  localparam logic [3:0] ST_PACKET     = 4'd3;

  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_ROWPTR  = 8'h01;
  localparam logic [7:0] REG_INDEX   = 8'h02;
  localparam logic [7:0] REG_WEIGHT  = 8'h03;
  localparam logic [7:0] REG_FEATURE = 8'h04;
  localparam logic [7:0] REG_OUTPUT  = 8'h05;
  localparam logic [7:0] REG_STATUS  = 8'h08;
  localparam logic [7:0] REG_ROWS    = 8'h09;
  localparam logic [4:0] REG_LOG     = 5'h02;

  localparam logic [31:0] ID_VALUE = 32'h4752_4501;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_JOB,
    PARSE_SKIP
  } parse_state_t;

  typedef struct packed {
    logic [26:0] rowptr_base;
    logic [26:0] index_base;
    logic [26:0] weight_base;
    logic [24:0] feature_base;
    logic [24:0] output_base;
    logic [31:0] first;
    logic [31:0] count;
    logic [7:0]  tag;
  } job_entry_t;

  parse_state_t state;
  logic [3:0]   skip_count;
  logic [3:0]   packet_opcode;
  logic [7:0]   packet_tag;

  logic [26:0]  rowptr_base;
  logic [26:0]  index_base;
  logic [26:0]  weight_base;
  logic [24:0]  feature_base;
  logic [24:0]  output_base;

  logic         resp_valid;
  logic [63:0]  resp_word;
  logic         resp_taken;
  logic         resp_accept;
  logic         resp_first;
  logic         resp_go;
  logic         cmpl_go;
  logic         room;

  logic [3:0]   opcode;
  logic [3:0]   length;
  logic [7:0]   tag;
  logic [7:0]   index;
  logic [31:0]  value;
  logic         header_write;
  logic         header_read;
  logic         header_job;
  logic         header_short;
  logic         answer_now;
  logic [3:0]   answer_status;
  logic [31:0]  answer_value;
  logic [3:0]   write_status;
  logic [3:0]   read_status;
  logic [31:0]  read_value;

  job_entry_t   queue_entry [2];
  job_entry_t   head_entry;
  logic [1:0]   queue_valid;
  job_entry_t   new_entry;
  logic         queue_push;
  logic         queue_pop;

  // Header fields
  assign opcode = word_data[63:60];
  assign length = word_data[59:56];
  assign tag = word_data[55:48];
  assign index = word_data[39:32];
  assign value = word_data[31:0];

  assign header_write = (opcode == OP_WRITE) & (length == 4'd0);
  assign header_read = (opcode == OP_READ) & (length == 4'd0);
  assign header_job = (opcode == OP_JOB) & (length == 4'd1);
  assign header_short = (length == 4'd0);

  // Check a register write
  always_comb begin
    write_status = ST_OK;
    case (index)
      REG_ROWPTR, REG_INDEX, REG_WEIGHT:
        if (value[4:0] != 5'd0)
          write_status = ST_MISALIGNED;
      REG_FEATURE, REG_OUTPUT:
        if (value[6:0] != 7'd0)
          write_status = ST_MISALIGNED;
      default:
        write_status = ST_REGISTER;
    endcase
  end

  // Select a register read
  always_comb begin
    read_status = ST_OK;
    read_value = 32'd0;
    case (index)
      REG_ID:      read_value = ID_VALUE;
      REG_ROWPTR:  read_value = {rowptr_base, 5'd0};
      REG_INDEX:   read_value = {index_base, 5'd0};
      REG_WEIGHT:  read_value = {weight_base, 5'd0};
      REG_FEATURE: read_value = {feature_base, 7'd0};
      REG_OUTPUT:  read_value = {output_base, 7'd0};
      REG_STATUS:  read_value = status_word;
      REG_ROWS:    read_value = rows_word;
      default: begin
        if (index[7:3] == REG_LOG)
          read_value = log_word;
        else
          read_status = ST_REGISTER;
      end
    endcase
  end

  assign log_index = index[2:0];

  // Decide what to do with the word at the FIFO head
  // An answer also waits while a job is offered, so that it cannot take the
  // place in the response FIFO that the offer found free.
  always_comb begin
    word_ready = 1'b0;
    answer_now = 1'b0;
    answer_status = ST_PACKET;
    answer_value = 32'd0;
    queue_push = 1'b0;
    case (state)
      PARSE_HEADER: begin
        if (header_write) begin
          answer_now = 1'b1;
          answer_status = write_status;
        end else if (header_read) begin
          answer_now = 1'b1;
          answer_status = read_status;
          answer_value = read_value;
        end else if (header_short) begin
          answer_now = 1'b1;
        end
        if (answer_now)
          word_ready = word_valid & ~resp_valid & ~job_valid;
        else
          word_ready = word_valid;
      end
      PARSE_JOB: begin
        queue_push = word_valid & ~queue_valid[1];
        word_ready = queue_push;
      end
      default: begin
        answer_now = (skip_count == 4'd1);
        if (answer_now)
          word_ready = word_valid & ~resp_valid & ~job_valid;
        else
          word_ready = word_valid;
      end
    endcase
  end

  assign resp_accept = answer_now & word_ready;

  // Parser state, cleared by either reset
  always_ff @(posedge clk) begin
    if (!parser_rst_n) begin
      state <= PARSE_HEADER;
      skip_count <= 4'd0;
    end else if (word_ready) begin
      case (state)
        PARSE_HEADER: begin
          if (header_job)
            state <= PARSE_JOB;
          else if (!header_short && !header_write && !header_read)
            state <= PARSE_SKIP;
          skip_count <= length;
        end
        PARSE_JOB:
          state <= PARSE_HEADER;
        default: begin
          skip_count <= skip_count - 4'd1;
          if (skip_count == 4'd1)
            state <= PARSE_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready && state == PARSE_HEADER) begin
      packet_opcode <= opcode;
      packet_tag <= tag;
    end
  end

  // Response of the parser
  always_ff @(posedge clk) begin
    if (!parser_rst_n)
      resp_valid <= 1'b0;
    else if (resp_accept)
      resp_valid <= 1'b1;
    else if (resp_taken)
      resp_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (resp_accept) begin
      if (state == PARSE_HEADER)
        resp_word <= {opcode, answer_status, tag, 16'd0, answer_value};
      else
        resp_word <= {packet_opcode, ST_PACKET, packet_tag, 16'd0, 32'd0};
    end
  end

  // Merge completions and parser responses by age
  // A parser answer is older only when it was taken before the job ended.
  // In the same cycle the job's response goes first.
  always_ff @(posedge clk) begin
    if (resp_accept)
      resp_first <= ~cmpl_valid & ~job_end;
  end

  assign cmpl_go = cmpl_valid & ~(resp_valid & resp_first);
  assign resp_go = resp_valid & ~(cmpl_valid & ~resp_first);

  // A stopped response FIFO takes and drops every word, so nothing waits on a
  // fab_rst_n in progress.
  assign room = resp_blocked | ~resp_full;
  assign cmpl_taken = cmpl_go & room;
  assign resp_taken = resp_go & room;
  assign resp_write = (cmpl_go | resp_go) & ~resp_blocked & ~resp_full;
  assign resp_data = cmpl_go ? cmpl_word : resp_word;

  // Base registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rowptr_base  <= '0;
      index_base   <= '0;
      weight_base  <= '0;
      feature_base <= '0;
      output_base  <= '0;
    end else if (resp_accept && state == PARSE_HEADER && header_write && write_status == ST_OK) begin
      case (index)
        REG_ROWPTR:  rowptr_base <= value[31:5];
        REG_INDEX:   index_base <= value[31:5];
        REG_WEIGHT:  weight_base <= value[31:5];
        REG_FEATURE: feature_base <= value[31:7];
        default:     output_base <= value[31:7];
      endcase
    end
  end

  // Job queue
  // Every base register is copied when the job word is taken, so later
  // writes change only later jobs.
  assign new_entry.rowptr_base = rowptr_base;
  assign new_entry.index_base = index_base;
  assign new_entry.weight_base = weight_base;
  assign new_entry.feature_base = feature_base;
  assign new_entry.output_base = output_base;
  assign new_entry.first = word_data[31:0];
  assign new_entry.count = word_data[63:32];
  assign new_entry.tag = packet_tag;

  // Shift the queue a cycle after the gather takes the job, which keeps the
  // gather's ready off the enables of the whole queue
  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_pop <= 1'b0;
    else
      queue_pop <= job_valid & job_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      if (queue_pop)
        queue_valid <= {1'b0, queue_valid[1] | queue_push};
      else if (queue_push)
        queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (queue_valid[1])
        queue_entry[0] <= queue_entry[1];
      else
        queue_entry[0] <= new_entry;
      queue_entry[1] <= new_entry;
    end else if (queue_push) begin
      if (queue_valid[0])
        queue_entry[1] <= new_entry;
      else
        queue_entry[0] <= new_entry;
    end
  end

  assign job_queued = queue_valid[0];

  // Offer the head job once the previous one has ended
  // The job also waits for a place in the response FIFO and for any held
  // parser answer, so that its response never overtakes an older answer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      job_valid <= 1'b0;
    else if (job_valid)
      job_valid <= ~job_ready;
    else
      job_valid <= queue_valid[0] & job_idle & ~queue_pop & (resp_blocked | (~resp_full & ~resp_valid));
  end

  assign head_entry = queue_entry[0];
  assign job_rowptr_base = head_entry.rowptr_base;
  assign job_index_base = head_entry.index_base;
  assign job_weight_base = head_entry.weight_base;
  assign job_feature_base = head_entry.feature_base;
  assign job_first = head_entry.first;
  assign job_count = head_entry.count;

  assign job_start = queue_pop;
  assign job_start_tag = head_entry.tag;
  assign job_start_output_base = head_entry.output_base;

endmodule
