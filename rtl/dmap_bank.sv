// One table bank: its SRAM, the read registers and update datapaths of its two points, and their nominal values.
module dmap_bank #(
  parameter int INDEX = 0                  // holds points 2*INDEX and 2*INDEX+1
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            scan_mode,
  input  logic [7:0]      sram_address,
  input  logic            sram_read,
  input  logic            writeback_enable,
  input  logic            bypass_enable,
  input  logic            fill_write,
  input  logic            lookup_valid,
  input  logic [15:0]     lookup_point,
  input  logic [3:0]      lookup_decision,
  input  logic [2:0]      shift,
  input  logic [12:0]     mag_inner,
  input  logic [12:0]     mag_outer45,
  input  logic [12:0]     mag_outer15_i,
  input  logic [12:0]     mag_outer15_q,
  output logic [1:0][27:0] s09_read_point,
  output logic [15:0]     s09_bank_point,
  input  logic            table_capture,
  input  logic            table_half,
  output logic [27:0]     table_word       // table read-back, no reset
);

  localparam logic [2:0] BANK = 3'(INDEX);
  localparam logic [63:0] MASK_EVEN = {36'd0, {28{1'b1}}};
  localparam logic [63:0] MASK_ODD = {4'd0, {28{1'b1}}, 32'd0};

  function automatic logic [13:0] update(input logic [13:0] centroid, input logic [7:0] received, input logic [2:0] amount);
    logic [14:0] difference;
    logic [13:0] step;
    difference = {received[7], received, 6'd0} - {centroid[13], centroid};
    step = 14'($signed(difference) >>> amount);
    return centroid + step;
  endfunction

  logic [3:0]      s09_bank_decision;
  logic [2:0]      s09_bank_shift;
  logic [1:0][27:0] updated;
  logic [1:0][27:0] nominal;
  logic [1:0]      bypass;
  logic            bank_write;
  logic [63:0]     write_data;
  logic [63:0]     write_mask;
  logic            gated_clk;

  // Bits 31:28 and 63:60 of the word are never written or read.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]     read_data;
  // verilator lint_on UNUSEDSIGNAL

  logic [1:0][27:0] read_point;

  assign read_point[0] = read_data[27:0];
  assign read_point[1] = read_data[59:32];

  // UPDATE DATAPATHS
  // Read register to c' to A_DIN and the bypass mux is a single-cycle path. The read registers and
  // bank copies of symbol n hold from edge 2k+1 to 2k+3.
  for (genvar point = 0; point < 2; point++) begin : g_update
    assign updated[point][13:0] = update(s09_read_point[point][13:0], s09_bank_point[7:0], s09_bank_shift);
    assign updated[point][27:14] = update(s09_read_point[point][27:14], s09_bank_point[15:8], s09_bank_shift);
    assign bypass[point] = bypass_enable & (s09_bank_decision == {BANK, 1'(point)});
  end

  // NOMINAL POINTS
  // Label {a, b, sI, sQ}: this bank fixes a, b and sI, and its two points differ in sQ.
  logic [12:0] nominal_mag_i;
  logic [12:0] nominal_mag_q;
  logic [13:0] nominal_i;

  always_comb begin
    case (BANK[2:1])
      2'b00: begin
        nominal_mag_i = mag_outer45;
        nominal_mag_q = mag_outer45;
      end
      2'b01: begin
        nominal_mag_i = mag_outer15_i;
        nominal_mag_q = mag_outer15_q;
      end
      2'b10: begin
        nominal_mag_i = mag_outer15_q;
        nominal_mag_q = mag_outer15_i;
      end
      default: begin
        nominal_mag_i = mag_inner;
        nominal_mag_q = mag_inner;
      end
    endcase
  end

  assign nominal_i = BANK[0] ? -{1'b0, nominal_mag_i} : {1'b0, nominal_mag_i};
  assign nominal[0] = {1'b0, nominal_mag_q, nominal_i};
  assign nominal[1] = {-{1'b0, nominal_mag_q}, nominal_i};

  // MACRO
  assign bank_write = fill_write | (writeback_enable & (s09_bank_decision[3:1] == BANK));
  assign write_data = fill_write ? {4'd0, nominal[1], 4'd0, nominal[0]} : {4'd0, updated[1], 4'd0, updated[0]};

  always_comb begin
    if (fill_write) begin
      write_mask = MASK_EVEN | MASK_ODD;
    end else if (s09_bank_decision[0]) begin
      write_mask = MASK_ODD;
    end else begin
      write_mask = MASK_EVEN;
    end
  end

  dmap_sram u_sram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_read | bank_write),
    .write      (bank_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data)
  );

  // READ REGISTERS AND BANK COPIES
  dmap_clock_gate u_gate (.clk(clk), .enable(lookup_valid), .scan_en(scan_en), .gated_clk(gated_clk));

  always_ff @(posedge gated_clk) begin
    s09_read_point[0] <= bypass[0] ? updated[0] : read_point[0];
    s09_read_point[1] <= bypass[1] ? updated[1] : read_point[1];
    s09_bank_point <= lookup_point;
    s09_bank_decision <= lookup_decision;
    s09_bank_shift <= shift;
  end

  // TABLE READ-BACK
  always_ff @(posedge clk) begin
    if (table_capture) begin
      table_word <= table_half ? read_point[1] : read_point[0];
    end
  end

endmodule
