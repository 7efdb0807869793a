// Register transfer handshake

module ctrl_handshake (
    input  logic hclk,
    input  logic rst_h,
    input  logic start,
    input  logic abandon,
    output logic idle,
    output logic launch,
    output logic taken,
    output logic done,
    input  logic mc_clk,
    input  logic rst_mc,
    output logic apply
);

    // Request side states, bit 0 is the request itself
    typedef enum logic [1:0] {
        SEND_IDLE    = 2'b00,
        SEND_REQUEST = 2'b01,
        SEND_RELEASE = 2'b10
    } send_state_t;

    send_state_t send_state_q;
    logic        request_seen;
    logic        acknowledge_q;
    logic        acknowledge_seen;

    // Sequence the request
    // A request starts only once the acknowledge of the last one has
    // fallen, which an hclk reset in mid-transfer can leave high for a few
    // cycles. A request is dropped without waiting when the mc side enters
    // reset.
    // The mc side cannot take it during its reset, and the minimum reset
    // length lets the dropped request reach the mc side before the reset
    // ends, so the data may change as soon as it is dropped.
    always_ff @(posedge hclk) begin
        if (rst_h) begin
            send_state_q <= SEND_IDLE;
        end else begin
            case (send_state_q)
                SEND_IDLE: begin
                    if (start && !abandon && !acknowledge_seen) begin
                        send_state_q <= SEND_REQUEST;
                    end
                end
                SEND_REQUEST: begin
                    if (abandon || acknowledge_seen) begin
                        send_state_q <= SEND_RELEASE;
                    end
                end
                default: begin
                    if (!acknowledge_seen) begin
                        send_state_q <= SEND_IDLE;
                    end
                end
            endcase
        end
    end

    assign idle   = (send_state_q == SEND_IDLE);
    assign launch = !rst_h & (send_state_q == SEND_IDLE) & start & !abandon & !acknowledge_seen;
    assign taken = (send_state_q == SEND_REQUEST) & acknowledge_seen & !abandon;
    assign done  = (send_state_q == SEND_RELEASE) & !acknowledge_seen;

    // Cross the request
    sync_2ff u_sync_request (
        .clk (mc_clk),
        .d   (send_state_q[0]),
        .q   (request_seen)
    );

    // Acknowledge on the mc side
    always_ff @(posedge mc_clk) begin
        if (rst_mc) begin
            acknowledge_q <= 1'b0;
        end else begin
            acknowledge_q <= request_seen;
        end
    end

    assign apply = request_seen & !acknowledge_q & !rst_mc;

    // Cross the acknowledge
    sync_2ff u_sync_acknowledge (
        .clk (hclk),
        .d   (acknowledge_q),
        .q   (acknowledge_seen)
    );

endmodule
