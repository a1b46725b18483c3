// ============================================================================
// overrun_check.sv : deskew FIFO overrun flags against the fill rule
// ============================================================================

// W is counted from the write port of each FIFO, and R from the first read
// of each pair, after which the pointer stands two words on. A sample is
// counted one edge before its word is written. The ring is decoded at the
// top's ports for DESKEW, SLIP and CLEAR writes and for STATUS reads, and a
// read is judged only where the rule fixes each flag over the whole age of
// the value that it returns.
module overrun_check (
    input logic            core_clk,
    input logic            core_rst_n,
    input logic            ring_clk,
    input logic            ring_rst_n,
    input logic            ring_in_valid,
    input logic [7:0]      ring_in_data,
    input logic            ring_out_valid,
    input logic [7:0]      ring_out_data,
    input logic [3:0]      write_enable,
    input logic [3:0][8:0] write_addr,
    input logic [1:0]      read_enable,
    input logic [3:0][8:0] read_addr
);

    localparam int FILL_LIMIT = 511;
    localparam int DEPTH      = 512;
    localparam int MAX_DELAY  = 509;

    // Where the pointer moves relative to the first read is not specified
    // to the cycle, so a sample this close to a first read may meet either
    // pointer.
    localparam int NEAR_READ = 3;

    // The first pair after a start is the newest one complete on both
    // branches, so at most three words of the branch that completed it last
    // stand unread, and one more may have been written by the first read.
    localparam int NEWEST_FILL = 4;

    // A delay written on the ring reaches the core's copy within about
    // 110 ns. A clear acts at the fifth or sixth core edge after word 3. A
    // pointer moved by a write, a slip or a ring reset has moved by
    // SETTLE_EDGES core edges after it, also when the clock stopped between.
    localparam real SETTLE_NS = 500.0;
    localparam int  SETTLE_EDGES = 80;
    localparam real CLEAR_NS  = 100.0;
    localparam real AGE_NS    = 2000.0;

    // ring edges from a word at ring_in to the same word at ring_out, and
    // from a ring release to the first refresh of the core values
    localparam int RING_NODES    = 5;
    localparam int REFRESH_EDGES = 20;
    localparam int RELEASE_EDGES = 5;

    localparam logic [7:0] ADDR_DESKEW0 = 8'h04;
    localparam logic [7:0] ADDR_SLIP    = 8'h0E;
    localparam logic [7:0] ADDR_CLEAR   = 8'h0F;
    localparam logic [7:0] ADDR_STATUS  = 8'h14;

    typedef struct {
        int first;
        int old_pointer;
        int new_pointer;
    } issue_t;

    typedef struct {
        int  count;
        int  count_edge;
        real time_ns;
        bit  start_known;
        int  start;
        bit  moved;
    } sample_t;

    typedef struct {
        real time_ns;
        bit  must;
    } flag_t;

    typedef struct {
        real start_ns;
        real end_ns;
    } clear_t;

    typedef struct {
        int  entry;
        real word2_ns;
        int  word2_edge;
        bit  doubtful;
        logic [7:0] high;
    } read_t;

    real period_ns = 6.666;
    int  edge_count;
    int  errors;
    int  status_reads;
    int  judged_reads;
    int  judged_set;
    int  judged_samples;
    int  flagged_samples [4];
    int  highest_clear [4];
    int  lowest_set [4];
    int  unjudged;

    // Core side
    int       writes [4];
    issue_t   issues [4][$];
    sample_t  pending [4][$];
    flag_t    flags [4][$];
    clear_t   clears [$];
    bit       started [2];
    bit       moved [2];
    int       move_edge [2];
    int       shift [4];
    int       last_read [2];
    bit       last_first [2];
    real      reset_ns = -1.0e9;
    real      release_ns = -1.0e9;

    // Ring side
    int       delay [4];
    real      delay_ns [2];
    int       ring_edge;
    int       ring_release_edge = -1000;
    bit       ring_prev_valid;
    bit       ring_wait_idle;
    bit       reset_moves [2];
    int       word;
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data_high;
    int       frame_entry;
    read_t    reads [$];

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        for (int b = 0; b < 4; b++) begin
            highest_clear[b] = -1;
            lowest_set[b]    = -1;
        end
        for (int c = 0; c < 2; c++) begin
            delay_ns[c]  = -1.0e9;
            move_edge[c] = -1000;
        end
    end

    task automatic report(string message);
        errors++;
        if (errors <= 5) begin
            $display("CHECK ERROR overrun at %0.3f ns: %s", $realtime / 1ns, message);
        end
    endtask

    function automatic int start_pointer(int b);
        int common;

        common = (delay[b & 2] > delay[b | 1]) ? delay[b & 2] : delay[b | 1];
        return common - delay[b];
    endfunction

    // Full pointer of a read address, nearest to a pointer known before
    function automatic int unwrap(int address_read, int near);
        int offset;

        offset = (address_read - near) % DEPTH;
        if (offset < 0) begin
            offset += DEPTH;
        end
        if (offset >= DEPTH / 2) begin
            offset -= DEPTH;
        end
        return near + offset;
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    always @(negedge core_rst_n) begin
        reset_ns = $realtime / 1ns;
        for (int b = 0; b < 4; b++) begin
            writes[b] = 0;
            issues[b].delete();
            pending[b].delete();
            flags[b].delete();
        end
        clears.delete();
        for (int b = 0; b < 4; b++) begin
            shift[b] = 0;
        end
        for (int c = 0; c < 2; c++) begin
            started[c]    = 1'b0;
            moved[c]      = 1'b0;
            last_read[c]  = -1000;
            last_first[c] = 1'b0;
        end
    end

    always @(posedge core_rst_n) begin
        release_ns = $realtime / 1ns;
    end

    // ========================================================================
    // Writes and first reads
    // ========================================================================

    // Returns 0 while the sample still waits for a later first read.
    function automatic bit judge(int b, sample_t sample, bit closing);
        int     c;
        int     low;
        int     high;
        bit     known;
        bit     next_seen;
        issue_t issue;

        c     = b >> 1;
        known = sample.start_known;
        low   = sample.start;
        high  = sample.start;
        next_seen = 1'b0;
        for (int i = 0; i < issues[b].size(); i++) begin
            issue = issues[b][i];
            if (issue.first < sample.count_edge - NEAR_READ) begin
                known = 1'b1;
                low   = issue.new_pointer;
                high  = issue.new_pointer;
            end else if (issue.first <= sample.count_edge + NEAR_READ) begin
                if (!known) begin
                    known = 1'b1;
                    low   = issue.old_pointer;
                    high  = issue.old_pointer;
                end
                low  = (issue.old_pointer < low) ? issue.old_pointer : low;
                high = (issue.old_pointer > high) ? issue.old_pointer : high;
                low  = (issue.new_pointer < low) ? issue.new_pointer : low;
                high = (issue.new_pointer > high) ? issue.new_pointer : high;
            end else begin
                if (sample.moved) begin
                    low  = (issue.old_pointer < low) ? issue.old_pointer : low;
                    high = (issue.old_pointer > high) ? issue.old_pointer : high;
                end
                next_seen = 1'b1;
                break;
            end
        end

        if (!closing) begin
            if (sample.moved && !next_seen) begin
                return 1'b0;
            end
            if (edge_count <= sample.count_edge + NEAR_READ) begin
                return 1'b0;
            end
        end
        if (sample.moved) begin
            low--;
            high++;
        end
        if (!known || (sample.moved && !next_seen)) begin
            unjudged++;
            flags[b].push_back('{sample.time_ns, 1'b0});
            return 1'b1;
        end

        judged_samples++;
        if (sample.count - low < FILL_LIMIT) begin
            if (sample.count - low > highest_clear[b]) begin
                highest_clear[b] = sample.count - low;
            end
        end else begin
            flags[b].push_back('{sample.time_ns, sample.count - high >= FILL_LIMIT});
            if (sample.count - high >= FILL_LIMIT) begin
                flagged_samples[b]++;
                if (lowest_set[b] < 0 || sample.count - high < lowest_set[b]) begin
                    lowest_set[b] = sample.count - high;
                end
            end
        end
        return 1'b1;
    endfunction

    // Issues that no waiting or later sample can meet are dropped, but for
    // the last of them, whose pointer stands.
    function automatic void judge_pending(int b, bit closing);
        int limit;

        while (pending[b].size() != 0 && judge(b, pending[b][0], closing)) begin
            void'(pending[b].pop_front());
        end
        limit = ((pending[b].size() != 0) ? pending[b][0].count_edge : edge_count) - NEAR_READ;
        while (issues[b].size() > 1 && issues[b][1].first < limit) begin
            void'(issues[b].pop_front());
        end
    endfunction

    always @(posedge core_clk) begin
        real    now;
        int     c;
        bit     first;
        issue_t issue;
        issue_t last;
        int     skip [2];
        int     fill [2];
        int     complete;

        now        = $realtime / 1ns;
        edge_count = edge_count + 1;
        if (core_rst_n === 1'b1) begin

            // first reads of a pair
            for (c = 0; c < 2; c++) begin
                if (read_enable[c] === 1'b1) begin
                    first = !(last_first[c] && last_read[c] == edge_count - 2);
                    if (first) begin
                        if (!started[c] && now - delay_ns[c] < SETTLE_NS) begin
                            moved[c]     = 1'b1;
                            move_edge[c] = edge_count;
                        end
                        complete = writes[2 * c] - start_pointer(2 * c);
                        if (writes[2 * c + 1] - start_pointer(2 * c + 1) < complete) begin
                            complete = writes[2 * c + 1] - start_pointer(2 * c + 1);
                        end
                        for (int b = 2 * c; b <= 2 * c + 1; b++) begin
                            issue.first = edge_count;
                            if (issues[b].size() != 0) begin
                                last              = issues[b][$];
                                issue.old_pointer = unwrap(int'(read_addr[b]), last.new_pointer);

                                // A move by a written delay or a slip is taken
                                // whole, since the address alone cannot tell a
                                // move of -509 from one of +3.
                                if (moved[c] && shift[b] != 0 && ((int'(read_addr[b]) - last.new_pointer - shift[b]) % DEPTH) == 0) begin
                                    issue.old_pointer = last.new_pointer + shift[b];
                                    shift[b]          = 0;
                                end
                                if (!moved[c] && issue.old_pointer != last.new_pointer) begin
                                    report($sformatf("branch %0d read from %0d after its pair at %0d",
                                                     b, issue.old_pointer, last.old_pointer));
                                end
                            end else begin
                                issue.old_pointer = unwrap(int'(read_addr[b]), start_pointer(b) + complete - 2);
                                skip[b & 1] = issue.old_pointer - start_pointer(b);
                                fill[b & 1] = writes[b] - issue.old_pointer;
                            end
                            issue.new_pointer = issue.old_pointer + 2;
                            issues[b].push_back(issue);
                        end
                        // pairs completed before the start are skipped
                        if (!started[c] && !moved[c] && (skip[0] != skip[1] || skip[0] < 0 || skip[0] % 2 != 0)) begin
                            report($sformatf("carrier %0d starts %0d and %0d words past C - D", c,
                                             skip[0], skip[1]));
                        end else if (!started[c] && !moved[c] && (fill[0] < fill[1] ? fill[0] : fill[1]) > NEWEST_FILL) begin
                            report($sformatf("carrier %0d starts with %0d and %0d words unread, not at its newest pair",
                                             c, fill[0], fill[1]));
                        end
                        started[c] = 1'b1;

                        // A pointer moves only at reads once the last move has
                        // settled, so later samples need no later read.
                        if (moved[c] && edge_count - move_edge[c] > SETTLE_EDGES && shift[2 * c] == 0 &&
                            shift[2 * c + 1] == 0) begin
                            moved[c] = 1'b0;
                        end
                    end
                    last_read[c]  = edge_count;
                    last_first[c] = first;
                end
            end

            // samples, counted one edge before their word is written
            for (int b = 0; b < 4; b++) begin
                if (write_enable[b] === 1'b1) begin
                    if (write_addr[b] !== 9'(writes[b] % DEPTH)) begin
                        report($sformatf("branch %0d writes word %0d as its sample %0d", b,
                                         write_addr[b], writes[b]));
                    end
                    pending[b].push_back('{writes[b], edge_count - 1, now - period_ns,
                                           now - delay_ns[b >> 1] >= SETTLE_NS, start_pointer(b),
                                           moved[b >> 1]});
                    writes[b]++;
                end
                judge_pending(b, 1'b0);
            end
        end
    end

    // ========================================================================
    // Ring frames at the top's ports
    // ========================================================================

    task automatic take_write(logic [7:0] data_low, bit doubtful);
        real    now;
        int     b;
        int     value;
        logic [15:0] data;

        now  = $realtime / 1ns;
        data = {data_high, data_low};
        if (doubtful && ((address >= ADDR_DESKEW0 && address < ADDR_DESKEW0 + 4) ||
                         address == ADDR_SLIP || (address == ADDR_CLEAR && data[0]))) begin
            report($sformatf("a write of %h meets a ring release, so its effect is not known", address));
        end
        if (address >= ADDR_DESKEW0 && address < ADDR_DESKEW0 + 4) begin
            b     = int'(address - ADDR_DESKEW0);
            value = int'(data[8:0]);
            value = (value > MAX_DELAY) ? MAX_DELAY : value;
            if (started[b >> 1]) begin
                shift[b] += delay[b] - value;
            end
            delay[b] = value;
            delay_ns[b >> 1] = now;
            if (started[b >> 1]) begin
                moved[b >> 1]     = 1'b1;
                move_edge[b >> 1] = edge_count;
            end
        end else if (address == ADDR_SLIP) begin
            for (int c = 0; c < 2; c++) begin
                if (data[c]) begin
                    moved[c]     = 1'b1;
                    move_edge[c] = edge_count;
                    if (started[c]) begin
                        shift[2 * c]++;
                        shift[2 * c + 1]++;
                    end
                end
            end
        end else if (address == ADDR_CLEAR && data[0]) begin
            clears.push_back('{now, now + CLEAR_NS});
        end
    endtask

    always @(posedge ring_clk) begin
        real now;

        now       = $realtime / 1ns;
        ring_edge = ring_edge + 1;
        // The core takes the reset delays after the release. A ring reset
        // with core_clk stopped can also issue a slip.
        for (int c = 0; c < 2; c++) begin
            if (ring_rst_n !== 1'b1 && (delay[2 * c] != 0 || delay[2 * c + 1] != 0)) begin
                reset_moves[c] = 1'b1;
            end
            if (reset_moves[c]) begin
                delay_ns[c] = now;
            end
            if ((reset_moves[c] || ring_rst_n !== 1'b1) && started[c]) begin
                moved[c]     = 1'b1;
                move_edge[c] = edge_count;
            end
            if (ring_rst_n === 1'b1) begin
                reset_moves[c] = 1'b0;
            end
        end

        // Words of a frame cut by the reset are dropped up to an idle cycle.
        if (ring_rst_n !== 1'b1) begin
            for (int b = 0; b < 4; b++) begin
                if (started[b >> 1]) begin
                    shift[b] += delay[b];
                end
                delay[b] = 0;
            end
            ring_release_edge = ring_edge;
            ring_prev_valid   = 1'b0;
            ring_wait_idle    = 1'b1;
        end else if (ring_wait_idle) begin
            ring_wait_idle  = (ring_in_valid === 1'b1);
            ring_prev_valid = 1'b0;
        end else begin
            if (ring_in_valid === 1'b1) begin
                if (!ring_prev_valid) begin
                    word        = 0;
                    frame_entry = ring_edge;
                end
                case (word)
                    0: header  = ring_in_data;
                    1: address = ring_in_data;
                    2: begin
                        data_high = ring_in_data;
                        if (header[7:6] == 2'b00 && header[2:0] == 3'd0 && address == ADDR_STATUS) begin
                            reads.push_back('{frame_entry, now, ring_edge,
                                              frame_entry <= ring_release_edge + RELEASE_EDGES, 8'h00});
                        end
                    end
                    3: begin
                        if (header[7:6] == 2'b01 && header[2:0] == 3'd0) begin
                            take_write(ring_in_data, frame_entry <= ring_release_edge + RELEASE_EDGES);
                        end
                    end
                    default: begin
                    end
                endcase
                word++;
            end
            ring_prev_valid = (ring_in_valid === 1'b1);
        end
    end

    // ========================================================================
    // STATUS reads
    // ========================================================================

    // Whether a flag set at this time is certainly cleared before another
    // time
    function automatic bit cleared_between(real set_ns, real until_ns);
        for (int i = 0; i < clears.size(); i++) begin
            if (clears[i].start_ns > set_ns + period_ns && clears[i].end_ns < until_ns) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit clear_meets(real set_ns, real until_ns);
        for (int i = 0; i < clears.size(); i++) begin
            if (clears[i].end_ns >= set_ns - period_ns && clears[i].start_ns <= until_ns) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic judge_read(read_t read, logic [15:0] value);
        real oldest;
        bit  must;
        bit  could;
        bit  any;

        status_reads++;
        oldest = read.word2_ns - AGE_NS;
        if (read.doubtful || read.word2_edge < ring_release_edge + REFRESH_EDGES ||
            reset_ns > oldest - 1000.0 || release_ns > oldest - 1000.0 || core_rst_n !== 1'b1) begin
            return;
        end
        any = 1'b0;
        for (int b = 0; b < 4; b++) begin
            must  = 1'b0;
            could = 1'b0;
            for (int i = 0; i < flags[b].size(); i++) begin
                if (flags[b][i].time_ns <= read.word2_ns &&
                    !cleared_between(flags[b][i].time_ns, oldest)) begin
                    could = 1'b1;
                end
                if (flags[b][i].must && flags[b][i].time_ns < oldest &&
                    !clear_meets(flags[b][i].time_ns, read.word2_ns)) begin
                    must = 1'b1;
                end
            end
            for (int i = 0; i < pending[b].size(); i++) begin
                if (pending[b][i].time_ns <= read.word2_ns) begin
                    could = 1'b1;
                end
            end
            if (must && value[10 + b] !== 1'b1) begin
                report($sformatf("STATUS read at %0.3f ns shows no overrun of branch %0d, %s %0d or more",
                                 read.word2_ns, b, "set by a sample at a fill of", FILL_LIMIT));
            end
            if (!could && value[10 + b] !== 1'b0) begin
                report($sformatf("STATUS read at %0.3f ns shows an overrun of branch %0d, %s %0d or more set",
                                 read.word2_ns, b, "which no sample at a fill of", FILL_LIMIT));
            end
            if (must || !could) begin
                any = 1'b1;
                judged_set += int'(must);
            end
        end
        judged_reads += int'(any);
    endtask

    always @(negedge ring_clk) begin
        while (reads.size() != 0 && ring_edge >= reads[0].entry + RING_NODES + 3) begin
            void'(reads.pop_front());
        end
        if (reads.size() != 0 && ring_rst_n === 1'b1) begin
            if (ring_edge == reads[0].entry + RING_NODES + 1) begin
                reads[0].high = ring_out_data;
            end else if (ring_edge == reads[0].entry + RING_NODES + 2) begin
                if (ring_out_valid === 1'b1) begin
                    judge_read(reads[0], {reads[0].high, ring_out_data});
                end
                void'(reads.pop_front());
            end
        end
    end

    final begin
        for (int b = 0; b < 4; b++) begin
            judge_pending(b, 1'b1);
            $display("CHECK overrun %m: branch %0d, %0d samples at a fill of %0d or more %s %0d), %s %0d",
                     b, flagged_samples[b], FILL_LIMIT, "(lowest", lowest_set[b],
                     "highest below it", highest_clear[b]);
        end
        $display("CHECK overrun %m: %0d of %0d STATUS reads judged, %0d flags expected set, %s",
                 judged_reads, status_reads, judged_set,
                 $sformatf("%0d samples judged, %0d unjudged, %0d errors", judged_samples, unjudged, errors));
        if (errors != 0) begin
            $display("CHECK FAIL overrun");
        end else if (judged_samples != 0 && (judged_reads != 0 || status_reads == 0)) begin
            $display("CHECK PASS overrun");
        end
    end

endmodule

bind diveq_top overrun_check u_overrun_check (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .write_enable   ({u_fifo3.write_enable, u_fifo2.write_enable, u_fifo1.write_enable,
                      u_fifo0.write_enable}),
    .write_addr     ({u_fifo3.write_addr, u_fifo2.write_addr, u_fifo1.write_addr,
                      u_fifo0.write_addr}),
    .read_enable    ({u_fifo2.read_enable, u_fifo0.read_enable}),
    .read_addr      ({u_fifo3.read_addr, u_fifo2.read_addr, u_fifo1.read_addr,
                      u_fifo0.read_addr})
);
