--- a/rtl/wqs_clocks.sv
+++ b/rtl/wqs_clocks.sv
@@ -30,7 +30,9 @@
   end
 
   // outside shift two flops of opposite sense enable the gates, because timing analysis stops the clock
-  // at a clock gate whose enable is constant. their or is 1 on every edge, the first capture edge included
+  // at a clock gate whose enable is constant. their or is 1 on every edge, the first capture edge included.
+  // both can start low at power-up, so the core reset pin opens the gates as well, or the first edge after
+  // power-up would be lost and the core reset would reach the outputs one edge late
   always_ff @(posedge core_clk) begin
     func_seen_q <= ~scan_en;
     shift_seen_q <= scan_en;
@@ -41,7 +43,7 @@
       if (scan_en) begin
         gate_enable[k] = (phase_q == 2'(k));
       end else begin
-        gate_enable[k] = func_seen_q | shift_seen_q;
+        gate_enable[k] = func_seen_q | shift_seen_q | ~core_rst_n;
       end
     end
   end
