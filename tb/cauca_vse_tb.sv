module cauca_vse_tb;

  localparam int STREAM_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int CONFIG_DEPTH = 1024;
  localparam int CONTROL_DEPTH = 64;
  localparam int PLANE_DEPTH = 256;
  localparam int CHAIN_DEPTH = 7;
  localparam int AXI_TIMEOUT = 400;
  localparam longint WATCHDOG_CYCLES = 64'd3000000;
  localparam int PRINT_LIMIT = 40;
  localparam int BURST_GAP = 4;
  localparam int HOLD_DEPTH = 8;
  localparam int RESUME_CYCLES = 2;
  localparam int BUSY_OFFSET = 2300;
  localparam int BUSY_STALL = 150;
  localparam logic [63:0] SEPARATOR = '1;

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
  localparam logic [11:0] REG_ELEV = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5653_4502;
  localparam logic [31:0] THRESH_RESET = 32'h0800_1000;
  localparam logic [31:0] PROC_RESET = 32'h0000_8004;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0004;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int LOCAL_NONE = 0;
  localparam int LOCAL_EXACT = 1;
  localparam int LOCAL_DROP = 2;
  localparam int LOCAL_IGNORE = 3;

  localparam int PLANE_WAITING = 0;
  localparam int PLANE_RECEIVING = 1;
  localparam int PLANE_COMPLETE = 2;
  localparam int PLANE_PARTIAL = 3;
  localparam int PLANE_REFUSED = 4;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_CONTINUOUS = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_TRAIN = 3;
  localparam int SOURCE_STRETCHES = 4;

  typedef struct {
    bit write_done;
    bit read_done;
    bit aborted;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint present_cycle;
    longint aw_edge;
    longint w_edge;
    longint b_edge;
    longint ar_edge;
    longint r_edge;
  } axi_result_t;

  // ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_resetn;
  logic west_st_valid;
  logic [15:0] west_st_mag;
  logic [7:0] west_st_side;
  logic east_st_valid;
  logic [15:0] east_st_mag;
  logic [7:0] east_st_side;
  logic west_vx_valid;
  logic [127:0] west_vx_data;
  logic west_vx_credit;
  logic east_vx_valid;
  logic [127:0] east_vx_data;
  logic east_vx_credit;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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

  // run arguments
  string test_name;
  string case_name;
  real period_ns;
  int seed;

  // failures
  int error_count;
  string first_error;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= PRINT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == PRINT_LIMIT) $display("ERROR further failures are counted but not printed");
  endfunction

  function automatic void note(input string message);
    $display("INFO cycle %0d: %s", cycle, message);
  endfunction

  // clocks and time points
  longint cycle;
  logic tick_drive;
  logic tick_axi_drive;
  logic tick_program;
  logic tick_axi_sample;
  logic tick_sample;

  // inputs change 1.0 ns after the clk edge, AXI inputs 1.2 ns after it (0.9 ns after the axi_clk edge), and outputs
  // are read 0.2 ns before the next clk edge, so cycle t on the pins is the interval from edge t to edge t+1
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
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if (period_ns < 4.0) begin
      $display("INFO period_ns %f is below the 4 ns that the bench's time points need; 4 ns is used", period_ns);
      period_ns = 4.0;
    end
    #(2.0);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      #(0.3);
      axi_clk = (cycle % 2 == 0);
      #(0.7);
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
  logic [27:0] stream_mem [0:STREAM_DEPTH-1];
  logic [63:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [67:0] config_mem [0:CONFIG_DEPTH-1];
  logic [31:0] control_mem [0:CONTROL_DEPTH-1];
  logic [31:0] counters_mem [0:7];
  int stream_count;
  int expect_count;
  int config_count;
  int control_count;
  bit counters_known;
  int case_band;
  bit case_band_valid;
  int up_band;

  // planes of the stream
  int stream_planes;
  int plane_begin [0:PLANE_DEPTH-1];
  int plane_header [0:PLANE_DEPTH-1];
  int plane_number [0:PLANE_DEPTH-1];
  int plane_band_first [0:PLANE_DEPTH-1];
  int plane_band_last [0:PLANE_DEPTH-1];

  // planes of the expectation
  int expect_planes;
  int expect_marker [0:PLANE_DEPTH-1];
  int expect_plane_end [0:PLANE_DEPTH-1];
  int expect_cubes [0:PLANE_DEPTH-1];
  int expect_separators;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit is_marker(input logic [63:0] slot);
    return slot[63] && slot[61:58] == 4'hF;
  endfunction

  function automatic string slot_text(input logic [63:0] slot);
    if (slot === SEPARATOR) return "separator";
    if (!slot[63]) return $sformatf("%h (invalid)", slot);
    if (is_marker(slot))
      return $sformatf("%h (marker plane %0d volume_start %0d drop %0d iso %0d)", slot, slot[15:0], slot[16], slot[17], slot[39:32]);
    return $sformatf("%h (vertex first %0d edge %0d case %0d band %0d x %0d y %0d z %0d)", slot, slot[62], slot[61:58],
                     slot[57:50], slot[49:48], $signed(slot[15:0]), $signed(slot[31:16]), $signed(slot[47:32]));
  endfunction

  task automatic load_case(input string name);
    string folder;
    int band_of_expect;
    bit seen_header;
    bit seen_band;
    logic [27:0] word;
    int beam;
    int last_beam;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < STREAM_DEPTH; i++) stream_mem[i] = 28'h800_0000;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '0;
    for (int i = 0; i < CONFIG_DEPTH; i++) config_mem[i] = '1;
    for (int i = 0; i < CONTROL_DEPTH; i++) control_mem[i] = '1;
    for (int i = 0; i < 8; i++) counters_mem[i] = '1;

    if (!file_exists({folder, "stream.hex"})) fail({"missing ", folder, "stream.hex"});
    else $readmemh({folder, "stream.hex"}, stream_mem);
    if (!file_exists({folder, "expect.hex"})) fail({"missing ", folder, "expect.hex"});
    else $readmemh({folder, "expect.hex"}, expect_mem);
    if (!file_exists({folder, "config.hex"})) fail({"missing ", folder, "config.hex"});
    else $readmemh({folder, "config.hex"}, config_mem);
    if (!file_exists({folder, "control.hex"})) fail({"missing ", folder, "control.hex"});
    else $readmemh({folder, "control.hex"}, control_mem);
    if (!file_exists({folder, "counters.hex"})) fail({"missing ", folder, "counters.hex"});
    else $readmemh({folder, "counters.hex"}, counters_mem);

    stream_count = 0;
    while (stream_count < STREAM_DEPTH && !stream_mem[stream_count][27]) stream_count++;
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count] !== '0) expect_count++;
    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_mem[config_count] !== '1) config_count++;
    control_count = 0;
    while (control_count < CONTROL_DEPTH && control_mem[control_count] !== '1) control_count++;
    counters_known = counters_mem[4] === 32'hFFFF_FFFF && counters_mem[0] !== 32'hFFFF_FFFF;

    // band of the case
    case_band = 0;
    case_band_valid = 1'b0;
    for (int i = 0; i < config_count; i++) begin
      if (config_mem[i][43:32] == REG_BAND && config_mem[i][67:44] == 0) begin
        case_band = int'(config_mem[i][1:0]);
        case_band_valid = config_mem[i][8];
      end
    end
    band_of_expect = -1;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_mem[i] !== SEPARATOR && !is_marker(expect_mem[i])) begin
        band_of_expect = int'(expect_mem[i][49:48]);
        break;
      end
    end
    if (band_of_expect >= 0 && band_of_expect != case_band)
      fail($sformatf("expect.hex holds band %0d but config.hex writes band %0d", band_of_expect, case_band));
    up_band = case_band ^ 2;
    if (up_band == 0) up_band = 1;

    // planes of the stream
    stream_planes = 0;
    seen_header = 1'b0;
    last_beam = -1;
    for (int i = 0; i < PLANE_DEPTH; i++) begin
      plane_begin[i] = -1;
      plane_header[i] = -1;
      plane_band_first[i] = -1;
      plane_band_last[i] = -1;
      plane_number[i] = -1;
    end
    for (int i = 0; i < stream_count; i++) begin
      word = stream_mem[i];
      if (word[24] && word[23] && word[21:16] == 6'd0) begin
        if (stream_planes < PLANE_DEPTH) plane_begin[stream_planes] = i;
      end
      if (word[24] && word[23] && word[21:16] == 6'd2) begin
        if (stream_planes < PLANE_DEPTH) begin
          plane_header[stream_planes] = i;
          plane_number[stream_planes] = int'(word[15:0]);
          if (plane_begin[stream_planes] < 0) plane_begin[stream_planes] = i;
        end
        stream_planes++;
        seen_band = 1'b0;
      end
      if (word[24] && !word[23] && stream_planes > 0 && stream_planes <= PLANE_DEPTH) begin
        beam = int'(word[21:16]);
        if (beam == 16 * case_band && word[22] && plane_band_first[stream_planes-1] < 0) plane_band_first[stream_planes-1] = i;
        if (beam >= 16 * case_band && beam <= 16 * case_band + (case_band == 3 ? 15 : 16)) plane_band_last[stream_planes-1] = i;
      end
    end

    // planes of the expectation
    expect_planes = 0;
    expect_separators = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_mem[i] === SEPARATOR) begin
        expect_separators++;
        if (expect_planes > 0 && expect_plane_end[expect_planes-1] < 0) expect_plane_end[expect_planes-1] = i;
      end else if (is_marker(expect_mem[i])) begin
        if (expect_planes > 0 && expect_plane_end[expect_planes-1] < 0) expect_plane_end[expect_planes-1] = i;
        if (expect_planes < PLANE_DEPTH) begin
          expect_marker[expect_planes] = i;
          expect_plane_end[expect_planes] = -1;
          expect_cubes[expect_planes] = 0;
        end
        expect_planes++;
      end else if (expect_planes > 0 && expect_mem[i][62]) begin
        expect_cubes[expect_planes-1]++;
      end
    end
    if (expect_planes > 0 && expect_plane_end[expect_planes-1] < 0) expect_plane_end[expect_planes-1] = expect_count;
    if (expect_planes > PLANE_DEPTH) fail("expect.hex holds more planes than the bench can track");
    if (stream_planes > PLANE_DEPTH) fail("stream.hex holds more planes than the bench can track");

    $display("INFO case %s: %0d stream cycles, %0d planes, band %0d (valid %0d), %0d expected slots in %0d planes, %0d config writes, %0d reset events, upstream band %0d",
             name, stream_count, stream_planes, case_band, case_band_valid, expect_count, expect_planes, config_count,
             control_count, up_band);
  endtask

  // reset schedule
  longint rst_low_from;
  longint rst_low_until;
  longint axi_low_from;
  longint axi_low_until;
  logic rst_ring [0:15];
  logic axi_rst_ring [0:15];
  bit checks_on;

  function automatic logic rst_at(input longint at);
    if (at < 0) return 1'b0;
    return rst_ring[at[3:0]];
  endfunction

  function automatic logic axi_rst_at(input longint at);
    if (at < 0) return 1'b0;
    return axi_rst_ring[at[3:0]];
  endfunction

  function automatic bit core_reset_planned(input longint at);
    return at >= rst_low_from && at < rst_low_until;
  endfunction

  function automatic bit axi_reset_planned(input longint at);
    return at >= axi_low_from && at < axi_low_until;
  endfunction

  function automatic void request_core_reset(input longint from, input int length);
    rst_low_from = from;
    rst_low_until = from + length;
  endfunction

  function automatic void request_axi_reset(input longint from, input int length);
    axi_low_from = from;
    axi_low_until = from + length;
  endfunction

  // stream player
  bit play_active;
  int play_index;
  int play_end;
  longint play_base;
  int control_pointer;
  int stream_idle_mode;
  logic [24:0] west_ring [0:15];
  logic [24:0] east_ring [0:15];
  longint offered_words;
  longint correct_words;
  int stream_latency_max;

  function automatic void start_playback(input int from, input int upto);
    play_index = from;
    play_end = upto;
    play_base = cycle + 1 - from;
    play_active = 1'b1;
    control_pointer = 0;
    while (control_pointer < control_count && int'(control_mem[control_pointer][31:8]) < from) control_pointer++;
    config_pointer = 0;
    while (config_pointer < config_count && (config_mem[config_pointer][67:44] == 0 ||
           int'(config_mem[config_pointer][67:44]) < from)) config_pointer++;
  endfunction

  function automatic longint stream_cycle(input int index);
    return play_base + index;
  endfunction

  // chain source
  int source_mode;
  int source_percent;
  int source_train;
  bit source_stretch_on;
  longint source_stretch_until;
  bit source_garbage;
  bit source_noise;
  int source_credits;
  longint source_first_after_reset;
  longint source_sent;
  logic [127:0] up_data [$];
  longint up_cycle [$];
  logic [127:0] up_last;
  longint up_received;
  int up_latency_max;
  int up_latency_min;
  bit up_latency_exact;
  longint up_arrival;
  longint local_words;
  longint local_arrival;

  // chain sink
  int sink_fill;
  bit sink_credit_pending;
  bit sink_random;
  int sink_short_per_mille;
  int sink_long_per_million;
  int sink_stall_left;
  longint sink_hold_from [0:HOLD_DEPTH-1];
  longint sink_hold_until [0:HOLD_DEPTH-1];
  bit sink_garbage;
  longint sink_words;

  function automatic void clear_holds();
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      sink_hold_from[i] = 0;
      sink_hold_until[i] = 0;
    end
  endfunction

  function automatic bit sink_stalled();
    bit stalled;
    stalled = 1'b0;
    for (int i = 0; i < HOLD_DEPTH; i++) if (cycle >= sink_hold_from[i] && cycle < sink_hold_until[i]) stalled = 1'b1;
    if (sink_random) begin
      if (sink_stall_left > 0) begin
        sink_stall_left--;
        stalled = 1'b1;
      end else if ($urandom_range(999, 0) < sink_short_per_mille) begin
        sink_stall_left = $urandom_range(20, 1);
        stalled = 1'b1;
      end else if ($urandom_range(999999, 0) < sink_long_per_million) begin
        sink_stall_left = $urandom_range(1500, 150);
        stalled = 1'b1;
      end
    end
    return stalled;
  endfunction

  function automatic logic [127:0] upstream_word(input bit garbage);
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[63] = 1'b1;
    word[49:48] = up_band[1:0];
    if (garbage) word[95:80] = 16'hDEAD;
    return word;
  endfunction

  // register tracker
  int lanes;
  logic [31:0] track_band;
  logic [31:0] track_apply;
  logic [31:0] track_thresh;
  logic [31:0] track_proc;
  logic [31:0] track_act_thresh;
  logic [31:0] track_act_proc;
  logic [31:0] track_last_plane;
  logic [31:0] track_elev [0:16];
  bit track_applied;

  function automatic bit is_elev(input logic [11:0] address);
    return address >= REG_ELEV && address <= REG_ELEV + 12'h040 && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    return (address <= REG_LANES && address[1:0] == 2'b00) || is_elev(address);
  endfunction

  function automatic logic [31:0] rw_mask(input logic [11:0] address);
    if (is_elev(address)) return '1;
    case (address)
      REG_BAND: return 32'h0000_0103;
      REG_APPLY: return 32'h8000_FFFF;
      REG_THRESH: return 32'hFFFF_FFFF;
      REG_PROC: return 32'h0000_FF0F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void tracker_reset();
    track_band = 0;
    track_apply = 0;
    track_thresh = THRESH_RESET;
    track_proc = PROC_RESET;
    track_act_thresh = THRESH_RESET;
    track_act_proc = PROC_RESET;
    track_last_plane = 0;
    for (int i = 0; i < 17; i++) track_elev[i] = 0;
    track_applied = 1'b0;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void tracker_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] bytes;
    logic [31:0] mask;
    bytes = byte_mask(strobe);
    mask = rw_mask(address);
    if (is_elev(address)) begin
      track_elev[address[7:2]] = (track_elev[address[7:2]] & ~bytes) | (data & bytes);
    end else begin
      case (address)
        REG_BAND: track_band = ((track_band & ~bytes) | (data & bytes)) & mask;
        REG_APPLY: track_apply = ((track_apply & ~bytes) | (data & bytes)) & mask;
        REG_THRESH: track_thresh = (track_thresh & ~bytes) | (data & bytes);
        REG_PROC: track_proc = ((track_proc & ~bytes) | (data & bytes)) & mask;
        REG_STATUS: if (bytes[1] && data[1]) track_applied = 1'b0;
        default: begin
        end
      endcase
    end
  endfunction

  function automatic void tracker_header(input logic [15:0] number);
    if (track_apply[31] && track_apply[15:0] == number) begin
      track_act_thresh = track_thresh;
      track_act_proc = track_proc;
      track_apply[31] = 1'b0;
      track_applied = 1'b1;
    end
    track_last_plane = {15'b0, 1'b1, number};
  endfunction

  function automatic bit tracked(input logic [11:0] address, output logic [31:0] value);
    value = 0;
    if (is_elev(address)) begin
      value = track_elev[address[7:2]];
      return 1'b1;
    end
    case (address)
      REG_ID: value = ID_VALUE;
      REG_BAND: value = track_band;
      REG_APPLY: value = track_apply;
      REG_THRESH: value = track_thresh;
      REG_PROC: value = track_proc;
      REG_ACT_THRESH: value = track_act_thresh;
      REG_ACT_PROC: value = track_act_proc;
      REG_LAST_PLANE: value = track_last_plane;
      REG_LANES: value = 32'(lanes);
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // local slot checks
  int local_mode;
  bit local_separator_policy;
  int exact_pointer;
  int exact_end;
  int plane_state [0:PLANE_DEPTH-1];
  int plane_got [0:PLANE_DEPTH-1];
  int drop_plane;
  int drop_position;
  bit drop_lost_flag;
  bit drop_volume_carry;
  longint drop_lost_total;
  longint got_markers;
  longint got_vertices;
  longint got_cubes;

  // burst measurement
  bit burst_open;
  longint burst_first;
  longint burst_last;
  longint burst_slots;
  int burst_last_slots;
  longint best_burst_cycles;
  longint best_burst_slots;
  int best_burst_half;
  longint best_burst_first;
  bit lane_one_seen;

  function automatic void exact_begin(input int from, input int upto);
    local_mode = LOCAL_EXACT;
    exact_pointer = from;
    exact_end = upto;
  endfunction

  function automatic int next_separator(input int from);
    for (int i = from; i < expect_count; i++) if (expect_mem[i] === SEPARATOR) return i;
    return expect_count;
  endfunction

  function automatic void drop_begin();
    local_mode = LOCAL_DROP;
    for (int i = 0; i < PLANE_DEPTH; i++) begin
      plane_state[i] = PLANE_WAITING;
      plane_got[i] = 0;
    end
    drop_plane = -1;
    drop_position = 0;
    drop_lost_flag = 1'b0;
    drop_volume_carry = 1'b0;
    drop_lost_total = 0;
    if (expect_separators != 0) fail("the drop rule is checked only on cases without a reset");
  endfunction

  function automatic void exact_slot(input logic [63:0] slot);
    if (exact_pointer >= exact_end) begin
      fail($sformatf("local slot beyond the %0d expected: seen %s", exact_end, slot_text(slot)));
    end else if (slot !== expect_mem[exact_pointer]) begin
      fail($sformatf("local slot %0d: expected %s, seen %s", exact_pointer, slot_text(expect_mem[exact_pointer]), slot_text(slot)));
    end
    exact_pointer++;
  endfunction

  function automatic void drop_close_plane();
    int lost;
    if (drop_plane < 0) return;
    if (drop_position < expect_plane_end[drop_plane] && !expect_mem[drop_position][62])
      fail($sformatf("plane %0d ended inside a cube: slot %0d, %s, was not received", plane_number_of_expect(drop_plane),
                     drop_position, slot_text(expect_mem[drop_position])));
    lost = expect_cubes[drop_plane] - plane_got[drop_plane];
    if (lost > 0) begin
      drop_lost_flag = 1'b1;
      drop_lost_total += lost;
      plane_state[drop_plane] = PLANE_PARTIAL;
    end else begin
      plane_state[drop_plane] = PLANE_COMPLETE;
    end
  endfunction

  function automatic int plane_number_of_expect(input int index);
    return int'(expect_mem[expect_marker[index]][15:0]);
  endfunction

  function automatic void drop_marker(input logic [63:0] slot);
    int found;
    logic [63:0] mask;
    bit expected_drop;
    bit expected_volume;
    mask = ~(64'h3 << 16);
    drop_close_plane();
    found = -1;
    for (int k = drop_plane + 1; k < expect_planes; k++) begin
      if ((slot & mask) === (expect_mem[expect_marker[k]] & mask)) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("marker %s matches no later plane of expect.hex", slot_text(slot)));
      return;
    end
    for (int k = drop_plane + 1; k < found; k++) begin
      plane_state[k] = PLANE_REFUSED;
      drop_lost_total += expect_cubes[k];
      drop_lost_flag = 1'b1;
      drop_volume_carry = drop_volume_carry | expect_mem[expect_marker[k]][16];
    end
    expected_drop = drop_lost_flag;
    expected_volume = expect_mem[expect_marker[found]][16] | drop_volume_carry;
    if (slot[17] !== expected_drop)
      fail($sformatf("marker of plane %0d: drop bit %0d, expected %0d", slot[15:0], slot[17], expected_drop));
    if (slot[16] !== expected_volume)
      fail($sformatf("marker of plane %0d: volume-start bit %0d, expected %0d", slot[15:0], slot[16], expected_volume));
    drop_plane = found;
    drop_position = expect_marker[found] + 1;
    drop_lost_flag = 1'b0;
    drop_volume_carry = 1'b0;
    plane_state[found] = PLANE_RECEIVING;
  endfunction

  function automatic void drop_slot(input logic [63:0] slot);
    if (is_marker(slot)) begin
      drop_marker(slot);
    end else if (drop_plane < 0) begin
      fail($sformatf("vertex slot before any marker: %s", slot_text(slot)));
    end else if (drop_position >= expect_plane_end[drop_plane]) begin
      fail($sformatf("vertex slot after the last cube of plane %0d: %s", plane_number_of_expect(drop_plane), slot_text(slot)));
    end else begin
      if (slot !== expect_mem[drop_position]) begin
        fail($sformatf("plane %0d, slot %0d of expect.hex: expected %s, seen %s (received cubes must be a prefix of the plane's cubes)",
                       plane_number_of_expect(drop_plane), drop_position, slot_text(expect_mem[drop_position]), slot_text(slot)));
      end
      if (expect_mem[drop_position][62]) plane_got[drop_plane]++;
      drop_position++;
    end
  endfunction

  // planes below upto were played whole, so one of them that sent no marker had its entry refused
  function automatic void drop_finish(input int upto);
    drop_close_plane();
    for (int k = drop_plane + 1; k < upto && k < expect_planes; k++) begin
      plane_state[k] = PLANE_REFUSED;
      drop_lost_total += expect_cubes[k];
    end
  endfunction

  function automatic void local_slot(input logic [63:0] slot);
    if (is_marker(slot)) begin
      got_markers++;
    end else begin
      got_vertices++;
      if (slot[62]) got_cubes++;
    end
    case (local_mode)
      LOCAL_EXACT: exact_slot(slot);
      LOCAL_DROP: drop_slot(slot);
      LOCAL_IGNORE: begin
      end
      default: fail($sformatf("local slot where none is expected: %s", slot_text(slot)));
    endcase
  endfunction

  function automatic void burst_close();
    longint length;
    if (!burst_open) return;
    burst_open = 1'b0;
    length = burst_last - burst_first + 1;
    if (length > best_burst_cycles) begin
      best_burst_cycles = length;
      best_burst_slots = burst_slots;
      best_burst_half = (burst_last_slots == 1) ? 1 : 0;
      best_burst_first = burst_first;
    end
  endfunction

  function automatic void burst_word(input int slots);
    if (burst_open && cycle - burst_last <= BURST_GAP + 1) begin
      burst_last = cycle;
      burst_slots += slots;
      burst_last_slots = slots;
    end else begin
      burst_close();
      burst_open = 1'b1;
      burst_first = cycle;
      burst_last = cycle;
      burst_slots = slots;
      burst_last_slots = slots;
    end
  endfunction

  function automatic void on_core_reset();
    up_data.delete();
    up_cycle.delete();
    got_markers = 0;
    got_vertices = 0;
    got_cubes = 0;
    burst_close();
    if (local_mode == LOCAL_EXACT && local_separator_policy) begin
      exact_pointer = next_separator(exact_pointer);
      if (exact_pointer >= expect_count) fail("rst_n was asserted but expect.hex has no separator left");
      exact_pointer++;
      exact_end = next_separator(exact_pointer);
    end else begin
      local_mode = LOCAL_NONE;
    end
  endfunction

  // drive, 1.0 ns after each clk edge
  always @(posedge tick_drive) begin
    drive_cycle();
  end

  task automatic drive_cycle();
    logic [27:0] word;
    logic axi_next;
    bit edge_reset;
    if (play_active) begin
      while (control_pointer < control_count && int'(control_mem[control_pointer][31:8]) <= play_index) begin
        if (int'(control_mem[control_pointer][31:8]) == play_index) begin
          if (control_mem[control_pointer][7:0] == 8'h01) request_core_reset(cycle, 4);
          else if (control_mem[control_pointer][7:0] == 8'h02) request_axi_reset(cycle, 4);
          else fail($sformatf("control.hex: unknown code %h", control_mem[control_pointer][7:0]));
        end
        control_pointer++;
      end
    end

    // resets
    rst_n = !core_reset_planned(cycle);
    axi_next = !axi_reset_planned(cycle);
    if (!axi_next && axi_resetn) begin
      axi_abort_generation++;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end
    axi_resetn = axi_next;
    rst_ring[cycle[3:0]] = rst_n;
    axi_rst_ring[cycle[3:0]] = axi_resetn;
    edge_reset = !rst_at(cycle - 1);
    if (edge_reset) tracker_reset();

    // stream
    if (play_active) begin
      word = stream_mem[play_index];
      west_st_valid = word[24];
      west_st_side = word[23:16];
      west_st_mag = word[15:0];
      if (word[24] && word[23] && word[21:16] == 6'd2 && rst_n) tracker_header(word[15:0]);
      play_index++;
      if (play_index >= play_end) play_active = 1'b0;
    end else begin
      case (stream_idle_mode)
        1: begin
          west_st_valid = 1'b0;
          west_st_side = 8'($urandom);
          west_st_mag = 16'($urandom);
        end
        2: begin
          west_st_valid = 1'b1;
          west_st_side = {1'b0, 7'($urandom)};
          west_st_mag = 16'($urandom);
        end
        default: begin
          west_st_valid = 1'b0;
          west_st_side = 8'h00;
          west_st_mag = 16'h0000;
        end
      endcase
    end
    west_ring[cycle[3:0]] = {west_st_valid, west_st_side, west_st_mag};

    drive_source(edge_reset);
    drive_sink(edge_reset);
  endtask

  function automatic bit source_wants();
    case (source_mode)
      SOURCE_CONTINUOUS: return 1'b1;
      SOURCE_RANDOM: return $urandom_range(99, 0) < source_percent;
      SOURCE_TRAIN: return source_train > 0;
      SOURCE_STRETCHES: begin
        if (cycle >= source_stretch_until) begin
          source_stretch_on = !source_stretch_on;
          source_stretch_until = cycle + (source_stretch_on ? $urandom_range(45000, 25000) : $urandom_range(6000, 1000));
        end
        return source_stretch_on;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic drive_source(input bit edge_reset);
    logic [127:0] word;
    if (edge_reset) begin
      source_credits = CHAIN_DEPTH;
      source_first_after_reset = -1;
    end
    if (!rst_n) begin
      west_vx_valid = source_garbage;
      west_vx_data = source_garbage ? upstream_word(1'b1) : '0;
    end else if (source_wants() && source_credits > 0) begin
      word = upstream_word(1'b0);
      west_vx_valid = 1'b1;
      west_vx_data = word;
      source_credits--;
      source_sent++;
      if (source_first_after_reset < 0) source_first_after_reset = cycle;
      if (source_mode == SOURCE_TRAIN) source_train--;
      up_data.push_back(word);
      up_cycle.push_back(cycle);
    end else begin
      west_vx_valid = 1'b0;
      west_vx_data = source_noise ? {$urandom, $urandom, $urandom, $urandom} : '0;
    end
  endtask

  task automatic drive_sink(input bit edge_reset);
    if (edge_reset) begin
      sink_fill = 0;
      sink_credit_pending = 1'b0;
    end
    if (!rst_n) begin
      east_vx_credit = sink_garbage;
    end else begin
      east_vx_credit = sink_credit_pending;
      sink_credit_pending = 1'b0;
      if (!sink_stalled() && sink_fill > 0) begin
        sink_fill--;
        sink_credit_pending = 1'b1;
      end
    end
  endtask

  // sample, 0.2 ns before each clk edge
  always @(posedge tick_sample) begin
    sample_cycle();
  end

  task automatic sample_cycle();
    bit edge_reset;
    edge_reset = !rst_at(cycle - 1);
    if (edge_reset && cycle > 0) checks_on = 1'b1;
    if (!checks_on) return;
    if (edge_reset && rst_at(cycle - 2)) on_core_reset();
    check_unknown();
    check_stream();
    receive_chain(edge_reset);
    receive_credit(edge_reset);
    if (cycle % 2 == 1) monitor_axi();
  endtask

  task automatic check_unknown();
    if ($isunknown({east_st_valid, east_st_mag, east_st_side, east_vx_valid, east_vx_data, west_vx_credit, scan_out}))
      fail("unknown value on a stream, chain or scan output");
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp}))
      fail("unknown value on an AXI output");
  endtask

  task automatic check_stream();
    logic [24:0] seen;
    logic [24:0] sent;
    bit reset_near;
    int latency;
    longint origin;
    seen = {east_st_valid, east_st_side, east_st_mag};
    east_ring[cycle[3:0]] = seen;
    // the east register still carries the word of three cycles earlier after the first edge that sees rst_n low
    reset_near = !rst_at(cycle - 2) || !rst_at(cycle - 3);
    sent = west_ring[4'(cycle - 3)];
    if (reset_near) begin
      if (seen !== '0) fail($sformatf("east stream %h during rst_n or within three cycles after it, expected zero", seen));
    end else begin
      if (sent[24]) offered_words++;
      if (seen !== sent) fail($sformatf("east stream %h, expected west word of cycle %0d: %h", seen, cycle - 3, sent));
      else if (sent[24]) correct_words++;
    end

    // latency search for the word sent six cycles ago
    origin = cycle - 6;
    sent = west_ring[4'(origin)];
    if (origin >= 0 && sent[24] && rst_at(origin) && rst_at(origin + 1) && rst_at(origin + 2) && rst_at(origin + 3) &&
        rst_at(origin + 4) && rst_at(origin + 5)) begin
      latency = 99;
      for (int k = 1; k <= 6; k++) begin
        if (latency == 99 && east_ring[4'(origin + k)] === sent) latency = k;
      end
      if (latency > stream_latency_max) stream_latency_max = latency;
    end
  endtask

  task automatic receive_chain(input bit edge_reset);
    logic [127:0] word;
    logic [63:0] slot0;
    logic [63:0] slot1;
    int found;
    int latency;
    int slots;
    word = east_vx_data;
    if (!east_vx_valid) begin
      if (word !== '0) fail($sformatf("east_vx_data %h while east_vx_valid is low", word));
      return;
    end
    // a word after the first edge that sees rst_n low is allowed, and the sink in reset drops it
    if (edge_reset) begin
      if (!rst_at(cycle - 2)) fail("east_vx_valid high during rst_n after its first edge");
      return;
    end
    sink_words++;
    if (sink_fill >= CHAIN_DEPTH) fail("chain word sent without a credit: the sink's 7-entry buffer is full");
    else sink_fill++;
    slot0 = word[63:0];
    slot1 = word[127:64];
    if (slot0[63] && slot0[49:48] == up_band[1:0]) begin
      if (up_data.size() == 0) begin
        fail($sformatf("upstream word %h arrived but none is outstanding", word));
      end else if (word === up_data[0]) begin
        latency = int'(cycle - up_cycle[0]);
        if (latency > up_latency_max) up_latency_max = latency;
        if (latency < up_latency_min) up_latency_min = latency;
        if (up_latency_exact && latency != 3) fail($sformatf("upstream word sent in cycle %0d took %0d cycles, expected 3", up_cycle[0], latency));
        up_last = word;
        up_arrival = cycle;
        up_received++;
        void'(up_data.pop_front());
        void'(up_cycle.pop_front());
      end else begin
        found = -1;
        for (int i = 1; i < up_data.size() && i < 256; i++) if (found < 0 && up_data[i] === word) found = i;
        if (found > 0) begin
          fail($sformatf("upstream words lost: expected %h sent in cycle %0d, seen the one sent in cycle %0d", up_data[0], up_cycle[0], up_cycle[found]));
          for (int i = 0; i <= found; i++) begin
            void'(up_data.pop_front());
            void'(up_cycle.pop_front());
          end
        end else if (word === up_last) begin
          fail($sformatf("upstream word %h duplicated", word));
        end else begin
          fail($sformatf("upstream word corrupted: expected %h sent in cycle %0d, seen %h", up_data[0], up_cycle[0], word));
          void'(up_data.pop_front());
          void'(up_cycle.pop_front());
        end
      end
      return;
    end

    // local word
    local_words++;
    local_arrival = cycle;
    if (up_data.size() > 0 && up_cycle[0] <= cycle - 3)
      fail($sformatf("local word sent while the upstream word of cycle %0d waited", up_cycle[0]));
    if (!slot0[63]) fail($sformatf("local word with slot 0 invalid: %h", word));
    if (!slot1[63] && slot1 !== '0) fail($sformatf("invalid slot 1 is not zero: %h", word));
    if (!slot0[63] && slot0 !== '0) fail($sformatf("invalid slot 0 is not zero: %h", word));
    slots = 0;
    if (slot0[63]) begin
      local_slot(slot0);
      slots++;
    end
    if (slot1[63]) begin
      if (lanes == 1) fail($sformatf("local word with slot 1 valid although LANES is 1: %h", word));
      local_slot(slot1);
      slots++;
    end else begin
      lane_one_seen = 1'b1;
    end
    burst_word(slots);
  endtask

  task automatic receive_credit(input bit edge_reset);
    if (!west_vx_credit) return;
    if (edge_reset) begin
      fail("west_vx_credit high during rst_n");
      return;
    end
    source_credits++;
    if (source_credits > CHAIN_DEPTH) begin
      fail("west_vx_credit returned more credits than words were sent");
      source_credits = CHAIN_DEPTH;
    end
  endtask

  // AXI monitor, before each axi_clk edge
  bit monitor_write_pending;
  bit monitor_read_pending;
  logic monitor_awready_before;
  logic monitor_arready_before;
  logic monitor_bvalid_before;
  logic [1:0] monitor_bresp_before;
  logic monitor_b_taken_before;
  logic monitor_rvalid_before;
  logic [33:0] monitor_r_before;
  logic monitor_r_taken_before;

  task automatic monitor_axi();
    longint axi_edge;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    bit in_reset;
    bit was_in_reset;
    axi_edge = cycle + 1;
    in_reset = !axi_rst_at(axi_edge - 1);
    was_in_reset = !axi_rst_at(axi_edge - 3);
    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    ar_taken = s_axi_arvalid && s_axi_arready;
    b_taken = s_axi_bvalid && s_axi_bready;
    r_taken = s_axi_rvalid && s_axi_rready;

    if (was_in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or valid output high after an axi_clk edge that saw axi_resetn low");
    end else if (!rst_at(axi_edge - 3) && !rst_at(axi_edge - 4) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("AXI ready output high after two clk edges that saw rst_n low");
    end
    if (s_axi_awready !== s_axi_wready) fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    if (!in_reset && !was_in_reset) begin
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) fail("awready high without awvalid and wvalid both high");
      if (s_axi_awready && monitor_awready_before) fail("awready high for more than one axi_clk cycle");
      if (s_axi_arready && monitor_arready_before) fail("arready high for more than one axi_clk cycle");
      if (s_axi_arready && !s_axi_arvalid) fail("arready high without arvalid");
      if (aw_taken) begin
        if (monitor_write_pending || monitor_read_pending) fail("write accepted while another access is in progress");
        monitor_write_pending = 1'b1;
      end
      if (ar_taken) begin
        if (monitor_write_pending || monitor_read_pending) fail("read accepted while another access is in progress");
        monitor_read_pending = 1'b1;
      end
      if (s_axi_bvalid && !monitor_write_pending) fail("bvalid without an accepted write");
      if (s_axi_rvalid && !monitor_read_pending) fail("rvalid without an accepted read");
      if (monitor_bvalid_before && !monitor_b_taken_before && !(s_axi_bvalid && s_axi_bresp === monitor_bresp_before))
        fail("B response changed or dropped before bready");
      if (monitor_rvalid_before && !monitor_r_taken_before && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} === monitor_r_before))
        fail("R response changed or dropped before rready");
      if (b_taken) monitor_write_pending = 1'b0;
      if (r_taken) monitor_read_pending = 1'b0;
    end
    if (in_reset) begin
      monitor_write_pending = 1'b0;
      monitor_read_pending = 1'b0;
    end
    monitor_awready_before = s_axi_awready && !in_reset;
    monitor_arready_before = s_axi_arready && !in_reset;
    monitor_bvalid_before = s_axi_bvalid && !in_reset;
    monitor_bresp_before = s_axi_bresp;
    monitor_b_taken_before = b_taken;
    monitor_rvalid_before = s_axi_rvalid && !in_reset;
    monitor_r_before = {s_axi_rresp, s_axi_rdata};
    monitor_r_taken_before = r_taken;
  endtask

  // AXI master
  int axi_abort_generation;
  bit axi_lock;

  task automatic axi_next_drive();
    @(posedge tick_axi_drive);
  endtask

  task automatic axi_next_sample();
    @(posedge tick_axi_sample);
  endtask

  task automatic axi_address_phase(input bit read, input logic [11:0] address, input int delay, input int generation,
                                   output bit done, output longint edge_cycle);
    int waited;
    done = 1'b0;
    edge_cycle = -1;
    waited = 0;
    for (int i = 0; i < delay; i++) begin
      axi_next_drive();
      if (generation != axi_abort_generation) return;
    end
    if (read) begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    forever begin
      axi_next_sample();
      if (generation != axi_abort_generation) return;
      if (read ? s_axi_arready : s_axi_awready) begin
        done = 1'b1;
        edge_cycle = cycle + 1;
        axi_next_drive();
        if (generation == axi_abort_generation) begin
          if (read) s_axi_arvalid = 1'b0;
          else s_axi_awvalid = 1'b0;
        end
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s of address %h not accepted after %0d axi_clk cycles", read ? "read" : "write", address, AXI_TIMEOUT));
        axi_next_drive();
        if (read) s_axi_arvalid = 1'b0;
        else s_axi_awvalid = 1'b0;
        return;
      end
      axi_next_drive();
      if (generation != axi_abort_generation) return;
    end
  endtask

  task automatic axi_data_phase(input logic [31:0] data, input logic [3:0] strobe, input int delay, input int generation,
                                output bit done, output longint edge_cycle);
    int waited;
    done = 1'b0;
    edge_cycle = -1;
    waited = 0;
    for (int i = 0; i < delay; i++) begin
      axi_next_drive();
      if (generation != axi_abort_generation) return;
    end
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    forever begin
      axi_next_sample();
      if (generation != axi_abort_generation) return;
      if (s_axi_wready) begin
        done = 1'b1;
        edge_cycle = cycle + 1;
        axi_next_drive();
        if (generation == axi_abort_generation) s_axi_wvalid = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write data not accepted after %0d axi_clk cycles", AXI_TIMEOUT));
        axi_next_drive();
        s_axi_wvalid = 1'b0;
        return;
      end
      axi_next_drive();
      if (generation != axi_abort_generation) return;
    end
  endtask

  task automatic axi_response_phase(input bit read, input int delay, input int generation, output bit done,
                                    output logic [1:0] response, output logic [31:0] data, output longint edge_cycle);
    int waited;
    done = 1'b0;
    response = 2'bxx;
    data = '0;
    edge_cycle = -1;
    waited = 0;
    for (int i = 0; i < delay; i++) begin
      axi_next_drive();
      if (generation != axi_abort_generation) return;
    end
    if (read) s_axi_rready = 1'b1;
    else s_axi_bready = 1'b1;
    forever begin
      axi_next_sample();
      if (generation != axi_abort_generation) return;
      if (read ? s_axi_rvalid : s_axi_bvalid) begin
        done = 1'b1;
        response = read ? s_axi_rresp : s_axi_bresp;
        data = read ? s_axi_rdata : '0;
        edge_cycle = cycle + 1;
        axi_next_drive();
        if (generation == axi_abort_generation) begin
          if (read) s_axi_rready = 1'b0;
          else s_axi_bready = 1'b0;
        end
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no %s response after %0d axi_clk cycles", read ? "read" : "write", AXI_TIMEOUT));
        axi_next_drive();
        if (read) s_axi_rready = 1'b0;
        else s_axi_bready = 1'b0;
        return;
      end
      axi_next_drive();
      if (generation != axi_abort_generation) return;
    end
  endtask

  // the access is presented at the first axi_clk drive point at or after start whose next edge sees axi_resetn high
  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                            input int aw_delay, input int w_delay, input int b_delay, input int ar_delay, input int r_delay,
                            input longint start, output axi_result_t result);
    int generation;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    logic [31:0] unused;
    longint aw_edge;
    longint w_edge;
    longint b_edge;
    longint ar_edge;
    longint r_edge;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    bresp = 2'bxx;
    rresp = 2'bxx;
    rdata = '0;
    aw_edge = -1;
    w_edge = -1;
    b_edge = -1;
    ar_edge = -1;
    r_edge = -1;
    while (axi_lock) axi_next_drive();
    axi_lock = 1'b1;
    do axi_next_drive(); while (cycle < start || axi_reset_planned(cycle + 1));
    generation = axi_abort_generation;
    result.present_cycle = cycle;
    fork
      begin
        if (do_write) axi_address_phase(1'b0, write_address, aw_delay, generation, aw_done, aw_edge);
      end
      begin
        if (do_write) axi_data_phase(write_data, strobe, w_delay, generation, w_done, w_edge);
      end
      begin
        if (do_write) axi_response_phase(1'b0, b_delay, generation, b_done, bresp, unused, b_edge);
      end
      begin
        if (do_read) axi_address_phase(1'b1, read_address, ar_delay, generation, ar_done, ar_edge);
      end
      begin
        if (do_read) axi_response_phase(1'b1, r_delay, generation, r_done, rresp, rdata, r_edge);
      end
    join
    result.write_done = do_write && aw_done && w_done && b_done;
    result.read_done = do_read && ar_done && r_done;
    result.aborted = generation != axi_abort_generation;
    result.bresp = bresp;
    result.rresp = rresp;
    result.rdata = rdata;
    result.aw_edge = aw_edge;
    result.w_edge = w_edge;
    result.b_edge = b_edge;
    result.ar_edge = ar_edge;
    result.r_edge = r_edge;
    if (do_write && aw_done && w_done && aw_edge != w_edge)
      fail($sformatf("awready and wready taken in different cycles (%0d and %0d)", aw_edge, w_edge));
    if (result.write_done && bresp == OKAY) tracker_write(write_address, write_data, strobe);
    axi_lock = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_result_t result;
    axi_access(1'b1, address, data, 4'hF, 1'b0, 12'h0, 0, 0, 0, 0, 0, 0, result);
    response = result.bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_result_t result;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, address, 0, 0, 0, 0, 0, 0, result);
    data = result.rdata;
    response = result.rresp;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) fail($sformatf("write of %h to %h: response %b, expected OKAY", data, address, response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h: response %b, expected OKAY", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic read_tracked(input logic [11:0] address, input string what);
    logic [31:0] expected;
    if (tracked(address, expected)) read_expect(address, expected, '1, what);
  endtask

  task automatic check_tracked_registers(input string what);
    read_tracked(REG_ID, what);
    read_tracked(REG_BAND, what);
    read_tracked(REG_APPLY, what);
    read_tracked(REG_THRESH, what);
    read_tracked(REG_PROC, what);
    read_tracked(REG_ACT_THRESH, what);
    read_tracked(REG_ACT_PROC, what);
    read_tracked(REG_LAST_PLANE, what);
    read_tracked(REG_LANES, what);
    for (int i = 0; i < 17; i++) read_tracked(REG_ELEV + 12'(4 * i), what);
    read_expect(REG_STATUS, {30'b0, track_applied, 1'b0}, 32'h2, {what, ", STATUS.APPLIED"});
  endtask

  task automatic check_reset_values(input string what);
    read_expect(REG_ID, ID_VALUE, '1, what);
    read_expect(REG_BAND, 32'h0, '1, what);
    read_expect(REG_APPLY, 32'h0, '1, what);
    read_expect(REG_STATUS, STATUS_RESET, '1, what);
    read_expect(REG_THRESH, THRESH_RESET, '1, what);
    read_expect(REG_PROC, PROC_RESET, '1, what);
    read_expect(REG_ACT_THRESH, THRESH_RESET, '1, what);
    read_expect(REG_ACT_PROC, PROC_RESET, '1, what);
    read_expect(REG_PLANE_COUNT, 32'h0, '1, what);
    read_expect(REG_CUBE_COUNT, 32'h0, '1, what);
    read_expect(REG_DROP_COUNT, 32'h0, '1, what);
    read_expect(REG_VERTEX_COUNT, 32'h0, '1, what);
    read_expect(REG_LAST_PLANE, 32'h0, '1, what);
    read_expect(REG_LANES, 32'(lanes), '1, what);
    for (int i = 0; i < 17; i++) read_expect(REG_ELEV + 12'(4 * i), 32'h0, '1, what);
  endtask

  // configuration of the case
  int config_pointer;

  task automatic apply_initial_config();
    for (int i = 0; i < config_count; i++) begin
      if (config_mem[i][67:44] == 0) write_ok(config_mem[i][43:32], config_mem[i][31:0]);
    end
  endtask

  initial begin : config_thread
    forever begin
      axi_next_drive();
      while (play_active && config_pointer < config_count &&
             int'(config_mem[config_pointer][67:44]) < play_index) begin
        write_ok(config_mem[config_pointer][43:32], config_mem[config_pointer][31:0]);
        config_pointer++;
      end
    end
  end

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge tick_program);
  endtask

  task automatic wait_until(input longint at);
    while (cycle < at) @(posedge tick_program);
  endtask

  task automatic wait_playback();
    while (play_active) @(posedge tick_program);
  endtask

  task automatic drain(input string what);
    longint quiet;
    longint start;
    logic [31:0] status;
    start = cycle;
    quiet = 0;
    status = 0;
    while (quiet < 200) begin
      @(posedge tick_program);
      if (east_vx_valid || sink_fill > 0 || up_data.size() > 0 || west_vx_valid || play_active) quiet = 0;
      else quiet++;
      if (cycle - start > 300000) begin
        fail($sformatf("%s: the chain did not drain within 300000 cycles", what));
        return;
      end
    end
    while (!status[2]) begin
      read_value(REG_STATUS, status);
      if (!status[2]) wait_cycles(32);
      if (cycle - start > 300000) begin
        fail($sformatf("%s: STATUS.IDLE did not rise within 300000 cycles", what));
        return;
      end
    end
    wait_cycles(64);
    if (east_vx_valid || sink_fill > 0) fail($sformatf("%s: chain words after STATUS.IDLE was set", what));
  endtask

  task automatic check_counters(input logic [31:0] planes, input logic [31:0] cubes, input logic [31:0] drops,
                                input logic [31:0] vertices, input string what);
    read_expect(REG_PLANE_COUNT, planes, '1, {what, ", PLANE_COUNT"});
    read_expect(REG_CUBE_COUNT, cubes, '1, {what, ", CUBE_COUNT"});
    read_expect(REG_DROP_COUNT, drops, '1, {what, ", DROP_COUNT"});
    read_expect(REG_VERTEX_COUNT, vertices, '1, {what, ", VERTEX_COUNT"});
  endtask

  task automatic check_counters_file();
    if (!counters_known) begin
      fail("counters.hex is missing or has no terminator");
      return;
    end
    check_counters(counters_mem[0], counters_mem[1], counters_mem[2], counters_mem[3], "counters.hex");
    check_counters(32'(got_markers), 32'(got_cubes), counters_mem[2], 32'(got_vertices), "counts of the received slots");
    read_expect(REG_STATUS, {31'b0, counters_mem[2] != 0}, 32'h1, "STATUS.DROP against counters.hex");
  endtask

  task automatic check_drop_counters(input string what);
    check_counters(32'(got_markers), 32'(got_cubes), 32'(drop_lost_total), 32'(got_vertices), what);
    read_expect(REG_STATUS, {31'b0, drop_lost_total != 0}, 32'h1, {what, ", STATUS.DROP"});
  endtask

  task automatic check_credits(input string what);
    if (source_credits != CHAIN_DEPTH) fail($sformatf("%s: the source holds %0d credits after the chain drained, expected %0d", what, source_credits, CHAIN_DEPTH));
    if (up_data.size() != 0) fail($sformatf("%s: %0d upstream words never arrived", what, up_data.size()));
  endtask

  function automatic void exact_done(input string what);
    if (local_mode == LOCAL_EXACT && exact_pointer != exact_end)
      fail($sformatf("%s: %0d local slots received of the %0d expected", what, exact_pointer, exact_end));
  endfunction

  function automatic string plane_states();
    string text;
    text = "";
    for (int k = 0; k < expect_planes; k++) begin
      text = {text, $sformatf(" %0d:", plane_number_of_expect(k))};
      case (plane_state[k])
        PLANE_COMPLETE: text = {text, "complete"};
        PLANE_PARTIAL: text = {text, $sformatf("partial(%0d/%0d)", plane_got[k], expect_cubes[k])};
        PLANE_REFUSED: text = {text, "refused"};
        PLANE_RECEIVING: text = {text, "receiving"};
        default: text = {text, "waiting"};
      endcase
    end
    return text;
  endfunction

  // runs
  longint write_accept_cycles;
  longint read_accept_cycles;

  task automatic start_common();
    axi_result_t result;
    wait_until(12);
    if (!checks_on) fail("rst_n was not seen by the checks");
    axi_access(1'b1, REG_STATUS, 32'h0, 4'hF, 1'b0, 12'h0, 0, 0, 0, 0, 0, 0, result);
    write_accept_cycles = result.aw_edge - result.present_cycle;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_ID, 0, 0, 0, 0, 0, 0, result);
    read_accept_cycles = result.ar_edge - result.present_cycle;
    if (result.rdata !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", result.rdata, ID_VALUE));
    note($sformatf("an idle write is accepted %0d clk cycles after it is presented, an idle read %0d", write_accept_cycles, read_accept_cycles));
    read_value(REG_LANES, result.rdata);
    lanes = int'(result.rdata);
    if (lanes != 1 && lanes != 2) begin
      fail($sformatf("LANES reads %0d, expected 1 or 2", lanes));
      lanes = 2;
    end
    note($sformatf("LANES reads %0d", lanes));
  endtask

  task automatic play_case(input int from, input int upto);
    start_playback(from, upto);
    wait_playback();
  endtask

  task automatic run_workload();
    int percent;
    start_common();
    exact_begin(0, next_separator(0));
    apply_initial_config();
    play_case(0, stream_count);
    drain("workload");
    exact_done("workload");
    check_counters_file();
    check_credits("workload");
    percent = offered_words == 0 ? 0 : int'((100 * correct_words) / offered_words);
    note($sformatf("%0d stream words offered, %0d came out east three cycles later", offered_words, correct_words));
    if (offered_words == 0) fail("workload offered no stream words");
    $display("FIGURE sample_rate_pct %0d", percent);
  endtask

  task automatic run_burst();
    longint denominator;
    int percent;
    start_common();
    exact_begin(0, next_separator(0));
    apply_initial_config();
    play_case(0, stream_count);
    drain("burst");
    exact_done("burst");
    check_counters_file();
    burst_close();
    denominator = lanes * best_burst_cycles - (lanes == 2 ? best_burst_half : 0);
    percent = denominator <= 0 ? 0 : int'((100 * best_burst_slots) / denominator);
    note($sformatf("longest burst: %0d cycles from cycle %0d, %0d local slots, last word with one slot %0d; one-slot words seen %0d",
                   best_burst_cycles, best_burst_first, best_burst_slots, best_burst_half, lane_one_seen));
    if (best_burst_cycles < 100) fail($sformatf("the longest burst is %0d cycles, too short to measure the vertex rate", best_burst_cycles));
    $display("FIGURE vertex_rate_pct %0d", percent);
  endtask

  task automatic run_latency();
    int trains [0:13];
    trains = '{1, 1, 1, 2, 3, 5, 7, 8, 9, 16, 31, 64, 200, 1};
    start_common();
    exact_begin(0, next_separator(0));
    up_latency_exact = 1'b1;
    source_noise = 1'b1;
    stream_idle_mode = 2;
    apply_initial_config();
    start_playback(0, stream_count);
    wait_cycles(50);
    source_mode = SOURCE_TRAIN;
    for (int i = 0; i < 14; i++) begin
      source_train = trains[i];
      while (source_train > 0) wait_cycles(1);
      wait_cycles(20 + int'($urandom_range(7, 0)));
    end
    source_mode = SOURCE_OFF;
    wait_playback();

    // BAND.VALID set after the last header of the case, amid samples without a header, must capture nothing
    write_ok(REG_BAND, track_band | 32'h100);
    wait_cycles(3000);
    stream_idle_mode = 1;
    wait_cycles(50);
    drain("latency");
    exact_done("latency");
    check_credits("latency");
    check_counters(0, 0, 0, 0, "latency, no plane captured");
    if (up_received != source_sent || source_sent == 0) fail($sformatf("%0d upstream words sent, %0d received", source_sent, up_received));
    if (stream_latency_max != 3) fail($sformatf("stream latency %0d cycles, expected 3", stream_latency_max));
    if (up_latency_max != 3 || up_latency_min != 3)
      fail($sformatf("vertex latency from %0d to %0d cycles, expected 3", up_latency_min, up_latency_max));
    $display("FIGURE stream_latency_cycles %0d", stream_latency_max);
    $display("FIGURE vertex_latency_cycles %0d", up_latency_max);
  endtask

  // the lanes fill while upstream words hold the merge, so the first pending local slot leaves right after the last of them
  task automatic resume_check(input int plane);
    logic [31:0] status;
    longint words_seen;
    longint stop;
    longint first_local;
    sink_random = 1'b0;
    source_mode = SOURCE_OFF;
    wait_until(stream_cycle(plane_header[plane]) - 300);
    read_value(REG_STATUS, status);
    if (!status[2]) fail("resume: STATUS.IDLE clear before the upstream stretch, so the lanes were not empty");

    // stretch over the band start, so the plane entry and the first cubes wait behind upstream words
    source_mode = SOURCE_CONTINUOUS;
    words_seen = local_words;
    wait_until(stream_cycle(plane_band_first[plane]) + 512);
    read_value(REG_STATUS, status);
    if (status[2]) fail("resume: STATUS.IDLE set at the end of the upstream stretch, so no local slot was pending");
    source_mode = SOURCE_OFF;
    stop = cycle;
    if (local_words != words_seen) fail($sformatf("resume: %0d local words during a continuous upstream stretch", local_words - words_seen));

    // first local word after the last upstream word
    words_seen = local_words;
    first_local = -1;
    while (cycle < stop + 300 && (first_local < 0 || up_data.size() > 0)) begin
      @(posedge tick_program);
      if (first_local < 0 && local_words != words_seen) first_local = local_arrival;
    end
    if (first_local < 0 || up_data.size() > 0) begin
      fail("resume: no local word or upstream words missing 300 cycles after the upstream stretch");
    end else begin
      note($sformatf("resume: upstream stretch from cycle %0d to %0d, last upstream word out in cycle %0d, first local word in cycle %0d",
                     stream_cycle(plane_header[plane]) - 300, stop, up_arrival, first_local));
      if (first_local - up_arrival > RESUME_CYCLES + 1)
        fail($sformatf("resume: first local word %0d cycles after the last upstream word, expected at most %0d cycles without a word",
                       first_local - up_arrival, RESUME_CYCLES));
    end
  endtask

  task automatic run_chain();
    longint words_before;
    longint stall_from;
    start_common();
    drop_begin();
    source_noise = 1'b1;
    apply_initial_config();
    start_playback(0, stream_count);
    resume_check(1);
    source_mode = SOURCE_STRETCHES;
    source_stretch_on = 1'b0;
    source_stretch_until = cycle + 2000;
    sink_random = 1'b1;
    sink_short_per_mille = 250;
    sink_long_per_million = 300;
    wait_playback();
    source_mode = SOURCE_OFF;
    sink_random = 1'b0;
    sink_stall_left = 0;
    drain("chain");
    drop_finish(expect_planes);
    note($sformatf("chain: %0d upstream words, %0d cubes lost, planes%s", up_received, drop_lost_total, plane_states()));
    check_drop_counters("chain, counters against the received slots");
    check_credits("chain");

    // credit counter back at 7
    stall_from = cycle + 2;
    sink_hold_from[0] = stall_from;
    sink_hold_until[0] = stall_from + 200;
    words_before = sink_words;
    source_mode = SOURCE_TRAIN;
    source_train = 12;
    wait_until(stall_from + 150);
    if (sink_words - words_before != CHAIN_DEPTH)
      fail($sformatf("%0d words passed a stalled sink holding 7 credits, expected 7", sink_words - words_before));
    wait_until(stall_from + 220);
    source_mode = SOURCE_OFF;
    drain("chain, credit count");
    check_credits("chain, credit count");
  endtask

  task automatic run_drop();
    longint long_from;
    longint long_until;
    longint short_from;
    longint short_until;
    longint middle_from;
    longint middle_until;
    logic [31:0] status;
    int refused;
    start_common();
    if (stream_planes < 6 || expect_planes < 6) begin
      fail("the drop run needs a case of six planes (61, 62, 63, 0, 1, 2)");
      return;
    end
    drop_begin();
    apply_initial_config();
    start_playback(0, stream_count);
    long_from = stream_cycle(plane_band_first[1]) + 1000;
    long_until = stream_cycle(plane_band_first[3]) + 2000;
    short_from = stream_cycle(plane_band_last[4]) - 16;
    short_until = stream_cycle(plane_header[5]) + 512;
    sink_hold_from[0] = long_from;
    sink_hold_until[0] = long_until;
    sink_hold_from[1] = short_from;
    sink_hold_until[1] = short_until;
    middle_from = stream_cycle(plane_band_first[5]) + 600;
    middle_until = middle_from + 4400;
    sink_hold_from[2] = middle_from;
    sink_hold_until[2] = middle_until;
    note($sformatf("drop: sink stalled from %0d to %0d, from %0d to %0d and from %0d to %0d", long_from, long_until, short_from,
                   short_until, middle_from, middle_until));
    wait_playback();
    drain("drop");
    drop_finish(expect_planes);
    note($sformatf("drop: %0d cubes lost, planes%s", drop_lost_total, plane_states()));
    check_drop_counters("drop, counters against the received slots");
    refused = 0;
    for (int k = 0; k < expect_planes; k++) if (plane_state[k] == PLANE_REFUSED) refused++;
    if (refused == 0) fail("no plane entry was refused during the long stall");
    if (plane_state[1] != PLANE_PARTIAL) fail($sformatf("plane %0d lost no cubes in the long stall", plane_number_of_expect(1)));
    if (plane_state[5] != PLANE_PARTIAL) fail($sformatf("plane %0d lost no cubes in the stall in the middle of its band", plane_number_of_expect(5)));
    if (counters_known && counters_mem[2] == 0) begin
      if (plane_state[4] != PLANE_COMPLETE)
        fail($sformatf("plane %0d, stalled across its end, is not complete: its last cubes were lost", plane_number_of_expect(4)));
    end else begin
      note("the case drops cubes with an always-ready sink, so the planes after the long stall are checked by the drop rule alone");
    end
    write_ok(REG_STATUS, 32'h1);
    read_value(REG_STATUS, status);
    if (status[0]) fail("STATUS.DROP still set after a write of 1 with no drop since");
  endtask

  task automatic axi_register_tests();
    axi_result_t result;
    logic [31:0] data;
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    logic [11:0] rw_list [0:6];
    logic [11:0] unmapped [0:10];
    logic [11:0] read_only [0:5];
    logic [3:0] strobes [0:11];
    rw_list = '{REG_BAND, REG_APPLY, REG_THRESH, REG_PROC, REG_ELEV, REG_ELEV + 12'h020, REG_ELEV + 12'h040};
    unmapped = '{12'h038, 12'h03C, 12'h040, 12'h044, 12'h0FC, 12'h144, 12'h148, 12'h200, 12'h400, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_ACT_THRESH, REG_ACT_PROC, REG_LAST_PLANE, REG_LANES, REG_STATUS};
    strobes = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h5, 4'hA, 4'hC, 4'h0, 4'h7, 4'hE, 4'hF};

    check_reset_values("reset values");

    // every field of the read-write registers
    for (int i = 0; i < 17; i++) begin
      address = REG_ELEV + 12'(4 * i);
      value = $urandom;
      write_ok(address, value);
      read_tracked(address, "ELEV write");
    end
    foreach (rw_list[i]) begin
      write_ok(rw_list[i], 32'hFFFF_FFFF);
      read_expect(rw_list[i], rw_mask(rw_list[i]), '1, "all ones written, unlisted fields read zero");
      write_ok(rw_list[i], 32'h0);
      read_expect(rw_list[i], 32'h0, '1, "zero written");
    end

    // byte strobes
    foreach (rw_list[i]) begin
      base = $urandom;
      write_ok(rw_list[i], base);
      foreach (strobes[j]) begin
        value = $urandom;
        axi_access(1'b1, rw_list[i], value, strobes[j], 1'b0, 12'h0, 0, 0, 0, 0, 0, 0, result);
        if (result.bresp !== OKAY) fail($sformatf("strobed write to %h: response %b", rw_list[i], result.bresp));
        read_tracked(rw_list[i], $sformatf("write with wstrb %h", strobes[j]));
      end
    end
    write_ok(REG_APPLY, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, result.rresp);
      if (result.rresp !== SLVERR) fail($sformatf("read of unmapped %h: response %b, expected SLVERR", unmapped[i], result.rresp));
      if (data !== 32'h0) fail($sformatf("read of unmapped %h returned %h, expected zero", unmapped[i], data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, result.bresp);
      if (result.bresp !== SLVERR) fail($sformatf("write of unmapped %h: response %b, expected SLVERR", unmapped[i], result.bresp));
    end
    check_tracked_registers("after writes to unmapped addresses");
    read_expect(REG_PLANE_COUNT, 32'h0, '1, "after writes to unmapped addresses");

    // read-only registers
    foreach (read_only[i]) begin
      if (read_only[i] == REG_STATUS) begin
        write_ok(REG_STATUS, 32'hFFFF_FFFB);
        read_expect(REG_STATUS, STATUS_RESET, '1, "STATUS after writing ones to every bit but IDLE");
        write_ok(REG_STATUS, 32'h0);
        read_expect(REG_STATUS, STATUS_RESET, '1, "STATUS after writing zero");
      end else begin
        write_ok(read_only[i], 32'h1234_5678 ^ 32'($urandom));
        read_tracked(read_only[i], "read-only register after a write");
      end
    end

    // read and write presented together
    for (int i = 0; i < 4; i++) begin
      value = $urandom;
      address = (i % 2 == 0) ? REG_THRESH : REG_ELEV + 12'h010;
      axi_access(1'b1, address, value, 4'hF, 1'b1, address, 0, 0, (i >= 2) ? 9 : 0, 0, 0, 0, result);
      if (!result.write_done || !result.read_done) fail("collision: an access did not complete");
      if (result.bresp !== OKAY || result.rresp !== OKAY) fail("collision: response not OKAY");
      if (result.rdata !== value) fail($sformatf("collision: read returned %h, expected the new value %h", result.rdata, value));
      if (result.ar_edge <= result.b_edge)
        fail($sformatf("collision: read accepted in cycle %0d, before the write response in cycle %0d", result.ar_edge, result.b_edge));
    end
    value = $urandom;
    axi_access(1'b1, REG_PROC, value, 4'hF, 1'b1, REG_THRESH, 0, 0, 0, 0, 0, 0, result);
    if (result.rdata !== track_thresh || result.ar_edge <= result.b_edge) fail("collision on two addresses: wrong value or order");
    read_tracked(REG_PROC, "collision on two addresses");

    // AW and W apart, response ready late
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      address = (i % 2 == 0) ? REG_THRESH : REG_ELEV + 12'h004;
      case (i)
        0: axi_access(1'b1, address, value, 4'hF, 1'b0, 12'h0, 0, 3, 0, 0, 0, 0, result);
        1: axi_access(1'b1, address, value, 4'hF, 1'b0, 12'h0, 4, 0, 0, 0, 0, 0, result);
        2: axi_access(1'b1, address, value, 4'hF, 1'b0, 12'h0, 0, 11, 2, 0, 0, 0, result);
        3: axi_access(1'b1, address, value, 4'hF, 1'b0, 12'h0, 10, 1, 0, 0, 0, 0, result);
        4: axi_access(1'b1, address, value, 4'hF, 1'b0, 12'h0, 0, 0, 15, 0, 0, 0, result);
        default: axi_access(1'b1, address, value, 4'hF, 1'b0, 12'h0, 2, 2, 2, 0, 0, 0, result);
      endcase
      if (!result.write_done || result.bresp !== OKAY) fail($sformatf("write with channel delays, case %0d, did not complete", i));
      axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, address, 0, 0, 0, i, 3 * i, 0, result);
      if (!result.read_done || result.rdata !== value)
        fail($sformatf("read with rready delays, case %0d: %h, expected %h", i, result.rdata, value));
    end

    // counter clear with no events
    write_ok(REG_PLANE_COUNT, 32'hFFFF_FFFF);
    write_ok(REG_DROP_COUNT, 32'h1);
    read_expect(REG_PLANE_COUNT, 32'h0, '1, "PLANE_COUNT after a clear");
    read_expect(REG_DROP_COUNT, 32'h0, '1, "DROP_COUNT after a clear");

    // back to reset values for the stream part
    for (int i = 0; i < 17; i++) write_ok(REG_ELEV + 12'(4 * i), 32'h0);
    write_ok(REG_THRESH, THRESH_RESET);
    write_ok(REG_PROC, PROC_RESET);
    write_ok(REG_BAND, 32'h0);
    write_ok(REG_APPLY, 32'h0);
    check_reset_values("registers written back to their reset values");
  endtask

  task automatic run_axi();
    axi_result_t result;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    longint write_start;
    longint read_one;
    longint read_two;
    longint waited;
    int planes_after;
    start_common();
    axi_register_tests();
    if (stream_planes < 3 || expect_planes < 3 || !case_band_valid) begin
      fail("the axi run needs a case with three captured planes that drop with a stalled sink (+case=drop)");
      return;
    end

    // drops with a stalled sink
    drop_begin();
    apply_initial_config();
    start_playback(0, plane_begin[3] > 0 ? plane_begin[3] : stream_count);
    sink_hold_from[0] = stream_cycle(plane_band_first[1]) + 500;
    sink_hold_until[0] = stream_cycle(plane_band_last[2]) + 100;
    wait_until(stream_cycle(plane_band_first[1]) + 1000);
    first = 0;
    while (first == 0 && cycle < stream_cycle(plane_band_last[1]) - 2000) begin
      wait_cycles(64);
      read_value(REG_DROP_COUNT, first);
    end
    if (first == 0) fail("no cube was dropped by 2000 cycles before the end of the stalled band");

    // clear of a counter while it counts
    write_start = cycle;
    write_ok(REG_DROP_COUNT, 32'h0);
    // a read samples the register one axi_clk cycle after its handshake
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_DROP_COUNT, 0, 0, 0, 0, 0, 0, result);
    read_one = result.ar_edge + 2;
    first = result.rdata;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_DROP_COUNT, 0, 0, 0, 0, 0, 0, result);
    read_two = result.ar_edge + 2;
    second = result.rdata;
    note($sformatf("DROP_COUNT cleared in the access from cycle %0d, reads %0d at cycle %0d and %0d at cycle %0d",
                   write_start, first, read_one, second, read_two));
    if (first > read_one - write_start + 1) fail($sformatf("DROP_COUNT %0d after a clear %0d cycles earlier", first, read_one - write_start));
    if (second < first || second - first > read_two - read_one + 1)
      fail($sformatf("DROP_COUNT reads %0d then %0d, %0d cycles apart", first, second, read_two - read_one));
    write_ok(REG_PLANE_COUNT, 32'h0);
    write_ok(REG_CUBE_COUNT, 32'h0);
    write_ok(REG_VERTEX_COUNT, 32'h0);

    // write of 1 to STATUS.DROP while drops continue
    write_ok(REG_STATUS, 32'h3);
    read_value(REG_DROP_COUNT, first);
    waited = 0;
    second = first;
    while (second == first && waited < 4000) begin
      wait_cycles(16);
      waited += 16;
      read_value(REG_DROP_COUNT, second);
    end
    if (second == first) fail("no drop in the 4000 cycles after STATUS.DROP was cleared");
    read_value(REG_STATUS, status);
    if (!status[0]) fail("STATUS.DROP is clear although a cube was dropped after the clear");
    if (status[2]) fail("STATUS.IDLE is set while the cube FIFO holds entries");

    wait_playback();
    drain("axi");
    drop_finish(3);
    note($sformatf("axi: %0d cubes lost, planes%s", drop_lost_total, plane_states()));
    planes_after = 0;
    for (int k = 2; k < 3; k++) if (plane_state[k] != PLANE_REFUSED) planes_after++;
    read_expect(REG_PLANE_COUNT, 32'(planes_after), '1, "PLANE_COUNT cleared before the entry of the third plane");
    read_value(REG_DROP_COUNT, first);
    if (first > drop_lost_total || first < expect_cubes[2])
      fail($sformatf("DROP_COUNT %0d after its clear, expected between %0d and %0d", first, expect_cubes[2], drop_lost_total));
    write_ok(REG_STATUS, 32'h1);
    read_value(REG_STATUS, status);
    if (status[0]) fail("STATUS.DROP still set after a write of 1 with no drop since");
    if (!status[2]) fail("STATUS.IDLE clear after the chain drained");
    check_credits("axi");
  endtask

  task automatic run_settings();
    int reads;
    start_common();
    exact_begin(0, next_separator(0));
    apply_initial_config();
    start_playback(0, stream_count);
    reads = 0;
    for (int k = 0; k < stream_planes; k++) begin
      if (plane_header[k] + 16000 < stream_count) begin

        // BAND.VALID cleared inside the band of the second plane, which stays captured because BAND is sampled at its header
        if (k == 1) begin
          wait_until(stream_cycle(plane_band_first[k]) + 2000);
          write_ok(REG_BAND, track_band & ~32'h100);
        end

        wait_until(stream_cycle(plane_header[k]) + 16000);
        check_tracked_registers($sformatf("settings, middle of plane %0d", plane_number[k]));
        reads++;

        if (k == 1) begin
          wait_until(stream_cycle(plane_band_last[k]) + 1000);
          write_ok(REG_BAND, track_band | 32'h100);
        end
      end
    end
    if (reads < 4) fail("settings: fewer than four planes to read the registers in");
    wait_playback();
    drain("settings");
    exact_done("settings");
    check_counters_file();
    check_tracked_registers("settings, end");
  endtask

  // an access in the first cycle after a reset ends is seen by the first axi_clk edge that sees the reset released
  task automatic first_cycle_accesses(input longint release_cycle, input string what);
    axi_result_t result;
    logic [31:0] value;
    value = 32'h0123_4567 ^ 32'($urandom);
    axi_access(1'b1, REG_THRESH, value, 4'hF, 1'b0, 12'h0, 0, 0, 0, 0, 0, release_cycle - (release_cycle % 2), result);
    if (result.present_cycle > release_cycle)
      fail($sformatf("%s: write presented in cycle %0d, after the first cycle after the reset (%0d)", what, result.present_cycle, release_cycle));
    if (!result.write_done || result.bresp !== OKAY) fail($sformatf("%s: write in the first cycle after the reset not accepted", what));
    if (result.aw_edge - result.present_cycle > write_accept_cycles)
      fail($sformatf("%s: write presented in cycle %0d accepted in cycle %0d, %0d cycles later than an idle write",
                     what, result.present_cycle, result.aw_edge, result.aw_edge - result.present_cycle - write_accept_cycles));
    read_expect(REG_THRESH, value, '1, {what, ", write in the first cycle after the reset"});
    write_ok(REG_THRESH, THRESH_RESET);
  endtask

  task automatic run_restart();
    longint reset_cycle;
    longint release_cycle;
    longint words_before;
    int reset_index;
    logic [31:0] status;
    start_common();
    if (control_count == 0 || control_mem[0][7:0] != 8'h01) begin
      fail("the restart run needs a case with a rst_n event");
      return;
    end
    reset_index = int'(control_mem[0][31:8]);
    local_separator_policy = 1'b1;
    exact_begin(0, next_separator(0));
    source_garbage = 1'b1;
    sink_garbage = 1'b1;
    source_mode = SOURCE_RANDOM;
    source_percent = 1;
    apply_initial_config();
    start_playback(0, stream_count);
    reset_cycle = stream_cycle(reset_index);
    release_cycle = reset_cycle + 4;
    sink_hold_from[0] = release_cycle;
    sink_hold_until[0] = release_cycle + 100;

    // the sink stalls before the reset, so rst_n meets a held local word and a busy back end
    sink_hold_from[1] = reset_cycle - 400;
    sink_hold_until[1] = reset_cycle;
    wait_until(reset_cycle - 60);
    read_value(REG_STATUS, status);
    if (status[2]) fail("restart: STATUS.IDLE set just before rst_n, so the reset met an empty back end");
    wait_until(reset_cycle - 4);
    source_mode = SOURCE_OFF;
    wait_until(reset_cycle + 1);
    source_mode = SOURCE_TRAIN;
    source_train = 12;
    words_before = sink_words;
    first_cycle_accesses(release_cycle, "restart");
    if (source_first_after_reset != release_cycle)
      fail($sformatf("restart: the first chain word after rst_n was sent in cycle %0d, not in cycle %0d", source_first_after_reset, release_cycle));
    wait_until(release_cycle + 90);
    if (sink_words - words_before != CHAIN_DEPTH)
      fail($sformatf("restart: %0d words passed the stalled sink after rst_n, expected exactly 7", sink_words - words_before));
    source_mode = SOURCE_RANDOM;
    wait_playback();
    source_mode = SOURCE_OFF;
    drain("restart");
    exact_done("restart");
    check_counters_file();
    check_credits("restart");
  endtask

  // traffic that changes nothing the case depends on
  bit traffic_on;

  task automatic harmless_traffic();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;
    while (traffic_on) begin
      case ($urandom_range(5, 0))
        0: read_tracked(REG_ID, "traffic");
        1: read_tracked(REG_BAND, "traffic");
        2: read_tracked(REG_THRESH, "traffic");
        3: begin
          address = REG_ELEV + 12'(4 * $urandom_range(16, 0));
          read_tracked(address, "traffic");
        end
        4: begin
          write_ok(REG_PROC, track_proc);
        end
        default: begin
          axi_read(12'h0F0, data, response);
          if (response !== SLVERR) fail("traffic: unmapped read not SLVERR");
        end
      endcase
      wait_cycles(int'($urandom_range(30, 0)));
    end
  endtask

  task automatic axi_reset_in_flight(input string what);
    axi_result_t result;
    longint start;
    int offset;
    start = cycle + 4 + (cycle % 2);
    offset = int'($urandom_range(9, 2));
    request_axi_reset(start + offset, 4);
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_ID, 0, 0, 6, 0, 8, start, result);
    if (!result.aborted) fail($sformatf("%s: the read presented in cycle %0d was not in flight at axi_resetn in cycle %0d", what, result.present_cycle, start + offset));
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_THRESH, 0, 0, 0, 0, 0, 0, result);
    if (result.present_cycle > axi_low_until)
      fail($sformatf("%s: read presented in cycle %0d, later than the first cycle after axi_resetn", what, result.present_cycle));
    if (!result.read_done || result.rdata !== track_thresh)
      fail($sformatf("%s: read in the first cycle after axi_resetn returned %h, expected %h", what, result.rdata, track_thresh));
    if (result.ar_edge - result.present_cycle > read_accept_cycles)
      fail($sformatf("%s: read presented in cycle %0d accepted in cycle %0d, %0d cycles later than an idle read",
                     what, result.present_cycle, result.ar_edge, result.ar_edge - result.present_cycle - read_accept_cycles));
  endtask

  task automatic random_config_writes();
    for (int i = 0; i < 12; i++) begin
      case ($urandom_range(3, 0))
        0: write_ok(REG_THRESH, $urandom);
        1: write_ok(REG_PROC, $urandom);
        2: write_ok(REG_BAND, {23'b0, 1'($urandom), 6'b0, 2'(case_band)});
        default: write_ok(REG_ELEV + 12'(4 * $urandom_range(16, 0)), $urandom);
      endcase
    end
  endtask

  task automatic reset_sweep();
    axi_result_t result;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    longint start;
    int length;
    bit in_flight;
    string outcome;

    // length of one write transfer in clk cycles
    start = cycle + 4 + (cycle % 2);
    axi_access(1'b1, REG_THRESH, 32'h1111_1111, 4'hF, 1'b0, 12'h0, 0, 0, 0, 0, 0, start, result);
    length = int'(result.b_edge - result.present_cycle) + 2;
    note($sformatf("one write transfer takes %0d clk cycles from its presentation to its response", length - 2));

    // axi_resetn in each cycle of a write transfer
    outcome = "";
    for (int k = 0; k <= length; k++) begin
      old_value = 32'h2000_0000 + 32'(k);
      value = 32'h3000_0000 + 32'(k);
      write_ok(REG_THRESH, old_value);
      start = cycle + 4 + (cycle % 2);
      request_axi_reset(start + k, 4);
      axi_access(1'b1, REG_THRESH, value, 4'hF, 1'b0, 12'h0, 0, 0, 0, 0, 0, start, result);
      if (!result.aborted && result.present_cycle > start && result.present_cycle > axi_low_until)
        fail($sformatf("axi_resetn at offset %0d: write held back by the reset presented in cycle %0d, after the first cycle after it", k, result.present_cycle));
      in_flight = result.aborted;
      axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_THRESH, 0, 0, 0, 0, 0, 0, result);
      data = result.rdata;
      if (in_flight && result.present_cycle > axi_low_until)
        fail($sformatf("axi_resetn at offset %0d: next read presented in cycle %0d, after the first cycle after the reset", k, result.present_cycle));
      if (in_flight && result.ar_edge - result.present_cycle > read_accept_cycles)
        fail($sformatf("axi_resetn at offset %0d: read presented in the first cycle after it accepted %0d cycles late", k,
                       result.ar_edge - result.present_cycle - read_accept_cycles));
      if (data !== old_value && data !== value)
        fail($sformatf("axi_resetn at offset %0d of a write: THRESH %h, expected %h or %h", k, data, old_value, value));
      track_thresh = data;
      outcome = {outcome, (data === value) ? "1" : "0"};
    end
    note($sformatf("axi_resetn at offsets 0 to %0d of a write transfer, write performed: %s", length, outcome));

    // rst_n in each cycle of a write transfer
    outcome = "";
    for (int k = 0; k <= length; k++) begin
      value = 32'h4000_0000 + 32'(k);
      write_ok(REG_THRESH, 32'h5555_5555);
      start = cycle + 4 + (cycle % 2);
      request_core_reset(start + k, 4);
      axi_access(1'b1, REG_THRESH, value, 4'hF, 1'b0, 12'h0, 0, 0, 0, 0, 0, start, result);
      if (!result.write_done) fail($sformatf("rst_n at offset %0d of a write: the write got no response", k));
      wait_until(rst_low_until + 2);
      read_value(REG_THRESH, data);
      if (data !== THRESH_RESET && data !== value)
        fail($sformatf("rst_n at offset %0d of a write: THRESH %h, expected %h or %h", k, data, THRESH_RESET, value));
      track_thresh = data;
      outcome = {outcome, (data === value) ? "1" : "0"};
    end
    note($sformatf("rst_n at offsets 0 to %0d of a write transfer, write kept: %s", length, outcome));
    write_ok(REG_THRESH, THRESH_RESET);
    check_reset_values("after the rst_n sweep");
  endtask

  // rst_n in each cycle of a STATUS read, each time meeting a local word that waits for a credit
  task automatic status_reset_sweep();
    axi_result_t result;
    logic [31:0] status_before;
    longint start;
    longint at;
    int length;
    bit reset_read;
    string outcome;

    // cycles from the presentation of a read to the one before the edge that samples its data
    start = cycle + 4 + (cycle % 2);
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_STATUS, 0, 0, 0, 0, 0, start, result);
    length = int'(result.ar_edge - result.present_cycle) + 1;

    outcome = "";
    for (int k = 0; k <= length; k++) begin
      exact_begin(0, (expect_planes > 2) ? expect_marker[2] : next_separator(0));
      apply_initial_config();
      start_playback(0, stream_count);
      start = stream_cycle(plane_band_first[1]) + BUSY_OFFSET;
      start += start % 2;
      at = start + k;
      play_end = int'(at + 1 - play_base);
      sink_hold_from[0] = start - BUSY_STALL;
      sink_hold_until[0] = at + 4;

      // APPLIED must be set as well, so that a read that mixes the states before and after the reset is seen
      wait_until(start - 60);
      read_value(REG_STATUS, status_before);
      if (status_before[2] || !status_before[1] || sink_fill != CHAIN_DEPTH)
        fail($sformatf("rst_n at offset %0d of a STATUS read: STATUS %h and %0d words in the sink before the reset, expected IDLE clear, APPLIED set and a full sink",
                       k, status_before, sink_fill));

      request_core_reset(at, 4);
      axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, REG_STATUS, 0, 0, 0, 0, 0, start, result);
      if (result.present_cycle != start)
        fail($sformatf("rst_n at offset %0d of a STATUS read: read presented in cycle %0d, not %0d", k, result.present_cycle, start));

      // A handshake at the edge just before the first one that samples rst_n low may read either value. The timed
      // design reads the cycle before the core reset acts, but a simulation without delays already shows that reset
      // at the axi_clk edge, 0.3 ns after the clk edge.
      reset_read = result.rdata === STATUS_RESET;
      if (!result.read_done || result.rresp !== OKAY) begin
        fail($sformatf("rst_n at offset %0d of a STATUS read: no OKAY response", k));
      end else if (result.ar_edge > at) begin
        if (!reset_read)
          fail($sformatf("rst_n at offset %0d of a STATUS read accepted in cycle %0d, first edge of the reset %0d: STATUS %h, expected %h",
                         k, result.ar_edge, at + 1, result.rdata, STATUS_RESET));
      end else if (result.ar_edge == at) begin
        if (!reset_read && result.rdata !== status_before)
          fail($sformatf("rst_n at offset %0d of a STATUS read accepted in cycle %0d, first edge of the reset %0d: STATUS %h, expected %h or %h",
                         k, result.ar_edge, at + 1, result.rdata, status_before, STATUS_RESET));
      end else begin
        if (result.rdata !== status_before)
          fail($sformatf("rst_n at offset %0d of a STATUS read accepted in cycle %0d, first edge of the reset %0d: STATUS %h, expected %h",
                         k, result.ar_edge, at + 1, result.rdata, status_before));
      end
      outcome = {outcome, reset_read ? "1" : "0"};

      wait_until(rst_low_until + 2);
      drain($sformatf("resets, STATUS read sweep offset %0d", k));
      check_credits($sformatf("resets, STATUS read sweep offset %0d", k));
      local_mode = LOCAL_NONE;
    end
    note($sformatf("rst_n at offsets 0 to %0d of a STATUS read with a local word waiting, reset value read: %s", length, outcome));
  endtask

  task automatic replay_check(input string what);
    int upto_plane;
    int upto;
    source_mode = SOURCE_RANDOM;
    source_percent = 2;
    sink_random = 1'b0;
    upto_plane = 2;
    upto = (stream_planes > upto_plane) ? plane_begin[upto_plane] : stream_count;
    exact_begin(0, (expect_planes > upto_plane) ? expect_marker[upto_plane] : next_separator(0));
    apply_initial_config();
    play_case(0, upto);
    source_mode = SOURCE_OFF;
    drain(what);
    exact_done(what);
    check_credits(what);
    local_mode = LOCAL_NONE;
  endtask

  task automatic run_resets();
    longint at;
    int cut;
    start_common();

    // axi_resetn alone during the workload
    exact_begin(0, next_separator(0));
    apply_initial_config();
    start_playback(0, stream_count);
    for (int i = 0; i < 3; i++) begin
      wait_until(stream_cycle((i + 1) * stream_count / 4));
      axi_reset_in_flight($sformatf("axi_resetn %0d in the workload", i));
      traffic_on = 1'b1;
      fork
        harmless_traffic();
        begin
          wait_cycles(3000);
          traffic_on = 1'b0;
        end
      join
    end
    wait_playback();
    drain("resets, workload");
    exact_done("resets, workload");
    check_counters_file();
    check_credits("resets, workload");
    check_tracked_registers("resets, workload");

    // each cycle of a write transfer
    reset_sweep();

    // each cycle of a read transfer, from a busy back end
    status_reset_sweep();

    // random state, then axi_resetn alone and rst_n alone at their minimum length
    local_mode = LOCAL_IGNORE;
    source_mode = SOURCE_RANDOM;
    source_percent = 20;
    source_garbage = 1'b1;
    source_noise = 1'b1;
    sink_garbage = 1'b1;
    sink_random = 1'b1;
    sink_short_per_mille = 200;
    apply_initial_config();
    random_config_writes();
    cut = (stream_planes > 1) ? plane_band_first[1] + int'($urandom_range(6000, 1000)) : stream_count / 2;
    start_playback(0, stream_count);
    wait_until(stream_cycle(cut));
    axi_reset_in_flight("axi_resetn alone from a random state");
    check_tracked_registers("after axi_resetn alone");
    at = cycle + 3 + int'($urandom_range(5, 0));
    request_core_reset(at, 4);
    wait_until(at + 1);
    play_active = 1'b0;
    stream_idle_mode = 1;
    first_cycle_accesses(at + 4, "rst_n alone from a random state");
    check_reset_values("after rst_n alone");
    source_mode = SOURCE_OFF;
    sink_random = 1'b0;
    sink_stall_left = 0;
    drain("resets, after rst_n alone");
    check_credits("resets, after rst_n alone");
    replay_check("resets, workload start after rst_n alone");

    // random state, then both resets together at their minimum length
    local_mode = LOCAL_IGNORE;
    source_mode = SOURCE_RANDOM;
    source_percent = 30;
    sink_random = 1'b1;
    stream_idle_mode = 2;
    random_config_writes();
    wait_cycles(3000);
    at = cycle + 3 + int'($urandom_range(5, 0));
    request_core_reset(at, 4);
    request_axi_reset(at, 4);
    wait_until(at + 1);
    stream_idle_mode = 1;
    first_cycle_accesses(at + 4, "rst_n and axi_resetn together");
    check_reset_values("after rst_n and axi_resetn together");
    source_mode = SOURCE_OFF;
    sink_random = 1'b0;
    sink_stall_left = 0;
    drain("resets, after both resets");
    check_credits("resets, after both resets");
    replay_check("resets, workload start after both resets");
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in run %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endtask

  always @(posedge tick_program) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
      finish_run();
    end
  end

  initial begin : main
    error_count = 0;
    first_error = "";
    rst_n = 1'b0;
    axi_resetn = 1'b0;
    rst_low_from = 0;
    rst_low_until = 8;
    axi_low_from = 0;
    axi_low_until = 8;
    for (int i = 0; i < 16; i++) begin
      rst_ring[i] = 1'b0;
      axi_rst_ring[i] = 1'b0;
      west_ring[i] = '0;
      east_ring[i] = '0;
    end
    checks_on = 1'b0;
    west_st_valid = 1'b0;
    west_st_mag = '0;
    west_st_side = '0;
    west_vx_valid = 1'b0;
    west_vx_data = '0;
    east_vx_credit = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    play_active = 1'b0;
    play_index = 0;
    play_end = 0;
    play_base = 0;
    control_pointer = 0;
    config_pointer = 0;
    stream_idle_mode = 0;
    offered_words = 0;
    correct_words = 0;
    stream_latency_max = 0;
    source_mode = SOURCE_OFF;
    source_percent = 0;
    source_train = 0;
    source_stretch_on = 1'b0;
    source_stretch_until = 0;
    source_garbage = 1'b0;
    source_noise = 1'b0;
    source_credits = CHAIN_DEPTH;
    source_first_after_reset = -1;
    source_sent = 0;
    up_last = '0;
    up_received = 0;
    up_latency_max = 0;
    up_latency_min = 1 << 30;
    up_latency_exact = 1'b0;
    up_arrival = -1;
    local_words = 0;
    local_arrival = -1;
    sink_fill = 0;
    sink_credit_pending = 1'b0;
    sink_random = 1'b0;
    sink_short_per_mille = 0;
    sink_long_per_million = 0;
    sink_stall_left = 0;
    sink_garbage = 1'b0;
    sink_words = 0;
    clear_holds();
    tracker_reset();
    local_mode = LOCAL_NONE;
    local_separator_policy = 1'b0;
    exact_pointer = 0;
    exact_end = 0;
    drop_plane = -1;
    drop_position = 0;
    drop_lost_flag = 1'b0;
    drop_volume_carry = 1'b0;
    drop_lost_total = 0;
    got_markers = 0;
    got_vertices = 0;
    got_cubes = 0;
    burst_open = 1'b0;
    burst_first = 0;
    burst_last = 0;
    burst_slots = 0;
    burst_last_slots = 0;
    best_burst_cycles = 0;
    best_burst_slots = 0;
    best_burst_half = 0;
    best_burst_first = 0;
    lane_one_seen = 1'b0;
    lanes = 2;
    monitor_write_pending = 1'b0;
    monitor_read_pending = 1'b0;
    monitor_awready_before = 1'b0;
    monitor_arready_before = 1'b0;
    monitor_bvalid_before = 1'b0;
    monitor_bresp_before = '0;
    monitor_b_taken_before = 1'b0;
    monitor_rvalid_before = 1'b0;
    monitor_r_before = '0;
    monitor_r_taken_before = 1'b0;
    axi_abort_generation = 0;
    axi_lock = 1'b0;
    traffic_on = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("INFO run %s, case %s, seed %0d", test_name, case_name, seed);
    load_case(case_name);

    if (error_count == 0) begin
      case (test_name)
        "workload": run_workload();
        "burst": run_burst();
        "latency": run_latency();
        "chain": run_chain();
        "drop": run_drop();
        "axi": run_axi();
        "settings": run_settings();
        "restart": run_restart();
        "resets": run_resets();
        default: fail({"unknown +test=", test_name});
      endcase
    end
    finish_run();
  end

endmodule
