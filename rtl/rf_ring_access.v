// Core side of the ring handshake and the register map. The request fields
// are held steady by the ring node from request rise to acknowledge, so only
// the request itself is synchronised. The in-reset flag keeps the core from
// acting on a request raised before its reset ended.
module rf_ring_access #(
    parameter SCALAR_ENTRIES = 96
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         request,
    input  wire         request_read,
    input  wire [7:0]   request_addr,
    input  wire [6:0]   request_data,
    output reg          acknowledge,
    output reg          in_reset,
    output reg  [15:0]  read_data,
    input  wire [55:0]  base,
    input  wire [255:0] counts,
    output wire [7:0]   base_write,
    output wire [6:0]   base_write_data,
    output wire [15:0]  counter_clear
);

    wire request_seen;

    // Reads as requesting through and just after a reset, so in_reset clears only on a
    // request that the synchroniser has really seen low.
    sync_cell #(.RESET_VALUE(1'b1)) u_sync_request (
        .clk   (clk),
        .reset (reset),
        .d     (request),
        .q     (request_seen)
    );

    wire act = request_seen & ~acknowledge & ~in_reset & ~reset;

    always @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
            in_reset <= 1'b1;
        end else begin
            acknowledge <= request_seen & (acknowledge | act);
            in_reset <= in_reset & request_seen;
        end
    end

    // register map: 0x00 base, 0x08 bank conflicts, 0x10 port conflicts, 0x18 size
    wire [2:0]  wave = request_addr[2:0];
    wire [4:0]  group = request_addr[7:3];
    localparam integer SIZE = SCALAR_ENTRIES;

    wire [15:0] map_value = (group == 5'd0) ? {9'd0, base[7*wave +: 7]}
                          : (group == 5'd1) ? counts[16*wave +: 16]
                          : (group == 5'd2) ? counts[128 + 16*wave +: 16]
                          : (request_addr == 8'h18) ? SIZE[15:0]
                          : 16'd0;
    wire        write_act = act & ~request_read;
    wire [7:0]  wave_select = 8'd1 << wave;
    wire        read_clk;

    assign base_write = wave_select & {8{write_act & (group == 5'd0)}};
    assign base_write_data = request_data;
    assign counter_clear = {wave_select & {8{write_act & (group == 5'd2)}},
                            wave_select & {8{write_act & (group == 5'd1)}}};

    clock_gate u_cg (
        .clk       (clk),
        .enable    (act & request_read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    // held while acknowledge is high, for the ring to sample
    always @(posedge read_clk) begin
        read_data <= map_value;
    end

endmodule
