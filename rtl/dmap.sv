// Conditional-mean 16APSK soft demapper with its register ring node.
module dmap #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_tvalid,
  input  logic [15:0] sym_tdata,
  output logic        llr_tvalid,
  output logic [23:0] llr_tdata,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  if (LANES != 16 && LANES != 8) begin : g_lanes_check
    $fatal(1, "dmap supports LANES = 16 or 8 only");
  end

  // RESETS
  logic core_rst_n;
  logic ring_node_rst_n;

  dmap_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  dmap_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_node_rst_n)
  );

  // The flow replaces the scan flops and stitches the chains onto these ports.
  assign scan_out = 8'd0;

  // RING NODE
  logic [11:0] threshold;
  logic [2:0]  shift;
  logic [7:0]  scale;
  logic [12:0] mag_inner;
  logic [12:0] mag_outer45;
  logic [12:0] mag_outer15_i;
  logic [12:0] mag_outer15_q;
  logic        configured;
  logic        applied;
  logic        init_request;
  logic        fill_busy;
  logic        accepted;
  logic [2:0]  count_drop;
  logic        table_request;
  logic [7:0]  table_context;
  logic [3:0]  table_point;
  logic        table_done;
  logic        table_capture;
  logic [27:0] table_data;
  logic        slot_end;

  dmap_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slot_end       (slot_end),
    .threshold      (threshold),
    .shift          (shift),
    .scale          (scale),
    .mag_inner      (mag_inner),
    .mag_outer45    (mag_outer45),
    .mag_outer15_i  (mag_outer15_i),
    .mag_outer15_q  (mag_outer15_q),
    .configured     (configured),
    .applied        (applied),
    .init_request   (init_request),
    .init_busy      (fill_busy),
    .count_in       (accepted),
    .count_out      (llr_tvalid),
    .count_drop     (count_drop),
    .table_request  (table_request),
    .table_context  (table_context),
    .table_point    (table_point),
    .table_done     (table_done),
    .table_data     (table_data)
  );

  // INPUT AND CORDIC
  logic        s00_advance;
  logic [15:0] s00_data;
  logic [1:0]  input_dropped;
  logic        s04_valid;
  logic [15:0] s04_point;
  logic [12:0] s04_cordic_x;
  logic [12:0] s04_cordic_y;
  logic [13:0] s04_cordic_z;
  logic [2:0]  cordic_flushed;

  dmap_input u_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sym_tvalid  (sym_tvalid),
    .sym_tdata   (sym_tdata),
    .configured  (configured),
    .fill_busy   (fill_busy),
    .flush       (init_request),
    .slot_end    (slot_end),
    .s00_advance (s00_advance),
    .s00_data    (s00_data),
    .accepted    (accepted),
    .dropped     (input_dropped)
  );

  dmap_cordic u_cordic (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .flush        (init_request),
    .s00_advance  (s00_advance),
    .s00_data     (s00_data),
    .s04_valid    (s04_valid),
    .s04_point    (s04_point),
    .s04_cordic_x (s04_cordic_x),
    .s04_cordic_y (s04_cordic_y),
    .s04_cordic_z (s04_cordic_z),
    .flushed      (cordic_flushed)
  );

  // SLICER AND CONTEXT
  logic [3:0]  label;
  logic        lookup_read;
  logic [7:0]  lookup_context;
  logic        lookup_valid;
  logic [15:0] lookup_point;
  logic [3:0]  lookup_decision;
  logic [1:0]  context_flushed;

  dmap_slicer u_slicer (
    .cordic_x   (s04_cordic_x),
    .cordic_y   (s04_cordic_y),
    .cordic_z   (s04_cordic_z),
    .negative_i (s04_point[7]),
    .negative_q (s04_point[15]),
    .threshold  (threshold),
    .label      (label)
  );

  dmap_context u_context (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (init_request),
    .s04_valid       (s04_valid),
    .s04_point       (s04_point),
    .label           (label),
    .lookup_read     (lookup_read),
    .lookup_context  (lookup_context),
    .lookup_valid    (lookup_valid),
    .lookup_point    (lookup_point),
    .lookup_decision (lookup_decision),
    .flushed         (context_flushed)
  );

  assign count_drop = {1'b0, input_dropped} + cordic_flushed + {1'b0, context_flushed};

  // TABLE CONTROL AND INIT
  logic       fill_write;
  logic [7:0] fill_row;
  logic [7:0] sram_address;
  logic       sram_read;
  logic       writeback_enable;
  logic       bypass_enable;
  logic       s09_valid;

  dmap_init u_init (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot_end     (slot_end),
    .configured   (configured),
    .applied      (applied),
    .init_request (init_request),
    .fill_busy    (fill_busy),
    .fill_write   (fill_write),
    .fill_row     (fill_row)
  );

  dmap_update_ctrl u_update_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slot_end         (slot_end),
    .flush            (init_request),
    .fill_busy        (fill_busy),
    .fill_row         (fill_row),
    .lookup_read      (lookup_read),
    .lookup_context   (lookup_context),
    .lookup_valid     (lookup_valid),
    .table_request    (table_request),
    .table_context    (table_context),
    .sram_address     (sram_address),
    .sram_read        (sram_read),
    .writeback_enable (writeback_enable),
    .bypass_enable    (bypass_enable),
    .s09_valid        (s09_valid),
    .table_capture    (table_capture),
    .table_done       (table_done)
  );

  // BANKS
  logic [15:0][27:0] s09_read_point;
  logic [7:0][15:0]  s09_bank_point;
  logic [7:0][27:0]  table_word;

  for (genvar j = 0; j < 8; j++) begin : g_bank
    dmap_bank #(.INDEX(j)) u_bank (
      .clk              (clk),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .sram_address     (sram_address),
      .sram_read        (sram_read),
      .writeback_enable (writeback_enable),
      .bypass_enable    (bypass_enable),
      .fill_write       (fill_write),
      .lookup_valid     (lookup_valid),
      .lookup_point     (lookup_point),
      .lookup_decision  (lookup_decision),
      .shift            (shift),
      .mag_inner        (mag_inner),
      .mag_outer45      (mag_outer45),
      .mag_outer15_i    (mag_outer15_i),
      .mag_outer15_q    (mag_outer15_q),
      .s09_read_point   (s09_read_point[2 * j +: 2]),
      .s09_bank_point   (s09_bank_point[j]),
      .table_capture    (table_capture),
      .table_half       (table_point[0]),
      .table_word       (table_word[j])
    );
  end

  // TABLE READ-BACK DATA
  assign table_data = table_word[table_point[3:1]];

  // LANES
  logic              s10_valid;
  logic              s11_valid;
  logic              s12_valid;
  logic              s13_valid;
  logic              load_square;
  logic              load_distance;
  logic              difference_valid;
  logic [LANES-1:0][20:0] s11_distance;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
    end else begin
      s10_valid <= s09_valid;
      s11_valid <= s10_valid;
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
    end
  end

  // With LANES = 8 the differences load one edge later, and each lane loads twice a slot.
  if (LANES == 16) begin : g_lanes16
    assign load_square = s09_valid;
    assign load_distance = s10_valid;
    assign difference_valid = s13_valid;
  end else begin : g_lanes8
    logic s14_valid;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        s14_valid <= 1'b0;
      end else begin
        s14_valid <= s13_valid;
      end
    end

    assign load_square = s09_valid | s10_valid;
    assign load_distance = s10_valid | s11_valid;
    assign difference_valid = s14_valid;
  end

  // Lane j measures point j, or with LANES = 8 point 2j in the first cycle of the slot and 2j+1 in the
  // second (s10_valid high). Both points sit in bank j, next to the lane, and the read registers hold
  // them from edge 9 to edge 11.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int POINT = lane * 16 / LANES;
    logic [19:0] centroid;                 // I in 9:0, Q in 19:10

    if (LANES == 16) begin : g_one_point
      assign centroid = {s09_read_point[POINT][27:18], s09_read_point[POINT][13:4]};
    end else begin : g_two_points
      assign centroid = s10_valid ? {s09_read_point[POINT + 1][27:18], s09_read_point[POINT + 1][13:4]}
                                  : {s09_read_point[POINT][27:18], s09_read_point[POINT][13:4]};
    end

    dmap_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .load_square   (load_square),
      .load_distance (load_distance),
      .centroid      (centroid),
      .received      (s09_bank_point[POINT / 2]),
      .s11_distance  (s11_distance[lane])
    );
  end

  // MAX-LOG AND LLR
  logic [3:0][21:0] s14_difference;

  dmap_maxlog #(.LANES(LANES)) u_maxlog (
    .clk          (clk),
    .scan_en      (scan_en),
    .s11_valid    (s11_valid),
    .s12_valid    (s12_valid),
    .s13_valid    (s13_valid),
    .s11_distance (s11_distance),
    .s14_difference (s14_difference)
  );

  dmap_llr u_llr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .difference_valid (difference_valid),
    .difference       (s14_difference),
    .scale          (scale),
    .s16_valid        (llr_tvalid),
    .s16_llr          (llr_tdata)
  );

endmodule
