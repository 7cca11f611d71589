module compositor #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lookup_valid,
  input  logic [7:0]           lookup_pair,
  input  logic [1:0]           lookup_enable,
  input  logic [1:0]           lookup_line_slot,

  input  logic                 shade_valid,
  input  logic [23:0]          shade_color0,
  input  logic [8:0]           shade_step0,
  input  logic [23:0]          shade_color1,
  input  logic [8:0]           shade_step1,
  input  logic [7:0]           shade_pair,
  input  logic [1:0]           shade_enable,
  input  logic [1:0]           shade_line_slot,
  input  logic                 shade_parity,
  input  logic                 shade_scanline_last,
  input  logic                 shade_frame_end,

  input  logic [1:0][7:0]      param_threshold,

  output logic                 line_read_valid,
  output logic [1:0]           line_read_slot,
  output logic [7:0]           line_read_address,
  input  logic [31:0]          line_read_data_even,
  input  logic [31:0]          line_read_data_odd,

  output logic [1:0]           line_write_enable,
  output logic [1:0]           line_write_slot,
  output logic [7:0]           line_write_address,
  output logic [31:0]          line_write_data_even,
  output logic [31:0]          line_write_data_odd,

  output logic [1:0]           opaque_set,
  output logic [7:0]           opaque_pair,
  output logic [1:0]           opaque_slot,

  output logic                 scanline_done,
  output logic [1:0]           scanline_done_slot,
  output logic                 scanline_done_parity,
  output logic                 scanline_done_frame_end
);

  // both lanes stay in place for LANES = 1, the skip engine then enables one lane a cycle
  if (LANES != 1 && LANES != 2) begin : g_lanes_unsupported
    $error("compositor: LANES must be 1 or 2, not %0d", LANES);
  end

  // lookup tags, cycles L+1 to L+3
  logic [1:0] read_enable;
  logic [1:0] read_slot;
  logic [7:0] read_pair;
  logic [1:0] fetch_enable;
  logic [1:0] fetch_slot;
  logic [7:0] fetch_pair;
  logic [1:0] next_enable;
  logic [1:0] next_slot;
  logic [7:0] next_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read_valid <= 1'b0;
      read_enable     <= 2'b00;
      read_slot       <= 2'd0;
      read_pair       <= 8'd0;
      fetch_enable    <= 2'b00;
      fetch_slot      <= 2'd0;
      fetch_pair      <= 8'd0;
      next_enable     <= 2'b00;
      next_slot       <= 2'd0;
      next_pair       <= 8'd0;
    end else begin
      line_read_valid <= lookup_valid & (|lookup_enable);
      read_enable     <= lookup_valid ? lookup_enable : 2'b00;
      read_slot       <= lookup_line_slot;
      read_pair       <= lookup_pair;
      fetch_enable    <= read_enable;
      fetch_slot      <= read_slot;
      fetch_pair      <= read_pair;
      next_enable     <= fetch_enable;
      next_slot       <= fetch_slot;
      next_pair       <= fetch_pair;
    end
  end

  assign line_read_slot    = read_slot;
  assign line_read_address = read_pair;

  // blends in flight
  logic [1:0]      blend_enable;
  logic [1:0][31:0] blend_result;
  logic [1:0][31:0] recent_data;
  logic [1:0]      recent_enable;
  logic [1:0]      recent_slot;
  logic [7:0]      recent_pair;
  logic            recent_parity;
  logic            recent_last;
  logic            recent_frame_end;
  logic [1:0][31:0] older_data;
  logic [1:0]      older_enable;
  logic [1:0]      older_slot;
  logic [7:0]      older_pair;
  logic [1:0][31:0] oldest_data;

  assign blend_enable = shade_valid ? shade_enable : 2'b00;

  // bypass selects for the next blend
  // the match is taken one cycle early against the blend now in progress and the two
  // registered results, so that only the data mux stays on the loop.
  logic [1:0] match_blend;
  logic [1:0] match_recent;
  logic [1:0] match_older;
  logic [1:0] select_recent;
  logic [1:0] select_older;
  logic [1:0] select_oldest;
  logic [1:0] select_memory;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      match_blend[lane]  = blend_enable[lane] & (shade_line_slot == next_slot) & (shade_pair == next_pair);
      match_recent[lane] = recent_enable[lane] & (recent_slot == next_slot) & (recent_pair == next_pair);
      match_older[lane]  = older_enable[lane] & (older_slot == next_slot) & (older_pair == next_pair);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_recent <= 2'b00;
      select_older  <= 2'b00;
      select_oldest <= 2'b00;
      select_memory <= 2'b11;
    end else begin
      select_recent <= match_blend;
      select_older  <= ~match_blend & match_recent;
      select_oldest <= ~match_blend & ~match_recent & match_older;
      select_memory <= ~match_blend & ~match_recent & ~match_older;
    end
  end

  // blend, cycle B
  logic [7:0]       threshold;
  logic [1:0][31:0] operand;
  logic [1:0][31:0] read_word;
  logic [1:0][23:0] color;
  logic [1:0][8:0]  step;

  assign threshold = param_threshold[shade_parity];
  assign read_word = {line_read_data_odd, line_read_data_even};
  assign color     = {shade_color1, shade_color0};
  assign step      = {shade_step1, shade_step0};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      operand[lane] = ({32{select_recent[lane]}} & recent_data[lane])
                    | ({32{select_older[lane]}} & older_data[lane])
                    | ({32{select_oldest[lane]}} & oldest_data[lane])
                    | ({32{select_memory[lane]}} & read_word[lane]);
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0]       transmittance;
    logic             held;
    logic [2:0][15:0] channel_product;
    logic [2:0][16:0] channel_sum;
    logic [31:0]      blended;

    assign transmittance = operand[lane][31:24];
    assign held          = ~transmittance >= threshold;

    // rounding constant rides in the low byte of the accumulate term
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      assign channel_product[channel] = transmittance * color[lane][8*channel +: 8];
      assign channel_sum[channel]     = {1'b0, operand[lane][8*channel +: 8], 8'h80}
                                      + {1'b0, channel_product[channel]};
      assign blended[8*channel +: 8] = channel_sum[channel][16] ? 8'hff : channel_sum[channel][15:8];
    end

    assign blended[31:24]     = 8'((16'(transmittance) * 16'(step[lane])) >> 8);
    assign blend_result[lane] = held ? operand[lane] : blended;
  end

  // write-back, loaded by the line buffer at the end of B
  assign line_write_enable    = blend_enable;
  assign line_write_slot      = shade_line_slot;
  assign line_write_address   = shade_pair;
  assign line_write_data_even = blend_result[0];
  assign line_write_data_odd  = blend_result[1];

  // results of B-1, B-2 and B-3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_enable    <= 2'b00;
      recent_slot      <= 2'd0;
      recent_pair      <= 8'd0;
      recent_parity    <= 1'b0;
      recent_last      <= 1'b0;
      recent_frame_end <= 1'b0;
      older_enable     <= 2'b00;
      older_slot       <= 2'd0;
      older_pair       <= 8'd0;
    end else begin
      recent_enable    <= blend_enable;
      recent_slot      <= shade_line_slot;
      recent_pair      <= shade_pair;
      recent_parity    <= shade_parity;
      recent_last      <= shade_valid & shade_scanline_last;
      recent_frame_end <= shade_frame_end;
      older_enable     <= recent_enable;
      older_slot       <= recent_slot;
      older_pair       <= recent_pair;
    end
  end

  always_ff @(posedge clk) begin
    recent_data <= blend_result;
    older_data  <= recent_data;
    oldest_data <= older_data;
  end

  // opaque report and scanline end, cycle B+2
  logic [7:0] recent_threshold;
  logic [1:0] recent_opaque;

  assign recent_threshold = param_threshold[recent_parity];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      recent_opaque[lane] = recent_enable[lane] & (~recent_data[lane][31:24] >= recent_threshold);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opaque_set              <= 2'b00;
      opaque_pair             <= 8'd0;
      opaque_slot             <= 2'd0;
      scanline_done           <= 1'b0;
      scanline_done_slot      <= 2'd0;
      scanline_done_parity    <= 1'b0;
      scanline_done_frame_end <= 1'b0;
    end else begin
      opaque_set              <= recent_opaque;
      opaque_pair             <= recent_pair;
      opaque_slot             <= recent_slot;
      scanline_done           <= recent_last;
      scanline_done_slot      <= recent_slot;
      scanline_done_parity    <= recent_parity;
      scanline_done_frame_end <= recent_frame_end;
    end
  end

  // the shade stage must carry the pair looked up four cycles earlier
  assert property (@(posedge clk) disable iff (!rst_n)
    (blend_enable != 2'b00) |-> (blend_enable == $past(next_enable)
                                 && shade_line_slot == $past(next_slot)
                                 && shade_pair == $past(next_pair)))
    else $error("compositor: shade stage does not match the lookup four cycles earlier");

  // every write still ahead of the SRAM must be the bypass source, newest first
  for (genvar lane = 0; lane < 2; lane++) begin : g_bypass_check
    assert property (@(posedge clk) disable iff (!rst_n)
      blend_enable[lane] |-> (select_recent[lane] == (recent_enable[lane] && recent_slot == shade_line_slot
                                                      && recent_pair == shade_pair)
                              && select_older[lane] == (!select_recent[lane] && older_enable[lane]
                                                        && older_slot == shade_line_slot
                                                        && older_pair == shade_pair)
                              && select_oldest[lane] == (!select_recent[lane] && !select_older[lane]
                                                         && $past(older_enable[lane])
                                                         && $past(older_slot) == shade_line_slot
                                                         && $past(older_pair) == shade_pair)))
      else $error("compositor: lane %0d reads pair %0d past a pending write", lane, shade_pair);
  end

endmodule
