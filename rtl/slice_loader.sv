module slice_loader (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [63:0]          s_axis_tdata,
  input  logic [7:0]           s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic [1:0]           s_axis_tuser,

  output logic                 frame_start_request,
  input  logic                 frame_start_grant,
  input  logic                 frame_start_parity,

  output logic                 bank_even_csb,
  output logic                 bank_even_web,
  output logic [3:0]           bank_even_wmask,
  output logic [7:0]           bank_even_addr,
  output logic [31:0]          bank_even_din,
  output logic                 bank_odd_csb,
  output logic                 bank_odd_web,
  output logic [3:0]           bank_odd_wmask,
  output logic [7:0]           bank_odd_addr,
  output logic [31:0]          bank_odd_din,

  output logic [3:0]           rowpair_loaded,
  output logic [3:0][9:0]      rowpair_shift,
  output logic [3:0][3:0]      rowpair_weight_x,
  output logic [3:0][3:0]      rowpair_weight_y,
  output logic [3:0]           rowpair_scanline_end,
  output logic [3:0]           rowpair_frame_end,
  output logic [3:0]           rowpair_parity,
  input  logic [3:0]           rowpair_release,
  output logic [2047:0]        occupancy
);

  typedef struct packed {
    logic [1:0]  user;
    logic        last;
    logic [7:0]  keep;
    logic [63:0] data;
  } beat_t;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_DESCRIPTOR,
    EXPECT_DATA,
    DROP_PACKET
  } parse_state_t;

  // input registers at the pins
  logic  input_valid;
  beat_t input_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_beat <= '{user: s_axis_tuser, last: s_axis_tlast, keep: s_axis_tkeep, data: s_axis_tdata};
  end

  // skid queue
  // tready is a register and drops a cycle late, while one more beat may sit in
  // the input registers. Three entries keep one beat a cycle flowing.
  beat_t      queue [3];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [1:0] queue_count;
  logic       head_valid;
  beat_t      head;
  logic       pop;
  logic [2:0] queue_claimed;

  assign head_valid = queue_count != 2'd0;
  assign head = queue_read[1] ? queue[2] : queue_read[0] ? queue[1] : queue[0];
  assign queue_claimed = {1'b0, queue_count} + {2'b00, input_valid} + {2'b00, s_axis_tready} - {2'b00, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      if (input_valid) begin
        queue_write <= queue_write == 2'd2 ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read == 2'd2 ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, input_valid} - {1'b0, pop};
      s_axis_tready <= queue_claimed <= 3'd2;
      assert (!(input_valid && queue_count == 2'd3 && !pop));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (input_valid && queue_write == 2'(entry)) begin
        queue[entry] <= input_beat;
      end
    end
  end

  // parser state
  parse_state_t state;
  logic         synchronized;
  logic         granted;
  logic         frame_parity;
  logic [1:0]   load_slot;
  logic         high_half_pending;
  logic         run_row;
  logic [4:0]   run_group;
  logic [4:0]   run_last_group;
  logic [2:0]   run_first_byte;
  logic [2:0]   run_last_byte;
  logic         run_first_beat;

  // header
  logic header_start;
  logic header_wanted;
  logic header_accept;
  logic header_drop;

  assign header_start = head.user[0];
  assign header_wanted = synchronized || header_start;
  assign header_accept = head_valid && state == EXPECT_HEADER && header_wanted
                         && !rowpair_loaded[load_slot] && (granted || !header_start);
  assign header_drop = head_valid && state == EXPECT_HEADER && !header_wanted;

  // descriptor
  logic [7:0] descriptor_first;
  logic [7:0] descriptor_last;
  logic       descriptor_take;

  assign descriptor_first = head.data[7:0];
  assign descriptor_last = head.data[15:8];
  assign descriptor_take = head_valid && state == EXPECT_DESCRIPTOR;

  // stored bytes of a data beat
  logic       data_take;
  logic       run_done;
  logic [7:0] stored;
  logic       low_stored;
  logic       high_stored;
  logic       write_high;
  logic       write;
  logic       beat_done;
  logic [3:0] write_mask;
  logic [5:0] write_group;

  assign data_take = head_valid && state == EXPECT_DATA;
  assign run_done = run_group == run_last_group;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stored[i] = head.keep[i]
                  && (!run_first_beat || 3'(i) >= run_first_byte)
                  && (!run_done || 3'(i) <= run_last_byte);
    end
  end

  assign low_stored = |stored[3:0];
  assign high_stored = |stored[7:4];
  assign write_high = high_half_pending || !low_stored;
  assign write = data_take && (low_stored || high_stored);
  assign beat_done = data_take && !(!high_half_pending && low_stored && high_stored);
  assign write_mask = write_high ? stored[7:4] : stored[3:0];
  assign write_group = {run_group, write_high};

  // end of a row pair
  logic drop_take;
  logic close;

  assign drop_take = head_valid && state == DROP_PACKET;
  assign close = head.last && (header_accept || descriptor_take || beat_done);
  assign pop = header_accept || header_drop || descriptor_take || beat_done || drop_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EXPECT_HEADER;
      synchronized <= 1'b0;
      load_slot <= 2'd0;
      high_half_pending <= 1'b0;
      run_first_beat <= 1'b0;
    end else begin
      if (close) begin
        state <= EXPECT_HEADER;
        load_slot <= load_slot + 2'd1;
      end else if (header_accept) begin
        state <= EXPECT_DESCRIPTOR;
      end else if (header_drop && !head.last) begin
        state <= DROP_PACKET;
      end else if (descriptor_take && descriptor_last >= descriptor_first) begin
        state <= EXPECT_DATA;
      end else if (beat_done && run_done) begin
        state <= EXPECT_DESCRIPTOR;
      end else if (drop_take && head.last) begin
        state <= EXPECT_HEADER;
      end
      if (header_accept) begin
        synchronized <= 1'b1;
      end
      if (data_take) begin
        high_half_pending <= !high_half_pending && low_stored && high_stored;
      end
      if (descriptor_take) begin
        run_first_beat <= 1'b1;
      end else if (beat_done) begin
        run_first_beat <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      run_row <= head.data[16];
      run_group <= descriptor_first[7:3];
      run_last_group <= descriptor_last[7:3];
      run_first_byte <= descriptor_first[2:0];
      run_last_byte <= descriptor_last[2:0];
    end else if (beat_done) begin
      run_group <= run_group + 5'd1;
    end
  end

  // frame start
  logic start_held;
  logic granted_next;

  assign start_held = head_valid && state == EXPECT_HEADER && header_start;
  assign granted_next = !header_accept && (granted || (frame_start_grant && frame_start_request));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      frame_parity <= 1'b0;
      frame_start_request <= 1'b0;
    end else begin
      granted <= granted_next;
      if (frame_start_grant && frame_start_request) begin
        frame_parity <= frame_start_parity;
      end
      frame_start_request <= start_held && !header_accept && !granted_next;
    end
  end

  // row-pair slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rowpair_loaded <= 4'b0000;
      rowpair_shift <= '0;
      rowpair_weight_x <= '0;
      rowpair_weight_y <= '0;
      rowpair_scanline_end <= 4'b0000;
      rowpair_frame_end <= 4'b0000;
      rowpair_parity <= 4'b0000;
    end else begin
      rowpair_loaded <= rowpair_loaded & ~rowpair_release;
      if (close) begin
        rowpair_loaded[load_slot] <= 1'b1;
      end
      if (header_accept) begin
        assert (!rowpair_loaded[load_slot]);
        rowpair_shift[load_slot] <= head.data[9:0];
        rowpair_weight_x[load_slot] <= head.data[13:10];
        rowpair_weight_y[load_slot] <= head.data[17:14];
        rowpair_scanline_end[load_slot] <= head.data[18] || head.user[1];
        rowpair_frame_end[load_slot] <= head.user[1];
        rowpair_parity[load_slot] <= frame_parity;
      end
    end
  end

  // occupancy, cleared at the header and set per written byte
  logic [3:0][1:0] occupancy_select;
  logic [63:0]     occupancy_group;
  logic [3:0]      occupancy_clear;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      occupancy_clear[slot] = header_accept && load_slot == 2'(slot);
      for (int row = 0; row < 2; row++) begin
        occupancy_select[slot][row] = write && load_slot == 2'(slot) && run_row == 1'(row);
      end
    end
    for (int group = 0; group < 64; group++) begin
      occupancy_group[group] = write_group == 6'(group);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int row = 0; row < 2; row++) begin
          for (int group = 0; group < 64; group++) begin
            for (int column = 0; column < 4; column++) begin
              occupancy[slot * 512 + row * 256 + group * 4 + column] <=
                (occupancy[slot * 512 + row * 256 + group * 4 + column] && !occupancy_clear[slot])
                || (occupancy_select[slot][row] && occupancy_group[group] && write_mask[column]);
            end
          end
        end
      end
    end
  end

  // bank writes, columns 4m and 4m + 1 to the even word
  logic [15:0] even_bytes;
  logic [15:0] odd_bytes;
  logic        even_write;
  logic        odd_write;

  assign even_write = write && write_mask[1:0] != 2'b00;
  assign odd_write = write && write_mask[3:2] != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_even_csb <= 1'b1;
      bank_even_web <= 1'b1;
      bank_odd_csb <= 1'b1;
      bank_odd_web <= 1'b1;
    end else begin
      bank_even_csb <= !even_write;
      bank_even_web <= !even_write;
      bank_odd_csb <= !odd_write;
      bank_odd_web <= !odd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bank_even_addr <= {load_slot, write_group};
      bank_odd_addr <= {load_slot, write_group};
      bank_even_wmask <= run_row ? {write_mask[1:0], 2'b00} : {2'b00, write_mask[1:0]};
      bank_odd_wmask <= run_row ? {write_mask[3:2], 2'b00} : {2'b00, write_mask[3:2]};
      even_bytes <= write_high ? head.data[47:32] : head.data[15:0];
      odd_bytes <= write_high ? head.data[63:48] : head.data[31:16];
    end
  end

  assign bank_even_din = {even_bytes, even_bytes};
  assign bank_odd_din = {odd_bytes, odd_bytes};

endmodule
