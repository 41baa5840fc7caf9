// Writeback ring of 512 quad positions and the history drain.
// Stage 13 writes each quad's depth/age word, and its color word when a pixel
// was reused, into the bank of the position's parity. The drain reads positions
// in order behind the writes, slips a cycle when the filter has the bank, and
// holds each quad in the output queue until the shaded return for its pixels of
// age 0 is at the head of the return buffer. A read is issued only against a
// free queue credit, so a late return stalls the reads and never drops a quad.
module writeback (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         wb_valid,
    input  wire [127:0] wb_depth_age,
    input  wire [127:0] wb_color,
    input  wire         wb_any_reused,

    input  wire         shade_valid,
    input  wire [127:0] shade_data,
    output reg          shade_ready_q,

    output reg          drain_valid_q,
    output reg  [255:0] drain_data,
    output reg          drain_last,
    input  wire         drain_ready,

    output wire [11:0]  drain_reads,
    output reg          drained
);

    localparam ENTRY_WIDTH = 262;

    genvar b;
    genvar i;
    genvar k;

    // ring positions
    reg  [9:0]  write_count;
    reg  [11:0] read_count;
    reg  [2:0]  outstanding;

    wire        write_bank = write_count[0];
    wire        read_bank = read_count[0];
    wire        read_wanted = (write_count != read_count[9:0]);
    wire        bank_conflict = wb_valid & (write_bank == read_bank);
    wire        merge_accept;
    wire        read_issue = read_wanted & ~bank_conflict & ((outstanding != 3'd4) | merge_accept);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_count <= 10'd0;
        end else if (wb_valid) begin
            write_count <= write_count + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_count <= 12'd0;
        end else if (read_issue) begin
            read_count <= read_count + 12'd1;
        end
    end

    assign drain_reads = read_count;

    // Admission keeps every write off a position that still waits for the drain.
    wire [9:0] unread = write_count - read_count[9:0];

    always @(posedge clk) begin
        if (rst_n && wb_valid) begin
            assert (unread != 10'd512);
        end
    end

    // shared write data
    reg  [127:0] depth_wdata;
    reg  [127:0] color_wdata;
    wire         depth_wdata_clk;
    wire         color_wdata_clk;

    clock_gate u_depth_wdata_gate (
        .clk(clk),
        .enable(wb_valid),
        .test_enable(test_mode),
        .gated_clk(depth_wdata_clk)
    );

    clock_gate u_color_wdata_gate (
        .clk(clk),
        .enable(wb_valid & wb_any_reused),
        .test_enable(test_mode),
        .gated_clk(color_wdata_clk)
    );

    always @(posedge depth_wdata_clk) begin
        depth_wdata <= wb_depth_age;
    end

    always @(posedge color_wdata_clk) begin
        color_wdata <= wb_color;
    end

    // macro input registers
    wire [1:0] write_here = {wb_valid & write_bank, wb_valid & ~write_bank};
    wire [1:0] read_here = {read_issue & read_bank, read_issue & ~read_bank};

    reg  [1:0] depth_ce;
    reg  [1:0] depth_we;
    reg  [1:0] color_ce;
    reg  [1:0] color_we;
    reg  [7:0] address0;
    reg  [7:0] address1;

    always @(posedge clk) begin
        if (!rst_n) begin
            depth_ce <= 2'b00;
            depth_we <= 2'b00;
            color_ce <= 2'b00;
            color_we <= 2'b00;
        end else begin
            depth_ce <= write_here | read_here;
            depth_we <= write_here;
            color_ce <= (write_here & {2{wb_any_reused}}) | read_here;
            color_we <= write_here & {2{wb_any_reused}};
        end
    end

    always @(posedge clk) begin
        if (write_here[0]) begin
            address0 <= write_count[8:1];
        end else if (read_here[0]) begin
            address0 <= read_count[8:1];
        end
    end

    always @(posedge clk) begin
        if (write_here[1]) begin
            address1 <= write_count[8:1];
        end else if (read_here[1]) begin
            address1 <= read_count[8:1];
        end
    end

    // macros
    wire [255:0] depth_rdata;
    wire [255:0] color_rdata;

    sram_256x128 u_depth0 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(depth_ce[0]),
        .we(depth_we[0]),
        .addr(address0),
        .wdata(depth_wdata),
        .rdata(depth_rdata[127:0])
    );

    sram_256x128 u_depth1 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(depth_ce[1]),
        .we(depth_we[1]),
        .addr(address1),
        .wdata(depth_wdata),
        .rdata(depth_rdata[255:128])
    );

    sram_256x128 u_color0 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(color_ce[0]),
        .we(color_we[0]),
        .addr(address0),
        .wdata(color_wdata),
        .rdata(color_rdata[127:0])
    );

    sram_256x128 u_color1 (
        .clk(clk),
        .test_mode(test_mode),
        .ce(color_ce[1]),
        .we(color_we[1]),
        .addr(address1),
        .wdata(color_wdata),
        .rdata(color_rdata[255:128])
    );

    // read pipeline flags
    reg issued_valid;
    reg issued_bank;
    reg issued_last;
    reg macro_valid;
    reg macro_bank;
    reg macro_last;
    reg capture_valid;
    reg capture_bank;
    reg capture_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            macro_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            issued_valid <= read_issue;
            macro_valid <= issued_valid;
            capture_valid <= macro_valid;
        end
    end

    always @(posedge clk) begin
        issued_bank <= read_bank;
        issued_last <= (read_count[6:0] == 7'd127);
        macro_bank <= issued_bank;
        macro_last <= issued_last;
        capture_bank <= macro_bank;
        capture_last <= macro_last;
    end

    // Each macro output goes straight into its own capture register, because the
    // macro's clock-to-output already takes about 240 ps of the cycle.
    wire [255:0] depth_capture;
    wire [255:0] color_capture;

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_capture
            wire       capture_clk;
            reg [127:0] depth_word;
            reg [127:0] color_word;

            clock_gate u_capture_gate (
                .clk(clk),
                .enable(macro_valid & (macro_bank == b)),
                .test_enable(test_mode),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk) begin
                depth_word <= depth_rdata[128*b+127:128*b];
                color_word <= color_rdata[128*b+127:128*b];
            end

            assign depth_capture[128*b+127:128*b] = depth_word;
            assign color_capture[128*b+127:128*b] = color_word;
        end
    endgenerate

    wire [127:0] captured_depth = capture_bank ? depth_capture[255:128] : depth_capture[127:0];
    wire [127:0] captured_color = capture_bank ? color_capture[255:128] : color_capture[127:0];
    wire [3:0]   captured_shaded;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_captured_age
            assign captured_shaded[k] = (captured_depth[32*k+31:32*k+24] == 8'd0);
        end
    endgenerate

    wire                   captured_any = |captured_shaded;
    wire [ENTRY_WIDTH-1:0] captured_entry = {captured_any, capture_last, captured_shaded, captured_color, captured_depth};

    // output queue, one-hot pointers
    reg  [2:0]  queue_count;
    reg  [3:0]  queue_head;
    reg  [3:0]  queue_tail;
    wire [4*ENTRY_WIDTH-1:0] queue_entries;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_queue
            wire                  entry_clk;
            reg [ENTRY_WIDTH-1:0] entry;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(capture_valid & queue_tail[i]),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= captured_entry;
            end

            assign queue_entries[ENTRY_WIDTH*i+ENTRY_WIDTH-1:ENTRY_WIDTH*i] = entry;
        end
    endgenerate

    reg [ENTRY_WIDTH-1:0] head_entry;
    integer               entry_index;

    always @(*) begin
        head_entry = {ENTRY_WIDTH{1'b0}};
        for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin
            head_entry = head_entry | (queue_entries[ENTRY_WIDTH*entry_index +: ENTRY_WIDTH] & {ENTRY_WIDTH{queue_head[entry_index]}});
        end
    end

    wire [127:0] head_depth = head_entry[127:0];
    wire [127:0] head_color = head_entry[255:128];
    wire         head_last = head_entry[260];
    wire         queue_valid = (queue_count != 3'd0);

    // Returns enter at the west edge and the buffer sits beside the macros in the
    // east, so the data crosses in two register stages and the ready is made from
    // credits in the west. A credit is taken with each return and comes back two
    // register stages after the buffer frees its entry.
    localparam RETURN_DEPTH = 8;

    // port register
    wire         shade_take = shade_valid & shade_ready_q;
    reg          port_valid;
    reg  [127:0] port_data;
    wire         port_clk;

    clock_gate u_port_gate (
        .clk(clk),
        .enable(shade_ready_q),
        .test_enable(test_mode),
        .gated_clk(port_clk)
    );

    always @(posedge port_clk) begin
        port_data <= shade_data;
    end

    // transport register
    reg          transport_valid;
    reg  [127:0] transport_data;
    wire         transport_clk;

    clock_gate u_transport_gate (
        .clk(clk),
        .enable(port_valid),
        .test_enable(test_mode),
        .gated_clk(transport_clk)
    );

    always @(posedge transport_clk) begin
        transport_data <= port_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            transport_valid <= 1'b0;
        end else begin
            port_valid <= shade_take;
            transport_valid <= port_valid;
        end
    end

    // return buffer, one-hot pointers
    reg  [3:0]   return_count;
    reg  [7:0]   return_head;
    reg  [7:0]   return_tail;
    wire [1023:0] return_entries;
    wire         return_push = transport_valid;

    generate
        for (i = 0; i < RETURN_DEPTH; i = i + 1) begin : g_return
            wire        entry_clk;
            reg [127:0] entry;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(return_push & return_tail[i]),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= transport_data;
            end

            assign return_entries[128*i+127:128*i] = entry;
        end
    endgenerate

    reg [127:0] return_color;
    integer     return_index;

    always @(*) begin
        return_color = 128'd0;
        for (return_index = 0; return_index < RETURN_DEPTH; return_index = return_index + 1) begin
            return_color = return_color | (return_entries[128*return_index +: 128] & {128{return_head[return_index]}});
        end
    end

    // merge of the queue head with the oldest return
    reg          skid_valid;
    reg  [3:0]   head_shaded;
    reg          head_any;
    reg          return_any;
    wire         merge_ready = queue_valid & (~head_any | return_any);

    assign merge_accept = merge_ready & ~skid_valid;

    wire         return_pop = merge_accept & head_any;
    wire [255:0] merged;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_merge
            assign merged[64*k+31:64*k] = head_shaded[k] ? return_color[32*k+31:32*k] : head_color[32*k+31:32*k];
            assign merged[64*k+63:64*k+32] = head_depth[32*k+31:32*k];
        end
    endgenerate

    // The shaded flags of the head and their OR are kept in their own registers,
    // because they select 128 color bits and start the merge decision.
    wire [3:0] next_head = merge_accept ? {queue_head[2:0], queue_head[3]} : queue_head;
    wire       next_head_arrives = capture_valid & |(queue_tail & next_head);
    reg  [3:0] next_head_shaded;
    reg        next_head_any;

    always @(*) begin
        next_head_shaded = 4'd0;
        next_head_any = 1'b0;
        for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin
            next_head_shaded = next_head_shaded | (queue_entries[ENTRY_WIDTH*entry_index+256 +: 4] & {4{next_head[entry_index]}});
            next_head_any = next_head_any | (queue_entries[ENTRY_WIDTH*entry_index+261] & next_head[entry_index]);
        end
    end

    always @(posedge clk) begin
        head_shaded <= next_head_arrives ? captured_shaded : next_head_shaded;
        head_any <= next_head_arrives ? captured_any : next_head_any;
    end

    always @(posedge clk) begin
        if (rst_n && queue_valid) begin
            assert (head_any == |head_shaded);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            queue_head <= 4'b0001;
            queue_tail <= 4'b0001;
        end else begin
            queue_count <= queue_count + {2'd0, capture_valid} - {2'd0, merge_accept};
            queue_head <= next_head;
            if (capture_valid) begin
                queue_tail <= {queue_tail[2:0], queue_tail[3]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(capture_valid && !merge_accept && queue_count == 3'd4));
        end
    end

    // A read takes a credit that comes back when its quad leaves the queue, so
    // every quad between the macro and the queue has an entry to land in.
    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding + {2'd0, read_issue} - {2'd0, merge_accept};
        end
    end

    wire [3:0] return_count_next = return_count + {3'd0, return_push} - {3'd0, return_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            return_count <= 4'd0;
            return_any <= 1'b0;
            return_head <= 8'b00000001;
            return_tail <= 8'b00000001;
        end else begin
            return_count <= return_count_next;
            return_any <= (return_count_next != 4'd0);
            if (return_push) begin
                return_tail <= {return_tail[6:0], return_tail[7]};
            end
            if (return_pop) begin
                return_head <= {return_head[6:0], return_head[7]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(return_push && !return_pop && return_count == RETURN_DEPTH));
            assert (return_any == (return_count != 4'd0));
        end
    end

    // credits at the port
    reg  [3:0] credits;
    reg        free_east;
    reg        free_middle;
    wire [3:0] credits_next = credits + {3'd0, free_middle} - {3'd0, shade_take};

    always @(posedge clk) begin
        if (!rst_n) begin
            free_east <= 1'b0;
            free_middle <= 1'b0;
            credits <= RETURN_DEPTH;
            shade_ready_q <= 1'b0;
        end else begin
            free_east <= return_pop;
            free_middle <= free_east;
            credits <= credits_next;
            shade_ready_q <= (credits_next != 4'd0);
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (credits + {3'd0, port_valid} + {3'd0, transport_valid} + return_count + {3'd0, free_east} + {3'd0, free_middle} == RETURN_DEPTH);
        end
    end

    // Output register with a skid register behind it. The merge only looks at
    // whether the skid is empty, so drain_ready reaches no more than the two
    // load enables and the two valid flags.
    reg  [255:0] skid_data;
    reg          skid_last;
    wire         output_free = ~drain_valid_q | drain_ready;
    wire         output_load = output_free & (skid_valid | merge_accept);
    wire         skid_load = merge_accept & ~output_free;
    wire         output_clk;
    wire         skid_clk;

    clock_gate u_output_gate (
        .clk(clk),
        .enable(output_load),
        .test_enable(test_mode),
        .gated_clk(output_clk)
    );

    clock_gate u_skid_gate (
        .clk(clk),
        .enable(skid_load),
        .test_enable(test_mode),
        .gated_clk(skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= merged;
        skid_last <= head_last;
    end

    always @(posedge output_clk) begin
        drain_data <= skid_select ? skid_data : merged;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_last <= 1'b0;
        end else if (output_load) begin
            drain_last <= skid_valid ? skid_last : head_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_valid_q <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            drain_valid_q <= (drain_valid_q & ~drain_ready) | skid_valid | merge_accept;
            skid_valid <= (skid_valid | merge_accept) & ~output_free;
        end
    end

    // A copy of skid_valid without reset drives the 256 data selects, so their
    // buffer tree stays off the merge and read-issue path. Its missing reset
    // keeps synthesis from merging it with skid_valid.
    reg skid_select;

    always @(posedge clk) begin
        skid_select <= (skid_valid | merge_accept) & ~output_free;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (skid_select == skid_valid);
        end
    end

    // drained flag
    always @(posedge clk) begin
        if (!rst_n) begin
            drained <= 1'b1;
        end else begin
            drained <= ~read_wanted & (outstanding == 3'd0) & ~drain_valid_q & ~skid_valid & ~wb_valid;
        end
    end

endmodule
