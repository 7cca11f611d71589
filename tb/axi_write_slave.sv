module axi_write_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp
);

  localparam int MAX_BURSTS = 1 << 16;
  localparam int MAX_WORDS = 1 << 18;
  localparam int MESSAGES = 20;

  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
    logic [1:0]  code;
  } burst_t;

  typedef struct packed {
    logic        last;
    logic [7:0]  strobe;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    longint     due;
    logic [1:0] code;
  } answer_t;

  int errors;
  int awready_percent;
  int wready_percent;
  int delay_max;
  int error_period;
  bit hold_last;
  bit hold_all;
  bit hold_ready;

  logic [39:0] expected_bursts [MAX_BURSTS];
  int expected_count;
  logic [63:0] expected_words [MAX_WORDS];

  int bursts;
  int responses;
  int error_responses;
  longint last_response_cycle;
  longint last_data_cycle;

  logic [7:0] memory [logic [31:0]];
  bit written [logic [31:0]];

  burst_t  addresses [$];
  beat_t   data [$];
  answer_t answers [$];
  int      beat;
  int      beat_run;
  longint  last_due;

  logic        address_waiting;
  logic [44:0] address_held;
  logic        data_waiting;
  logic [72:0] data_held;

  initial begin
    errors = 0;
    awready_percent = 100;
    wready_percent = 100;
    delay_max = 0;
    error_period = 0;
    hold_last = 1'b0;
    hold_all = 1'b0;
    hold_ready = 1'b0;
    expected_count = 0;
    last_response_cycle = -1;
    last_data_cycle = -1;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    restart();
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= MESSAGES)
      $display("ERROR %t frame memory: %s", $realtime, text);
  endfunction

  function automatic void restart();
    addresses.delete();
    data.delete();
    answers.delete();
    bursts = 0;
    responses = 0;
    error_responses = 0;
    beat = 0;
    beat_run = 0;
    last_due = 0;
    address_waiting = 1'b0;
    data_waiting = 1'b0;
  endfunction

  function automatic void clear_memory();
    memory.delete();
    written.delete();
  endfunction

  // the response to the last expected burst, held back while hold_last is set
  function automatic bit holding();
    return bursts == expected_count && addresses.size() == 0 && answers.size() == 1 && !bvalid;
  endfunction

  function automatic int outstanding();
    return addresses.size() + data.size() + answers.size() + int'(bvalid);
  endfunction

  task automatic load_bursts(input string path, input int length);
    for (int index = 0; index < MAX_BURSTS; index++)
      expected_bursts[index] = 'x;
    if (length > 0)
      $readmemh(path, expected_bursts);
    expected_count = length;
    bursts = 0;
    responses = 0;
    error_responses = 0;
    for (int index = 0; index < length; index++)
      if ($isunknown(expected_bursts[index])) begin
        fail($sformatf("%s: line %0d is missing", path, index));
        break;
      end
  endtask

  // handshakes
  function automatic void take_address();
    burst_t burst;
    logic [1:0] code;

    if (awsize !== 3'd3)
      fail($sformatf("AWSIZE %0d at 0x%08h", awsize, awaddr));
    if (awburst !== 2'd1)
      fail($sformatf("AWBURST %0d at 0x%08h", awburst, awaddr));
    if (awlen > 8'd15)
      fail($sformatf("AWLEN %0d at 0x%08h", awlen, awaddr));
    if (awaddr[2:0] !== 3'd0)
      fail($sformatf("AWADDR 0x%08h is not 8-byte aligned", awaddr));
    if (32'(awaddr[11:0]) + (32'(awlen) + 1) * 8 > 4096)
      fail($sformatf("burst at 0x%08h of %0d beats crosses 4 KB", awaddr, awlen + 1));

    if (bursts >= expected_count)
      fail($sformatf("burst %0d at 0x%08h, length %0d, is beyond the %0d expected", bursts, awaddr, awlen, expected_count));
    else if ({awlen, awaddr} !== expected_bursts[bursts])
      fail($sformatf("burst %0d at 0x%08h, AWLEN %0d, expected 0x%08h, AWLEN %0d", bursts, awaddr, awlen,
                     expected_bursts[bursts][31:0], expected_bursts[bursts][39:32]));

    code = 2'b00;
    if (error_period > 0 && bursts % error_period == error_period - 1)
      code = (bursts / error_period) % 2 ? 2'b11 : 2'b10;
    burst = '{address: awaddr, length: awlen, code: code};
    addresses.push_back(burst);
    bursts++;
  endfunction

  function automatic void take_data();
    beat_t item;

    if (wstrb !== 8'h0f && wstrb !== 8'hf0 && wstrb !== 8'hff)
      fail($sformatf("WSTRB 0x%02h", wstrb));
    for (int lane = 0; lane < 8; lane++)
      if (!wstrb[lane] && wdata[8 * lane +: 8] !== 8'h00)
        fail($sformatf("byte %0d is 0x%02h under a low strobe (WSTRB 0x%02h)", lane, wdata[8 * lane +: 8], wstrb));
    item = '{last: wlast, strobe: wstrb, data: wdata};
    data.push_back(item);
    last_data_cycle = cycle;
    beat_run = wlast ? 0 : beat_run + 1;
    if (beat_run == 16)
      fail("16 W beats without WLAST");
  endfunction

  // beats go to bursts in order
  function automatic void match();
    burst_t burst;
    beat_t  item;
    logic [31:0] address;
    longint due;

    while (addresses.size() > 0 && data.size() > 0) begin
      burst = addresses[0];
      item = data.pop_front();
      address = burst.address + 32'(beat) * 8;

      if (item.last !== (beat == int'(burst.length)))
        fail($sformatf("WLAST %b on beat %0d of the burst at 0x%08h, AWLEN %0d", item.last, beat, burst.address, burst.length));
      if (burst.length > 0) begin
        if (beat == 0 && item.strobe == 8'h0f)
          fail($sformatf("first beat of the burst at 0x%08h has WSTRB 0x0f", burst.address));
        else if (beat == int'(burst.length) && item.strobe == 8'hf0)
          fail($sformatf("last beat of the burst at 0x%08h has WSTRB 0xf0", burst.address));
        else if (beat != 0 && beat != int'(burst.length) && item.strobe != 8'hff)
          fail($sformatf("middle beat %0d of the burst at 0x%08h has WSTRB 0x%02h", beat, burst.address, item.strobe));
      end

      for (int lane = 0; lane < 8; lane++)
        if (item.strobe[lane])
          memory[address + 32'(lane)] = item.data[8 * lane +: 8];
      if (item.strobe[3:0] != 4'h0)
        written[address] = 1'b1;
      if (item.strobe[7:4] != 4'h0)
        written[address + 4] = 1'b1;

      beat++;
      if (beat > int'(burst.length)) begin
        void'(addresses.pop_front());
        beat = 0;
        due = cycle + 1 + longint'($urandom_range(delay_max));
        last_due = due > last_due ? due : last_due;
        answers.push_back('{due: last_due, code: burst.code});
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart();
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      // master side rules
      if (address_waiting && (awvalid !== 1'b1 || {awaddr, awlen, awsize, awburst} !== address_held))
        fail("AWVALID or its payload changed before AWREADY");
      if (data_waiting && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== data_held))
        fail("WVALID or its payload changed before WREADY");
      if (awvalid === 1'b1 && $isunknown({awaddr, awlen, awsize, awburst}))
        fail("AW payload is unknown with AWVALID");
      if (wvalid === 1'b1 && $isunknown({wdata, wstrb, wlast}))
        fail("W payload is unknown with WVALID");
      address_waiting = awvalid === 1'b1 && !awready;
      address_held = {awaddr, awlen, awsize, awburst};
      data_waiting = wvalid === 1'b1 && !wready;
      data_held = {wdata, wstrb, wlast};

      if (awvalid === 1'b1 && awready)
        take_address();
      if (wvalid === 1'b1 && wready)
        take_data();
      match();

      if (bvalid && bready === 1'b1) begin
        void'(answers.pop_front());
        responses++;
        if (bresp != 2'b00)
          error_responses++;
        last_response_cycle = cycle;
      end
      if (!bvalid || bready === 1'b1) begin
        if (answers.size() > 0 && answers[0].due <= cycle + 1 && !hold_all
            && !(hold_last && bursts == expected_count && answers.size() == 1)) begin
          bvalid <= 1'b1;
          bresp <= answers[0].code;
        end else begin
          bvalid <= 1'b0;
          bresp <= 2'($urandom);
        end
      end

      awready <= $urandom_range(99) < awready_percent && !hold_ready;
      wready <= $urandom_range(99) < wready_percent && !hold_ready;
    end
  end

  // quiet in reset, ready for responses outside it
  int settled;
  bit started;

  initial begin
    settled = 0;
    started = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      settled = 0;
    else if (settled < 4)
      settled++;
    if (!started) begin
      started = 1'b1;
    end else if (settled <= 2) begin
      if (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0)
        fail($sformatf("AWVALID %b, WVALID %b, BREADY %b while the core is in reset", awvalid, wvalid, bready));
    end else begin
      if ($isunknown({awvalid, wvalid, bready}))
        fail($sformatf("AWVALID %b, WVALID %b, BREADY %b after reset", awvalid, wvalid, bready));
      if (settled >= 4 && bready !== 1'b1)
        fail("BREADY is low out of reset");
    end
  end

  always @(negedge clk) begin
    if (started && !rst_n && (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0))
      fail("AWVALID, WVALID or BREADY is not low during core reset");
  end

  // final image
  task automatic check_memory(input string path, input int length);
    logic [31:0] expected [logic [31:0]];
    logic [31:0] actual;
    int mismatches;
    int extra;

    for (int index = 0; index < MAX_WORDS; index++)
      expected_words[index] = 'x;
    if (length > 0)
      $readmemh(path, expected_words);
    for (int index = 0; index < length; index++) begin
      if ($isunknown(expected_words[index])) begin
        fail($sformatf("%s: line %0d is missing", path, index));
        return;
      end
      expected[expected_words[index][63:32]] = expected_words[index][31:0];
    end

    mismatches = 0;
    foreach (expected[address]) begin
      if (!written.exists(address)) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("pixel at 0x%08h never written, expected %08h", address, expected[address]));
        continue;
      end
      actual = {memory[address + 3], memory[address + 2], memory[address + 1], memory[address]};
      if (actual !== expected[address]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("pixel at 0x%08h is %08h, expected %08h", address, actual, expected[address]));
      end
    end

    extra = 0;
    foreach (written[address])
      if (!expected.exists(address)) begin
        extra++;
        if (extra <= 10)
          fail($sformatf("pixel at 0x%08h written but not expected", address));
      end

    $display("frame memory: %0d pixels expected, %0d written, %0d wrong, %0d extra", expected.size(), written.size(), mismatches, extra);
  endtask

endmodule
