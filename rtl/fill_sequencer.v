// History fill buffer and write scheduling.
// Fill beats are registered at the port, then moved into a 16-entry buffer, each into the lowest-numbered
// free entry, and wait there until their strip is not being read. read_busy names the strips of the read
// three edges ahead, so each cycle we register the lowest-numbered waiting beat of each row parity whose
// strip that read leaves free, load its data into the write transport register at the next edge, and the
// history window loads it with the read's macro inputs at the edge after. rows_written moves past a row
// once all 16 of its beats are written, while fill_ready keeps new beats out of ring rows that reads may
// still reach.
module fill_sequencer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    // fill port
    input  wire          fill_valid,
    input  wire [511:0]  fill_data,
    output reg           fill_ready_q,

    // window reads and ring state
    input  wire [7:0]    read_busy,
    input  wire [11:0]   rows_released,
    output reg  [11:0]   rows_written,

    // writes for the macro input registers
    output reg  [1:0]    wr_valid,
    output wire [3:0]    wr_strip,
    output wire [11:0]   wr_addr,
    output wire [1023:0] wr_data
);

    localparam ENTRIES = 16;

    // local copies of the reset
    // The buffer state takes the reset a cycle after the rest of the block, from registers of its own, one
    // for each group below, so that the block's reset tree does not meet the write choice. fill_ready stays
    // low meanwhile.
    reg [3:0] reset_n;

    always @(posedge clk) begin
        reset_n <= {4{rst_n}};
    end

    integer i;
    genvar e;

    // arrival position, rows mod 128
    reg  [6:0]  next_row;
    reg  [6:0]  next_row_plus;
    reg  [3:0]  next_pair;
    wire        accept = fill_valid & fill_ready_q;

    // port register
    // fill_data drives only this register, which is loaded whenever a beat could be taken, to keep fill_valid
    // off the gate enable. The beat moves into the buffer at the next edge.
    reg          beat_valid;
    reg  [4:0]   beat_ring_row;
    reg  [3:0]   beat_pair;
    reg  [511:0] beat_data;
    wire         beat_clk;

    clock_gate u_beat_gate (
        .clk(clk),
        .enable(fill_ready_q),
        .test_enable(test_mode),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_ring_row <= next_row[4:0];
        beat_pair <= next_pair;
        beat_data <= fill_data;
    end

    always @(posedge clk) begin
        if (!reset_n[0]) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    // buffer entries
    reg  [ENTRIES-1:0]     entry_valid_even;
    reg  [ENTRIES-1:0]     entry_valid_odd;
    wire [ENTRIES-1:0]     entry_valid = entry_valid_even | entry_valid_odd;
    reg  [ENTRIES-1:0]     entry_arrived;
    reg  [7:0]             arrived_class;
    wire [ENTRIES-1:0]     entry_taken = entry_valid | entry_arrived;
    wire [5*ENTRIES-1:0]   entry_ring_row;
    wire [4*ENTRIES-1:0]   entry_pair;
    wire [512*ENTRIES-1:0] entry_data;

    // class of the registered beat, one-hot: strip + 4 row parity, where the strip is the band of its ring row
    wire [7:0] beat_class = 8'd1 << {beat_ring_row[0], beat_ring_row[4:3]};

    // valid entries of each class, kept apart for the write choice
    reg  [8*ENTRIES-1:0]   class_valid;

    // lowest free entry
    reg  [ENTRIES-1:0] lowest_free;
    reg                found_free;

    always @(*) begin
        lowest_free = {ENTRIES{1'b0}};
        found_free = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!entry_taken[i] && !found_free) begin
                lowest_free[i] = 1'b1;
                found_free = 1'b1;
            end
        end
    end

    // A beat is marked in entry_arrived at the edge that loads it, and joins the waiting entries one edge
    // later, which keeps the entry loads off the write choice.
    wire [ENTRIES-1:0] entry_load = {ENTRIES{beat_valid}} & lowest_free;

    always @(posedge clk) begin
        if (!reset_n[0]) begin
            entry_arrived <= {ENTRIES{1'b0}};
        end else begin
            entry_arrived <= entry_load;
        end
    end

    always @(posedge clk) begin
        arrived_class <= beat_class;
    end

    // fill_ready leaves room for every beat taken
    always @(posedge clk) begin
        if (reset_n[0] && beat_valid) begin
            assert (found_free) else $error("fill beat taken with no free buffer entry");
        end
    end

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire entry_clk;

            clock_gate u_gate (
                .clk(clk),
                .enable(entry_load[e]),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            reg [4:0]   ring_row;
            reg [3:0]   pair;
            reg [511:0] data;

            always @(posedge entry_clk) begin
                ring_row <= beat_ring_row;
                pair <= beat_pair;
                data <= beat_data;
            end

            assign entry_ring_row[5*e +: 5] = ring_row;
            assign entry_pair[4*e +: 4] = pair;
            assign entry_data[512*e +: 512] = data;
        end
    endgenerate

    // write choice per row parity
    // For each class, the entries below each entry are found from registers alone, so that read_busy only
    // masks them per strip: an entry wins when it waits and every strip with an entry below it is busy.
    reg [ENTRIES-1:0]   grant_even;
    reg [ENTRIES-1:0]   grant_odd;
    reg [ENTRIES-1:0]   waiting_even;
    reg [ENTRIES-1:0]   waiting_odd;
    reg [ENTRIES-1:0]   first_even;
    reg [ENTRIES-1:0]   first_odd;
    reg [8*ENTRIES-1:0] class_below;
    integer             s;

    // entries below, in groups of four: the groups wholly below, and the entries below within the group
    function [ENTRIES-1:0] entries_below;
        input [ENTRIES-1:0] entries;
        reg   [3:0]         group_any;
        integer             entry;
        begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                group_any[entry] = |entries[4*entry +: 4];
            end
            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
                entries_below[entry] = |(group_any & ((4'd1 << (entry / 4)) - 4'd1)) | |(entries[4*(entry/4) +: 4] & ((4'd1 << (entry % 4)) - 4'd1));
            end
        end
    endfunction

    always @(*) begin
        waiting_even = {ENTRIES{1'b0}};
        waiting_odd = {ENTRIES{1'b0}};
        first_even = {ENTRIES{1'b1}};
        first_odd = {ENTRIES{1'b1}};
        for (s = 0; s < 8; s = s + 1) begin
            class_below[ENTRIES*s +: ENTRIES] = entries_below(class_valid[ENTRIES*s +: ENTRIES]);
        end
        for (s = 0; s < 4; s = s + 1) begin
            waiting_even = waiting_even | (class_valid[ENTRIES*s +: ENTRIES] & {ENTRIES{!read_busy[s]}});
            waiting_odd = waiting_odd | (class_valid[ENTRIES*(4+s) +: ENTRIES] & {ENTRIES{!read_busy[4+s]}});
            first_even = first_even & (~class_below[ENTRIES*s +: ENTRIES] | {ENTRIES{read_busy[s]}});
            first_odd = first_odd & (~class_below[ENTRIES*(4+s) +: ENTRIES] | {ENTRIES{read_busy[4+s]}});
        end
        grant_even = waiting_even & first_even;
        grant_odd = waiting_odd & first_odd;
    end

    // registered choice
    // A granted entry leaves the buffer at this edge, but its place and data stay until a new beat is loaded
    // into it, which is one edge later at the earliest, when the write transport register takes them. The
    // place has its own copy of the one-hot select, because the data select drives 512 bits.
    reg [1:0]         chosen;
    reg [ENTRIES-1:0] select_even;
    reg [ENTRIES-1:0] select_odd;
    reg [ENTRIES-1:0] place_even;
    reg [ENTRIES-1:0] place_odd;

    always @(posedge clk) begin
        if (!reset_n[0]) begin
            chosen <= 2'd0;
            select_even <= {ENTRIES{1'b0}};
            select_odd <= {ENTRIES{1'b0}};
            place_even <= {ENTRIES{1'b0}};
            place_odd <= {ENTRIES{1'b0}};
        end else begin
            chosen <= {|waiting_odd, |waiting_even};
            select_even <= grant_even;
            select_odd <= grant_odd;
            place_even <= grant_even;
            place_odd <= grant_odd;
        end
    end

    // place and data of the chosen entries
    // Place is {ring row, pair}. The strip is the band, ring row[4:3], and the address is {ring row[2:1], pair}.
    reg [8:0]   even_place;
    reg [8:0]   odd_place;
    reg [511:0] even_data;
    reg [511:0] odd_data;

    always @(*) begin
        even_place = 9'd0;
        odd_place = 9'd0;
        even_data = 512'd0;
        odd_data = 512'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            even_place = even_place | ({9{place_even[i]}} & {entry_ring_row[5*i +: 5], entry_pair[4*i +: 4]});
            odd_place = odd_place | ({9{place_odd[i]}} & {entry_ring_row[5*i +: 5], entry_pair[4*i +: 4]});
            even_data = even_data | ({512{select_even[i]}} & entry_data[512*i +: 512]);
            odd_data = odd_data | ({512{select_odd[i]}} & entry_data[512*i +: 512]);
        end
    end

    // write transport register, one per row parity
    // The chosen beat is registered here, beside the buffer, so that the trip to the bank write-data
    // registers in the channels has a cycle of its own.
    reg  [1:0]   even_strip;
    reg  [5:0]   even_addr;
    reg  [511:0] even_word;
    reg  [1:0]   odd_strip;
    reg  [5:0]   odd_addr;
    reg  [511:0] odd_word;
    wire         even_transport_clk;
    wire         odd_transport_clk;

    clock_gate u_even_transport_gate (
        .clk(clk),
        .enable(chosen[0]),
        .test_enable(test_mode),
        .gated_clk(even_transport_clk)
    );

    clock_gate u_odd_transport_gate (
        .clk(clk),
        .enable(chosen[1]),
        .test_enable(test_mode),
        .gated_clk(odd_transport_clk)
    );

    always @(posedge even_transport_clk) begin
        even_strip <= even_place[8:7];
        even_addr <= {even_place[6:5], even_place[3:0]};
        even_word <= even_data;
    end

    always @(posedge odd_transport_clk) begin
        odd_strip <= odd_place[8:7];
        odd_addr <= {odd_place[6:5], odd_place[3:0]};
        odd_word <= odd_data;
    end

    assign wr_strip = {odd_strip, even_strip};
    assign wr_addr = {odd_addr, even_addr};
    assign wr_data = {odd_word, even_word};

    always @(posedge clk) begin
        if (!reset_n[0]) begin
            wr_valid <= 2'd0;
        end else begin
            wr_valid <= chosen;
        end
    end

    // entry state, by row parity
    integer c;

    always @(posedge clk) begin
        if (!reset_n[1]) begin
            entry_valid_even <= {ENTRIES{1'b0}};
            entry_valid_odd <= {ENTRIES{1'b0}};
            class_valid <= {8*ENTRIES{1'b0}};
        end else begin
            entry_valid_even <= (entry_valid_even & ~grant_even) | (entry_arrived & {ENTRIES{|arrived_class[3:0]}});
            entry_valid_odd <= (entry_valid_odd & ~grant_odd) | (entry_arrived & {ENTRIES{|arrived_class[7:4]}});
            for (c = 0; c < 8; c = c + 1) begin
                class_valid[ENTRIES*c +: ENTRIES] <= (class_valid[ENTRIES*c +: ENTRIES] & ~((c < 4) ? grant_even : grant_odd)) | (entry_arrived & {ENTRIES{arrived_class[c]}});
            end
        end
    end

    // arrival counters
    // next_row_after follows next_row_plus + 1 a cycle late, which is always in time, because rows are
    // 16 beats apart.
    reg [6:0] next_row_after;

    always @(posedge clk) begin
        if (!reset_n[2]) begin
            next_row_after <= 7'd2;
        end else begin
            next_row_after <= next_row_plus + 7'd1;
        end
    end

    // The row after the current one is kept in a register of its own, and the counters have their own clock
    // gate, so that fill_valid reaches only the gate enable.
    wire arrival_clk;

    clock_gate u_arrival_gate (
        .clk(clk),
        .enable(accept | !reset_n[2]),
        .test_enable(test_mode),
        .gated_clk(arrival_clk)
    );

    always @(posedge arrival_clk) begin
        if (!reset_n[2]) begin
            next_row <= 7'd0;
            next_row_plus <= 7'd1;
            next_pair <= 4'd0;
        end else begin
            next_pair <= next_pair + 4'd1;
            if (next_pair == 4'd15) begin
                next_row <= next_row_plus;
                next_row_plus <= next_row_after;
            end
        end
    end

    // written beats per row, by row mod 8
    // A beat counts as written at the edge that loads it into the macro input registers. Each row keeps a
    // 16-bit thermometer of its beats, which shifts instead of adding, and even beats only reach even rows,
    // odd beats odd rows. rows_written + 1 and the low bits of rows_written + 8 are kept in registers, so that
    // advance only selects.
    reg  [11:0] rows_written_plus;
    reg  [4:0]  written_limit;
    reg  [15:0] written_count [0:7];
    reg  [15:0] written_next [0:7];
    reg  [7:0]  row_full;
    reg  [7:0]  beat_written;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            beat_written[i] = wr_valid[i % 2] & (wr_addr[6*(i%2) + 4 +: 2] == i[2:1]);
            row_full[i] = written_count[i][15];
        end
    end

    wire advance = row_full[rows_written[2:0]];

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            written_next[i] = written_count[i];
            if (advance && rows_written[2:0] == i[2:0]) begin
                written_next[i] = 16'd0;
            end
            if (beat_written[i]) begin
                written_next[i] = {written_next[i][14:0], 1'b1};
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n[3]) begin
            for (i = 0; i < 8; i = i + 1) begin
                written_count[i] <= 16'd0;
            end
            rows_written <= 12'd0;
            rows_written_plus <= 12'd1;
            written_limit <= 5'd8;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                written_count[i] <= written_next[i];
            end
            if (advance) begin
                rows_written <= rows_written_plus;
                rows_written_plus <= rows_written + 12'd2;
                written_limit <= rows_written[4:0] + 5'd9;
            end
        end
    end

    // at least one, two and three free entries, by groups of four
    function [2:0] count_two;
        input [2:0] low;
        input [2:0] high;
        begin
            count_two[0] = low[0] | high[0];
            count_two[1] = low[1] | high[1] | (low[0] & high[0]);
            count_two[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
        end
    endfunction

    function [2:0] count_four;
        input [3:0] bits;
        begin
            count_four = count_two(count_two({2'd0, bits[0]}, {2'd0, bits[1]}), count_two({2'd0, bits[2]}, {2'd0, bits[3]}));
        end
    endfunction

    function [2:0] free_entries;
        input [ENTRIES-1:0] entries;
        begin
            free_entries = count_two(count_two(count_four(entries[3:0]), count_four(entries[7:4])), count_two(count_four(entries[11:8]), count_four(entries[15:12])));
        end
    endfunction

    // ready for the next beat
    // A beat may enter only when its ring row has been released, its row is within eight of rows_written, so
    // that the per-row counters never hold two rows at once, and an entry will be free for it. The next
    // beat's row is never more than 32 rows past rows_released nor 8 past rows_written, so each bound is an
    // equality with a limit kept in a register. A beat taken at the next edge reaches the buffer an edge
    // later, behind the beat in the port register and the one taken at this edge, so up to three entries
    // must be free now. Entries leaving in this cycle count as full, to keep the write choice off this path.
    wire [6:0] release_limit = {rows_released[6:5] + 2'd1, rows_released[4:0]};
    wire       release_full = (next_row == release_limit);
    wire       release_following_full = (next_row_plus == release_limit);
    wire       written_full = (next_row[4:0] == written_limit);
    wire       written_following_full = (next_row_plus[4:0] == written_limit);

    wire row_open = !release_full & !written_full;
    wire following_row_open = row_open & !release_following_full & !written_following_full;
    wire [2:0] free = free_entries(~entry_taken);
    wire open_idle = row_open & (beat_valid ? free[1] : free[0]);
    wire open_taken = ((next_pair == 4'd15) ? following_row_open : row_open) & (beat_valid ? free[2] : free[1]);

    always @(posedge clk) begin
        if (!reset_n[2]) begin
            fill_ready_q <= 1'b0;
        end else begin
            fill_ready_q <= accept ? open_taken : open_idle;
        end
    end

endmodule
