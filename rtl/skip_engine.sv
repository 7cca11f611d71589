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

  function automatic logic [15:0] below(input logic [15:0] bits);
    logic [15:0] seen;
    seen = bits << 1;
    seen = seen | (seen << 1);
    seen = seen | (seen << 2);
    seen = seen | (seen << 4);
    seen = seen | (seen << 8);
    return seen;
  endfunction

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    return bits & ~below(bits);
  endfunction

  function automatic logic single(input logic [15:0] bits);
    return (|bits) & ~|(bits & below(bits));
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  function automatic logic [15:0] select(input logic [255:0] pairs, input logic [15:0] onehot);
    logic [15:0] group;
    group = 16'd0;
    for (int g = 0; g < 16; g++) begin
      group = group | ({16{onehot[g]}} & pairs[16*g +: 16]);
    end
    return group;
  endfunction

  // row-pair slots in loading order
  logic [1:0] next_slot;
  logic [3:0] consumed;
  logic       next_waiting;

  assign next_waiting = rowpair_loaded[next_slot] & ~consumed[next_slot];

  // next row pair, column occupancy of both rows
  logic [511:0] next_voxels;
  logic [255:0] next_columns;
  logic [9:0]   next_shift;

  assign next_voxels  = occupancy[next_slot*512 +: 512];
  assign next_columns = next_voxels[255:0] | next_voxels[511:256];
  assign next_shift   = rowpair_shift[next_slot];

  // column pairs seen by each pixel of a pair
  // near[w] covers columns 2w and 2w+1, far[w] columns 2w-1 and 2w. with an even shift 2h
  // pixel 2k reads near[k-h] and pixel 2k+1 far[k-h+1], with an odd shift 2h+1 they read
  // far[k-h] and near[k-h]. source bit i serves pair k = i + h - 1 in both lanes.
  logic [128:0] near_columns;
  logic [129:0] far_columns;
  logic [129:0] lane0_source;
  logic [129:0] lane1_source;

  always_comb begin
    near_columns[128] = 1'b0;
    for (int w = 0; w < 128; w++) begin
      near_columns[w] = next_columns[2*w] | next_columns[2*w+1];
    end
    far_columns[0]   = next_columns[0];
    far_columns[128] = next_columns[255];
    far_columns[129] = 1'b0;
    for (int w = 1; w < 128; w++) begin
      far_columns[w] = next_columns[2*w-1] | next_columns[2*w];
    end
  end

  assign lane0_source = {next_shift[0] ? far_columns[128:0] : near_columns, 1'b0};
  assign lane1_source = next_shift[0] ? {near_columns, 1'b0} : far_columns;

  // shift into pair positions
  // bit i moves up by h + 128 and then down by 129. below h = -128 no column reaches pair 0
  // and the 9-bit amount would wrap, so the result is forced to zero.
  logic [8:0]   pair_offset;
  logic         shift_outside;
  logic [255:0] lane0_shifted;
  logic [255:0] lane1_shifted;

  assign pair_offset   = next_shift[9:1] + 9'd128;
  assign shift_outside = next_shift[9] & ~next_shift[8];
  assign lane0_shifted = shift_outside ? 256'd0 : 256'(({255'd0, lane0_source} << pair_offset) >> 129);
  assign lane1_shifted = shift_outside ? 256'd0 : 256'(({255'd0, lane1_source} << pair_offset) >> 129);

  // staged row pair, shifted while the current one drains
  logic         staged_valid;
  logic [1:0]   staged_slot;
  logic [255:0] staged_lane0;
  logic [255:0] staged_lane1;
  logic         staged_ends;
  logic         fill;
  logic         load;

  assign staged_ends = rowpair_scanline_end[staged_slot] | rowpair_frame_end[staged_slot];
  assign fill        = next_waiting & (~staged_valid | load);

  always_ff @(posedge clk) begin
    if (fill) begin
      staged_lane0 <= lane0_shifted;
      staged_lane1 <= lane1_shifted;
    end
  end

  // scanline held by the row pair being issued
  logic       line_held;
  logic [1:0] line_current_slot;
  logic       scanline_open;

  // opaque pixels of the current scanline
  // the mask has no reset. it is cleared from the build of a scanline's last row pair until
  // the next scanline starts, which also covers the cycles after a reset.
  logic [511:0] opaque;
  logic [1:0]   opaque_accept;
  logic         opaque_clear;

  assign opaque_accept = opaque_set & {2{line_held & (opaque_slot == line_current_slot)}};
  assign opaque_clear  = ~scanline_open | (load & staged_ends);

  always_ff @(posedge clk) begin
    if (opaque_clear) begin
      opaque <= '0;
    end else begin
      for (int k = 0; k < 256; k++) begin
        if (opaque_pair == 8'(k)) begin
          opaque[2*k]   <= opaque[2*k] | opaque_accept[0];
          opaque[2*k+1] <= opaque[2*k+1] | opaque_accept[1];
        end
      end
    end
  end

  // pairs whose enabled pixels are all opaque drop out
  logic [255:0] built_keep;
  logic [255:0] built_lane0;
  logic [255:0] built_lane1;
  logic [15:0]  built_groups;
  logic [15:0]  built_first;
  logic [15:0]  built_second;

  always_comb begin
    for (int k = 0; k < 256; k++) begin
      built_keep[k]  = (staged_lane0[k] & ~opaque[2*k]) | (staged_lane1[k] & ~opaque[2*k+1]);
      built_lane0[k] = staged_lane0[k] & built_keep[k];
      built_lane1[k] = staged_lane1[k] & built_keep[k];
    end
    for (int g = 0; g < 16; g++) begin
      built_groups[g] = |built_keep[16*g +: 16];
    end
  end

  assign built_first  = lowest(built_groups);
  assign built_second = lowest(built_groups & ~built_first);

  // row pair being issued
  // work_single and ahead_single mark a group with one pair left, so that the end of a row
  // pair is known from flops and not from a search.
  logic         current_valid;
  logic [1:0]   current_slot;
  logic [255:0] lane0_live;
  logic [255:0] lane1_live;
  logic [15:0]  groups_waiting;
  logic [15:0]  work_lane0;
  logic [15:0]  work_lane1;
  logic [3:0]   work_index;
  logic         work_single;
  logic [15:0]  ahead_lane0;
  logic [15:0]  ahead_lane1;
  logic [3:0]   ahead_index;
  logic         ahead_valid;
  logic         ahead_single;

  logic [15:0] pending;
  logic [15:0] pick;
  logic        have_pair;
  logic        pick_lane0;
  logic        pick_lane1;
  logic [15:0] refill;
  logic [15:0] refill_lane0;
  logic [15:0] refill_lane1;
  logic [15:0] first_lane0;
  logic [15:0] first_lane1;
  logic [15:0] second_lane0;
  logic [15:0] second_lane1;

  assign pending      = work_lane0 | work_lane1;
  assign pick         = lowest(pending);
  assign have_pair    = |pending;
  assign pick_lane0   = |(work_lane0 & pick);
  assign pick_lane1   = |(work_lane1 & pick);
  assign refill       = lowest(groups_waiting);
  assign refill_lane0 = select(lane0_live, refill);
  assign refill_lane1 = select(lane1_live, refill);
  assign first_lane0  = select(built_lane0, built_first);
  assign first_lane1  = select(built_lane1, built_first);
  assign second_lane0 = select(built_lane0, built_second);
  assign second_lane1 = select(built_lane1, built_second);

  // scanline slot
  logic slot_ok;
  logic go;
  logic take;

  assign slot_ok = line_held | (line_ready & ~line_take);
  assign go      = current_valid & slot_ok & ~issue_hold;
  assign take    = go & ~line_held;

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

  assign advance = go & have_pair & ~split;
  assign finish  = go & ~(have_pair & (~work_single | ahead_valid | split));
  assign load    = staged_valid & (~current_valid | finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot    <= 2'd0;
      consumed     <= 4'd0;
      staged_valid <= 1'b0;
      staged_slot  <= 2'd0;
    end else begin
      consumed <= consumed & rowpair_loaded;
      if (fill) begin
        next_slot           <= next_slot + 2'd1;
        consumed[next_slot] <= 1'b1;
        staged_slot         <= next_slot;
        staged_valid        <= 1'b1;
      end else if (load) begin
        staged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_slot   <= 2'd0;
      groups_waiting <= 16'd0;
      work_lane0     <= 16'd0;
      work_lane1     <= 16'd0;
      work_index     <= 4'd0;
      work_single    <= 1'b0;
      ahead_lane0    <= 16'd0;
      ahead_lane1    <= 16'd0;
      ahead_index    <= 4'd0;
      ahead_valid    <= 1'b0;
      ahead_single   <= 1'b0;
    end else if (load) begin
      current_valid  <= 1'b1;
      current_slot   <= staged_slot;
      groups_waiting <= built_groups & ~built_first & ~built_second;
      work_lane0     <= first_lane0;
      work_lane1     <= first_lane1;
      work_index     <= encode(built_first);
      work_single    <= single(first_lane0 | first_lane1);
      ahead_lane0    <= second_lane0;
      ahead_lane1    <= second_lane1;
      ahead_index    <= encode(built_second);
      ahead_valid    <= |built_second;
      ahead_single   <= single(second_lane0 | second_lane1);
    end else begin
      if (finish) begin
        current_valid <= 1'b0;
      end
      if (advance && !work_single) begin
        work_lane0  <= work_lane0 & ~pick;
        work_lane1  <= work_lane1 & ~pick;
        work_single <= single(pending & ~pick);
      end else if (advance) begin
        work_lane0     <= ahead_lane0;
        work_lane1     <= ahead_lane1;
        work_index     <= ahead_index;
        work_single    <= ahead_single;
        ahead_lane0    <= refill_lane0;
        ahead_lane1    <= refill_lane1;
        ahead_index    <= encode(refill);
        ahead_valid    <= |groups_waiting;
        ahead_single   <= single(refill_lane0 | refill_lane1);
        groups_waiting <= groups_waiting & ~refill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane0_live <= built_lane0;
      lane1_live <= built_lane1;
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
        scanline_open <= ~staged_ends;
        if (!scanline_open) begin
          line_held <= 1'b0;
        end
      end
    end
  end

  // fed cycles
  // a row pair in its shift cycle has no mask yet, so that cycle is decided one cycle later
  // and every fed cycle is counted two cycles after it.
  logic head_slot_ok;
  logic fed_now;
  logic fed_early;
  logic fed_shifting;

  assign head_slot_ok = scanline_open | (line_ready & ~line_take);
  assign fed_now      = current_valid ? have_pair & slot_ok : staged_valid & (|built_groups) & head_slot_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fed_early    <= 1'b0;
      fed_shifting <= 1'b0;
    end else begin
      fed_early    <= fed_now;
      fed_shifting <= ~current_valid & ~staged_valid & next_waiting & head_slot_ok;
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
      issue_pair          <= {work_index, encode(pick)};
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
      count_fed           <= fed_early | (fed_shifting & (|built_groups));
    end
  end

  // the staged and head slots stay loaded until the last issue has gone
  assert property (@(posedge clk) current_valid |-> rowpair_loaded[current_slot])
    else $error("skip_engine: row pair in slot %0d released while it issues", current_slot);
  assert property (@(posedge clk) staged_valid |-> rowpair_loaded[staged_slot])
    else $error("skip_engine: staged row pair in slot %0d released", staged_slot);

endmodule
