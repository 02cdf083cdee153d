module frontend_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lookup,
  input  logic [12:0] lookup_index,
  input  logic        load,
  input  logic [44:0] load_word,

  output logic [31:0] entry,
  output logic        busy,
  output logic        idle
);

  localparam int BANKS = 8;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_READ,
    LOAD_MERGE
  } load_state_t;

  load_state_t        load_state;
  logic               access;
  logic [12:0]        access_index;
  logic               request_clk;
  logic               value_clk;
  logic               write_clk;
  logic               entry_clk;
  logic [BANKS-1:0]   bank_enable;
  logic               write;
  logic [7:0]         address;
  logic [2:0]         access_bank;
  logic [1:0]         access_field;
  logic [31:0]        load_value;
  logic [127:0]       write_data;
  logic               read_valid;
  logic [2:0]         read_bank;
  logic [1:0]         read_field;
  logic [BANKS-1:0][127:0] bank_data;
  logic [3:0][31:0]   row;
  logic [3:0][31:0]   merged;

  // a load word holds the entry in [31:0] and its index in [44:32]
  assign access = lookup || load;
  assign access_index = load ? load_word[44:32] : lookup_index;

  // bank-side request registers
  clock_gate u_request_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    address <= access_index[9:2];
    access_bank <= access_index[12:10];
    access_field <= access_index[1:0];
  end

  clock_gate u_value_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    load_value <= load_word[31:0];
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(load_state == LOAD_MERGE),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= merged;
  end

  // bank enables and the load sequence
  // A load reads its row, merges the entry in the cycle the row arrives, and writes
  // it back from the same request registers. Lookups wait while the load is busy, so
  // a later window reads the row after the write.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      write <= 1'b0;
      load_state <= LOAD_IDLE;
    end else begin
      bank_enable <= '0;
      write <= 1'b0;
      if (access) begin
        bank_enable[access_index[12:10]] <= 1'b1;
      end
      case (load_state)
        LOAD_IDLE: begin
          if (load) begin
            load_state <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          load_state <= LOAD_MERGE;
        end
        default: begin
          bank_enable[access_bank] <= 1'b1;
          write <= 1'b1;
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  assign busy = load_state != LOAD_IDLE;

  // memories
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .enable(bank_enable[b]),
      .write(write),
      .address(address),
      .write_data(write_data),
      .read_data(bank_data[b])
    );
  end

  // read select, one cycle behind the access
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_enable != '0 && !write;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= access_bank;
    read_field <= access_field;
  end

  assign row = bank_data[read_bank];

  always_comb begin
    merged = row;
    merged[read_field] = load_value;
  end

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= row[read_field];
  end

  assign idle = load_state == LOAD_IDLE && bank_enable == '0 && !read_valid;

  // row sampled only in the cycle after a read of the bank it comes from
  table_entry_read_timing: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    read_valid |-> !$past(write) && |($past(bank_enable) & (BANKS'(1) << read_bank))
  );

  table_merge_read_timing: assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    load_state == LOAD_MERGE |-> !$past(write) && |($past(bank_enable) & (BANKS'(1) << read_bank))
  );

endmodule
