module align_cluster
  import align_pkg::*;
(
  input  logic                      clk,
  input  logic                      ring_clk,
  input  logic                      rst_n,
  input  logic                      ring_rst_n,
  input  logic                      scan_en,
  input  logic [CLUSTER_CHAINS-1:0] scan_in,
  output logic [CLUSTER_CHAINS-1:0] scan_out,
  input  logic                      west_valid,
  input  logic [1:0]                west_kind,
  input  logic [63:0]               west_data,
  output logic                      west_ready,
  output logic                      east_valid,
  output logic [63:0]               east_data,
  input  logic                      ring_in_valid,
  input  logic [15:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [15:0]               ring_out_data
);

  localparam int FRONTEND_SCAN = NUM_LANES * LANE_CHAINS;
  localparam int TOP_SCAN = FRONTEND_SCAN + FRONTEND_CHAINS;

  logic                       core_reset_sync_n;
  logic                       partition_rst_n;
  logic                       core_reset;
  logic                       ring_reset_sync_n;
  logic                       ring_rst_n_register;
  logic                       ring_reset;

  logic [NUM_LANES-1:0]       window_valid;
  logic [1:0]                 window_kind;
  logic [63:0]                window_data;
  logic [NUM_LANES-1:0]       window_credit;
  logic [NUM_LANES-1:0]       lane_window_valid;
  logic [NUM_LANES-1:0][1:0]  lane_window_kind;
  logic [NUM_LANES-1:0][63:0] lane_window_data;
  logic [NUM_LANES-1:0]       lane_window_credit;
  logic [NUM_LANES-1:0]       lane_result_valid;
  logic [NUM_LANES-1:0][31:0] lane_result_data;
  logic [NUM_LANES-1:0]       lane_busy;
  logic                       frontend_idle;
  logic [15:0]                window_count;

  logic [15:0]                cfg_stay;
  logic [15:0]                cfg_step;
  logic [15:0]                cfg_skip;
  logic                       cfg_meth;

  logic                       ring_request;
  logic [7:0]                 ring_address;
  logic                       ring_write;
  logic [15:0]                ring_write_data;
  logic                       core_acknowledge;
  logic [15:0]                core_read_data;

  logic                       unused_scan;

  // core reset
  sync_cell u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_sync_n)
  );

  // The partitions register their rst_n once more, so the top's own logic
  // takes its reset one register later to leave reset on the same edge.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_reset_sync_n;
    core_reset <= !partition_rst_n;
  end

  // ring reset
  sync_cell u_ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_n_register <= ring_reset_sync_n;
    ring_reset <= !ring_rst_n_register;
  end

  // front end
  align_frontend u_frontend (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[FRONTEND_SCAN +: FRONTEND_CHAINS]),
    .scan_out(scan_out[FRONTEND_SCAN +: FRONTEND_CHAINS]),
    .west_valid(west_valid),
    .west_kind(west_kind),
    .west_data(west_data),
    .west_ready(west_ready),
    .win_valid(window_valid),
    .win_kind(window_kind),
    .win_data(window_data),
    .win_credit(window_credit),
    .cfg_stay(cfg_stay),
    .cfg_step(cfg_step),
    .cfg_skip(cfg_skip),
    .cfg_meth(cfg_meth),
    .sts_idle(frontend_idle),
    .sts_windows(window_count)
  );

  // lane links
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_link
    align_link_stage u_link (
      .clk(clk),
      .reset(core_reset),
      .frontend_valid(window_valid[lane]),
      .frontend_kind(window_kind),
      .frontend_data(window_data),
      .frontend_credit(window_credit[lane]),
      .lane_valid(lane_window_valid[lane]),
      .lane_kind(lane_window_kind[lane]),
      .lane_data(lane_window_data[lane]),
      .lane_credit(lane_window_credit[lane])
    );
  end

  // lanes
  align_lane u_lane0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[0 * LANE_CHAINS +: LANE_CHAINS]),
    .win_valid(lane_window_valid[0]),
    .win_kind(lane_window_kind[0]),
    .win_data(lane_window_data[0]),
    .win_credit(lane_window_credit[0]),
    .res_valid(lane_result_valid[0]),
    .res_data(lane_result_data[0]),
    .sts_busy(lane_busy[0])
  );

  align_lane u_lane1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[1 * LANE_CHAINS +: LANE_CHAINS]),
    .win_valid(lane_window_valid[1]),
    .win_kind(lane_window_kind[1]),
    .win_data(lane_window_data[1]),
    .win_credit(lane_window_credit[1]),
    .res_valid(lane_result_valid[1]),
    .res_data(lane_result_data[1]),
    .sts_busy(lane_busy[1])
  );

  align_lane u_lane2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[2 * LANE_CHAINS +: LANE_CHAINS]),
    .win_valid(lane_window_valid[2]),
    .win_kind(lane_window_kind[2]),
    .win_data(lane_window_data[2]),
    .win_credit(lane_window_credit[2]),
    .res_valid(lane_result_valid[2]),
    .res_data(lane_result_data[2]),
    .sts_busy(lane_busy[2])
  );

  align_lane u_lane3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out(scan_out[3 * LANE_CHAINS +: LANE_CHAINS]),
    .win_valid(lane_window_valid[3]),
    .win_kind(lane_window_kind[3]),
    .win_data(lane_window_data[3]),
    .win_credit(lane_window_credit[3]),
    .res_valid(lane_result_valid[3]),
    .res_data(lane_result_data[3]),
    .sts_busy(lane_busy[3])
  );

  // east stream
  align_collector u_collector (
    .clk(clk),
    .reset(core_reset),
    .lane_valid(lane_result_valid),
    .lane_data(lane_result_data),
    .east_valid(east_valid),
    .east_data(east_data)
  );

  // register ring
  align_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .address(ring_address),
    .write(ring_write),
    .write_data(ring_write_data),
    .acknowledge(core_acknowledge),
    .read_data(core_read_data)
  );

  align_registers u_registers (
    .clk(clk),
    .reset(core_reset),
    .ring_rst_n(ring_rst_n),
    .ring_node_reset(ring_reset),
    .request(ring_request),
    .address(ring_address),
    .write(ring_write),
    .write_data(ring_write_data),
    .acknowledge(core_acknowledge),
    .read_data(core_read_data),
    .lane_busy(lane_busy),
    .frontend_idle(frontend_idle),
    .window_count(window_count),
    .cfg_stay(cfg_stay),
    .cfg_step(cfg_step),
    .cfg_skip(cfg_skip),
    .cfg_meth(cfg_meth)
  );

  // top chains, stitched in the layout
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;
  assign unused_scan = ^scan_in[TOP_SCAN +: TOP_CHAINS];

endmodule
