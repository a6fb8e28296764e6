--- a/rtl/tme_regs.sv
+++ b/rtl/tme_regs.sv
@@ -28,6 +28,7 @@
   input  logic        purge_done,
   input  logic        framing_error,
   input  logic        axi_error,
+  input  logic        collision,
   input  logic [31:0] page_count,
   output logic        push_valid,
   output logic [23:0] push_base,
@@ -81,10 +82,10 @@
   logic        source_done;
   logic [32:0] source_answer;
   logic [31:0] read_data;
-  logic [3:0]  irq_enable;
-  logic [2:0]  sticky;
-  logic [2:0]  sticky_clear;
-  logic [2:0]  event_seen;
+  logic [4:0]  irq_enable;
+  logic [3:0]  sticky;
+  logic [3:0]  sticky_clear;
+  logic [3:0]  event_seen;
   logic [9:0]  store_base_copy;
   logic        core_alive_sync;
   logic        core_ready_sync;
@@ -226,12 +227,11 @@
   // Fabric side: registers
   // ==========================================================================
 
-  // bit 6 of STATUS and IRQ_ENABLE is kept for the collision status
   always_comb begin
     case (index_q)
-      INDEX_STATUS:     read_data = {24'd0, free_full_sync, 1'b0, sticky, free_empty_sync,
+      INDEX_STATUS:     read_data = {24'd0, free_full_sync, sticky, free_empty_sync,
                                      purge_busy_sync, core_ready_sync};
-      INDEX_IRQ_ENABLE: read_data = {26'd0, irq_enable, 2'b00};
+      INDEX_IRQ_ENABLE: read_data = {25'd0, irq_enable, 2'b00};
       INDEX_STORE_BASE: read_data = {22'd0, store_base_copy};
       default:          read_data = 32'd0;
     endcase
@@ -245,19 +245,19 @@
     end
   end
 
-  assign sticky_clear = (local_done && write_q && (index_q == INDEX_STATUS)) ? wdata_q[5:3] : 3'b000;
+  assign sticky_clear = (local_done && write_q && (index_q == INDEX_STATUS)) ? wdata_q[6:3] : 4'b0000;
 
   // a new event wins over a clear in the same cycle
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
-      sticky          <= 3'b000;
-      irq_enable      <= 4'd0;
+      sticky          <= 4'b0000;
+      irq_enable      <= 5'd0;
       store_base_copy <= 10'd0;
       irq             <= 1'b0;
     end else begin
       sticky <= (sticky & ~sticky_clear) | event_seen;
       if (local_done && write_q && (index_q == INDEX_IRQ_ENABLE)) begin
-        irq_enable <= wdata_q[5:2];
+        irq_enable <= wdata_q[6:2];
       end
       if (command_ok && write_q && (index_q == INDEX_STORE_BASE)) begin
         store_base_copy <= wdata_q[9:0];
@@ -344,6 +344,17 @@
     .destination_pulse  (event_seen[2])
   );
 
+  tme_cdc_event u_collision_event (
+    .source_clk         (core_clk),
+    .source_clear       (clear_delay[1]),
+    .source_slot        (event_slot),
+    .source_pulse       (collision),
+    .destination_clk    (fab_clk),
+    .destination_rst_n  (fab_rst_n),
+    .destination_enable (settle[2] && core_alive_sync),
+    .destination_pulse  (event_seen[3])
+  );
+
   // ==========================================================================
   // Fabric to core commands
   // ==========================================================================
--- a/rtl/tme_top.sv
+++ b/rtl/tme_top.sv
@@ -134,10 +134,7 @@
   logic [SLICES-1:0][SLOT_BITS-1:0]    store_slot;
   logic [SLICES-1:0]                   result_valid;
   logic [SLICES-1:0][LINE_ID_BITS-1:0] result_line;
-  // the slice collision results wait for the collision status bit
-  // verilator lint_off UNUSEDSIGNAL
   logic [SLICES-1:0]                   result_collision;
-  // verilator lint_on UNUSEDSIGNAL
   logic [SLICES-1:0]                   result_extent_free;
   logic [SLICES-1:0]                   result_swept;
   logic [SLICES-1:0]                   result_axi_error;
@@ -721,6 +718,7 @@
     .purge_done    (purge_done),
     .framing_error (framing_error),
     .axi_error     (axi_error),
+    .collision     (|result_collision),
     .page_count    (page_count),
     .push_valid    (free_push_valid),
     .push_base     (free_push_base),
