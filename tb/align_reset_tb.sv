module align_reset_tb;

  // register map
  localparam int REGISTER_COUNT = 12;
  localparam logic [7:0] ADDRESS_STAY = 8'h04;
  localparam logic [7:0] ADDRESS_STEP = 8'h05;
  localparam logic [7:0] ADDRESS_SKIP = 8'h06;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h07;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h08;
  localparam logic [15:0] DEFAULT_STAY = 16'hFF6D;
  localparam logic [15:0] REPLY_BIT = 16'h0800;

  // values of the handshake cases
  localparam logic [15:0] FLIGHT_VALUE = 16'hFB2E;
  localparam logic [15:0] READ_VALUE = 16'h1234;

  function automatic logic [7:0] register_address(int index);
    case (index)
      0: return 8'h00;
      1: return 8'h01;
      2: return 8'h02;
      3: return ADDRESS_STAY;
      4: return ADDRESS_STEP;
      5: return ADDRESS_SKIP;
      6: return ADDRESS_CONTROL;
      7: return ADDRESS_COMMIT;
      8: return 8'h0C;
      9: return 8'h0D;
      10: return 8'h0E;
      default: return 8'h0F;
    endcase
  endfunction

  function automatic logic [15:0] register_reset(int index);
    case (index)
      0: return 16'hA11C;
      1: return 16'h0010;
      3, 5, 8, 10: return DEFAULT_STAY;
      4, 9: return 16'hFFF2;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      8'h00: return "ID";
      8'h01: return "STATUS";
      8'h02: return "WINDOWS";
      ADDRESS_STAY: return "STAY";
      ADDRESS_STEP: return "STEP";
      ADDRESS_SKIP: return "SKIP";
      ADDRESS_CONTROL: return "CONTROL";
      ADDRESS_COMMIT: return "COMMIT";
      8'h0C: return "ACTIVE_STAY";
      8'h0D: return "ACTIVE_STEP";
      8'h0E: return "ACTIVE_SKIP";
      8'h0F: return "ACTIVE_CONTROL";
      default: return $sformatf("%02h", address);
    endcase
  endfunction

  // design ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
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
  string test_name = "powerup";
  int seed = 1;
  int plant = 0;
  bit pending = 1'b0;
  real clk_period = 1.176;
  real ring_period = 10.115;
  real ring_start = 0.0;
  real ring_stretch = 0.0;
  real time_limit = 40000.0;
  int error_count = 0;
  int error_limit = 20;

  // cycle counts and reset edges
  int clk_cycle = 0;
  int ring_cycle = 0;
  int core_rise_cycle = 0;
  int ring_rise_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("BENCH FAIL %s (%0.3f ns, clk cycle %0d, ring cycle %0d)", message, $realtime, clk_cycle, ring_cycle);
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

  always @(negedge clk) begin
    if ($realtime > time_limit) begin
      fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, time_limit));
      finish_run();
    end
  end

  // bench random numbers, apart from the simulator's start state
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_fraction();
    logic [31:0] value;
    value = next_random();
    return real'(int'(value[23:0])) / 16777216.0;
  endfunction

  function automatic real real_plusarg(string name, real fallback);
    string text;
    if ($value$plusargs({name, "=%s"}, text)) begin
      return text.atoreal();
    end
    return fallback;
  endfunction

  // ring monitor
  bit ring_listen = 1'b0;
  logic [15:0] ring_beats[$];

  always @(negedge ring_clk) begin
    if (ring_listen && ring_out_valid !== 1'b0) begin
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        fail($sformatf("ring output unknown: %b %h", ring_out_valid, ring_out_data));
      end else begin
        ring_beats.push_back(ring_out_data);
      end
    end
  end

  // ring host
  event header_driven;

  task automatic ring_send(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    -> header_driven;
    @(negedge ring_clk);
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'(next_random());
  endtask

  task automatic ring_receive(input int deadline, output bit got, output logic [15:0] beat);
    while (ring_beats.size() == 0 && ring_cycle <= deadline) begin
      @(posedge ring_clk);
    end
    got = ring_beats.size() != 0;
    beat = got ? ring_beats.pop_front() : '0;
  endtask

  task automatic ring_reply(input logic [15:0] header, input int limit, output bit replied, output logic [15:0] reply);
    logic [15:0] beat;
    bit got;
    string kind;
    kind = "read";
    if (header[10]) begin
      kind = "write";
    end
    replied = 1'b0;
    reply = '0;
    ring_receive(ring_cycle + limit, got, beat);
    if (!got) begin
      fail($sformatf("no reply to %s of %s within %0d ring cycles", kind, register_name(header[7:0]), limit));
    end else if (beat !== (header | REPLY_BIT)) begin
      fail($sformatf("ring beat %04h, expected reply header %04h", beat, header | REPLY_BIT));
    end else begin
      ring_receive(ring_cycle + 1, got, beat);
      if (!got) begin
        fail($sformatf("reply to %s has no data beat", register_name(header[7:0])));
      end else begin
        replied = 1'b1;
        reply = beat;
      end
    end
  endtask

  function automatic logic [15:0] command(input logic write, input logic [7:0] address);
    return {4'd0, 1'b0, write, 2'b00, address};
  endfunction

  task automatic ring_read(input logic [7:0] address, input logic [15:0] expected, input string context_text);
    logic [15:0] reply;
    bit replied;
    ring_send(command(1'b0, address), 16'(next_random()));
    ring_reply(command(1'b0, address), 14, replied, reply);
    if (replied && reply !== expected) begin
      fail($sformatf("%s reads %04h %s, expected %04h", register_name(address), reply, context_text, expected));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] reply;
    bit replied;
    ring_send(command(1'b1, address), value);
    ring_reply(command(1'b1, address), 14, replied, reply);
    if (replied && reply !== value) begin
      fail($sformatf("write of %04h to %s replies %04h", value, register_name(address), reply));
    end
  endtask

  // resets at their minimum lengths, each falling after its own delay from now
  task automatic pulse_core_reset(input real delay);
    #(delay);
    rst_n = 1'b0;
    #(3.0 * clk_period);
    rst_n = 1'b1;
    core_rise_cycle = clk_cycle;
  endtask

  task automatic pulse_ring_reset(input real delay);
    #(delay);
    ring_rst_n = 1'b0;
    #(3.0 * ring_period);
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
  endtask

  task automatic pulse_resets(input real ring_delay, input real core_delay);
    fork
      pulse_ring_reset(ring_delay);
      pulse_core_reset(core_delay);
    join
  endtask

  // both resets over and the ring node taking beats again
  task automatic wait_settled();
    while (!rst_n || !ring_rst_n || clk_cycle < core_rise_cycle + 8 || ring_cycle < ring_rise_cycle + 8) begin
      @(negedge ring_clk);
    end
  endtask

  // Stretch one low phase of ring_clk so that its next rising edge but one falls at the
  // given fraction of the clk period after a rising edge of clk, and return on that
  // edge. A longer ring period is legal, and no reset is pulsed meanwhile.
  task automatic shift_ring_phase(input real fraction);
    real phase;
    @(posedge ring_clk);
    phase = ($realtime + ring_period - clk_period / 2.0) / clk_period;
    phase = fraction - (phase - $floor(phase));
    ring_stretch = (phase - $floor(phase)) * clk_period;
    @(posedge ring_clk);
  endtask

  // power-up
  // A planted state is a write left in the ring node by power-up, with the core held in
  // reset and free to perform the write once its reset ends. ARMED also raises the
  // core's acknowledge and its synchronized copy, so that neither side moves before a
  // reset, and a late core reset still finds the write waiting.
  function automatic logic [7:0] plant_address(int index);
    case ((index - 1) / 2)
      0: return ADDRESS_STAY;
      1: return ADDRESS_STEP;
      2: return ADDRESS_SKIP;
      3: return ADDRESS_CONTROL;
      default: return ADDRESS_COMMIT;
    endcase
  endfunction

  function automatic logic [15:0] plant_value(int index);
    case ((index - 1) / 2)
      0: return 16'hCF2A;
      1: return 16'h1357;
      2: return 16'h2468;
      3: return 16'h0001;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic string plant_name(int index);
    string state;
    if (index == 0) begin
      return "none";
    end
    state = "requesting";
    if (index % 2 == 0) begin
      state = "armed";
    end
    if (pending) begin
      state = {"pending_", state};
    end
    return {state, "_", register_name(plant_address(index))};
  endfunction

  // planted handshake
  logic [15:0] plant_header = '0;
  logic [15:0] plant_data = '0;
  logic plant_armed = 1'b0;
  logic [51:0] plant_expected = '0;

  function automatic logic [51:0] plant_state();
    return {dut.u_ring_node.state == dut.u_ring_node.ARMED, dut.u_ring_node.state == dut.u_ring_node.REQUESTING,
            dut.u_ring_node.request, dut.u_ring_node.header, dut.u_ring_node.write_data, dut.u_ring_node.data_beat,
            dut.u_ring_node.take_data, dut.u_ring_node.out_valid, dut.u_ring_node.u_acknowledge_sync.stage1,
            dut.u_ring_node.u_acknowledge_sync.stage2, dut.u_ring_reset_sync.stage1, dut.u_ring_reset_sync.stage2,
            dut.ring_rst_n_register, dut.ring_reset, dut.u_registers.u_request_sync.stage1,
            dut.u_registers.u_request_sync.stage2, dut.u_registers.acknowledge, dut.u_registers.performing,
            dut.u_core_reset_sync.stage1, dut.u_core_reset_sync.stage2, dut.partition_rst_n, dut.core_reset};
  endfunction

  task automatic plant_handshake(input int index);
    logic [51:0] mask;
    plant_header = command(1'b1, plant_address(index));
    plant_data = plant_value(index);
    plant_armed = index % 2 == 0;
    plant_expected = {plant_armed, !plant_armed, 1'b1, plant_header, plant_data, 3'b000, {2{plant_armed}}, 4'b1110,
                      2'b11, plant_armed, 1'b0, 4'b0001};
    mask = {19'h7FFFF, 33'h0};
    if (plant_armed) begin
      force dut.u_ring_node.state = dut.u_ring_node.ARMED;
    end else begin
      force dut.u_ring_node.state = dut.u_ring_node.REQUESTING;
    end
    force dut.u_ring_node.request = 1'b1;
    force dut.u_ring_node.header = plant_header;

    // a pending plant sets the request alone, over the random start
    if (!pending) begin
      mask = '1;
      force dut.u_ring_node.write_data = plant_data;
      force dut.u_ring_node.data_beat = 1'b0;
      force dut.u_ring_node.take_data = 1'b0;
      force dut.u_ring_node.out_valid = 1'b0;
      force dut.u_ring_node.u_acknowledge_sync.stage1 = plant_armed;
      force dut.u_ring_node.u_acknowledge_sync.stage2 = plant_armed;
      force dut.u_ring_reset_sync.stage1 = 1'b1;
      force dut.u_ring_reset_sync.stage2 = 1'b1;
      force dut.ring_rst_n_register = 1'b1;
      force dut.ring_reset = 1'b0;
      force dut.u_registers.u_request_sync.stage1 = 1'b1;
      force dut.u_registers.u_request_sync.stage2 = 1'b1;
      force dut.u_registers.acknowledge = plant_armed;
      force dut.u_registers.performing = 1'b0;
      force dut.u_core_reset_sync.stage1 = 1'b0;
      force dut.u_core_reset_sync.stage2 = 1'b0;
      force dut.partition_rst_n = 1'b0;
      force dut.core_reset = 1'b1;
    end

    // released before the first clock edge, so each flop keeps its value until it is clocked
    #(0.01);
    release dut.u_ring_node.state;
    release dut.u_ring_node.request;
    release dut.u_ring_node.header;
    if (!pending) begin
      release dut.u_ring_node.write_data;
      release dut.u_ring_node.data_beat;
      release dut.u_ring_node.take_data;
      release dut.u_ring_node.out_valid;
      release dut.u_ring_node.u_acknowledge_sync.stage1;
      release dut.u_ring_node.u_acknowledge_sync.stage2;
      release dut.u_ring_reset_sync.stage1;
      release dut.u_ring_reset_sync.stage2;
      release dut.ring_rst_n_register;
      release dut.ring_reset;
      release dut.u_registers.u_request_sync.stage1;
      release dut.u_registers.u_request_sync.stage2;
      release dut.u_registers.acknowledge;
      release dut.u_registers.performing;
      release dut.u_core_reset_sync.stage1;
      release dut.u_core_reset_sync.stage2;
      release dut.partition_rst_n;
      release dut.core_reset;

      // In Verilator a synchronizer's last stage is merged with its output, where a
      // released force falls back to the start value, so those stages are written too
`ifdef VERILATOR
      dut.u_ring_node.u_acknowledge_sync.stage2 = plant_armed;
      dut.u_ring_reset_sync.stage2 = 1'b1;
      dut.u_registers.u_request_sync.stage2 = 1'b1;
      dut.u_core_reset_sync.stage2 = 1'b0;
`endif
    end

    #(0.01);
    if (((plant_state() ^ plant_expected) & mask) !== '0) begin
      fail($sformatf("the planted state did not hold: %h, planted %h", plant_state() & mask, plant_expected & mask));
    end
  endtask

  // Orders at power-up: both resets falling together, the ring reset first with the
  // core reset falling up to 16 ring periods later, or the core reset first with the
  // ring reset falling no later than its rise. The first fall is at time zero in half
  // the runs.
  string powerup_order = "";
  real powerup_ring_delay = 0.0;
  real powerup_core_delay = 0.0;
  real powerup_offset = 0.0;

  function automatic void choose_powerup();
    real first;
    string text;
    int band;
    case (next_random() % 3)
      0: powerup_order = "together";
      1: powerup_order = "ring_first";
      default: powerup_order = "core_first";
    endcase
    if ($value$plusargs("order=%s", text)) begin
      powerup_order = text;
    end
    first = next_random() % 2 == 0 ? 0.0 : random_fraction() * 2.0 * ring_period;
    first = real_plusarg("first_ns", first);
    band = int'(next_random() % 3);
    case (powerup_order)
      "together": powerup_offset = 0.0;
      "ring_first": powerup_offset = (band == 0 ? random_fraction() * 3.0 : band == 1 ? 3.0 + random_fraction() * 5.0
                                      : 8.0 + random_fraction() * 8.0) * ring_period;
      "core_first": powerup_offset = random_fraction() * 3.0 * clk_period;
      default: fail($sformatf("unknown order %s", powerup_order));
    endcase
    powerup_offset = real_plusarg("offset_ns", powerup_offset);
    powerup_ring_delay = powerup_order == "core_first" ? first + powerup_offset : first;
    powerup_core_delay = powerup_order == "ring_first" ? first + powerup_offset : first;
  endfunction

  task automatic test_powerup();
    int errors_before;
    int differ;
    string context_text;
    errors_before = error_count;
    fork
      begin
        #(0.02);
        $display("START ring node state %0d request %b header %04h write_data %04h, core acknowledge %b",
                 dut.u_ring_node.state, dut.ring_request, dut.u_ring_node.header, dut.ring_write_data,
                 dut.u_registers.acknowledge);
      end
    join_none
    pulse_resets(powerup_ring_delay, powerup_core_delay);
    wait_settled();
    $asserton;
    ring_listen = 1'b1;
    context_text = $sformatf("after power-up (%s, offset %0.3f ns, plant %s)", powerup_order, powerup_offset, plant_name(plant));
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      ring_read(register_address(index), register_reset(index), context_text);
    end
    differ = error_count - errors_before;
    $display("SUMMARY powerup %s plant %s ring fall %0.3f ns core fall %0.3f ns: %s", powerup_order, plant_name(plant),
             powerup_ring_delay, powerup_core_delay, differ == 0 ? "pass" : "fail");
  endtask

  // both resets from time zero, ring first, as at a normal start
  task automatic start_normally();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4.2 * ring_period);
    ring_rst_n = 1'b1;
    ring_rise_cycle = ring_cycle;
    @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    core_rise_cycle = clk_cycle;
    wait_settled();
    $asserton;
    ring_listen = 1'b1;
  endtask

  // write in flight
  // Orders, each with 24 offsets of the first fall, one clk period apart from the
  // write's header beat: both together, the ring reset falling while rst_n is low up to
  // its rise, rst_n falling while ring_rst_n is low, and rst_n falling 1, 4 or 8 ring
  // periods after ring_rst_n has risen.
  localparam int FLIGHT_ORDERS = 4;
  localparam int FLIGHT_OFFSETS = 24;

  function automatic string flight_order_name(int order);
    case (order)
      0: return "together";
      1: return "ring_up_to_core_rise";
      2: return "core_in_ring_low";
      default: return "core_after_ring";
    endcase
  endfunction

  task automatic test_in_flight();
    int outcome [FLIGHT_ORDERS][4];
    real start;
    real ring_delay;
    real core_delay;
    int errors_before;
    int beats;
    logic [15:0] header;
    string context_text;
    header = command(1'b1, ADDRESS_STAY);
    for (int order = 0; order < FLIGHT_ORDERS; order++) begin
      outcome[order] = '{0, 0, 0, 0};
      for (int offset = 0; offset < FLIGHT_OFFSETS; offset++) begin
        errors_before = error_count;
        start = offset * clk_period;
        ring_delay = start;
        core_delay = start;
        case (order)
          1: ring_delay = start + 3.0 * clk_period * (offset % 4 + 1) / 4.0;
          2: core_delay = start + ring_period * (offset % 3 + 0.5);
          3: core_delay = start + ring_period * (3.0 + (offset % 3 == 0 ? 8.0 : offset % 3 == 1 ? 1.0 : 4.0));
          default: ;
        endcase
        fork
          ring_send(header, FLIGHT_VALUE);
          begin
            @(header_driven);
            pulse_resets(ring_delay, core_delay);
          end
        join
        wait_settled();

        // what came back of the write: nothing, its header alone, or the whole reply
        if (ring_beats.size() > 0 && ring_beats[0] !== (header | REPLY_BIT)) begin
          fail($sformatf("ring beat %04h after a write cut by both resets", ring_beats[0]));
        end else if (ring_beats.size() > 2) begin
          fail($sformatf("%0d ring beats after a write cut by both resets", ring_beats.size()));
        end else if (ring_beats.size() == 2 && ring_beats[1] !== FLIGHT_VALUE) begin
          fail($sformatf("write cut by both resets replies %04h, expected %04h", ring_beats[1], FLIGHT_VALUE));
        end
        beats = ring_beats.size() > 2 ? 2 : ring_beats.size();
        outcome[order][beats]++;
        ring_beats.delete();

        context_text = $sformatf("after both resets (%s, offset %0d clk periods)", flight_order_name(order), offset);
        ring_read(ADDRESS_STAY, DEFAULT_STAY, context_text);
        if (error_count != errors_before) begin
          outcome[order][3]++;
        end
      end
      $display("SUMMARY in_flight %s: %0d writes, %0d lost, %0d cut, %0d replied, %0d failed", flight_order_name(order),
               FLIGHT_OFFSETS, outcome[order][0], outcome[order][1], outcome[order][2], outcome[order][3]);
    end
  endtask

  // read across a core reset
  // Every change of read_data is recorded while a trial runs. None may fall after the
  // rise of the read's acknowledge up to the edge on which the ring node drops its
  // request and takes the data, nor within one clk period after that edge.
  bit watch_read = 1'b0;
  real read_change_time[$];
  logic [15:0] read_change_value[$];
  real acknowledge_time = -1.0;
  real request_fall_time = -1.0;
  bit taken_in_reset = 1'b0;

  always @(dut.u_registers.read_data) begin
    if (watch_read) begin
      read_change_time.push_back($realtime);
      read_change_value.push_back(dut.u_registers.read_data);
    end
  end

  always @(negedge dut.ring_request) begin
    if (watch_read && acknowledge_time >= 0.0 && request_fall_time < 0.0) begin
      request_fall_time = $realtime;
      taken_in_reset = dut.core_reset === 1'b1;
    end
  end

  task automatic test_read_acknowledge();
    int phases;
    real step;
    real core_low;
    real closest_before;
    real closest_after;
    real change;
    int trials;
    int failed;
    int replies_value;
    int replies_default;
    int taken [2];
    int errors_before;
    bit replied;
    logic [15:0] header;
    logic [15:0] reply;
    logic [15:0] acknowledged;
    logic [15:0] captured;
    string trial_text;
    phases = 8;
    void'($value$plusargs("phases=%d", phases));
    step = real_plusarg("step_ps", 250.0) / 1000.0;
    header = command(1'b0, ADDRESS_STAY);
    trials = 0;
    failed = 0;
    replies_value = 0;
    replies_default = 0;
    closest_before = 1.0e9;
    closest_after = 1.0e9;
    taken = '{0, 0};
    for (int length = 0; 3.0 * clk_period + length * step <= 3.0 * ring_period + step / 2.0; length++) begin
      core_low = 3.0 * clk_period + length * step;
      for (int phase = 0; phase < phases; phase++) begin
        trial_text = $sformatf("rst_n low %0.0f ps, ring phase %0d/%0d", core_low * 1000.0, phase, phases);
        errors_before = error_count;
        trials++;
        ring_write(ADDRESS_STAY, READ_VALUE);
        while (dut.u_registers.acknowledge !== 1'b0) begin
          @(negedge clk);
        end
        shift_ring_phase((phase + 0.5) / phases);

        read_change_time.delete();
        read_change_value.delete();
        acknowledge_time = -1.0;
        request_fall_time = -1.0;
        watch_read = 1'b1;
        fork
          ring_send(header, 16'(next_random()));
          begin
            @(posedge dut.u_registers.acknowledge);
            acknowledge_time = $realtime;
            #(0.1);
            acknowledged = dut.u_registers.read_data;
            rst_n = 1'b0;
            #(core_low);
            rst_n = 1'b1;
            core_rise_cycle = clk_cycle;
          end
        join
        ring_reply(header, 60, replied, reply);
        while (!rst_n || clk_cycle < core_rise_cycle + 8 || dut.ring_request !== 1'b0
               || dut.u_registers.acknowledge !== 1'b0) begin
          @(negedge clk);
        end
        watch_read = 1'b0;

        // read_data around the edge on which the ring node takes it
        captured = acknowledged;
        if (request_fall_time < 0.0) begin
          fail($sformatf("the ring node did not drop its request (%s)", trial_text));
        end else begin
          taken[taken_in_reset]++;
          foreach (read_change_time[index]) begin
            change = read_change_time[index] - request_fall_time;
            if (read_change_time[index] > acknowledge_time && change <= 0.0) begin
              fail($sformatf("read_data changed to %04h %0.0f ps before the ring node took it (%s)",
                             read_change_value[index], -change * 1000.0, trial_text));
              closest_before = -change < closest_before ? -change : closest_before;
              if (change < 0.0) begin
                captured = read_change_value[index];
              end
            end else if (change > 0.0 && change <= clk_period) begin
              fail($sformatf("read_data changed to %04h %0.0f ps after the ring node took it (%s)",
                             read_change_value[index], change * 1000.0, trial_text));
            end
            if (change > 0.0 && change < closest_after) begin
              closest_after = change;
            end
          end
        end

        // the reply is the value that stood at that edge, before the reset or after it
        if (replied) begin
          if (reply !== captured) begin
            fail($sformatf("read of STAY replies %04h, read_data stood at %04h when taken (%s)", reply, captured, trial_text));
          end else if (reply === READ_VALUE) begin
            replies_value++;
          end else if (reply === DEFAULT_STAY) begin
            replies_default++;
          end else begin
            fail($sformatf("read of STAY replies %04h, expected %04h or %04h (%s)", reply, READ_VALUE, DEFAULT_STAY, trial_text));
          end
        end
        ring_read(ADDRESS_STAY, DEFAULT_STAY, $sformatf("after the core reset (%s)", trial_text));
        if (error_count != errors_before) begin
          failed++;
        end
      end
    end
    $display("SUMMARY read_acknowledge ring period %0.3f ns: %0d reads, %0d replied %04h, %0d replied %04h, %0d failed",
             ring_period, trials, replies_value, READ_VALUE, replies_default, DEFAULT_STAY, failed);
    $display("SUMMARY read_acknowledge read_data taken by the ring node %0d times in the core reset, %0d times after it",
             taken[1], taken[0]);
    if (closest_before < 1.0e9) begin
      $display("SUMMARY read_acknowledge closest change of read_data before the ring node took it: %0.0f ps", closest_before * 1000.0);
    end
    if (closest_after < 1.0e9) begin
      $display("SUMMARY read_acknowledge closest change of read_data after the ring node took it: %0.0f ps", closest_after * 1000.0);
    end
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("plant=%d", plant));
    pending = $test$plusargs("pending") != 0;
    void'($value$plusargs("errors=%d", error_limit));
    random_state = 32'(seed) * 32'h9E3779B1 | 32'h1;
    clk_period = real_plusarg("period_ns", clk_period);
    ring_period = real_plusarg("ring_period_ns", ring_period);
    ring_start = real_plusarg("ring_start_ns", random_fraction() * ring_period);

    // the design's assertions wait for both resets, as the start state is random
    $assertoff;
    if (test_name == "powerup") begin
      choose_powerup();
      if (pending) begin
        plant = 1 + int'(next_random() % 10);
      end
      if (plant != 0) begin
        fork
          plant_handshake(plant);
        join_none
      end
    end

    // clocks with unrelated phases
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_start);
        forever begin
          #(ring_period / 2.0);
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          if (ring_stretch != 0.0) begin
            #(ring_stretch);
            ring_stretch = 0.0;
          end
        end
      end
    join_none

    case (test_name)
      "powerup": begin
        time_limit = 40000.0;
        test_powerup();
      end
      "in_flight": begin
        time_limit = 400000.0;
        start_normally();
        test_in_flight();
      end
      "read_acknowledge": begin
        time_limit = 4000000.0;
        start_normally();
        test_read_acknowledge();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    repeat (20) begin
      @(negedge ring_clk);
    end
    if (ring_beats.size() != 0) begin
      fail($sformatf("stray ring beat %04h", ring_beats[0]));
    end
    finish_run();
  end

endmodule
