module align_lane
  import align_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic                   win_valid,
  input  logic [1:0]             win_kind,
  input  logic [63:0]            win_data,
  output logic                   win_credit,
  output logic                   res_valid,
  output logic [31:0]            res_data,
  output logic                   sts_busy
);

  logic reset;
  logic link_valid;
  logic [1:0] link_kind;
  logic [63:0] link_data;

  // scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // pin registers
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_kind <= 2'd0;
    end else begin
      link_valid <= win_valid;
      link_kind <= win_kind;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= win_data;
  end

  // window loading
  logic [1:0]                            window_loaded;
  logic                                  loading;
  logic [1:0][6:0]                       header_events;
  logic [1:0][4:0]                       header_positions;
  logic [1:0][15:0]                      header_stay;
  logic [1:0][15:0]                      header_step;
  logic [1:0][15:0]                      header_skip;
  logic                                  event_word;
  logic [7:0]                            event_address;
  logic                                  event_last;
  logic [63:0]                           param_word;
  logic [NUM_PE-1:0][1:0][NUM_SLOTS-1:0] param_enable;
  logic [NUM_PE-1:0]                     param_high;
  logic                                  start;
  logic                                  start_set;
  logic                                  stored;
  logic                                  stored_set;
  logic                                  buffer_pending;

  lane_loader u_loader (
    .clk(clk),
    .reset(reset),
    .link_valid(link_valid),
    .link_kind(link_kind),
    .link_data(link_data),
    .start(start),
    .start_set(start_set),
    .stored(stored),
    .stored_set(stored_set),
    .window_loaded(window_loaded),
    .loading(loading),
    .header_events(header_events),
    .header_positions(header_positions),
    .header_stay(header_stay),
    .header_step(header_step),
    .header_skip(header_skip),
    .event_word(event_word),
    .event_address(event_address),
    .event_last(event_last),
    .param_word(param_word),
    .param_enable(param_enable),
    .param_high(param_high)
  );

  // sequencer
  logic                  run_set;
  logic                  running;
  logic                  event_read;
  logic [5:0]            event_entry;
  logic                  event_data_read;
  logic                  event_data_odd;
  logic [1:0]            emission_slot;
  logic                  renorm;
  logic [NUM_PE-1:0]     backward;
  logic [NUM_PE-1:0]     step_edge;
  logic [NUM_PE-1:0]     skip_edge;
  logic                  first_column;
  logic [NUM_PE-1:0]     active;
  logic [2:0][15:0]      terms;
  logic [2:0][17:0]      floors;
  logic [5:0][17:0]      term_differences;
  logic                  store_write;
  logic [7:0]            store_write_row;
  logic                  store_read;
  logic [7:0]            store_read_row;
  logic                  column_valid;
  logic                  column_first_slot;
  logic                  column_last_slot;
  logic                  column_capture;
  logic                  reduce_valid;
  logic [1:0]            reduce_slot;
  logic [6:0]            reduce_column;
  logic                  loop_enable;
  logic                  reducer_enable;
  logic                  window_done;

  lane_sequencer u_sequencer (
    .clk(clk),
    .reset(reset),
    .window_loaded(window_loaded),
    .header_events(header_events),
    .header_positions(header_positions),
    .header_stay(header_stay),
    .header_step(header_step),
    .header_skip(header_skip),
    .start(start),
    .start_set(start_set),
    .run_set(run_set),
    .running(running),
    .event_read(event_read),
    .event_entry(event_entry),
    .event_data_read(event_data_read),
    .event_data_odd(event_data_odd),
    .emission_slot(emission_slot),
    .renorm(renorm),
    .backward(backward),
    .step_edge(step_edge),
    .skip_edge(skip_edge),
    .first_column(first_column),
    .active(active),
    .terms(terms),
    .floors(floors),
    .term_differences(term_differences),
    .store_write(store_write),
    .store_write_row(store_write_row),
    .store_read(store_read),
    .store_read_row(store_read_row),
    .column_valid(column_valid),
    .column_first_slot(column_first_slot),
    .column_last_slot(column_last_slot),
    .column_capture(column_capture),
    .reduce_valid(reduce_valid),
    .reduce_slot(reduce_slot),
    .reduce_column(reduce_column),
    .loop_enable(loop_enable),
    .reducer_enable(reducer_enable),
    .window_done(window_done)
  );

  // gated clocks
  logic loop_clk;
  logic reducer_clk;

  clock_gate u_loop_gate (
    .clk(clk),
    .enable(loop_enable),
    .scan_en(scan_en),
    .gated_clk(loop_clk)
  );

  clock_gate u_reducer_gate (
    .clk(clk),
    .enable(reducer_enable),
    .scan_en(scan_en),
    .gated_clk(reducer_clk)
  );

  // event store
  logic [15:0] event_value;

  lane_event_store u_event_store (
    .clk(clk),
    .scan_en(scan_en),
    .loop_clk(loop_clk),
    .reset(reset),
    .word_valid(event_word),
    .word_data(link_data),
    .word_address(event_address),
    .word_last(event_last),
    .stored(stored),
    .stored_set(stored_set),
    .buffer_pending(buffer_pending),
    .read(event_read),
    .run_set(run_set),
    .read_entry(event_entry),
    .data_read(event_data_read),
    .data_odd(event_data_odd),
    .event_value(event_value)
  );

  // processing elements and the wrap copies between slots
  logic [NUM_PE-1:0][15:0] result;
  logic [NUM_PE-1:0][15:0] stored_value;
  logic [NUM_PE-1:0][15:0] left_step;
  logic [NUM_PE-1:0][15:0] left_skip;
  logic [NUM_PE-1:0][15:0] right_step;
  logic [NUM_PE-1:0][15:0] right_skip;
  logic [1:0][15:0]        low_copy;
  logic [1:0][15:0]        high_copy;
  logic [15:0]             offset;

  always_ff @(posedge loop_clk) begin
    low_copy <= result[1:0];
    high_copy <= result[NUM_PE-1:NUM_PE-2];
  end

  for (genvar pe = 0; pe < NUM_PE; pe++) begin : g_pe
    if (pe >= 1) begin : g_left_step
      assign left_step[pe] = result[pe - 1];
    end else begin : g_left_step_wrap
      assign left_step[pe] = high_copy[1];
    end

    if (pe >= 2) begin : g_left_skip
      assign left_skip[pe] = result[pe - 2];
    end else begin : g_left_skip_wrap
      assign left_skip[pe] = high_copy[pe];
    end

    if (pe <= NUM_PE - 2) begin : g_right_step
      assign right_step[pe] = result[pe + 1];
    end else begin : g_right_step_wrap
      assign right_step[pe] = low_copy[0];
    end

    if (pe <= NUM_PE - 3) begin : g_right_skip
      assign right_skip[pe] = result[pe + 2];
    end else begin : g_right_skip_wrap
      assign right_skip[pe] = low_copy[pe + 2 - NUM_PE];
    end

    lane_pe u_pe (
      .clk(clk),
      .loop_clk(loop_clk),
      .scan_en(scan_en),
      .param_word(param_word),
      .param_enable(param_enable[pe]),
      .param_high(param_high[pe]),
      .run_set(run_set),
      .emission_slot(emission_slot),
      .event_value(event_value),
      .renorm(renorm),
      .offset(offset),
      .backward(backward[pe]),
      .step_edge(step_edge[pe]),
      .skip_edge(skip_edge[pe]),
      .left_step(left_step[pe]),
      .left_skip(left_skip[pe]),
      .right_step(right_step[pe]),
      .right_skip(right_skip[pe]),
      .terms(terms),
      .floors(floors),
      .term_differences(term_differences),
      .first_column(first_column),
      .active(active[pe]),
      .result(result[pe]),
      .stored(stored_value[pe])
    );
  end

  lane_column_max u_column_max (
    .clk(clk),
    .loop_clk(loop_clk),
    .reset(reset),
    .valid(column_valid),
    .first_slot(column_first_slot),
    .last_slot(column_last_slot),
    .capture(column_capture),
    .results(result),
    .offset(offset)
  );

  // forward store and reducer
  logic [NUM_PE-1:0][15:0] forward_values;
  logic                    result_valid;
  logic [6:0]              result_index;
  logic [4:0]              result_position;
  logic [15:0]             result_value;

  lane_forward_store u_forward_store (
    .clk(clk),
    .scan_en(scan_en),
    .reducer_clk(reducer_clk),
    .reset(reset),
    .write(store_write),
    .write_row(store_write_row),
    .write_values(stored_value),
    .read(store_read),
    .read_row(store_read_row),
    .read_values(forward_values)
  );

  lane_reducer u_reducer (
    .clk(clk),
    .reducer_clk(reducer_clk),
    .reset(reset),
    .valid(reduce_valid),
    .slot(reduce_slot),
    .column(reduce_column),
    .forward_values(forward_values),
    .beta_values(result),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_position(result_position),
    .result_value(result_value)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_data <= '0;
      win_credit <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      res_valid <= result_valid;
      res_data <= result_valid ? {1'b1, 3'd0, result_index, result_position, result_value} : 32'd0;
      win_credit <= window_done;
      sts_busy <= running || loading || buffer_pending || window_loaded != 2'b00;
    end
  end

  // timing and protocol checks, off while the reset is unknown at power-up
  logic column_leaves;

  assign column_leaves = reduce_valid && reduce_slot == 2'd0;

  // a reset drops the columns in flight, so it may not fall inside a check
  reducer_latency: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    $past(column_leaves, 5)
    && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4) && !$past(reset, 5)
    |-> result_valid
  );

  result_latency: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    $past(column_leaves, 6)
    && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4) && !$past(reset, 5) && !$past(reset, 6)
    |-> res_valid
  );

  result_source: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    res_valid |-> $past(column_leaves, 6)
  );

  result_spacing: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    $past(res_valid && res_data[27:21] != 7'd0, 3)
    && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3)
    |-> res_valid
  );

  result_gap: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    res_valid |-> !$past(res_valid, 1) && !$past(res_valid, 2)
  );

  link_spacing: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    link_valid |-> !$past(link_valid, 1) && !$past(link_valid, 2)
  );

endmodule
