diff --git a/model/tru_model.sv b/model/tru_model.sv
index 8b37a3b..f8589dc 100644
--- a/model/tru_model.sv
+++ b/model/tru_model.sv
@@ -39,6 +39,7 @@ package tru_model_pkg;
 
   typedef struct packed {
     bit enable;
+    bit history_invalid;
     int depth_tolerance;
     int color_tolerance;
     int max_age;
@@ -194,7 +195,7 @@ package tru_model_pkg;
     result.reason = 0;
     result.color = 0;
     result.age = 0;
-    if (!position.geometry || position.virtual_row || !settings.enable) begin
+    if (!position.geometry || position.virtual_row || !settings.enable || settings.history_invalid) begin
       result.reason = 1;
       return result;
     end
@@ -256,6 +257,7 @@ package tru_model_pkg;
     bit [31:0] max_age;
     bit [31:0] rate_thresholds;
     bit sequence_error;
+    bit history_invalid_seen;
     bit [31:0] tile_count;
     bit [31:0] reshade_count;
 
@@ -289,6 +291,7 @@ package tru_model_pkg;
       max_age = reset_value(REG_MAX_AGE);
       rate_thresholds = reset_value(REG_RATE_THRESHOLDS);
       sequence_error = 0;
+      history_invalid_seen = 0;
       tile_count = 0;
       reshade_count = 0;
       quads_taken = 0;
@@ -314,7 +317,7 @@ package tru_model_pkg;
         REG_MAX_AGE: return 32'h0000_0040;
         REG_RATE_THRESHOLDS: return 32'h3020_1008;
         REG_STATUS: return 32'h0000_0002;
-        REG_ID: return 32'h5452_0001 | (32'(lanes) << 8);
+        REG_ID: return 32'h5452_0002 | (32'(lanes) << 8);
         default: return 32'h0;
       endcase
     endfunction
@@ -336,7 +339,7 @@ package tru_model_pkg;
         REG_COLOR_TOLERANCE: return color_tolerance;
         REG_MAX_AGE: return max_age;
         REG_RATE_THRESHOLDS: return rate_thresholds;
-        REG_STATUS: return {30'b0, idle(), sequence_error};
+        REG_STATUS: return {29'b0, history_invalid_seen, idle(), sequence_error};
         REG_TILE_COUNT: return tile_count;
         REG_RESHADE_COUNT: return reshade_count;
         REG_ID: return reset_value(REG_ID);
@@ -371,6 +374,10 @@ package tru_model_pkg;
         REG_COLOR_TOLERANCE: color_tolerance = value;
         REG_MAX_AGE: max_age = value;
         REG_RATE_THRESHOLDS: rate_thresholds = value;
+        REG_STATUS: begin
+          sequence_error = value[0];
+          history_invalid_seen = value[2];
+        end
         default: ;
       endcase
     endfunction
@@ -378,6 +385,7 @@ package tru_model_pkg;
     function void write_register(int index, bit [31:0] data);
       if (index == REG_STATUS) begin
         if (data[0]) sequence_error = 0;
+        if (data[2]) history_invalid_seen = 0;
       end else if (index <= REG_RATE_THRESHOLDS) begin
         set_register(index, written_value(index, data));
       end
@@ -386,6 +394,7 @@ package tru_model_pkg;
     function tile_config_t live_config();
       tile_config_t settings;
       settings.enable = control[0];
+      settings.history_invalid = 0;
       settings.depth_tolerance = int'(depth_tolerance);
       settings.color_tolerance = int'(color_tolerance);
       settings.max_age = int'(max_age);
@@ -421,9 +430,12 @@ package tru_model_pkg;
       int reshaded;
       problem = "";
 
+      // history invalid counts on a tile's first quad only, and for the whole tile
       if (quad_in_tile == 0) begin
         if (tile_in_column == 0) column_height = int'(column_tiles[7:0]);
         tile_config = live_config();
+        tile_config.history_invalid = quad[292];
+        if (quad[292]) history_invalid_seen = 1;
       end
       first_of_column = tile_in_column == 0;
       last_of_column = tile_in_column == column_height - 1;
@@ -435,7 +447,7 @@ package tru_model_pkg;
       for (int k = 0; k < 4; k++) begin
         bit [255:0] taps;
         taps = '0;
-        if (position[k].geometry && !position[k].virtual_row && tile_config.enable) begin
+        if (position[k].geometry && !position[k].virtual_row && tile_config.enable && !tile_config.history_invalid) begin
           for (int t = 0; t < 4; t++) begin
             longint row;
             int column;
diff --git a/tb/tru_tb.sv b/tb/tru_tb.sv
index 5c02323..714ff29 100644
--- a/tb/tru_tb.sv
+++ b/tb/tru_tb.sv
@@ -17,6 +17,11 @@ module tru_tb;
   localparam int FAULT_COLUMN_START = 3;
   localparam int FAULT_COLUMN_END   = 4;
 
+  localparam int INVALID_NONE       = 0;
+  localparam int INVALID_FIRST      = 1;
+  localparam int INVALID_OTHERS     = 2;
+  localparam int INVALID_ALL        = 3;
+
   localparam realtime GPU_SAMPLE_LEAD = 0.02;
   localparam realtime GPU_DRIVE       = 0.1;
   localparam realtime REG_PERIOD      = 10.0;
@@ -34,6 +39,7 @@ module tru_tb;
     bit left_edge;
     bit right_edge;
     int fault;
+    int invalid_quads;
   } tile_plan_t;
 
   typedef struct packed {
@@ -59,9 +65,12 @@ module tru_tb;
     bit height_only;
     bit started;
     bit done;
+    bit overlap;
+    bit applied;
     bit [31:0] rdata;
     realtime request_time;
     realtime registered_time;
+    realtime applied_time;
     bit gpu_reset_seen;
     realtime gpu_reset_time;
     int segment;
@@ -130,6 +139,7 @@ module tru_tb;
 
   // run settings
   tru_model model;
+  tru_model alternative;
   string test_name;
   int seed;
   real period_ns;
@@ -170,6 +180,11 @@ module tru_tb;
   int return_latency_low;
   int return_latency_high;
   bit position_check;
+  register_op overlap_op;
+  longint alternative_last_quad;
+  realtime tile_start_time;
+  int overlap_outcomes [5];
+  bit [31:0] status_free;
 
   bit quad_taken_now;
   bit fill_taken_now;
@@ -263,6 +278,7 @@ module tru_tb;
       entry.left_edge = left_edge;
       entry.right_edge = right_edge;
       entry.fault = FAULT_NONE;
+      entry.invalid_quads = INVALID_NONE;
       plan.push_back(entry);
     end
   endfunction
@@ -408,9 +424,10 @@ module tru_tb;
     // what the history gives each pixel
     position = footprint(index, quad, first_of_column, last_of_column);
     settings = (index == 0) ? model.live_config() : model.tile_config;
+    if (index == 0) settings.history_invalid = tile.invalid_quads == INVALID_FIRST || tile.invalid_quads == INVALID_ALL;
     pixels_with_history = 0;
     for (int k = 0; k < 4; k++) begin
-      have[k] = position[k].geometry && !position[k].virtual_row && settings.enable;
+      have[k] = position[k].geometry && !position[k].virtual_row && settings.enable && !settings.history_invalid;
       if (have[k]) begin
         bit [255:0] taps;
         for (int t = 0; t < 4; t++)
@@ -531,6 +548,14 @@ module tru_tb;
       FAULT_COLUMN_END: if (index == 0) quad[290] = !quad[290];
       default: ;
     endcase
+
+    // history invalid
+    case (tile.invalid_quads)
+      INVALID_FIRST: quad[292] = index == 0;
+      INVALID_OTHERS: quad[292] = index == 1 || index == 127 || (index != 0 && chance(40));
+      INVALID_ALL: quad[292] = 1;
+      default: ;
+    endcase
     return quad;
   endfunction
 
@@ -546,6 +571,19 @@ module tru_tb;
     return op;
   endfunction
 
+  // A configuration write that may meet a tile's first quad. The tile then takes the old or the new value,
+  // and the model keeps both outcomes until the results tell them apart.
+  function automatic register_op post_overlapping_write(int index, bit [31:0] data);
+    register_op op;
+    op = new;
+    op.write = 1;
+    op.index = index;
+    op.data = data;
+    op.overlap = 1;
+    register_ops.push_back(op);
+    return op;
+  endfunction
+
   // COLUMN_TILES holds back only a column's first quad, which samples it; the others hold every tile's first quad
   function automatic void hold_config(register_op op);
     op.holds_config = 1;
@@ -597,8 +635,8 @@ module tru_tb;
     bit ok;
     value = op.rdata;
     if (op.identify) begin
-      if (value[31:12] !== 20'h54520 || value[7:0] !== 8'h01 || (value[11:8] !== 4'd2 && value[11:8] !== 4'd4))
-        fail($sformatf("ID register read 0x%08h, expected 0x54520201 or 0x54520401", value));
+      if (value[31:12] !== 20'h54520 || value[7:0] !== 8'h02 || (value[11:8] !== 4'd2 && value[11:8] !== 4'd4))
+        fail($sformatf("ID register read 0x%08h, expected 0x54520202 or 0x54520402", value));
       else
         model.lanes = int'(value[11:8]);
       return;
@@ -612,6 +650,12 @@ module tru_tb;
       release_config(op);
       return;
     end
+    // a clear that met a set leaves the bit at either value; the read decides, and the model follows it
+    if (op.index == REG_STATUS && status_free != 0 && !$isunknown(value)) begin
+      foreach (op.snapshots[i]) op.snapshots[i] = (op.snapshots[i] & ~status_free) | (value & status_free);
+      model.set_register(REG_STATUS, (model.read_register(REG_STATUS) & ~status_free) | (value & status_free));
+      status_free = 0;
+    end
     first_segment = 0;
     if (op.gpu_reset_seen && op.gpu_reset_time + 2 * gpu_period <= op.registered_time) first_segment = op.segment;
     ok = 0;
@@ -623,8 +667,8 @@ module tru_tb;
           && value >= op.snapshots[i] && value <= op.snapshots[i + 1]) ok = 1;
     end
     if (!ok && op.index == REG_STATUS && !$isunknown(value)) begin
-      ok = value[31:2] == 0;
-      for (int b = 0; b < 2; b++) begin
+      ok = value[31:3] == 0;
+      for (int b = 0; b < 3; b++) begin
         bit seen;
         seen = 0;
         for (int i = 0; i < op.snapshots.size(); i++)
@@ -658,6 +702,9 @@ module tru_tb;
       return;
     end
     model.write_register(op.index, op.data);
+    if (alternative != null) alternative.write_register(op.index, op.data);
+    op.applied = 1;
+    op.applied_time = $realtime;
     release_config(op);
   endfunction
 
@@ -725,8 +772,8 @@ module tru_tb;
       0: begin
         if (register_ops.size() > 0) begin
           op = register_ops[0];
-          // a configuration write never overlaps the first quad of a tile
-          if (!(op.write && op.index <= REG_RATE_THRESHOLDS
+          // a configuration write overlaps the first quad of a tile only where a test asks for it
+          if (op.overlap || !(op.write && op.index <= REG_RATE_THRESHOLDS
                 && (op.index == REG_COLUMN_TILES ? column_first_waiting : first_quad_waiting))) begin
             void'(register_ops.pop_front());
             op.started = 1;
@@ -752,6 +799,9 @@ module tru_tb;
   // gpu reset and the restart of every streaming neighbour
   function automatic void restart_gpu_side();
     model.reset();
+    alternative = null;
+    overlap_op = null;
+    status_free = 0;
     epoch++;
     plan.delete();
     planned_writes.delete();
@@ -812,12 +862,28 @@ module tru_tb;
     if (reg_ack !== 1'b0) fail("reg_ack still high 5 ps after reg_rst_n fell");
   end
 
+  // Keep the outcome that the port shows once only one of them matches it; returns 1 when that is the new value.
+  function automatic bit choose_alternative(bit old_matches, bit new_matches);
+    if (old_matches && !new_matches) begin
+      alternative = null;
+      overlap_outcomes[1]++;
+    end else if (new_matches && !old_matches) begin
+      model = alternative;
+      alternative = null;
+      overlap_outcomes[2]++;
+      return 1;
+    end
+    return 0;
+  endfunction
+
   // streaming ports, sampled just before each gpu_clk edge
   function automatic void check_result();
     bit [151:0] expected;
     longint taken;
     int latency;
     if (model.results.size() == 0) fail("result_valid with no quad in the pipeline");
+    if (alternative != null)
+      void'(choose_alternative(result_data === model.results[0], result_data === alternative.results[0]));
     expected = model.results.pop_front();
     taken = accept_edges.pop_front();
     latency = int'(cycle - taken);
@@ -833,6 +899,15 @@ module tru_tb;
       fail(text);
     end
     model.result_left(expected);
+    if (alternative != null) begin
+      void'(alternative.results.pop_front());
+      alternative.result_left(expected);
+      // the two outcomes gave the same results over the whole tile
+      if (model.quads_taken - model.results.size() - 1 == alternative_last_quad) begin
+        alternative = null;
+        overlap_outcomes[3]++;
+      end
+    end
     results_seen++;
     if (expected[3:0] != 0) begin
       pending_return_t entry;
@@ -853,6 +928,15 @@ module tru_tb;
     bit last;
     string problem;
     problem = model.next_drain(expected, last);
+    if (alternative != null && problem == "") begin
+      bit [255:0] other;
+      bit other_last;
+      if (alternative.next_drain(other, other_last) == ""
+          && choose_alternative(drain_data === expected && drain_last === last, drain_data === other && drain_last === other_last)) begin
+        expected = other;
+        last = other_last;
+      end
+    end
     if (problem != "") fail(problem);
     if (drain_data !== expected || drain_last !== last) begin
       string text;
@@ -891,13 +975,30 @@ module tru_tb;
     longint number;
     int index;
     number = model.quads_taken;
+    index = int'(number % 128);
     check_position(number);
     check_column_start(number);
+
+    // a tile that starts while a configuration write may be reaching the gpu_clk side
+    if (index == 0) begin
+      tile_start_time = $realtime + GPU_SAMPLE_LEAD;
+      // before the request is registered on reg_clk the gpu_clk side cannot have it
+      if (overlap_op != null && overlap_op.started && !overlap_op.applied && tile_start_time >= overlap_op.registered_time) begin
+        if (alternative != null) fail("a second tile started while the first one's configuration was still open");
+        alternative = new model;
+        alternative.write_register(overlap_op.index, overlap_op.data);
+        alternative_last_quad = number + QUADS_PER_TILE - 1;
+      end
+    end
+
     problem = model.take_quad(quad_data);
     if (problem != "") fail(problem);
+    if (alternative != null) begin
+      problem = alternative.take_quad(quad_data);
+      if (problem != "") fail(problem);
+    end
     accept_edges.push_back(cycle);
     take_edges.push_back(cycle);
-    index = int'(number % 128);
     if (index == 127) boundary_op = null;
     while (planned_writes.size() > 0 && planned_writes[0].quad > 0
            && planned_writes[0].tile == number / 128 && planned_writes[0].quad == index) begin
@@ -937,10 +1038,12 @@ module tru_tb;
     if (fill_valid && fill_ready) begin
       fill_taken_now = 1;
       model.take_fill(fill_data);
+      if (alternative != null) alternative.take_fill(fill_data);
     end
     if (shade_valid && shade_ready) begin
       shade_taken_now = 1;
       model.take_return(shade_data);
+      if (alternative != null) alternative.take_return(shade_data);
       return_edges.push_back(cycle);
     end
     if (drain_valid && drain_ready) check_drain();
@@ -1282,6 +1385,120 @@ module tru_tb;
     wait_idle();
   endtask
 
+  // Hold a tile until the one before it is taken, then start a register write and release the tile a chosen
+  // number of edges after the write's request.
+  task automatic start_tile_after(longint tile, int index, bit [31:0] data, int delay, output register_op op);
+    quad_limit = 128 * tile;
+    wait_quads(128 * tile);
+    if (index <= REG_RATE_THRESHOLDS) begin
+      op = post_overlapping_write(index, data);
+      overlap_op = op;
+    end else begin
+      op = post_op(1, index, data);
+    end
+    while (!op.started) @(posedge gpu_clk);
+    wait_cycles(delay);
+    quad_limit = 128 * (tile + 1);
+    wait_op(op);
+    wait_quads(128 * tile + 1);
+  endtask
+
+  task automatic test_history_invalid();
+    bit [31:0] value;
+    longint first;
+    int delays [$];
+    int cleared [4];
+    register_op op;
+    check_id();
+    watchdog_limit = 150000;
+
+    // the bit on first quads and on other quads, with reuse enabled and disabled
+    traffic(0, 0, 10, 10, 20, 200);
+    first = plan.size();
+    add_column(8, SCENE_MIX, 1, 1, 1);
+    plan[first + 1].invalid_quads = INVALID_FIRST;
+    plan[first + 2].invalid_quads = INVALID_OTHERS;
+    plan_write(first + 3, 0, REG_CONTROL, 0);
+    plan[first + 3].invalid_quads = INVALID_FIRST;
+    plan[first + 4].invalid_quads = INVALID_OTHERS;
+    plan_write(first + 5, 0, REG_CONTROL, 1);
+    plan[first + 6].invalid_quads = INVALID_ALL;
+
+    quad_limit = 128 * (first + 1);
+    wait_idle();
+    register_read(REG_STATUS, value);
+    quad_limit = 128 * (first + 2);
+    wait_idle();
+    register_read(REG_STATUS, value);
+    register_write(REG_STATUS, 32'h3);
+    register_read(REG_STATUS, value);
+    register_write(REG_STATUS, 32'h4);
+    register_read(REG_STATUS, value);
+    for (int t = 3; t <= 5; t++) begin
+      quad_limit = 128 * (first + t);
+      wait_idle();
+      register_read(REG_STATUS, value);
+      register_write(REG_STATUS, 32'h4);
+      register_read(REG_STATUS, value);
+    end
+    quad_limit = NO_LIMIT;
+    wait_idle();
+    register_read(REG_STATUS, value);
+    register_write(REG_STATUS, 32'hFFFF_FFFF);
+    register_read(REG_STATUS, value);
+
+    // edges from the start of a register request to the start of the tile, in steps of one across the access
+    for (int d = 0; d <= 40; d++) delays.push_back(d);
+    for (int d = 45; d <= 130; d += 5) delays.push_back(d);
+
+    // CONTROL toggled by writes that meet a tile's first quad; some of those tiles carry history invalid
+    traffic(0, 0, 0, 0, 20, 200);
+    first = plan.size();
+    add_column(delays.size() + 1, SCENE_STATIC, 0, 0, 1);
+    foreach (delays[i]) if (i % 4 == 3) plan[first + 1 + i].invalid_quads = INVALID_FIRST;
+    lead_fill(first);
+    foreach (delays[i]) begin
+      start_tile_after(first + 1 + i, REG_CONTROL, i % 2, delays[i], op);
+      if (tile_start_time < op.registered_time) overlap_outcomes[0]++;
+      if (tile_start_time > op.applied_time) overlap_outcomes[4]++;
+    end
+    quad_limit = NO_LIMIT;
+    wait_idle();
+    overlap_op = null;
+    $display("history_invalid: CONTROL written across %0d tile starts: %0d before the request, %0d during it (%0d old value, %0d new, %0d alike), %0d after",
+             delays.size(), overlap_outcomes[0], overlap_outcomes[1] + overlap_outcomes[2] + overlap_outcomes[3],
+             overlap_outcomes[1], overlap_outcomes[2], overlap_outcomes[3], overlap_outcomes[4]);
+    if (overlap_outcomes[1] + overlap_outcomes[2] + overlap_outcomes[3] == 0) fail("no tile started during a CONTROL write");
+
+    // A clear that meets a set must leave the bit set. The bench cannot see the edge at which the clear
+    // reaches the gpu_clk side, so inside the access either value is taken, and outside it only one.
+    register_write(REG_CONTROL, 1);
+    register_write(REG_STATUS, 32'h4);
+    first = plan.size();
+    add_column(delays.size() + 1, SCENE_STATIC, 0, 0, 1);
+    foreach (delays[i]) plan[first + 1 + i].invalid_quads = INVALID_FIRST;
+    lead_fill(first);
+    foreach (delays[i]) begin
+      start_tile_after(first + 1 + i, REG_STATUS, 32'h4, delays[i], op);
+      if (tile_start_time + 2 * gpu_period <= op.registered_time) begin
+        cleared[0]++;
+      end else if (tile_start_time > op.applied_time) begin
+        cleared[3]++;
+      end else begin
+        status_free = 32'h4;
+        register_read(REG_STATUS, value);
+        cleared[value[2] ? 2 : 1]++;
+      end
+      register_read(REG_STATUS, value);
+    end
+    quad_limit = NO_LIMIT;
+    wait_idle();
+    $display("history_invalid: STATUS cleared across %0d sets: %0d sets before the request, %0d during it (%0d cleared, %0d kept), %0d after",
+             delays.size(), cleared[0], cleared[1] + cleared[2], cleared[1], cleared[2], cleared[3]);
+    if (cleared[1] + cleared[2] == 0) fail("no set of STATUS.history_invalid_seen fell within a clearing write");
+    register_check_all();
+  endtask
+
   task automatic test_registers();
     bit [31:0] value;
     int unlisted [8];
@@ -1564,6 +1781,7 @@ module tru_tb;
       "columns": test_columns();
       "column_start": test_column_start();
       "history": test_history();
+      "history_invalid": test_history_invalid();
       "registers": test_registers();
       "gpu_reset": test_gpu_reset();
       "reg_reset": test_reg_reset();
