// ============================================================================
// slice_ring_node.sv : register ring node and slice ring registers
// ============================================================================

module slice_ring_node
    import slice_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    input  logic [7:0]   in_data,
    output logic         out_valid,
    output logic [7:0]   out_data,

    output logic         config_busy,
    output ring_config_t ring_config,
    output logic         snap_toggle,
    output logic         tap_toggle,

    input  logic         core_busy,
    input  logic         core_running,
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

    localparam logic [15:0] SLICE_ID = 16'hE051;

    logic         core_busy_synced;
    logic         running_synced;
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

    sync_cell u_running_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (core_running),
        .data_out (running_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_copy <= '0;
        end else if (!running_synced) begin
            core_copy <= '0;
        end else if (!core_busy_synced) begin
            core_copy <= core_held;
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

    // Ring registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_config   <= '{step_size: 5'd12, epoch_length: 12'd256, default: '0};
            snap_toggle   <= 1'b0;
            tap_toggle    <= 1'b0;
            tap_requested <= 1'b0;
        end else if (write_strobe) begin
            case (address)
                ADDR_STEP: begin
                    ring_config.step_size <= (write_value[4:0] > 5'd23) ? 5'd23 : write_value[4:0];
                end
                ADDR_EPOCH: begin
                    ring_config.epoch_length <= (write_value[11:0] < 12'd9) ? 12'd9 : write_value[11:0];
                end
                ADDR_SNAP: begin
                    ring_config.snap_slot <= (write_value[3:0] > 4'd8) ? 4'd0 : write_value[3:0];
                    ring_config.snap_seq  <= next_seq(ring_config.snap_seq);
                    snap_toggle           <= !snap_toggle;
                end
                ADDR_TAP_SEL: begin
                    ring_config.tap_slot  <= write_value[3:0];
                    ring_config.tap_index <= write_value[12:8];
                    ring_config.tap_seq   <= next_seq(ring_config.tap_seq);
                    tap_toggle            <= !tap_toggle;
                    tap_requested         <= 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // An armed slot reads back until its copy is reported or the core resets.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_waiting <= 1'b0;
        end else if (write_strobe && (address == ADDR_SNAP)) begin
            snap_waiting <= 1'b1;
        end else if (!running_synced || (core_copy.snap_done_seq == ring_config.snap_seq)) begin
            snap_waiting <= 1'b0;
        end
    end

    // Read values
    assign tap_ready = running_synced && tap_requested && (core_copy.tap_seq == ring_config.tap_seq);
    assign snap_read = snap_waiting ? ring_config.snap_slot : 4'd0;

    always_comb begin
        case (address)
            ADDR_ID:         read_value = SLICE_ID;
            ADDR_STEP:       read_value = {11'd0, ring_config.step_size};
            ADDR_EPOCH:      read_value = {4'd0, ring_config.epoch_length};
            ADDR_SNAP:       read_value = {12'd0, snap_read};
            ADDR_TAP_SEL:    read_value = {3'd0, ring_config.tap_index, 4'd0, ring_config.tap_slot};
            ADDR_TAP_I:      read_value = 16'($signed(core_copy.tap_value[23:12]));
            ADDR_TAP_Q:      read_value = 16'($signed(core_copy.tap_value[11:0]));
            ADDR_TAP_STATUS: read_value = {running_synced, 14'd0, tap_ready};
            ADDR_SNAP_INFO:  read_value = {core_copy.snap_valid, core_copy.snap_bank};
            ADDR_EPOCHS:     read_value = core_copy.epochs;
            default:         read_value = 16'd0;
        endcase
    end

endmodule
