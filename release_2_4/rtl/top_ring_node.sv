// ============================================================================
// top_ring_node.sv : top register ring node, position 0
// ============================================================================

module top_ring_node (
    input  logic              ring_clk,
    input  logic              ring_rst_n,
    input  logic              early_rst_n,
    input  logic              core_rst_n,

    input  logic              in_valid,
    input  logic [7:0]        in_data,
    output logic              out_valid,
    output logic [7:0]        out_data,

    output logic [5:0]        ctrl,
    output logic [2:0]        qam0,
    output logic [2:0]        qam1,
    output logic [3:0][8:0]   deskew,
    output logic [15:0]       fade_thr,
    output logic [15:0]       conv_thr,
    output logic [15:0]       hyst,
    output logic [7:0]        holdoff,
    output logic [3:0]        leak,
    output logic              config_busy,

    output logic [1:0]        force_toggle,
    output logic [1:0]        slip_toggle,
    output logic              clear_toggle,
    output logic              count_clear_toggle,

    input  logic [3:0][15:0]  core_mse,
    input  logic [15:0]       core_status,
    input  logic [15:0]       core_switches,
    input  logic              core_busy
);

    localparam logic [15:0] DESIGN_ID = 16'hd204;

    logic              wait_idle;
    logic              accept;
    logic [1:0]        word;
    logic              mine;
    logic              write;
    logic [7:0]        address;
    logic [7:0]        data_high;
    logic [7:0]        read_low;
    logic [1:0]        busy_count;
    logic              config_clear;
    logic              write_now;
    logic [15:0]       write_value;
    logic [15:0]       read_value;
    logic [7:0]        header_out;

    logic              core_busy_sync;
    logic              core_alive;
    logic              core_up;
    logic [3:0][15:0]  mse_copy;
    logic [15:0]       status_copy;
    logic [15:0]       switches_copy;

    function automatic logic [2:0] limit_qam(input logic [2:0] value);
        if (value == 3'd0) begin
            return 3'd1;
        end else if (value > 3'd5) begin
            return 3'd5;
        end else begin
            return value;
        end
    endfunction

    function automatic logic [7:0] limit_254(input logic [7:0] value);
        return (value == 8'hff) ? 8'hfe : value;
    endfunction

    // A read of the deskew FIFO stays in flight for two edges, so the
    // deepest delay is three words short of the memory.
    function automatic logic [8:0] limit_509(input logic [8:0] value);
        return (value > 9'd509) ? 9'd509 : value;
    endfunction

    // Words of a frame that started during reset are dropped up to the next
    // idle cycle, so that none of them reads as a header. The idle check
    // leaves reset two cycles before the node, so that a frame starting in
    // the node's first cycle is still taken.
    assign accept = in_valid && !wait_idle;

    always_ff @(posedge ring_clk or negedge early_rst_n) begin
        if (!early_rst_n) begin
            wait_idle <= 1'b1;
        end else if (!in_valid) begin
            wait_idle <= 1'b0;
        end
    end

    // Word count
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            word <= '0;
        end else if (!in_valid) begin
            word <= '0;
        end else if (accept) begin
            word <= word + 2'd1;
        end
    end

    // Header, address and data
    always_comb begin
        if (in_data[7]) begin
            header_out = in_data;
        end else if (in_data[2:0] == 3'd0) begin
            header_out = in_data | 8'h80;
        end else begin
            header_out = in_data - 8'd1;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            mine      <= 1'b0;
            write     <= 1'b0;
            address   <= '0;
            data_high <= '0;
            read_low  <= '0;
        end else if (accept) begin
            if (word == 2'd0) begin
                mine  <= !in_data[7] && (in_data[2:0] == 3'd0);
                write <= in_data[6];
            end
            if (word == 2'd1) begin
                address <= in_data;
            end
            if (word == 2'd2) begin
                data_high <= in_data;
                read_low  <= read_value[7:0];
            end
        end
    end

    // Output register
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
            out_data  <= '0;
        end else begin
            out_valid <= accept;
            if (!accept) begin
                out_data <= '0;
            end else if (word == 2'd0) begin
                out_data <= header_out;
            end else if ((word == 2'd2) && mine && !write) begin
                out_data <= read_value[15:8];
            end else if ((word == 2'd3) && mine && !write) begin
                out_data <= read_low;
            end else begin
                out_data <= in_data;
            end
        end
    end

    // The busy flag rises one cycle before a write and falls two cycles after
    // it. It also stands through a ring reset and for two cycles after.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_busy <= 1'b1;
            busy_count  <= 2'd2;
        end else if (accept && (word == 2'd2) && mine && write) begin
            config_busy <= 1'b1;
            busy_count  <= 2'd3;
        end else if (busy_count != 2'd0) begin
            busy_count <= busy_count - 2'd1;
            if (busy_count == 2'd1) begin
                config_busy <= 1'b0;
            end
        end
    end

    // Register writes
    assign write_now   = accept && (word == 2'd3) && mine && write;
    assign write_value = {data_high, in_data};

    // A ring reset clears the configuration through a registered copy of the
    // reset, a whole ring cycle after the busy flag rises. Cleared at once,
    // the values could change before the core's synchronizer shows the flag.
    always_ff @(posedge ring_clk) begin
        config_clear <= !ring_rst_n;
    end

    // Configuration registers
    always_ff @(posedge ring_clk) begin
        if (config_clear) begin
            ctrl     <= 6'd0;
            qam0     <= 3'd5;
            qam1     <= 3'd5;
            deskew   <= '0;
            fade_thr <= 16'h0200;
            conv_thr <= 16'h0080;
            hyst     <= 16'h0040;
            holdoff  <= 8'h10;
            leak     <= 4'd6;
        end else if (write_now) begin
            case (address)
                8'h01: ctrl <= write_value[5:0];
                8'h02: begin
                    qam0 <= limit_qam(write_value[2:0]);
                    qam1 <= limit_qam(write_value[6:4]);
                end
                8'h04: deskew[0] <= limit_509(write_value[8:0]);
                8'h05: deskew[1] <= limit_509(write_value[8:0]);
                8'h06: deskew[2] <= limit_509(write_value[8:0]);
                8'h07: deskew[3] <= limit_509(write_value[8:0]);
                8'h08: fade_thr <= write_value;
                8'h09: conv_thr <= write_value;
                8'h0a: hyst <= write_value;
                8'h0b: holdoff <= limit_254(write_value[7:0]);
                8'h0c: leak <= (write_value[3:0] > 4'd11) ? 4'd11 : write_value[3:0];
                default: begin
                end
            endcase
        end
    end

    // Command toggles
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            force_toggle <= '0;
            slip_toggle  <= '0;
            clear_toggle <= 1'b0;
            count_clear_toggle <= 1'b0;
        end else if (write_now) begin
            case (address)
                8'h0d: force_toggle <= force_toggle ^ write_value[1:0];
                8'h0e: slip_toggle <= slip_toggle ^ write_value[1:0];
                8'h0f: begin
                    clear_toggle <= clear_toggle ^ write_value[0];
                    count_clear_toggle <= count_clear_toggle ^ write_value[1];
                end
                default: begin
                end
            endcase
        end
    end

    // Core values, taken while the core side is not busy
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_core_busy_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (core_busy),
        .data_out (core_busy_sync)
    );

    // Core reset seen from the ring, taken from the port so that a reset of
    // any length shows. core_alive falls with the core reset and rises two
    // ring edges after its release, and core_up follows it through a
    // synchronizer of the ring's own. The copies read 0 while it is low.
    sync_cell u_alive_sync (
        .clk      (ring_clk),
        .rst_n    (core_rst_n),
        .data_in  (1'b1),
        .data_out (core_alive)
    );

    sync_cell u_up_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (core_alive),
        .data_out (core_up)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            mse_copy      <= '0;
            status_copy   <= '0;
            switches_copy <= '0;
        end else if (!core_up) begin
            mse_copy      <= '0;
            status_copy   <= '0;
            switches_copy <= '0;
        end else if (!core_busy_sync) begin
            mse_copy      <= core_mse;
            status_copy   <= core_status;
            switches_copy <= core_switches;
        end
    end

    // Register reads
    always_comb begin
        case (address)
            8'h00:   read_value = DESIGN_ID;
            8'h01:   read_value = {10'd0, ctrl};
            8'h02:   read_value = {9'd0, qam1, 1'b0, qam0};
            8'h04:   read_value = {7'd0, deskew[0]};
            8'h05:   read_value = {7'd0, deskew[1]};
            8'h06:   read_value = {7'd0, deskew[2]};
            8'h07:   read_value = {7'd0, deskew[3]};
            8'h08:   read_value = fade_thr;
            8'h09:   read_value = conv_thr;
            8'h0a:   read_value = hyst;
            8'h0b:   read_value = {8'd0, holdoff};
            8'h0c:   read_value = {12'd0, leak};
            8'h10:   read_value = mse_copy[0];
            8'h11:   read_value = mse_copy[1];
            8'h12:   read_value = mse_copy[2];
            8'h13:   read_value = mse_copy[3];
            8'h14:   read_value = status_copy;
            8'h15:   read_value = switches_copy;
            default: read_value = 16'd0;
        endcase
    end

endmodule
