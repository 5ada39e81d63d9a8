// LLR scaling with round to nearest, ties away from zero, saturation and the output register.
module dmap_llr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             difference_valid,
  input  logic [3:0][21:0] difference,
  input  logic [7:0]       scale,
  output logic             s16_valid,
  output logic [23:0]      s16_llr
);

  // |m1 - m0| stays below 2^21, so the product plus rounding fits 30 bits.
  typedef struct packed {
    logic [29:0] sum;
    logic [29:0] carry;
  } redundant_t;

  function automatic redundant_t compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    redundant_t result;
    result.sum = a ^ b ^ c;
    result.carry = {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
    return result;
  endfunction

  // Eight partial products and the rounding row: 2^17 for a product of zero or above, 2^17 - 1 below,
  // so that the floor of the sum over 2^18 rounds ties away from zero.
  function automatic logic [29:0] partial(input logic [21:0] value, input logic [7:0] factor, input int k);
    return factor[k] ? 30'($signed(value)) << k : 30'd0;
  endfunction

  function automatic redundant_t product(input logic [21:0] value, input logic [7:0] factor);
    logic [29:0] rounding;
    redundant_t  first;
    redundant_t  second;
    redundant_t  third;
    redundant_t  fourth;
    redundant_t  fifth;
    redundant_t  sixth;
    rounding = value[21] ? 30'h1FFFF : 30'h20000;
    first = compress(partial(value, factor, 0), partial(value, factor, 1), partial(value, factor, 2));
    second = compress(partial(value, factor, 3), partial(value, factor, 4), partial(value, factor, 5));
    third = compress(partial(value, factor, 6), partial(value, factor, 7), rounding);
    fourth = compress(first.sum, first.carry, second.sum);
    fifth = compress(second.carry, third.sum, third.carry);
    sixth = compress(fourth.sum, fourth.carry, fifth.sum);
    return compress(sixth.sum, sixth.carry, fifth.carry);
  endfunction

  // Only the integer bits 29:18 of the sum are kept, with the carry out of the fraction bits.
  typedef struct packed {
    logic [11:0] sum;
    logic [11:0] carry;
    logic        fraction_carry;
  } integer_part_t;

  function automatic integer_part_t split(input redundant_t total);
    integer_part_t result;
    result.sum = total.sum[29:18];
    result.carry = total.carry[29:18];
    result.fraction_carry = 1'(({1'b0, total.sum[17:0]} + {1'b0, total.carry[17:0]}) >> 18);
    return result;
  endfunction

  function automatic logic [5:0] saturate(input integer_part_t total);
    logic signed [11:0] quotient;
    quotient = total.sum + total.carry + 12'(total.fraction_carry);
    if (quotient > 12'sd31) begin
      return 6'd31;
    end else if (quotient < -12'sd31) begin
      return 6'h21;
    end else begin
      return quotient[5:0];
    end
  endfunction

  integer_part_t [3:0] s15_product;
  logic             s15_valid;
  logic             gated_clk_s15;
  logic             gated_clk_s16;

  // VALID CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s15_valid <= 1'b0;
      s16_valid <= 1'b0;
    end else begin
      s15_valid <= difference_valid;
      s16_valid <= s15_valid;
    end
  end

  // CARRY-SAVE PRODUCT AND FRACTION CARRY
  dmap_clock_gate u_gate_s15 (.clk(clk), .enable(difference_valid), .scan_en(scan_en), .gated_clk(gated_clk_s15));

  always_ff @(posedge gated_clk_s15) begin
    for (int b = 0; b < 4; b++) begin
      s15_product[b] <= split(product(difference[b], scale));
    end
  end

  // INTEGER ADD AND SATURATION
  dmap_clock_gate u_gate_s16 (.clk(clk), .enable(s15_valid), .scan_en(scan_en), .gated_clk(gated_clk_s16));

  always_ff @(posedge gated_clk_s16 or negedge rst_n) begin
    if (!rst_n) begin
      s16_llr <= 24'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        s16_llr[6 * b +: 6] <= saturate(s15_product[b]);
      end
    end
  end

endmodule
