diff --git a/rtl/sector_tagger.sv b/rtl/sector_tagger.sv
index 11acdb6..683f7c0 100644
--- a/rtl/sector_tagger.sv
+++ b/rtl/sector_tagger.sv
@@ -14,7 +14,7 @@ module sector_tagger
   input  logic [TIME_BITS-1:0] hit_distance,       // time less the oldest bin's start
   input  logic [OPEN_BINS-1:1][BIN_DISTANCE_BITS-1:0] bin_distance,   // less the start of each later bin
   input  logic [OPEN_BINS-1:0][2:0] bin_index,
-  input  logic [1:0][15:0] offset,
+  input  logic [1:0][15:0] offset,              // bit 15 disables the channel (release 2.2)
   input  logic [1:0][31:0] mask,
 
   // TAGGED HIT, FORMED BEHIND THE STAGE'S REGISTERS
@@ -60,7 +60,7 @@ module sector_tagger
       tag_index <= '0;
       votes <= '0;
     end else begin
-      tag_valid <= valid;
+      tag_valid <= valid && !offset[offset_parity][15];   // bit 15 of the entry disables the channel
       tag_parity <= offset_parity;
       tag_before_ring <= bank_before_ring;
       tag_reached <= bank_reached;
