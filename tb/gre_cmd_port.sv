// Command and response stream driver
module gre_cmd_port
  import gre_tb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        rst_n,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,

  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [63:0] data;
    realtime     arrival;
  } response_t;

  // Settings
  int valid_pct = 100;
  int ready_pct = 100;
  bit hold_ready_low = 0;
  bit flush_on_fab_reset = 1;

  // Traffic state
  logic [63:0] words [$];
  response_t responses [$];
  int unsigned accepted = 0;
  realtime last_accept_time = 0;
  bit rst_before = 0;
  bit fab_rst_before = 0;
  bit rsp_waiting = 0;
  logic [63:0] rsp_held;

  function automatic void send(logic [63:0] word);
    words.push_back(word);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic bit drained();
    return words.size() == 0 && !cmd_valid;
  endfunction

  // Take a response by tag, or return 0
  function automatic bit take(logic [7:0] tag, output logic [63:0] data, output realtime arrival);
    for (int k = 0; k < responses.size(); k++)
      if (responses[k].data[55:48] == tag) begin
        data = responses[k].data;
        arrival = responses[k].arrival;
        responses.delete(k);
        return 1;
      end
    return 0;
  endfunction

  initial begin
    cmd_valid = 0;
    cmd_data = 0;
    rsp_ready = 0;
  end

  always @(posedge fab_clk) begin

    // Nothing is taken while a reset has been seen for a full cycle
    if (powered_up && ((rst_before && !rst_n) || (fab_rst_before && !fab_rst_n))) begin
      if (cmd_ready)
        fail($sformatf("cmd_ready high in reset (rst_n %b, fab_rst_n %b)", rst_n, fab_rst_n));
      if (rsp_valid)
        fail($sformatf("rsp_valid high in reset (rst_n %b, fab_rst_n %b)", rst_n, fab_rst_n));
    end

    // Response held until taken
    if (rsp_waiting && fab_rst_n && rst_n && (!rsp_valid || rsp_data != rsp_held))
      fail($sformatf("rsp changed before rsp_ready: was %h, now valid %b %h", rsp_held, rsp_valid, rsp_data));

    if (!fab_rst_n && flush_on_fab_reset) begin
      words.delete();
      cmd_valid <= 1'b0;
      rsp_ready <= 1'b0;
      rsp_waiting = 0;
    end else begin

      // Command words
      if (cmd_valid && cmd_ready) begin
        void'(words.pop_front());
        accepted++;
        last_accept_time = $realtime;
      end
      if (!cmd_valid || cmd_ready) begin
        if (words.size() > 0 && chance(valid_pct)) begin
          cmd_valid <= 1'b1;
          cmd_data <= words[0];
        end else begin
          cmd_valid <= 1'b0;
          cmd_data <= {$urandom, $urandom};
        end
      end

      // Responses
      if (rsp_valid && rsp_ready) begin
        response_t response;
        response.data = rsp_data;
        response.arrival = $realtime;
        responses.push_back(response);
        note($sformatf("response %h", rsp_data));
      end
      rsp_waiting = rsp_valid && !rsp_ready;
      rsp_held = rsp_data;
      rsp_ready <= !hold_ready_low && chance(ready_pct);
    end
    rst_before = !rst_n;
    fab_rst_before = !fab_rst_n;
  end

endmodule
