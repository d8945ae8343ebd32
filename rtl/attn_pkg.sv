// Sizes and constants shared by the slice and its partitions.
package attn_pkg;

  // SIZING
  localparam int LANES           = 2;   // 1 or 2
  localparam int DIMS            = 128;
  localparam int BLOCK_TOKENS    = 16;
  localparam int PARTITIONS      = 4;
  localparam int QUERY_SLOTS     = 4;
  localparam int SPLIT_SLOTS     = 2;   // per partition
  localparam int PARTIAL_TAGS    = 12;  // partial slots in the store
  localparam int TABLE_ENTRIES   = 512;
  localparam int MAX_OUTSTANDING = 64;  // reads per partition

  // FP32 AND BF16 CONSTANTS
  localparam logic [31:0] F32_RSQRT_DIMS = 32'h3DB504F3;
  localparam logic [31:0] F32_LOG2E      = 32'h3FB8AA3B;
  localparam logic [31:0] F32_LN2        = 32'h3F317218;
  localparam logic [31:0] F32_QNAN       = 32'h7FC00000;
  localparam logic [31:0] F32_NEG_INF    = 32'hFF800000;
  localparam logic [15:0] BF16_QNAN      = 16'h7FC0;

endpackage
