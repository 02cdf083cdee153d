module frontend_lookup
  import align_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 window_open,
  input  logic                 window_bases,
  input  logic [1:0]           window_slot,
  input  logic [4:0]           window_positions,
  input  logic                 methylation,
  input  logic [51:0]          first_bases,
  input  logic [5:0]           last_bases,

  input  logic                 table_busy,
  output logic                 request,
  output logic [12:0]          request_index,
  input  logic [31:0]          entry,

  output logic [NUM_LANES-1:0] param_shift,
  output logic                 param_done,
  output logic [63:0]          param_word,
  output logic                 busy,
  output logic                 idle
);

  localparam int STAGES = 3;
  localparam logic [1:0] BASE_C = 2'd1;
  localparam logic [1:0] BASE_G = 2'd2;

  typedef struct packed {
    logic       read;
    logic       odd;
    logic       last;
    logic [1:0] slot;
  } tag_t;

  logic              bases_clk;
  logic [57:0]       bases;
  logic              loaded;
  logic              running;
  logic              issue;
  logic [4:0]        position;
  logic [4:0]        positions;
  logic [1:0]        slot;
  logic              window_methylation;
  logic [1:0]        base [6];
  logic [11:0]       kmer;
  logic              cpg;
  logic [STAGES-1:0] stage_valid;
  tag_t              stage_tag [STAGES];
  tag_t              issue_tag;
  logic [31:0]       value;
  logic [31:0]       low_half;

  assign issue = running && !table_busy;

  // bases of the window, shifted one base per position
  clock_gate u_gate (
    .clk(clk),
    .enable(window_open || window_bases || issue),
    .scan_en(scan_en),
    .gated_clk(bases_clk)
  );

  always_ff @(posedge bases_clk) begin
    if (window_open) begin
      bases[51:0] <= first_bases;
    end else if (window_bases) begin
      bases[57:52] <= last_bases;
    end else begin
      bases <= {2'b00, bases[57:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (window_open) begin
      positions <= window_positions;
      slot <= window_slot;
      window_methylation <= methylation;
    end
  end

  // position sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      running <= 1'b0;
      position <= '0;
    end else if (window_open) begin
      loaded <= 1'b1;
    end else if (window_bases) begin
      loaded <= 1'b0;
      running <= 1'b1;
      position <= '0;
    end else if (issue) begin
      position <= position + 5'd1;
      if (position == 5'(NUM_POS - 1)) begin
        running <= 1'b0;
      end
    end
  end

  // 6-mer, CpG mark and table index
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      base[i] = bases[2*i +: 2];
    end
    kmer = {base[0], base[1], base[2], base[3], base[4], base[5]};
    cpg = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (base[i] == BASE_C && base[i+1] == BASE_G) begin
        cpg = 1'b1;
      end
    end
  end

  assign request_index = {window_methylation && cpg, kmer};
  assign request = issue && position < positions;

  // tags aligned with the table entry register
  assign issue_tag = '{
    read: request,
    odd: position[0],
    last: position == 5'(NUM_POS - 1),
    slot: slot
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= issue_tag;
    for (int i = 1; i < STAGES; i++) begin
      stage_tag[i] <= stage_tag[i-1];
    end
  end

  // entry pairs into parameter words
  assign value = stage_tag[STAGES-1].read ? entry : 32'd0;

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1] && !stage_tag[STAGES-1].odd) begin
      low_half <= value;
    end
  end

  // an odd position count leaves the last word with its high half empty
  assign param_word = stage_tag[STAGES-1].odd ? {value, low_half} : {32'd0, value};
  assign param_done = stage_tag[STAGES-1].last;

  always_comb begin
    param_shift = '0;
    if (stage_valid[STAGES-1] && (stage_tag[STAGES-1].odd || stage_tag[STAGES-1].last)) begin
      param_shift[stage_tag[STAGES-1].slot] = 1'b1;
    end
  end

  assign busy = loaded || running;
  assign idle = !busy && stage_valid == '0;

endmodule
