// Peak occupancy of the storage arrays, printed at the end of a run
module occupancy_probe;
  int update_peak, decision_peak, output_peak, block_peak, egress_peak;
  int copies_peak [3];
  int buffer_peak [3];

  function automatic int ones(input logic [3:0] bits);
    return bits[0] + bits[1] + bits[2] + bits[3];
  endfunction

  always @(posedge usrx_tb.clk) begin
    int value;
    if (!usrx_tb.dut.rst) begin
      value = 5'(usrx_tb.dut.u_store.u_update_queue.write_pointer - usrx_tb.dut.u_store.u_update_queue.read_pointer)
            + usrx_tb.dut.u_store.u_update_queue.valid;
      if (value > update_peak) update_peak = value;
      value = 3'(usrx_tb.dut.u_store.u_decision_queue.write_pointer - usrx_tb.dut.u_store.u_decision_queue.read_pointer)
            + usrx_tb.dut.u_store.u_decision_queue.valid;
      if (value > decision_peak) decision_peak = value;
      value = 4'(usrx_tb.dut.u_store.u_coef.u_copies.write_pointer - usrx_tb.dut.u_store.u_coef.u_copies.read_pointer);
      if (value > copies_peak[0]) copies_peak[0] = value;
      value = 4'(usrx_tb.dut.u_store.u_hist.u_copies.write_pointer - usrx_tb.dut.u_store.u_hist.u_copies.read_pointer);
      if (value > copies_peak[1]) copies_peak[1] = value;
      value = 4'(usrx_tb.dut.u_store.u_timing.u_copies.write_pointer - usrx_tb.dut.u_store.u_timing.u_copies.read_pointer);
      if (value > copies_peak[2]) copies_peak[2] = value;
      value = ones(usrx_tb.dut.u_store.u_coef.u_buffer.valid);
      if (value > buffer_peak[0]) buffer_peak[0] = value;
      value = ones(usrx_tb.dut.u_store.u_hist.u_buffer.valid);
      if (value > buffer_peak[1]) buffer_peak[1] = value;
      value = ones(usrx_tb.dut.u_store.u_timing.u_buffer.valid);
      if (value > buffer_peak[2]) buffer_peak[2] = value;
      value = (int'(usrx_tb.dut.u_output_buffer.write_entry) - int'(usrx_tb.dut.u_output_buffer.read_entry) + 24) % 24;
      if (value > output_peak) output_peak = value;
      value = int'(usrx_tb.dut.u_ingress.credit_count);
      if (value > block_peak) block_peak = value;
      value = usrx_tb.dut.u_egress.skid_valid + usrx_tb.dut.u_egress.ldpc_valid;
      if (value > egress_peak) egress_peak = value;
    end
  end

  final begin
    $display("PEAK update_queue %0d decision_queue %0d read_copies %0d %0d %0d write_buffers %0d %0d %0d output_buffer %0d credit_count %0d egress %0d",
             update_peak, decision_peak, copies_peak[0], copies_peak[1], copies_peak[2],
             buffer_peak[0], buffer_peak[1], buffer_peak[2], output_peak, block_peak, egress_peak);
  end
endmodule
bind usrx_tb occupancy_probe u_occupancy_probe ();
