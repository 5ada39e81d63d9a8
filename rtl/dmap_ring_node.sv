// Register ring node with the configuration, counters and every crossing between ring_clk and clk.
module dmap_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_end,
  output logic [11:0] threshold,
  output logic [2:0]  shift,
  output logic [7:0]  scale,
  output logic [12:0] mag_inner,
  output logic [12:0] mag_outer45,
  output logic [12:0] mag_outer15_i,
  output logic [12:0] mag_outer15_q,
  output logic        configured,
  output logic        applied,
  output logic        init_request,
  input  logic        init_busy,
  input  logic        count_in,
  input  logic        count_out,
  input  logic [2:0]  count_drop,
  output logic        table_request,
  output logic [7:0]  table_context,
  output logic [3:0]  table_point,
  input  logic        table_done,
  input  logic [27:0] table_data
);

  // RESET VALUES
  localparam logic [7:0]  IDENTIFIER = 8'h4D;
  localparam logic [11:0] THRESHOLD_RESET = 12'd890;
  localparam logic [2:0]  SHIFT_RESET = 3'd4;
  localparam logic [7:0]  SCALE_RESET = 8'h40;
  localparam logic [12:0] MAG_INNER_RESET = 13'd1588;
  localparam logic [12:0] MAG_OUTER45_RESET = 13'd4525;
  localparam logic [12:0] MAG_OUTER15_I_RESET = 13'd6182;
  localparam logic [12:0] MAG_OUTER15_Q_RESET = 13'd1656;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h03;
  localparam logic [7:0] ADDRESS_THRESHOLD_LO = 8'h04;
  localparam logic [7:0] ADDRESS_THRESHOLD_HI = 8'h05;
  localparam logic [7:0] ADDRESS_SCALE = 8'h06;
  localparam logic [7:0] ADDRESS_MAG_INNER = 8'h08;
  localparam logic [7:0] ADDRESS_MAG_OUTER45 = 8'h0A;
  localparam logic [7:0] ADDRESS_MAG_OUTER15_I = 8'h0C;
  localparam logic [7:0] ADDRESS_MAG_OUTER15_Q = 8'h0E;
  localparam logic [7:0] ADDRESS_TABLE_CONTEXT = 8'h10;
  localparam logic [7:0] ADDRESS_TABLE_POINT = 8'h11;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h14;
  localparam logic [7:0] ADDRESS_CNT_IN = 8'h20;
  localparam logic [7:0] ADDRESS_CNT_OUT = 8'h24;
  localparam logic [7:0] ADDRESS_CNT_DROP = 8'h28;

  // ==========================================================================
  // RING DOMAIN
  // ==========================================================================

  // Packet position and access
  logic [1:0]  position;                 // byte of the packet now at the input
  logic        selected;                 // packet is addressed to this node
  logic        write_access;
  logic [7:0]  address;
  logic        access;
  logic        register_write;
  logic        register_read;
  logic [7:0]  read_data;
  logic [7:0]  forward_data;

  // Ring registers
  logic [11:0] ring_threshold;
  logic [2:0]  ring_shift;
  logic [7:0]  ring_scale;
  logic [12:0] ring_mag_inner;
  logic [12:0] ring_mag_outer45;
  logic [12:0] ring_mag_outer15_i;
  logic [12:0] ring_mag_outer15_q;
  logic [7:0]  ring_table_context;
  logic [3:0]  ring_table_point;
  logic [27:0] ring_table_data;
  logic [31:0] ring_count_in;
  logic [31:0] ring_count_out;
  logic [31:0] ring_count_drop;

  // Holding registers of an apply, no reset
  logic [11:0] hold_threshold;
  logic [2:0]  hold_shift;
  logic [7:0]  hold_scale;
  logic [12:0] hold_mag_inner;
  logic [12:0] hold_mag_outer45;
  logic [12:0] hold_mag_outer15_i;
  logic [12:0] hold_mag_outer15_q;

  // Requests
  logic        control_write;
  logic        control_apply;
  logic        control_init;
  logic        control_snapshot;
  logic        control_table;
  logic        request_apply;
  logic        request_init;
  logic        request_snapshot;
  logic        request_table;
  logic        waiting_apply;
  logic        waiting_init;
  logic        waiting_snapshot;
  logic        waiting_table;
  logic        remembered_apply;
  logic        remembered_init;
  logic        remembered_snapshot;
  logic        remembered_table;
  logic        launch_apply;
  logic        launch_init;
  logic        launch_snapshot;
  logic        launch_table;
  logic        busy_apply;
  logic        busy_init;
  logic        busy_snapshot;
  logic        busy_table;

  // Core levels as the ring sees them
  logic        acknowledge_apply_seen;
  logic        acknowledge_init_seen;
  logic        acknowledge_snapshot_seen;
  logic        acknowledge_table_seen;
  logic        fill_busy_seen;
  logic        table_request_seen;
  logic        configured_seen;

  // ==========================================================================
  // CORE DOMAIN
  // ==========================================================================

  logic        request_apply_seen;
  logic        request_init_seen;
  logic        request_snapshot_seen;
  logic        request_table_seen;
  logic        acknowledge_apply;
  logic        acknowledge_init;
  logic        acknowledge_snapshot;
  logic        acknowledge_table;
  logic        due_apply;
  logic        copy_apply;
  logic        due_init;
  logic        due_snapshot;
  logic        start_table;
  logic        fill_busy;                  // init_busy again, so that one flop drives the crossing
  logic        counted_in;                 // increments a cycle late, off the drop logic's path
  logic        counted_out;
  logic [2:0]  counted_drop;
  logic [31:0] counter_in;
  logic [31:0] counter_out;
  logic [31:0] counter_drop;
  logic [31:0] snapshot_in;                // no reset
  logic [31:0] snapshot_out;
  logic [31:0] snapshot_drop;
  logic [27:0] table_word;                 // no reset

  // ==========================================================================
  // RING PROTOCOL
  // ==========================================================================

  assign access = ring_in_valid & (position == 2'd2) & selected;
  assign register_write = access & write_access;
  assign register_read = access & ~write_access;

  // A gap ends a packet, and a fourth byte in a row starts the next one
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
    end else if (!ring_in_valid || position == 2'd2) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  // Header and address, without reset because position guards every use
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 2'd0) begin
      selected <= !ring_in_data[6] && ring_in_data[5:0] == 6'd0;
      write_access <= ring_in_data[7];
    end
    if (ring_in_valid && position == 2'd1) begin
      address <= ring_in_data;
    end
  end

  // Forwarding
  always_comb begin
    forward_data = ring_in_data;
    if (position == 2'd0 && !ring_in_data[6]) begin
      if (ring_in_data[5:0] == 6'd0) begin
        forward_data[6] = 1'b1;
      end else begin
        forward_data[5:0] = ring_in_data[5:0] - 6'd1;
      end
    end
    if (register_read) begin
      forward_data = read_data;
    end
    if (!ring_in_valid) begin
      forward_data = 8'd0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= forward_data;
    end
  end

  // ==========================================================================
  // REGISTER MAP
  // ==========================================================================

  // Read
  always_comb begin
    case (address)
      ADDRESS_ID:                  read_data = IDENTIFIER;
      ADDRESS_STATUS:              read_data = {3'd0, configured_seen, busy_table, busy_snapshot, busy_init, busy_apply};
      ADDRESS_SHIFT:               read_data = {5'd0, ring_shift};
      ADDRESS_THRESHOLD_LO:        read_data = ring_threshold[7:0];
      ADDRESS_THRESHOLD_HI:        read_data = {4'd0, ring_threshold[11:8]};
      ADDRESS_SCALE:               read_data = ring_scale;
      ADDRESS_MAG_INNER:           read_data = ring_mag_inner[7:0];
      ADDRESS_MAG_INNER + 8'd1:       read_data = {3'd0, ring_mag_inner[12:8]};
      ADDRESS_MAG_OUTER45:         read_data = ring_mag_outer45[7:0];
      ADDRESS_MAG_OUTER45 + 8'd1:     read_data = {3'd0, ring_mag_outer45[12:8]};
      ADDRESS_MAG_OUTER15_I:       read_data = ring_mag_outer15_i[7:0];
      ADDRESS_MAG_OUTER15_I + 8'd1:   read_data = {3'd0, ring_mag_outer15_i[12:8]};
      ADDRESS_MAG_OUTER15_Q:       read_data = ring_mag_outer15_q[7:0];
      ADDRESS_MAG_OUTER15_Q + 8'd1:   read_data = {3'd0, ring_mag_outer15_q[12:8]};
      ADDRESS_TABLE_CONTEXT:       read_data = ring_table_context;
      ADDRESS_TABLE_POINT:         read_data = {4'd0, ring_table_point};
      ADDRESS_TABLE_DATA:          read_data = ring_table_data[7:0];
      ADDRESS_TABLE_DATA + 8'd1:      read_data = ring_table_data[15:8];
      ADDRESS_TABLE_DATA + 8'd2:      read_data = ring_table_data[23:16];
      ADDRESS_TABLE_DATA + 8'd3:      read_data = {4'd0, ring_table_data[27:24]};
      ADDRESS_CNT_IN:              read_data = ring_count_in[7:0];
      ADDRESS_CNT_IN + 8'd1:          read_data = ring_count_in[15:8];
      ADDRESS_CNT_IN + 8'd2:          read_data = ring_count_in[23:16];
      ADDRESS_CNT_IN + 8'd3:          read_data = ring_count_in[31:24];
      ADDRESS_CNT_OUT:             read_data = ring_count_out[7:0];
      ADDRESS_CNT_OUT + 8'd1:         read_data = ring_count_out[15:8];
      ADDRESS_CNT_OUT + 8'd2:         read_data = ring_count_out[23:16];
      ADDRESS_CNT_OUT + 8'd3:         read_data = ring_count_out[31:24];
      ADDRESS_CNT_DROP:            read_data = ring_count_drop[7:0];
      ADDRESS_CNT_DROP + 8'd1:        read_data = ring_count_drop[15:8];
      ADDRESS_CNT_DROP + 8'd2:        read_data = ring_count_drop[23:16];
      ADDRESS_CNT_DROP + 8'd3:        read_data = ring_count_drop[31:24];
      default:                     read_data = 8'd0;
    endcase
  end

  // Write
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_threshold <= THRESHOLD_RESET;
      ring_shift <= SHIFT_RESET;
      ring_scale <= SCALE_RESET;
      ring_mag_inner <= MAG_INNER_RESET;
      ring_mag_outer45 <= MAG_OUTER45_RESET;
      ring_mag_outer15_i <= MAG_OUTER15_I_RESET;
      ring_mag_outer15_q <= MAG_OUTER15_Q_RESET;
      ring_table_context <= 8'd0;
      ring_table_point <= 4'd0;
    end else if (register_write) begin
      case (address)
        ADDRESS_SHIFT:                ring_shift <= ring_in_data[2:1] == 2'd0 ? 3'd2 : ring_in_data[2:0];
        ADDRESS_THRESHOLD_LO:         ring_threshold[7:0] <= ring_in_data;
        ADDRESS_THRESHOLD_HI:         ring_threshold[11:8] <= ring_in_data[3:0];
        ADDRESS_SCALE:                ring_scale <= ring_in_data;
        ADDRESS_MAG_INNER:            ring_mag_inner[7:0] <= ring_in_data;
        ADDRESS_MAG_INNER + 8'd1:        ring_mag_inner[12:8] <= ring_in_data[4:0];
        ADDRESS_MAG_OUTER45:          ring_mag_outer45[7:0] <= ring_in_data;
        ADDRESS_MAG_OUTER45 + 8'd1:      ring_mag_outer45[12:8] <= ring_in_data[4:0];
        ADDRESS_MAG_OUTER15_I:        ring_mag_outer15_i[7:0] <= ring_in_data;
        ADDRESS_MAG_OUTER15_I + 8'd1:    ring_mag_outer15_i[12:8] <= ring_in_data[4:0];
        ADDRESS_MAG_OUTER15_Q:        ring_mag_outer15_q[7:0] <= ring_in_data;
        ADDRESS_MAG_OUTER15_Q + 8'd1:    ring_mag_outer15_q[12:8] <= ring_in_data[4:0];
        ADDRESS_TABLE_CONTEXT:        ring_table_context <= ring_in_data;
        ADDRESS_TABLE_POINT:          ring_table_point <= ring_in_data[3:0];
        default: ;
      endcase
    end
  end

  assign control_write = register_write && address == ADDRESS_CONTROL;
  assign control_apply = control_write & ring_in_data[0];
  assign control_init = control_write & ring_in_data[1];
  assign control_snapshot = control_write & ring_in_data[2];
  assign control_table = control_write & ring_in_data[3];

  // ==========================================================================
  // CORE LEVELS INTO THE RING DOMAIN
  // ==========================================================================

  // These synchronizers take no ring reset, so that they show the core's true
  // state in the first cycle after a ring reset. The minimum reset of four ring
  // cycles flushes them.
  dmap_sync u_sync_acknowledge_apply (.clk(ring_clk), .rst_n(1'b1), .d(acknowledge_apply), .q(acknowledge_apply_seen));
  dmap_sync u_sync_acknowledge_init (.clk(ring_clk), .rst_n(1'b1), .d(acknowledge_init), .q(acknowledge_init_seen));
  dmap_sync u_sync_acknowledge_snapshot (.clk(ring_clk), .rst_n(1'b1), .d(acknowledge_snapshot), .q(acknowledge_snapshot_seen));
  dmap_sync u_sync_acknowledge_table (.clk(ring_clk), .rst_n(1'b1), .d(acknowledge_table), .q(acknowledge_table_seen));
  dmap_sync u_sync_fill_busy (.clk(ring_clk), .rst_n(1'b1), .d(fill_busy), .q(fill_busy_seen));
  dmap_sync u_sync_table_request (.clk(ring_clk), .rst_n(1'b1), .d(table_request), .q(table_request_seen));
  dmap_sync u_sync_configured (.clk(ring_clk), .rst_n(1'b1), .d(configured), .q(configured_seen));

  // ==========================================================================
  // RING SIDE OF THE HANDSHAKES
  // ==========================================================================

  // Four-phase handshakes. A request written while busy is remembered once, and
  // one written in the cycle of a launch is served by that launch, because the
  // launch copies the registers at the same edge. A launch does not look at the
  // acknowledge, because every acknowledge that a ring reset leaves behind falls
  // within the minimum reset length.

  // Apply, also whenever the core is seen unconfigured. The reset term keeps
  // that automatic apply from loading the holding registers during a ring
  // reset, while the core may still be copying them for the request that the
  // reset has just dropped.
  assign launch_apply = ring_rst_n && !request_apply && !waiting_apply && (control_apply || remembered_apply || !configured_seen);
  assign busy_apply = request_apply | waiting_apply | remembered_apply;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_apply <= 1'b0;
      waiting_apply <= 1'b0;
      remembered_apply <= 1'b0;
    end else begin
      request_apply <= launch_apply | (request_apply & ~acknowledge_apply_seen);
      waiting_apply <= (request_apply | waiting_apply) & acknowledge_apply_seen;
      remembered_apply <= ~launch_apply & (remembered_apply | control_apply);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch_apply) begin
      hold_threshold <= ring_threshold;
      hold_shift <= ring_shift;
      hold_scale <= ring_scale;
      hold_mag_inner <= ring_mag_inner;
      hold_mag_outer45 <= ring_mag_outer45;
      hold_mag_outer15_i <= ring_mag_outer15_i;
      hold_mag_outer15_q <= ring_mag_outer15_q;
    end
  end

  // Init, busy until the fill that it started has ended. STATUS also shows a
  // fill that the core runs by itself after its reset.
  assign launch_init = !request_init && !waiting_init && (control_init || remembered_init);
  assign busy_init = request_init | waiting_init | remembered_init | fill_busy_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_init <= 1'b0;
      waiting_init <= 1'b0;
      remembered_init <= 1'b0;
    end else begin
      request_init <= launch_init | (request_init & ~acknowledge_init_seen);
      waiting_init <= (request_init & acknowledge_init_seen) | (waiting_init & (acknowledge_init_seen | fill_busy_seen));
      remembered_init <= ~launch_init & (remembered_init | control_init);
    end
  end

  // Snapshot
  assign launch_snapshot = !request_snapshot && !waiting_snapshot && (control_snapshot || remembered_snapshot);
  assign busy_snapshot = request_snapshot | waiting_snapshot | remembered_snapshot;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_snapshot <= 1'b0;
      waiting_snapshot <= 1'b0;
      remembered_snapshot <= 1'b0;
      ring_count_in <= 32'd0;
      ring_count_out <= 32'd0;
      ring_count_drop <= 32'd0;
    end else begin
      request_snapshot <= launch_snapshot | (request_snapshot & ~acknowledge_snapshot_seen);
      waiting_snapshot <= (request_snapshot | waiting_snapshot) & acknowledge_snapshot_seen;
      remembered_snapshot <= ~launch_snapshot & (remembered_snapshot | control_snapshot);
      // The core leaves its snapshot alone while it acknowledges, so the
      // repeated copies carry one value.
      if (acknowledge_snapshot_seen) begin
        ring_count_in <= snapshot_in;
        ring_count_out <= snapshot_out;
        ring_count_drop <= snapshot_drop;
      end
    end
  end

  // Table read, held back while the core still serves a read that a ring reset dropped
  assign launch_table = !request_table && !waiting_table && !table_request_seen && (control_table || remembered_table);
  assign busy_table = request_table | waiting_table | remembered_table;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_table <= 1'b0;
      waiting_table <= 1'b0;
      remembered_table <= 1'b0;
      ring_table_data <= 28'd0;
    end else begin
      request_table <= launch_table | (request_table & ~acknowledge_table_seen);
      waiting_table <= (request_table | waiting_table) & acknowledge_table_seen;
      remembered_table <= ~launch_table & (remembered_table | control_table);
      if (acknowledge_table_seen) begin
        ring_table_data <= table_word;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch_table) begin
      table_context <= ring_table_context;
      table_point <= ring_table_point;
    end
  end

  // ==========================================================================
  // RING REQUESTS INTO THE CORE DOMAIN
  // ==========================================================================

  dmap_sync u_sync_request_apply (.clk(clk), .rst_n(rst_n), .d(request_apply), .q(request_apply_seen));
  dmap_sync u_sync_request_init (.clk(clk), .rst_n(rst_n), .d(request_init), .q(request_init_seen));
  dmap_sync u_sync_request_snapshot (.clk(clk), .rst_n(rst_n), .d(request_snapshot), .q(request_snapshot_seen));
  dmap_sync u_sync_request_table (.clk(clk), .rst_n(rst_n), .d(request_table), .q(request_table_seen));

  // ==========================================================================
  // CORE SIDE OF THE HANDSHAKES
  // ==========================================================================

  // Apply at the edge that ends a slot
  assign due_apply = request_apply_seen & ~acknowledge_apply;
  assign copy_apply = due_apply & slot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_apply <= 1'b0;
      applied <= 1'b0;
      configured <= 1'b0;
      threshold <= THRESHOLD_RESET;
      shift <= SHIFT_RESET;
      scale <= SCALE_RESET;
      mag_inner <= MAG_INNER_RESET;
      mag_outer45 <= MAG_OUTER45_RESET;
      mag_outer15_i <= MAG_OUTER15_I_RESET;
      mag_outer15_q <= MAG_OUTER15_Q_RESET;
    end else begin
      acknowledge_apply <= copy_apply | (acknowledge_apply & request_apply_seen);
      applied <= copy_apply;
      if (copy_apply) begin
        configured <= 1'b1;
        threshold <= hold_threshold;
        shift <= hold_shift;
        scale <= hold_scale;
        mag_inner <= hold_mag_inner;
        mag_outer45 <= hold_mag_outer45;
        mag_outer15_i <= hold_mag_outer15_i;
        mag_outer15_q <= hold_mag_outer15_q;
      end
    end
  end

  // Init
  assign due_init = request_init_seen & ~acknowledge_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_init <= 1'b0;
      init_request <= 1'b0;
      fill_busy <= 1'b0;
    end else begin
      acknowledge_init <= due_init | (acknowledge_init & request_init_seen);
      init_request <= due_init;
      fill_busy <= init_busy;
    end
  end

  // Counters and snapshot
  assign due_snapshot = request_snapshot_seen & ~acknowledge_snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_snapshot <= 1'b0;
      counted_in <= 1'b0;
      counted_out <= 1'b0;
      counted_drop <= 3'd0;
      counter_in <= 32'd0;
      counter_out <= 32'd0;
      counter_drop <= 32'd0;
    end else begin
      acknowledge_snapshot <= due_snapshot | (acknowledge_snapshot & request_snapshot_seen);
      counted_in <= count_in;
      counted_out <= count_out;
      counted_drop <= count_drop;
      counter_in <= counter_in + {31'd0, counted_in};
      counter_out <= counter_out + {31'd0, counted_out};
      counter_drop <= counter_drop + {29'd0, counted_drop};
    end
  end

  always_ff @(posedge clk) begin
    if (due_snapshot) begin
      snapshot_in <= counter_in;
      snapshot_out <= counter_out;
      snapshot_drop <= counter_drop;
    end
  end

  // Table read, acknowledged only if the ring still asks when the read ends
  assign start_table = request_table_seen & ~table_request & ~acknowledge_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      acknowledge_table <= 1'b0;
    end else begin
      table_request <= start_table | (table_request & ~table_done);
      acknowledge_table <= request_table_seen & ((table_request & table_done) | acknowledge_table);
    end
  end

  always_ff @(posedge clk) begin
    if (table_request && table_done) begin
      table_word <= table_data;
    end
  end

endmodule
