diff -ru a/tb/avu_model_pkg.sv b/tb/avu_model_pkg.sv
--- a/tb/avu_model_pkg.sv	2026-12-22 22:34:22.222293127 +0000
+++ b/tb/avu_model_pkg.sv	2026-12-22 22:34:22.224690222 +0000
@@ -271,6 +271,11 @@
       return total;
     endfunction
 
+    // pair-tiles of a group that are never read, as SKIPPED holds them after the group
+    function int group_skipped(int group);
+      return PAIRS * TILES - group_tiles[group];
+    endfunction
+
   endclass
 
 endpackage
