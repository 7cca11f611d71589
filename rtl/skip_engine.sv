module skip_engine #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           rowpair_loaded,
  input  logic [3:0][9:0]      rowpair_shift,
  input  logic [3:0][3:0]      rowpair_weight_x,
  input  logic [3:0][3:0]      rowpair_weight_y,
  input  logic [3:0]           rowpair_scanline_end,
  input  logic [3:0]           rowpair_frame_end,
  input  logic [3:0]           rowpair_parity,
  input  logic [2047:0]        occupancy,

  input  logic                 line_ready,
  input  logic [1:0]           line_slot,
  output logic                 line_take,

  input  logic                 issue_hold,

  input  logic [1:0]           opaque_set,
  input  logic [7:0]           opaque_pair,
  input  logic [1:0]           opaque_slot,

  output logic                 issue_valid,
  output logic [7:0]           issue_pair,
  output logic [1:0]           issue_enable,
  output logic [1:0]           issue_rowpair_slot,
  output logic [1:0]           issue_line_slot,
  output logic [9:0]           issue_shift,
  output logic [3:0]           issue_weight_x,
  output logic [3:0]           issue_weight_y,
  output logic                 issue_parity,
  output logic                 issue_rowpair_last,
  output logic                 issue_scanline_last,
  output logic                 issue_frame_end,

  output logic                 count_fed
);
endmodule
