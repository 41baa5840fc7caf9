`timescale 1ns/1ps
// Reference model of the reuse unit: results, drain records and registers
package tru_model_pkg;

  localparam int REG_CONTROL         = 0;
  localparam int REG_COLUMN_TILES    = 1;
  localparam int REG_DEPTH_TOLERANCE = 2;
  localparam int REG_COLOR_TOLERANCE = 3;
  localparam int REG_MAX_AGE         = 4;
  localparam int REG_RATE_THRESHOLDS = 5;
  localparam int REG_STATUS          = 6;
  localparam int REG_TILE_COUNT      = 7;
  localparam int REG_RESHADE_COUNT   = 8;
  localparam int REG_ID              = 9;

  localparam int LATENCY             = 15;
  localparam int QUADS_PER_TILE      = 128;
  localparam int BEATS_PER_ROW       = 16;

  typedef struct packed {
    bit geometry;
    bit virtual_row;
    int tx0;
    int ty0;
    int fx;
    int fy;
  } pixel_position_t;

  typedef pixel_position_t [3:0] quad_position_t;

  typedef struct packed {
    int red;
    int green;
    int blue;
    int depth;
    int age;
    bit invalid;
  } filtered_t;

  typedef struct packed {
    bit enable;
    bit history_invalid;
    int depth_tolerance;
    int color_tolerance;
    int max_age;
    bit [31:0] rate_thresholds;
  } tile_config_t;

  typedef struct packed {
    bit [1:0] reason;
    bit [31:0] color;
    bit [7:0] age;
  } pixel_result_t;

  typedef struct packed {
    bit [255:0] record;
    bit [3:0] mask;
    bit last;
    longint quad;
  } drain_entry_t;

  // record fields
  function automatic int channel(bit [31:0] color, int which);
    case (which)
      0: return int'(color[10:0]);
      1: return int'(color[21:11]);
      default: return int'(color[31:22]);
    endcase
  endfunction

  function automatic int channel_limit(int which);
    return (which == 2) ? 1023 : 2047;
  endfunction

  function automatic bit [31:0] pack_color(int red, int green, int blue);
    bit [31:0] color;
    color[10:0] = red[10:0];
    color[21:11] = green[10:0];
    color[31:22] = blue[9:0];
    return color;
  endfunction

  function automatic longint blend(longint c00, longint c10, longint c01, longint c11, int fx, int fy);
    longint h0;
    longint h1;
    h0 = (c00 * (16 - fx) + c10 * fx + 8) >> 4;
    h1 = (c01 * (16 - fx) + c11 * fx + 8) >> 4;
    return (h0 * (16 - fy) + h1 * fy + 8) >> 4;
  endfunction

  // quad and pixel positions
  function automatic int quad_column(int quad_index);
    return 4 * ((quad_index / 16) % 4) + (quad_index % 16) % 4;
  endfunction

  function automatic int quad_row(int quad_index);
    return 4 * ((quad_index / 16) / 4) + (quad_index % 16) / 4;
  endfunction

  function automatic int motion_x(bit [303:0] quad, int k);
    return int'($signed(quad[32 * k +: 16]));
  endfunction

  function automatic int motion_y(bit [303:0] quad, int k);
    return int'($signed(quad[32 * k + 16 +: 16]));
  endfunction

  // footprint origin, geometry and virtual band checks
  function automatic quad_position_t footprint(int quad_index, bit [303:0] quad, bit first_of_column, bit last_of_column);
    quad_position_t position;
    int qx;
    int qy;
    int origin_x;
    int origin_y;
    qx = quad_column(quad_index);
    qy = quad_row(quad_index);
    for (int k = 0; k < 4; k++) begin
      int sx;
      int sy;
      sx = 16 * (16 + 2 * qx + k % 2) + motion_x(quad, k);
      sy = 16 * (2 * qy + k / 2) + motion_y(quad, k);
      position[k].tx0 = sx >>> 4;
      position[k].ty0 = sy >>> 4;
      position[k].fx = sx & 15;
      position[k].fy = sy & 15;
    end
    origin_x = position[0].tx0 >>> 1;
    if (origin_x < 0) origin_x = 0;
    if (origin_x > 30) origin_x = 30;
    origin_y = position[0].ty0 >>> 1;
    if (origin_y < qy - 8) origin_y = qy - 8;
    if (origin_y > qy + 7) origin_y = qy + 7;
    for (int k = 0; k < 4; k++) begin
      position[k].geometry = (2 * origin_x <= position[k].tx0) && (position[k].tx0 + 1 <= 2 * origin_x + 3)
                          && (2 * origin_y <= position[k].ty0) && (position[k].ty0 + 1 <= 2 * origin_y + 3);
      position[k].virtual_row = (first_of_column && position[k].ty0 < 0)
                             || (last_of_column && position[k].ty0 + 1 >= 16);
    end
    return position;
  endfunction

  // tap k of a pixel: 0 at (tx0, ty0), 1 at (tx0 + 1, ty0), 2 at (tx0, ty0 + 1), 3 at (tx0 + 1, ty0 + 1)
  function automatic longint tap_row(longint tile, pixel_position_t position, int tap);
    int ty;
    ty = position.ty0 + tap / 2;
    return 8 * tile + (ty >>> 1);
  endfunction

  function automatic int tap_column(pixel_position_t position, int tap);
    return (position.tx0 + tap % 2) >>> 1;
  endfunction

  function automatic int tap_pixel(pixel_position_t position, int tap);
    int tx;
    int ty;
    tx = position.tx0 + tap % 2;
    ty = position.ty0 + tap / 2;
    return 2 * (ty & 1) + (tx & 1);
  endfunction

  // bilinear filter over four records {c11, c01, c10, c00}
  function automatic filtered_t filter(bit [255:0] taps, int fx, int fy);
    filtered_t result;
    longint value [4];
    bit [63:0] record [4];
    for (int t = 0; t < 4; t++) record[t] = taps[64 * t +: 64];
    for (int which = 0; which < 4; which++) begin
      for (int t = 0; t < 4; t++) begin
        if (which < 3) value[t] = channel(record[t][31:0], which);
        else value[t] = longint'(record[t][55:32]);
      end
      case (which)
        0: result.red = int'(blend(value[0], value[1], value[2], value[3], fx, fy));
        1: result.green = int'(blend(value[0], value[1], value[2], value[3], fx, fy));
        2: result.blue = int'(blend(value[0], value[1], value[2], value[3], fx, fy));
        default: result.depth = int'(blend(value[0], value[1], value[2], value[3], fx, fy));
      endcase
    end
    result.age = 0;
    result.invalid = 0;
    for (int t = 0; t < 4; t++) begin
      if (int'(record[t][63:56]) > result.age) result.age = int'(record[t][63:56]);
      if (record[t][63:56] == 8'd255) result.invalid = 1;
    end
    return result;
  endfunction

  // depth and color-bound tests, clamp and age
  function automatic pixel_result_t judge(pixel_position_t position, bit [255:0] taps, int current_depth,
                                          bit [31:0] bound_min, bit [31:0] bound_max, tile_config_t settings);
    pixel_result_t result;
    filtered_t history;
    int clamped [3];
    int difference;
    result.reason = 0;
    result.color = 0;
    result.age = 0;
    if (!position.geometry || position.virtual_row || !settings.enable || settings.history_invalid) begin
      result.reason = 1;
      return result;
    end
    history = filter(taps, position.fx, position.fy);
    if (history.invalid) begin
      result.reason = 1;
      return result;
    end
    difference = history.depth - current_depth;
    if (difference < 0) difference = -difference;
    if (difference > settings.depth_tolerance) begin
      result.reason = 2;
      return result;
    end
    for (int which = 0; which < 3; which++) begin
      int value;
      int low;
      int high;
      case (which)
        0: value = history.red;
        1: value = history.green;
        default: value = history.blue;
      endcase
      low = channel(bound_min, which);
      high = channel(bound_max, which);
      if (value < low - settings.color_tolerance || value > high + settings.color_tolerance) result.reason = 3;
      if (value < low) value = low;
      if (value > high) value = high;
      clamped[which] = value;
    end
    if (result.reason != 0) return result;
    if (history.age >= settings.max_age) begin
      result.reason = 3;
      return result;
    end
    result.color = pack_color(clamped[0], clamped[1], clamped[2]);
    result.age = 8'(history.age + 1);
    return result;
  endfunction

  function automatic int rate_code(int reshaded, bit [31:0] thresholds);
    int code;
    if (reshaded == 0) return 0;
    code = 1;
    for (int t = 0; t < 4; t++) begin
      if (reshaded > int'(thresholds[8 * t +: 7])) code++;
    end
    return code;
  endfunction

  class tru_model;
    int lanes = 4;

    // register file
    bit [31:0] control;
    bit [31:0] column_tiles;
    bit [31:0] depth_tolerance;
    bit [31:0] color_tolerance;
    bit [31:0] max_age;
    bit [31:0] rate_thresholds;
    bit sequence_error;
    bit history_invalid_seen;
    bit [31:0] tile_count;
    bit [31:0] reshade_count;

    // own counts of the quad stream
    longint quads_taken;
    int quad_in_tile;
    longint tile;
    int tile_in_column;
    int column_height;
    tile_config_t tile_config;
    int block_reshades;

    // history as delivered, one entry per fill beat
    longint fill_beats;
    bit [511:0] history [longint];

    // expectations in port order
    bit [151:0] results [$];
    drain_entry_t drains [$];
    bit [127:0] returns [$];

    function new();
      reset();
    endfunction

    function void reset();
      control = reset_value(REG_CONTROL);
      column_tiles = reset_value(REG_COLUMN_TILES);
      depth_tolerance = reset_value(REG_DEPTH_TOLERANCE);
      color_tolerance = reset_value(REG_COLOR_TOLERANCE);
      max_age = reset_value(REG_MAX_AGE);
      rate_thresholds = reset_value(REG_RATE_THRESHOLDS);
      sequence_error = 0;
      history_invalid_seen = 0;
      tile_count = 0;
      reshade_count = 0;
      quads_taken = 0;
      quad_in_tile = 0;
      tile = 0;
      tile_in_column = 0;
      column_height = 1;
      block_reshades = 0;
      fill_beats = 0;
      history.delete();
      results.delete();
      drains.delete();
      returns.delete();
    endfunction

    // registers
    function bit [31:0] reset_value(int index);
      case (index)
        REG_CONTROL: return 32'h0000_0001;
        REG_COLUMN_TILES: return 32'h0000_0008;
        REG_DEPTH_TOLERANCE: return 32'h0000_0100;
        REG_COLOR_TOLERANCE: return 32'h0000_0010;
        REG_MAX_AGE: return 32'h0000_0040;
        REG_RATE_THRESHOLDS: return 32'h3020_1008;
        REG_STATUS: return 32'h0000_0002;
        REG_ID: return 32'h5452_0005 | (32'(lanes) << 8);
        default: return 32'h0;
      endcase
    endfunction

    function bit idle();
      return results.size() == 0 && drains.size() == 0;
    endfunction

    // Two lanes take a quad in two pairs, which meet again one stage later.
    function int latency();
      return (lanes == 4) ? LATENCY : LATENCY + 1;
    endfunction

    function bit [31:0] read_register(int index);
      case (index)
        REG_CONTROL: return control;
        REG_COLUMN_TILES: return column_tiles;
        REG_DEPTH_TOLERANCE: return depth_tolerance;
        REG_COLOR_TOLERANCE: return color_tolerance;
        REG_MAX_AGE: return max_age;
        REG_RATE_THRESHOLDS: return rate_thresholds;
        REG_STATUS: return {29'b0, history_invalid_seen, idle(), sequence_error};
        REG_TILE_COUNT: return tile_count;
        REG_RESHADE_COUNT: return reshade_count;
        REG_ID: return reset_value(REG_ID);
        default: return 32'h0;
      endcase
    endfunction

    // value a configuration register holds after a write of data
    function bit [31:0] written_value(int index, bit [31:0] data);
      bit [31:0] value;
      case (index)
        REG_CONTROL: return data & 32'h1;
        REG_COLUMN_TILES: return (data[7:0] == 0) ? 32'd1 : {24'b0, data[7:0]};
        REG_DEPTH_TOLERANCE: return data & 32'h00FF_FFFF;
        REG_COLOR_TOLERANCE: return data & 32'h0000_07FF;
        REG_MAX_AGE: begin
          value = {24'b0, data[7:0]};
          if (value < 1) value = 1;
          if (value > 254) value = 254;
          return value;
        end
        REG_RATE_THRESHOLDS: return data & 32'h7F7F_7F7F;
        default: return read_register(index);
      endcase
    endfunction

    function void set_register(int index, bit [31:0] value);
      case (index)
        REG_CONTROL: control = value;
        REG_COLUMN_TILES: column_tiles = value;
        REG_DEPTH_TOLERANCE: depth_tolerance = value;
        REG_COLOR_TOLERANCE: color_tolerance = value;
        REG_MAX_AGE: max_age = value;
        REG_RATE_THRESHOLDS: rate_thresholds = value;
        REG_STATUS: begin
          sequence_error = value[0];
          history_invalid_seen = value[2];
        end
        default: ;
      endcase
    endfunction

    function void write_register(int index, bit [31:0] data);
      if (index == REG_STATUS) begin
        if (data[0]) sequence_error = 0;
        if (data[2]) history_invalid_seen = 0;
      end else if (index <= REG_RATE_THRESHOLDS) begin
        set_register(index, written_value(index, data));
      end
    endfunction

    function tile_config_t live_config();
      tile_config_t settings;
      settings.enable = control[0];
      settings.history_invalid = 0;
      settings.depth_tolerance = int'(depth_tolerance);
      settings.color_tolerance = int'(color_tolerance);
      settings.max_age = int'(max_age);
      settings.rate_thresholds = rate_thresholds;
      return settings;
    endfunction

    // history fill
    function void take_fill(bit [511:0] beat);
      history[fill_beats] = beat;
      fill_beats++;
    endfunction

    function bit have_record(longint row, int column);
      return history.exists(BEATS_PER_ROW * row + column / 2);
    endfunction

    function bit [63:0] record(longint row, int column, int pixel);
      bit [511:0] beat;
      beat = history[BEATS_PER_ROW * row + column / 2];
      return beat[256 * (column % 2) + 64 * pixel +: 64];
    endfunction

    // one quad taken; returns an empty string or what is wrong with taking it now
    function string take_quad(bit [303:0] quad);
      quad_position_t position;
      pixel_result_t pixel [4];
      bit [151:0] result;
      drain_entry_t drain;
      bit first_of_column;
      bit last_of_column;
      string problem;
      int reshaded;
      problem = "";

      // history invalid counts on a tile's first quad only, and for the whole tile
      if (quad_in_tile == 0) begin
        if (tile_in_column == 0) column_height = int'(column_tiles[7:0]);
        tile_config = live_config();
        tile_config.history_invalid = quad[292];
        if (quad[292]) history_invalid_seen = 1;
      end
      first_of_column = tile_in_column == 0;
      last_of_column = tile_in_column == column_height - 1;

      if (quad[288] != (quad_in_tile == 0)) sequence_error = 1;
      if (quad_in_tile == 0 && (quad[289] != first_of_column || quad[290] != last_of_column)) sequence_error = 1;

      position = footprint(quad_in_tile, quad, first_of_column, last_of_column);
      for (int k = 0; k < 4; k++) begin
        bit [255:0] taps;
        taps = '0;
        if (position[k].geometry && !position[k].virtual_row && tile_config.enable && !tile_config.history_invalid) begin
          for (int t = 0; t < 4; t++) begin
            longint row;
            int column;
            row = tap_row(tile, position[k], t);
            column = tap_column(position[k], t);
            if (!have_record(row, column)) begin
              if (problem == "")
                $sformat(problem, "quad %0d (tile %0d, index %0d) taken before history row %0d, window quad column %0d was filled",
                         quads_taken, tile, quad_in_tile, row, column);
            end else begin
              taps[64 * t +: 64] = record(row, column, tap_pixel(position[k], t));
            end
          end
        end
        pixel[k] = judge(position[k], taps, int'(quad[128 + 24 * k +: 24]), quad[255:224], quad[287:256], tile_config);
      end

      result = '0;
      reshaded = 0;
      for (int k = 0; k < 4; k++) begin
        result[k] = pixel[k].reason != 0;
        result[4 + 32 * k +: 32] = pixel[k].color;
        result[144 + 2 * k +: 2] = pixel[k].reason;
        if (pixel[k].reason != 0) reshaded++;
      end
      if (quad_in_tile % 16 == 0) block_reshades = 0;
      block_reshades += reshaded;
      if (quad_in_tile % 16 == 15) begin
        result[134:132] = 3'(rate_code(block_reshades, tile_config.rate_thresholds));
        result[135] = 1;
      end
      result[142:136] = 7'(quad_in_tile);
      result[143] = quad_in_tile == QUADS_PER_TILE - 1;
      results.push_back(result);

      drain.record = '0;
      for (int k = 0; k < 4; k++) begin
        drain.record[64 * k +: 32] = pixel[k].color;
        drain.record[64 * k + 32 +: 24] = quad[128 + 24 * k +: 24];
        drain.record[64 * k + 56 +: 8] = pixel[k].age;
      end
      drain.mask = result[3:0];
      drain.last = result[143];
      drain.quad = quads_taken;
      drains.push_back(drain);

      quads_taken++;
      quad_in_tile++;
      if (quad_in_tile == QUADS_PER_TILE) begin
        quad_in_tile = 0;
        tile++;
        tile_in_column++;
        if (tile_in_column >= column_height) tile_in_column = 0;
      end
      return problem;
    endfunction

    function void result_left(bit [151:0] result);
      if (result[143]) tile_count++;
      reshade_count += 32'($countones(result[3:0]));
    endfunction

    function void take_return(bit [127:0] colors);
      returns.push_back(colors);
    endfunction

    // next drain beat with its returned colors merged in
    function string next_drain(output bit [255:0] record, output bit last);
      drain_entry_t entry;
      bit [127:0] colors;
      record = '0;
      last = 0;
      if (drains.size() == 0) return "drain beat with no quad waiting to drain";
      entry = drains.pop_front();
      record = entry.record;
      last = entry.last;
      if (entry.mask != 0) begin
        if (returns.size() == 0) begin
          drains.push_front(entry);
          return $sformatf("drain beat of quad %0d, which has reshaded pixels, before its shaded return arrived", entry.quad);
        end
        colors = returns.pop_front();
        for (int k = 0; k < 4; k++) begin
          if (entry.mask[k]) record[64 * k +: 32] = colors[32 * k +: 32];
        end
      end
      return "";
    endfunction

    function longint next_drain_quad();
      return (drains.size() == 0) ? -1 : drains[0].quad;
    endfunction
  endclass

endpackage
