module classifier (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 sample_valid,
  input  logic [7:0]           sample_value0,
  input  logic [7:0]           sample_value1,
  input  logic [7:0]           sample_pair,
  input  logic [1:0]           sample_enable,
  input  logic [1:0]           sample_line_slot,
  input  logic                 sample_parity,
  input  logic                 sample_scanline_last,
  input  logic                 sample_frame_end,

  input  logic                 table_write_valid,
  input  logic [7:0]           table_write_index,
  input  logic [31:0]          table_write_data,

  output logic                 class_csb0,
  output logic                 class_web0,
  output logic [3:0]           class_wmask0,
  output logic [7:0]           class_addr0,
  output logic [31:0]          class_din0,
  input  logic [31:0]          class_dout0,
  output logic                 class_csb1,
  output logic [7:0]           class_addr1,
  input  logic [31:0]          class_dout1,

  output logic                 lookup_valid,
  output logic [7:0]           lookup_pair,
  output logic [1:0]           lookup_enable,
  output logic [1:0]           lookup_line_slot,

  output logic                 shade_valid,
  output logic [23:0]          shade_color0,
  output logic [8:0]           shade_step0,
  output logic [23:0]          shade_color1,
  output logic [8:0]           shade_step1,
  output logic [7:0]           shade_pair,
  output logic [1:0]           shade_enable,
  output logic [1:0]           shade_line_slot,
  output logic                 shade_parity,
  output logic                 shade_scanline_last,
  output logic                 shade_frame_end
);
endmodule
