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

  if (LANES != 1 && LANES != 2) begin : g_lanes_unsupported
    $error("skip_engine: LANES must be 1 or 2, not %0d", LANES);
  end

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] below;
    below = 16'd0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // row-pair slots in loading order
  logic [1:0] next_slot;
  logic [3:0] consumed;
  logic       next_waiting;
  logic       next_ends;

  assign next_waiting = rowpair_loaded[next_slot] & ~consumed[next_slot];
  assign next_ends    = rowpair_scanline_end[next_slot] | rowpair_frame_end[next_slot];

  // scanline held by the row pair being issued
  logic       line_held;
  logic [1:0] line_current_slot;
  logic       scanline_open;
  logic       slot_ok;
  logic       go;
  logic       take;

  assign slot_ok = line_held | (line_ready & ~line_take);

  // next row pair, column occupancy of both rows
  logic [511:0] next_voxels;
  logic [255:0] next_columns;
  logic [9:0]   next_shift;

  assign next_voxels  = occupancy[next_slot*512 +: 512];
  assign next_columns = next_voxels[255:0] | next_voxels[511:256];
  assign next_shift   = rowpair_shift[next_slot];

  // column pairs seen by each pixel of a pair
  // near[w] covers columns 2w and 2w+1 and far[w] columns 2w-1 and 2w, and with the base
  // g = (s-1) >> 1 pair k sits at position i = k - g, where an odd shift gives pixel 2k
  // far[i] and pixel 2k+1 near[i] and an even shift near[i-1] and far[i], so the mask is
  // built in column order and no shifter is needed.
  logic [127:0] near_columns;
  logic [128:0] far_columns;
  logic [128:0] lane0_source;
  logic [128:0] lane1_source;

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      near_columns[w] = next_columns[2*w] | next_columns[2*w+1];
    end
    far_columns[0]   = next_columns[0];
    far_columns[128] = next_columns[255];
    for (int w = 1; w < 128; w++) begin
      far_columns[w] = next_columns[2*w-1] | next_columns[2*w];
    end
  end

  assign lane0_source = next_shift[0] ? far_columns : {near_columns, 1'b0};
  assign lane1_source = next_shift[0] ? {1'b0, near_columns} : far_columns;

  // positions whose pair k = i + g falls inside the scanline
  logic signed [9:0]  next_base;
  logic signed [10:0] inside_first;
  logic signed [10:0] inside_last;
  logic [128:0]       next_inside;

  assign next_base    = {next_shift[9], next_shift[9:1]} - {9'd0, ~next_shift[0]};
  assign inside_first = 11'sd0 - 11'(next_base);
  assign inside_last  = 11'sd255 - 11'(next_base);

  always_comb begin
    for (int i = 0; i < 129; i++) begin
      next_inside[i] = 11'(i) >= inside_first && 11'(i) <= inside_last;
    end
  end

  // opaque pairs of the current scanline, held at the positions of the last row pair built
  // the window moves with the row pairs of a scanline by one position at most. A larger
  // jump starts it empty, which only costs issues, since an opaque pixel never changes.
  logic [128:0][1:0] opaque_window;
  logic signed [9:0] window_base;
  logic [1:0]        opaque_accept;
  logic [9:0]        report_position;
  logic [128:0][1:0] opaque_merged;
  logic signed [9:0] shift_step;
  logic [128:0][1:0] opaque_aligned;

  assign opaque_accept   = opaque_set & {2{line_held & scanline_open & (opaque_slot == line_current_slot)}};
  assign report_position = {2'b00, opaque_pair} - window_base;
  assign shift_step      = next_base - window_base;

  always_comb begin
    for (int i = 0; i < 129; i++) begin
      opaque_merged[i] = opaque_window[i] | (opaque_accept & {2{report_position == 10'(i)}});
    end
    for (int i = 0; i < 129; i++) begin
      if (shift_step == 10'sd0) begin
        opaque_aligned[i] = opaque_merged[i];
      end else if (shift_step == 10'sd1 && i < 128) begin
        opaque_aligned[i] = opaque_merged[i+1];
      end else if (shift_step == -10'sd1 && i > 0) begin
        opaque_aligned[i] = opaque_merged[i-1];
      end else begin
        opaque_aligned[i] = 2'b00;
      end
    end
  end

  // pairs whose enabled pixels are all opaque drop out
  logic [128:0] next_keep;
  logic [128:0] next_lane0;
  logic [128:0] next_lane1;
  logic [8:0]   next_groups;

  always_comb begin
    for (int i = 0; i < 129; i++) begin
      next_keep[i]  = next_inside[i] & ((lane0_source[i] & ~opaque_aligned[i][0])
                                        | (lane1_source[i] & ~opaque_aligned[i][1]));
      next_lane0[i] = lane0_source[i] & next_keep[i];
      next_lane1[i] = lane1_source[i] & next_keep[i];
    end
    for (int g = 0; g < 8; g++) begin
      next_groups[g] = |next_keep[16*g +: 16];
    end
    next_groups[8] = next_keep[128];
  end

  // row pair being issued, in groups of 16 positions
  logic         current_valid;
  logic [1:0]   current_slot;
  logic [128:0] lane0_live;
  logic [128:0] lane1_live;
  logic [8:0]   groups_waiting;
  logic [15:0]  group_lane0;
  logic [15:0]  group_lane1;
  logic [3:0]   group_index;

  // the group being drained, or the next waiting one once it runs dry
  logic [143:0] lane0_groups;
  logic [143:0] lane1_groups;
  logic [8:0]   first_group;
  logic [15:0]  first_lane0;
  logic [15:0]  first_lane1;
  logic         pending_any;
  logic [15:0]  work_lane0;
  logic [15:0]  work_lane1;
  logic [3:0]   work_index;
  logic [15:0]  pick;
  logic [15:0]  rest;
  logic [8:0]   groups_left;
  logic         have_pair;
  logic         more_pairs;
  logic         pick_lane0;
  logic         pick_lane1;

  assign lane0_groups = {15'd0, lane0_live};
  assign lane1_groups = {15'd0, lane1_live};
  assign first_group  = 9'(lowest(16'(groups_waiting)));
  assign pending_any  = |(group_lane0 | group_lane1);

  always_comb begin
    first_lane0 = 16'd0;
    first_lane1 = 16'd0;
    for (int g = 0; g < 9; g++) begin
      first_lane0 = first_lane0 | ({16{first_group[g]}} & lane0_groups[16*g +: 16]);
      first_lane1 = first_lane1 | ({16{first_group[g]}} & lane1_groups[16*g +: 16]);
    end
  end

  assign work_lane0  = pending_any ? group_lane0 : first_lane0;
  assign work_lane1  = pending_any ? group_lane1 : first_lane1;
  assign work_index  = pending_any ? group_index : encode(16'(first_group));
  assign pick        = lowest(work_lane0 | work_lane1);
  assign rest        = (work_lane0 | work_lane1) & ~pick;
  assign groups_left = pending_any ? groups_waiting : groups_waiting & ~first_group;
  assign have_pair   = pending_any | (|groups_waiting);
  assign more_pairs  = (|rest) | (|groups_left);
  assign pick_lane0  = |(work_lane0 & pick);
  assign pick_lane1  = |(work_lane1 & pick);

  assign go   = current_valid & slot_ok & ~issue_hold;
  assign take = go & ~line_held;

  // one lane a cycle when LANES is 1, lane 0 first
  logic       split;
  logic       second_lane;
  logic [1:0] lanes_now;

  if (LANES == 1) begin : g_single
    logic second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second <= 1'b0;
      end else if (go) begin
        second <= split;
      end
    end

    assign second_lane = second;
    assign split       = pick_lane0 & pick_lane1 & ~second;
  end else begin : g_dual
    assign second_lane = 1'b0;
    assign split       = 1'b0;
  end

  assign lanes_now = split ? 2'b01 : second_lane ? 2'b10 : {pick_lane1, pick_lane0};

  logic advance;
  logic finish;
  logic load;

  assign advance = go & have_pair & ~split;
  assign finish  = go & ~(have_pair & (more_pairs | split));
  assign load    = next_waiting & (~current_valid | finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_slot   <= 2'd0;
      next_slot      <= 2'd0;
      consumed       <= 4'd0;
      groups_waiting <= 9'd0;
      group_lane0    <= 16'd0;
      group_lane1    <= 16'd0;
      group_index    <= 4'd0;
    end else begin
      consumed <= consumed & rowpair_loaded;
      if (advance) begin
        groups_waiting <= groups_left;
        group_lane0    <= work_lane0 & ~pick;
        group_lane1    <= work_lane1 & ~pick;
        group_index    <= work_index;
      end
      if (load) begin
        current_valid       <= 1'b1;
        current_slot        <= next_slot;
        next_slot           <= next_slot + 2'd1;
        consumed[next_slot] <= 1'b1;
        groups_waiting      <= next_groups;
        group_lane0         <= 16'd0;
        group_lane1         <= 16'd0;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane0_live <= next_lane0;
      lane1_live <= next_lane1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opaque_window <= '0;
      window_base   <= 10'sd0;
    end else if (load) begin
      opaque_window <= next_ends ? '0 : opaque_aligned;
      window_base   <= next_base;
    end else begin
      opaque_window <= opaque_merged;
    end
  end

  // a new scanline starts with the row pair after one that ends it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_held         <= 1'b0;
      line_current_slot <= 2'd0;
      scanline_open     <= 1'b0;
    end else begin
      if (take) begin
        line_held         <= 1'b1;
        line_current_slot <= line_slot;
      end
      if (load) begin
        scanline_open <= ~next_ends;
        if (!scanline_open) begin
          line_held <= 1'b0;
        end
      end
    end
  end

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid         <= 1'b0;
      issue_pair          <= 8'd0;
      issue_enable        <= 2'b00;
      issue_rowpair_slot  <= 2'd0;
      issue_line_slot     <= 2'd0;
      issue_shift         <= 10'd0;
      issue_weight_x      <= 4'd0;
      issue_weight_y      <= 4'd0;
      issue_parity        <= 1'b0;
      issue_rowpair_last  <= 1'b0;
      issue_scanline_last <= 1'b0;
      issue_frame_end     <= 1'b0;
      line_take           <= 1'b0;
      count_fed           <= 1'b0;
    end else begin
      issue_valid         <= go;
      issue_pair          <= 8'({2'b00, work_index, encode(pick)} + window_base);
      issue_enable        <= lanes_now;
      issue_rowpair_slot  <= current_slot;
      issue_line_slot     <= line_held ? line_current_slot : line_slot;
      issue_shift         <= rowpair_shift[current_slot];
      issue_weight_x      <= rowpair_weight_x[current_slot];
      issue_weight_y      <= rowpair_weight_y[current_slot];
      issue_parity        <= rowpair_parity[current_slot];
      issue_rowpair_last  <= finish;
      issue_scanline_last <= finish & (rowpair_scanline_end[current_slot] | rowpair_frame_end[current_slot]);
      issue_frame_end     <= finish & rowpair_frame_end[current_slot];
      line_take           <= take;
      count_fed           <= current_valid & have_pair & slot_ok;
    end
  end

  // the head slot stays loaded until its last issue has gone
  assert property (@(posedge clk) current_valid |-> rowpair_loaded[current_slot])
    else $error("skip_engine: row pair in slot %0d released while it issues", current_slot);

endmodule
