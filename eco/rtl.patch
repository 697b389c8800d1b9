--- a/rtl/cmc_cfg.sv
+++ b/rtl/cmc_cfg.sv
@@ -1,5 +1,5 @@
 // ===========================================================================
-// cmc_cfg.sv : clear values, enables and metadata base
+// cmc_cfg.sv : clear values, enables, metadata base and encode disables
 // ===========================================================================
 
 module cmc_cfg (
@@ -12,16 +12,19 @@
 
     output logic [255:0] clear_value,
     output logic [7:0]   clear_enable,
-    output logic [31:0]  meta_base
+    output logic [31:0]  meta_base,
+    output logic [1:0]   encode_disable
 );
 
     localparam logic [3:0] INDEX_ENABLE = 4'd8;
     localparam logic [3:0] INDEX_BASE   = 4'd9;
+    localparam logic [3:0] INDEX_ENCODE = 4'd10;
 
     logic [31:0] clear_register [8];
     logic [7:0]  enable_register;
     logic [7:0]  locked;
     logic [31:0] base_register;
+    logic [1:0]  disable_register;
 
     // Clear values
     // A value is locked from the first cycle its enable bit is set, so tiles
@@ -60,7 +63,17 @@
         end
     end
 
-    assign clear_enable = enable_register;
-    assign meta_base    = base_register;
+    // Encode disables
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            disable_register <= 2'd0;
+        end else if (write && (index == INDEX_ENCODE)) begin
+            disable_register <= value[1:0];
+        end
+    end
+
+    assign clear_enable   = enable_register;
+    assign meta_base      = base_register;
+    assign encode_disable = disable_register;
 
 endmodule
--- a/rtl/cmc.sv
+++ b/rtl/cmc.sv
@@ -107,6 +107,7 @@
     logic [255:0]     clear_value;
     logic [7:0]       clear_enable;
     logic [31:0]      meta_base;
+    logic [1:0]       encode_disable;
 
     // Banks
     logic [1:0]       bank_init_done;
@@ -293,14 +294,15 @@
     );
 
     cmc_cfg u_cfg (
-        .clk          (clk),
-        .reset        (reset_cfg),
-        .write        (cfg_write),
-        .index        (cfg_index),
-        .value        (cfg_value),
-        .clear_value  (clear_value),
-        .clear_enable (clear_enable),
-        .meta_base    (meta_base)
+        .clk            (clk),
+        .reset          (reset_cfg),
+        .write          (cfg_write),
+        .index          (cfg_index),
+        .value          (cfg_value),
+        .clear_value    (clear_value),
+        .clear_enable   (clear_enable),
+        .meta_base      (meta_base),
+        .encode_disable (encode_disable)
     );
 
     // =======================================================================
@@ -579,6 +581,7 @@
         .mt_last        (mt_last),
         .clear_value    (clear_value),
         .clear_enable   (clear_enable),
+        .encode_disable (encode_disable),
         .cmd_valid      (pk_cmd_valid),
         .cmd_ready      (pk_cmd_ready),
         .cmd            (pk_cmd),
--- a/rtl/cmc_packer.sv
+++ b/rtl/cmc_packer.sv
@@ -28,6 +28,7 @@
 
     input  logic [255:0] clear_value,
     input  logic [7:0]   clear_enable,
+    input  logic [1:0]   encode_disable,
 
     output logic         cmd_valid,
     input  logic         cmd_ready,
@@ -373,10 +374,10 @@
         if (all_equal && (clear_match != 8'd0)) begin
             decided_format = FORMAT_CONSTANT;
             decided_state  = {1'b0, bit_index(clear_first)} + 4'd1;
-        end else if (fits_d2) begin
+        end else if (fits_d2 && !encode_disable[0]) begin
             decided_format = FORMAT_D2;
             decided_state  = STATE_D2;
-        end else if (fits_d4) begin
+        end else if (fits_d4 && !encode_disable[1]) begin
             decided_format = FORMAT_D4;
             decided_state  = STATE_D4;
         end else begin
--- a/rtl/cmc_sector_queue.sv
+++ b/rtl/cmc_sector_queue.sv
@@ -2,7 +2,9 @@
 // cmc_sector_queue.sv : sector queue control around a 64x256 macro
 // ===========================================================================
 
-module cmc_sector_queue (
+module cmc_sector_queue #(
+    parameter bit FLOP_BEHIND_READ = 1'b0
+) (
     input  logic         clk,
     input  logic         reset,
     input  logic         scan_en,
@@ -58,15 +60,25 @@
     assign out_kept   = out_count - {1'b0, pop};
     assign macro_held = (macro_unread != 7'd0) || read_pending;
 
-    assign macro_almost_empty = macro_unread <= 7'd1;
+    // The last unread beat counts as gone only in the cycle its read
+    // issues. That read can wait for room at the output, and a beat let in
+    // before it would take the macro port first and delay it.
+    assign macro_almost_empty = (macro_unread == 7'd0) || ((macro_unread == 7'd1) && read_issue);
 
     // The flop stage never holds data while a macro read is in flight, so
     // at most one beat enters the output FIFO in a cycle.
     assign flop_move   = (flop_count != 3'd0) && (out_kept != 2'd2);
     assign out_settled = out_kept + {1'b0, flop_move} + {1'b0, read_pending};
 
+    // With FLOP_BEHIND_READ set, a beat that comes in as the last macro
+    // read lands goes to the empty flop stage. In the macro it would block
+    // the reads of the beats behind it, and the output would run dry.
+    logic flop_open;
+
+    assign flop_open = FLOP_BEHIND_READ ? (macro_unread == 7'd0) : !macro_held;
+
     assign arrive_out   = in_valid && !macro_held && (flop_count == 3'd0) && (out_kept != 2'd2);
-    assign arrive_flop  = in_valid && !macro_held && !arrive_out && !((flop_count == 3'd4) && !flop_move);
+    assign arrive_flop  = in_valid && flop_open && !arrive_out && !((flop_count == 3'd4) && !flop_move);
     assign arrive_macro = in_valid && !arrive_out && !arrive_flop;
 
     // A read lands two edges later, so it goes only when the output FIFO
--- a/rtl/cmc_rq.sv
+++ b/rtl/cmc_rq.sv
@@ -31,7 +31,9 @@
         .rdata (ram_rdata)
     );
 
-    cmc_sector_queue u_queue (
+    cmc_sector_queue #(
+        .FLOP_BEHIND_READ (1'b1)
+    ) u_queue (
         .clk                (clk),
         .reset              (reset),
         .scan_en            (scan_en),
@@ -49,8 +51,9 @@
     );
 
     // The DRAM port holds its ready low while the macro drains, and raises
-    // it once one unread beat is left. A beat let in then lands two cycles
-    // later, behind that beat, so the expander sees no gap.
+    // it once the macro is empty or its last unread beat is read. A beat let
+    // in then lands two cycles later, behind that beat, so the expander sees
+    // no gap.
     assign in_space = macro_almost_empty;
 
 endmodule
