// ============================================================================
// slice_filter.sv : sample history, filter rounds and output register
// ============================================================================

module slice_filter
    import slice_pkg::*;
#(
    parameter int MACS       = 3,
    parameter int STEPS      = 18 / MACS,
    parameter int STEP_BITS  = $clog2(STEPS),
    parameter int GRAD_DELAY = 5
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 smp_valid,
    input  logic [39:0]          smp_data,

    input  logic [MACS*24-1:0]   tap_stream,

    output logic [STEP_BITS-1:0] step,
    output logic                 symbol_start,
    output logic                 round_active,
    output logic [MACS*20-1:0]   grad_next,
    output logic                 output_load,
    output logic                 eq_valid,
    output logic [31:0]          eq_data
);

    localparam int TAPS        = 18;
    localparam int GRAD_OFFSET = 2 * GRAD_DELAY;
    localparam int HISTORY     = TAPS + GRAD_OFFSET;
    localparam int SUM_BITS    = 24;
    localparam int ACC_BITS    = 27;

    localparam logic signed [ACC_BITS-1:0] OUT_MAX    = ACC_BITS'(32767);
    localparam logic signed [ACC_BITS-1:0] OUT_MIN    = -ACC_BITS'(32768);
    localparam logic signed [ACC_BITS-1:0] ROUND_BIAS = ACC_BITS'(32);

    // The lane sum of step 0 reaches the accumulator MULTIPLY_STAGES + 1
    // cycles after the step, so the accumulator restarts and the output loads
    // when the step counter reads that count.
    localparam logic [STEP_BITS-1:0] ACC_FIRST_STEP = STEP_BITS'(MULTIPLY_STAGES + 1);
    localparam logic [STEP_BITS-1:0] LAST_STEP      = STEP_BITS'(STEPS - 1);
    localparam logic [STEP_BITS-1:0] SHIFT_STEP     = STEP_BITS'(STEPS - 2);

    logic                 sample_clk;
    logic                 output_clk;
    logic [39:0]          smp_hold;
    logic                 smp_pending;
    logic                 shift_enable;
    logic                 history_clk;
    logic [19:0]          history [HISTORY];
    logic                 filter_done;
    logic [STEP_BITS-1:0] operand_step;
    logic [19:0]          sample_next [MACS];
    logic [19:0]          sample_operand [MACS];
    logic signed [21:0]   product_re [MACS];
    logic signed [22:0]   product_im [MACS];
    logic signed [SUM_BITS-1:0] lane_sum_re;
    logic signed [SUM_BITS-1:0] lane_sum_im;
    logic signed [SUM_BITS-1:0] lane_sum_re_next;
    logic signed [SUM_BITS-1:0] lane_sum_im_next;
    logic signed [ACC_BITS-1:0] acc_re;
    logic signed [ACC_BITS-1:0] acc_im;

    // Step counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (step == LAST_STEP) begin
            step <= '0;
        end else begin
            step <= step + 1'b1;
        end
    end

    // Sample input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_pending <= 1'b0;
        end else if (smp_valid) begin
            smp_pending <= 1'b1;
        end else if (shift_enable) begin
            smp_pending <= 1'b0;
        end
    end

    clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (smp_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_hold <= '0;
        end else begin
            smp_hold <= smp_data;
        end
    end

    // A symbol held for at least one cycle enters the history on the cycle
    // before step 0, so a round never sees the history move under it.
    assign shift_enable = smp_pending && (step == SHIFT_STEP);

    // Round flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_start <= 1'b0;
            round_active <= 1'b0;
            filter_done  <= 1'b0;
        end else begin
            symbol_start <= shift_enable;
            if (step == LAST_STEP) begin
                round_active <= symbol_start;
                filter_done  <= round_active;
            end
        end
    end

    // Sample history
    // The gate opens while reset is asserted, so the history clears on a clock
    // edge too. A reset that is low from power-up has no falling edge to act on.
    clock_gate u_history_gate (
        .clk       (clk),
        .enable    (shift_enable || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < HISTORY; k++) begin
                history[k] <= '0;
            end
        end else begin
            history[0] <= smp_hold[19:0];
            history[1] <= smp_hold[39:20];
            for (int k = 2; k < HISTORY; k++) begin
                history[k] <= history[k-2];
            end
        end
    end

    // Operand selection. The gradient samples of the next step leave
    // unregistered, and the adaptation registers their sum and difference.
    assign operand_step = (step == LAST_STEP) ? '0 : step + 1'b1;

    always_comb begin
        for (int l = 0; l < MACS; l++) begin
            sample_next[l]        = '0;
            grad_next[20*l +: 20] = '0;
            for (int s = 0; s < STEPS; s++) begin
                if (operand_step == STEP_BITS'(s)) begin
                    sample_next[l]        = history[MACS*s + l];
                    grad_next[20*l +: 20] = history[GRAD_OFFSET + MACS*s + l];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < MACS; l++) begin
                sample_operand[l] <= '0;
            end
        end else begin
            for (int l = 0; l < MACS; l++) begin
                sample_operand[l] <= sample_next[l];
            end
        end
    end

    // MAC lanes
    for (genvar l = 0; l < MACS; l++) begin : g_lane
        slice_mac_lane u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .tap        (tap_stream[24*l +: 24]),
            .sample     (sample_operand[l]),
            .product_re (product_re[l]),
            .product_im (product_im[l])
        );
    end

    // Complex lane sum
    always_comb begin
        lane_sum_re_next = '0;
        lane_sum_im_next = '0;
        for (int l = 0; l < MACS; l++) begin
            lane_sum_re_next = lane_sum_re_next + SUM_BITS'(product_re[l]);
            lane_sum_im_next = lane_sum_im_next + SUM_BITS'(product_im[l]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_sum_re <= '0;
            lane_sum_im <= '0;
        end else begin
            lane_sum_re <= lane_sum_re_next;
            lane_sum_im <= lane_sum_im_next;
        end
    end

    // Round accumulator
    // The rounding bias enters with the first lane sum, which keeps its add
    // off the path to the output register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_re <= '0;
            acc_im <= '0;
        end else if (step == ACC_FIRST_STEP) begin
            acc_re <= ACC_BITS'(lane_sum_re) + ROUND_BIAS;
            acc_im <= ACC_BITS'(lane_sum_im) + ROUND_BIAS;
        end else begin
            acc_re <= acc_re + ACC_BITS'(lane_sum_re);
            acc_im <= acc_im + ACC_BITS'(lane_sum_im);
        end
    end

    // Filter output register
    function automatic logic [15:0] round_saturate(input logic signed [ACC_BITS-1:0] value);
        logic signed [ACC_BITS-1:0] rounded;
        rounded = value >>> 6;
        if (rounded > OUT_MAX) begin
            return 16'h7fff;
        end
        if (rounded < OUT_MIN) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

    assign output_load = filter_done && (step == ACC_FIRST_STEP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_valid <= 1'b0;
        end else begin
            eq_valid <= output_load;
        end
    end

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_load || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_data <= '0;
        end else begin
            eq_data <= {round_saturate(acc_re), round_saturate(acc_im)};
        end
    end

endmodule
