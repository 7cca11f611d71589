module trencher_vr_tb;

  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] STATUS        = 8'h01;
  localparam logic [7:0] THRESHOLD     = 8'h02;
  localparam logic [7:0] FED_CYCLES    = 8'h10;
  localparam logic [7:0] LANE_SAMPLES  = 8'h11;
  localparam logic [7:0] LIVE_SAMPLES  = 8'h12;
  localparam logic [7:0] FRAMES_DONE   = 8'h13;
  localparam logic [7:0] B_RESPONSES   = 8'h14;
  localparam logic [7:0] B_ERRORS      = 8'h15;
  localparam logic [7:0] TABLE_REFUSED = 8'h16;

  localparam real RESET_NS = 800.0;
  localparam real STALE_NS = 2200.0;
  localparam int MAX_FRAMES = 32;
  localparam int QUEUED_FRAME = 1;
  localparam real SLOW_PERIOD_NS = 400.0;
  localparam int EMPTY_FRAMES = 130;

  // clocks and resets
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  longint cycle;

  initial begin
    period_ns = 12.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(1.0 + real'($urandom_range(48000)) / 1000.0);
    forever begin
      #25.0;
      ring_clk = ~ring_clk;
    end
  end

  // counted away from the rising edge, so every process reads one value in a cycle
  initial cycle = 0;

  always @(negedge clk)
    cycle++;

  // design
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [1:0]  m_axi_bresp;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  trencher_vr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // scan stays off in functional runs
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  always @(posedge clk)
    scan_in <= 8'($urandom);

  stream_source u_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser)
  );

  axi_write_slave u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // verdict
  string test;
  string folder;
  int errors;
  bit finished;

  function automatic int all_errors();
    return errors + u_source.errors + u_memory.errors + u_ring.errors;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %t %s: %s", $realtime, test, text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d errors (bench %0d, stream %0d, frame memory %0d, ring %0d)", test, all_errors(), errors,
             u_source.errors, u_memory.errors, u_ring.errors);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", test);
    $finish;
  endtask

  // stop soon after the first error, and on a hang
  real watchdog_us;

  initial begin
    errors = 0;
    finished = 1'b0;
    window_open = 1'b0;
    watchdog_us = 20000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    count_offset = 0;
    void'($value$plusargs("opaque_count_offset=%d", count_offset));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    finish_run();
  end

  initial begin
    #1;
    while (all_errors() == 0)
      @(posedge clk);
    repeat (500)
      @(posedge clk);
    finish_run();
  end

  // no progress while frames run
  bit running;
  longint progress_cycle;

  initial begin
    running = 1'b0;
    progress_cycle = 0;
  end

  always @(posedge clk) begin
    if (!running || (s_axis_tvalid && s_axis_tready) || (m_axi_wvalid && m_axi_wready) || (m_axi_bvalid && m_axi_bready))
      progress_cycle = cycle;
    else if (cycle - progress_cycle > 20000) begin
      fail($sformatf("no stream, write or response handshake for 20000 cycles (beat %0d of %0d sent, %0d released, TVALID %b TREADY %b, %0d bursts, STATUS %h)",
                     u_source.next, u_source.count, u_source.limit, s_axis_tvalid, s_axis_tready, u_memory.bursts, last_status));
      progress_cycle = cycle;
    end
  end

  // case files
  logic [31:0] meta [0:3];
  logic [31:0] registers [0:8 * MAX_FRAMES - 1];
  logic [31:0] expected_counters [0:7];
  logic [31:0] table_words [0:255];
  int frames;
  int beats;
  int memory_lines;
  int burst_lines;
  int frame_start [0:MAX_FRAMES - 1];
  int frame_end [0:MAX_FRAMES - 1];

  function automatic bit exists(input string name);
    int handle;

    handle = $fopen({folder, name}, "r");
    if (handle != 0)
      $fclose(handle);
    return handle != 0;
  endfunction

  task automatic require(input string name);
    if (!exists(name)) begin
      fail({"missing case file ", folder, name});
      finish_run();
    end
  endtask

  task automatic read_table(input string name);
    require(name);
    for (int index = 0; index < 256; index++)
      table_words[index] = 'x;
    $readmemh({folder, name}, table_words);
  endtask

  task automatic read_registers(input string suffix);
    require({"registers", suffix, ".hex"});
    for (int index = 0; index < 8 * MAX_FRAMES; index++)
      registers[index] = 'x;
    $readmemh({folder, "registers", suffix, ".hex"}, registers);
  endtask

  // stream, bursts and counters of one part of a case
  task automatic load_case(input string suffix);
    int frame;

    foreach (meta[index])
      meta[index] = 'x;
    require({"meta", suffix, ".hex"});
    $readmemh({folder, "meta", suffix, ".hex"}, meta);
    if ($isunknown({meta[0], meta[1], meta[2], meta[3]})) begin
      fail({"short meta", suffix, ".hex"});
      finish_run();
    end
    frames = int'(meta[0]);
    beats = int'(meta[1]);
    memory_lines = int'(meta[2]);
    burst_lines = int'(meta[3]);
    if (frames > MAX_FRAMES || frames < 1) begin
      fail($sformatf("meta%s.hex gives %0d frames", suffix, frames));
      finish_run();
    end

    read_registers(suffix);
    foreach (expected_counters[index])
      expected_counters[index] = 'x;
    require({"expected_counters", suffix, ".hex"});
    $readmemh({folder, "expected_counters", suffix, ".hex"}, expected_counters);

    require({"stream", suffix, ".hex"});
    u_source.load({folder, "stream", suffix, ".hex"}, beats);
    if (burst_lines > 0)
      require({"expected_bursts", suffix, ".hex"});
    u_memory.load_bursts({folder, "expected_bursts", suffix, ".hex"}, burst_lines);

    for (int index = 0; index < MAX_FRAMES; index++) begin
      frame_start[index] = -1;
      frame_end[index] = -1;
    end
    for (int index = 0; index < beats; index++) begin
      frame = u_source.frame_of(index);
      if (frame >= frames || (index > 0 && frame < u_source.frame_of(index - 1))) begin
        fail($sformatf("stream%s.hex: beat %0d has frame %0d", suffix, index, frame));
        finish_run();
      end
      if (frame_start[frame] < 0)
        frame_start[frame] = index;
      frame_end[frame] = index + 1;
    end
    for (int index = 0; index < frames; index++)
      if (frame_start[index] < 0) begin
        fail($sformatf("stream%s.hex has no beat of frame %0d", suffix, index));
        finish_run();
      end
    $display("%s%s: %0d frames, %0d beats, %0d pixels, %0d bursts", test, suffix, frames, beats, memory_lines, burst_lines);
  endtask

  // ring access
  logic [31:0] last_status;

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [2:0] status;

    u_ring.request(1'b0, 3'd0, address, 32'($urandom), status, data);
    if (address == STATUS)
      last_status = data;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [2:0]  status;
    logic [31:0] echo;

    u_ring.request(1'b0, 3'd1, address, data, status, echo);
  endtask

  task automatic table_write(input logic [7:0] index, input logic [31:0] data, output logic [2:0] status);
    logic [31:0] echo;

    u_ring.request(1'b0, 3'd2, index, data, status, echo);
  endtask

  task automatic write_frame_registers(input int frame);
    for (int index = 0; index < 8; index++)
      write_register(THRESHOLD + 8'(index), registers[8 * frame + index]);
  endtask

  function automatic int snapshots_of(input logic [31:0] status);
    return int'(status[15:8]);
  endfunction

  task automatic read_snapshots(output int count);
    logic [31:0] status;

    read_register(STATUS, status);
    count = snapshots_of(status);
  endtask

  task automatic wait_snapshots(input int target);
    logic [31:0] status;
    int polls;

    polls = 0;
    forever begin
      read_register(STATUS, status);
      if (8'(snapshots_of(status) - target) < 8'd128)
        break;
      if (++polls > 20000) begin
        fail($sformatf("STATUS.snapshots stays at %0d, waiting for %0d", snapshots_of(status), target & 255));
        finish_run();
      end
    end
  endtask

  task automatic wait_frames_done(input int target);
    logic [31:0] done;
    int polls;

    polls = 0;
    forever begin
      read_register(FRAMES_DONE, done);
      if (int'(done) >= target)
        break;
      if (++polls > 50000) begin
        fail($sformatf("FRAMES_DONE stays at %0d, waiting for %0d", done, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_core_idle();
    logic [31:0] status;
    int polls;

    polls = 0;
    forever begin
      read_register(STATUS, status);
      if (status[2:0] == 3'b101)
        break;
      if (++polls > 20000) begin
        fail($sformatf("STATUS stays at %h, waiting for an idle core", status));
        finish_run();
      end
    end
  endtask

  // table writes that must all be taken
  task automatic load_table(input bit [255:0] skip);
    logic [2:0]  status;
    logic [31:0] refusals;

    u_ring.table_words = table_words;
    u_ring.table_skip = skip;
    u_ring.request(1'b1, 3'd0, 8'h00, 32'h0, status, refusals);
    if (refusals != 0)
      $display("%0d table writes refused while loading the table, and sent again", refusals);
  endtask

  localparam logic [7:0] UNUSED [0:3] = '{8'h0a, 8'h0f, 8'h17, 8'hff};
  localparam logic [7:0] READ_ONLY [0:3] = '{STATUS, FED_CYCLES, FRAMES_DONE, TABLE_REFUSED};

  // frames
  string suffix;
  bit first_written;
  bit check_snapshots;
  int snapshot_base;
  longint start_cycle;

  task automatic release_frame(input int frame, input int held);
    u_source.limit = frame_end[frame] - held;
  endtask

  task automatic run_frames();
    string name;

    running = 1'b1;
    for (int frame = 0; frame < frames; frame++) begin
      if (frame > 0 && test != "ring_reset")
        wait_snapshots(snapshot_base + frame);

      name = $sformatf("table%s_%0d.hex", suffix, frame);
      if (frame > 0 && exists(name)) begin
        wait_frames_done(frame);
        wait_core_idle();
        read_table(name);
        if (test == "ring_reset")
          ring_reset_table();
        else if (test != "table_writes" || frame != QUEUED_FRAME)
          load_table('0);
      end

      if (test == "table_writes" && frame == QUEUED_FRAME) begin
        queued_table_frame(frame);
      end else if (test == "table_writes") begin
        table_frame(frame);
      end else if (test == "ring_reset") begin
        ring_reset_frame(frame);
      end else begin
        if (frame > 0 || !first_written)
          write_frame_registers(frame);
        if (frame == 0)
          write_register(CTRL, 32'h1);
        if (test == "frames" && frame == 0)
          fork
            hold_responses(1);
          join_none
        release_frame(frame, 0);
      end
    end
  endtask

  // Every response is held until the given frame, which writes nothing, has surely ended, so that
  // it ends while the frame before it still waits for responses.
  task automatic hold_responses(input int frame);
    u_memory.hold_all = 1'b1;
    while (u_source.next < frame_end[frame] || u_memory.bursts == 0 || cycle - u_memory.last_data_cycle < 2000)
      @(posedge clk);
    u_memory.hold_all = 1'b0;
  endtask

  // refused table writes around and during one frame
  task automatic table_frame(input int frame);
    logic [2:0] status;
    logic [7:0] index;
    int waited;

    if (frame > 0) begin
      wait_frames_done(frame);
      wait_core_idle();
    end
    write_frame_registers(frame);
    write_register(CTRL, 32'h0);
    release_frame(frame, 1);

    // the frame start waits for CTRL.enable, and its request has reached the ring domain
    waited = 0;
    while (!(s_axis_tvalid && u_source.next == frame_start[frame]) && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 10000)
      fail($sformatf("the first beat of frame %0d is not presented", frame));
    #(1000.0);
    index = 8'(37 * frame + 11);
    table_write(index, ~table_words[index], status);
    if (status != 3'd1)
      fail($sformatf("table write while frame %0d waits for its snapshot answered with status %0d", frame, status));

    // either answer is allowed as the snapshot is taken, so the entry keeps its value
    write_register(CTRL, 32'h1);
    index = 8'(53 * frame + 5);
    table_write(index, table_words[index], status);
    $display("table write as frame %0d starts answered with status %0d", frame, status);

    wait_snapshots(snapshot_base + frame + 1);
    refuse_in_frame(frame);
    release_frame(frame, 0);
  endtask

  task automatic refuse_in_frame(input int frame);
    logic [2:0] status;
    logic [7:0] index;

    for (int write = 0; write < 3; write++) begin
      index = 8'(71 * frame + 29 * write + 3);
      table_write(index, table_words[index] ^ 32'h00ff_ffff, status);
      if (status != 3'd1)
        fail($sformatf("table write during frame %0d answered with status %0d", frame, status));
    end
  endtask

  // With the core clock far below the ring clock the table writes back up in the queue. Four more
  // follow the frame header while its request is still on its way to the ring domain, so that the
  // snapshot is answered with all four queued and the first pixel must wait for them. They end at
  // queue pointer 7 (Gray 100), so that the wait depends on the top pointer bit.
  task automatic queued_table_frame(input int frame);
    logic [2:0] status;
    logic [7:0] index;
    real nominal;
    int gap;
    int accepted;

    nominal = period_ns;
    period_ns = SLOW_PERIOD_NS;
    write_frame_registers(frame);
    load_table('0);

    index = 8'd0;
    while (u_ring.accepted % 8 != 3) begin
      table_write(index, table_words[index], status);
      index++;
    end
    repeat (16)
      @(posedge clk);

    gap = u_source.gap_percent;
    u_source.gap_percent = 0;
    accepted = u_ring.accepted;
    release_frame(frame, 0);
    repeat (2)
      @(posedge clk);
    for (int write = 0; write < 4; write++) begin
      index = 8'(97 * frame + 13 * write);
      u_ring.push_packet(3'd2, index, table_words[index]);
    end
    u_ring.push_gap(2);
    u_ring.wait_idle();
    u_ring.discard_responses();
    if (u_ring.accepted != accepted + 4)
      fail($sformatf("%0d of four table writes accepted as frame %0d starts", u_ring.accepted - accepted, frame));

    // the core takes the snapshot some cycles after the ring domain counts it
    wait_snapshots(snapshot_base + frame + 1);
    repeat (8)
      @(posedge clk);
    period_ns = nominal;
    u_source.gap_percent = gap;
    refuse_in_frame(frame);
  endtask

  // ring reset at a different ring cycle of each frame start
  task automatic ring_reset_frame(input int frame);
    write_frame_registers(frame);
    write_register(CTRL, 32'h1);
    release_frame(frame, 0);
    repeat ((3 * frame + 1) % 10)
      @(posedge ring_clk);
    #(2.0 + real'($urandom_range(40000)) / 1000.0);
    assert_ring_reset();
    after_ring_reset(frame == 0);

    // a frame that missed its snapshot takes the same registers now
    write_frame_registers(frame);
    write_register(CTRL, 32'h1);
    wait_frames_done(frame + 1);
  endtask

  task automatic wait_core_done(input int target);
    logic [31:0] done;
    logic [31:0] status;
    int waited;

    // a frame is not done before the response to its last burst
    waited = 0;
    while (u_memory.hold_last && !u_memory.holding() && u_memory.bursts < burst_lines + 1 && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.hold_last && u_memory.holding()) begin
      #(STALE_NS);
      read_register(FRAMES_DONE, done);
      if (int'(done) >= int'(expected_counters[0]))
        fail($sformatf("FRAMES_DONE reached %0d with the last write response still held back", done));
      read_register(STATUS, status);
      if (status[2:0] != 3'b110)
        fail($sformatf("STATUS %h with the last write response held back, expected busy, a frame in flight, out of reset",
                       status));
    end
    u_memory.hold_last = 1'b0;

    wait_frames_done(target);
    waited = 0;
    while ((!u_source.done() || u_memory.outstanding() != 0) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_source.done())
      fail($sformatf("stream stopped at beat %0d of %0d", u_source.next, beats));
    if (u_memory.outstanding() != 0)
      fail($sformatf("%0d bursts, beats or responses outstanding after the last frame", u_memory.outstanding()));
    running = 1'b0;
  endtask

  // counters and image
  logic [31:0] fed_cycles;
  logic [31:0] lane_samples;
  logic [31:0] live_samples;

  task automatic check_results();
    logic [31:0] value;
    longint end_cycle;
    longint span;

    end_cycle = u_memory.last_response_cycle > u_source.last_cycle ? u_memory.last_response_cycle : u_source.last_cycle;
    #(STALE_NS);

    read_register(FRAMES_DONE, value);
    if (value != expected_counters[0])
      fail($sformatf("FRAMES_DONE %0d, expected %0d", value, expected_counters[0]));
    read_register(B_RESPONSES, value);
    if (value != expected_counters[1] || int'(value) != u_memory.responses)
      fail($sformatf("B_RESPONSES %0d, expected %0d bursts, %0d responses given", value, expected_counters[1], u_memory.responses));
    read_register(B_ERRORS, value);
    if (int'(value) != u_memory.error_responses)
      fail($sformatf("B_ERRORS %0d, %0d error responses given", value, u_memory.error_responses));
    read_register(TABLE_REFUSED, value);
    if (int'(value) != u_ring.refused)
      fail($sformatf("TABLE_REFUSED %0d, %0d writes answered refused", value, u_ring.refused));
    read_register(STATUS, value);
    if (value[2:0] != 3'b101)
      fail($sformatf("STATUS %h after the last frame, expected idle, no frame in flight, out of reset", value));
    if (check_snapshots && 8'(snapshots_of(value) - snapshot_base) != 8'(frames))
      fail($sformatf("STATUS.snapshots %0d, expected %0d", snapshots_of(value), (snapshot_base + frames) & 255));

    read_register(FED_CYCLES, fed_cycles);
    read_register(LANE_SAMPLES, lane_samples);
    read_register(LIVE_SAMPLES, live_samples);
    if (live_samples < expected_counters[2] || live_samples > expected_counters[3])
      fail($sformatf("LIVE_SAMPLES %0d outside %0d to %0d", live_samples, expected_counters[2], expected_counters[3]));
    if (lane_samples < expected_counters[4] || lane_samples > expected_counters[5])
      fail($sformatf("LANE_SAMPLES %0d outside %0d to %0d", lane_samples, expected_counters[4], expected_counters[5]));
    if (64'(lane_samples) > 2 * 64'(fed_cycles))
      fail($sformatf("LANE_SAMPLES %0d is more than twice FED_CYCLES %0d", lane_samples, fed_cycles));
    if (live_samples > lane_samples)
      fail($sformatf("LIVE_SAMPLES %0d is more than LANE_SAMPLES %0d", live_samples, lane_samples));

    // the opaque mask may lag the blends, but most pairs that it covers must be skipped
    if (expected_counters[5] - expected_counters[4] >= 64 && lane_samples > expected_counters[5] - (expected_counters[5] - expected_counters[4]) / 4)
      fail($sformatf("LANE_SAMPLES %0d, so fewer than a quarter of the %0d lane samples of opaque pixels were skipped", lane_samples,
                     expected_counters[5] - expected_counters[4]));

    if (u_source.next != int'(expected_counters[7]) || u_source.next != beats)
      fail($sformatf("%0d stream beats taken, expected %0d", u_source.next, expected_counters[7]));
    if (u_memory.bursts != int'(expected_counters[1]) || u_memory.bursts != burst_lines)
      fail($sformatf("%0d bursts, expected %0d", u_memory.bursts, expected_counters[1]));
    span = u_source.last_cycle - u_source.first_cycle + 1;
    if (span < longint'(expected_counters[6]))
      fail($sformatf("the stream took %0d cycles, fewer than the loader's %0d", span, expected_counters[6]));

    // sparse row pairs load in proportion to their runs, so the stream ends nearer its own cost than the
    // 128 cycles a row pair that filling every word would take
    if (test == "dense_sparse" && 2 * span > longint'(expected_counters[6]) + 128 * longint'(u_source.packets))
      fail($sformatf("the stream took %0d cycles for %0d row pairs that cost %0d", span, u_source.packets, expected_counters[6]));

    u_memory.check_memory({folder, "expected_memory", suffix, ".hex"}, memory_lines);

    $display("%s%s: stream %0d cycles (loader at least %0d), fed %0d, lane samples %0d, live samples %0d",
             test, suffix, span, expected_counters[6], fed_cycles, lane_samples, live_samples);
    $display("%s%s: a packet took at most %0d cycles over its cost, the one ending at beat %0d",
             test, suffix, u_source.worst_excess, u_source.worst_packet);
    $display("FIGURE cycles %0d", end_cycle - start_cycle);
  endtask

  // sustained throughput window, from the first frame done to the last issued pair
  // The ring node copies the core counters one at a time, so two counters read while the lanes run
  // come from different core cycles. Each end of the window is read while the lanes stand still.
  localparam int WINDOW_MIN_FED = 8000;

  logic [31:0] window_fed;
  logic [31:0] window_lanes;
  bit window_open;

  // FED_CYCLES equal before and after LANE_SAMPLES, every read more than 2 us after the one before it,
  // so the copy of LANE_SAMPLES falls in a stretch without a fed cycle
  task automatic read_settled(output logic [31:0] fed, output logic [31:0] lanes);
    logic [31:0] earlier;
    logic [31:0] later;

    read_register(FED_CYCLES, earlier);
    for (int attempt = 0; attempt < 200; attempt++) begin
      #(STALE_NS);
      read_register(FED_CYCLES, fed);
      if (fed == earlier) begin
        read_register(LANE_SAMPLES, lanes);
        #(STALE_NS);
        read_register(FED_CYCLES, later);
        if (later == fed)
          return;
        fed = later;
      end
      earlier = fed;
    end
    fail($sformatf("FED_CYCLES still moves at %0d with the frame-memory write channels held", earlier));
    finish_run();
  endtask

  // Holding AWREADY and WREADY stops the warp, so no band frees its slots and the lanes stop at the
  // next scanline that needs a cleared slot.
  task automatic open_window();
    wait_frames_done(1);
    u_memory.hold_ready = 1'b1;
    read_settled(window_fed, window_lanes);
    u_memory.hold_ready = 1'b0;
    window_open = 1'b1;
    $display("%s: window opens at FED_CYCLES %0d, LANE_SAMPLES %0d", test, window_fed, window_lanes);
  endtask

  task automatic report_throughput();
    longint fed;
    longint lanes;

    $display("FIGURE samples_per_cycle %0.6f", real'(lane_samples) / real'(fed_cycles == 0 ? 32'd1 : fed_cycles));
    $display("FIGURE live_samples_per_cycle %0.6f", real'(live_samples) / real'(fed_cycles == 0 ? 32'd1 : fed_cycles));
    if (!window_open) begin
      fail("the sustained window never opened");
      return;
    end
    fed = longint'(fed_cycles) - longint'(window_fed);
    lanes = longint'(lane_samples) - longint'(window_lanes);
    $display("%s: window of %0d fed cycles and %0d lane samples", test, fed, lanes);
    if (fed < WINDOW_MIN_FED)
      fail($sformatf("the sustained window holds %0d fed cycles, fewer than %0d", fed, WINDOW_MIN_FED));
    else
      $display("FIGURE sustained_samples_per_cycle %0.6f", real'(lanes) / real'(fed));
  endtask

  // opaque skipping, counted exactly
  // The row pairs of the spaced part reach the loader far enough apart that every opaque report of one
  // row pair is in the mask before the next one is built, so the lane samples have one exact value.
  localparam int SETTLE_CYCLES = 600;

  int count_offset;

  task automatic run_spaced_part();
    logic [31:0] done;
    logic [31:0] responses;
    logic [31:0] lanes;
    logic [31:0] live;
    logic [31:0] value;
    logic [31:0] expected_samples [0:1];

    wait_core_idle();
    read_register(FRAMES_DONE, done);
    read_register(B_RESPONSES, responses);
    read_register(LANE_SAMPLES, lanes);
    read_register(LIVE_SAMPLES, live);

    suffix = "_spaced";
    load_case(suffix);
    foreach (expected_samples[index])
      expected_samples[index] = 'x;
    require({"expected_samples", suffix, ".hex"});
    $readmemh({folder, "expected_samples", suffix, ".hex"}, expected_samples);
    if ($isunknown({expected_samples[0], expected_samples[1]})) begin
      fail({"short expected_samples", suffix, ".hex"});
      finish_run();
    end
    read_table({"table", suffix, ".hex"});
    load_table('0);
    u_memory.clear_memory();
    configure(0, 100, 100, 8, 10);
    u_source.packet_gap = SETTLE_CYCLES;
    read_snapshots(snapshot_base);
    first_written = 1'b0;
    run_frames();
    wait_core_done(int'(done) + frames);
    #(STALE_NS);

    read_register(LANE_SAMPLES, value);
    if (value - lanes != expected_samples[0] + 32'(count_offset))
      fail($sformatf("opaque count: LANE_SAMPLES rose by %0d over the spaced row pairs, expected %0d", value - lanes,
                     expected_samples[0] + 32'(count_offset)));
    $display("%s%s: LANE_SAMPLES rose by %0d (model %0d, bounds %0d to %0d)", test, suffix, value - lanes,
             expected_samples[0], expected_counters[4], expected_counters[5]);
    read_register(LIVE_SAMPLES, value);
    if (value - live != expected_samples[1])
      fail($sformatf("opaque count: LIVE_SAMPLES rose by %0d over the spaced row pairs, expected %0d", value - live,
                     expected_samples[1]));
    read_register(FRAMES_DONE, value);
    if (value - done != expected_counters[0])
      fail($sformatf("FRAMES_DONE rose by %0d over the spaced part, expected %0d", value - done, expected_counters[0]));
    read_register(B_RESPONSES, value);
    if (value - responses != expected_counters[1] || int'(value - responses) != u_memory.responses)
      fail($sformatf("B_RESPONSES rose by %0d over the spaced part, expected %0d, %0d responses given", value - responses,
                     expected_counters[1], u_memory.responses));
    read_register(STATUS, value);
    if (value[2:0] != 3'b101)
      fail($sformatf("STATUS %h after the spaced part, expected idle, no frame in flight, out of reset", value));
    if (u_source.next != beats)
      fail($sformatf("%0d stream beats of the spaced part taken, expected %0d", u_source.next, beats));
    if (u_memory.bursts != burst_lines)
      fail($sformatf("%0d bursts in the spaced part, expected %0d", u_memory.bursts, burst_lines));
    u_memory.check_memory({folder, "expected_memory", suffix, ".hex"}, memory_lines);
  endtask

  // frames of one row pair carry STATUS.snapshots past 128
  task automatic run_empty_frames();
    logic [31:0] done;
    logic [31:0] responses;
    logic [31:0] lanes;
    logic [31:0] value;
    int bursts;
    int snapshots;
    longint start;

    read_register(FRAMES_DONE, done);
    read_register(B_RESPONSES, responses);
    read_register(LANE_SAMPLES, lanes);
    read_snapshots(snapshots);
    bursts = u_memory.bursts;

    u_source.load_empty_frames(EMPTY_FRAMES, {45'($urandom), 19'h0});
    start = cycle;
    running = 1'b1;
    wait_frames_done(int'(done) + EMPTY_FRAMES);
    running = 1'b0;
    $display("%s: %0d empty frames done in %0d cycles", test, EMPTY_FRAMES, cycle - start);
    #(STALE_NS);

    read_register(FRAMES_DONE, value);
    if (value != done + EMPTY_FRAMES)
      fail($sformatf("FRAMES_DONE %0d after %0d empty frames, expected %0d", value, EMPTY_FRAMES, done + EMPTY_FRAMES));
    read_register(B_RESPONSES, value);
    if (value != responses)
      fail($sformatf("B_RESPONSES %0d after the empty frames, expected %0d", value, responses));
    read_register(LANE_SAMPLES, value);
    if (value != lanes)
      fail($sformatf("LANE_SAMPLES %0d after the empty frames, expected %0d", value, lanes));
    read_register(STATUS, value);
    if (value[2:0] != 3'b101)
      fail($sformatf("STATUS %h after the empty frames, expected idle, no frame in flight, out of reset", value));
    if (snapshots_of(value) != (snapshots + EMPTY_FRAMES) % 256)
      fail($sformatf("STATUS.snapshots %0d after %0d empty frames, expected %0d", snapshots_of(value), EMPTY_FRAMES,
                     (snapshots + EMPTY_FRAMES) % 256));
    if (!u_source.done())
      fail($sformatf("empty frames stopped at beat %0d of %0d", u_source.next, EMPTY_FRAMES));
    if (u_memory.bursts != bursts || u_memory.outstanding() != 0)
      fail("bursts written by empty frames");
  endtask

  task automatic run_case();
    u_memory.hold_last = burst_lines > 0 && test != "ring_reset" && test != "workload";
    if (!first_written) begin
      read_snapshots(snapshot_base);
      start_cycle = cycle;
    end
    if (test == "workload")
      fork
        open_window();
      join_none
    run_frames();
    wait_core_done(int'(expected_counters[0]));
    check_results();
  endtask

  // resets
  realtime ring_reset_time;

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_reset_time = $realtime;
    u_ring.discard_responses();
  endtask

  // a reset lands away from both clock edges
  task automatic between_edges();
    @(negedge clk);
    #(1.0 + real'($urandom_range(int'(period_ns * 500.0) - 2000)) / 1000.0);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + real'($urandom_range(20000)) / 1000.0);
    fork
      begin
        between_edges();
        rst_n = 1'b1;
      end
      begin
        #(real'($urandom_range(40000)) / 1000.0);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4)
      @(posedge ring_clk);
  endtask

  // the ring reset is held for its minimum length, and a packet follows in the first cycle after it, or
  // in every other reset one cycle later, behind a lone flit that arrives as the reset ends
  int ring_resets;

  task automatic after_ring_reset(input bit every_register);
    logic [31:0] value;

    // a write sent during the reset must be ignored
    u_ring.drive_in_reset = 1'b1;
    u_ring.flits.delete();
    u_ring.push_gap(1);
    u_ring.push_packet(3'd1, THRESHOLD, 32'h12);
    u_ring.push_gap(1);
    #(250.0);
    u_ring.drive_in_reset = 1'b0;
    u_ring.flits.delete();
    #(ring_reset_time + RESET_NS - $realtime);
    ring_resets++;
    if (ring_resets % 2 == 0) begin
      u_ring.early = 1'b1;
      u_ring.early_flit = {1'b1, 3'd1, 4'h2, CTRL};
      u_ring.push_gap(1);
    end
    u_ring.push_packet(3'd0, CTRL, 32'h0);
    u_ring.push_gap(1);
    ring_rst_n = 1'b1;
    u_ring.wait_idle();
    u_ring.discard_responses();

    read_register(THRESHOLD, value);
    if (every_register)
      for (int address = 3; address <= 9; address++)
        read_register(8'(address), value);
    read_register(TABLE_REFUSED, value);
    if (value != 0)
      fail($sformatf("TABLE_REFUSED %0d after a ring reset", value));
    read_register(STATUS, value);
    if (snapshots_of(value) != 0)
      fail($sformatf("STATUS.snapshots %0d after a ring reset", snapshots_of(value)));
  endtask

  // ring reset after each group of back-to-back table writes, whose last one was taken just before it
  localparam logic [7:0] CUT = 8'h80;

  task automatic ring_reset_table();
    int taken;
    int refusals;
    bit [255:0] again;

    again = '0;
    for (int group = 0; group < 16; group++) begin
      taken = u_ring.own_taken;
      for (int entry = 16 * group; entry < 16 * group + 16; entry++)
        u_ring.push_packet(3'd2, 8'(entry), table_words[entry]);
      u_ring.push_gap(2);
      do begin
        @(posedge ring_clk);
        #1;
      end while (u_ring.own_taken < taken + 16);
      #(real'($urandom_range(40000)) / 1000.0);
      refusals = u_ring.refused;
      assert_ring_reset();
      @(posedge ring_clk);
      #1;
      if (refusals > 0 || u_ring.cut_status != 3'd0) begin
        $display("table group %0d had refused writes, sent again after the ring reset", group);
        again[16 * group +: 16] = '1;
      end
      after_ring_reset(group == 0);
    end

    // a write cut short by a ring reset has no effect
    u_ring.push_packet(3'd2, CUT, ~table_words[CUT]);
    u_ring.push_gap(2);
    do begin
      @(posedge ring_clk);
      #1;
    end while (!(u_ring.position == 2 && u_ring.taken_valid));
    #(real'($urandom_range(40000)) / 1000.0);
    assert_ring_reset();
    after_ring_reset(1'b0);

    if (again != '0)
      load_table(~again);
  endtask

  // core counters read as zero once their copies have caught up with a core reset
  task automatic expect_core_counters_cleared();
    logic [31:0] done;
    logic [31:0] responses;
    realtime start;

    start = $realtime;
    forever begin
      read_register(FRAMES_DONE, done);
      read_register(B_RESPONSES, responses);
      if (done == 0 && responses == 0)
        break;
      if ($realtime - start > STALE_NS + 800.0) begin
        fail($sformatf("FRAMES_DONE %0d and B_RESPONSES %0d after a core reset", done, responses));
        break;
      end
    end
  endtask

  // core reset alone, part way through a burst and a row pair
  task automatic core_reset_part();
    int waited;

    read_snapshots(snapshot_base);
    write_frame_registers(0);
    write_register(CTRL, 32'h1);
    running = 1'b1;
    release_frame(0, 0);
    wait_snapshots(snapshot_base + 1);

    // the frame after the reset finds its registers already in the ring domain
    read_registers("_after");
    write_frame_registers(0);

    waited = 0;
    while (!((u_memory.beat > 0 || u_memory.data.size() > 0) && u_source.in_packet) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200000) begin
      fail("no cycle with a burst and a row pair both part way through");
      finish_run();
    end
    $display("core reset at beat %0d of a burst and beat %0d of the stream", u_memory.beat, u_source.next);

    between_edges();
    rst_n = 1'b0;
    running = 1'b0;
    configure(10, 80, 80, 8, 10);
    suffix = "_after";
    load_case(suffix);
    u_memory.clear_memory();
    read_snapshots(snapshot_base);
    release_frame(0, 0);
    #(RESET_NS);
    rst_n = 1'b1;
    first_written = 1'b1;
    start_cycle = cycle;
    expect_core_counters_cleared();
  endtask

  // both resets together at each ring cycle of a frame start
  task automatic both_resets_series();
    logic [7:0]  index;
    logic [31:0] value;

    load_case("");
    for (int delay = 0; delay < 8; delay++) begin
      write_frame_registers(0);
      write_register(CTRL, 32'h1);
      if (delay % 2) begin
        index = 8'(31 * delay);
        u_ring.push_packet(3'd2, index, table_words[index]);
        u_ring.push_gap(1);
      end
      release_frame(0, 0);
      while (!s_axis_tvalid)
        @(posedge clk);
      repeat (delay)
        @(posedge ring_clk);
      #(2.0 + real'($urandom_range(40000)) / 1000.0);
      rst_n = 1'b0;
      assert_ring_reset();
      u_memory.clear_memory();

      // the next stream is loaded while the source is in reset, to start it at its frame header
      load_case(delay < 7 ? "" : "_after");
      #(RESET_NS);
      u_ring.flits.delete();
      u_ring.discard_responses();
      u_ring.push_packet(3'd0, CTRL, 32'h0);
      u_ring.push_gap(1);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      u_ring.wait_idle();
      u_ring.discard_responses();

      read_register(TABLE_REFUSED, value);
      if (value != 0)
        fail($sformatf("TABLE_REFUSED %0d after both resets", value));
      read_register(STATUS, value);
      if (snapshots_of(value) != 0)
        fail($sformatf("STATUS.snapshots %0d after both resets", snapshots_of(value)));
      expect_core_counters_cleared();
    end
    suffix = "_after";
    first_written = 1'b0;
  endtask

  task automatic configure(input int gap, input int awready, input int wready, input int delay, input int other);
    u_source.gap_percent = gap;
    u_memory.awready_percent = awready;
    u_memory.wready_percent = wready;
    u_memory.delay_max = delay;
    u_ring.other_percent = other;
  endtask

  // register map, unknown commands and packets cut short
  task automatic probe_registers();
    logic [2:0]  status;
    logic [31:0] value;

    for (int address = 0; address <= 9; address++)
      if (address != 1) begin
        write_register(8'(address), 32'hffff_ffff);
        read_register(8'(address), value);
      end
    write_register(CTRL, 32'h0);
    foreach (UNUSED[index])
      read_register(UNUSED[index], value);
    foreach (READ_ONLY[index]) begin
      write_register(READ_ONLY[index], 32'hffff_ffff);
      read_register(READ_ONLY[index], value);
    end
    for (int command = 3; command < 8; command++)
      u_ring.request(1'b0, 3'(command), THRESHOLD, 32'h0000_0012, status, value);
    read_register(THRESHOLD, value);

    u_ring.push_cut(3'd1, THRESHOLD, 32'h0000_0034, 1);
    u_ring.push_cut(3'd1, CTRL, 32'h0000_0001, 2);
    u_ring.push_cut(3'd2, 8'h00, 32'hdead_beef, 2);
    u_ring.wait_idle();
    u_ring.discard_responses();
    read_register(THRESHOLD, value);
    read_register(CTRL, value);
    read_register(FRAMES_DONE, value);
    if (value != 0)
      fail($sformatf("FRAMES_DONE %0d before the first frame", value));

    // the table queue pointers then wrap at a different place in each run
    for (int index = 0; index < 4 + frames; index++)
      table_write(8'(index), table_words[index], status);
  endtask

  task automatic prepare();
    suffix = "";
    first_written = 1'b0;
    check_snapshots = test != "ring_reset";
    load_case(suffix);
    read_table("table.hex");
    load_table('0);
    probe_registers();
    if (test == "core_reset")
      core_reset_part();
  endtask

  // both resets fall just after time zero, so that an asynchronous reset acts whatever the start state
  initial begin
    $timeformat(-9, 1, " ns", 0);
    ring_resets = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    folder = {folder, "/", test, "/"};

    case (test)
      "workload":          configure(0, 100, 100, 2, 0);
      "dense_sparse":      configure(0, 100, 100, 4, 10);
      "backpressure":      configure(40, 30, 40, 60, 10);
      "error_response":    configure(10, 70, 70, 16, 10);
      "table_writes":      configure(10, 80, 80, 8, 20);
      "core_reset":        configure(40, 50, 30, 16, 10);
      "ring_reset":        configure(10, 80, 80, 8, 20);
      "both_resets":       configure(10, 80, 80, 8, 10);
      "scanline_boundary": configure(10, 80, 80, 8, 10);
      "frames":            configure(10, 80, 80, 1500, 10);
      "edges":             configure(10, 80, 80, 8, 10);
      "odd_runs":          configure(10, 80, 80, 8, 10);
      default: begin
        fail({"no test named ", test});
        finish_run();
      end
    endcase
    if (test == "error_response")
      u_memory.error_period = 3;

    power_up();
    prepare();
    for (int pass = 0; pass < (test == "both_resets" ? 2 : 1); pass++) begin
      if (pass > 0)
        both_resets_series();
      run_case();
    end
    if (test == "frames")
      run_empty_frames();
    if (test == "scanline_boundary")
      run_spaced_part();
    if (test == "workload")
      report_throughput();
    finish_run();
  end

endmodule
