module warp (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 band_ready,
  input  logic [1:0]           band_top_slot,
  input  logic [1:0]           band_bottom_slot,
  input  logic                 band_parity,
  input  logic                 band_frame_end,
  input  logic                 band_empty,
  output logic                 band_done,

  output logic                 warp_read_valid,
  output logic [7:0]           warp_read_address_even,
  output logic [7:0]           warp_read_address_odd,
  input  logic [31:0]          warp_top_even,
  input  logic [31:0]          warp_top_odd,
  input  logic [31:0]          warp_bottom_even,
  input  logic [31:0]          warp_bottom_odd,

  input  logic [1:0][23:0]     param_warp_u0,
  input  logic [1:0][23:0]     param_warp_ux,
  input  logic [1:0][23:0]     param_warp_uy,
  input  logic [1:0][3:0]      param_warp_fv,
  input  logic [1:0][9:0]      param_screen_width,
  input  logic [1:0][9:0]      param_screen_x0,
  input  logic [1:0][31:0]     param_frame_base,
  input  logic [1:0][31:0]     param_frame_stride,

  output logic                 pixel_valid,
  input  logic                 pixel_ready,
  output logic [31:0]          pixel_data,
  output logic [31:0]          pixel_address,
  output logic                 pixel_row_last,
  output logic                 frame_end
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_ROW,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  localparam logic [31:0] CLEARED_WORD = 32'hFF00_0000;
  localparam int          QUEUE_DEPTH  = 8;

  function automatic logic [7:0] lerp(input logic [7:0] near, input logic [7:0] far, input logic [3:0] weight);
    logic [12:0] sum;
    sum = 13'(near) * (13'd16 - 13'(weight)) + 13'(far) * 13'(weight) + 13'd8;
    return 8'(sum >> 4);
  endfunction

  state_t      state;
  logic        parity;
  logic        frame_last;
  logic        empty;
  logic        first_band;
  logic [23:0] row_u;
  logic [23:0] pixel_u;
  logic [29:0] row_word;
  logic [29:0] pixel_word;
  logic [9:0]  pixels_left;
  logic [3:0]  outstanding;

  // parameters of the band's frame
  logic [23:0] warp_u0;
  logic [23:0] warp_ux;
  logic [23:0] warp_uy;
  logic [3:0]  warp_fv;
  logic [9:0]  screen_width;
  logic [9:0]  screen_x0;
  logic [29:0] frame_base;
  logic [29:0] frame_stride;

  assign warp_u0      = param_warp_u0[parity];
  assign warp_ux      = param_warp_ux[parity];
  assign warp_uy      = param_warp_uy[parity];
  assign warp_fv      = param_warp_fv[parity];
  assign screen_width = param_screen_width[parity];
  assign screen_x0    = param_screen_x0[parity];
  assign frame_base   = param_frame_base[parity][31:2];
  assign frame_stride = param_frame_stride[parity][31:2];

  // row start
  logic [23:0] start_u;
  logic [29:0] start_word;
  logic        no_pixels;

  assign start_u    = (first_band ? warp_u0 : row_u) + (first_band ? 24'd0 : warp_uy);
  assign start_word = (first_band ? frame_base : row_word) + (first_band ? {20'd0, screen_x0} : frame_stride);
  assign no_pixels  = empty || screen_width == 10'd0;

  // read issue, one credit per pixel until it is taken
  // A credit returns in the cycle its pixel is taken, which keeps one pixel
  // per cycle around the eight-cycle loop from issue to the frame writer.
  logic        issue;
  logic        issue_last;
  logic        pixel_take;
  logic [15:0] index;
  logic        index_in_line;
  logic        left_in;
  logic        right_in;

  assign pixel_take    = pixel_valid && pixel_ready;
  assign issue         = state == STATE_ROW && (!outstanding[3] || pixel_take);
  assign issue_last    = pixels_left == 10'd0;
  assign index         = pixel_u[23:8];
  assign index_in_line = index[15:9] == 7'd0;
  assign left_in       = index_in_line;
  assign right_in      = (index_in_line && index[8:0] != 9'h1FF) || index == 16'hFFFF;

  // band sequencing
  // A band is taken only in idle, at least two cycles after band_done, so a
  // late drop of band_ready never offers the finished band twice. The next
  // band also waits until every pixel has been taken, which keeps the parity,
  // fv and the address counter on one band at a time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      parity      <= 1'b0;
      frame_last  <= 1'b0;
      empty       <= 1'b0;
      first_band  <= 1'b1;
      pixels_left <= 10'd0;
      outstanding <= 4'd0;
      frame_end   <= 1'b0;
    end else begin
      credit_bound: assert (outstanding <= 4'd8);
      band_slots_apart: assert (!(state == STATE_IDLE && band_ready && !band_empty) || band_top_slot != band_bottom_slot);
      frame_end   <= 1'b0;
      outstanding <= outstanding + {3'd0, issue} - {3'd0, pixel_take};
      case (state)
        STATE_IDLE: begin
          if (band_ready) begin
            parity     <= band_parity;
            frame_last <= band_frame_end || band_empty;
            empty      <= band_empty;
            state      <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          pixels_left <= screen_width - 10'd1;
          state       <= no_pixels ? STATE_DRAIN : STATE_ROW;
        end
        STATE_ROW: begin
          if (issue) begin
            pixels_left <= pixels_left - 10'd1;
            if (issue_last) begin
              state <= STATE_DRAIN;
            end
          end
        end
        STATE_DRAIN: begin
          if (outstanding == 4'd0) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          frame_end  <= frame_last;
          first_band <= frame_last;
          state      <= STATE_IDLE;
        end
      endcase
    end
  end

  // row and pixel positions
  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      row_u    <= start_u;
      pixel_u  <= start_u;
      row_word <= start_word;
    end else if (issue) begin
      pixel_u <= pixel_u + warp_ux;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SETUP) begin
      pixel_word <= start_word;
    end else if (pixel_take) begin
      pixel_word <= pixel_word + 30'd1;
    end
  end

  assign pixel_address = {pixel_word, 2'b00};

  // read request and its delay to the returned words
  logic [3:1] read_valid;
  logic [3:0] read_left_in;
  logic [3:0] read_right_in;
  logic [3:0] read_swap;
  logic [3:0] read_last;
  logic [3:0] read_weight [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_read_valid <= 1'b0;
      read_valid      <= 3'd0;
    end else begin
      warp_read_valid <= issue;
      read_valid      <= {read_valid[2:1], warp_read_valid};
    end
  end

  // pixel 512 wraps the even address to 0, and its word is replaced by the cleared one
  always_ff @(posedge clk) begin
    if (issue) begin
      warp_read_address_odd  <= index[8:1];
      warp_read_address_even <= index[8:1] + {7'd0, index[0]};
      read_left_in[0]        <= left_in;
      read_right_in[0]       <= right_in;
      read_swap[0]           <= index[0];
      read_last[0]           <= issue_last;
      read_weight[0]         <= pixel_u[7:4];
    end
    read_left_in[3:1]  <= read_left_in[2:0];
    read_right_in[3:1] <= read_right_in[2:0];
    read_swap[3:1]     <= read_swap[2:0];
    read_last[3:1]     <= read_last[2:0];
    read_weight[1]     <= read_weight[0];
    read_weight[2]     <= read_weight[1];
    read_weight[3]     <= read_weight[2];
  end

  // capture, pixel i on the left and i + 1 on the right
  logic        capture_valid;
  logic        capture_last;
  logic [3:0]  capture_weight;
  logic [31:0] top_left;
  logic [31:0] top_right;
  logic [31:0] bottom_left;
  logic [31:0] bottom_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      band_done     <= 1'b0;
    end else begin
      capture_valid <= read_valid[3];
      band_done     <= (read_valid[3] && read_last[3]) || (state == STATE_SETUP && no_pixels);
    end
  end

  always_ff @(posedge clk) begin
    capture_last   <= read_last[3];
    capture_weight <= read_weight[3];
    if (!read_left_in[3]) begin
      top_left    <= CLEARED_WORD;
      bottom_left <= CLEARED_WORD;
    end else if (read_swap[3]) begin
      top_left    <= warp_top_odd;
      bottom_left <= warp_bottom_odd;
    end else begin
      top_left    <= warp_top_even;
      bottom_left <= warp_bottom_even;
    end
    if (!read_right_in[3]) begin
      top_right    <= CLEARED_WORD;
      bottom_right <= CLEARED_WORD;
    end else if (read_swap[3]) begin
      top_right    <= warp_top_even;
      bottom_right <= warp_bottom_even;
    end else begin
      top_right    <= warp_top_odd;
      bottom_right <= warp_bottom_odd;
    end
  end

  // horizontal lerps
  logic        across_valid;
  logic        across_last;
  logic [31:0] across_top;
  logic [31:0] across_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      across_valid <= 1'b0;
    end else begin
      across_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    across_last <= capture_last;
    for (int c = 0; c < 4; c++) begin
      across_top[8*c +: 8]    <= lerp(top_left[8*c +: 8], top_right[8*c +: 8], capture_weight);
      across_bottom[8*c +: 8] <= lerp(bottom_left[8*c +: 8], bottom_right[8*c +: 8], capture_weight);
    end
  end

  // vertical lerp, alpha from transmittance
  logic [31:0] blended;
  logic [31:0] warped;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      blended[8*c +: 8] = lerp(across_top[8*c +: 8], across_bottom[8*c +: 8], warp_fv);
    end
  end

  assign warped = {~blended[31:24], blended[23:0]};

  // output queue
  logic [32:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        queue_empty;
  logic        queue_full;
  logic        queue_pop;

  assign queue_empty = queue_write == queue_read;
  assign queue_full  = queue_write == {~queue_read[3], queue_read[2:0]};
  assign queue_pop   = !queue_empty && (!pixel_valid || pixel_ready);

  always_ff @(posedge clk) begin
    if (across_valid) begin
      queue[queue_write[2:0]] <= {across_last, warped};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write    <= 4'd0;
      queue_read     <= 4'd0;
      pixel_valid    <= 1'b0;
      pixel_row_last <= 1'b0;
    end else begin
      queue_no_overflow: assert (!(across_valid && queue_full));
      if (across_valid) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read     <= queue_read + 4'd1;
        pixel_row_last <= queue[queue_read[2:0]][32];
        pixel_valid    <= 1'b1;
      end else if (pixel_ready) begin
        pixel_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      pixel_data <= queue[queue_read[2:0]][31:0];
    end
  end

endmodule
