// ----------------------------------------------------------------------------
// usrx_store_fifo.sv
// Queue with a registered head and gated entries
// ----------------------------------------------------------------------------

module usrx_store_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  // The pointers wrap by overflow, so DEPTH must be a power of two
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH:0]   write_pointer;
  logic [INDEX_WIDTH:0]   read_pointer;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   stored;
  logic                   full;
  logic [WIDTH-1:0]       entry [DEPTH];

  assign write_index = write_pointer[INDEX_WIDTH-1:0];
  assign read_index  = read_pointer[INDEX_WIDTH-1:0];
  assign stored      = write_pointer != read_pointer;
  assign full        = (write_index == read_index) & (write_pointer[INDEX_WIDTH] != read_pointer[INDEX_WIDTH]);

  // Head refill, straight from the push when nothing is stored
  logic load_head;
  logic take_stored;
  logic take_push;
  logic store_push;

  assign load_head   = ~valid | pop;
  assign take_stored = load_head & stored;
  assign take_push   = load_head & ~stored & push;
  assign store_push  = push & ~take_push;

  // Pointers and head valid
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      valid         <= 1'b0;
    end else begin
      if (store_push)
        write_pointer <= write_pointer + 1'b1;
      if (take_stored)
        read_pointer <= read_pointer + 1'b1;
      if (load_head)
        valid <= stored | push;
    end
  end

  // Head
  logic head_clk;

  usrx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take_stored | take_push | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head <= stored ? entry[read_index] : push_data;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    usrx_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store_push & (write_index == INDEX_WIDTH'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entry[i] = value;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !(store_push & full & !take_stored))
    else $error("usrx_store_fifo overflow");
  assert property (@(posedge clk) disable iff (rst) !(pop & !valid))
    else $error("usrx_store_fifo underflow");

endmodule
