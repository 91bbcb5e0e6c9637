// Read pipeline of one bank in one column. The address copy drives the
// macro; a write to the same row at the sampling edge is caught by comparing
// with write stage 2, and the written half lanes are taken from stage 3 when
// the macro data is registered, so unknown bits never leave this unit.
module rf_bank_read (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        request_valid,
    input  wire [6:0]  request_row,
    input  wire        request_collector,
    input  wire [2:0]  request_slots,
    output wire        macro_read_enable,
    output wire [6:0]  macro_read_row,
    input  wire [63:0] macro_read_data,
    input  wire        write_valid,
    input  wire [6:0]  write_row,
    input  wire [63:0] held_data,
    input  wire [3:0]  held_halves,
    output reg         data_valid,
    output reg         data_collector,
    output reg  [2:0]  data_slots,
    output reg  [63:0] data
);

    // address stage
    reg       address_valid;
    reg [6:0] address_row;
    reg       address_collector;
    reg [2:0] address_slots;

    // macro access stage
    reg       access_valid;
    reg       access_collector;
    reg [2:0] access_slots;
    reg       forward_hit;

    wire        data_clk;
    wire [63:0] merge_mask = {{16{held_halves[3]}}, {16{held_halves[2]}},
                              {16{held_halves[1]}}, {16{held_halves[0]}}} & {64{forward_hit}};

    always @(posedge clk) begin
        if (reset) begin
            address_valid <= 1'b0;
            access_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            address_valid <= request_valid;
            access_valid <= address_valid;
            data_valid <= access_valid;
        end
    end

    always @(posedge clk) begin
        address_row <= request_row;
        address_collector <= request_collector;
        address_slots <= request_slots;
        access_collector <= address_collector;
        access_slots <= address_slots;
        forward_hit <= write_valid & (write_row == address_row);
        data_collector <= access_collector;
        data_slots <= access_slots;
    end

    assign macro_read_enable = address_valid & ~scan_en;
    assign macro_read_row = address_row;

    clock_gate u_cg_data (
        .clk       (clk),
        .enable    (access_valid),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        data <= (held_data & merge_mask) | (macro_read_data & ~merge_mask);
    end

endmodule
