// Four-state start-up of dmap from unknown inputs, with every reset at its minimum length.
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 7.352;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 13.0;      // keeps the ring edges away from the core edges
  localparam real RESET_LENGTH = 160.0;    // minimum length of each reset
  localparam real START_UP = 8000.0;       // configuration and a fill of 256 slots take about 4.3 us
  localparam integer BEATS = 32;

  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_n = 1'bx;
  reg         ring_rst_n = 1'bx;
  reg         sym_tvalid = 1'bx;
  reg  [15:0] sym_tdata = 16'bx;
  reg         ring_in_valid = 1'bx;
  reg  [7:0]  ring_in_data = 8'bx;
  reg         scan_en = 1'bx;
  reg         scan_mode = 1'bx;
  reg  [7:0]  scan_in = 8'bx;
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

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // MONITORS
  // Outputs are read on the falling edge of their own clock. llr_tdata is judged only until the first LLR
  // beat after a core reset, because it then holds that beat's data, which is unknown here by design.
  reg     checking = 1'b0;
  reg     llr_data_judged = 1'b0;
  integer unknown_llr_tvalid = 0;
  integer unknown_llr_tdata = 0;
  integer unknown_ring_out_valid = 0;
  integer unknown_ring_out_data = 0;
  real    first_llr_tvalid = -1.0;
  real    first_llr_tdata = -1.0;
  real    first_ring_out_valid = -1.0;
  real    first_ring_out_data = -1.0;
  integer llr_beats = 0;
  integer ring_bytes = 0;
  real    checked_from = 0.0;

  always @(negedge clk) begin
    if (checking) begin
      if (llr_tvalid !== 1'b0 && llr_tvalid !== 1'b1) begin
        unknown_llr_tvalid = unknown_llr_tvalid + 1;
        if (first_llr_tvalid < 0.0) first_llr_tvalid = $realtime;
      end
      if (llr_tvalid === 1'b1) begin
        llr_beats = llr_beats + 1;
        llr_data_judged = 1'b0;
      end
      if (llr_tvalid === 1'b0 && llr_data_judged && ^llr_tdata === 1'bx) begin
        unknown_llr_tdata = unknown_llr_tdata + 1;
        if (first_llr_tdata < 0.0) first_llr_tdata = $realtime;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        unknown_ring_out_valid = unknown_ring_out_valid + 1;
        if (first_ring_out_valid < 0.0) first_ring_out_valid = $realtime;
      end
      if (ring_out_valid === 1'b1) ring_bytes = ring_bytes + 1;
      if (ring_out_valid === 1'b0 && ^ring_out_data === 1'bx) begin
        unknown_ring_out_data = unknown_ring_out_data + 1;
        if (first_ring_out_data < 0.0) first_ring_out_data = $realtime;
      end
    end
  end

  // STIMULUS
  // Symbols carry unknown data, so that no control output may depend on it.
  task send_symbols;
    integer beat;
    begin
      for (beat = 0; beat < BEATS; beat = beat + 1) begin
        @(negedge clk);
        sym_tvalid = 1'b1;
        @(negedge clk);
        sym_tvalid = 1'b0;
      end
      repeat (60) @(negedge clk);
    end
  endtask

  // Ring bytes are known while valid is high and unknown in every gap.
  task send_ring_byte(input [7:0] value);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = value;
    end
  endtask

  task ring_gap;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'bx;
    end
  endtask

  task send_ring_reads;
    begin
      send_ring_byte(8'h00);               // read, this node
      send_ring_byte(8'h02);               // STATUS
      send_ring_byte(8'h00);
      ring_gap;
      send_ring_byte(8'h03);               // read, three nodes on
      send_ring_byte(8'h00);
      send_ring_byte(8'h00);
      ring_gap;
      repeat (4) @(negedge ring_clk);
    end
  endtask

  integer beats_before;
  integer start_ups_failed = 0;

  task expect_beats(input [8*16-1:0] phase);
    begin
      if (llr_beats == beats_before) begin
        $display("XCHECK no LLR beat after %0s", phase);
        start_ups_failed = start_ups_failed + 1;
      end
      $display("XCHECK phase %0s gave %0d LLR beats", phase, llr_beats - beats_before);
      beats_before = llr_beats;
    end
  endtask

  initial begin
    if ($test$plusargs("sdf")) begin : annotate
      reg [1023:0] sdf_file;
      if ($value$plusargs("sdf=%s", sdf_file)) begin
        $sdf_annotate(sdf_file, dut);
        $display("XCHECK annotated %0s", sdf_file);
      end
    end

    // BOTH RESETS
    // The mode pins and valids are tied off from the first reset on, data inputs stay unknown.
    #40.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    sym_tvalid = 1'b0;
    ring_in_valid = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    llr_data_judged = 1'b1;
    checked_from = $realtime;
    beats_before = 0;
    #(START_UP);
    send_symbols;
    send_ring_reads;
    expect_beats("both resets");

    // CORE RESET ALONE
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    llr_data_judged = 1'b1;
    #(START_UP);
    send_symbols;
    expect_beats("core reset");

    // RING RESET ALONE
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    #(1000.0);
    send_ring_reads;
    send_symbols;
    expect_beats("ring reset");

    $display("XCHECK checked from %0.1f ns to %0.1f ns, %0d LLR beats, %0d ring bytes",
             checked_from, $realtime, llr_beats, ring_bytes);
    $display("XCHECK llr_tvalid unknown %0d first %0.1f", unknown_llr_tvalid, first_llr_tvalid);
    $display("XCHECK llr_tdata unknown %0d first %0.1f", unknown_llr_tdata, first_llr_tdata);
    $display("XCHECK ring_out_valid unknown %0d first %0.1f", unknown_ring_out_valid, first_ring_out_valid);
    $display("XCHECK ring_out_data unknown %0d first %0.1f", unknown_ring_out_data, first_ring_out_data);
    $display("XCHECK start-ups failed %0d", start_ups_failed);
    $finish;
  end

endmodule
