// Per-bit minima over the sixteen distances and the max-log LLR differences.
module dmap_maxlog #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   s11_valid,
  input  logic                   s12_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   s13_valid,      // LANES = 8 only
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0][20:0] s11_distance,   // by label, or by lane with LANES = 8
  output logic [3:0][21:0]       s14_difference  // m1 - m0 for each label bit, named by its 8-lane stage
);

  function automatic logic [20:0] minimum(input logic [20:0] a, input logic [20:0] b);
    return (b < a) ? b : a;
  endfunction

  logic [3:0][20:0] minimum_one;
  logic [3:0][20:0] minimum_zero;

  if (LANES == 16) begin : g_lanes16
    // The trees share their first levels. A minimum is named by the label bits that stay fixed.
    logic [7:0][20:0] fixed_321;           // over bit 0
    logic [7:0][20:0] fixed_320;           // over bit 1
    logic [3:0][20:0] fixed_32;
    logic [3:0][20:0] fixed_31;
    logic [3:0][20:0] fixed_30;
    logic [3:0][20:0] s12_fixed_32;
    logic [3:0][20:0] s12_fixed_31;
    logic [3:0][20:0] s12_fixed_30;
    logic [3:0][21:0] s13_difference;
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

    assign s14_difference = s13_difference;

  end else begin : g_lanes8
    // Lane j delivers point 2j at edge 11 and point 2j+1 at edge 12, so each half shares label bit 0 and
    // its eight distances are indexed by label bits 3 to 1. The half with bit 0 clear is reduced into the
    // s12 registers and the other into the s13 registers.
    logic [3:0][20:0] fixed_210;           // over bit 3
    logic [3:0][20:0] fixed_320;           // over bit 1
    logic [1:0][20:0] fixed_10;
    logic [1:0][20:0] fixed_20;
    logic [1:0][20:0] fixed_30;
    logic [1:0][20:0] s12_fixed_10;
    logic [1:0][20:0] s12_fixed_20;
    logic [1:0][20:0] s12_fixed_30;
    logic [1:0][20:0] s13_fixed_10;
    logic [1:0][20:0] s13_fixed_20;
    logic [1:0][20:0] s13_fixed_30;
    logic             gated_clk_s12;
    logic             gated_clk_s13;
    logic             gated_clk_s14;

    // FIRST TWO LEVELS
    // Index {b2, b1} for fixed_210 and {b3, b2} for fixed_320.
    for (genvar k = 0; k < 4; k++) begin : g_pairs
      assign fixed_210[k] = minimum(s11_distance[k], s11_distance[k + 4]);
      assign fixed_320[k] = minimum(s11_distance[2 * k], s11_distance[2 * k + 1]);
    end

    // Index b1 for fixed_10, b2 for fixed_20 and b3 for fixed_30.
    for (genvar k = 0; k < 2; k++) begin : g_quads
      assign fixed_10[k] = minimum(fixed_210[k], fixed_210[k + 2]);
      assign fixed_20[k] = minimum(fixed_210[2 * k], fixed_210[2 * k + 1]);
      assign fixed_30[k] = minimum(fixed_320[2 * k], fixed_320[2 * k + 1]);
    end

    dmap_clock_gate u_gate_s12 (.clk(clk), .enable(s11_valid), .scan_en(scan_en), .gated_clk(gated_clk_s12));
    dmap_clock_gate u_gate_s13 (.clk(clk), .enable(s12_valid), .scan_en(scan_en), .gated_clk(gated_clk_s13));

    always_ff @(posedge gated_clk_s12) begin
      s12_fixed_10 <= fixed_10;
      s12_fixed_20 <= fixed_20;
      s12_fixed_30 <= fixed_30;
    end

    always_ff @(posedge gated_clk_s13) begin
      s13_fixed_10 <= fixed_10;
      s13_fixed_20 <= fixed_20;
      s13_fixed_30 <= fixed_30;
    end

    // LAST LEVEL AND DIFFERENCES
    // The s12 registers hold until edge 14, so both halves meet in a single-cycle path from edge 13.
    for (genvar value = 0; value < 2; value++) begin : g_final
      logic [20:0] bit3;
      logic [20:0] bit2;
      logic [20:0] bit1;
      logic [20:0] bit0;
      assign bit3 = minimum(s12_fixed_30[value], s13_fixed_30[value]);
      assign bit2 = minimum(s12_fixed_20[value], s13_fixed_20[value]);
      assign bit1 = minimum(s12_fixed_10[value], s13_fixed_10[value]);
      if (value == 1) begin : g_one
        assign bit0 = minimum(s13_fixed_10[0], s13_fixed_10[1]);
        assign minimum_one = {bit3, bit2, bit1, bit0};
      end else begin : g_zero
        assign bit0 = minimum(s12_fixed_10[0], s12_fixed_10[1]);
        assign minimum_zero = {bit3, bit2, bit1, bit0};
      end
    end

    dmap_clock_gate u_gate_s14 (.clk(clk), .enable(s13_valid), .scan_en(scan_en), .gated_clk(gated_clk_s14));

    always_ff @(posedge gated_clk_s14) begin
      for (int b = 0; b < 4; b++) begin
        s14_difference[b] <= {1'b0, minimum_one[b]} - {1'b0, minimum_zero[b]};
      end
    end

  end

endmodule
