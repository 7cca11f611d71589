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

  function automatic logic [7:0] premultiply(input logic [7:0] tint, input logic [7:0] opacity);
    return 8'((16'(tint) * 16'(opacity) + 16'd128) >> 8);
  endfunction

  // lookup cycle
  assign lookup_valid = sample_valid;
  assign lookup_pair = sample_pair;
  assign lookup_enable = sample_enable;
  assign lookup_line_slot = sample_line_slot;

  // table ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_csb0 <= 1'b1;
      class_web0 <= 1'b1;
      class_wmask0 <= 4'h0;
      class_csb1 <= 1'b1;
    end else begin
      class_csb0 <= !(table_write_valid || sample_valid);
      class_web0 <= !table_write_valid;
      class_wmask0 <= {4{table_write_valid}};
      class_csb1 <= !sample_valid;
      // the ring node writes the table only while the lanes are held
      assert (!(table_write_valid && sample_valid));
    end
  end

  // a table write takes port 0 ahead of lane 0
  always_ff @(posedge clk) begin
    if (table_write_valid) begin
      class_addr0 <= table_write_index;
      class_din0 <= table_write_data;
    end else if (sample_valid) begin
      class_addr0 <= sample_value0;
    end
    if (sample_valid) begin
      class_addr1 <= sample_value1;
    end
  end

  // tag pipeline
  logic [2:0]       stage_valid;
  logic [2:0][7:0]  stage_pair;
  logic [2:0][1:0]  stage_enable;
  logic [2:0][1:0]  stage_line_slot;
  logic [2:0]       stage_parity;
  logic [2:0]       stage_scanline_last;
  logic [2:0]       stage_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
      shade_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], sample_valid};
      shade_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_pair <= {stage_pair[1:0], sample_pair};
    stage_enable <= {stage_enable[1:0], sample_enable};
    stage_line_slot <= {stage_line_slot[1:0], sample_line_slot};
    stage_parity <= {stage_parity[1:0], sample_parity};
    stage_scanline_last <= {stage_scanline_last[1:0], sample_scanline_last};
    stage_frame_end <= {stage_frame_end[1:0], sample_frame_end};
    shade_pair <= stage_pair[2];
    shade_enable <= stage_enable[2];
    shade_line_slot <= stage_line_slot[2];
    shade_parity <= stage_parity[2];
    shade_scanline_last <= stage_scanline_last[2];
    shade_frame_end <= stage_frame_end[2];
  end

  // entries captured at the pins
  logic [31:0] entry0;
  logic [31:0] entry1;

  always_ff @(posedge clk) begin
    entry0 <= class_dout0;
    entry1 <= class_dout1;
  end

  // premultiplied color and step
  always_ff @(posedge clk) begin
    shade_color0 <= {premultiply(entry0[31:24], entry0[7:0]),
                     premultiply(entry0[23:16], entry0[7:0]),
                     premultiply(entry0[15:8], entry0[7:0])};
    shade_step0 <= 9'd256 - {1'b0, entry0[7:0]};
    shade_color1 <= {premultiply(entry1[31:24], entry1[7:0]),
                     premultiply(entry1[23:16], entry1[7:0]),
                     premultiply(entry1[15:8], entry1[7:0])};
    shade_step1 <= 9'd256 - {1'b0, entry1[7:0]};
  end

endmodule
