`timescale 1ns/10ps

module four_state_tb;

  localparam real PERIOD = 8.695;
  localparam real AXI_OFFSET = 0.3;
  localparam real INPUT_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.2;
  localparam int RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 2;
  localparam int AXI_TIMEOUT = 64;
  localparam int STREAM_DEPTH = 1 << 18;
  localparam int CONFIG_DEPTH = 256;
  localparam int REPORT_LIMIT = 4;
  localparam int OUTPUTS = 21;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_resetn = 1'b0;

  logic west_st_valid = 1'b0;
  logic [15:0] west_st_mag = '0;
  logic [7:0] west_st_side = '0;
  logic west_vx_valid = 1'b0;
  logic [127:0] west_vx_data = '0;
  logic east_vx_credit = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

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
  wire [7:0] scan_out;

  cauca_vse dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_resetn(axi_resetn),
    .west_st_valid(west_st_valid),
    .west_st_mag(west_st_mag),
    .west_st_side(west_st_side),
    .east_st_valid(east_st_valid),
    .east_st_mag(east_st_mag),
    .east_st_side(east_st_side),
    .west_vx_valid(west_vx_valid),
    .west_vx_data(west_vx_data),
    .west_vx_credit(west_vx_credit),
    .east_vx_valid(east_vx_valid),
    .east_vx_data(east_vx_data),
    .east_vx_credit(east_vx_credit),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  int clk_edges = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    #(AXI_OFFSET);
    axi_clk = clk_edges % 2;
  end

  // unknown output checks
  string output_names [OUTPUTS] = '{
    "east_st_valid", "east_vx_valid", "west_vx_credit", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
    "s_axi_arready", "s_axi_rvalid", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
    "scan_out[5]", "scan_out[6]", "scan_out[7]", "east_st_mag, east_st_side", "east_vx_data",
    "s_axi_bresp with bvalid", "s_axi_rdata with rvalid", "s_axi_rresp with rvalid"
  };
  logic [OUTPUTS-1:0] output_known;
  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];
  bit checking = 1'b0;
  int checked_cycles = 0;
  int failures = 0;
  logic east_vx_seen = 1'b0;
  int east_vx_words = 0;

  function automatic bit known(logic [127:0] value);
    return ^value !== 1'bx;
  endfunction

  always @(posedge clk) begin
    #(PERIOD - SAMPLE_LEAD);
    output_known = {
      s_axi_rvalid !== 1'b1 || known(s_axi_rresp),
      s_axi_rvalid !== 1'b1 || known(s_axi_rdata),
      s_axi_bvalid !== 1'b1 || known(s_axi_bresp),
      known(east_vx_data),
      known({east_st_mag, east_st_side}),
      known(scan_out[7]), known(scan_out[6]), known(scan_out[5]), known(scan_out[4]),
      known(scan_out[3]), known(scan_out[2]), known(scan_out[1]), known(scan_out[0]),
      known(s_axi_rvalid), known(s_axi_arready), known(s_axi_bvalid), known(s_axi_wready),
      known(s_axi_awready), known(west_vx_credit), known(east_vx_valid), known(east_st_valid)
    };
    east_vx_seen = east_vx_valid === 1'b1;
    if (east_vx_seen) east_vx_words++;
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (!output_known[i]) begin
          if (unknown_count[i] == 0) first_unknown[i] = clk_edges;
          unknown_count[i]++;
        end
      end
    end
  end

  // a simulator that starts registers at a known value would hide every miss
  initial begin
    #(SAMPLE_LEAD);
    if (known({east_st_valid, east_vx_valid, west_vx_credit, s_axi_bvalid, s_axi_rvalid, scan_out}))
      miss("every control output is known before the first clk edge");
  end

  // downstream sink, frees every word at once
  always @(posedge clk) begin
    #(INPUT_DELAY);
    east_vx_credit = east_vx_seen;
  end

  task automatic miss(string text);
    $display("  %s", text);
    failures++;
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(INPUT_DELAY);
  endtask

  // an AXI input changes 0.9 ns after the axi_clk edge, and a handshake is judged in the middle of the cycle
  task automatic axi_read(logic [11:0] address, logic [31:0] expected);
    int wait_cycles;
    logic [31:0] data;
    logic [1:0] response;

    @(posedge axi_clk);
    #0.9;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge axi_clk);
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    @(posedge axi_clk);
    #0.9;
    s_axi_arvalid = 1'b0;
    if (wait_cycles >= AXI_TIMEOUT) begin
      miss($sformatf("read 0x%03h: no arready", address));
      return;
    end

    wait_cycles = 0;
    do begin
      @(negedge axi_clk);
      wait_cycles++;
    end while (s_axi_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge axi_clk);
    if (wait_cycles >= AXI_TIMEOUT) miss($sformatf("read 0x%03h: no rvalid", address));
    else if (!known(data) || response !== 2'b00)
      miss($sformatf("read 0x%03h: rdata %h rresp %b", address, data, response));
    else if (known(expected) && data !== expected)
      miss($sformatf("read 0x%03h: rdata %h, expected %h", address, data, expected));
    else $display("read 0x%03h: %h OKAY", address, data);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int wait_cycles;

    @(posedge axi_clk);
    #0.9;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge axi_clk);
      wait_cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && wait_cycles < AXI_TIMEOUT);
    @(posedge axi_clk);
    #0.9;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (wait_cycles >= AXI_TIMEOUT) begin
      miss($sformatf("write 0x%03h: no awready and wready", address));
      return;
    end

    wait_cycles = 0;
    do begin
      @(negedge axi_clk);
      wait_cycles++;
    end while (s_axi_bvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    if (wait_cycles >= AXI_TIMEOUT) miss($sformatf("write 0x%03h: no bvalid", address));
    else if (s_axi_bresp !== 2'b00) miss($sformatf("write 0x%03h: bresp %b", address, s_axi_bresp));
    @(posedge axi_clk);
  endtask

  // test case files
  logic [27:0] stream_words [0:STREAM_DEPTH-1];
  logic [67:0] config_writes [0:CONFIG_DEPTH-1];
  string folder = "tests/cases/workload/";
  int planes = 2;
  int idle_cycles = 300;

  task automatic play_stream(int first, int count);
    for (int index = first; index < first + count; index++) begin
      west_st_valid = stream_words[index][24];
      west_st_side = stream_words[index][23:16];
      west_st_mag = stream_words[index][15:0];
      clk_cycles(1);
    end
    west_st_valid = 1'b0;
    west_st_side = '0;
    west_st_mag = '0;
  endtask

  initial begin
    int file;
    int band;
    int headers_seen;
    int band_start;
    int band_end;
    int planes_played;
    int config_count;
    logic [67:0] line;

    void'($value$plusargs("case=%s", folder));
    void'($value$plusargs("planes=%d", planes));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    for (int i = 0; i < OUTPUTS; i++) unknown_count[i] = 0;

    // test case files
    for (int i = 0; i < CONFIG_DEPTH; i++) config_writes[i] = '1;
    for (int i = 0; i < STREAM_DEPTH; i++) stream_words[i] = 28'h800_0000;
    file = $fopen({folder, "config.hex"}, "r");
    if (file == 0) miss({"missing ", folder, "config.hex"});
    for (int i = 0; file != 0 && i < CONFIG_DEPTH && $fscanf(file, "%h\n", line) == 1; i++) config_writes[i] = line;
    if (file != 0) $fclose(file);
    file = $fopen({folder, "stream.hex"}, "r");
    if (file == 0) miss({"missing ", folder, "stream.hex"});
    for (int i = 0; file != 0 && i < STREAM_DEPTH && $fscanf(file, "%h\n", line) == 1; i++) stream_words[i] = line;
    if (file != 0) $fclose(file);

    // resets low from power-up for their minimum lengths
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(INPUT_DELAY);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #0.9;
        axi_resetn = 1'b1;
      end
    join
    checking = 1'b1;
    $display("resets released at %0.2f ns, rst_n after %0d clk edges, axi_resetn after %0d axi_clk edges", $realtime,
             RESET_CYCLES, AXI_RESET_CYCLES);

    // quiet after reset
    clk_cycles(idle_cycles);

    // identity and reset values
    axi_read(12'h000, 32'h5653_4502);
    axi_read(12'h00c, 32'h0000_0004);
    axi_read(12'h018, 32'h0800_1000);
    axi_read(12'h01c, 32'h0000_8004);

    // configuration of the case
    band = -1;
    config_count = 0;
    for (int i = 0; i < CONFIG_DEPTH && config_writes[i] !== '1 && config_writes[i][67:44] == 0; i++) begin
      axi_write(config_writes[i][43:32], config_writes[i][31:0]);
      if (config_writes[i][43:32] == 12'h004) band = config_writes[i][1:0];
      config_count++;
    end
    $display("%0d configuration writes, band %0d", config_count, band);
    if (config_count == 0 || band < 0) miss("no configuration writes or no BAND write at cycle 0");

    // from the second plane on, so that the first plane after reset forms no cube, then one that does
    headers_seen = 0;
    planes_played = 0;
    for (int i = 0; i < STREAM_DEPTH && !stream_words[i][27] && planes_played < planes && band >= 0; i++) begin
      if (stream_words[i][24] && stream_words[i][23] && stream_words[i][21:16] == 6'd2) headers_seen++;
      if (headers_seen >= 2 && stream_words[i][24] && stream_words[i][23] && stream_words[i][21:16] == 6'd2) begin
        band_start = i + 1;
        while (band_start < STREAM_DEPTH && !stream_words[band_start][27] &&
               !(stream_words[band_start][24] && stream_words[band_start][23:22] == 2'b01 &&
                 stream_words[band_start][21:16] == 16 * band))
          band_start++;
        band_end = band_start;
        while (band_end < STREAM_DEPTH && !stream_words[band_end][27] && !stream_words[band_end][23] &&
               stream_words[band_end][21:16] <= 16 * band + 16)
          band_end++;
        $display("plane at stream word %0d, band words %0d to %0d", i - 2, band_start, band_end - 1);
        play_stream(i - 2, 3);
        play_stream(band_start, band_end - band_start);
        planes_played++;
      end
    end
    if (planes_played < planes) miss($sformatf("stream.hex holds %0d of the %0d planes asked for", planes_played, planes));

    // counters after the stream
    clk_cycles(idle_cycles);
    axi_read(12'h020, 'x);
    axi_read(12'h024, 'x);
    axi_read(12'h02c, 'x);
    axi_read(12'h00c, 'x);
    clk_cycles(idle_cycles);
    axi_read(12'h000, 32'h5653_4502);
    checking = 1'b0;

    $display("%0d clk cycles checked after reset, %0d chain words seen", checked_cycles, east_vx_words);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] > 0) begin
        miss($sformatf("%s unknown in %0d cycles, first in the cycle after clk edge %0d", output_names[i],
                       unknown_count[i], first_unknown[i]));
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL (%0d misses)", failures);
    $fatal(1);
  end

endmodule
