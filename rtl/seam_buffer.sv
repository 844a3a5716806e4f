module seam_buffer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       plane_set,
    input  logic       plane_cubes,

    // read, from the tap's sample register
    input  logic       sample_valid,
    input  logic [4:0] sample_beam,
    input  logic [8:0] sample_range,

    // write, from the detector's voxel register
    input  logic       voxel_valid,
    input  logic [4:0] voxel_beam,
    input  logic [8:0] voxel_range,
    input  logic [7:0] voxel,

    output logic [7:0] previous_seam
);

    logic        read_enable;
    logic        read_done;
    logic        capture_enable;
    logic        capture_clock;
    logic        write_enable;
    logic [15:0] write_mask;
    logic [15:0] read_data;
    logic [15:0] capture;

    // a sample's read is one cycle ahead of its write, so the two ports never meet on one address
    assign read_enable = sample_valid && sample_beam == 5'd16 && plane_cubes;
    assign write_enable = voxel_valid && voxel_beam == 5'd16;
    assign write_mask = plane_set ? 16'hff00 : 16'h00ff;

    sram_tp_512x16 u_seam (
        .clk(clk),
        .write_enable(write_enable),
        .write_address(voxel_range),
        .write_data({voxel, voxel}),
        .write_mask(write_mask),
        .read_enable(read_enable),
        .read_address(sample_range),
        .read_data(read_data)
    );

    // capture register, loaded only in the cycle after a read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_enable;
        end
    end

    assign capture_enable = read_done || !rst_n;

    clock_gate u_gate (
        .clk(clk),
        .enable(capture_enable),
        .scan_en(scan_en),
        .gclk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
        if (!rst_n) begin
            capture <= 16'd0;
        end else begin
            capture <= read_data;
        end
    end

    assign previous_seam = plane_set ? capture[7:0] : capture[15:8];

endmodule
