module slice_loader (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [63:0]          s_axis_tdata,
  input  logic [7:0]           s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic [1:0]           s_axis_tuser,

  output logic                 frame_start_request,
  input  logic                 frame_start_grant,
  input  logic                 frame_start_parity,

  output logic                 bank_even_csb,
  output logic                 bank_even_web,
  output logic [3:0]           bank_even_wmask,
  output logic [7:0]           bank_even_addr,
  output logic [31:0]          bank_even_din,
  output logic                 bank_odd_csb,
  output logic                 bank_odd_web,
  output logic [3:0]           bank_odd_wmask,
  output logic [7:0]           bank_odd_addr,
  output logic [31:0]          bank_odd_din,

  output logic [3:0]           rowpair_loaded,
  output logic [3:0][9:0]      rowpair_shift,
  output logic [3:0][3:0]      rowpair_weight_x,
  output logic [3:0][3:0]      rowpair_weight_y,
  output logic [3:0]           rowpair_scanline_end,
  output logic [3:0]           rowpair_frame_end,
  output logic [3:0]           rowpair_parity,
  input  logic [3:0]           rowpair_release,
  output logic [2047:0]        occupancy
);
endmodule
