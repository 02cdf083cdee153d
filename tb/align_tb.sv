module align_tb;

  localparam int LANES = 4;
  localparam int WEST_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int MAX_WINDOWS = 512;
  localparam int MAX_EVENTS = 80;
  localparam int MAX_POSITIONS = 21;
  localparam int MAX_ERRORS = 20;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h02;
  localparam logic [7:0] ADDRESS_STAY = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h08;
  localparam logic [7:0] ADDRESS_ACTIVE_STAY = 8'h0C;
  localparam logic [15:0] ID_VALUE = 16'hA11C;
  localparam logic [15:0] STATUS_IDLE = 16'h0010;
  localparam logic [15:0] DEFAULT_STAY = 16'hFF6D;
  localparam logic [15:0] DEFAULT_STEP = 16'hFFF2;
  localparam logic [15:0] DEFAULT_SKIP = 16'hFF6D;
  localparam logic [15:0] DEFAULT_CONTROL = 16'h0000;
  localparam logic [15:0] REPLY_BIT = 16'h0800;

  // the ring node leaves reset with its two-stage synchronizer, so the first
  // beat it takes is sampled on the third ring_clk edge after ring_rst_n rises
  localparam int RING_FIRST_EDGE = 5;
  localparam int RING_SETTLE = 8;

  // design ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;
  logic west_valid = 1'b0;
  logic [1:0] west_kind = '0;
  logic [63:0] west_data = '0;
  logic west_ready;
  logic east_valid;
  logic [63:0] east_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  align_cluster dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_valid(west_valid),
    .west_kind(west_kind),
    .west_data(west_data),
    .west_ready(west_ready),
    .east_valid(east_valid),
    .east_data(east_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // run options
  string test_name = "workload";
  string case_folder = "tests/cases";
  int seed = 1;
  bit trace_enabled = 1'b0;
  real clk_period = 1.176;
  real ring_period = 10.0;
  int watchdog_cycles = 20000;
  int error_count = 0;

  // cycle counts and reset edges
  int clk_cycle = 0;
  int ring_cycle = 0;
  int core_fall_cycle = 0;
  int core_rise_cycle = 0;
  int ring_fall_cycle = 0;
  int ring_rise_cycle = 0;
  bit ready_after_fifth = 1'b0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH FAIL %s (clk cycle %0d, ring cycle %0d)", message, clk_cycle, ring_cycle);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // the stream and the ring draw from separate generators so that their order
  // of execution in one time step cannot change either sequence
  logic [31:0] west_random = 32'h0;
  logic [31:0] ring_random = 32'h0;

  function automatic logic [31:0] shuffle(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] next_west_random();
    west_random = shuffle(west_random);
    return west_random;
  endfunction

  function automatic logic [31:0] next_ring_random();
    ring_random = shuffle(ring_random);
    return ring_random;
  endfunction

  // reset windows: ports quiet from the fifth edge after the fall (fourth for
  // the ring node) to the fourth edge after the rise (second for the ring node)
  function automatic bit core_held_in_reset();
    return clk_cycle >= core_fall_cycle + 5 && (!rst_n || clk_cycle <= core_rise_cycle + 4);
  endfunction

  function automatic bit ring_held_in_reset();
    return ring_cycle >= ring_fall_cycle + 4 && (!ring_rst_n || ring_cycle <= ring_rise_cycle + RING_FIRST_EDGE - 1);
  endfunction

  task automatic pulse_core_reset(input real low_periods);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    core_fall_cycle = clk_cycle;
    #(low_periods * clk_period);
    rst_n = 1'b1;
    core_rise_cycle = clk_cycle;
  endtask

  task automatic pulse_ring_reset(input real low_periods);
    ring_rst_n = 1'b0;
    ring_fall_cycle = ring_cycle;
    #(low_periods * ring_period);
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
  endtask

  // west driver
  logic [65:0] west_queue[$];
  bit west_ready_last = 1'b0;
  int west_gap_percent = 0;
  int west_accepted = 0;
  int first_accept_cycle = -1;

  always @(negedge clk) begin
    if (west_valid === 1'b1 && west_ready_last) begin
      void'(west_queue.pop_front());
      west_accepted++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = clk_cycle;
      end
    end
    west_ready_last = west_ready === 1'b1;
    if (clk_cycle >= 5 && core_held_in_reset() && west_ready !== 1'b0) begin
      fail("west_ready is not 0 while the front end is in reset");
    end
    if (rst_n && clk_cycle == core_rise_cycle + 5) begin
      ready_after_fifth = west_ready === 1'b1;
    end
    if (rst_n && clk_cycle == core_rise_cycle + 6 && !ready_after_fifth && west_ready !== 1'b1) begin
      fail("west_ready did not rise by the sixth edge after the core reset");
    end
    if (west_queue.size() != 0 && (west_valid || next_west_random() % 100 >= west_gap_percent)) begin
      west_valid <= 1'b1;
      {west_kind, west_data} <= west_queue[0];
    end else begin
      west_valid <= 1'b0;
      west_kind <= 2'(next_west_random());
      west_data <= {next_west_random(), next_west_random()};
    end
  end

  // expected results, one queue a lane
  typedef struct packed {
    logic [31:0] value;
    logic first;
    logic [15:0] window;
  } expected_t;

  expected_t lane_queue [LANES][$];
  int next_lane = 0;
  int windows_dispatched = 0;
  int results_checked = 0;
  int last_progress_cycle = 0;
  int phase_reference = -1;
  int window_first_cycle [LANES];
  int window_result_count [LANES];
  int last_result_cycle [LANES];
  int completion_count [LANES];
  int last_completion_cycle [LANES];
  int completion_gap_max = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      window_first_cycle[lane] = 0;
      window_result_count[lane] = 0;
      last_result_cycle[lane] = 0;
      completion_count[lane] = 0;
      last_completion_cycle[lane] = 0;
    end
  end

  function automatic int pending_results();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += lane_queue[lane].size();
    end
    return total;
  endfunction

  function automatic void flush_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      completion_count[lane] = 0;
    end
    next_lane = 0;
    windows_dispatched = 0;
  endfunction

  function automatic void check_result(int lane, logic [31:0] half);
    expected_t expected;
    logic [31:0] wanted;
    int gap;
    int drift;
    if (lane_queue[lane].size() == 0) begin
      fail($sformatf("unexpected result %08h from lane %0d", half, lane));
      return;
    end
    expected = lane_queue[lane].pop_front();
    wanted = expected.value | (32'(lane) << 28);
    results_checked++;
    last_progress_cycle = clk_cycle;
    if (half !== wanted) begin
      fail($sformatf("window %0d lane %0d: result %08h, expected %08h", expected.window, lane, half, wanted));
    end
    if (expected.first) begin
      window_first_cycle[lane] = clk_cycle;
      window_result_count[lane] = 0;
    end else begin
      window_result_count[lane]++;
      gap = clk_cycle - last_result_cycle[lane];
      drift = clk_cycle - window_first_cycle[lane] - 3 * window_result_count[lane];
      if (gap < 2 || gap > 4 || drift < -1 || drift > 1) begin
        fail($sformatf("window %0d lane %0d: result %0d is %0d cycles after the previous one", expected.window, lane, window_result_count[lane], gap));
      end
    end
    last_result_cycle[lane] = clk_cycle;
    if (expected.value[27:21] == 7'd0) begin
      if (completion_count[lane] != 0 && clk_cycle - last_completion_cycle[lane] > completion_gap_max) begin
        completion_gap_max = clk_cycle - last_completion_cycle[lane];
      end
      completion_count[lane]++;
      last_completion_cycle[lane] = clk_cycle;
    end
  endfunction

  // east monitor
  always @(negedge clk) begin
    logic [31:0] half;
    int lane;
    int parity;
    if (clk_cycle >= 5) begin
      if ($isunknown({east_valid, east_data})) begin
        fail($sformatf("east outputs unknown: %b %h", east_valid, east_data));
      end else begin
        if (east_valid !== (east_data[31] | east_data[63])) begin
          fail($sformatf("east_valid %b with halves %08h %08h", east_valid, east_data[63:32], east_data[31:0]));
        end
        if (east_valid && core_held_in_reset()) begin
          fail("east_valid while the core is in reset");
        end
        if (trace_enabled && east_valid) begin
          $display("TRACE %0d %0d %016h", clk_cycle - core_rise_cycle, east_valid, east_data);
        end
        for (int position = 0; position < 2; position++) begin
          half = position == 0 ? east_data[31:0] : east_data[63:32];
          if (!half[31]) begin
            if (half != 32'd0) begin
              fail($sformatf("east half %0d without valid bit is %08h", position, half));
            end
          end else begin
            lane = int'(half[29:28]);
            parity = (clk_cycle - core_rise_cycle) & 1;
            if ((lane & 1) != position) begin
              fail($sformatf("lane %0d result in east half %0d", lane, position));
            end
            if (half[30]) begin
              fail($sformatf("reserved bit set in %08h", half));
            end
            if (phase_reference < 0) begin
              phase_reference = parity ^ (lane >> 1);
            end else if ((parity ^ (lane >> 1)) != phase_reference) begin
              fail($sformatf("lane %0d result in the other lane pair's phase", lane));
            end
            check_result(lane, half);
          end
        end
      end
    end
  end

  // ring monitor
  logic [15:0] ring_beat_data[$];
  int ring_beat_cycle[$];

  always @(negedge ring_clk) begin
    if (ring_cycle >= 4) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (ring_out_valid) begin
        if (ring_held_in_reset()) begin
          fail("ring_out_valid while the ring node is in reset");
        end
        if ($isunknown(ring_out_data)) begin
          fail("ring_out_data unknown in a beat");
        end
        ring_beat_data.push_back(ring_out_data);
        ring_beat_cycle.push_back(ring_cycle);
      end
    end
  end

  // ring host
  int access_ring_cycles = 0;
  int access_clk_cycles = 0;

  task automatic ring_send(input logic [15:0] header, input logic [15:0] data, input int start_cycle, output int data_cycle);
    @(negedge ring_clk);
    while (ring_cycle < start_cycle) begin
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(negedge ring_clk);
    ring_in_data <= data;
    data_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'(next_ring_random());
  endtask

  task automatic ring_receive(input int deadline, output bit got, output logic [15:0] beat, output int cycle);
    while (ring_beat_data.size() == 0 && ring_cycle <= deadline) begin
      @(posedge ring_clk);
    end
    got = ring_beat_data.size() != 0;
    beat = '0;
    cycle = 0;
    if (got) begin
      beat = ring_beat_data.pop_front();
      cycle = ring_beat_cycle.pop_front();
    end
  endtask

  // replies come back on ring_out, since the cluster is alone on the ring
  task automatic ring_transfer(input logic [15:0] header, input logic [15:0] data, input int start_cycle, input int limit,
                               output bit got_header, output bit got_data, output logic [15:0] reply);
    int data_cycle;
    int header_cycle;
    int beat_cycle;
    int start_clk;
    logic [15:0] beat;
    start_clk = clk_cycle;
    ring_send(header, data, start_cycle, data_cycle);
    header_cycle = data_cycle - 1;
    got_data = 1'b0;
    reply = '0;
    ring_receive(data_cycle + limit, got_header, beat, beat_cycle);
    if (!got_header) begin
      return;
    end
    if (beat !== (header | REPLY_BIT)) begin
      fail($sformatf("ring beat %04h, expected reply header %04h", beat, header | REPLY_BIT));
      got_header = 1'b0;
      return;
    end
    ring_receive(beat_cycle + 1, got_data, beat, beat_cycle);
    if (got_data) begin
      reply = beat;
      access_ring_cycles = beat_cycle - header_cycle;
      access_clk_cycles = clk_cycle - start_clk;
    end
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] value, input int limit,
                             output logic [15:0] reply);
    logic [15:0] header;
    bit got_header;
    bit got_data;
    string kind;
    kind = write ? "write" : "read";
    header = {4'd0, 1'b0, write, 2'b00, address};
    ring_transfer(header, write ? value : 16'(next_ring_random()), -1, limit, got_header, got_data, reply);
    if (!got_header) begin
      fail($sformatf("no reply to ring %s of %02h within %0d cycles", kind, address, limit));
    end else if (!got_data) begin
      fail($sformatf("reply to ring access of %02h has no data beat", address));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] reply;
    ring_access(1'b0, address, '0, 12, reply);
    if (reply !== expected) begin
      fail($sformatf("register %02h reads %04h, expected %04h", address, reply, expected));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value, input logic [15:0] expected);
    logic [15:0] reply;
    ring_access(1'b1, address, value, 12, reply);
    if (reply !== expected) begin
      fail($sformatf("write of %04h to register %02h replies %04h, expected %04h", value, address, reply, expected));
    end
  endtask

  // configuration as the bench expects it in the registers
  logic [15:0] staged_config [4];
  logic [15:0] active_config [4];

  function automatic logic [15:0] default_config(int index);
    case (index)
      0: return DEFAULT_STAY;
      1: return DEFAULT_STEP;
      2: return DEFAULT_SKIP;
      default: return DEFAULT_CONTROL;
    endcase
  endfunction

  function automatic void reset_config();
    for (int index = 0; index < 4; index++) begin
      staged_config[index] = default_config(index);
      active_config[index] = default_config(index);
    end
  endfunction

  task automatic read_config();
    for (int index = 0; index < 4; index++) begin
      ring_read(ADDRESS_STAY + 8'(index), staged_config[index]);
    end
    for (int index = 0; index < 4; index++) begin
      ring_read(ADDRESS_ACTIVE_STAY + 8'(index), active_config[index]);
    end
  endtask

  task automatic stage_config(input logic [15:0] values [4]);
    for (int index = 0; index < 4; index++) begin
      ring_write(ADDRESS_STAY + 8'(index), values[index], values[index]);
      staged_config[index] = values[index];
    end
  endtask

  task automatic commit_config();
    ring_write(ADDRESS_COMMIT, 16'(next_ring_random()), 16'h0000);
    for (int index = 0; index < 4; index++) begin
      active_config[index] = staged_config[index];
    end
  endtask

  task automatic ensure_config(input logic [15:0] values [4]);
    bit same;
    same = 1'b1;
    for (int index = 0; index < 4; index++) begin
      if (active_config[index] !== values[index]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      stage_config(values);
      commit_config();
    end
  endtask

  // case files
  logic [67:0] west_memory [WEST_DEPTH];
  logic [31:0] expect_memory [EXPECT_DEPTH];
  logic [15:0] case_config [4];
  string case_label = "";
  int west_count = 0;
  int expect_count = 0;
  int window_total = 0;
  int window_first_word [MAX_WINDOWS];
  int window_end_word [MAX_WINDOWS];
  int window_events [MAX_WINDOWS];
  int window_header_word [MAX_WINDOWS];
  int window_first_result [MAX_WINDOWS];

  function automatic string case_file(string name, int segment, string suffix);
    return $sformatf("%s/%s/seg%0d_%s.hex", case_folder, name, segment, suffix);
  endfunction

  function automatic bit segment_exists(string name, int segment);
    int handle;
    handle = $fopen(case_file(name, segment, "west"), "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_segment(input string name, input int segment);
    int index;
    int result;
    int last_header;
    int events;
    int positions;
    logic [65:0] word;
    case_label = $sformatf("%s seg%0d", name, segment);
    if (!segment_exists(name, segment)) begin
      fail($sformatf("case file %s is missing", case_file(name, segment, "west")));
      finish_run();
    end
    $readmemh(case_file(name, segment, "cfg"), case_config);
    $readmemh(case_file(name, segment, "west"), west_memory);
    $readmemh(case_file(name, segment, "expect"), expect_memory);
    west_count = int'(west_memory[0]);
    expect_count = int'(expect_memory[0]);
    if (west_count >= WEST_DEPTH || expect_count >= EXPECT_DEPTH) begin
      fail($sformatf("%s is larger than the bench's memories", case_label));
      finish_run();
    end

    // windows and their results
    window_total = 0;
    index = 1;
    result = 1;
    last_header = 0;
    while (index <= west_count) begin
      word = west_memory[index][65:0];
      if (word[65:64] == 2'd0) begin
        last_header = index;
        index++;
      end else if (word[65:64] == 2'd3) begin
        index++;
      end else if (word[65:64] == 2'd1 && index < west_count && west_memory[index + 1][65:64] == 2'd1) begin
        events = int'(word[6:0]) > MAX_EVENTS ? MAX_EVENTS : int'(word[6:0]);
        positions = int'(word[11:7]) > MAX_POSITIONS ? MAX_POSITIONS : int'(word[11:7]);
        if (events != 0 && positions != 0) begin
          if (window_total == MAX_WINDOWS) begin
            fail($sformatf("%s has more windows than the bench's tables", case_label));
            finish_run();
          end
          window_first_word[window_total] = index;
          window_end_word[window_total] = index + 2 + (events + 3) / 4;
          window_events[window_total] = events;
          window_header_word[window_total] = last_header;
          window_first_result[window_total] = result;
          for (int event_index = 0; event_index < events; event_index++) begin
            if (int'(expect_memory[result + event_index][27:21]) != events - 1 - event_index) begin
              fail($sformatf("%s window %0d: expected results out of order", case_label, window_total));
            end
          end
          result += events;
          window_total++;
        end
        index += 2 + (events + 3) / 4;
      end else begin
        fail($sformatf("%s word %0d does not fit a window", case_label, index));
        finish_run();
      end
    end
    if (result - 1 != expect_count) begin
      fail($sformatf("%s has %0d results for windows of %0d events", case_label, expect_count, result - 1));
      finish_run();
    end
  endtask

  function automatic void queue_words(int first, int last, bit skip_tables);
    for (int index = first; index < last; index++) begin
      if (!(skip_tables && west_memory[index][65:64] == 2'd3)) begin
        west_queue.push_back(west_memory[index][65:0]);
      end
    end
  endfunction

  function automatic void queue_results(int window);
    expected_t entry;
    for (int event_index = 0; event_index < window_events[window]; event_index++) begin
      entry.value = expect_memory[window_first_result[window] + event_index];
      entry.first = event_index == 0;
      entry.window = 16'(window);
      lane_queue[next_lane].push_back(entry);
    end
    next_lane = (next_lane + 1) % LANES;
    windows_dispatched++;
  endfunction

  function automatic void queue_segment(bit skip_tables);
    queue_words(1, west_count + 1, skip_tables);
    for (int window = 0; window < window_total; window++) begin
      queue_results(window);
    end
  endfunction

  task automatic wait_words_sent();
    while (west_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_results(input int stall_limit);
    last_progress_cycle = clk_cycle;
    while (pending_results() != 0) begin
      @(negedge clk);
      if (clk_cycle - last_progress_cycle > stall_limit) begin
        fail($sformatf("%0d results still missing after %0d quiet cycles", pending_results(), stall_limit));
        for (int lane = 0; lane < LANES; lane++) begin
          lane_queue[lane].delete();
        end
        return;
      end
    end
  endtask

  task automatic run_segment(input string name, input int segment);
    load_segment(name, segment);
    ensure_config(case_config);
    queue_segment(1'b0);
    wait_words_sent();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // one small window of the short case, sent again after each reset
  int probe_window = 0;
  logic [65:0] probe_header = '0;
  bit probe_has_header = 1'b0;
  logic [15:0] probe_config [4];

  task automatic prepare_probe(input bit longest);
    load_segment("short", 0);
    probe_window = 0;
    for (int window = window_total - 1; window >= 0; window--) begin
      if (longest ? window_events[window] >= window_events[probe_window] : window_events[window] <= 8) begin
        probe_window = window;
      end
    end
    probe_has_header = window_header_word[probe_window] != 0;
    probe_header = west_memory[window_header_word[probe_window]][65:0];
    for (int index = 0; index < 4; index++) begin
      probe_config[index] = case_config[index];
    end
    for (int index = 1; index < window_first_word[probe_window]; index++) begin
      if (west_memory[index][65:64] == 2'd0 || west_memory[index][65:64] == 2'd3) begin
        west_queue.push_back(west_memory[index][65:0]);
      end
    end
    wait_words_sent();
  endtask

  task automatic send_probe(input bit with_header);
    if (with_header && probe_has_header) begin
      west_queue.push_back(probe_header);
    end
    queue_words(window_first_word[probe_window], window_end_word[probe_window], 1'b0);
    queue_results(probe_window);
    wait_words_sent();
    wait_results(1000);
  endtask

  // after the core reset has taken effect and before any new result
  task automatic core_reset_settled();
    while (clk_cycle < core_fall_cycle + 5 || !rst_n) begin
      @(posedge clk);
    end
    flush_expectations();
    reset_config();
  endtask

  task automatic core_reset_minimum();
    pulse_core_reset(3.0);
    core_reset_settled();
  endtask

  task automatic wait_ring_node(input int after_rise);
    while (ring_cycle < ring_rise_cycle + after_rise) begin
      @(negedge ring_clk);
    end
  endtask

  // a ring_clk falling edge in the first or second half of the clk period
  task automatic ring_edge_in_half(input bit second_half);
    real phase;
    do begin
      @(negedge ring_clk);
      phase = ($realtime - clk_period / 2.0) / clk_period;
      phase = phase - $floor(phase);
    end while ((phase >= 0.5) != second_half);
  endtask

  task automatic ring_reset_minimum();
    @(negedge ring_clk);
    #(0.23 * ring_period);
    pulse_ring_reset(3.0);
    wait_ring_node(RING_SETTLE);
    ring_beat_data.delete();
    ring_beat_cycle.delete();
  endtask

  task automatic check_reset_state();
    read_config();
    ring_read(ADDRESS_WINDOWS, 16'h0000);
    ring_read(ADDRESS_STATUS, STATUS_IDLE);
  endtask

  task automatic check_access_and_probe(input bit core_was_reset);
    logic [15:0] value;
    ensure_config(probe_config);
    value = 16'(next_ring_random());
    fork
      begin
        ring_write(ADDRESS_STAY + 8'd1, value, value);
        staged_config[1] = value;
      end
      send_probe(core_was_reset);
    join
  endtask

  // tests
  task automatic test_case(input string name);
    int segment;
    segment = 0;
    while (segment == 0 || segment_exists(name, segment)) begin
      run_segment(name, segment);
      segment++;
    end
    wait_results(1500);
  endtask

  task automatic test_workload();
    load_segment("workload", 0);
    ensure_config(case_config);
    queue_segment(1'b0);
    wait_words_sent();
    wait_results(1500);
    settle(20);
    $display("FIGURE window_cycles %0d", completion_gap_max);
    if (completion_gap_max == 0) begin
      fail("no lane completed two windows");
    end
    if (completion_gap_max > 500) begin
      fail($sformatf("windows complete %0d cycles apart, more than 500", completion_gap_max));
    end
  endtask

  task automatic test_config();
    logic [15:0] next_config [4];
    load_segment("config", 1);
    for (int index = 0; index < 4; index++) begin
      next_config[index] = case_config[index];
    end
    load_segment("config", 0);
    ensure_config(case_config);
    queue_segment(1'b0);
    fork
      wait_words_sent();
      stage_config(next_config);
    join
    commit_config();
    if (pending_results() == 0) begin
      fail("the first segment finished before the commit");
    end
    read_config();
    load_segment("config", 1);
    queue_segment(1'b0);
    wait_words_sent();
    wait_results(1500);
  endtask

  task automatic test_core_reset();
    logic [15:0] scratch [4];
    int wait_start;
    int accepted_before;
    for (int index = 0; index < 4; index++) begin
      scratch[index] = 16'(next_ring_random());
    end
    scratch[3] = 16'h0001;
    load_segment("workload", 0);
    ensure_config(case_config);
    stage_config(scratch);
    queue_segment(1'b0);

    // reset while words are being accepted after the first window of lane 0
    while (completion_count[0] == 0) begin
      @(negedge clk);
    end
    wait_start = clk_cycle;
    while (!(west_valid && west_ready === 1'b1) && clk_cycle - wait_start < 600) begin
      @(negedge clk);
    end
    if (west_queue.size() == 0) begin
      fail("the stream ended before the core reset");
    end
    fork
      pulse_core_reset(12.0);
      begin
        @(negedge rst_n);
        accepted_before = west_accepted;
        @(posedge clk);
        while (clk_cycle < core_fall_cycle + 5) begin
          @(posedge clk);
        end
        flush_expectations();
        reset_config();
        load_segment("workload", 1);
        $display("core reset at cycle %0d, %0d words taken after the fall", core_fall_cycle, west_accepted - accepted_before);
        west_queue.delete();
        queue_segment(1'b1);
        first_accept_cycle = -1;
      end
    join

    // the stream resumes on the edge after west_ready rises
    fork
      read_config();
      begin
        wait_words_sent();
        wait_results(1500);
      end
    join
    if (first_accept_cycle < 0 || first_accept_cycle > core_rise_cycle + 7) begin
      fail($sformatf("first word after the core reset taken on edge %0d after the rise", first_accept_cycle - core_rise_cycle));
    end
    ring_read(ADDRESS_WINDOWS, 16'(windows_dispatched));
    ring_read(ADDRESS_STATUS, STATUS_IDLE);
    reset_in_backward_pass();
  endtask

  // A core reset discards the results in flight, so none may follow it. The reset falls once
  // in each of the three cycles of a backward column, which covers every slot in flight.
  task automatic reset_in_backward_pass();
    int checked_before;
    prepare_probe(1'b1);
    for (int offset = 0; offset < 3; offset++) begin
      ensure_config(probe_config);
      if (probe_has_header) begin
        west_queue.push_back(probe_header);
      end
      queue_words(window_first_word[probe_window], window_end_word[probe_window], 1'b0);
      checked_before = results_checked;
      queue_results(probe_window);
      while (results_checked < checked_before + 4) begin
        @(negedge clk);
      end
      repeat (offset) begin
        @(posedge clk);
      end
      pulse_core_reset(3.0);
      core_reset_settled();
      settle(40);
    end
    send_probe(1'b1);
    ring_read(ADDRESS_STATUS, STATUS_IDLE);
  endtask

  task automatic test_ring_reset();
    logic [15:0] scratch [4];
    logic [15:0] reply;
    bit got_header;
    bit got_data;
    for (int index = 0; index < 4; index++) begin
      scratch[index] = 16'(next_ring_random());
    end
    scratch[3] = 16'h0001;
    load_segment("workload", 0);
    ensure_config(case_config);
    stage_config(scratch);
    queue_segment(1'b0);
    while (completion_count[0] == 0) begin
      @(negedge clk);
    end

    // first access in the first cycle after the node leaves reset
    @(negedge ring_clk);
    #(0.37 * ring_period);
    pulse_ring_reset(5.0);
    ring_transfer({4'd0, 1'b0, 1'b0, 2'b00, ADDRESS_STAY}, 16'hFFFF, ring_rise_cycle + RING_FIRST_EDGE - 1, 12, got_header, got_data, reply);
    if (!got_header || !got_data) begin
      fail("no reply to the first access after the ring reset");
    end else if (reply !== staged_config[0]) begin
      fail($sformatf("STAY reads %04h after the ring reset, expected %04h", reply, staged_config[0]));
    end
    read_config();
    ring_read(ADDRESS_ID, ID_VALUE);
    wait_words_sent();
    wait_results(1500);
    ring_read(ADDRESS_WINDOWS, 16'(windows_dispatched));
    ring_read(ADDRESS_STATUS, STATUS_IDLE);
  endtask

  task automatic test_reset_sweep();
    logic [15:0] scratch [4];
    logic [15:0] reply;
    logic [15:0] value;
    logic [15:0] previous;
    bit got_header;
    bit got_data;
    int handshake_ring_cycles;
    int handshake_clk_cycles;
    int start_cycle;
    int outcome [3];
    int long_window;
    int long_lane;
    int lead;
    int ahead;
    int last_offset;

    prepare_probe(1'b0);
    for (int index = 0; index < 4; index++) begin
      scratch[index] = 16'(next_ring_random());
    end
    scratch[3] = 16'h0001;

    // each reset alone at its minimum length
    stage_config(scratch);
    commit_config();
    core_reset_minimum();
    check_reset_state();
    check_access_and_probe(1'b1);
    stage_config(scratch);
    ring_reset_minimum();
    read_config();
    check_access_and_probe(1'b0);

    // both together, in three orders
    for (int order = 0; order < 3; order++) begin
      stage_config(scratch);
      commit_config();
      fork
        begin
          if (order == 1) begin
            #(17.0);
          end
          pulse_core_reset(3.0);
        end
        begin
          if (order == 2) begin
            #(9.0 * clk_period);
          end
          #(0.11 * ring_period);
          pulse_ring_reset(3.0);
        end
      join
      core_reset_settled();
      wait_ring_node(RING_SETTLE);
      ring_beat_data.delete();
      ring_beat_cycle.delete();
      check_reset_state();
      check_access_and_probe(1'b1);
    end

    // length of a clean write, in both clocks
    ring_write(ADDRESS_STAY, 16'h1357, 16'h1357);
    staged_config[0] = 16'h1357;
    handshake_ring_cycles = access_ring_cycles;
    handshake_clk_cycles = access_clk_cycles;

    // ring reset in each ring cycle of a write
    outcome = '{0, 0, 0};
    for (int offset = -2; offset <= handshake_ring_cycles + 1; offset++) begin
      previous = staged_config[0];
      value = 16'(next_ring_random());
      start_cycle = ring_cycle + 2;
      fork
        ring_transfer({4'd0, 1'b0, 1'b1, 2'b00, ADDRESS_STAY}, value, start_cycle, 40, got_header, got_data, reply);
        begin
          while (ring_cycle < start_cycle + offset) begin
            @(negedge ring_clk);
          end
          #(0.2 * ring_period);
          pulse_ring_reset(3.0);
        end
      join
      wait_ring_node(RING_SETTLE);
      outcome[got_data ? 2 : got_header ? 1 : 0]++;
      if (got_data && reply !== value) begin
        fail($sformatf("write cut by a ring reset replies %04h, expected %04h", reply, value));
      end
      ring_beat_data.delete();
      ring_beat_cycle.delete();
      ring_access(1'b0, ADDRESS_STAY, '0, 40, reply);
      if (got_header ? reply !== value : reply !== value && reply !== previous) begin
        fail($sformatf("STAY reads %04h after a write cut by a ring reset, expected %04h or %04h", reply, value, previous));
      end
      staged_config[0] = reply;
      check_access_and_probe(1'b0);
    end

    $display("ring reset in cycles -2 to %0d of a write: %0d lost, %0d cut, %0d replied", handshake_ring_cycles + 1, outcome[0], outcome[1], outcome[2]);

    // core reset in each clk cycle of a write
    outcome = '{0, 0, 0};
    for (int offset = 0; offset <= handshake_clk_cycles + 1; offset++) begin
      value = 16'(next_ring_random());
      start_cycle = clk_cycle;
      fork
        begin
          ring_transfer({4'd0, 1'b0, 1'b1, 2'b00, ADDRESS_STAY}, value, -1, 60, got_header, got_data, reply);
          if (!got_header || !got_data) begin
            fail($sformatf("no reply to a write with a core reset %0d cycles in", offset));
          end else if (reply !== value) begin
            fail($sformatf("write with a core reset %0d cycles in replies %04h, expected %04h", offset, reply, value));
          end
        end
        begin
          while (clk_cycle < start_cycle + offset) begin
            @(posedge clk);
          end
          pulse_core_reset(3.0);
          core_reset_settled();
        end
      join
      ring_access(1'b0, ADDRESS_STAY, '0, 12, reply);
      outcome[reply === value ? 1 : 0]++;
      if (reply !== value && reply !== DEFAULT_STAY) begin
        fail($sformatf("STAY reads %04h after a write with a core reset, expected %04h or %04h", reply, value, DEFAULT_STAY));
      end
      staged_config[0] = reply;
      check_access_and_probe(1'b1);
    end
    $display("core reset in cycles 0 to %0d of a write: %0d cleared it, %0d performed it after the reset", handshake_clk_cycles + 1, outcome[0], outcome[1]);

    // core reset in the lookups of a short window, behind a long window that keeps its
    // lane busy, with a status read held across it. Each reset edge is tried with the
    // read's beats in both halves of the clk period, so that one trial has the request
    // reach the core on the edge that ends the reset. The read starts three ring cycles
    // late to put that trial well inside the sweep, which stops once replies show the
    // busy lane, taken ahead of the reset.
    long_window = 0;
    for (int window = 1; window < window_total; window++) begin
      if (window_events[window] > window_events[long_window]) begin
        long_window = window;
      end
    end
    for (int index = 1; index <= west_count; index++) begin
      if (west_memory[index][65:64] == 2'd3) begin
        west_queue.push_back(west_memory[index][65:0]);
      end
    end
    wait_words_sent();
    west_gap_percent = 0;
    outcome = '{0, 0, 0};
    ahead = 0;
    for (int offset = 20; offset < 200 && ahead < 6; offset++) begin
      for (int half = 0; half < 2; half++) begin
        long_lane = next_lane;
        queue_words(window_first_word[long_window], window_end_word[long_window], 1'b0);
        wait_words_sent();
        reply = '0;
        for (int poll = 0; poll < 8 && !reply[long_lane]; poll++) begin
          ring_access(1'b0, ADDRESS_STATUS, '0, 12, reply);
        end
        if (!reply[long_lane]) begin
          fail($sformatf("STATUS reads %04h with a window sent to lane %0d", reply, long_lane));
        end

        ring_edge_in_half(1'(half));
        lead = 4 + offset % 13;
        fork
          ring_transfer({4'd0, 1'b0, 1'b0, 2'b00, ADDRESS_STATUS}, 16'(next_ring_random()), ring_cycle + 3, 60, got_header, got_data, reply);
          begin
            repeat (offset - lead) begin
              @(posedge clk);
            end
            queue_words(window_first_word[probe_window], window_end_word[probe_window], 1'b0);
            repeat (lead) begin
              @(posedge clk);
            end
            pulse_core_reset(3.0);
            core_reset_settled();
          end
        join
        if (!got_header || !got_data) begin
          fail($sformatf("no reply to a status read with a core reset %0d cycles in", offset));
        end else if (reply === STATUS_IDLE) begin
          outcome[1]++;
          ahead = 0;
        end else if ((reply & ~STATUS_IDLE) === 16'(1 << long_lane)) begin
          outcome[0]++;
          ahead++;
        end else begin
          fail($sformatf("status read with a core reset %0d cycles in replies %04h, expected %04h or lane %0d busy",
                         offset, reply, STATUS_IDLE, long_lane));
        end
        check_access_and_probe(1'b1);
      end
      last_offset = offset;
    end
    if (ahead < 6) begin
      fail("no status read was replied to ahead of the core reset");
    end
    west_gap_percent = 30;
    $display("core reset 20 to %0d cycles into a status read, in a window's lookups: %0d replied before, %0d after the reset",
             last_offset, outcome[0], outcome[1]);
  endtask

  task automatic test_ring();
    logic [15:0] values [4];
    logic [15:0] reply;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] beat;
    bit got;
    int cycle;
    int data_cycle;
    int status_lane;
    int checked_before;

    // reset values
    ring_read(ADDRESS_ID, ID_VALUE);
    ring_read(ADDRESS_STATUS, STATUS_IDLE);
    ring_read(ADDRESS_WINDOWS, 16'h0000);
    read_config();
    ring_read(ADDRESS_COMMIT, 16'h0000);

    // staged registers hold every bit and leave the active set alone
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int index = 0; index < 3; index++) begin
        values[index] = pattern == 0 ? 16'h5555 << index : 16'hAAAA >> index;
      end
      values[3] = 16'(pattern);
      stage_config(values);
      read_config();
    end
    values[3] = 16'h0001;
    stage_config(values);
    commit_config();
    read_config();
    ring_read(ADDRESS_COMMIT, 16'h0000);

    // read-only and unused addresses
    ring_write(ADDRESS_ID, 16'h0000, ID_VALUE);
    ring_write(ADDRESS_STATUS, 16'hFFFF, STATUS_IDLE);
    ring_write(ADDRESS_WINDOWS, 16'hFFFF, 16'h0000);
    for (int index = 0; index < 4; index++) begin
      ring_write(ADDRESS_ACTIVE_STAY + 8'(index), ~active_config[index], active_config[index]);
    end
    for (int address = 0; address < 256; address++) begin
      if (!(address inside {[0:2], [4:8], [12:15]}) && (address < 20 || address % 37 == 0 || address == 255)) begin
        ring_write(8'(address), 16'hFFFF, 16'h0000);
        ring_read(8'(address), 16'h0000);
      end
    end

    // staged and active sets differ, so that a command taken by mistake shows
    foreach (values[index]) begin
      values[index] = 16'(next_ring_random());
    end
    values[3] = 16'h0000;
    stage_config(values);

    // commands for other clusters and replies pass through
    for (int trial = 0; trial < 8; trial++) begin
      header = {4'(trial == 0 ? 15 : trial % 3 + 1), 1'b0, 1'(trial % 2), 2'b00, trial < 4 ? ADDRESS_STAY : ADDRESS_COMMIT};
      if (trial >= 6) begin
        header = header | REPLY_BIT;
        header[15:12] = 4'(trial - 6);
      end
      data = 16'(next_ring_random());
      ring_send(header, data, -1, data_cycle);
      ring_receive(data_cycle + 1, got, beat, cycle);
      if (!got || cycle != data_cycle) begin
        fail($sformatf("beat %04h not forwarded in one cycle", header));
      end else if (beat !== (header[11] ? header : header - 16'h1000)) begin
        fail($sformatf("beat %04h forwarded as %04h", header, beat));
      end
      ring_receive(data_cycle + 2, got, beat, cycle);
      if (!got || cycle != data_cycle + 1 || beat !== data) begin
        fail($sformatf("data beat %04h after %04h not forwarded in one cycle", data, header));
      end
      ring_receive(data_cycle + 20, got, beat, cycle);
      if (got) begin
        fail($sformatf("stray ring beat %04h after forwarding %04h", beat, header));
      end
    end
    read_config();

    // status and window count while one long window runs
    prepare_probe(1'b1);
    ensure_config(probe_config);
    queue_words(window_first_word[probe_window], window_end_word[probe_window], 1'b0);
    status_lane = next_lane;
    checked_before = results_checked;
    queue_results(probe_window);
    while (results_checked == checked_before || pending_results() > window_events[probe_window] / 2) begin
      @(negedge clk);
    end
    ring_access(1'b0, ADDRESS_STATUS, '0, 12, reply);
    if (reply[3:0] !== 4'(1 << status_lane) || reply[15:5] !== '0) begin
      fail($sformatf("STATUS reads %04h while lane %0d runs", reply, status_lane));
    end
    wait_results(1000);
    settle(20);
    ring_read(ADDRESS_STATUS, STATUS_IDLE);
    ring_read(ADDRESS_WINDOWS, 16'(windows_dispatched));
  endtask

  // watchdog
  always @(negedge clk) begin
    if (clk_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($test$plusargs("eco")) begin
      case_folder = "tests/cases/eco";
    end
    void'($value$plusargs("seed=%d", seed));
    west_random = 32'(seed) * 32'h9E3779B1 | 32'h1;
    ring_random = 32'(seed) * 32'h85EBCA77 | 32'h2;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period = text.atoreal();
    end
    trace_enabled = $test$plusargs("trace") != 0;
    reset_config();

    // design assertions start once both resets have acted, since the state is random before
    $assertoff;

    // clocks with unrelated phases
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(0.31 * ring_period);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    // both resets asserted from time zero
    #(4.2 * ring_period);
    $asserton;
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
    @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    core_rise_cycle = clk_cycle;
    while (west_ready !== 1'b1) begin
      @(negedge clk);
    end
    wait_ring_node(RING_SETTLE);

    case (test_name)
      "workload": begin
        watchdog_cycles = 6000;
        test_workload();
      end
      "short", "tables", "dr01", "dr06", "logadd", "saturation", "rounding": begin
        watchdog_cycles = 6000;
        west_gap_percent = 30;
        test_case(test_name);
      end
      "config": begin
        watchdog_cycles = 8000;
        west_gap_percent = 30;
        test_config();
      end
      "core_reset": begin
        watchdog_cycles = 10000;
        test_core_reset();
      end
      "ring_reset": begin
        watchdog_cycles = 8000;
        west_gap_percent = 30;
        test_ring_reset();
      end
      "reset_sweep": begin
        watchdog_cycles = 120000;
        west_gap_percent = 30;
        test_reset_sweep();
      end
      "ring": begin
        watchdog_cycles = 20000;
        west_gap_percent = 30;
        test_ring();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    settle(20);
    if (ring_beat_data.size() != 0) begin
      fail($sformatf("stray ring beat %04h", ring_beat_data[0]));
    end
    finish_run();
  end

endmodule
