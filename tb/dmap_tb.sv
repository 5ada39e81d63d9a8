// Self-checking top-level testbench of dmap, driven by the vectors that the reference model writes.
`timescale 1ns/1ps

module dmap_tb;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        sym_tvalid;
  logic [15:0] sym_tdata;
  logic        llr_tvalid;
  logic [23:0] llr_tdata;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  // RING REGISTERS
  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h02;
  localparam logic [7:0] ADDRESS_SHIFT         = 8'h03;
  localparam logic [7:0] ADDRESS_THRESHOLD_LO  = 8'h04;
  localparam logic [7:0] ADDRESS_THRESHOLD_HI  = 8'h05;
  localparam logic [7:0] ADDRESS_SCALE         = 8'h06;
  localparam logic [7:0] ADDRESS_MAG_INNER     = 8'h08;
  localparam logic [7:0] ADDRESS_TABLE_CONTEXT = 8'h10;
  localparam logic [7:0] ADDRESS_TABLE_POINT   = 8'h11;
  localparam logic [7:0] ADDRESS_TABLE_DATA    = 8'h14;
  localparam logic [7:0] ADDRESS_CNT_IN        = 8'h20;

  localparam logic [7:0] REQUEST_APPLY      = 8'h01;
  localparam logic [7:0] REQUEST_INIT       = 8'h02;
  localparam logic [7:0] REQUEST_SNAPSHOT   = 8'h04;
  localparam logic [7:0] REQUEST_TABLE_READ = 8'h08;
  localparam logic [7:0] STATUS_CONFIGURED  = 8'h10;

  // SCRIPT OPERATIONS
  localparam logic [3:0] OP_SYMBOL     = 4'h1;
  localparam logic [3:0] OP_WRITE      = 4'h2;
  localparam logic [3:0] OP_WAIT       = 4'h3;
  localparam logic [3:0] OP_SETTLE     = 4'h4;
  localparam logic [3:0] OP_IDLE       = 4'h5;
  localparam logic [3:0] OP_DRAIN      = 4'h6;
  localparam logic [3:0] OP_COUNTERS   = 4'h7;
  localparam logic [3:0] OP_TABLE      = 4'h8;
  localparam logic [3:0] OP_READ       = 4'h9;
  localparam logic [3:0] OP_PACKET     = 4'hA;
  localparam logic [3:0] OP_SENT       = 4'hB;
  localparam logic [3:0] OP_RING_RESET = 4'hC;
  localparam logic [3:0] OP_TABLE_WORD = 4'hD;
  localparam logic [3:0] OP_STATUS     = 4'hE;
  localparam logic [3:0] OP_END        = 4'hF;

  localparam int LATENCY_LIMIT = 24;
  localparam int RING_RELEASE_CYCLES = 2;  // edges of the two-flop reset synchronizer after ring_rst_n rises
  localparam int RESTART_BEATS = 12;     // beats checked after a fill that symbols ran through
  localparam int STATUS_POLLS  = 1000;
  localparam int APPLY_EARLY_STEPS = 8;  // ring resets a third of a core cycle apart, from the launch of an apply
  localparam int CASE_WORDS    = 16384;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         ring_phase_ns;
  int unsigned random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.352;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;
    void'(next_random());
    ring_phase_ns = real'(next_random() % 40000) / 1000.0;
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1;
    #(ring_phase_ns);
    forever #20 ring_clk = ~ring_clk;
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
  end

  // FAILURE AND WATCHDOG
  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d, %0.1f ns)", test_name, reason, cycle, $realtime);
    $finish;
    // Hold the caller, so that nothing more is printed in the last time step.
    forever
      @(posedge clk);
  endtask

  initial begin
    real limit_us;
    #2;
    limit_us = (test_name == "reinit_table") ? 9000.0 : (test_name == "beat_counter") ? 70000.0 : 3000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
  end

  // SYMBOL SENDER
  // Each queued word is {4'h1, dropped, gap[10:0], data[15:0]}. The gap counts cycles from the previous beat, and 0 sends at once.
  logic [31:0] symbol_queue [$];
  longint      accepted_capture [$];   // capture edges of accepted symbols still waiting for their beat
  longint      capture_log [$];        // capture edges of every accepted symbol of a script
  longint      last_capture;
  int          sent_count;

  initial begin
    sym_tvalid = 1'b0;
    sym_tdata = 16'h0000;
    last_capture = 0;
    sent_count = 0;
  end

  always @(negedge clk) begin
    logic [31:0] word;
    sym_tvalid <= 1'b0;
    sym_tdata <= 16'(next_random());
    if (symbol_queue.size() != 0) begin
      word = symbol_queue[0];
      if (word[26:16] == 0 || cycle + 1 >= last_capture + longint'(word[26:16])) begin
        void'(symbol_queue.pop_front());
        sym_tvalid <= 1'b1;
        sym_tdata <= word[15:0];
        last_capture = cycle + 1;
        sent_count++;
        if (!word[27]) begin
          accepted_capture.push_back(cycle + 1);
          capture_log.push_back(cycle + 1);
        end
      end
    end
  end

  // LLR MONITOR
  logic [23:0] beat_value [$];
  longint      beat_cycle [$];
  int          beat_total;
  logic [23:0] held_llr;
  bit          strict;
  int          strict_base;
  bit          core_reset_sampled;
  logic [31:0] expected_beats [0:CASE_WORDS-1];

  initial begin
    beat_total = 0;
    held_llr = 24'h0;
    strict = 1'b0;
    strict_base = 0;
    core_reset_sampled = 1'b0;
  end

  always @(negedge clk) begin
    int index;
    longint wait_cycles;
    if (!rst_n) begin
      // The first sample may coincide with the assertion, so the outputs are judged from the second on.
      if (core_reset_sampled && (llr_tvalid !== 1'b0 || llr_tdata !== 24'h0))
        fail($sformatf("LLR outputs %b %h in core reset", llr_tvalid, llr_tdata));
      held_llr = 24'h0;
    end else if (llr_tvalid === 1'b1) begin
      beat_value.push_back(llr_tdata);
      beat_cycle.push_back(cycle);
      beat_total++;
      held_llr = llr_tdata;
      if (strict) begin
        index = beat_total - strict_base;
        if (index > int'(expected_beats[0]))
          fail($sformatf("LLR beat %0d of %0d expected: %h", index, expected_beats[0], llr_tdata));
        if (llr_tdata !== expected_beats[index][23:0])
          fail($sformatf("LLR beat %0d is %h, the model gives %h", index, llr_tdata, expected_beats[index][23:0]));
        if (accepted_capture.size() < 2)
          fail($sformatf("LLR beat %0d before the following symbol was sent", index));
        void'(accepted_capture.pop_front());
        wait_cycles = cycle - accepted_capture[0];
        if (wait_cycles < 4 || wait_cycles > LATENCY_LIMIT)
          fail($sformatf("LLR beat %0d came %0d cycles after the following symbol", index, wait_cycles));
      end
    end else if (llr_tvalid !== 1'b0) begin
      fail("llr_tvalid is unknown");
    end else if (llr_tdata !== held_llr) begin
      fail($sformatf("llr_tdata moved from %h to %h between beats", held_llr, llr_tdata));
    end
    core_reset_sampled = !rst_n;
  end

  // RING DRIVER AND MONITOR
  // Each queued item is {reset, valid, data[7:0]}. The node forwards a byte one cycle after it was driven.
  logic [9:0] ring_queue [$];
  int         ring_items_pushed;
  int         ring_items_checked;
  bit         ring_power_hold;
  bit         ring_reset_seen;
  event       ring_reset_started;
  event       ring_item_checked;
  logic       ring_expect_valid;
  logic [7:0] ring_expect_data;
  bit         ring_expect_read;
  bit         ring_item_pending;
  logic [7:0] ring_read_value;
  int         ring_position;
  bit         ring_addressed;
  bit         ring_reading;
  bit         ring_reset_next;
  bit         ring_reset_driven;
  bit         ring_in_window;
  int         ring_release_wait;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_items_pushed = 0;
    ring_items_checked = 0;
    ring_power_hold = 1'b1;
    ring_reset_seen = 1'b0;
    ring_expect_valid = 1'b0;
    ring_expect_data = 8'h00;
    ring_expect_read = 1'b0;
    ring_item_pending = 1'b0;
    ring_read_value = 8'h00;
    ring_position = 0;
    ring_addressed = 1'b0;
    ring_reading = 1'b0;
    ring_reset_next = 1'b1;
    ring_reset_driven = 1'b1;
    ring_in_window = 1'b0;
    ring_release_wait = 0;
  end

  always @(negedge ring_rst_n)
    ring_reset_seen = 1'b1;

  always @(negedge ring_clk) begin
    logic [9:0] item;

    // check what the node forwarded for the item driven one cycle ago
    if (ring_reset_seen || !ring_rst_n) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
        fail($sformatf("ring outputs %b %h in ring reset", ring_out_valid, ring_out_data));
    end else if (ring_out_valid !== ring_expect_valid) begin
      fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, ring_expect_valid));
    end else if (!ring_expect_valid) begin
      if (ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data is %h while ring_out_valid is low", ring_out_data));
    end else if (ring_expect_read) begin
      ring_read_value = ring_out_data;
    end else if (ring_out_data !== ring_expect_data) begin
      fail($sformatf("ring byte %0d forwarded as %h, expected %h", ring_position, ring_out_data, ring_expect_data));
    end
    ring_reset_seen = 1'b0;
    if (ring_item_pending) begin
      ring_items_checked++;
      -> ring_item_checked;
    end

    // drive the next item
    ring_reset_next = ring_power_hold || (ring_release_wait == 0 && ring_queue.size() != 0 && ring_queue[0][9]);
    if (ring_reset_driven && !ring_reset_next)
      ring_release_wait = scan_mode ? 0 : RING_RELEASE_CYCLES;
    ring_item_pending = 1'b0;
    ring_in_window = 1'b0;
    if (ring_reset_next) begin
      ring_item_pending = ring_queue.size() != 0 && ring_queue[0][9];
      item = ring_item_pending ? ring_queue.pop_front() : 10'h200;
    end else if (ring_release_wait != 0) begin
      // A byte while the synchronizer still holds the node in reset must be ignored.
      ring_release_wait--;
      ring_in_window = 1'b1;
      item = {1'b0, 1'(next_random()), 8'(next_random())};
    end else begin
      ring_item_pending = ring_queue.size() != 0;
      item = ring_item_pending ? ring_queue.pop_front() : {2'b00, 8'(next_random())};
    end
    if (ring_reset_next && !ring_reset_driven)
      -> ring_reset_started;
    ring_reset_driven = ring_reset_next;
    ring_rst_n <= !ring_reset_next;
    ring_in_valid <= item[8];
    ring_in_data <= item[7:0];
    ring_expect_valid = 1'b0;
    ring_expect_read = 1'b0;
    ring_expect_data = item[7:0];
    if (ring_reset_next || ring_in_window || !item[8]) begin
      ring_position = 0;
    end else begin
      ring_expect_valid = 1'b1;
      case (ring_position)
        0: begin
          ring_addressed = !item[6] && item[5:0] == 0;
          ring_reading = !item[7];
          if (ring_addressed)
            ring_expect_data = item[7:0] | 8'h40;
          else if (!item[6])
            ring_expect_data = item[7:0] - 8'd1;
        end
        2: ring_expect_read = ring_addressed && ring_reading;
        default: ;
      endcase
      ring_position++;
    end
  end

  // RING ACCESS
  task automatic ring_wait_items();
    int target;
    target = ring_items_pushed;
    while (ring_items_checked < target)
      @(ring_item_checked);
  endtask

  task automatic ring_queue_packet(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data, input int length);
    ring_queue.push_back({2'b01, header});
    if (length > 1)
      ring_queue.push_back({2'b01, address});
    if (length > 2)
      ring_queue.push_back({2'b01, data});
    ring_queue.push_back({2'b00, 8'(next_random())});
    ring_items_pushed += length + 1;
  endtask

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data, input int length);
    ring_queue_packet(header, address, data, length);
    ring_wait_items();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_packet(8'h80, address, data, 3);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_packet(8'h00, address, 8'(next_random()), 3);
    value = ring_read_value;
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask = 8'hFF);
    logic [7:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic ring_reset_items(input int cycles);
    repeat (cycles)
      ring_queue.push_back(10'h200);
    ring_items_pushed += cycles;
  endtask

  task automatic wait_status(input logic [7:0] mask);
    logic [7:0] value;
    int polls;
    polls = 0;
    forever begin
      ring_read(ADDRESS_STATUS, value);
      if ((value & mask) == 0)
        break;
      polls++;
      if (polls > STATUS_POLLS)
        fail($sformatf("STATUS stays %h under mask %h", value, mask));
    end
  endtask

  task automatic read_word(input logic [7:0] address, output logic [31:0] word);
    logic [7:0] value;
    for (int index = 0; index < 4; index++) begin
      ring_read(address + 8'(index), value);
      word[8*index +: 8] = value;
    end
  endtask

  task automatic read_counters(output logic [31:0] count_in, output logic [31:0] count_out, output logic [31:0] count_drop);
    ring_write(ADDRESS_CONTROL, REQUEST_SNAPSHOT);
    wait_status(REQUEST_SNAPSHOT);
    read_word(ADDRESS_CNT_IN, count_in);
    read_word(ADDRESS_CNT_IN + 8'd4, count_out);
    read_word(ADDRESS_CNT_IN + 8'd8, count_drop);
  endtask

  task automatic table_read(input logic [3:0] point, output logic [31:0] word);
    ring_write(ADDRESS_TABLE_POINT, {4'h0, point});
    ring_write(ADDRESS_CONTROL, REQUEST_TABLE_READ);
    wait_status(REQUEST_TABLE_READ);
    read_word(ADDRESS_TABLE_DATA, word);
  endtask

  task automatic table_expect(input logic [7:0] context_index, input logic [3:0] point, input logic [31:0] expected);
    logic [31:0] word;
    ring_write(ADDRESS_TABLE_CONTEXT, context_index);
    table_read(point, word);
    if (word !== expected)
      fail($sformatf("table entry %h point %0d reads %h, the model gives %h", context_index, point, word, expected));
  endtask

  // STATE AND RESETS
  task automatic settle();
    logic [7:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, value);
      polls++;
      if (polls > STATUS_POLLS)
        fail("the core never reports configured");
    end while (!value[4]);
    // A fill follows the first apply and lasts 256 slots, and STATUS may see it late.
    repeat (600)
      @(negedge clk);
    wait_status(8'h0F);
    accepted_capture.delete();
  endtask

  task automatic power_on(input real core_low_ns, input real ring_low_ns);
    rst_n = 1'b0;
    ring_power_hold = 1'b1;
    symbol_queue.delete();
    fork
      begin
        #(core_low_ns);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(ring_low_ns);
        @(posedge ring_clk);
        ring_power_hold = 1'b0;
      end
    join
    accepted_capture.delete();
  endtask

  task automatic wait_sent(input int count);
    while (sent_count < count)
      @(negedge clk);
  endtask

  task automatic wait_stream_sent();
    while (symbol_queue.size() != 0)
      @(negedge clk);
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // VECTORS
  logic [31:0] operations [0:CASE_WORDS-1];
  logic [31:0] stream_symbols [0:CASE_WORDS-1];
  logic [31:0] prefix_beats [0:CASE_WORDS-1];
  logic [31:0] candidates [0:CASE_WORDS-1];

  function automatic string case_file(input string name);
    return {"tests/cases/", name, ".hex"};
  endfunction

  // SCRIPTS
  logic [31:0] script_counters [3];

  task automatic run_script(input string name);
    int pc;
    logic [31:0] word;
    logic [31:0] base [3];
    logic [31:0] value [3];
    logic [7:0] byte_value;
    bit flush_pending;
    bit base_pending;
    longint wait_start;
    bit done;
    int polls;

    operations[0] = {OP_END, 28'h0};
    expected_beats[0] = 32'hFFFFFFFF;
    $readmemh(case_file({name, ".ops"}), operations);
    $readmemh(case_file({name, ".llr"}), expected_beats);
    if (expected_beats[0] == 32'hFFFFFFFF)
      fail({"no vectors for script ", name});
    base = '{0, 0, 0};
    base_pending = 1'b0;
    for (pc = 0; operations[pc][31:28] != OP_END; pc++)
      if (operations[pc][31:28] == OP_COUNTERS)
        base_pending = 1'b1;

    symbol_queue.delete();
    accepted_capture.delete();
    capture_log.delete();
    strict_base = beat_total;
    strict = 1'b1;
    flush_pending = 1'b0;
    done = 1'b0;
    pc = 0;
    while (!done) begin
      word = operations[pc];
      pc++;
      if (base_pending && word[31:28] != OP_SETTLE) begin
        read_counters(base[0], base[1], base[2]);
        base_pending = 1'b0;
      end
      case (word[31:28])
        OP_SYMBOL:
          symbol_queue.push_back(word);
        OP_WRITE: begin
          ring_write(word[15:8], word[7:0]);
          if (word[15:8] == ADDRESS_CONTROL && word[1])
            flush_pending = 1'b1;
        end
        OP_WAIT: begin
          wait_start = cycle;
          wait_status(word[7:0]);
          if (cycle - wait_start < longint'(word[27:12]))
            fail($sformatf("STATUS %h busy for %0d cycles, at least %0d expected", word[7:0], cycle - wait_start, word[27:12]));
          if (flush_pending)
            accepted_capture.delete();
          flush_pending = 1'b0;
        end
        OP_SETTLE:
          settle();
        OP_IDLE:
          idle_cycles(int'(word[27:0]));
        OP_DRAIN: begin
          polls = 0;
          while (symbol_queue.size() != 0 || beat_total - strict_base < int'(word[27:0])) begin
            @(negedge clk);
            if (symbol_queue.size() == 0)
              polls++;
            if (polls > 400)
              fail($sformatf("%0d LLR beats of %0d after the last symbol of %s", beat_total - strict_base, word[27:0], name));
          end
        end
        OP_COUNTERS: begin
          read_counters(value[0], value[1], value[2]);
          for (int index = 0; index < 3; index++) begin
            script_counters[index] = value[index];
            if (value[index] - base[index] !== operations[pc + index])
              fail($sformatf("counter %0d of %s rose by %0d, the model gives %0d", index, name,
                             value[index] - base[index], operations[pc + index]));
          end
          pc += 3;
        end
        OP_TABLE: begin
          table_read(word[3:0], value[0]);
          if (value[0] !== operations[pc])
            fail($sformatf("table entry %h point %0d reads %h, the model gives %h", word[11:4], word[3:0], value[0], operations[pc]));
          pc++;
        end
        OP_TABLE_WORD: begin
          read_word(ADDRESS_TABLE_DATA, value[0]);
          if (value[0] !== operations[pc])
            fail($sformatf("TABLE_DATA reads %h for entry %h point %0d, the model gives %h", value[0], word[11:4], word[3:0], operations[pc]));
          pc++;
        end
        OP_READ:
          ring_expect(word[15:8], word[7:0]);
        OP_PACKET:
          ring_packet(word[23:16], word[15:8], word[7:0], int'(word[25:24]) + 1);
        OP_SENT:
          wait_sent(int'(word[27:0]));
        OP_RING_RESET:
          ring_reset_items(int'(word[27:0]));
        OP_STATUS:
          ring_expect(ADDRESS_STATUS, word[7:0], word[15:8]);
        OP_END:
          done = 1'b1;
        default:
          fail($sformatf("script %s has an unknown operation %h", name, word));
      endcase
    end

    idle_cycles(64);
    if (beat_total - strict_base != int'(expected_beats[0]))
      fail($sformatf("%s gave %0d LLR beats, the model %0d", name, beat_total - strict_base, expected_beats[0]));
    strict = 1'b0;
  endtask

  // STREAMS THROUGH A RESET OR A FILL
  // The stream goes on at full rate while the block drops symbols, so the first symbol it accepts is found from the
  // number of beats after the event: every later symbol is accepted, and the last one stays held.
  task automatic start_stream(input string name);
    stream_symbols[0] = 0;
    $readmemh(case_file({name, ".stream"}), stream_symbols);
    if (stream_symbols[0] == 0)
      fail({"no stream ", name});
    symbol_queue.delete();
    capture_log.delete();
    for (int index = 1; index <= int'(stream_symbols[0]); index++)
      symbol_queue.push_back({4'h1, 1'b0, 11'(index == 1 ? 0 : 2), stream_symbols[index][15:0]});
    sent_count = 0;
  endtask

  task automatic check_prefix(input string name, input int first_beat, input int count);
    prefix_beats[0] = 32'hFFFFFFFF;
    $readmemh(case_file({name, ".prefix"}), prefix_beats);
    if (count > int'(prefix_beats[0]))
      fail($sformatf("%0d beats before the event, the model has %0d", count, prefix_beats[0]));
    for (int index = 0; index < count; index++)
      if (beat_value[first_beat + index] !== prefix_beats[index + 1][23:0])
        fail($sformatf("%s beat %0d is %h, the model gives %h", name, index, beat_value[first_beat + index], prefix_beats[index + 1][23:0]));
  endtask

  task automatic stop_after_restart(input int event_beat);
    while (beat_total - event_beat < RESTART_BEATS) begin
      @(negedge clk);
      if (symbol_queue.size() == 0)
        fail($sformatf("the stream ran out with %0d beats after the restart", beat_total - event_beat));
    end
    symbol_queue.delete();
    idle_cycles(80);
  endtask

  task automatic check_restart(input string name, input int event_beat, output int first_symbol);
    int first;
    int last;
    int count;
    int base;
    int beats_after;
    candidates[2] = 0;
    $readmemh(case_file({name, ".offset"}), candidates);
    first = int'(candidates[0]);
    last = int'(candidates[1]);
    count = int'(candidates[2]);
    if (count == 0)
      fail({"no offsets for ", name});
    beats_after = beat_total - event_beat;
    first_symbol = sent_count - 1 - beats_after;
    if (first_symbol < first || first_symbol >= last)
      fail($sformatf("%s: first symbol accepted after the restart is %0d, outside %0d to %0d", name, first_symbol, first, last - 1));
    base = 3 + (first_symbol - first) * (count + 2);
    for (int index = 0; index < count; index++)
      if (beat_value[event_beat + index] !== candidates[base + index][23:0])
        fail($sformatf("%s: beat %0d after the restart at symbol %0d is %h, the model gives %h", name, index,
                       first_symbol, beat_value[event_beat + index], candidates[base + index][23:0]));
    table_expect(candidates[base + count][11:4], candidates[base + count][3:0], candidates[base + count + 1]);
    $display("%s: first symbol after the restart %0d, %0d beats checked", name, first_symbol, count);
  endtask

  // The core's two-flop reset synchronizer ignores beats on the two edges after rst_n rises, and every later
  // beat up to the first accepted one is dropped and counted.
  task automatic check_drops_after_release(input longint release_cycle, input int first_symbol, input logic [31:0] count_drop);
    int ignored;
    ignored = 0;
    foreach (capture_log[index])
      if (capture_log[index] <= release_cycle + 2)
        ignored++;
    if (int'(count_drop) != first_symbol - ignored)
      fail($sformatf("CNT_DROP %0d after the core reset, expected %0d", count_drop, first_symbol - ignored));
  endtask

  // RUNS
  task automatic run_workload();
    longint latency;
    longint first_latency;
    int beats;
    power_on(200.0, 200.0);
    run_script("workload");
    beats = int'(expected_beats[0]);
    first_latency = beat_cycle[strict_base] - capture_log[0];
    for (int index = 0; index < beats; index++) begin
      latency = beat_cycle[strict_base + index] - capture_log[index];
      if (latency != first_latency)
        fail($sformatf("latency of symbol %0d is %0d cycles, of the first %0d", index, latency, first_latency));
    end
    if (first_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles over %0d", first_latency, LATENCY_LIMIT));
    $display("FIGURE cycles_per_symbol %0.3f", real'(beat_cycle[strict_base + beats - 1] - beat_cycle[strict_base]) / real'(beats - 1));
    $display("FIGURE latency_cycles %0d", first_latency);
  endtask

  task automatic run_reinit_table();
    logic [31:0] counts_before [3];
    logic [31:0] counts_after [3];
    int first_beat;
    int pre;
    int flushed;
    power_on(200.0, 200.0);
    settle();
    read_counters(counts_before[0], counts_before[1], counts_before[2]);
    first_beat = beat_total;
    start_stream("reinit");
    wait_sent(200);
    ring_write(ADDRESS_CONTROL, REQUEST_INIT);
    wait_stream_sent();
    wait_status(REQUEST_INIT);
    idle_cycles(40);
    pre = beat_total - first_beat;
    if (pre < 180)
      fail($sformatf("only %0d beats before the init request", pre));
    check_prefix("reinit", first_beat, pre);
    read_counters(counts_after[0], counts_after[1], counts_after[2]);
    flushed = int'(counts_after[0] - counts_before[0]) - pre;
    if (counts_after[1] - counts_before[1] != pre)
      fail($sformatf("CNT_OUT rose by %0d for %0d beats", counts_after[1] - counts_before[1], pre));
    if (flushed < 1 || flushed > 16)
      fail($sformatf("%0d symbols flushed by the init request", flushed));
    if (int'(counts_after[2] - counts_before[2]) != sent_count - pre)
      fail($sformatf("CNT_DROP rose by %0d, expected %0d", counts_after[2] - counts_before[2], sent_count - pre));
    $display("reinit: %0d beats before the flush, %0d flushed", pre, flushed);
    run_script("reinit_after");
  endtask

  task automatic run_core_reset();
    int event_beat;
    int first_beat;
    int first_symbol;
    longint release_cycle;
    logic [31:0] count [3];

    // core released 1 us before the ring
    rst_n = 1'b0;
    ring_power_hold = 1'b1;
    #200;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    event_beat = beat_total;
    start_stream("power_core_first");
    #1000;
    @(posedge ring_clk);
    ring_power_hold = 1'b0;
    stop_after_restart(event_beat);
    check_restart("power_core_first", event_beat, first_symbol);
    read_counters(count[0], count[1], count[2]);
    if (int'(count[0]) != sent_count - first_symbol || int'(count[1]) != beat_total - event_beat)
      fail($sformatf("counters %0d %0d after power-on, expected %0d %0d", count[0], count[1], sent_count - first_symbol, beat_total - event_beat));
    check_drops_after_release(release_cycle, first_symbol, count[2]);

    // ring released 1 us before the core
    rst_n = 1'b0;
    ring_power_hold = 1'b1;
    #200;
    @(posedge ring_clk);
    ring_power_hold = 1'b0;
    #1000;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    event_beat = beat_total;
    start_stream("power_ring_first");
    stop_after_restart(event_beat);
    check_restart("power_ring_first", event_beat, first_symbol);
    read_counters(count[0], count[1], count[2]);
    check_drops_after_release(release_cycle, first_symbol, count[2]);

    // core reset alone in mid-traffic with settings other than the reset values
    run_script("core_reset_setup");
    first_beat = beat_total;
    start_stream("core_reset");
    wait_sent(150);
    #(real'(random_below(1000)) * period_ns / 1000.0);
    rst_n = 1'b0;
    event_beat = beat_total;
    check_prefix("core_reset", first_beat, event_beat - first_beat);
    #200;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    stop_after_restart(event_beat);
    check_restart("core_reset", event_beat, first_symbol);
    read_counters(count[0], count[1], count[2]);
    if (int'(count[0]) != sent_count - first_symbol)
      fail($sformatf("CNT_IN %0d after the core reset, expected %0d", count[0], sent_count - first_symbol));
    check_drops_after_release(release_cycle, first_symbol, count[2]);
    ring_expect(ADDRESS_SCALE, 8'h58);
    ring_expect(ADDRESS_THRESHOLD_HI, 8'h03);
    ring_expect(ADDRESS_THRESHOLD_LO, 8'h40);

    // settings written while the re-apply after a long core reset waits must not reach the core
    rst_n = 1'b0;
    #400;
    run_script("set_a");
    #200;
    rst_n = 1'b1;
    settle();
    run_script("core_reset_write");
  endtask

  task automatic run_both_resets();
    int event_beat;
    int first_symbol;
    logic [31:0] count [3];
    int result_new;
    int result_old;
    bit settings_b;
    bit previous_b;
    int beats_before;
    int target;

    power_on(200.0, 200.0);
    settle();

    // both resets at their minimum length from a random state
    for (int round = 0; round < 3; round++) begin
      random_activity(800 + random_below(2000));
      ring_reset_items(4);
      ring_queue_packet(8'h00, ADDRESS_ID, 8'(next_random()), 3);
      @(ring_reset_started);
      if (round == 1)
        #(real'(random_below(30)));
      rst_n = 1'b0;
      #160;
      rst_n = 1'b1;
      event_beat = beat_total;
      start_stream("both_resets");
      ring_wait_items();
      if (ring_read_value !== 8'h4D)
        fail($sformatf("ID reads %h in the first ring cycle after both resets", ring_read_value));
      ring_expect(ADDRESS_SCALE, 8'h40);
      ring_expect(ADDRESS_SHIFT, 8'h04);
      ring_expect(ADDRESS_MAG_INNER, 8'h34);
      stop_after_restart(event_beat);
      check_restart("both_resets", event_beat, first_symbol);
      read_counters(count[0], count[1], count[2]);
      if (int'(count[0]) != sent_count - first_symbol)
        fail($sformatf("CNT_IN %0d after both resets, expected %0d", count[0], sent_count - first_symbol));
    end

    // ring reset in steps of a third of a core cycle from the launch of an apply, then in each ring cycle of the handshake
    run_script("set_a");
    ring_write(ADDRESS_CONTROL, REQUEST_APPLY);
    wait_status(REQUEST_APPLY);
    settings_b = 1'b0;
    result_new = 0;
    result_old = 0;
    for (int delay = 0; delay < APPLY_EARLY_STEPS + 10; delay++) begin
      previous_b = settings_b;
      run_script(settings_b ? "set_a" : "set_b");
      if (delay < APPLY_EARLY_STEPS) begin
        target = ring_items_pushed + 2;
        ring_queue_packet(8'h80, ADDRESS_CONTROL, REQUEST_APPLY, 3);
        while (ring_items_checked < target)
          @(ring_item_checked);
        @(posedge ring_clk);
        #(0.5 + real'(delay) * period_ns / 3.0);
        // Asserted between ring edges, so the request may drop before the core has seen it. The driver holds the
        // reset through ring_power_hold and releases it on a falling edge as usual.
        ring_power_hold = 1'b1;
        ring_rst_n = 1'b0;
        #160;
        ring_power_hold = 1'b0;
      end else begin
        ring_queue.push_back({2'b01, 8'h80});
        ring_queue.push_back({2'b01, ADDRESS_CONTROL});
        ring_queue.push_back({2'b01, REQUEST_APPLY});
        ring_items_pushed += 3;
        repeat (delay - APPLY_EARLY_STEPS) begin
          ring_queue.push_back({2'b00, 8'(next_random())});
          ring_items_pushed++;
        end
        ring_reset_items(4);
      end
      ring_wait_items();
      // The core may still hold its acknowledge for a while, and STATUS must show no request throughout.
      repeat (4)
        ring_expect(ADDRESS_STATUS, STATUS_CONFIGURED, 8'hFF);
      ring_write(ADDRESS_CONTROL, REQUEST_INIT);
      wait_status(REQUEST_INIT);
      beats_before = beat_total;
      start_stream("probe");
      wait_stream_sent();
      idle_cycles(80);
      prefix_beats[0] = 0;
      $readmemh(case_file("probe_b.llr"), prefix_beats);
      candidates[0] = 0;
      $readmemh(case_file("probe_a.llr"), candidates);
      if (beat_total - beats_before != int'(prefix_beats[0]) || prefix_beats[0] != candidates[0])
        fail($sformatf("%0d probe beats, the model gives %0d", beat_total - beats_before, prefix_beats[0]));
      if (probe_matches(beats_before, !settings_b)) begin
        settings_b = !settings_b;
        result_new++;
      end else if (probe_matches(beats_before, settings_b)) begin
        result_old++;
      end else begin
        fail($sformatf("ring reset at step %0d of an apply left the core with neither whole set of settings", delay));
      end
      $display("apply cut by a ring reset at step %0d: %s set", delay, settings_b == previous_b ? "old" : "new");
    end
    $display("apply cut by a ring reset: new set %0d times, old set %0d times", result_new, result_old);
  endtask

  // Set B's beats are in prefix_beats and set A's in candidates.
  function automatic bit probe_matches(input int first_beat, input bit settings_b);
    logic [31:0] expected;
    for (int index = 0; index < int'(prefix_beats[0]); index++) begin
      expected = settings_b ? prefix_beats[index + 1] : candidates[index + 1];
      if (beat_value[first_beat + index] !== expected[23:0])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic random_activity(input int cycles);
    fork
      begin
        forever begin
          symbol_queue.push_back({4'h1, 1'b0, 11'(1 + random_below(6)), 16'(next_random())});
          idle_cycles(1 + random_below(8));
        end
      end
      begin
        logic [7:0] value;
        forever begin
          case (random_below(5))
            0: ring_write(8'(3 + random_below(13)), 8'(next_random()));
            1: ring_write(ADDRESS_CONTROL, 8'(random_below(16)));
            2: ring_read(8'(random_below(48)), value);
            3: ring_write(ADDRESS_TABLE_CONTEXT, 8'(next_random()));
            default: idle_cycles(random_below(40));
          endcase
        end
      end
    join_none
    idle_cycles(cycles);
    disable fork;
    symbol_queue.delete();
    ring_queue.delete();
    ring_items_pushed = ring_items_checked + (ring_item_pending ? 1 : 0);
  endtask

  // Test mode with scan_en low: resets act from their pins, and the table is neither read nor written.
  task automatic run_test_mode();
    logic [31:0] count [3];
    run_script("test_mode_before");
    @(negedge clk);
    scan_mode = 1'b1;
    ring_expect(ADDRESS_ID, 8'h4D);
    ring_expect(ADDRESS_SCALE, 8'h40);
    ring_write(ADDRESS_SCALE, 8'h21);
    ring_expect(ADDRESS_SCALE, 8'h21);

    // a fill that must not reach the table
    ring_write(ADDRESS_CONTROL, REQUEST_INIT);
    wait_status(REQUEST_INIT);

    // ring reset with no release window
    ring_reset_items(4);
    ring_queue_packet(8'h00, ADDRESS_ID, 8'(next_random()), 3);
    ring_wait_items();
    if (ring_read_value !== 8'h4D)
      fail($sformatf("ID reads %h in the first ring cycle after a ring reset in test mode", ring_read_value));
    ring_expect(ADDRESS_SCALE, 8'h40);

    // core reset with no release window: beats on the first and third edge after rst_n rises are counted
    rst_n = 1'b0;
    #160;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    symbol_queue.push_back({4'h1, 1'b1, 11'd0, 16'(next_random())});
    symbol_queue.push_back({4'h1, 1'b1, 11'd2, 16'(next_random())});
    settle();
    read_counters(count[0], count[1], count[2]);
    if (count[0] != 0 || count[1] != 0 || count[2] != 2)
      fail($sformatf("counters %0d %0d %0d after a core reset in test mode, expected 0 0 2", count[0], count[1], count[2]));
    @(negedge clk);
    scan_mode = 1'b0;

    // the entries written before test mode are still there
    run_script("test_mode_after");
  endtask

  task automatic run_snapshot_reset();
    logic [31:0] count [3];
    int old_result;
    int new_result;
    int target;
    power_on(200.0, 200.0);
    settle();
    old_result = 0;
    new_result = 0;
    for (int delay = 0; delay < 40; delay++) begin
      run_script("snapshot_burst");
      target = ring_items_pushed + 3;
      fork
        ring_write(ADDRESS_CONTROL, REQUEST_SNAPSHOT);
        begin
          while (ring_items_checked < target)
      @(ring_item_checked);
          idle_cycles(delay);
          rst_n = 1'b0;
          #160;
          rst_n = 1'b1;
        end
      join
      wait_status(REQUEST_SNAPSHOT);
      read_word(ADDRESS_CNT_IN, count[0]);
      read_word(ADDRESS_CNT_IN + 8'd4, count[1]);
      read_word(ADDRESS_CNT_IN + 8'd8, count[2]);
      if (count[0] == script_counters[0] && count[1] == script_counters[1] && count[2] == script_counters[2])
        old_result++;
      else if (count[0] == 0 && count[1] == 0 && count[2] == 0)
        new_result++;
      else
        fail($sformatf("snapshot torn by a core reset %0d cycles in: %0d %0d %0d, before the reset %0d %0d %0d", delay,
                       count[0], count[1], count[2], script_counters[0], script_counters[1], script_counters[2]));
      settle();
    end
    $display("snapshot cut by a core reset: old counters %0d times, cleared counters %0d times", old_result, new_result);
  endtask

  task automatic run_settings();
    string names [3] = '{"threshold", "shift", "scale"};
    int first;
    int last;
    int count;
    int first_beat;
    int switch_found;
    power_on(200.0, 200.0);
    run_script("settings_gap");
    foreach (names[which]) begin
      run_script("restore");
      run_script({"switch_", names[which]});
      candidates[2] = 0;
      $readmemh(case_file({"switch_", names[which], ".switch"}), candidates);
      first = int'(candidates[0]);
      last = int'(candidates[1]);
      count = int'(candidates[2]);
      first_beat = beat_total;
      start_stream({"switch_", names[which]});
      wait_sent(12);
      ring_write(ADDRESS_CONTROL, REQUEST_APPLY);
      wait_status(REQUEST_APPLY);
      wait_stream_sent();
      idle_cycles(80);
      if (beat_total - first_beat != count)
        fail($sformatf("%0d beats in the %s burst, expected %0d", beat_total - first_beat, names[which], count));
      switch_found = -1;
      for (int switch_index = first; switch_index < last && switch_found < 0; switch_index++) begin
        switch_found = switch_index;
        for (int index = 0; index < count; index++)
          if (beat_value[first_beat + index] !== candidates[3 + (switch_index - first) * count + index][23:0]) begin
            switch_found = -1;
            break;
          end
      end
      if (switch_found < 0) begin
        for (int index = 0; index < count; index++)
          $display("%s burst beat %0d: %h", names[which], index, beat_value[first_beat + index]);
        fail($sformatf("the %s burst matches no single switch from the old to the new value", names[which]));
      end
      $display("%s applied in mid-burst from symbol %0d", names[which], switch_found);
    end
  endtask

  task automatic run_fill();
    int event_beat;
    int first_beat;
    int first_symbol;
    int flushed;
    longint init_cycle;
    logic [31:0] counts_before [3];
    logic [31:0] counts_after [3];
    power_on(200.0, 200.0);
    settle();

    // apply and init requests during a fill restart it
    run_script("magnitudes_2");
    ring_write(ADDRESS_CONTROL, REQUEST_INIT);
    ring_write(ADDRESS_CONTROL, REQUEST_APPLY);
    wait_status(REQUEST_APPLY);
    run_script("magnitudes_3");
    #800;
    ring_write(ADDRESS_CONTROL, REQUEST_APPLY);
    wait_status(REQUEST_APPLY);
    #1500;
    ring_write(ADDRESS_CONTROL, REQUEST_INIT);
    run_script("fill_table");
    wait_status(REQUEST_INIT);

    // symbols through a flush and a fill
    read_counters(counts_before[0], counts_before[1], counts_before[2]);
    first_beat = beat_total;
    start_stream("fill_flush");
    wait_sent(40);
    ring_write(ADDRESS_CONTROL, REQUEST_INIT);
    init_cycle = cycle;
    while (cycle < init_cycle + 300)
      @(negedge clk);
    event_beat = beat_total;
    stop_after_restart(event_beat);
    check_prefix("fill_flush", first_beat, event_beat - first_beat);
    check_restart("fill_flush", event_beat, first_symbol);
    read_counters(counts_after[0], counts_after[1], counts_after[2]);
    if (int'(counts_after[1] - counts_before[1]) != beat_total - first_beat)
      fail($sformatf("CNT_OUT rose by %0d for %0d beats", counts_after[1] - counts_before[1], beat_total - first_beat));
    if (int'(counts_after[2] - counts_before[2]) != sent_count - (beat_total - first_beat) - 1)
      fail($sformatf("CNT_DROP rose by %0d, expected %0d", counts_after[2] - counts_before[2], sent_count - (beat_total - first_beat) - 1));
    flushed = int'(counts_after[0] - counts_before[0]) - (beat_total - first_beat) - 1;
    if (flushed < 1 || flushed > 16)
      fail($sformatf("%0d symbols flushed by the init request", flushed));
  endtask

  // LONG RUN
  // Random symbols at full rate past bit 22 of the counters, 62 ms at 136 MHz. The LLRs are only counted here,
  // and the counters are read in a gap just below 2^22 beats and again just above.
  localparam int LONG_FIRST_BURST = (1 << 22) - 64;
  localparam int LONG_SECOND_BURST = 128;

  task automatic long_burst(input int count);
    int queued;
    queued = 0;
    while (queued < count) begin
      if (symbol_queue.size() < 64) begin
        symbol_queue.push_back({4'h1, 1'b0, 11'd2, 16'(next_random())});
        queued++;
      end else begin
        // Nothing reads the capture and beat logs in this run, so they are cleared rather than grown to 2^22 entries.
        @(negedge clk);
        accepted_capture.delete();
        capture_log.delete();
        beat_value.delete();
        beat_cycle.delete();
      end
    end
    wait_stream_sent();
    idle_cycles(80);
  endtask

  task automatic expect_counters(input int accepted, input int beats);
    logic [31:0] count [3];
    read_counters(count[0], count[1], count[2]);
    if (count[0] !== 32'(accepted) || count[1] !== 32'(beats) || count[2] !== 32'd0)
      fail($sformatf("counters read %h %h %h, expected %h %h 0", count[0], count[1], count[2], accepted, beats));
    $display("counters after %0d symbols: CNT_IN %h, CNT_OUT %h, CNT_DROP %h", accepted, count[0], count[1], count[2]);
  endtask

  task automatic run_beat_counter();
    power_on(200.0, 200.0);
    settle();
    long_burst(LONG_FIRST_BURST);
    if (beat_total != LONG_FIRST_BURST - 1)
      fail($sformatf("%0d LLR beats for %0d symbols", beat_total, LONG_FIRST_BURST));
    expect_counters(LONG_FIRST_BURST, beat_total);
    long_burst(LONG_SECOND_BURST);
    if (beat_total != LONG_FIRST_BURST + LONG_SECOND_BURST - 1)
      fail($sformatf("%0d LLR beats for %0d symbols", beat_total, LONG_FIRST_BURST + LONG_SECOND_BURST));
    expect_counters(LONG_FIRST_BURST + LONG_SECOND_BURST, beat_total);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    #2;
    case (test_name)
      "workload":       run_workload();
      "irregular":      begin power_on(200.0, 200.0); run_script("irregular"); end
      "same_context":   begin power_on(200.0, 200.0); run_script("same_context"); end
      "reinit_table":   run_reinit_table();
      "core_reset":     run_core_reset();
      "ring_reset":     begin power_on(200.0, 200.0); run_script("ring_reset"); run_test_mode(); end
      "both_resets":    run_both_resets();
      "snapshot_reset": run_snapshot_reset();
      "settings":       run_settings();
      "extremes":       begin power_on(200.0, 200.0); run_script("extremes"); end
      "fill":           run_fill();
      "ring":           begin power_on(200.0, 200.0); run_script("ring"); end
      "beat_counter":   run_beat_counter();
      default:          fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
