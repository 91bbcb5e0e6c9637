// Scalar register file: flops with one clock gate per entry, three read ports
// and two write ports. Out-of-range indexes read 0 and never write; the
// uniform result wins over a scalar writeback on the same entry.
module rf_scalar_file #(
    parameter SCALAR_ENTRIES = 96
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [23:0] read_index,
    output wire [95:0] read_data,
    input  wire        uniform_write,
    input  wire [7:0]  uniform_index,
    input  wire [31:0] uniform_data,
    input  wire        writeback_write,
    input  wire [7:0]  writeback_index,
    input  wire [31:0] writeback_data
);

    // indexes from SCALAR_ENTRIES to 127 select constant zeros
    wire [31:0] entry [0:127];

    genvar e;
    generate
        for (e = 0; e < SCALAR_ENTRIES; e = e + 1) begin : g_entry
            wire       uniform_hit = uniform_write & ({24'd0, uniform_index} == e);
            wire       writeback_hit = writeback_write & ({24'd0, writeback_index} == e);
            wire       entry_clk;
            reg [31:0] value;

            clock_gate u_cg (
                .clk       (clk),
                .enable    (uniform_hit | writeback_hit),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= uniform_hit ? uniform_data : writeback_data;
            end

            assign entry[e] = value;
        end

        for (e = SCALAR_ENTRIES; e < 128; e = e + 1) begin : g_absent
            assign entry[e] = 32'd0;
        end
    endgenerate

    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : g_read
            wire [7:0] index = read_index[8*p +: 8];

            assign read_data[32*p +: 32] = index[7] ? 32'd0 : entry[index[6:0]];
        end
    endgenerate

endmodule
