module frontend_dispatcher
  import align_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic [NUM_LANES-1:0]       credit_pulse,
  input  logic [NUM_LANES-1:0]       ready,
  input  logic [NUM_LANES-1:0]       sending,
  input  logic [NUM_LANES-1:0][1:0]  head_kind,
  input  logic [NUM_LANES-1:0][63:0] head_word,

  output logic [NUM_LANES-1:0]       start,
  output logic [NUM_LANES-1:0]       advance,
  output logic [NUM_LANES-1:0]       win_valid,
  output logic [1:0]                 win_kind,
  output logic [63:0]                win_data,
  output logic [15:0]                windows
);

  localparam logic [1:0] INITIAL_CREDITS = 2'd2;
  localparam logic [1:0] LANE_GAP = 2'd2;

  logic [1:0]                 next_lane;
  logic [NUM_LANES-1:0][1:0]  credits;
  logic [NUM_LANES-1:0][1:0]  gap;
  logic                       start_window;
  logic                       granted;
  logic [1:0]                 grant_lane;

  // window start in strict lane rotation
  assign start_window = ready[next_lane] && credits[next_lane] != 2'd0;

  always_comb begin
    start = '0;
    if (start_window) begin
      start[next_lane] = 1'b1;
    end
  end

  // link word, oldest window first
  // The buffer at next_lane, when it is still sending, holds the oldest window.
  always_comb begin
    granted = 1'b0;
    grant_lane = next_lane;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (!granted && sending[next_lane + 2'(k)] && gap[next_lane + 2'(k)] == 2'd0) begin
        granted = 1'b1;
        grant_lane = next_lane + 2'(k);
      end
    end
  end

  always_comb begin
    advance = '0;
    if (granted) begin
      advance[grant_lane] = 1'b1;
    end
  end

  // credits and lane spacing
  always_ff @(posedge clk) begin
    if (reset) begin
      next_lane <= '0;
      windows <= '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        credits[l] <= INITIAL_CREDITS;
        gap[l] <= '0;
      end
    end else begin
      if (start_window) begin
        next_lane <= next_lane + 2'd1;
        windows <= windows + 16'd1;
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        credits[l] <= credits[l] + {1'b0, credit_pulse[l]} - {1'b0, start[l]};
        if (advance[l]) begin
          gap[l] <= LANE_GAP;
        end else if (gap[l] != 2'd0) begin
          gap[l] <= gap[l] - 2'd1;
        end
      end
    end
  end

  // link registers
  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= '0;
      win_kind <= '0;
      win_data <= '0;
    end else begin
      win_valid <= advance;
      if (granted) begin
        win_kind <= head_kind[grant_lane];
        win_data <= head_word[grant_lane];
      end
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (reset) start[l] |-> credits[l] != 2'd0);
    assert property (@(posedge clk) disable iff (reset) credit_pulse[l] |-> credits[l] != INITIAL_CREDITS || start[l]);
  end

endmodule
