`timescale 1ns/1ps
// Top-level testbench of tru, checked against tru_model_pkg
module tru_tb;
  import tru_model_pkg::*;

  localparam int SCENE_STATIC       = 0;
  localparam int SCENE_PAN          = 1;
  localparam int SCENE_RANDOM       = 2;
  localparam int SCENE_MIX          = 3;
  localparam int SCENE_EDGES        = 4;
  localparam int SCENE_HALF_RESHADE = 5;
  localparam int SCENE_DOWN         = 6;
  localparam int SCENE_FIXED        = 7;
  localparam int SCENE_ZOOM         = 8;
  localparam int SCENE_STRIP        = 9;
  localparam int SCENE_STRIP_EDGE   = 10;
  localparam int SCENE_STRIP_RANDOM = 11;
  localparam int SCENE_FAR_PAN      = 12;
  localparam int SCENE_FAR_PAN_RANDOM = 13;
  localparam int SCENE_STEP_LEFT    = 14;
  localparam int SCENE_FIXED_ROW    = 15;
  localparam int SCENE_COLUMN_CROSS = 16;
  localparam int SCENE_FIXED_ROW_PAIR = 17;
  localparam int SCENE_REACH_DOWN   = 18;
  localparam int SCENE_BUFFER_FILL  = 19;

  localparam int FAULT_NONE         = 0;
  localparam int FAULT_EXTRA_FIRST  = 1;
  localparam int FAULT_MISSING_FIRST = 2;
  localparam int FAULT_COLUMN_START = 3;
  localparam int FAULT_COLUMN_END   = 4;

  localparam int INVALID_NONE       = 0;
  localparam int INVALID_FIRST      = 1;
  localparam int INVALID_OTHERS     = 2;
  localparam int INVALID_ALL        = 3;

  localparam realtime GPU_SAMPLE_LEAD = 0.02;
  localparam realtime GPU_DRIVE       = 0.1;
  localparam realtime REG_PERIOD      = 10.0;
  localparam realtime REG_SAMPLE_LEAD = 0.5;
  localparam realtime REG_DRIVE       = 1.0;
  localparam int      GPU_RESET_CYCLES = 4;
  localparam int      REG_RESET_CYCLES = 4;
  localparam longint  NO_LIMIT = 64'h7FFF_FFFF_FFFF;

  typedef struct packed {
    int scene;
    int column_tiles;
    int tile_in_column;
    bit first_of_frame;
    bit left_edge;
    bit right_edge;
    int fault;
    int invalid_quads;
    int motion_x;
    int motion_y;
    int centre_x;
    int centre_y;
    int strip;
    int hold_pattern;
  } tile_plan_t;

  typedef struct packed {
    longint tile;
    int quad;
    int index;
    bit [31:0] data;
  } planned_write_t;

  typedef struct packed {
    longint due;
    bit [127:0] colors;
  } pending_return_t;

  typedef struct packed {
    longint quad;
    int limit;
    int seen;
  } allowed_wait_t;

  class register_op;
    bit write;
    int index;
    bit [31:0] data;
    bit identify;
    bit resolve;
    bit [31:0] candidates [$];
    bit holds_config;
    bit height_only;
    bit started;
    bit done;
    bit overlap;
    bit applied;
    bit [31:0] rdata;
    realtime request_time;
    realtime registered_time;
    realtime applied_time;
    bit gpu_reset_seen;
    realtime gpu_reset_time;
    int segment;
    bit [31:0] snapshots [$];
    int snapshot_segments [$];
  endclass

  // ports
  logic gpu_clk = 0;
  logic reg_clk = 0;
  logic gpu_rst_n = 1;
  logic reg_rst_n = 1;
  logic quad_valid = 0;
  logic [303:0] quad_data = '0;
  wire quad_ready;
  logic fill_valid = 0;
  logic [511:0] fill_data = '0;
  wire fill_ready;
  logic shade_valid = 0;
  logic [127:0] shade_data = '0;
  wire shade_ready;
  wire result_valid;
  wire [151:0] result_data;
  wire drain_valid;
  wire [255:0] drain_data;
  wire drain_last;
  logic drain_ready = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  tru dut (
    .gpu_clk      (gpu_clk),
    .gpu_rst_n    (gpu_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .quad_valid   (quad_valid),
    .quad_data    (quad_data),
    .quad_ready   (quad_ready),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .shade_valid  (shade_valid),
    .shade_data   (shade_data),
    .shade_ready  (shade_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_ready  (drain_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // run settings
  tru_model model;
  tru_model alternative;
  string test_name;
  int seed;
  real period_ns;
  realtime gpu_period;
  realtime gpu_high;
  realtime reg_phase;
  longint unsigned random_state;
  bit failed;
  event gpu_sample;
  event reg_sample;

  // gpu_clk side state
  longint cycle;
  int epoch;
  bit checking;
  bit reg_checking;
  longint watchdog_limit;
  longint last_progress;
  longint reset_release_edge;
  int throughput_scenarios;
  int throughput_misses;
  string scenario;
  bit fill_always_valid;
  longint band_edge;
  allowed_wait_t allowed_waits [$];

  tile_plan_t plan [$];
  planned_write_t planned_writes [$];
  int planned_column_tiles;
  int restart_tiles;
  int restart_scene;

  longint quad_limit;
  longint quads_presented;
  bit first_quad_waiting;
  bit column_first_waiting;
  longint fill_limit;
  register_op boundary_op;
  int boundary_offset;
  longint boundary_edge;
  int quad_gap;
  int fill_gap;
  int shade_gap;
  int drain_gap;
  int return_latency_low;
  int return_latency_high;
  bit position_check;
  register_op overlap_op;
  longint alternative_last_quad;
  realtime tile_start_time;
  int overlap_outcomes [5];
  bit [31:0] status_free;
  bit fill_backlog_counting;
  longint fill_full_cycles;

  bit quad_taken_now;
  bit fill_taken_now;
  bit shade_taken_now;

  pending_return_t pending_returns [$];
  longint returns_scheduled;
  longint last_return_due;
  longint reshaded_quads [$];
  longint return_edges [$];
  int released_return;

  longint accept_edges [$];
  longint take_edges [$];
  longint stall_edges [$];
  longint drain_edges [$];
  int latency_low;
  int latency_high;
  longint results_seen;
  longint drains_seen;

  // reg_clk side state
  register_op register_ops [$];
  register_op current_op;
  int register_state;
  bit previous_ack;
  bit [31:0] previous_rdata;
  int config_busy;
  int height_busy;
  longint register_requests;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (test %s, seed %0d, %0t ps, gpu edge %0d)", reason, test_name, seed, $realtime, cycle);
    $fatal(1, "bench failed");
  endfunction

  // random numbers and hashing, the same in every simulator
  function automatic bit [63:0] mix(bit [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic longint unsigned next_random();
    random_state = random_state + 64'h6A09_E667_F3BC_C909;
    return mix(random_state);
  endfunction

  function automatic longint random_range(longint low, longint high);
    longint unsigned span;
    if (high <= low) return low;
    span = longint'(high - low + 1);
    return low + longint'(next_random() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // plan of tiles since the last gpu reset
  function automatic void plan_write(longint tile, int quad, int index, bit [31:0] data);
    planned_write_t entry;
    int position;
    entry.tile = tile;
    entry.quad = quad;
    entry.index = index;
    entry.data = data;
    position = planned_writes.size();
    while (position > 0 && (planned_writes[position - 1].tile > tile
           || (planned_writes[position - 1].tile == tile && planned_writes[position - 1].quad > quad)))
      position--;
    planned_writes.insert(position, entry);
  endfunction

  function automatic void add_column(int tiles, int scene, bit left_edge, bit right_edge, bit first_of_frame);
    tile_plan_t entry;
    longint first_tile;
    first_tile = plan.size();
    if (tiles != planned_column_tiles) begin
      plan_write(first_tile, 0, REG_COLUMN_TILES, 32'(tiles));
      planned_column_tiles = tiles;
    end
    for (int t = 0; t < tiles; t++) begin
      entry.scene = scene;
      entry.column_tiles = tiles;
      entry.tile_in_column = t;
      entry.first_of_frame = first_of_frame && t == 0;
      entry.left_edge = left_edge;
      entry.right_edge = right_edge;
      entry.fault = FAULT_NONE;
      entry.invalid_quads = INVALID_NONE;
      entry.motion_x = 0;
      entry.motion_y = 0;
      entry.centre_x = 0;
      entry.centre_y = 0;
      entry.strip = 0;
      entry.hold_pattern = 0;
      plan.push_back(entry);
    end
  endfunction

  // COLUMN_TILES for the next column, written at a quad of the column before instead of before the column's
  // first quad, so that the quad stream does not stop for it
  function automatic void plan_height_early(int tiles, int quad);
    longint column_first;
    if (tiles == planned_column_tiles) return;
    column_first = plan.size() - 1 - plan[plan.size() - 1].tile_in_column;
    plan_write(column_first, quad, REG_COLUMN_TILES, 32'(tiles));
    planned_column_tiles = tiles;
  endfunction

  function automatic longint planned_quads();
    return 128 * longint'(plan.size());
  endfunction

  // history records: every record depends on the global row, column, pixel and reset count
  function automatic bit [63:0] history_record(longint row, int column, int pixel);
    tile_plan_t owner;
    bit [63:0] hash;
    int age;
    bit [23:0] depth;
    int owner_number;
    owner_number = int'(row / 8);
    if (owner_number >= plan.size()) owner_number = plan.size() - 1;
    owner = plan[owner_number];
    hash = mix({16'(epoch), 32'(row), 8'(column), 8'(pixel)});
    if ((owner.left_edge && column < 8) || (owner.right_edge && column >= 24)) begin
      age = 255;
    end else if (owner.scene == SCENE_EDGES) begin
      case (hash[47:44])
        0: age = 0;
        1: age = 1;
        2: age = 2;
        3: age = 253;
        4: age = 254;
        5: age = 255;
        default: age = int'(hash[55:48]) % 255;
      endcase
    end else if ((owner.scene == SCENE_MIX || owner.scene == SCENE_RANDOM) && hash[47:43] == 0) begin
      age = 64 + int'(hash[55:48]) % 150;
    end else begin
      age = int'(hash[55:48]) % 48;
    end
    depth = {8'(row), 5'(column), 2'(pixel), hash[8:0]};
    return {8'(age), depth, hash[31:0]};
  endfunction

  function automatic bit [511:0] make_beat(longint beat);
    bit [511:0] data;
    longint row;
    int pair;
    row = beat / 16;
    pair = int'(beat % 16);
    for (int half = 0; half < 2; half++)
      for (int pixel = 0; pixel < 4; pixel++)
        data[256 * half + 64 * pixel +: 64] = history_record(row, 2 * pair + half, pixel);
    return data;
  endfunction

  function automatic bit [127:0] return_colors(longint number);
    return {mix({16'(epoch), 40'(number), 8'h5A}), mix({16'(epoch), 40'(number), 8'hA5})};
  endfunction

  function automatic longint depth_near(longint value, longint tolerance);
    longint depth;
    depth = value + random_range(-tolerance, tolerance);
    if (depth < 0) depth = 0;
    if (depth > 24'hFF_FFFF) depth = 24'hFF_FFFF;
    return depth;
  endfunction

  function automatic longint depth_far(longint value, longint tolerance);
    if (value + tolerance + 1 <= 24'hFF_FFFF)
      return value + tolerance + 1 + random_range(0, (24'hFF_FFFF - value - tolerance - 1 < 4000) ? 24'hFF_FFFF - value - tolerance - 1 : 4000);
    if (value - tolerance - 1 >= 0)
      return value - tolerance - 1 - random_range(0, (value - tolerance - 1 < 4000) ? value - tolerance - 1 : 4000);
    return value;
  endfunction

  // one quad of the stream, aimed at the outcomes that its scene asks for
  function automatic bit [303:0] make_quad(longint number);
    tile_plan_t tile;
    int tile_number;
    int index;
    bit first_of_column;
    bit last_of_column;
    bit [303:0] quad;
    int motion [4][2];
    int base_x;
    int base_y;
    quad_position_t position;
    tile_config_t settings;
    bit have [4];
    filtered_t history [4];
    longint depth [4];
    longint bound_min [3];
    longint bound_max [3];
    int pixels_with_history;
    int edge_case;
    int target;
    int which;
    bit [63:0] hash;
    bit origin_planned;
    int origin_column;
    int origin_row;

    tile_number = int'(number / 128);
    tile = plan[tile_number];
    index = int'(number % 128);
    first_of_column = tile.tile_in_column == 0;
    last_of_column = tile.tile_in_column == tile.column_tiles - 1;
    quad = '0;

    base_x = 0;
    base_y = 0;
    origin_planned = 0;
    case (tile.scene)
      SCENE_PAN: begin
        base_x = -12 * 16;
        base_y = 7 * 16;
      end
      SCENE_RANDOM: begin
        base_x = int'(random_range(-400, 400));
        base_y = int'(random_range(-300, 300));
      end
      SCENE_MIX: begin
        base_x = int'(random_range(-64, 64));
        base_y = int'(random_range(-64, 64));
      end
      SCENE_EDGES: begin
        base_x = int'(random_range(-96, 96));
        base_y = int'(random_range(-96, 96));
      end
      // a tile's top quad row reaches pixel row 16, the first row of the next band
      SCENE_DOWN: begin
        base_x = int'(random_range(-24, 24));
        base_y = int'(random_range(240, 255));
      end
      SCENE_FIXED: begin
        base_x = tile.motion_x;
        base_y = tile.motion_y;
      end
      // footprint origin column 8 on even quads and 10 on odd ones
      SCENE_STRIP: base_x = 32 * (2 * (index % 2) - quad_column(index));
      // footprint origin column 15 on every quad, across quad columns 15 and 16, and the origin row one lower on alternate quads
      SCENE_STRIP_EDGE: begin
        base_x = 16 * (14 - 2 * quad_column(index));
        base_y = 32 * ((quad_column(index) + quad_row(index)) % 2);
      end
      // The motions below come from a hash of the tile and quad numbers, so they do not move with the run's seed.
      // origin column drawn per quad, with the footprint kept within one 16-pixel column
      SCENE_STRIP_RANDOM: begin
        hash = mix(64'h5354_5249_5052_414E + {16'(tile.strip), 32'(tile_number), 16'(index)});
        base_x = 16 * (2 * (8 * tile.strip + int'(hash[15:0] % 7)) - 16 - 2 * quad_column(index));
      end
      // pan beyond the reach, and the origin row 4 quad rows up on even quads and 4 down on odd ones
      SCENE_FAR_PAN: begin
        base_x = tile.motion_x;
        base_y = (index % 2) ? 128 : -128;
      end
      // pan beyond the reach, and 7 to 8 pixels up on even quads and down on odd ones
      SCENE_FAR_PAN_RANDOM: begin
        hash = mix(64'h4641_5250_414E_5259 + {32'(tile_number), 32'(index)});
        base_x = tile.motion_x;
        base_y = (index % 2) ? 112 + int'(hash[15:0] % 17) : -112 - int'(hash[15:0] % 17);
      end
      // The origin row is the even row of the quad's row pair, and the origin column starts at 8 strip and moves
      // 16 pixels left, modulo the window's width, for every row pair down. Origin columns 2 apart alternate
      // from quad to quad, so consecutive quads never share a footprint.
      SCENE_STEP_LEFT: begin
        origin_planned = 1;
        origin_row = quad_row(index) - quad_row(index) % 2;
        origin_column = 8 * ((tile.strip - origin_row / 2 + 4) % 4) + 2 * (index % 2);
      end
      // origin (8, 1) on even quads and (10, 2) on odd ones, so every quad reads footprint row 2
      SCENE_FIXED_ROW: begin
        origin_planned = 1;
        origin_column = 8 + 2 * (index % 2);
        origin_row = 1 + index % 2;
      end
      // origins (23, 0), (15, 2) and (7, 4) in turn, each footprint across a column boundary
      SCENE_COLUMN_CROSS: begin
        origin_planned = 1;
        origin_column = 23 - 8 * (index % 3);
        origin_row = 2 * (index % 3);
      end
      // origin (8, 0) on even quads and (10, 0) on odd ones, so footprint rows 0 and 1 on every quad
      SCENE_FIXED_ROW_PAIR: begin
        origin_planned = 1;
        origin_column = 8 + 2 * (index % 2);
        origin_row = 0;
      end
      // origin row qy + 7, the lowest that the clamp allows, and origin columns 8 and 10 in turn
      SCENE_REACH_DOWN: begin
        origin_planned = 1;
        origin_column = 8 + 2 * (index % 2);
        origin_row = quad_row(index) + 7;
      end
      // Quads 0 to 63 read two whole quad rows of the tile's band, one window quad each. Quads 64 to 127 read
      // the band above, with origin row qy - 8 (pattern 0), with origin row -1 so that only the odd rows read
      // it (pattern 1), or from quad 96 on with origin row qy - 8 and their own quad before that (pattern 2).
      SCENE_BUFFER_FILL: begin
        if (index < 64) begin
          origin_column = index % 32;
          origin_row = index / 32 + ((tile.hold_pattern == 0) ? 0 : 1);
          base_x = 16 * (2 * origin_column - 16 - 2 * quad_column(index));
          base_y = 32 * (origin_row - quad_row(index));
          // The right records of window quad column 31 are read as second taps, at 15/16, because a first tap
          // there has no right neighbour in the window.
          if (origin_column == 31) base_x -= 1;
        end else if (tile.hold_pattern == 1) begin
          base_y = -32 * (quad_row(index) + 1);
        end else if (tile.hold_pattern == 0 || index >= 96) begin
          base_y = -256;
        end
      end
      default: ;
    endcase
    if (origin_planned) begin
      base_x = 16 * (2 * origin_column - 16 - 2 * quad_column(index));
      base_y = 32 * (origin_row - quad_row(index));
    end
    for (int k = 0; k < 4; k++) begin
      motion[k][0] = base_x;
      motion[k][1] = base_y;
      if (tile.scene == SCENE_RANDOM) begin
        motion[k][0] += int'(random_range(-20, 20));
        motion[k][1] += int'(random_range(-20, 20));
      end else if (tile.scene == SCENE_MIX || tile.scene == SCENE_EDGES) begin
        motion[k][0] += int'(random_range(-6, 6));
        motion[k][1] += int'(random_range(-6, 6));
      end else if (tile.scene == SCENE_ZOOM) begin
        // history at half the distance to the centre, so the motion is half the way back to it, rounded down
        motion[k][0] = (16 * (tile.centre_x - 2 * quad_column(index) - k % 2)) >>> 1;
        motion[k][1] = (16 * (tile.centre_y - 2 * quad_row(index) - k / 2)) >>> 1;
      end
      quad[32 * k +: 16] = 16'(motion[k][0]);
      quad[32 * k + 16 +: 16] = 16'(motion[k][1]);
    end

    // what the history gives each pixel
    position = footprint(index, quad, first_of_column, last_of_column);

    // planned origin and history geometry on every pixel
    // A downward field in a column's last tile reaches below the column, and those pixels have no history.
    if (origin_planned) begin
      if ((position[0].tx0 >>> 1) != origin_column || (position[0].ty0 >>> 1) != origin_row)
        fail($sformatf("fill_rate %s: tile %0d quad %0d has origin (%0d, %0d), planned (%0d, %0d)", scenario, tile_number, index,
                       position[0].tx0 >>> 1, position[0].ty0 >>> 1, origin_column, origin_row));
      for (int k = 0; k < 4; k++)
        if (!position[k].geometry || (position[k].virtual_row && !(tile.scene == SCENE_REACH_DOWN && last_of_column)))
          fail($sformatf("fill_rate %s: tile %0d quad %0d pixel %0d without history geometry", scenario, tile_number, index, k));
    end
    // the origin row is even and Ox + 4 Oy modulo 32 is 8 strip or 8 strip + 2 in every row pair
    if (tile.scene == SCENE_STEP_LEFT) begin
      int origin_x;
      int origin_y;
      origin_x = position[0].tx0 >>> 1;
      origin_y = position[0].ty0 >>> 1;
      if (origin_y % 2 != 0 || (origin_x + 4 * origin_y) % 32 != 8 * tile.strip + 2 * (index % 2))
        fail($sformatf("fill_rate %s: tile %0d quad %0d has origin (%0d, %0d), off the line from column %0d that moves 16 pixels left for every row pair down",
                       scenario, tile_number, index, origin_x, origin_y, 8 * tile.strip + 2 * (index % 2)));
    end
    if (tile.scene == SCENE_BUFFER_FILL && index < 64)
      for (int k = 0; k < 4; k++)
        if (!position[k].geometry || position[k].virtual_row)
          fail($sformatf("history: tile %0d quad %0d pixel %0d, which reads back the fill buffer's beats, without history geometry", tile_number, index, k));
    settings = (index == 0) ? model.live_config() : model.tile_config;
    if (index == 0) settings.history_invalid = tile.invalid_quads == INVALID_FIRST || tile.invalid_quads == INVALID_ALL;
    pixels_with_history = 0;
    for (int k = 0; k < 4; k++) begin
      have[k] = position[k].geometry && !position[k].virtual_row && settings.enable && !settings.history_invalid;
      if (have[k]) begin
        bit [255:0] taps;
        for (int t = 0; t < 4; t++)
          taps[64 * t +: 64] = history_record(tap_row(number / 128, position[k], t), tap_column(position[k], t), tap_pixel(position[k], t));
        history[k] = filter(taps, position[k].fx, position[k].fy);
        if (history[k].invalid) have[k] = 0;
      end
      if (have[k]) begin
        depth[k] = depth_near(history[k].depth, settings.depth_tolerance / 2);
        pixels_with_history++;
      end else begin
        depth[k] = random_range(0, 24'hFF_FFFF);
      end
    end

    // bounds that hold every pixel with history
    for (int c = 0; c < 3; c++) begin
      bound_min[c] = channel_limit(c);
      bound_max[c] = 0;
      for (int k = 0; k < 4; k++) begin
        int value;
        if (!have[k]) continue;
        value = (c == 0) ? history[k].red : (c == 1) ? history[k].green : history[k].blue;
        if (value < bound_min[c]) bound_min[c] = value;
        if (value > bound_max[c]) bound_max[c] = value;
      end
      if (pixels_with_history == 0) begin
        bound_min[c] = random_range(0, channel_limit(c) / 2);
        bound_max[c] = random_range(channel_limit(c) / 2, channel_limit(c));
      end
    end

    // scene policy
    case (tile.scene)
      SCENE_STATIC, SCENE_PAN, SCENE_MIX, SCENE_RANDOM, SCENE_DOWN, SCENE_FIXED, SCENE_ZOOM, SCENE_STRIP, SCENE_STRIP_EDGE,
      SCENE_STRIP_RANDOM, SCENE_FAR_PAN, SCENE_FAR_PAN_RANDOM, SCENE_STEP_LEFT, SCENE_FIXED_ROW, SCENE_COLUMN_CROSS,
      SCENE_FIXED_ROW_PAIR, SCENE_REACH_DOWN: begin
        int depth_percent;
        int color_percent;
        int clamp_percent;
        depth_percent = (tile.scene == SCENE_MIX) ? 8 : (tile.scene == SCENE_RANDOM) ? 5 : 2;
        color_percent = (tile.scene == SCENE_MIX) ? 4 : (tile.scene == SCENE_RANDOM) ? 3 : 1;
        clamp_percent = (tile.scene == SCENE_MIX) ? 30 : 20;
        for (int k = 0; k < 4; k++)
          if (have[k] && chance(depth_percent)) depth[k] = depth_far(history[k].depth, settings.depth_tolerance);
        if (pixels_with_history > 0 && chance(clamp_percent)) begin
          for (int c = 0; c < 3; c++) begin
            bound_min[c] += random_range(0, settings.color_tolerance);
            bound_max[c] -= random_range(0, settings.color_tolerance);
          end
        end
        if (pixels_with_history > 0 && chance(color_percent)) begin
          which = int'(random_range(0, 2));
          if (bound_max[which] + settings.color_tolerance + 8 <= channel_limit(which)) begin
            bound_min[which] = bound_max[which] + settings.color_tolerance + 1 + random_range(0, 7);
            bound_max[which] = bound_min[which];
          end else if (bound_min[which] - settings.color_tolerance - 8 >= 0) begin
            bound_max[which] = bound_min[which] - settings.color_tolerance - 1 - random_range(0, 7);
            bound_min[which] = bound_max[which];
          end
        end
      end
      // bounds one code wider than the quad's history, so that any change of a record's low color bits shows
      SCENE_BUFFER_FILL: begin
        for (int k = 0; k < 4; k++)
          if (have[k] && chance(2)) depth[k] = depth_far(history[k].depth, settings.depth_tolerance);
        if (pixels_with_history > 0) begin
          for (int c = 0; c < 3; c++) begin
            bound_min[c] -= 1;
            bound_max[c] += 1;
          end
        end
      end
      SCENE_HALF_RESHADE: begin
        if (chance(50)) begin
          int rejects;
          rejects = int'(random_range(1, 4));
          for (int k = 0; k < 4; k++)
            if (have[k] && (k < rejects)) depth[k] = depth_far(history[k].depth, settings.depth_tolerance);
        end
      end
      SCENE_EDGES: begin
        for (int k = 0; k < 4; k++)
          if (have[k]) depth[k] = history[k].depth;
        edge_case = int'(random_range(0, 8));
        target = -1;
        if (pixels_with_history > 0) begin
          target = int'(random_range(0, 3));
          while (!have[target]) target = (target + 1) % 4;
        end
        which = int'(random_range(0, 2));
        if (target >= 0) begin
          case (edge_case)
            1: depth[target] = history[target].depth + settings.depth_tolerance;
            2: depth[target] = history[target].depth + settings.depth_tolerance + 1;
            3: depth[target] = history[target].depth - settings.depth_tolerance;
            4: depth[target] = history[target].depth - settings.depth_tolerance - 1;
            5: bound_min[which] = bound_min[which] + settings.color_tolerance;
            6: bound_min[which] = bound_min[which] + settings.color_tolerance + 1;
            7: bound_max[which] = bound_max[which] - settings.color_tolerance;
            8: bound_max[which] = bound_max[which] - settings.color_tolerance - 1;
            default: ;
          endcase
          if (depth[target] < 0 || depth[target] > 24'hFF_FFFF) depth[target] = history[target].depth;
        end
      end
      default: ;
    endcase

    for (int k = 0; k < 4; k++) quad[128 + 24 * k +: 24] = 24'(depth[k]);
    for (int c = 0; c < 3; c++) begin
      if (bound_min[c] < 0) bound_min[c] = 0;
      if (bound_min[c] > channel_limit(c)) bound_min[c] = channel_limit(c);
      if (bound_max[c] < 0) bound_max[c] = 0;
      if (bound_max[c] > channel_limit(c)) bound_max[c] = channel_limit(c);
    end
    quad[255:224] = pack_color(int'(bound_min[0]), int'(bound_min[1]), int'(bound_min[2]));
    quad[287:256] = pack_color(int'(bound_max[0]), int'(bound_max[1]), int'(bound_max[2]));

    // tile and column flags
    quad[288] = index == 0;
    if (index == 0) begin
      quad[289] = first_of_column;
      quad[290] = last_of_column;
      quad[291] = tile.first_of_frame;
    end
    case (tile.fault)
      FAULT_EXTRA_FIRST: if (index == 5) quad[288] = 1;
      FAULT_MISSING_FIRST: if (index == 0) quad[288] = 0;
      FAULT_COLUMN_START: if (index == 0) quad[289] = !quad[289];
      FAULT_COLUMN_END: if (index == 0) quad[290] = !quad[290];
      default: ;
    endcase

    // history invalid
    case (tile.invalid_quads)
      INVALID_FIRST: quad[292] = index == 0;
      INVALID_OTHERS: quad[292] = index == 1 || index == 127 || (index != 0 && chance(40));
      INVALID_ALL: quad[292] = 1;
      default: ;
    endcase
    return quad;
  endfunction

  // register master
  function automatic register_op post_op(bit write, int index, bit [31:0] data);
    register_op op;
    op = new;
    op.write = write;
    op.index = index;
    op.data = data;
    if (write && index <= REG_RATE_THRESHOLDS) hold_config(op);
    register_ops.push_back(op);
    return op;
  endfunction

  // A configuration write that may meet a tile's first quad. The tile then takes the old or the new value,
  // and the model keeps both outcomes until the results tell them apart.
  function automatic register_op post_overlapping_write(int index, bit [31:0] data);
    register_op op;
    op = new;
    op.write = 1;
    op.index = index;
    op.data = data;
    op.overlap = 1;
    register_ops.push_back(op);
    return op;
  endfunction

  // COLUMN_TILES holds back only a column's first quad, which samples it; the others hold every tile's first quad
  function automatic void hold_config(register_op op);
    op.holds_config = 1;
    op.height_only = op.index == REG_COLUMN_TILES;
    if (op.height_only) height_busy++;
    else config_busy++;
  endfunction

  function automatic void release_config(register_op op);
    if (op.holds_config) begin
      op.holds_config = 0;
      if (op.height_only) height_busy--;
      else config_busy--;
    end
  endfunction

  function automatic void take_snapshot(register_op op);
    op.snapshots.push_back(model.read_register(op.index));
    op.snapshot_segments.push_back(op.segment);
  endfunction

  task automatic wait_op(register_op op);
    while (!op.done) @(posedge reg_clk);
  endtask

  task automatic register_write(int index, bit [31:0] data);
    register_op op;
    op = post_op(1, index, data);
    wait_op(op);
    while (register_ops.size() > 0 || current_op != null) @(posedge reg_clk);
  endtask

  task automatic register_read(int index, output bit [31:0] value);
    register_op op;
    op = post_op(0, index, 0);
    wait_op(op);
    value = op.rdata;
  endtask

  task automatic register_check_all();
    bit [31:0] value;
    for (int index = 0; index <= REG_ID; index++) register_read(index, value);
  endtask

  // read data against the model's values over the access
  function automatic void check_read(register_op op);
    bit [31:0] value;
    int first_segment;
    bit ok;
    value = op.rdata;
    if (op.identify) begin
      if (value[31:12] !== 20'h54520 || value[7:0] !== 8'h05 || (value[11:8] !== 4'd2 && value[11:8] !== 4'd4))
        fail($sformatf("ID register read 0x%08h, expected 0x54520205 or 0x54520405", value));
      else
        model.lanes = int'(value[11:8]);
      return;
    end
    if (op.resolve) begin
      ok = 0;
      foreach (op.candidates[i]) if (value === op.candidates[i]) ok = 1;
      if (!ok) fail($sformatf("register %0d read back 0x%08h after an interrupted write, expected 0x%08h or 0x%08h",
                              op.index, value, op.candidates[0], op.candidates[op.candidates.size() - 1]));
      model.set_register(op.index, value);
      release_config(op);
      return;
    end
    // a clear that met a set leaves the bit at either value; the read decides, and the model follows it
    if (op.index == REG_STATUS && status_free != 0 && !$isunknown(value)) begin
      foreach (op.snapshots[i]) op.snapshots[i] = (op.snapshots[i] & ~status_free) | (value & status_free);
      model.set_register(REG_STATUS, (model.read_register(REG_STATUS) & ~status_free) | (value & status_free));
      status_free = 0;
    end
    first_segment = 0;
    if (op.gpu_reset_seen && op.gpu_reset_time + 2 * gpu_period <= op.registered_time) first_segment = op.segment;
    ok = 0;
    for (int i = 0; i < op.snapshots.size(); i++) begin
      if (op.snapshot_segments[i] < first_segment) continue;
      if (value === op.snapshots[i]) ok = 1;
      if ((op.index == REG_TILE_COUNT || op.index == REG_RESHADE_COUNT) && i + 1 < op.snapshots.size()
          && op.snapshot_segments[i + 1] == op.snapshot_segments[i]
          && value >= op.snapshots[i] && value <= op.snapshots[i + 1]) ok = 1;
    end
    if (!ok && op.index == REG_STATUS && !$isunknown(value)) begin
      ok = value[31:3] == 0;
      for (int b = 0; b < 3; b++) begin
        bit seen;
        seen = 0;
        for (int i = 0; i < op.snapshots.size(); i++)
          if (op.snapshot_segments[i] >= first_segment && op.snapshots[i][b] == value[b]) seen = 1;
        if (!seen) ok = 0;
      end
    end
    if (!ok) fail($sformatf("register %0d read 0x%08h, model gives 0x%08h at the request and 0x%08h at the acknowledge",
                            op.index, value, op.snapshots[0], op.snapshots[op.snapshots.size() - 1]));
  endfunction

  function automatic void complete_op(register_op op);
    register_op resolve;
    take_snapshot(op);
    if (!op.write) begin
      check_read(op);
      return;
    end
    if (reg_rdata !== 32'h0) fail($sformatf("reg_rdata 0x%08h with the acknowledge of a write, expected 0", reg_rdata));
    if (op.gpu_reset_seen) begin
      // the write may have been done before the gpu reset cleared it, or after
      resolve = new;
      resolve.index = op.index;
      resolve.resolve = 1;
      resolve.holds_config = op.holds_config;
      resolve.height_only = op.height_only;
      op.holds_config = 0;
      resolve.candidates.push_back(model.written_value(op.index, op.data));
      if (op.gpu_reset_time + 2 * gpu_period > op.registered_time) resolve.candidates.push_back(model.read_register(op.index));
      register_ops.push_front(resolve);
      return;
    end
    model.write_register(op.index, op.data);
    if (alternative != null) alternative.write_register(op.index, op.data);
    op.applied = 1;
    op.applied_time = $realtime;
    release_config(op);
  endfunction

  function automatic void abort_op();
    register_op resolve;
    register_op op;
    op = current_op;
    current_op = null;
    if (register_state == 2) begin
      op.done = 1;
    end else begin
      op.started = 0;
      op.snapshots.delete();
      op.snapshot_segments.delete();
      op.gpu_reset_seen = 0;
      register_ops.push_front(op);
      if (op.write) begin
        // applied whole or not at all; read it back before writing again
        resolve = new;
        resolve.index = op.index;
        resolve.resolve = 1;
        resolve.candidates.push_back(model.read_register(op.index));
        resolve.candidates.push_back(model.written_value(op.index, op.data));
        if (op.index <= REG_RATE_THRESHOLDS) hold_config(resolve);
        register_ops.push_front(resolve);
      end
    end
    register_state = 0;
  endfunction

  function automatic void sample_reg();
    if (!reg_rst_n) begin
      if (reg_ack !== 1'b0) fail("reg_ack not 0 while reg_rst_n is asserted");
      if (current_op != null) abort_op();
      previous_ack = 0;
      return;
    end
    if (!reg_checking) return;
    if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
    if (reg_ack && !previous_ack && !reg_req) fail("reg_ack rose while reg_req was low");
    if (!reg_ack && previous_ack && reg_req) fail("reg_ack fell while reg_req was still high");
    if (reg_ack && previous_ack && reg_rdata !== previous_rdata) fail("reg_rdata changed while reg_ack was high");
    if (register_state != 0 && $realtime - current_op.request_time > 2000.0)
      fail($sformatf("register access to %0d not finished 2 us after its request", current_op.index));
    if (register_state == 1 && reg_ack) begin
      current_op.rdata = reg_rdata;
      complete_op(current_op);
      register_state = 2;
    end else if (register_state == 2 && !reg_ack) begin
      current_op.done = 1;
      current_op = null;
      register_state = 0;
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  endfunction

  function automatic void drive_reg();
    register_op op;
    if (!reg_rst_n) begin
      reg_req = 0;
      return;
    end
    case (register_state)
      0: begin
        if (register_ops.size() > 0) begin
          op = register_ops[0];
          // a configuration write overlaps the first quad of a tile only where a test asks for it
          if (op.overlap || !(op.write && op.index <= REG_RATE_THRESHOLDS
                && (op.index == REG_COLUMN_TILES ? column_first_waiting : first_quad_waiting))) begin
            void'(register_ops.pop_front());
            op.started = 1;
            op.request_time = $realtime;
            op.registered_time = $realtime - REG_DRIVE + REG_PERIOD;
            op.segment = 0;
            take_snapshot(op);
            current_op = op;
            register_state = 1;
            reg_write = op.write;
            reg_addr = 8'(op.index);
            reg_wdata = op.write ? op.data : 32'(mix(64'(register_requests)));
            register_requests++;
            reg_req = 1;
          end
        end
      end
      2: reg_req = 0;
      default: ;
    endcase
  endfunction

  // gpu reset and the restart of every streaming neighbour
  function automatic void restart_gpu_side();
    model.reset();
    alternative = null;
    overlap_op = null;
    status_free = 0;
    epoch++;
    plan.delete();
    planned_writes.delete();
    planned_column_tiles = 8;
    if (restart_tiles > 0) add_column(restart_tiles, restart_scene, 1, 1, 1);
    quads_presented = 0;
    quad_limit = NO_LIMIT;
    first_quad_waiting = 0;
    column_first_waiting = 0;
    fill_limit = NO_LIMIT;
    boundary_op = null;
    pending_returns.delete();
    returns_scheduled = 0;
    last_return_due = 0;
    reshaded_quads.delete();
    return_edges.delete();
    released_return = 0;
    band_edge = -1;
    fill_always_valid = 0;
    accept_edges.delete();
    take_edges.delete();
    stall_edges.delete();
    drain_edges.delete();
    quad_valid = 0;
    fill_valid = 0;
    shade_valid = 0;
    last_progress = cycle;
  endfunction

  function automatic void assert_gpu_reset();
    if (current_op != null && register_state == 1) begin
      take_snapshot(current_op);
      current_op.gpu_reset_seen = 1;
      current_op.gpu_reset_time = $realtime;
    end
    gpu_rst_n = 0;
    restart_gpu_side();
    if (current_op != null && register_state == 1) begin
      current_op.segment++;
      take_snapshot(current_op);
    end
  endfunction

  task automatic gpu_reset_pulse(realtime offset);
    @(posedge gpu_clk);
    #(offset);
    assert_gpu_reset();
    #(GPU_RESET_CYCLES * gpu_period + 0.001);
    gpu_rst_n = 1;
  endtask

  always @(negedge gpu_rst_n) begin
    #0.005;
    if (quad_ready !== 1'b0 || fill_ready !== 1'b0 || shade_ready !== 1'b0 || result_valid !== 1'b0 || drain_valid !== 1'b0)
      fail("a ready or valid output still high 5 ps after gpu_rst_n fell");
  end

  always @(negedge reg_rst_n) begin
    #0.005;
    if (reg_ack !== 1'b0) fail("reg_ack still high 5 ps after reg_rst_n fell");
  end

  // Keep the outcome that the port shows once only one of them matches it; returns 1 when that is the new value.
  function automatic bit choose_alternative(bit old_matches, bit new_matches);
    if (old_matches && !new_matches) begin
      alternative = null;
      overlap_outcomes[1]++;
    end else if (new_matches && !old_matches) begin
      model = alternative;
      alternative = null;
      overlap_outcomes[2]++;
      return 1;
    end
    return 0;
  endfunction

  // streaming ports, sampled just before each gpu_clk edge
  function automatic void check_result();
    bit [151:0] expected;
    longint taken;
    int latency;
    if (model.results.size() == 0) fail("result_valid with no quad in the pipeline");
    if (alternative != null)
      void'(choose_alternative(result_data === model.results[0], result_data === alternative.results[0]));
    expected = model.results.pop_front();
    taken = accept_edges.pop_front();
    latency = int'(cycle - taken);
    if (latency != model.latency()) fail($sformatf("result of quad %0d sampled %0d cycles after its quad, expected %0d", results_seen, latency, model.latency()));
    if (latency < latency_low) latency_low = latency;
    if (latency > latency_high) latency_high = latency;
    if (result_data !== expected) begin
      string text;
      text = $sformatf("result of quad %0d (index %0d): got mask %b reasons %b color %h rate %0d last %b%b index %0d, expected mask %b reasons %b color %h rate %0d last %b%b index %0d",
                       results_seen, expected[142:136],
                       result_data[3:0], result_data[151:144], result_data[131:4], result_data[134:132], result_data[143], result_data[135], result_data[142:136],
                       expected[3:0], expected[151:144], expected[131:4], expected[134:132], expected[143], expected[135], expected[142:136]);
      fail(text);
    end
    model.result_left(expected);
    if (alternative != null) begin
      void'(alternative.results.pop_front());
      alternative.result_left(expected);
      // the two outcomes gave the same results over the whole tile
      if (model.quads_taken - model.results.size() - 1 == alternative_last_quad) begin
        alternative = null;
        overlap_outcomes[3]++;
      end
    end
    results_seen++;
    if (expected[3:0] != 0) begin
      pending_return_t entry;
      longint due;
      due = cycle + random_range(return_latency_low, return_latency_high);
      if (due < last_return_due) due = last_return_due;
      last_return_due = due;
      entry.due = due;
      entry.colors = return_colors(returns_scheduled);
      returns_scheduled++;
      pending_returns.push_back(entry);
      reshaded_quads.push_back(model.quads_taken - model.results.size() - 1);
    end
  endfunction

  function automatic void check_drain();
    bit [255:0] expected;
    bit last;
    string problem;
    problem = model.next_drain(expected, last);
    if (alternative != null && problem == "") begin
      bit [255:0] other;
      bit other_last;
      if (alternative.next_drain(other, other_last) == ""
          && choose_alternative(drain_data === expected && drain_last === last, drain_data === other && drain_last === other_last)) begin
        expected = other;
        last = other_last;
      end
    end
    if (problem != "") fail(problem);
    if (drain_data !== expected || drain_last !== last) begin
      string text;
      text = $sformatf("drain beat %0d: got %h last %b, expected %h last %b", drains_seen, drain_data, drain_last, expected, last);
      fail(text);
    end
    drains_seen++;
    drain_edges.push_back(cycle);
  endfunction

  // a quad may take position q mod 512 only after the drain read it, which needs every return up to 8 positions behind
  function automatic void check_position(longint quad);
    while (released_return < reshaded_quads.size() && reshaded_quads[released_return] < quad - 520) begin
      if (released_return >= return_edges.size())
        fail($sformatf("quad %0d taken before the shaded return of quad %0d arrived, so its writeback position cannot have drained",
                       quad, reshaded_quads[released_return]));
      released_return++;
    end
  endfunction

  // the first quad after a reset waits for the first column's first two bands, or for its only band and
  // 48 cycles more; later column starts follow the per-row rule, which the model checks on every quad
  function automatic void check_column_start(longint quad);
    tile_plan_t tile;
    longint needed;
    longint after_band;
    string label;
    if (quad != 0) return;
    tile = plan[0];
    needed = 128 * ((tile.column_tiles > 1) ? 2 : 1);
    label = (scenario != "") ? {"fill_rate ", scenario} : test_name;
    if (model.fill_beats < needed) begin
      fail($sformatf("%s: first quad after reset taken with %0d of the %0d fill beats of the first column's first bands",
                     label, model.fill_beats, needed));
      return;
    end
    if (tile.column_tiles != 1) return;

    after_band = cycle - band_edge;
    if (after_band < 48)
      fail($sformatf("%s: first quad after reset, column of one tile, taken at edge %0d, %0d edges after the band's last beat at edge %0d, expected at least 48",
                     label, cycle, after_band, band_edge));
    // The hold counts from the band's write, not from its last beat. A beat reaches the macro inputs four
    // edges after the port takes it, and rows_written, the admission compare and quad_ready are registered
    // after that, so 12 cycles are allowed for the write pipeline on top of the 48.
    if (fill_always_valid && after_band > 48 + 12)
      fail($sformatf("%s: first quad after reset, column of one tile, taken at edge %0d, %0d edges after the band's last beat at edge %0d with the fill and quads always valid, expected at most 60",
                     label, cycle, after_band, band_edge));
  endfunction

  function automatic void take_quad();
    string problem;
    longint number;
    int index;
    number = model.quads_taken;
    index = int'(number % 128);
    check_position(number);
    check_column_start(number);

    // a tile that starts while a configuration write may be reaching the gpu_clk side
    if (index == 0) begin
      tile_start_time = $realtime + GPU_SAMPLE_LEAD;
      // before the request is registered on reg_clk the gpu_clk side cannot have it
      if (overlap_op != null && overlap_op.started && !overlap_op.applied && tile_start_time >= overlap_op.registered_time) begin
        if (alternative != null) fail("a second tile started while the first one's configuration was still open");
        alternative = new model;
        alternative.write_register(overlap_op.index, overlap_op.data);
        alternative_last_quad = number + QUADS_PER_TILE - 1;
      end
    end

    problem = model.take_quad(quad_data);
    if (problem != "") fail(problem);
    if (alternative != null) begin
      problem = alternative.take_quad(quad_data);
      if (problem != "") fail(problem);
    end
    accept_edges.push_back(cycle);
    take_edges.push_back(cycle);
    if (index == 127) boundary_op = null;
    while (planned_writes.size() > 0 && planned_writes[0].quad > 0
           && planned_writes[0].tile == number / 128 && planned_writes[0].quad == index) begin
      void'(post_op(1, planned_writes[0].index, planned_writes[0].data));
      void'(planned_writes.pop_front());
    end
  endfunction

  function automatic bit busy();
    return quads_presented < ((quad_limit < planned_quads()) ? quad_limit : planned_quads()) || quad_valid
           || !model.idle() || pending_returns.size() > 0;
  endfunction

  // Rows released by the block rows whose last quad was taken 32 or more edges ago. A fill beat below this
  // plus 32 is inside the ring, so fill_ready low for it means that the fill buffer is full.
  function automatic longint settled_release();
    longint taken;
    taken = model.quads_taken;
    while (taken > 0 && take_edges[taken - 1] > cycle - 32) taken--;
    return 4 * (taken / 64) - 8;
  endfunction

  function automatic void sample_gpu();
    quad_taken_now = 0;
    fill_taken_now = 0;
    shade_taken_now = 0;
    if (!gpu_rst_n) begin
      if (quad_ready !== 1'b0 || fill_ready !== 1'b0 || shade_ready !== 1'b0 || result_valid !== 1'b0 || drain_valid !== 1'b0)
        fail("a ready or valid output is not 0 at a gpu_clk edge while gpu_rst_n is asserted");
      last_progress = cycle;
      return;
    end
    if (!checking) return;
    if ($isunknown({quad_ready, fill_ready, shade_ready, result_valid, drain_valid}))
      fail("a ready or valid output is unknown after reset");
    if (drain_valid && $isunknown(drain_last)) fail("drain_last unknown with drain_valid");

    if (result_valid) check_result();
    if (quad_valid && quad_ready) begin
      quad_taken_now = 1;
      take_quad();
    end else if (quad_valid) begin
      // with fewer lanes quad_ready is low in the cycles after a take that the lanes still need
      if (take_edges.size() == 0 || cycle - take_edges[$] >= 4 / model.lanes) stall_edges.push_back(cycle);
    end
    if (fill_valid && fill_ready) begin
      fill_taken_now = 1;
      model.take_fill(fill_data);
      if (alternative != null) alternative.take_fill(fill_data);
      if (model.fill_beats == 128) band_edge = cycle;
    end
    if (shade_valid && shade_ready) begin
      shade_taken_now = 1;
      model.take_return(shade_data);
      if (alternative != null) alternative.take_return(shade_data);
      return_edges.push_back(cycle);
    end
    if (drain_valid && drain_ready) check_drain();
    if (fill_backlog_counting && fill_valid && !fill_ready && model.fill_beats / 16 < settled_release() + 32) fill_full_cycles++;

    if (quad_taken_now || fill_taken_now || shade_taken_now || result_valid || (drain_valid && drain_ready) || !busy()) last_progress = cycle;
    if (busy() && cycle - last_progress > 6000) fail("no transfer on any port for 6000 cycles while work is outstanding");
    if (cycle > watchdog_limit) fail($sformatf("run longer than %0d gpu_clk cycles", watchdog_limit));
  endfunction

  function automatic void drive_gpu();
    bit [303:0] next_quad;
    longint number;
    bit present;

    if (boundary_op != null && boundary_edge < 0 && boundary_op.started && $realtime - GPU_DRIVE > boundary_op.registered_time)
      boundary_edge = cycle;

    // quad source
    if (quad_taken_now || !quad_valid) begin
      present = 0;
      number = quads_presented;
      if (number < quad_limit && number < planned_quads()) begin
        present = 1;
        if (number % 128 == 0) begin
          while (planned_writes.size() > 0 && planned_writes[0].tile == number / 128 && planned_writes[0].quad == 0) begin
            void'(post_op(1, planned_writes[0].index, planned_writes[0].data));
            void'(planned_writes.pop_front());
          end
          if (config_busy > 0 || (height_busy > 0 && plan[number / 128].tile_in_column == 0)) present = 0;
        end
        // a tile's last quad held back to meet a COLUMN_TILES change at a chosen edge
        if (number % 128 == 127 && boundary_op != null
            && (boundary_edge < 0 || cycle < boundary_edge + boundary_offset - 1)) present = 0;
        if (present && chance(quad_gap)) present = 0;
      end
      if (present) begin
        next_quad = make_quad(number);
        quad_data = next_quad;
        quads_presented++;
      end
      quad_valid = present;
      first_quad_waiting = present && number % 128 == 0;
      column_first_waiting = first_quad_waiting && plan[number / 128].tile_in_column == 0;
    end

    // fill source
    if (fill_taken_now || !fill_valid) begin
      present = model.fill_beats < 16 * 8 * longint'(plan.size()) && model.fill_beats < fill_limit && !chance(fill_gap);
      if (present) fill_data = make_beat(model.fill_beats);
      fill_valid = present;
    end

    // return path
    if (shade_taken_now) void'(pending_returns.pop_front());
    if (shade_taken_now || !shade_valid) begin
      present = pending_returns.size() > 0 && pending_returns[0].due <= cycle + 1 && !chance(shade_gap);
      if (present) shade_data = pending_returns[0].colors;
      shade_valid = present;
    end

    // drain receiver
    drain_ready = !chance(drain_gap);
  endfunction

  // test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge gpu_clk);
  endtask

  task automatic wait_idle();
    while (busy() || config_busy > 0 || height_busy > 0 || register_ops.size() > 0 || current_op != null) @(posedge gpu_clk);
    wait_cycles(8);
  endtask

  task automatic wait_quads(longint count);
    while (model.quads_taken < count) @(posedge gpu_clk);
  endtask

  function automatic void traffic(int quad_percent, int fill_percent, int shade_percent, int drain_percent, int latency_low_bound, int latency_high_bound);
    quad_gap = quad_percent;
    fill_gap = fill_percent;
    shade_gap = shade_percent;
    drain_gap = drain_percent;
    return_latency_low = latency_low_bound;
    return_latency_high = latency_high_bound;
  endfunction

  // cycles per 128 quads, with the last quad's own 4 / lanes cycles
  function automatic real tile_cycles(longint first_quad, longint last_quad);
    return real'(take_edges[last_quad] - take_edges[first_quad] + 4 / model.lanes) * 128.0 / real'(last_quad - first_quad + 1);
  endfunction

  // edges with quad_ready low while quad waited, counted from the take before it
  function automatic int stall_run(longint quad);
    int count;
    count = 0;
    foreach (stall_edges[i])
      if (stall_edges[i] > take_edges[quad - 1] && stall_edges[i] < take_edges[quad]) count++;
    return count;
  endfunction

  function automatic void check_no_stall(longint first_quad, longint last_quad, string what);
    foreach (stall_edges[i]) begin
      if (stall_edges[i] > take_edges[first_quad] && stall_edges[i] < take_edges[last_quad]) begin
        longint waiting;
        int waiting_tile;
        waiting = first_quad;
        while (waiting <= last_quad && take_edges[waiting] < stall_edges[i]) waiting++;
        waiting_tile = int'(waiting / 128);
        fail($sformatf("%s: quad_ready low at edge %0d for %0d cycles with quad %0d (tile %0d, index %0d, tile %0d of its column) waiting",
                       what, stall_edges[i], stall_run(waiting), waiting, waiting / 128, waiting % 128, plan[waiting_tile].tile_in_column));
      end
    end
  endfunction

  function automatic string format_cycles(real value);
    if (value == real'(longint'(value))) return $sformatf("%0d", longint'(value));
    return $sformatf("%0.2f", value);
  endfunction

  // The lane count comes from the ID register, and with it the rate and latency to expect.
  task automatic check_id();
    register_op op;
    op = new;
    op.index = REG_ID;
    op.identify = 1;
    register_ops.push_back(op);
    wait_op(op);
  endtask

  // final state: everything taken, drained and counted
  task automatic final_checks();
    bit [31:0] value;
    wait_idle();
    if (model.fill_beats != 16 * 8 * longint'(plan.size()))
      fail($sformatf("%0d of %0d fill beats taken at the end", model.fill_beats, 16 * 8 * plan.size()));
    if (pending_returns.size() != 0 || model.returns.size() != 0) fail("shaded returns left over at the end");
    register_read(REG_STATUS, value);
    register_read(REG_TILE_COUNT, value);
    register_read(REG_RESHADE_COUNT, value);
  endtask

  // Hold the quads at a column's start until the fill has its first two bands, as after a reset. A column
  // that starts from a fill source that ran dry may legally stall for a few tiles.
  task automatic lead_fill(longint tile);
    quad_limit = 128 * tile;
    while (model.fill_beats < 128 * (tile + 2)) @(posedge gpu_clk);
    quad_limit = NO_LIMIT;
  endtask

  // tests
  task automatic test_workload();
    real cycles;
    longint last_quad;
    check_id();
    traffic(0, 0, 0, 0, 480, 480);
    add_column(8, SCENE_STATIC, 1, 0, 1);
    add_column(8, SCENE_PAN, 0, 0, 0);
    add_column(8, SCENE_MIX, 0, 1, 0);
    wait_idle();
    last_quad = planned_quads() - 1;
    cycles = tile_cycles(0, last_quad);
    $display("FIGURE lanes %0d", model.lanes);
    $display("FIGURE latency_cycles %0d", latency_high);
    $display("FIGURE tile_cycles %s", format_cycles(cycles));
    if (latency_low != latency_high) fail($sformatf("latency varied from %0d to %0d cycles", latency_low, latency_high));
    check_no_stall(0, last_quad, "workload");
    if (cycles != 512.0 / model.lanes) fail($sformatf("%s cycles per tile, expected %0d", format_cycles(cycles), 512 / model.lanes));
  endtask

  task automatic test_motion();
    real cycles;
    longint first_quad;
    check_id();
    traffic(0, 0, 0, 0, 480, 480);
    add_column(10, SCENE_STATIC, 1, 0, 1);
    add_column(10, SCENE_PAN, 0, 0, 0);
    add_column(10, SCENE_RANDOM, 0, 1, 0);
    first_quad = planned_quads();
    quad_limit = first_quad;
    add_column(10, SCENE_RANDOM, 1, 1, 1);
    wait_idle();
    cycles = tile_cycles(0, first_quad - 1);
    $display("motion: static, pan and random motion over three columns of 10 tiles, %s cycles per tile", format_cycles(cycles));
    check_no_stall(0, first_quad - 1, "static, pan and random motion");
    if (cycles != 512.0 / model.lanes) fail($sformatf("%s cycles per tile with fill always valid, expected %0d", format_cycles(cycles), 512 / model.lanes));

    traffic(15, 15, 25, 30, 1, 300);
    quad_limit = NO_LIMIT;
    wait_idle();
    $display("motion: random motion with gaps on every port, %s cycles per tile", format_cycles(tile_cycles(first_quad, planned_quads() - 1)));
  endtask

  // beyond the bound a quad may wait only until its writeback position is read, which is before that quad's drain beat leaves
  function automatic void check_waits(longint first_quad, longint last_quad);
    for (longint q = first_quad + 512; q <= last_quad; q++) begin
      if (take_edges[q] - take_edges[q - 1] <= 4 / model.lanes) continue;
      if (take_edges[q] > drain_edges[q - 512] + 8)
        fail($sformatf("quad %0d waited until %0d cycles after the drain beat of quad %0d, which held its writeback position, had left",
                       q, take_edges[q] - drain_edges[q - 512], q - 512));
    end
  endfunction

  task automatic test_returns();
    int latencies [3];
    real cycles;
    real bound;
    longint first_quad;
    longint last_quad;
    int step;
    latencies = '{360, 480, 720};
    check_id();
    // the writeback's 512 positions last longer with fewer lanes, and so may the returns
    step = 4 / model.lanes;
    foreach (latencies[i]) latencies[i] = latencies[i] * step;
    add_column(8, SCENE_HALF_RESHADE, 1, 1, 1);
    foreach (latencies[i]) begin
      traffic(0, 0, 0, 0, latencies[i], latencies[i]);
      first_quad = 128 * 8 * i;
      last_quad = first_quad + 128 * 8 - 1;
      quad_limit = last_quad + 1;
      // the next column's bands arrive while this one drains, as from a fill source that runs ahead
      if (i + 1 < $size(latencies)) add_column(8, SCENE_HALF_RESHADE, 1, 1, 1);
      wait_idle();
      cycles = tile_cycles(first_quad, last_quad);
      // with an ideal drain a fixed return latency L pauses the stream once in 1024 quads, for L + 16 - 520 cycles at four lanes
      bound = 128.0 * (1024.0 * step + ((latencies[i] + model.latency() + 2 > 520 * step) ? latencies[i] + model.latency() + 2 - 520 * step : 0)) / 1024.0;
      $display("returns: latency %0d, %s cycles per tile, %0.1f with an ideal drain", latencies[i], format_cycles(cycles), bound);
      if (latencies[i] <= 480 * step) begin
        check_no_stall(first_quad, last_quad, $sformatf("returns at %0d cycles", latencies[i]));
        if (cycles != 512.0 / model.lanes) fail($sformatf("%s cycles per tile with returns at %0d cycles, expected %0d", format_cycles(cycles), latencies[i], 512 / model.lanes));
      end else begin
        if (cycles <= 512.0 / model.lanes) fail($sformatf("no slowdown with returns at %0d cycles", latencies[i]));
        check_waits(first_quad, last_quad);
      end
    end
  endtask

  task automatic status_round();
    bit [31:0] value;
    register_read(REG_STATUS, value);
    register_write(REG_STATUS, 32'h0);
    register_read(REG_STATUS, value);
    register_write(REG_STATUS, 32'h2);
    register_read(REG_STATUS, value);
    register_write(REG_STATUS, 32'h1);
    register_read(REG_STATUS, value);
  endtask

  task automatic test_columns();
    longint fault_column;
    longint tall_tile;
    check_id();
    traffic(0, 0, 10, 10, 20, 200);
    add_column(8, SCENE_RANDOM, 1, 0, 1);
    // the next height is written during this column, which keeps its own
    plan_write(1, 40, REG_COLUMN_TILES, 3);
    planned_column_tiles = 3;
    fault_column = plan.size();
    add_column(3, SCENE_MIX, 0, 0, 0);
    plan[fault_column].fault = FAULT_COLUMN_START;
    plan[fault_column + 1].fault = FAULT_EXTRA_FIRST;
    plan[fault_column + 2].fault = FAULT_COLUMN_END;
    add_column(2, SCENE_RANDOM, 0, 0, 0);
    plan[fault_column + 3].fault = FAULT_MISSING_FIRST;
    add_column(1, SCENE_RANDOM, 0, 1, 0);

    quad_limit = 128 * fault_column;
    wait_idle();
    status_round();
    for (int t = 0; t < 4; t++) begin
      quad_limit = 128 * (fault_column + t + 1);
      wait_idle();
      status_round();
    end
    quad_limit = NO_LIMIT;
    wait_idle();

    // the tallest column, so that every bit of the column count is used
    watchdog_limit = 100000;
    traffic(0, 0, 0, 0, 20, 200);
    tall_tile = plan.size();
    add_column(255, SCENE_MIX, 1, 1, 1);
    lead_fill(tall_tile);
    wait_idle();
    check_no_stall(128 * (tall_tile + 2), planned_quads() - 1, "column of 255 tiles");
  endtask

  task automatic test_column_start();
    longint first_tile;
    longint heights_tile;
    check_id();
    traffic(0, 0, 10, 10, 20, 200);
    // after a one-tile column the fill source is only one band ahead of the next column
    add_column(1, SCENE_STATIC, 1, 0, 1);
    add_column(2, SCENE_MIX, 0, 0, 0);
    add_column(3, SCENE_STATIC, 0, 1, 0);
    wait_idle();
    // a column planned only after the fill source ran dry
    add_column(3, SCENE_MIX, 1, 1, 1);
    wait_idle();

    // mid-column tiles with the fill held at the end of their own band
    // Each tile's top quads reach the next band's first row, so they must wait for it. COLUMN_TILES is
    // rewritten so that the live value would call that tile the last, which needs one row less.
    traffic(0, 0, 0, 0, 20, 200);
    first_tile = plan.size();
    add_column(6, SCENE_DOWN, 1, 1, 1);
    heights_tile = plan.size();
    add_column(9, SCENE_MIX, 1, 1, 0);
    for (int p = 0; p < 5; p++) begin
      fill_limit = 128 * (first_tile + p + 2);
      wait_quads(128 * (first_tile + p) + 16);
      void'(post_op(1, REG_COLUMN_TILES, p + 2));
      wait_quads(128 * (first_tile + p + 1));
      wait_cycles(40);
    end
    fill_limit = NO_LIMIT;
    lead_fill(heights_tile);

    // COLUMN_TILES changing at mid-column tile ends, one edge later each time; only a column's first quad may wait
    for (int t = 0; t < 8; t++) begin
      wait_quads(128 * (heights_tile + t) + 118);
      boundary_edge = -1;
      boundary_offset = t + 1;
      boundary_op = post_op(1, REG_COLUMN_TILES, (t % 2) ? 5 : 4);
      wait_quads(128 * (heights_tile + t + 1));
    end
    wait_idle();
    check_no_stall(128 * heights_tile, 128 * (heights_tile + 9) - 1, "COLUMN_TILES rewritten at mid-column tile ends");
  endtask

  task automatic test_history();
    longint first_tile;
    check_id();
    traffic(0, 0, 10, 10, 20, 200);
    add_column(7, SCENE_EDGES, 1, 1, 1);
    plan_write(1, 0, REG_MAX_AGE, 1);
    plan_write(2, 0, REG_MAX_AGE, 254);
    plan_write(3, 0, REG_MAX_AGE, 32'h40);
    plan_write(3, 0, REG_DEPTH_TOLERANCE, 0);
    plan_write(3, 0, REG_COLOR_TOLERANCE, 0);
    plan_write(4, 0, REG_DEPTH_TOLERANCE, 32'hFF_FFFF);
    plan_write(4, 0, REG_COLOR_TOLERANCE, 32'h7FF);
    plan_write(5, 0, REG_CONTROL, 0);
    plan_write(6, 0, REG_CONTROL, 1);
    plan_write(6, 0, REG_DEPTH_TOLERANCE, 5);
    plan_write(6, 0, REG_COLOR_TOLERANCE, 3);
    wait_idle();

    // fill buffer full of beats that later pixels read
    // The quads wait before every tile until the fill reaches the ring's limit, so that band G + 3 arrives while
    // quad rows 4 to 7 read band G - 1, in the same strip. Its first rows wait in the buffer until the tile
    // ends, in entries and row parities that change with the tile's pattern, and tile G + 3 reads them back.
    first_tile = plan.size();
    quad_limit = 128 * first_tile;
    add_column(8, SCENE_BUFFER_FILL, 0, 0, 1);
    add_column(8, SCENE_BUFFER_FILL, 0, 0, 0);
    for (longint t = first_tile; t < plan.size(); t++) plan[t].hold_pattern = int'((t - first_tile) % 3);
    fill_full_cycles = 0;
    fill_backlog_counting = 1;
    for (longint t = first_tile; t < plan.size(); t++) begin
      quad_limit = 128 * t;
      while (model.fill_beats < 128 * ((t + 3 < plan.size()) ? t + 3 : plan.size())) @(posedge gpu_clk);
    end
    quad_limit = NO_LIMIT;
    wait_idle();
    fill_backlog_counting = 0;
    $display("FIGURE fill_buffer_full_cycles %0d", fill_full_cycles);
    // At two lanes the window is read only every other cycle, and the fill is written in between.
    if (model.lanes == 4 && fill_full_cycles == 0)
      fail("history: fill_ready never low for a beat inside the ring while quad rows 4 to 7 read the band that the fill was writing");
  endtask

  // Hold a tile until the one before it is taken, then start a register write and release the tile a chosen
  // number of edges after the write's request.
  task automatic start_tile_after(longint tile, int index, bit [31:0] data, int delay, output register_op op);
    quad_limit = 128 * tile;
    wait_quads(128 * tile);
    if (index <= REG_RATE_THRESHOLDS) begin
      op = post_overlapping_write(index, data);
      overlap_op = op;
    end else begin
      op = post_op(1, index, data);
    end
    while (!op.started) @(posedge gpu_clk);
    wait_cycles(delay);
    quad_limit = 128 * (tile + 1);
    wait_op(op);
    wait_quads(128 * tile + 1);
  endtask

  task automatic test_history_invalid();
    bit [31:0] value;
    longint first;
    int delays [$];
    int cleared [4];
    register_op op;
    check_id();
    watchdog_limit = 150000;

    // the bit on first quads and on other quads, with reuse enabled and disabled
    traffic(0, 0, 10, 10, 20, 200);
    first = plan.size();
    add_column(8, SCENE_MIX, 1, 1, 1);
    plan[first + 1].invalid_quads = INVALID_FIRST;
    plan[first + 2].invalid_quads = INVALID_OTHERS;
    plan_write(first + 3, 0, REG_CONTROL, 0);
    plan[first + 3].invalid_quads = INVALID_FIRST;
    plan[first + 4].invalid_quads = INVALID_OTHERS;
    plan_write(first + 5, 0, REG_CONTROL, 1);
    plan[first + 6].invalid_quads = INVALID_ALL;

    quad_limit = 128 * (first + 1);
    wait_idle();
    register_read(REG_STATUS, value);
    quad_limit = 128 * (first + 2);
    wait_idle();
    register_read(REG_STATUS, value);
    register_write(REG_STATUS, 32'h3);
    register_read(REG_STATUS, value);
    register_write(REG_STATUS, 32'h4);
    register_read(REG_STATUS, value);
    for (int t = 3; t <= 5; t++) begin
      quad_limit = 128 * (first + t);
      wait_idle();
      register_read(REG_STATUS, value);
      register_write(REG_STATUS, 32'h4);
      register_read(REG_STATUS, value);
    end
    quad_limit = NO_LIMIT;
    wait_idle();
    register_read(REG_STATUS, value);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_read(REG_STATUS, value);

    // edges from the start of a register request to the start of the tile, in steps of one across the access
    for (int d = 0; d <= 40; d++) delays.push_back(d);
    for (int d = 45; d <= 130; d += 5) delays.push_back(d);

    // CONTROL toggled by writes that meet a tile's first quad; some of those tiles carry history invalid
    traffic(0, 0, 0, 0, 20, 200);
    first = plan.size();
    add_column(delays.size() + 1, SCENE_STATIC, 0, 0, 1);
    foreach (delays[i]) if (i % 4 == 3) plan[first + 1 + i].invalid_quads = INVALID_FIRST;
    lead_fill(first);
    foreach (delays[i]) begin
      start_tile_after(first + 1 + i, REG_CONTROL, i % 2, delays[i], op);
      if (tile_start_time < op.registered_time) overlap_outcomes[0]++;
      if (tile_start_time > op.applied_time) overlap_outcomes[4]++;
    end
    quad_limit = NO_LIMIT;
    wait_idle();
    overlap_op = null;
    $display("history_invalid: CONTROL written across %0d tile starts: %0d before the request, %0d during it (%0d old value, %0d new, %0d alike), %0d after",
             delays.size(), overlap_outcomes[0], overlap_outcomes[1] + overlap_outcomes[2] + overlap_outcomes[3],
             overlap_outcomes[1], overlap_outcomes[2], overlap_outcomes[3], overlap_outcomes[4]);
    if (overlap_outcomes[1] + overlap_outcomes[2] + overlap_outcomes[3] == 0) fail("no tile started during a CONTROL write");

    // A clear that meets a set must leave the bit set. The bench cannot see the edge at which the clear
    // reaches the gpu_clk side, so inside the access either value is taken, and outside it only one.
    register_write(REG_CONTROL, 1);
    register_write(REG_STATUS, 32'h4);
    first = plan.size();
    add_column(delays.size() + 1, SCENE_STATIC, 0, 0, 1);
    foreach (delays[i]) plan[first + 1 + i].invalid_quads = INVALID_FIRST;
    lead_fill(first);
    foreach (delays[i]) begin
      start_tile_after(first + 1 + i, REG_STATUS, 32'h4, delays[i], op);
      if (tile_start_time + 2 * gpu_period <= op.registered_time) begin
        cleared[0]++;
      end else if (tile_start_time > op.applied_time) begin
        cleared[3]++;
      end else begin
        status_free = 32'h4;
        register_read(REG_STATUS, value);
        cleared[value[2] ? 2 : 1]++;
      end
      register_read(REG_STATUS, value);
    end
    quad_limit = NO_LIMIT;
    wait_idle();
    $display("history_invalid: STATUS cleared across %0d sets: %0d sets before the request, %0d during it (%0d cleared, %0d kept), %0d after",
             delays.size(), cleared[0], cleared[1] + cleared[2], cleared[1], cleared[2], cleared[3]);
    if (cleared[1] + cleared[2] == 0) fail("no set of STATUS.history_invalid_seen fell within a clearing write");
    register_check_all();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    int unlisted [8];
    bit [31:0] patterns [4];
    bit [31:0] ages [6];
    register_op op;
    unlisted = '{10, 11, 15, 32, 127, 128, 254, 255};
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    ages = '{255, 254, 200, 1, 0, 2};

    check_id();
    register_check_all();
    foreach (unlisted[i]) register_read(unlisted[i], value);
    for (int index = 0; index <= REG_RATE_THRESHOLDS; index++) begin
      foreach (patterns[p]) begin
        register_write(index, patterns[p]);
        register_read(index, value);
      end
    end
    foreach (ages[i]) begin
      register_write(REG_MAX_AGE, ages[i]);
      register_read(REG_MAX_AGE, value);
    end
    register_write(REG_COLUMN_TILES, 255);
    register_read(REG_COLUMN_TILES, value);
    for (int index = REG_STATUS; index <= REG_ID; index++) register_write(index, 32'hFFFF_FFFF);
    foreach (unlisted[i]) begin
      register_write(unlisted[i], 32'hFFFF_FFFF);
      register_read(unlisted[i], value);
    end
    register_check_all();
    for (int index = 0; index <= REG_RATE_THRESHOLDS; index++) register_write(index, model.reset_value(index));
    register_check_all();

    // configuration writes in mid-tile take effect from the next tile
    traffic(0, 0, 10, 10, 20, 200);
    add_column(4, SCENE_MIX, 1, 1, 1);
    plan_write(0, 30, REG_DEPTH_TOLERANCE, 32'h40);
    plan_write(1, 50, REG_COLOR_TOLERANCE, 3);
    plan_write(1, 90, REG_RATE_THRESHOLDS, 32'h0804_0201);
    plan_write(2, 20, REG_MAX_AGE, 20);
    plan_write(2, 110, REG_CONTROL, 0);
    while (busy()) begin
      register_read(REG_TILE_COUNT, value);
      register_read(REG_RESHADE_COUNT, value);
      register_read(REG_STATUS, value);
    end
    wait_idle();
    register_check_all();

    // sticky sequence error, write 1 to clear
    register_write(REG_CONTROL, 1);
    add_column(1, SCENE_STATIC, 1, 1, 1);
    plan[plan.size() - 1].fault = FAULT_EXTRA_FIRST;
    wait_idle();
    status_round();

    // writes held off by a long gpu reset are served after it, from the address and data held since the request
    foreach (patterns[p]) begin
      for (int index = 0; index <= REG_STATUS; index++) begin
        @(posedge gpu_clk);
        #(0.3 * gpu_period);
        assert_gpu_reset();
        op = post_op(1, index, patterns[p]);
        while (!op.started) @(posedge reg_clk);
        #(op.registered_time + 3 * REG_PERIOD - $realtime);
        gpu_rst_n = 1;
        wait_op(op);
        register_read(index, value);
      end
    end
  endtask

  task automatic test_gpu_reset();
    bit [31:0] value;
    register_op op;
    check_id();
    traffic(0, 0, 0, 20, 20, 200);
    restart_tiles = 8;
    restart_scene = SCENE_MIX;
    add_column(8, SCENE_MIX, 1, 1, 1);
    for (int k = 0; k < 10; k++) begin
      wait_quads(random_range(150, 450));
      if (k % 2 == 0) op = post_op(0, (k % 4 == 0) ? REG_TILE_COUNT : REG_RESHADE_COUNT, 0);
      gpu_reset_pulse((k + 0.5) * gpu_period / 10.0);
      if (k % 2 == 1) op = post_op(0, (k % 4 == 1) ? REG_TILE_COUNT : REG_DEPTH_TOLERANCE, 0);
      wait_op(op);
    end
    wait_idle();
    register_check_all();
  endtask

  task automatic reg_reset_pulse(realtime at);
    realtime release_at;
    if (at > $realtime) #(at - $realtime);
    reg_rst_n = 0;
    // release just after a reg_clk edge, so that the master can request in that same cycle
    #(REG_RESET_CYCLES * REG_PERIOD);
    @(posedge reg_clk);
    #(REG_DRIVE / 2);
    reg_rst_n = 1;
  endtask

  task automatic test_reg_reset();
    register_op op;
    register_op after;
    check_id();
    traffic(0, 0, 0, 10, 30, 120);
    add_column(8, SCENE_MIX, 1, 1, 1);
    for (int phase = 0; phase < 10; phase++) begin
      for (int write = 0; write < 2; write++) begin
        op = post_op(write, REG_DEPTH_TOLERANCE, (phase % 2) ? 32'h0C0 : 32'h140);
        while (!op.started) #0.5;
        after = post_op(0, REG_COLOR_TOLERANCE, 0);
        reg_reset_pulse(op.request_time - REG_DRIVE + phase * REG_PERIOD + 3.3);
        wait_op(op);
        wait_op(after);
      end
    end
    wait_idle();
    register_check_all();
  endtask

  task automatic test_reset_sweep();
    register_op op;
    int steps;
    steps = int'(2.0 * REG_PERIOD / gpu_period);
    check_id();
    for (int step = 0; step <= steps; step++) begin
      for (int write = 0; write < 2; write++) begin
        register_write(REG_DEPTH_TOLERANCE, 32'h5_A000 + step);
        op = post_op(write, REG_DEPTH_TOLERANCE, 32'h3_C000 + step);
        while (!op.started) #0.1;
        @(posedge gpu_clk);
        repeat (step) @(posedge gpu_clk);
        #(0.3 * gpu_period);
        assert_gpu_reset();
        #(GPU_RESET_CYCLES * gpu_period + 0.001);
        gpu_rst_n = 1;
        wait_op(op);
        while (register_ops.size() > 0 || current_op != null) @(posedge reg_clk);
      end
    end
    register_check_all();
  endtask

  task automatic test_both_resets();
    register_op op;
    check_id();
    traffic(0, 0, 0, 10, 30, 150);
    restart_tiles = 8;
    restart_scene = SCENE_MIX;
    add_column(8, SCENE_MIX, 1, 1, 1);
    for (int i = 0; i < 4; i++) begin
      wait_quads(random_range(150, 300));
      register_write(REG_DEPTH_TOLERANCE, 32'h120 + i);
      op = post_op(0, REG_DEPTH_TOLERANCE, 0);
      while (!op.started) #0.5;
      #(i * REG_PERIOD + 2.7);
      @(posedge gpu_clk);
      #(0.35 * gpu_period);
      fork
        begin
          reg_rst_n = 0;
          #(REG_RESET_CYCLES * REG_PERIOD);
          @(posedge reg_clk);
          #(REG_DRIVE / 2);
          reg_rst_n = 1;
        end
        begin
          assert_gpu_reset();
          #(GPU_RESET_CYCLES * gpu_period + 0.001);
          gpu_rst_n = 1;
        end
      join
      wait_op(op);
    end
    wait_idle();
    register_check_all();
  endtask

  // fill_rate: a fill source that is always valid, and quad_ready high from the first quad to the last
  function automatic void plan_columns(int tiles, int scene);
    for (int t = 0; t < tiles; t += 8)
      add_column((tiles - t < 8) ? tiles - t : 8, scene, t == 0, t + 8 >= tiles, t == 0);
  endfunction

  // Every scenario starts from its own gpu reset with the registers at their reset values. The plan is made in
  // the time step of the release, so the fill is valid from the first edge after it.
  task automatic start_scenario(string what, int latency_low_bound, int latency_high_bound);
    final_checks();
    restart_tiles = 0;
    gpu_reset_pulse(0.3 * gpu_period);
    reset_release_edge = cycle;
    scenario = what;
    fill_always_valid = 1;
    allowed_waits.delete();
    traffic(0, 0, 0, 0, latency_low_bound, latency_high_bound);
  endtask

  // a wait of up to limit cycles that the scenario allows before the given quad
  function automatic void allow_wait(longint quad, int limit);
    allowed_waits.push_back('{quad: quad, limit: limit, seen: 0});
  endfunction

  // A scenario that loses throughput is counted and the run goes on, so that every scenario reports. A tile's
  // cycles run from the take before its first quad to the take of its last, so a wait before a tile counts in
  // that tile. Tiles with an allowed wait are left out of the rate, which is taken from the first of them on.
  task automatic finish_scenario(output real cycles);
    string what;
    longint last_quad;
    int step;
    int next;
    int waits;
    longint low_total;
    string first_wait;
    int off_rate;
    string first_off_rate;
    longint first_rated;
    int rated;
    longint rated_cycles;
    string problem;
    what = scenario;
    wait_idle();
    step = 4 / model.lanes;
    last_quad = planned_quads() - 1;

    // waits grouped by the quad that was held
    next = 0;
    waits = 0;
    low_total = 0;
    while (next < stall_edges.size() && stall_edges[next] < take_edges[0]) next++;
    for (longint q = 1; q <= last_quad; q++) begin
      int low;
      int allowed;
      low = 0;
      while (next < stall_edges.size() && stall_edges[next] < take_edges[q]) begin
        low++;
        next++;
      end
      if (take_edges[q] - take_edges[q - 1] != low + step)
        fail($sformatf("fill_rate %s: quad_valid low before tile %0d quad %0d", what, q / 128, q % 128));
      if (low == 0) continue;
      allowed = -1;
      foreach (allowed_waits[a]) if (allowed_waits[a].quad == q) allowed = a;
      if (allowed >= 0) begin
        allowed_waits[allowed].seen = low;
        if (low <= allowed_waits[allowed].limit) begin
          $display("fill_rate %s: quad_ready low %0d cycles before tile %0d quad %0d (tile %0d of its column), allowed up to %0d",
                   what, low, q / 128, q % 128, plan[q / 128].tile_in_column, allowed_waits[allowed].limit);
          continue;
        end
      end
      if (waits == 0) first_wait = $sformatf("%0d cycles before tile %0d quad %0d", low, q / 128, q % 128);
      if (waits < 64)
        $display("fill_rate %s: quad_ready low %0d cycles before tile %0d quad %0d (tile %0d of its column)%s",
                 what, low, q / 128, q % 128, plan[q / 128].tile_in_column,
                 (allowed >= 0) ? $sformatf(", over the %0d allowed", allowed_waits[allowed].limit) : "");
      waits++;
      low_total += low;
    end
    if (waits > 64) $display("fill_rate %s: %0d more waits", what, waits - 64);

    // cycles of every tile without an allowed wait
    first_rated = 0;
    if (allowed_waits.size() > 0) begin
      first_rated = plan.size();
      foreach (allowed_waits[a]) if (allowed_waits[a].quad / 128 < first_rated) first_rated = allowed_waits[a].quad / 128;
    end
    off_rate = 0;
    rated = 0;
    rated_cycles = 0;
    for (longint t = 0; t < plan.size(); t++) begin
      longint length;
      bit excused;
      length = take_edges[128 * t + 127] - ((t == 0) ? take_edges[0] - step : take_edges[128 * t - 1]);
      excused = 0;
      foreach (allowed_waits[a]) if (allowed_waits[a].quad / 128 == t) excused = 1;
      if (excused) continue;
      if (length != 128 * step) begin
        if (off_rate == 0) first_off_rate = $sformatf("tile %0d in %0d cycles", t, length);
        off_rate++;
      end
      if (t >= first_rated) begin
        rated++;
        rated_cycles += length;
      end
    end
    cycles = (rated > 0) ? real'(rated_cycles) / real'(rated) : 0.0;
    if (allowed_waits.size() == 0)
      $display("fill_rate %s: %0d tiles, first quad taken at edge %0d after the reset and %0d after the first band's last beat, %s cycles per tile",
               what, plan.size(), take_edges[0] - reset_release_edge, take_edges[0] - band_edge, format_cycles(cycles));
    else
      $display("fill_rate %s: %0d tiles, first quad taken at edge %0d after the reset and %0d after the first band's last beat, %s cycles per tile over the %0d tiles from tile %0d without an allowed wait",
               what, plan.size(), take_edges[0] - reset_release_edge, take_edges[0] - band_edge, format_cycles(cycles), rated, first_rated);

    throughput_scenarios++;
    if (waits > 0 || off_rate > 0) begin
      throughput_misses++;
      problem = "";
      if (waits > 0)
        problem = $sformatf("quad_ready low after the first quad with the fill always valid, first %s, %0d cycles in %0d waits", first_wait, low_total, waits);
      if (off_rate > 0)
        problem = {problem, (problem != "") ? ", " : "", $sformatf("%0d tiles not at %0d cycles, first %s", off_rate, 128 * step, first_off_rate)};
      $display("BENCH FAIL fill_rate %s: %s, %s cycles per tile against %0d", what, problem, format_cycles(cycles), 128 * step);
    end
    final_checks();
  endtask

  // one field in columns of 8 tiles and in 8 columns of one tile, reported as the worse of the two
  task automatic fill_rate_field(string letter, string field, int scene);
    real cycles;
    real worst;
    start_scenario($sformatf("case %s, %s, columns of 8 tiles", letter, field), 1, 100);
    plan_columns(16, scene);
    foreach (plan[t]) plan[t].strip = 1;
    finish_scenario(worst);

    start_scenario($sformatf("case %s, %s, columns of one tile", letter, field), 1, 100);
    for (int t = 0; t < 8; t++) add_column(1, scene, 1, 1, t == 0);
    foreach (plan[t]) plan[t].strip = 1;
    finish_scenario(cycles);
    if (cycles > worst) worst = cycles;
    $display("FIGURE fill_rate_case_%s_tile_cycles %s", letter.tolower(), format_cycles(worst));
  endtask

  task automatic test_fill_rate();
    int pans [5][2];
    int centres [3][2];
    int steps [34][2];
    int scenes [3];
    string names [3];
    int strips [2];
    int far_pans [3];
    int heights [7];
    int column_wait;
    real cycles;
    real worst;
    check_id();
    watchdog_limit = 300000;

    // case 1: steady pans beyond the 16 pixels of reach
    pans = '{'{640, 0}, '{-640, 0}, '{-2048, 0}, '{512, -96}, '{1024, 160}};
    worst = 0;
    foreach (pans[i]) begin
      start_scenario($sformatf("case 1, pan (%0d, %0d)", pans[i][0], pans[i][1]), 480, 480);
      plan_columns(24, SCENE_FIXED);
      foreach (plan[t]) begin
        plan[t].motion_x = pans[i][0];
        plan[t].motion_y = pans[i][1];
      end
      finish_scenario(cycles);
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE fill_rate_pan_tile_cycles %s", format_cycles(worst));

    // case 2: 2x zoom about a point of the tile, returns 1 to 100 cycles after their results
    centres = '{'{1, 0}, '{0, 8}, '{32, 0}};
    worst = 0;
    foreach (centres[i]) begin
      start_scenario($sformatf("case 2, zoom about (%0d, %0d)", centres[i][0], centres[i][1]), 1, 100);
      plan_columns(16, SCENE_ZOOM);
      foreach (plan[t]) begin
        plan[t].centre_x = centres[i][0];
        plan[t].centre_y = centres[i][1];
      end
      finish_scenario(cycles);
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE fill_rate_zoom_tile_cycles %s", format_cycles(worst));

    // case 3: a new pan within the reach on every tile, from a list of 34 and then at random
    steps = '{'{-29, -171}, '{-116, -190}, '{-70, -68}, '{-133, 54}, '{80, 160}, '{-161, -63}, '{73, -189},
              '{29, -86}, '{63, 166}, '{17, 33}, '{96, 48}, '{-145, -192}, '{-160, -16}, '{-21, 40},
              '{-156, -70}, '{24, 73}, '{160, 128}, '{176, -48}, '{13, 186}, '{80, -192}, '{-128, -64},
              '{162, 101}, '{166, 191}, '{-176, -24}, '{-16, -112}, '{-134, -26}, '{143, 149}, '{-144, 16},
              '{-80, 80}, '{64, -176}, '{-176, -160}, '{-144, -176}, '{56, 185}, '{32, 176}};
    start_scenario("case 3, listed pan on every tile", 480, 480);
    plan_columns(40, SCENE_FIXED);
    foreach (plan[t]) begin
      plan[t].motion_x = steps[t % 34][0];
      plan[t].motion_y = steps[t % 34][1];
    end
    finish_scenario(cycles);
    worst = cycles;
    // the pans come from a hash of the tile number, so they do not move with the run's seed
    start_scenario("case 3, random pan on every tile", 480, 480);
    plan_columns(32, SCENE_FIXED);
    foreach (plan[t]) begin
      bit [63:0] hash;
      hash = mix(64'h4649_4C4C_5241_5445 + 64'(t));
      plan[t].motion_x = int'(hash[15:0] % 385) - 192;
      plan[t].motion_y = int'(hash[47:32] % 385) - 192;
    end
    finish_scenario(cycles);
    if (cycles > worst) worst = cycles;
    $display("FIGURE fill_rate_pans_tile_cycles %s", format_cycles(worst));

    // case 4: COLUMN_TILES written to 1 before the first quad, so the fill has only one band of lead
    scenes = '{SCENE_STATIC, SCENE_PAN, SCENE_RANDOM};
    names = '{"static", "pan", "random motion"};
    worst = 0;
    foreach (scenes[i]) begin
      start_scenario($sformatf("case 4, columns of one tile, %s", names[i]), 480, 480);
      for (int t = 0; t < 8; t++) add_column(1, scenes[i], 1, 1, t == 0);
      finish_scenario(cycles);
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE fill_rate_column_start_tile_cycles %s", format_cycles(worst));

    // case 5: every footprint within one 16-pixel column of the window, with the origin column changing on every quad
    worst = 0;
    start_scenario("case 5, origin columns 8 and 10 in turn, returns at 480 cycles", 480, 480);
    plan_columns(16, SCENE_STRIP);
    finish_scenario(cycles);
    if (cycles > worst) worst = cycles;
    start_scenario("case 5, origin columns 8 and 10 in turn", 1, 100);
    plan_columns(16, SCENE_STRIP);
    finish_scenario(cycles);
    if (cycles > worst) worst = cycles;
    strips = '{1, 3};
    foreach (strips[i]) begin
      start_scenario($sformatf("case 5, origin column drawn per quad from %0d to %0d", 8 * strips[i], 8 * strips[i] + 6), 1, 100);
      plan_columns(16, SCENE_STRIP_RANDOM);
      foreach (plan[t]) plan[t].strip = strips[i];
      finish_scenario(cycles);
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE fill_rate_one_strip_tile_cycles %s", format_cycles(worst));

    // case 6: a fixed origin column across two 16-pixel columns of the window, so every quad repeats the half of one row parity
    start_scenario("case 6, origin column 15 with the origin row stepping", 480, 480);
    plan_columns(16, SCENE_STRIP_EDGE);
    finish_scenario(cycles);
    $display("FIGURE fill_rate_strip_edge_tile_cycles %s", format_cycles(cycles));

    // case 7: pans beyond the reach, so every origin clamps to column 0 or 30, with the origin row changing on every quad
    far_pans = '{640, -640, 2048};
    worst = 0;
    foreach (far_pans[i]) begin
      start_scenario($sformatf("case 7, pan %0d, 8 pixels up and down on alternate quads", far_pans[i]), 1, 100);
      plan_columns(32, SCENE_FAR_PAN);
      foreach (plan[t]) plan[t].motion_x = far_pans[i];
      finish_scenario(cycles);
      if (cycles > worst) worst = cycles;
    end
    start_scenario("case 7, pan 640, 7 to 8 pixels drawn per quad, up and down on alternate quads", 1, 100);
    plan_columns(32, SCENE_FAR_PAN_RANDOM);
    foreach (plan[t]) plan[t].motion_x = 640;
    finish_scenario(cycles);
    if (cycles > worst) worst = cycles;
    $display("FIGURE fill_rate_far_pan_tile_cycles %s", format_cycles(worst));

    // case A: footprint row 2 on every quad
    fill_rate_field("A", "origins (8, 1) and (10, 2) in turn", SCENE_FIXED_ROW);

    // case B: footprint rows 0 and 1 on every quad
    fill_rate_field("B", "origins (8, 0) and (10, 0) in turn", SCENE_FIXED_ROW_PAIR);

    // case C: origin from column 8, 16 pixels left for every row pair down
    fill_rate_field("C", "origin 16 pixels left for every row pair down", SCENE_STEP_LEFT);

    // case D: footprints across column boundaries
    fill_rate_field("D", "origins (23, 0), (15, 2) and (7, 4) in turn", SCENE_COLUMN_CROSS);

    // case E: a reset into columns of one tile, then taller columns
    // Each COLUMN_TILES write goes out at quad 20 of the column before. A write in a gap before the column
    // would hold the quads and let the fill build its lead back up. Only the first quad of a tall column
    // after a column of one tile may wait, for the column's second band.
    heights = '{1, 1, 1, 8, 8, 1, 8};
    start_scenario("case E, columns of 1, 1, 1, 8, 8, 1 and 8 tiles, origin row qy + 7 and origin columns 8 and 10 in turn", 1, 100);
    foreach (heights[c]) begin
      if (c > 0) begin
        plan_height_early(heights[c], 20);
        if (heights[c] > 1 && heights[c - 1] == 1) allow_wait(planned_quads(), 96);
      end
      add_column(heights[c], SCENE_REACH_DOWN, 1, 1, c == 0);
    end
    finish_scenario(cycles);
    column_wait = 0;
    foreach (allowed_waits[a]) if (allowed_waits[a].seen > column_wait) column_wait = allowed_waits[a].seen;
    $display("FIGURE fill_rate_case_e_tile_cycles %s", format_cycles(cycles));
    $display("FIGURE fill_rate_case_e_column_wait %0d", column_wait);

    if (throughput_misses > 0)
      fail($sformatf("fill_rate: %0d of %0d scenarios lost throughput with the fill always valid", throughput_misses, throughput_scenarios));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "motion": test_motion();
      "returns": test_returns();
      "columns": test_columns();
      "column_start": test_column_start();
      "history": test_history();
      "history_invalid": test_history_invalid();
      "registers": test_registers();
      "gpu_reset": test_gpu_reset();
      "reg_reset": test_reg_reset();
      "reset_sweep": test_reset_sweep();
      "both_resets": test_both_resets();
      "fill_rate": test_fill_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // clocks and the two sampling loops
  task automatic run_gpu_clock();
    realtime low;
    low = gpu_period - gpu_high;
    forever begin
      #(low - GPU_SAMPLE_LEAD);
      -> gpu_sample;
      #(GPU_SAMPLE_LEAD);
      gpu_clk = 1;
      #(gpu_high);
      gpu_clk = 0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase - REG_SAMPLE_LEAD);
    -> reg_sample;
    #(REG_SAMPLE_LEAD);
    forever begin
      reg_clk = 1;
      #(REG_PERIOD / 2);
      reg_clk = 0;
      #(REG_PERIOD / 2 - REG_SAMPLE_LEAD);
      -> reg_sample;
      #(REG_SAMPLE_LEAD);
    end
  endtask

  task automatic run_gpu_side();
    forever begin
      @(gpu_sample);
      cycle++;
      sample_gpu();
      @(posedge gpu_clk);
      #(GPU_DRIVE);
      drive_gpu();
    end
  endtask

  task automatic run_reg_side();
    forever begin
      @(reg_sample);
      sample_reg();
      @(posedge reg_clk);
      #(REG_DRIVE);
      drive_reg();
    end
  endtask

  initial begin
    longint period_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    period_ps = longint'(period_ns * 1000.0);
    gpu_period = period_ps / 1000.0;
    gpu_high = (period_ps / 2) / 1000.0;
    random_state = mix(64'(seed) ^ 64'h5452_5542_454E_4348);
    // reg_clk phase against gpu_clk: odd, and different for every seed
    reg_phase = 1.0 + real'(next_random() % 7919) / 1000.0 + 0.0013;
    $display("tru_tb: test %s, seed %0d, gpu_clk %0d ps, reg_clk 10 ns at phase %0.3f ns", test_name, seed, period_ps, reg_phase);

    model = new;
    latency_low = 1 << 30;
    latency_high = 0;
    planned_column_tiles = 8;
    quad_limit = NO_LIMIT;
    watchdog_limit = 60000;
    traffic(0, 0, 0, 0, 480, 480);

    fork
      run_gpu_clock();
      run_reg_clock();
      run_gpu_side();
      run_reg_side();
    join_none

    // both resets together at their minimum lengths
    #0.3;
    reg_rst_n = 0;
    assert_gpu_reset();
    fork
      begin
        #(GPU_RESET_CYCLES * gpu_period + 0.001);
        gpu_rst_n = 1;
        checking = 1;
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD + 0.001);
        reg_rst_n = 1;
        reg_checking = 1;
      end
    join

    // +then names a second test, which starts from a gpu reset of its own
    for (int part = 0; part < 2; part++) begin
      if (part == 1) begin
        if (!$value$plusargs("then=%s", test_name)) break;
        final_checks();
        $display("tru_tb: then test %s", test_name);
        restart_tiles = 0;
        gpu_reset_pulse(0.3 * gpu_period);
      end
      run_test();
    end
    final_checks();
    $display("tru_tb: %0d results, %0d drain beats, %0d gpu_clk cycles", results_seen, drains_seen, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
