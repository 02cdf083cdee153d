module lane_loader
  import align_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    link_valid,
  input  logic [1:0]                              link_kind,
  input  logic [63:0]                             link_data,
  input  logic                                    start,
  input  logic                                    start_set,
  input  logic                                    stored,
  input  logic                                    stored_set,
  output logic [1:0]                              window_loaded,
  output logic                                    loading,
  output logic [1:0][6:0]                         header_events,
  output logic [1:0][4:0]                         header_positions,
  output logic [1:0][15:0]                        header_stay,
  output logic [1:0][15:0]                        header_step,
  output logic [1:0][15:0]                        header_skip,
  output logic                                    event_word,
  output logic [7:0]                              event_address,
  output logic                                    event_last,
  output logic [63:0]                             param_word,
  output logic [NUM_PE-1:0][1:0][NUM_SLOTS-1:0]   param_enable,
  output logic [NUM_PE-1:0]                       param_high
);

  logic               header_word;
  logic               params_word;
  logic               load_set;
  logic [3:0]         param_count;
  logic [4:0]         event_count;
  logic [4:0]         event_words;

  assign header_word = link_valid && link_kind == WIN_HEADER;
  assign params_word = link_valid && link_kind == WIN_PARAMS;
  assign event_word = link_valid && link_kind == WIN_EVENTS;

  // header banks, one for each set
  always_ff @(posedge clk) begin
    if (reset) begin
      header_events <= '0;
      header_positions <= '0;
    end else if (header_word) begin
      header_events[load_set] <= link_data[6:0];
      header_positions[load_set] <= link_data[11:7];
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      header_stay[load_set] <= link_data[27:12];
      header_step[load_set] <= link_data[43:28];
      header_skip[load_set] <= link_data[59:44];
    end
  end

  // word counters
  always_ff @(posedge clk) begin
    if (reset) begin
      load_set <= 1'b0;
      loading <= 1'b0;
      param_count <= '0;
      event_count <= '0;
      event_words <= '0;
    end else if (header_word) begin
      loading <= 1'b1;
      param_count <= '0;
      event_count <= '0;
      event_words <= 5'((link_data[6:0] + 7'd3) >> 2);
    end else if (params_word) begin
      param_count <= param_count + 1'b1;
    end else if (event_word) begin
      event_count <= event_count + 1'b1;
      if (event_last) begin
        load_set <= !load_set;
        loading <= 1'b0;
      end
    end
  end

  assign event_last = event_count + 5'd1 == event_words;
  assign event_address = {load_set, 1'b0, event_count, 1'b0};

  // a window counts as loaded once its last entry is written
  always_ff @(posedge clk) begin
    if (reset) begin
      window_loaded <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (stored && stored_set == 1'(set))
          window_loaded[set] <= 1'b1;
        else if (start && start_set == 1'(set))
          window_loaded[set] <= 1'b0;
      end
    end
  end

  // parameter word k holds positions 2k and 2k+1
  always_ff @(posedge clk) begin
    if (reset) begin
      param_enable <= '0;
      param_high <= '0;
    end else begin
      param_enable <= '0;
      for (int position = 0; position < NUM_POS; position++) begin
        if (params_word && param_count == 4'(position / 2)) begin
          param_enable[position % NUM_PE][load_set][position / NUM_PE] <= 1'b1;
          param_high[position % NUM_PE] <= 1'(position % 2);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (params_word)
      param_word <= link_data;
  end

endmodule
