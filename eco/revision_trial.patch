--- a/model/maesteg_model.py
+++ b/model/maesteg_model.py
@@ -16,10 +16,10 @@
 IDLE_STUB = 0x00008
 BIST_CYCLES = 10249
 CHIP_ID = 0x5AF1
-# release 2.3 with no metal-only change
+# release 2.3 with the trial's two metal-only changes, Metal3 and then Via2
 REVISION_MAJOR = 2
 REVISION_MINOR = 3
-REVISION_METAL = 0
+REVISION_METAL = 0x018
 REVISION = REVISION_MAJOR << 13 | REVISION_MINOR << 9 | REVISION_METAL
 MACROS = 11
 
--- a/rtl/revision_cells.sv
+++ b/rtl/revision_cells.sv
@@ -1,5 +1,5 @@
 module revision_cells #(
-  parameter logic [8:0] DRAWN = 9'd0
+  parameter logic [8:0] DRAWN = 9'h018
 ) (
   output logic [8:0] metal
 );
