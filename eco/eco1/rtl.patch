--- a/rtl/tdi_core.sv
+++ b/rtl/tdi_core.sv
@@ -230,7 +230,8 @@
   // not be a cycle in which a cell can be accepted.
   assign deficit_write = running && !high_pending && deficit != '0 && room
                          && (port_valid || since_cell < 3'd3);
-  assign sync_drop = port_valid && !stopping && state == CORE_SYNC && !marker;
+  // Every cell that is enabled but not taken counts, a marked cell during the start handshake too.
+  assign sync_drop = port_valid && cfg_tdi_enable && !taking;
   assign sync_error = port_valid && running && marker && row != '0;
 
   // A slot takes two buffer writes, the low word in the cycle the cell is taken and the high word
