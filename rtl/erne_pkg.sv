// Erne-PDE shared sizes and register map

// Metal revision of the build, 0 for the base layers
`ifndef ERNE_REVISION
`define ERNE_REVISION 0
`endif

package erne_pkg;

  // Revision 1 and above carry the fixes of the metal-only changes
  localparam int REVISION = `ERNE_REVISION;

  // Accumulator geometry
  localparam int FACES = 3;
  localparam int COLUMNS = 8;
  localparam int ROWS = 8;
  localparam int BINS = 10;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 480;
  localparam int BANK_ADDR_BITS = 9;
  localparam int COUNT_BITS = 32;
  localparam int WEIGHT_BITS = 9;
  localparam int MERGED_WEIGHT_BITS = 10;

  // Offsets and votes
  localparam int OFFSET_LIMIT_MM = 4000;
  localparam int BIN_WIDTH_MM = 400;
  localparam int MIN_MAJOR = 16384;

  // Peak and plane lists
  localparam int MAX_PEAKS = 64;
  localparam int MAX_PLANES = 64;
  localparam int STRENGTH_BITS = 19;

  // Scan chains (set from the first synthesis)
  localparam int HEAD_SCAN_CHAINS = 11;
  localparam int TOP_SCAN_CHAINS = 11;

  // Ring packet
  localparam int RING_PACKET_BYTES = 6;
  localparam logic [1:0] RING_OP_WRITE = 2'd0;
  localparam logic [1:0] RING_OP_READ = 2'd1;
  localparam logic [1:0] RING_OP_FETCH = 2'd2;
  localparam logic [1:0] RING_OP_NONE = 2'd3;
  localparam logic [1:0] RING_STATUS_UNSEEN = 2'd0;
  localparam logic [1:0] RING_STATUS_DONE = 2'd1;
  localparam logic [1:0] RING_STATUS_IN_RESET = 2'd2;
  localparam logic [1:0] RING_STATUS_BUSY = 2'd3;
  localparam logic [2:0] RING_NODE_TOP = 3'd0;

  // Register addresses, both levels
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;

  // Partition registers
  localparam logic [7:0] REG_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_PARTITION_REVISION = 8'h04;
  localparam logic [31:0] HEAD_ID = 32'h45524E48;
  localparam logic [31:0] THRESHOLD_DEFAULT = 32'h0000_2000;

  // Top registers
  localparam logic [7:0] REG_HEAD_ENABLE = 8'h03;
  localparam logic [7:0] REG_MERGE_COS = 8'h04;
  localparam logic [7:0] REG_MERGE_DISTANCE = 8'h05;
  localparam logic [7:0] REG_TOP_REVISION = 8'h06;
  localparam logic [7:0] REG_POSE_BASE = 8'h40;
  localparam logic [31:0] TOP_ID = 32'h45524E54;
  localparam logic [15:0] MERGE_COS_DEFAULT = 16'd32643;
  localparam logic [15:0] MERGE_DISTANCE_DEFAULT = 16'd100;
  localparam logic [15:0] PLANE_MARKER = 16'h504C;

endpackage
