// Copy-unit allocation and the read-request queue. We keep a bitmap of free units and take one unit
// out of it ahead of time (the spare), so a copy started in any cycle gets a unit at once. alloc_ok
// is a register that already counts the current cycle's grant: the session margins (held less
// reserve), the free count and the slack (free units less unfilled reserves) change by at most one
// event and one grant per cycle, and the next flags are selected from cases worked out ahead.
module copy_alloc
  import primula_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  session_cfg_t [SESSIONS-1:0] session_cfg,

  output logic [SESSIONS-1:0]         alloc_ok,
  output logic [11:0]                 next_copy_id,
  input  logic                        alloc_valid,
  input  logic [1:0]                  alloc_session,
  input  logic [31:0]                 alloc_address,
  input  logic [7:0]                  alloc_length,

  output logic                        pb_req_valid,
  input  logic                        pb_req_ready,
  output logic [63:0]                 pb_req_data,

  output logic                        open_valid,
  output logic [6:0]                  open_unit,

  input  logic [6:0]                  fill_unit,
  output logic [1:0]                  fill_session,
  input  logic [6:0]                  sched_unit,
  output logic [6:0]                  sched_last_byte,
  output logic [11:0]                 sched_copy_id,

  input  logic                        release_valid,
  input  logic [6:0]                  release_unit,
  input  logic [1:0]                  release_session
);

  localparam int QUEUE_DEPTH = 8;
  localparam int GROUPS      = UNITS / 8;
  localparam int ENTRY_W     = 59;

  // free bitmap and spare unit
  logic [UNITS-1:0]  free_map;
  logic              spare_valid;
  logic [6:0]        spare_unit;
  logic [GROUPS-1:0] group_free;
  logic [2:0]        group_first [GROUPS];
  logic [3:0]        first_group;
  logic [6:0]        first_unit;
  logic              take_first;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_free[group]  = |free_map[8*group +: 8];
      group_first[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (free_map[8*group + bit_index]) begin
          group_first[group] = bit_index[2:0];
        end
      end
    end
    first_group = 4'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_free[group]) begin
        first_group = group[3:0];
      end
    end
  end

  assign first_unit = {first_group, group_first[first_group]};
  assign take_first = (|group_free) && (!spare_valid || alloc_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map    <= '1;
      spare_valid <= 1'b0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (take_first && first_unit == unit[6:0]) begin
          free_map[unit] <= 1'b0;
        end else if (release_valid && release_unit == unit[6:0]) begin
          free_map[unit] <= 1'b1;
        end
      end
      if (take_first) begin
        spare_valid <= 1'b1;
      end else if (alloc_valid) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      spare_unit <= first_unit;
    end
  end

  // accounting events: a release, else one step of a reserve toward its setting
  // A new reserve is reached one unit per cycle so that the slack never moves by more than one in
  // a cycle; a large change therefore takes effect over as many cycles as units it moves.
  logic [6:0]          reserve_now [SESSIONS];
  logic [SESSIONS-1:0] reserve_below;
  logic [SESSIONS-1:0] reserve_above;
  logic [1:0]          step_session;
  logic                event_valid;
  logic [1:0]          event_session;
  logic                event_lower;
  logic                event_frees;

  always_comb begin
    for (int session = 0; session < SESSIONS; session++) begin
      reserve_below[session] = reserve_now[session] < session_cfg[session].reserve;
      reserve_above[session] = reserve_now[session] > session_cfg[session].reserve;
    end
    step_session = 2'd0;
    for (int session = SESSIONS - 1; session >= 0; session--) begin
      if (reserve_below[session] || reserve_above[session]) begin
        step_session = session[1:0];
      end
    end
  end

  // A release is counted one cycle after its unit returns to the bitmap, so that the spare is
  // loaded by the time alloc_ok counts the unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      for (int session = 0; session < SESSIONS; session++) begin
        reserve_now[session] <= 7'd0;
      end
    end else if (release_valid) begin
      event_valid <= 1'b1;
    end else if (|(reserve_below | reserve_above)) begin
      event_valid <= 1'b1;
      if (reserve_below[step_session]) begin
        reserve_now[step_session] <= reserve_now[step_session] + 7'd1;
      end else begin
        reserve_now[step_session] <= reserve_now[step_session] - 7'd1;
      end
    end else begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      event_session <= release_session;
      event_lower   <= 1'b1;
      event_frees   <= 1'b1;
    end else begin
      event_session <= step_session;
      event_lower   <= reserve_below[step_session];
      event_frees   <= 1'b0;
    end
  end

  // margins, free count and slack
  logic signed [8:0]   margin [SESSIONS];
  logic signed [8:0]   margin_event [SESSIONS];
  logic signed [8:0]   margin_granted [SESSIONS];
  logic [SESSIONS-1:0] event_here;
  logic [SESSIONS-1:0] short_event;
  logic [SESSIONS-1:0] short_granted;
  logic                event_at_or_below;
  logic                event_below;
  logic                slack_up;
  logic                slack_down;
  logic [7:0]          free_count;
  logic [7:0]          free_event;
  logic                free_left;
  logic                free_left_granted;
  logic signed [9:0]   slack;
  logic signed [9:0]   slack_event;
  logic signed [9:0]   slack_event_less;
  logic                slack_left;
  logic                slack_left_less;
  logic [SESSIONS-1:0] slack_left_granted;
  logic [SESSIONS-1:0] core_idle;
  logic [SESSIONS-1:0] core_granted [SESSIONS];
  logic [SESSIONS-1:0] core_ok;

  always_comb begin
    for (int session = 0; session < SESSIONS; session++) begin
      event_here[session] = event_valid && event_session == session[1:0];
      if (!event_here[session]) begin
        margin_event[session] = margin[session];
        short_event[session]  = margin[session] < 9'sd0;
        short_granted[session] = margin[session] < -9'sd1;
      end else if (event_lower) begin
        margin_event[session] = margin[session] - 9'sd1;
        short_event[session]  = margin[session] < 9'sd1;
        short_granted[session] = margin[session] < 9'sd0;
      end else begin
        margin_event[session] = margin[session] + 9'sd1;
        short_event[session]  = margin[session] < -9'sd1;
        short_granted[session] = margin[session] < -9'sd2;
      end
      margin_granted[session] = margin_event[session] + 9'sd1;
    end
  end

  // the event moves the unfilled reserves when the session is at or below its reserve
  assign event_at_or_below = margin[event_session] <= 9'sd0;
  assign event_below       = margin[event_session] < 9'sd0;
  assign slack_up   = event_valid && (event_frees ? !event_at_or_below : !event_lower && event_below);
  assign slack_down = event_valid && !event_frees && event_lower && event_at_or_below;

  always_comb begin
    if (slack_up) begin
      slack_event      = slack + 10'sd1;
      slack_event_less = slack;
      slack_left       = slack > -10'sd1;
      slack_left_less  = slack > 10'sd0;
    end else if (slack_down) begin
      slack_event      = slack - 10'sd1;
      slack_event_less = slack - 10'sd2;
      slack_left       = slack > 10'sd1;
      slack_left_less  = slack > 10'sd2;
    end else begin
      slack_event      = slack;
      slack_event_less = slack - 10'sd1;
      slack_left       = slack > 10'sd0;
      slack_left_less  = slack > 10'sd1;
    end
  end

  assign free_event        = free_count + {7'd0, event_valid && event_frees};
  assign free_left         = (event_valid && event_frees) || free_count != 8'd0;
  assign free_left_granted = (event_valid && event_frees) ? free_count != 8'd0 : free_count > 8'd1;

  // next alloc_ok for no grant and for a grant to each session
  always_comb begin
    for (int granted = 0; granted < SESSIONS; granted++) begin
      slack_left_granted[granted] = short_event[granted] ? slack_left : slack_left_less;
    end
    for (int session = 0; session < SESSIONS; session++) begin
      core_idle[session] = (short_event[session] && free_left) || slack_left;
    end
    for (int granted = 0; granted < SESSIONS; granted++) begin
      for (int session = 0; session < SESSIONS; session++) begin
        if (session == granted) begin
          core_granted[granted][session] = (short_granted[session] && free_left_granted) || slack_left_granted[granted];
        end else begin
          core_granted[granted][session] = (short_event[session] && free_left_granted) || slack_left_granted[granted];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int session = 0; session < SESSIONS; session++) begin
        margin[session] <= 9'sd0;
      end
      free_count <= 8'(UNITS);
      slack      <= 10'(UNITS);
      core_ok    <= '0;
    end else begin
      for (int session = 0; session < SESSIONS; session++) begin
        if (alloc_valid && alloc_session == session[1:0]) begin
          margin[session] <= margin_granted[session];
        end else begin
          margin[session] <= margin_event[session];
        end
      end
      if (alloc_valid) begin
        free_count <= free_event - 8'd1;
        slack      <= short_event[alloc_session] ? slack_event : slack_event_less;
        core_ok    <= core_granted[alloc_session];
      end else begin
        free_count <= free_event;
        slack      <= slack_event;
        core_ok    <= core_idle;
      end
    end
  end

  // request-queue room: requests granted and not yet taken by the packet buffer
  logic [3:0] queued;
  logic       queue_room;
  logic       request_taken;

  assign request_taken = pb_req_valid && pb_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued     <= 4'd0;
      queue_room <= 1'b1;
    end else begin
      queued     <= queued + {3'd0, alloc_valid} - {3'd0, request_taken};
      queue_room <= request_taken || queued < 4'd7 || (queued == 4'd7 && !alloc_valid);
    end
  end

  assign alloc_ok = core_ok & {SESSIONS{queue_room}};

  // copy numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_copy_id <= 12'd0;
    end else if (alloc_valid) begin
      next_copy_id <= next_copy_id + 12'd1;
    end
  end

  // grant register
  logic        granted_valid;
  logic [6:0]  granted_unit;
  logic [1:0]  granted_session;
  logic [31:0] granted_address;
  logic [7:0]  granted_length;
  logic [11:0] granted_copy_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
    end else begin
      granted_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      granted_unit    <= spare_unit;
      granted_session <= alloc_session;
      granted_address <= alloc_address;
      granted_length  <= alloc_length;
      granted_copy_id <= next_copy_id;
    end
  end

  // unit metadata
  logic [1:0]  unit_session   [UNITS];
  logic [6:0]  unit_last_byte [UNITS];
  logic [11:0] unit_copy_id   [UNITS];

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (granted_valid && granted_unit == unit[6:0]) begin
        unit_session[unit]   <= granted_session;
        unit_last_byte[unit] <= 7'(granted_length - 8'd1);
        unit_copy_id[unit]   <= granted_copy_id;
      end
    end
  end

  assign fill_session    = unit_session[fill_unit];
  assign sched_last_byte = unit_last_byte[sched_unit];
  assign sched_copy_id   = unit_copy_id[sched_unit];

  // request queue and output register
  logic [ENTRY_W-1:0] queue_entry [QUEUE_DEPTH];
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic               queue_empty;

  assign queue_empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      pb_req_valid  <= 1'b0;
    end else begin
      if (granted_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (!pb_req_valid || pb_req_ready) begin
        pb_req_valid <= !queue_empty;
        if (!queue_empty) begin
          read_pointer <= read_pointer + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted_valid) begin
      queue_entry[write_pointer[2:0]] <= {granted_copy_id, granted_unit, granted_length, granted_address};
    end
    if ((!pb_req_valid || pb_req_ready) && !queue_empty) begin
      pb_req_data <= {5'd0, queue_entry[read_pointer[2:0]]};
    end
  end

  // the unit opens for read data when its request is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    open_unit <= pb_req_data[46:40];
  end

  always_ff @(posedge clk) begin
    if (rst_n && alloc_valid) begin
      assert (rst_n !== 1'b1 || (alloc_ok[alloc_session])) else $error("copy started for a session without a unit");
    end
  end

endmodule
