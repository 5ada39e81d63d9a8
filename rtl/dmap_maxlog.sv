// Per-bit minima over the sixteen distances and the max-log LLR differences.
module dmap_maxlog (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             s11_valid,
  input  logic             s12_valid,
  input  logic [15:0][20:0] s11_distance,  // indexed by label
  output logic [3:0][21:0] s13_difference  // m1 - m0 for each label bit
);

  function automatic logic [20:0] minimum(input logic [20:0] a, input logic [20:0] b);
    return (b < a) ? b : a;
  endfunction

  // The trees share their first levels. A minimum is named by the label bits that stay fixed.
  logic [7:0][20:0] fixed_321;             // over bit 0
  logic [7:0][20:0] fixed_320;             // over bit 1
  logic [3:0][20:0] fixed_32;
  logic [3:0][20:0] fixed_31;
  logic [3:0][20:0] fixed_30;
  logic [3:0][20:0] s12_fixed_32;
  logic [3:0][20:0] s12_fixed_31;
  logic [3:0][20:0] s12_fixed_30;
  logic [3:0][20:0] minimum_one;
  logic [3:0][20:0] minimum_zero;
  logic             gated_clk_s12;
  logic             gated_clk_s13;

  // FIRST TWO LEVELS
  for (genvar k = 0; k < 8; k++) begin : g_pairs
    localparam int HIGH = (k / 2) * 4 + (k % 2);   // bit 1 clear
    assign fixed_321[k] = minimum(s11_distance[2 * k], s11_distance[2 * k + 1]);
    assign fixed_320[k] = minimum(s11_distance[HIGH], s11_distance[HIGH + 2]);
  end

  // Index {b3, b2} for fixed_32, {b3, b1} for fixed_31 and {b3, b0} for fixed_30.
  for (genvar k = 0; k < 4; k++) begin : g_quads
    localparam int LOW = (k / 2) * 4 + (k % 2);    // position of bit 2 clear
    assign fixed_32[k] = minimum(fixed_321[2 * k], fixed_321[2 * k + 1]);
    assign fixed_31[k] = minimum(fixed_321[LOW], fixed_321[LOW + 2]);
    assign fixed_30[k] = minimum(fixed_320[LOW], fixed_320[LOW + 2]);
  end

  dmap_clock_gate u_gate_s12 (.clk(clk), .enable(s11_valid), .scan_en(scan_en), .gated_clk(gated_clk_s12));

  always_ff @(posedge gated_clk_s12) begin
    s12_fixed_32 <= fixed_32;
    s12_fixed_31 <= fixed_31;
    s12_fixed_30 <= fixed_30;
  end

  // LAST LEVEL AND DIFFERENCES
  for (genvar value = 0; value < 2; value++) begin : g_final
    logic [20:0] bit3;
    logic [20:0] bit2;
    logic [20:0] bit1;
    logic [20:0] bit0;
    assign bit3 = minimum(s12_fixed_32[2 * value], s12_fixed_32[2 * value + 1]);
    assign bit2 = minimum(s12_fixed_32[value], s12_fixed_32[value + 2]);
    assign bit1 = minimum(s12_fixed_31[value], s12_fixed_31[value + 2]);
    assign bit0 = minimum(s12_fixed_30[value], s12_fixed_30[value + 2]);
    if (value == 1) begin : g_one
      assign minimum_one = {bit3, bit2, bit1, bit0};
    end else begin : g_zero
      assign minimum_zero = {bit3, bit2, bit1, bit0};
    end
  end

  dmap_clock_gate u_gate_s13 (.clk(clk), .enable(s12_valid), .scan_en(scan_en), .gated_clk(gated_clk_s13));

  always_ff @(posedge gated_clk_s13) begin
    for (int b = 0; b < 4; b++) begin
      s13_difference[b] <= {1'b0, minimum_one[b]} - {1'b0, minimum_zero[b]};
    end
  end

endmodule
