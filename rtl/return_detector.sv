module return_detector (
    input  logic        clk,
    input  logic        rst_n,

    // the active settings are used directly, because header index 2 reaches the tap only
    // after the previous plane's last sample has left this stage
    input  logic [15:0] act_high,
    input  logic [15:0] act_low,
    input  logic [3:0]  act_shift,

    input  logic        sample_valid,
    input  logic [4:0]  sample_beam,
    input  logic [8:0]  sample_range,
    input  logic [15:0] sample_mag,

    output logic        voxel_valid,
    output logic [4:0]  voxel_beam,
    output logic [8:0]  voxel_range,
    output logic [7:0]  voxel
);

    localparam logic [1:0] SEARCH = 2'd0;
    localparam logic [1:0] RETURN = 2'd1;
    localparam logic [1:0] DONE = 2'd2;

    logic [1:0]  state;
    logic [1:0]  state_start;
    logic [1:0]  state_next;
    logic        above_high;
    logic        below_low;
    logic        keep;
    logic [15:0] shifted;
    logic [7:0]  scaled;

    assign state_start = sample_range == 9'd0 ? SEARCH : state;
    assign above_high = sample_mag >= act_high;
    assign below_low = sample_mag < act_low;

    // shift and saturation
    assign shifted = sample_mag >> act_shift;
    assign scaled = shifted[15:8] != 8'd0 ? 8'hff : shifted[7:0];

    // hysteresis
    always_comb begin
        state_next = state_start;
        keep = 1'b0;
        case (state_start)
            SEARCH: begin
                if (above_high) begin
                    state_next = RETURN;
                    keep = 1'b1;
                end
            end
            RETURN: begin
                if (below_low) begin
                    state_next = DONE;
                end else begin
                    keep = 1'b1;
                end
            end
            default: begin
                state_next = DONE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= SEARCH;
            voxel_valid <= 1'b0;
            voxel_beam <= 5'd0;
            voxel_range <= 9'd0;
            voxel <= 8'd0;
        end else begin
            voxel_valid <= sample_valid;
            if (sample_valid) begin
                state <= state_next;
                voxel_beam <= sample_beam;
                voxel_range <= sample_range;
                voxel <= keep ? scaled : 8'd0;
            end
        end
    end

endmodule
