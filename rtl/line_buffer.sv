module line_buffer (
  input  logic                 clk,
  input  logic                 rst_n,

  output logic [5:0]           line_csb0,
  output logic [5:0]           line_web0,
  output logic [5:0][3:0]      line_wmask0,
  output logic [5:0][7:0]      line_addr0,
  output logic [5:0][31:0]     line_din0,
  output logic [5:0]           line_csb1,
  output logic [5:0][7:0]      line_addr1,
  input  logic [5:0][31:0]     line_dout1,

  output logic                 line_ready,
  output logic [1:0]           line_slot,
  input  logic                 line_take,

  input  logic                 line_read_valid,
  input  logic [1:0]           line_read_slot,
  input  logic [7:0]           line_read_address,
  output logic [31:0]          line_read_data_even,
  output logic [31:0]          line_read_data_odd,

  input  logic [1:0]           line_write_enable,
  input  logic [1:0]           line_write_slot,
  input  logic [7:0]           line_write_address,
  input  logic [31:0]          line_write_data_even,
  input  logic [31:0]          line_write_data_odd,

  input  logic                 scanline_done,
  input  logic [1:0]           scanline_done_slot,
  input  logic                 scanline_done_parity,
  input  logic                 scanline_done_frame_end,

  output logic                 band_ready,
  output logic [1:0]           band_top_slot,
  output logic [1:0]           band_bottom_slot,
  output logic                 band_parity,
  output logic                 band_frame_end,
  output logic                 band_empty,
  input  logic                 band_done,

  input  logic                 warp_read_valid,
  input  logic [7:0]           warp_read_address_even,
  input  logic [7:0]           warp_read_address_odd,
  output logic [31:0]          warp_top_even,
  output logic [31:0]          warp_top_odd,
  output logic [31:0]          warp_bottom_even,
  output logic [31:0]          warp_bottom_odd
);
endmodule
