diff --git a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
index e9f3b4d..63be7c5 100644
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -71,6 +71,7 @@ module apb_regs (
   logic identifier_register;
   logic status_register;
   logic core_register;
+  logic dac_enable_register;
   logic sram_window;
   logic core_target;
   logic unmapped;
@@ -78,7 +79,9 @@ module apb_regs (
   assign selected = apb_psel;
   assign identifier_register = (apb_paddr[15:2] == 14'h0000);
   assign status_register = (apb_paddr[15:2] == 14'h0001);
-  assign core_register = (apb_paddr[15:6] == 10'b0000_0001_00) && (apb_paddr[5:2] != 4'd2) && (apb_paddr[5:2] != 4'd3);
+  assign dac_enable_register = (apb_paddr[15:2] == 14'h0050);
+  assign core_register = ((apb_paddr[15:6] == 10'b0000_0001_00) && (apb_paddr[5:2] != 4'd2) && (apb_paddr[5:2] != 4'd3)) ||
+                         dac_enable_register;
   assign sram_window = (apb_paddr[15:13] == 3'b100);
   assign core_target = core_register || sram_window;
   assign unmapped = !identifier_register && !status_register && !core_target;
diff --git a/rtl/top/bicske_dds.sv b/rtl/top/bicske_dds.sv
index 0c8ddab..c84339c 100644
--- a/rtl/top/bicske_dds.sv
+++ b/rtl/top/bicske_dds.sv
@@ -289,6 +289,7 @@ module bicske_dds (
   logic [31:0] held_write_data;
   logic        held_write;
   logic [31:0] core_read_data;
+  logic [3:0]  dac_enable;
   logic [3:0][3:0] tile_status;
 
   apb_regs u_apb_regs (
@@ -335,7 +336,8 @@ module bicske_dds (
     .sram_address     (sram_address),
     .sram_data        (sram_data),
     .sram_granted     (sram_granted),
-    .sram_read_data   (sram_read_data)
+    .sram_read_data   (sram_read_data),
+    .dac_enable       (dac_enable)
   );
 
   // TILE ROW
@@ -404,6 +406,7 @@ module bicske_dds (
     .clk          (clk),
     .rst_n        (core_rst_n),
     .tile_samples (tile_samples),
+    .dac_enable   (dac_enable),
     .dac_data     (dac_data)
   );
 
diff --git a/rtl/top/core_regs.sv b/rtl/top/core_regs.sv
index 152fd1e..5591d15 100644
--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -22,7 +22,8 @@ module core_regs (
   output logic [7:0]      sram_address,
   output logic [63:0]     sram_data,
   input  logic [3:0]      sram_granted,
-  input  logic [3:0][63:0] sram_read_data
+  input  logic [3:0][63:0] sram_read_data,
+  output logic [3:0]      dac_enable
 );
 
   localparam logic [3:0] INDEX_EPOCH_LOW = 4'd0;
@@ -32,6 +33,8 @@ module core_regs (
   localparam logic [3:0] INDEX_TIME_LOW = 4'd14;
   localparam logic [3:0] INDEX_TIME_HIGH = 4'd15;
 
+  localparam logic [15:2] ADDRESS_DAC_ENABLE = 14'h0050;
+
   localparam logic [1:0] TILE_EPOCH = 2'd0;
   localparam logic [1:0] TILE_DELAY = 2'd1;
   localparam logic [1:0] TILE_STATUS_CLEAR = 2'd2;
@@ -57,6 +60,7 @@ module core_regs (
   logic [3:0] register_index;
   logic       delay_register;
   logic       status_register;
+  logic       dac_enable_register;
 
   assign sram_window = (held_address[15:13] == 3'b100);
   assign window_index = held_address[12:11];
@@ -66,6 +70,7 @@ module core_regs (
   assign register_index = held_address[5:2];
   assign delay_register = (register_index[3:2] == 2'b01);
   assign status_register = (register_index[3:2] == 2'b10);
+  assign dac_enable_register = (held_address == ADDRESS_DAC_ENABLE);
 
   // REGISTERS
   logic [31:0]      epoch_low;      // held until EPOCH_HI is written
@@ -84,7 +89,9 @@ module core_regs (
 
   always_comb begin
     register_value = 32'd0;
-    if (register_block) begin
+    if (dac_enable_register) begin
+      register_value = {28'd0, dac_enable};
+    end else if (register_block) begin
       if (delay_register) begin
         register_value = link_delay[register_index[1:0]];
       end else if (status_register) begin
@@ -137,6 +144,7 @@ module core_regs (
       sram_address <= 8'd0;
       sram_select <= 2'd0;
       sram_upper <= 1'b0;
+      dac_enable <= 4'hF;
     end else begin
       player_clear <= 4'd0;
       unknown_clear <= 1'b0;
@@ -161,6 +169,8 @@ module core_regs (
               if (register_block && (register_index == INDEX_TIME_LOW)) begin
                 time_snapshot <= time_count[63:32];
               end
+            end else if (dac_enable_register) begin
+              dac_enable <= held_write_data[3:0];
             end else if (register_block) begin
               if (register_index == INDEX_EPOCH_LOW) begin
                 epoch_low <= held_write_data;
diff --git a/rtl/top/dac_out.sv b/rtl/top/dac_out.sv
index 706057c..7e04d52 100644
--- a/rtl/top/dac_out.sv
+++ b/rtl/top/dac_out.sv
@@ -3,14 +3,24 @@ module dac_out (
   input  logic         clk,
   input  logic         rst_n,
   input  logic [127:0] tile_samples,
+  input  logic [3:0]   dac_enable,      // one bit per channel
   output logic [127:0] dac_data
 );
 
+  // CHANNEL ENABLE
+  logic [127:0] enabled_samples;
+
+  always_comb begin
+    for (int channel = 0; channel < 4; channel++) begin
+      enabled_samples[32 * channel +: 32] = dac_enable[channel] ? tile_samples[32 * channel +: 32] : 32'd0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dac_data <= '0;
     end else begin
-      dac_data <= tile_samples;
+      dac_data <= enabled_samples;
     end
   end
 
