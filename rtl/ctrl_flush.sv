// Flush sequencer

module ctrl_flush (
    input  logic clk,
    input  logic rst,
    input  logic start,
    input  logic pipeline_idle,
    input  logic coal_idle,
    input  logic flush_close_done,
    input  logic bins_empty,
    input  logic egress_idle,
    output logic busy,
    output logic flush_close,
    output logic flush_bins
);

    // Flush steps, bit 0 is busy, bit 1 the close request, bit 2 the bins request
    typedef enum logic [3:0] {
        FLUSH_IDLE  = 4'b0000,
        FLUSH_STOP  = 4'b0001,
        FLUSH_CLOSE = 4'b0011,
        FLUSH_COAL  = 4'b1001,
        FLUSH_BINS  = 4'b0101
    } flush_state_t;

    flush_state_t state_q;

`ifdef CREEK_MSE_G12
    (* keep *) flush_state_t next_state [2];

    // Step through the flush, once for a busy and once for an idle coalescer
    // coal_idle comes late, from every write buffer of the coalescer, so it only picks between the two.
    for (genvar idle = 0; idle < 2; idle++) begin : g_step
        logic coal_done;

        assign coal_done = idle != 0;

        always_comb begin
            next_state[idle] = state_q;
            if (rst) begin
                next_state[idle] = FLUSH_IDLE;
            end else begin
                case (state_q)
                    FLUSH_IDLE: begin
                        if (start) begin
                            next_state[idle] = FLUSH_STOP;
                        end
                    end
                    FLUSH_STOP: begin
                        if (pipeline_idle && coal_done) begin
                            next_state[idle] = FLUSH_CLOSE;
                        end
                    end
                    FLUSH_CLOSE: begin
                        if (flush_close_done) begin
                            next_state[idle] = FLUSH_COAL;
                        end
                    end
                    FLUSH_COAL: begin
                        if (coal_done) begin
                            next_state[idle] = FLUSH_BINS;
                        end
                    end
                    default: begin
                        if (bins_empty && coal_done && egress_idle) begin
                            next_state[idle] = FLUSH_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        state_q <= coal_idle ? next_state[1] : next_state[0];
    end
`else
    // Step through the flush
    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= FLUSH_IDLE;
        end else begin
            case (state_q)
                FLUSH_IDLE: begin
                    if (start) begin
                        state_q <= FLUSH_STOP;
                    end
                end
                FLUSH_STOP: begin
                    if (pipeline_idle && coal_idle) begin
                        state_q <= FLUSH_CLOSE;
                    end
                end
                FLUSH_CLOSE: begin
                    if (flush_close_done) begin
                        state_q <= FLUSH_COAL;
                    end
                end
                FLUSH_COAL: begin
                    if (coal_idle) begin
                        state_q <= FLUSH_BINS;
                    end
                end
                default: begin
                    if (bins_empty && coal_idle && egress_idle) begin
                        state_q <= FLUSH_IDLE;
                    end
                end
            endcase
        end
    end
`endif

    assign busy        = state_q[0];
    assign flush_close = state_q[1];
    assign flush_bins  = state_q[2];

endmodule
