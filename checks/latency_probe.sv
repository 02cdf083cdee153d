module latency_probe;

  localparam int LANES = 4;
  localparam int MAX_REPORTS = 20;
  localparam int HISTOGRAM = 32;

  // the last slot of a backward column is in the PE result registers
  logic [LANES-1:0]      column_leaves;
  logic [LANES-1:0][6:0] column;

  assign column_leaves[0] = align_tb.dut.u_lane0.reduce_valid && align_tb.dut.u_lane0.reduce_slot == 2'd0;
  assign column_leaves[1] = align_tb.dut.u_lane1.reduce_valid && align_tb.dut.u_lane1.reduce_slot == 2'd0;
  assign column_leaves[2] = align_tb.dut.u_lane2.reduce_valid && align_tb.dut.u_lane2.reduce_slot == 2'd0;
  assign column_leaves[3] = align_tb.dut.u_lane3.reduce_valid && align_tb.dut.u_lane3.reduce_slot == 2'd0;
  assign column[0] = align_tb.dut.u_lane0.reduce_column;
  assign column[1] = align_tb.dut.u_lane1.reduce_column;
  assign column[2] = align_tb.dut.u_lane2.reduce_column;
  assign column[3] = align_tb.dut.u_lane3.reduce_column;

  int cycle = 0;
  int leave_cycle [LANES][$];
  int leave_column [LANES][$];
  int histogram [HISTOGRAM];
  int results = 0;
  int columns = 0;
  int errors = 0;
  int longest = 0;
  int shortest = HISTOGRAM;
  int worst_lane = -1;
  int worst_column = -1;
  bit armed = 1'b0;

  function automatic void error(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("LATENCY error %s (cycle %0d)", text, cycle);
    end
  endfunction

  // a core reset drops the columns in flight, so matching starts after it
  always @(posedge align_tb.clk) begin
    logic [31:0] half;
    int lane;
    int latency;
    cycle <= cycle + 1;
    if (align_tb.dut.core_reset !== 1'b0) begin
      armed <= align_tb.dut.core_reset === 1'b1 || armed;
      for (int index = 0; index < LANES; index++) begin
        leave_cycle[index].delete();
        leave_column[index].delete();
      end
    end else if (armed) begin
      for (int index = 0; index < LANES; index++) begin
        if (column_leaves[index]) begin
          leave_cycle[index].push_back(cycle);
          leave_column[index].push_back(int'(column[index]));
          columns++;
        end
      end
      for (int position = 0; position < 2; position++) begin
        half = align_tb.dut.east_data[32 * position +: 32];
        if (half[31]) begin
          lane = int'(half[29:28]);
          if (leave_cycle[lane].size() == 0) begin
            error($sformatf("lane %0d result %08h without a column", lane, half));
          end else begin
            latency = cycle - leave_cycle[lane].pop_front();
            if (leave_column[lane].pop_front() != int'(half[27:21])) begin
              error($sformatf("lane %0d result for event %0d out of column order", lane, half[27:21]));
            end
            results++;
            histogram[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
            if (latency > longest) begin
              longest = latency;
              worst_lane = lane;
              worst_column = int'(half[27:21]);
            end
            if (latency < shortest) begin
              shortest = latency;
            end
          end
        end
      end
    end
  end

  final begin
    int pending;
    pending = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending += leave_cycle[lane].size();
    end
    for (int latency = 0; latency < HISTOGRAM; latency++) begin
      if (histogram[latency] != 0) begin
        $display("LATENCY cycles %0d results %0d", latency, histogram[latency]);
      end
    end
    $display("LATENCY columns %0d results %0d pending %0d errors %0d shortest %0d longest %0d lane %0d event %0d",
             columns, results, pending, errors, shortest, longest, worst_lane, worst_column);
  end

endmodule

bind align_tb latency_probe u_latency_probe ();
