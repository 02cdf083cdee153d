module align_ring_node (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request,
  output logic [7:0]  address,
  output logic        write,
  output logic [15:0] write_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    REQUESTING,
    REPLYING
  } state_t;

  state_t      state;
  logic        data_beat;
  logic        take_data;
  logic [15:0] header;
  logic [15:0] reply_data;
  logic        acknowledge_sync;
  logic        out_valid;

  // beat decode
  logic        header_valid;
  logic        command_header;
  logic        take_header;
  logic        data_taken;
  logic        forward_valid;
  logic [15:0] forward_data;
  logic        reply_valid;
  logic [15:0] reply_beat;

  assign header_valid = ring_in_valid && !data_beat;
  assign command_header = header_valid && !ring_in_data[11];
  assign take_header = command_header && ring_in_data[15:12] == 4'd0;
  assign data_taken = ring_in_valid && data_beat && take_data;
  assign forward_valid = ring_in_valid && !take_header && !data_taken;

  always_comb begin
    forward_data = ring_in_data;
    if (command_header) begin
      forward_data[15:12] = ring_in_data[15:12] - 4'd1;
    end
  end

  // a data beat is the one right after a header
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      data_beat <= 1'b0;
      take_data <= 1'b0;
    end else begin
      data_beat <= header_valid;
      take_data <= take_header;
    end
  end

  // command capture, held while a command is in progress
  always_ff @(posedge ring_clk) begin
    if (take_header && state == IDLE && !reset) begin
      header <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (data_taken && state == IDLE && !reset) begin
      write_data <= ring_in_data;
    end
  end

  assign address = header[7:0];
  assign write = header[10];

  // handshake with the core domain
  sync_cell u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // the request leaves the domain, so it comes straight from its own flop
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (data_taken) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (!acknowledge_sync) begin
            state <= REQUESTING;
            request <= 1'b1;
          end
        end
        REQUESTING: begin
          if (acknowledge_sync) begin
            state <= REPLYING;
            request <= 1'b0;
          end
        end
        REPLYING: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == REQUESTING && acknowledge_sync) begin
      reply_data <= read_data;
    end
  end

  // reply beats
  assign reply_valid = (state == REQUESTING && acknowledge_sync) || state == REPLYING;

  always_comb begin
    reply_beat = header;
    reply_beat[11] = 1'b1;
    if (state == REPLYING) begin
      reply_beat = reply_data;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward_valid || reply_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_valid) begin
      ring_out_data <= reply_beat;
    end else if (forward_valid) begin
      ring_out_data <= forward_data;
    end
  end

  // The beat loaded on the edge that raises the reset register is masked too,
  // so the output is quiet for the whole reset and not one cycle into it.
  assign ring_out_valid = out_valid && !reset;

  // checks, off while the reset is unknown at power-up
  reply_meets_forward: assert property (
    @(posedge ring_clk) disable iff (reset !== 1'b0)
    !(forward_valid && reply_valid)
  );

endmodule
