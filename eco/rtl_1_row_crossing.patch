diff --git a/rtl/vpu_arith.v b/rtl/vpu_arith.v
index c3b2466..f722842 100644
--- a/rtl/vpu_arith.v
+++ b/rtl/vpu_arith.v
@@ -22,17 +22,17 @@ module vpu_arith #(
     input  wire               slide_slot_request,
 
     output wire               read0_enable,
-    output wire [5:0]         read0_row,
+    output wire [11:0]        read0_row,
     input  wire [127:0]       read0_data,
     output wire               read1_enable,
-    output wire [5:0]         read1_row,
+    output wire [11:0]        read1_row,
     input  wire [127:0]       read1_data,
     output wire               read2_request,
-    output wire [5:0]         read2_row,
+    output wire [11:0]        read2_row,
     input  wire [127:0]       read2_data,
 
     output wire [1:0]         write_enable,
-    output wire [5:0]         write_row,
+    output wire [11:0]        write_row,
     output reg  [127:0]       write_data,
     output reg  [127:0]       write_mask,
     output wire               lsu_slot,
@@ -166,6 +166,34 @@ module vpu_arith #(
     wire        last_beat = (next_first >= queue_vl[0]);
     wire [5:0]  acc_row = head_wide ? {queue_vd[0], first[3]} : {queue_vd[0], first[2]};
 
+    // Where LANES does not divide the four elements of an operand row, a beat can run past
+    // the end of a row. Its last elements then lie in bank 0 of the next row, so each bank
+    // is read and written at a row of its own, and the spacing check covers both rows.
+    localparam ROW_CROSSING = (4 % LANES) != 0;
+
+    // element first + offset lies in the row after the one of element first
+    function automatic crosses_row(input [3:0] first_element, input wide, input integer offset);
+        crosses_row = wide ? ({1'b0, first_element[2:0]} + offset > 7) : ({1'b0, first_element[1:0]} + offset > 3);
+    endfunction
+
+    // accumulator quarters that a beat's active lanes cover in the row after its first
+    function automatic [3:0] next_row_quarters(input [3:0] first_element, input wide, input [LANES-1:0] lanes);
+        integer lane;
+        reg [4:0] element;
+        begin
+            next_row_quarters = 4'd0;
+            for (lane = 0; lane < LANES; lane = lane + 1) begin
+                element = {1'b0, first_element} + lane;
+                if (ROW_CROSSING && lanes[lane] && crosses_row(first_element, wide, lane))
+                    next_row_quarters = next_row_quarters | (4'd1 << (wide ? element[2:1] : element[1:0]));
+            end
+        end
+    endfunction
+
+    wire operand_crossing = ROW_CROSSING && crosses_row(first, 1'b0, LANES - 1);
+    wire read0_crossing = ROW_CROSSING && crosses_row(stage_first[2], stage_wide[2], LANES - 1);
+    wire write_crossing = ROW_CROSSING && crosses_row(stage_first[7], stage_wide[7], LANES - 1);
+
     wire [LANES-1:0] active;
     wire [3:0] quarter_hit [0:LANES-1];
     generate
@@ -173,7 +201,7 @@ module vpu_arith #(
             wire [4:0] element = {1'b0, first} + k;
             wire [1:0] quarter = head_wide ? element[2:1] : element[1:0];
             assign active[k] = (element < queue_vl[0]);
-            assign quarter_hit[k] = 4'd1 << quarter;
+            assign quarter_hit[k] = (ROW_CROSSING && crosses_row(first, head_wide, k)) ? 4'd0 : 4'd1 << quarter;
         end
     endgenerate
 
@@ -185,14 +213,24 @@ module vpu_arith #(
             quarters = quarters | quarter_hit[q];
     end
 
+    wire [3:0] quarters_next = next_row_quarters(first, head_wide, active);
+
     // accumulator spacing: exactly three beats uses the loop, six or more reads the file
     wire [5:1] overlap;
     generate
         for (k = 1; k < 6; k = k + 1) begin : g_overlap
-            assign overlap[k] = stage_valid[k] & (stage_row[k] == acc_row) & (|(stage_quarters[k] & quarters));
+            wire [3:0] stage_next = next_row_quarters(stage_first[k], stage_wide[k], stage_active[k]);
+            wire row_equal = (stage_row[k] == acc_row);
+            wire row_after = (stage_row[k] == acc_row + 6'd1);
+            wire row_before = (stage_row[k] + 6'd1 == acc_row);
+            assign overlap[k] = stage_valid[k] & ((row_equal & (|(stage_quarters[k] & quarters))) |
+                                                  (row_equal & (|(stage_next & quarters_next))) |
+                                                  (row_after & (|(stage_quarters[k] & quarters_next))) |
+                                                  (row_before & (|(stage_next & quarters))));
         end
     endgenerate
-    wire same_elements = (stage_quarters[3] == quarters) & (stage_wide[3] == head_wide);
+    wire same_elements = (stage_quarters[3] == quarters) & (stage_wide[3] == head_wide) &
+                         (next_row_quarters(stage_first[3], stage_wide[3], stage_active[3]) == quarters_next);
     wire spacing_stall = ~head_zero & (overlap[1] | overlap[2] | overlap[4] | overlap[5] | (overlap[3] & ~same_elements));
     wire [LANES-1:0] loop_lanes = {LANES{~head_zero & overlap[3] & same_elements}} & stage_active[3];
 
@@ -214,9 +252,12 @@ module vpu_arith #(
 
     // read addresses
     assign read1_enable = issue;
-    assign read1_row = {queue_vs2[0], 1'b0} + {4'd0, first[3:2]};
+    // bank 1 in the upper half, bank 0 in the lower
+    wire [5:0] vs2_row = {queue_vs2[0], 1'b0} + {4'd0, first[3:2]};
+    wire [5:0] vs1_row = {queue_vs1[0], 1'b0} + {4'd0, first[3:2]};
+    assign read1_row = {vs2_row, vs2_row + {5'd0, operand_crossing}};
     assign read2_request = fetch | (issue & needs_read2);
-    assign read2_row = fetch ? {fetch_register, 1'b0} : ({queue_vs1[0], 1'b0} + {4'd0, first[3:2]});
+    assign read2_row = fetch ? {2{fetch_register, 1'b0}} : {vs1_row, vs1_row + {5'd0, operand_crossing}};
 
     wire entry_a = q0_hit_a[1];
     wire entry_b = q0_hit_b[1];
@@ -458,7 +499,7 @@ module vpu_arith #(
 
     // accumulator read, skipped where every active lane takes the loop
     assign read0_enable = stage_valid[2] & ~stage_zero[2] & (|(stage_active[2] & ~stage_loop[2]));
-    assign read0_row = stage_row[2];
+    assign read0_row = {stage_row[2], stage_row[2] + {5'd0, read0_crossing}};
 
     // write-back
     // decode each position, because a variable offset on the left becomes a
@@ -488,7 +529,7 @@ module vpu_arith #(
 
     assign write_enable[0] = stage_valid[7] & (|write_mask[63:0]);
     assign write_enable[1] = stage_valid[7] & (|write_mask[127:64]);
-    assign write_row = stage_row[7];
+    assign write_row = {stage_row[7], stage_row[7] + {5'd0, write_crossing}};
     assign lsu_slot = stage_owner[7][0];
     assign slide_slot = stage_owner[7][1];
 
diff --git a/rtl/vpu_engine.v b/rtl/vpu_engine.v
index adfa131..7ea4041 100644
--- a/rtl/vpu_engine.v
+++ b/rtl/vpu_engine.v
@@ -238,13 +238,13 @@ module vpu_engine #(
 
     // register file
     wire         read0_enable;
-    wire [5:0]   read0_row;
+    wire [11:0]  read0_row;
     wire [127:0] read0_data;
     wire         read1_enable;
-    wire [5:0]   read1_row;
+    wire [11:0]  read1_row;
     wire [127:0] read1_data;
     wire         arith_read2_request;
-    wire [5:0]   arith_read2_row;
+    wire [11:0]  arith_read2_row;
     wire         lsu_read2_request;
     wire [5:0]   lsu_read2_row;
     wire         lsu_read2_grant;
@@ -253,7 +253,7 @@ module vpu_engine #(
     wire         slide_read2_grant;
     wire [127:0] read2_data;
     wire [1:0]   arith_write_enable;
-    wire [5:0]   arith_write_row;
+    wire [11:0]  arith_write_row;
     wire [127:0] arith_write_data;
     wire [127:0] arith_write_mask;
     wire         lsu_slot;
diff --git a/rtl/vpu_regfile.v b/rtl/vpu_regfile.v
index 02ecb90..95ea494 100644
--- a/rtl/vpu_regfile.v
+++ b/rtl/vpu_regfile.v
@@ -4,14 +4,14 @@ module vpu_regfile (
     output reg          sweep_busy,
 
     input  wire         read0_enable,
-    input  wire [5:0]   read0_row,
+    input  wire [11:0]  read0_row,
     output wire [127:0] read0_data,
     input  wire         read1_enable,
-    input  wire [5:0]   read1_row,
+    input  wire [11:0]  read1_row,
     output wire [127:0] read1_data,
 
     input  wire         arith_read2_request,
-    input  wire [5:0]   arith_read2_row,
+    input  wire [11:0]  arith_read2_row,
     input  wire         lsu_read2_request,
     input  wire [5:0]   lsu_read2_row,
     output wire         lsu_read2_grant,
@@ -21,7 +21,7 @@ module vpu_regfile (
     output wire [127:0] read2_data,
 
     input  wire [1:0]   arith_write_enable,
-    input  wire [5:0]   arith_write_row,
+    input  wire [11:0]  arith_write_row,
     input  wire [127:0] arith_write_data,
     input  wire [127:0] arith_write_mask,
     input  wire         slide_slot,
@@ -66,8 +66,9 @@ module vpu_regfile (
     assign slide_read2_grant = slide_read2_request & ~arith_read2_request & ~lsu_read2_request;
 
     wire read2_enable = arith_read2_request | lsu_read2_request | slide_read2_request;
-    wire [5:0] read2_row = arith_read2_request ? arith_read2_row :
-                           lsu_read2_request ? lsu_read2_row : slide_read2_row;
+    // the arithmetic unit's rows are per bank, the other units read one row in both
+    wire [11:0] read2_row = arith_read2_request ? arith_read2_row :
+                            lsu_read2_request ? {2{lsu_read2_row}} : {2{slide_read2_row}};
 
     // write arbitration per bank
     wire [1:0] slide_has;
@@ -119,7 +120,7 @@ module vpu_regfile (
 
             wire write_enable = sweep_busy | arith_write_enable[b] | lsu_takes[b] | slide_takes[b];
             wire [5:0] write_row = sweep_busy ? sweep_row :
-                                   arith_write_enable[b] ? arith_write_row :
+                                   arith_write_enable[b] ? arith_write_row[6*b +: 6] :
                                    lsu_takes[b] ? lsu_row : slide_word_row;
             wire [63:0] write_data = sweep_busy ? 64'd0 :
                                      arith_write_enable[b] ? arith_write_data[64*b +: 64] :
@@ -134,7 +135,7 @@ module vpu_regfile (
             wire [63:0] copy_data [0:2];
             for (c = 0; c < 3; c = c + 1) begin : g_copy
                 wire read_enable = (c == 0) ? read0_enable : (c == 1) ? read1_enable : read2_enable;
-                wire [5:0] read_row = (c == 0) ? read0_row : (c == 1) ? read1_row : read2_row;
+                wire [5:0] read_row = (c == 0) ? read0_row[6*b +: 6] : (c == 1) ? read1_row[6*b +: 6] : read2_row[6*b +: 6];
                 vpu_regfile_macro u_macro (
                     .clk          (clk),
                     .read_enable  (read_enable),
