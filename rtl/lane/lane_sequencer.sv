module lane_sequencer
  import align_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [1:0]             window_loaded,
  input  logic [1:0][6:0]        header_events,
  input  logic [1:0][4:0]        header_positions,
  input  logic [1:0][15:0]       header_stay,
  input  logic [1:0][15:0]       header_step,
  input  logic [1:0][15:0]       header_skip,
  output logic                   start,
  output logic                   start_set,
  output logic                   run_set,
  output logic                   running,
  output logic                   event_read,
  output logic [5:0]             event_entry,
  output logic                   event_data_read,
  output logic                   event_data_odd,
  output logic [1:0]             emission_slot,
  output logic                   renorm,
  output logic [NUM_PE-1:0]      backward,
  output logic [NUM_PE-1:0]      step_edge,
  output logic [NUM_PE-1:0]      skip_edge,
  output logic                   first_column,
  output logic [NUM_PE-1:0]      active,
  output logic [2:0][15:0]       terms,
  output logic [2:0][17:0]       floors,
  output logic [5:0][17:0]       term_differences,
  output logic                   store_write,
  output logic [7:0]             store_write_row,
  output logic                   store_read,
  output logic [7:0]             store_read_row,
  output logic                   column_valid,
  output logic                   column_first_slot,
  output logic                   column_last_slot,
  output logic                   column_capture,
  output logic                   reduce_valid,
  output logic [1:0]             reduce_slot,
  output logic [6:0]             reduce_column,
  output logic                   loop_enable,
  output logic                   reducer_enable,
  output logic                   window_done
);

  localparam logic [1:0] LAST_SLOT = 2'(NUM_SLOTS - 1);
  localparam logic [17:0] NEG_SUM = -18'd65536;
  localparam int STAGES = 12;

  // two empty cycles between the passes keep the last forward store write
  // ahead of the first backward read
  localparam logic [1:0] PASS_GAP = 2'd2;

  // stage of each token field's consumer
  localparam int READ_STAGE = 0;
  localparam int DATA_STAGE = 1;
  localparam int EMISSION_STAGE = 2;
  localparam int EDGE_STAGE = 4;
  localparam int SORT_STAGE = 6;
  localparam int SUM_STAGE = 7;
  localparam int RESULT_STAGE = 8;

  typedef struct packed {
    logic       valid;
    logic       backward;
    logic [1:0] slot;
    logic [6:0] column;
    logic [7:0] row;
    logic       first;
    logic       first_slot;
    logic       last_slot;
    logic       renorm;
    logic       capture;
    logic       read;
    logic       window_end;
  } token_t;

  token_t                           token_q [STAGES];
  token_t                           next_token;
  logic                             generating;
  logic                             next_generating;
  logic [1:0]                       gap_q;
  logic [1:0]                       next_gap;
  logic [6:0]                       pass_column_q;
  logic [6:0]                       next_pass_column;
  logic                             queue_set;
  logic [6:0]                       last_column_q;
  logic [7:0]                       last_row_q;
  logic [4:0]                       positions_q;
  logic [RESULT_STAGE+1:0]          stage_valid;
  logic [RESULT_STAGE+3:SORT_STAGE] stage_reverse;
  logic                             pipeline_busy;

  for (genvar i = 0; i <= RESULT_STAGE + 1; i++) begin : g_stage
    assign stage_valid[i] = token_q[i].valid;
  end

  for (genvar i = SORT_STAGE; i <= RESULT_STAGE + 3; i++) begin : g_reverse
    assign stage_reverse[i] = token_q[i].valid && token_q[i].backward;
  end

  // window start
  assign pipeline_busy = |stage_valid[SUM_STAGE:0];
  assign running = generating || pipeline_busy;
  assign start = !running && window_loaded[queue_set];
  assign start_set = queue_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_set <= 1'b0;
      queue_set <= 1'b0;
      last_column_q <= '0;
      last_row_q <= '0;
      positions_q <= '0;
    end else if (start) begin
      run_set <= queue_set;
      queue_set <= !queue_set;
      last_column_q <= header_events[queue_set] - 7'd1;
      last_row_q <= {header_events[queue_set], 1'b0} + {1'b0, header_events[queue_set]} - 8'd1;
      positions_q <= header_positions[queue_set];
    end
  end

  // transition terms, in the forms the first loop stage adds
  logic [2:0][17:0] wide_terms;

  assign wide_terms[0] = {{2{header_stay[queue_set][15]}}, header_stay[queue_set]};
  assign wide_terms[1] = {{2{header_step[queue_set][15]}}, header_step[queue_set]};
  assign wide_terms[2] = {{2{header_skip[queue_set][15]}}, header_skip[queue_set]};

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 3; k++) begin
        terms[k] <= wide_terms[k][15:0];
        floors[k] <= NEG_SUM - wide_terms[k];
      end
      term_differences[0] <= wide_terms[0] - wide_terms[1] + 18'd1;
      term_differences[1] <= wide_terms[1] - wide_terms[0] + 18'd1;
      term_differences[2] <= wide_terms[0] - wide_terms[2] + 18'd1;
      term_differences[3] <= wide_terms[2] - wide_terms[0] + 18'd1;
      term_differences[4] <= wide_terms[1] - wide_terms[2] + 18'd1;
      term_differences[5] <= wide_terms[2] - wide_terms[1] + 18'd1;
    end
  end

  // token order: forward slots ascending, gap, backward slots descending
  always_comb begin
    next_token = token_q[READ_STAGE];
    next_token.valid = 1'b0;
    next_generating = generating;
    next_gap = gap_q;
    next_pass_column = pass_column_q;

    if (start) begin
      next_token.valid = 1'b1;
      next_token.backward = 1'b0;
      next_token.slot = 2'd0;
      next_token.column = 7'd0;
      next_token.row = 8'd0;
      next_pass_column = 7'd0;
      next_generating = 1'b1;
    end else if (token_q[READ_STAGE].valid && !token_q[READ_STAGE].backward) begin
      if (token_q[READ_STAGE].slot != LAST_SLOT) begin
        next_token.valid = 1'b1;
        next_token.slot = token_q[READ_STAGE].slot + 2'd1;
        next_token.row = token_q[READ_STAGE].row + 8'd1;
      end else if (token_q[READ_STAGE].column != last_column_q) begin
        next_token.valid = 1'b1;
        next_token.slot = 2'd0;
        next_token.column = token_q[READ_STAGE].column + 7'd1;
        next_token.row = token_q[READ_STAGE].row + 8'd1;
        next_pass_column = pass_column_q + 7'd1;
      end else begin
        next_gap = PASS_GAP;
      end
    end else if (token_q[READ_STAGE].valid) begin
      if (token_q[READ_STAGE].slot != 2'd0) begin
        next_token.valid = 1'b1;
        next_token.slot = token_q[READ_STAGE].slot - 2'd1;
        next_token.row = token_q[READ_STAGE].row - 8'd1;
      end else if (token_q[READ_STAGE].column != 7'd0) begin
        next_token.valid = 1'b1;
        next_token.slot = LAST_SLOT;
        next_token.column = token_q[READ_STAGE].column - 7'd1;
        next_token.row = token_q[READ_STAGE].row - 8'd1;
        next_pass_column = pass_column_q + 7'd1;
      end else begin
        next_generating = 1'b0;
      end
    end else if (gap_q != 2'd0) begin
      next_gap = gap_q - 2'd1;
      if (gap_q == 2'd1) begin
        next_token.valid = 1'b1;
        next_token.backward = 1'b1;
        next_token.slot = LAST_SLOT;
        next_token.column = last_column_q;
        next_token.row = last_row_q;
        next_pass_column = 7'd0;
      end
    end

    next_token.first = next_pass_column == 7'd0;
    next_token.first_slot = next_token.backward ? next_token.slot == LAST_SLOT : next_token.slot == 2'd0;
    next_token.last_slot = next_token.backward ? next_token.slot == 2'd0 : next_token.slot == LAST_SLOT;
    next_token.renorm = next_pass_column % 7'(RENORM_PERIOD) == 7'd0 && next_pass_column >= 7'(RENORM_LAG);
    next_token.capture = (next_pass_column + 7'(RENORM_LAG)) % 7'(RENORM_PERIOD) == 7'd0;
    next_token.window_end = next_token.backward && next_token.column == 7'd0 && next_token.slot == 2'd0;

    // an entry holds two events, and the backward pass starts on the pair
    // that the forward pass read last
    if (next_token.backward)
      next_token.read = next_token.valid && next_token.first_slot && next_token.column[0]
                        && next_token.column != last_column_q;
    else
      next_token.read = next_token.valid && next_token.first_slot && !next_token.column[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < STAGES; i++)
        token_q[i] <= '0;
      generating <= 1'b0;
      gap_q <= 2'd0;
      pass_column_q <= '0;
    end else begin
      token_q[0] <= next_token;
      for (int i = 1; i < STAGES; i++)
        token_q[i] <= token_q[i - 1];
      generating <= next_generating;
      gap_q <= next_gap;
      pass_column_q <= next_pass_column;
    end
  end

  // direction, wrap inputs at the array boundary and positions past the
  // count, one register for each PE to keep the fan-out off the first stage
  always_ff @(posedge clk) begin
    if (reset) begin
      backward <= '0;
      step_edge <= '0;
      skip_edge <= '0;
      active <= '0;
    end else begin
      for (int pe = 0; pe < NUM_PE; pe++) begin
        backward[pe] <= token_q[EDGE_STAGE].backward;
        step_edge[pe] <= (pe == 0 && !token_q[EDGE_STAGE].backward && token_q[EDGE_STAGE].slot == 2'd0)
                      || (pe == NUM_PE - 1 && token_q[EDGE_STAGE].backward && token_q[EDGE_STAGE].slot == LAST_SLOT);
        skip_edge[pe] <= (pe <= 1 && !token_q[EDGE_STAGE].backward && token_q[EDGE_STAGE].slot == 2'd0)
                      || (pe >= NUM_PE - 2 && token_q[EDGE_STAGE].backward && token_q[EDGE_STAGE].slot == LAST_SLOT);
        active[pe] <= {3'd0, token_q[SORT_STAGE].slot} * 5'(NUM_PE) + 5'(pe) < positions_q;
      end
    end
  end

  // clock enables, one cycle ahead of the registers they clock
  always_ff @(posedge clk) begin
    if (reset) begin
      loop_enable <= 1'b0;
      reducer_enable <= 1'b0;
    end else begin
      loop_enable <= |stage_valid;
      reducer_enable <= |stage_reverse;
    end
  end

  assign event_read = token_q[READ_STAGE].read;
  assign event_entry = token_q[READ_STAGE].column[6:1];
  assign event_data_read = token_q[DATA_STAGE].read;
  assign event_data_odd = token_q[DATA_STAGE].column[0];
  assign emission_slot = token_q[EMISSION_STAGE].slot;
  assign renorm = token_q[SORT_STAGE].renorm;
  assign first_column = token_q[SUM_STAGE].first;
  assign store_write = token_q[RESULT_STAGE].valid && !token_q[RESULT_STAGE].backward;
  assign store_write_row = token_q[RESULT_STAGE].row;
  assign store_read = token_q[SORT_STAGE].valid && token_q[SORT_STAGE].backward;
  assign store_read_row = token_q[SORT_STAGE].row;
  assign column_valid = token_q[RESULT_STAGE].valid;
  assign column_first_slot = token_q[RESULT_STAGE].first_slot;
  assign column_last_slot = token_q[RESULT_STAGE].last_slot;
  assign column_capture = token_q[RESULT_STAGE].capture;
  assign reduce_valid = token_q[RESULT_STAGE].valid && token_q[RESULT_STAGE].backward;
  assign reduce_slot = token_q[RESULT_STAGE].slot;
  assign reduce_column = token_q[RESULT_STAGE].column;
  assign window_done = token_q[SUM_STAGE].valid && token_q[SUM_STAGE].window_end;

endmodule
