module axi_regs #(
    parameter int LANES = 1
) (
    input  logic         clk,
    input  logic         axi_clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         axi_resetn,
    input  logic         scan_en,

    // byte offsets within a word are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    output logic [1:0]   cfg_band,
    output logic         cfg_band_valid,
    output logic [15:0]  cfg_high,
    output logic [15:0]  cfg_low,
    output logic [3:0]   cfg_shift,
    output logic [7:0]   cfg_iso,
    output logic [15:0]  cfg_apply_plane,
    output logic         cfg_apply_arm,
    output logic [543:0] cfg_elev,

    input  logic         st_apply_done,
    input  logic         st_header_seen,
    input  logic [15:0]  st_last_plane,
    input  logic [15:0]  st_act_high,
    input  logic [15:0]  st_act_low,
    input  logic [3:0]   st_act_shift,
    input  logic [7:0]   st_act_iso,
    input  logic         st_fifo_empty,
    input  logic         st_backend_idle,
    input  logic         ev_plane_accepted,
    input  logic         ev_cube_pushed,
    input  logic         ev_cube_dropped,
    input  logic [1:0]   ev_vertex_sent
);

    localparam int ELEVATION_ENTRIES = 17;

    localparam logic [31:0] IDENTIFIER = 32'h5653_4502;
    localparam logic [31:0] THRESHOLD_RESET = 32'h0800_1000;
    localparam logic [3:0] SHIFT_RESET = 4'd4;
    localparam logic [7:0] ISO_RESET = 8'h80;

    // word addresses, byte address bits 11:2
    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_BAND = 10'h001;
    localparam logic [9:0] WORD_APPLY = 10'h002;
    localparam logic [9:0] WORD_STATUS = 10'h003;
    localparam logic [9:0] WORD_THRESH = 10'h004;
    localparam logic [9:0] WORD_PROC = 10'h005;
    localparam logic [9:0] WORD_ACT_THRESH = 10'h006;
    localparam logic [9:0] WORD_ACT_PROC = 10'h007;
    localparam logic [9:0] WORD_PLANE_COUNT = 10'h008;
    localparam logic [9:0] WORD_CUBE_COUNT = 10'h009;
    localparam logic [9:0] WORD_DROP_COUNT = 10'h00A;
    localparam logic [9:0] WORD_VERTEX_COUNT = 10'h00B;
    localparam logic [9:0] WORD_LAST_PLANE = 10'h00C;
    localparam logic [9:0] WORD_LANES = 10'h00D;
    localparam logic [9:0] WORD_ELEV0 = 10'h040;
    localparam logic [9:0] WORD_ELEV16 = 10'h050;

    function automatic logic word_mapped(input logic [9:0] word);
        word_mapped = (word <= WORD_LANES) || ((word >= WORD_ELEV0) && (word <= WORD_ELEV16));
    endfunction

    logic        write_ready;
    logic        read_ready;
    logic        write_response_valid;
    logic        read_response_valid;
    logic        write_request;
    logic        slave_idle;
    logic        write_presented;
    logic        write_accept;
    logic        read_accept;
    logic        read_pending;
    logic        write_group_clock;
    logic        read_address_clock;
    logic        read_data_clock;
    logic [9:0]  write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_error;
    logic [9:0]  read_address;
    logic [31:0] read_data;
    logic        read_error;
    logic [31:0] read_value;

    logic        write_request_seen;
    logic        write_pulse;
    logic [1:0]  write_band;
    logic [1:0]  write_apply_plane;
    logic        write_apply_arm;
    logic        write_status;
    logic [3:0]  write_threshold;
    logic [1:0]  write_proc;
    logic        write_plane_count;
    logic        write_cube_count;
    logic        write_drop_count;
    logic        write_vertex_count;
    logic [3:0]  write_elevation [ELEVATION_ENTRIES];

    logic        band_low_clock;
    logic        band_high_clock;
    logic        apply_low_clock;
    logic        apply_high_clock;
    logic        proc_low_clock;
    logic        proc_high_clock;
    logic [7:0]  apply_plane_low;
    logic [7:0]  apply_plane_high;
    logic [31:0] threshold;
    logic        status_drop;
    logic        status_applied;
    logic        status_idle;
    logic [31:0] plane_count;
    logic [31:0] cube_count;
    logic [31:0] drop_count;
    logic        drop_counted;
    logic [31:0] vertex_count;
    logic [31:0] elevation_word [ELEVATION_ENTRIES];

    // handshake
    assign slave_idle = ~(write_ready | read_ready | read_pending | write_response_valid | read_response_valid);
    assign write_presented = s_axi_awvalid & s_axi_wvalid;
    assign write_accept = write_ready & write_presented;
    assign read_accept = read_ready & s_axi_arvalid;

    // rst_n is seen only at axi_clk edges, and the ready outputs take it from the port so that an
    // access of the first cycle after the reset is accepted. A handshake completed at the edge that
    // first sees it low is still answered, and its register update then falls in the reset and is lost.
    always_ff @(posedge axi_clk) begin
        if (!axi_resetn) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            read_pending <= 1'b0;
            write_response_valid <= 1'b0;
            read_response_valid <= 1'b0;
            write_request <= 1'b0;
        end
        else begin
            write_ready <= slave_idle & write_presented & port_rst_n;
            read_ready <= slave_idle & ~write_presented & s_axi_arvalid & port_rst_n;
            read_pending <= read_accept;
            write_response_valid <= write_accept | (write_response_valid & ~s_axi_bready);
            read_response_valid <= read_pending | (read_response_valid & ~s_axi_rready);
            write_request <= write_accept;
        end
    end

    // accepted write
    clock_gate u_gate_write (
        .clk(axi_clk),
        .enable(write_accept | ~axi_resetn),
        .scan_en(scan_en),
        .gclk(write_group_clock)
    );

    always_ff @(posedge write_group_clock) begin
        if (!axi_resetn) begin
            write_address <= 10'd0;
            write_data <= 32'd0;
            write_strobe <= 4'd0;
            write_error <= 1'b0;
        end
        else begin
            write_address <= s_axi_awaddr[11:2];
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
            write_error <= ~word_mapped(s_axi_awaddr[11:2]);
        end
    end

    // read address
    clock_gate u_gate_read_address (
        .clk(axi_clk),
        .enable(read_accept | ~axi_resetn),
        .scan_en(scan_en),
        .gclk(read_address_clock)
    );

    always_ff @(posedge read_address_clock) begin
        if (!axi_resetn) begin
            read_address <= 10'd0;
        end
        else begin
            read_address <= s_axi_araddr[11:2];
        end
    end

    // read sample
    // the registers are sampled one axi_clk cycle after the handshake, from the stored address
    clock_gate u_gate_read_data (
        .clk(axi_clk),
        .enable(read_pending | ~axi_resetn),
        .scan_en(scan_en),
        .gclk(read_data_clock)
    );

    always_ff @(posedge read_data_clock) begin
        if (!axi_resetn) begin
            read_data <= 32'd0;
            read_error <= 1'b0;
        end
        else begin
            read_data <= read_value;
            read_error <= ~word_mapped(read_address);
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_bvalid = write_response_valid;
    assign s_axi_bresp = {write_error, 1'b0};
    assign s_axi_arready = read_ready;
    assign s_axi_rvalid = read_response_valid;
    assign s_axi_rdata = read_data;
    assign s_axi_rresp = {read_error, 1'b0};

    // write pulse
    // write_request stays high for exactly one axi_clk cycle, which spans two clk cycles, and is low
    // for at least one axi_clk cycle between writes. Its rising edge therefore gives exactly one
    // pulse, in the clk cycle that starts at the handshake edge. The seen flag resets high, so a
    // request still standing when rst_n ends is dropped and never replayed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_request_seen <= 1'b1;
        end
        else begin
            write_request_seen <= write_request;
        end
    end

    assign write_pulse = write_request & ~write_request_seen;

    always_comb begin
        write_band = 2'd0;
        write_apply_plane = 2'd0;
        write_apply_arm = 1'b0;
        write_status = 1'b0;
        write_threshold = 4'd0;
        write_proc = 2'd0;
        write_plane_count = 1'b0;
        write_cube_count = 1'b0;
        write_drop_count = 1'b0;
        write_vertex_count = 1'b0;
        if (write_pulse) begin
            case (write_address)
                WORD_BAND: write_band = write_strobe[1:0];
                WORD_APPLY: begin
                    write_apply_plane = write_strobe[1:0];
                    write_apply_arm = write_strobe[3];
                end
                WORD_STATUS: write_status = write_strobe[0];
                WORD_THRESH: write_threshold = write_strobe;
                WORD_PROC: write_proc = write_strobe[1:0];
                WORD_PLANE_COUNT: write_plane_count = 1'b1;
                WORD_CUBE_COUNT: write_cube_count = 1'b1;
                WORD_DROP_COUNT: write_drop_count = 1'b1;
                WORD_VERTEX_COUNT: write_vertex_count = 1'b1;
                default: ;
            endcase
        end
    end

    for (genvar entry = 0; entry < ELEVATION_ENTRIES; entry++) begin : gen_elevation_select
        assign write_elevation[entry] = (write_pulse && (write_address == WORD_ELEV0 + 10'(entry))) ? write_strobe : 4'd0;
    end

    // band
    // gated registers take their reset through the data path while the reset holds the gate open
    clock_gate u_gate_band_low (
        .clk(clk),
        .enable(write_band[0] | ~rst_n),
        .scan_en(scan_en),
        .gclk(band_low_clock)
    );

    always_ff @(posedge band_low_clock) begin
        if (!rst_n) begin
            cfg_band <= 2'd0;
        end
        else begin
            cfg_band <= write_data[1:0];
        end
    end

    clock_gate u_gate_band_high (
        .clk(clk),
        .enable(write_band[1] | ~rst_n),
        .scan_en(scan_en),
        .gclk(band_high_clock)
    );

    always_ff @(posedge band_high_clock) begin
        if (!rst_n) begin
            cfg_band_valid <= 1'b0;
        end
        else begin
            cfg_band_valid <= write_data[8];
        end
    end

    // apply plane and arm
    clock_gate u_gate_apply_low (
        .clk(clk),
        .enable(write_apply_plane[0] | ~rst_n),
        .scan_en(scan_en),
        .gclk(apply_low_clock)
    );

    always_ff @(posedge apply_low_clock) begin
        if (!rst_n) begin
            apply_plane_low <= 8'd0;
        end
        else begin
            apply_plane_low <= write_data[7:0];
        end
    end

    clock_gate u_gate_apply_high (
        .clk(clk),
        .enable(write_apply_plane[1] | ~rst_n),
        .scan_en(scan_en),
        .gclk(apply_high_clock)
    );

    always_ff @(posedge apply_high_clock) begin
        if (!rst_n) begin
            apply_plane_high <= 8'd0;
        end
        else begin
            apply_plane_high <= write_data[15:8];
        end
    end

    assign cfg_apply_plane = {apply_plane_high, apply_plane_low};

    // a write of the arm byte wins over the apply in the same cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_apply_arm <= 1'b0;
        end
        else if (write_apply_arm) begin
            cfg_apply_arm <= write_data[31];
        end
        else if (st_apply_done) begin
            cfg_apply_arm <= 1'b0;
        end
    end

    // shadow thresholds
    for (genvar lane = 0; lane < 4; lane++) begin : gen_threshold
        logic lane_clock;
        logic [7:0] lane_value;

        clock_gate u_gate (
            .clk(clk),
            .enable(write_threshold[lane] | ~rst_n),
            .scan_en(scan_en),
            .gclk(lane_clock)
        );

        always_ff @(posedge lane_clock) begin
            if (!rst_n) begin
                lane_value <= THRESHOLD_RESET[8*lane +: 8];
            end
            else begin
                lane_value <= write_data[8*lane +: 8];
            end
        end

        assign threshold[8*lane +: 8] = lane_value;
    end

    assign cfg_high = threshold[15:0];
    assign cfg_low = threshold[31:16];

    // shadow shift and iso
    clock_gate u_gate_proc_low (
        .clk(clk),
        .enable(write_proc[0] | ~rst_n),
        .scan_en(scan_en),
        .gclk(proc_low_clock)
    );

    always_ff @(posedge proc_low_clock) begin
        if (!rst_n) begin
            cfg_shift <= SHIFT_RESET;
        end
        else begin
            cfg_shift <= write_data[3:0];
        end
    end

    clock_gate u_gate_proc_high (
        .clk(clk),
        .enable(write_proc[1] | ~rst_n),
        .scan_en(scan_en),
        .gclk(proc_high_clock)
    );

    always_ff @(posedge proc_high_clock) begin
        if (!rst_n) begin
            cfg_iso <= ISO_RESET;
        end
        else begin
            cfg_iso <= write_data[15:8];
        end
    end

    // elevation table
    for (genvar entry = 0; entry < ELEVATION_ENTRIES; entry++) begin : gen_elevation
        for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
            logic lane_clock;
            logic [7:0] lane_value;

            clock_gate u_gate (
                .clk(clk),
                .enable(write_elevation[entry][lane] | ~rst_n),
                .scan_en(scan_en),
                .gclk(lane_clock)
            );

            always_ff @(posedge lane_clock) begin
                if (!rst_n) begin
                    lane_value <= 8'd0;
                end
                else begin
                    lane_value <= write_data[8*lane +: 8];
                end
            end

            assign elevation_word[entry][8*lane +: 8] = lane_value;
        end

        assign cfg_elev[32*entry +: 32] = elevation_word[entry];
    end

    // status flags
    // a new event wins over a clear in the same cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_drop <= 1'b0;
            status_applied <= 1'b0;
        end
        else begin
            status_drop <= (status_drop & ~(write_status & write_data[0])) | ev_cube_dropped;
            status_applied <= (status_applied & ~(write_status & write_data[1])) | st_apply_done;
        end
    end

    assign status_idle = st_fifo_empty & st_backend_idle;

    // DROP_COUNT holds at all ones, and a clear still takes the drop of its cycle
    assign drop_counted = ev_cube_dropped & ~(&drop_count);

    // counters
    // a clear keeps the increment of its own cycle. The clear selects after the adder, so the
    // write decode from the axi_clk registers stays out of the carry chain.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            plane_count <= 32'd0;
            cube_count <= 32'd0;
            drop_count <= 32'd0;
            vertex_count <= 32'd0;
        end
        else begin
            plane_count <= write_plane_count ? 32'(ev_plane_accepted) : plane_count + 32'(ev_plane_accepted);
            cube_count <= write_cube_count ? 32'(ev_cube_pushed) : cube_count + 32'(ev_cube_pushed);
            drop_count <= write_drop_count ? 32'(ev_cube_dropped) : drop_count + 32'(drop_counted);
            vertex_count <= write_vertex_count ? 32'(ev_vertex_sent) : vertex_count + 32'(ev_vertex_sent);
        end
    end

    // read mux
    always_comb begin
        read_value = 32'd0;
        case (read_address)
            WORD_ID: read_value = IDENTIFIER;
            WORD_BAND: read_value = {23'd0, cfg_band_valid, 6'd0, cfg_band};
            WORD_APPLY: read_value = {cfg_apply_arm, 15'd0, cfg_apply_plane};
            WORD_STATUS: read_value = {29'd0, status_idle, status_applied, status_drop};
            WORD_THRESH: read_value = threshold;
            WORD_PROC: read_value = {16'd0, cfg_iso, 4'd0, cfg_shift};
            WORD_ACT_THRESH: read_value = {st_act_low, st_act_high};
            WORD_ACT_PROC: read_value = {16'd0, st_act_iso, 4'd0, st_act_shift};
            WORD_PLANE_COUNT: read_value = plane_count;
            WORD_CUBE_COUNT: read_value = cube_count;
            WORD_DROP_COUNT: read_value = drop_count;
            WORD_VERTEX_COUNT: read_value = vertex_count;
            WORD_LAST_PLANE: read_value = {15'd0, st_header_seen, st_last_plane};
            WORD_LANES: read_value = 32'(LANES);
            default: begin
                if ((read_address >= WORD_ELEV0) && (read_address <= WORD_ELEV16)) begin
                    read_value = elevation_word[read_address[4:0]];
                end
            end
        endcase
    end

endmodule
