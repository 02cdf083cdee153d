module lane_column_max
  import align_pkg::*;
(
  input  logic                    clk,
  input  logic                    loop_clk,
  input  logic                    reset,
  input  logic                    valid,
  input  logic                    first_slot,
  input  logic                    last_slot,
  input  logic                    capture,
  input  logic [NUM_PE-1:0][15:0] results,
  output logic [15:0]             offset
);

  localparam int LEAVES = 8;

  function automatic logic [15:0] larger(input logic [15:0] first, input logic [15:0] second);
    if ({~second[15], second[14:0]} > {~first[15], first[14:0]})
      return second;
    else
      return first;
  endfunction

  logic [LEAVES-1:0][15:0] leaf;
  logic [1:0][15:0]        group_q;
  logic [15:0]             slot_maximum;
  logic [15:0]             column_q;
  logic                    merge_valid_q;
  logic                    merge_first_q;
  logic                    merge_take_q;
  logic                    take_q;

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < NUM_PE) begin : g_used
      assign leaf[i] = results[i];
    end else begin : g_padding
      assign leaf[i] = NEG_INF;
    end
  end

  // M1 two groups of four
  always_ff @(posedge loop_clk) begin
    group_q[0] <= larger(larger(leaf[0], leaf[1]), larger(leaf[2], leaf[3]));
    group_q[1] <= larger(larger(leaf[4], leaf[5]), larger(leaf[6], leaf[7]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid_q <= 1'b0;
      merge_first_q <= 1'b0;
      merge_take_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      merge_valid_q <= valid;
      merge_first_q <= first_slot;
      merge_take_q <= valid && last_slot && capture;
      take_q <= merge_take_q;
    end
  end

  // M2 slot maximum into the column maximum
  assign slot_maximum = larger(group_q[0], group_q[1]);

  always_ff @(posedge loop_clk) begin
    if (merge_valid_q)
      column_q <= merge_first_q ? slot_maximum : larger(column_q, slot_maximum);
  end

  // M3 offset for the column four later
  always_ff @(posedge loop_clk) begin
    if (take_q)
      offset <= (column_q == NEG_INF) ? 16'd0 : column_q;
  end

endmodule
