// ----------------------------------------------------------------------------
// usrx_slicer.sv
// Decision error, error power and exclusion
// ----------------------------------------------------------------------------

module usrx_slicer #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [8:6]          valid,
  input  logic [16*LANES-1:0] i_c6,
  input  logic [16*LANES-1:0] q_c6,
  input  logic [2*LANES-1:0]  kind_c6,
  input  logic [4*LANES-1:0]  bits_c6,
  input  logic                exclude_en_c8,
  input  logic [15:0]         excl_thr_c8,
  output logic [16*LANES-1:0] error_i_c7,
  output logic [16*LANES-1:0] error_q_c7,
  output logic [16*LANES-1:0] pilot_i_c7,
  output logic [16*LANES-1:0] pilot_q_c7,
  output logic [16*LANES-1:0] power_c9,
  output logic [LANES-1:0]    excl_c9
);

  localparam logic [1:0] DATA        = 2'd0;
  localparam logic [1:0] PILOT_PLUS  = 2'd1;
  localparam logic [1:0] PILOT_MINUS = 2'd2;

  logic [9:7] stage_clk;

  for (genvar k = 7; k <= 9; k++) begin : g_stage
    usrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // Error power never exceeds 0xFFFF, so that threshold excludes nothing
  logic        exclude_active;
  logic [30:0] excl_bound;

  assign exclude_active = exclude_en_c8 & (excl_thr_c8 != 16'hffff);
  assign excl_bound     = {3'd0, excl_thr_c8, 12'h800};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic [1:0]         kind;
    logic [3:0]         bits;
    logic [3:0]         levels_i;
    logic [3:0]         levels_q;

    assign value_i  = i_c6[16*l +: 16];
    assign value_q  = q_c6[16*l +: 16];
    assign kind     = kind_c6[2*l +: 2];
    assign bits     = bits_c6[4*l +: 4];
    assign levels_i = (bits + 4'd1) >> 1;
    assign levels_q = bits >> 1;

    // ========================================================================
    // Slice, cycle 6
    // ========================================================================
    logic [15:0] error_i;
    logic [15:0] error_q;

    always_comb begin
      case (kind)
        DATA: begin
          error_i = axis_error(value_i, levels_i);
          error_q = axis_error(value_q, levels_q);
        end
        PILOT_PLUS: begin
          error_i = saturate(17'(value_i) - 17'sd16384);
          error_q = value_q;
        end
        PILOT_MINUS: begin
          error_i = saturate(17'(value_i) + 17'sd16384);
          error_q = value_q;
        end
        default: begin
          error_i = 16'd0;
          error_q = 16'd0;
        end
      endcase
    end

    always_ff @(posedge stage_clk[7]) begin
      error_i_c7[16*l +: 16] <= error_i;
      error_q_c7[16*l +: 16] <= error_q;
    end

    // Polarity-corrected pilot, loaded for pilots alone
    logic        pilot_clk;
    logic [15:0] pilot_i;
    logic [15:0] pilot_q;

    usrx_clock_gate u_pilot_gate (
      .clk         (clk),
      .enable      ((valid[6] & ((kind == PILOT_PLUS) | (kind == PILOT_MINUS))) | rst),
      .test_enable (scan_en),
      .gated_clk   (pilot_clk)
    );

    always_ff @(posedge pilot_clk) begin
      if (kind == PILOT_MINUS) begin
        pilot_i <= saturate(-17'(value_i));
        pilot_q <= saturate(-17'(value_q));
      end else begin
        pilot_i <= value_i;
        pilot_q <= value_q;
      end
    end

    assign pilot_i_c7[16*l +: 16] = pilot_i;
    assign pilot_q_c7[16*l +: 16] = pilot_q;

    // ========================================================================
    // Squares by byte, cycle 7
    // ========================================================================
    // An error of 16384 or more on either axis saturates the power, so the
    // squares need only 15-bit operands.
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;
    logic signed [14:0] narrow_i;
    logic signed [14:0] narrow_q;
    logic signed [6:0]  narrow_i_high;
    logic signed [8:0]  narrow_i_low;
    logic signed [6:0]  narrow_q_high;
    logic signed [8:0]  narrow_q_low;
    logic               large_c8;
    logic signed [21:0] square_i_high;
    logic signed [22:0] square_i_low;
    logic signed [21:0] square_q_high;
    logic signed [22:0] square_q_low;

    assign held_i        = error_i_c7[16*l +: 16];
    assign held_q        = error_q_c7[16*l +: 16];
    assign narrow_i      = held_i[14:0];
    assign narrow_q      = held_q[14:0];
    assign narrow_i_high = narrow_i[14:8];
    assign narrow_i_low  = {1'b0, narrow_i[7:0]};
    assign narrow_q_high = narrow_q[14:8];
    assign narrow_q_low  = {1'b0, narrow_q[7:0]};

    always_ff @(posedge stage_clk[8]) begin
      large_c8      <= (held_i[15] != held_i[14]) | (held_q[15] != held_q[14]);
      square_i_high <= narrow_i * narrow_i_high;
      square_i_low  <= narrow_i * narrow_i_low;
      square_q_high <= narrow_q * narrow_q_high;
      square_q_low  <= narrow_q * narrow_q_low;
    end

    // ========================================================================
    // Power and exclusion, cycle 8
    // ========================================================================
    // P > X is taken from a sum of its own, sumsq - (X * 4096 + 2048) >= 0,
    // so that no compare follows the power adder.
    logic signed [30:0] margin;
    logic [17:0]        power_raw;
    logic [15:0]        power;

    assign margin    = (31'(square_i_high) <<< 8) + 31'(square_i_low)
                     + (31'(square_q_high) <<< 8) + 31'(square_q_low) - $signed(excl_bound);
    assign power_raw = 18'(((31'(square_i_high) <<< 8) + 31'(square_i_low)
                          + (31'(square_q_high) <<< 8) + 31'(square_q_low) + 31'sd2048) >>> 12);
    assign power     = (large_c8 | (power_raw[17:16] != 2'd0)) ? 16'hffff : power_raw[15:0];

    always_ff @(posedge stage_clk[9]) begin
      power_c9[16*l +: 16] <= power;
      excl_c9[l]           <= exclude_active & (large_c8 | (margin >= 0));
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'h7fff;
    else if (value < -17'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // Error against the nearest of 2**levels points at odd multiples of
  // 2**(14 - levels), from the clamped level index of the value.
  function automatic logic [15:0] axis_error(input logic signed [15:0] value, input logic [3:0] levels);
    logic signed [16:0] offset;
    logic [14:0]        clamped;
    logic [14:0]        point;

    offset = 17'(value) + 17'sd16384;
    if (offset[16])
      clamped = 15'd0;
    else if (offset[15])
      clamped = 15'h7fff;
    else
      clamped = offset[14:0];
    point      = (clamped & (15'h7fff << (4'd15 - levels))) | (15'h4000 >> levels);
    return 16'(offset - $signed({2'b00, point}));
  endfunction

endmodule
