// Reprojection front end: admission, sample positions, footprint and window read addresses.
// A quad is taken only when its writeback position has drained and, for the first quad of a tile quad row,
// when every history row its footprints can reach is written; quad_ready is registered and computed from
// counters alone. Stage 2 adds each pixel's motion to its window position and clamps pixel 0's footprint
// origin, so that read_busy can tell the fill sequencer three edges ahead which strips the read will use.
// Each strip of the window holds one band of eight ring rows, so a half read uses the strip of its row's band.
// A quad whose footprint shares the origin column and one row parity's row with the quad before it, in the
// same tile, repeats that half of the read, and a half whose row lies in a virtual band is not read at all:
// the history window leaves those macros idle and keeps the words it captured, and read_busy leaves that row
// parity's strips free for fill writes.
// Stage 3 checks each pixel's taps against the footprint and the column's virtual bands, and registers the
// four bank addresses for the history window together with the context that travels east.
module reproject #(
    parameter LANES = 4,
    parameter CTX_WIDTH = 224
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,

    // quad stream
    input  wire                 quad_valid,
    input  wire [303:0]         quad_data,
    output reg                  quad_ready_q,

    // live configuration
    input  wire                 cfg_enable,
    input  wire [7:0]           cfg_column_tiles,
    input  wire [23:0]          cfg_depth_tolerance,
    input  wire [10:0]          cfg_color_tolerance,
    input  wire [7:0]           cfg_max_age,
    input  wire [27:0]          cfg_rate_thresholds,
    output wire [143:0]         tile_config,
    output reg                  sequence_error,
    output reg                  history_invalid_taken,

    // ring and writeback state
    input  wire [11:0]          rows_written,
    output reg  [11:0]          rows_released,
    input  wire [11:0]          drain_reads,
    output reg                  pipeline_empty,

    // window read
    output reg                  rd_valid,
    output reg  [7:0]           rd_strip,
    output reg  [1:0]           rd_idle,
    output reg  [23:0]          rd_addr,
    output wire [7:0]           read_busy,
    output reg  [CTX_WIDTH-1:0] rd_ctx
);

    localparam LATENCY = 15;

    integer k;
    genvar b;

    // position of the next quad
    // Every counter that a taken quad advances has its successor in a register of its own, and the group is
    // clocked through its own gate, so that quad_valid reaches only a gate enable and the quad_ready select.
    // The plus registers are loaded from the counter plus two.
    reg  [9:0]  quad_count;
    reg  [9:0]  quad_count_plus;
    reg  [6:0]  quad_index;
    reg  [6:0]  quad_index_plus;
    reg  [8:0]  tile_count;
    reg  [8:0]  tile_count_plus;
    reg  [7:0]  tiles_left;
    reg  [7:0]  tiles_left_minus;
    reg         first_tile;
    reg         started;
    reg         tile_start;
    reg         tile_end;
    reg         row_start;
    reg         following_row_start;
    reg  [7:0]  column_tiles_seen;
    reg  [9:0]  drain_reads_q;

    wire accept = quad_valid & quad_ready_q;

    // column height flags, registered with the copy of COLUMN_TILES and with tiles_left
    reg  single_tile_column;
    reg  double_tile_column;
    reg  no_tiles_left;
    reg  one_tile_left;

    wire column_start = tile_start & first_tile;
    wire last_tile = column_start ? single_tile_column : no_tiles_left;

    // the quad after this one
    wire following_column_start = tile_end & last_tile;
    wire following_last = tile_end ? (last_tile ? single_tile_column : one_tile_left) : last_tile;

    // rows ahead
    // rows_written - 8 G is compared with every need that can occur, for the tile counter and for its
    // successor, and the flag of a tile taken at the last edge picks one set. The compares use the
    // rows_written of the cycle before, which can only delay a quad. rows_written - 8 G never leaves 0 to 40,
    // so its eighth part h is found by equality with the low bits of G + k, and needs no subtraction.
    reg         tile_taken;
    reg  [4:0]  tile_count_plus2;
    reg  [4:0]  tile_count_plus3;
    reg  [17:8] rows_at_least_stay;
    reg  [17:8] rows_at_least_next;
    reg  [17:8] rows_at_least_stay_d;
    reg  [17:8] rows_at_least_next_d;
    reg         rows_column_stay;
    reg         rows_column_next;
    wire [4:0]  band_written = rows_written[7:3];
    wire [2:0]  band_rows = rows_written[2:0];
    wire [3:0]  band_equal = {band_written == tile_count_plus3, band_written == tile_count_plus2,
                              band_written == tile_count_plus[4:0], band_written == tile_count[4:0]};
    integer     n;

    // h >= 1, 2, 3, 4 and h == 1, 2, 3
    wire        band_past_1 = !band_equal[0];
    wire        band_past_2 = !band_equal[0] & !band_equal[1];
    wire        band_past_3 = band_past_2 & !band_equal[2];
    wire        band_past_4 = band_past_3 & !band_equal[3];

    always @(*) begin
        rows_at_least_stay_d[8] = band_past_1;
        rows_at_least_stay_d[16] = band_past_2;
        rows_at_least_stay_d[17] = band_past_3 | (band_equal[2] & (band_rows != 3'd0));
        rows_at_least_next_d[8] = band_past_2;
        rows_at_least_next_d[16] = band_past_3;
        rows_at_least_next_d[17] = band_past_4 | (band_equal[3] & (band_rows != 3'd0));
        for (n = 9; n <= 15; n = n + 1) begin
            rows_at_least_stay_d[n] = band_past_2 | (band_equal[1] & (band_rows >= n[2:0]));
            rows_at_least_next_d[n] = band_past_3 | (band_equal[2] & (band_rows >= n[2:0]));
        end
    end

    wire [17:8] rows_at_least = tile_taken ? rows_at_least_next : rows_at_least_stay;

    // two bands of the next tile, 8 G + 24
    wire        rows_column_following = tile_taken ? rows_column_next : rows_column_stay;

    // first quad of a column of one tile after reset
    // Its band is all that it needs, but the fill then has no lead to cover the beats' few cycles from the
    // port to the macros, which would stall the next tiles. The quad waits LEAD_CYCLES more, which an
    // always-valid fill turns into that many beats of lead, and which a source that sends only the one band
    // sees as a fixed delay.
    localparam LEAD_CYCLES = 48;

    reg  [5:0] lead_count;
    reg        lead_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            lead_count <= 6'd0;
            lead_done <= 1'b0;
        end else if (rows_at_least[8] && !lead_done) begin
            lead_count <= lead_count + 6'd1;
            lead_done <= (lead_count == LEAD_CYCLES - 1);
        end
    end

    // Rows needed before the first quad of a tile quad row, less 8 G: qy + 9, or 8 in a column's last tile.
    // The first quad of a column of more than one tile waits for the column's first two bands instead. An
    // always-valid fill then writes band G + 2 while tile G is read, in a strip that the tile never reads, so
    // no read holds back a beat that a quad waits for. After columns of one tile the fill is only a band and
    // 48 beats ahead, and without this wait a field that reads band G + 1 slows every later tile. The quad
    // after a tile's last quad starts the next tile, so it needs 8 more.
    wire [2:0] row = {quad_index[6], quad_index[3:2]};
    wire [2:0] following_row = {quad_index_plus[6], quad_index_plus[3:2]};
    wire       rows_row_now = rows_at_least[9 + row];
    wire       rows_row_following = rows_at_least[9 + following_row];
    wire       rows_now = last_tile ? rows_at_least[8] & (started | lead_done) : (column_start ? rows_at_least[16] : rows_row_now);
    wire       rows_next_tile = last_tile ? rows_column_following : rows_at_least[17];
    wire       rows_following = tile_end ? (following_last ? rows_at_least[16] : rows_next_tile) : (following_last ? rows_at_least[8] : rows_row_following);

    // Writeback admission: position q must already have drained, so q - drain_reads < 512.
    // q - drain_reads never leaves 0 to 512, so it is 512 exactly when the low 9 bits are equal and bit 9 is not.
    wire no_position = (quad_count[8:0] == drain_reads_q[8:0]) & (quad_count[9] != drain_reads_q[9]);
    wire no_following_position = (quad_count_plus[8:0] == drain_reads_q[8:0]) & (quad_count_plus[9] != drain_reads_q[9]);
    wire position_ready = !no_position;
    wire following_position_ready = !no_position & !no_following_position;

    // A column's height is taken from the register copy, and only when that copy has been stable for a cycle,
    // so that the rows checked for its first quad are those of the height sampled when it is taken.
    wire height_stable = (cfg_column_tiles == column_tiles_seen);

    wire ready_now = (rows_now | !row_start) & position_ready & (height_stable | !column_start);
    wire ready_following = (rows_following | !following_row_start) & following_position_ready & (height_stable | !following_column_start);

    // Two lanes take two cycles a quad, so ready stays low after each quad.
    wire ready_after_accept = (LANES >= 4) ? ready_following : 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            quad_ready_q <= 1'b0;
        end else begin
            quad_ready_q <= accept ? ready_after_accept : ready_now;
        end
    end

    // counters
    // tiles_left counts the tiles after the current one in its column, from the height sampled at the
    // column's first quad.
    wire       tile_advance = tile_end & !last_tile;
    wire [7:0] column_tiles_left = column_tiles_seen - 8'd1;
    wire [7:0] column_tiles_left_minus = column_tiles_seen - 8'd2;
    wire [6:0] quad_index_after = quad_index + 7'd2;
    wire       counter_clk;

    clock_gate u_counter_gate (
        .clk(clk),
        .enable(accept | !rst_n),
        .test_enable(test_mode),
        .gated_clk(counter_clk)
    );

    always @(posedge counter_clk) begin
        if (!rst_n) begin
            quad_count <= 10'd0;
            quad_count_plus <= 10'd1;
            quad_index <= 7'd0;
            quad_index_plus <= 7'd1;
            tile_count <= 9'd0;
            tile_count_plus <= 9'd1;
            tile_count_plus2 <= 5'd2;
            tile_count_plus3 <= 5'd3;
            tiles_left <= 8'd0;
            tiles_left_minus <= 8'd0;
            no_tiles_left <= 1'b1;
            one_tile_left <= 1'b0;
            first_tile <= 1'b1;
            started <= 1'b0;
            tile_start <= 1'b1;
            tile_end <= 1'b0;
            row_start <= 1'b1;
            following_row_start <= 1'b0;
        end else begin
            started <= 1'b1;
            quad_count <= quad_count_plus;
            quad_count_plus <= quad_count + 10'd2;
            quad_index <= quad_index_plus;
            quad_index_plus <= quad_index_after;
            tile_start <= (quad_index_plus == 7'd0);
            tile_end <= (quad_index_plus == 7'd127);
            row_start <= following_row_start;
            following_row_start <= (quad_index_after[5:4] == 2'd0) & (quad_index_after[1:0] == 2'd0);
            if (tile_end) begin
                tile_count <= tile_count_plus;
                tile_count_plus <= tile_count + 9'd2;
                tile_count_plus2 <= tile_count_plus3;
                tile_count_plus3 <= tile_count[4:0] + 5'd4;
                first_tile <= last_tile;
            end
            if (column_start) begin
                tiles_left <= column_tiles_left;
                tiles_left_minus <= column_tiles_left_minus;
                no_tiles_left <= single_tile_column;
                one_tile_left <= double_tile_column;
            end else if (tile_advance) begin
                tiles_left <= tiles_left_minus;
                tiles_left_minus <= tiles_left - 8'd2;
                no_tiles_left <= one_tile_left;
                one_tile_left <= (tiles_left_minus == 8'd1);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            column_tiles_seen <= 8'd1;
            single_tile_column <= 1'b1;
            double_tile_column <= 1'b0;
            drain_reads_q <= 10'd0;
            tile_taken <= 1'b0;
            rows_at_least_stay <= 10'd0;
            rows_at_least_next <= 10'd0;
            rows_column_stay <= 1'b0;
            rows_column_next <= 1'b0;
        end else begin
            column_tiles_seen <= cfg_column_tiles;
            single_tile_column <= (cfg_column_tiles == 8'd1);
            double_tile_column <= (cfg_column_tiles == 8'd2);
            drain_reads_q <= drain_reads[9:0];
            tile_taken <= accept & tile_end;
            rows_at_least_stay <= rows_at_least_stay_d;
            rows_at_least_next <= rows_at_least_next_d;
            rows_column_stay <= band_past_3;
            rows_column_next <= band_past_4;
        end
    end

    // tile configuration, two banks by tile parity
    reg [71:0] config_bank0;
    reg [71:0] config_bank1;
    reg [1:0]  history_invalid_bank;
    wire [71:0] config_now = {cfg_rate_thresholds, cfg_max_age, cfg_color_tolerance, cfg_depth_tolerance, cfg_enable};
    wire config_bank0_clk;
    wire config_bank1_clk;

    clock_gate u_config_bank0_gate (
        .clk(clk),
        .enable(accept & tile_start & !tile_count[0]),
        .test_enable(test_mode),
        .gated_clk(config_bank0_clk)
    );

    clock_gate u_config_bank1_gate (
        .clk(clk),
        .enable(accept & tile_start & tile_count[0]),
        .test_enable(test_mode),
        .gated_clk(config_bank1_clk)
    );

    always @(posedge config_bank0_clk) begin
        config_bank0 <= config_now;
    end

    always @(posedge config_bank1_clk) begin
        config_bank1 <= config_now;
    end

    // A tile taken with history invalid sees its bank's enable bit cleared, so every pixel reshades.
    assign tile_config = {config_bank1[71:1], config_bank1[0] & !history_invalid_bank[1], config_bank0[71:1], config_bank0[0] & !history_invalid_bank[0]};

    // stage 1: input register
    reg          input_valid;
    reg  [290:0] input_quad;
    reg  [6:0]   input_index;
    reg  [4:0]   input_column;
    reg  [4:0]   input_column_next;
    reg  [3:0]   input_row_next;
    reg  [8:0]   input_tile;
    reg          input_first_tile;
    reg          input_last_tile;
    reg          history_invalid_in;

    // loaded with the counters, also in reset, where input_valid keeps it unused
    always @(posedge counter_clk) begin
        input_quad <= quad_data[290:0];
        input_index <= quad_index;
        input_column <= {1'b0, quad_index[5:4], quad_index[1:0]} + 5'd8;
        input_column_next <= {1'b0, quad_index[5:4], quad_index[1:0]} + 5'd9;
        input_row_next <= {1'b0, quad_index[6], quad_index[3:2]} + 4'd1;
        input_tile <= tile_count;
        input_first_tile <= first_tile;
        input_last_tile <= last_tile;
    end

    // history invalid bit, loaded every cycle and read only with a tile's first quad
    always @(posedge clk) begin
        history_invalid_in <= quad_data[292];
    end

    // sequence check
    // The column bits mean something only on a tile's first quad, so they are compared there alone.
    wire input_tile_start = (input_index == 7'd0);
    wire first_quad_error = (input_quad[288] != input_tile_start);
    wire column_bit_error = input_tile_start & ((input_quad[289] != input_first_tile) | (input_quad[290] != input_last_tile));

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            sequence_error <= 1'b0;
        end else begin
            input_valid <= accept;
            sequence_error <= input_valid & (first_quad_error | column_bit_error);
        end
    end

    // history invalid, one bit per configuration bank
    // Each bit is loaded an edge after its bank, while the tile's first quad is in stage 1, and is held
    // through the tile like the bank.
    // The set of STATUS[2] is registered here, as sequence_error is, because the flag sits across the die.
    always @(posedge clk) begin
        history_invalid_taken <= input_valid & input_tile_start & history_invalid_in;
    end

    always @(posedge clk) begin
        if (input_valid & input_tile_start & !input_tile[0]) begin
            history_invalid_bank[0] <= history_invalid_in;
        end
        if (input_valid & input_tile_start & input_tile[0]) begin
            history_invalid_bank[1] <= history_invalid_in;
        end
    end

    // stage 2: sample positions
    // A tap column is window_x + (motion >> 4), with the fraction in the low 4 bits of the motion. Only the
    // low 7 bits of the sum are kept, with flags that say where the whole sum lies. Its bits above the low 7
    // are the motion's upper 5 bits plus the carry, so equality tests give the flags.
    // Per pixel, x: {near, tap[6:0], fraction}; y: {at or below row 15, negative, near, tap[6:0], fraction}.
    // Near is -64 to 63 for rows and 0 to 63 for columns; a footprint lies inside both.
    wire [3:0] input_qx = {input_index[5:4], input_index[1:0]};
    wire [2:0] input_qy = {input_index[6], input_index[3:2]};
    reg  [47:0] sample_x_d;
    reg  [55:0] sample_y_d;
    reg  [5:0]  window_x;
    reg  [3:0]  tile_y;
    reg  [15:0] motion_x;
    reg  [15:0] motion_y;
    reg  [7:0]  sum_x;
    reg  [7:0]  sum_y;
    reg         zero_x;
    reg         zero_y;
    reg         minus_one_y;
    reg         negative_y;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            window_x = 6'd16 + {1'b0, input_qx, 1'b0} + {5'd0, k[0]};
            tile_y = {input_qy, k[1]};
            motion_x = input_quad[32*k +: 16];
            motion_y = input_quad[32*k+16 +: 16];
            sum_x = {1'b0, motion_x[10:4]} + {2'd0, window_x};
            sum_y = {1'b0, motion_y[10:4]} + {4'd0, tile_y};
            zero_x = ((motion_x[15:11] == 5'd0) & !sum_x[7]) | ((motion_x[15:11] == 5'h1f) & sum_x[7]);
            zero_y = ((motion_y[15:11] == 5'd0) & !sum_y[7]) | ((motion_y[15:11] == 5'h1f) & sum_y[7]);
            minus_one_y = ((motion_y[15:11] == 5'h1f) & !sum_y[7]) | ((motion_y[15:11] == 5'h1e) & sum_y[7]);
            negative_y = motion_y[15] & !((motion_y[15:11] == 5'h1f) & sum_y[7]);
            sample_x_d[12*k +: 12] = {zero_x & !sum_x[6], sum_x[6:0], motion_x[3:0]};
            sample_y_d[14*k +: 14] = {!negative_y & (!zero_y | (sum_y[6:0] >= 7'd15)), negative_y, (zero_y & !sum_y[6]) | (minus_one_y & sum_y[6]), sum_y[6:0], motion_y[3:0]};
        end
    end

    // footprint origin
    // Pixel 0 sets the origin. Columns clamp to the window and rows to 8 quad rows of reach around qy.
    // Pixel 0 sits on an even quad column and row, so the origin is 8 + qx + (motion x >> 5) and
    // qy + (motion y >> 5), and the row clamp is a clamp of the motion alone. 8 + qx, 9 + qx and qy + 1
    // come registered with the quad.
    wire [10:0] origin_motion_x = input_quad[15:5];
    wire [10:0] origin_motion_y = input_quad[31:21];
    wire        origin_x_far = (origin_motion_x[10:5] != 6'd0) & (origin_motion_x[10:5] != 6'h3f);
    wire [6:0]  origin_x_near = {origin_motion_x[5], origin_motion_x[5:0]} + {2'd0, input_column};
    wire [6:0]  origin_x_near_next = {origin_motion_x[5], origin_motion_x[5:0]} + {2'd0, input_column_next};
    wire        origin_y_above = origin_motion_y[10] & (origin_motion_y[10:3] != 8'hff);
    wire        origin_y_below = !origin_motion_y[10] & (origin_motion_y[10:3] != 8'd0);
    wire [3:0]  origin_y_offset = origin_y_above ? 4'd8 : (origin_y_below ? 4'd7 : origin_motion_y[3:0]);
    wire [4:0]  origin_x_d;
    wire [4:0]  origin_x_next_d;
    wire [4:0]  origin_y_d;

    // origin column and the column after it, each clamped on its own so that no increment follows the clamp
    assign origin_x_d = origin_x_far ? (origin_motion_x[10] ? 5'd0 : 5'd30) : (origin_x_near[6] ? 5'd0 : ((origin_x_near > 7'd30) ? 5'd30 : origin_x_near[4:0]));
    assign origin_x_next_d = origin_x_far ? (origin_motion_x[10] ? 5'd1 : 5'd31) : ((origin_x_near_next[6] | (origin_x_near_next == 7'd0)) ? 5'd1 : ((origin_x_near_next > 7'd31) ? 5'd31 : origin_x_near_next[4:0]));
    assign origin_y_d = {origin_y_offset[3], origin_y_offset} + {2'd0, input_qy};
    wire [5:0]  origin_y_next_d = {{2{origin_y_offset[3]}}, origin_y_offset} + {2'd0, input_row_next};

    // column pair of the even banks
    // An odd origin column puts the even banks one word pair to the right.
    wire [3:0] even_column_pair_d = origin_x_next_d[4:1];

    // strips per row parity
    // The odd banks read row origin_y | 1 and the even banks row (origin_y + 1) & ~1. The ring offset of the
    // tile is a multiple of 8, so each row's band is the tile's band plus bits [4:3] of its row.
    wire [1:0] odd_band_d = input_tile[1:0] + origin_y_d[4:3];
    wire [1:0] even_band_d = input_tile[1:0] + origin_y_next_d[4:3];
    wire [3:0] odd_strips_d = 4'd1 << odd_band_d;
    wire [3:0] even_strips_d = 4'd1 << even_band_d;

    // rows in a virtual band, above a column's first tile or below its last
    wire odd_virtual_d = (input_first_tile & origin_y_d[4]) | (input_last_tile & !origin_y_d[4] & origin_y_d[3]);
    wire even_virtual_d = (input_first_tile & origin_y_next_d[5]) | (input_last_tile & !origin_y_next_d[5] & origin_y_next_d[3]);

    reg          sample_valid;
    reg  [47:0]  sample_x;
    reg  [55:0]  sample_y;
    reg  [4:0]   origin_x;
    reg  [4:0]   origin_y;
    reg  [5:0]   origin_x_following;
    reg  [5:0]   origin_y_following;
    reg  [3:0]   even_column_pair;
    reg  [159:0] sample_fields;
    reg  [6:0]   sample_index;
    reg  [8:0]   sample_tile;
    reg          sample_first_tile;
    reg          sample_last_tile;
    reg  [7:0]   strips_read;
    reg  [1:0]   sample_idle;
    reg          sample_seen;
    wire         sample_clk;

    // repeated words, by row parity
    // The stage 2 registers still hold the last quad's origin and tile. The odd banks read footprint row
    // origin_y | 1 and the even banks row (origin_y + 1) & ~1, so in the same tile and column the row
    // halves name the same words.
    wire       repeat_column = sample_seen & (origin_x_d == origin_x) & (input_tile == sample_tile);
    wire [1:0] repeat_d = {repeat_column & (origin_y_d[4:1] == origin_y[4:1]),
                           repeat_column & (origin_y_next_d[5:1] == origin_y_following[5:1])};
    wire [1:0] idle_d = repeat_d | {odd_virtual_d, even_virtual_d};

    clock_gate u_sample_gate (
        .clk(clk),
        .enable(input_valid),
        .test_enable(test_mode),
        .gated_clk(sample_clk)
    );

    always @(posedge sample_clk) begin
        sample_x <= sample_x_d;
        sample_y <= sample_y_d;
        origin_x <= origin_x_d;
        origin_y <= origin_y_d;
        origin_x_following <= {1'b0, origin_x_next_d};
        origin_y_following <= origin_y_next_d;
        even_column_pair <= even_column_pair_d;
        sample_fields <= input_quad[287:128];
        sample_index <= input_index;
        sample_tile <= input_tile;
        sample_first_tile <= input_first_tile;
        sample_last_tile <= input_last_tile;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_seen <= 1'b0;
            sample_idle <= 2'd0;
            strips_read <= 8'd0;
        end else begin
            sample_valid <= input_valid;
            sample_seen <= sample_seen | input_valid;
            sample_idle <= {2{input_valid}} & idle_d;
            strips_read <= {{4{input_valid & !idle_d[1]}} & odd_strips_d, {4{input_valid & !idle_d[0]}} & even_strips_d};
        end
    end

    assign read_busy = strips_read;

    // stage 3: footprint and virtual band checks per pixel
    // A tap is in the footprint when half of it equals the origin, or it is the even tap after, so the
    // offsets need no subtraction. Near taps and origins both fit 6 bits when halved. The origin plus one
    // comes registered from stage 2.
    wire [5:0]  origin_x_half = {1'b0, origin_x};
    wire [5:0]  origin_y_half = {origin_y[4], origin_y};
    reg  [6:0]  tap_x;
    reg  [6:0]  tap_y;
    reg         at_origin_x;
    reg         at_origin_y;
    reg         in_footprint;
    reg         in_virtual_band;
    reg  [1:0]  offset_x;
    reg  [1:0]  offset_y;
    reg  [3:0]  geometry_ok;
    reg  [47:0] pixel_taps;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            tap_x = sample_x[12*k+4 +: 7];
            tap_y = sample_y[14*k+4 +: 7];
            at_origin_x = (tap_x[6:1] == origin_x_half);
            at_origin_y = (tap_y[6:1] == origin_y_half);
            in_footprint = sample_x[12*k+11] & sample_y[14*k+11]
                           & (at_origin_x | ((tap_x[6:1] == origin_x_following) & !tap_x[0]))
                           & (at_origin_y | ((tap_y[6:1] == origin_y_following) & !tap_y[0]));
            in_virtual_band = (sample_first_tile & sample_y[14*k+12]) | (sample_last_tile & sample_y[14*k+13]);
            offset_x = at_origin_x ? {1'b0, tap_x[0]} : 2'd2;
            offset_y = at_origin_y ? {1'b0, tap_y[0]} : 2'd2;
            geometry_ok[k] = in_footprint & !in_virtual_band;
            pixel_taps[12*k +: 4] = geometry_ok[k] ? {offset_y, offset_x} : 4'd0;
            pixel_taps[12*k+4 +: 4] = sample_x[12*k +: 4];
            pixel_taps[12*k+8 +: 4] = sample_y[14*k +: 4];
        end
    end

    // bank addresses
    // Bank b = px + 2 py reads whichever of the footprint's two columns has parity px, and likewise for rows.
    // In word pairs that is the origin's own pair for odd banks, and the next pair when the origin is odd
    // for even banks. The strip is the band of the row, and the address is {row pair in the band, column pair}.
    wire [4:0] ring_row = {sample_tile[1:0], 3'd0} + origin_y;
    wire [3:0] even_row_pair = ring_row[4:1] + {3'd0, ring_row[0]};
    wire [3:0] column_pair [0:3];
    wire [3:0] row_pair [0:3];
    wire [7:0] strip_d;
    wire [23:0] addr_d;

    assign column_pair[0] = even_column_pair;
    assign column_pair[1] = origin_x[4:1];
    assign column_pair[2] = even_column_pair;
    assign column_pair[3] = origin_x[4:1];
    assign row_pair[0] = even_row_pair;
    assign row_pair[1] = even_row_pair;
    assign row_pair[2] = ring_row[4:1];
    assign row_pair[3] = ring_row[4:1];

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign strip_d[2*b +: 2] = row_pair[b][3:2];
            assign addr_d[6*b +: 6] = {row_pair[b][1:0], column_pair[b]};
        end
    endgenerate

    // window read register
    wire [CTX_WIDTH-1:0] ctx_d = {origin_y[0], origin_x[0], sample_tile[0], (sample_index == 7'd127), (sample_index[3:0] == 4'd15), sample_index, sample_fields, geometry_ok, pixel_taps};
    wire                 read_clk;

    // global footprint rows, kept for the window read check
    reg [11:0] footprint_row;
    reg [1:0]  footprint_row_virtual;
    reg [8:0]  read_tile;
    wire [11:0] footprint_row_d = {sample_tile, 3'd0} + {{7{origin_y[4]}}, origin_y};
    wire [1:0]  footprint_row_virtual_d = {(sample_first_tile & origin_y[4] & (origin_y != 5'h1f)) | (sample_last_tile & ($signed(origin_y) >= $signed(5'd7))),
                                           (sample_first_tile & origin_y[4]) | (sample_last_tile & ($signed(origin_y) >= $signed(5'd8)))};

    clock_gate u_read_gate (
        .clk(clk),
        .enable(sample_valid),
        .test_enable(test_mode),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        rd_strip <= strip_d;
        rd_idle <= sample_idle;
        rd_addr <= addr_d;
        rd_ctx <= ctx_d;
        read_tile <= sample_tile;
        footprint_row <= footprint_row_d;
        footprint_row_virtual <= footprint_row_virtual_d;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= sample_valid;
        end
    end

    // release after each block row's last read
    // The release follows the read out of stage 3, an edge before it reaches the macro inputs. A beat of a
    // released row is taken by the port at the second edge after this at the earliest and reaches the
    // macros several edges after that, so it never meets the read.
    wire [6:0] read_index = rd_ctx[218:212];

    always @(posedge clk) begin
        if (!rst_n) begin
            rows_released <= 12'hff8;
        end else if (rd_valid && read_index[5:0] == 6'd63) begin
            rows_released <= {read_tile, 3'd0} - (read_index[6] ? 12'd0 : 12'd4);
        end
    end

    // Every window read must find both footprint rows written and not yet released, virtual rows aside.
    wire [11:0] footprint_row_next = footprint_row + 12'd1;

    always @(posedge clk) begin
        if (rst_n && rd_valid && !footprint_row_virtual[0]) begin
            assert ((rows_written - footprint_row - 12'd1) < 12'd2048) else $error("window read of row %0d before it is written", footprint_row);
            assert ((footprint_row - rows_released) < 12'd2048) else $error("window read of row %0d after its release", footprint_row);
        end
        if (rst_n && rd_valid && !footprint_row_virtual[1]) begin
            assert ((rows_written - footprint_row_next - 12'd1) < 12'd2048) else $error("window read of row %0d before it is written", footprint_row_next);
            assert ((footprint_row_next - rows_released) < 12'd2048) else $error("window read of row %0d after its release", footprint_row_next);
        end
    end

    // pipeline occupancy
    reg [3:0] idle_cycles;

    always @(posedge clk) begin
        if (!rst_n) begin
            idle_cycles <= 4'd15;
            pipeline_empty <= 1'b1;
        end else begin
            if (accept) begin
                idle_cycles <= 4'd0;
            end else if (idle_cycles != 4'd15) begin
                idle_cycles <= idle_cycles + 4'd1;
            end
            pipeline_empty <= !accept & (idle_cycles >= LATENCY - 1);
        end
    end

endmodule
