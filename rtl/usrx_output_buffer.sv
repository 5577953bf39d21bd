// ----------------------------------------------------------------------------
// usrx_output_buffer.sv
// Output entries with decisions and responses
// ----------------------------------------------------------------------------

module usrx_output_buffer #(
  parameter int LANES      = 2,
  parameter int CHAN_BITS  = $clog2(8 * LANES),
  parameter int DEPTH      = 21,
  parameter int ENTRY_BITS = 1 + LANES + 3 + 8 + CHAN_BITS + 4 * LANES + 72 * LANES,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Write, cycle 11
  input  logic                  valid_c11,
  input  logic                  cfg_c11,
  input  logic [CHAN_BITS-1:0]  chan_c11,
  input  logic [7:0]            user_c11,
  input  logic                  ms_last_c11,
  input  logic                  sym_first_c11,
  input  logic                  frame_first_c11,
  input  logic                  hit_c11,
  input  logic [72*LANES-1:0]   llr_c11,
  input  logic [4*LANES-1:0]    bits_c11,
  input  logic [LANES-1:0]      excl_c11,
  input  logic [37:0]           packet_c11,
  output logic [INDEX_BITS-1:0] write_entry,

  // Responses of the update side
  input  logic                  resp_valid,
  input  logic [INDEX_BITS-1:0] resp_entry,
  input  logic [31:0]           resp_data,

  // Oldest entry
  input  logic                  pop,
  output logic                  head_ready,
  output logic                  head_hit,
  output logic [ENTRY_BITS-1:0] head
);

  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  // ==========================================================================
  // Write data
  // ==========================================================================
  // Entry layout: cfg, excl, frame_first, sym_first, ms_last, user, chan,
  // bits, llr. A response fills llr[37:0] (data, target, write, error).
  logic                  local_answer;
  logic [72*LANES-1:0]   llr_written;
  logic [ENTRY_BITS-1:0] written;

  assign local_answer = (packet_c11[35:32] < 4'd2) | (packet_c11[35:32] > 4'd5);

  always_comb begin
    llr_written = llr_c11;
    if (cfg_c11)
      llr_written[37:0] = packet_c11;
  end

  assign written = {cfg_c11,
                    excl_c11,
                    frame_first_c11,
                    sym_first_c11,
                    ms_last_c11,
                    user_c11,
                    chan_c11,
                    bits_c11,
                    llr_written};

  // ==========================================================================
  // Pointers
  // ==========================================================================
  logic [INDEX_BITS-1:0] read_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= '0;
      read_entry  <= '0;
    end else begin
      if (valid_c11)
        write_entry <= (write_entry == LAST) ? '0 : write_entry + 1'b1;
      if (pop)
        read_entry <= (read_entry == LAST) ? '0 : read_entry + 1'b1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  // The last beat of a minislot decides every entry still pending before it
  logic        decide;
  logic [31:0] low  [DEPTH];
  logic [ENTRY_BITS-33:0] high [DEPTH];
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] pending;

  assign decide = valid_c11 & ~cfg_c11 & ms_last_c11;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write_here;
    logic answer_here;
    logic pop_here;
    logic low_clk;
    logic high_clk;

    assign write_here  = valid_c11 & (write_entry == INDEX_BITS'(e));
    assign answer_here = resp_valid & (resp_entry == INDEX_BITS'(e));
    assign pop_here    = pop & (read_entry == INDEX_BITS'(e));

    usrx_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write_here | answer_here | rst),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    usrx_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write_here | rst),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [31:0]            low_held;
    logic [ENTRY_BITS-33:0] high_held;

    always_ff @(posedge low_clk) begin
      low_held <= answer_here ? resp_data : written[31:0];
    end

    always_ff @(posedge high_clk) begin
      high_held <= written[ENTRY_BITS-1:32];
    end

    assign low[e]  = low_held;
    assign high[e] = high_held;

    always_ff @(posedge clk) begin
      if (rst) begin
        ready[e]   <= 1'b0;
        pending[e] <= 1'b0;
      end else if (write_here) begin
        ready[e]   <= cfg_c11 ? local_answer : ms_last_c11;
        pending[e] <= ~cfg_c11 & ~ms_last_c11;
      end else if (pop_here) begin
        ready[e] <= 1'b0;
      end else if (answer_here) begin
        ready[e] <= 1'b1;
      end else if (decide & pending[e]) begin
        ready[e]   <= 1'b1;
        pending[e] <= 1'b0;
      end
    end

    // The hit flag has no reset. It is read only through a ready entry, and
    // an entry becomes ready only after its first write, which sets the flag.
    always_ff @(posedge clk) begin
      if (write_here)
        hit[e] <= ~cfg_c11 & hit_c11;
      else if (~pop_here & ~answer_here & decide & pending[e])
        hit[e] <= hit_c11;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  // A hit minislot leaves with every LLR erased
  logic [ENTRY_BITS-1:0] stored;

  assign stored     = {high[read_entry], low[read_entry]};
  assign head_ready = ready[read_entry];
  assign head_hit   = hit[read_entry];

  always_comb begin
    head = stored;
    if (head_hit)
      head[72*LANES-1:0] = '0;
  end

  // Checks
  logic [INDEX_BITS:0] occupancy;

  always_ff @(posedge clk) begin
    if (rst)
      occupancy <= '0;
    else
      occupancy <= occupancy + (INDEX_BITS+1)'(valid_c11) - (INDEX_BITS+1)'(pop);
  end

  assert property (@(posedge clk) disable iff (rst) !(valid_c11 & !pop & (occupancy == (INDEX_BITS+1)'(DEPTH))))
    else $error("usrx_output_buffer overflow");
  assert property (@(posedge clk) disable iff (rst) !(pop & (occupancy == '0)))
    else $error("usrx_output_buffer underflow");

endmodule
