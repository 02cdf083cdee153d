module lane_reducer
  import align_pkg::*;
(
  input  logic                    clk,
  input  logic                    reducer_clk,
  input  logic                    reset,
  input  logic                    valid,
  input  logic [1:0]              slot,
  input  logic [6:0]              column,
  input  logic [NUM_PE-1:0][15:0] forward_values,
  input  logic [NUM_PE-1:0][15:0] beta_values,
  output logic                    result_valid,
  output logic [6:0]              result_index,
  output logic [4:0]              result_position,
  output logic [15:0]             result_value
);

  localparam int LEAVES = 8;
  localparam logic [1:0] FIRST_SLOT = 2'(NUM_SLOTS - 1);

  function automatic logic second_wins(
    input logic [16:0] first_value,
    input logic        first_excluded,
    input logic [16:0] second_value,
    input logic        second_excluded
  );
    logic [16:0] first_key;
    logic [16:0] second_key;
    first_key = {~first_value[16], first_value[15:0]};
    second_key = {~second_value[16], second_value[15:0]};
    return !second_excluded && (first_excluded || second_key > first_key);
  endfunction

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (!value[19] && value[18:15] != 4'b0000)
      return 16'h7fff;
    else if (value[19] && value[18:15] != 4'b1111)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // control, stages R2 to R5
  logic [3:0]      stage_valid;
  logic [3:0][1:0] stage_slot;
  logic [3:0][6:0] stage_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_slot <= '0;
      stage_column <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], valid};
      stage_slot <= {stage_slot[2:0], slot};
      stage_column <= {stage_column[2:0], column};
    end
  end

  // R1 posterior terms and the first pair level
  logic [LEAVES-1:0][18:0] leaf_forward;
  logic [LEAVES-1:0][18:0] leaf_beta;
  logic [LEAVES-1:0]       leaf_excluded;
  logic [LEAVES-1:0][16:0] leaf_value;
  logic [LEAVES-1:0][4:0]  leaf_position;

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < NUM_PE) begin : g_used
      assign leaf_forward[i] = {{3{forward_values[i][15]}}, forward_values[i]};
      assign leaf_beta[i] = {{3{beta_values[i][15]}}, beta_values[i]};
      assign leaf_excluded[i] = forward_values[i] == NEG_INF || beta_values[i] == NEG_INF;
    end else begin : g_padding
      assign leaf_forward[i] = '0;
      assign leaf_beta[i] = '0;
      assign leaf_excluded[i] = 1'b1;
    end
    assign leaf_value[i] = leaf_forward[i][16:0] + leaf_beta[i][16:0];
    assign leaf_position[i] = {3'd0, slot} * 5'(NUM_PE) + 5'(i);
  end

  logic [3:0][18:0] one_maximum;
  logic [3:0][5:0]  one_correction;
  logic [3:0]       one_excluded;
  logic [3:0][18:0] one_maximum_q;
  logic [3:0][5:0]  one_correction_q;
  logic [3:0]       one_excluded_q;

  for (genvar i = 0; i < 4; i++) begin : g_one
    reducer_logadd u_add (
      .first_base(leaf_forward[2 * i]),
      .first_addend(leaf_beta[2 * i]),
      .first_excluded(leaf_excluded[2 * i]),
      .second_base(leaf_forward[2 * i + 1]),
      .second_addend(leaf_beta[2 * i + 1]),
      .second_excluded(leaf_excluded[2 * i + 1]),
      .maximum(one_maximum[i]),
      .correction(one_correction[i]),
      .excluded(one_excluded[i])
    );
  end

  logic [LEAVES-1:0][16:0] leaf_value_q;
  logic [LEAVES-1:0][4:0]  leaf_position_q;
  logic [LEAVES-1:0]       leaf_excluded_q;

  always_ff @(posedge reducer_clk) begin
    one_maximum_q <= one_maximum;
    one_correction_q <= one_correction;
    one_excluded_q <= one_excluded;
    leaf_value_q <= leaf_value;
    leaf_position_q <= leaf_position;
    leaf_excluded_q <= leaf_excluded;
  end

  // R2 second pair level, best of four
  logic [1:0][18:0] two_maximum;
  logic [1:0][5:0]  two_correction;
  logic [1:0]       two_excluded;
  logic [1:0][18:0] two_maximum_q;
  logic [1:0][5:0]  two_correction_q;
  logic [1:0]       two_excluded_q;

  for (genvar i = 0; i < 2; i++) begin : g_two
    reducer_logadd u_add (
      .first_base(one_maximum_q[2 * i]),
      .first_addend({13'd0, one_correction_q[2 * i]}),
      .first_excluded(one_excluded_q[2 * i]),
      .second_base(one_maximum_q[2 * i + 1]),
      .second_addend({13'd0, one_correction_q[2 * i + 1]}),
      .second_excluded(one_excluded_q[2 * i + 1]),
      .maximum(two_maximum[i]),
      .correction(two_correction[i]),
      .excluded(two_excluded[i])
    );
  end

  logic [3:0][16:0] pair_value;
  logic [3:0][4:0]  pair_position;
  logic [3:0]       pair_excluded;
  logic [1:0][16:0] quad_value;
  logic [1:0][4:0]  quad_position;
  logic [1:0]       quad_excluded;
  logic [1:0][16:0] quad_value_q;
  logic [1:0][4:0]  quad_position_q;
  logic [1:0]       quad_excluded_q;

  // lower positions sit on the first side and win ties
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (second_wins(leaf_value_q[2 * i], leaf_excluded_q[2 * i], leaf_value_q[2 * i + 1], leaf_excluded_q[2 * i + 1])) begin
        pair_value[i] = leaf_value_q[2 * i + 1];
        pair_position[i] = leaf_position_q[2 * i + 1];
        pair_excluded[i] = leaf_excluded_q[2 * i + 1];
      end else begin
        pair_value[i] = leaf_value_q[2 * i];
        pair_position[i] = leaf_position_q[2 * i];
        pair_excluded[i] = leaf_excluded_q[2 * i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (second_wins(pair_value[2 * i], pair_excluded[2 * i], pair_value[2 * i + 1], pair_excluded[2 * i + 1])) begin
        quad_value[i] = pair_value[2 * i + 1];
        quad_position[i] = pair_position[2 * i + 1];
        quad_excluded[i] = pair_excluded[2 * i + 1];
      end else begin
        quad_value[i] = pair_value[2 * i];
        quad_position[i] = pair_position[2 * i];
        quad_excluded[i] = pair_excluded[2 * i];
      end
    end
  end

  always_ff @(posedge reducer_clk) begin
    two_maximum_q <= two_maximum;
    two_correction_q <= two_correction;
    two_excluded_q <= two_excluded;
    quad_value_q <= quad_value;
    quad_position_q <= quad_position;
    quad_excluded_q <= quad_excluded;
  end

  // R3 slot sum, best so far in the column
  logic [18:0] slot_maximum;
  logic [5:0]  slot_correction;
  logic        slot_excluded;
  logic [18:0] slot_maximum_q;
  logic [5:0]  slot_correction_q;
  logic        slot_excluded_q;

  reducer_logadd u_slot (
    .first_base(two_maximum_q[0]),
    .first_addend({13'd0, two_correction_q[0]}),
    .first_excluded(two_excluded_q[0]),
    .second_base(two_maximum_q[1]),
    .second_addend({13'd0, two_correction_q[1]}),
    .second_excluded(two_excluded_q[1]),
    .maximum(slot_maximum),
    .correction(slot_correction),
    .excluded(slot_excluded)
  );

  logic [16:0] slot_best_value;
  logic [4:0]  slot_best_position;
  logic        slot_best_excluded;
  logic [16:0] running_value_q;
  logic [4:0]  running_position_q;
  logic        running_excluded_q;

  always_comb begin
    if (second_wins(quad_value_q[0], quad_excluded_q[0], quad_value_q[1], quad_excluded_q[1])) begin
      slot_best_value = quad_value_q[1];
      slot_best_position = quad_position_q[1];
      slot_best_excluded = quad_excluded_q[1];
    end else begin
      slot_best_value = quad_value_q[0];
      slot_best_position = quad_position_q[0];
      slot_best_excluded = quad_excluded_q[0];
    end
  end

  // slots arrive from the highest, so the newer slot wins ties
  always_ff @(posedge reducer_clk) begin
    slot_maximum_q <= slot_maximum;
    slot_correction_q <= slot_correction;
    slot_excluded_q <= slot_excluded;
    if (stage_slot[1] == FIRST_SLOT || !second_wins(slot_best_value, slot_best_excluded, running_value_q, running_excluded_q)) begin
      running_value_q <= slot_best_value;
      running_position_q <= slot_best_position;
      running_excluded_q <= slot_best_excluded;
    end
  end

  // R4 slot sums in backward order
  logic [18:0] hold_maximum_q;
  logic [5:0]  hold_correction_q;
  logic        hold_excluded_q;
  logic [18:0] inner_maximum;
  logic [5:0]  inner_correction;
  logic        inner_excluded;
  logic [18:0] inner_maximum_q;
  logic [5:0]  inner_correction_q;
  logic        inner_excluded_q;
  logic [18:0] outer_maximum;
  logic [5:0]  outer_correction;
  logic        outer_excluded;
  logic [18:0] total_maximum_q;
  logic [5:0]  total_correction_q;
  logic [16:0] best_value_q;
  logic [4:0]  best_position_q;
  logic        best_excluded_q;

  reducer_logadd u_inner (
    .first_base(hold_maximum_q),
    .first_addend({13'd0, hold_correction_q}),
    .first_excluded(hold_excluded_q),
    .second_base(slot_maximum_q),
    .second_addend({13'd0, slot_correction_q}),
    .second_excluded(slot_excluded_q),
    .maximum(inner_maximum),
    .correction(inner_correction),
    .excluded(inner_excluded)
  );

  reducer_logadd u_outer (
    .first_base(inner_maximum_q),
    .first_addend({13'd0, inner_correction_q}),
    .first_excluded(inner_excluded_q),
    .second_base(slot_maximum_q),
    .second_addend({13'd0, slot_correction_q}),
    .second_excluded(slot_excluded_q),
    .maximum(outer_maximum),
    .correction(outer_correction),
    .excluded(outer_excluded)
  );

  always_ff @(posedge reducer_clk) begin
    if (stage_slot[2] == 2'd2) begin
      hold_maximum_q <= slot_maximum_q;
      hold_correction_q <= slot_correction_q;
      hold_excluded_q <= slot_excluded_q;
    end
    if (stage_slot[2] == 2'd1) begin
      inner_maximum_q <= inner_maximum;
      inner_correction_q <= inner_correction;
      inner_excluded_q <= inner_excluded;
    end
    if (stage_slot[2] == 2'd0) begin
      total_maximum_q <= outer_maximum;
      total_correction_q <= outer_correction;
      best_value_q <= running_value_q;
      best_position_q <= running_position_q;
      best_excluded_q <= outer_excluded;
    end
  end

  // R5 posterior of the best position
  logic [19:0] posterior;

  assign posterior = {{3{best_value_q[16]}}, best_value_q} - {total_maximum_q[18], total_maximum_q} - {14'd0, total_correction_q};

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= stage_valid[3] && stage_slot[3] == 2'd0;
  end

  always_ff @(posedge reducer_clk) begin
    result_index <= stage_column[3];
    result_position <= best_excluded_q ? 5'd0 : best_position_q;
    result_value <= best_excluded_q ? NEG_INF : saturate(posterior);
  end

endmodule
