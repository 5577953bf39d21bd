// ----------------------------------------------------------------------------
// usrx_ingress.sv
// Input register, run detection, credit and fft_ready
// ----------------------------------------------------------------------------

module usrx_ingress #(
  parameter int LANES        = 2,
  parameter int CHAN_BITS    = $clog2(8 * LANES),
  parameter int CREDIT_LIMIT = 22
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_early,
  input  logic                   scan_en,

  // FFT port
  input  logic                   fft_valid,
  output logic                   fft_ready,
  input  logic                   fft_cfg,
  input  logic [16*LANES-1:0]    fft_i,
  input  logic [16*LANES-1:0]    fft_q,
  input  logic [2*LANES-1:0]     fft_kind,
  input  logic [4*LANES-1:0]     fft_bits,
  input  logic [CHAN_BITS-1:0]   fft_chan,
  input  logic [7:0]             fft_user,
  input  logic [3:0]             fft_band,
  input  logic                   fft_ms_first,
  input  logic                   fft_ms_last,
  input  logic                   fft_sym_first,
  input  logic                   fft_frame_first,

  // LDPC handshake seen by the credit count
  input  logic                   ldpc_valid,
  input  logic                   ldpc_ready,

  // Decode stage
  output logic                   valid_c1,
  output logic                   cfg_c1,
  output logic [16*LANES-1:0]    i_c1,
  output logic [16*LANES-1:0]    q_c1,
  output logic [2*LANES-1:0]     kind_c1,
  output logic [4*LANES-1:0]     bits_c1,
  output logic [CHAN_BITS-1:0]   chan_c1,
  output logic [7:0]             user_c1,
  output logic [3:0]             band_c1,
  output logic                   ms_first_c1,
  output logic                   ms_last_c1,
  output logic                   sym_first_c1,
  output logic                   frame_first_c1,
  output logic                   run_start_c1,
  output logic                   timing_run_start_c1
);

  localparam int COUNT_BITS = $clog2(CREDIT_LIMIT + 3);
  localparam logic [COUNT_BITS-1:0] LIMIT = COUNT_BITS'(CREDIT_LIMIT);

  // ==========================================================================
  // Input register
  // ==========================================================================
  // Every port bit goes straight to a flop on the ungated clock, to keep the
  // port registers at the mean clock arrival. The beat is qualified one cycle
  // later with the fft_ready that was offered with it.
  logic offered_c1;
  logic ready_c1;

  always_ff @(posedge clk) begin
    offered_c1     <= fft_valid;
    cfg_c1         <= fft_cfg;
    i_c1           <= fft_i;
    q_c1           <= fft_q;
    kind_c1        <= fft_kind;
    bits_c1        <= fft_bits;
    chan_c1        <= fft_chan;
    user_c1        <= fft_user;
    band_c1        <= fft_band;
    ms_first_c1    <= fft_ms_first;
    ms_last_c1     <= fft_ms_last;
    sym_first_c1   <= fft_sym_first;
    frame_first_c1 <= fft_frame_first;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_c1 <= 1'b0;
    else
      ready_c1 <= fft_ready;
  end

  assign valid_c1 = offered_c1 & ready_c1;

  // ==========================================================================
  // Run detection
  // ==========================================================================
  logic       tag_valid;
  logic [7:0] tag_user;
  logic [3:0] tag_band;
  logic       tag_clk;
  logic       sample_c1;
  logic       new_user;

  assign sample_c1 = valid_c1 & ~cfg_c1;
  assign new_user  = ~tag_valid | sym_first_c1 | (user_c1 != tag_user);

  assign timing_run_start_c1 = sample_c1 & new_user;
  assign run_start_c1        = sample_c1 & (new_user | (band_c1 != tag_band));

  usrx_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (valid_c1 | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_user <= user_c1;
    tag_band <= band_c1;
  end

  // A configuration beat ends the run, so the next sample beat reads afresh
  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= 1'b0;
    else if (valid_c1)
      tag_valid <= ~cfg_c1;
  end

  // ==========================================================================
  // Spacing guard
  // ==========================================================================
  // Groups 0 to 2 are the COEF, HIST and TIMING targets. A distance of 8
  // means that no access of the group lies within the last 8 beats. The guard
  // sees the beat in Decode, so one more beat can enter before fft_ready falls.
  logic [2:0] group_access;
  logic [3:0] distance [3];
  logic [2:0] group_close;
  logic       violation;
  logic [3:0] guard;
  logic [3:0] guard_next;

  for (genvar g = 0; g < 3; g++) begin : g_group
    assign group_access[g] = cfg_c1 & (i_c1[19:16] == 4'(g + 2));
    assign group_close[g]  = (distance[g] != 4'd8);

    always_ff @(posedge clk) begin
      if (rst)
        distance[g] <= 4'd8;
      else if (valid_c1 & group_access[g])
        distance[g] <= 4'd1;
      else if (valid_c1 & group_close[g])
        distance[g] <= distance[g] + 4'd1;
    end
  end

  assign violation  = valid_c1 & |(group_access & group_close);
  assign guard_next = violation ? 4'd8 : guard - {3'd0, guard != 4'd0};

  always_ff @(posedge clk) begin
    if (rst)
      guard <= 4'd0;
    else
      guard <= guard_next;
  end

  // ==========================================================================
  // Credit and fft_ready
  // ==========================================================================
  // The count holds the beats known to be in the block. A beat taken at this
  // edge is known only a cycle later, so the limit is checked as if every
  // cycle with fft_ready high took one. That is at most one beat too strict,
  // and only when the FFT is idle near the limit.
  logic [COUNT_BITS-1:0] credit_count;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_sent;
  logic [COUNT_BITS-1:0] claim_kept;
  logic [COUNT_BITS-1:0] claim_sent;
  logic                  open_next;

  assign count_kept = credit_count + COUNT_BITS'(valid_c1);
  assign count_sent = count_kept - COUNT_BITS'(ldpc_valid);
  assign claim_kept = count_kept + COUNT_BITS'(fft_ready);
  assign claim_sent = count_sent + COUNT_BITS'(fft_ready);
  assign open_next  = ~rst & ~rst_early & (guard_next == 4'd0);

  // ldpc_ready only selects between two finished results, so it reaches
  // these flops through one gate level.
  logic [COUNT_BITS:0] state_sent;
  logic [COUNT_BITS:0] state_kept;
  logic [COUNT_BITS:0] state_next;

  assign state_sent = {open_next & (claim_sent <= LIMIT), rst ? '0 : count_sent};
  assign state_kept = {open_next & (claim_kept <= LIMIT), rst ? '0 : count_kept};

  usrx_port_select #(
    .WIDTH (COUNT_BITS + 1)
  ) u_ready_select (
    .select_high (ldpc_ready),
    .select_low  (~ldpc_ready),
    .high        (state_sent),
    .low         (state_kept),
    .out         (state_next)
  );

  always_ff @(posedge clk) begin
    {fft_ready, credit_count} <= state_next;
  end

endmodule
