--- a/rtl/binner.v
+++ b/rtl/binner.v
@@ -96,7 +96,7 @@
     wire [39:6]  config_head_base;
     wire [21:0]  config_pool_base;
     wire [21:0]  config_pool_limit;
-    wire [2:0]   status_clear;
+    wire [3:0]   status_clear;
     wire         extend_valid;
     wire [21:0]  extend_value;
 
@@ -106,6 +106,7 @@
     wire         write_error;
     wire         frame_active;
     wire         init_busy;
+    wire         init_done;
     wire [21:0]  live_limit;
     wire [21:0]  pool_next;
     wire [31:0]  block_count;
@@ -260,6 +261,7 @@
         .write_error    (write_error),
         .frame_active   (frame_active),
         .init_busy      (init_busy),
+        .init_done      (init_done),
         .live_limit     (live_limit),
         .pool_next      (pool_next),
         .block_count    (block_count),
@@ -326,6 +328,7 @@
         .write_error       (write_error),
         .frame_active      (frame_active),
         .init_busy         (init_busy),
+        .init_done         (init_done),
         .error_addr        (error_addr),
         .error_resp        (error_resp),
         .block_count       (block_count)
--- a/rtl/frame_control.v
+++ b/rtl/frame_control.v
@@ -61,12 +61,13 @@
     input  wire         write_error_set,
     input  wire [39:6]  error_addr_set,
     input  wire [1:0]   error_resp_set,
-    input  wire [2:0]   status_clear,
+    input  wire [3:0]   status_clear,
     output reg          frame_done,
     output reg          pool_empty,
     output reg          write_error,
     output wire         frame_active,
     output wire         init_busy,
+    output reg          init_done,
     output reg  [39:6]  error_addr,
     output reg  [1:0]   error_resp,
     output reg  [31:0]  block_count
@@ -316,22 +317,26 @@
     // Sticky status, where a set wins over a clear. The clear is a control-domain
     // level of two clk cycles, so it acts in its first cycle only, and a set in
     // that cycle is not wiped in the next.
-    reg  [2:0] clear_seen;
-    wire [2:0] clear_first;
+    reg  [3:0] clear_seen;
+    wire [3:0] clear_first;
+    wire       init_finish;
 
     assign clear_first = status_clear & ~clear_seen;
+    assign init_finish = init_busy & slices_idle;
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            clear_seen <= 3'b000;
+            clear_seen <= 4'b0000;
             frame_done <= 1'b0;
             pool_empty <= 1'b0;
             write_error <= 1'b0;
+            init_done <= 1'b0;
         end else begin
             clear_seen <= status_clear;
             frame_done <= frame_finish | (frame_done & !clear_first[0]);
             pool_empty <= pool_empty_set | (pool_empty & !clear_first[1]);
             write_error <= write_error_set | (write_error & !clear_first[2]);
+            init_done <= init_finish | (init_done & !clear_first[3]);
         end
     end
 
--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -32,6 +32,7 @@
     input  wire        write_error,
     input  wire        frame_active,
     input  wire        init_busy,
+    input  wire        init_done,
     input  wire [21:0] live_limit,
     input  wire [21:0] pool_next,
     input  wire [31:0] block_count,
@@ -44,7 +45,7 @@
     output reg  [39:6] head_base,
     output reg  [21:0] pool_base,
     output reg  [21:0] pool_limit,
-    output reg  [2:0]  status_clear,
+    output reg  [3:0]  status_clear,
     output reg         extend_valid,
     output reg  [21:0] extend_value
 );
@@ -67,7 +68,7 @@
     localparam [5:0] ERROR_ADDR_LO = 6'h0F;
     localparam [5:0] ERROR_ADDR_HI = 6'h10;
 
-    reg  [2:0]  irq_enable;
+    reg  [3:0]  irq_enable;
 
     reg         write_address_held;
     reg  [5:0]  write_address;
@@ -86,8 +87,8 @@
         begin
             case (address)
                 CONTROL:       image = {31'd0, enable};
-                STATUS:        image = {22'd0, init_busy, frame_active, 5'd0, write_error, pool_empty, frame_done};
-                IRQ_ENABLE:    image = {29'd0, irq_enable};
+                STATUS:        image = {22'd0, init_busy, frame_active, 4'd0, init_done, write_error, pool_empty, frame_done};
+                IRQ_ENABLE:    image = {28'd0, irq_enable};
                 BLOCK_BASE_LO: image = {block_base[31:9], 9'd0};
                 BLOCK_BASE_HI: image = {24'd0, block_base[39:32]};
                 CHUNK_BASE_LO: image = {chunk_base[31:6], 6'd0};
@@ -150,23 +151,23 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             enable <= 1'b0;
-            irq_enable <= 3'd0;
+            irq_enable <= 4'd0;
             block_base <= 31'd0;
             chunk_base <= 34'd0;
             head_base <= 34'd0;
             pool_base <= 22'd0;
             pool_limit <= 22'd0;
-            status_clear <= 3'd0;
+            status_clear <= 4'd0;
             extend_valid <= 1'b0;
             extend_value <= 22'd0;
         end else begin
-            status_clear <= 3'd0;
+            status_clear <= 4'd0;
             extend_valid <= 1'b0;
             if (write_now) begin
                 case (write_address)
                     CONTROL:       enable <= new_value[0];
-                    STATUS:        status_clear <= write_data[2:0] & byte_mask[2:0];
-                    IRQ_ENABLE:    irq_enable <= new_value[2:0];
+                    STATUS:        status_clear <= write_data[3:0] & byte_mask[3:0];
+                    IRQ_ENABLE:    irq_enable <= new_value[3:0];
                     BLOCK_BASE_LO: block_base[31:9] <= new_value[31:9];
                     BLOCK_BASE_HI: block_base[39:32] <= new_value[7:0];
                     CHUNK_BASE_LO: chunk_base[31:6] <= new_value[31:6];
@@ -214,7 +215,7 @@
         if (!rst_n)
             irq <= 1'b0;
         else
-            irq <= |({write_error, pool_empty, frame_done} & irq_enable);
+            irq <= |({init_done, write_error, pool_empty, frame_done} & irq_enable);
     end
 
 endmodule
