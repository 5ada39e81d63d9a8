// Last two CORDIC iterations and the hard decision against the ring threshold and sector bounds.
module dmap_slicer (
  input  logic [12:0] cordic_x,            // after iteration 7
  input  logic [12:0] cordic_y,
  input  logic [13:0] cordic_z,
  input  logic        negative_i,
  input  logic        negative_q,
  input  logic [11:0] threshold,
  output logic [3:0]  label
);

  localparam logic signed [13:0] ANGLE_8 = 14'sd10;
  localparam logic signed [13:0] ANGLE_9 = 14'sd5;
  localparam logic signed [13:0] SECTOR_LOW = 14'sd1365;      // 30 degrees
  localparam logic signed [13:0] SECTOR_HIGH = 14'sd2731;     // 60 degrees

  logic signed [12:0] x8;
  logic signed [12:0] y8;
  logic signed [13:0] z8;
  logic signed [12:0] x9;
  logic signed [12:0] y9;
  logic signed [13:0] z9;
  logic signed [13:0] threshold_signed;
  logic signed [13:0] threshold_less_one;
  logic               outer;
  logic               below_low;
  logic               below_high;
  logic [1:0]         position;

  assign x8 = $signed(cordic_x);
  assign y8 = $signed(cordic_y);
  assign z8 = $signed(cordic_z);

  // ITERATION 8
  always_comb begin
    if (y8 < 0) begin
      x9 = x8 - (y8 >>> 8);
      y9 = y8 + (x8 >>> 8);
      z9 = z8 - ANGLE_8;
    end else begin
      x9 = x8 + (y8 >>> 8);
      y9 = y8 - (x8 >>> 8);
      z9 = z8 + ANGLE_8;
    end
  end

  // ITERATION 9 AND THE DECISION
  // y9 stays within -11 to 11 for every 8-bit input (checked over all 65,536), so y9 >>> 9 is 0 or -1.
  // Iteration 9 then gives x10 = x9 + 1 for a negative y9 and x9 otherwise, and z10 = z9 -+ 5. Both
  // outcomes are compared on x9 and z9 at once, and the sign of y9 picks one.
  assign threshold_signed = $signed({2'b00, threshold});
  assign threshold_less_one = threshold_signed - 14'sd1;

  always_comb begin
    if (y9 < 0) begin
      outer = $signed({x9[12], x9}) >= threshold_less_one;
      below_low = z9 < SECTOR_LOW + ANGLE_9;
      below_high = z9 < SECTOR_HIGH + ANGLE_9;
    end else begin
      outer = $signed({x9[12], x9}) >= threshold_signed;
      below_low = z9 < SECTOR_LOW - ANGLE_9;
      below_high = z9 < SECTOR_HIGH - ANGLE_9;
    end
  end

  always_comb begin
    if (!outer) begin
      position = 2'b11;
    end else if (below_low) begin
      position = 2'b01;
    end else if (below_high) begin
      position = 2'b00;
    end else begin
      position = 2'b10;
    end
  end

  assign label = {position, negative_i, negative_q};

endmodule
