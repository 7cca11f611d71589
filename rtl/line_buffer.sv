module line_buffer (
  input  logic                 clk,
  input  logic                 rst_n,

  output logic [5:0]           line_csb0,
  output logic [5:0]           line_web0,
  output logic [5:0][3:0]      line_wmask0,
  output logic [5:0][7:0]      line_addr0,
  output logic [5:0][31:0]     line_din0,
  output logic [5:0]           line_csb1,
  output logic [5:0][7:0]      line_addr1,
  input  logic [5:0][31:0]     line_dout1,

  output logic                 line_ready,
  output logic [1:0]           line_slot,
  input  logic                 line_take,

  input  logic                 line_read_valid,
  input  logic [1:0]           line_read_slot,
  input  logic [7:0]           line_read_address,
  output logic [31:0]          line_read_data_even,
  output logic [31:0]          line_read_data_odd,

  input  logic [1:0]           line_write_enable,
  input  logic [1:0]           line_write_slot,
  input  logic [7:0]           line_write_address,
  input  logic [31:0]          line_write_data_even,
  input  logic [31:0]          line_write_data_odd,

  input  logic                 scanline_done,
  input  logic [1:0]           scanline_done_slot,
  input  logic                 scanline_done_parity,
  input  logic                 scanline_done_frame_end,

  output logic                 band_ready,
  output logic [1:0]           band_top_slot,
  output logic [1:0]           band_bottom_slot,
  output logic                 band_parity,
  output logic                 band_frame_end,
  output logic                 band_empty,
  input  logic                 band_done,

  input  logic                 warp_read_valid,
  input  logic [7:0]           warp_read_address_even,
  input  logic [7:0]           warp_read_address_odd,
  output logic [31:0]          warp_top_even,
  output logic [31:0]          warp_top_odd,
  output logic [31:0]          warp_bottom_even,
  output logic [31:0]          warp_bottom_odd
);

  localparam logic [31:0] CLEARED = 32'hff00_0000;

  typedef enum logic [1:0] {
    CLEARING,
    READY,
    CURRENT,
    FINISHED
  } slot_state_t;

  slot_state_t [2:0] slot_state;
  logic [2:0][7:0]   clear_address;
  logic [2:0]        clearing;
  logic [2:0]        ready;
  logic [2:0]        freed;
  logic [2:0]        taken;
  logic [2:0]        done;

  // finished scanlines, oldest first
  logic [2:0]      finished_valid;
  logic [2:0][1:0] finished_slot;
  logic [2:0]      finished_parity;
  logic [2:0]      finished_frame_end;

  // slot offered to the skip engine, held until taken
  logic [2:0] offer_candidates;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      clearing[slot] = slot_state[slot] == CLEARING;
      ready[slot]    = slot_state[slot] == READY;
      taken[slot]    = line_take && line_slot == 2'(slot);
      done[slot]     = scanline_done && scanline_done_slot == 2'(slot);
      freed[slot]    = band_done && (band_top_slot == 2'(slot)
                                     || (!band_empty && band_frame_end && band_bottom_slot == 2'(slot)));
    end
    offer_candidates = ready & ~taken;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
      line_slot  <= 2'd0;
    end else if (line_take || !line_ready) begin
      line_ready <= |offer_candidates;
      line_slot  <= offer_candidates[0] ? 2'd0 : offer_candidates[1] ? 2'd1 : 2'd2;
    end
  end

  // slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_state[slot]    <= CLEARING;
        clear_address[slot] <= 8'd0;
      end
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (clearing[slot]) begin
          clear_address[slot] <= clear_address[slot] + 8'd1;
          if (clear_address[slot] == 8'hff) begin
            slot_state[slot] <= READY;
          end
        end
        if (taken[slot]) begin
          slot_state[slot] <= CURRENT;
        end
        if (done[slot]) begin
          slot_state[slot] <= FINISHED;
        end
        if (freed[slot]) begin
          slot_state[slot] <= CLEARING;
        end
      end
    end
  end

  // bands
  logic       band_start;
  logic [2:0] kept_valid;
  logic [2:0][1:0] kept_slot;
  logic [2:0] kept_parity;
  logic [2:0] kept_frame_end;
  logic [1:0] kept_count;

  assign band_start = !band_ready && finished_valid[0] && (finished_frame_end[0] || finished_valid[1]);

  // a band leaves one scanline behind, except the last band of a frame
  always_comb begin
    kept_valid     = finished_valid;
    kept_slot      = finished_slot;
    kept_parity    = finished_parity;
    kept_frame_end = finished_frame_end;
    if (band_done) begin
      if (band_empty || !band_frame_end) begin
        kept_valid     = {1'b0, finished_valid[2:1]};
        kept_slot      = {2'd0, finished_slot[2:1]};
        kept_parity    = {1'b0, finished_parity[2:1]};
        kept_frame_end = {1'b0, finished_frame_end[2:1]};
      end else begin
        kept_valid     = {2'b00, finished_valid[2]};
        kept_slot      = {4'd0, finished_slot[2]};
        kept_parity    = {2'b00, finished_parity[2]};
        kept_frame_end = {2'b00, finished_frame_end[2]};
      end
    end
    kept_count = kept_valid[1] ? 2'd2 : kept_valid[0] ? 2'd1 : 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_valid     <= 3'b000;
      finished_slot      <= '0;
      finished_parity    <= 3'b000;
      finished_frame_end <= 3'b000;
    end else begin
      finished_valid     <= kept_valid;
      finished_slot      <= kept_slot;
      finished_parity    <= kept_parity;
      finished_frame_end <= kept_frame_end;
      if (scanline_done) begin
        finished_valid[kept_count]     <= 1'b1;
        finished_slot[kept_count]      <= scanline_done_slot;
        finished_parity[kept_count]    <= scanline_done_parity;
        finished_frame_end[kept_count] <= scanline_done_frame_end;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_ready       <= 1'b0;
      band_top_slot    <= 2'd0;
      band_bottom_slot <= 2'd0;
      band_parity      <= 1'b0;
      band_frame_end   <= 1'b0;
      band_empty       <= 1'b0;
    end else if (band_done) begin
      band_ready <= 1'b0;
    end else if (band_start) begin
      band_ready       <= 1'b1;
      band_top_slot    <= finished_slot[0];
      band_bottom_slot <= finished_slot[1];
      band_parity      <= finished_parity[0];
      band_frame_end   <= finished_frame_end[0] || finished_frame_end[1];
      band_empty       <= finished_frame_end[0];
    end
  end

  // port 0, clear and write-back
  logic [5:0] port0_write;
  logic [5:0] port0_selected;

  always_comb begin
    for (int memory = 0; memory < 6; memory++) begin
      port0_write[memory] = clearing[memory / 2]
                          || (line_write_enable[memory % 2] && line_write_slot == 2'(memory / 2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_csb0      <= 6'h3f;
      port0_selected <= 6'h00;
    end else begin
      line_csb0      <= ~port0_write;
      port0_selected <= port0_write;
    end
  end

  // port 0 only ever writes
  assign line_web0 = line_csb0;

  always_comb begin
    for (int memory = 0; memory < 6; memory++) begin
      line_wmask0[memory] = {4{port0_selected[memory]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 6; memory++) begin
      if (clearing[memory / 2]) begin
        line_addr0[memory] <= clear_address[memory / 2];
        line_din0[memory]  <= CLEARED;
      end else begin
        line_addr0[memory] <= line_write_address;
        line_din0[memory]  <= memory % 2 == 1 ? line_write_data_odd : line_write_data_even;
      end
    end
  end

  // port 1, compositing and warp reads
  logic [2:0] band_slots;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      band_slots[slot] = band_ready && (band_top_slot == 2'(slot) || (!band_empty && band_bottom_slot == 2'(slot)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_csb1 <= 6'h3f;
    end else begin
      for (int memory = 0; memory < 6; memory++) begin
        line_csb1[memory] <= !((line_read_valid && line_read_slot == 2'(memory / 2))
                               || (warp_read_valid && band_slots[memory / 2]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 6; memory++) begin
      if (line_read_valid && line_read_slot == 2'(memory / 2)) begin
        line_addr1[memory] <= line_read_address;
      end else begin
        line_addr1[memory] <= memory % 2 == 1 ? warp_read_address_odd : warp_read_address_even;
      end
    end
  end

  // read capture at the pins
  logic [5:0][31:0] captured;

  always_ff @(posedge clk) begin
    captured <= line_dout1;
  end

  // data returns three cycles after its request, selected by the slots of that request
  // the band slots travel with the warp reads, so a band_done right after the last read
  // cannot steer its data to the next band's slots.
  logic [2:0][1:0] read_slot_stage;
  logic [2:0][1:0] top_slot_stage;
  logic [2:0][1:0] bottom_slot_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_stage   <= '0;
      top_slot_stage    <= '0;
      bottom_slot_stage <= '0;
    end else begin
      read_slot_stage   <= {read_slot_stage[1:0], line_read_slot};
      top_slot_stage    <= {top_slot_stage[1:0], band_top_slot};
      bottom_slot_stage <= {bottom_slot_stage[1:0], band_bottom_slot};
    end
  end

  function automatic logic [31:0] slot_word(input logic [1:0] slot, input logic [2:0][31:0] words);
    case (slot)
      2'd0:    return words[0];
      2'd1:    return words[1];
      default: return words[2];
    endcase
  endfunction

  logic [2:0][31:0] captured_even;
  logic [2:0][31:0] captured_odd;

  assign captured_even = {captured[4], captured[2], captured[0]};
  assign captured_odd  = {captured[5], captured[3], captured[1]};

  assign line_read_data_even = slot_word(read_slot_stage[2], captured_even);
  assign line_read_data_odd  = slot_word(read_slot_stage[2], captured_odd);
  assign warp_top_even       = slot_word(top_slot_stage[2], captured_even);
  assign warp_top_odd        = slot_word(top_slot_stage[2], captured_odd);
  assign warp_bottom_even    = slot_word(bottom_slot_stage[2], captured_even);
  assign warp_bottom_odd     = slot_word(bottom_slot_stage[2], captured_odd);

  // port 0 of a slot is never shared between clear and write-back
  for (genvar slot = 0; slot < 3; slot++) begin : g_port0_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (line_write_enable != 2'b00 && line_write_slot == 2'(slot)) |-> !clearing[slot])
      else $error("line_buffer: write-back to slot %0d while it clears", slot);
  end

  // an offer holds until it is taken, or a reset clears every slot
  assert property (@(posedge clk) disable iff (!rst_n)
    (line_ready && !line_take) |=> ((line_ready && line_slot == $past(line_slot)) || clearing == 3'b111))
    else $error("line_buffer: offered slot changed before the take");

  // handshakes that only the neighbours can break
  assert property (@(posedge clk) disable iff (!rst_n)
    line_take |-> line_ready)
    else $error("line_buffer: take without an offered slot");
  assert property (@(posedge clk) disable iff (!rst_n)
    (line_write_enable != 2'b00) |-> slot_state[line_write_slot] == CURRENT)
    else $error("line_buffer: write-back to slot %0d that is not current", line_write_slot);
  assert property (@(posedge clk) disable iff (!rst_n)
    line_read_valid |-> slot_state[line_read_slot] == CURRENT)
    else $error("line_buffer: compositing reads slot %0d that is not current", line_read_slot);
  assert property (@(posedge clk) disable iff (!rst_n)
    scanline_done |-> slot_state[scanline_done_slot] == CURRENT)
    else $error("line_buffer: scanline done for slot %0d that is not current", scanline_done_slot);
  assert property (@(posedge clk) disable iff (!rst_n)
    band_done |-> band_ready)
    else $error("line_buffer: band done without a band");
  for (genvar slot = 0; slot < 3; slot++) begin : g_band_read_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (warp_read_valid && band_slots[slot]) |-> slot_state[slot] == FINISHED)
      else $error("line_buffer: warp reads slot %0d that is not finished", slot);
  end
  assert property (@(posedge clk) disable iff (!rst_n)
    band_start |-> (finished_frame_end[0] || finished_parity[0] == finished_parity[1]))
    else $error("line_buffer: band spans two frames");
  assert property (@(posedge clk) disable iff (!rst_n)
    (scanline_done && finished_valid[2]) |-> band_done)
    else $error("line_buffer: more finished scanlines than slots");

endmodule
