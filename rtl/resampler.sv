module resampler (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 issue_valid,
  input  logic [7:0]           issue_pair,
  input  logic [1:0]           issue_enable,
  input  logic [1:0]           issue_rowpair_slot,
  input  logic [1:0]           issue_line_slot,
  input  logic [9:0]           issue_shift,
  input  logic [3:0]           issue_weight_x,
  input  logic [3:0]           issue_weight_y,
  input  logic                 issue_parity,
  input  logic                 issue_rowpair_last,
  input  logic                 issue_scanline_last,
  input  logic                 issue_frame_end,

  output logic                 bank_even_csb1,
  output logic [7:0]           bank_even_addr1,
  input  logic [31:0]          bank_even_dout1,
  output logic                 bank_odd_csb1,
  output logic [7:0]           bank_odd_addr1,
  input  logic [31:0]          bank_odd_dout1,

  input  logic [2047:0]        occupancy,
  output logic [3:0]           rowpair_release,

  output logic                 sample_valid,
  output logic [7:0]           sample_value0,
  output logic [7:0]           sample_value1,
  output logic [7:0]           sample_pair,
  output logic [1:0]           sample_enable,
  output logic [1:0]           sample_line_slot,
  output logic                 sample_parity,
  output logic                 sample_scanline_last,
  output logic                 sample_frame_end
);
endmodule
