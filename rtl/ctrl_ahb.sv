// AHB-Lite register port

module ctrl_ahb (
    input  logic        hclk,
    input  logic        rst_h,
    input  logic        rst_mc_in_h,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        transfer_idle,
    input  logic        transfer_launch,
    input  logic        transfer_taken,
    input  logic        transfer_done,
    output logic        transfer_start,
    output logic        load_event,
    output logic        flush_event,
    output logic        ecc_event,
    output logic        snapshot_event,
    output logic        host_enable,
    output logic [6:0]  host_throttle_level,
    output logic [2:0]  host_throttle_shift,
    output logic [35:0] host_region_base,
    output logic [4:0]  host_region_size,
    output logic [2:0]  host_region_load,
    output logic [5:0]  host_ecc_bit_a,
    output logic [5:0]  host_ecc_bit_b,
    output logic        host_ecc_flip_a,
    output logic        host_ecc_flip_both,
    input  logic        mc_enable_seen,
    input  logic        flush_busy_seen,
    input  logic        sweep_busy_seen,
    input  logic        ecc_pending_seen,
    input  logic [47:0] snapshot [8]
);

    localparam logic [31:0] ID_VALUE = 32'h4352_4B01;

    // Word indexes, haddr[6:2]; the counters take 16 to 31
    localparam logic [4:0] INDEX_ID         = 5'd0;
    localparam logic [4:0] INDEX_CTRL       = 5'd1;
    localparam logic [4:0] INDEX_STATUS     = 5'd2;
    localparam logic [4:0] INDEX_THROTTLE   = 5'd3;
    localparam logic [4:0] INDEX_BASE_LO    = 5'd4;
    localparam logic [4:0] INDEX_BASE_HI    = 5'd5;
    localparam logic [4:0] INDEX_SIZE       = 5'd6;
    localparam logic [4:0] INDEX_SNAPSHOT   = 5'd7;
    localparam logic [4:0] INDEX_ECC_INJECT = 5'd8;

    logic        accept;
    logic        register_space;
    logic        counter_space;
    logic        writable;
    logic        error;

    logic        access_q;
    logic        write_q;
    logic [4:0]  index_q;
    logic        error_first_q;
    logic        error_second_q;

    logic        mc_write;
    logic        snapshot_write;
    logic        hold;
    logic        commit;
    logic [4:0]  size_clamped;

    logic        enable_q;
    logic        ctrl_written_q;
    logic        throttle_written_q;
    logic [2:0]  region_written_q;
    logic        ecc_written_q;
    logic [6:0]  throttle_level_q;
    logic [2:0]  throttle_shift_q;
    logic [35:0] region_base_q;
    logic [4:0]  region_size_q;
    logic [5:0]  ecc_bit_a_q;
    logic [5:0]  ecc_bit_b_q;
    logic        ecc_flip_a_q;
    logic        ecc_flip_both_q;
    logic        load_event_q;
    logic        flush_event_q;
    logic        ecc_event_q;
    logic        snapshot_event_q;
    logic        load_event_d;
    logic        flush_event_d;
    logic        ecc_event_d;
    logic        snapshot_event_d;
    logic [5:0]  written_d;
    logic        sent_load_q;
    logic        sent_flush_q;
    logic        sent_ecc_q;
    logic        sent_snapshot_q;
    logic        sent_ctrl_q;
    logic        sent_throttle_q;
    logic [2:0]  sent_region_q;
    logic        sent_flip_a_q;
    logic        sent_flip_both_q;
    logic        flip_a_d;
    logic        flip_both_d;
    logic        snapshot_taken_q;
    logic        flush_requested_q;
    logic        events;

    logic [31:0] status;
    logic [47:0] counter;
    logic        enable_read;
    logic [6:0]  throttle_level_read;
    logic [2:0]  throttle_shift_read;
    logic [35:0] region_base_read;
    logic [4:0]  region_size_read;
    logic [5:0]  ecc_bit_a_read;
    logic [5:0]  ecc_bit_b_read;

    // Decode the address phase
    assign accept         = hsel & hready & htrans[1];
    assign register_space = (haddr[11:6] == 6'd0) & (haddr[5:2] <= 4'd8);
    assign counter_space  = (haddr[11:7] == 5'd0) & haddr[6];
    assign writable       = register_space & (haddr[5:2] != INDEX_ID[3:0]) & (haddr[5:2] != INDEX_STATUS[3:0]);
    assign error          = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | !(register_space | counter_space)
                          | (hwrite & !writable);

    always_ff @(posedge hclk) begin
        if (rst_h) begin
            access_q <= 1'b0;
            write_q  <= 1'b0;
            index_q  <= '0;
        end else if (hready) begin
            access_q <= accept & !error;
            write_q  <= hwrite;
            index_q  <= haddr[6:2];
        end
    end

    // Answer errors in two cycles
    always_ff @(posedge hclk) begin
        if (rst_h) begin
            error_first_q  <= 1'b0;
            error_second_q <= 1'b0;
        end else begin
            error_first_q  <= accept & error;
            error_second_q <= error_first_q;
        end
    end

    // Hold writes behind the handshake
    // While the mc side is in reset every write completes at once, because
    // the replay after that reset carries it.
    assign mc_write = access_q & write_q & (index_q != INDEX_SNAPSHOT);
    assign snapshot_write = access_q & write_q & (index_q == INDEX_SNAPSHOT);
    assign hold = !rst_mc_in_h & ((mc_write & !transfer_idle) | (snapshot_write & !snapshot_taken_q));
    assign commit = access_q & write_q & !hold & !rst_h;

    // Answer OKAY with no wait from the first cycle of the reset
    assign hreadyout = rst_h | (!error_first_q & !hold);
    assign hresp     = !rst_h & (error_first_q | error_second_q);

    // Write the registers
    assign size_clamped = (hwdata[4:0] < 5'd5) ? 5'd5 : (hwdata[4:0] > 5'd24) ? 5'd24 : hwdata[4:0];

    // Register values that cross to the mc side have no reset. A flag for
    // each register, cleared by hresetn, tells whether software has written
    // it since; an unwritten register reads its reset value. So an hresetn
    // never changes a value that the mc side may be sampling, and a transfer
    // after it can tell the written registers from the rest.
    always_ff @(posedge hclk) begin
        if (commit) begin
            case (index_q)
                INDEX_CTRL: begin
                    enable_q <= hwdata[0];
                end
                INDEX_THROTTLE: begin
                    throttle_level_q <= hwdata[6:0];
                    throttle_shift_q <= hwdata[10:8];
                end
                INDEX_BASE_LO: begin
                    region_base_q[31:0] <= hwdata;
                end
                INDEX_BASE_HI: begin
                    region_base_q[35:32] <= hwdata[3:0];
                end
                INDEX_SIZE: begin
                    region_size_q <= size_clamped;
                end
                INDEX_ECC_INJECT: begin
                    ecc_bit_a_q <= hwdata[5:0];
                    ecc_bit_b_q <= hwdata[13:8];
                end
                default: begin
                end
            endcase
        end
    end

    always_comb begin
        written_d = {ecc_written_q, region_written_q, throttle_written_q, ctrl_written_q};
        if (commit) begin
            case (index_q)
                INDEX_CTRL:       written_d[0] = 1'b1;
                INDEX_THROTTLE:   written_d[1] = 1'b1;
                INDEX_BASE_LO:    written_d[2] = 1'b1;
                INDEX_BASE_HI:    written_d[3] = 1'b1;
                INDEX_SIZE:       written_d[4] = 1'b1;
                INDEX_ECC_INJECT: written_d[5] = 1'b1;
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        if (rst_h) begin
            {ecc_written_q, region_written_q, throttle_written_q, ctrl_written_q} <= '0;
        end else begin
            {ecc_written_q, region_written_q, throttle_written_q, ctrl_written_q} <= written_d;
        end
    end

    // Clear the injection flags once used
    // The mc side raises its pending flag before it acknowledges, so once
    // the transfer is over a low pending flag means the injection is done.
    always_comb begin
        flip_a_d    = ecc_flip_a_q;
        flip_both_d = ecc_flip_both_q;
        if (commit && index_q == INDEX_ECC_INJECT) begin
            flip_a_d    = hwdata[16];
            flip_both_d = hwdata[17];
        end else if (transfer_idle && !ecc_event_q && !ecc_pending_seen) begin
            flip_a_d    = 1'b0;
            flip_both_d = 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (rst_h) begin
            ecc_flip_a_q    <= 1'b0;
            ecc_flip_both_q <= 1'b0;
        end else begin
            ecc_flip_a_q    <= flip_a_d;
            ecc_flip_both_q <= flip_both_d;
        end
    end

    // Collect events for the next transfer
    // Every event raised before the request is carried by it, and no event
    // is raised while it is out, so the acknowledge clears them all. A reset
    // of the mc side keeps the load event raised, which replays every
    // register once that reset has ended, and drops a snapshot, because the
    // reset clears the snapshot as well.
    always_comb begin
        load_event_d     = load_event_q;
        flush_event_d    = flush_event_q;
        ecc_event_d      = ecc_event_q;
        snapshot_event_d = snapshot_event_q;
        if (transfer_taken) begin
            load_event_d     = 1'b0;
            flush_event_d    = 1'b0;
            ecc_event_d      = 1'b0;
            snapshot_event_d = 1'b0;
        end
        if (rst_mc_in_h || (mc_write && commit)) begin
            load_event_d = 1'b1;
        end
        if (commit && index_q == INDEX_CTRL && hwdata[1]) begin
            flush_event_d = 1'b1;
        end
        if (commit && index_q == INDEX_ECC_INJECT) begin
            ecc_event_d = 1'b1;
        end
        if (snapshot_write && transfer_idle && !snapshot_event_q && !snapshot_taken_q && !rst_mc_in_h) begin
            snapshot_event_d = 1'b1;
        end
        if (rst_mc_in_h) begin
            snapshot_event_d = 1'b0;
        end
    end

    always_ff @(posedge hclk) begin
        if (rst_h) begin
            load_event_q     <= 1'b0;
            flush_event_q    <= 1'b0;
            ecc_event_q      <= 1'b0;
            snapshot_event_q <= 1'b0;
        end else begin
            load_event_q     <= load_event_d;
            flush_event_q    <= flush_event_d;
            ecc_event_q      <= ecc_event_d;
            snapshot_event_q <= snapshot_event_d;
        end
    end

    // Keep what the request carries
    // These flops take the events and flags at the edge where the request
    // rises, including a write that commits at that edge, and have no reset,
    // so they hold steady until the mc side has acknowledged even when
    // hresetn cuts the request. The register values are steady by then as
    // well, since no write commits while a request is out.
    always_ff @(posedge hclk) begin
        if (transfer_launch) begin
            sent_load_q      <= load_event_d;
            sent_flush_q     <= flush_event_d;
            sent_ecc_q       <= ecc_event_d;
            sent_snapshot_q  <= snapshot_event_d;
            sent_ctrl_q      <= written_d[0];
            sent_throttle_q  <= written_d[1];
            sent_region_q    <= written_d[4:2];
            sent_flip_a_q    <= flip_a_d;
            sent_flip_both_q <= flip_both_d;
        end
    end

    assign events = load_event_q | flush_event_q | ecc_event_q | snapshot_event_q;
    assign transfer_start = events;

    // Track the snapshot write
    always_ff @(posedge hclk) begin
        if (rst_h) begin
            snapshot_taken_q <= 1'b0;
        end else if (transfer_taken && snapshot_event_q && snapshot_write) begin
            snapshot_taken_q <= 1'b1;
        end else if (commit) begin
            snapshot_taken_q <= 1'b0;
        end
    end

    // Keep the flush busy until its transfer is over
    // By then the busy flag of the mc side has crossed, so a STATUS read
    // after the flush write never sees a stale 0.
    always_ff @(posedge hclk) begin
        if (rst_h) begin
            flush_requested_q <= 1'b0;
        end else if (commit && index_q == INDEX_CTRL && hwdata[1]) begin
            flush_requested_q <= 1'b1;
        end else if (transfer_done && !flush_event_q) begin
            flush_requested_q <= 1'b0;
        end
    end

    // Read in the data phase
    // A register that software has not written since hresetn reads its reset value.
    assign enable_read         = ctrl_written_q & enable_q;
    assign throttle_level_read = throttle_written_q ? throttle_level_q : 7'd0;
    assign throttle_shift_read = throttle_written_q ? throttle_shift_q : 3'd0;
    assign region_base_read    = {region_written_q[1] ? region_base_q[35:32] : 4'd0,
                                  region_written_q[0] ? region_base_q[31:0] : 32'd0};
    assign region_size_read    = region_written_q[2] ? region_size_q : 5'd24;
    assign ecc_bit_a_read      = ecc_written_q ? ecc_bit_a_q : 6'd0;
    assign ecc_bit_b_read      = ecc_written_q ? ecc_bit_b_q : 6'd0;
    assign status  = {28'd0, !transfer_idle | events, sweep_busy_seen, mc_enable_seen, flush_requested_q | flush_busy_seen};
    assign counter = snapshot[index_q[3:1]];

    always_comb begin
        case (index_q)
            INDEX_ID:         hrdata = ID_VALUE;
            INDEX_CTRL:       hrdata = {31'd0, enable_read};
            INDEX_STATUS:     hrdata = status;
            INDEX_THROTTLE:   hrdata = {21'd0, throttle_shift_read, 1'b0, throttle_level_read};
            INDEX_BASE_LO:    hrdata = region_base_read[31:0];
            INDEX_BASE_HI:    hrdata = {28'd0, region_base_read[35:32]};
            INDEX_SIZE:       hrdata = {27'd0, region_size_read};
            INDEX_ECC_INJECT: hrdata = {14'd0, ecc_flip_both_q, ecc_flip_a_q, 2'd0, ecc_bit_b_read, 2'd0, ecc_bit_a_read};
            default: begin
                if (index_q[4]) begin
                    hrdata = index_q[0] ? {16'd0, counter[47:32]} : counter[31:0];
                end else begin
                    hrdata = '0;
                end
            end
        endcase
    end

    // Send the request's view
    // CTRL and THROTTLE cross as they read, reset values included. A region
    // register crosses only once written since hresetn, so the copies keep a
    // region that software wrote until it writes the register again.
    assign load_event          = sent_load_q;
    assign flush_event         = sent_flush_q;
    assign ecc_event           = sent_ecc_q;
    assign snapshot_event      = sent_snapshot_q;
    assign host_enable         = sent_ctrl_q & enable_q;
    assign host_throttle_level = sent_throttle_q ? throttle_level_q : 7'd0;
    assign host_throttle_shift = sent_throttle_q ? throttle_shift_q : 3'd0;
    assign host_region_base    = region_base_q;
    assign host_region_size    = region_size_q;
    assign host_region_load    = sent_region_q;
    assign host_ecc_bit_a      = ecc_bit_a_q;
    assign host_ecc_bit_b      = ecc_bit_b_q;
    assign host_ecc_flip_a     = sent_flip_a_q;
    assign host_ecc_flip_both  = sent_flip_both_q;

endmodule
