--- a/tb/daugava_wqs_tb.sv
+++ b/tb/daugava_wqs_tb.sv
@@ -422,6 +422,18 @@
     ring_tx.push_back(word);
   endfunction
 
+  function automatic void ring_reset_start(int hold);
+    ring_rst_n = 1'b0;
+    ring_reset_edge = ring_cycle;
+    ring_hold = hold;
+    ring_tx.delete();
+    if (response_wanted) begin
+      ring_aborted = 1;
+    end
+    response_wanted = 0;
+    response_count = 0;
+  endfunction
+
   // ring port, driven and judged between rising ring edges
   always @(negedge ring_clk) begin
     ring_word_t word;
@@ -429,16 +441,8 @@
     bit may_drive;
 
     if (ring_reset_request > 0 && ring_rst_n) begin
-      ring_rst_n = 1'b0;
-      ring_reset_edge = ring_cycle;
-      ring_hold = ring_reset_request;
+      ring_reset_start(ring_reset_request);
       ring_reset_request = 0;
-      ring_tx.delete();
-      if (response_wanted) begin
-        ring_aborted = 1;
-      end
-      response_wanted = 0;
-      response_count = 0;
     end else if (!ring_rst_n) begin
       ring_hold--;
       if (ring_hold <= 0) begin
@@ -508,7 +512,7 @@
         response_count = 0;
         response_done = 0;
       end
-    end else begin
+    end else if (!test_phase) begin
       ring_in_valid = 1'b0;
       ring_in_data = 16'($urandom);
     end
@@ -1667,6 +1671,9 @@
     #(core_period / 4.0);
     scan_en = 1'b1;
     test_ready = 1'b1;
+    // a passing frame, forwarded on group 0 edges
+    ring_in_valid = 1'b1;
+    ring_in_data = {4'd2, FRAME_READ, 2'b00, REG_SCRATCH};
     previous_outputs = {desc_ready, cpl_credit, rel_valid, rel_data, ring_out_valid, ring_out_data};
     foreach (residues[i]) residues[i] = '0;
     for (int edge_index = 0; edge_index < 16; edge_index++) begin
@@ -1687,16 +1694,33 @@
       end
     end
 
-    // the first capture edge takes the core reset from the pin
-    core_reset_request = RESET_HOLD_CYCLES;
-    ring_reset_request = RING_RESET_HOLD;
+    // ring node on group 0, edges 0, 4, 8 and 12
+    for (int i = 0; i < 17; i++) begin
+      if (residues[i][3:1] != 3'b000) begin
+        fail($sformatf("bit %0d of {ring_out_valid, ring_out_data} changed on shift edges %b mod 4", i, residues[i]));
+      end
+    end
+
+    // first capture edge, ring reset alone
+    // the core reset stays high at this edge, because its pin also opens the group clock gates
+    ring_reset_start(RING_RESET_HOLD);
+    ring_in_valid = 1'b0;
     scan_en = 1'b0;
     test_ready = 1'b0;
     @(posedge core_clk);
     #(core_period / 4.0);
-    if (core_rst_n !== 1'b0) fail("core reset pin not low at the first capture edge");
+    if (ring_out_valid !== 1'b0 || ring_out_data !== 16'd0) begin
+      fail($sformatf("first capture edge with the ring reset low left ring_out_valid %b data %h",
+                     ring_out_valid, ring_out_data));
+    end
+
+    // the next capture edge takes the core reset from the pin
+    core_reset_request = RESET_HOLD_CYCLES;
+    @(posedge core_clk);
+    #(core_period / 4.0);
+    if (core_rst_n !== 1'b0) fail("core reset pin not low at the second capture edge");
     if (desc_ready !== 1'b0 || cpl_credit !== 1'b0 || rel_valid !== 1'b0) begin
-      fail($sformatf("first capture edge with the core reset low left desc_ready %b cpl_credit %b rel_valid %b",
+      fail($sformatf("capture edge with the core reset low left desc_ready %b cpl_credit %b rel_valid %b",
                      desc_ready, cpl_credit, rel_valid));
     end
 
