// Reduce tile unit testbench
`timescale 1ns/1ps
module gre_tile_tb;

  localparam int RANDOM_CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_evict = 1'b0;
  logic        in_first = 1'b0;
  logic [7:0]  in_slot = 8'd0;
  logic [1:0]  in_bank = 2'd0;
  logic [15:0] in_weight = 16'd0;
  logic [63:0] in_data = 64'd0;
  logic        ev_valid;
  logic [63:0] ev_data;
  logic [3:0]  scan_out;

  always #0.625 clk = ~clk;

  gre_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_evict  (in_evict),
    .in_first  (in_first),
    .in_slot   (in_slot),
    .in_bank   (in_bank),
    .in_weight (in_weight),
    .in_data   (in_data),
    .ev_valid  (ev_valid),
    .ev_data   (ev_data)
  );

  // Reference arithmetic, written on wide integers

  function automatic logic [31:0] ref_mul(input logic [15:0] w, input logic [15:0] x);
    int we;
    int xe;
    int e;
    int m;
    int msb;
    logic s;
    logic w_zero;
    logic x_zero;
    logic w_inf;
    logic x_inf;
    we = int'(w[14:7]);
    xe = int'(x[14:7]);
    s = w[15] ^ x[15];
    w_zero = (we == 0);
    x_zero = (xe == 0);
    w_inf = (we == 255) && (w[6:0] == 0);
    x_inf = (xe == 255) && (x[6:0] == 0);
    if ((we == 255 && w[6:0] != 0) || (xe == 255 && x[6:0] != 0)) return 32'h7FC00000;
    if ((w_inf && x_zero) || (x_inf && w_zero)) return 32'h7FC00000;
    if (w_inf || x_inf) return {s, 8'hFF, 23'd0};
    if (w_zero || x_zero) return {s, 31'd0};
    m = (128 + int'(w[6:0])) * (128 + int'(x[6:0]));
    msb = (m >= 32768) ? 15 : 14;
    e = msb + we + xe - 141;
    if (e >= 255) return {s, 8'hFF, 23'd0};
    if (e <= 0) return {s, 31'd0};
    return {s, 8'(e), 23'((m << (23 - msb)) & 32'h7FFFFF)};
  endfunction

  function automatic logic [31:0] ref_add(input logic [31:0] a, input logic [31:0] b);
    int ea;
    int eb;
    int d;
    int emin;
    int p;
    int e;
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;
    logic signed [131:0] x;
    logic signed [131:0] y;
    logic signed [131:0] r;
    logic [131:0] mag;
    logic [131:0] kept;
    logic [131:0] rest;
    logic [131:0] half;
    logic rs;
    ea = int'(a[30:23]);
    eb = int'(b[30:23]);
    a_nan = (ea == 255) && (a[22:0] != 0);
    b_nan = (eb == 255) && (b[22:0] != 0);
    a_inf = (ea == 255) && (a[22:0] == 0);
    b_inf = (eb == 255) && (b[22:0] == 0);
    if (a_nan || b_nan) return 32'h7FC00000;
    if (a_inf && b_inf) return (a[31] == b[31]) ? a : 32'h7FC00000;
    if (a_inf) return a;
    if (b_inf) return b;
    if (ea == 0 && eb == 0) return {a[31] & b[31], 31'd0};
    if (ea == 0) return b;
    if (eb == 0) return a;
    d = (ea > eb) ? ea - eb : eb - ea;
    if (d > 60) d = 60;
    x = 132'({1'b1, a[22:0]});
    y = 132'({1'b1, b[22:0]});
    if (ea >= eb) begin
      x = x <<< d;
      emin = ea - d;
    end else begin
      y = y <<< d;
      emin = eb - d;
    end
    if (a[31]) x = -x;
    if (b[31]) y = -y;
    r = x + y;
    if (r == 0) return 32'd0;
    rs = r < 0;
    mag = rs ? 132'(-r) : 132'(r);
    p = 0;
    for (int i = 0; i < 132; i++) if (mag[i]) p = i;
    if (p > 23) begin
      kept = mag >> (p - 23);
      rest = mag & ((132'd1 << (p - 23)) - 1);
      half = 132'd1 << (p - 24);
      if (rest > half || (rest == half && kept[0])) kept = kept + 1;
    end else begin
      kept = mag << (23 - p);
    end
    e = p - 23 + emin;
    if (kept[24]) begin
      kept = kept >> 1;
      e = e + 1;
    end
    if (e >= 255) return {rs, 8'hFF, 23'd0};
    if (e <= 0) return {rs, 31'd0};
    return {rs, 8'(e), kept[22:0]};
  endfunction

  function automatic logic [15:0] ref_round(input logic [31:0] a);
    logic [16:0] t;
    if (a[30:23] == 8'hFF && a[22:0] != 0) return 16'h7FC0;
    t = {1'b0, a[31:16]};
    if (a[15] && (a[14:0] != 0 || a[16])) t = t + 1;
    return t[15:0];
  endfunction

  // Model state: four FP32 sums per bank word and the first-touch bits
  logic [127:0] acc [4][256];
  bit           touched [4][256];

  // Expected bank writes by cycle: bank, slot and the four FP32 sums
  logic [137:0] expect_write [int];
  int           write_checks = 0;

  // Expected eviction results by the cycle they appear
  logic [63:0]  expect_data [int];
  int           cycle = 0;
  int           checks = 0;
  int           errors = 0;
  int           evictions = 0;
  int           features = 0;
  int           bypass_hits = 0;
  int           specials_seen = 0;
  int           finite_lanes = 0;

  // Bank history for the schedule rules
  int           last_bank [int];
  int           last_slot [int];
  bit           last_feature [int];

  function automatic bit allowed(input int bank);
    if (last_bank.exists(cycle - 1) && last_bank[cycle - 1] == bank) return 1'b0;
    if (last_bank.exists(cycle - 3) && last_bank[cycle - 3] == bank && last_feature[cycle - 3]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic idle();
    in_valid = 1'b0;
    in_evict = 1'b0;
    in_first = 1'b0;
    in_slot = 8'($urandom);
    in_bank = 2'($urandom);
    in_weight = 16'($urandom);
    in_data = {$urandom, $urandom};
  endtask

  task automatic issue_feature(input int bank, input int slot, input logic [15:0] w, input logic [63:0] x);
    logic [31:0] p;
    logic [31:0] s;
    logic [127:0] word;
    word = acc[bank][slot];
    if (last_bank.exists(cycle - 2) && last_bank[cycle - 2] == bank && last_slot[cycle - 2] == slot && last_feature[cycle - 2]) bypass_hits++;
    for (int j = 0; j < 4; j++) begin
      p = ref_mul(w, x[16*j +: 16]);
      if (!touched[bank][slot]) begin
        s = p;
      end else begin
        s = ref_add(p, word[32*j +: 32]);
      end
      if (s[30:23] == 8'hFF || s[30:0] == 0) specials_seen++;
      word[32*j +: 32] = s;
    end
    in_valid = 1'b1;
    in_evict = 1'b0;
    in_first = !touched[bank][slot];
    in_slot = 8'(slot);
    in_bank = 2'(bank);
    in_weight = w;
    in_data = x;
    acc[bank][slot] = word;
    touched[bank][slot] = 1'b1;
    expect_write[cycle + 5] = {2'(bank), 8'(slot), word};
    last_bank[cycle] = bank;
    last_slot[cycle] = slot;
    last_feature[cycle] = 1'b1;
    features++;
  endtask

  task automatic issue_evict(input int bank, input int slot, input bit release_slot);
    logic [63:0] half;
    for (int j = 0; j < 4; j++) begin
      half[16*j +: 16] = touched[bank][slot] ? ref_round(acc[bank][slot][32*j +: 32]) : 16'h0000;
      if (half[16*j+7 +: 8] != 8'h00 && half[16*j+7 +: 8] != 8'hFF) finite_lanes++;
    end
    if (last_bank.exists(cycle - 2) && last_bank[cycle - 2] == bank && last_slot[cycle - 2] == slot && last_feature[cycle - 2]) bypass_hits++;
    in_valid = 1'b1;
    in_evict = 1'b1;
    in_first = !touched[bank][slot];
    in_slot = 8'(slot);
    in_bank = 2'(bank);
    in_weight = 16'($urandom);
    in_data = {$urandom, $urandom};
    expect_data[cycle + 6] = half;
    if (release_slot) touched[bank][slot] = 1'b0;
    last_bank[cycle] = bank;
    last_slot[cycle] = slot;
    last_feature[cycle] = 1'b0;
    evictions++;
  endtask

  // Check the bank write pins in the current cycle, at full FP32 precision
  task automatic check_writes();
    logic [3:0] write_enable;
    logic [7:0] address [4];
    write_enable = {dut.u_bank3.wr_en, dut.u_bank2.wr_en, dut.u_bank1.wr_en, dut.u_bank0.wr_en};
    address[0] = dut.u_bank0.addr;
    address[1] = dut.u_bank1.addr;
    address[2] = dut.u_bank2.addr;
    address[3] = dut.u_bank3.addr;
    if (expect_write.exists(cycle)) begin
      write_checks++;
      if (write_enable !== (4'b0001 << expect_write[cycle][137:136])
          || address[expect_write[cycle][137:136]] !== expect_write[cycle][135:128]
          || dut.u_bank0.wdata !== expect_write[cycle][127:0]) begin
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: bank write %b address %h data %h, expected bank %0d slot %h data %h",
                                  cycle, write_enable, address[expect_write[cycle][137:136]], dut.u_bank0.wdata,
                                  expect_write[cycle][137:136], expect_write[cycle][135:128], expect_write[cycle][127:0]);
      end
      expect_write.delete(cycle);
    end else if (write_enable !== 4'b0000) begin
      errors++;
      if (errors < 20) $display("ERROR cycle %0d: unexpected bank write %b", cycle, write_enable);
    end
  endtask

  // Check the eviction port in the current cycle
  task automatic check_outputs();
    check_writes();
    if (expect_data.exists(cycle)) begin
      checks++;
      if (ev_valid !== 1'b1 || ev_data !== expect_data[cycle]) begin
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: ev_valid %b ev_data %h, expected %h", cycle, ev_valid, ev_data, expect_data[cycle]);
      end
      expect_data.delete(cycle);
    end else if (ev_valid !== 1'b0) begin
      errors++;
      if (errors < 20) $display("ERROR cycle %0d: unexpected ev_valid %b", cycle, ev_valid);
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    check_outputs();
    idle();
    if (last_bank.exists(cycle - 8)) begin
      last_bank.delete(cycle - 8);
      last_slot.delete(cycle - 8);
      last_feature.delete(cycle - 8);
    end
  endtask

  // Operand generators

  function automatic logic [15:0] extreme_bf16();
    logic [15:0] table_values [20] = '{16'h0000, 16'h8000, 16'h0001, 16'h8040, 16'h0080, 16'h0081,
                                       16'h7F7F, 16'hFF7F, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81,
                                       16'hFFFF, 16'h3F80, 16'hBF80, 16'h7F00, 16'h0100, 16'h1F80,
                                       16'h5F80, 16'h20FF};
    return table_values[$urandom_range(19)];
  endfunction

  function automatic logic [15:0] near_bf16(input int center, input int spread);
    int e;
    e = center + $urandom_range(2 * spread) - spread;
    if (e < 1) e = 1;
    if (e > 254) e = 254;
    return {1'($urandom), 8'(e), 7'($urandom)};
  endfunction

  function automatic logic [15:0] random_bf16(input int mode);
    int pick;
    pick = $urandom_range(99);
    if (mode == 2) begin
      if (pick < 60) return near_bf16(127, 2);
      if (pick < 75) return near_bf16(1, 3);
      if (pick < 90) return near_bf16(254, 3);
      return extreme_bf16();
    end
    if (mode == 1) begin
      if (pick < 35) return near_bf16(1, 3);
      if (pick < 70) return near_bf16(254, 3);
      if (pick < 90) return near_bf16(127, 2);
      return extreme_bf16();
    end
    if (pick < 60) return near_bf16(127, 6);
    if (pick < 72) return 16'($urandom);
    if (pick < 75) return extreme_bf16();
    return near_bf16(127, 40);
  endfunction

  function automatic logic [63:0] random_row(input int mode);
    logic [63:0] r;
    for (int j = 0; j < 4; j++) r[16*j +: 16] = random_bf16(mode == 1 ? 2 : mode);
    return r;
  endfunction

  // Directed sequences

  task automatic directed();
    logic [63:0] row;
    $display("directed: first touch, distance 2 and 4, eviction bypass");
    row = {16'h3F80, 16'h4000, 16'hBF80, 16'h3F00};
    issue_feature(0, 5, 16'h3F80, row);
    step();
    step();
    issue_feature(0, 5, 16'h4000, row);
    step();
    step();
    step();
    step();
    issue_feature(0, 5, 16'hC040, row);
    step();
    step();
    issue_evict(0, 5, 1'b1);
    step();
    step();
    issue_feature(0, 5, 16'h3F80, row);
    step();
    step();
    step();
    step();
    issue_evict(0, 5, 1'b1);
    for (int k = 0; k < 8; k++) step();

    $display("directed: untouched words evicted as +0");
    for (int b = 0; b < 4; b++) begin
      issue_evict(b, 200 + b, 1'b1);
      step();
    end
    for (int k = 0; k < 8; k++) step();

    $display("directed: exact cancellation, signed zeros, inf and NaN sums");
    issue_feature(1, 9, 16'h3FC0, {16'h4321, 16'hC321, 16'h0000, 16'h8000});
    step();
    step();
    issue_feature(1, 9, 16'hBFC0, {16'h4321, 16'hC321, 16'h8000, 16'h8000});
    step();
    step();
    issue_evict(1, 9, 1'b1);
    step();
    step();
    issue_feature(1, 9, 16'h8000, {16'h8000, 16'h0000, 16'h7F80, 16'h3F80});
    step();
    step();
    issue_feature(1, 9, 16'h3F80, {16'h8000, 16'h8000, 16'h3F80, 16'hFF80});
    step();
    step();
    issue_feature(1, 9, 16'h7F80, {16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80});
    step();
    step();
    issue_feature(1, 9, 16'hFF80, {16'h3F80, 16'h0000, 16'h7FC1, 16'h3F80});
    step();
    step();
    issue_evict(1, 9, 1'b1);
    for (int k = 0; k < 8; k++) step();

    $display("directed: product range ends");
    issue_feature(2, 17, 16'h7F00, {16'h7F00, 16'h0080, 16'h5F80, 16'h2000});
    step();
    step();
    issue_evict(2, 17, 1'b1);
    step();
    step();
    issue_feature(2, 18, 16'h0080, {16'h0080, 16'h3F80, 16'h3FFF, 16'h4000});
    step();
    step();
    issue_evict(2, 18, 1'b1);
    step();
    step();
    issue_feature(2, 19, 16'h7F7F, {16'h3F80, 16'h4000, 16'h3FFF, 16'h3F81});
    step();
    step();
    issue_feature(2, 19, 16'h7F7F, {16'h3F80, 16'h3F80, 16'hBFFF, 16'h3F81});
    step();
    step();
    issue_evict(2, 19, 1'b1);
    for (int k = 0; k < 8; k++) step();

    $display("directed: sums below the smallest normal value");
    issue_feature(3, 30, 16'h0100, {16'h3F81, 16'h3F80, 16'h3FC0, 16'h4000});
    step();
    step();
    issue_feature(3, 30, 16'h8100, {16'h3F80, 16'h3F81, 16'h3FBF, 16'h3FFF});
    step();
    step();
    issue_evict(3, 30, 1'b1);
    step();
    step();
    issue_feature(3, 31, 16'h0100, {16'h3FC0, 16'h3FC0, 16'h3F80, 16'h3F90});
    step();
    step();
    issue_feature(3, 31, 16'h8100, {16'h3FA0, 16'h3FB0, 16'h3F81, 16'h3F80});
    step();
    step();
    issue_evict(3, 31, 1'b1);
    step();
    step();
    issue_feature(3, 32, 16'h0080, {16'h3FC0, 16'h3FE0, 16'h3F80, 16'h4000});
    step();
    step();
    issue_feature(3, 32, 16'h8080, {16'h3F80, 16'h3F80, 16'h3F80, 16'h3FFF});
    step();
    step();
    issue_evict(3, 32, 1'b1);
    for (int k = 0; k < 8; k++) step();
  endtask

  // Random traffic on a few hot words so that bypass and reuse are frequent
  task automatic random_traffic(input int cycles, input int mode, input int hot_slots);
    int bank;
    int slot;
    int pick;
    int back;
    for (int k = 0; k < cycles; k++) begin
      pick = $urandom_range(99);
      back = 0;
      if (pick < 30) back = 2;
      else if (pick < 40) back = 4;
      if (back != 0 && last_bank.exists(cycle - back) && allowed(last_bank[cycle - back])) begin
        bank = last_bank[cycle - back];
        slot = last_slot[cycle - back];
      end else begin
        bank = $urandom_range(3);
        slot = ($urandom_range(9) == 0) ? $urandom_range(255) : $urandom_range(hot_slots - 1);
      end
      if ($urandom_range(99) < 15 || !allowed(bank)) begin
        step();
        continue;
      end
      if ($urandom_range(99) < 18) begin
        issue_evict(bank, slot, $urandom_range(1));
      end else begin
        issue_feature(bank, slot, random_bf16(mode), random_row(mode));
      end
      step();
    end
    for (int k = 0; k < 8; k++) step();
  endtask

  initial begin
    for (int b = 0; b < 4; b++) for (int s = 0; s < 256; s++) touched[b][s] = 1'b0;
    idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    step();
    directed();
    $display("directed: %0d checks, %0d errors", checks, errors);
    $display("random: normal and mixed operands, %0d cycles", RANDOM_CYCLES);
    random_traffic(RANDOM_CYCLES, 0, 6);
    $display("random: %0d checks, %0d errors", checks, errors);
    $display("random: operands at the exponent range ends, %0d cycles", RANDOM_CYCLES / 4);
    random_traffic(RANDOM_CYCLES / 4, 1, 6);
    $display("random: wide slot spread, %0d cycles", RANDOM_CYCLES / 4);
    random_traffic(RANDOM_CYCLES / 4, 0, 256);
    $display("features %0d, evictions %0d, bypass commands %0d", features, evictions, bypass_hits);
    $display("lane sums infinite, NaN or zero %0d, evicted lanes finite and nonzero %0d", specials_seen, finite_lanes);
    if (expect_data.num() != 0 || expect_write.num() != 0) begin
      errors++;
      $display("ERROR %0d expected evictions never seen", expect_data.num());
    end
    $display("eviction checks %0d, bank write checks %0d, errors %0d", checks, write_checks, errors);
    if (errors == 0) $display("TILE TEST PASS");
    else $display("TILE TEST FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("TILE TEST FAIL: watchdog");
    $finish;
  end

endmodule
