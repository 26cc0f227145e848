// Job status registers
module gre_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_start,
  input  logic [7:0]  job_start_tag,
  input  logic [31:0] job_start_count,
  input  logic [24:0] job_start_output_base,
  input  logic        job_queued,

  input  logic        read_error,
  input  logic        write_done,
  input  logic        write_error,
  input  logic        bad_rowptr,

  input  logic        cmpl_taken,
  output logic        job_end,
  output logic        cmpl_valid,
  output logic [63:0] cmpl_word,
  output logic        job_idle,
  output logic [24:0] output_base,
  output logic [31:0] status_word,
  output logic [31:0] rows_word,
  input  logic [2:0]  log_index,
  output logic [31:0] log_word
);

  localparam logic [3:0] OP_JOB         = 4'd3;
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_READ_ERROR  = 4'd5;
  localparam logic [3:0] ST_WRITE_ERROR = 4'd6;
  localparam logic [3:0] ST_BAD_ROWPTR  = 4'd7;

  logic        running;
  logic [7:0]  job_tag;
  logic [31:0] job_count;
  logic [31:0] rows_done;
  logic        seen_read_error;
  logic        seen_write_error;
  logic        seen_bad_rowptr;
  logic [3:0]  job_status;
  logic [3:0]  cmpl_status;
  logic [7:0]  finished_count;
  logic [7:0]  last_tag;
  logic [31:0] rows_total;
  logic [7:0]  finished_next;

  typedef struct packed {
    logic [7:0] number;
    logic [7:0] tag;
    logic [3:0] status;
    logic       valid;
  } log_entry_t;

  log_entry_t  log_entry [8];
  log_entry_t  log_new;
  log_entry_t  log_read;

  // End the job at its last write response
  assign job_end = running & (rows_done == job_count);

  // Take the highest error code seen
  always_comb begin
    job_status = ST_OK;
    if (seen_bad_rowptr)
      job_status = ST_BAD_ROWPTR;
    else if (seen_write_error)
      job_status = ST_WRITE_ERROR;
    else if (seen_read_error)
      job_status = ST_READ_ERROR;
  end

  // Running job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (job_start) begin
      running <= 1'b1;
    end else if (job_end) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_tag <= job_start_tag;
      job_count <= job_start_count;
      output_base <= job_start_output_base;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      rows_done <= 32'd0;
      seen_read_error <= 1'b0;
      seen_write_error <= 1'b0;
      seen_bad_rowptr <= 1'b0;
    end else if (running) begin
      if (write_done)
        rows_done <= rows_done + 32'd1;
      if (read_error)
        seen_read_error <= 1'b1;
      if (write_done && write_error)
        seen_write_error <= 1'b1;
      if (bad_rowptr)
        seen_bad_rowptr <= 1'b1;
    end
  end

  // Completion waiting for the response FIFO
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmpl_valid <= 1'b0;
    else if (job_end)
      cmpl_valid <= 1'b1;
    else if (cmpl_taken)
      cmpl_valid <= 1'b0;
  end

  // The job fields hold until the completion is taken, since no job starts
  // before that
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmpl_status <= ST_OK;
    else if (job_end)
      cmpl_status <= job_status;
  end

  assign cmpl_word = {OP_JOB, cmpl_status, job_tag, 16'd0, rows_done};

  assign job_idle = ~running & ~cmpl_valid;

  // Finished jobs and rows written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_count <= 8'd0;
      last_tag <= 8'd0;
      rows_total <= 32'd0;
    end else begin
      if (job_end) begin
        finished_count <= finished_count + 8'd1;
        last_tag <= job_tag;
      end
      if (write_done)
        rows_total <= rows_total + 32'd1;
    end
  end

  // Show a job that ends in this cycle to a read parsed in it, because the
  // read's answer leaves after the job's response
  assign finished_next = finished_count + 8'(job_end);
  assign status_word = {finished_next, job_end ? job_tag : last_tag, 4'd0, job_end ? job_status : cmpl_status, 6'd0, job_queued, running & ~job_end};
  assign rows_word = rows_total;

  // Job log, eight entries by job number
  // fab_rst_n can drop the responses of up to eight finished jobs, so each
  // job's tag and status stay here until the job eight numbers later ends.
  assign log_new.number = finished_next;
  assign log_new.tag = job_tag;
  assign log_new.status = job_status;
  assign log_new.valid = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++)
        log_entry[entry] <= '0;
    end else if (job_end) begin
      log_entry[finished_next[2:0]] <= log_new;
    end
  end

  assign log_read = (job_end && log_index == finished_next[2:0]) ? log_new : log_entry[log_index];
  assign log_word = {log_read.number, log_read.tag, 4'd0, log_read.status, 7'd0, log_read.valid};

endmodule
