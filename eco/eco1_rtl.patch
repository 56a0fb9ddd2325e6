diff -ruN a/rtl/pipe/lpm_member_select.sv b/rtl/pipe/lpm_member_select.sv
--- a/rtl/pipe/lpm_member_select.sv
+++ b/rtl/pipe/lpm_member_select.sv
@@ -1,18 +1,23 @@
-// Member of a next-hop group from the flow hash, (hash * size) >> 16, for sizes 1 to 16
+// Member of a next-hop group from the folded flow hash, (folded * size) >> 16, for sizes 1 to 16
 module lpm_member_select (
   input  logic [15:0] hash,
   input  logic [4:0]  size,
   output logic [3:0]  member
 );
 
-  // Size 16 is the only one with bit 4 set, and its member is the top hash
+  // The fold keeps the low byte and XORs it into the high byte, so it maps the
+  // hashes one to one and every member keeps the share of the interim mapping.
+  logic [15:0] folded;
+
+  // Size 16 is the only one with bit 4 set, and its member is the top folded
   // nibble, so the product needs only the low four bits of the size.
   // verilator lint_off UNUSEDSIGNAL
   // the low 16 bits of the product only carry into the member
   logic [19:0] product;
   // verilator lint_on UNUSEDSIGNAL
 
-  assign product = 20'(hash) * 20'(size[3:0]);
-  assign member = size[4] ? hash[15:12] : product[19:16];
+  assign folded = {hash[15:8] ^ hash[7:0], hash[7:0]};
+  assign product = 20'(folded) * 20'(size[3:0]);
+  assign member = size[4] ? folded[15:12] : product[19:16];
 
 endmodule
