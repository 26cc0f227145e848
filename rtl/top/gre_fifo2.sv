// Two-entry buffer with registered ready
module gre_fifo2 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_take,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_index;
  logic             read_index;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop = out_take & out_valid;
  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_index];

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  // Keep room for a transfer in the next cycle
  assign in_ready_next = (count_next != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= in_ready_next;
      if (push)
        write_index <= ~write_index;
      if (pop)
        read_index <= ~read_index;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_index] <= in_data;
  end

endmodule
