module frontend_normalizer
  import align_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 event_valid,
  input  logic [3:0]           event_keep,
  input  logic                 event_last,
  input  logic [1:0]           event_slot,
  input  logic [63:0]          head_data,
  input  logic [15:0]          shift,
  input  logic [16:0]          reciprocal,

  output logic [NUM_LANES-1:0] event_shift,
  output logic                 event_done,
  output logic [63:0]          event_word,
  output logic                 idle
);

  localparam int STAGES = 4;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic [1:0]        stage_slot [STAGES];

  for (genvar i = 0; i < 4; i++) begin : g_event
    frontend_event_scaler u_scaler (
      .clk(clk),
      .keep(event_valid && event_keep[i]),
      .raw(head_data[16*i +: 16]),
      .shift(shift),
      .reciprocal(reciprocal),
      .normalized(event_word[16*i +: 16])
    );
  end

  // word tags beside the datapath
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], event_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[STAGES-2:0], event_last};
    stage_slot[0] <= event_slot;
    for (int i = 1; i < STAGES; i++) begin
      stage_slot[i] <= stage_slot[i-1];
    end
  end

  always_comb begin
    event_shift = '0;
    if (stage_valid[STAGES-1]) begin
      event_shift[stage_slot[STAGES-1]] = 1'b1;
    end
  end

  assign event_done = stage_last[STAGES-1];
  assign idle = stage_valid == '0;

endmodule
