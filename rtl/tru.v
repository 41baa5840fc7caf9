// Temporal reprojection reuse unit.
// Quads pass a fixed 15-stage pipeline from the front end through the history
// window, the crossbar and the lanes of filter and tests to the rate select,
// and stage 14 hands every quad to the writeback for the drain. Each reset is
// synchronized in its own domain, and every ready and valid port is gated by it.
// Four lanes take a quad per cycle. Two lanes take it in two pairs of pixels,
// which meet again in one more stage before the rate select.
module tru #(
    parameter LANES = 4,
    parameter SCAN_CHAINS = 60
) (
    input  wire                   quad_valid,
    input  wire [303:0]           quad_data,
    output wire                   quad_ready,

    input  wire                   fill_valid,
    input  wire [511:0]           fill_data,
    output wire                   fill_ready,

    input  wire                   shade_valid,
    input  wire [127:0]           shade_data,
    output wire                   shade_ready,

    output wire                   result_valid,
    output wire [151:0]           result_data,

    output wire                   drain_valid,
    output wire [255:0]           drain_data,
    output wire                   drain_last,
    input  wire                   drain_ready,

    input  wire                   reg_req,
    input  wire                   reg_write,
    input  wire [7:0]             reg_addr,
    input  wire [31:0]            reg_wdata,
    output wire                   reg_ack,
    output wire [31:0]            reg_rdata,

    input  wire                   gpu_clk,
    input  wire                   gpu_rst_n,
    input  wire                   reg_clk,
    input  wire                   reg_rst_n,

    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    localparam CTX_WIDTH = 224;

    // A quad must split into whole cycles of the lanes.
    generate
        if (LANES != 2 && LANES != 4) begin : g_lanes_check
            $error("tru: LANES must be 2 or 4, a divisor of the quad's four pixels, not %0d", LANES);
        end
    endgenerate

    // resets
    wire gpu_reset_n;
    wire west_ports_open;
    wire east_ports_open;
    wire gpu_hold_n;
    wire reg_reset_n;
    wire handshake_reset_n;

    reset_synchronizer u_gpu_reset (
        .clk(gpu_clk),
        .reset_in_n(gpu_rst_n),
        .release_in(1'b1),
        .test_mode(test_mode),
        .reset_out_n(gpu_reset_n)
    );

    // The stream ports open two edges after the logic leaves reset, from
    // synchronizers of their own, one for each edge of the block, that drive
    // only the port gates, so the release paths are short and not behind the
    // reset tree. They clear from the reset port itself, so no timing path
    // runs through a clear pin from an internal register.
    reset_synchronizer u_west_port_reset (
        .clk(gpu_clk),
        .reset_in_n(gpu_rst_n),
        .release_in(gpu_reset_n),
        .test_mode(test_mode),
        .reset_out_n(west_ports_open)
    );

    reset_synchronizer u_east_port_reset (
        .clk(gpu_clk),
        .reset_in_n(gpu_rst_n),
        .release_in(gpu_reset_n),
        .test_mode(test_mode),
        .reset_out_n(east_ports_open)
    );

    // This copy of the gpu reset also asserts on a clock edge, so the
    // configuration registers and the access hold-off never see an asynchronous edge.
    synchronizer #(
        .WIDTH(1)
    ) u_gpu_hold (
        .clk(gpu_clk),
        .rst_n(1'b1),
        .d(gpu_reset_n),
        .q(gpu_hold_n)
    );

    reset_synchronizer u_reg_reset (
        .clk(reg_clk),
        .reset_in_n(reg_rst_n),
        .release_in(1'b1),
        .test_mode(test_mode),
        .reset_out_n(reg_reset_n)
    );

    reset_synchronizer u_handshake_reset (
        .clk(gpu_clk),
        .reset_in_n(reg_rst_n),
        .release_in(1'b1),
        .test_mode(test_mode),
        .reset_out_n(handshake_reset_n)
    );

    // Each unit resets from its own registered copy of the gpu reset, one edge
    // after the synchronizer, so every unit's reset tree starts beside it
    // instead of one net reaching all 28,000 registers in a cycle. The ports
    // open two edges after the synchronizer, so the units are out of reset by
    // then.
    reg reset_front_n;
    reg reset_fill_n;
    reg reset_window_n;
    reg reset_lanes_n;
    reg reset_writeback_n;

    always @(posedge gpu_clk) begin
        reset_front_n <= gpu_reset_n;
        reset_fill_n <= gpu_reset_n;
        reset_window_n <= gpu_reset_n;
        reset_lanes_n <= gpu_reset_n;
        reset_writeback_n <= gpu_reset_n;
    end

    // register port and configuration
    wire        cfg_access;
    wire        cfg_write;
    wire [7:0]  cfg_index;
    wire [31:0] cfg_wdata;
    wire [31:0] cfg_rdata;
    wire        cfg_enable;
    wire [7:0]  cfg_column_tiles;
    wire [23:0] cfg_depth_tolerance;
    wire [10:0] cfg_color_tolerance;
    wire [7:0]  cfg_max_age;
    wire [27:0] cfg_rate_thresholds;
    wire        reg_ack_q;
    wire        sequence_error;
    wire        history_invalid_taken;
    wire        tile_done;
    wire [2:0]  reshaded_pixels;
    wire        pipeline_empty;
    wire        drained;

    register_port u_register_port (
        .reg_clk(reg_clk),
        .reg_reset_n(reg_reset_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack_q(reg_ack_q),
        .reg_rdata(reg_rdata),
        .gpu_clk(gpu_clk),
        .handshake_reset_n(handshake_reset_n),
        .gpu_hold_n(gpu_hold_n),
        .cfg_access(cfg_access),
        .cfg_write(cfg_write),
        .cfg_index(cfg_index),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata)
    );

    config_registers #(
        .LANES(LANES)
    ) u_config (
        .clk(gpu_clk),
        .rst_n(gpu_hold_n),
        .cfg_access(cfg_access),
        .cfg_write(cfg_write),
        .cfg_index(cfg_index),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(cfg_rdata),
        .sequence_error(sequence_error),
        .history_invalid_taken(history_invalid_taken),
        .tile_done(tile_done),
        .reshaded_pixels(reshaded_pixels),
        .idle(pipeline_empty & drained),
        .cfg_enable(cfg_enable),
        .cfg_column_tiles(cfg_column_tiles),
        .cfg_depth_tolerance(cfg_depth_tolerance),
        .cfg_color_tolerance(cfg_color_tolerance),
        .cfg_max_age(cfg_max_age),
        .cfg_rate_thresholds(cfg_rate_thresholds)
    );

    // front end
    wire                 quad_ready_q;
    wire [143:0]         tile_config;
    wire [11:0]          rows_written;
    wire [11:0]          rows_released;
    wire [11:0]          drain_reads;
    reg  [11:0]          drain_reads_relay;
    wire                 rd_valid;
    wire [7:0]           rd_strip;
    wire [1:0]           rd_idle;
    wire [23:0]          rd_addr;
    wire [7:0]           read_busy;
    wire [CTX_WIDTH-1:0] rd_ctx;

    reproject #(
        .LANES(LANES),
        .CTX_WIDTH(CTX_WIDTH)
    ) u_reproject (
        .clk(gpu_clk),
        .rst_n(reset_front_n),
        .test_mode(test_mode),
        .quad_valid(quad_valid),
        .quad_data(quad_data),
        .quad_ready_q(quad_ready_q),
        .cfg_enable(cfg_enable),
        .cfg_column_tiles(cfg_column_tiles),
        .cfg_depth_tolerance(cfg_depth_tolerance),
        .cfg_color_tolerance(cfg_color_tolerance),
        .cfg_max_age(cfg_max_age),
        .cfg_rate_thresholds(cfg_rate_thresholds),
        .tile_config(tile_config),
        .sequence_error(sequence_error),
        .history_invalid_taken(history_invalid_taken),
        .rows_written(rows_written),
        .rows_released(rows_released),
        .drain_reads(drain_reads_relay),
        .pipeline_empty(pipeline_empty),
        .rd_valid(rd_valid),
        .rd_strip(rd_strip),
        .rd_idle(rd_idle),
        .rd_addr(rd_addr),
        .read_busy(read_busy),
        .rd_ctx(rd_ctx)
    );

    // history window and fill
    wire          fill_ready_q;
    wire [1:0]    wr_valid;
    wire [3:0]    wr_strip;
    wire [11:0]   wr_addr;
    wire [1023:0] wr_data;
    wire                 fp_valid;
    wire [1023:0]        fp_words;
    wire [CTX_WIDTH-1:0] fp_ctx;

    fill_sequencer u_fill (
        .clk(gpu_clk),
        .rst_n(reset_fill_n),
        .test_mode(test_mode),
        .fill_valid(fill_valid),
        .fill_data(fill_data),
        .fill_ready_q(fill_ready_q),
        .read_busy(read_busy),
        .rows_released(rows_released),
        .rows_written(rows_written),
        .wr_valid(wr_valid),
        .wr_strip(wr_strip),
        .wr_addr(wr_addr),
        .wr_data(wr_data)
    );

    history_window #(
        .CTX_WIDTH(CTX_WIDTH)
    ) u_window (
        .clk(gpu_clk),
        .rst_n(reset_window_n),
        .test_mode(test_mode),
        .rd_valid(rd_valid),
        .rd_strip(rd_strip),
        .rd_idle(rd_idle),
        .rd_addr(rd_addr),
        .rd_ctx(rd_ctx),
        .wr_valid(wr_valid),
        .wr_strip(wr_strip),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .fp_valid(fp_valid),
        .fp_words(fp_words),
        .fp_ctx(fp_ctx)
    );

    // crossbar
    wire                 tap_valid;
    wire [256*LANES-1:0] tap_records;
    wire [CTX_WIDTH-1:0] tap_ctx;

    tap_crossbar #(
        .LANES(LANES)
    ) u_crossbar (
        .clk(gpu_clk),
        .rst_n(reset_lanes_n),
        .test_mode(test_mode),
        .fp_valid(fp_valid),
        .fp_words(fp_words),
        .fp_ctx(fp_ctx),
        .tap_valid(tap_valid),
        .tap_records(tap_records),
        .tap_ctx(tap_ctx)
    );

    // configuration copy for the lanes
    // The banks sit in the front end, so the east units read a copy of them
    // that is loaded every cycle. A bank is loaded at its tile's first quad,
    // and its enable bit takes the history invalid bit an edge later. The
    // bank is first used by that quad many stages later, so the copy is
    // always in time.
    reg  [143:0] tile_config_east;

    always @(posedge gpu_clk) begin
        tile_config_east <= tile_config;
    end

    // Each lane takes the configuration bank of its quad's epoch. A bank is
    // {rate thresholds, max age, color tolerance, depth tolerance, enable}.
    wire [87:0]  test_config = {tile_config_east[115:72], tile_config_east[43:0]};
    wire [55:0]  rate_thresholds = {tile_config_east[143:116], tile_config_east[71:44]};
    wire [LANES-1:0]    pixel_valid;
    wire [2*LANES-1:0]  pixel_reason;
    wire [32*LANES-1:0] pixel_color;
    wire [32*LANES-1:0] pixel_depth_age;

    genvar k;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            wire        filter_valid;
            wire [31:0] filter_color;
            wire [23:0] filter_depth;
            wire [7:0]  history_age;
            wire        tap_invalid;
            wire        filter_geometry_ok;
            wire [23:0] filter_current_depth;
            wire [31:0] filter_bound_min;
            wire [31:0] filter_bound_max;
            wire        filter_epoch;

            bilinear_filter u_filter (
                .clk(gpu_clk),
                .rst_n(reset_lanes_n),
                .test_mode(test_mode),
                .tap_valid(tap_valid),
                .tap_records(tap_records[256*k+255:256*k]),
                .fx(tap_ctx[12*k+7:12*k+4]),
                .fy(tap_ctx[12*k+11:12*k+8]),
                .geometry_ok(tap_ctx[48+k]),
                .current_depth(tap_ctx[52+24*k+23:52+24*k]),
                .bound_min(tap_ctx[179:148]),
                .bound_max(tap_ctx[211:180]),
                .epoch(tap_ctx[221]),
                .filter_valid(filter_valid),
                .filter_color(filter_color),
                .filter_depth(filter_depth),
                .history_age(history_age),
                .tap_invalid(tap_invalid),
                .filter_geometry_ok(filter_geometry_ok),
                .filter_current_depth(filter_current_depth),
                .filter_bound_min(filter_bound_min),
                .filter_bound_max(filter_bound_max),
                .filter_epoch(filter_epoch)
            );

            reuse_test u_test (
                .clk(gpu_clk),
                .rst_n(reset_lanes_n),
                .test_mode(test_mode),
                .test_config(test_config),
                .filter_valid(filter_valid),
                .filter_color(filter_color),
                .filter_depth(filter_depth),
                .history_age(history_age),
                .tap_invalid(tap_invalid),
                .geometry_ok(filter_geometry_ok),
                .current_depth(filter_current_depth),
                .bound_min(filter_bound_min),
                .bound_max(filter_bound_max),
                .epoch(filter_epoch),
                .pixel_valid(pixel_valid[k]),
                .pixel_reason(pixel_reason[2*k+1:2*k]),
                .pixel_color(pixel_color[32*k+31:32*k]),
                .pixel_depth_age(pixel_depth_age[32*k+31:32*k])
            );

            // copy in step with its bank at the tests
            always @(posedge gpu_clk) begin
                if (reset_lanes_n && filter_valid) begin
                    assert (tile_config_east[72*filter_epoch +: 72] == tile_config[72*filter_epoch +: 72]) else $error("lane %0d reads configuration bank %0d before its copy", k, filter_epoch);
                end
            end
        end
    endgenerate

    // pair assembly
    wire         wb_valid;
    wire [7:0]   quad_reason;
    wire [127:0] quad_color;
    wire [127:0] quad_depth_age;

    generate
        if (LANES == 4) begin : g_quad
            assign quad_reason = pixel_reason;
            assign quad_color = pixel_color;
            assign quad_depth_age = pixel_depth_age;

            // Stage 13 of every lane must agree with the quad valid that rate select passes on.
            always @(posedge gpu_clk) begin
                if (reset_lanes_n) begin
                    assert (pixel_valid == {4{wb_valid}});
                end
            end
        end else begin : g_pairs
            // The lanes give a quad's two pairs in consecutive cycles, and the
            // first waits here for the second.
            reg          second_pair;
            reg  [3:0]   first_reason;
            reg  [63:0]  first_color;
            reg  [63:0]  first_depth_age;
            wire         first_clk;
            wire         first_load = pixel_valid[0] & !second_pair;

            always @(posedge gpu_clk) begin
                if (!reset_lanes_n) begin
                    second_pair <= 1'b0;
                end else begin
                    second_pair <= first_load;
                end
            end

            clock_gate u_first_gate (
                .clk(gpu_clk),
                .enable(first_load),
                .test_enable(test_mode),
                .gated_clk(first_clk)
            );

            always @(posedge first_clk) begin
                first_reason <= pixel_reason;
                first_color <= pixel_color;
                first_depth_age <= pixel_depth_age;
            end

            assign quad_reason = {pixel_reason, first_reason};
            assign quad_color = {pixel_color, first_color};
            assign quad_depth_age = {pixel_depth_age, first_depth_age};

            // whole quads only, in step with the rate select
            always @(posedge gpu_clk) begin
                if (reset_lanes_n) begin
                    assert (pixel_valid == {LANES{pixel_valid[0]}});
                    assert (wb_valid == (pixel_valid[0] & second_pair));
                    assert (!second_pair || pixel_valid[0]);
                end
            end
        end
    endgenerate

    // mask and rate select
    wire         wb_any_reused;
    wire         result_valid_q;
    wire [151:0] result_data_q;

    rate_select #(
        .LANES(LANES)
    ) u_rate (
        .clk(gpu_clk),
        .rst_n(reset_lanes_n),
        .test_mode(test_mode),
        .rate_thresholds(rate_thresholds),
        .tap_valid(tap_valid),
        .tap_quad_index(tap_ctx[218:212]),
        .tap_last_of_block(tap_ctx[219]),
        .tap_last_of_tile(tap_ctx[220]),
        .tap_epoch(tap_ctx[221]),
        .pixel_reason(quad_reason),
        .pixel_color(quad_color),
        .wb_valid(wb_valid),
        .wb_any_reused(wb_any_reused),
        .result_valid_q(result_valid_q),
        .result_data_q(result_data_q),
        .tile_done(tile_done),
        .reshaded_pixels(reshaded_pixels)
    );

    // writeback and drain
    wire shade_ready_q;
    wire drain_valid_q;

    writeback u_writeback (
        .clk(gpu_clk),
        .rst_n(reset_writeback_n),
        .test_mode(test_mode),
        .wb_valid(wb_valid),
        .wb_depth_age(quad_depth_age),
        .wb_color(quad_color),
        .wb_any_reused(wb_any_reused),
        .shade_valid(shade_valid),
        .shade_data(shade_data),
        .shade_ready_q(shade_ready_q),
        .drain_valid_q(drain_valid_q),
        .drain_data(drain_data),
        .drain_last(drain_last),
        .drain_ready(drain_ready),
        .drain_reads(drain_reads),
        .drained(drained)
    );

    // drain count relay
    // The count crosses the die to the front end, so it takes an extra
    // register on the way. A late count only delays admission.
    always @(posedge gpu_clk) begin
        if (!reset_front_n) begin
            drain_reads_relay <= 12'd0;
        end else begin
            drain_reads_relay <= drain_reads;
        end
    end

    // The synchronizer output falls at once on assertion, so no port completes
    // a transfer at the first edges of a reset.
    assign quad_ready = quad_ready_q & west_ports_open;
    assign fill_ready = fill_ready_q & west_ports_open;
    assign shade_ready = shade_ready_q & west_ports_open;
    assign result_valid = result_valid_q & east_ports_open;
    assign result_data = result_data_q;
    assign drain_valid = drain_valid_q & east_ports_open;
    assign reg_ack = reg_ack_q & reg_reset_n;

    // chains are stitched after placement
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
