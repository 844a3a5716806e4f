`timescale 1ns/1ps

module row_tb;

  localparam int INSTANCES = 4;
  localparam int STREAM_DEPTH = 1 << 18;
  localparam int SLOT_DEPTH = 1 << 15;
  localparam int CONFIG_DEPTH = 256;
  localparam int SEAM_DEPTH = 4096;
  localparam int HEADER_DEPTH = 64;
  localparam int SIZES = 10;
  localparam int CHAIN_DEPTH = 7;
  localparam int QUEUE_DEPTH = 64;
  localparam int AXI_TIMEOUT = 200;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_FROM = 16;
  localparam int CHECK_MARGIN = 600;
  localparam int QUIET_CYCLES = 500;
  localparam int DRAIN_LIMIT = 100000;
  localparam int WATCHDOG_MARGIN = 200000;
  localparam int PRINT_LIMIT = 12;
  localparam int LOOK_AHEAD = 32;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BAND = 12'h004;
  localparam logic [11:0] REG_APPLY = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_THRESH = 12'h010;
  localparam logic [11:0] REG_PROC = 12'h014;
  localparam logic [11:0] REG_ACT_THRESH = 12'h018;
  localparam logic [11:0] REG_ACT_PROC = 12'h01C;
  localparam logic [11:0] REG_PLANE_COUNT = 12'h020;
  localparam logic [11:0] REG_CUBE_COUNT = 12'h024;
  localparam logic [11:0] REG_DROP_COUNT = 12'h028;
  localparam logic [11:0] REG_VERTEX_COUNT = 12'h02C;
  localparam logic [11:0] REG_LAST_PLANE = 12'h030;
  localparam logic [11:0] REG_LANES = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h5653_4502;
  localparam logic [31:0] PROC_MASK = 32'h0000_FF0F;
  localparam logic [31:0] ARM = 32'h8000_0000;

  localparam logic [27:0] STREAM_END = 28'h800_0000;
  localparam logic [67:0] CONFIG_END = '1;
  localparam logic [59:0] SEAM_END = '1;
  localparam logic [31:0] COUNTERS_END = '1;

  // row nets, edge k is the west side of instance k and edge 4 the east end
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_resetn;
  logic source_valid;
  logic [15:0] source_mag;
  logic [7:0] source_side;
  logic sink_credit;
  wire st_valid [0:INSTANCES];
  wire [15:0] st_mag [0:INSTANCES];
  wire [7:0] st_side [0:INSTANCES];
  wire vx_valid [0:INSTANCES];
  wire [127:0] vx_data [0:INSTANCES];
  wire vx_credit [0:INSTANCES];

  assign st_valid[0] = source_valid;
  assign st_mag[0] = source_mag;
  assign st_side[0] = source_side;
  assign vx_valid[0] = 1'b0;
  assign vx_data[0] = '0;
  assign vx_credit[INSTANCES] = sink_credit;

  // AXI4-Lite, one master for each instance
  logic [11:0] awaddr [0:INSTANCES-1];
  logic awvalid [0:INSTANCES-1];
  wire awready [0:INSTANCES-1];
  logic [31:0] wdata [0:INSTANCES-1];
  logic [3:0] wstrb [0:INSTANCES-1];
  logic wvalid [0:INSTANCES-1];
  wire wready [0:INSTANCES-1];
  wire [1:0] bresp [0:INSTANCES-1];
  wire bvalid [0:INSTANCES-1];
  logic bready [0:INSTANCES-1];
  logic [11:0] araddr [0:INSTANCES-1];
  logic arvalid [0:INSTANCES-1];
  wire arready [0:INSTANCES-1];
  wire [31:0] rdata [0:INSTANCES-1];
  wire [1:0] rresp [0:INSTANCES-1];
  wire rvalid [0:INSTANCES-1];
  logic rready [0:INSTANCES-1];
  wire [7:0] scan_out [0:INSTANCES-1];

  genvar position;
  generate
    for (position = 0; position < INSTANCES; position = position + 1) begin : row
      cauca_vse u_instance (
        .clk(clk),
        .axi_clk(axi_clk),
        .rst_n(rst_n),
        .axi_resetn(axi_resetn),
        .west_st_valid(st_valid[position]),
        .west_st_mag(st_mag[position]),
        .west_st_side(st_side[position]),
        .east_st_valid(st_valid[position+1]),
        .east_st_mag(st_mag[position+1]),
        .east_st_side(st_side[position+1]),
        .west_vx_valid(vx_valid[position]),
        .west_vx_data(vx_data[position]),
        .west_vx_credit(vx_credit[position]),
        .east_vx_valid(vx_valid[position+1]),
        .east_vx_data(vx_data[position+1]),
        .east_vx_credit(vx_credit[position+1]),
        .s_axi_awaddr(awaddr[position]),
        .s_axi_awvalid(awvalid[position]),
        .s_axi_awready(awready[position]),
        .s_axi_wdata(wdata[position]),
        .s_axi_wstrb(wstrb[position]),
        .s_axi_wvalid(wvalid[position]),
        .s_axi_wready(wready[position]),
        .s_axi_bresp(bresp[position]),
        .s_axi_bvalid(bvalid[position]),
        .s_axi_bready(bready[position]),
        .s_axi_araddr(araddr[position]),
        .s_axi_arvalid(arvalid[position]),
        .s_axi_arready(arready[position]),
        .s_axi_rdata(rdata[position]),
        .s_axi_rresp(rresp[position]),
        .s_axi_rvalid(rvalid[position]),
        .s_axi_rready(rready[position]),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out[position])
      );
    end
  endgenerate

  // failures
  localparam int GROUP_CASE = 0;
  localparam int GROUP_STREAM = 1;
  localparam int GROUP_CHAIN = 2;
  localparam int GROUP_SLOTS = 3;
  localparam int GROUP_SETTINGS = 4;
  localparam int GROUP_SEAM = 5;
  localparam int GROUP_REGISTERS = 6;
  localparam int GROUP_AXI = 7;
  localparam int GROUP_RUN = 8;
  localparam int GROUP_UNKNOWN = 9;
  localparam int GROUPS = 10;

  int error_count;
  int group_errors [0:GROUPS-1];
  string first_error;
  longint cycle;

  function automatic string group_name(input int group);
    case (group)
      GROUP_CASE: return "case";
      GROUP_STREAM: return "stream";
      GROUP_CHAIN: return "chain";
      GROUP_SLOTS: return "slots";
      GROUP_SETTINGS: return "settings";
      GROUP_SEAM: return "seam";
      GROUP_REGISTERS: return "registers";
      GROUP_AXI: return "axi";
      GROUP_UNKNOWN: return "unknown";
      default: return "run";
    endcase
  endfunction

  // each group prints its own first failures, so a flood in one group hides none of another
  function automatic void fail(input int group, input string message);
    error_count++;
    group_errors[group]++;
    if (error_count == 1) first_error = {group_name(group), ": ", message};
    if (group_errors[group] <= PRINT_LIMIT) $display("ERROR %s, cycle %0d: %s", group_name(group), cycle, message);
    if (group_errors[group] == PRINT_LIMIT) $display("ERROR %s: further failures are counted but not printed", group_name(group));
    $fflush();
  endfunction

  function automatic void note(input string message);
    $display("INFO cycle %0d: %s", cycle, message);
    $fflush();
  endfunction

  // random numbers of the bench's own, so that every simulator plays the same stalls
  logic [31:0] random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // clocks and time points, as in the top-level testbench
  real period_ns;
  real axi_delay_ns;
  logic tick_drive;
  logic tick_axi_drive;
  logic tick_program;
  logic tick_axi_sample;
  logic tick_sample;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    tick_drive = 1'b0;
    tick_axi_drive = 1'b0;
    tick_program = 1'b0;
    tick_axi_sample = 1'b0;
    tick_sample = 1'b0;
    cycle = -1;
    period_ns = 8.695;
    axi_delay_ns = 0.3;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("axi_delay_ns=%f", axi_delay_ns)) begin
    end
    if (period_ns < 4.0) begin
      $display("INFO period_ns %f is below the 4 ns that the bench's time points need; 4 ns is used", period_ns);
      period_ns = 4.0;
    end
    if (axi_delay_ns < 0.0 || axi_delay_ns > 0.6) begin
      $display("INFO axi_delay_ns %f is outside the integration window of 0 to 0.6 ns; 0.3 ns is used", axi_delay_ns);
      axi_delay_ns = 0.3;
    end
    #(2.0);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      if (axi_delay_ns > 0.0) #(axi_delay_ns);
      axi_clk = (cycle % 2 == 0);
      #(1.0 - axi_delay_ns);
      tick_drive = 1'b1;
      #(0.2);
      if (cycle % 2 == 0) tick_axi_drive = 1'b1;
      #(0.4);
      tick_program = 1'b1;
      #(period_ns / 2.0 - 1.6);
      clk = 1'b0;
      tick_drive = 1'b0;
      tick_axi_drive = 1'b0;
      tick_program = 1'b0;
      #(period_ns / 2.0 - 0.4);
      if (cycle % 2 == 1) tick_axi_sample = 1'b1;
      #(0.2);
      tick_sample = 1'b1;
      #(0.2);
      tick_axi_sample = 1'b0;
      tick_sample = 1'b0;
    end
  end

  // case files
  string folder;
  logic [27:0] stream_mem [0:STREAM_DEPTH-1];
  logic [63:0] expect_mem [0:INSTANCES-1][0:SLOT_DEPTH-1];
  logic [67:0] config_mem [0:INSTANCES-1][0:CONFIG_DEPTH-1];
  logic [31:0] counters_mem [0:INSTANCES-1][0:3];
  logic [59:0] seam_mem [0:SEAM_DEPTH-1];
  logic [31:0] sizes_mem [0:SIZES];
  logic [63:0] slot_file [0:SLOT_DEPTH-1];
  logic [67:0] config_file [0:CONFIG_DEPTH-1];
  logic [31:0] counters_file [0:4];
  int stream_count;
  longint stream_valid;
  int expect_count [0:INSTANCES-1];
  int config_count [0:INSTANCES-1];
  int seam_count;
  int headers;
  int header_index [0:HEADER_DEPTH-1];
  int header_plane [0:HEADER_DEPTH-1];

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail(GROUP_CASE, {"cannot read ", path});
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void expect_size(input string what, input int seen, input int index);
    if (seen < 0) fail(GROUP_CASE, {what, ": no terminator line"});
    else if (sizes_mem[index] !== 32'(seen))
      fail(GROUP_CASE, $sformatf("%s: %0d lines before the terminator, sizes.hex gives %0d", what, seen, sizes_mem[index]));
  endfunction

  // the line of a file's terminator, from sizes.hex, so that no simulator warns of a short file
  function automatic int last_line(input int index, input int depth);
    if (sizes_mem[index] >= 32'(depth - 1)) return depth - 1;
    return int'(sizes_mem[index]);
  endfunction

  task automatic load_case();
    string path;
    int found;
    for (int i = 0; i <= SIZES; i++) sizes_mem[i] = '0;
    path = {folder, "sizes.hex"};
    if (readable(path)) $readmemh(path, sizes_mem);
    if (sizes_mem[SIZES] !== COUNTERS_END) fail(GROUP_CASE, {path, ": not the 10 sizes and a terminator"});

    // stream
    for (int i = 0; i < STREAM_DEPTH; i++) stream_mem[i] = '1;
    path = {folder, "stream.hex"};
    if (readable(path)) $readmemh(path, stream_mem, 0, last_line(0, STREAM_DEPTH));
    stream_count = -1;
    for (int i = 0; i < STREAM_DEPTH && stream_count < 0; i++) begin
      if (stream_mem[i] === STREAM_END) stream_count = i;
      else if ($isunknown(stream_mem[i]) || stream_mem[i][27:25] != 3'b000) begin
        fail(GROUP_CASE, $sformatf("%s: line %0d holds %h, not a stream word", path, i + 1, stream_mem[i]));
        stream_count = i;
      end
    end
    expect_size(path, stream_count, 0);
    if (stream_count < 0) stream_count = 0;

    // headers of the stream
    headers = 0;
    stream_valid = 0;
    for (int i = 0; i < stream_count; i++) begin
      if (stream_mem[i][24]) stream_valid++;
      if (stream_mem[i][24] && stream_mem[i][23] && stream_mem[i][21:16] == 6'd2 && headers < HEADER_DEPTH) begin
        header_index[headers] = i;
        header_plane[headers] = int'(stream_mem[i][15:0]);
        headers++;
      end
    end

    for (int k = 0; k < INSTANCES; k++) begin
      // expected slots
      for (int i = 0; i < SLOT_DEPTH; i++) slot_file[i] = '1;
      path = $sformatf("%sexpect%0d.hex", folder, k);
      if (readable(path)) $readmemh(path, slot_file, 0, last_line(1 + 2 * k, SLOT_DEPTH));
      found = -1;
      for (int i = 0; i < SLOT_DEPTH && found < 0; i++) begin
        if (slot_file[i] === '0) found = i;
        else if ($isunknown(slot_file[i]) || !slot_file[i][63] || slot_file[i][49:48] != 2'(k)) begin
          fail(GROUP_CASE, $sformatf("%s: line %0d holds %h, not a valid slot of band %0d", path, i + 1, slot_file[i], k));
          found = i;
        end
      end
      expect_size(path, found, 1 + 2 * k);
      expect_count[k] = found < 0 ? 0 : found;
      for (int i = 0; i < SLOT_DEPTH; i++) expect_mem[k][i] = slot_file[i];

      // configuration writes
      for (int i = 0; i < CONFIG_DEPTH; i++) config_file[i] = '0;
      path = $sformatf("%sconfig%0d.hex", folder, k);
      if (readable(path)) $readmemh(path, config_file, 0, last_line(2 + 2 * k, CONFIG_DEPTH));
      found = -1;
      for (int i = 0; i < CONFIG_DEPTH && found < 0; i++) begin
        if (config_file[i] === CONFIG_END) found = i;
        else if ($isunknown(config_file[i])) begin
          fail(GROUP_CASE, $sformatf("%s: line %0d is not a write", path, i + 1));
          found = i;
        end
      end
      expect_size(path, found, 2 + 2 * k);
      config_count[k] = found < 0 ? 0 : found;
      for (int i = 0; i < CONFIG_DEPTH; i++) config_mem[k][i] = config_file[i];

      // counters
      for (int i = 0; i < 5; i++) counters_file[i] = '0;
      path = $sformatf("%scounters%0d.hex", folder, k);
      if (readable(path)) $readmemh(path, counters_file);
      if (counters_file[4] !== COUNTERS_END || $isunknown({counters_file[0], counters_file[1], counters_file[2], counters_file[3]}))
        fail(GROUP_CASE, {path, ": not four counters and a terminator"});
      for (int i = 0; i < 4; i++) counters_mem[k][i] = counters_file[i];
    end

    // seam pairs
    for (int i = 0; i < SEAM_DEPTH; i++) seam_mem[i] = '0;
    path = {folder, "seam.hex"};
    if (readable(path)) $readmemh(path, seam_mem, 0, last_line(9, SEAM_DEPTH));
    seam_count = -1;
    for (int i = 0; i < SEAM_DEPTH && seam_count < 0; i++) begin
      if (seam_mem[i] === SEAM_END) seam_count = i;
      else if ($isunknown(seam_mem[i]) || seam_mem[i][59:56] > 4'(INSTANCES - 2) ||
               int'(seam_mem[i][39:20]) >= expect_count[seam_mem[i][57:56]] ||
               int'(seam_mem[i][19:0]) >= expect_count[seam_mem[i][57:56] + 1]) begin
        fail(GROUP_CASE, $sformatf("%s: line %0d holds %h, not a seam pair of the case", path, i + 1, seam_mem[i]));
        seam_count = i;
      end
    end
    expect_size(path, seam_count, 9);
    if (seam_count < 0) seam_count = 0;

    note($sformatf("case %s: %0d stream cycles, %0d planes, slots %0d %0d %0d %0d, %0d seam pairs", folder, stream_count,
                   headers, expect_count[0], expect_count[1], expect_count[2], expect_count[3], seam_count));
  endtask

  // settings of the case
  logic [31:0] old_thresh [0:INSTANCES-1];
  logic [31:0] old_proc [0:INSTANCES-1];
  logic [31:0] new_thresh [0:INSTANCES-1];
  logic [31:0] new_proc [0:INSTANCES-1];
  int arm_plane [0:INSTANCES-1];
  int arm_cycle [0:INSTANCES-1];
  int change_first [0:INSTANCES-1];
  int change_last [0:INSTANCES-1];
  int armed_plane;
  int armed_header;

  function automatic int header_of(input int plane);
    for (int h = 0; h < headers; h++) if (header_plane[h] == plane) return h;
    return -1;
  endfunction

  function automatic void read_settings();
    int earliest;
    int latest;
    int between;
    logic [67:0] write;
    for (int k = 0; k < INSTANCES; k++) begin
      old_thresh[k] = 32'h0800_1000;
      old_proc[k] = 32'h0000_8004;
      new_thresh[k] = 'x;
      new_proc[k] = 'x;
      arm_plane[k] = -1;
      arm_cycle[k] = -1;
      change_first[k] = -1;
      change_last[k] = -1;
      for (int i = 0; i < config_count[k]; i++) begin
        write = config_mem[k][i];
        if (write[67:44] == 0) begin
          if (write[43:32] == REG_THRESH) old_thresh[k] = write[31:0];
          if (write[43:32] == REG_PROC) old_proc[k] = write[31:0] & PROC_MASK;
        end else begin
          if (change_first[k] < 0) change_first[k] = int'(write[67:44]);
          change_last[k] = int'(write[67:44]);
          if (write[43:32] == REG_THRESH) new_thresh[k] = write[31:0];
          if (write[43:32] == REG_PROC) new_proc[k] = write[31:0] & PROC_MASK;
          if (write[43:32] == REG_APPLY && write[31]) begin
            arm_plane[k] = int'(write[15:0]);
            arm_cycle[k] = int'(write[67:44]);
          end
        end
      end
    end

    // one plane for all, armed at different cycles, with a header between the first and the last write
    armed_plane = arm_plane[0];
    earliest = change_first[0];
    latest = change_last[0];
    for (int k = 0; k < INSTANCES; k++) begin
      if (arm_plane[k] < 0 || $isunknown({new_thresh[k], new_proc[k]}))
        fail(GROUP_CASE, $sformatf("config%0d.hex: no settings change armed during playback", k));
      if (arm_plane[k] != armed_plane)
        fail(GROUP_CASE, $sformatf("config%0d.hex arms plane %0d, config0.hex plane %0d", k, arm_plane[k], armed_plane));
      for (int j = 0; j < k; j++)
        if (arm_cycle[j] == arm_cycle[k]) fail(GROUP_CASE, $sformatf("instances %0d and %0d are armed in the same cycle", j, k));
      if (change_first[k] < earliest) earliest = change_first[k];
      if (change_last[k] > latest) latest = change_last[k];
      if (old_proc[k][15:8] == new_proc[k][15:8]) fail(GROUP_CASE, $sformatf("config%0d.hex: the change keeps ISO, so markers cannot show it", k));
    end
    between = 0;
    for (int h = 0; h < headers; h++) if (header_index[h] > earliest && header_index[h] < latest) between++;
    if (between == 0) fail(GROUP_CASE, "no plane header passes between the settings writes of the instances");
    armed_header = header_of(armed_plane);
    if (armed_header < 1 || armed_header + 1 >= headers)
      fail(GROUP_CASE, $sformatf("the armed plane %0d is not preceded and followed by a plane of the stream", armed_plane));
    else if (latest > header_index[armed_header] - 4 * CHECK_MARGIN)
      fail(GROUP_CASE, $sformatf("the last settings write, at cycle %0d, is not well before the header of plane %0d at cycle %0d",
                     latest, armed_plane, header_index[armed_header]));
    note($sformatf("settings armed for plane %0d, written from cycle %0d to %0d with %0d plane headers between", armed_plane,
                   earliest, latest, between));
  endfunction

  // stream player
  bit play_active;
  int play_index;
  longint play_base;

  function automatic longint stream_cycle(input int index);
    return play_base + index;
  endfunction

  always @(posedge tick_drive) begin
    rst_n = cycle >= RESET_CYCLES;
    axi_resetn = cycle >= RESET_CYCLES;
    if (play_active) begin
      source_valid = stream_mem[play_index][24];
      source_side = stream_mem[play_index][23:16];
      source_mag = stream_mem[play_index][15:0];
      if (source_valid && source_side[7] && source_side[5:0] == 6'd2) note($sformatf("header of plane %0d played", source_mag));
      play_index++;
      if (play_index >= stream_count) play_active = 1'b0;
    end else begin
      source_valid = 1'b0;
      source_side = 8'h00;
      source_mag = 16'h0000;
    end
    drive_sink();
  end

  // sink, a downstream instance with a 7-entry buffer
  bit sink_stalls;
  int sink_fill;
  bit sink_credit_pending;
  int sink_stall_left;
  longint sink_stalled_cycles;

  task automatic drive_sink();
    bit stalled;
    if (!rst_n) begin
      sink_credit = 1'b0;
      sink_fill = 0;
      sink_credit_pending = 1'b0;
      return;
    end
    sink_credit = sink_credit_pending;
    sink_credit_pending = 1'b0;
    stalled = 1'b0;
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      stalled = 1'b1;
    end else if (sink_stalls && random_below(1000) < 15) begin
      sink_stall_left = 1 + random_below(12);
      stalled = 1'b1;
    end else if (sink_stalls && random_below(1000000) < 40) begin
      sink_stall_left = 100 + random_below(200);
      stalled = 1'b1;
    end
    if (stalled) sink_stalled_cycles++;
    if (!stalled && sink_fill > 0) begin
      sink_fill--;
      sink_credit_pending = 1'b1;
    end
  endtask

  // monitors, 0.2 ns before each clk edge
  logic [24:0] stream_ring [0:INSTANCES][0:7];
  longint words_seen [0:INSTANCES];
  longint credits_seen [0:INSTANCES];
  longint credit_ring [0:INSTANCES][0:7];
  longint word_ring [0:INSTANCES][0:7];
  int outstanding_max [0:INSTANCES];
  logic [127:0] queue_word [0:INSTANCES-1][0:QUEUE_DEPTH-1];
  longint queue_cycle [0:INSTANCES-1][0:QUEUE_DEPTH-1];
  int queue_head [0:INSTANCES-1];
  int queue_tail [0:INSTANCES-1];
  int latency_min [0:INSTANCES-1];
  int latency_max [0:INSTANCES-1];
  longint stream_words;
  longint last_activity;
  int lanes;

  // east end
  logic [63:0] got_slot [0:INSTANCES-1][0:SLOT_DEPTH-1];
  bit got_valid [0:INSTANCES-1][0:SLOT_DEPTH-1];
  int pointer [0:INSTANCES-1];
  int marker_iso [0:INSTANCES-1][0:HEADER_DEPTH-1];
  int pairs [0:INSTANCES-2][0:HEADER_DEPTH-1];
  int pairs_bad [0:INSTANCES-2][0:HEADER_DEPTH-1];

  function automatic string slot_text(input logic [63:0] slot);
    if (!slot[63]) return $sformatf("%h (invalid)", slot);
    if (slot[61:58] == 4'hF)
      return $sformatf("%h (marker plane %0d band %0d volume_start %0d drop %0d iso %0d)", slot, slot[15:0], slot[49:48],
                       slot[16], slot[17], slot[39:32]);
    return $sformatf("%h (vertex first %0d edge %0d case %0d band %0d x %0d y %0d z %0d)", slot, slot[62], slot[61:58],
                     slot[57:50], slot[49:48], $signed(slot[15:0]), $signed(slot[31:16]), $signed(slot[47:32]));
  endfunction

  function automatic int queue_size(input int k);
    return queue_tail[k] - queue_head[k];
  endfunction

  function automatic void queue_push(input int k, input logic [127:0] word);
    if (queue_size(k) >= QUEUE_DEPTH) begin
      fail(GROUP_CHAIN, $sformatf("instance %0d holds more than %0d upstream words", k, QUEUE_DEPTH));
      return;
    end
    queue_word[k][queue_tail[k] % QUEUE_DEPTH] = word;
    queue_cycle[k][queue_tail[k] % QUEUE_DEPTH] = cycle;
    queue_tail[k]++;
  endfunction

  always @(posedge tick_sample) begin
    if (cycle >= CHECK_FROM) begin
      check_unknown();
      check_stream();
      for (int edge_number = 1; edge_number <= INSTANCES; edge_number++) check_edge(edge_number);
      if (vx_credit[0] !== 1'b0) fail(GROUP_CHAIN, "instance 0 pulsed west_vx_credit, though its west chain inputs are tied low");
    end
  end

  // each output is reported at its first unknown cycle and counted after that
  localparam int OUTPUTS = 12;
  longint unknown_cycles [0:INSTANCES-1][0:OUTPUTS-1];

  function automatic string output_name(input int n);
    case (n)
      0: return "east_st_valid";
      1: return "east_st_mag";
      2: return "east_st_side";
      3: return "east_vx_valid";
      4: return "east_vx_data";
      5: return "west_vx_credit";
      6: return "scan_out";
      7: return "s_axi_awready or s_axi_wready";
      8: return "s_axi_bvalid, or s_axi_bresp with bvalid";
      9: return "s_axi_arready";
      10: return "s_axi_rvalid, or s_axi_rdata and s_axi_rresp with rvalid";
      default: return "east_vx_credit";
    endcase
  endfunction

  task automatic check_unknown();
    bit unknown [0:OUTPUTS-1];
    int e;
    for (int k = 0; k < INSTANCES; k++) begin
      // Icarus misreads $isunknown of an array element whose index is an expression, so the index is a variable
      e = k + 1;
      unknown[0] = $isunknown(st_valid[e]);
      unknown[1] = $isunknown(st_mag[e]);
      unknown[2] = $isunknown(st_side[e]);
      unknown[3] = $isunknown(vx_valid[e]);
      unknown[4] = $isunknown(vx_data[e]);
      unknown[5] = $isunknown(vx_credit[k]);
      unknown[6] = $isunknown(scan_out[k]);
      unknown[7] = $isunknown({awready[k], wready[k]});
      unknown[8] = $isunknown(bvalid[k]) || (bvalid[k] === 1'b1 && $isunknown(bresp[k]));
      unknown[9] = $isunknown(arready[k]);
      unknown[10] = $isunknown(rvalid[k]) || (rvalid[k] === 1'b1 && $isunknown({rdata[k], rresp[k]}));
      unknown[11] = k == INSTANCES - 1 ? $isunknown(sink_credit) : 1'b0;
      for (int n = 0; n < OUTPUTS; n++) begin
        if (unknown[n]) begin
          if (unknown_cycles[k][n] == 0)
            fail(GROUP_UNKNOWN, $sformatf("instance %0d: %s unknown", k, output_name(n)));
          unknown_cycles[k][n]++;
        end
      end
    end
  endtask

  function automatic void report_unknown();
    for (int k = 0; k < INSTANCES; k++)
      for (int n = 0; n < OUTPUTS; n++)
        if (unknown_cycles[k][n] > 1)
          fail(GROUP_UNKNOWN, $sformatf("instance %0d: %s unknown in %0d cycles", k, output_name(n), unknown_cycles[k][n]));
  endfunction

  task automatic check_stream();
    logic [24:0] seen;
    logic [24:0] sent;
    for (int e = 0; e <= INSTANCES; e++) stream_ring[e][cycle % 8] = {st_valid[e], st_side[e], st_mag[e]};
    if (cycle < CHECK_FROM + 3) return;
    for (int e = 1; e <= INSTANCES; e++) begin
      seen = stream_ring[e][cycle % 8];
      sent = stream_ring[e-1][(cycle - 3) % 8];
      if (seen !== sent)
        fail(GROUP_STREAM, $sformatf("instance %0d: east stream %h, expected its west word of cycle %0d, %h", e - 1, seen, cycle - 3, sent));
    end
    if (st_valid[INSTANCES] === 1'b1) stream_words++;
  endtask

  // edge e carries the east outputs of instance e-1
  task automatic check_edge(input int e);
    logic [127:0] word;
    int band;
    int owner;
    owner = e - 1;
    word = vx_data[e];

    // credits, which the sender may spend four cycles after they are on the pin
    if (vx_credit[e] === 1'b1) credits_seen[e]++;
    credit_ring[e][cycle % 8] = credits_seen[e];
    if (credits_seen[e] > word_ring[e][(cycle - 2) % 8])
      fail(GROUP_CHAIN, $sformatf("edge %0d: %0d credits returned for %0d words sent two cycles before", e, credits_seen[e],
                     word_ring[e][(cycle - 2) % 8]));
    if (vx_valid[e] === 1'b1) words_seen[e]++;
    word_ring[e][cycle % 8] = words_seen[e];
    if (vx_valid[e] !== 1'b1) begin
      if (word !== '0) fail(GROUP_CHAIN, $sformatf("instance %0d: east_vx_data %h while east_vx_valid is low", owner, word));
      return;
    end
    last_activity = cycle;
    if (words_seen[e] - credit_ring[e][(cycle - 4) % 8] > CHAIN_DEPTH)
      fail(GROUP_CHAIN, $sformatf("instance %0d sent word %0d with only %0d credits returned four cycles before", owner, words_seen[e],
                     credit_ring[e][(cycle - 4) % 8]));
    if (words_seen[e] - credits_seen[e] > outstanding_max[e]) outstanding_max[e] = int'(words_seen[e] - credits_seen[e]);

    band = int'(word[49:48]);
    if (!word[63]) begin
      fail(GROUP_CHAIN, $sformatf("instance %0d sent a word with slot 0 invalid: %h", owner, word));
      return;
    end
    if (!word[127] && word[127:64] !== '0) fail(GROUP_CHAIN, $sformatf("instance %0d: invalid slot 1 is not zero: %h", owner, word));
    if (word[127] && (lanes == 1 || word[113:112] != word[49:48]))
      fail(GROUP_CHAIN, $sformatf("instance %0d: slot 1 valid with LANES %0d or of another band: %h", owner, lanes, word));

    if (band > owner) begin
      fail(GROUP_CHAIN, $sformatf("instance %0d sent a word of band %0d, which no instance west of it owns: %h", owner, band, word));
    end else if (band < owner) begin
      upstream_word(owner, word);
    end else begin
      if (queue_size(owner) > 0 && queue_cycle[owner][queue_head[owner] % QUEUE_DEPTH] <= cycle - 3)
        fail(GROUP_CHAIN, $sformatf("instance %0d sent a local word while the upstream word of cycle %0d waited", owner,
                       queue_cycle[owner][queue_head[owner] % QUEUE_DEPTH]));
    end

    if (e < INSTANCES) queue_push(e, word);
    else receive_east(word);
  endtask

  task automatic upstream_word(input int k, input logic [127:0] word);
    int latency;
    int found;
    if (queue_size(k) == 0) begin
      fail(GROUP_CHAIN, $sformatf("instance %0d sent upstream word %h, but none entered its west pins", k, word));
      return;
    end
    if (word === queue_word[k][queue_head[k] % QUEUE_DEPTH]) begin
      latency = int'(cycle - queue_cycle[k][queue_head[k] % QUEUE_DEPTH]);
      if (latency < latency_min[k]) latency_min[k] = latency;
      if (latency > latency_max[k]) latency_max[k] = latency;
      if (latency < 3) fail(GROUP_CHAIN, $sformatf("instance %0d passed an upstream word in %0d cycles", k, latency));
      queue_head[k]++;
      return;
    end
    found = -1;
    for (int i = 1; i < queue_size(k) && found < 0; i++)
      if (queue_word[k][(queue_head[k] + i) % QUEUE_DEPTH] === word) found = i;
    if (found > 0) begin
      fail(GROUP_CHAIN, $sformatf("instance %0d lost %0d upstream words before %h", k, found, word));
      queue_head[k] += found + 1;
    end else begin
      fail(GROUP_CHAIN, $sformatf("instance %0d sent a word of band %0d that did not enter its west pins: expected %h, seen %h", k,
                     word[49:48], queue_word[k][queue_head[k] % QUEUE_DEPTH], word));
    end
  endtask

  task automatic receive_east(input logic [127:0] word);
    if (sink_fill >= CHAIN_DEPTH) fail(GROUP_CHAIN, "a word reached the east end while the sink's 7-entry buffer was full");
    else sink_fill++;
    east_slot(word[63:0]);
    if (word[127]) east_slot(word[127:64]);
  endtask

  function automatic bit is_marker(input logic [63:0] slot);
    return slot[63] && slot[61:58] == 4'hF;
  endfunction

  function automatic void keep_slot(input int band, input logic [63:0] slot);
    got_slot[band][pointer[band]] = slot;
    got_valid[band][pointer[band]] = 1'b1;
    pointer[band]++;
  endfunction

  // the comparison restarts at every marker, so a fault in one plane leaves the next planes aligned
  task automatic east_slot(input logic [63:0] slot);
    int band;
    int found;
    int h;
    logic [63:0] expected;
    band = int'(slot[49:48]);
    if (is_marker(slot)) begin
      h = header_of(int'(slot[15:0]));
      if (h >= 0) marker_iso[band][h] = int'(slot[39:32]);
    end
    if (pointer[band] >= expect_count[band]) begin
      fail(GROUP_SLOTS, $sformatf("band %0d: slot beyond the %0d expected, %s", band, expect_count[band], slot_text(slot)));
      return;
    end
    expected = expect_mem[band][pointer[band]];
    if (slot === expected) begin
      keep_slot(band, slot);
      return;
    end

    // a marker: find its plane
    if (is_marker(slot)) begin
      found = -1;
      for (int i = pointer[band]; i < expect_count[band] && found < 0; i++)
        if (is_marker(expect_mem[band][i]) && expect_mem[band][i][15:0] == slot[15:0]) found = i;
      if (found >= 0) begin
        if (found > pointer[band])
          fail(GROUP_SLOTS, $sformatf("band %0d: %0d slots before the marker of plane %0d did not arrive, the first %s", band,
                                      found - pointer[band], slot[15:0], slot_text(expected)));
        pointer[band] = found;
        if (slot !== expect_mem[band][found])
          fail(GROUP_SLOTS, $sformatf("band %0d, slot %0d: expected %s, seen %s", band, found, slot_text(expect_mem[band][found]),
                                      slot_text(slot)));
        keep_slot(band, slot);
        return;
      end
    end

    // a vertex where the next plane's marker is due
    if (is_marker(expected)) begin
      fail(GROUP_SLOTS, $sformatf("band %0d: slot %s where the model's plane has ended and the marker of plane %0d is due",
                                  band, slot_text(slot), expected[15:0]));
      return;
    end

    // name the fault: a lost slot, a duplicate or a wrong value
    found = -1;
    for (int i = 1; i <= LOOK_AHEAD && pointer[band] + i < expect_count[band] && found < 0; i++)
      if (expect_mem[band][pointer[band] + i] === slot) found = i;
    if (found > 0) begin
      fail(GROUP_SLOTS, $sformatf("band %0d: %0d slots lost before slot %0d, the first %s", band, found, pointer[band] + found,
                                  slot_text(expected)));
      pointer[band] += found;
      keep_slot(band, slot);
    end else if (pointer[band] > 0 && slot === expect_mem[band][pointer[band] - 1]) begin
      fail(GROUP_SLOTS, $sformatf("band %0d: slot %0d arrived twice, %s", band, pointer[band] - 1, slot_text(slot)));
    end else begin
      fail(GROUP_SLOTS, $sformatf("band %0d, slot %0d: expected %s, seen %s", band, pointer[band], slot_text(expected),
                                  slot_text(slot)));
      keep_slot(band, slot);
    end
  endtask

  // AXI4-Lite masters
  bit axi_busy [0:INSTANCES-1];

  task automatic axi_claim(input int k);
    while (axi_busy[k]) @(posedge tick_axi_drive);
    axi_busy[k] = 1'b1;
    @(posedge tick_axi_drive);
  endtask

  task automatic axi_write(input int k, input logic [11:0] address, input logic [31:0] data);
    int waited;
    axi_claim(k);
    awaddr[k] = address;
    wdata[k] = data;
    wstrb[k] = 4'hF;
    awvalid[k] = 1'b1;
    wvalid[k] = 1'b1;
    waited = 0;
    do begin
      @(posedge tick_axi_sample);
      waited++;
    end while (!(awready[k] === 1'b1 && wready[k] === 1'b1) && waited < AXI_TIMEOUT);
    @(posedge tick_axi_drive);
    awvalid[k] = 1'b0;
    wvalid[k] = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail(GROUP_AXI, $sformatf("instance %0d: write of %h to %h not accepted", k, data, address));
      axi_busy[k] = 1'b0;
      return;
    end
    waited = 0;
    while (bvalid[k] !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge tick_axi_sample);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) fail(GROUP_AXI, $sformatf("instance %0d: no response to the write of %h to %h", k, data, address));
    else if (bresp[k] !== 2'b00) fail(GROUP_AXI, $sformatf("instance %0d: write of %h to %h answered %b", k, data, address, bresp[k]));
    if (bvalid[k] === 1'b1) @(posedge tick_axi_drive);
    axi_busy[k] = 1'b0;
  endtask

  task automatic axi_read(input int k, input logic [11:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    axi_claim(k);
    araddr[k] = address;
    arvalid[k] = 1'b1;
    waited = 0;
    do begin
      @(posedge tick_axi_sample);
      waited++;
    end while (arready[k] !== 1'b1 && waited < AXI_TIMEOUT);
    @(posedge tick_axi_drive);
    arvalid[k] = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      fail(GROUP_AXI, $sformatf("instance %0d: read of %h not accepted", k, address));
      axi_busy[k] = 1'b0;
      return;
    end
    waited = 0;
    while (rvalid[k] !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge tick_axi_sample);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail(GROUP_AXI, $sformatf("instance %0d: no data for the read of %h", k, address));
    end else begin
      data = rdata[k];
      if (rresp[k] !== 2'b00) fail(GROUP_AXI, $sformatf("instance %0d: read of %h answered %b", k, address, rresp[k]));
      @(posedge tick_axi_drive);
    end
    axi_busy[k] = 1'b0;
  endtask

  task automatic read_expect(input int group, input int k, input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    axi_read(k, address, data);
    if ((data & mask) !== (expected & mask))
      fail(group, $sformatf("instance %0d, %s: register %h reads %h, expected %h (mask %h)", k, what, address, data, expected, mask));
  endtask

  // configuration, written by each instance's own master
  task automatic initial_config(input int k);
    for (int i = 0; i < config_count[k]; i++)
      if (config_mem[k][i][67:44] == 0) axi_write(k, config_mem[k][i][43:32], config_mem[k][i][31:0]);
  endtask

  task automatic playback_config(input int k);
    for (int i = 0; i < config_count[k]; i++) begin
      if (config_mem[k][i][67:44] != 0) begin
        while (play_index <= int'(config_mem[k][i][67:44])) @(posedge tick_axi_drive);
        axi_write(k, config_mem[k][i][43:32], config_mem[k][i][31:0]);
      end
    end
  endtask

  // the armed settings, read in each instance in the plane before the change and in the armed plane
  task automatic settings_reads(input int k);
    longint header_cycle;
    header_cycle = stream_cycle(header_index[armed_header]) + 3 * k;
    while (cycle < header_cycle - CHECK_MARGIN) @(posedge tick_program);
    read_expect(GROUP_SETTINGS, k, REG_APPLY, ARM | 32'(armed_plane), '1, "before the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_THRESH, new_thresh[k], '1, "before the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_PROC, new_proc[k], PROC_MASK, "before the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_ACT_THRESH, old_thresh[k], '1, "before the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_ACT_PROC, old_proc[k], PROC_MASK, "before the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_STATUS, 32'h0, 32'h2, "STATUS.APPLIED before the armed plane");
    if (cycle >= header_cycle) fail(GROUP_SETTINGS, $sformatf("instance %0d: the reads before the armed plane ended after its header", k));

    while (cycle < header_cycle + CHECK_MARGIN) @(posedge tick_program);
    read_expect(GROUP_SETTINGS, k, REG_APPLY, 32'(armed_plane), '1, "in the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_ACT_THRESH, new_thresh[k], '1, "in the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_ACT_PROC, new_proc[k], PROC_MASK, "in the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_STATUS, 32'h2, 32'h2, "STATUS.APPLIED in the armed plane");
    read_expect(GROUP_SETTINGS, k, REG_LAST_PLANE, 32'h0001_0000 | 32'(armed_plane), '1, "in the armed plane");
    note($sformatf("instance %0d: settings read %0d cycles before and after the header of plane %0d", k, CHECK_MARGIN,
                   armed_plane));
  endtask

  task automatic start_instance(input int k);
    logic [31:0] data;
    read_expect(GROUP_REGISTERS, k, REG_ID, ID_VALUE, '1, "ID");
    axi_read(k, REG_LANES, data);
    if (data !== 32'(lanes)) fail(GROUP_REGISTERS, $sformatf("instance %0d: LANES reads %0d, instance 0 %0d", k, data, lanes));
    initial_config(k);
    read_expect(GROUP_REGISTERS, k, REG_BAND, 32'h100 | 32'(k), '1, "BAND after the configuration");
  endtask

  task automatic final_reads(input int k);
    read_expect(GROUP_REGISTERS, k, REG_PLANE_COUNT, counters_mem[k][0], '1, "PLANE_COUNT");
    read_expect(GROUP_REGISTERS, k, REG_CUBE_COUNT, counters_mem[k][1], '1, "CUBE_COUNT");
    read_expect(GROUP_REGISTERS, k, REG_DROP_COUNT, counters_mem[k][2], '1, "DROP_COUNT");
    read_expect(GROUP_REGISTERS, k, REG_VERTEX_COUNT, counters_mem[k][3], '1, "VERTEX_COUNT");
    read_expect(GROUP_REGISTERS, k, REG_STATUS, {29'b0, 1'b1, 1'b1, counters_mem[k][2] != 0}, 32'h7, "STATUS after the drain");
    read_expect(GROUP_REGISTERS, k, REG_BAND, 32'h100 | 32'(k), '1, "BAND at the end");
  endtask

  // one thread for each master and phase, since the phases of the four masters overlap in time
  localparam int PHASE_LOAD = 0;
  localparam int PHASE_START = 1;
  localparam int PHASE_PLAY = 2;
  localparam int PHASE_FINAL = 3;
  int phase;
  int busy_threads;

  task automatic enter_phase(input int next);
    phase = next;
    @(posedge tick_program);
    while (busy_threads != 0) @(posedge tick_program);
  endtask

  generate
    for (position = 0; position < INSTANCES; position = position + 1) begin : master
      initial begin
        wait (phase == PHASE_START);
        busy_threads++;
        start_instance(position);
        busy_threads--;
        wait (phase == PHASE_PLAY);
        busy_threads++;
        playback_config(position);
        busy_threads--;
        wait (phase == PHASE_FINAL);
        busy_threads++;
        final_reads(position);
        busy_threads--;
      end

      initial begin
        wait (phase == PHASE_PLAY);
        busy_threads++;
        settings_reads(position);
        busy_threads--;
      end
    end
  endgenerate

  // checks after the drain
  task automatic check_order();
    for (int k = 0; k < INSTANCES; k++) begin
      if (pointer[k] != expect_count[k])
        fail(GROUP_SLOTS, $sformatf("band %0d: %0d slots reached the east end of the %0d expected", k, pointer[k], expect_count[k]));
      if (queue_size(k) != 0) fail(GROUP_CHAIN, $sformatf("instance %0d: %0d upstream words never left it", k, queue_size(k)));
      if (words_seen[k+1] != credits_seen[k+1])
        fail(GROUP_CHAIN, $sformatf("edge %0d: %0d words and %0d credits after the drain", k + 1, words_seen[k+1], credits_seen[k+1]));
    end
  endtask

  task automatic check_markers();
    int iso;
    for (int k = 0; k < INSTANCES; k++) begin
      for (int h = 0; h < headers; h++) begin
        iso = h < armed_header ? int'(old_proc[k][15:8]) : int'(new_proc[k][15:8]);
        if (marker_iso[k][h] < 0)
          fail(GROUP_SETTINGS, $sformatf("band %0d: no marker of plane %0d reached the east end", k, header_plane[h]));
        else if (marker_iso[k][h] != iso)
          fail(GROUP_SETTINGS, $sformatf("band %0d: marker of plane %0d has ISO %0d, expected %0d for a change armed at plane %0d", k,
                         header_plane[h], marker_iso[k][h], iso, armed_plane));
      end
    end
  endtask

  // a seam vertex of one side against the model, which gives both sides the same vertex
  function automatic bit seam_side(input int band, input int index, input int plane, input int other);
    if (!got_valid[band][index]) begin
      fail(GROUP_SEAM, $sformatf("seam with band %0d, plane %0d: seam vertex %0d of band %0d did not arrive", other, plane,
                                 index, band));
      return 1'b0;
    end
    if (got_slot[band][index] !== expect_mem[band][index]) begin
      fail(GROUP_SEAM, $sformatf("seam with band %0d, plane %0d: band %0d gives %s where the volume's model gives %s",
                                 other, plane, band, slot_text(got_slot[band][index]), slot_text(expect_mem[band][index])));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_seams();
    int boundary;
    int plane;
    int west;
    int east;
    int h;
    bit west_agrees;
    bit east_agrees;
    for (int b = 0; b < INSTANCES - 1; b++) begin
      for (int i = 0; i < HEADER_DEPTH; i++) begin
        pairs[b][i] = 0;
        pairs_bad[b][i] = 0;
      end
    end
    for (int i = 0; i < seam_count; i++) begin
      boundary = int'(seam_mem[i][57:56]);
      plane = int'(seam_mem[i][55:40]);
      west = int'(seam_mem[i][39:20]);
      east = int'(seam_mem[i][19:0]);
      h = header_of(plane);
      if (h >= 0) pairs[boundary][h]++;
      if (expect_mem[boundary][west][47:0] !== expect_mem[boundary+1][east][47:0])
        fail(GROUP_SEAM, $sformatf("seam.hex line %0d: the model's vertices of bands %0d and %0d differ", i + 1, boundary,
                                   boundary + 1));
      west_agrees = seam_side(boundary, west, plane, boundary + 1);
      east_agrees = seam_side(boundary + 1, east, plane, boundary);
      if (!(west_agrees && east_agrees) && h >= 0) pairs_bad[boundary][h]++;
    end

    // the planes on both sides of the change must have pairs at every boundary
    for (int b = 0; b < INSTANCES - 1; b++) begin
      if (armed_header >= 1) begin
        for (int k = armed_header - 1; k <= armed_header + 1 && k < headers; k++)
          if (pairs[b][k] == 0) fail(GROUP_SEAM, $sformatf("seam %0d/%0d: no seam pair in plane %0d", b, b + 1, header_plane[k]));
        for (int k = 0; k < headers; k++)
          if (pairs[b][k] != 0)
            note($sformatf("seam %0d/%0d, plane %0d: %0d vertex pairs, %0d with a side that differs from the model", b, b + 1,
                           header_plane[k], pairs[b][k], pairs_bad[b][k]));
        $display("FIGURE seam_pairs_%0d_%0d %0d %0d %0d", b, b + 1, pairs[b][armed_header-1], pairs[b][armed_header],
                 pairs[b][armed_header+1 < headers ? armed_header+1 : armed_header]);
      end
    end
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while (cycle - last_activity < QUIET_CYCLES || play_active) begin
      @(posedge tick_program);
      if (cycle - start > DRAIN_LIMIT) begin
        fail(GROUP_RUN, $sformatf("the chain did not drain within %0d cycles", DRAIN_LIMIT));
        return;
      end
    end
  endtask

  task automatic finish_run();
    string counts;
    $display("FIGURE cycles %0d", cycle);
    counts = "";
    for (int g = 0; g < GROUPS; g++) begin
      if (group_errors[g] != 0) begin
        if (counts != "") counts = {counts, ", "};
        counts = {counts, $sformatf("%s %0d", group_name(g), group_errors[g])};
      end
    end
    if (error_count == 0) $display("ROW PASS");
    else $display("ROW FAIL: %0d failed checks (%s), first: %s", error_count, counts, first_error);
    $finish;
  endtask

  // watchdog
  always @(posedge tick_program) begin
    if (cycle > longint'(stream_count) + WATCHDOG_MARGIN) begin
      fail(GROUP_RUN, $sformatf("watchdog: the run is still going after %0d cycles", cycle));
      finish_run();
    end
  end

  initial begin : main
    logic [31:0] data;
    int seed;
    error_count = 0;
    for (int g = 0; g < GROUPS; g++) group_errors[g] = 0;
    first_error = "";
    phase = PHASE_LOAD;
    busy_threads = 0;
    rst_n = 1'b0;
    axi_resetn = 1'b0;
    source_valid = 1'b0;
    source_mag = '0;
    source_side = '0;
    sink_credit = 1'b0;
    play_active = 1'b0;
    play_index = 0;
    play_base = 0;
    sink_fill = 0;
    sink_credit_pending = 1'b0;
    sink_stall_left = 0;
    sink_stalled_cycles = 0;
    stream_words = 0;
    last_activity = 0;
    lanes = 1;
    for (int k = 0; k < INSTANCES; k++) begin
      awaddr[k] = '0;
      awvalid[k] = 1'b0;
      wdata[k] = '0;
      wstrb[k] = '0;
      wvalid[k] = 1'b0;
      bready[k] = 1'b1;
      araddr[k] = '0;
      arvalid[k] = 1'b0;
      rready[k] = 1'b1;
      axi_busy[k] = 1'b0;
      queue_head[k] = 0;
      queue_tail[k] = 0;
      latency_min[k] = 1 << 30;
      latency_max[k] = 0;
      pointer[k] = 0;
      for (int i = 0; i < SLOT_DEPTH; i++) got_valid[k][i] = 1'b0;
      for (int h = 0; h < HEADER_DEPTH; h++) marker_iso[k][h] = -1;
      for (int n = 0; n < OUTPUTS; n++) unknown_cycles[k][n] = 0;
    end
    for (int e = 0; e <= INSTANCES; e++) begin
      words_seen[e] = 0;
      credits_seen[e] = 0;
      outstanding_max[e] = 0;
      for (int i = 0; i < 8; i++) begin
        credit_ring[e][i] = 0;
        word_ring[e][i] = 0;
        stream_ring[e][i] = '0;
      end
    end

    if (!$value$plusargs("case=%s", folder)) folder = "tests/cases/row";
    folder = {folder, "/"};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 0) random_state = 1;
    sink_stalls = 1'b1;
    if ($test$plusargs("ready_sink")) sink_stalls = 1'b0;
    if (sink_stalls) note($sformatf("row of %0d instances, seed %0d, sink with random stalls", INSTANCES, seed));
    else note($sformatf("row of %0d instances, seed %0d, sink always ready", INSTANCES, seed));
    load_case();
    if (error_count == 0) read_settings();
    if (error_count != 0) finish_run();

    while (cycle < RESET_CYCLES + 4) @(posedge tick_program);
    axi_read(0, REG_LANES, data);
    lanes = int'(data);
    if (lanes != 1 && lanes != 2) begin
      fail(GROUP_RUN, $sformatf("LANES reads %0d, expected 1 or 2", data));
      lanes = 2;
    end
    enter_phase(PHASE_START);

    // playback, with each instance's writes and reads in its own threads
    @(posedge tick_program);
    play_base = cycle + 1;
    play_index = 0;
    play_active = 1'b1;
    enter_phase(PHASE_PLAY);
    drain();
    enter_phase(PHASE_FINAL);

    report_unknown();
    check_order();
    check_markers();
    check_seams();
    for (int k = 0; k < INSTANCES; k++) begin
      $display("FIGURE band_%0d_slots %0d", k, pointer[k]);
      $display("FIGURE edge_%0d_words %0d", k + 1, words_seen[k+1]);
      $display("FIGURE edge_%0d_outstanding_max %0d", k + 1, outstanding_max[k+1]);
      if (latency_max[k] > 0)
        note($sformatf("instance %0d passed upstream words in %0d to %0d cycles", k, latency_min[k], latency_max[k]));
    end
    if (stream_words != stream_valid)
      fail(GROUP_RUN, $sformatf("%0d valid stream words reached the east end of the %0d played", stream_words, stream_valid));
    note($sformatf("sink stalled in %0d cycles, %0d valid stream words at the east end", sink_stalled_cycles, stream_words));
    finish_run();
  end

endmodule
