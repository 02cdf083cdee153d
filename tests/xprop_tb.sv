module xprop_tb;

  localparam int WEST_DEPTH = 8192;
  localparam int MAX_REPORTS = 20;

  // outputs are judged from the fifth edge after each reset falls, the latest
  // edge on which the reset can have acted
  localparam int CORE_ACTED = 5;
  localparam int RING_ACTED = 5;
  localparam int RESET_PERIODS = 3;
  localparam int DRAIN_CYCLES = 3000;

  localparam logic [15:0] ID_VALUE = 16'hA11C;
  localparam logic [15:0] REPLY_BIT = 16'h0800;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;
  logic west_valid = 1'b0;
  logic [1:0] west_kind = '0;
  logic [63:0] west_data = '0;
  logic west_ready;
  logic east_valid;
  logic [63:0] east_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  align_cluster dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_valid(west_valid),
    .west_kind(west_kind),
    .west_data(west_data),
    .west_ready(west_ready),
    .east_valid(east_valid),
    .east_data(east_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  real clk_period = 1.176;
  real ring_period = 10.0;
  string case_name = "short";
  int clk_cycle = 0;
  int ring_cycle = 0;
  int unknown_count = 0;
  int unknown_before = 0;
  int checked_cycles = 0;
  int checked_ring_cycles = 0;
  int result_count = 0;
  int error_count = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void unknown(string port, logic value, int cycle);
    unknown_count++;
    if (unknown_count <= MAX_REPORTS) begin
      $display("XPROP unknown %s = %b at cycle %0d", port, value, cycle);
    end
  endfunction

  // control outputs, every cycle once the resets have acted
  always @(negedge clk) begin
    if (clk_cycle < CORE_ACTED && $isunknown({west_ready, east_valid, east_data[31], east_data[63]})) begin
      unknown_before++;
    end
    if (clk_cycle >= CORE_ACTED) begin
      checked_cycles++;
      if ($isunknown(west_ready)) unknown("west_ready", west_ready, clk_cycle);
      if ($isunknown(east_valid)) unknown("east_valid", east_valid, clk_cycle);
      if ($isunknown(east_data[31])) unknown("east_data[31]", east_data[31], clk_cycle);
      if ($isunknown(east_data[63])) unknown("east_data[63]", east_data[63], clk_cycle);
      result_count += int'(east_data[31] === 1'b1) + int'(east_data[63] === 1'b1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= RING_ACTED) begin
      checked_ring_cycles++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", ring_out_valid, ring_cycle);
    end
  end

  // west stream from a case file
  logic [67:0] west_memory [WEST_DEPTH];
  logic [31:0] expect_memory [WEST_DEPTH];
  int west_count = 0;
  int west_next = 1;
  logic [31:0] idle_random = 32'h2545F491;

  always @(posedge clk) begin
    if (west_valid && west_ready === 1'b1) begin
      west_next <= west_next + 1;
    end
  end

  always @(negedge clk) begin
    idle_random = idle_random ^ (idle_random << 13);
    idle_random = idle_random ^ (idle_random >> 17);
    idle_random = idle_random ^ (idle_random << 5);
    if (rst_n && west_next <= west_count) begin
      west_valid <= 1'b1;
      {west_kind, west_data} <= west_memory[west_next][65:0];
    end else begin
      west_valid <= 1'b0;
      west_kind <= idle_random[1:0];
      west_data <= {idle_random, ~idle_random};
    end
  end

  // one ring read of the identifier
  task automatic read_identifier();
    int deadline;
    logic [15:0] header;
    header = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(negedge ring_clk);
    ring_in_data <= 16'h0000;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    deadline = ring_cycle + 20;
    while (ring_out_valid !== 1'b1 && ring_cycle < deadline) begin
      @(negedge ring_clk);
    end
    if (ring_out_valid !== 1'b1 || ring_out_data !== (header | REPLY_BIT)) begin
      error_count++;
      $display("XPROP no reply header to the ring read by ring cycle %0d", ring_cycle);
      return;
    end
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== ID_VALUE) begin
      error_count++;
      $display("XPROP ring read replies %b %h, expected %h", ring_out_valid, ring_out_data, ID_VALUE);
    end
  endtask

  initial begin
    string text;
    int expected_results;
    int quiet;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period = text.atoreal();
    end
    void'($value$plusargs("case=%s", case_name));
    $readmemh($sformatf("tests/cases/%s/seg0_west.hex", case_name), west_memory);
    $readmemh($sformatf("tests/cases/%s/seg0_expect.hex", case_name), expect_memory);
    west_count = int'(west_memory[0]);
    expected_results = int'(expect_memory[0]);
    if (west_count == 0 || west_count >= WEST_DEPTH) begin
      $display("XPROP cannot read case %s", case_name);
      $display("XPROP FAIL");
      $finish;
    end

    // design assertions wait for the resets, since every register starts unknown
    $assertoff;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(0.31 * ring_period);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(RESET_PERIODS * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(RESET_PERIODS * ring_period);
        ring_rst_n = 1'b1;
      end
    join_none

    wait (clk_cycle >= CORE_ACTED + 4 && ring_cycle >= RING_ACTED + 4);
    $asserton;
    fork
      read_identifier();
      begin
        quiet = 0;
        while ((west_next <= west_count || result_count < expected_results) && quiet < DRAIN_CYCLES) begin
          @(negedge clk);
          quiet = west_next <= west_count ? 0 : quiet + 1;
        end
      end
    join
    repeat (20) @(negedge clk);

    $display("XPROP checked %0d core cycles and %0d ring cycles, %0d words sent, %0d of %0d results",
             checked_cycles, checked_ring_cycles, west_next - 1, result_count, expected_results);
    $display("XPROP outputs unknown in %0d cycles before the core reset acted", unknown_before);
    // a start that is not unknown would make the check empty
    if (unknown_before == 0) begin
      error_count++;
      $display("XPROP the control outputs were known before the core reset acted");
    end
    if (result_count != expected_results) begin
      error_count++;
      $display("XPROP %0d results seen, %0d expected", result_count, expected_results);
    end
    $display("XPROP %s unknown %0d errors %0d", unknown_count == 0 && error_count == 0 ? "PASS" : "FAIL",
             unknown_count, error_count);
    $finish;
  end

endmodule
