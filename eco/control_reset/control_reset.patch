--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -4,6 +4,10 @@
 // value after its address edge. Core registers are captured by core-side
 // read muxes at the core edge between, selected by the read index.
 
+// Release 1.3 of the three-channel macro takes the reset value 0 of CONTROL as a functional ECO,
+// so the value is set here rather than by the level's defines.
+`define ADAPT_RESET_CLEAR
+
 module axil_regs #(
     parameter int NUM_CHANNELS = 4
 ) (
