// Edge fetch
module gre_gather_fetch #(
  parameter int SHIFT = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_start,
  input  logic [26:0]  base,
  input  logic [31:0]  stream_end,
  input  logic         resync,
  input  logic [31:0]  resync_edge,
  input  logic [31:0]  consumer_edge,

  output logic         request,
  output logic [31:0]  request_address,
  output logic [1:0]   request_length,
  output logic [5:0]   request_entry,
  input  logic         take,

  input  logic         write,
  input  logic [5:0]   write_entry,
  input  logic         pop,
  input  logic [5:0]   pop_entry,
  output logic [63:0]  valid,
  output logic         idle
);

  localparam int BEAT_BITS = 32 - SHIFT;

  logic                 open;
  logic [2:0]           hold;
  logic [BEAT_BITS:0]   next_beat;
  logic [26:0]          beat_address;
  logic [BEAT_BITS:0]   limit;
  logic [BEAT_BITS:0]   available;
  logic [6:0]           occupancy;
  logic [6:0]           space;
  logic [7:0]           room;
  logic [BEAT_BITS:0]   available_part;
  logic [2:0]           available_limit;
  logic [2:0]           space_part;
  logic [2:0]           room_part;
  logic [2:0]           fetch;
  logic [2:0]           burst;
  logic [6:0]           in_flight;

  // Bound the fetch
  // next_beat has one bit above a beat number, so a stream that ends in the
  // last beat below 2^32 stops there instead of wrapping to beat 0.
  assign available = limit - next_beat;
  assign occupancy = next_beat[6:0] - consumer_edge[SHIFT+6:SHIFT];
  assign space = 7'd64 - occupancy;
  assign room = 8'd128 - {1'b0, beat_address[6:0]};

  // Register each bound, then take the smallest. The bounds lag the state by
  // a cycle, so a take or a resync holds the request off while they settle.
  always_ff @(posedge clk) begin
    available_part <= available;
    space_part     <= space > 7'd4 ? 3'd4 : 3'(space);
    room_part      <= room > 8'd4 ? 3'd4 : 3'(room);
  end

  assign available_limit = available_part > (BEAT_BITS + 1)'(4) ? 3'd4 : 3'(available_part);

  always_comb begin
    fetch = available_limit;
    if (space_part < fetch)
      fetch = space_part;
    if (room_part < fetch)
      fetch = room_part;
  end

  assign burst = {1'b0, request_length} + 3'd1;

  // Request the next burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      hold    <= 3'd0;
    end else begin
      hold <= {hold[1:0], take || resync};
      if (!open || take || resync || hold[0] || hold[1] || hold[2])
        request <= 1'b0;
      else
        request <= fetch != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= {beat_address, 5'd0};
    request_length  <= 2'(fetch - 3'd1);
    request_entry   <= next_beat[5:0];
    limit           <= (BEAT_BITS + 1)'(({1'b0, stream_end} + 33'((1 << SHIFT) - 1)) >> SHIFT);
  end

  // Follow the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open      <= 1'b0;
      in_flight <= 7'd0;
      valid     <= 64'd0;
    end else begin
      if (take)
        in_flight <= in_flight + 7'(burst) - 7'(write);
      else
        in_flight <= in_flight - 7'(write);
      if (job_start) begin
        open  <= 1'b0;
        valid <= 64'd0;
      end else if (resync) begin
        open  <= 1'b1;
        valid <= 64'd0;
      end else begin
        if (write)
          valid[write_entry] <= 1'b1;
        if (pop)
          valid[pop_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resync) begin
      next_beat    <= {1'b0, resync_edge[31:SHIFT]};
      beat_address <= base + 27'(resync_edge[31:SHIFT]);
    end else if (take) begin
      next_beat    <= next_beat + (BEAT_BITS + 1)'(burst);
      beat_address <= beat_address + 27'(burst);
    end
  end

  assign idle = in_flight == 7'd0 && !request;

  // Check the queue
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && valid[write_entry]))
        else $error("gre_gather_fetch: edge queue entry written twice");
      assert (in_flight <= 7'd64 && (!open || occupancy <= 7'd64))
        else $error("gre_gather_fetch: edge queue overflow");
      assert (!(write && in_flight == 7'd0))
        else $error("gre_gather_fetch: beat written with none in flight");
    end
  end

endmodule
