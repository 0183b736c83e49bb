// Link activation

module ptb_cfg_link (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    output logic link_active_req,
    input  logic link_active_ack,
    output logic link_open,
    output logic link_start
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_active_req <= 1'b0;
            link_open       <= 1'b0;
            link_start      <= 1'b0;
        end else begin
            // Request once enabled and the partner has dropped its acknowledge
            if (enable && !link_active_ack) begin
                link_active_req <= 1'b1;
            end

            // Open on the acknowledge
            if (link_active_req && link_active_ack) begin
                link_open <= 1'b1;
            end
            link_start <= link_active_req && link_active_ack && !link_open;
        end
    end

endmodule
