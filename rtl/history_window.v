// History window: 16 macros as four strips, one band of eight ring rows each, by four quad-parity banks.
// The footprint read from the front end is registered once on its way in, and each macro has its own
// registered address and enables, loaded with that read or with a fill write. The fill sequencer picks its
// writes from the strips of this read three edges before it loads the macro inputs, so a write never falls on
// a macro that the read uses.
// A read captures the outputs of the macros it used, and the next stage picks each bank's word from its own
// four strips. A half of a read that the front end marks idle, because it repeats the last quad's row or its
// row is virtual, leaves its macros idle, so their captures still hold their last words.
// The words leave in bank order, and the crossbar puts them in footprint order from the origin parity that
// the context carries.
module history_window #(
    parameter CTX_WIDTH = 224
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,

    // footprint read from the front end
    input  wire                 rd_valid,
    input  wire [7:0]           rd_strip,
    input  wire [1:0]           rd_idle,
    input  wire [23:0]          rd_addr,
    input  wire [CTX_WIDTH-1:0] rd_ctx,

    // fill writes
    input  wire [1:0]           wr_valid,
    input  wire [3:0]           wr_strip,
    input  wire [11:0]          wr_addr,
    input  wire [1023:0]        wr_data,

    // footprint to the crossbar
    output reg                  fp_valid,
    output wire [1023:0]        fp_words,
    output wire [CTX_WIDTH-1:0] fp_ctx
);

    integer i;
    genvar b;
    genvar m;

    // request transport
    // A register between the front end and the macro inputs, so that the trip from the west band to the
    // channels has a cycle of its own.
    reg                  request_valid;
    reg  [7:0]           request_strip;
    reg  [1:0]           request_idle;
    reg  [23:0]          request_addr;
    reg  [CTX_WIDTH-1:0] request_ctx;
    wire                 request_clk;

    clock_gate u_request_gate (
        .clk(clk),
        .enable(rd_valid),
        .test_enable(test_mode),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        request_strip <= rd_strip;
        request_idle <= rd_idle;
        request_addr <= rd_addr;
        request_ctx <= rd_ctx;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= rd_valid;
        end
    end

    // macro input stage
    reg  [15:0]          macro_ce;
    reg  [15:0]          macro_we;
    reg  [95:0]          macro_addr;
    reg  [15:0]          macro_ce_d;
    reg  [15:0]          macro_we_d;
    reg  [95:0]          macro_addr_d;
    reg  [15:0]          read_hits;
    reg  [15:0]          write_hits;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            // macro i is bank i / 4, strip i % 4
            read_hits[i] = request_valid & !request_idle[i/8] & (request_strip[2*(i/4) +: 2] == i[1:0]);
            write_hits[i] = wr_valid[i/8] & (wr_strip[2*(i/8) +: 2] == i[1:0]);
            macro_ce_d[i] = read_hits[i] | write_hits[i];
            macro_we_d[i] = write_hits[i];
            macro_addr_d[6*i +: 6] = read_hits[i] ? request_addr[6*(i/4) +: 6] : wr_addr[6*(i/8) +: 6];
        end
    end

    // one port per macro
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((read_hits & write_hits) == 16'd0) else $error("fill write on macros %b that the read uses", read_hits & write_hits);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            macro_ce <= 16'd0;
            macro_we <= 16'd0;
        end else begin
            macro_ce <= macro_ce_d;
            macro_we <= macro_we_d;
        end
    end

    always @(posedge clk) begin
        macro_addr <= macro_addr_d;
    end

    // shared write data, one register per bank
    wire [1023:0] bank_wdata;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_wdata
            wire     wdata_clk;
            reg [255:0] wdata;

            clock_gate u_gate (
                .clk(clk),
                .enable(wr_valid[b/2]),
                .test_enable(test_mode),
                .gated_clk(wdata_clk)
            );

            always @(posedge wdata_clk) begin
                wdata <= wr_data[512*(b/2) + 256*(b%2) +: 256];
            end

            assign bank_wdata[256*b +: 256] = wdata;
        end
    endgenerate

    // macros
    wire [4095:0] macro_rdata;

    sram_64x256 u_bank0_strip0 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[0]),
        .we(macro_we[0]),
        .addr(macro_addr[5:0]),
        .wdata(bank_wdata[255:0]),
        .rdata(macro_rdata[255:0])
    );

    sram_64x256 u_bank0_strip1 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[1]),
        .we(macro_we[1]),
        .addr(macro_addr[11:6]),
        .wdata(bank_wdata[255:0]),
        .rdata(macro_rdata[511:256])
    );

    sram_64x256 u_bank0_strip2 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[2]),
        .we(macro_we[2]),
        .addr(macro_addr[17:12]),
        .wdata(bank_wdata[255:0]),
        .rdata(macro_rdata[767:512])
    );

    sram_64x256 u_bank0_strip3 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[3]),
        .we(macro_we[3]),
        .addr(macro_addr[23:18]),
        .wdata(bank_wdata[255:0]),
        .rdata(macro_rdata[1023:768])
    );

    sram_64x256 u_bank1_strip0 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[4]),
        .we(macro_we[4]),
        .addr(macro_addr[29:24]),
        .wdata(bank_wdata[511:256]),
        .rdata(macro_rdata[1279:1024])
    );

    sram_64x256 u_bank1_strip1 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[5]),
        .we(macro_we[5]),
        .addr(macro_addr[35:30]),
        .wdata(bank_wdata[511:256]),
        .rdata(macro_rdata[1535:1280])
    );

    sram_64x256 u_bank1_strip2 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[6]),
        .we(macro_we[6]),
        .addr(macro_addr[41:36]),
        .wdata(bank_wdata[511:256]),
        .rdata(macro_rdata[1791:1536])
    );

    sram_64x256 u_bank1_strip3 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[7]),
        .we(macro_we[7]),
        .addr(macro_addr[47:42]),
        .wdata(bank_wdata[511:256]),
        .rdata(macro_rdata[2047:1792])
    );

    sram_64x256 u_bank2_strip0 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[8]),
        .we(macro_we[8]),
        .addr(macro_addr[53:48]),
        .wdata(bank_wdata[767:512]),
        .rdata(macro_rdata[2303:2048])
    );

    sram_64x256 u_bank2_strip1 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[9]),
        .we(macro_we[9]),
        .addr(macro_addr[59:54]),
        .wdata(bank_wdata[767:512]),
        .rdata(macro_rdata[2559:2304])
    );

    sram_64x256 u_bank2_strip2 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[10]),
        .we(macro_we[10]),
        .addr(macro_addr[65:60]),
        .wdata(bank_wdata[767:512]),
        .rdata(macro_rdata[2815:2560])
    );

    sram_64x256 u_bank2_strip3 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[11]),
        .we(macro_we[11]),
        .addr(macro_addr[71:66]),
        .wdata(bank_wdata[767:512]),
        .rdata(macro_rdata[3071:2816])
    );

    sram_64x256 u_bank3_strip0 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[12]),
        .we(macro_we[12]),
        .addr(macro_addr[77:72]),
        .wdata(bank_wdata[1023:768]),
        .rdata(macro_rdata[3327:3072])
    );

    sram_64x256 u_bank3_strip1 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[13]),
        .we(macro_we[13]),
        .addr(macro_addr[83:78]),
        .wdata(bank_wdata[1023:768]),
        .rdata(macro_rdata[3583:3328])
    );

    sram_64x256 u_bank3_strip2 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[14]),
        .we(macro_we[14]),
        .addr(macro_addr[89:84]),
        .wdata(bank_wdata[1023:768]),
        .rdata(macro_rdata[3839:3584])
    );

    sram_64x256 u_bank3_strip3 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(macro_ce[15]),
        .we(macro_we[15]),
        .addr(macro_addr[95:90]),
        .wdata(bank_wdata[1023:768]),
        .rdata(macro_rdata[4095:3840])
    );

    // read context through the macro stages
    reg                 macro_valid;
    reg                 read_valid;
    reg  [15:0]         capture_enable;
    reg  [7:0]          macro_select;
    reg  [7:0]          read_select;
    reg  [63:0]         capture_select;
    reg  [CTX_WIDTH-1:0] macro_ctx;
    reg  [CTX_WIDTH-1:0] read_ctx;
    reg  [CTX_WIDTH-1:0] capture_ctx;
    reg  [CTX_WIDTH-1:0] footprint_ctx;
    reg                 capture_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            macro_valid <= 1'b0;
            read_valid <= 1'b0;
            capture_valid <= 1'b0;
            fp_valid <= 1'b0;
            capture_enable <= 16'd0;
        end else begin
            macro_valid <= request_valid;
            read_valid <= macro_valid;
            capture_valid <= read_valid;
            fp_valid <= capture_valid;
            capture_enable <= macro_ce & ~macro_we;
        end
    end

    wire macro_stage_clk;
    wire read_stage_clk;
    wire capture_stage_clk;
    wire footprint_stage_clk;

    clock_gate u_macro_stage_gate (
        .clk(clk),
        .enable(request_valid),
        .test_enable(test_mode),
        .gated_clk(macro_stage_clk)
    );

    clock_gate u_read_stage_gate (
        .clk(clk),
        .enable(macro_valid),
        .test_enable(test_mode),
        .gated_clk(read_stage_clk)
    );

    clock_gate u_capture_stage_gate (
        .clk(clk),
        .enable(read_valid),
        .test_enable(test_mode),
        .gated_clk(capture_stage_clk)
    );

    clock_gate u_footprint_stage_gate (
        .clk(clk),
        .enable(capture_valid),
        .test_enable(test_mode),
        .gated_clk(footprint_stage_clk)
    );

    always @(posedge macro_stage_clk) begin
        macro_select <= request_strip;
        macro_ctx <= request_ctx;
    end

    always @(posedge read_stage_clk) begin
        read_select <= macro_select;
        read_ctx <= macro_ctx;
    end

    // strip select, decoded
    // One-hot strip per bank, in four copies of 64 data bits each, so that no select flop drives more than
    // 64 mux inputs in the stage that follows.
    reg [63:0] select_d;
    integer    bank;
    integer    copy;

    always @(*) begin
        select_d = 64'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            for (copy = 0; copy < 4; copy = copy + 1) begin
                select_d[16*copy + 4*bank + {30'd0, read_select[2*bank +: 2]}] = 1'b1;
            end
        end
    end

    always @(posedge capture_stage_clk) begin
        capture_select <= select_d;
        capture_ctx <= read_ctx;
    end

    // read capture, only in macros that were read
    // Nothing else may sit in this stage because the macro output arrives late in the cycle.
    wire [4095:0] captured;

    generate
        for (m = 0; m < 16; m = m + 1) begin : g_capture
            wire        capture_clk;
            reg [255:0] word;

            clock_gate u_gate (
                .clk(clk),
                .enable(capture_enable[m]),
                .test_enable(test_mode),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk) begin
                word <= macro_rdata[256*m +: 256];
            end

            assign captured[256*m +: 256] = word;
        end
    endgenerate

    // strip select per bank, AND-OR of the bank's own four captures
    reg [1023:0] footprint_d;
    reg [1023:0] footprint;
    integer      strip;

    always @(*) begin
        footprint_d = 1024'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            for (copy = 0; copy < 4; copy = copy + 1) begin
                for (strip = 0; strip < 4; strip = strip + 1) begin
                    footprint_d[256*bank + 64*copy +: 64] = footprint_d[256*bank + 64*copy +: 64] | ({64{capture_select[16*copy + 4*bank + strip]}} & captured[256*(4*bank + strip) + 64*copy +: 64]);
                end
            end
        end
    end

    always @(posedge footprint_stage_clk) begin
        footprint <= footprint_d;
        footprint_ctx <= capture_ctx;
    end

    assign fp_words = footprint;
    assign fp_ctx = footprint_ctx;

endmodule
