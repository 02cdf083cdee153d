module align_frontend
  import align_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FRONTEND_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [FRONTEND_CHAINS-1:0] scan_out,

  input  logic                       west_valid,
  input  logic [1:0]                 west_kind,
  input  logic [63:0]                west_data,
  output logic                       west_ready,

  output logic [NUM_LANES-1:0]       win_valid,
  output logic [1:0]                 win_kind,
  output logic [63:0]                win_data,
  input  logic [NUM_LANES-1:0]       win_credit,

  input  logic [15:0]                cfg_stay,
  input  logic [15:0]                cfg_step,
  input  logic [15:0]                cfg_skip,
  input  logic                       cfg_meth,

  output logic                       sts_idle,
  output logic [15:0]                sts_windows
);

  logic                       reset;
  logic [15:0]                stay_term;
  logic [15:0]                step_term;
  logic [15:0]                skip_term;
  logic                       methylation;
  logic [NUM_LANES-1:0]       credit_pulse;

  logic                       pop;
  logic                       head_valid;
  logic [1:0]                 head_kind;
  logic [63:0]                head_data;
  logic [15:0]                head_stay;
  logic [15:0]                head_step;
  logic [15:0]                head_skip;
  logic                       head_methylation;
  logic                       west_idle;

  logic                       header_load;
  logic                       table_load;
  logic                       window_open;
  logic                       window_bases;
  logic [1:0]                 window_slot;
  logic [6:0]                 window_events;
  logic [4:0]                 window_positions;
  logic                       event_valid;
  logic [3:0]                 event_keep;
  logic                       event_last;
  logic                       parser_idle;

  logic [15:0]                shift;
  logic [16:0]                reciprocal;
  logic                       divider_busy;

  logic [NUM_LANES-1:0]       event_shift;
  logic                       event_done;
  logic [63:0]                event_word;
  logic                       normalizer_idle;

  logic                       request;
  logic [12:0]                request_index;
  logic [31:0]                entry;
  logic                       table_busy;
  logic                       table_idle;
  logic [NUM_LANES-1:0]       param_shift;
  logic                       param_done;
  logic [63:0]                param_word;
  logic                       lookup_busy;
  logic                       lookup_idle;

  logic [NUM_LANES-1:0]       slot_free;
  logic [NUM_LANES-1:0]       slot_ready;
  logic [NUM_LANES-1:0]       slot_sending;
  logic [NUM_LANES-1:0][1:0]  slot_kind;
  logic [NUM_LANES-1:0][63:0] slot_word;
  logic [NUM_LANES-1:0]       start;
  logic [NUM_LANES-1:0]       advance;
  logic [15:0]                windows;

  assign scan_out = '0;

  // partition reset register
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // configuration and credit pins
  always_ff @(posedge clk) begin
    if (reset) begin
      stay_term <= DEFAULT_STAY;
      step_term <= DEFAULT_STEP;
      skip_term <= DEFAULT_SKIP;
      methylation <= 1'b0;
      credit_pulse <= '0;
    end else begin
      stay_term <= cfg_stay;
      step_term <= cfg_step;
      skip_term <= cfg_skip;
      methylation <= cfg_meth;
      credit_pulse <= win_credit;
    end
  end

  // west stream
  frontend_west_port u_west (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .west_valid(west_valid),
    .west_kind(west_kind),
    .west_data(west_data),
    .west_ready(west_ready),
    .stay_term(stay_term),
    .step_term(step_term),
    .skip_term(skip_term),
    .methylation(methylation),
    .pop(pop),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_data(head_data),
    .head_stay(head_stay),
    .head_step(head_step),
    .head_skip(head_skip),
    .head_methylation(head_methylation),
    .idle(west_idle)
  );

  frontend_parser u_parser (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_counts(head_data[11:0]),
    .pop(pop),
    .divider_busy(divider_busy),
    .table_busy(table_busy),
    .lookup_busy(lookup_busy),
    .slot_free(slot_free),
    .header_load(header_load),
    .table_load(table_load),
    .window_open(window_open),
    .window_bases(window_bases),
    .window_slot(window_slot),
    .window_events(window_events),
    .window_positions(window_positions),
    .event_valid(event_valid),
    .event_keep(event_keep),
    .event_last(event_last),
    .idle(parser_idle)
  );

  // read header
  frontend_divider u_divider (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(header_load),
    .header_shift(head_data[15:0]),
    .header_scale(head_data[31:16]),
    .shift(shift),
    .reciprocal(reciprocal),
    .busy(divider_busy)
  );

  // events
  frontend_normalizer u_normalizer (
    .clk(clk),
    .reset(reset),
    .event_valid(event_valid),
    .event_keep(event_keep),
    .event_last(event_last),
    .event_slot(window_slot),
    .head_data(head_data),
    .shift(shift),
    .reciprocal(reciprocal),
    .event_shift(event_shift),
    .event_done(event_done),
    .event_word(event_word),
    .idle(normalizer_idle)
  );

  // parameters
  frontend_lookup u_lookup (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .window_open(window_open),
    .window_bases(window_bases),
    .window_slot(window_slot),
    .window_positions(window_positions),
    .methylation(head_methylation),
    .first_bases(head_data[63:12]),
    .last_bases(head_data[5:0]),
    .table_busy(table_busy),
    .request(request),
    .request_index(request_index),
    .entry(entry),
    .param_shift(param_shift),
    .param_done(param_done),
    .param_word(param_word),
    .busy(lookup_busy),
    .idle(lookup_idle)
  );

  frontend_table u_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup(request),
    .lookup_index(request_index),
    .load(table_load),
    .load_word(head_data[44:0]),
    .entry(entry),
    .busy(table_busy),
    .idle(table_idle)
  );

  // one window buffer for each lane
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_buffer
    frontend_window_buffer u_buffer (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .allocate(window_open && window_slot == 2'(l)),
      .window_events(window_events),
      .window_positions(window_positions),
      .window_stay(head_stay),
      .window_step(head_step),
      .window_skip(head_skip),
      .param_shift(param_shift[l]),
      .param_done(param_done),
      .param_word(param_word),
      .event_shift(event_shift[l]),
      .event_done(event_done),
      .event_word(event_word),
      .start(start[l]),
      .advance(advance[l]),
      .free(slot_free[l]),
      .ready(slot_ready[l]),
      .sending(slot_sending[l]),
      .head_kind(slot_kind[l]),
      .head_word(slot_word[l])
    );
  end

  // lane link
  frontend_dispatcher u_dispatcher (
    .clk(clk),
    .reset(reset),
    .credit_pulse(credit_pulse),
    .ready(slot_ready),
    .sending(slot_sending),
    .head_kind(slot_kind),
    .head_word(slot_word),
    .start(start),
    .advance(advance),
    .win_valid(win_valid),
    .win_kind(win_kind),
    .win_data(win_data),
    .windows(windows)
  );

  // status
  assign sts_windows = windows;

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= west_idle && parser_idle && !divider_busy && normalizer_idle
        && lookup_idle && table_idle && slot_free == '1 && win_valid == '0;
    end
  end

  // port checks
  assert property (@(posedge clk) reset |-> !west_ready);

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_spacing
    assert property (@(posedge clk) disable iff (reset)
      win_valid[l] |-> !$past(win_valid[l]) && !$past(win_valid[l], 2));
  end

endmodule
