module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam logic [3:0] NODE = 4'h2;
  localparam int MESSAGES = 20;

  typedef struct packed {
    logic        truncated;
    logic [15:0] header;
    logic [2:0]  status;
    logic [31:0] data;
  } response_t;

  typedef enum logic [1:0] {
    PASS,
    OWN_HEADER,
    OWN_LOW,
    OWN_HIGH
  } flit_kind_t;

  int errors;
  int refused;
  int accepted;
  int own_taken;
  logic [2:0] cut_status;
  int other_percent;
  bit drive_in_reset;
  bit early;
  logic [15:0] early_flit;
  int edges;
  longint cycle;

  logic [16:0] flits [$];
  response_t   responses [$];
  logic [31:0] shadow [0:15];

  // flit taken at the previous edge
  logic        taken_valid;
  logic [15:0] taken_data;
  flit_kind_t  taken_kind;

  // request packet being parsed
  int          position;
  logic        own;
  logic        own_open;
  logic [15:0] in_flits [0:2];
  logic [15:0] out_flits [0:2];
  int          outputs_seen;

  initial begin
    errors = 0;
    refused = 0;
    accepted = 0;
    own_taken = 0;
    cut_status = 3'd7;
    other_percent = 0;
    drive_in_reset = 1'b0;
    early = 1'b0;
    early_flit = '0;
    edges = 0;
    cycle = 0;
    taken_valid = 1'b0;
    taken_data = '0;
    taken_kind = PASS;
    position = 0;
    own = 1'b0;
    own_open = 1'b0;
    outputs_seen = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    reset_shadow();
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= MESSAGES)
      $display("ERROR %t ring: %s", $realtime, text);
  endfunction

  // register map
  function automatic bit is_writable(input logic [7:0] address);
    return address == 8'h00 || (address >= 8'h02 && address <= 8'h09);
  endfunction

  function automatic bit is_readable(input logic [7:0] address);
    return is_writable(address) || address == 8'h01 || (address >= 8'h10 && address <= 8'h16);
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      8'h00: return 32'h0000_0001;
      8'h01: return 32'h0000_ff07;
      8'h02: return 32'h0000_00ff;
      8'h03: return 32'hffff_fffc;
      8'h04: return 32'hffff_fffc;
      8'h05: return 32'h03ff_03ff;
      8'h06: return 32'h00ff_ffff;
      8'h07: return 32'h00ff_ffff;
      8'h08: return 32'h00ff_ffff;
      8'h09: return 32'h0000_000f;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int address = 0; address < 16; address++)
      shadow[address] = '0;
    shadow[2] = 32'h0000_00ff;
    shadow[7] = 32'h0000_0100;
  endfunction

  // finished request packet
  function automatic void close_packet(input bit complete);
    response_t   response;
    logic [2:0]  command;
    logic [7:0]  address;
    logic [2:0]  status;
    logic [31:0] payload;
    logic [31:0] data;

    command = in_flits[0][14:12];
    address = in_flits[0][7:0];
    payload = {in_flits[2], in_flits[1]};
    data = {out_flits[2], out_flits[1]};
    status = out_flits[0][14:12];
    response = '{truncated: !complete, header: in_flits[0], status: status, data: data};
    if (!complete)
      cut_status = outputs_seen > 0 ? status : 3'd7;

    if (complete) begin
      if (out_flits[0][15] !== 1'b0 || out_flits[0][11:8] !== NODE || out_flits[0][7:0] !== address)
        fail($sformatf("response header %h to request %h", out_flits[0], in_flits[0]));

      case (command)
        3'd0: begin
          if (status !== (is_readable(address) ? 3'd0 : 3'd2))
            fail($sformatf("read of 0x%02h answered with status %0d", address, status));
          else if (is_writable(address) && data !== shadow[address[3:0]])
            fail($sformatf("read of 0x%02h gave %h, expected %h", address, data, shadow[address[3:0]]));
          else if (is_readable(address) && (data & ~field_mask(address)) !== '0)
            fail($sformatf("read of 0x%02h gave %h with unused bits set", address, data));
        end
        3'd1: begin
          if (status !== (is_writable(address) ? 3'd0 : 3'd2))
            fail($sformatf("write of 0x%02h answered with status %0d", address, status));
          if (data !== payload)
            fail($sformatf("write payload %h left as %h", payload, data));
          if (status === 3'd0 && is_writable(address))
            shadow[address[3:0]] = payload & field_mask(address);
        end
        3'd2: begin
          if (status !== 3'd0 && status !== 3'd1)
            fail($sformatf("table write of entry %0d answered with status %0d", address, status));
          if (data !== payload)
            fail($sformatf("table write payload %h left as %h", payload, data));
          if (status === 3'd1)
            refused++;
          else if (status === 3'd0)
            accepted++;
        end
        default: begin
          if (status !== 3'd2)
            fail($sformatf("unknown command %0d answered with status %0d", command, status));
        end
      endcase
    end

    responses.push_back(response);
    own_open = 1'b0;
    outputs_seen = 0;
  endfunction

  // output flit for the flit taken one edge earlier
  function automatic void check_output(input logic [15:0] data);
    if (taken_kind == PASS) begin
      if (data !== taken_data)
        fail($sformatf("flit %h passed through as %h", taken_data, data));
    end else begin
      out_flits[outputs_seen] = data;
      outputs_seen++;
      if (outputs_seen == 3)
        close_packet(1'b1);
    end
  endfunction

  // flit sampled at this edge
  function automatic void take(input logic valid, input logic [15:0] data);
    if (!valid) begin
      if (position != 0 && own_open)
        close_packet(1'b0);
      position = 0;
      own = 1'b0;
      taken_valid = 1'b0;
      return;
    end

    taken_valid = 1'b1;
    taken_data = data;
    if (position == 0) begin
      own = data[15] && data[11:8] == NODE;
      own_open = own;
      outputs_seen = 0;
    end
    if (own) begin
      in_flits[position] = data;
      taken_kind = position == 0 ? OWN_HEADER : position == 1 ? OWN_LOW : OWN_HIGH;
      if (position == 2)
        own_taken++;
    end else begin
      taken_kind = PASS;
    end
    position = position == 2 ? 0 : position + 1;
  endfunction

  // monitor and driver
  always @(posedge ring_clk) begin
    cycle++;
    if (!ring_rst_n) begin
      if (cycle > 1 && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low during ring reset");
      if (own_open)
        close_packet(1'b0);
      edges = 0;
      position = 0;
      own = 1'b0;
      outputs_seen = 0;
      taken_valid = 1'b0;
      refused = 0;
      reset_shadow();
    end else begin
      edges++;
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid !== taken_valid)
        fail($sformatf("ring_out_valid is %b one cycle after ring_in_valid %b", ring_out_valid, taken_valid));
      else if (taken_valid && $isunknown(ring_out_data))
        fail("ring_out_data is unknown with ring_out_valid");
      else if (taken_valid)
        check_output(ring_out_data);
      if (edges >= 3)
        take(ring_in_valid, ring_in_data);
      else
        taken_valid = 1'b0;
    end

    // a flit sampled at the edge that ends the reset must be ignored
    if (early && ring_rst_n && edges == 1) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= early_flit;
      early = 1'b0;
    end else if (flits.size() > 0 && (edges >= 2 || drive_in_reset)) begin
      {ring_in_valid, ring_in_data} <= flits.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'($urandom);
    end
  end

  always @(negedge ring_clk) begin
    if (cycle > 0 && !ring_rst_n && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low during ring reset");
  end

  // requests
  function automatic void push_packet(input logic [2:0] command, input logic [7:0] address, input logic [31:0] payload);
    flits.push_back({1'b1, 1'b1, command, NODE, address});
    flits.push_back({1'b1, payload[15:0]});
    flits.push_back({1'b1, payload[31:16]});
  endfunction

  function automatic void push_gap(input int length);
    repeat (length)
      flits.push_back({1'b0, 16'($urandom)});
  endfunction

  // a request whose valid drops before its third flit
  function automatic void push_cut(input logic [2:0] command, input logic [7:0] address, input logic [31:0] payload,
                                   input int length);
    flits.push_back({1'b1, 1'b1, command, NODE, address});
    if (length > 1)
      flits.push_back({1'b1, payload[15:0]});
    push_gap(1);
  endfunction

  // a packet for another node, or a response, which must pass unchanged
  function automatic void push_other();
    logic [3:0] node;
    logic       request;

    request = 1'($urandom);
    node = request ? 4'(NODE + 1 + $urandom_range(13)) : NODE;
    flits.push_back({1'b1, request, 3'($urandom), node, 8'($urandom)});
    flits.push_back({1'b1, 16'($urandom)});
    flits.push_back({1'b1, 16'($urandom)});
  endfunction

  task automatic pop_response(output response_t response);
    int waited;

    waited = 0;
    while (responses.size() == 0 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail("no response from the node");
      response = '{truncated: 1'b1, header: '0, status: 3'd7, data: '0};
    end else begin
      response = responses.pop_front();
    end
  endtask

  task automatic transfer(input logic [2:0] command, input logic [7:0] address, input logic [31:0] payload,
                          output logic [2:0] status, output logic [31:0] data);
    response_t response;

    if ($urandom_range(99) < other_percent) begin
      push_other();
      push_gap($urandom_range(1));
    end
    push_packet(command, address, payload);
    push_gap(1 + $urandom_range(1));
    pop_response(response);
    if (response.truncated)
      fail($sformatf("request %h got no whole response", {1'b1, command, NODE, address}));
    status = response.status;
    data = response.data;
  endtask

  // table writes in groups of back-to-back packets, refused ones sent again
  task automatic load_table(input bit [255:0] skip, output int refusals);
    bit [255:0] pending;
    int group [$];
    response_t response;
    int rounds;

    pending = ~skip;
    refusals = 0;
    rounds = 0;
    while (pending != '0 && rounds < 20) begin
      for (int index = 0; index < 256; index++) begin
        if (pending[index])
          group.push_back(index);
        if (group.size() > 0 && (group.size() == 16 || index == 255)) begin
          foreach (group[entry])
            push_packet(3'd2, 8'(group[entry]), table_words[group[entry]]);
          push_gap(1);
          foreach (group[entry]) begin
            pop_response(response);
            if (response.truncated || response.header[7:0] != 8'(group[entry]))
              fail($sformatf("table write of entry %0d got response %h", group[entry], response.header));
            else if (response.status == 3'd0)
              pending[group[entry]] = 1'b0;
            else
              refusals++;
          end
          group.delete();
        end
      end
      rounds++;
      if (pending != '0)
        repeat (20)
          @(posedge ring_clk);
    end
    if (pending != '0)
      fail("table writes refused while the core is idle");
  endtask

  // one process serves every request, so that callers stay small
  typedef struct packed {
    logic        whole_table;
    logic [2:0]  command;
    logic [7:0]  address;
    logic [31:0] payload;
  } job_t;

  logic [31:0] table_words [0:255];
  bit [255:0]  table_skip;
  job_t        jobs [$];
  int          issued;
  int          served;
  logic [2:0]  result_status;
  logic [31:0] result_data;

  initial begin
    job_t job;
    int   refusals;

    issued = 0;
    served = 0;
    forever begin
      while (jobs.size() == 0)
        @(posedge ring_clk);
      job = jobs[0];
      if (job.whole_table) begin
        load_table(table_skip, refusals);
        result_status = 3'd0;
        result_data = 32'(refusals);
      end else begin
        transfer(job.command, job.address, job.payload, result_status, result_data);
      end
      void'(jobs.pop_front());
      served++;
    end
  end

  task automatic request(input logic whole_table, input logic [2:0] command, input logic [7:0] address,
                         input logic [31:0] payload, output logic [2:0] status, output logic [31:0] data);
    int ticket;

    ticket = issued;
    issued++;
    jobs.push_back('{whole_table: whole_table, command: command, address: address, payload: payload});
    while (served <= ticket)
      @(posedge ring_clk);
    status = result_status;
    data = result_data;
  endtask

  // until every queued flit has left and its answer is back
  task automatic wait_idle();
    while (flits.size() > 0)
      @(posedge ring_clk);
    repeat (4)
      @(posedge ring_clk);
  endtask

  function automatic void discard_responses();
    responses.delete();
  endfunction

endmodule
