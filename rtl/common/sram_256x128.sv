module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  // The macro's clock has an edge exactly in the cycles in which it is enabled, and
  // in every cycle while scan shifts (specification, Clocking).
  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // Seen at the falling edge, the gated clock is high exactly when the enable (or
  // the scan enable) was high before the rising edge. Cycles whose enable is
  // unknown, before reset has acted, are not judged.
  memory_clock_edge: assert property (
    @(negedge clk) !$isunknown($past(enable || scan_en)) |-> macro_clk == $past(enable || scan_en)
  );

endmodule
