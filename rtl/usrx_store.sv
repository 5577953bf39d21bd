// ----------------------------------------------------------------------------
// usrx_store.sv
// Update side: queues, memory groups and responses
// ----------------------------------------------------------------------------

module usrx_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         dec_valid,
  input  logic         dec_cfg,
  input  logic [3:0]   dec_target,
  input  logic [7:0]   dec_user,
  input  logic [3:0]   dec_band,
  input  logic         dec_run_start,
  input  logic         dec_timing_run_start,

  output logic [31:0]  mem_coef,
  output logic [15:0]  mem_hist,

  input  logic         upd_valid,
  input  logic         upd_cfg,
  input  logic [3:0]   upd_chan,
  input  logic [7:0]   upd_user,
  input  logic [3:0]   upd_band,
  input  logic         upd_run_start,
  input  logic         upd_timing_run_start,
  input  logic         upd_ms_last,
  input  logic         upd_frame_first,
  input  logic [1:0]   upd_inc_valid,
  input  logic [31:0]  upd_inc_i,
  input  logic [31:0]  upd_inc_q,
  input  logic [1:0]   upd_term_valid,
  input  logic [37:0]  upd_term,
  input  logic         upd_hit,
  input  logic [19:0]  upd_sum,
  input  logic         upd_coef_en,
  input  logic         upd_timing_en,
  input  logic         upd_hist_en,
  input  logic [2:0]   upd_hist_weight,
  input  logic [3:0]   upd_target,
  input  logic         upd_write,
  input  logic [31:0]  upd_wdata,
  input  logic [4:0]   upd_entry,

  output logic         resp_valid,
  output logic [4:0]   resp_entry,
  output logic [31:0]  resp_data
);

  localparam logic [3:0] TARGET_COEF    = 4'd2;
  localparam logic [3:0] TARGET_HIST    = 4'd3;
  localparam logic [3:0] TARGET_TIMING  = 4'd4;
  localparam logic [3:0] TARGET_SUSPEND = 4'd5;

  // Sample beats carry increment and term sums in the payload, configuration
  // beats carry {entry, write, target, data} in its low 42 bits.
  typedef struct packed {
    logic        cfg;
    logic [3:0]  channel;
    logic [7:0]  user;
    logic [3:0]  band;
    logic        run_start;
    logic        timing_run_start;
    logic        ms_last;
    logic        frame_first;
    logic        coef_active;
    logic        timing_active;
    logic [53:0] payload;
  } beat_t;

  typedef struct packed {
    logic        hit;
    logic        history;
    logic [16:0] history_target;
    logic [2:0]  weight;
  } decision_t;

  function automatic logic [16:0] lane_increment(input logic valid, input logic [15:0] value);
    lane_increment = valid ? {value[15], value} : '0;
  endfunction

  function automatic logic [19:0] lane_term(input logic valid, input logic [18:0] value);
    lane_term = valid ? {value[18], value} : '0;
  endfunction

  // ---------------------------------------------------------------------------
  // SRAM reads at Decode
  // ---------------------------------------------------------------------------

  logic coef_read;
  logic hist_read;
  logic timing_read;

  assign coef_read   = dec_valid & (dec_run_start | (dec_cfg & (dec_target == TARGET_COEF)));
  assign hist_read   = dec_valid & (dec_run_start | (dec_cfg & (dec_target == TARGET_HIST)));
  assign timing_read = dec_valid & (dec_timing_run_start | (dec_cfg & (dec_target == TARGET_TIMING)));

  // ---------------------------------------------------------------------------
  // Update and decision queues
  // ---------------------------------------------------------------------------

  beat_t       incoming;
  logic [16:0] increment_i;
  logic [16:0] increment_q;
  logic [19:0] term;

  assign increment_i = lane_increment(upd_inc_valid[0], upd_inc_i[15:0]) + lane_increment(upd_inc_valid[1], upd_inc_i[31:16]);
  assign increment_q = lane_increment(upd_inc_valid[0], upd_inc_q[15:0]) + lane_increment(upd_inc_valid[1], upd_inc_q[31:16]);
  assign term        = lane_term(upd_term_valid[0], upd_term[18:0]) + lane_term(upd_term_valid[1], upd_term[37:19]);

  always_comb begin
    incoming.cfg              = upd_cfg;
    incoming.channel          = upd_chan;
    incoming.user             = upd_user;
    incoming.band             = upd_band;
    incoming.run_start        = upd_run_start;
    incoming.timing_run_start = upd_timing_run_start;
    incoming.ms_last          = upd_ms_last;
    incoming.frame_first      = upd_frame_first;
    incoming.coef_active      = upd_coef_en & (|upd_inc_valid);
    incoming.timing_active    = upd_timing_en & (|upd_term_valid);
    if (upd_cfg)
      incoming.payload = {12'b0, upd_entry, upd_write, upd_target, upd_wdata};
    else
      incoming.payload = {term, increment_q, increment_i};
  end

  decision_t   decision_in;
  logic [15:0] sum_limited;

  assign sum_limited = (|upd_sum[19:16]) ? 16'hFFFF : upd_sum[15:0];

  always_comb begin
    decision_in.hit            = upd_hit;
    decision_in.history        = upd_hist_en & ~upd_hit;
    decision_in.history_target = {1'b0, sum_limited} + (17'd1 << (upd_hist_weight - 3'd1));
    decision_in.weight         = upd_hist_weight;
  end

  beat_t     head;
  logic      head_valid;
  decision_t decision;
  logic      decision_valid;
  logic      release_valid;
  logic      decision_pop;

  usrx_store_fifo #(
    .WIDTH ($bits(beat_t)),
    .DEPTH (8)
  ) u_update_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (upd_valid),
    .push_data (incoming),
    .pop       (release_valid),
    .valid     (head_valid),
    .head      (head)
  );

  usrx_store_fifo #(
    .WIDTH ($bits(decision_t)),
    .DEPTH (2)
  ) u_decision_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (upd_valid & upd_ms_last & ~upd_cfg),
    .push_data (decision_in),
    .pop       (decision_pop),
    .valid     (decision_valid),
    .head      (decision)
  );

  // ---------------------------------------------------------------------------
  // Release stage
  // ---------------------------------------------------------------------------

  logic        release_sample;
  logic        release_access;
  logic [3:0]  head_target;
  logic        head_write;

  assign head_target    = head.payload[35:32];
  assign head_write     = head.payload[36];

  assign release_valid  = head_valid & (head.cfg | decision_valid);
  assign release_sample = release_valid & ~head.cfg;
  assign release_access = release_valid & head.cfg;
  assign decision_pop   = release_sample & head.ms_last;

  // Group use and read-copy pop
  logic coef_use;
  logic coef_pop;
  logic hist_use;
  logic hist_pop;
  logic timing_use;
  logic timing_pop;

  assign coef_use   = release_sample | (release_access & (head_target == TARGET_COEF));
  assign coef_pop   = (release_sample & head.run_start) | (release_access & (head_target == TARGET_COEF));
  assign hist_use   = release_sample | (release_access & (head_target == TARGET_HIST));
  assign hist_pop   = (release_sample & head.run_start) | (release_access & (head_target == TARGET_HIST));
  assign timing_use = release_sample | (release_access & (head_target == TARGET_TIMING));
  assign timing_pop = (release_sample & head.timing_run_start) | (release_access & (head_target == TARGET_TIMING));

  // Suspend flags
  logic       flag;
  logic [3:0] flag_channel;

  usrx_store_suspend u_suspend (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (release_sample & head.frame_first),
    .clear_channel (head.channel),
    .write         ((decision_pop & decision.hit) | (release_access & (head_target == TARGET_SUSPEND) & head_write)),
    .write_user    (head.user),
    .write_flag    (head.cfg ? head.payload[0] : 1'b1),
    .write_channel (head.cfg ? head.payload[7:4] : head.channel),
    .read_user     (head.user),
    .read_flag     (flag),
    .read_channel  (flag_channel)
  );

  // Stage registers
  logic        apply_respond;
  logic        apply_cfg;
  logic [3:0]  apply_channel;
  logic        apply_ms_last;
  logic        apply_frame_first;
  logic        apply_coef_active;
  logic        apply_timing_active;
  logic [53:0] apply_payload;
  logic        apply_hit;
  logic        apply_history;
  logic [16:0] apply_history_target;
  logic [7:1]  apply_weight;
  logic        apply_flag;
  logic [3:0]  apply_flag_channel;
  logic        apply_clk;

  always_ff @(posedge clk) begin
    if (rst)
      apply_respond <= 1'b0;
    else
      apply_respond <= release_access & (head_target >= TARGET_COEF) & (head_target <= TARGET_SUSPEND);
  end

  usrx_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (release_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    apply_cfg            <= head.cfg;
    apply_channel        <= head.channel;
    apply_ms_last        <= head.ms_last;
    apply_frame_first    <= head.frame_first;
    apply_coef_active    <= head.coef_active;
    apply_timing_active  <= head.timing_active;
    apply_payload        <= head.payload;
    apply_hit            <= decision.hit;
    apply_history        <= decision.history;
    apply_history_target <= decision.history_target;
    apply_weight         <= 7'((8'b1 << decision.weight) >> 1);
    apply_flag           <= flag;
    apply_flag_channel   <= flag_channel;
  end

  // ---------------------------------------------------------------------------
  // Apply stage
  // ---------------------------------------------------------------------------

  logic [3:0]  apply_target;
  logic        apply_write;
  logic [31:0] apply_data;
  logic [16:0] apply_increment_i;
  logic [16:0] apply_increment_q;
  logic [19:0] apply_term;
  logic        suspended;
  logic        clean;
  logic        write_back;

  assign apply_target      = apply_payload[35:32];
  assign apply_write       = apply_payload[36];
  assign apply_data        = apply_payload[31:0];
  assign apply_increment_i = apply_payload[16:0];
  assign apply_increment_q = apply_payload[33:17];
  assign apply_term        = apply_payload[53:34];

  // A frame start clears the flag before this beat's own update
  assign suspended  = apply_flag & ~(apply_frame_first & (apply_flag_channel == apply_channel));
  assign clean      = ~apply_hit & ~suspended;
  assign write_back = apply_cfg | apply_ms_last;

  // Coefficient accumulate
  logic [31:0] coef_operand;
  logic [31:0] coef_sum;
  logic [31:0] coef_result;
  logic        coef_modify;

  usrx_store_add #(
    .PARTS (2),
    .WIDTH (16),
    .STEP  (17)
  ) u_coef_add (
    .value (coef_operand),
    .step  ({apply_increment_q, apply_increment_i}),
    .sum   (coef_sum)
  );

  assign coef_result = apply_cfg ? apply_data : coef_sum;
  assign coef_modify = apply_cfg ? apply_write : (apply_coef_active & clean);

  // History update
  // H + ((A - H) >>> k) is formed as (A + H * (2^k - 1)) >> k, which has the
  // same value and a single carry chain. The weight k is held one-hot, so
  // each shift is one AND-OR level. The channel register turns a weight of
  // 0 into 1, so only 1 to 7 have a place.
  logic [15:0] hist_operand;
  logic [15:0] hist_result;
  logic        hist_modify;
  logic [23:0] history_scaled;
  logic [23:0] history_sum;
  logic [15:0] history_next;

  always_comb begin
    history_scaled = '0;
    for (int k = 1; k < 8; k++)
      if (apply_weight[k])
        history_scaled |= {8'b0, hist_operand} << k;
  end

  assign history_sum = {7'b0, apply_history_target} + history_scaled - {8'b0, hist_operand};

  always_comb begin
    history_next = '0;
    for (int k = 1; k < 8; k++)
      if (apply_weight[k])
        history_next |= 16'(history_sum >> k);
  end

  assign hist_result = apply_cfg ? apply_data[15:0] : history_next;
  assign hist_modify = apply_cfg ? apply_write : (apply_ms_last & apply_history);

  // Timing accumulate
  logic [31:0] timing_operand;
  logic [31:0] timing_sum;
  logic [31:0] timing_result;
  logic        timing_modify;

  usrx_store_add #(
    .PARTS (1),
    .WIDTH (32),
    .STEP  (20)
  ) u_timing_add (
    .value (timing_operand),
    .step  (apply_term),
    .sum   (timing_sum)
  );

  assign timing_result = apply_cfg ? apply_data : timing_sum;
  assign timing_modify = apply_cfg ? apply_write : (apply_timing_active & clean);

  // ---------------------------------------------------------------------------
  // Memory groups and SRAMs
  // ---------------------------------------------------------------------------

  logic [7:0]   coef_address;
  logic [3:0]   coef_enable;
  logic         coef_write;
  logic [127:0] coef_write_data;
  logic [511:0] coef_read_data;

  usrx_store_group #(
    .SRAMS       (4),
    .FIELDS      (4),
    .FIELD_WIDTH (32)
  ) u_coef (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read            (coef_read),
    .read_tag        ({dec_band[3:2], dec_user}),
    .read_field      (4'b1 << dec_band[1:0]),
    .memory_field    (mem_coef),
    .sram_address    (coef_address),
    .sram_enable     (coef_enable),
    .sram_write      (coef_write),
    .sram_write_data (coef_write_data),
    .sram_read_data  (coef_read_data),
    .release_use     (coef_use),
    .release_pop     (coef_pop),
    .release_tag     ({head.band[3:2], head.user}),
    .release_field   (4'b1 << head.band[1:0]),
    .accumulated     (coef_operand),
    .modify          (coef_modify),
    .result          (coef_result),
    .write_back      (write_back)
  );

  usrx_sram_256x128 coef0 (
    .clk        (clk),
    .enable     (coef_enable[0]),
    .write      (coef_write),
    .address    (coef_address),
    .write_data (coef_write_data),
    .read_data  (coef_read_data[127:0])
  );

  usrx_sram_256x128 coef1 (
    .clk        (clk),
    .enable     (coef_enable[1]),
    .write      (coef_write),
    .address    (coef_address),
    .write_data (coef_write_data),
    .read_data  (coef_read_data[255:128])
  );

  usrx_sram_256x128 coef2 (
    .clk        (clk),
    .enable     (coef_enable[2]),
    .write      (coef_write),
    .address    (coef_address),
    .write_data (coef_write_data),
    .read_data  (coef_read_data[383:256])
  );

  usrx_sram_256x128 coef3 (
    .clk        (clk),
    .enable     (coef_enable[3]),
    .write      (coef_write),
    .address    (coef_address),
    .write_data (coef_write_data),
    .read_data  (coef_read_data[511:384])
  );

  logic [7:0]   hist_address;
  logic [1:0]   hist_enable;
  logic         hist_write;
  logic [127:0] hist_write_data;
  logic [255:0] hist_read_data;

  usrx_store_group #(
    .SRAMS       (2),
    .FIELDS      (8),
    .FIELD_WIDTH (16)
  ) u_hist (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read            (hist_read),
    .read_tag        ({dec_band[3], dec_user}),
    .read_field      (8'b1 << dec_band[2:0]),
    .memory_field    (mem_hist),
    .sram_address    (hist_address),
    .sram_enable     (hist_enable),
    .sram_write      (hist_write),
    .sram_write_data (hist_write_data),
    .sram_read_data  (hist_read_data),
    .release_use     (hist_use),
    .release_pop     (hist_pop),
    .release_tag     ({head.band[3], head.user}),
    .release_field   (8'b1 << head.band[2:0]),
    .accumulated     (hist_operand),
    .modify          (hist_modify),
    .result          (hist_result),
    .write_back      (write_back)
  );

  usrx_sram_256x128 hist0 (
    .clk        (clk),
    .enable     (hist_enable[0]),
    .write      (hist_write),
    .address    (hist_address),
    .write_data (hist_write_data),
    .read_data  (hist_read_data[127:0])
  );

  usrx_sram_256x128 hist1 (
    .clk        (clk),
    .enable     (hist_enable[1]),
    .write      (hist_write),
    .address    (hist_address),
    .write_data (hist_write_data),
    .read_data  (hist_read_data[255:128])
  );

  logic [7:0]  timing_address;
  logic        timing_enable;
  logic        timing_write;
  logic [31:0] timing_write_data;
  logic [31:0] timing_read_data;

  usrx_store_group #(
    .SRAMS         (1),
    .FIELDS        (1),
    .FIELD_WIDTH   (32),
    .MEMORY_OUTPUT (1'b0)
  ) u_timing (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read            (timing_read),
    .read_tag        (dec_user),
    .read_field      (1'b1),
    // The pipeline never reads T, so the field register is not built
    /* verilator lint_off PINCONNECTEMPTY */
    .memory_field    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .sram_address    (timing_address),
    .sram_enable     (timing_enable),
    .sram_write      (timing_write),
    .sram_write_data (timing_write_data),
    .sram_read_data  (timing_read_data),
    .release_use     (timing_use),
    .release_pop     (timing_pop),
    .release_tag     (head.user),
    .release_field   (1'b1),
    .accumulated     (timing_operand),
    .modify          (timing_modify),
    .result          (timing_result),
    .write_back      (write_back)
  );

  usrx_sram_256x32 timing (
    .clk        (clk),
    .enable     (timing_enable),
    .write      (timing_write),
    .address    (timing_address),
    .write_data (timing_write_data),
    .read_data  (timing_read_data)
  );

  // ---------------------------------------------------------------------------
  // Responses of targets 2 to 5
  // ---------------------------------------------------------------------------

  assign resp_valid = apply_respond;
  assign resp_entry = apply_payload[41:37];

  // A write echoes its write data as received
  always_comb begin
    case (apply_target)
      TARGET_COEF:   resp_data = coef_operand;
      TARGET_HIST:   resp_data = {16'b0, hist_operand};
      TARGET_TIMING: resp_data = timing_operand;
      default:       resp_data = {24'b0, apply_flag_channel, 3'b0, apply_flag};
    endcase
    if (apply_write)
      resp_data = apply_data;
  end

endmodule
