diff -ru a/tb/mudskipper_cpr_tb.sv b/tb/mudskipper_cpr_tb.sv
--- a/tb/mudskipper_cpr_tb.sv
+++ b/tb/mudskipper_cpr_tb.sv
@@ -20,8 +20,8 @@
   localparam bit [11:0] ADDRESS_MBOX_STATUS = 12'h024;
   localparam bit [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};
 
-  // Readable bits of the RW registers; GATE (27:24) reads zero in the base design
-  localparam bit [31:0] CTRL_MASK = 32'h0000_0FFF;
+  // Readable bits of the RW registers, GATE (27:24) included
+  localparam bit [31:0] CTRL_MASK = 32'h0F00_0FFF;
   localparam bit [31:0] SLOT_MAP_MASK = 32'h007F_FFFF;
   localparam bit [31:0] MBOX_CMD_MASK = 32'h0001_07FF;
 
