--- a/rtl/csc_lane_lattice.sv
+++ b/rtl/csc_lane_lattice.sv
@@ -145,7 +145,9 @@
     weight2_q <= weight2;
     weight3_q <= fraction3;
     tag_q <= tag;
-    neutral_q <= black_only && rgb[29:20] == rgb[19:10] && rgb[19:10] == rgb[9:0];
+    // Bit 0 is left out of the compare, because renderer gray arrives with R, G and B unequal in the
+    // last bit. Values on either side of an even boundary (201 and 202) still differ in bits 9:1.
+    neutral_q <= black_only && rgb[29:21] == rgb[19:11] && rgb[19:11] == rgb[9:1];
     red_q <= rgb[29:20];
   end
 
