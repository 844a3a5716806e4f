`timescale 1ns/10ps

module drop_count_tb;

  localparam real PERIOD = 8.695;
  localparam real AXI_OFFSET = 0.3;
  localparam real INPUT_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.2;
  localparam int RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 2;
  localparam int AXI_TIMEOUT = 64;
  localparam int STREAM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int CONFIG_DEPTH = 256;
  localparam int CHAIN_DEPTH = 7;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam longint WATCHDOG_CYCLES = 100000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_PLANE_COUNT = 12'h020;
  localparam logic [11:0] REG_CUBE_COUNT = 12'h024;
  localparam logic [11:0] REG_DROP_COUNT = 12'h028;
  localparam logic [11:0] REG_VERTEX_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5653_4502;
  localparam logic [31:0] TOP = 32'hFFFF_FFFF;

  // preloads near the top
  localparam logic [31:0] PLANE_PRELOAD = 32'hFFFF_FFFF;
  localparam logic [31:0] CUBE_PRELOAD = 32'hFFFF_FFF0;
  localparam logic [31:0] DROP_PRELOAD = 32'hFFFF_FFFC;
  localparam logic [31:0] VERTEX_PRELOAD = 32'hFFFF_FF00;

  // DROP_COUNT reaches the top about 2,200 cycles into the band of the second plane. The clear is
  // presented this many cycles after the band start, so that its write pulse falls inside the drops of
  // every cycle from 4,697 to 4,832 after it. The RTL build checks that run.
  localparam int CLEAR_OFFSET = 4740;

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
  longint clk_edges = 0;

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

  // misses
  int failures = 0;
  string first_failure = "";

  task automatic miss(string text);
    $display("ERROR cycle %0d: %s", clk_edges, text);
    if (failures == 0) first_failure = text;
    failures++;
  endtask

  task automatic verdict();
    if (failures == 0) begin
      $display("DROP PASS");
      $finish;
    end
    $display("DROP FAIL: %0d misses, first: %s", failures, first_failure);
    $fatal(1);
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    miss($sformatf("watchdog after %0d clk cycles", WATCHDOG_CYCLES));
    verdict();
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(INPUT_DELAY);
  endtask

  // expected slots
  logic [63:0] expect_mem [0:EXPECT_DEPTH-1];
  int expect_count = 0;
  int expect_next = 0;

  function automatic bit is_marker(logic [63:0] slot);
    return slot[63] && slot[62] && slot[61:58] == 4'd15;
  endfunction

  // downstream sink, which holds back its credits while credit_hold is set
  bit credit_hold = 1'b0;
  bit running = 1'b0;
  int sink_held = 0;
  int markers_got = 0;
  int cubes_got = 0;
  int vertices_got = 0;
  int slot_misses = 0;

  always @(posedge clk) begin
    logic [63:0] slot;
    #(PERIOD - SAMPLE_LEAD);
    if (east_vx_valid === 1'b1) begin
      sink_held++;
      if (sink_held > CHAIN_DEPTH) miss($sformatf("chain word sent with %0d words already held and no credit", sink_held - 1));
      for (int k = 0; k < 2; k++) begin
        slot = east_vx_data[64*k +: 64];
        if (slot[63] !== 1'b1) continue;
        if (is_marker(slot)) markers_got++;
        else begin
          vertices_got++;
          if (slot[62]) cubes_got++;
        end
        if (expect_next >= expect_count || slot !== expect_mem[expect_next]) begin
          if (slot_misses < 4) miss($sformatf("slot %0d is %h, expected %h", expect_next, slot, expect_mem[expect_next]));
          slot_misses++;
        end
        expect_next++;
      end
    end else if (running && east_vx_valid !== 1'b0) miss("east_vx_valid unknown");
  end

  always @(posedge clk) begin
    #(INPUT_DELAY);
    east_vx_credit = !credit_hold && sink_held > 0;
    if (east_vx_credit) sink_held--;
  end

  // an AXI input changes 0.9 ns after the axi_clk edge, and a handshake is judged in the middle of the cycle
  // handshake is the clk edge that the handshake's axi_clk edge follows
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output longint handshake);
    int wait_cycles;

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
    handshake = clk_edges;
    #0.9;
    s_axi_arvalid = 1'b0;
    data = 'x;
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
    if (wait_cycles >= AXI_TIMEOUT) miss($sformatf("read 0x%03h: no rvalid", address));
    else if (s_axi_rresp !== 2'b00 || ^data === 1'bx) miss($sformatf("read 0x%03h: rdata %h rresp %b", address, data, s_axi_rresp));
    @(posedge axi_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output longint handshake);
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
    handshake = clk_edges;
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

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    longint handshake;
    axi_read(address, data, handshake);
    if (data !== expected) miss($sformatf("%s reads %h, expected %h", name, data, expected));
    else $display("%s: %h", name, data);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    longint handshake;
    axi_write(address, data, handshake);
  endtask

  // counter deposit
  // The deposit overrides the next value of every counter bit for exactly one rising clk edge, at the
  // flop's D pin on a netlist and on the register itself on RTL, so it is made with the instance idle.
  logic [31:0] deposit_plane_count = PLANE_PRELOAD;
  logic [31:0] deposit_cube_count = CUBE_PRELOAD;
  logic [31:0] deposit_drop_count = DROP_PRELOAD;
  logic [31:0] deposit_vertex_count = VERTEX_PRELOAD;

`ifdef NETLIST
  `include "register_deposit.svh"
`endif

  task deposit_counters;
`ifdef NETLIST
    force_register_pins;
`else
    force dut.u_axi_regs.plane_count = deposit_plane_count;
    force dut.u_axi_regs.cube_count = deposit_cube_count;
    force dut.u_axi_regs.drop_count = deposit_drop_count;
    force dut.u_axi_regs.vertex_count = deposit_vertex_count;
`endif
    clk_cycles(1);
`ifdef NETLIST
    release_register_pins;
`else
    release dut.u_axi_regs.plane_count;
    release dut.u_axi_regs.cube_count;
    release dut.u_axi_regs.drop_count;
    release dut.u_axi_regs.vertex_count;
`endif
  endtask

  // test case files
  logic [27:0] stream_words [0:STREAM_DEPTH-1];
  logic [67:0] config_writes [0:CONFIG_DEPTH-1];
  string folder = "tests/cases/drop/";
  int band = -1;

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

  function automatic bit is_plane_header(logic [27:0] word);
    return word[24] && word[23] && word[21:16] == 6'd2;
  endfunction

  // the three header words of plane n and the words of the band's beams, the seam beam included
  int header_index [2];
  int band_first [2];
  int band_last [2];

  task automatic find_planes(output bit found);
    int plane = 0;
    int index;
    for (int i = 2; i < STREAM_DEPTH && !stream_words[i][27] && plane < 2; i++) begin
      if (!is_plane_header(stream_words[i])) continue;
      header_index[plane] = i - 2;
      index = i + 1;
      while (index < STREAM_DEPTH && !stream_words[index][27] &&
             !(stream_words[index][24] && stream_words[index][23:22] == 2'b01 && stream_words[index][21:16] == 16 * band))
        index++;
      band_first[plane] = index;
      while (index < STREAM_DEPTH && !stream_words[index][27] && !stream_words[index][23] &&
             int'(stream_words[index][21:16]) <= 16 * band + 16)
        index++;
      band_last[plane] = index - 1;
      $display("plane %0d: header at stream word %0d, band words %0d to %0d", stream_words[i][15:0], i - 2,
               band_first[plane], band_last[plane]);
      plane++;
    end
    if (plane < 2) miss("the case holds fewer than two planes");
    found = plane == 2;
  endtask

  task automatic read_case();
    int file;
    logic [67:0] line;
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
    file = $fopen({folder, "expect.hex"}, "r");
    if (file == 0) miss({"missing ", folder, "expect.hex"});
    while (file != 0 && expect_count < EXPECT_DEPTH && $fscanf(file, "%h\n", line) == 1) begin
      expect_mem[expect_count] = line[63:0];
      expect_count++;
    end
    if (file != 0) $fclose(file);
  endtask

  // cubes of the second plane in expect.hex, which must open with the markers of both planes
  function automatic int second_plane_cubes();
    int markers = 0;
    int cubes = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (is_marker(expect_mem[i])) markers++;
      else if (markers == 2 && expect_mem[i][62]) cubes++;
      if (markers > 2) break;
    end
    return cubes;
  endfunction

`ifndef NETLIST
  // drop events of the RTL, to confirm the run of drops around the clear
  bit drop_seen [0:WATCHDOG_CYCLES];
  int drop_events = 0;

  always @(posedge clk) begin
    #(PERIOD - SAMPLE_LEAD);
    if (dut.u_axi_regs.ev_cube_dropped === 1'b1) begin
      drop_seen[clk_edges] = 1'b1;
      drop_events++;
    end
  end
`endif

  // DROP_COUNT while cubes drop
  // A write with its handshake 0.3 ns after clk edge n clears the count at edge n+1 and keeps the drop of
  // cycle n. A read with its handshake after edge n returns the count after edge n+2 here, one edge later
  // than the timed design, because without delays its axi_clk edge sees the clk edge 0.3 ns before it.
  // The count read after a clear therefore covers the cycles from n_write to n_read+1.
  bit stream_done = 1'b0;
  bit reached_top = 1'b0;
  bit cleared = 1'b0;
  int rise_reads = 0;
  int hold_reads = 0;
  int clear_reads = 0;
  longint top_bound = 0;
  longint last_hold = 0;
  longint clear_cycle = 0;
  longint first_clear_read = 0;
  logic [31:0] first_clear_value = '0;
  logic [31:0] last_clear_value = '0;

  task automatic watch_drop_count(longint band_start);
    logic [31:0] value;
    logic [31:0] below_value = DROP_PRELOAD;
    longint below_read = band_start;
    longint handshake;
    bit status_read = 1'b0;

    // rise to the top
    while (!stream_done && !reached_top) begin
      axi_read(REG_DROP_COUNT, value, handshake);
      rise_reads++;
      if (value === TOP) begin
        reached_top = 1'b1;
        top_bound = longint'(below_value - DROP_PRELOAD) + handshake - below_read;
        $display("DROP_COUNT: %h, read at cycle %0d, at most %0d drops by then", value, handshake, top_bound);
      end else if (value < below_value) begin
        miss($sformatf("DROP_COUNT reads %h after %h, below its preload or falling", value, below_value));
        break;
      end else begin
        if (value != below_value) $display("DROP_COUNT: %h, read at cycle %0d", value, handshake);
        below_value = value;
        below_read = handshake;
      end
    end
    if (!reached_top) begin
      miss($sformatf("DROP_COUNT never read %h, last %h", TOP, below_value));
      return;
    end

    // hold at the top
    while (!stream_done && clk_edges < band_start + CLEAR_OFFSET) begin
      axi_read(REG_DROP_COUNT, value, handshake);
      hold_reads++;
      last_hold = handshake;
      if (value !== TOP) begin
        miss($sformatf("DROP_COUNT reads %h at cycle %0d after it read %h", value, handshake, TOP));
        return;
      end
      if (!status_read && clk_edges > band_start + CLEAR_OFFSET - 1000) begin
        axi_read(REG_STATUS, value, handshake);
        if (value[0] !== 1'b1) miss($sformatf("STATUS reads %h with DROP_COUNT at the top, DROP clear", value));
        status_read = 1'b1;
      end
    end
    if (stream_done) begin
      miss("the band ended before the clear");
      return;
    end

    // clear from the top, writing all ones, which a clear ignores
    axi_write(REG_DROP_COUNT, TOP, clear_cycle);
    cleared = 1'b1;
    while (!stream_done) begin
      axi_read(REG_DROP_COUNT, value, handshake);
      clear_reads++;
      if (value < last_clear_value || value > handshake - clear_cycle + 2) begin
        miss($sformatf("DROP_COUNT reads %h at cycle %0d, %0d cycles after the clear at %0d, previous read %h", value,
                       handshake, handshake - clear_cycle, clear_cycle, last_clear_value));
        return;
      end
      if (clear_reads == 1) begin
        first_clear_value = value;
        first_clear_read = handshake;
        $display("DROP_COUNT: %h, read at cycle %0d after the clear at cycle %0d", value, handshake, clear_cycle);
      end
      last_clear_value = value;
    end
  endtask

  task automatic read_final(input logic [11:0] address, input logic [31:0] preload, input int events, input string name);
    logic [31:0] data;
    logic [31:0] expected;
    longint handshake;
    expected = preload + 32'(events);
    axi_read(address, data, handshake);
    if (data !== expected) miss($sformatf("%s reads %h, expected %h (%0d events after %h)", name, data, expected, events, preload));
    else $display("%s: %h, %0d events after %h", name, data, events, preload);
    if (longint'(events) <= longint'(TOP - preload)) miss($sformatf("%s saw %0d events, too few to wrap", name, events));
  endtask

  initial begin
    int config_count;
    int drops_total;
    int drops_before_clear;
    int held_drops;
    int wait_cycles;
    bit planes_found;
    logic [31:0] data;
    logic [31:0] expected;
    longint handshake;
    longint band_start;

    void'($value$plusargs("case=%s", folder));
    read_case();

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
    running = 1'b1;
    clk_cycles(20);

    read_expect(REG_ID, ID_VALUE, "ID");

    // configuration at cycle 0 of the case
    config_count = 0;
    for (int i = 0; i < CONFIG_DEPTH && config_writes[i] !== '1 && config_writes[i][67:44] == 0; i++) begin
      write_register(config_writes[i][43:32], config_writes[i][31:0]);
      if (config_writes[i][43:32] == 12'h004) band = config_writes[i][1:0];
      config_count++;
    end
    $display("%0d configuration writes, band %0d", config_count, band);
    if (band < 0) begin
      miss("no BAND write at cycle 0");
      verdict();
    end
    find_planes(planes_found);
    if (!planes_found) verdict();
    if (!is_marker(expect_mem[0]) || expect_mem[0][15:0] !== stream_words[header_index[0] + 2][15:0] ||
        !is_marker(expect_mem[1]) || expect_mem[1][15:0] !== stream_words[header_index[1] + 2][15:0]) begin
      miss("expect.hex does not open with the markers of the first two planes");
      verdict();
    end

    // preload
    clk_cycles(1);
    deposit_counters();
    read_expect(REG_PLANE_COUNT, PLANE_PRELOAD, "PLANE_COUNT after the deposit");
    read_expect(REG_CUBE_COUNT, CUBE_PRELOAD, "CUBE_COUNT after the deposit");
    read_expect(REG_DROP_COUNT, DROP_PRELOAD, "DROP_COUNT after the deposit");
    read_expect(REG_VERTEX_COUNT, VERTEX_PRELOAD, "VERTEX_COUNT after the deposit");

    // first plane fills the plane buffers, the second forms cubes against it with the credits held back
    play_stream(header_index[0], 3);
    play_stream(band_first[0], band_last[0] - band_first[0] + 1);
    clk_cycles(100);
    credit_hold = 1'b1;
    play_stream(header_index[1], 3);
    band_start = clk_edges;
    $display("band of the second plane from cycle %0d", band_start);
    fork
      begin
        play_stream(band_first[1], band_last[1] - band_first[1] + 1);
        clk_cycles(600);
        stream_done = 1'b1;
      end
      watch_drop_count(band_start);
    join
    $display("DROP_COUNT reads: %0d rising, %0d at the top, %0d after the clear (last %h)", rise_reads, hold_reads,
             clear_reads, last_clear_value);

    // drain
    credit_hold = 1'b0;
    wait_cycles = 0;
    do begin
      clk_cycles(100);
      wait_cycles += 100;
      axi_read(REG_STATUS, data, handshake);
    end while (!(data[2] === 1'b1 && sink_held == 0) && wait_cycles < DRAIN_TIMEOUT);
    if (wait_cycles >= DRAIN_TIMEOUT) miss($sformatf("chain not drained after %0d cycles, STATUS %h", wait_cycles, data));
    if (data[0] !== 1'b1) miss($sformatf("STATUS reads %h after the drops, DROP clear", data));

    // received slots against expect.hex
    if (slot_misses > 0) miss($sformatf("%0d slots differ from expect.hex", slot_misses));
    if (markers_got != 2) miss($sformatf("%0d markers received, expected 2", markers_got));
    if (expect_next < expect_count && !expect_mem[expect_next][62])
      miss($sformatf("the received slots end inside a cube, before slot %0d", expect_next));
    drops_total = second_plane_cubes() - cubes_got;
    $display("%0d markers, %0d cubes and %0d vertex slots received, %0d of %0d cubes dropped", markers_got, cubes_got,
             vertices_got, drops_total, second_plane_cubes());

    // wrapping counters
    read_final(REG_PLANE_COUNT, PLANE_PRELOAD, markers_got, "PLANE_COUNT");
    read_final(REG_CUBE_COUNT, CUBE_PRELOAD, cubes_got, "CUBE_COUNT");
    read_final(REG_VERTEX_COUNT, VERTEX_PRELOAD, vertices_got, "VERTEX_COUNT");

    // DROP_COUNT after the clear, and the drops seen while it read the top
    axi_read(REG_DROP_COUNT, data, handshake);
    if (!cleared) begin
      expected = (longint'(DROP_PRELOAD) + drops_total > longint'(TOP)) ? TOP : DROP_PRELOAD + 32'(drops_total);
      if (data !== expected) miss($sformatf("DROP_COUNT reads %h without a clear, expected %h (%0d drops after %h)", data,
                                            expected, drops_total, DROP_PRELOAD));
    end else begin
      $display("DROP_COUNT: %h at the end", data);
      if (data < last_clear_value || data > drops_total)
        miss($sformatf("DROP_COUNT reads %h at the end, last read %h, %0d drops", data, last_clear_value, drops_total));
      expected = 32'(first_clear_read - clear_cycle + 2);
      if (first_clear_value !== expected)
        miss($sformatf("DROP_COUNT reads %h at cycle %0d after the clear at cycle %0d in a run of drops, expected %h",
                       first_clear_value, first_clear_read, clear_cycle, expected));
      drops_before_clear = drops_total - int'(data);
      held_drops = drops_before_clear - int'(top_bound) - int'(clear_cycle - 1 - last_hold);
      $display("%0d drops before the clear, at least %0d of them while DROP_COUNT read %h in %0d reads", drops_before_clear,
               held_drops, TOP, hold_reads);
      if (held_drops < 1) miss($sformatf("no drop shown between the first read of %h and the clear", TOP));
    end

`ifndef NETLIST
    if (drop_events != drops_total)
      miss($sformatf("%0d drop events in the RTL, %0d counted from the received slots", drop_events, drops_total));
    for (longint cycle = clear_cycle; cleared && cycle <= first_clear_read + 1; cycle++)
      if (!drop_seen[cycle]) miss($sformatf("no drop in cycle %0d, so the clear is not inside a run of drops", cycle));
`endif

    read_expect(REG_ID, ID_VALUE, "ID");
    $display("cycles %0d", clk_edges);
    verdict();
  end

endmodule
