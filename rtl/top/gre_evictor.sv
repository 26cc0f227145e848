// Evictor and write queue
module gre_evictor (
  input  logic         clk,
  input  logic         rst_n,

  // Retired slots from the gather
  input  logic         rt_valid,
  output logic         rt_ready,
  input  logic [7:0]   rt_slot,
  input  logic [31:0]  rt_dest,
  input  logic [24:0]  output_base,

  // Eviction reads through the scheduler
  output logic         ev_req_valid,
  output logic [7:0]   ev_req_slot,
  output logic [1:0]   ev_req_bank,
  input  logic         ev_sent,

  // Eviction results from the tiles
  input  logic         ev_valid,
  input  logic [255:0] ev_data,

  // Write address and data toward the port registers
  output logic         aw_valid,
  output logic [31:0]  aw_addr,
  input  logic         aw_take,
  output logic         w_valid,
  output logic [255:0] w_data,
  output logic         w_last,
  input  logic         w_take
);

  // Write queue of 16 rows, four entries a row
  localparam logic [4:0] ROWS = 5'd16;

  logic        rt_accept;
  logic        busy_next;
  logic        last_bank_sent;
  logic [4:0]  rows_used;
  logic [4:0]  rows_used_next;
  logic        row_read_done;
  logic        aw_ready;
  logic        aw_ready_next;
  logic        aw_push;
  logic [24:0] row_dest;
  logic [24:0] aw_row;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        queue_read;
  logic        stage_valid;

  assign rt_accept = rt_valid & rt_ready;
  assign last_bank_sent = ev_sent & (ev_req_bank == 2'd3);
  assign busy_next = rt_accept | (ev_req_valid & ~last_bank_sent);

  // Count rows held in the write queue
  // A row is freed a cycle after its last read, which keeps wready off the
  // path to rt_ready.
  always_ff @(posedge clk) begin
    if (!rst_n)
      row_read_done <= 1'b0;
    else
      row_read_done <= queue_read & (read_pointer[1:0] == 2'd3);
  end

  always_comb begin
    rows_used_next = rows_used;
    if (rt_accept && !row_read_done)
      rows_used_next = rows_used + 5'd1;
    else if (row_read_done && !rt_accept)
      rows_used_next = rows_used - 5'd1;
  end

  // Take a retired slot with a free row and room for its write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_ready <= 1'b0;
      rows_used <= 5'd0;
    end else begin
      rt_ready <= ~busy_next & (rows_used_next != ROWS) & aw_ready_next;
      rows_used <= rows_used_next;
    end
  end

  // Eviction reads, bank 0 to bank 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_req_valid <= 1'b0;
    end else begin
      ev_req_valid <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rt_accept) begin
      ev_req_slot <= rt_slot;
      ev_req_bank <= 2'd0;
    end else if (ev_sent) begin
      ev_req_bank <= ev_req_bank + 2'd1;
    end
  end

  // Write address of the row
  // The destination is registered first and the sum queued a cycle later,
  // because the retire port leaves no time for the add. A retired slot
  // keeps the evictor busy for four cycles, so the queue room checked at
  // the accept is still there.
  always_ff @(posedge clk) begin
    if (!rst_n)
      aw_push <= 1'b0;
    else
      aw_push <= rt_accept;
  end

  always_ff @(posedge clk) begin
    if (rt_accept)
      row_dest <= rt_dest[24:0];
  end

  assign aw_row = output_base + row_dest;

  gre_fifo2 #(.WIDTH(25)) u_aw_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (aw_push),
    .in_ready      (aw_ready),
    .in_ready_next (aw_ready_next),
    .in_data       (aw_row),
    .out_valid     (aw_valid),
    .out_take      (aw_take),
    .out_data      (aw_addr[31:7])
  );

  assign aw_addr[6:0] = 7'd0;

  // Write queue
  // Eviction results arrive in the order of their reads, so a running
  // pointer gives each one its row and bank. A result is written in the
  // cycle it arrives, and a read for W takes only a cycle without a write.
  assign queue_read = ~ev_valid & (read_pointer != write_pointer) & (~stage_valid | w_take);

  gre_ram_64x256 u_write_queue (
    .clk   (clk),
    .rd_en (queue_read),
    .wr_en (ev_valid),
    .addr  (ev_valid ? write_pointer[5:0] : read_pointer[5:0]),
    .wdata (ev_data),
    .rdata (w_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stage_valid <= 1'b0;
    end else begin
      if (ev_valid)
        write_pointer <= write_pointer + 7'd1;
      if (queue_read)
        read_pointer <= read_pointer + 7'd1;
      if (queue_read)
        stage_valid <= 1'b1;
      else if (w_take)
        stage_valid <= 1'b0;
    end
  end

  // The read data holds in the macro until W takes it
  always_ff @(posedge clk) begin
    if (queue_read)
      w_last <= (read_pointer[1:0] == 2'd3);
  end

  assign w_valid = stage_valid;

  // Check the eviction results against the rows taken
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!ev_valid || (write_pointer - read_pointer) < 7'd64)
        else $error("gre_evictor: write queue overrun");
      assert (!aw_push || aw_ready)
        else $error("gre_evictor: write address queue full");
    end
  end

endmodule
