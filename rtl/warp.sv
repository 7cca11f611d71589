module warp (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 band_ready,
  input  logic [1:0]           band_top_slot,
  input  logic [1:0]           band_bottom_slot,
  input  logic                 band_parity,
  input  logic                 band_frame_end,
  input  logic                 band_empty,
  output logic                 band_done,

  output logic                 warp_read_valid,
  output logic [7:0]           warp_read_address_even,
  output logic [7:0]           warp_read_address_odd,
  input  logic [31:0]          warp_top_even,
  input  logic [31:0]          warp_top_odd,
  input  logic [31:0]          warp_bottom_even,
  input  logic [31:0]          warp_bottom_odd,

  input  logic [1:0][23:0]     param_warp_u0,
  input  logic [1:0][23:0]     param_warp_ux,
  input  logic [1:0][23:0]     param_warp_uy,
  input  logic [1:0][3:0]      param_warp_fv,
  input  logic [1:0][9:0]      param_screen_width,
  input  logic [1:0][9:0]      param_screen_x0,
  input  logic [1:0][31:0]     param_frame_base,
  input  logic [1:0][31:0]     param_frame_stride,

  output logic                 pixel_valid,
  input  logic                 pixel_ready,
  output logic [31:0]          pixel_data,
  output logic [31:0]          pixel_address,
  output logic                 pixel_row_last,
  output logic                 frame_end
);
endmodule
