// Ring node on ring_clk. Every packet passes through one register stage;
// a request addressed here (hop 0) is answered in place. Writes and reads
// open a request to the core over a four-phase handshake, and a fetch returns
// the state of the last request and the last read value.
module rf_ring_node (
    input  wire        ring_clk,
    input  wire        reset_early,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [55:0] in_data,
    output reg         out_valid,
    output reg  [55:0] out_data,
    output reg         request,
    output reg         request_read,
    output reg  [7:0]  request_addr,
    output reg  [6:0]  request_data,
    input  wire        core_acknowledge,
    input  wire        core_in_reset,
    input  wire [15:0] core_read_data
);

    localparam [1:0] FETCH_DONE    = 2'd0;
    localparam [1:0] FETCH_PENDING = 2'd1;
    localparam [1:0] FETCH_REFUSED = 2'd2;
    localparam [1:0] FETCH_NONE    = 2'd3;

    // crossings from the core
    wire acknowledge_seen;
    wire in_reset_seen;

    sync_cell #(.RESET_VALUE(1'b0)) u_sync_acknowledge (
        .clk   (ring_clk),
        .reset (reset),
        .d     (core_acknowledge),
        .q     (acknowledge_seen)
    );

    sync_cell #(.RESET_VALUE(1'b1)) u_sync_in_reset (
        .clk   (ring_clk),
        .reset (reset),
        .d     (core_in_reset),
        .q     (in_reset_seen)
    );

    // packet fields
    wire [31:0] data = in_data[31:0];
    wire [7:0]  addr = in_data[39:32];
    wire [7:0]  hop = in_data[47:40];
    wire [1:0]  op = in_data[49:48];
    wire        answer = in_data[50];
    wire        for_us = in_valid & ~answer & (hop == 8'd0);

    // request state
    reg       core_ready;
    reg [1:0] fetch_status;
    reg [15:0] last_read;

    wire done = request & acknowledge_seen;
    wire cancel = request & ~acknowledge_seen & in_reset_seen;
    // a request is refused at every edge at which the node's reset acts
    wire refused = reset_early | reset | in_reset_seen | ~core_ready;
    wire busy = request | acknowledge_seen;
    wire [1:0] request_status = refused ? 2'd2 : (busy ? 2'd1 : 2'd0);
    wire accept = for_us & ~op[1] & ~refused & ~busy;

    // The request is cleared straight from the synchroniser, one edge ahead of
    // the rest, so that the core never samples it undefined after power-up.
    always @(posedge ring_clk) begin
        if (reset_early | reset) begin
            request <= 1'b0;
        end else begin
            request <= accept | (request & ~done & ~cancel);
        end
    end

    always @(posedge ring_clk) begin
        if (reset) begin
            fetch_status <= FETCH_NONE;
            core_ready <= 1'b0;
        end else begin
            core_ready <= core_ready | (~in_reset_seen & ~acknowledge_seen);
            if (accept) begin
                fetch_status <= FETCH_PENDING;
            end else if (done) begin
                fetch_status <= FETCH_DONE;
            end else if (cancel) begin
                fetch_status <= FETCH_REFUSED;
            end
        end
    end

    wire request_clk;
    wire last_read_clk;

    clock_gate u_cg_request (
        .clk       (ring_clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_read <= op[0];
        request_addr <= addr;
        request_data <= data[6:0];
    end

    clock_gate u_cg_last_read (
        .clk       (ring_clk),
        .enable    ((done & request_read) | reset),
        .scan_en   (scan_en),
        .gated_clk (last_read_clk)
    );

    always @(posedge last_read_clk) begin
        if (reset) begin
            last_read <= 16'd0;
        end else begin
            last_read <= core_read_data;
        end
    end

    // answer
    wire [1:0]  status = (op == 2'd3) ? 2'd3 : ((op == 2'd2) ? fetch_status : request_status);
    wire [55:0] answered = {3'b000, status, 1'b1, op, 8'd0, addr, (op == 2'd2) ? {16'd0, last_read} : data};
    wire [55:0] passed = {in_data[55:48], hop - 8'd1, in_data[39:0]};
    wire        out_clk;

    always @(posedge ring_clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    clock_gate u_cg_out (
        .clk       (ring_clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= answer ? in_data : (for_us ? answered : passed);
    end

endmodule
