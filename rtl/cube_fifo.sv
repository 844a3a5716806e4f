module cube_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [95:0] push_data,

    // entries pushed and not yet popped, counting the write register and the output register
    output logic [8:0]  fifo_count,

    output logic        fifo_valid,
    output logic [95:0] fifo_data,
    input  logic        fifo_pop,

    output logic        st_fifo_empty
);

    logic        write_valid;
    logic [95:0] write_data;
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic        stored;
    logic        read_issue;
    logic        read_pending;
    logic        output_load;
    logic        output_enable;
    logic [2:0]  output_clock;
    logic [95:0] read_data;

    // write register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_data <= 96'd0;
            write_pointer <= 9'd0;
        end else begin
            write_valid <= push;
            if (push) begin
                write_data <= push_data;
            end
            if (write_valid) begin
                write_pointer <= write_pointer + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_count <= 9'd0;
        end else begin
            fifo_count <= fifo_count + {8'd0, push} - {8'd0, fifo_pop};
        end
    end

    assign st_fifo_empty = fifo_count == 9'd0;

    // a read is held on the SRAM outputs until the output register takes it, and no other
    // read is issued before then. with at most 256 entries in all, the SRAM never holds 256
    // while one is being written, so a write never meets the read address.
    assign stored = write_pointer != read_pointer;
    assign output_load = read_pending && (!fifo_valid || fifo_pop);
    assign read_issue = stored && (!read_pending || output_load);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
            read_pending <= 1'b0;
            fifo_valid <= 1'b0;
        end else begin
            if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end
            read_pending <= read_issue || (read_pending && !output_load);
            fifo_valid <= output_load || (fifo_valid && !fifo_pop);
        end
    end

    // bits 31:0, 63:32 and 95:64
    sram_tp_256x32 u_fq0 (
        .clk(clk),
        .write_enable(write_valid),
        .write_address(write_pointer[7:0]),
        .write_data(write_data[31:0]),
        .write_mask({32{1'b1}}),
        .read_enable(read_issue),
        .read_address(read_pointer[7:0]),
        .read_data(read_data[31:0])
    );

    sram_tp_256x32 u_fq1 (
        .clk(clk),
        .write_enable(write_valid),
        .write_address(write_pointer[7:0]),
        .write_data(write_data[63:32]),
        .write_mask({32{1'b1}}),
        .read_enable(read_issue),
        .read_address(read_pointer[7:0]),
        .read_data(read_data[63:32])
    );

    sram_tp_256x32 u_fq2 (
        .clk(clk),
        .write_enable(write_valid),
        .write_address(write_pointer[7:0]),
        .write_data(write_data[95:64]),
        .write_mask({32{1'b1}}),
        .read_enable(read_issue),
        .read_address(read_pointer[7:0]),
        .read_data(read_data[95:64])
    );

    // output register, one gate per SRAM
    assign output_enable = output_load || !rst_n;

    clock_gate u_gate0 (
        .clk(clk),
        .enable(output_enable),
        .scan_en(scan_en),
        .gclk(output_clock[0])
    );

    clock_gate u_gate1 (
        .clk(clk),
        .enable(output_enable),
        .scan_en(scan_en),
        .gclk(output_clock[1])
    );

    clock_gate u_gate2 (
        .clk(clk),
        .enable(output_enable),
        .scan_en(scan_en),
        .gclk(output_clock[2])
    );

    for (genvar slice = 0; slice < 3; slice++) begin : gen_output
        logic [31:0] word;

        always_ff @(posedge output_clock[slice]) begin
            if (!rst_n) begin
                word <= 32'd0;
            end else begin
                word <= read_data[32 * slice +: 32];
            end
        end

        assign fifo_data[32 * slice +: 32] = word;
    end

endmodule
