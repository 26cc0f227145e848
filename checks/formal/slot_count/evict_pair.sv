// Evictor with its eviction-read request port brought out
module evictor_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rt_valid,
  input  logic [7:0]   rt_slot,
  input  logic [31:0]  rt_dest,
  input  logic [24:0]  output_base,
  input  logic         ev_sent,
  input  logic         ev_valid,
  input  logic [255:0] ev_data,
  input  logic         aw_take,
  input  logic         w_take,
  output logic         rt_ready,
  output logic         ev_req_valid,
  output logic [1:0]   ev_req_bank
);

  gre_evictor u_evictor (
    .clk          (clk),
    .rst_n        (rst_n),
    .rt_valid     (rt_valid),
    .rt_ready     (rt_ready),
    .rt_slot      (rt_slot),
    .rt_dest      (rt_dest),
    .output_base  (output_base),
    .ev_req_valid (ev_req_valid),
    .ev_req_slot  (),
    .ev_req_bank  (ev_req_bank),
    .ev_sent      (ev_sent),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .aw_valid     (),
    .aw_addr      (),
    .aw_take      (aw_take),
    .w_valid      (),
    .w_data       (),
    .w_last       (),
    .w_take       (w_take)
  );

endmodule
