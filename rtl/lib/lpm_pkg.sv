// Alderamin-LPM shared constants
package lpm_pkg;

  // sizes
  localparam int SHORT_ENTRIES = 32;
  localparam int CHUNKS = 16;
  localparam int WAYS = 3;

  // command opcodes
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_ROUTE_ADD = 3'd1;
  localparam logic [2:0] OP_ROUTE_DELETE = 3'd2;
  localparam logic [2:0] OP_TENANT_SET = 3'd3;
  localparam logic [2:0] OP_GROUP_SET = 3'd4;
  localparam logic [2:0] OP_GROUP_ROUTE_ADD = 3'd5;

  // update slot targets
  localparam logic [2:0] TGT_NONE = 3'd0;
  localparam logic [2:0] TGT_TENANT = 3'd1;
  localparam logic [2:0] TGT_LEVEL16 = 3'd2;
  localparam logic [2:0] TGT_LEVEL24 = 3'd3;
  localparam logic [2:0] TGT_LEVEL32 = 3'd4;
  localparam logic [2:0] TGT_SHORT = 3'd5;
  localparam logic [2:0] TGT_GROUP = 3'd6;
  localparam logic [2:0] TGT_CLEAR = 3'd7;

  // entry kinds
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_NEXTHOP = 2'd1;
  localparam logic [1:0] KIND_PIVOT = 2'd2;
  localparam logic [1:0] KIND_GROUP = 2'd3;

  // bitmap codes
  localparam logic [1:0] ORIGIN_NONE = 2'd0;
  localparam logic [1:0] ORIGIN_LEVEL16 = 2'd1;
  localparam logic [1:0] ORIGIN_LEVEL24 = 2'd2;
  localparam logic [1:0] ORIGIN_LEVEL32 = 2'd3;

  // response levels
  localparam logic [2:0] LEVEL_MISS = 3'd0;
  localparam logic [2:0] LEVEL_DEFAULT = 3'd1;
  localparam logic [2:0] LEVEL_SHORT = 3'd2;
  localparam logic [2:0] LEVEL_16 = 3'd3;
  localparam logic [2:0] LEVEL_24 = 3'd4;
  localparam logic [2:0] LEVEL_32 = 3'd5;

  // refusal causes
  localparam logic [2:0] CAUSE_OPCODE = 3'd1;
  localparam logic [2:0] CAUSE_LENGTH = 3'd2;
  localparam logic [2:0] CAUSE_BUCKET_FULL = 3'd3;
  localparam logic [2:0] CAUSE_NO_CHUNK24 = 3'd4;
  localparam logic [2:0] CAUSE_NO_CHUNK32 = 3'd5;
  localparam logic [2:0] CAUSE_SHORT_FULL = 3'd6;
  localparam logic [2:0] CAUSE_NOT_FOUND = 3'd7;

  // AXI4-Lite register offsets
  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_ERROR = 12'h004;
  localparam logic [11:0] REG_ID = 12'h008;
  localparam logic [11:0] REG_CMD0_LO = 12'h010;
  localparam logic [11:0] REG_CMD0_HI = 12'h014;
  localparam logic [11:0] REG_CMD1_LO = 12'h018;
  localparam logic [11:0] REG_CMD1_HI = 12'h01C;
  localparam logic [31:0] DESIGN_ID = 32'h4C50_4D01;

endpackage
