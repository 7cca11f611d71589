module ring_node #(
  parameter logic [3:0] NODE_ADDRESS = 4'h2
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data,

  input  logic                 frame_start_request,
  output logic                 frame_start_grant,
  output logic                 frame_start_parity,

  output logic [1:0][7:0]      param_threshold,
  output logic [1:0][31:0]     param_frame_base,
  output logic [1:0][31:0]     param_frame_stride,
  output logic [1:0][9:0]      param_screen_width,
  output logic [1:0][9:0]      param_screen_x0,
  output logic [1:0][23:0]     param_warp_u0,
  output logic [1:0][23:0]     param_warp_ux,
  output logic [1:0][23:0]     param_warp_uy,
  output logic [1:0][3:0]      param_warp_fv,

  output logic                 table_write_valid,
  output logic [7:0]           table_write_index,
  output logic [31:0]          table_write_data,
  output logic                 issue_hold,

  input  logic                 frame_done,
  input  logic                 count_fed,
  input  logic                 issue_valid,
  input  logic [1:0]           issue_enable,
  input  logic                 count_b_response,
  input  logic                 count_b_error
);
endmodule
