// ----------------------------------------------------------------------------
// scan_tb.sv
// Scan shift of every chain through the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  // Every chain sees more checked bits than it has flops.
  localparam int CYCLES = 2 * LONGEST + 64;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         fft_ready;
  logic         ldpc_valid;
  logic         ldpc_cfg;
  logic [143:0] ldpc_llr;
  logic [7:0]   ldpc_bits;
  logic [3:0]   ldpc_chan;
  logic [7:0]   ldpc_user;
  logic         ldpc_ms_last;
  logic         ldpc_sym_first;
  logic         ldpc_frame_first;
  logic         ldpc_hit;
  logic [1:0]   ldpc_excl;

  usrx dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fft_valid        (1'b0),
    .fft_ready        (fft_ready),
    .fft_cfg          (1'b0),
    .fft_i            (32'd0),
    .fft_q            (32'd0),
    .fft_kind         (4'd0),
    .fft_bits         (8'd0),
    .fft_chan         (4'd0),
    .fft_user         (8'd0),
    .fft_band         (4'd0),
    .fft_ms_first     (1'b0),
    .fft_ms_last      (1'b0),
    .fft_sym_first    (1'b0),
    .fft_frame_first  (1'b0),
    .ldpc_valid       (ldpc_valid),
    .ldpc_ready       (1'b1),
    .ldpc_cfg         (ldpc_cfg),
    .ldpc_llr         (ldpc_llr),
    .ldpc_bits        (ldpc_bits),
    .ldpc_chan        (ldpc_chan),
    .ldpc_user        (ldpc_user),
    .ldpc_ms_last     (ldpc_ms_last),
    .ldpc_sym_first   (ldpc_sym_first),
    .ldpc_frame_first (ldpc_frame_first),
    .ldpc_hit         (ldpc_hit),
    .ldpc_excl        (ldpc_excl),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Pattern source
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic string polarity(input int chain);
    return chain_invert(chain) ? "inverting    " : "non-inverting";
  endfunction

  logic [31:0] state   [CHAINS];
  logic        pattern [CHAINS][CYCLES];
  int          errors  [CHAINS];
  int          first   [CHAINS];

  // Shift
  // Every flop resets synchronously through D, which scan_en deselects, so
  // rst_n stays released. scan_mode also takes the reset synchronizer out
  // of the reset path while its flops shift.
  initial begin
    int failures;
    logic expected;

    clk       = 1'b0;
    rst_n     = 1'b1;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = 8'd0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]  = 32'h9e3779b9 ^ (chain * 32'h01000193);
      errors[chain] = 0;
      first[chain]  = -1;
    end

    // A bit driven before the rising edge of cycle n is seen at scan_out
    // before the rising edge of cycle n plus the chain length.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          expected = pattern[chain][cycle - chain_length(chain)] ^ chain_invert(chain);
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first[chain] = cycle;
            errors[chain]++;
          end
        end
        state[chain]          = xorshift(state[chain]);
        pattern[chain][cycle] = state[chain][31];
        scan_in[chain]        = pattern[chain][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // Summary
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("chain %0d  length %4d  %s  PASS  %0d bits",
                 chain, chain_length(chain), polarity(chain), CYCLES - chain_length(chain));
      else begin
        failures++;
        $display("chain %0d  length %4d  %s  FAIL  %0d of %0d bits wrong, first in cycle %0d",
                 chain, chain_length(chain), polarity(chain),
                 errors[chain], CYCLES - chain_length(chain), first[chain]);
      end
    end
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
