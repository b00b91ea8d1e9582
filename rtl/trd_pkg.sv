// Shared codes of Flamenco-TRD
package trd_pkg;

  // instruction fields
  localparam logic [3:0] OP_BRANCH_DIRECT   = 4'd8;
  localparam logic [3:0] OP_BRANCH_INDIRECT = 4'd9;
  localparam logic [3:0] OP_NOP             = 4'd10;
  localparam logic [3:0] OP_SPLOOP          = 4'd11;

  // trace packet types, bits [31:28] of the first word
  localparam logic [3:0] PKT_IDLE      = 4'd0;
  localparam logic [3:0] PKT_SYNC      = 4'd1;
  localparam logic [3:0] PKT_ATOMS     = 4'd2;
  localparam logic [3:0] PKT_INDIRECT  = 4'd3;
  localparam logic [3:0] PKT_LOOP      = 4'd4;
  localparam logic [3:0] PKT_LOCATION  = 4'd5;
  localparam logic [3:0] PKT_EXCEPTION = 4'd6;

  // range end reasons
  localparam logic [2:0] REASON_BRANCH    = 3'd0;
  localparam logic [2:0] REASON_INDIRECT  = 3'd1;
  localparam logic [2:0] REASON_LOOP      = 3'd2;
  localparam logic [2:0] REASON_EXCEPTION = 3'd3;
  localparam logic [2:0] REASON_SYNC      = 3'd4;
  localparam logic [2:0] REASON_ERROR     = 3'd5;

  // record word kinds, bits [31:30]
  localparam logic [1:0] WORD_SHORT = 2'd0;
  localparam logic [1:0] WORD_HEAD  = 2'd1;
  localparam logic [1:0] WORD_TAIL  = 2'd2;
  localparam logic [1:0] WORD_MARK  = 2'd3;

  // mark kinds
  localparam logic [2:0] MARK_REPEAT = 3'd0;
  localparam logic [2:0] MARK_ERROR  = 3'd1;

  // decoder events to the loop buffer and commit tracker
  localparam logic [1:0] EVENT_PACKET  = 2'd0;
  localparam logic [1:0] EVENT_REPLACE = 2'd1;
  localparam logic [1:0] EVENT_ERROR   = 2'd2;

  localparam logic [31:0] BLOCK_ID = 32'h464C_4D31;

endpackage
