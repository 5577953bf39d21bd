// ----------------------------------------------------------------------------
// usrx_beat_pipe.sv
// Beat valid, tags and settings from Decode to Buffer
// ----------------------------------------------------------------------------

module usrx_beat_pipe #(
  parameter int LANES     = 2,
  parameter int CHAN_BITS = $clog2(8 * LANES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Decode stage
  input  logic                   valid_c1,
  input  logic                   cfg_c1,
  input  logic [16*LANES-1:0]    i_c1,
  input  logic [16*LANES-1:0]    q_c1,
  input  logic [2*LANES-1:0]     kind_c1,
  input  logic [4*LANES-1:0]     bits_c1,
  input  logic [CHAN_BITS-1:0]   chan_c1,
  input  logic [7:0]             user_c1,
  input  logic [3:0]             band_c1,
  input  logic                   ms_first_c1,
  input  logic                   ms_last_c1,
  input  logic                   sym_first_c1,
  input  logic                   frame_first_c1,
  input  logic                   run_start_c1,
  input  logic                   timing_run_start_c1,
  input  logic                   detect_en_c1,
  input  logic                   exclude_en_c1,
  input  logic                   coef_en_c1,
  input  logic                   timing_en_c1,
  input  logic                   hist_en_c1,
  input  logic [3:0]             step_c1,
  input  logic [7:0]             hit_thr_c1,
  input  logic [15:0]            excl_thr_c1,
  input  logic [2:0]             hist_weight_c1,
  input  logic [7:0]             noise_c1,
  input  logic                   answer_valid_c1,
  input  logic                   error_c1,
  input  logic [31:0]            answer_c1,

  // Beat valid by cycle
  output logic [11:3]            valid,

  // Stage outputs
  output logic [16*LANES-1:0]    i_c3,
  output logic [16*LANES-1:0]    q_c3,
  output logic [7:0]             hit_thr_c3,
  output logic [2*LANES-1:0]     kind_c6,
  output logic [4*LANES-1:0]     bits_c6,
  output logic [7:0]             noise_c6,
  output logic [2*LANES-1:0]     kind_c7,
  output logic [4*LANES-1:0]     bits_c7,
  output logic [16*LANES-1:0]    i_c7,
  output logic [16*LANES-1:0]    q_c7,
  output logic [2*LANES-1:0]     kind_c8,
  output logic [4*LANES-1:0]     bits_c8,
  output logic                   exclude_en_c8,
  output logic [15:0]            excl_thr_c8,
  output logic [3:0]             step_c8,
  output logic [4*LANES-1:0]     bits_c9,
  output logic [2*LANES-1:0]     kind_c9,
  output logic [3:0]             step_c9,
  output logic                   ms_first_c9,
  output logic                   timing_run_start_c9,
  output logic [2*LANES-1:0]     kind_c10,
  output logic [4*LANES-1:0]     bits_c10,
  output logic                   detect_en_c10,

  // Buffer stage
  output logic                   cfg_c11,
  output logic [2*LANES-1:0]     kind_c11,
  output logic [4*LANES-1:0]     bits_c11,
  output logic [CHAN_BITS-1:0]   chan_c11,
  output logic [7:0]             user_c11,
  output logic [3:0]             band_c11,
  output logic                   ms_last_c11,
  output logic                   sym_first_c11,
  output logic                   frame_first_c11,
  output logic                   run_start_c11,
  output logic                   timing_run_start_c11,
  output logic                   coef_en_c11,
  output logic                   timing_en_c11,
  output logic                   hist_en_c11,
  output logic [2:0]             hist_weight_c11,
  output logic [37:0]            packet_c11
);

  // ==========================================================================
  // Stage clocks and valid bits
  // ==========================================================================
  logic [11:2] valid_held;
  logic [10:1] valid_all;
  logic [11:2] stage_clk;

  assign valid_all = {valid_held[10:2], valid_c1};
  assign valid     = valid_held[11:3];

  for (genvar k = 2; k <= 11; k++) begin : g_stage
    usrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_all[k-1] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_held <= '0;
    else
      valid_held <= valid_all;
  end

  // ==========================================================================
  // Decode to cycle 2
  // ==========================================================================
  // A configuration beat travels as null lanes, so it adds to no sum and
  // gives no LLR. Its response or write data takes the place of the samples
  // (data in i[15:0] and q[15:0], target in i[19:16], write in i[20],
  // error in i[21]).
  logic [16*LANES-1:0] i_merged;
  logic [16*LANES-1:0] q_merged;

  always_comb begin
    i_merged = i_c1;
    q_merged = q_c1;
    if (cfg_c1)
      i_merged[21] = error_c1;
    if (answer_valid_c1) begin
      i_merged[15:0] = answer_c1[15:0];
      q_merged[15:0] = answer_c1[31:16];
    end
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  // Each field is carried as far as its last user. The arrays are views of
  // the per-stage registers, index k holding the beat of cycle k.
  localparam int TAG_BITS = 2 * LANES + 4 * LANES + CHAN_BITS + 8 + 4 + 14;

  logic [TAG_BITS-1:0] tag        [11:1];
  logic [16*LANES-1:0] sample_i   [7:1];
  logic [16*LANES-1:0] sample_q   [7:1];
  logic [37:0]         packet     [11:7];
  logic [7:0]          hit_thr    [3:1];
  logic [7:0]          noise      [6:1];
  logic                exclude_en [8:1];
  logic [15:0]         excl_thr   [8:1];
  logic [3:0]          step       [9:1];

  assign tag[1] = {kind_c1 | {2 * LANES{cfg_c1}},
                   bits_c1,
                   chan_c1,
                   user_c1,
                   band_c1,
                   cfg_c1,
                   ms_first_c1,
                   ms_last_c1,
                   sym_first_c1,
                   frame_first_c1,
                   run_start_c1,
                   timing_run_start_c1,
                   detect_en_c1,
                   coef_en_c1,
                   timing_en_c1,
                   hist_en_c1,
                   hist_weight_c1};

  assign sample_i[1]   = i_merged;
  assign sample_q[1]   = q_merged;
  assign packet[7]     = {sample_i[7][21:16], sample_q[7][15:0], sample_i[7][15:0]};
  assign hit_thr[1]    = hit_thr_c1;
  assign noise[1]      = noise_c1;
  assign exclude_en[1] = exclude_en_c1;
  assign excl_thr[1]   = excl_thr_c1;
  assign step[1]       = step_c1;

  for (genvar k = 2; k <= 11; k++) begin : g_tag
    logic [TAG_BITS-1:0] held;

    always_ff @(posedge stage_clk[k]) begin
      held <= tag[k-1];
    end

    assign tag[k] = held;
  end

  // Samples to cycle 7, then the packet fields alone to cycle 11, laid out
  // as in the response (error, write, target, data)
  for (genvar k = 2; k <= 7; k++) begin : g_sample
    logic [16*LANES-1:0] held_i;
    logic [16*LANES-1:0] held_q;

    always_ff @(posedge stage_clk[k]) begin
      held_i <= sample_i[k-1];
      held_q <= sample_q[k-1];
    end

    assign sample_i[k] = held_i;
    assign sample_q[k] = held_q;
  end

  for (genvar k = 8; k <= 11; k++) begin : g_packet
    logic [37:0] held;

    always_ff @(posedge stage_clk[k]) begin
      held <= packet[k-1];
    end

    assign packet[k] = held;
  end

  for (genvar k = 2; k <= 3; k++) begin : g_hit_thr
    logic [7:0] held;

    always_ff @(posedge stage_clk[k]) begin
      held <= hit_thr[k-1];
    end

    assign hit_thr[k] = held;
  end

  for (genvar k = 2; k <= 6; k++) begin : g_noise
    logic [7:0] held;

    always_ff @(posedge stage_clk[k]) begin
      held <= noise[k-1];
    end

    assign noise[k] = held;
  end

  for (genvar k = 2; k <= 8; k++) begin : g_exclusion
    logic        held_en;
    logic [15:0] held_thr;

    always_ff @(posedge stage_clk[k]) begin
      held_en  <= exclude_en[k-1];
      held_thr <= excl_thr[k-1];
    end

    assign exclude_en[k] = held_en;
    assign excl_thr[k]   = held_thr;
  end

  for (genvar k = 2; k <= 9; k++) begin : g_step
    logic [3:0] held;

    always_ff @(posedge stage_clk[k]) begin
      held <= step[k-1];
    end

    assign step[k] = held;
  end

  // ==========================================================================
  // Tag fields by stage
  // ==========================================================================
  localparam int KIND_TOP = TAG_BITS - 1;
  localparam int BITS_TOP = KIND_TOP - 2 * LANES;
  localparam int CHAN_TOP = BITS_TOP - 4 * LANES;
  localparam int USER_TOP = CHAN_TOP - CHAN_BITS;
  localparam int BAND_TOP = USER_TOP - 8;
  localparam int FLAG_TOP = BAND_TOP - 4;

  assign i_c3       = sample_i[3];
  assign q_c3       = sample_q[3];
  assign hit_thr_c3 = hit_thr[3];

  assign kind_c6  = tag[6][KIND_TOP -: 2 * LANES];
  assign bits_c6  = tag[6][BITS_TOP -: 4 * LANES];
  assign noise_c6 = noise[6];

  assign kind_c7 = tag[7][KIND_TOP -: 2 * LANES];
  assign bits_c7 = tag[7][BITS_TOP -: 4 * LANES];
  assign i_c7    = sample_i[7];
  assign q_c7    = sample_q[7];

  assign kind_c8       = tag[8][KIND_TOP -: 2 * LANES];
  assign bits_c8       = tag[8][BITS_TOP -: 4 * LANES];
  assign exclude_en_c8 = exclude_en[8];
  assign excl_thr_c8   = excl_thr[8];
  assign step_c8       = step[8];

  assign bits_c9             = tag[9][BITS_TOP -: 4 * LANES];
  assign kind_c9             = tag[9][KIND_TOP -: 2 * LANES];
  assign step_c9             = step[9];
  assign ms_first_c9         = tag[9][FLAG_TOP - 1];
  assign timing_run_start_c9 = tag[9][FLAG_TOP - 6];

  assign kind_c10      = tag[10][KIND_TOP -: 2 * LANES];
  assign bits_c10      = tag[10][BITS_TOP -: 4 * LANES];
  assign detect_en_c10 = tag[10][FLAG_TOP - 7];

  assign kind_c11             = tag[11][KIND_TOP -: 2 * LANES];
  assign bits_c11             = tag[11][BITS_TOP -: 4 * LANES];
  assign chan_c11             = tag[11][CHAN_TOP -: CHAN_BITS];
  assign user_c11             = tag[11][USER_TOP -: 8];
  assign band_c11             = tag[11][BAND_TOP -: 4];
  assign cfg_c11              = tag[11][FLAG_TOP];
  assign ms_last_c11          = tag[11][FLAG_TOP - 2];
  assign sym_first_c11        = tag[11][FLAG_TOP - 3];
  assign frame_first_c11      = tag[11][FLAG_TOP - 4];
  assign run_start_c11        = tag[11][FLAG_TOP - 5];
  assign timing_run_start_c11 = tag[11][FLAG_TOP - 6];
  assign coef_en_c11          = tag[11][FLAG_TOP - 8];
  assign timing_en_c11        = tag[11][FLAG_TOP - 9];
  assign hist_en_c11          = tag[11][FLAG_TOP - 10];
  assign hist_weight_c11      = tag[11][2:0];
  assign packet_c11           = packet[11];

endmodule
