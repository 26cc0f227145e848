// Asynchronous FIFO with reset handshake
module gre_cdc_fifo #(
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 2
) (
  input  logic               wr_clk,
  input  logic               wr_hold,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               wr_blocked,
  output logic [ADDR_BITS:0] wr_used,

  input  logic               rd_clk,
  input  logic               rd_hold,
  input  logic               rd_ready,
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0]   storage [DEPTH];

  logic               wr_stop;
  logic               wr_cleared;
  logic               wr_clear;
  logic               wr_push;
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic               wr_stop_sync;

  logic               rd_stop;
  logic               rd_cleared;
  logic               rd_clear;
  logic               rd_blocked;
  logic               rd_load;
  logic               rd_pop;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic               rd_stop_sync;

  // Cross pointers and stop flags
  gre_sync #(.WIDTH(ADDR_BITS + 2)) u_sync_to_rd (
    .clk (rd_clk),
    .d   ({wr_stop, wr_gray}),
    .q   ({wr_stop_sync, wr_gray_sync})
  );

  gre_sync #(.WIDTH(ADDR_BITS + 2)) u_sync_to_wr (
    .clk (wr_clk),
    .d   ({rd_stop, rd_gray}),
    .q   ({rd_stop_sync, rd_gray_sync})
  );

  // Write half
  // A reset stops transfers at once. The pointer is cleared only once the
  // other half is seen stopped, because a running reader would take a
  // cleared write pointer as new words.
  assign wr_blocked = wr_hold | wr_stop;
  assign wr_used = wr_bin - from_gray(rd_gray_sync);
  assign wr_push = wr_en & ~wr_blocked & (wr_used != DEPTH[ADDR_BITS:0]);
  assign wr_clear = wr_stop & rd_stop_sync;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    wr_stop    <= wr_hold | (wr_stop & ~wr_cleared);
    wr_cleared <= wr_stop & (wr_cleared | rd_stop_sync);
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
  end

  // Read half
  assign rd_blocked = rd_hold | rd_stop;
  assign rd_load = ~rd_valid | rd_ready;
  assign rd_pop = rd_load & ~rd_blocked & (rd_gray != wr_gray_sync);
  assign rd_clear = rd_stop & wr_stop_sync;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    rd_stop    <= rd_hold | (rd_stop & ~rd_cleared);
    rd_cleared <= rd_stop & (rd_cleared | wr_stop_sync);
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  // Output register, emptied by either reset
  always_ff @(posedge rd_clk) begin
    if (rd_blocked)
      rd_valid <= 1'b0;
    else if (rd_load)
      rd_valid <= rd_pop;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_pop)
      rd_data <= storage[rd_bin[ADDR_BITS-1:0]];
  end

endmodule
