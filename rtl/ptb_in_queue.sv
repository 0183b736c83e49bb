// Inbound port register and skid register

module ptb_in_queue #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             open,

    // port
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    // head
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             pop
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             arrive;
    logic             head_free;
    logic             head_load;
    logic             skid_load;
    logic             head_valid_next;
    logic             skid_valid_next;

    assign arrive    = in_valid && in_ready;
    assign head_free = pop || !head_valid;

    // The head takes the skid entry first, then the port
    assign head_load       = head_free && (skid_valid || arrive);
    assign skid_load       = arrive && (skid_valid || !head_free);
    assign head_valid_next = head_free ? (skid_valid || arrive) : 1'b1;
    assign skid_valid_next = skid_load || (skid_valid && !head_free);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            in_ready   <= open && !skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_data <= skid_valid ? skid_data : in_data;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_load) begin
            skid_data <= in_data;
        end
    end

endmodule
