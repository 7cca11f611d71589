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

  // A burst's length is known only when its last beat is packed, so its AW
  // follows that beat. The queue, the skid buffer and the output register
  // hold 16 beats, a whole burst, to avoid a deadlock with a slave that
  // waits for AWVALID before it raises WREADY.
  localparam int BEAT_DEPTH = 14;

  // pixels stall while this many bursts wait for a response
  localparam int OWED_LIMIT = 63;

  assign m_axi_awsize  = 3'd3;
  assign m_axi_awburst = 2'd1;

  // beat packing
  logic        pixel_take;
  logic        upper;
  logic [28:0] dword;
  logic        beat_open;
  logic        beat_first;
  logic        beat_close;
  logic        burst_open;
  logic [3:0]  burst_length;
  logic [28:0] burst_start;
  logic [3:0]  length_now;
  logic [28:0] start_now;
  logic        burst_close;

  assign pixel_take  = pixel_valid && pixel_ready;
  assign upper       = pixel_address[2];
  assign dword       = pixel_address[31:3];
  assign beat_first  = !beat_open;
  assign beat_close  = upper || pixel_row_last;
  assign length_now  = !beat_first ? burst_length : burst_open ? burst_length + 4'd1 : 4'd0;
  assign start_now   = burst_open ? burst_start : dword;
  assign burst_close = beat_close && (length_now == 4'd15 || dword[8:0] == 9'h1FF || pixel_row_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_open  <= 1'b0;
      burst_open <= 1'b0;
    end else if (pixel_take) begin
      pixel_aligned: assert (pixel_address[1:0] == 2'b00);
      beat_second_half: assert (beat_first || upper);
      beat_open  <= !beat_close;
      burst_open <= !burst_close;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_take) begin
      burst_length <= length_now;
      burst_start  <= start_now;
    end
  end

  // beat queue, each entry {last, upper strobe, lower strobe, upper data, lower data}
  logic [66:0] beats [BEAT_DEPTH];
  logic [3:0]  beat_write;
  logic [3:0]  beat_read;
  logic [4:0]  beat_count;
  logic [4:0]  beat_count_next;
  logic        beat_push;
  logic        beat_pop;
  logic [66:0] beat_head;

  assign beat_push       = pixel_take && beat_close;
  assign beat_count_next = beat_count + {4'd0, beat_push} - {4'd0, beat_pop};

  always_comb begin
    beat_head = beats[0];
    for (int k = 1; k < BEAT_DEPTH; k++) begin
      if (beat_read == 4'(k)) begin
        beat_head = beats[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_take) begin
      beats[beat_write][66] <= burst_close;
      if (upper) begin
        beats[beat_write][65]    <= 1'b1;
        beats[beat_write][63:32] <= pixel_data;
        if (beat_first) begin
          beats[beat_write][64]   <= 1'b0;
          beats[beat_write][31:0] <= 32'd0;
        end
      end else begin
        beats[beat_write][65:64] <= 2'b01;
        beats[beat_write][63:0]  <= {32'd0, pixel_data};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write <= 4'd0;
      beat_read  <= 4'd0;
      beat_count <= 5'd0;
    end else begin
      if (beat_push) begin
        beat_write <= beat_write == 4'(BEAT_DEPTH - 1) ? 4'd0 : beat_write + 4'd1;
      end
      if (beat_pop) begin
        beat_read <= beat_read == 4'(BEAT_DEPTH - 1) ? 4'd0 : beat_read + 4'd1;
      end
      beat_count <= beat_count_next;
    end
  end

  // write data channel with skid buffer
  logic        w_skid_valid;
  logic [66:0] w_skid;

  assign beat_pop = beat_count != 5'd0 && !w_skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wlast  <= 1'b0;
      m_axi_wstrb  <= 8'h00;
      w_skid_valid <= 1'b0;
    end else if (!m_axi_wvalid || m_axi_wready) begin
      if (w_skid_valid) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wlast  <= w_skid[66];
        m_axi_wstrb  <= {{4{w_skid[65]}}, {4{w_skid[64]}}};
        w_skid_valid <= 1'b0;
      end else begin
        m_axi_wvalid <= beat_pop;
        m_axi_wlast  <= beat_pop && beat_head[66];
        m_axi_wstrb  <= {{4{beat_head[65]}}, {4{beat_head[64]}}};
      end
    end else if (beat_pop) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axi_wvalid || m_axi_wready) begin
      m_axi_wdata <= w_skid_valid ? w_skid[63:0] : beat_head[63:0];
    end
    if (beat_pop) begin
      w_skid <= beat_head;
    end
  end

  // write address channel with skid buffer
  logic        aw_skid_valid;
  logic        aw_skid_valid_next;
  logic [28:0] aw_skid_start;
  logic [3:0]  aw_skid_length;
  logic [28:0] aw_start;
  logic [3:0]  aw_length;
  logic        aw_push;

  assign aw_push = pixel_take && burst_close;

  always_comb begin
    aw_skid_valid_next = aw_skid_valid;
    if (!m_axi_awvalid || m_axi_awready) begin
      aw_skid_valid_next = aw_skid_valid && aw_push;
    end else if (aw_push) begin
      aw_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      aw_skid_valid <= aw_skid_valid_next;
      if (!m_axi_awvalid || m_axi_awready) begin
        m_axi_awvalid <= aw_skid_valid || aw_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axi_awvalid || m_axi_awready) begin
      aw_start  <= aw_skid_valid ? aw_skid_start : start_now;
      aw_length <= aw_skid_valid ? aw_skid_length : length_now;
    end
    if (aw_push && (aw_skid_valid || (m_axi_awvalid && !m_axi_awready))) begin
      aw_skid_start  <= start_now;
      aw_skid_length <= length_now;
    end
  end

  assign m_axi_awaddr = {aw_start, 3'b000};
  assign m_axi_awlen  = {4'd0, aw_length};

  // write responses
  logic b_taken;
  logic b_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_taken <= 1'b0;
      b_error <= 1'b0;
    end else begin
      b_taken <= m_axi_bvalid && m_axi_bready;
      b_error <= m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00;
    end
  end

  // response ready, from a flop beside the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
    end
  end

  assign count_b_response = b_taken;
  assign count_b_error    = b_error;

  // frame completion: each ended frame waits for the responses owed when it ended
  logic [5:0]      owed;
  logic [5:0]      owed_next;
  logic [1:0]      marker_valid;
  logic [1:0][5:0] marker_owed;
  logic [1:0]      marker_valid_next;
  logic [1:0][5:0] marker_owed_next;
  logic [1:0][5:0] marker_owed_paid;
  logic            head_done;

  assign owed_next = owed + {5'd0, aw_push} - {5'd0, b_taken && owed != 6'd0};
  assign head_done = marker_valid[0] && marker_owed[0] == 6'd0;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      marker_owed_paid[k] = marker_owed[k] - {5'd0, b_taken && marker_owed[k] != 6'd0};
    end
    if (head_done) begin
      marker_valid_next = {1'b0, marker_valid[1]};
      marker_owed_next  = {marker_owed_paid[1], marker_owed_paid[1]};
    end else begin
      marker_valid_next = marker_valid;
      marker_owed_next  = marker_owed_paid;
    end
    if (frame_end) begin
      if (!marker_valid_next[0]) begin
        marker_valid_next[0] = 1'b1;
        marker_owed_next[0]  = owed_next;
      end else begin
        marker_valid_next[1] = 1'b1;
        marker_owed_next[1]  = owed_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed         <= 6'd0;
      marker_valid <= 2'b00;
      marker_owed  <= '0;
      frame_done   <= 1'b0;
    end else begin
      marker_room: assert (!(frame_end && marker_valid[1] && !head_done));
      owed         <= owed_next;
      marker_valid <= marker_valid_next;
      marker_owed  <= marker_owed_next;
      frame_done   <= head_done;
    end
  end

  // pixel acceptance from the state after this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_ready <= 1'b0;
    end else begin
      pixel_ready <= beat_count_next != 5'(BEAT_DEPTH) && !aw_skid_valid_next && owed_next != 6'(OWED_LIMIT);
    end
  end

endmodule
