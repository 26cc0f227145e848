// Testbench package
package gre_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam logic [31:0] ID_VALUE = 32'h4752_4501;
  localparam logic [31:0] NAN32 = 32'h7FC0_0000;
  localparam logic [15:0] NAN16 = 16'h7FC0;

  // Register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ROWPTR_BASE = 8'h01;
  localparam logic [7:0] REG_INDEX_BASE = 8'h02;
  localparam logic [7:0] REG_WEIGHT_BASE = 8'h03;
  localparam logic [7:0] REG_FEATURE_BASE = 8'h04;
  localparam logic [7:0] REG_OUTPUT_BASE = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ROWS = 8'h09;
  localparam logic [7:0] REG_JOB_LOG = 8'h10;
  localparam int JOB_LOG_ENTRIES = 8;

  // Opcodes and status codes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_JOB = 4'd3;
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_REGISTER = 4'd1;
  localparam logic [3:0] ST_ALIGN = 4'd2;
  localparam logic [3:0] ST_PACKET = 4'd3;
  localparam logic [3:0] ST_READ_ERROR = 4'd5;
  localparam logic [3:0] ST_WRITE_ERROR = 4'd6;
  localparam logic [3:0] ST_ROWPTR = 4'd7;

  // Vector file sizes
  localparam int MUL_COUNT = 4096;
  localparam int ADD_COUNT = 4096;
  localparam int ADD_BF16_COUNT = 1024;
  localparam int MAC_COUNT = 2048;
  localparam int ROUND_COUNT = 2048;
  localparam int CHAIN_GROUPS = 32;
  localparam int CHAIN_EDGES = 6;
  localparam int CHAIN_WORDS = CHAIN_GROUPS * 65;

  // Job descriptor, as copied when its packet is sent
  typedef struct {
    logic [7:0]  tag;
    logic [31:0] rowptr_base;
    logic [31:0] index_base;
    logic [31:0] weight_base;
    logic [31:0] feature_base;
    logic [31:0] output_base;
    logic [31:0] first;
    logic [31:0] count;
  } job_t;

  // Outcome of a job at the AXI4 port
  typedef struct {
    bit [15:0]       statuses;
    logic [31:0]     rows;
    realtime         last_b_time;
    realtime         first_ar_time;
    longint unsigned first_ar_cycle;
  } result_t;

  // Shared run state
  int unsigned errors = 0;
  longint unsigned cycle = 0;
  bit powered_up = 0;
  bit [255:0] memory [int unsigned];

  function automatic void fail(string text);
    errors++;
    $display("[%0t] ERROR %s", $realtime, text);
    if (errors >= 40) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // Memory, keyed by beat address (byte address bits 31:5)

  function automatic bit [255:0] memory_beat(logic [31:0] address);
    logic [26:0] key;
    key = address[31:5];
    if (memory.exists(key))
      return memory[key];
    return {8{address ^ 32'h5A5A_0F0F}};
  endfunction

  function automatic void memory_write_beat(logic [31:0] address, bit [255:0] data);
    memory[address[31:5]] = data;
  endfunction

  function automatic void memory_write32(logic [31:0] address, logic [31:0] value);
    bit [255:0] beat;
    beat = memory_beat(address);
    beat[address[4:2]*32 +: 32] = value;
    memory[address[31:5]] = beat;
  endfunction

  function automatic logic [31:0] memory_read32(logic [31:0] address);
    bit [255:0] beat;
    beat = memory_beat(address);
    return beat[address[4:2]*32 +: 32];
  endfunction

  function automatic void memory_write16(logic [31:0] address, logic [15:0] value);
    bit [255:0] beat;
    beat = memory_beat(address);
    beat[address[4:1]*16 +: 16] = value;
    memory[address[31:5]] = beat;
  endfunction

  function automatic logic [15:0] memory_read16(logic [31:0] address);
    bit [255:0] beat;
    beat = memory_beat(address);
    return beat[address[4:1]*16 +: 16];
  endfunction

  // Arithmetic

  function automatic bit is_nan32(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit is_inf32(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  // Product of two BF16 values, exact in FP32
  function automatic logic [31:0] bf16_mul(logic [15:0] a, logic [15:0] b);
    logic sign;
    logic a_zero, b_zero, a_inf, b_inf;
    logic [15:0] product;
    logic [9:0] exponent;
    logic [22:0] fraction;
    sign = a[15] ^ b[15];
    a_zero = a[14:7] == 0;
    b_zero = b[14:7] == 0;
    a_inf = a[14:7] == 8'hFF && a[6:0] == 0;
    b_inf = b[14:7] == 8'hFF && b[6:0] == 0;
    if ((a[14:7] == 8'hFF && a[6:0] != 0) || (b[14:7] == 8'hFF && b[6:0] != 0))
      return NAN32;
    if ((a_inf && b_zero) || (b_inf && a_zero))
      return NAN32;
    if (a_inf || b_inf)
      return {sign, 8'hFF, 23'd0};
    if (a_zero || b_zero)
      return {sign, 31'd0};

    // Keep two more exponent bits than FP32 so both range ends are seen
    product = {1'b1, a[6:0]} * {1'b1, b[6:0]};
    exponent = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
    if (product[15]) begin
      exponent = exponent + 10'd1;
      fraction = {product[14:0], 8'd0};
    end else begin
      fraction = {product[13:0], 9'd0};
    end
    if (exponent[9] || exponent == 0)
      return {sign, 31'd0};
    if (exponent >= 10'd255)
      return {sign, 8'hFF, 23'd0};
    return {sign, exponent[7:0], fraction};
  endfunction

  // FP32 sum, round to nearest even, results below normal flushed
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] larger, smaller;
    logic [26:0] larger_mantissa, smaller_mantissa;
    logic [27:0] sum;
    logic [9:0] exponent;
    logic [7:0] distance;
    logic sticky, sign;
    logic [23:0] rounded;
    if (is_nan32(a) || is_nan32(b))
      return NAN32;
    if (is_inf32(a) && is_inf32(b))
      return (a[31] == b[31]) ? a : NAN32;
    if (is_inf32(a))
      return a;
    if (is_inf32(b))
      return b;
    if (a[30:23] == 0 && b[30:23] == 0)
      return {a[31] & b[31], 31'd0};
    if (a[30:23] == 0)
      return b;
    if (b[30:23] == 0)
      return a;

    // Order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    sign = larger[31];

    // Align with guard, round and sticky bits
    larger_mantissa = {1'b1, larger[22:0], 3'b000};
    smaller_mantissa = {1'b1, smaller[22:0], 3'b000};
    distance = larger[30:23] - smaller[30:23];
    sticky = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 27; k++) begin
      if (k < distance) begin
        sticky = sticky | smaller_mantissa[0];
        smaller_mantissa = smaller_mantissa >> 1;
      end
    end
    smaller_mantissa[0] = smaller_mantissa[0] | sticky;
    exponent = {2'b00, larger[30:23]};

    if (larger[31] == smaller[31])
      sum = {1'b0, larger_mantissa} + {1'b0, smaller_mantissa};
    else
      sum = {1'b0, larger_mantissa} - {1'b0, smaller_mantissa};
    if (sum == 0)
      return 32'h0000_0000;

    // Normalize to a leading one at bit 26
    if (sum[27]) begin
      sum = {1'b0, sum[27:2], sum[1] | sum[0]};
      exponent = exponent + 1;
    end else begin
      while (!sum[26]) begin
        sum = sum << 1;
        exponent = exponent - 1;
      end
    end

    // Round on guard, round and sticky
    rounded = sum[26:3];
    if (sum[2] && (sum[1] || sum[0] || sum[3])) begin
      if (rounded == 24'hFF_FFFF) begin
        rounded = 24'h80_0000;
        exponent = exponent + 1;
      end else begin
        rounded = rounded + 1;
      end
    end
    if (exponent[9] || exponent == 0)
      return {sign, 31'd0};
    if (exponent >= 10'd255)
      return {sign, 8'hFF, 23'd0};
    return {sign, exponent[7:0], rounded[22:0]};
  endfunction

  // Eviction to BF16, ties to even
  function automatic logic [15:0] fp32_to_bf16(logic [31:0] value);
    logic [16:0] upper;
    if (is_nan32(value))
      return NAN16;
    upper = {1'b0, value[31:16]};
    if (value[15:0] > 16'h8000 || (value[15:0] == 16'h8000 && value[16]))
      upper = upper + 1;
    return upper[15:0];
  endfunction

  // Vector self-check

  bit [79:0] mul_vectors [0:MUL_COUNT];
  bit [95:0] add_vectors [0:ADD_COUNT];
  bit [95:0] mac_vectors [0:MAC_COUNT];
  bit [47:0] round_vectors [0:ROUND_COUNT];
  bit [111:0] chain_vectors [0:CHAIN_WORDS];

  function automatic void load_vectors();
    $readmemh("tests/cases/arith_mul.hex", mul_vectors);
    $readmemh("tests/cases/arith_add.hex", add_vectors);
    $readmemh("tests/cases/arith_mac.hex", mac_vectors);
    $readmemh("tests/cases/arith_round.hex", round_vectors);
    $readmemh("tests/cases/arith_chain.hex", chain_vectors);
    if (mul_vectors[0] != MUL_COUNT || add_vectors[0] != ADD_COUNT
        || mac_vectors[0] != MAC_COUNT || round_vectors[0] != ROUND_COUNT || chain_vectors[0] != CHAIN_WORDS)
      fail("vector files missing or of the wrong length (tests/cases/arith_*.hex)");
  endfunction

  // Chain weight k of group g, and element k and result of one column
  function automatic logic [15:0] chain_weight(int group, int k);
    return chain_vectors[1 + 65 * group][16 * (6 - k) +: 16];
  endfunction

  function automatic logic [15:0] chain_element(int group, int column, int k);
    return chain_vectors[2 + 65 * group + column][16 * (6 - k) +: 16];
  endfunction

  function automatic logic [15:0] chain_result(int group, int column);
    return chain_vectors[2 + 65 * group + column][15:0];
  endfunction

  function automatic void check_arithmetic();
    int mismatches;
    logic [31:0] product, sum;
    logic [15:0] rounded;
    mismatches = 0;
    load_vectors();

    // Check products and their eviction
    for (int k = 1; k <= MUL_COUNT; k++) begin
      product = bf16_mul(mul_vectors[k][79:64], mul_vectors[k][63:48]);
      rounded = fp32_to_bf16(product);
      if (product != mul_vectors[k][47:16] || rounded != mul_vectors[k][15:0]) begin
        mismatches++;
        if (mismatches < 8)
          fail($sformatf("mul vector %0d: %h x %h gives %h/%h, model %h/%h", k,
                         mul_vectors[k][79:64], mul_vectors[k][63:48], product, rounded,
                         mul_vectors[k][47:16], mul_vectors[k][15:0]));
      end
    end

    // Check sums
    for (int k = 1; k <= ADD_COUNT; k++) begin
      sum = fp32_add(add_vectors[k][95:64], add_vectors[k][63:32]);
      if (sum != add_vectors[k][31:0]) begin
        mismatches++;
        if (mismatches < 8)
          fail($sformatf("add vector %0d: %h + %h gives %h, model %h", k,
                         add_vectors[k][95:64], add_vectors[k][63:32], sum, add_vectors[k][31:0]));
      end
    end

    // Check multiply-add
    for (int k = 1; k <= MAC_COUNT; k++) begin
      sum = fp32_add(mac_vectors[k][63:32], bf16_mul(mac_vectors[k][95:80], mac_vectors[k][79:64]));
      if (sum != mac_vectors[k][31:0]) begin
        mismatches++;
        if (mismatches < 8)
          fail($sformatf("mac vector %0d: %h + %h x %h gives %h, model %h", k, mac_vectors[k][63:32],
                         mac_vectors[k][95:80], mac_vectors[k][79:64], sum, mac_vectors[k][31:0]));
      end
    end

    // Check eviction rounding
    for (int k = 1; k <= ROUND_COUNT; k++) begin
      rounded = fp32_to_bf16(round_vectors[k][47:16]);
      if (rounded != round_vectors[k][15:0]) begin
        mismatches++;
        if (mismatches < 8)
          fail($sformatf("round vector %0d: %h gives %h, model %h", k, round_vectors[k][47:16],
                         rounded, round_vectors[k][15:0]));
      end
    end

    // Check accumulation chains, in edge order
    for (int g = 0; g < CHAIN_GROUPS; g++)
      for (int c = 0; c < 64; c++) begin
        sum = bf16_mul(chain_weight(g, 0), chain_element(g, c, 0));
        for (int k = 1; k < CHAIN_EDGES; k++)
          sum = fp32_add(sum, bf16_mul(chain_weight(g, k), chain_element(g, c, k)));
        rounded = fp32_to_bf16(sum);
        if (rounded != chain_result(g, c)) begin
          mismatches++;
          if (mismatches < 8)
            fail($sformatf("chain group %0d column %0d gives %h, model %h", g, c, rounded, chain_result(g, c)));
        end
      end
    note($sformatf("arithmetic self-check: %0d vectors, %0d mismatches",
                   MUL_COUNT + ADD_COUNT + MAC_COUNT + ROUND_COUNT + 64 * CHAIN_GROUPS, mismatches));
  endfunction

  // Random time from 0 to span, in steps of 1 ps
  function automatic real random_ns(real span);
    return real'($urandom_range(int'(span * 1000.0), 0)) / 1000.0;
  endfunction

  // Random BF16 values of moderate size
  function automatic logic [15:0] random_bf16(int low_exponent, int high_exponent);
    logic [15:0] value;
    value[15] = $urandom_range(1, 0);
    value[14:7] = $urandom_range(high_exponent, low_exponent);
    value[6:0] = $urandom_range(127, 0);
    return value;
  endfunction

endpackage
