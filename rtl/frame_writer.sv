module frame_writer (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 pixel_valid,
  output logic                 pixel_ready,
  input  logic [31:0]          pixel_data,
  input  logic [31:0]          pixel_address,
  input  logic                 pixel_row_last,
  input  logic                 frame_end,

  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [31:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  output logic [63:0]          m_axi_wdata,
  output logic [7:0]           m_axi_wstrb,
  output logic                 m_axi_wlast,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  input  logic [1:0]           m_axi_bresp,

  output logic                 frame_done,
  output logic                 count_b_response,
  output logic                 count_b_error
);
endmodule
