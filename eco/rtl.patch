--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -62,7 +62,7 @@
     if (is_identity) begin
       read_value = IDENTITY;
     end else if (is_config_status) begin
-      read_value = {30'd0, busy, pending};
+      read_value = {29'd0, status_valid, busy, pending};
     end else if (is_status && status_valid) begin
       case (status_index)
         3'd0: read_value = {16'd0, status[15:0]};
