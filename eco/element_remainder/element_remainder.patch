--- a/rtl/element_correlator.sv
+++ b/rtl/element_correlator.sv
@@ -10,6 +10,10 @@
 // defined (the four-channel derivative) the loop error is divided rather than
 // rounded, and the remainder goes into the modulator's next sample.
 
+// Release 1.2 of the three-channel macro takes the remainder form as a functional ECO on the
+// routed database of release 1.1, so the form is set here rather than by the level's defines.
+`define ELEMENT_REMAINDER
+
 module element_correlator (
     input  logic         clk,
     input  logic         rst_n,
