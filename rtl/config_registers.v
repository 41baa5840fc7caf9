// Configuration, status and counters of the register map
module config_registers #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_access,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_index,
    input  wire [31:0] cfg_wdata,
    output reg  [31:0] cfg_rdata,

    input  wire        sequence_error,
    input  wire        history_invalid_taken,
    input  wire        tile_done,
    input  wire [2:0]  reshaded_pixels,
    input  wire        idle,

    output wire        cfg_enable,
    output wire [7:0]  cfg_column_tiles,
    output wire [23:0] cfg_depth_tolerance,
    output wire [10:0] cfg_color_tolerance,
    output wire [7:0]  cfg_max_age,
    output wire [27:0] cfg_rate_thresholds
);

    localparam [7:0] INDEX_CONTROL         = 8'd0;
    localparam [7:0] INDEX_COLUMN_TILES    = 8'd1;
    localparam [7:0] INDEX_DEPTH_TOLERANCE = 8'd2;
    localparam [7:0] INDEX_COLOR_TOLERANCE = 8'd3;
    localparam [7:0] INDEX_MAX_AGE         = 8'd4;
    localparam [7:0] INDEX_RATE_THRESHOLDS = 8'd5;
    localparam [7:0] INDEX_STATUS          = 8'd6;
    localparam [7:0] INDEX_TILE_COUNT      = 8'd7;
    localparam [7:0] INDEX_RESHADE_COUNT   = 8'd8;
    localparam [7:0] INDEX_ID              = 8'd9;

    localparam [31:0] ID_VALUE = 32'h54520005 + 32'h00000100 * LANES;

    reg        enable;
    reg [7:0]  column_tiles;
    reg [23:0] depth_tolerance;
    reg [10:0] color_tolerance;
    reg [7:0]  max_age;
    reg [6:0]  threshold1;
    reg [6:0]  threshold2;
    reg [6:0]  threshold3;
    reg [6:0]  threshold4;
    reg        sequence_error_flag;
    reg        history_invalid_flag;
    reg        idle_flag;
    reg [31:0] tile_count;
    reg [31:0] reshade_count;

    wire write_strobe = cfg_access & cfg_write;

    // write clamps
    wire [7:0] column_tiles_written = (cfg_wdata[7:0] == 8'd0) ? 8'd1 : cfg_wdata[7:0];
    wire [7:0] max_age_written = (cfg_wdata[7:0] == 8'd0) ? 8'd1 :
                                 (cfg_wdata[7:0] == 8'd255) ? 8'd254 : cfg_wdata[7:0];

    // configuration
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b1;
            column_tiles <= 8'd8;
            depth_tolerance <= 24'h000100;
            color_tolerance <= 11'h010;
            max_age <= 8'h40;
            threshold1 <= 7'h08;
            threshold2 <= 7'h10;
            threshold3 <= 7'h20;
            threshold4 <= 7'h30;
        end else if (write_strobe) begin
            case (cfg_index)
                INDEX_CONTROL: begin
                    enable <= cfg_wdata[0];
                end
                INDEX_COLUMN_TILES: begin
                    column_tiles <= column_tiles_written;
                end
                INDEX_DEPTH_TOLERANCE: begin
                    depth_tolerance <= cfg_wdata[23:0];
                end
                INDEX_COLOR_TOLERANCE: begin
                    color_tolerance <= cfg_wdata[10:0];
                end
                INDEX_MAX_AGE: begin
                    max_age <= max_age_written;
                end
                INDEX_RATE_THRESHOLDS: begin
                    threshold1 <= cfg_wdata[6:0];
                    threshold2 <= cfg_wdata[14:8];
                    threshold3 <= cfg_wdata[22:16];
                    threshold4 <= cfg_wdata[30:24];
                end
                default: begin
                end
            endcase
        end
    end

    // A new error in the cycle of a clearing write stays set, so no error is lost.
    always @(posedge clk) begin
        if (!rst_n) begin
            sequence_error_flag <= 1'b0;
        end else if (sequence_error) begin
            sequence_error_flag <= 1'b1;
        end else if (write_strobe && cfg_index == INDEX_STATUS && cfg_wdata[0]) begin
            sequence_error_flag <= 1'b0;
        end
    end

    // history invalid seen, set as sequence error is
    always @(posedge clk) begin
        if (!rst_n) begin
            history_invalid_flag <= 1'b0;
        end else if (history_invalid_taken) begin
            history_invalid_flag <= 1'b1;
        end else if (write_strobe && cfg_index == INDEX_STATUS && cfg_wdata[2]) begin
            history_invalid_flag <= 1'b0;
        end
    end

    always @(posedge clk) begin
        idle_flag <= idle;
    end

    // Counter inputs are registered first to keep the 32-bit adds off the
    // result register's paths. A count shows one cycle later.
    reg       tile_done_q;
    reg [2:0] reshaded_pixels_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_done_q <= 1'b0;
            reshaded_pixels_q <= 3'd0;
        end else begin
            tile_done_q <= tile_done;
            reshaded_pixels_q <= reshaded_pixels;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_count <= 32'd0;
        end else if (tile_done_q) begin
            tile_count <= tile_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reshade_count <= 32'd0;
        end else begin
            reshade_count <= reshade_count + {29'd0, reshaded_pixels_q};
        end
    end

    // read mux
    always @(*) begin
        case (cfg_index)
            INDEX_CONTROL:         cfg_rdata = {31'd0, enable};
            INDEX_COLUMN_TILES:    cfg_rdata = {24'd0, column_tiles};
            INDEX_DEPTH_TOLERANCE: cfg_rdata = {8'd0, depth_tolerance};
            INDEX_COLOR_TOLERANCE: cfg_rdata = {21'd0, color_tolerance};
            INDEX_MAX_AGE:         cfg_rdata = {24'd0, max_age};
            INDEX_RATE_THRESHOLDS: cfg_rdata = {1'b0, threshold4, 1'b0, threshold3, 1'b0, threshold2, 1'b0, threshold1};
            INDEX_STATUS:          cfg_rdata = {29'd0, history_invalid_flag, idle_flag, sequence_error_flag};
            INDEX_TILE_COUNT:      cfg_rdata = tile_count;
            INDEX_RESHADE_COUNT:   cfg_rdata = reshade_count;
            INDEX_ID:              cfg_rdata = ID_VALUE;
            default:               cfg_rdata = 32'd0;
        endcase
    end

    assign cfg_enable = enable;
    assign cfg_column_tiles = column_tiles;
    assign cfg_depth_tolerance = depth_tolerance;
    assign cfg_color_tolerance = color_tolerance;
    assign cfg_max_age = max_age;
    assign cfg_rate_thresholds = {threshold4, threshold3, threshold2, threshold1};

endmodule
