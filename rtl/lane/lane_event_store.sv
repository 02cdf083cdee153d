module lane_event_store (
  input  logic        clk,
  input  logic        loop_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_address,
  input  logic        word_last,
  output logic        stored,
  output logic        stored_set,
  output logic        buffer_pending,
  input  logic        read,
  input  logic        run_set,
  input  logic [5:0]  read_entry,
  input  logic        data_read,
  input  logic        data_odd,
  output logic [15:0] event_value
);

  logic [63:0] buffer_q;
  logic [7:0]  buffer_address_q;
  logic [1:0]  pending_q;
  logic        last_q;
  logic        write;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] pair_q;
  logic [31:0] pair;

  // link buffer, two entries written in free port cycles
  assign write = pending_q != 2'b00 && !read;
  assign write_address = pending_q[0] ? buffer_address_q : {buffer_address_q[7:1], 1'b1};
  assign write_data = pending_q[0] ? buffer_q[31:0] : buffer_q[63:32];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 2'b00;
      last_q <= 1'b0;
      buffer_address_q <= '0;
    end else if (word_valid) begin
      pending_q <= 2'b11;
      last_q <= word_last;
      buffer_address_q <= word_address;
    end else if (write) begin
      pending_q <= pending_q[0] ? 2'b10 : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      buffer_q <= word_data;
  end

  assign stored = write && pending_q == 2'b10 && last_q;
  assign stored_set = buffer_address_q[7];
  assign buffer_pending = pending_q != 2'b00;

  // the running window reads first
  sram_256x32 u_memory (
    .clk(clk),
    .scan_en(scan_en),
    .enable(read || write),
    .write(write),
    .address(read ? {run_set, 1'b0, read_entry} : write_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // two events a read, the second kept for the next column
  assign pair = data_read ? read_data : pair_q;

  always_ff @(posedge loop_clk) begin
    if (data_read)
      pair_q <= read_data;
    event_value <= data_odd ? pair[31:16] : pair[15:0];
  end

  event_store_one_access: assert property (
    @(posedge clk) disable iff (reset !== 1'b0) !(read && write)
  );

  // data_read is read one stage later, and in that cycle pair passes read
  // data straight to event_value
  event_store_read_timing: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    data_read |-> $past(read || write) && !$past(write)
  );

  // a new word may only replace a buffer that empties this cycle
  event_buffer_overflow: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    word_valid |-> pending_q == 2'b00 || (pending_q == 2'b10 && write)
  );

endmodule
