`timescale 1ns/10ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;
  localparam real AXI_OFFSET = 0.3;
  localparam int HISTORY_DEPTH = 16384;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_resetn = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire east_st_valid;
  wire [15:0] east_st_mag;
  wire [7:0] east_st_side;
  wire east_vx_valid;
  wire [127:0] east_vx_data;
  wire west_vx_credit;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  cauca_vse dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_resetn(axi_resetn),
    .west_st_valid(1'b0),
    .west_st_mag(16'h0),
    .west_st_side(8'h0),
    .east_st_valid(east_st_valid),
    .east_st_mag(east_st_mag),
    .east_st_side(east_st_side),
    .west_vx_valid(1'b0),
    .west_vx_data(128'h0),
    .west_vx_credit(west_vx_credit),
    .east_vx_valid(east_vx_valid),
    .east_vx_data(east_vx_data),
    .east_vx_credit(1'b0),
    .s_axi_awaddr(12'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_chains.svh"

  function automatic int chain_length(int chain);
    return CHAIN_LENGTHS[16 * chain +: 16];
  endfunction

  bit checking = 1'b0;
  int seed = 1;
  int cell_stride = 16;

  // counts per chain, cleared at the start of each mode
  int edges [8];
  int bits_checked [8];
  int out_mismatches [8];
  int cell_mismatches [8];
  int snapshots [8];
  int total_failures = 0;

  bit history [8][0:HISTORY_DEPTH-1];

  // edge n loads history[n] into the cell next to scan_in
  function automatic logic expected_bit(int chain, int edge_count, int position);
    if (edge_count - position < 1) return 1'bx;
    return history[chain][(edge_count - position) % HISTORY_DEPTH];
  endfunction

  for (genvar i = 0; i < 8; i++) begin : g_chain
    wire chain_clock = CHAIN_ON_AXI_CLK[i] ? axi_clk : clk;
    int shifted = 0;

    always @(posedge chain_clock) begin
      shifted = shifted + 1;
      edges[i] = edges[i] + 1;
      history[i][shifted % HISTORY_DEPTH] = scan_in[i];
    end

    always @(negedge chain_clock) begin
      logic [MAX_LENGTH-1:0] state;
      logic expected;

      if (checking && shifted >= chain_length(i)) begin
        expected = expected_bit(i, shifted, chain_length(i) - 1);
        bits_checked[i] = bits_checked[i] + 1;
        if (scan_out[i] !== expected) begin
          if (out_mismatches[i] < REPORT_LIMIT)
            $display("  chain %0d: scan_out %b after shift %0d, expected %b", i, scan_out[i], shifted, expected);
          out_mismatches[i] = out_mismatches[i] + 1;
        end

        // every cell of the report in its place, on every cell_stride-th shift to save run time
        if (shifted % cell_stride == 0) begin
          state = chain_state(i);
          snapshots[i] = snapshots[i] + 1;
          for (int position = 0; position < chain_length(i); position++) begin
            expected = expected_bit(i, shifted, position);
            if (state[position] !== expected) begin
              if (cell_mismatches[i] < REPORT_LIMIT)
                $display("  chain %0d: cell %0d holds %b after shift %0d, expected %b", i, position, state[position],
                         shifted, expected);
              cell_mismatches[i] = cell_mismatches[i] + 1;
            end
          end
        end
      end

      scan_in[i] = $urandom() & 1;
    end
  end

  task automatic run_mode(string name, int ratio, int cycles);
    for (int i = 0; i < 8; i++) begin
      edges[i] = 0;
      bits_checked[i] = 0;
      out_mismatches[i] = 0;
      cell_mismatches[i] = 0;
      snapshots[i] = 0;
    end
    checking = 1'b1;

    // axi_clk rises 0.3 ns after every ratio-th rising edge of clk
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(AXI_OFFSET);
      axi_clk = (cycle % ratio) == 0;
      #(HALF_PERIOD - AXI_OFFSET);
      clk = 1'b0;
      #(AXI_OFFSET);
      if (ratio == 1) axi_clk = 1'b0;
      #(HALF_PERIOD - AXI_OFFSET);
    end
    checking = 1'b0;

    for (int i = 0; i < 8; i++) begin
      $display("%s  chain %0d  %-7s  length %4d  shifts %4d  bits checked %4d  snapshots %3d  scan_out misses %0d  cell misses %0d",
               name, i, CHAIN_ON_AXI_CLK[i] ? "axi_clk" : "clk", chain_length(i), edges[i], bits_checked[i],
               snapshots[i], out_mismatches[i], cell_mismatches[i]);
      if (bits_checked[i] < chain_length(i) || snapshots[i] == 0) begin
        $display("  chain %0d: fewer bits checked than cells, or no snapshot", i);
        total_failures++;
      end
      total_failures += out_mismatches[i] + cell_mismatches[i];
    end
  endtask

  initial begin
    int cycles;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cell_stride=%d", cell_stride));
    if (cell_stride < 1) cell_stride = 1;
    void'($urandom(seed));
    cycles = 2 * MAX_LENGTH + 8;

    run_mode("clk 40 ns axi_clk 40 ns", 1, cycles);
    run_mode("clk 40 ns axi_clk 80 ns", 2, cycles);

    if (total_failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL (%0d misses)", total_failures);
    $fatal(1);
  end

endmodule
