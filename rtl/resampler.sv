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

  function automatic logic [7:0] lerp(input logic [7:0] near, input logic [7:0] far, input logic [3:0] weight);
    return 8'((12'(near) * (12'd16 - 12'(weight)) + 12'(far) * 12'(weight) + 12'd8) >> 4);
  endfunction

  // tag carried down the pipeline
  typedef struct packed {
    logic [7:0] pair;
    logic [1:0] enable;
    logic [1:0] line_slot;
    logic       parity;
    logic       scanline_last;
    logic       frame_end;
    logic [3:0] weight_x;
  } sample_tag_t;

  sample_tag_t issue_tag;

  assign issue_tag = '{
    pair:          issue_pair,
    enable:        issue_enable,
    line_slot:     issue_line_slot,
    parity:        issue_parity,
    scanline_last: issue_scanline_last,
    frame_end:     issue_frame_end,
    weight_x:      issue_weight_x
  };

  // first column c0 of the pair, and the even word's index from c0 + 2
  logic signed [10:0] column;
  logic signed [8:0]  even_index;

  assign column = $signed({2'b00, issue_pair, 1'b0}) - $signed({issue_shift[9], issue_shift});
  assign even_index = 9'(($signed({2'b00, issue_pair + 9'd1, 1'b0}) - $signed({{2{issue_shift[9]}}, issue_shift})) >>> 2);

  // address cycle, I + 1
  logic        address_valid;
  sample_tag_t address_tag;
  logic [1:0]  address_slot;
  logic        address_rowpair_last;
  logic [3:0]  address_weight_y;
  logic        address_swap;
  logic        address_offset;
  logic        address_first_inside;
  logic        address_second_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      bank_even_csb1 <= 1'b1;
      bank_odd_csb1 <= 1'b1;
    end else begin
      address_valid <= issue_valid;
      bank_even_csb1 <= !issue_valid;
      bank_odd_csb1 <= !issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      bank_even_addr1 <= {issue_rowpair_slot, even_index[5:0]};
      bank_odd_addr1 <= {issue_rowpair_slot, column[7:2]};
    end
    address_tag <= issue_tag;
    address_slot <= issue_rowpair_slot;
    address_rowpair_last <= issue_rowpair_last;
    address_weight_y <= issue_weight_y;
    address_swap <= column[1];
    address_offset <= column[0];
    address_first_inside <= column[10:8] == 3'b000;
    address_second_inside <= even_index[8:6] == 3'b000;
  end

  // read cycle, I + 2
  logic        read_valid;
  sample_tag_t read_tag;
  logic [1:0]  read_slot;
  logic        read_rowpair_last;
  logic [3:0]  read_weight_y;
  logic        read_swap;
  logic        read_offset;
  logic        read_first_inside;
  logic        read_second_inside;
  logic [7:0]  read_even_index;
  logic [7:0]  read_odd_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= address_tag;
    read_slot <= address_slot;
    read_rowpair_last <= address_rowpair_last;
    read_weight_y <= address_weight_y;
    read_swap <= address_swap;
    read_offset <= address_offset;
    read_first_inside <= address_first_inside;
    read_second_inside <= address_second_inside;
    read_even_index <= bank_even_addr1;
    read_odd_index <= bank_odd_addr1;
  end

  // occupancy of the two words, bit b for byte b
  logic [3:0] read_even_occupied;
  logic [3:0] read_odd_occupied;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int side = 0; side < 2; side++) begin
        read_even_occupied[row * 2 + side] = occupancy[{read_even_index[7:6], row[0], read_even_index[5:0], 1'b0, side[0]}];
        read_odd_occupied[row * 2 + side] = occupancy[{read_odd_index[7:6], row[0], read_odd_index[5:0], 1'b1, side[0]}];
      end
    end
  end

  // capture cycle, I + 3
  logic        capture_valid;
  sample_tag_t capture_tag;
  logic [1:0]  capture_slot;
  logic        capture_rowpair_last;
  logic [3:0]  capture_weight_y;
  logic        capture_swap;
  logic        capture_offset;
  logic        capture_first_inside;
  logic        capture_second_inside;
  logic [3:0]  capture_even_occupied;
  logic [3:0]  capture_odd_occupied;
  logic [31:0] capture_even;
  logic [31:0] capture_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_tag <= read_tag;
    capture_slot <= read_slot;
    capture_rowpair_last <= read_rowpair_last;
    capture_weight_y <= read_weight_y;
    capture_swap <= read_swap;
    capture_offset <= read_offset;
    capture_first_inside <= read_first_inside;
    capture_second_inside <= read_second_inside;
    capture_even_occupied <= read_even_occupied;
    capture_odd_occupied <= read_odd_occupied;
    capture_even <= bank_even_dout1;
    capture_odd <= bank_odd_dout1;
  end

  // zeroing
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [3:0]  first_kept;
  logic [3:0]  second_kept;
  logic [1:0][3:0][7:0] window;
  logic [1:0][2:0][7:0] voxel;

  assign first_word = capture_swap ? capture_odd : capture_even;
  assign second_word = capture_swap ? capture_even : capture_odd;
  assign first_kept = (capture_swap ? capture_odd_occupied : capture_even_occupied) & {4{capture_first_inside}};
  assign second_kept = (capture_swap ? capture_even_occupied : capture_odd_occupied) & {4{capture_second_inside}};

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int side = 0; side < 2; side++) begin
        window[row][side] = first_kept[row * 2 + side] ? first_word[(row * 2 + side) * 8 +: 8] : 8'd0;
        window[row][side + 2] = second_kept[row * 2 + side] ? second_word[(row * 2 + side) * 8 +: 8] : 8'd0;
      end
      for (int position = 0; position < 3; position++) begin
        voxel[row][position] = capture_offset ? window[row][position + 1] : window[row][position];
      end
    end
  end

  // zeroed cycle, I + 4
  logic                 zeroed_valid;
  sample_tag_t          zeroed_tag;
  logic [3:0]           zeroed_weight_y;
  logic [1:0][2:0][7:0] zeroed_voxel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zeroed_valid <= 1'b0;
      rowpair_release <= 4'b0000;
    end else begin
      zeroed_valid <= capture_valid;
      rowpair_release <= 4'b0000;
      if (capture_valid && capture_rowpair_last) begin
        rowpair_release[capture_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    zeroed_tag <= capture_tag;
    zeroed_weight_y <= capture_weight_y;
    zeroed_voxel <= voxel;
  end

  // vertical lerps, I + 5
  logic            blended_valid;
  sample_tag_t     blended_tag;
  logic [2:0][7:0] blended_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blended_valid <= 1'b0;
    end else begin
      blended_valid <= zeroed_valid;
    end
  end

  always_ff @(posedge clk) begin
    blended_tag <= zeroed_tag;
    for (int position = 0; position < 3; position++) begin
      blended_column[position] <= lerp(zeroed_voxel[0][position], zeroed_voxel[1][position], zeroed_weight_y);
    end
  end

  // horizontal lerps, sample out in I + 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= blended_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_value0 <= lerp(blended_column[0], blended_column[1], blended_tag.weight_x);
    sample_value1 <= lerp(blended_column[1], blended_column[2], blended_tag.weight_x);
    sample_pair <= blended_tag.pair;
    sample_enable <= blended_tag.enable;
    sample_line_slot <= blended_tag.line_slot;
    sample_parity <= blended_tag.parity;
    sample_scanline_last <= blended_tag.scanline_last;
    sample_frame_end <= blended_tag.frame_end;
  end

endmodule
