module frontend_parser
  import align_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 head_valid,
  input  logic [1:0]           head_kind,
  input  logic [11:0]          head_counts,
  output logic                 pop,

  input  logic                 divider_busy,
  input  logic                 table_busy,
  input  logic                 lookup_busy,
  input  logic [NUM_LANES-1:0] slot_free,

  output logic                 header_load,
  output logic                 table_load,
  output logic                 window_open,
  output logic                 window_bases,
  output logic [1:0]           window_slot,
  output logic [6:0]           window_events,
  output logic [4:0]           window_positions,

  output logic                 event_valid,
  output logic [3:0]           event_keep,
  output logic                 event_last,
  output logic                 idle
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SECOND,
    STATE_EVENTS
  } state_t;

  state_t     state;
  logic       drop;
  logic [1:0] slot;
  logic [4:0] words_left;
  logic [1:0] last_events;
  logic       drop_window;
  logic [4:0] event_words;
  logic [3:0] last_keep;

  // counts of a first bases word
  assign window_events = head_counts[6:0] > 7'(MAX_EVENTS) ? 7'(MAX_EVENTS) : head_counts[6:0];
  assign window_positions = head_counts[11:7] > 5'(NUM_POS) ? 5'(NUM_POS) : head_counts[11:7];
  assign drop_window = window_events == 7'd0 || window_positions == 5'd0;
  assign event_words = 5'((window_events + 7'd3) >> 2);
  assign window_slot = slot;

  // word decode
  always_comb begin
    pop = 1'b0;
    header_load = 1'b0;
    table_load = 1'b0;
    window_open = 1'b0;
    window_bases = 1'b0;
    event_valid = 1'b0;
    // no word is taken while the reciprocal is formed
    if (head_valid && !divider_busy) begin
      case (state)
        STATE_IDLE: begin
          case (head_kind)
            WEST_HEADER: begin
              pop = 1'b1;
              header_load = 1'b1;
            end
            WEST_TABLE: begin
              pop = !table_busy && !lookup_busy;
              table_load = !table_busy && !lookup_busy;
            end
            WEST_BASES: begin
              pop = drop_window || (slot_free[slot] && !lookup_busy);
              window_open = !drop_window && slot_free[slot] && !lookup_busy;
            end
            WEST_EVENTS: begin
              // an event word outside a window is discarded
              pop = 1'b1;
            end
          endcase
        end
        STATE_SECOND: begin
          pop = 1'b1;
          window_bases = !drop;
        end
        default: begin
          pop = 1'b1;
          event_valid = !drop;
        end
      endcase
    end
  end

  // valid events of the last word
  always_comb begin
    case (last_events)
      2'd1: last_keep = 4'b0001;
      2'd2: last_keep = 4'b0011;
      2'd3: last_keep = 4'b0111;
      default: last_keep = 4'b1111;
    endcase
  end

  assign event_last = words_left == 5'd1;
  assign event_keep = event_last ? last_keep : 4'b1111;

  // window framing
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      drop <= 1'b0;
      slot <= '0;
      words_left <= '0;
      last_events <= '0;
    end else if (pop) begin
      case (state)
        STATE_IDLE: begin
          if (head_kind == WEST_BASES) begin
            state <= STATE_SECOND;
            drop <= drop_window;
            words_left <= event_words;
            last_events <= window_events[1:0];
          end
        end
        STATE_SECOND: begin
          if (words_left == 5'd0) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_EVENTS;
          end
        end
        default: begin
          words_left <= words_left - 5'd1;
          if (event_last) begin
            state <= STATE_IDLE;
            if (!drop) begin
              slot <= slot + 2'd1;
            end
          end
        end
      endcase
    end
  end

  assign idle = state == STATE_IDLE;

endmodule
