// AXI4 controller and memory model
module gre_axi_memory
  import gre_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,

  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [5:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic         wvalid,
  output logic         wready,

  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [5:0]      id;
    logic [31:0]     address;
    int              beats;
    int              sent;
    longint unsigned due;
    longint unsigned order;
  } burst_t;

  typedef struct {
    logic [5:0]      id;
    logic [1:0]      resp;
    longint unsigned due;
  } write_response_t;

  // Settings, changed by the tests between phases
  int latency_min = 80;
  int latency_max = 160;
  int interleave = 0;          // 0 whole bursts, 1 random beat order, 2 round robin batches, 3 scripted batches
  int interleave_width = 4;
  int batch_wait = 400;
  bit shared_bus = 0;
  int ar_ready_pct = 100;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int r_valid_pct = 100;
  int b_valid_pct = 100;
  int b_latency_min = 1;
  int b_latency_max = 6;
  bit read_error [int unsigned];
  bit write_error [int unsigned];
  int partner [int unsigned];  // feature row address to its pair number, for batches of two rows
  int script [$];              // batch member for each R cycle of a scripted batch, -1 for a cycle without a beat
  int script_width = 3;
  logic [31:0] script_low = 0; // bursts below this address leave whole, ahead of any batch

  // Traffic state
  burst_t reads [$];
  int batch [$];
  logic [31:0] write_address [$];
  logic [5:0] write_id [$];
  bit [255:0] write_beats [$];
  write_response_t responses [$];
  int current = -1;
  longint unsigned script_batch [$];
  int script_step = 0;
  int unsigned scripted_batches = 0;
  longint unsigned offered = 0;
  longint unsigned order_count = 0;
  bit last_grant_write = 0;

  // Find a burst by its order number
  function automatic int find_burst(longint unsigned order);
    for (int k = 0; k < reads.size(); k++)
      if (reads[k].order == order)
        return k;
    return -1;
  endfunction

  // Pick the burst of the next R beat, or -1
  function automatic int pick_burst();
    int ready [$];
    int chosen;
    longint unsigned oldest;
    for (int k = 0; k < reads.size(); k++)
      if (reads[k].due <= cycle)
        ready.push_back(k);
    if (ready.size() == 0)
      return -1;

    case (interleave)
      1: begin
        chosen = ready[$urandom_range(((ready.size() < interleave_width) ? ready.size() : interleave_width) - 1, 0)];
        return chosen;
      end
      3: begin

        // Serve bursts outside the script whole, oldest first
        for (int k = 0; k < ready.size(); k++)
          if (reads[ready[k]].address < script_low)
            return ready[k];

        // Start a batch once enough scripted bursts are due, in issue order
        if (script_batch.size() == 0) begin
          for (int k = 0; k < reads.size() && script_batch.size() < script_width; k++)
            if (reads[k].due <= cycle)
              script_batch.push_back(reads[k].order);
          if (script_batch.size() < script_width && cycle < reads[ready[0]].due + batch_wait) begin
            script_batch.delete();
            return -1;
          end
          script_step = 0;
          scripted_batches++;
        end

        // Follow the script, then finish the batch in order
        while (script_step < script.size()) begin
          script_step++;
          if (script[script_step - 1] < 0)
            return -1;
          if (script[script_step - 1] < script_batch.size()) begin
            chosen = find_burst(script_batch[script[script_step - 1]]);
            if (chosen >= 0)
              return chosen;
          end
        end
        foreach (script_batch[k]) begin
          chosen = find_burst(script_batch[k]);
          if (chosen >= 0)
            return chosen;
        end
        script_batch.delete();
        return pick_burst();
      end
      2: begin
        if (batch.size() == 0) begin
          oldest = reads[ready[0]].due;
          for (int k = 1; k < ready.size(); k++)
            if (reads[ready[k]].due < oldest)
              oldest = reads[ready[k]].due;
          if (partner.size() > 0 && partner.exists(reads[ready[0]].address)) begin

            // Pair the oldest row with the other row of its pair
            for (int k = 1; k < ready.size() && batch.size() == 0; k++)
              if (partner.exists(reads[ready[k]].address)
                  && partner[reads[ready[k]].address] == partner[reads[ready[0]].address]) begin
                batch.push_back(ready[0]);
                batch.push_back(ready[k]);
              end
            if (batch.size() == 0 && cycle < oldest + batch_wait)
              return -1;
            if (batch.size() == 0)
              batch.push_back(ready[0]);
          end else begin
            if (ready.size() < interleave_width && cycle < oldest + batch_wait)
              return -1;
            for (int k = 0; k < ready.size() && k < interleave_width; k++)
              batch.push_back(ready[k]);
          end
          for (int k = 0; k < batch.size(); k++)
            batch[k] = int'(reads[batch[k]].order);
        end
        chosen = find_burst(longint'(unsigned'(batch[0])));
        batch.push_back(batch[0]);
        batch.pop_front();
        return chosen;
      end
      default: begin
        if (current >= 0) begin
          chosen = find_burst(longint'(unsigned'(current)));
          if (chosen >= 0)
            return chosen;
        end
        chosen = ready[0];
        for (int k = 1; k < ready.size(); k++)
          if (reads[ready[k]].due < reads[chosen].due)
            chosen = ready[k];
        current = int'(reads[chosen].order);
        return chosen;
      end
    endcase
  endfunction

  // Drop a finished burst from a round robin batch
  function automatic void leave_batch(longint unsigned order);
    for (int k = 0; k < batch.size(); k++)
      if (batch[k] == int'(order)) begin
        batch.delete(k);
        return;
      end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // Complete writes whose address and data have both arrived
  function automatic void complete_writes();
    write_response_t response;
    while (write_address.size() > 0 && write_beats.size() >= 4) begin
      for (int k = 0; k < 4; k++)
        memory_write_beat(write_address[0] + 32 * k, write_beats[k]);
      response.id = write_id[0];
      response.resp = write_error.exists(write_address[0]) ? 2'b10 : 2'b00;
      response.due = cycle + $urandom_range(b_latency_max, b_latency_min);
      responses.push_back(response);
      void'(write_address.pop_front());
      void'(write_id.pop_front());
      for (int k = 0; k < 4; k++)
        void'(write_beats.pop_front());
    end
  endfunction

  // Serve every channel
  always @(posedge clk) begin
    burst_t burst;
    int chosen;
    bit want_read, want_write, grant_read;

    if (!rst_n) begin
      reads.delete();
      batch.delete();
      script_batch.delete();
      write_address.delete();
      write_id.delete();
      write_beats.delete();
      responses.delete();
      current = -1;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      arready <= chance(ar_ready_pct);
      awready <= chance(aw_ready_pct);
      wready <= shared_bus ? 1'b0 : chance(w_ready_pct);
      rdata <= {8{$urandom}};
      rid <= 6'($urandom);
    end else begin

      // Accept read addresses
      if (arvalid && arready) begin
        burst.id = arid;
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.due = cycle + $urandom_range(latency_max, latency_min);
        burst.order = order_count;
        order_count++;
        reads.push_back(burst);
      end
      arready <= chance(ar_ready_pct);

      // Retire the R beat just taken
      if (rvalid && rready) begin
        chosen = find_burst(offered);
        reads[chosen].sent++;
        if (reads[chosen].sent == reads[chosen].beats) begin
          leave_batch(reads[chosen].order);
          if (current == int'(reads[chosen].order))
            current = -1;
          reads.delete(chosen);
        end
      end

      // Accept write addresses and data
      if (awvalid && awready) begin
        write_address.push_back(awaddr);
        write_id.push_back(awid);
      end
      if (wvalid && wready)
        write_beats.push_back(wdata);
      complete_writes();
      awready <= chance(aw_ready_pct);

      // Offer the next R beat, sharing the data bus with W when asked
      if (!rvalid || rready) begin
        want_read = chance(r_valid_pct) && (pick_ready_count() > 0);
        want_write = wvalid && !(wvalid && wready);
        if (shared_bus) begin
          want_write = wvalid;
          grant_read = want_read && (!want_write || last_grant_write);
        end else begin
          grant_read = want_read;
        end
        chosen = grant_read ? pick_burst() : -1;
        if (chosen >= 0) begin
          rvalid <= 1'b1;
          offered = reads[chosen].order;
          rid <= reads[chosen].id;
          rdata <= memory_beat(reads[chosen].address + 32 * reads[chosen].sent);
          rresp <= read_error.exists((reads[chosen].address + 32 * reads[chosen].sent) >> 5) ? 2'b10 : 2'b00;
          rlast <= reads[chosen].sent + 1 == reads[chosen].beats;
          last_grant_write <= 1'b0;
        end else begin
          rvalid <= 1'b0;
          rid <= 6'($urandom);
          rdata <= {8{$urandom}};
          rresp <= 2'($urandom);
          rlast <= 1'($urandom);
        end
        if (shared_bus) begin
          wready <= (chosen < 0);
          if (chosen < 0 && want_write)
            last_grant_write <= 1'b1;
        end else begin
          wready <= chance(w_ready_pct);
        end
      end else begin
        wready <= shared_bus ? 1'b0 : chance(w_ready_pct);
      end

      // Return write responses in order
      if (bvalid && bready)
        void'(responses.pop_front());
      if (!bvalid || bready) begin
        if (responses.size() > 0 && responses[0].due <= cycle && chance(b_valid_pct)) begin
          bvalid <= 1'b1;
          bid <= responses[0].id;
          bresp <= responses[0].resp;
        end else begin
          bvalid <= 1'b0;
          bid <= 6'($urandom);
          bresp <= 2'($urandom);
        end
      end
    end
  end

  function automatic int pick_ready_count();
    int count;
    count = 0;
    for (int k = 0; k < reads.size(); k++)
      if (reads[k].due <= cycle && reads[k].sent < reads[k].beats)
        count++;
    return count;
  endfunction

endmodule
