module vertex_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [543:0] cfg_elev,
  input  logic         valid,
  input  logic [14:0]  tag,
  input  logic [7:0]   voxel_inside,
  input  logic [7:0]   voxel_outside,
  input  logic [7:0]   iso,
  input  logic [8:0]   range_base,
  input  logic         range_up,
  input  logic         range_down,
  input  logic         beam_edge,
  input  logic [3:0]   beam_base,
  input  logic         beam_inside,
  input  logic         beam_outside,
  input  logic [15:0]  az_cos_inside,
  input  logic [15:0]  az_sin_inside,
  input  logic [15:0]  az_cos_outside,
  input  logic [15:0]  az_sin_outside,
  output logic [63:0]  slot,
  output logic         busy
);

  // remainder stays below the divisor, so it fits 8 bits after each step
  function automatic logic [8:0] divide_step(input logic [7:0] remainder, input logic [7:0] divisor);
    logic [8:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= {1'b0, divisor}) begin
      divide_step = {1'b1, 8'(doubled - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, doubled[7:0]};
    end
  endfunction

  // biased is the product plus 2^16, so only the exact half needs the even fix
  function automatic logic [15:0] round_saturate(input logic signed [33:0] biased);
    logic signed [16:0] quotient;
    quotient = biased[33:17];
    if (biased[16:0] == 17'd0) begin
      quotient[0] = 1'b0;
    end
    if (quotient > 17'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (quotient < -17'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = quotient[15:0];
    end
  endfunction

  logic gate_enable;
  logic advance_clk;

  assign gate_enable = advance | ~rst_n;

  clock_gate u_advance_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (advance_clk)
  );

  // stage 1: numerator, divisor, quotient bits 7:6

  logic [7:0]  numerator;
  logic [7:0]  divisor;
  logic [8:0]  step7;
  logic [8:0]  step6;

  assign numerator = iso - voxel_inside;
  assign divisor = voxel_outside - voxel_inside;
  assign step7 = divide_step(numerator, divisor);
  assign step6 = divide_step(step7[7:0], divisor);

  logic        s1_valid;
  logic [14:0] s1_tag;
  logic [7:0]  s1_remainder;
  logic [7:0]  s1_divisor;
  logic [1:0]  s1_quotient;
  logic [8:0]  s1_range;
  logic        s1_range_up;
  logic        s1_range_down;
  logic        s1_beam_edge;
  logic [3:0]  s1_beam;
  logic        s1_beam_inside;
  logic        s1_beam_outside;
  logic [63:0] s1_az;

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_tag <= '0;
      s1_remainder <= '0;
      s1_divisor <= '0;
      s1_quotient <= '0;
      s1_range <= '0;
      s1_range_up <= 1'b0;
      s1_range_down <= 1'b0;
      s1_beam_edge <= 1'b0;
      s1_beam <= '0;
      s1_beam_inside <= 1'b0;
      s1_beam_outside <= 1'b0;
      s1_az <= '0;
    end else begin
      s1_valid <= valid;
      s1_tag <= tag;
      s1_remainder <= step6[7:0];
      s1_divisor <= divisor;
      s1_quotient <= {step7[8], step6[8]};
      s1_range <= range_base;
      s1_range_up <= range_up;
      s1_range_down <= range_down;
      s1_beam_edge <= beam_edge;
      s1_beam <= beam_base;
      s1_beam_inside <= beam_inside;
      s1_beam_outside <= beam_outside;
      s1_az <= {az_sin_outside, az_cos_outside, az_sin_inside, az_cos_inside};
    end
  end

  // stage 2: quotient bits 5:3

  logic [8:0] step5;
  logic [8:0] step4;
  logic [8:0] step3;

  assign step5 = divide_step(s1_remainder, s1_divisor);
  assign step4 = divide_step(step5[7:0], s1_divisor);
  assign step3 = divide_step(step4[7:0], s1_divisor);

  // elevation table select, a stage ahead of its use because the table sits at the AXI block
  logic [31:0] elev_low;
  logic [31:0] elev_high;

  always_comb begin
    elev_low = '0;
    elev_high = '0;
    for (int n = 0; n < 16; n++) begin
      if (s1_beam == 4'(n)) begin
        elev_low = cfg_elev[32*n +: 32];
        elev_high = cfg_elev[32*(n+1) +: 32];
      end
    end
  end

  logic        s2_valid;
  logic [14:0] s2_tag;
  logic [7:0]  s2_remainder;
  logic [7:0]  s2_divisor;
  logic [4:0]  s2_quotient;
  logic [8:0]  s2_range;
  logic        s2_range_up;
  logic        s2_range_down;
  logic        s2_beam_edge;
  logic [31:0] s2_elev_inside;
  logic [31:0] s2_elev_outside;
  logic [63:0] s2_az;

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_tag <= '0;
      s2_remainder <= '0;
      s2_divisor <= '0;
      s2_quotient <= '0;
      s2_range <= '0;
      s2_range_up <= 1'b0;
      s2_range_down <= 1'b0;
      s2_beam_edge <= 1'b0;
      s2_elev_inside <= '0;
      s2_elev_outside <= '0;
      s2_az <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_tag <= s1_tag;
      s2_remainder <= step3[7:0];
      s2_divisor <= s1_divisor;
      s2_quotient <= {s1_quotient, step5[8], step4[8], step3[8]};
      s2_range <= s1_range;
      s2_range_up <= s1_range_up;
      s2_range_down <= s1_range_down;
      s2_beam_edge <= s1_beam_edge;
      s2_elev_inside <= s1_beam_inside ? elev_high : elev_low;
      s2_elev_outside <= s1_beam_outside ? elev_high : elev_low;
      s2_az <= s1_az;
    end
  end

  // stage 3: quotient bits 2:0, elevation trig, interpolation pair

  logic [8:0] step2;
  logic [8:0] step1;
  logic       step0;

  assign step2 = divide_step(s2_remainder, s2_divisor);
  assign step1 = divide_step(step2[7:0], s2_divisor);
  assign step0 = {step1[7:0], 1'b0} >= {1'b0, s2_divisor};

  // the trig pair that varies along the edge is interpolated, the other pair is fixed
  logic signed [15:0] first_inside;
  logic signed [15:0] first_outside;
  logic signed [15:0] second_inside;
  logic signed [15:0] second_outside;
  logic [15:0]        fixed_first;
  logic [15:0]        fixed_second;

  always_comb begin
    if (s2_beam_edge) begin
      first_inside = s2_elev_inside[15:0];
      first_outside = s2_elev_outside[15:0];
      second_inside = s2_elev_inside[31:16];
      second_outside = s2_elev_outside[31:16];
      fixed_first = s2_az[15:0];
      fixed_second = s2_az[31:16];
    end else begin
      first_inside = s2_az[15:0];
      first_outside = s2_az[47:32];
      second_inside = s2_az[31:16];
      second_outside = s2_az[63:48];
      fixed_first = s2_elev_inside[15:0];
      fixed_second = s2_elev_inside[31:16];
    end
  end

  logic               s3_valid;
  logic [14:0]        s3_tag;
  logic [7:0]         s3_fraction;
  logic [8:0]         s3_range;
  logic               s3_range_up;
  logic               s3_range_down;
  logic               s3_beam_edge;
  logic signed [15:0] s3_first_base;
  logic signed [16:0] s3_first_delta;
  logic signed [15:0] s3_second_base;
  logic signed [16:0] s3_second_delta;
  logic [15:0]        s3_fixed_first;
  logic [15:0]        s3_fixed_second;

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_tag <= '0;
      s3_fraction <= '0;
      s3_range <= '0;
      s3_range_up <= 1'b0;
      s3_range_down <= 1'b0;
      s3_beam_edge <= 1'b0;
      s3_first_base <= '0;
      s3_first_delta <= '0;
      s3_second_base <= '0;
      s3_second_delta <= '0;
      s3_fixed_first <= '0;
      s3_fixed_second <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_tag <= s2_tag;
      s3_fraction <= {s2_quotient, step2[8], step1[8], step0};
      s3_range <= s2_range;
      s3_range_up <= s2_range_up;
      s3_range_down <= s2_range_down;
      s3_beam_edge <= s2_beam_edge;
      s3_first_base <= first_inside;
      s3_first_delta <= 17'(first_outside) - 17'(first_inside);
      s3_second_base <= second_inside;
      s3_second_delta <= 17'(second_outside) - 17'(second_inside);
      s3_fixed_first <= fixed_first;
      s3_fixed_second <= fixed_second;
    end
  end

  // stage 4: interpolation and range

  logic signed [8:0]  fraction;
  logic signed [25:0] first_scaled;
  logic signed [25:0] second_scaled;
  logic [15:0]        first_value;
  logic [15:0]        second_value;
  logic [16:0]        range_fixed;

  assign fraction = {1'b0, s3_fraction};
  assign first_scaled = 26'(s3_first_base) * 26'sd256 + 26'(s3_first_delta) * 26'(fraction);
  assign second_scaled = 26'(s3_second_base) * 26'sd256 + 26'(s3_second_delta) * 26'(fraction);
  assign first_value = 16'(first_scaled >>> 8);
  assign second_value = 16'(second_scaled >>> 8);

  always_comb begin
    if (s3_range_up) begin
      range_fixed = {s3_range, 8'd0} + {9'd0, s3_fraction};
    end else if (s3_range_down) begin
      range_fixed = {s3_range, 8'd0} - {9'd0, s3_fraction};
    end else begin
      range_fixed = {s3_range, 8'd0};
    end
  end

  logic               s4_valid;
  logic [14:0]        s4_tag;
  logic [16:0]        s4_range;
  logic signed [15:0] s4_elev_cos;
  logic signed [15:0] s4_elev_sin;
  logic signed [15:0] s4_az_cos;
  logic signed [15:0] s4_az_sin;

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_tag <= '0;
      s4_range <= '0;
      s4_elev_cos <= '0;
      s4_elev_sin <= '0;
      s4_az_cos <= '0;
      s4_az_sin <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_tag <= s3_tag;
      s4_range <= range_fixed;
      if (s3_beam_edge) begin
        s4_elev_cos <= first_value;
        s4_elev_sin <= second_value;
        s4_az_cos <= s3_fixed_first;
        s4_az_sin <= s3_fixed_second;
      end else begin
        s4_elev_cos <= s3_fixed_first;
        s4_elev_sin <= s3_fixed_second;
        s4_az_cos <= first_value;
        s4_az_sin <= second_value;
      end
    end
  end

  // stage 5: range times elevation trig, upper and lower bytes

  logic signed [17:0] range_signed;

  assign range_signed = {1'b0, s4_range};

  logic               s5_valid;
  logic [14:0]        s5_tag;
  logic signed [24:0] s5_cos_high;
  logic signed [25:0] s5_cos_low;
  logic signed [24:0] s5_sin_high;
  logic signed [25:0] s5_sin_low;
  logic signed [15:0] s5_az_cos;
  logic signed [15:0] s5_az_sin;

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_tag <= '0;
      s5_cos_high <= '0;
      s5_cos_low <= '0;
      s5_sin_high <= '0;
      s5_sin_low <= '0;
      s5_az_cos <= '0;
      s5_az_sin <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_tag <= s4_tag;
      s5_cos_high <= 25'(range_signed) * 25'($signed(s4_elev_cos[15:8]));
      s5_cos_low <= 26'(range_signed) * 26'($signed({1'b0, s4_elev_cos[7:0]}));
      s5_sin_high <= 25'(range_signed) * 25'($signed(s4_elev_sin[15:8]));
      s5_sin_low <= 26'(range_signed) * 26'($signed({1'b0, s4_elev_sin[7:0]})) + 26'sd65536;
      s5_az_cos <= s4_az_cos;
      s5_az_sin <= s4_az_sin;
    end
  end

  // stage 6: h and z

  logic signed [33:0] range_cos;
  logic signed [33:0] range_sin_biased;

  assign range_cos = 34'(s5_cos_high) * 34'sd256 + 34'(s5_cos_low);
  assign range_sin_biased = 34'(s5_sin_high) * 34'sd256 + 34'(s5_sin_low);

  logic               marker6;

  assign marker6 = s5_tag[13:10] == 4'hf;

  logic               s6_valid;
  logic [14:0]        s6_tag;
  logic signed [17:0] s6_horizontal;
  logic [15:0]        s6_z;
  logic signed [15:0] s6_az_cos;
  logic signed [15:0] s6_az_sin;

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_tag <= '0;
      s6_horizontal <= '0;
      s6_z <= '0;
      s6_az_cos <= '0;
      s6_az_sin <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_tag <= s5_tag;
      s6_horizontal <= 18'(range_cos >>> 15);
      if (marker6) begin
        s6_z <= {8'd0, s5_az_sin[15:8]};
      end else begin
        s6_z <= round_saturate(range_sin_biased);
      end
      s6_az_cos <= s5_az_cos;
      s6_az_sin <= s5_az_sin;
    end
  end

  // stage 7: h times azimuth trig, upper and lower bytes

  logic               s7_valid;
  logic [14:0]        s7_tag;
  logic signed [24:0] s7_cos_high;
  logic signed [25:0] s7_cos_low;
  logic signed [24:0] s7_sin_high;
  logic signed [25:0] s7_sin_low;
  logic [15:0]        s7_z;
  logic [15:0]        s7_plane;
  logic [1:0]         s7_flags;

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_tag <= '0;
      s7_cos_high <= '0;
      s7_cos_low <= '0;
      s7_sin_high <= '0;
      s7_sin_low <= '0;
      s7_z <= '0;
      s7_plane <= '0;
      s7_flags <= '0;
    end else begin
      s7_valid <= s6_valid;
      s7_tag <= s6_tag;
      s7_cos_high <= 25'(s6_horizontal) * 25'($signed(s6_az_cos[15:8]));
      s7_cos_low <= 26'(s6_horizontal) * 26'($signed({1'b0, s6_az_cos[7:0]})) + 26'sd65536;
      s7_sin_high <= 25'(s6_horizontal) * 25'($signed(s6_az_sin[15:8]));
      s7_sin_low <= 26'(s6_horizontal) * 26'($signed({1'b0, s6_az_sin[7:0]})) + 26'sd65536;
      s7_z <= s6_z;
      s7_plane <= s6_az_cos;
      s7_flags <= s6_az_sin[1:0];
    end
  end

  // stage 8: x and y, local word slot

  logic signed [33:0] horizontal_cos_biased;
  logic signed [33:0] horizontal_sin_biased;
  logic               marker8;
  logic [15:0]        x;
  logic [15:0]        y;

  assign horizontal_cos_biased = 34'(s7_cos_high) * 34'sd256 + 34'(s7_cos_low);
  assign horizontal_sin_biased = 34'(s7_sin_high) * 34'sd256 + 34'(s7_sin_low);
  assign marker8 = s7_tag[13:10] == 4'hf;

  always_comb begin
    if (marker8) begin
      x = s7_plane;
      y = {14'd0, s7_flags};
    end else begin
      x = round_saturate(horizontal_cos_biased);
      y = round_saturate(horizontal_sin_biased);
    end
  end

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (s7_valid) begin
      slot <= {1'b1, s7_tag, s7_z, y, x};
    end else begin
      slot <= '0;
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid | slot[63];

endmodule
