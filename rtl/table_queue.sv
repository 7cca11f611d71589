module table_queue (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_wipe,
  input  logic                 ring_ready,
  input  logic                 push,
  input  logic [39:0]          push_entry,
  output logic                 room,
  output logic [2:0]           write_gray,

  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_wipe,
  input  logic                 core_ready,
  output logic                 pop,
  output logic [39:0]          entry,
  output logic [2:0]           read_gray,

  input  logic                 scan_en
);

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  // ring side
  logic [2:0] write_binary;
  logic [2:0] read_seen;
  logic [2:0] used;

  assign write_binary = to_binary(write_gray);

  for (genvar i = 0; i < 3; i++) begin : read_sync
    sync_cell u_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (read_gray[i]),
      .q     (read_seen[i])
    );
  end

  assign used = write_binary - to_binary(read_seen);

  assign room = ring_ready && used < 3'd4;

  // the pointer is cleared only while both domains are in reset
  always_ff @(posedge ring_clk) begin
    if (ring_wipe) begin
      write_gray <= 3'd0;
    end else if (push) begin
      write_gray <= to_gray(write_binary + 3'd1);
    end
  end

  // entries
  for (genvar slot = 0; slot < 4; slot++) begin : word
    logic        word_clk;
    logic [39:0] value;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (push && write_binary[1:0] == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= push_entry;
    end
  end

  // core side
  logic [2:0] write_seen;
  logic [2:0] read_binary;
  logic [2:0] issue_binary;
  logic [1:0] issued;
  logic       written_delay;
  logic       written;

  for (genvar i = 0; i < 3; i++) begin : write_sync
    sync_cell u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_seen[i])
    );
  end

  // The pointer moves only once an entry has reached the table, two cycles
  // after it is handed out, so a core reset repeats an unfinished write
  // instead of losing it.
  assign read_binary = to_binary(read_gray);
  assign issue_binary = read_binary + {1'b0, issued};
  assign pop = core_ready && issue_binary != to_binary(write_seen);

  always_comb begin
    case (issue_binary[1:0])
      2'd0: entry = word[0].value;
      2'd1: entry = word[1].value;
      2'd2: entry = word[2].value;
      default: entry = word[3].value;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 2'd0;
      written_delay <= 1'b0;
      written <= 1'b0;
    end else begin
      issued <= issued + {1'b0, pop} - {1'b0, written};
      written_delay <= pop;
      written <= written_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (core_wipe) begin
      read_gray <= 3'd0;
    end else if (written) begin
      read_gray <= to_gray(read_binary + 3'd1);
    end
  end

  // queue checks
  no_overrun: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    push |-> write_binary - to_binary(read_gray) < 3'd4
  );

  no_underrun: assert property (
    @(posedge clk) disable iff (!rst_n)
    pop |-> to_gray(issue_binary) != write_gray
  );

  // a ready side never sees the other pointer step back or jump past the queue
  write_seen_step: assert property (
    @(posedge clk) disable iff (!rst_n || !core_ready)
    to_binary(write_seen) - to_binary($past(write_seen)) <= 3'd4
  );

  read_seen_step: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n || !ring_ready)
    to_binary(read_seen) - to_binary($past(read_seen)) <= 3'd4
  );

endmodule
