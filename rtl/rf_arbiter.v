// Decides each cycle which reads of the two issue-stage words are served.
// The older word takes every bank it needs first and the younger fills the
// idle banks with its vector sources. Scalar sources of the older word use the
// three scalar ports in its first cycle as older, and its uniform operation
// takes the ports left over, or all of them one cycle later.
module rf_arbiter (
    // older word
    input  wire        older_valid,
    input  wire [2:0]  older_vector_pending,
    input  wire        older_scalar_pending,
    input  wire        older_uniform_pending,
    input  wire        older_departure_pending,
    input  wire [11:0] older_bank,
    input  wire [20:0] older_row,
    input  wire [2:0]  older_equal,
    input  wire [2:0]  older_first,
    input  wire        older_imm,
    input  wire        older_has_reads,
    input  wire        older_collector,
    // younger word
    input  wire        younger_valid,
    input  wire [2:0]  younger_vector_pending,
    input  wire        younger_scalar_pending,
    input  wire        younger_uniform_pending,
    input  wire        younger_departure_pending,
    input  wire [11:0] younger_bank,
    input  wire [20:0] younger_row,
    input  wire [2:0]  younger_equal,
    input  wire        younger_has_reads,
    input  wire        younger_collector,
    // service
    output wire [2:0]  older_vector_left,
    output wire [2:0]  younger_vector_left,
    output wire        older_leaves,
    output wire        younger_leaves,
    output wire        older_departs,
    output wire        younger_departs,
    output wire        stall,
    output wire        stall_bank,
    // bank reads
    output wire [3:0]  bank_valid,
    output wire [27:0] bank_row,
    output wire [3:0]  bank_collector,
    output wire [11:0] bank_slots,
    // scalar ports
    output wire        scalar_go,
    output wire        uniform_go,
    output wire [2:0]  port_scalar,
    output wire [2:0]  port_a,
    output wire [2:1]  port_b
);

    // sources of one word on one register share a read
    // (equal[0]: sources 0 and 1, equal[1]: 0 and 2, equal[2]: 1 and 2)
    function [2:0] shared;
        input [2:0] pending;
        input [2:0] equal;
        begin
            shared[0] = pending[0];
            shared[1] = pending[1] & (~pending[0] | equal[0]);
            shared[2] = pending[2] & ((~pending[0] & ~pending[1]) | (pending[0] & equal[1])
                                      | (~pending[0] & pending[1] & equal[2]));
        end
    endfunction

    function [2:0] lowest;
        input [2:0] pending;
        begin
            lowest[0] = pending[0];
            lowest[1] = pending[1] & ~pending[0];
            lowest[2] = pending[2] & ~pending[1] & ~pending[0];
        end
    endfunction

    // banks
    wire [2:0] older_served_bank [0:3];
    wire [2:0] younger_served_bank [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [2:0] older_wants = older_vector_pending
                                     & {older_bank[8 + b], older_bank[4 + b], older_bank[b]};
            wire       older_uses = |older_wants;
            wire [2:0] older_pick = lowest(older_wants);
            wire [2:0] younger_wants = younger_vector_pending & {3{~older_uses}}
                                       & {younger_bank[8 + b], younger_bank[4 + b], younger_bank[b]};
            wire [2:0] younger_pick = lowest(younger_wants);

            assign older_served_bank[b] = shared(older_wants, older_equal);
            assign younger_served_bank[b] = shared(younger_wants, younger_equal);

            assign bank_valid[b] = older_uses | (|younger_wants);
            assign bank_row[7*b +: 7] = ({7{older_pick[0]}} & older_row[6:0])
                                      | ({7{older_pick[1]}} & older_row[13:7])
                                      | ({7{older_pick[2]}} & older_row[20:14])
                                      | ({7{younger_pick[0]}} & younger_row[6:0])
                                      | ({7{younger_pick[1]}} & younger_row[13:7])
                                      | ({7{younger_pick[2]}} & younger_row[20:14]);
            assign bank_collector[b] = older_uses ? older_collector : younger_collector;
            assign bank_slots[3*b +: 3] = older_uses ? older_served_bank[b] : younger_served_bank[b];
        end
    endgenerate

    wire [2:0] older_served = older_served_bank[0] | older_served_bank[1]
                            | older_served_bank[2] | older_served_bank[3];
    wire [2:0] younger_served = younger_served_bank[0] | younger_served_bank[1]
                              | younger_served_bank[2] | younger_served_bank[3];

    assign older_vector_left = older_vector_pending & ~older_served;
    assign younger_vector_left = younger_vector_pending & ~younger_served;

    // scalar ports
    wire [2:0] free = ~(older_first & {3{older_scalar_pending}});
    wire       two_free = (free[0] & free[1]) | (free[0] & free[2]) | (free[1] & free[2]);
    wire       fits = older_imm ? (|free) : two_free;
    wire [2:0] first_free = lowest(free);
    wire [2:1] second_free = {free[2] & (free[1] ^ free[0]), free[1] & free[0]};

    assign scalar_go = older_valid & older_scalar_pending;
    assign uniform_go = older_valid & older_uniform_pending & fits;
    assign port_scalar = older_first & {3{scalar_go}};
    assign port_a = first_free & {3{uniform_go}};
    assign port_b = second_free & {2{uniform_go & ~older_imm}};

    // departure from the stage
    wire older_reads_done = ~|older_vector_left;
    wire younger_reads_done = ~|younger_vector_left & ~younger_scalar_pending;

    assign older_leaves = older_valid & older_reads_done & (~older_uniform_pending | fits);
    assign younger_leaves = older_leaves & younger_valid & younger_reads_done & ~younger_uniform_pending;

    // a vector operation is complete with its last read, or when it leaves if it has none
    assign older_departs = older_valid & older_departure_pending
                         & (older_has_reads ? older_reads_done : older_leaves);
    assign younger_departs = younger_valid & younger_departure_pending
                           & (younger_has_reads ? younger_reads_done : younger_leaves);

    assign stall = older_valid & ~older_leaves;
    assign stall_bank = ~older_reads_done;

endmodule
