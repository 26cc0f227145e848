// Slots between the retire handshake and their release
module evicting_bound (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rt_valid,
  input  wire [7:0]   rt_slot,
  input  wire [31:0]  rt_dest,
  input  wire [24:0]  output_base,
  input  wire         ev_sent,
  input  wire         ev_valid,
  input  wire [255:0] ev_data,
  input  wire         aw_take,
  input  wire         w_take
);
  wire       rt_ready, ev_req_valid;
  wire [1:0] ev_req_bank;

  evictor_port u_port (
    .clk(clk), .rst_n(rst_n), .rt_valid(rt_valid), .rt_slot(rt_slot), .rt_dest(rt_dest),
    .output_base(output_base), .ev_sent(ev_sent), .ev_valid(ev_valid), .ev_data(ev_data),
    .aw_take(aw_take), .w_take(w_take), .rt_ready(rt_ready), .ev_req_valid(ev_req_valid),
    .ev_req_bank(ev_req_bank));

  reg       init = 1'b1;
  reg [2:0] last_bank;
  reg [3:0] evicting;

  // A bank 3 read sent by the scheduler frees its slot three cycles later:
  // the lookup request register, lookup stage 1, and the release in stage 2
  wire release_slot = last_bank[2];

  always @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n) begin
      last_bank <= 3'd0;
      evicting  <= 4'd0;
    end else begin
      last_bank <= {last_bank[1:0], ev_sent && ev_req_bank == 2'd3};
      evicting  <= evicting + (rt_valid && rt_ready ? 4'd1 : 4'd0) - (release_slot ? 4'd1 : 4'd0);
    end
  end

  always @* begin
    // Reset in the first cycle only
    assume (rst_n == !init);

    // The scheduler sends only a requested eviction read
    if (ev_sent)
      assume (ev_req_valid);

    if (!init) begin
      assert (evicting <= 4'd2);
      assert (!release_slot || evicting != 4'd0);

      // Reach two slots in eviction at once
      cover (evicting == 4'd2);
    end
  end
endmodule
