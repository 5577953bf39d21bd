// ----------------------------------------------------------------------------
// trace.sv
// Cycle trace of ports and update side
// ----------------------------------------------------------------------------

module port_trace (
  input logic clk, input logic rst_n, input logic fft_ready,
  input logic ldpc_valid, input logic ldpc_cfg, input logic [143:0] ldpc_llr,
  input logic [7:0] ldpc_bits, input logic [3:0] ldpc_chan, input logic [7:0] ldpc_user,
  input logic ldpc_ms_last, input logic ldpc_sym_first, input logic ldpc_frame_first,
  input logic ldpc_hit, input logic [1:0] ldpc_excl, input logic [7:0] scan_out
);
  int fd;
  longint cycle = 0;
  string path;
  initial begin
    if (!$value$plusargs("trace=%s", path)) path = "trace";
    fd = $fopen({path, ".ports"}, "w");
  end
  always @(posedge clk) begin
    cycle++;
    $fwrite(fd, "%0d %b %b %b %b %h %h %h %h %b%b%b%b %h %h\n", cycle, rst_n, fft_ready, ldpc_valid, ldpc_cfg,
            ldpc_llr, ldpc_bits, ldpc_chan, ldpc_user, ldpc_ms_last, ldpc_sym_first, ldpc_frame_first, ldpc_hit,
            ldpc_excl, scan_out);
  end
endmodule

module store_trace (
  input logic clk, input logic rst,
  input logic resp_valid, input logic [4:0] resp_entry, input logic [31:0] resp_data,
  input logic [31:0] mem_coef, input logic [15:0] mem_hist,
  input logic [7:0] coef_address, input logic [3:0] coef_enable, input logic coef_write, input logic [127:0] coef_write_data,
  input logic [7:0] hist_address, input logic [1:0] hist_enable, input logic hist_write, input logic [127:0] hist_write_data,
  input logic [7:0] timing_address, input logic timing_enable, input logic timing_write, input logic [31:0] timing_write_data,
  input logic [31:0] coef_operand, input logic [15:0] hist_operand, input logic [31:0] timing_operand,
  input logic flag, input logic [3:0] flag_channel, input logic release_valid, input logic decision_valid
);
  int fd;
  longint cycle = 0;
  string path;
  initial begin
    if (!$value$plusargs("trace=%s", path)) path = "trace";
    fd = $fopen({path, ".store"}, "w");
  end
  // The response's entry index counts modulo the output-buffer depth, which
  // differs between releases, so it is left out.
  always @(posedge clk) begin
    cycle++;
    $fwrite(fd, "%0d %b %b %h %h %h | %h %h %b %h | %h %h %b %h | %h %b %b %h | %h %h %h | %b %h %b %b\n", cycle, rst,
            resp_valid, resp_data, mem_coef, mem_hist,
            coef_address, coef_enable, coef_write, coef_enable != 0 ? coef_write_data : 128'd0,
            hist_address, hist_enable, hist_write, hist_enable != 0 ? hist_write_data : 128'd0,
            timing_address, timing_enable, timing_write, timing_enable ? timing_write_data : 32'd0,
            coef_operand, hist_operand, timing_operand,
            flag, flag_channel, release_valid, decision_valid);
  end
endmodule

bind usrx port_trace u_port_trace (.*);
bind usrx_store store_trace u_store_trace (.*);
