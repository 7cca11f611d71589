module stream_source (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic [1:0]  tuser
);

  localparam int DEPTH = 1 << 17;
  localparam int MESSAGES = 20;

  logic [79:0] beats [DEPTH];
  logic [1:0]  costs [DEPTH];

  int errors;
  int count;
  int packets;
  int limit;
  int next;
  int gap_percent;
  int packet_gap;
  longint resume_cycle;
  int edges;
  bit in_packet;
  bit eager;
  longint first_cycle;
  longint last_cycle;
  longint packet_cycle;
  int packet_cost;
  int worst_excess;
  int worst_packet;

  initial begin
    errors = 0;
    count = 0;
    packets = 0;
    limit = 0;
    next = 0;
    gap_percent = 0;
    packet_gap = 0;
    resume_cycle = 0;
    edges = 0;
    in_packet = 1'b0;
    eager = 1'b0;
    first_cycle = -1;
    last_cycle = -1;
    packet_cycle = -1;
    packet_cost = 0;
    worst_excess = 0;
    worst_packet = -1;
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= MESSAGES)
      $display("ERROR %t stream: %s", $realtime, text);
  endfunction

  // a new stream, sent from its first beat once limit allows
  task automatic load(input string path, input int length);
    // a beat on the bus would be counted as the first of the new stream
    if (rst_n && (tvalid || in_packet))
      fail($sformatf("%s: loaded outside reset with beat %0d of the last stream presented or its packet open", path, next));
    for (int index = 0; index < DEPTH; index++)
      beats[index] = 'x;
    $readmemh(path, beats);
    rewind(length);
    limit = 0;
    find_costs(length);
    for (int index = 0; index < length; index++)
      if ($isunknown(beats[index]) || (index == length - 1 && !beats[index][72])) begin
        fail($sformatf("%s: beat %0d is missing or the stream does not end with TLAST", path, index));
        break;
      end
  endtask

  // frames of one header-only row pair, which write nothing
  task automatic load_empty_frames(input int length, input logic [63:0] header);
    if (rst_n && (tvalid || in_packet))
      fail($sformatf("empty frames loaded with beat %0d of the last stream presented or its packet open", next));
    for (int index = 0; index < length; index++) begin
      beats[index] = {5'd0, 2'b11, 1'b1, 8'hff, header};
      costs[index] = 2'd1;
    end
    rewind(length);
    packets = length;
    limit = length;
  endtask

  function automatic void rewind(input int length);
    count = length;
    next = 0;
    resume_cycle = 0;
    in_packet = 1'b0;
    first_cycle = -1;
    last_cycle = -1;
    packet_cycle = -1;
    worst_excess = 0;
    worst_packet = -1;
  endfunction

  // loader cycles of each beat: one for a header or descriptor, one for each 4-column half of a data beat
  // that holds a stored byte, and at least one
  function automatic void find_costs(input int length);
    bit header;
    int left;
    logic [7:0] first;
    logic [7:0] last;
    int group;
    int halves;

    header = 1'b1;
    left = 0;
    packets = 0;
    for (int index = 0; index < length; index++) begin
      if (header) begin
        costs[index] = 2'd1;
        left = 0;
        packets++;
      end else if (left == 0) begin
        costs[index] = 2'd1;
        first = beats[index][7:0];
        last = beats[index][15:8];
        group = int'(first) / 8;
        left = last >= first ? int'(last) / 8 - int'(first) / 8 + 1 : 0;
      end else begin
        halves = 0;
        for (int half = 0; half < 2; half++) begin
          bit stored;

          stored = 1'b0;
          for (int lane = 4 * half; lane < 4 * half + 4; lane++)
            if (beats[index][64 + lane] && 8 * group + lane >= int'(first) && 8 * group + lane <= int'(last))
              stored = 1'b1;
          halves += int'(stored);
        end
        costs[index] = halves == 0 ? 2'd1 : 2'(halves);
        group++;
        left--;
      end
      header = beats[index][72];
    end
  endfunction

  function automatic int frame_of(input int index);
    return int'(beats[index][79:75]);
  endfunction

  function automatic bit done();
    return next >= count && !tvalid;
  endfunction

  task automatic present(input int index);
    tvalid <= 1'b1;
    tdata <= beats[index][63:0];
    tkeep <= beats[index][71:64];
    tlast <= beats[index][72];
    tuser <= beats[index][74:73];
  endtask

  task automatic withdraw();
    tvalid <= 1'b0;
    tdata <= {2{32'($urandom)}};
    tkeep <= 8'($urandom);
    tlast <= 1'($urandom);
    tuser <= 2'($urandom);
  endtask

  // the source is reset with the core, as ARESETn requires
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges = 0;
      in_packet = 1'b0;
      eager = 1'b1;
      tvalid <= 1'b0;
    end else begin
      edges++;
      if (tvalid && tready) begin
        if (first_cycle < 0)
          first_cycle = cycle;
        last_cycle = cycle;
        if (!in_packet) begin
          packet_cycle = cycle;
          packet_cost = 0;
        end
        packet_cost += int'(costs[next]);
        if (tlast && packet_cycle >= 0 && int'(cycle - packet_cycle) + 1 - packet_cost > worst_excess) begin
          worst_excess = int'(cycle - packet_cycle) + 1 - packet_cost;
          worst_packet = next;
        end
        in_packet = !tlast;
        if (tlast)
          resume_cycle = cycle + longint'(packet_gap);
        next++;
      end

      // a port is usable from the cycle after the reset ends, at the second edge
      if (edges >= 2 && (!tvalid || tready)) begin
        if (next < limit && next < count && cycle >= resume_cycle && (eager || $urandom_range(99) >= gap_percent)) begin
          present(next);
          eager = 1'b0;
        end else begin
          withdraw();
        end
      end
    end
  end

  // ready is low until the reset ends, judged from the first edge on, once an asynchronous reset has surely acted
  int settled;
  bit started;

  initial begin
    settled = 0;
    started = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      settled = 0;
    else if (settled < 3)
      settled++;
    if (!started)
      started = 1'b1;
    else if (settled <= 2 && tready !== 1'b0)
      fail("s_axis_tready is not low while the core is in reset");
    else if ($isunknown(tready))
      fail("s_axis_tready is unknown");
  end

  always @(negedge clk) begin
    if (started && !rst_n && tready !== 1'b0)
      fail("s_axis_tready is not low during core reset");
  end

endmodule
