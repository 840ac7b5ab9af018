--- a/tb/region_stabilizer_tb.sv
+++ b/tb/region_stabilizer_tb.sv
@@ -12,6 +12,10 @@
   // a configuration transfer ends within 8 cycles of each clock, metastable stages included
   localparam int TRANSFER_PCLK_CYCLES = 8;
 
+  // the status registers show a set 16 pclk cycles after both resets at the latest, as a read 16 pclk cycles after
+  // an event sees the final counts
+  localparam int STATUS_PCLK_CYCLES = 16;
+
   // a configuration transfer takes 160 ns from its COMMIT and a status transfer repeats every 165 ns here,
   // so resets 0 to 19 clk cycles after a COMMIT fall in every cycle of both
   localparam int RESET_OFFSETS = 20;
@@ -214,6 +218,15 @@
     end
   end
 
+  // pclk edges with both resets released, up to the one where STATUS_VALID must be 1; a core reset after that
+  // leaves it set
+  int status_edges = 0;
+
+  always @(posedge pclk) begin
+    if (!presetn || !apb_armed || !core_armed) status_edges = 0;
+    else if (status_edges < STATUS_PCLK_CYCLES) status_edges = rst_n ? status_edges + 1 : 0;
+  end
+
   // mask source
   typedef struct packed {
     bit [47:0] data;
@@ -501,8 +514,9 @@
     reads = 0;
     forever begin
       apb_read(CONFIG_STATUS_ADDRESS, status);
-      if (status[31:2] != 0) fail($sformatf("CONFIG_STATUS reads %08h", status));
-      if (status == 0) break;
+      if (status[31:3] != 0 || (status_edges == STATUS_PCLK_CYCLES && !status[2]))
+        fail($sformatf("CONFIG_STATUS reads %08h", status));
+      if (status[1:0] == 0) break;
       reads++;
       if (reads > 100) fail("configuration transfer never finished");
     end
@@ -1516,6 +1530,8 @@
     case (choice % 4)
       0: if (kind != RESET_CORE && read_data != 32'h1)
            fail($sformatf("CONFIG_STATUS in the first cycle after presetn reads %08h", read_data));
+         else if (kind == RESET_CORE && read_data[31:2] != 30'h1)
+           fail($sformatf("CONFIG_STATUS in the first cycle after rst_n reads %08h", read_data));
       1: if (kind != RESET_CORE && read_data != 32'h0)
            fail($sformatf("UPDATES in the first cycle after presetn reads %08h", read_data));
       2: if (read_data != label_word(staging_set, label))
@@ -1705,7 +1721,7 @@
     // reset values
     expect_register(ID_ADDRESS, ID_VALUE, "ID");
     expect_register(CTRL_ADDRESS, 32'h0, "CTRL");
-    expect_register(CONFIG_STATUS_ADDRESS, 32'h0, "CONFIG_STATUS");
+    expect_register(CONFIG_STATUS_ADDRESS, 32'h4, "CONFIG_STATUS");
     check_status(0, 0, 0, 0, 0);
     for (int label = 0; label < LABELS; label++)
       expect_register(LABEL_CFG_ADDRESS + 12'(4 * label), LABEL_CFG_DEFAULT, $sformatf("LABEL_CFG[%0d]", label));
@@ -1739,11 +1755,11 @@
     if (!error) fail("write to UPDATES gave no pslverr");
     expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
     check_status(0, 0, 0, 0, 0);
-    expect_register(CONFIG_STATUS_ADDRESS, 32'h0, "CONFIG_STATUS after a write");
+    expect_register(CONFIG_STATUS_ADDRESS, 32'h4, "CONFIG_STATUS after a write");
 
     // CTRL reads 0 and only bit 0 commits
     apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE);
-    expect_register(CONFIG_STATUS_ADDRESS, 32'h0, "CONFIG_STATUS after CTRL without COMMIT");
+    expect_register(CONFIG_STATUS_ADDRESS, 32'h4, "CONFIG_STATUS after CTRL without COMMIT");
     expect_register(CTRL_ADDRESS, 32'h0, "CTRL");
 
     // addresses that map no register
@@ -1770,7 +1786,7 @@
     apb_write(CTRL_ADDRESS, 32'h1);
     committed_set = staging_set;
     apb_read(CONFIG_STATUS_ADDRESS, data);
-    if (data == 0 || data > 3) fail($sformatf("CONFIG_STATUS right after COMMIT reads %08h", data));
+    if (data[31:2] != 30'h1 || data[1:0] == 0) fail($sformatf("CONFIG_STATUS right after COMMIT reads %08h", data));
     wait_config_settled();
 
     // accesses in the first pclk cycle after presetn
@@ -1783,6 +1799,18 @@
     expect_register(LABEL_CFG_ADDRESS + 12'd20, LABEL_CFG_DEFAULT, "LABEL_CFG[5] after presetn");
     wait_config_settled();
     check_status(0, 0, 0, 0, 0);
+
+    // a core reset alone leaves STATUS_VALID set, in the reset and after it
+    fork
+      core_reset_pulse(core_reset_cycles);
+      begin
+        @(posedge pclk);
+        apb_read(CONFIG_STATUS_ADDRESS, data);
+        if (data[31:2] != 30'h1) fail($sformatf("CONFIG_STATUS during rst_n reads %08h", data));
+      end
+    join
+    wait_config_settled();
+    expect_register(CONFIG_STATUS_ADDRESS, 32'h4, "CONFIG_STATUS after rst_n");
   endtask
 
   task automatic run_stalls();
