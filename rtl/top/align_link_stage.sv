module align_link_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        frontend_valid,
  input  logic [1:0]  frontend_kind,
  input  logic [63:0] frontend_data,
  output logic        frontend_credit,
  output logic        lane_valid,
  output logic [1:0]  lane_kind,
  output logic [63:0] lane_data,
  input  logic        lane_credit
);

  // front end to lane
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= frontend_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frontend_valid) begin
      lane_kind <= frontend_kind;
      lane_data <= frontend_data;
    end
  end

  // credit back to the front end
  always_ff @(posedge clk) begin
    if (reset) begin
      frontend_credit <= 1'b0;
    end else begin
      frontend_credit <= lane_credit;
    end
  end

endmodule
