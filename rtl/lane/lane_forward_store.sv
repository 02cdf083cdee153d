module lane_forward_store
  import align_pkg::*;
(
  input  logic                    clk,
  input  logic                    reducer_clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [7:0]              write_row,
  input  logic [NUM_PE-1:0][15:0] write_values,
  input  logic                    read,
  input  logic [7:0]              read_row,
  output logic [NUM_PE-1:0][15:0] read_values
);

  logic [127:0] write_data;
  logic [127:0] read_data;
  logic         read_done_q;

  assign write_data = 128'(write_values);

  sram_256x128 u_memory (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write || read),
    .write(write),
    .address(write ? write_row : read_row),
    .write_data(write_data),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (reset)
      read_done_q <= 1'b0;
    else
      read_done_q <= read;
  end

  // columns past the last PE stay empty
  if (NUM_PE * 16 < 128) begin : g_spare
    logic unused_spare;

    assign unused_spare = ^read_data[127:NUM_PE * 16];
  end

  // read data is undefined unless a read was issued the cycle before
  always_ff @(posedge reducer_clk) begin
    if (read_done_q)
      read_values <= read_data[NUM_PE * 16 - 1:0];
  end

  forward_store_one_access: assert property (
    @(posedge clk) disable iff (reset !== 1'b0) !(write && read)
  );

  forward_store_read_timing: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    read_done_q |-> $past(write || read) && !$past(write)
  );

endmodule
