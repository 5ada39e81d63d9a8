// Squared distance between the received point and one centroid truncated to two fraction bits.
module dmap_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_square,
  input  logic        load_distance,
  input  logic [19:0] centroid,            // I in 9:0, Q in 19:10, truncated to two fraction bits
  input  logic [15:0] received,            // Q in 15:8, I in 7:0
  output logic [20:0] s11_distance
);

  typedef struct packed {
    logic [20:0] sum;
    logic [20:0] carry;
  } redundant_t;

  // Carry-save adder on whole rows.
  function automatic redundant_t compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    redundant_t result;
    result.sum = a ^ b ^ c;
    result.carry = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b0};
    return result;
  endfunction

  // Row i of the folded square: m[i] at 2i, and m[i]m[j] at i+j+1 for every j above i.
  function automatic logic [20:0] square_row(input logic [9:0] m, input int i);
    logic [20:0] row;
    row = '0;
    row[2 * i] = m[i];
    for (int j = i + 1; j < 10; j++) begin
      row[i + j + 1] = m[i] & m[j];
    end
    return row;
  endfunction

  // Rows i and i+5 never share a column for i from 1 to 4, so they form six rows, reduced to two
  // by three carry-save levels.
  function automatic redundant_t square(input logic [9:0] m);
    redundant_t first;
    redundant_t second;
    redundant_t third;
    first = compress(square_row(m, 0), square_row(m, 1) | square_row(m, 6), square_row(m, 2) | square_row(m, 7));
    second = compress(square_row(m, 3) | square_row(m, 8), square_row(m, 4) | square_row(m, 9), square_row(m, 5));
    third = compress(first.sum, first.carry, second.sum);
    return compress(third.sum, third.carry, second.carry);
  endfunction

  // |4r - c| as ten bits, with both differences formed at once.
  function automatic logic [9:0] magnitude(input logic [7:0] r, input logic [9:0] c);
    logic [10:0] forward;
    logic [9:0]  backward;
    forward = {r[7], r, 2'b00} - {c[9], c};
    backward = 10'({c[9], c} - {r[7], r, 2'b00});
    return forward[10] ? backward : forward[9:0];
  endfunction

  redundant_t s10_square_i;
  redundant_t s10_square_q;
  redundant_t merge_first;
  redundant_t merge_second;
  logic       gated_clk_s10;
  logic       gated_clk_s11;

  // DIFFERENCES AND SQUARES
  dmap_clock_gate u_gate_s10 (.clk(clk), .enable(load_square), .scan_en(scan_en), .gated_clk(gated_clk_s10));

  always_ff @(posedge gated_clk_s10) begin
    s10_square_i <= square(magnitude(received[7:0], centroid[9:0]));
    s10_square_q <= square(magnitude(received[15:8], centroid[19:10]));
  end

  // 4:2 MERGE AND SUM
  assign merge_first = compress(s10_square_i.sum, s10_square_i.carry, s10_square_q.sum);
  assign merge_second = compress(merge_first.sum, merge_first.carry, s10_square_q.carry);

  dmap_clock_gate u_gate_s11 (.clk(clk), .enable(load_distance), .scan_en(scan_en), .gated_clk(gated_clk_s11));

  always_ff @(posedge gated_clk_s11) begin
    s11_distance <= merge_second.sum + merge_second.carry;
  end

endmodule
