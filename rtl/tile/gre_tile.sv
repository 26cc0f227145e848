// Reduce tile
module gre_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  input  logic        in_evict,
  input  logic        in_first,
  input  logic [7:0]  in_slot,
  input  logic [1:0]  in_bank,
  input  logic [15:0] in_weight,
  input  logic [63:0] in_data,
  output logic        ev_valid,
  output logic [63:0] ev_data
);

  localparam int LANES = 4;

  logic          s1_valid;
  logic          s1_evict;
  logic          s1_first;
  logic [7:0]    s1_slot;
  logic [1:0]    s1_bank;
  logic [15:0]   s1_weight;
  logic [63:0]   s1_data;
  logic          s2_valid;
  logic          s2_evict;
  logic          s2_first;
  logic [7:0]    s2_slot;
  logic [1:0]    s2_bank;
  logic          s3_valid;
  logic          s3_evict;
  logic [7:0]    s3_slot;
  logic [1:0]    s3_bank;
  logic [3:0]    s3_select_bank;
  logic          s3_select_bypass;
  logic          s3_force_negative;
  logic          s4_valid;
  logic          s4_evict;
  logic [7:0]    s4_slot;
  logic [1:0]    s4_bank;
  logic          s5_valid;
  logic          s5_evict;
  logic [7:0]    s5_slot;
  logic [3:0]    s5_write;
  logic          bypass;
  logic          read_needed;
  logic [3:0]    read_enable;
  logic [7:0]    bank_address [4];
  logic [127:0]  bank_rdata [4];
  logic [127:0]  write_data;
  logic [63:0]   evict_rounded;
  logic [63:0]   evict4_data;
  logic [63:0]   evict5_data;

  assign scan_out = 4'd0;

  // Cycle 1: port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_evict <= in_evict;
      s1_first <= in_first;
      s1_slot <= in_slot;
      s1_bank <= in_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~in_evict) begin
      s1_weight <= in_weight;
      s1_data <= in_data;
    end
  end

  // Cycle 2: bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_evict <= s1_evict;
      s2_first <= s1_first;
      s2_slot <= s1_slot;
      s2_bank <= s1_bank;
    end
  end

  // Take the sum of a feature beat two cycles ahead on the same word, whose
  // bank write lands only after this read
  assign bypass = s4_valid & ~s4_evict & (s4_slot == s2_slot) & (s4_bank == s2_bank);
  assign read_needed = s2_valid & ~s2_first & ~bypass;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_enable[b] = read_needed & (s2_bank == 2'(b));
    end
  end

  // Cycle 3: source select for the adders and the eviction rounding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_evict <= s2_evict;
      s3_slot <= s2_slot;
      s3_bank <= s2_bank;
      s3_select_bank <= read_enable;
      s3_select_bypass <= bypass & ~s2_first;
      s3_force_negative <= s2_first & ~s2_evict;
    end
  end

  // Cycle 4: second adder stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_evict <= s3_evict;
      s4_slot <= s3_slot;
      s4_bank <= s3_bank;
    end
  end

  // Cycle 5: bank write of the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_write <= 4'd0;
    end else begin
      s5_valid <= s4_valid;
      for (int b = 0; b < 4; b++) begin
        s5_write[b] <= s4_valid & ~s4_evict & (s4_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_evict <= s4_evict;
      s5_slot <= s4_slot;
    end
  end

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    gre_tile_lane u_lane (
      .clk            (clk),
      .product_enable (s1_valid & ~s1_evict),
      .operand_enable (s2_valid & ~s2_evict),
      .align_enable   (s3_valid & ~s3_evict),
      .result_enable  (s4_valid & ~s4_evict),
      .weight         (s1_weight),
      .element        (s1_data[16*j +: 16]),
      .bank_word0     (bank_rdata[0][32*j +: 32]),
      .bank_word1     (bank_rdata[1][32*j +: 32]),
      .bank_word2     (bank_rdata[2][32*j +: 32]),
      .bank_word3     (bank_rdata[3][32*j +: 32]),
      .select_bank    (s3_select_bank),
      .select_bypass  (s3_select_bypass),
      .force_negative (s3_force_negative),
      .evict_half     (evict_rounded[16*j +: 16]),
      .result         (write_data[32*j +: 32])
    );
  end

  // Banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_address[b] = s5_write[b] ? s5_slot : s2_slot;
    end
  end

  gre_ram_256x128 u_bank0 (
    .clk   (clk),
    .rd_en (read_enable[0]),
    .wr_en (s5_write[0]),
    .addr  (bank_address[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  gre_ram_256x128 u_bank1 (
    .clk   (clk),
    .rd_en (read_enable[1]),
    .wr_en (s5_write[1]),
    .addr  (bank_address[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  gre_ram_256x128 u_bank2 (
    .clk   (clk),
    .rd_en (read_enable[2]),
    .wr_en (s5_write[2]),
    .addr  (bank_address[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  gre_ram_256x128 u_bank3 (
    .clk   (clk),
    .rd_en (read_enable[3]),
    .wr_en (s5_write[3]),
    .addr  (bank_address[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  // Eviction results, cycles 4 to 6
  always_ff @(posedge clk) begin
    if (s3_valid & s3_evict) begin
      evict4_data <= evict_rounded;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid & s4_evict) begin
      evict5_data <= evict4_data;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid & s5_evict) begin
      ev_data <= evict5_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= s5_valid & s5_evict;
    end
  end

  // Check the bank schedule that the top guarantees
  always_ff @(posedge clk) begin
    if (rst_n & s1_valid & s2_valid) begin
      assert (s1_bank != s2_bank)
        else $error("gre_tile: commands for bank %0d in consecutive cycles", s1_bank);
    end
    if (rst_n & s1_valid & s4_valid & ~s4_evict) begin
      assert (s1_bank != s4_bank)
        else $error("gre_tile: command for bank %0d three cycles after a feature beat", s1_bank);
    end
  end

endmodule
