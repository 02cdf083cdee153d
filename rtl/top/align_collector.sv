module align_collector
  import align_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic [NUM_LANES-1:0]       lane_valid,
  input  logic [NUM_LANES-1:0][31:0] lane_data,
  output logic                       east_valid,
  output logic [63:0]                east_data
);

  logic [NUM_LANES-1:0]       result_valid;
  logic [NUM_LANES-1:0][31:0] result_data;
  logic [NUM_LANES-1:0]       held_valid;
  logic [NUM_LANES-1:0][31:0] held_data;
  logic                       phase;
  logic [NUM_LANES-1:0]       due;
  logic [NUM_LANES-1:0]       send;
  logic [NUM_LANES-1:0][31:0] half;
  logic                       east_valid_register;
  logic [63:0]                east_data_register;

  // result registers
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end else begin
      result_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_valid[lane]) begin
        result_data[lane] <= lane_data[lane];
      end
    end
  end

  // Phase is that of the cycle now on the east pins. Even cycles show lanes 0
  // and 1, so the register is loaded for the coming cycle, of opposite phase.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // lane selection
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      due[lane] = phase == (lane < NUM_LANES / 2);
      send[lane] = due[lane] && (held_valid[lane] || result_valid[lane]);
      half[lane] = held_valid[lane] ? held_data[lane] : result_data[lane];
      half[lane][29:28] = 2'(lane);
      if (!send[lane]) begin
        half[lane] = '0;
      end
    end
  end

  // results out of phase wait one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else begin
      held_valid <= result_valid & ~due;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (result_valid[lane] && !due[lane]) begin
        held_data[lane] <= result_data[lane];
      end
    end
  end

  // east register
  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid_register <= 1'b0;
      east_data_register <= '0;
    end else begin
      east_valid_register <= |send;
      east_data_register <= {half[1] | half[3], half[0] | half[2]};
    end
  end

  // Masked by the reset register so that the pins are quiet from the edge the
  // core logic enters reset, one cycle before the register itself clears.
  assign east_valid = east_valid_register && !reset;
  assign east_data = reset ? '0 : east_data_register;

  // checks, off while the reset is unknown at power-up
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_check
    localparam int LOW = 32 * (lane % 2);

    logic arrived;

    assign arrived = east_valid_register && east_data_register[LOW + 31]
                     && east_data_register[LOW + 29 -: 2] == 2'(lane);

    // a result is sent next cycle or held for one, so it is out within two
    result_sent_or_held: assert property (
      @(posedge clk) disable iff (reset !== 1'b0)
      result_valid[lane] |=> arrived || held_valid[lane]
    );

    held_sent: assert property (
      @(posedge clk) disable iff (reset !== 1'b0)
      held_valid[lane] |=> arrived
    );

    single_wait: assert property (
      @(posedge clk) disable iff (reset !== 1'b0)
      !(held_valid[lane] && result_valid[lane])
    );
  end

endmodule
