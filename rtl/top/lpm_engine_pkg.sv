// update engine internal codes
package lpm_engine_pkg;

  // chunk pass modes
  localparam logic [1:0] MODE_ADD = 2'd0;
  localparam logic [1:0] MODE_DELETE = 2'd1;
  localparam logic [1:0] MODE_PUSH = 2'd2;
  localparam logic [1:0] MODE_TOUCH = 2'd3;

  // where an entry's new contents come from
  localparam logic [2:0] CLASS_READ = 3'd0;
  localparam logic [2:0] CLASS_EMPTY = 3'd1;
  localparam logic [2:0] CLASS_VALUE = 3'd2;
  localparam logic [2:0] CLASS_INHERIT = 3'd3;
  localparam logic [2:0] CLASS_PIVOT = 3'd4;

  // One pass over a chunk. Lengths are shadow codes (0 inherits, 1 to 8 own), and an
  // inherited length is 0 for none, 1 for the /16 and 2 to 9 for lengths 17 to 24.
  typedef struct packed {
    logic        level32;
    logic [3:0]  chunk;
    logic [1:0]  mode;
    logic        fill;
    logic        ride;
    logic [7:0]  base;
    logic [7:0]  mask;
    logic [3:0]  code;
    logic [3:0]  cover_code;
    logic [3:0]  inherited_old;
    logic [3:0]  inherited_new;
    logic [13:0] value_next_hop;
    logic [13:0] inherited_next_hop;
  } pass_t;

endpackage
