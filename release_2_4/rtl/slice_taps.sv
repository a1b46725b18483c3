// ============================================================================
// slice_taps.sv : tap banks, update writes, snapshots and readback
// ============================================================================

module slice_taps #(
    parameter int MACS      = 3,
    parameter int STEPS     = 18 / MACS,
    parameter int STEP_BITS = $clog2(STEPS)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [STEP_BITS-1:0] step,
    input  logic                 update_start,
    input  logic                 swap_request,
    input  logic [MACS*24-1:0]   update_taps,

    input  logic                 snap_command,
    input  logic [3:0]           snap_slot,
    input  logic [3:0]           snap_seq,
    input  logic                 tap_command,
    input  logic [3:0]           tap_slot,
    input  logic [4:0]           tap_index,
    input  logic [3:0]           tap_seq,

    output logic [MACS*24-1:0]   tap_stream,
    output logic [23:0]          tap_value,
    output logic [3:0]           tap_value_seq,
    output logic [7:0]           snap_bank,
    output logic [7:0]           snap_valid,
    output logic [3:0]           snap_done_seq
);

    localparam int SET_WORDS   = (MACS == 3) ? 6 : 5;
    localparam int B_BITS      = (MACS == 3) ? 24 : 48;
    localparam int FETCH_AHEAD = 4;
    localparam int COPY_CYCLES = 12;
    localparam int COPY_BURST  = 3;

    // Unity tap of the default set
    localparam int          DEFAULT_STEP  = 8 / MACS;
    localparam int          DEFAULT_LANE  = 8 % MACS;
    localparam int          DEFAULT_WORD  = (MACS == 3) ? DEFAULT_STEP : DEFAULT_STEP / 2;
    localparam bit          DEFAULT_IN_B  = (MACS == 3) ? (DEFAULT_LANE == 2) : (DEFAULT_STEP % 2 == 1);
    localparam int          DEFAULT_SHIFT = (MACS == 3 && DEFAULT_LANE == 2) ? 0 : 24 * DEFAULT_LANE;
    localparam logic [23:0] UNITY_TAP     = {12'd1024, 12'd0};

    localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS - 1);

    typedef enum logic [1:0] {
        WRITER_INIT,
        WRITER_IDLE,
        WRITER_UPDATE,
        WRITER_COPY
    } writer_state_t;

    writer_state_t        writer_state;
    logic [3:0]           writer_count;
    logic                 active_bank;
    logic                 writer_bank;
    logic                 swap_pending;
    logic [STEP_BITS-1:0] fetch_step;

    logic                 ctrl_enable [2][2];
    logic                 ctrl_write  [2][2];
    logic                 ctrl_read   [2][2];
    logic [5:0]           ctrl_addr   [2][2];
    logic                 next_enable [2][2];
    logic                 next_write  [2][2];
    logic [5:0]           next_addr   [2][2];
    logic                 next_copy   [2][2];
    logic [63:0]          sram_rdata  [2][2];
    logic [63:0]          sram_wdata  [2][2];
    logic [3:0]           sram_read;
    logic [3:0]           sram_write;
    logic                 accessed [2][2];
    logic                 request_clk;
    logic                 value_clk;
    logic [47:0]          read_a [2];
    logic [B_BITS-1:0]    read_b [2];
    logic                 init_unity;
    logic [47:0]          write_word_a;
    logic [B_BITS-1:0]    write_word_b;

    logic [2:0]           stream_valid_pipe;
    logic [2:0]           stream_bank_pipe;
    logic [2:0]           stream_part_pipe;
    logic                 stream_valid;
    logic [23:0]          stream_next [MACS];

    logic [3:0]           armed_slot;
    logic [3:0]           armed_seq;
    logic [3:0]           copy_slot;
    logic [3:0]           copy_seq;
    logic                 copy_group;
    logic [3:0]           copy_offset;
    logic                 copy_write;
    logic [5:0]           copy_word;
    logic [5:0]           copy_base;
    logic                 copy_start;
    logic                 copy_armed;
    logic                 copy_end;

    logic [STEP_BITS-1:0] tap_step;
    logic [1:0]           tap_lane;
    logic                 req_pending;
    logic [3:0]           req_slot;
    logic [3:0]           req_seq;
    logic [STEP_BITS-1:0] req_step;
    logic [1:0]           req_lane;
    logic                 req_part;
    logic [5:0]           req_addr;
    logic                 req_out_of_range;
    logic                 req_invalid;
    logic                 req_snap_bank;
    logic                 readback_issue;
    logic [2:0]           readback_pipe;
    logic                 readback_bank;
    logic                 readback_sram;
    logic [1:0]           readback_lane;
    logic [3:0]           readback_seq;
    logic                 stream_serve;
    logic                 invalid_serve;
    logic [23:0]          readback_word;

    // Word and SRAM of a filter step
    function automatic logic [5:0] step_word(input logic [3:0] s);
        if (MACS == 3) begin
            return 6'(s);
        end
        return 6'(s >> 1);
    endfunction

    function automatic logic step_uses(input logic odd_step, input logic part_b);
        if (MACS == 3) begin
            return 1'b1;
        end
        return odd_step == part_b;
    endfunction

    // The fetch runs four steps ahead of the filter, one for each of the
    // control register, the macro, the read register and the tap stream.
    assign fetch_step = (step >= STEP_BITS'(STEPS - FETCH_AHEAD))
                      ? step - STEP_BITS'(STEPS - FETCH_AHEAD)
                      : step + STEP_BITS'(FETCH_AHEAD);

    // Active bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_bank  <= 1'b0;
            swap_pending <= 1'b0;
        end else if (swap_pending && fetch_step == LAST_STEP) begin
            active_bank  <= !active_bank;
            swap_pending <= 1'b0;
        end else if (swap_request) begin
            swap_pending <= 1'b1;
        end
    end

    // The update and its copy go to the bank that was idle when the update
    // started, so a swap that came too early shows as a conflict with the
    // fetch rather than as a write to the wrong bank.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_bank <= 1'b1;
        end else if (update_start) begin
            writer_bank <= !active_bank;
        end
    end

    // A ring reset returns the copy of SNAP to slot 0 and keeps its sequence
    // number, which disarms the core without a command.
    assign copy_armed = (armed_slot != 4'd0) && (armed_seq == snap_seq) && (armed_slot == snap_slot);

    // Writer sequence
    assign copy_start = (writer_state == WRITER_UPDATE) && (writer_count == 4'(STEPS - 1));
    assign copy_end   = (writer_state == WRITER_COPY) && (writer_count == 4'(COPY_CYCLES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_state <= WRITER_INIT;
            writer_count <= '0;
        end else begin
            case (writer_state)
                WRITER_INIT: begin
                    if (writer_count == 4'(SET_WORDS - 1)) begin
                        writer_state <= WRITER_IDLE;
                        writer_count <= '0;
                    end else begin
                        writer_count <= writer_count + 1'b1;
                    end
                end
                WRITER_IDLE: begin
                    if (update_start) begin
                        writer_state <= WRITER_UPDATE;
                    end
                end
                WRITER_UPDATE: begin
                    if (copy_start) begin
                        writer_count <= '0;
                        if (copy_armed) begin
                            writer_state <= WRITER_COPY;
                        end else begin
                            writer_state <= WRITER_IDLE;
                        end
                    end else begin
                        writer_count <= writer_count + 1'b1;
                    end
                end
                default: begin
                    if (copy_end) begin
                        writer_state <= WRITER_IDLE;
                        writer_count <= '0;
                    end else begin
                        writer_count <= writer_count + 1'b1;
                    end
                end
            endcase
        end
    end

    // Snapshot arming and records
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_slot    <= '0;
            armed_seq     <= '0;
            copy_slot     <= '0;
            copy_seq      <= '0;
            snap_bank     <= '0;
            snap_valid    <= '0;
            snap_done_seq <= '0;
        end else begin
            if (snap_command) begin
                armed_slot <= snap_slot;
                armed_seq  <= snap_seq;
            end else if (copy_start) begin
                armed_slot <= '0;
            end

            if (copy_start) begin
                copy_slot <= armed_slot;
                copy_seq  <= armed_seq;
            end

            if (copy_end) begin
                snap_bank[3'(copy_slot - 4'd1)]  <= writer_bank;
                snap_valid[3'(copy_slot - 4'd1)] <= 1'b1;
                snap_done_seq                    <= copy_seq;
            end
        end
    end

    // Copy addressing. A copy reads three words and then writes them back
    // in the same order, each three cycles after its read, once the word has
    // passed the read register and the write data register.
    assign copy_group  = (writer_count >= 4'(2 * COPY_BURST));
    assign copy_offset = copy_group ? writer_count - 4'(2 * COPY_BURST) : writer_count;
    assign copy_write  = (copy_offset >= 4'(COPY_BURST));
    assign copy_base   = 6'(copy_slot) * 6'(SET_WORDS);

    always_comb begin
        copy_word = {2'b00, copy_write ? copy_offset - 4'(COPY_BURST) : copy_offset};
        if (copy_group) begin
            copy_word = copy_word + 6'(COPY_BURST);
        end
        if (copy_word > 6'(SET_WORDS - 1)) begin
            copy_word = 6'(SET_WORDS - 1);
        end
    end

    // Readback request. The step, lane, SRAM and address of the tap are
    // worked out when the request is taken, which keeps the divide and the
    // slot multiply off the path to the SRAM address registers.
    assign tap_step = STEP_BITS'(tap_index / 5'(MACS));
    assign tap_lane = 2'(tap_index % 5'(MACS));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_pending <= 1'b0;
        end else if (tap_command) begin
            req_pending <= 1'b1;
        end else if (stream_serve || invalid_serve || readback_issue) begin
            req_pending <= 1'b0;
        end
    end

    clock_gate u_request_gate (
        .clk       (clk),
        .enable    (tap_command || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_slot         <= '0;
            req_seq          <= '0;
            req_step         <= '0;
            req_lane         <= '0;
            req_part         <= 1'b0;
            req_addr         <= '0;
            req_out_of_range <= 1'b0;
        end else begin
            req_slot         <= tap_slot;
            req_seq          <= tap_seq;
            req_step         <= tap_step;
            req_lane         <= tap_lane;
            req_part         <= (MACS == 3) ? (tap_lane == 2'd2) : tap_step[0];
            req_addr         <= 6'(tap_slot) * 6'(SET_WORDS) + step_word(4'(tap_step));
            req_out_of_range <= (tap_index > 5'd17) || (tap_slot > 4'd8);
        end
    end

    assign req_snap_bank = snap_bank[3'(req_slot - 4'd1)];
    assign req_invalid   = req_out_of_range || ((req_slot != 4'd0) && !snap_valid[3'(req_slot - 4'd1)]);

    // A request waits while a snapshot read is in flight, so that the
    // older result lands first and the later request replaces it.
    assign stream_serve  = req_pending && !req_invalid && (req_slot == 4'd0)
                        && stream_valid && (step == req_step) && (readback_pipe == 3'b000);
    assign invalid_serve = req_pending && req_invalid && (readback_pipe == 3'b000);

    // A snapshot is read only from an idle bank that no update or copy owns.
    assign readback_issue = req_pending && !req_invalid && (req_slot != 4'd0)
                         && (writer_state == WRITER_IDLE) && (req_snap_bank != active_bank)
                         && (readback_pipe == 3'b000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_pipe <= '0;
            readback_bank <= 1'b0;
            readback_sram <= 1'b0;
            readback_lane <= '0;
            readback_seq  <= '0;
        end else begin
            readback_pipe <= {readback_pipe[1:0], readback_issue};
            if (readback_issue) begin
                readback_bank <= req_snap_bank;
                readback_sram <= req_part;
                readback_lane <= req_lane;
                readback_seq  <= req_seq;
            end
        end
    end

    always_comb begin
        readback_word = read_a[readback_bank][23:0];
        if (MACS == 3) begin
            if (readback_sram) begin
                readback_word = read_b[readback_bank][23:0];
            end else if (readback_lane == 2'd1) begin
                readback_word = read_a[readback_bank][47:24];
            end
        end else begin
            if (readback_lane == 2'd1) begin
                readback_word = readback_sram ? read_b[readback_bank][B_BITS-1 -: 24]
                                              : read_a[readback_bank][47:24];
            end else if (readback_sram) begin
                readback_word = read_b[readback_bank][23:0];
            end
        end
    end

    // Readback result
    clock_gate u_value_gate (
        .clk       (clk),
        .enable    (readback_pipe[2] || invalid_serve || stream_serve || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_value     <= '0;
            tap_value_seq <= '0;
        end else if (readback_pipe[2]) begin
            tap_value     <= readback_word;
            tap_value_seq <= readback_seq;
        end else if (invalid_serve) begin
            tap_value     <= '0;
            tap_value_seq <= req_seq;
        end else if (stream_serve) begin
            tap_value     <= tap_stream[24*req_lane +: 24];
            tap_value_seq <= req_seq;
        end
    end

    // SRAM control
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int p = 0; p < 2; p++) begin
                next_enable[b][p] = 1'b0;
                next_write[b][p]  = 1'b0;
                next_addr[b][p]   = '0;
                next_copy[b][p]   = 1'b0;
                if (writer_state == WRITER_INIT) begin
                    next_enable[b][p] = 1'b1;
                    next_write[b][p]  = 1'b1;
                    next_addr[b][p]   = 6'(writer_count);
                end else if (active_bank == 1'(b)) begin
                    next_enable[b][p] = step_uses(fetch_step[0], 1'(p));
                    next_addr[b][p]   = step_word(4'(fetch_step));
                end else if (writer_state == WRITER_UPDATE && writer_bank == 1'(b)) begin
                    next_enable[b][p] = step_uses(writer_count[0], 1'(p));
                    next_write[b][p]  = 1'b1;
                    next_addr[b][p]   = step_word(writer_count);
                end else if (writer_state == WRITER_COPY && writer_bank == 1'(b)) begin
                    next_enable[b][p] = 1'b1;
                    next_write[b][p]  = copy_write;
                    next_copy[b][p]   = copy_write;
                    next_addr[b][p]   = copy_write ? copy_base + copy_word : copy_word;
                end else if (readback_issue && (req_part == 1'(p))) begin
                    next_enable[b][p] = 1'b1;
                    next_addr[b][p]   = req_addr;
                end
            end
        end
    end

    // Access requests of each SRAM, taken before the priority above so that
    // a read and a write asked of one SRAM in one cycle can be seen
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int p = 0; p < 2; p++) begin
                sram_read[2*b + p]  = ((writer_state != WRITER_INIT) && (active_bank == 1'(b))
                                       && step_uses(fetch_step[0], 1'(p)))
                                   || ((writer_state == WRITER_COPY) && (writer_bank == 1'(b)) && !copy_write)
                                   || (readback_issue && (req_snap_bank == 1'(b)) && (req_part == 1'(p)));
                sram_write[2*b + p] = (writer_state == WRITER_INIT)
                                   || ((writer_state == WRITER_UPDATE) && (writer_bank == 1'(b))
                                       && step_uses(writer_count[0], 1'(p)))
                                   || ((writer_state == WRITER_COPY) && (writer_bank == 1'(b)) && copy_write);
            end
        end
    end

    // Requests are read by the bench alone
    logic unused_requests;
    assign unused_requests = ^{sram_read, sram_write};

    // Every SRAM input pin is driven straight from a register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                for (int p = 0; p < 2; p++) begin
                    ctrl_enable[b][p] <= 1'b0;
                    ctrl_write[b][p]  <= 1'b0;
                    ctrl_read[b][p]   <= 1'b1;
                    ctrl_addr[b][p]   <= '0;
                end
            end
        end else begin
            for (int b = 0; b < 2; b++) begin
                for (int p = 0; p < 2; p++) begin
                    ctrl_enable[b][p] <= next_enable[b][p];
                    ctrl_write[b][p]  <= next_write[b][p];
                    ctrl_read[b][p]   <= !next_write[b][p];
                    ctrl_addr[b][p]   <= next_addr[b][p];
                end
            end
        end
    end

    // Words of the initial and the update writes. The update registers are
    // cleared by reset and load only in update rounds, so update_taps is 0
    // while the default set is written and only the unity tap is added.
    assign init_unity = (writer_state == WRITER_INIT) && (writer_count == 4'(DEFAULT_WORD));

    always_comb begin
        write_word_a = update_taps[47:0];
        write_word_b = update_taps[MACS*24-1 -: B_BITS];
        if (init_unity) begin
            if (DEFAULT_IN_B) begin
                write_word_b = write_word_b | (B_BITS'(UNITY_TAP) << DEFAULT_SHIFT);
            end else begin
                write_word_a = write_word_a | (48'(UNITY_TAP) << DEFAULT_SHIFT);
            end
        end
    end

    // Write data registers, loaded with every write of their SRAM. A copy
    // takes its word from the read register, so the SRAM output drives
    // nothing but that register.
    for (genvar b = 0; b < 2; b++) begin : g_write
        logic              clk_a;
        logic              clk_b;
        logic [47:0]       data_a;
        logic [B_BITS-1:0] data_b;

        clock_gate u_gate_a (
            .clk       (clk),
            .enable    (next_write[b][0] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (clk_a)
        );

        clock_gate u_gate_b (
            .clk       (clk),
            .enable    (next_write[b][1] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (clk_b)
        );

        always_ff @(posedge clk_a or negedge rst_n) begin
            if (!rst_n) begin
                data_a <= '0;
            end else if (next_copy[b][0]) begin
                data_a <= read_a[b];
            end else begin
                data_a <= write_word_a;
            end
        end

        always_ff @(posedge clk_b or negedge rst_n) begin
            if (!rst_n) begin
                data_b <= '0;
            end else if (next_copy[b][1]) begin
                data_b <= read_b[b];
            end else begin
                data_b <= write_word_b;
            end
        end

        assign sram_wdata[b][0] = {16'd0, data_a};
        assign sram_wdata[b][1] = {(64 - B_BITS)'(0), data_b};
    end

    // Tap banks
    sram_1p_64x64 u_bank0_a (
        .clk    (clk),
        .enable (ctrl_enable[0][0]),
        .write  (ctrl_write[0][0]),
        .read   (ctrl_read[0][0]),
        .addr   (ctrl_addr[0][0]),
        .wdata  (sram_wdata[0][0]),
        .rdata  (sram_rdata[0][0])
    );

    sram_1p_64x64 u_bank0_b (
        .clk    (clk),
        .enable (ctrl_enable[0][1]),
        .write  (ctrl_write[0][1]),
        .read   (ctrl_read[0][1]),
        .addr   (ctrl_addr[0][1]),
        .wdata  (sram_wdata[0][1]),
        .rdata  (sram_rdata[0][1])
    );

    sram_1p_64x64 u_bank1_a (
        .clk    (clk),
        .enable (ctrl_enable[1][0]),
        .write  (ctrl_write[1][0]),
        .read   (ctrl_read[1][0]),
        .addr   (ctrl_addr[1][0]),
        .wdata  (sram_wdata[1][0]),
        .rdata  (sram_rdata[1][0])
    );

    sram_1p_64x64 u_bank1_b (
        .clk    (clk),
        .enable (ctrl_enable[1][1]),
        .write  (ctrl_write[1][1]),
        .read   (ctrl_read[1][1]),
        .addr   (ctrl_addr[1][1]),
        .wdata  (sram_wdata[1][1]),
        .rdata  (sram_rdata[1][1])
    );

    // Read registers. A macro's output changes only in an access, so each
    // read register loads only in the cycle after an access of its macro,
    // and in the first cycle after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                for (int p = 0; p < 2; p++) begin
                    accessed[b][p] <= 1'b1;
                end
            end
        end else begin
            for (int b = 0; b < 2; b++) begin
                for (int p = 0; p < 2; p++) begin
                    accessed[b][p] <= ctrl_enable[b][p];
                end
            end
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_read
        logic              clk_a;
        logic              clk_b;
        logic [47:0]       word_a;
        logic [B_BITS-1:0] word_b;

        clock_gate u_gate_a (
            .clk       (clk),
            .enable    (accessed[b][0] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (clk_a)
        );

        clock_gate u_gate_b (
            .clk       (clk),
            .enable    (accessed[b][1] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (clk_b)
        );

        always_ff @(posedge clk_a or negedge rst_n) begin
            if (!rst_n) begin
                word_a <= '0;
            end else begin
                word_a <= sram_rdata[b][0][47:0];
            end
        end

        always_ff @(posedge clk_b or negedge rst_n) begin
            if (!rst_n) begin
                word_b <= '0;
            end else begin
                word_b <= sram_rdata[b][1][B_BITS-1:0];
            end
        end

        assign read_a[b] = word_a;
        assign read_b[b] = word_b;
    end

    logic unused_rdata;
    assign unused_rdata = ^{sram_rdata[0][0][63:48], sram_rdata[1][0][63:48],
                            sram_rdata[0][1][63:B_BITS], sram_rdata[1][1][63:B_BITS]};

    // Tap stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid_pipe <= '0;
            stream_bank_pipe  <= '0;
            stream_part_pipe  <= '0;
        end else begin
            stream_valid_pipe <= {stream_valid_pipe[1:0], writer_state != WRITER_INIT};
            stream_bank_pipe  <= {stream_bank_pipe[1:0], active_bank};
            stream_part_pipe  <= {stream_part_pipe[1:0], (MACS == 2) && fetch_step[0]};
        end
    end

    always_comb begin
        for (int l = 0; l < MACS; l++) begin
            if (MACS == 3 && l == 2) begin
                stream_next[l] = read_b[stream_bank_pipe[2]][23:0];
            end else if (stream_part_pipe[2]) begin
                stream_next[l] = read_b[stream_bank_pipe[2]][(24*l) % B_BITS +: 24];
            end else begin
                stream_next[l] = read_a[stream_bank_pipe[2]][24*l +: 24];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid <= 1'b0;
            tap_stream   <= '0;
        end else begin
            stream_valid <= stream_valid_pipe[2];
            for (int l = 0; l < MACS; l++) begin
                tap_stream[24*l +: 24] <= stream_next[l];
            end
        end
    end

endmodule
