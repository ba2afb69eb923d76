// Carry-save adders on rows of up to 64 bits

package ulc_carry_save_pkg;

  // Rows are zero-extended to 64 bits and the caller keeps its own low bits,
  // so the carry out of its top column drops as in a modulo adder.
  localparam int ROW = 64;

  // 3:2 compressor, with an extra unit in the free carry bit
  function automatic logic [ROW-1:0] sum_3to2(input logic [ROW-1:0] a, input logic [ROW-1:0] b, input logic [ROW-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [ROW-1:0] carry_3to2(input logic [ROW-1:0] a, input logic [ROW-1:0] b, input logic [ROW-1:0] c,
                                                input logic carry_in);
    return (((a & b) | (a & c) | (b & c)) << 1) | ROW'(carry_in);
  endfunction

  // 4:2 compressor of two full adder rows, the late input entering the second row only
  function automatic logic [ROW-1:0] sum_4to2(input logic [ROW-1:0] a, input logic [ROW-1:0] b, input logic [ROW-1:0] c,
                                              input logic [ROW-1:0] late, input logic carry_in);
    logic [ROW-1:0] chain;
    chain = carry_3to2(a, b, c, carry_in);
    return a ^ b ^ c ^ late ^ chain;
  endfunction

  function automatic logic [ROW-1:0] carry_4to2(input logic [ROW-1:0] a, input logic [ROW-1:0] b, input logic [ROW-1:0] c,
                                                input logic [ROW-1:0] late, input logic carry_in);
    return carry_3to2(sum_3to2(a, b, c), late, carry_3to2(a, b, c, carry_in), 1'b0);
  endfunction

endpackage
