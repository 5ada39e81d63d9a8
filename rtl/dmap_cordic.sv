// Quadrant fold and the first eight vectoring CORDIC iterations, unrolled two a stage.
module dmap_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        s00_advance,
  input  logic [15:0] s00_data,
  output logic        s04_valid,
  output logic [15:0] s04_point,
  output logic [12:0] s04_cordic_x,
  output logic [12:0] s04_cordic_y,
  output logic [13:0] s04_cordic_z,
  output logic [2:0]  flushed
);

  typedef struct packed {
    logic [12:0] x;
    logic [12:0] y;
    logic [13:0] z;
  } vector_t;

  // arctan(2^-i) in units of a right angle over 4096, for iterations 0 to 7
  function automatic logic [13:0] angle(input int step);
    case (step)
      0: return 14'd2048;
      1: return 14'd1209;
      2: return 14'd639;
      3: return 14'd324;
      4: return 14'd163;
      5: return 14'd81;
      6: return 14'd41;
      default: return 14'd20;
    endcase
  endfunction

  // Both shifts read the values from before the iteration.
  function automatic vector_t iterate(input vector_t v, input int step);
    logic [12:0] x_shifted;
    logic [12:0] y_shifted;
    vector_t result;
    x_shifted = 13'($signed(v.x) >>> step);
    y_shifted = 13'($signed(v.y) >>> step);
    if (v.y[12]) begin
      result.x = v.x - y_shifted;
      result.y = v.y + x_shifted;
      result.z = v.z - angle(step);
    end else begin
      result.x = v.x + y_shifted;
      result.y = v.y - x_shifted;
      result.z = v.z + angle(step);
    end
    return result;
  endfunction

  // STAGE REGISTERS
  logic        s01_valid;
  logic        s02_valid;
  logic        s03_valid;
  logic [15:0] s01_point;
  logic [15:0] s02_point;
  logic [15:0] s03_point;
  logic [12:0] s01_cordic_x;
  logic [12:0] s01_cordic_y;
  logic [13:0] s01_cordic_z;
  logic [13:1] s01_cordic_z_upper;
  logic [12:0] s02_cordic_x;
  logic [12:0] s02_cordic_y;
  logic [13:0] s02_cordic_z;
  logic [13:1] s02_cordic_z_upper;
  logic [12:0] s03_cordic_x;
  logic [12:0] s03_cordic_y;
  logic [13:0] s03_cordic_z;
  logic [13:1] s03_cordic_z_upper;

  logic [13:1] s04_cordic_z_upper;
  logic [3:0]  gated_clk;

  // ANGLE PARITY
  // The angle table has odd entries only at iterations 1, 2, 4, 5, 6 and 9, so bit 0 of the angle is fixed
  // after every stage. It is not registered, because synthesis would remove such a register anyway.
  assign s01_cordic_z = {s01_cordic_z_upper, 1'b1};
  assign s02_cordic_z = {s02_cordic_z_upper, 1'b0};
  assign s03_cordic_z = {s03_cordic_z_upper, 1'b0};
  assign s04_cordic_z = {s04_cordic_z_upper, 1'b1};

  // VALID CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s01_valid <= 1'b0;
      s02_valid <= 1'b0;
      s03_valid <= 1'b0;
      s04_valid <= 1'b0;
    end else begin
      s01_valid <= s00_advance;
      s02_valid <= s01_valid & ~flush;
      s03_valid <= s02_valid & ~flush;
      s04_valid <= s03_valid & ~flush;
    end
  end

  assign flushed = flush ? 3'(s01_valid) + 3'(s02_valid) + 3'(s03_valid) + 3'(s04_valid) : 3'd0;

  dmap_clock_gate u_gate_s01 (.clk(clk), .enable(s00_advance), .scan_en(scan_en), .gated_clk(gated_clk[0]));
  dmap_clock_gate u_gate_s02 (.clk(clk), .enable(s01_valid), .scan_en(scan_en), .gated_clk(gated_clk[1]));
  dmap_clock_gate u_gate_s03 (.clk(clk), .enable(s02_valid), .scan_en(scan_en), .gated_clk(gated_clk[2]));
  dmap_clock_gate u_gate_s04 (.clk(clk), .enable(s03_valid), .scan_en(scan_en), .gated_clk(gated_clk[3]));

  // FOLD AND ITERATIONS 0 AND 1
  // Iteration 0 always adds, because the folded y is never negative.
  logic [7:0]  magnitude_i;
  logic [7:0]  magnitude_q;
  logic [12:0] fold_x;
  logic [12:0] fold_y;
  vector_t     stage1_mid;
  vector_t     stage1_out;

  assign magnitude_i = s00_data[7] ? 8'(-s00_data[7:0]) : s00_data[7:0];
  assign magnitude_q = s00_data[15] ? 8'(-s00_data[15:8]) : s00_data[15:8];
  assign fold_x = {2'b00, magnitude_i, 3'b000};
  assign fold_y = {2'b00, magnitude_q, 3'b000};
  assign stage1_mid = {fold_x + fold_y, fold_y - fold_x, angle(0)};
  assign stage1_out = iterate(stage1_mid, 1);

  always_ff @(posedge gated_clk[0]) begin
    s01_point <= s00_data;
    s01_cordic_x <= stage1_out.x;
    s01_cordic_y <= stage1_out.y;
    s01_cordic_z_upper <= stage1_out.z[13:1];
  end

  // ITERATIONS 2 AND 3
  vector_t stage2_mid;
  vector_t stage2_out;

  assign stage2_mid = iterate({s01_cordic_x, s01_cordic_y, s01_cordic_z}, 2);
  assign stage2_out = iterate(stage2_mid, 3);

  always_ff @(posedge gated_clk[1]) begin
    s02_point <= s01_point;
    s02_cordic_x <= stage2_out.x;
    s02_cordic_y <= stage2_out.y;
    s02_cordic_z_upper <= stage2_out.z[13:1];
  end

  // ITERATIONS 4 AND 5
  vector_t stage3_mid;
  vector_t stage3_out;

  assign stage3_mid = iterate({s02_cordic_x, s02_cordic_y, s02_cordic_z}, 4);
  assign stage3_out = iterate(stage3_mid, 5);

  always_ff @(posedge gated_clk[2]) begin
    s03_point <= s02_point;
    s03_cordic_x <= stage3_out.x;
    s03_cordic_y <= stage3_out.y;
    s03_cordic_z_upper <= stage3_out.z[13:1];
  end

  // ITERATIONS 6 AND 7
  vector_t stage4_mid;
  vector_t stage4_out;

  assign stage4_mid = iterate({s03_cordic_x, s03_cordic_y, s03_cordic_z}, 6);
  assign stage4_out = iterate(stage4_mid, 7);

  always_ff @(posedge gated_clk[3]) begin
    s04_point <= s03_point;
    s04_cordic_x <= stage4_out.x;
    s04_cordic_y <= stage4_out.y;
    s04_cordic_z_upper <= stage4_out.z[13:1];
  end

endmodule
