package align_pkg;

  // array shape
  localparam int NUM_PE = 7;
  localparam int NUM_SLOTS = 3;
  localparam int NUM_POS = NUM_SLOTS * NUM_PE;
  localparam int MAX_EVENTS = 80;
  localparam int NUM_LANES = 4;

  // log-domain values, 1/64 nat, two's complement
  localparam int VALUE_W = 16;
  localparam logic signed [VALUE_W-1:0] NEG_INF = 16'sh8000;
  localparam logic signed [VALUE_W-1:0] EMIT_FLOOR = -16'sd2048;
  localparam int RENORM_PERIOD = 4;
  localparam int RENORM_LAG = 4;

  // scan chains per partition and at the top
  localparam int LANE_CHAINS = 4;
  localparam int FRONTEND_CHAINS = 4;
  localparam int TOP_CHAINS = 2;
  localparam int CLUSTER_CHAINS = NUM_LANES * LANE_CHAINS + FRONTEND_CHAINS + TOP_CHAINS;

  // west word kinds
  localparam logic [1:0] WEST_HEADER = 2'd0;
  localparam logic [1:0] WEST_BASES = 2'd1;
  localparam logic [1:0] WEST_EVENTS = 2'd2;
  localparam logic [1:0] WEST_TABLE = 2'd3;

  // lane link word kinds
  localparam logic [1:0] WIN_HEADER = 2'd0;
  localparam logic [1:0] WIN_PARAMS = 2'd1;
  localparam logic [1:0] WIN_EVENTS = 2'd2;

  // configuration reset values
  localparam logic signed [15:0] DEFAULT_STAY = -16'sd147;
  localparam logic signed [15:0] DEFAULT_STEP = -16'sd14;
  localparam logic signed [15:0] DEFAULT_SKIP = -16'sd147;

endpackage
