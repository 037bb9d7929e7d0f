diff -ruN a/tb/step_fault_gate.svh b/tb/step_fault_gate.svh
--- a/tb/step_fault_gate.svh
+++ b/tb/step_fault_gate.svh
@@ -0,0 +1,9 @@
+// RTL NAMES IN THE ROUTED TOP
+// Included at the end of the routed top for the fault bench, which reads
+// these nets of the RTL top. The netlist has no nets of these names, so each
+// is taken at a partition pin, which carries the same value at zero delay.
+// The flag is the netlist's own net step_fault, the spare flop's Q after
+// its buffer.
+wire core_rst_n = u_pair2.rst_n;
+wire seq_start  = u_pair0.seq_start;
+wire seq_last   = u_pair0.seq_last;
