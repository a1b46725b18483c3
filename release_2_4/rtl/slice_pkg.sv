// ============================================================================
// slice_pkg.sv : pipeline depths and words crossing clock domains
// ============================================================================

package slice_pkg;

    // Filter and loop pipeline
    localparam int MULTIPLY_STAGES = 2;
    localparam int LOOP_LIMIT      = 13;

    // Ring registers held for the core
    typedef struct packed {
        logic [4:0]  step_size;
        logic [11:0] epoch_length;
        logic [3:0]  snap_slot;
        logic [3:0]  snap_seq;
        logic [3:0]  tap_slot;
        logic [4:0]  tap_index;
        logic [3:0]  tap_seq;
    } ring_config_t;

    // Core values held for the ring
    typedef struct packed {
        logic [23:0] tap_value;
        logic [3:0]  tap_seq;
        logic [7:0]  snap_bank;
        logic [7:0]  snap_valid;
        logic [3:0]  snap_done_seq;
        logic [15:0] epochs;
    } core_values_t;

endpackage
