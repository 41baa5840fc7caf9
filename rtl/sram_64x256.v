// History window macro, 64 words of one quad
module sram_64x256 (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    // The macro clock is gated by ce, because the macro's clock pin draws energy on every edge, even with ce low.
    wire macro_clk;

    clock_gate u_gate (
        .clk(clk),
        .enable(ce),
        .test_enable(test_mode),
        .gated_clk(macro_clk)
    );

    fakeram7_64x256 u_macro (
        .clk(macro_clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
