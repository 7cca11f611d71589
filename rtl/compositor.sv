module compositor #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lookup_valid,
  input  logic [7:0]           lookup_pair,
  input  logic [1:0]           lookup_enable,
  input  logic [1:0]           lookup_line_slot,

  input  logic                 shade_valid,
  input  logic [23:0]          shade_color0,
  input  logic [8:0]           shade_step0,
  input  logic [23:0]          shade_color1,
  input  logic [8:0]           shade_step1,
  input  logic [7:0]           shade_pair,
  input  logic [1:0]           shade_enable,
  input  logic [1:0]           shade_line_slot,
  input  logic                 shade_parity,
  input  logic                 shade_scanline_last,
  input  logic                 shade_frame_end,

  input  logic [1:0][7:0]      param_threshold,

  output logic                 line_read_valid,
  output logic [1:0]           line_read_slot,
  output logic [7:0]           line_read_address,
  input  logic [31:0]          line_read_data_even,
  input  logic [31:0]          line_read_data_odd,

  output logic [1:0]           line_write_enable,
  output logic [1:0]           line_write_slot,
  output logic [7:0]           line_write_address,
  output logic [31:0]          line_write_data_even,
  output logic [31:0]          line_write_data_odd,

  output logic [1:0]           opaque_set,
  output logic [7:0]           opaque_pair,
  output logic [1:0]           opaque_slot,

  output logic                 scanline_done,
  output logic [1:0]           scanline_done_slot,
  output logic                 scanline_done_parity,
  output logic                 scanline_done_frame_end
);
endmodule
