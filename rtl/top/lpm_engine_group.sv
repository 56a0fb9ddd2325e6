// new shadow lengths, bitmap codes and entry sources of one bitmap group (32 entries)
module lpm_engine_group
  import lpm_pkg::*;
  import lpm_engine_pkg::*;
(
  input  logic         level32,
  input  logic [1:0]   mode,
  input  logic         fill,
  input  logic [2:0]   group,
  input  logic [7:0]   base,
  input  logic [7:0]   mask,
  input  logic [3:0]   code,
  input  logic [3:0]   cover_code,
  input  logic [3:0]   inherited_old,
  input  logic [3:0]   inherited_new,
  input  logic [127:0] shadow_rows,
  input  logic [31:0]  pivot,
  output logic [127:0] new_rows,
  output logic [31:0]  affected,
  output logic [2:0]   entry_class [32],
  output logic [63:16] old_codes,
  output logic [63:0]  new_codes,
  output logic [3:0]   row_write,
  output logic [3:0]   row_read,
  output logic [1:0]   row_dirty,
  output logic         group_own
);

  logic [3:0]  old_length [32];
  logic [3:0]  new_length [32];
  logic [31:0] changed;
  logic [31:0] owned;
  logic [31:0] unknown;

  function automatic logic [1:0] origin(input logic level, input logic [3:0] length,
                                         input logic [3:0] inherited);
    if (length != 4'd0) begin
      origin = level ? ORIGIN_LEVEL32 : ORIGIN_LEVEL24;
    end else if (inherited == 4'd0) begin
      origin = ORIGIN_NONE;
    end else if (inherited == 4'd1) begin
      origin = ORIGIN_LEVEL16;
    end else begin
      origin = ORIGIN_LEVEL24;
    end
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_entry
    logic [7:0] index;
    logic       covered;
    logic       exists;

    assign index = {group, 5'(j)};
    assign covered = ((index ^ base) & mask) == 8'd0;
    assign old_length[j] = shadow_rows[4*j +: 4];

    always_comb begin
      case (mode)
        MODE_ADD: affected[j] = covered && ((old_length[j] == 4'd0) || (old_length[j] <= code));
        MODE_DELETE: affected[j] = covered && (old_length[j] == code);
        MODE_PUSH: affected[j] = covered && (old_length[j] == 4'd0);
        default: affected[j] = covered;
      endcase
    end

    always_comb begin
      new_length[j] = old_length[j];
      if (affected[j] && (mode == MODE_ADD)) begin
        new_length[j] = code;
      end
      if (affected[j] && (mode == MODE_DELETE)) begin
        new_length[j] = cover_code;
      end
    end

    assign exists = (new_length[j] != 4'd0) || (inherited_new != 4'd0);

    always_comb begin
      if (pivot[j]) begin
        entry_class[j] = CLASS_PIVOT;
      end else if (affected[j]) begin
        entry_class[j] = exists ? CLASS_VALUE : CLASS_EMPTY;
      end else if (fill) begin
        entry_class[j] = (inherited_new != 4'd0) ? CLASS_INHERIT : CLASS_EMPTY;
      end else if (!exists) begin
        entry_class[j] = CLASS_EMPTY;
      end else begin
        entry_class[j] = CLASS_READ;
      end
    end

    assign unknown[j] = (entry_class[j] == CLASS_READ);
    assign changed[j] = (new_length[j] != old_length[j]);
    assign owned[j] = (new_length[j] != 4'd0);
    assign new_rows[4*j +: 4] = new_length[j];
    // the first entry row of a group is always written with its new codes
    if (j >= 8) begin : g_old
      assign old_codes[2*j +: 2] = origin(level32, old_length[j], inherited_old);
    end
    assign new_codes[2*j +: 2] = origin(level32, new_length[j], inherited_new);
  end

  // row flags: entry row q holds entries 8q to 8q+7, shadow row h entries 16h to 16h+15
  for (genvar q = 0; q < 4; q++) begin : g_row
    assign row_write[q] = fill || (affected[8*q +: 8] != 8'd0);
    assign row_read[q] = row_write[q] && !fill && (unknown[8*q +: 8] != 8'd0);
  end

  for (genvar h = 0; h < 2; h++) begin : g_shadow_row
    assign row_dirty[h] = (changed[16*h +: 16] != 16'd0);
  end

  assign group_own = (owned != 32'd0);

endmodule
