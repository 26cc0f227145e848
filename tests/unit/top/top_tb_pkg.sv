// Shared functions of the top unit bench
package top_tb_pkg;

  function automatic int degree_of(input logic [31:0] dest);
    return int'(dest % 3) + 1;
  endfunction

  function automatic logic [31:0] neighbour(input logic [31:0] dest, input int k);
    return (dest * 32'd7 + 32'(k) * 32'd13) % 32'd1000;
  endfunction

  // Memory contents: every 32-bit word is a hash of its address
  function automatic logic [255:0] beat_data(input logic [31:0] addr);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = ({addr[31:5], 5'd0} + 32'(4 * i)) * 32'h9E37_79B9 ^ 32'h5A5A_0F0F;
    return data;
  endfunction

endpackage
