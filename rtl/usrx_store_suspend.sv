// ----------------------------------------------------------------------------
// usrx_store_suspend.sv
// Suspend flag and hit channel of each user
// ----------------------------------------------------------------------------

module usrx_store_suspend (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       clear,
  input  logic [3:0] clear_channel,

  input  logic       write,
  input  logic [7:0] write_user,
  input  logic       write_flag,
  input  logic [3:0] write_channel,

  input  logic [7:0] read_user,
  output logic       read_flag,
  output logic [3:0] read_channel
);

  logic [255:0] flag;
  logic [3:0]   channel [256];

  assign read_flag    = flag[read_user];
  assign read_channel = channel[read_user];

  // Clock gates, one pair for each 16 users
  logic [15:0] channel_clk;
  logic [15:0] flag_clk;

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic group_write;

    assign group_write = write & (write_user[7:4] == 4'(g));

    usrx_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (group_write | rst),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[g])
    );

    usrx_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (group_write | clear | rst),
      .test_enable (scan_en),
      .gated_clk   (flag_clk[g])
    );
  end

  // A write follows the clear of the same beat, so it wins
  for (genvar u = 0; u < 256; u++) begin : g_user
    logic       selected;
    logic       user_flag;
    logic [3:0] user_channel;

    assign selected = write & (write_user == 8'(u));

    always_ff @(posedge channel_clk[u/16]) begin
      if (rst)
        user_channel <= '0;
      else if (selected)
        user_channel <= write_channel;
    end

    always_ff @(posedge flag_clk[u/16]) begin
      if (rst)
        user_flag <= 1'b0;
      else if (selected)
        user_flag <= write_flag;
      else if (clear && (user_channel == clear_channel))
        user_flag <= 1'b0;
    end

    assign flag[u]    = user_flag;
    assign channel[u] = user_channel;
  end

endmodule
