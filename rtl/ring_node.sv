module ring_node #(
  parameter logic [3:0] NODE_ADDRESS = 4'h2
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data,

  input  logic                 frame_start_request,
  output logic                 frame_start_grant,
  output logic                 frame_start_parity,

  output logic [1:0][7:0]      param_threshold,
  output logic [1:0][31:0]     param_frame_base,
  output logic [1:0][31:0]     param_frame_stride,
  output logic [1:0][9:0]      param_screen_width,
  output logic [1:0][9:0]      param_screen_x0,
  output logic [1:0][23:0]     param_warp_u0,
  output logic [1:0][23:0]     param_warp_ux,
  output logic [1:0][23:0]     param_warp_uy,
  output logic [1:0][3:0]      param_warp_fv,

  output logic                 table_write_valid,
  output logic [7:0]           table_write_index,
  output logic [31:0]          table_write_data,
  output logic                 issue_hold,

  input  logic                 frame_done,
  input  logic                 count_fed,
  input  logic                 issue_valid,
  input  logic [1:0]           issue_enable,
  input  logic                 count_b_response,
  input  logic                 count_b_error
);

  // register map
  localparam logic [7:0] ADDRESS_CTRL          = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD     = 8'h02;
  localparam logic [7:0] ADDRESS_FRAME_BASE    = 8'h03;
  localparam logic [7:0] ADDRESS_FRAME_STRIDE  = 8'h04;
  localparam logic [7:0] ADDRESS_SCREEN        = 8'h05;
  localparam logic [7:0] ADDRESS_WARP_U0       = 8'h06;
  localparam logic [7:0] ADDRESS_WARP_UX       = 8'h07;
  localparam logic [7:0] ADDRESS_WARP_UY       = 8'h08;
  localparam logic [7:0] ADDRESS_WARP_FV       = 8'h09;
  localparam logic [7:0] ADDRESS_FED_CYCLES    = 8'h10;
  localparam logic [7:0] ADDRESS_LANE_SAMPLES  = 8'h11;
  localparam logic [7:0] ADDRESS_LIVE_SAMPLES  = 8'h12;
  localparam logic [7:0] ADDRESS_FRAMES_DONE   = 8'h13;
  localparam logic [7:0] ADDRESS_B_RESPONSES   = 8'h14;
  localparam logic [7:0] ADDRESS_B_ERRORS      = 8'h15;
  localparam logic [7:0] ADDRESS_TABLE_REFUSED = 8'h16;

  localparam logic [2:0] COMMAND_READ        = 3'd0;
  localparam logic [2:0] COMMAND_WRITE       = 3'd1;
  localparam logic [2:0] COMMAND_TABLE_WRITE = 3'd2;

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_REFUSED = 3'd1;
  localparam logic [2:0] STATUS_ERROR   = 3'd2;

  typedef struct packed {
    logic [7:0]  threshold;
    logic [29:0] frame_base;
    logic [29:0] frame_stride;
    logic [9:0]  screen_width;
    logic [9:0]  screen_x0;
    logic [23:0] warp_u0;
    logic [23:0] warp_ux;
    logic [23:0] warp_uy;
    logic [3:0]  warp_fv;
  } frame_parameters;

  typedef struct packed {
    logic [2:0]  index;
    logic        idle;
    logic [1:0]  done;
    logic [31:0] value;
  } status_word;

  function automatic logic readable(input logic [7:0] address);
    readable = address <= ADDRESS_WARP_FV || (address >= ADDRESS_FED_CYCLES && address <= ADDRESS_TABLE_REFUSED);
  endfunction

  function automatic logic writable(input logic [7:0] address);
    writable = address <= ADDRESS_WARP_FV && address != ADDRESS_STATUS;
  endfunction

  // registers that the other domain samples
  logic            snapshot_request;
  logic            snapshot_acknowledge;
  frame_parameters snapshot;
  logic [2:0]      snapshot_pointer;
  logic            status_request;
  logic            status_acknowledge;
  status_word      status_hold;

  // reset of each domain as seen by the other
  logic ring_active;
  logic core_active;
  logic core_running;
  logic ring_wipe;
  logic core_settled_seen;
  logic ring_link_delay;
  logic ring_link;
  logic ring_saw_core;
  logic core_wipe;
  logic core_settled;
  logic core_link_delay;
  logic core_link;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // These synchronisers and the wipe flops have no reset, so that each
  // domain keeps watching the other while its own reset is asserted.
  sync_cell u_core_running (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_running)
  );

  // crossing registers are cleared only while both domains are in reset
  always_ff @(posedge ring_clk) begin
    ring_wipe <= !ring_active && !core_running;
  end

  sync_cell u_core_wipe (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_wipe),
    .q     (core_wipe)
  );

  always_ff @(posedge clk) begin
    core_settled <= !core_wipe;
  end

  sync_cell u_ring_saw_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (ring_saw_core)
  );

  sync_cell u_core_settled (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_settled),
    .q     (core_settled_seen)
  );

  // A domain uses the other's crossing registers only once the other can no
  // longer wipe them, one cycle after its synchronisers have settled.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_link_delay <= 1'b0;
      ring_link <= 1'b0;
    end else begin
      ring_link_delay <= core_settled_seen && !ring_wipe;
      ring_link <= ring_link_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_link_delay <= 1'b0;
      core_link <= 1'b0;
    end else begin
      core_link_delay <= ring_saw_core && !core_wipe;
      core_link <= core_link_delay;
    end
  end

  // ring packets
  logic [1:0]  position;
  logic        addressed;
  logic [2:0]  command;
  logic [7:0]  address;
  logic        table_accepted;
  logic [15:0] payload_low;
  logic [15:0] read_high;
  logic        commit;
  logic [31:0] write_data;
  logic [31:0] read_value;

  logic        header_valid;
  logic        header_hit;
  logic [2:0]  header_command;
  logic [7:0]  header_address;
  logic [2:0]  header_status;
  logic        table_open;
  logic        read_low_due;
  logic        read_high_due;

  assign header_valid = ring_in_valid && position == 2'd0;
  assign header_command = ring_in_data[14:12];
  assign header_address = ring_in_data[7:0];
  assign header_hit = header_valid && ring_in_data[15] && ring_in_data[11:8] == NODE_ADDRESS;
  assign read_low_due = ring_in_valid && position == 2'd1 && addressed && command == COMMAND_READ;
  assign read_high_due = ring_in_valid && position == 2'd2 && addressed && command == COMMAND_READ;

  always_comb begin
    case (header_command)
      COMMAND_READ:        header_status = readable(header_address) ? STATUS_DONE : STATUS_ERROR;
      COMMAND_WRITE:       header_status = writable(header_address) ? STATUS_DONE : STATUS_ERROR;
      COMMAND_TABLE_WRITE: header_status = table_open ? STATUS_DONE : STATUS_REFUSED;
      default:             header_status = STATUS_ERROR;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (header_hit) begin
        ring_out_data <= {1'b0, header_status, NODE_ADDRESS, header_address};
      end else if (read_low_due) begin
        ring_out_data <= read_value[15:0];
      end else if (read_high_due) begin
        ring_out_data <= read_high;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
      addressed <= 1'b0;
    end else begin
      if (!ring_in_valid || position == 2'd2) begin
        position <= 2'd0;
      end else begin
        position <= position + 2'd1;
      end
      if (header_valid) begin
        addressed <= header_hit;
      end
    end
  end

  // packet fields, used only while addressed qualifies them
  always_ff @(posedge ring_clk) begin
    if (header_valid) begin
      command <= header_command;
      address <= header_address;
      table_accepted <= table_open;
    end
    if (position == 2'd1) begin
      payload_low <= ring_in_data;
      read_high <= read_value[31:16];
    end
  end

  // a packet takes effect with its third flit
  logic register_write;
  logic table_push;
  logic table_refusal;
  logic table_busy;

  assign commit = ring_in_valid && position == 2'd2 && addressed;
  assign write_data = {ring_in_data, payload_low};
  assign register_write = commit && command == COMMAND_WRITE && writable(address);
  assign table_push = commit && command == COMMAND_TABLE_WRITE && table_accepted;
  assign table_refusal = commit && command == COMMAND_TABLE_WRITE && !table_accepted;
  assign table_busy = addressed && command == COMMAND_TABLE_WRITE && table_accepted && position != 2'd0;

  // register file
  logic            frame_enable;
  logic [9:2]      register_clk;
  frame_parameters settings;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_enable <= 1'b0;
    end else if (register_write && address == ADDRESS_CTRL) begin
      frame_enable <= write_data[0];
    end
  end

  // The gated registers are also clocked in reset, so that a simulator
  // resets them even where it sees no falling edge of the reset.
  for (genvar index = 2; index < 10; index++) begin : register_gate
    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      ((register_write && address == 8'(index)) || !ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk[index])
    );
  end

  logic [7:0]  threshold;
  logic [29:0] frame_base;
  logic [29:0] frame_stride;
  logic [9:0]  screen_width;
  logic [9:0]  screen_x0;
  logic [23:0] warp_u0;
  logic [23:0] warp_ux;
  logic [23:0] warp_uy;
  logic [3:0]  warp_fv;

  always_ff @(posedge register_clk[2] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      threshold <= 8'hFF;
    end else begin
      threshold <= write_data[7:0];
    end
  end

  always_ff @(posedge register_clk[3] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_base <= 30'd0;
    end else begin
      frame_base <= write_data[31:2];
    end
  end

  always_ff @(posedge register_clk[4] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_stride <= 30'd0;
    end else begin
      frame_stride <= write_data[31:2];
    end
  end

  always_ff @(posedge register_clk[5] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      screen_width <= 10'd0;
      screen_x0 <= 10'd0;
    end else begin
      screen_width <= write_data[9:0];
      screen_x0 <= write_data[25:16];
    end
  end

  always_ff @(posedge register_clk[6] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      warp_u0 <= 24'd0;
    end else begin
      warp_u0 <= write_data[23:0];
    end
  end

  always_ff @(posedge register_clk[7] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      warp_ux <= 24'h000100;
    end else begin
      warp_ux <= write_data[23:0];
    end
  end

  always_ff @(posedge register_clk[8] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      warp_uy <= 24'd0;
    end else begin
      warp_uy <= write_data[23:0];
    end
  end

  always_ff @(posedge register_clk[9] or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      warp_fv <= 4'd0;
    end else begin
      warp_fv <= write_data[3:0];
    end
  end

  assign settings = '{
    threshold:    threshold,
    frame_base:   frame_base,
    frame_stride: frame_stride,
    screen_width: screen_width,
    screen_x0:    screen_x0,
    warp_u0:      warp_u0,
    warp_ux:      warp_ux,
    warp_uy:      warp_uy,
    warp_fv:      warp_fv
  };

  // status from the core, ring side
  logic       status_request_seen;
  logic       status_arrival;
  logic       status_fresh;
  logic [1:0] done_reference;
  logic       core_idle_copy;
  logic       core_idle;

  sync_cell u_status_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  assign status_arrival = ring_link && status_request_seen != status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_wipe) begin
      status_acknowledge <= 1'b0;
    end else if (status_arrival) begin
      status_acknowledge <= !status_acknowledge;
    end
  end

  for (genvar index = 0; index < 6; index++) begin : copy
    logic        copy_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      ((status_arrival && status_hold.index == 3'(index)) || !ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        value <= 32'd0;
      end else begin
        value <= status_hold.value;
      end
    end
  end

  // After a reset of either domain the first status word only sets the
  // reference for counting finished frames.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_fresh <= 1'b0;
      done_reference <= 2'd0;
      core_idle_copy <= 1'b0;
    end else if (!core_running) begin
      status_fresh <= 1'b0;
    end else if (status_arrival) begin
      status_fresh <= 1'b1;
      done_reference <= status_hold.done;
      core_idle_copy <= status_hold.idle;
    end
  end

  assign core_idle = core_idle_copy && status_fresh;

  // snapshot for a frame start, ring side
  logic            snapshot_request_seen;
  logic            snapshot_pending;
  logic            snapshot_answer;
  logic            snapshot_dismiss;
  logic            snapshot_clk;
  logic [2:0]      write_gray;
  logic [1:0]      frames_in_flight;
  logic [1:0]      frames_finished;
  logic [2:0]      frames_next;
  logic [7:0]      snapshots;

  sync_cell u_snapshot_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_seen)
  );

  assign snapshot_pending = ring_link && snapshot_request_seen != snapshot_acknowledge;
  assign snapshot_answer = snapshot_pending && core_running && frame_enable && !table_busy;

  // a request left over from before a core reset is acknowledged unanswered
  assign snapshot_dismiss = snapshot_pending && !core_running;

  always_ff @(posedge ring_clk) begin
    if (ring_wipe) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_answer || snapshot_dismiss) begin
      snapshot_acknowledge <= !snapshot_acknowledge;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_answer),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= settings;
    snapshot_pointer <= write_gray;
  end

  assign frames_finished = status_arrival && status_fresh ? status_hold.done - done_reference : 2'd0;
  assign frames_next = {1'b0, frames_in_flight} + {2'b0, snapshot_answer} - {1'b0, frames_finished};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frames_in_flight <= 2'd0;
      snapshots <= 8'd0;
    end else begin
      // frames started before a ring reset finish uncounted, below zero
      if (!core_running || frames_next[2]) begin
        frames_in_flight <= 2'd0;
      end else begin
        frames_in_flight <= frames_next[1:0];
      end
      if (snapshot_answer) begin
        snapshots <= snapshots + 8'd1;
      end
    end
  end

  // table writes, ring side
  logic queue_room;
  logic [31:0] table_refused;

  assign table_open = core_idle && frames_in_flight == 2'd0 && !snapshot_pending && queue_room;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_refused <= 32'd0;
    end else if (table_refusal) begin
      table_refused <= table_refused + 32'd1;
    end
  end

  // register reads
  always_comb begin
    case (address)
      ADDRESS_CTRL:          read_value = {31'd0, frame_enable};
      ADDRESS_STATUS:        read_value = {16'd0, snapshots, 5'd0, core_running, frames_in_flight != 2'd0, core_idle};
      ADDRESS_THRESHOLD:     read_value = {24'd0, threshold};
      ADDRESS_FRAME_BASE:    read_value = {frame_base, 2'd0};
      ADDRESS_FRAME_STRIDE:  read_value = {frame_stride, 2'd0};
      ADDRESS_SCREEN:        read_value = {6'd0, screen_x0, 6'd0, screen_width};
      ADDRESS_WARP_U0:       read_value = {8'd0, warp_u0};
      ADDRESS_WARP_UX:       read_value = {8'd0, warp_ux};
      ADDRESS_WARP_UY:       read_value = {8'd0, warp_uy};
      ADDRESS_WARP_FV:       read_value = {28'd0, warp_fv};
      ADDRESS_FED_CYCLES:    read_value = copy[0].value;
      ADDRESS_LANE_SAMPLES:  read_value = copy[1].value;
      ADDRESS_LIVE_SAMPLES:  read_value = copy[2].value;
      ADDRESS_FRAMES_DONE:   read_value = copy[3].value;
      ADDRESS_B_RESPONSES:   read_value = copy[4].value;
      ADDRESS_B_ERRORS:      read_value = copy[5].value;
      ADDRESS_TABLE_REFUSED: read_value = table_refused;
      default:               read_value = 32'd0;
    endcase
  end

  // table queue between the domains
  logic        table_pop;
  logic [39:0] table_entry;
  logic [2:0]  read_gray;

  table_queue u_table_queue (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_wipe  (ring_wipe),
    .ring_ready (ring_link),
    .push       (table_push),
    .push_entry ({address, write_data}),
    .room       (queue_room),
    .write_gray (write_gray),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_wipe  (core_wipe),
    .core_ready (core_link),
    .pop        (table_pop),
    .entry      (table_entry),
    .read_gray  (read_gray),
    .scan_en    (scan_en)
  );

  // core counters
  logic        fed_step;
  logic        lane_step;
  logic [1:0]  live_step;
  logic        done_step;
  logic        response_step;
  logic        error_step;
  logic [31:0] fed_cycles;
  logic [30:0] lane_pairs;
  logic [31:0] live_samples;
  logic [31:0] frames_done;
  logic [31:0] b_responses;
  logic [31:0] b_errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fed_step <= 1'b0;
      lane_step <= 1'b0;
      live_step <= 2'd0;
      done_step <= 1'b0;
      response_step <= 1'b0;
      error_step <= 1'b0;
    end else begin
      fed_step <= count_fed;
      lane_step <= issue_valid && issue_enable != 2'b00;
      live_step <= issue_valid ? {1'b0, issue_enable[0]} + {1'b0, issue_enable[1]} : 2'd0;
      done_step <= frame_done;
      response_step <= count_b_response;
      error_step <= count_b_error;
    end
  end

  // lane samples go up by two, so only the pairs are counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fed_cycles <= 32'd0;
      lane_pairs <= 31'd0;
      live_samples <= 32'd0;
      frames_done <= 32'd0;
      b_responses <= 32'd0;
      b_errors <= 32'd0;
    end else begin
      fed_cycles <= fed_cycles + {31'd0, fed_step};
      lane_pairs <= lane_pairs + {30'd0, lane_step};
      live_samples <= live_samples + {30'd0, live_step};
      frames_done <= frames_done + {31'd0, done_step};
      b_responses <= b_responses + {31'd0, response_step};
      b_errors <= b_errors + {31'd0, error_step};
    end
  end

  // frames in the core
  logic [1:0] core_frames;
  logic       snapshot_waiting;
  logic       snapshot_armed;
  logic       snapshot_taken;
  logic       snapshot_ask;
  logic       snapshot_acknowledge_seen;

  sync_cell u_snapshot_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_seen)
  );

  assign snapshot_ask = core_link && frame_start_request && snapshot_armed && !snapshot_waiting
                        && core_frames != 2'd2 && snapshot_request == snapshot_acknowledge_seen;
  assign snapshot_taken = snapshot_waiting && snapshot_request == snapshot_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (core_wipe) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_ask) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // The request is a level held until the grant, so a new one is taken only
  // after it has been seen low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_waiting <= 1'b0;
      snapshot_armed <= 1'b1;
      frame_start_grant <= 1'b0;
      frame_start_parity <= 1'b1;
      core_frames <= 2'd0;
    end else begin
      if (snapshot_ask) begin
        snapshot_waiting <= 1'b1;
      end else if (snapshot_taken) begin
        snapshot_waiting <= 1'b0;
      end
      if (snapshot_taken) begin
        snapshot_armed <= 1'b0;
      end else if (!frame_start_request) begin
        snapshot_armed <= 1'b1;
      end
      frame_start_grant <= snapshot_taken;
      if (snapshot_taken) begin
        frame_start_parity <= !frame_start_parity;
      end
      core_frames <= core_frames + {1'b0, snapshot_taken} - {1'b0, frame_done};
    end
  end

  // parameter banks, loaded by parity
  for (genvar parity = 0; parity < 2; parity++) begin : bank
    logic            bank_clk;
    frame_parameters value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((snapshot_taken && frame_start_parity != 1'(parity)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= snapshot;
      end
    end

    assign param_threshold[parity] = value.threshold;
    assign param_frame_base[parity] = {value.frame_base, 2'b00};
    assign param_frame_stride[parity] = {value.frame_stride, 2'b00};
    assign param_screen_width[parity] = value.screen_width;
    assign param_screen_x0[parity] = value.screen_x0;
    assign param_warp_u0[parity] = value.warp_u0;
    assign param_warp_ux[parity] = value.warp_ux;
    assign param_warp_uy[parity] = value.warp_uy;
    assign param_warp_fv[parity] = value.warp_fv;
  end

  // table writes, core side
  logic [2:0] hold_target;
  logic       hold_active;
  logic       hold_next;

  assign hold_next = (snapshot_taken && read_gray != snapshot_pointer) || (hold_active && read_gray != hold_target);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
      hold_active <= 1'b0;
      issue_hold <= 1'b0;
    end else begin
      table_write_valid <= table_pop;
      hold_active <= hold_next;
      issue_hold <= hold_next || table_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (table_pop) begin
      {table_write_index, table_write_data} <= table_entry;
    end
    if (snapshot_taken) begin
      hold_target <= snapshot_pointer;
    end
  end

  // status to the ring, core side
  logic        status_acknowledge_seen;
  logic        status_send;
  logic [2:0]  status_index;
  logic [31:0] status_value;
  logic        status_clk;

  sync_cell u_status_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
  );

  assign status_send = core_link && status_request == status_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (core_wipe) begin
      status_request <= 1'b0;
    end else if (status_send) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_index <= 3'd0;
    end else if (status_send) begin
      status_index <= status_index == 3'd5 ? 3'd0 : status_index + 3'd1;
    end
  end

  always_comb begin
    case (status_index)
      3'd0:    status_value = fed_cycles;
      3'd1:    status_value = {lane_pairs, 1'b0};
      3'd2:    status_value = live_samples;
      3'd3:    status_value = frames_done;
      3'd4:    status_value = b_responses;
      default: status_value = b_errors;
    endcase
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_send),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= '{
      index: status_index,
      idle:  core_frames == 2'd0 && !snapshot_waiting && !frame_start_request,
      done:  frames_done[1:0],
      value: status_value
    };
  end

  // handshake checks
  snapshot_held: assert property (
    @(posedge clk) disable iff (!rst_n || !core_active)
    snapshot_taken |-> $stable(snapshot) && $stable(snapshot_pointer) && $past($stable(snapshot))
  );

  status_held: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n || !ring_active)
    status_arrival |-> $stable(status_hold) && $past($stable(status_hold))
  );

  bank_free: assert property (
    @(posedge clk) disable iff (!rst_n || !core_active)
    snapshot_taken |-> core_frames != 2'd2
  );

  frame_retired: assert property (
    @(posedge clk) disable iff (!rst_n || !core_active)
    frame_done |-> core_frames != 2'd0
  );

  no_wipe_while_linked: assert property (
    @(posedge clk) disable iff (!rst_n || !core_active)
    core_wipe |-> !core_link
  );

endmodule
