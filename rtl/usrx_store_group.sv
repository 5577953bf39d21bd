// ----------------------------------------------------------------------------
// usrx_store_group.sv
// Working word, write buffer and read copies of one memory group
// ----------------------------------------------------------------------------

module usrx_store_group #(
  parameter  int SRAMS         = 4,
  parameter  int FIELDS        = 4,
  parameter  int FIELD_WIDTH   = 32,
  parameter  int COPIES        = 8,
  parameter  int BUFFERS       = 4,
  parameter  bit MEMORY_OUTPUT = 1'b1,
  localparam int WORD_WIDTH    = FIELDS * FIELD_WIDTH,
  localparam int TAG_WIDTH     = 8 + $clog2(SRAMS)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Decode
  input  logic                          read,
  input  logic [TAG_WIDTH-1:0]          read_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FIELDS-1:0]             read_field,
  /* verilator lint_on UNUSEDSIGNAL */

  // Memory stage
  output logic [FIELD_WIDTH-1:0]        memory_field,

  // SRAM port
  output logic [7:0]                    sram_address,
  output logic [SRAMS-1:0]              sram_enable,
  output logic                          sram_write,
  output logic [WORD_WIDTH-1:0]         sram_write_data,
  input  logic [SRAMS*WORD_WIDTH-1:0]   sram_read_data,

  // Release stage
  input  logic                          release_use,
  input  logic                          release_pop,
  input  logic [TAG_WIDTH-1:0]          release_tag,
  input  logic [FIELDS-1:0]             release_field,

  // Apply stage
  output logic [FIELD_WIDTH-1:0]        accumulated,
  input  logic                          modify,
  input  logic [FIELD_WIDTH-1:0]        result,
  input  logic                          write_back
);

  // The extra bit keeps the shift in range when the tag is the user alone
  function automatic logic [SRAMS-1:0] sram_select(input logic [TAG_WIDTH-1:0] tag);
    for (int i = 0; i < SRAMS; i++)
      sram_select[i] = ({1'b0, tag} >> 8) == (TAG_WIDTH+1)'(i);
  endfunction

  function automatic logic [FIELD_WIDTH-1:0] field_select(input logic [WORD_WIDTH-1:0] word,
                                                          input logic [FIELDS-1:0]     field);
    field_select = '0;
    for (int f = 0; f < FIELDS; f++)
      if (field[f])
        field_select |= word[f*FIELD_WIDTH +: FIELD_WIDTH];
  endfunction

  logic                   buffer_valid;
  logic [TAG_WIDTH-1:0]   buffer_tag;
  logic [WORD_WIDTH-1:0]  buffer_word;
  logic                   buffer_push;
  logic                   drain;
  logic                   forward;
  logic [WORD_WIDTH-1:0]  forward_word;

  logic                   working_valid;
  logic [TAG_WIDTH-1:0]   working_tag;
  logic [WORD_WIDTH-1:0]  working_word;
  logic [FIELD_WIDTH-1:0] held_field;
  logic                   dirty;
  logic                   due;

  logic                   apply_use;
  logic [TAG_WIDTH-1:0]   apply_tag;
  logic                   apply_bypass;
  logic [FIELD_WIDTH-1:0] next_field;

  // SRAM port, reads first
  assign drain           = buffer_valid & ~read;
  assign sram_address    = read ? read_tag[7:0] : buffer_tag[7:0];
  assign sram_enable     = read ? sram_select(read_tag) : ({SRAMS{buffer_valid}} & sram_select(buffer_tag));
  assign sram_write      = drain;
  assign sram_write_data = buffer_word;

  // Memory stage
  logic                  memory_valid;
  logic [TAG_WIDTH-1:0]  memory_tag;
  logic [SRAMS-1:0]      memory_sram;
  logic [WORD_WIDTH-1:0] stored_word;
  logic [WORD_WIDTH-1:0] memory_word;

  always_ff @(posedge clk) begin
    if (rst)
      memory_valid <= 1'b0;
    else
      memory_valid <= read;
  end

  always_ff @(posedge clk)
    memory_tag <= read_tag;

  assign memory_sram = sram_select(memory_tag);

  always_comb begin
    stored_word = '0;
    for (int i = 0; i < SRAMS; i++)
      if (memory_sram[i])
        stored_word |= sram_read_data[i*WORD_WIDTH +: WORD_WIDTH];
  end

  assign memory_word = forward ? forward_word : stored_word;

  // Memory-stage field
  if (MEMORY_OUTPUT) begin : g_memory_field
    logic [FIELDS-1:0] memory_select;
    logic              memory_clk;

    always_ff @(posedge clk)
      memory_select <= read_field;

    usrx_clock_gate u_memory_gate (
      .clk         (clk),
      .enable      (memory_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (memory_clk)
    );

    always_ff @(posedge memory_clk)
      memory_field <= field_select(memory_word, memory_select);
  end else begin : g_memory_unused
    assign memory_field = '0;
  end

  // Write buffer
  usrx_store_write_buffer #(
    .TAG_WIDTH  (TAG_WIDTH),
    .WORD_WIDTH (WORD_WIDTH),
    .DEPTH      (BUFFERS)
  ) u_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (buffer_push),
    .push_tag     (working_tag),
    .push_word    (working_word),
    .drain        (drain),
    .head_valid   (buffer_valid),
    .head_tag     (buffer_tag),
    .head_word    (buffer_word),
    .lookup_tag   (memory_tag),
    .forward      (forward),
    .forward_word (forward_word)
  );

  // Read copies
  logic [WORD_WIDTH-1:0] loaded_word;

  usrx_store_read_copy #(
    .TAG_WIDTH  (TAG_WIDTH),
    .WORD_WIDTH (WORD_WIDTH),
    .DEPTH      (COPIES)
  ) u_copies (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (memory_valid),
    .push_tag   (memory_tag),
    .push_word  (memory_word),
    .pop        (release_pop),
    .head_word  (loaded_word),
    .snoop      (buffer_push),
    .snoop_tag  (working_tag),
    .snoop_word (working_word)
  );

  // Release stage
  // The bypass compares with the tag that the working word will hold after
  // the beat now in the apply stage, and the field is read from the word
  // that beat will start from. When the apply stage holds the same field,
  // its result is not there yet, so the accumulated field takes that result
  // in place of the settled field.
  logic                   bypass;
  logic                   same_field;
  logic [WORD_WIDTH-1:0]  newest_word;
  logic [FIELD_WIDTH-1:0] settled_field;
  logic                   release_clk;

  assign bypass        = (apply_use | working_valid) & ((apply_use ? apply_tag : working_tag) == release_tag);
  assign settled_field = bypass ? field_select(newest_word, release_field) : field_select(loaded_word, release_field);

  usrx_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_use | rst),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      apply_use <= 1'b0;
    else
      apply_use <= release_use;
  end

  always_ff @(posedge release_clk) begin
    apply_tag    <= release_tag;
    apply_bypass <= bypass;
    accumulated  <= same_field ? next_field : settled_field;
  end

  // Apply stage
  // The accumulate loop closes through its own field register, with the
  // field select of the settled value a cycle ahead and off the loop. The
  // held field and the base word take the result and the word it belongs
  // to, so the field write stays out of the loop too.
  logic working_clk;

  assign next_field = modify ? result : accumulated;

  usrx_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (apply_use | rst),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    held_field  <= next_field;
    working_tag <= apply_tag;
  end

  // Working word
  // The newest copy is the base word with the held field laid over it. The
  // write-back, the read-copy snoop and the next settled field all read it
  // there, so none of them waits for the base word.
  if (FIELDS > 1) begin : g_fields
    logic [FIELDS-1:0]     apply_field;
    logic [WORD_WIDTH-1:0] apply_loaded;
    logic [FIELDS-1:0]     held_select;
    logic [WORD_WIDTH-1:0] base_word;

    assign same_field  = apply_use & (apply_tag == release_tag) & (apply_field == release_field);
    assign newest_word = (apply_use & ~apply_bypass) ? apply_loaded : working_word;

    always_ff @(posedge release_clk) begin
      apply_field  <= release_field;
      apply_loaded <= loaded_word;
    end

    always_ff @(posedge working_clk) begin
      held_select <= apply_field;
      base_word   <= apply_bypass ? working_word : apply_loaded;
    end

    always_comb begin
      working_word = base_word;
      for (int f = 0; f < FIELDS; f++)
        if (held_select[f])
          working_word[f*FIELD_WIDTH +: FIELD_WIDTH] = held_field;
    end
  end else begin : g_word
    // The held field is the whole word, so no base word is kept. A release
    // that matches the apply stage always takes its result, so the settled
    // field needs only the working word or the loaded copy.
    assign same_field   = apply_use & (apply_tag == release_tag);
    assign newest_word  = working_word;
    assign working_word = held_field;
  end

  // Write-back and state bits
  assign buffer_push = due & dirty;

  always_ff @(posedge clk) begin
    if (rst) begin
      working_valid <= 1'b0;
      dirty         <= 1'b0;
      due           <= 1'b0;
    end else begin
      working_valid <= working_valid | apply_use;
      dirty         <= (apply_use & modify) | (dirty & ~buffer_push);
      due           <= apply_use & write_back;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !(apply_use & ~apply_bypass & dirty & ~buffer_push))
    else $error("usrx_store_group replaced a dirty working word");

endmodule
