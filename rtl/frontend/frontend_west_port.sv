module frontend_west_port
  import align_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        west_valid,
  input  logic [1:0]  west_kind,
  input  logic [63:0] west_data,
  output logic        west_ready,

  input  logic [15:0] stay_term,
  input  logic [15:0] step_term,
  input  logic [15:0] skip_term,
  input  logic        methylation,

  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [63:0] head_data,
  output logic [15:0] head_stay,
  output logic [15:0] head_step,
  output logic [15:0] head_skip,
  output logic        head_methylation,
  output logic        idle
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
    logic [15:0] stay;
    logic [15:0] step;
    logic [15:0] skip;
    logic        methylation;
  } entry_t;

  logic        ready;
  logic        accept;
  logic        word_valid;
  logic [1:0]  word_kind;
  logic [63:0] word_data;
  entry_t      incoming;
  entry_t      entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  entry_t      head;

  // ready is gated by the reset register so that it drops in the first reset cycle
  assign west_ready = ready & ~reset;
  assign accept = west_valid & west_ready;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word_kind <= west_kind;
    word_data <= west_data;
  end

  // queue entries
  // The active configuration is stored with every word when it enters the queue, so a
  // window keeps the set that was in force when its first bases word was accepted.
  assign incoming = '{
    kind: word_kind,
    data: word_data,
    stay: stay_term,
    step: step_term,
    skip: skip_term,
    methylation: methylation
  };

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(word_valid && write_pointer == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entries[i] = stored;
  end

  // pointers and occupancy
  assign count_next = count + {2'b00, word_valid} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      // room for the pin word and one more accepted at the next edge
      if (accept) begin
        ready <= count_next <= 3'(DEPTH - 2);
      end else begin
        ready <= count_next <= 3'(DEPTH - 1);
      end
    end
  end

  // queue head
  assign head = entries[read_pointer];
  assign head_valid = count != 3'd0;
  assign head_kind = head.kind;
  assign head_data = head.data;
  assign head_stay = head.stay;
  assign head_step = head.step;
  assign head_skip = head.skip;
  assign head_methylation = head.methylation;

  assign idle = !word_valid && count == 3'd0;

  assert property (@(posedge clk) disable iff (reset) word_valid |-> count != 3'(DEPTH) || pop);

endmodule
