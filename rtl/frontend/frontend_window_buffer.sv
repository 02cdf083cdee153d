module frontend_window_buffer
  import align_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        allocate,
  input  logic [6:0]  window_events,
  input  logic [4:0]  window_positions,
  input  logic [15:0] window_stay,
  input  logic [15:0] window_step,
  input  logic [15:0] window_skip,

  input  logic        param_shift,
  input  logic        param_done,
  input  logic [63:0] param_word,

  input  logic        event_shift,
  input  logic        event_done,
  input  logic [63:0] event_word,

  input  logic        start,
  input  logic        advance,
  output logic        free,
  output logic        ready,
  output logic        sending,
  output logic [1:0]  head_kind,
  output logic [63:0] head_word
);

  localparam int PARAM_WORDS = (NUM_POS + 1) / 2;
  localparam int EVENT_WORDS = (MAX_EVENTS + 3) / 4;

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_PARAMS,
    PHASE_EVENTS
  } phase_t;

  logic        header_clk;
  logic        param_clk;
  logic        event_clk;
  logic [59:0] header;
  logic [63:0] params [PARAM_WORDS];
  logic [63:0] events [EVENT_WORDS];
  logic        allocated;
  logic        params_filled;
  logic        events_received;
  logic [4:0]  event_fill;
  logic        events_filled;
  logic        pad;
  logic        param_move;
  logic        event_move;
  phase_t      phase;
  logic [4:0]  word_count;
  logic [4:0]  event_words;

  // The event chain always shifts EVENT_WORDS times per window. Once the last event
  // word is in, the chain pads until the first word reaches the head.
  assign events_filled = event_fill == 5'(EVENT_WORDS);
  assign pad = events_received && !events_filled;
  assign param_move = param_shift || (advance && phase == PHASE_PARAMS);
  assign event_move = event_shift || pad || (advance && phase == PHASE_EVENTS);

  // window header: counts and terms
  clock_gate u_header_gate (
    .clk(clk),
    .enable(allocate),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= {window_skip, window_step, window_stay, window_positions, window_events};
  end

  // parameter chain
  clock_gate u_param_gate (
    .clk(clk),
    .enable(param_move),
    .scan_en(scan_en),
    .gated_clk(param_clk)
  );

  always_ff @(posedge param_clk) begin
    params[0] <= param_word;
    for (int i = 1; i < PARAM_WORDS; i++) begin
      params[i] <= params[i-1];
    end
  end

  // event chain
  clock_gate u_event_gate (
    .clk(clk),
    .enable(event_move),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    events[0] <= event_word;
    for (int i = 1; i < EVENT_WORDS; i++) begin
      events[i] <= events[i-1];
    end
  end

  // fill state
  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
      params_filled <= 1'b0;
      events_received <= 1'b0;
      event_fill <= '0;
    end else if (allocate) begin
      allocated <= 1'b1;
      params_filled <= 1'b0;
      events_received <= 1'b0;
      event_fill <= '0;
    end else begin
      if (param_shift && param_done) begin
        params_filled <= 1'b1;
      end
      if (event_shift && event_done) begin
        events_received <= 1'b1;
      end
      if (event_shift || pad) begin
        event_fill <= event_fill + 5'd1;
      end
      if (advance && phase == PHASE_EVENTS && word_count == event_words - 5'd1) begin
        allocated <= 1'b0;
      end
    end
  end

  // dispatch sequence: header, parameters, events
  assign event_words = 5'((header[6:0] + 7'd3) >> 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      phase <= PHASE_HEADER;
      word_count <= '0;
    end else if (start) begin
      sending <= 1'b1;
      phase <= PHASE_HEADER;
      word_count <= '0;
    end else if (advance) begin
      case (phase)
        PHASE_HEADER: begin
          phase <= PHASE_PARAMS;
        end
        PHASE_PARAMS: begin
          if (word_count == 5'(PARAM_WORDS - 1)) begin
            phase <= PHASE_EVENTS;
            word_count <= '0;
          end else begin
            word_count <= word_count + 5'd1;
          end
        end
        default: begin
          if (word_count == event_words - 5'd1) begin
            sending <= 1'b0;
          end else begin
            word_count <= word_count + 5'd1;
          end
        end
      endcase
    end
  end

  assign free = !allocated;
  assign ready = allocated && !sending && params_filled && events_filled;

  always_comb begin
    case (phase)
      PHASE_HEADER: begin
        head_kind = WIN_HEADER;
        head_word = {4'd0, header};
      end
      PHASE_PARAMS: begin
        head_kind = WIN_PARAMS;
        head_word = params[PARAM_WORDS-1];
      end
      default: begin
        head_kind = WIN_EVENTS;
        head_word = events[EVENT_WORDS-1];
      end
    endcase
  end

endmodule
