// Scan shift of a stitched dmap netlist: a random pattern through every chain at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer MAX_BITS = 16384;
  localparam real PERIOD = 40.0;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         ring_rst_n = 1'b1;
  reg         sym_tvalid = 1'b0;
  reg  [15:0] sym_tdata = 16'd0;
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  reg         scan_en = 1'b1;
  reg         scan_mode = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  wire        llr_tvalid;
  wire [23:0] llr_tdata;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [7:0]  scan_out;

  dmap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_tvalid     (sym_tvalid),
    .sym_tdata      (sym_tdata),
    .llr_tvalid     (llr_tvalid),
    .llr_tdata      (llr_tdata),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // CHAIN SETTINGS
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer differ [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first [0:CHAINS-1];
  reg     pattern [0:CHAINS*MAX_BITS-1];

  integer chain;
  integer cycle;
  integer cycles;
  integer extra;
  integer seed;
  integer position;
  integer setting;
  reg [1023:0] sdf_file;
  reg expected;

  task check_outputs(input integer shifted);
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = shifted - (length[chain] - 1);
        if (position >= 0) begin
          expected = pattern[chain * MAX_BITS + position] ^ (invert[chain] != 0);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            if (first[chain] < 0) first[chain] = shifted;
          end else if (scan_out[chain] !== expected) begin
            differ[chain] = differ[chain] + 1;
            if (first[chain] < 0) first[chain] = shifted;
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("SCAN FAIL no +sdf file given");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("extra=%d", extra)) extra = 128;

    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), setting)) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = setting;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), setting)) begin
        $display("SCAN FAIL no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = setting;
      if (length[chain] + extra > cycles) cycles = length[chain] + extra;
      compared[chain] = 0;
      differ[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
    end
    if (cycles > MAX_BITS) begin
      $display("SCAN FAIL %0d shift cycles exceed the %0d that the bench holds", cycles, MAX_BITS);
      $finish;
    end
    for (position = 0; position < CHAINS * MAX_BITS; position = position + 1) begin
      pattern[position] = $random(seed);
    end

    // SHIFT
    // Inputs change on the falling edge. The output of shift cycle n is read on the falling edge after it.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle > 0) check_outputs(cycle - 1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern[chain * MAX_BITS + cycle];
      end
    end
    @(negedge clk);
    check_outputs(cycles - 1);

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("CHAIN %0d compared %0d differ %0d unknown %0d first %0d",
               chain, compared[chain], differ[chain], unknown[chain], first[chain]);
    end
    $finish;
  end

endmodule
