module align_registers
  import align_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ring_rst_n,
  input  logic                 ring_node_reset,
  input  logic                 request,
  input  logic [7:0]           address,
  input  logic                 write,
  input  logic [15:0]          write_data,
  output logic                 acknowledge,
  output logic [15:0]          read_data,
  input  logic [NUM_LANES-1:0] lane_busy,
  input  logic                 frontend_idle,
  input  logic [15:0]          window_count,
  output logic [15:0]          cfg_stay,
  output logic [15:0]          cfg_step,
  output logic [15:0]          cfg_skip,
  output logic                 cfg_meth
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h02;
  localparam logic [7:0] ADDRESS_STAY = 8'h04;
  localparam logic [7:0] ADDRESS_STEP = 8'h05;
  localparam logic [7:0] ADDRESS_SKIP = 8'h06;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h07;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h08;
  localparam logic [7:0] ADDRESS_ACTIVE_STAY = 8'h0C;
  localparam logic [7:0] ADDRESS_ACTIVE_STEP = 8'h0D;
  localparam logic [7:0] ADDRESS_ACTIVE_SKIP = 8'h0E;
  localparam logic [7:0] ADDRESS_ACTIVE_CONTROL = 8'h0F;

  localparam logic [15:0] BLOCK_ID = 16'hA11C;

  logic                 request_sync;
  logic                 ring_rst_n_sync;
  logic                 ring_node_reset_sync;
  logic                 ring_hold;
  logic                 ring_node_seen;
  logic                 performing;
  logic                 start;
  logic                 write_strobe;
  logic [15:0]          read_value;

  logic [15:0]          staged_stay;
  logic [15:0]          staged_step;
  logic [15:0]          staged_skip;
  logic                 staged_meth;
  logic [15:0]          active_stay;
  logic [15:0]          active_step;
  logic [15:0]          active_skip;
  logic                 active_meth;

  logic [NUM_LANES-1:0] busy_status;
  logic                 idle_status;
  logic [15:0]          window_status;

  // handshake with the ring node
  sync_cell u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // the ring reset as the core sees it: ring_rst_n at the port, and the ring node's
  // own reset register
  sync_cell u_ring_rst_n_sync (
    .clk(clk),
    .d(ring_rst_n),
    .q(ring_rst_n_sync)
  );

  sync_cell u_ring_node_reset_sync (
    .clk(clk),
    .d(ring_node_reset),
    .q(ring_node_reset_sync)
  );

  // Ring hold: from the edge on which the core sees ring_rst_n low until it has seen
  // the ring node in reset and out of it again with ring_rst_n high, the core starts no
  // access. A request it sees meanwhile belongs to a handshake that the ring reset
  // abandons, or was left in the ring node from power-up. The ring node's request is 0
  // throughout its reset, so the first request after the hold is a new command's. The
  // hold is cleared by the ring reset alone.
  always_ff @(posedge clk) begin
    if (!ring_rst_n_sync) begin
      ring_hold <= 1'b1;
      ring_node_seen <= 1'b0;
    end else if (ring_hold) begin
      if (!ring_node_seen) begin
        ring_node_seen <= ring_node_reset_sync;
      end else if (!ring_node_reset_sync) begin
        ring_hold <= 1'b0;
      end
    end
  end

  // A write lands on the first cycle and the read-back is taken on the next,
  // so the reply carries the register as it stands after the write. No access
  // starts during the core reset.
  assign start = request_sync && !acknowledge && !performing && !reset && !ring_hold && ring_rst_n_sync;
  assign write_strobe = start && write;

  // The core reset leaves the handshake as it is: an access started before it is
  // acknowledged. read_data is loaded on the edge on which the acknowledge rises and
  // held until the ring node has dropped its request, which it does on the edge on
  // which it takes read_data. A request still raised after the core reset is performed then.
  always_ff @(posedge clk) begin
    performing <= start;
    if (performing) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (performing) begin
      read_data <= read_value;
    end
  end

  // staged set
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_stay <= DEFAULT_STAY;
      staged_step <= DEFAULT_STEP;
      staged_skip <= DEFAULT_SKIP;
      staged_meth <= 1'b0;
    end else if (write_strobe) begin
      case (address)
        ADDRESS_STAY: staged_stay <= write_data;
        ADDRESS_STEP: staged_step <= write_data;
        ADDRESS_SKIP: staged_skip <= write_data;
        ADDRESS_CONTROL: staged_meth <= write_data[0];
        default: ;
      endcase
    end
  end

  // active set
  always_ff @(posedge clk) begin
    if (reset) begin
      active_stay <= DEFAULT_STAY;
      active_step <= DEFAULT_STEP;
      active_skip <= DEFAULT_SKIP;
      active_meth <= 1'b0;
    end else if (write_strobe && address == ADDRESS_COMMIT) begin
      active_stay <= staged_stay;
      active_step <= staged_step;
      active_skip <= staged_skip;
      active_meth <= staged_meth;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_status <= '0;
      idle_status <= 1'b1;
      window_status <= '0;
    end else begin
      busy_status <= lane_busy;
      idle_status <= frontend_idle;
      window_status <= window_count;
    end
  end

  // read mux
  always_comb begin
    case (address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_STATUS: read_value = {11'd0, idle_status, busy_status};
      ADDRESS_WINDOWS: read_value = window_status;
      ADDRESS_STAY: read_value = staged_stay;
      ADDRESS_STEP: read_value = staged_step;
      ADDRESS_SKIP: read_value = staged_skip;
      ADDRESS_CONTROL: read_value = {15'd0, staged_meth};
      ADDRESS_ACTIVE_STAY: read_value = active_stay;
      ADDRESS_ACTIVE_STEP: read_value = active_step;
      ADDRESS_ACTIVE_SKIP: read_value = active_skip;
      ADDRESS_ACTIVE_CONTROL: read_value = {15'd0, active_meth};
      default: read_value = '0;
    endcase
  end

  // front-end configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_stay <= DEFAULT_STAY;
      cfg_step <= DEFAULT_STEP;
      cfg_skip <= DEFAULT_SKIP;
      cfg_meth <= 1'b0;
    end else begin
      cfg_stay <= active_stay;
      cfg_step <= active_step;
      cfg_skip <= active_skip;
      cfg_meth <= active_meth;
    end
  end

endmodule
