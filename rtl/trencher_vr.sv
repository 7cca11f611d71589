module trencher_vr #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [63:0]          s_axis_tdata,
  input  logic [7:0]           s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic [1:0]           s_axis_tuser,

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

  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // voxel banks
  logic        bank_even_csb;
  logic        bank_even_web;
  logic [3:0]  bank_even_wmask;
  logic [7:0]  bank_even_addr;
  logic [31:0] bank_even_din;
  logic        bank_odd_csb;
  logic        bank_odd_web;
  logic [3:0]  bank_odd_wmask;
  logic [7:0]  bank_odd_addr;
  logic [31:0] bank_odd_din;
  logic        bank_even_csb1;
  logic [7:0]  bank_even_addr1;
  logic [31:0] bank_even_dout1;
  logic        bank_odd_csb1;
  logic [7:0]  bank_odd_addr1;
  logic [31:0] bank_odd_dout1;
  logic [31:0] bank_even_dout0;
  logic [31:0] bank_odd_dout0;

  sram_256x32 u_bank_even (
    .clk    (clk),
    .csb0   (bank_even_csb),
    .web0   (bank_even_web),
    .wmask0 (bank_even_wmask),
    .addr0  (bank_even_addr),
    .din0   (bank_even_din),
    .dout0  (bank_even_dout0),
    .csb1   (bank_even_csb1),
    .addr1  (bank_even_addr1),
    .dout1  (bank_even_dout1)
  );

  sram_256x32 u_bank_odd (
    .clk    (clk),
    .csb0   (bank_odd_csb),
    .web0   (bank_odd_web),
    .wmask0 (bank_odd_wmask),
    .addr0  (bank_odd_addr),
    .din0   (bank_odd_din),
    .dout0  (bank_odd_dout0),
    .csb1   (bank_odd_csb1),
    .addr1  (bank_odd_addr1),
    .dout1  (bank_odd_dout1)
  );

  // classification table
  logic        class_csb0;
  logic        class_web0;
  logic [3:0]  class_wmask0;
  logic [7:0]  class_addr0;
  logic [31:0] class_din0;
  logic [31:0] class_dout0;
  logic        class_csb1;
  logic [7:0]  class_addr1;
  logic [31:0] class_dout1;

  sram_256x32 u_class (
    .clk    (clk),
    .csb0   (class_csb0),
    .web0   (class_web0),
    .wmask0 (class_wmask0),
    .addr0  (class_addr0),
    .din0   (class_din0),
    .dout0  (class_dout0),
    .csb1   (class_csb1),
    .addr1  (class_addr1),
    .dout1  (class_dout1)
  );

  // scanline slots, index slot * 2 + pixel parity
  logic [5:0]       line_csb0;
  logic [5:0]       line_web0;
  logic [5:0][3:0]  line_wmask0;
  logic [5:0][7:0]  line_addr0;
  logic [5:0][31:0] line_din0;
  logic [5:0][31:0] line_dout0;
  logic [5:0]       line_csb1;
  logic [5:0][7:0]  line_addr1;
  logic [5:0][31:0] line_dout1;

  sram_256x32 u_line0_even (
    .clk (clk), .csb0 (line_csb0[0]), .web0 (line_web0[0]), .wmask0 (line_wmask0[0]),
    .addr0 (line_addr0[0]), .din0 (line_din0[0]), .dout0 (line_dout0[0]),
    .csb1 (line_csb1[0]), .addr1 (line_addr1[0]), .dout1 (line_dout1[0])
  );

  sram_256x32 u_line0_odd (
    .clk (clk), .csb0 (line_csb0[1]), .web0 (line_web0[1]), .wmask0 (line_wmask0[1]),
    .addr0 (line_addr0[1]), .din0 (line_din0[1]), .dout0 (line_dout0[1]),
    .csb1 (line_csb1[1]), .addr1 (line_addr1[1]), .dout1 (line_dout1[1])
  );

  sram_256x32 u_line1_even (
    .clk (clk), .csb0 (line_csb0[2]), .web0 (line_web0[2]), .wmask0 (line_wmask0[2]),
    .addr0 (line_addr0[2]), .din0 (line_din0[2]), .dout0 (line_dout0[2]),
    .csb1 (line_csb1[2]), .addr1 (line_addr1[2]), .dout1 (line_dout1[2])
  );

  sram_256x32 u_line1_odd (
    .clk (clk), .csb0 (line_csb0[3]), .web0 (line_web0[3]), .wmask0 (line_wmask0[3]),
    .addr0 (line_addr0[3]), .din0 (line_din0[3]), .dout0 (line_dout0[3]),
    .csb1 (line_csb1[3]), .addr1 (line_addr1[3]), .dout1 (line_dout1[3])
  );

  sram_256x32 u_line2_even (
    .clk (clk), .csb0 (line_csb0[4]), .web0 (line_web0[4]), .wmask0 (line_wmask0[4]),
    .addr0 (line_addr0[4]), .din0 (line_din0[4]), .dout0 (line_dout0[4]),
    .csb1 (line_csb1[4]), .addr1 (line_addr1[4]), .dout1 (line_dout1[4])
  );

  sram_256x32 u_line2_odd (
    .clk (clk), .csb0 (line_csb0[5]), .web0 (line_web0[5]), .wmask0 (line_wmask0[5]),
    .addr0 (line_addr0[5]), .din0 (line_din0[5]), .dout0 (line_dout0[5]),
    .csb1 (line_csb1[5]), .addr1 (line_addr1[5]), .dout1 (line_dout1[5])
  );

  // loader to issue
  logic            frame_start_request;
  logic            frame_start_grant;
  logic            frame_start_parity;
  logic [3:0]      rowpair_loaded;
  logic [3:0][9:0] rowpair_shift;
  logic [3:0][3:0] rowpair_weight_x;
  logic [3:0][3:0] rowpair_weight_y;
  logic [3:0]      rowpair_scanline_end;
  logic [3:0]      rowpair_frame_end;
  logic [3:0]      rowpair_parity;
  logic [3:0]      rowpair_release;
  logic [2047:0]   occupancy;

  slice_loader u_slice_loader (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .frame_start_request  (frame_start_request),
    .frame_start_grant    (frame_start_grant),
    .frame_start_parity   (frame_start_parity),
    .bank_even_csb        (bank_even_csb),
    .bank_even_web        (bank_even_web),
    .bank_even_wmask      (bank_even_wmask),
    .bank_even_addr       (bank_even_addr),
    .bank_even_din        (bank_even_din),
    .bank_odd_csb         (bank_odd_csb),
    .bank_odd_web         (bank_odd_web),
    .bank_odd_wmask       (bank_odd_wmask),
    .bank_odd_addr        (bank_odd_addr),
    .bank_odd_din         (bank_odd_din),
    .rowpair_loaded       (rowpair_loaded),
    .rowpair_shift        (rowpair_shift),
    .rowpair_weight_x     (rowpair_weight_x),
    .rowpair_weight_y     (rowpair_weight_y),
    .rowpair_scanline_end (rowpair_scanline_end),
    .rowpair_frame_end    (rowpair_frame_end),
    .rowpair_parity       (rowpair_parity),
    .rowpair_release      (rowpair_release),
    .occupancy            (occupancy)
  );

  // issue
  logic       line_ready;
  logic [1:0] line_slot;
  logic       line_take;
  logic       issue_hold;
  logic [1:0] opaque_set;
  logic [7:0] opaque_pair;
  logic [1:0] opaque_slot;
  logic       issue_valid;
  logic [7:0] issue_pair;
  logic [1:0] issue_enable;
  logic [1:0] issue_rowpair_slot;
  logic [1:0] issue_line_slot;
  logic [9:0] issue_shift;
  logic [3:0] issue_weight_x;
  logic [3:0] issue_weight_y;
  logic       issue_parity;
  logic       issue_rowpair_last;
  logic       issue_scanline_last;
  logic       issue_frame_end;
  logic       count_fed;

  skip_engine #(
    .LANES (LANES)
  ) u_skip_engine (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .rowpair_loaded       (rowpair_loaded),
    .rowpair_shift        (rowpair_shift),
    .rowpair_weight_x     (rowpair_weight_x),
    .rowpair_weight_y     (rowpair_weight_y),
    .rowpair_scanline_end (rowpair_scanline_end),
    .rowpair_frame_end    (rowpair_frame_end),
    .rowpair_parity       (rowpair_parity),
    .occupancy            (occupancy),
    .line_ready           (line_ready),
    .line_slot            (line_slot),
    .line_take            (line_take),
    .issue_hold           (issue_hold),
    .opaque_set           (opaque_set),
    .opaque_pair          (opaque_pair),
    .opaque_slot          (opaque_slot),
    .issue_valid          (issue_valid),
    .issue_pair           (issue_pair),
    .issue_enable         (issue_enable),
    .issue_rowpair_slot   (issue_rowpair_slot),
    .issue_line_slot      (issue_line_slot),
    .issue_shift          (issue_shift),
    .issue_weight_x       (issue_weight_x),
    .issue_weight_y       (issue_weight_y),
    .issue_parity         (issue_parity),
    .issue_rowpair_last   (issue_rowpair_last),
    .issue_scanline_last  (issue_scanline_last),
    .issue_frame_end      (issue_frame_end),
    .count_fed            (count_fed)
  );

  // resampling
  logic       sample_valid;
  logic [7:0] sample_value0;
  logic [7:0] sample_value1;
  logic [7:0] sample_pair;
  logic [1:0] sample_enable;
  logic [1:0] sample_line_slot;
  logic       sample_parity;
  logic       sample_scanline_last;
  logic       sample_frame_end;

  resampler u_resampler (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .issue_valid          (issue_valid),
    .issue_pair           (issue_pair),
    .issue_enable         (issue_enable),
    .issue_rowpair_slot   (issue_rowpair_slot),
    .issue_line_slot      (issue_line_slot),
    .issue_shift          (issue_shift),
    .issue_weight_x       (issue_weight_x),
    .issue_weight_y       (issue_weight_y),
    .issue_parity         (issue_parity),
    .issue_rowpair_last   (issue_rowpair_last),
    .issue_scanline_last  (issue_scanline_last),
    .issue_frame_end      (issue_frame_end),
    .bank_even_csb1       (bank_even_csb1),
    .bank_even_addr1      (bank_even_addr1),
    .bank_even_dout1      (bank_even_dout1),
    .bank_odd_csb1        (bank_odd_csb1),
    .bank_odd_addr1       (bank_odd_addr1),
    .bank_odd_dout1       (bank_odd_dout1),
    .occupancy            (occupancy),
    .rowpair_release      (rowpair_release),
    .sample_valid         (sample_valid),
    .sample_value0        (sample_value0),
    .sample_value1        (sample_value1),
    .sample_pair          (sample_pair),
    .sample_enable        (sample_enable),
    .sample_line_slot     (sample_line_slot),
    .sample_parity        (sample_parity),
    .sample_scanline_last (sample_scanline_last),
    .sample_frame_end     (sample_frame_end)
  );

  // classification
  logic        table_write_valid;
  logic [7:0]  table_write_index;
  logic [31:0] table_write_data;
  logic        lookup_valid;
  logic [7:0]  lookup_pair;
  logic [1:0]  lookup_enable;
  logic [1:0]  lookup_line_slot;
  logic        shade_valid;
  logic [23:0] shade_color0;
  logic [8:0]  shade_step0;
  logic [23:0] shade_color1;
  logic [8:0]  shade_step1;
  logic [7:0]  shade_pair;
  logic [1:0]  shade_enable;
  logic [1:0]  shade_line_slot;
  logic        shade_parity;
  logic        shade_scanline_last;
  logic        shade_frame_end;

  classifier u_classifier (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .sample_valid         (sample_valid),
    .sample_value0        (sample_value0),
    .sample_value1        (sample_value1),
    .sample_pair          (sample_pair),
    .sample_enable        (sample_enable),
    .sample_line_slot     (sample_line_slot),
    .sample_parity        (sample_parity),
    .sample_scanline_last (sample_scanline_last),
    .sample_frame_end     (sample_frame_end),
    .table_write_valid    (table_write_valid),
    .table_write_index    (table_write_index),
    .table_write_data     (table_write_data),
    .class_csb0           (class_csb0),
    .class_web0           (class_web0),
    .class_wmask0         (class_wmask0),
    .class_addr0          (class_addr0),
    .class_din0           (class_din0),
    .class_dout0          (class_dout0),
    .class_csb1           (class_csb1),
    .class_addr1          (class_addr1),
    .class_dout1          (class_dout1),
    .lookup_valid         (lookup_valid),
    .lookup_pair          (lookup_pair),
    .lookup_enable        (lookup_enable),
    .lookup_line_slot     (lookup_line_slot),
    .shade_valid          (shade_valid),
    .shade_color0         (shade_color0),
    .shade_step0          (shade_step0),
    .shade_color1         (shade_color1),
    .shade_step1          (shade_step1),
    .shade_pair           (shade_pair),
    .shade_enable         (shade_enable),
    .shade_line_slot      (shade_line_slot),
    .shade_parity         (shade_parity),
    .shade_scanline_last  (shade_scanline_last),
    .shade_frame_end      (shade_frame_end)
  );

  // compositing
  logic [1:0][7:0]  param_threshold;
  logic [1:0][31:0] param_frame_base;
  logic [1:0][31:0] param_frame_stride;
  logic [1:0][9:0]  param_screen_width;
  logic [1:0][9:0]  param_screen_x0;
  logic [1:0][23:0] param_warp_u0;
  logic [1:0][23:0] param_warp_ux;
  logic [1:0][23:0] param_warp_uy;
  logic [1:0][3:0]  param_warp_fv;
  logic             line_read_valid;
  logic [1:0]       line_read_slot;
  logic [7:0]       line_read_address;
  logic [31:0]      line_read_data_even;
  logic [31:0]      line_read_data_odd;
  logic [1:0]       line_write_enable;
  logic [1:0]       line_write_slot;
  logic [7:0]       line_write_address;
  logic [31:0]      line_write_data_even;
  logic [31:0]      line_write_data_odd;
  logic             scanline_done;
  logic [1:0]       scanline_done_slot;
  logic             scanline_done_parity;
  logic             scanline_done_frame_end;

  compositor #(
    .LANES (LANES)
  ) u_compositor (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .lookup_valid            (lookup_valid),
    .lookup_pair             (lookup_pair),
    .lookup_enable           (lookup_enable),
    .lookup_line_slot        (lookup_line_slot),
    .shade_valid             (shade_valid),
    .shade_color0            (shade_color0),
    .shade_step0             (shade_step0),
    .shade_color1            (shade_color1),
    .shade_step1             (shade_step1),
    .shade_pair              (shade_pair),
    .shade_enable            (shade_enable),
    .shade_line_slot         (shade_line_slot),
    .shade_parity            (shade_parity),
    .shade_scanline_last     (shade_scanline_last),
    .shade_frame_end         (shade_frame_end),
    .param_threshold         (param_threshold),
    .line_read_valid         (line_read_valid),
    .line_read_slot          (line_read_slot),
    .line_read_address       (line_read_address),
    .line_read_data_even     (line_read_data_even),
    .line_read_data_odd      (line_read_data_odd),
    .line_write_enable       (line_write_enable),
    .line_write_slot         (line_write_slot),
    .line_write_address      (line_write_address),
    .line_write_data_even    (line_write_data_even),
    .line_write_data_odd     (line_write_data_odd),
    .opaque_set              (opaque_set),
    .opaque_pair             (opaque_pair),
    .opaque_slot             (opaque_slot),
    .scanline_done           (scanline_done),
    .scanline_done_slot      (scanline_done_slot),
    .scanline_done_parity    (scanline_done_parity),
    .scanline_done_frame_end (scanline_done_frame_end)
  );

  // scanline slots
  logic        band_ready;
  logic [1:0]  band_top_slot;
  logic [1:0]  band_bottom_slot;
  logic        band_parity;
  logic        band_frame_end;
  logic        band_empty;
  logic        band_done;
  logic        warp_read_valid;
  logic [7:0]  warp_read_address_even;
  logic [7:0]  warp_read_address_odd;
  logic [31:0] warp_top_even;
  logic [31:0] warp_top_odd;
  logic [31:0] warp_bottom_even;
  logic [31:0] warp_bottom_odd;

  line_buffer u_line_buffer (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .line_csb0               (line_csb0),
    .line_web0               (line_web0),
    .line_wmask0             (line_wmask0),
    .line_addr0              (line_addr0),
    .line_din0               (line_din0),
    .line_csb1               (line_csb1),
    .line_addr1              (line_addr1),
    .line_dout1              (line_dout1),
    .line_ready              (line_ready),
    .line_slot               (line_slot),
    .line_take               (line_take),
    .line_read_valid         (line_read_valid),
    .line_read_slot          (line_read_slot),
    .line_read_address       (line_read_address),
    .line_read_data_even     (line_read_data_even),
    .line_read_data_odd      (line_read_data_odd),
    .line_write_enable       (line_write_enable),
    .line_write_slot         (line_write_slot),
    .line_write_address      (line_write_address),
    .line_write_data_even    (line_write_data_even),
    .line_write_data_odd     (line_write_data_odd),
    .scanline_done           (scanline_done),
    .scanline_done_slot      (scanline_done_slot),
    .scanline_done_parity    (scanline_done_parity),
    .scanline_done_frame_end (scanline_done_frame_end),
    .band_ready              (band_ready),
    .band_top_slot           (band_top_slot),
    .band_bottom_slot        (band_bottom_slot),
    .band_parity             (band_parity),
    .band_frame_end          (band_frame_end),
    .band_empty              (band_empty),
    .band_done               (band_done),
    .warp_read_valid         (warp_read_valid),
    .warp_read_address_even  (warp_read_address_even),
    .warp_read_address_odd   (warp_read_address_odd),
    .warp_top_even           (warp_top_even),
    .warp_top_odd            (warp_top_odd),
    .warp_bottom_even        (warp_bottom_even),
    .warp_bottom_odd         (warp_bottom_odd)
  );

  // warp
  logic        pixel_valid;
  logic        pixel_ready;
  logic [31:0] pixel_data;
  logic [31:0] pixel_address;
  logic        pixel_row_last;
  logic        frame_end;

  warp u_warp (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .band_ready             (band_ready),
    .band_top_slot          (band_top_slot),
    .band_bottom_slot       (band_bottom_slot),
    .band_parity            (band_parity),
    .band_frame_end         (band_frame_end),
    .band_empty             (band_empty),
    .band_done              (band_done),
    .warp_read_valid        (warp_read_valid),
    .warp_read_address_even (warp_read_address_even),
    .warp_read_address_odd  (warp_read_address_odd),
    .warp_top_even          (warp_top_even),
    .warp_top_odd           (warp_top_odd),
    .warp_bottom_even       (warp_bottom_even),
    .warp_bottom_odd        (warp_bottom_odd),
    .param_warp_u0          (param_warp_u0),
    .param_warp_ux          (param_warp_ux),
    .param_warp_uy          (param_warp_uy),
    .param_warp_fv          (param_warp_fv),
    .param_screen_width     (param_screen_width),
    .param_screen_x0        (param_screen_x0),
    .param_frame_base       (param_frame_base),
    .param_frame_stride     (param_frame_stride),
    .pixel_valid            (pixel_valid),
    .pixel_ready            (pixel_ready),
    .pixel_data             (pixel_data),
    .pixel_address          (pixel_address),
    .pixel_row_last         (pixel_row_last),
    .frame_end              (frame_end)
  );

  // frame memory
  logic frame_done;
  logic count_b_response;
  logic count_b_error;

  frame_writer u_frame_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pixel_valid      (pixel_valid),
    .pixel_ready      (pixel_ready),
    .pixel_data       (pixel_data),
    .pixel_address    (pixel_address),
    .pixel_row_last   (pixel_row_last),
    .frame_end        (frame_end),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bresp      (m_axi_bresp),
    .frame_done       (frame_done),
    .count_b_response (count_b_response),
    .count_b_error    (count_b_error)
  );

  // ring and control registers
  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_core_rst_n),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .frame_start_request (frame_start_request),
    .frame_start_grant   (frame_start_grant),
    .frame_start_parity  (frame_start_parity),
    .param_threshold     (param_threshold),
    .param_frame_base    (param_frame_base),
    .param_frame_stride  (param_frame_stride),
    .param_screen_width  (param_screen_width),
    .param_screen_x0     (param_screen_x0),
    .param_warp_u0       (param_warp_u0),
    .param_warp_ux       (param_warp_ux),
    .param_warp_uy       (param_warp_uy),
    .param_warp_fv       (param_warp_fv),
    .table_write_valid   (table_write_valid),
    .table_write_index   (table_write_index),
    .table_write_data    (table_write_data),
    .issue_hold          (issue_hold),
    .frame_done          (frame_done),
    .count_fed           (count_fed),
    .issue_valid         (issue_valid),
    .issue_enable        (issue_enable),
    .count_b_response    (count_b_response),
    .count_b_error       (count_b_error)
  );

  // write-back of a scanline before the warp reads it
  // A pair issued to a slot stays pending until its write-back request, whose write reaches the SRAM
  // one cycle later. Only the assertions read the count, so synthesis leaves it out.
  logic [2:0][5:0] writes_pending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      writes_pending <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        writes_pending[slot] <= writes_pending[slot]
                              + 6'(issue_valid && issue_enable != 2'b00 && issue_line_slot == 2'(slot))
                              - 6'(line_write_enable != 2'b00 && line_write_slot == 2'(slot));
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_writeback_check
    assert property (@(posedge clk) disable iff (!core_rst_n)
      (warp_read_valid && band_ready && (band_top_slot == 2'(slot) || (!band_empty && band_bottom_slot == 2'(slot))))
      |-> (writes_pending[slot] == 6'd0 && !$past(line_write_enable != 2'b00 && line_write_slot == 2'(slot))))
      else $error("trencher_vr: warp reads slot %0d with %0d write-backs pending", slot, writes_pending[slot]);
  end

endmodule
