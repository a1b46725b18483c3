// ============================================================================
// slice_ring_node.sv : register ring node and slice ring registers
// ============================================================================

module slice_ring_node
    import slice_pkg::*;
#(
    parameter int MIN_EPOCH = 10
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_rst_n,
    input  logic         test_mode,

    input  logic         in_valid,
    input  logic [7:0]   in_data,
    output logic         out_valid,
    output logic [7:0]   out_data,

    output logic         config_busy,
    output ring_config_t ring_config,
    output logic         snap_toggle,
    output logic         tap_toggle,

    input  logic         core_busy,
    input  core_values_t core_held
);

    localparam logic [7:0] ADDR_ID         = 8'h00;
    localparam logic [7:0] ADDR_STEP       = 8'h01;
    localparam logic [7:0] ADDR_EPOCH      = 8'h02;
    localparam logic [7:0] ADDR_SNAP       = 8'h03;
    localparam logic [7:0] ADDR_TAP_SEL    = 8'h04;
    localparam logic [7:0] ADDR_TAP_I      = 8'h05;
    localparam logic [7:0] ADDR_TAP_Q      = 8'h06;
    localparam logic [7:0] ADDR_TAP_STATUS = 8'h07;
    localparam logic [7:0] ADDR_SNAP_INFO  = 8'h08;
    localparam logic [7:0] ADDR_EPOCHS     = 8'h09;

    localparam logic [15:0] SLICE_ID    = 16'hE203;
    localparam logic [11:0] EPOCH_FLOOR = 12'(MIN_EPOCH);

    logic         core_busy_synced;
    logic         core_alive;
    logic         core_up;
    logic         request_rst_n;
    core_values_t core_copy;

    logic [1:0]   word_index;
    logic         frame_mine;
    logic         frame_write;
    logic [7:0]   address;
    logic [4:0]   data_high;
    logic [7:0]   read_low;
    logic [12:0]  write_value;
    logic [15:0]  read_value;
    logic         header_mine;
    logic         config_address;
    logic         write_strobe;
    logic [1:0]   busy_hold;
    logic         config_clear;
    logic [4:0]   step_size;
    logic [11:0]  epoch_length;
    logic [3:0]   snap_slot;
    logic [3:0]   tap_slot;
    logic [4:0]   tap_index;
    logic [3:0]   snap_seq;
    logic [3:0]   tap_seq;
    logic         copy_loaded;
    logic [3:0]   snap_reported;
    logic [3:0]   tap_reported;
    logic         snap_write;
    logic         tap_write;
    logic         tap_requested;
    logic         snap_waiting;
    logic         tap_ready;
    logic [3:0]   snap_read;

    // Core values
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_busy_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (core_busy),
        .data_out (core_busy_synced)
    );

    // Core reset seen from the ring. core_alive falls with the core reset,
    // however short, and rises two ring edges after its release. core_up
    // follows it through a synchronizer of the ring's own, so that it also
    // starts low after a ring reset.
    sync_cell u_alive_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (1'b1),
        .data_out (core_alive)
    );

    sync_cell u_up_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (core_alive),
        .data_out (core_up)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_copy <= '0;
        end else if (!core_up) begin
            core_copy <= '0;
        end else if (!core_busy_synced) begin
            core_copy <= core_held;
        end
    end

    // core_copy holds a held word of the core from its first load after
    // core_up rises until core_up falls or the ring resets.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_loaded <= 1'b0;
        end else if (!core_up) begin
            copy_loaded <= 1'b0;
        end else if (!core_busy_synced) begin
            copy_loaded <= 1'b1;
        end
    end

    // Frame words
    assign header_mine    = !in_data[7] && (in_data[2:0] == 3'd0);
    assign config_address = (address == ADDR_STEP) || (address == ADDR_EPOCH)
                         || (address == ADDR_SNAP) || (address == ADDR_TAP_SEL);
    assign write_value    = {data_high, in_data};
    assign write_strobe   = in_valid && (word_index == 2'd3) && frame_mine && frame_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index  <= '0;
            frame_mine  <= 1'b0;
            frame_write <= 1'b0;
            address     <= '0;
            data_high   <= '0;
            read_low    <= '0;
            out_valid   <= 1'b0;
            out_data    <= '0;
        end else begin
            out_valid <= in_valid;
            out_data  <= in_data;
            if (!in_valid) begin
                word_index <= '0;
            end else begin
                word_index <= word_index + 2'd1;
                case (word_index)
                    2'd0: begin
                        frame_mine  <= header_mine;
                        frame_write <= in_data[6];
                        if (header_mine) begin
                            out_data <= {1'b1, in_data[6:0]};
                        end else if (!in_data[7]) begin
                            out_data <= {in_data[7:3], in_data[2:0] - 3'd1};
                        end
                    end
                    2'd1: begin
                        address <= in_data;
                    end
                    2'd2: begin
                        data_high <= in_data[4:0];
                        read_low  <= read_value[7:0];
                        if (frame_mine && !frame_write) begin
                            out_data <= read_value[15:8];
                        end
                    end
                    default: begin
                        if (frame_mine && !frame_write) begin
                            out_data <= read_low;
                        end
                    end
                endcase
            end
        end
    end

    // The busy flag rises with word 2 and falls two cycles after the write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_busy <= 1'b1;
            busy_hold   <= 2'd2;
        end else if (in_valid && (word_index == 2'd2) && frame_mine && frame_write && config_address) begin
            config_busy <= 1'b1;
            busy_hold   <= 2'd3;
        end else if (busy_hold != 2'd0) begin
            busy_hold <= busy_hold - 2'd1;
            if (busy_hold == 2'd1) begin
                config_busy <= 1'b0;
            end
        end
    end

    // Sequence numbers skip 0, so a request never matches the reset state.
    function automatic logic [3:0] next_seq(input logic [3:0] seq);
        return (seq == 4'd15) ? 4'd1 : seq + 4'd1;
    endfunction

    // A new request takes the number after the last one, or the one after
    // that where the first is the number that the core last reported, so
    // that a request is never done before the core reports it.
    function automatic logic [3:0] issue_seq(input logic [3:0] seq, input logic [3:0] reported);
        return (next_seq(seq) == reported) ? next_seq(next_seq(seq)) : next_seq(seq);
    endfunction

    // A ring reset clears the configuration through a registered copy of the
    // reset, a whole ring cycle after the busy flag rises. Cleared at once,
    // the values could change before the core's synchronizer shows the flag.
    always_ff @(posedge clk) begin
        config_clear <= !rst_n;
    end

    // Ring registers
    always_ff @(posedge clk) begin
        if (config_clear) begin
            step_size    <= 5'd12;
            epoch_length <= 12'd256;
            snap_slot    <= '0;
            tap_slot     <= '0;
            tap_index    <= '0;
        end else if (write_strobe) begin
            case (address)
                ADDR_STEP: begin
                    step_size <= (write_value[4:0] > 5'd23) ? 5'd23 : write_value[4:0];
                end
                ADDR_EPOCH: begin
                    epoch_length <= (write_value[11:0] < EPOCH_FLOOR) ? EPOCH_FLOOR : write_value[11:0];
                end
                ADDR_SNAP: begin
                    snap_slot <= (write_value[3:0] > 4'd8) ? 4'd0 : write_value[3:0];
                end
                ADDR_TAP_SEL: begin
                    tap_slot  <= write_value[3:0];
                    tap_index <= write_value[12:8];
                end
                default: begin
                end
            endcase
        end
    end

    // Requests to the core. The toggles and sequence numbers belong to the
    // core's side of the channel: a ring reset leaves them, so the core sees
    // no command and its reported numbers still match, and a core reset
    // clears them with the core's own. A write while the core is down only
    // sets its fields. In test_mode the core reset port clears them directly,
    // as it does the core.
    assign request_rst_n = core_alive || (test_mode && core_rst_n);
    assign snap_write    = write_strobe && (address == ADDR_SNAP) && core_up;
    assign tap_write     = write_strobe && (address == ADDR_TAP_SEL) && core_up;

    always_ff @(posedge clk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            snap_toggle <= 1'b0;
            tap_toggle  <= 1'b0;
            snap_seq    <= '0;
            tap_seq     <= '0;
        end else begin
            if (snap_write) begin
                snap_toggle <= !snap_toggle;
                snap_seq    <= issue_seq(snap_seq, snap_reported);
            end
            if (tap_write) begin
                tap_toggle <= !tap_toggle;
                tap_seq    <= issue_seq(tap_seq, tap_reported);
            end
        end
    end

    // The numbers that the core last reported, as the ring last copied them.
    // They belong to the request channel: a core reset clears them with the
    // core's own, and a ring reset keeps them, so a request made before the
    // ring's first copy after the reset still skips the core's number.
    always_ff @(posedge clk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            snap_reported <= '0;
            tap_reported  <= '0;
        end else if (copy_loaded) begin
            snap_reported <= core_copy.snap_done_seq;
            tap_reported  <= core_copy.tap_seq;
        end
    end

    assign ring_config = '{
        step_size:    step_size,
        epoch_length: epoch_length,
        snap_slot:    snap_slot,
        snap_seq:     snap_seq,
        tap_slot:     tap_slot,
        tap_index:    tap_index,
        tap_seq:      tap_seq
    };

    // Request state of the ring
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_requested <= 1'b0;
        end else if (!core_up) begin
            tap_requested <= 1'b0;
        end else if (tap_write) begin
            tap_requested <= 1'b1;
        end
    end

    // An armed slot reads back until its copy is reported or the core resets.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_waiting <= 1'b0;
        end else if (!core_up) begin
            snap_waiting <= 1'b0;
        end else if (snap_write) begin
            snap_waiting <= 1'b1;
        end else if (core_copy.snap_done_seq == snap_seq) begin
            snap_waiting <= 1'b0;
        end
    end

    // Read values
    assign tap_ready = core_up && tap_requested && (core_copy.tap_seq == tap_seq);
    assign snap_read = snap_waiting ? snap_slot : 4'd0;

    always_comb begin
        case (address)
            ADDR_ID:         read_value = SLICE_ID;
            ADDR_STEP:       read_value = {11'd0, step_size};
            ADDR_EPOCH:      read_value = {4'd0, epoch_length};
            ADDR_SNAP:       read_value = {12'd0, snap_read};
            ADDR_TAP_SEL:    read_value = {3'd0, tap_index, 4'd0, tap_slot};
            ADDR_TAP_I:      read_value = 16'($signed(core_copy.tap_value[23:12]));
            ADDR_TAP_Q:      read_value = 16'($signed(core_copy.tap_value[11:0]));
            ADDR_TAP_STATUS: read_value = {core_up, 14'd0, tap_ready};
            ADDR_SNAP_INFO:  read_value = {core_copy.snap_valid, core_copy.snap_bank};
            ADDR_EPOCHS:     read_value = core_copy.epochs;
            default:         read_value = 16'd0;
        endcase
    end

endmodule
