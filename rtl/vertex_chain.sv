module vertex_chain (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         scan_en,

    input  logic         west_vx_valid,
    input  logic [127:0] west_vx_data,
    output logic         west_vx_credit,

    output logic         east_vx_valid,
    output logic [127:0] east_vx_data,
    input  logic         east_vx_credit,

    input  logic         local_valid,
    input  logic [127:0] local_data,
    output logic         local_ready
);

    localparam int DEPTH = 7;
    localparam logic [2:0] LAST_SLOT = 3'(DEPTH - 1);
    localparam logic [2:0] CREDITS = 3'(DEPTH);

    logic         west_valid;
    logic [127:0] west_data;
    logic [127:0] entry_data [DEPTH];
    logic [2:0]   read_slot;
    logic [2:0]   write_slot;
    logic [2:0]   stored;
    logic         merge_valid;
    logic [127:0] merge_data;
    logic [2:0]   credits;
    logic         east_credit;

    logic         buffer_empty;
    logic         credit_available;
    logic         upstream_waiting;
    logic         pop;
    logic         bypass;
    logic         local_take;
    logic         commit;
    logic         push;
    logic [127:0] head_data;
    logic [127:0] committed_data;

    // west pin register
    // the west registers take the port reset, so a word of the first cycle after rst_n is kept
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            west_valid <= 1'b0;
            west_data <= 128'd0;
        end
        else begin
            west_valid <= west_vx_valid;
            west_data <= west_vx_data;
        end
    end

    // merge decision, upstream first
    assign buffer_empty = (stored == 3'd0);
    assign credit_available = (credits != 3'd0);
    assign upstream_waiting = west_valid | ~buffer_empty;
    assign pop = credit_available & ~buffer_empty;
    assign bypass = credit_available & buffer_empty & west_valid;
    assign local_ready = credit_available & ~upstream_waiting;
    assign local_take = local_ready & local_valid;
    assign commit = pop | bypass | local_take;
    assign push = west_valid & ~bypass;

    assign head_data = entry_data[read_slot];
    assign committed_data = ({128{pop}} & head_data) | ({128{bypass}} & west_data) | ({128{local_take}} & local_data);

    // input buffer
    // credits keep a word from arriving while all entries are taken, so push never meets a full buffer
    for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
        logic entry_clock;
        logic [127:0] value;

        clock_gate u_gate (
            .clk(clk),
            .enable((push && write_slot == 3'(slot)) | ~rst_n),
            .scan_en(scan_en),
            .gclk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (!rst_n) begin
                value <= 128'd0;
            end
            else begin
                value <= west_data;
            end
        end

        assign entry_data[slot] = value;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_slot <= 3'd0;
            write_slot <= 3'd0;
            stored <= 3'd0;
        end
        else begin
            if (pop) begin
                read_slot <= (read_slot == LAST_SLOT) ? 3'd0 : read_slot + 3'd1;
            end
            if (push) begin
                write_slot <= (write_slot == LAST_SLOT) ? 3'd0 : write_slot + 3'd1;
            end
            stored <= stored + 3'(push) - 3'(pop);
        end
    end

    // merge register and credit counter
    // the counter is tested only in its registered value, so a returned credit counts from the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_data <= 128'd0;
            credits <= CREDITS;
        end
        else begin
            merge_valid <= commit;
            merge_data <= committed_data;
            credits <= credits - 3'(commit) + 3'(east_credit);
        end
    end

    // east pin registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            east_vx_valid <= 1'b0;
            east_vx_data <= 128'd0;
            east_credit <= 1'b0;
        end
        else begin
            east_vx_valid <= merge_valid;
            east_vx_data <= merge_data;
            east_credit <= east_vx_credit;
        end
    end

    // west credit pin register
    // the port reset holds west_vx_credit low from the first edge that sees rst_n low
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            west_vx_credit <= 1'b0;
        end
        else begin
            west_vx_credit <= pop | bypass;
        end
    end

endmodule
