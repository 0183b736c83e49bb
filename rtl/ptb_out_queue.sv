// Outbound output register and skid entries

module ptb_out_queue #(
    parameter int WIDTH     = 8,
    parameter int DEPTH     = 3,
    parameter bit ROOM_FLOP = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,

    // from the formation stage
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             push_next,
    output logic             room,

    // port
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    localparam int SKID = DEPTH - 1;

    logic [WIDTH-1:0] port_slot;
    logic [WIDTH-1:0] skid [SKID];
    logic [1:0]       count;
    logic             pop;
    logic [1:0]       count_after_pop;
    logic [2:0]       fill;
    logic             take;
    logic             skid_empty;
    logic [WIDTH-1:0] head;
    logic [$clog2(SKID)-1:0] skid_read;
    logic [$clog2(SKID)-1:0] skid_write;

    assign out_valid = (count != 2'd0);
    assign out_data  = port_slot;
    assign pop       = out_valid && out_ready;

    assign count_after_pop = count - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count_after_pop + {1'b0, push};
        end
    end

    // Room for one more commit
    // The message in the formation register is the commit of the last cycle,
    // so the room follows from two flops and the commit ends in the formation
    // register. With ROOM_FLOP the flag is registered from the next count and
    // the message committed now, with both outcomes compared ahead, so the
    // channel starts from a flop and the commit only selects. A pop in this
    // cycle is counted, so a steady stream keeps its room.
    assign fill = {1'b0, count_after_pop} + {2'd0, push};

    if (ROOM_FLOP) begin : g_room_flop
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                room <= 1'b1;
            end else if (push_next) begin
                room <= fill < 3'(DEPTH - 1);
            end else begin
                room <= fill < 3'(DEPTH);
            end
        end
    end else begin : g_room_logic
        assign room = ({1'b0, count} + {2'd0, push}) < 3'(DEPTH);
    end

    // Port register
    // The port register drives the port, so the port comes straight from a
    // flop. It is the only flop whose load depends on the port's ready, and
    // the message it loads is chosen from flops before ready arrives.
    assign skid_empty = (count < 2'd2);
    assign take       = out_ready || !out_valid;
    assign head       = skid_empty ? push_data : skid[skid_read];

    always_ff @(posedge clk) begin
        if (take) begin
            port_slot <= head;
        end
    end

    // Skid entries
    // Every push is written at the write pointer, which is a free entry. The
    // pointer moves on only when the message stays in the skid entries.
    always_ff @(posedge clk) begin
        if (push) begin
            skid[skid_write] <= push_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_read  <= '0;
            skid_write <= '0;
        end else begin
            if (take && !skid_empty) begin
                skid_read <= (32'(skid_read) == SKID - 1) ? '0 : skid_read + 1'b1;
            end
            if (push && !(take && skid_empty)) begin
                skid_write <= (32'(skid_write) == SKID - 1) ? '0 : skid_write + 1'b1;
            end
        end
    end

endmodule
