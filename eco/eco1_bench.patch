--- a/tb/lpm_final_pkg.sv
+++ b/tb/lpm_final_pkg.sv
@@ -1,4 +1,4 @@
-// Final revision of the lpm_top testbench: next-hop groups and the 10-cycle pipe
+// Final revision of the lpm_top testbench with the member-select rehearsal: next-hop groups and the 10-cycle pipe
 package lpm_final_pkg;
 
   timeunit 1ns;
@@ -33,13 +33,23 @@
     group_t     old_entry;
   } group_change_t;
 
-  // the interim mapping from flow hash to member
+  // rehearsal fold, high byte XOR low byte above the low byte
+  function automatic logic [15:0] folded_hash(logic [15:0] hash);
+    return {hash[15:8] ^ hash[7:0], hash[7:0]};
+  endfunction
+
+  // The fold is its own inverse, so the hash that folds to a value is that value folded.
+  function automatic logic [15:0] hash_of(int folded);
+    return folded_hash(16'(folded));
+  endfunction
+
+  // the rehearsal mapping from flow hash to member
   function automatic int member_of(logic [15:0] hash, int size);
-    return (int'(hash) * size) >> 16;
+    return (int'(folded_hash(hash)) * size) >> 16;
   endfunction
 
-  // first hash of a member's range, the smallest h with h * size >= member * 65536
-  function automatic int first_hash(int member, int size);
+  // first folded value of a member's range, the smallest g with g * size >= member * 65536
+  function automatic int first_folded(int member, int size);
     return (member * HASH_SPACE + size - 1) / size;
   endfunction
 
@@ -251,7 +261,7 @@
 
   class lpm_final_bench extends lpm_bench;
 
-    localparam string FINAL_VECTOR_FILE = "tests/cases/model_vectors_final.hex";
+    localparam string FINAL_VECTOR_FILE = "tests/cases/model_vectors_eco1.hex";
 
     lpm_final_model final_model;
 
@@ -503,13 +513,13 @@
       return {level, base + 14'(member_of(hash, size))};
     endfunction
 
-    // a group route on every pipe, at both ends of the hash range and at a random hash
+    // a group route on every pipe, at both ends of the folded range and at a random hash
     task expect_group(logic [7:0] tenant, logic family, logic [31:0] root, logic [31:0] key, logic [2:0] level,
                       logic [13:0] base, int size);
       logic [15:0] hashes [3];
       for (int p = 0; p < 4; p++) begin
-        hashes[0] = 16'h0000;
-        hashes[1] = 16'hFFFF;
+        hashes[0] = hash_of(16'h0000);
+        hashes[1] = hash_of(16'hFFFF);
         hashes[2] = random_hash();
         foreach (hashes[k]) begin
           result_t expected;
@@ -607,7 +617,7 @@
         bench_error("workload: no lookup in the window was answered through a group");
     endtask
 
-    // vectors written by the reference model's final revision, with the flow hash of each lookup
+    // vectors written by the reference model with the rehearsal mapping, with the flow hash of each lookup
     task final_vectors();
       int           file;
       int           records;
@@ -864,8 +874,9 @@
       $display("latency: %0d responses with no write pending, each %0d cycles after its request", taken_now, LATENCY);
     endtask
 
-    // every group size, the interface's examples, and the refused sets
+    // every group size, the rehearsal's examples, and the refused sets
     task part_sizes();
+      logic [15:0] example_folds [6];
       logic [15:0] example_hashes [6];
       logic [13:0] example_hops [6];
       logic [13:0] bases [GROUPS];
@@ -878,9 +889,19 @@
           group_route_word(7, 1'b0, 24, 5, ip(10, 1, 2, 0)) !== 64'hA0E6_0005_0A01_0200)
         bench_error("sizes: the bench's command words differ from the interface's examples");
 
-      // group 5 with base 1000 and size 3, named by 10.1.2.0/24 in tenant 7
-      example_hashes = '{16'h0000, 16'h5555, 16'h5556, 16'hAAAA, 16'hAAAB, 16'hFFFF};
+      // group 5 with base 1000 and size 3, named by 10.1.2.0/24 in tenant 7, at the ends of each folded range
+      example_folds = '{16'h0000, 16'h5555, 16'h5556, 16'hAAAA, 16'hAAAB, 16'hFFFF};
+      example_hashes = '{16'h0000, 16'h0055, 16'h0356, 16'h00AA, 16'h01AB, 16'h00FF};
       example_hops = '{14'd1000, 14'd1000, 14'd1001, 14'd1001, 14'd1002, 14'd1002};
+      foreach (example_hashes[k])
+        if (folded_hash(example_hashes[k]) !== example_folds[k] || hash_of(example_folds[k]) !== example_hashes[k] ||
+            member_of(example_hashes[k], 3) != int'(example_hops[k]) - 1000)
+          bench_error($sformatf("sizes: hash %h folds to %h and gives member %0d, the specification's example has %h and %0d",
+                                example_hashes[k], folded_hash(example_hashes[k]), member_of(example_hashes[k], 3),
+                                example_folds[k], int'(example_hops[k]) - 1000));
+      if (member_of(16'h12F0, 16) != 14)
+        bench_error($sformatf("sizes: hash 12f0 gives member %0d of 16, the specification's example has 14",
+                              member_of(16'h12F0, 16)));
       set_tenant(7, 1'b0, 32'h0, 1'b1, 14'd700, 1'b0, 14'd0);
       set_group(5, 1000, 3);
       add_group_route(7, 1'b0, 24, ip(10, 1, 2, 0), 5);
@@ -897,7 +918,7 @@
       end
       wait_lookups();
 
-      // sizes 1 to 16, from base 0 to the top of the next-hop space, each hash range probed at both ends
+      // sizes 1 to 16, from base 0 to the top of the next-hop space, each folded range probed at both ends
       set_tenant(61, 1'b0, 32'h0, 1'b1, 14'd6100, 1'b0, 14'd0);
       for (int g = 0; g < GROUPS; g++) begin
         bases[g] = (g == GROUPS - 1) ? 14'(NEXTHOP_SPACE - GROUP_SIZE_LIMIT) : 14'(1021 * g);
@@ -911,9 +932,9 @@
         int size;
         size = g + 1;
         for (int member = 0; member < size; member++) begin
-          hashed_lookup(member % 4, 61, 1'b0, v4(ip(10, 61, 1, g)), 16'(first_hash(member, size)), 1'b1, 5,
+          hashed_lookup(member % 4, 61, 1'b0, v4(ip(10, 61, 1, g)), hash_of(first_folded(member, size)), 1'b1, 5,
                         bases[g] + 14'(member));
-          hashed_lookup((member + 2) % 4, 61, 1'b0, v4(ip(10, 61, 1, g)), 16'(first_hash(member + 1, size) - 1),
+          hashed_lookup((member + 2) % 4, 61, 1'b0, v4(ip(10, 61, 1, g)), hash_of(first_folded(member + 1, size) - 1),
                         1'b1, 5, bases[g] + 14'(member));
         end
         expect_group(61, 1'b0, 0, ip(10, 61, 1, g), 5, bases[g], size);
@@ -934,8 +955,8 @@
       set_group(15, 16380, 4);
       wait_idle();
       for (int p = 0; p < 4; p++) begin
-        hashed_lookup(p, 61, 1'b0, v4(ip(10, 61, 1, 15)), 16'hC000, 1'b1, 5, 16383);
-        hashed_lookup(p, 61, 1'b0, v4(ip(10, 61, 1, 15)), 16'h3FFF, 1'b1, 5, 16380);
+        hashed_lookup(p, 61, 1'b0, v4(ip(10, 61, 1, 15)), hash_of(16'hC000), 1'b1, 5, 16383);
+        hashed_lookup(p, 61, 1'b0, v4(ip(10, 61, 1, 15)), hash_of(16'h3FFF), 1'b1, 5, 16380);
       end
       wait_lookups();
       set_group(15, 16380, 5);
@@ -982,10 +1003,10 @@
         foreach (example_hashes[k])
           hashed_lookup(p, 7, 1'b0, v4(ip(10, 1, 2, 9)), example_hashes[k], 1'b1, 4, example_hops[k]);
       for (int member = 0; member < 7; member++) begin
-        hashed_lookup(member % 4, 61, 1'b0, v4(ip(10, 61, 1, 12)), 16'(first_hash(member, 7)), 1'b1, 5,
-                      14'(3333 + member));
-        hashed_lookup((member + 1) % 4, 61, 1'b0, v4(ip(10, 61, 1, 2)), 16'(first_hash(member + 1, 7) - 1), 1'b1, 5,
+        hashed_lookup(member % 4, 61, 1'b0, v4(ip(10, 61, 1, 12)), hash_of(first_folded(member, 7)), 1'b1, 5,
                       14'(3333 + member));
+        hashed_lookup((member + 1) % 4, 61, 1'b0, v4(ip(10, 61, 1, 2)), hash_of(first_folded(member + 1, 7) - 1), 1'b1,
+                      5, 14'(3333 + member));
       end
       expect_group(7, 1'b0, 0, ip(10, 1, 3, 77), 4, 1000, 3);
       expect_group(61, 1'b0, 0, ip(10, 61, 1, 5), 5, 1000, 3);
@@ -998,9 +1019,11 @@
       $display("sizes: groups of 0 to 16 members answered, sets of 17 and 31 members and past 16383 refused, reserved bits ignored");
     endtask
 
-    // number of hashes 16 * i + offset, i from 0 to 4095, that fall in a member's range
+    // Number of hashes 16 * i + offset, i from 0 to 4095, that fall in a member's range. The fold
+    // keeps the low byte and maps the high byte one to one for each low byte, so these hashes
+    // fold onto the values 16 * i + offset again, and the count is taken over the folded range.
     function int sampled_count(int member, int size, int offset);
-      return (first_hash(member + 1, size) - offset + 15) / 16 - (first_hash(member, size) - offset + 15) / 16;
+      return (first_folded(member + 1, size) - offset + 15) / 16 - (first_folded(member, size) - offset + 15) / 16;
     endfunction
 
     // members counted over a sweep of hashes, against the mapping and its evenness
@@ -1092,7 +1115,7 @@
         counts = "";
         for (int m = 0; m < GROUP_SIZE_LIMIT; m++) begin
           int expected;
-          expected = (m < size) ? first_hash(m + 1, size) - first_hash(m, size) : 0;
+          expected = (m < size) ? first_folded(m + 1, size) - first_folded(m, size) : 0;
           if (member_count[size - 1][m] != expected)
             bench_error($sformatf("spread: size %0d member %0d answered %0d hashes, its range holds %0d",
                                   size, m, member_count[size - 1][m], expected));
