// ============================================================================
// top_reset_sync.sv : reset synchronizer with two distribution stages
// ============================================================================

module top_reset_sync (
    input  logic clk,
    input  logic port_rst_n,
    input  logic test_mode,
    output logic early_rst_n,
    output logic rst_n
);

    logic synced;
    logic stage3;
    logic stage4;

    // Release synchronizer
    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_sync (
        .clk      (clk),
        .rst_n    (port_rst_n),
        .data_in  (1'b1),
        .data_out (synced)
    );

    // Distribution stages
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            stage3 <= 1'b0;
            stage4 <= 1'b0;
        end else begin
            stage3 <= synced;
            stage4 <= stage3;
        end
    end

    // Test mode bypass. An OR takes the place of a multiplexer, which built
    // of gates could pulse the clears when test_mode changes. The port
    // clears both stages, so in test_mode the OR follows the port.
    assign early_rst_n = synced || (test_mode && port_rst_n);
    assign rst_n       = stage4 || (test_mode && port_rst_n);

endmodule
