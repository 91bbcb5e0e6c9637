// One lane-pair column: macro k of every bank with its read and write
// pipelines, the crossbar, both collectors' slots and the operand register
// slice for lanes 2k and 2k+1. Data never crosses between columns.
module rf_column (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [3:0]   request_valid,
    input  wire [27:0]  request_row,
    input  wire [3:0]   request_collector,
    input  wire [11:0]  request_slots,
    input  wire         write_valid,
    input  wire [3:0]   write_bank,
    input  wire [6:0]   write_row,
    input  wire [1:0]   write_lanes,
    input  wire [63:0]  write_data,
    input  wire [2:0]   scalar_valid,
    input  wire         scalar_collector,
    input  wire [95:0]  scalar_data,
    input  wire         transfer,
    input  wire         transfer_collector,
    input  wire [2:0]   transfer_slots,
    output wire [191:0] operands
);

    // write stages 2 and 3
    wire        stage2_valid;
    wire [3:0]  stage2_bank;
    wire [6:0]  stage2_row;
    wire [63:0] stage2_data;
    wire [63:0] stage2_bit_mask;
    wire [3:0]  macro_write_enable;
    wire [63:0] stage3_data;
    wire [3:0]  stage3_halves;

    rf_column_write u_write (
        .clk                (clk),
        .scan_en            (scan_en),
        .stage1_valid       (write_valid),
        .stage1_bank        (write_bank),
        .stage1_row         (write_row),
        .stage1_lanes       (write_lanes),
        .stage1_data        (write_data),
        .stage2_valid       (stage2_valid),
        .stage2_bank        (stage2_bank),
        .stage2_row         (stage2_row),
        .stage2_data        (stage2_data),
        .stage2_bit_mask    (stage2_bit_mask),
        .macro_write_enable (macro_write_enable),
        .stage3_data        (stage3_data),
        .stage3_halves      (stage3_halves)
    );

    // banks
    wire [3:0]   read_valid;
    wire [3:0]   read_collector;
    wire [11:0]  read_slots;
    wire [255:0] read_data;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire        macro_read_enable;
            wire [6:0]  macro_read_row;
            wire [63:0] macro_read_data;

            rf_bank_read u_read (
                .clk               (clk),
                .reset             (reset),
                .scan_en           (scan_en),
                .request_valid     (request_valid[b]),
                .request_row       (request_row[7*b +: 7]),
                .request_collector (request_collector[b]),
                .request_slots     (request_slots[3*b +: 3]),
                .macro_read_enable (macro_read_enable),
                .macro_read_row    (macro_read_row),
                .macro_read_data   (macro_read_data),
                .write_valid       (stage2_valid & stage2_bank[b]),
                .write_row         (stage2_row),
                .held_data         (stage3_data),
                .held_halves       (stage3_halves),
                .data_valid        (read_valid[b]),
                .data_collector    (read_collector[b]),
                .data_slots        (read_slots[3*b +: 3]),
                .data              (read_data[64*b +: 64])
            );

            regfile_macro u_macro (
                .clk          (clk),
                .read_enable  (macro_read_enable),
                .read_row     (macro_read_row),
                .read_data    (macro_read_data),
                .write_enable (macro_write_enable[b]),
                .write_row    (stage2_row),
                .write_data   (stage2_data),
                .write_mask   (stage2_bit_mask)
            );
        end
    endgenerate

    // scalar broadcast
    wire [2:0]  broadcast_valid;
    wire        broadcast_collector;
    wire [95:0] broadcast_data;

    rf_scalar_broadcast u_broadcast (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .in_valid      (scalar_valid),
        .in_collector  (scalar_collector),
        .in_data       (scalar_data),
        .out_valid     (broadcast_valid),
        .out_collector (broadcast_collector),
        .out_data      (broadcast_data)
    );

    // crossbar into the collectors
    wire [5:0]   slot_load;
    wire [383:0] slot_data;
    wire [191:0] collector0;
    wire [191:0] collector1;

    rf_crossbar u_crossbar (
        .bank_valid       (read_valid),
        .bank_collector   (read_collector),
        .bank_slots       (read_slots),
        .bank_data        (read_data),
        .scalar_valid     (broadcast_valid),
        .scalar_collector (broadcast_collector),
        .scalar_data      (broadcast_data),
        .slot_load        (slot_load),
        .slot_data        (slot_data)
    );

    rf_collector u_collector0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .load      (slot_load[2:0]),
        .load_data (slot_data[191:0]),
        .slots     (collector0)
    );

    rf_collector u_collector1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .load      (slot_load[5:3]),
        .load_data (slot_data[383:192]),
        .slots     (collector1)
    );

    rf_operand_reg u_operand (
        .clk                (clk),
        .scan_en            (scan_en),
        .transfer           (transfer),
        .transfer_collector (transfer_collector),
        .transfer_slots     (transfer_slots),
        .collector0         (collector0),
        .collector1         (collector1),
        .operands           (operands)
    );

endmodule
