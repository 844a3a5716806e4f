module vertex_dispatch #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    fifo_valid,
  // bits 94:92 of an entry are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]             fifo_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    fifo_pop,
  output logic                    advance,
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0][14:0]  lane_tag,
  output logic [LANES-1:0][7:0]   lane_voxel_inside,
  output logic [LANES-1:0][7:0]   lane_voxel_outside,
  output logic [LANES-1:0][7:0]   lane_iso,
  output logic [LANES-1:0][8:0]   lane_range_base,
  output logic [LANES-1:0]        lane_range_up,
  output logic [LANES-1:0]        lane_range_down,
  output logic [LANES-1:0]        lane_beam_edge,
  output logic [LANES-1:0][3:0]   lane_beam_base,
  output logic [LANES-1:0]        lane_beam_inside,
  output logic [LANES-1:0]        lane_beam_outside,
  output logic [LANES-1:0][15:0]  lane_az_cos_inside,
  output logic [LANES-1:0][15:0]  lane_az_sin_inside,
  output logic [LANES-1:0][15:0]  lane_az_cos_outside,
  output logic [LANES-1:0][15:0]  lane_az_sin_outside,
  input  logic [LANES-1:0][63:0]  lane_slot,
  input  logic [LANES-1:0]        lane_busy,
  output logic                    local_valid,
  output logic [127:0]            local_data,
  input  logic                    local_ready,
  output logic [1:0]              ev_vertex_sent,
  output logic                    st_backend_idle
);

  // one entry more than the lanes, so the pop never waits for the advance enable
  localparam int DEPTH = LANES + 1;

  function automatic logic [5:0] edge_corners(input logic [3:0] edge_number);
    case (edge_number)
      4'd0: edge_corners = {3'd0, 3'd1};
      4'd1: edge_corners = {3'd1, 3'd2};
      4'd2: edge_corners = {3'd2, 3'd3};
      4'd3: edge_corners = {3'd3, 3'd0};
      4'd4: edge_corners = {3'd4, 3'd5};
      4'd5: edge_corners = {3'd5, 3'd6};
      4'd6: edge_corners = {3'd6, 3'd7};
      4'd7: edge_corners = {3'd7, 3'd4};
      4'd8: edge_corners = {3'd0, 3'd4};
      4'd9: edge_corners = {3'd1, 3'd5};
      4'd10: edge_corners = {3'd2, 3'd6};
      default: edge_corners = {3'd3, 3'd7};
    endcase
  endfunction

  function automatic logic [11:0] crossed_edges(input logic [7:0] cube_case);
    logic [5:0] corners;
    for (int e = 0; e < 12; e++) begin
      corners = edge_corners(4'(e));
      crossed_edges[e] = cube_case[corners[5:3]] ^ cube_case[corners[2:0]];
    end
  endfunction

  function automatic logic [3:0] lowest_edge(input logic [11:0] mask);
    lowest_edge = 4'd0;
    for (int e = 11; e >= 0; e--) begin
      if (mask[e]) begin
        lowest_edge = 4'(e);
      end
    end
  endfunction

  // entry word: [92] plane entry, [91:0] as in the cube FIFO
  localparam int PLANE = 92;

  logic [1:0]  entry_count;
  logic [92:0] entry [DEPTH];
  logic [92:0] entry_in [DEPTH];
  logic        entry_load [DEPTH];
  logic [11:0] head_mask;
  logic        head_started;
  logic [73:0] context_word;

  logic [92:0] fifo_word;

  assign fifo_word = {fifo_data[95], fifo_data[91:0]};
  assign fifo_pop = fifo_valid && entry_count < 2'(DEPTH);

  // local word and advance enable

  logic [63:0] slot_high;

  assign slot_high = LANES > 1 ? lane_slot[LANES-1] : 64'd0;
  assign local_valid = lane_slot[0][63];
  assign local_data = {slot_high, lane_slot[0]};
  assign advance = !local_valid || local_ready;

  logic vertex_low;
  logic vertex_high;

  assign vertex_low = lane_slot[0][63] && lane_slot[0][61:58] != 4'hf;
  assign vertex_high = slot_high[63] && slot_high[61:58] != 4'hf;
  assign ev_vertex_sent = local_valid && local_ready ? 2'(vertex_low) + 2'(vertex_high) : 2'd0;

  assign st_backend_idle = entry_count == 2'd0 && lane_valid == '0 && lane_busy == '0;

  // slot sequence from the head and next entries

  logic        head_valid;
  logic        head_plane;
  logic        next_plane;
  logic [11:0] rest_mask;
  logic [11:0] rest2_mask;
  logic [11:0] next_mask;
  logic [3:0]  head_edge;
  logic        head_done;
  logic        second_from_next;
  logic        next_done;
  logic [1:0]  taken;

  assign head_valid = entry_count != 2'd0;
  assign head_plane = entry[0][PLANE];
  assign next_plane = entry[1][PLANE];
  assign rest_mask = head_mask & (head_mask - 12'd1);
  assign rest2_mask = rest_mask & (rest_mask - 12'd1);
  assign next_mask = crossed_edges(entry[1][71:64]);
  assign head_edge = lowest_edge(head_mask);

  assign taken = advance ? 2'(head_done) + 2'(next_done) : 2'd0;

  // entry queue

  logic [1:0] fill_index;

  assign fill_index = entry_count - taken;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_in[i] = fifo_word;
      entry_load[i] = fifo_pop && fill_index == 2'(i);
      for (int s = 1; s <= LANES; s++) begin
        if (i + s < DEPTH) begin
          if (taken == 2'(s) && entry_count > 2'(i + s)) begin
            entry_in[i] = entry[i + s];
            entry_load[i] = 1'b1;
          end
        end
      end
    end
  end

  generate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_enable;
      logic entry_clk;

      assign entry_enable = entry_load[i] | ~rst_n;

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (entry_enable),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      logic [92:0] stored;

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= entry_in[i];
        end
      end

      assign entry[i] = stored;
    end
  endgenerate

  logic [11:0] next_rest_mask;

  assign next_rest_mask = next_mask & (next_mask - 12'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      head_mask <= '0;
      head_started <= 1'b0;
    end else begin
      entry_count <= fill_index + 2'(fifo_pop);
      if (advance && head_valid && !head_done) begin
        head_mask <= LANES > 1 ? rest2_mask : rest_mask;
        head_started <= 1'b1;
      end else if (advance && head_done && second_from_next && !next_plane) begin
        head_mask <= next_rest_mask;
        head_started <= 1'b1;
      end else if (entry_load[0]) begin
        head_mask <= crossed_edges(entry_in[0][71:64]);
        head_started <= 1'b0;
      end
    end
  end

  // plane context: [63:0] azimuth trig, [71:64] iso, [73:72] band

  logic        context_load;
  logic [73:0] context_in;
  logic        context_enable;
  logic        context_clk;

  assign context_load = advance && head_valid && (head_plane || next_done);
  assign context_in = next_done ? {entry[1][91:90], entry[1][71:0]} : {entry[0][91:90], entry[0][71:0]};
  assign context_enable = context_load | ~rst_n;

  clock_gate u_context_gate (
    .clk     (clk),
    .enable  (context_enable),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      context_word <= '0;
    end else begin
      context_word <= context_in;
    end
  end

  // lane hand-off

  logic gate_enable;
  logic advance_clk;

  assign gate_enable = advance | ~rst_n;

  clock_gate u_advance_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (advance_clk)
  );

  logic [LANES-1:0]       source_valid;
  logic [LANES-1:0][92:0] source;
  logic [LANES-1:0][3:0]  source_edge;
  logic [LANES-1:0]       source_first;
  logic [LANES-1:0][73:0] source_context;

  assign source_valid[0] = head_valid;
  assign source[0] = entry[0];
  assign source_edge[0] = head_edge;
  assign source_first[0] = !head_started;
  assign source_context[0] = context_word;

  generate
    if (LANES > 1) begin : g_second
      logic       next_valid;
      logic       second_from_head;
      logic [3:0] second_edge;
      logic [3:0] next_edge;

      assign next_valid = entry_count > 2'd1;
      assign second_edge = lowest_edge(rest_mask);
      assign next_edge = lowest_edge(next_mask);
      assign second_from_head = head_valid && !head_plane && rest_mask != 12'd0;
      assign second_from_next = head_valid && (head_plane || rest_mask == 12'd0) && next_valid;
      assign head_done = head_valid && (head_plane || rest2_mask == 12'd0);
      assign next_done = second_from_next && next_plane;

      assign source_valid[1] = second_from_head || second_from_next;
      assign source[1] = second_from_next ? entry[1] : entry[0];
      assign source_edge[1] = second_from_next ? next_edge : second_edge;
      assign source_first[1] = second_from_next;
      // a cube right after a plane entry in the same word already uses that plane
      assign source_context[1] = head_plane ? {entry[0][91:90], entry[0][71:0]} : context_word;
    end else begin : g_single
      assign second_from_next = 1'b0;
      assign head_done = head_valid && (head_plane || rest_mask == 12'd0);
      assign next_done = 1'b0;
    end
  endgenerate

  generate
    for (genvar n = 0; n < LANES; n++) begin : g_lane
      logic [5:0]  corners;
      logic        first_inside;
      logic [2:0]  corner_inside;
      logic [2:0]  corner_outside;
      logic [63:0] voxels;
      logic [7:0]  cube_case;
      logic [8:0]  cube_range;
      logic [4:0]  cube_beam;
      logic [15:0] plane_number;
      logic [15:0] marker_flags;
      logic        inside_range;
      logic        outside_range;
      logic        inside_plane;
      logic        outside_plane;
      logic        plane_slot;
      logic [31:0] az_inside;
      logic [31:0] az_outside;

      assign voxels = source[n][63:0];
      assign cube_case = source[n][71:64];
      assign cube_range = source[n][80:72];
      assign cube_beam = source[n][85:81];
      assign plane_slot = source[n][PLANE];
      assign plane_number = source[n][87:72];
      assign marker_flags = {source[n][71:64], 6'd0, source[n][89], source[n][88]};

      // corner n is (i, j, k) = (n[0] ^ n[1], n[1], n[2])
      assign corners = edge_corners(source_edge[n]);
      assign first_inside = cube_case[corners[5:3]];
      assign corner_inside = first_inside ? corners[5:3] : corners[2:0];
      assign corner_outside = first_inside ? corners[2:0] : corners[5:3];
      assign inside_range = corner_inside[0] ^ corner_inside[1];
      assign outside_range = corner_outside[0] ^ corner_outside[1];
      assign inside_plane = corner_inside[2];
      assign outside_plane = corner_outside[2];
      assign az_inside = inside_plane ? source_context[n][63:32] : source_context[n][31:0];
      assign az_outside = outside_plane ? source_context[n][63:32] : source_context[n][31:0];

      always_ff @(posedge advance_clk) begin
        if (!rst_n) begin
          lane_valid[n] <= 1'b0;
          lane_tag[n] <= '0;
          lane_voxel_inside[n] <= '0;
          lane_voxel_outside[n] <= '0;
          lane_iso[n] <= '0;
          lane_range_base[n] <= '0;
          lane_range_up[n] <= 1'b0;
          lane_range_down[n] <= 1'b0;
          lane_beam_edge[n] <= 1'b0;
          lane_beam_base[n] <= '0;
          lane_beam_inside[n] <= 1'b0;
          lane_beam_outside[n] <= 1'b0;
          lane_az_cos_inside[n] <= '0;
          lane_az_sin_inside[n] <= '0;
          lane_az_cos_outside[n] <= '0;
          lane_az_sin_outside[n] <= '0;
        end else begin
          lane_valid[n] <= source_valid[n];
          lane_voxel_inside[n] <= voxels[8*corner_inside +: 8];
          lane_voxel_outside[n] <= voxels[8*corner_outside +: 8];
          lane_iso[n] <= source_context[n][71:64];
          lane_range_base[n] <= cube_range - 9'd1 + 9'(inside_range);
          lane_range_up[n] <= outside_range && !inside_range;
          lane_range_down[n] <= inside_range && !outside_range;
          lane_beam_base[n] <= 4'(cube_beam - 5'd1);
          lane_beam_inside[n] <= corner_inside[1];
          lane_beam_outside[n] <= corner_outside[1];
          // a marker carries its x, y and z payload in the azimuth fields
          if (plane_slot) begin
            lane_tag[n] <= {1'b1, 4'hf, 8'd0, source[n][91:90]};
            lane_beam_edge[n] <= 1'b0;
            lane_az_cos_inside[n] <= plane_number;
            lane_az_sin_inside[n] <= marker_flags;
            lane_az_cos_outside[n] <= plane_number;
            lane_az_sin_outside[n] <= marker_flags;
          end else begin
            lane_tag[n] <= {source_first[n], source_edge[n], cube_case, source_context[n][73:72]};
            lane_beam_edge[n] <= corner_inside[1] != corner_outside[1];
            lane_az_cos_inside[n] <= az_inside[31:16];
            lane_az_sin_inside[n] <= az_inside[15:0];
            lane_az_cos_outside[n] <= az_outside[31:16];
            lane_az_sin_outside[n] <= az_outside[15:0];
          end
        end
      end
    end
  endgenerate

endmodule
