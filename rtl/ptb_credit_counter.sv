// Outbound credit counter for one virtual channel

module ptb_credit_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       open,
    input  logic       start,
    input  logic [4:0] init,
    input  logic       credit_in,
    input  logic       spend,
    output logic       available
);

    logic       credit_seen;
    logic       spend_seen;
    logic [5:0] count;
    logic [5:0] count_next;

    // Register the port first
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_seen <= 1'b0;
        end else begin
            credit_seen <= credit_in;
        end
    end

    // Take a spend off the count one cycle later
    // The count then stays out of the commit path, and the registered flag
    // counts the spend of this cycle with both outcomes compared ahead, so
    // the channel starts from a flop and the commit only selects.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spend_seen <= 1'b0;
        end else begin
            spend_seen <= spend && !start;
        end
    end

    assign count_next = count + {5'd0, credit_seen && open} - {5'd0, spend_seen};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 6'd0;
        end else if (start) begin
            count <= {1'b0, init};
        end else begin
            count <= count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            available <= 1'b0;
        end else if (start) begin
            available <= (init != 5'd0);
        end else if (spend) begin
            available <= (count_next > 6'd1);
        end else begin
            available <= (count_next != 6'd0);
        end
    end

endmodule
