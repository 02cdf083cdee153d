module lane_pe
  import align_pkg::*;
(
  input  logic                         clk,
  input  logic                         loop_clk,
  input  logic                         scan_en,
  input  logic [63:0]                  param_word,
  input  logic [1:0][NUM_SLOTS-1:0]    param_enable,
  input  logic                         param_high,
  input  logic                         run_set,
  input  logic [1:0]                   emission_slot,
  input  logic [15:0]                  event_value,
  input  logic                         renorm,
  input  logic [15:0]                  offset,
  input  logic                         backward,
  input  logic                         step_edge,
  input  logic                         skip_edge,
  input  logic [15:0]                  left_step,
  input  logic [15:0]                  left_skip,
  input  logic [15:0]                  right_step,
  input  logic [15:0]                  right_skip,
  input  logic [2:0][15:0]             terms,
  input  logic [2:0][17:0]             floors,
  input  logic [5:0][17:0]             term_differences,
  input  logic                         first_column,
  input  logic                         active,
  output logic [15:0]                  result,
  output logic [15:0]                  stored
);

  logic [31:0] load_value;
  logic [31:0] entry [2][NUM_SLOTS];
  logic [31:0] selected;
  logic [17:0] emission;

  // parameter sets, one gated register per slot
  assign load_value = param_high ? param_word[63:32] : param_word[31:0];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
      logic        entry_clk;
      logic [31:0] entry_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(param_enable[set][slot]),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= load_value;
      end

      assign entry[set][slot] = entry_q;
    end
  end

  always_comb begin
    selected = entry[run_set][0];
    for (int slot = 1; slot < NUM_SLOTS; slot++) begin
      if (emission_slot == 2'(slot))
        selected = entry[run_set][slot];
    end
  end

  pe_emission u_emission (
    .loop_clk(loop_clk),
    .entry(selected),
    .event_value(event_value),
    .renorm(renorm),
    .offset(offset),
    .emission(emission)
  );

  pe_recurrence u_recurrence (
    .loop_clk(loop_clk),
    .backward(backward),
    .step_edge(step_edge),
    .skip_edge(skip_edge),
    .left_step(left_step),
    .left_skip(left_skip),
    .right_step(right_step),
    .right_skip(right_skip),
    .terms(terms),
    .floors(floors),
    .term_differences(term_differences),
    .emission(emission),
    .first_column(first_column),
    .active(active),
    .result(result),
    .stored(stored)
  );

endmodule
