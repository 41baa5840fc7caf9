--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -12,6 +12,7 @@
     output reg  [31:0] cfg_rdata,
 
     input  wire        sequence_error,
+    input  wire        history_invalid_taken,
     input  wire        tile_done,
     input  wire [2:0]  reshaded_pixels,
     input  wire        idle,
@@ -35,7 +36,7 @@
     localparam [7:0] INDEX_RESHADE_COUNT   = 8'd8;
     localparam [7:0] INDEX_ID              = 8'd9;
 
-    localparam [31:0] ID_VALUE = 32'h54520001 + 32'h00000100 * LANES;
+    localparam [31:0] ID_VALUE = 32'h54520002 + 32'h00000100 * LANES;
 
     reg        enable;
     reg [7:0]  column_tiles;
@@ -47,6 +48,7 @@
     reg [6:0]  threshold3;
     reg [6:0]  threshold4;
     reg        sequence_error_flag;
+    reg        history_invalid_flag;
     reg        idle_flag;
     reg [31:0] tile_count;
     reg [31:0] reshade_count;
@@ -110,6 +112,17 @@
         end
     end
 
+    // history invalid seen, set as sequence error is
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            history_invalid_flag <= 1'b0;
+        end else if (history_invalid_taken) begin
+            history_invalid_flag <= 1'b1;
+        end else if (write_strobe && cfg_index == INDEX_STATUS && cfg_wdata[2]) begin
+            history_invalid_flag <= 1'b0;
+        end
+    end
+
     always @(posedge clk) begin
         idle_flag <= idle;
     end
@@ -154,7 +167,7 @@
             INDEX_COLOR_TOLERANCE: cfg_rdata = {21'd0, color_tolerance};
             INDEX_MAX_AGE:         cfg_rdata = {24'd0, max_age};
             INDEX_RATE_THRESHOLDS: cfg_rdata = {1'b0, threshold4, 1'b0, threshold3, 1'b0, threshold2, 1'b0, threshold1};
-            INDEX_STATUS:          cfg_rdata = {30'd0, idle_flag, sequence_error_flag};
+            INDEX_STATUS:          cfg_rdata = {29'd0, history_invalid_flag, idle_flag, sequence_error_flag};
             INDEX_TILE_COUNT:      cfg_rdata = tile_count;
             INDEX_RESHADE_COUNT:   cfg_rdata = reshade_count;
             INDEX_ID:              cfg_rdata = ID_VALUE;
--- a/rtl/reproject.v
+++ b/rtl/reproject.v
@@ -27,6 +27,7 @@
     input  wire [27:0]          cfg_rate_thresholds,
     output wire [143:0]         tile_config,
     output reg                  sequence_error,
+    output reg                  history_invalid_taken,
 
     // ring and writeback state
     input  wire [11:0]          rows_written,
@@ -248,6 +249,7 @@
     // tile configuration, two banks by tile parity
     reg [71:0] config_bank0;
     reg [71:0] config_bank1;
+    reg [1:0]  history_invalid_bank;
     wire [71:0] config_now = {cfg_rate_thresholds, cfg_max_age, cfg_color_tolerance, cfg_depth_tolerance, cfg_enable};
     wire config_bank0_clk;
     wire config_bank1_clk;
@@ -274,7 +276,8 @@
         config_bank1 <= config_now;
     end
 
-    assign tile_config = {config_bank1, config_bank0};
+    // A tile taken with history invalid sees its bank's enable bit cleared, so every pixel reshades.
+    assign tile_config = {config_bank1[71:1], config_bank1[0] & !history_invalid_bank[1], config_bank0[71:1], config_bank0[0] & !history_invalid_bank[0]};
 
     // stage 1: input register
     reg          input_valid;
@@ -287,6 +290,7 @@
     reg  [8:0]   input_tile;
     reg          input_first_tile;
     reg          input_last_tile;
+    reg          history_invalid_in;
 
     // 8 + qx of the next quad
     wire [5:0] column_now = {2'd0, quad_index[5:4], quad_index[1:0]} + 6'd8;
@@ -304,6 +308,11 @@
         input_last_tile <= last_tile;
     end
 
+    // history invalid bit, loaded every cycle and read only with a tile's first quad
+    always @(posedge clk) begin
+        history_invalid_in <= quad_data[292];
+    end
+
     // sequence check
     // The column bits mean something only on a tile's first quad, so they are compared there alone.
     wire input_tile_start = (input_index == 7'd0);
@@ -320,6 +329,23 @@
         end
     end
 
+    // history invalid, one bit per configuration bank
+    // Each bit is loaded an edge after its bank, while the tile's first quad is in stage 1, and is held
+    // through the tile like the bank.
+    // The set of STATUS[2] is registered here, as sequence_error is, because the flag sits across the die.
+    always @(posedge clk) begin
+        history_invalid_taken <= input_valid & input_tile_start & history_invalid_in;
+    end
+
+    always @(posedge clk) begin
+        if (input_valid & input_tile_start & !input_tile[0]) begin
+            history_invalid_bank[0] <= history_invalid_in;
+        end
+        if (input_valid & input_tile_start & input_tile[0]) begin
+            history_invalid_bank[1] <= history_invalid_in;
+        end
+    end
+
     // stage 2: sample positions
     // A tap column is window_x + (motion >> 4), with the fraction in the low 4 bits of the motion. Only the
     // low 7 bits of the sum are kept, with flags that say where the whole sum lies. Its bits above the low 7
--- a/rtl/tru.v
+++ b/rtl/tru.v
@@ -153,6 +153,7 @@
     wire [27:0] cfg_rate_thresholds;
     wire        reg_ack_q;
     wire        sequence_error;
+    wire        history_invalid_taken;
     wire        tile_done;
     wire [2:0]  reshaded_pixels;
     wire        pipeline_empty;
@@ -188,6 +189,7 @@
         .cfg_wdata(cfg_wdata),
         .cfg_rdata(cfg_rdata),
         .sequence_error(sequence_error),
+        .history_invalid_taken(history_invalid_taken),
         .tile_done(tile_done),
         .reshaded_pixels(reshaded_pixels),
         .idle(pipeline_empty & drained),
@@ -230,6 +232,7 @@
         .cfg_rate_thresholds(cfg_rate_thresholds),
         .tile_config(tile_config),
         .sequence_error(sequence_error),
+        .history_invalid_taken(history_invalid_taken),
         .rows_written(rows_written),
         .rows_released(rows_released),
         .drain_reads(drain_reads_relay),
@@ -307,9 +310,10 @@
 
     // configuration copy for the lanes
     // The banks sit in the front end, so the east units read a copy of them
-    // that is loaded every cycle. A bank is loaded at its tile's first quad
-    // and first used by that quad many stages later, so the copy is always
-    // in time.
+    // that is loaded every cycle. A bank is loaded at its tile's first quad,
+    // and its enable bit takes the history invalid bit an edge later. The
+    // bank is first used by that quad many stages later, so the copy is
+    // always in time.
     reg  [143:0] tile_config_east;
 
     always @(posedge gpu_clk) begin
