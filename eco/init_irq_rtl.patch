diff -ru a/rtl/ppmd.sv b/rtl/ppmd.sv
--- a/rtl/ppmd.sv
+++ b/rtl/ppmd.sv
@@ -62,7 +62,7 @@
 
     logic        cfg_enable;
     logic        cfg_flush;
-    logic [4:0]  cfg_irq_clear;
+    logic [5:0]  cfg_irq_clear;
     logic [6:0]  cfg_hold;
     logic [3:0]  cfg_k;
     logic [3:0]  cfg_f;
@@ -83,7 +83,7 @@
     logic        st_busy;
     logic        st_init_done;
     logic        st_frame_error;
-    logic [4:0]  st_irq;
+    logic [5:0]  st_irq;
     logic [15:0] st_overrun;
     logic [15:0] st_discard;
     logic [15:0] st_batches;
@@ -102,7 +102,7 @@
     logic        pd_st_busy;
     logic        pd_st_init_done;
     logic        pd_st_frame_error;
-    logic [4:0]  pd_st_irq;
+    logic [5:0]  pd_st_irq;
     logic [15:0] pd_st_overrun;
     logic [15:0] pd_st_discard;
     logic [15:0] pd_st_batches;
@@ -347,7 +347,7 @@
     );
 
     ppmd_iso_and #(
-        .WIDTH (5)
+        .WIDTH (6)
     ) u_iso_st_irq (
         .data_in  (pd_st_irq),
         .clamp    (clamp_enable),
diff -ru a/rtl/ppmd_datapath.sv b/rtl/ppmd_datapath.sv
--- a/rtl/ppmd_datapath.sv
+++ b/rtl/ppmd_datapath.sv
@@ -29,7 +29,7 @@
     input  logic [15:0]  cfg_s_init,
     input  logic [15:0]  cfg_b_init,
     input  logic         cfg_flush,
-    input  logic [4:0]   cfg_irq_clear,
+    input  logic [5:0]   cfg_irq_clear,
 
     input  logic         acc_req,
     input  logic         acc_write,
@@ -44,7 +44,7 @@
     output logic         st_busy,
     output logic         st_init_done,
     output logic         st_frame_error,
-    output logic [4:0]   st_irq,
+    output logic [5:0]   st_irq,
     output logic [15:0]  st_overrun,
     output logic [15:0]  st_discard,
     output logic [15:0]  st_batches,
@@ -58,11 +58,11 @@
     logic         start;
     logic         flush_seen;
     logic         flush;
-    logic [4:0]   irq_clear_seen;
-    logic [4:0]   irq_clear;
+    logic [5:0]   irq_clear_seen;
+    logic [5:0]   irq_clear;
     logic         stopping;
     logic         stopped;
-    logic [4:0]   irq_event;
+    logic [5:0]   irq_event;
 
     logic         beat_valid;
     logic [127:0] beat_counts;
@@ -426,6 +426,7 @@
     assign irq_event[2] = stopping & stopped;
     assign irq_event[3] = full_event;
     assign irq_event[4] = frame_event;
+    assign irq_event[5] = init_done & ~st_init_done;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ru a/rtl/ppmd_regs.sv b/rtl/ppmd_regs.sv
--- a/rtl/ppmd_regs.sv
+++ b/rtl/ppmd_regs.sv
@@ -30,7 +30,7 @@
 
     output logic        cfg_enable,
     output logic        cfg_flush,
-    output logic [4:0]  cfg_irq_clear,
+    output logic [5:0]  cfg_irq_clear,
     output logic [6:0]  cfg_hold,
     output logic [3:0]  cfg_k,
     output logic [3:0]  cfg_f,
@@ -51,7 +51,7 @@
     input  logic        st_busy,
     input  logic        st_init_done,
     input  logic        st_frame_error,
-    input  logic [4:0]  st_irq,
+    input  logic [5:0]  st_irq,
     input  logic [15:0] st_overrun,
     input  logic [15:0] st_discard,
     input  logic [15:0] st_batches,
@@ -73,8 +73,8 @@
     localparam logic [9:0] IRQ_ENABLE = 10'd11;
     localparam logic [9:0] OWED       = 10'd12;
 
-    // interface revision 1.3, in ID's low byte
-    localparam logic [7:0] REVISION   = 8'h13;
+    // interface revision 1.4, in ID's low byte
+    localparam logic [7:0] REVISION   = 8'h14;
 
     logic        pd_good;
     logic        datapath_in_reset;
@@ -92,7 +92,7 @@
     logic [31:0] write_data;
     logic [3:0]  write_strobe;
 
-    logic [4:0]  irq_enable;
+    logic [5:0]  irq_enable;
 
     logic        table_hit;
     logic        weight_hit;
@@ -214,11 +214,11 @@
                 register_value = {16'd0, st_batches};
             end
             IRQ_STATUS: begin
-                register_value = {27'd0, st_irq};
+                register_value = {26'd0, st_irq};
                 write_refused = 1'b0;
             end
             IRQ_ENABLE: begin
-                register_value = {27'd0, irq_enable};
+                register_value = {26'd0, irq_enable};
                 write_refused = 1'b0;
             end
             OWED: begin
@@ -301,7 +301,7 @@
                 cfg_shift <= write_data[3:0];
             end
             if (address == IRQ_ENABLE && write_strobe[0]) begin
-                irq_enable <= write_data[4:0];
+                irq_enable <= write_data[5:0];
             end
         end
     end
@@ -369,7 +369,7 @@
             cfg_irq_clear <= '0;
         end else begin
             cfg_flush <= commit & (address == CTRL) & write_strobe[0] & write_data[1];
-            cfg_irq_clear <= (commit & (address == IRQ_STATUS) & write_strobe[0] & ~clamp) ? write_data[4:0] : 5'd0;
+            cfg_irq_clear <= (commit & (address == IRQ_STATUS) & write_strobe[0] & ~clamp) ? write_data[5:0] : 6'd0;
         end
     end
 
