// ----------------------------------------------------------------------------
// usrx_increment.sv
// Coefficient increments and timing terms per lane
// ----------------------------------------------------------------------------

module usrx_increment #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [10:7]         valid,
  input  logic [16*LANES-1:0] error_i_c7,
  input  logic [16*LANES-1:0] error_q_c7,
  input  logic [16*LANES-1:0] i_c7,
  input  logic [16*LANES-1:0] q_c7,
  input  logic [16*LANES-1:0] pilot_i_c7,
  input  logic [16*LANES-1:0] pilot_q_c7,
  input  logic [3:0]          step_c8,
  input  logic [3:0]          step_c9,
  input  logic [2*LANES-1:0]  kind_c7,
  input  logic [2*LANES-1:0]  kind_c8,
  input  logic [2*LANES-1:0]  kind_c9,
  input  logic [2*LANES-1:0]  kind_c10,
  input  logic [LANES-1:0]    excl_c9,
  input  logic                timing_run_start_c9,
  output logic [LANES-1:0]    inc_valid_c11,
  output logic [16*LANES-1:0] inc_i_c11,
  output logic [16*LANES-1:0] inc_q_c11,
  output logic [LANES-1:0]    term_valid_c11,
  output logic [19*LANES-1:0] term_c11
);

  // Rows are kept modulo 2**WIDTH, which holds any sum of two products
  localparam int WIDTH = 33;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================
  // A lane's stage registers load only for beats that carry a pilot in that
  // lane, the only beats whose results the update side takes. Exclusion is
  // known only at cycle 9, so the kind alone decides.
  logic [2*LANES-1:0] kind [10:7];
  logic [LANES-1:0]   load [10:7];
  logic [LANES-1:0]   lane_clk [11:8];
  logic               beat_clk;

  assign kind[7]  = kind_c7;
  assign kind[8]  = kind_c8;
  assign kind[9]  = kind_c9;
  assign kind[10] = kind_c10;

  for (genvar k = 8; k <= 11; k++) begin : g_stage
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign load[k-1][l] = valid[k-1] & is_pilot(kind[k-1][2*l +: 2]);

      usrx_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[k-1][l] | rst),
        .test_enable (scan_en),
        .gated_clk   (lane_clk[k][l])
      );
    end
  end

  usrx_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((|load[9]) | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Eligible pilots
  logic [LANES-1:0] eligible;

  for (genvar l = 0; l < LANES; l++) begin : g_eligible
    assign eligible[l] = is_pilot(kind_c9[2*l +: 2]) & ~excl_c9[l];
  end

  // ==========================================================================
  // Coefficient increments
  // ==========================================================================
  logic [3:0]          step_c10;
  logic [LANES-1:0]    inc_valid_c10;

  for (genvar l = 0; l < LANES; l++) begin : g_increment
    logic [15:0] error_i;
    logic [15:0] error_q;
    logic [15:0] sample_i;
    logic [15:0] sample_q;

    // The operand registers also serve the slicer and the packet fields, so
    // they load on every beat. The operands are forced to zero outside
    // pilots, which keeps the product trees still.
    logic enable_operands;

    assign enable_operands = is_pilot(kind_c7[2*l +: 2]);
    assign error_i  = error_i_c7[16*l +: 16] & {16{enable_operands}};
    assign error_q  = error_q_c7[16*l +: 16] & {16{enable_operands}};
    assign sample_i = i_c7[16*l +: 16] & {16{enable_operands}};
    assign sample_q = q_c7[16*l +: 16] & {16{enable_operands}};

    // Products as carry-save row pairs, cycle 7
    logic [2*WIDTH-1:0] ii_product;
    logic [2*WIDTH-1:0] qq_product;
    logic [2*WIDTH-1:0] qi_product;
    logic [2*WIDTH-1:0] iq_product;
    logic [2*WIDTH-1:0] ii_rows;
    logic [2*WIDTH-1:0] qq_rows;
    logic [2*WIDTH-1:0] qi_rows;
    logic [2*WIDTH-1:0] iq_rows;

    usrx_product #(
      .WIDTH (WIDTH)
    ) u_ii (
      .a    (error_i),
      .b    (sample_i),
      .rows (ii_product)
    );

    usrx_product #(
      .WIDTH (WIDTH)
    ) u_qq (
      .a    (error_q),
      .b    (sample_q),
      .rows (qq_product)
    );

    usrx_product #(
      .WIDTH (WIDTH)
    ) u_qi (
      .a    (error_q),
      .b    (sample_i),
      .rows (qi_product)
    );

    usrx_product #(
      .WIDTH (WIDTH)
    ) u_iq (
      .a    (error_i),
      .b    (sample_q),
      .rows (iq_product)
    );

    always_ff @(posedge lane_clk[8][l]) begin
      ii_rows <= ii_product;
      qq_rows <= qq_product;
      qi_rows <= qi_product;
      iq_rows <= iq_product;
    end

    // Negated sums with the rounding half of 2**(15+s), cycle 8
    // Each inverted pair takes 2 in the constant to complete its negation.
    // Bits 14 to 0 are added for their carry alone, and the upper halves
    // of the pair wait for the next cycle.
    logic [WIDTH-1:0]   half;
    logic [2*WIDTH-1:0] pair_i;
    logic [2*WIDTH-1:0] pair_q;
    logic               low_carry_i;
    logic               low_carry_q;
    logic [35:0]        upper_i;
    logic [35:0]        upper_q;
    logic               carry_i;
    logic               carry_q;

    assign half        = WIDTH'(16384) << step_c8;

    usrx_row_reduce #(
      .WIDTH (WIDTH)
    ) u_reduce_i (
      .rows     ({~ii_rows, ~qq_rows}),
      .constant (half | WIDTH'(4)),
      .pair     (pair_i)
    );

    usrx_row_reduce #(
      .WIDTH (WIDTH)
    ) u_reduce_q (
      .rows     ({~qi_rows, iq_rows}),
      .constant (half | WIDTH'(2)),
      .pair     (pair_q)
    );

    assign low_carry_i = 1'((16'(pair_i[14:0]) + 16'(pair_i[WIDTH+14:WIDTH])) >> 15);
    assign low_carry_q = 1'((16'(pair_q[14:0]) + 16'(pair_q[WIDTH+14:WIDTH])) >> 15);

    always_ff @(posedge lane_clk[9][l]) begin
      upper_i <= {pair_i[2*WIDTH-1:WIDTH+15], pair_i[WIDTH-1:15]};
      upper_q <= {pair_q[2*WIDTH-1:WIDTH+15], pair_q[WIDTH-1:15]};
      carry_i <= low_carry_i;
      carry_q <= low_carry_q;
    end

    // Upper sums, cycle 9
    logic signed [17:0] coarse_i;
    logic signed [17:0] coarse_q;

    always_ff @(posedge lane_clk[10][l]) begin
      coarse_i <= upper_i[35:18] + upper_i[17:0] + 18'(carry_i);
      coarse_q <= upper_q[35:18] + upper_q[17:0] + 18'(carry_q);
    end

    // Step shift and saturation, cycle 10
    logic [15:0] inc_i;
    logic [15:0] inc_q;

    always_ff @(posedge lane_clk[11][l]) begin
      inc_i <= saturate(coarse_i >>> step_c10);
      inc_q <= saturate(coarse_q >>> step_c10);
    end

    assign inc_i_c11[16*l +: 16] = inc_i;
    assign inc_q_c11[16*l +: 16] = inc_q;
  end

  always_ff @(posedge beat_clk) begin
    step_c10 <= step_c9;
  end

  // ==========================================================================
  // Previous-pilot chain, cycle 9
  // ==========================================================================
  // Lane 0 follows the last eligible pilot of earlier beats, and each later
  // lane follows the nearest eligible lane before it.
  logic [31:0]  previous;
  logic         previous_valid;
  logic [31:0]  pilot_c9 [LANES];
  logic [31:0]  prior [LANES+1];
  logic [LANES:0] prior_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_pilot
    logic [31:0] held_c8;
    logic [31:0] held_c9;

    always_ff @(posedge lane_clk[8][l]) begin
      held_c8 <= {pilot_q_c7[16*l +: 16], pilot_i_c7[16*l +: 16]};
    end

    always_ff @(posedge lane_clk[9][l]) begin
      held_c9 <= held_c8;
    end

    assign pilot_c9[l] = held_c9;
  end

  assign prior[0]       = previous;
  assign prior_valid[0] = previous_valid & ~timing_run_start_c9;

  for (genvar l = 0; l < LANES; l++) begin : g_chain
    assign prior[l+1]       = eligible[l] ? pilot_c9[l] : prior[l];
    assign prior_valid[l+1] = eligible[l] | prior_valid[l];
  end

  // Previous carries state across beats, but only an eligible pilot changes
  // it, so loading it on pilot beats alone keeps it exact.
  always_ff @(posedge beat_clk) begin
    previous <= prior[LANES];
  end

  always_ff @(posedge clk) begin
    if (rst)
      previous_valid <= 1'b0;
    else if (valid[9])
      previous_valid <= prior_valid[LANES];
  end

  // ==========================================================================
  // Timing terms
  // ==========================================================================
  logic [LANES-1:0] term_valid_c10;

  // Lane l can follow the previous beat's pilot (source 0) or the pilot of
  // any lane before it (source c for lane c - 1).
  logic [31:0] source [LANES];

  assign source[0] = previous;

  for (genvar c = 1; c < LANES; c++) begin : g_source
    assign source[c] = pilot_c9[c-1];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_term
    logic [15:0] pilot_i;
    logic [15:0] pilot_q;

    assign pilot_i = pilot_c9[l][15:0];
    assign pilot_q = pilot_c9[l][31:16];

    // Products as carry-save row pairs, cycle 9
    // One pair of products is formed for every source, all from registers,
    // and the chain of eligible lanes, which waits for the exclusion,
    // selects among them behind the trees.
    logic [4*WIDTH-1:0] candidates [l+1];
    logic [4*WIDTH-1:0] chosen;
    logic [4*WIDTH-1:0] cross_rows;

    for (genvar c = 0; c <= l; c++) begin : g_candidate
      usrx_product #(
        .WIDTH (WIDTH)
      ) u_iq (
        .a    (source[c][15:0]),
        .b    (pilot_q),
        .rows (candidates[c][2*WIDTH-1:0])
      );

      usrx_product #(
        .WIDTH (WIDTH)
      ) u_qi (
        .a    (source[c][31:16]),
        .b    (pilot_i),
        .rows (candidates[c][4*WIDTH-1:2*WIDTH])
      );
    end

    always_comb begin
      chosen = candidates[0];
      for (int c = 1; c <= l; c++)
        if (eligible[c-1])
          chosen = candidates[c];
    end

    always_ff @(posedge lane_clk[10][l]) begin
      cross_rows <= chosen;
    end

    // Cross product rounded by 14 bits, cycle 10
    logic [2*WIDTH-1:0] pair;

    usrx_row_reduce #(
      .WIDTH (WIDTH)
    ) u_reduce (
      .rows     ({cross_rows[2*WIDTH-1:0], ~cross_rows[4*WIDTH-1:2*WIDTH]}),
      .constant (WIDTH'(8192 + 2)),
      .pair     (pair)
    );

    logic [18:0] term;

    always_ff @(posedge lane_clk[11][l]) begin
      term <= 19'((pair[WIDTH-1:0] + pair[2*WIDTH-1:WIDTH]) >> 14);
    end

    assign term_c11[19*l +: 19] = term;
  end

  // ==========================================================================
  // Lane valid bits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid_c10  <= '0;
      inc_valid_c11  <= '0;
      term_valid_c10 <= '0;
      term_valid_c11 <= '0;
    end else begin
      inc_valid_c10  <= eligible;
      inc_valid_c11  <= inc_valid_c10;
      term_valid_c10 <= eligible & prior_valid[LANES-1:0];
      term_valid_c11 <= term_valid_c10;
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  function automatic logic is_pilot(input logic [1:0] lane_kind);
    return (lane_kind == 2'd1) | (lane_kind == 2'd2);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7fff;
    else if (value < -18'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
