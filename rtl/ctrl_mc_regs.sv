// Register copies on mc_clk

module ctrl_mc_regs (
    input  logic        mc_clk,
    input  logic        mc_gated_clk,
    input  logic        rst_mc,
    input  logic        rst_h_in_mc,
    input  logic        apply,
    input  logic        load_event,
    input  logic        flush_event,
    input  logic        ecc_event,
    input  logic        host_enable,
    input  logic [6:0]  host_throttle_level,
    input  logic [2:0]  host_throttle_shift,
    input  logic [35:0] host_region_base,
    input  logic [4:0]  host_region_size,
    input  logic [2:0]  host_region_load,
    input  logic [5:0]  host_ecc_bit_a,
    input  logic [5:0]  host_ecc_bit_b,
    input  logic        host_ecc_flip_a,
    input  logic        host_ecc_flip_both,
    input  logic        sweep_busy,
    input  logic        flush_busy,
    input  logic        ecc_inject_done,
    output logic        flush_start,
    output logic        enable,
    output logic        sweep_busy_seen,
    output logic        ecc_pending,
    output logic        read_enable,
    output logic [6:0]  throttle_level,
    output logic [2:0]  throttle_shift,
    output logic [35:0] region_base,
    output logic [4:0]  region_size,
    output logic        ecc_inject_request,
    output logic [5:0]  ecc_inject_bit_a,
    output logic [5:0]  ecc_inject_bit_b,
    output logic        ecc_inject_double
);

    logic        load;
    logic        inject;
    logic        enable_q;
    logic        sweep_busy_q;
    logic        ecc_request_q;
    logic        ecc_pending_q;
    logic [6:0]  throttle_level_q;
    logic [2:0]  throttle_shift_q;
    logic [35:0] region_base_q;
    logic [4:0]  region_size_q;
    logic [5:0]  ecc_bit_a_q;
    logic [5:0]  ecc_bit_b_q;
    logic        ecc_double_q;

    // Decode the transfer
    assign load        = apply & load_event;
    assign inject      = apply & ecc_event & (host_ecc_flip_a | host_ecc_flip_both);
    assign flush_start = apply & flush_event;

    // Hold the enable
    // Either reset clears it, and only a transfer that loads the registers
    // sets it again.
    always_ff @(posedge mc_clk) begin
        if (rst_mc || rst_h_in_mc) begin
            enable_q <= 1'b0;
        end else if (load) begin
            enable_q <= host_enable;
        end
    end

    // Register the sweep for reads and status
    always_ff @(posedge mc_clk) begin
        sweep_busy_q <= sweep_busy;
    end

    // Send the injection request as a pulse
    always_ff @(posedge mc_clk) begin
        if (rst_mc) begin
            ecc_request_q <= 1'b0;
            ecc_pending_q <= 1'b0;
        end else begin
            ecc_request_q <= inject;
            if (inject) begin
                ecc_pending_q <= 1'b1;
            end else if (ecc_inject_done) begin
                ecc_pending_q <= 1'b0;
            end
        end
    end

    // Load the copies
    // Each region register loads only when the hclk side has it as written
    // since hresetn, so lines that leave after an hresetn keep the region
    // that software wrote before it until software writes it again.
    always_ff @(posedge mc_gated_clk) begin
        if (rst_mc) begin
            throttle_level_q <= '0;
            throttle_shift_q <= '0;
            region_base_q    <= '0;
            region_size_q    <= 5'd24;
        end else if (load) begin
            throttle_level_q <= host_throttle_level;
            throttle_shift_q <= host_throttle_shift;
            if (host_region_load[0]) begin
                region_base_q[31:0] <= host_region_base[31:0];
            end
            if (host_region_load[1]) begin
                region_base_q[35:32] <= host_region_base[35:32];
            end
            if (host_region_load[2]) begin
                region_size_q <= host_region_size;
            end
        end
    end

    always_ff @(posedge mc_gated_clk) begin
        if (inject) begin
            ecc_bit_a_q  <= host_ecc_bit_a;
            ecc_bit_b_q  <= host_ecc_bit_b;
            ecc_double_q <= host_ecc_flip_both;
        end
    end

    assign enable             = enable_q;
    assign sweep_busy_seen    = sweep_busy_q;
    assign ecc_pending        = ecc_pending_q;
    assign read_enable        = enable_q & !sweep_busy_q & !flush_busy;
    assign throttle_level     = throttle_level_q;
    assign throttle_shift     = throttle_shift_q;
    assign region_base        = region_base_q;
    assign region_size        = region_size_q;
    assign ecc_inject_request = ecc_request_q;
    assign ecc_inject_bit_a   = ecc_bit_a_q;
    assign ecc_inject_bit_b   = ecc_bit_b_q;
    assign ecc_inject_double  = ecc_double_q;

endmodule
