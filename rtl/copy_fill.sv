// Read-data intake from the packet buffer. Every beat is registered at the east edge and, one cycle
// later, checked against the state of its unit (pb_rd_tid): beat k of an open unit is written to
// group k, row unit, of the copy buffer. A beat for a unit that is not open, or a third beat, is
// discarded and counted. The tlast beat closes the unit and hands it to the scheduler with its session.
module copy_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pb_rd_tvalid,
  output logic         pb_rd_tready,
  input  logic         pb_rd_tlast,
  input  logic [511:0] pb_rd_tdata,
  input  logic [6:0]   pb_rd_tid,

  input  logic         open_valid,
  input  logic [6:0]   open_unit,

  output logic [6:0]   meta_unit,
  input  logic [1:0]   meta_session,

  output logic         write_valid,
  output logic         write_group,
  output logic [6:0]   write_unit,
  output logic [511:0] write_data,

  output logic         complete_valid,
  output logic [6:0]   complete_unit,
  output logic [1:0]   complete_session,

  output logic         stale_beat
);

  import primula_pkg::UNITS;

  // unit states
  localparam logic [1:0] CLOSED     = 2'd0;
  localparam logic [1:0] WAIT_FIRST = 2'd1;
  localparam logic [1:0] WAIT_LAST  = 2'd2;
  localparam logic [1:0] OVERRUN    = 2'd3;

  logic         intake_clk;
  logic         intake_load;
  logic         beat_accepted;
  logic         beat_valid;
  logic         beat_dropped;
  logic         beat_last;
  logic [6:0]   beat_unit;
  logic [511:0] beat_data;

  logic [1:0]   unit_state [UNITS];
  logic [1:0]   unit_state_next [UNITS];
  logic         any_unit_open;
  logic         any_unit_open_next;
  logic [1:0]   state;
  logic [1:0]   state_next;
  logic         unit_open;
  logic         beat_kept;
  logic         beat_closes;

  // intake register at the east edge
  assign beat_accepted = pb_rd_tvalid && pb_rd_tready;

  // The intake gate is enabled from registers only (open_valid is registered in the allocator),
  // because the gate's clock arrives well before the registers' clock and pb_rd_tvalid can't reach
  // it in time. The register loads every cycle while a unit is open or opening. Otherwise the beat
  // can only be stale, so it is counted without loading.
  assign intake_load = any_unit_open || open_valid;

  clock_gate u_clock_gate_intake (
    .clk        (clk),
    .enable     (intake_load),
    .test_enable(scan_en),
    .gated_clk  (intake_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_rd_tready <= 1'b0;
      beat_valid   <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      pb_rd_tready <= 1'b1;
      beat_valid   <= beat_accepted && intake_load;
      beat_dropped <= beat_accepted && !intake_load;
    end
  end

  always_ff @(posedge intake_clk) begin
    beat_last <= pb_rd_tlast;
    beat_unit <= pb_rd_tid;
    beat_data <= pb_rd_tdata;
  end

  // check against the unit state; a third beat is dropped, but its tlast still closes the unit so
  // that the unit is not lost to the scheduler
  assign state       = unit_state[beat_unit];
  assign unit_open   = state != CLOSED;
  assign beat_kept   = beat_valid && (state == WAIT_FIRST || state == WAIT_LAST);
  assign beat_closes = beat_valid && unit_open && beat_last;

  always_comb begin
    state_next = state;
    if (beat_last) begin
      state_next = CLOSED;
    end else if (state == WAIT_FIRST) begin
      state_next = WAIT_LAST;
    end else if (state == WAIT_LAST) begin
      state_next = OVERRUN;
    end
  end

  // A request leaving on pb_req opens its unit. The open wins over a beat for the same unit in that
  // cycle, because such a beat can only be stale: the packet buffer has not seen the request yet.
  always_comb begin
    any_unit_open_next = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (open_valid && open_unit == unit[6:0]) begin
        unit_state_next[unit] = WAIT_FIRST;
      end else if (beat_valid && beat_unit == unit[6:0]) begin
        unit_state_next[unit] = state_next;
      end else begin
        unit_state_next[unit] = unit_state[unit];
      end
      any_unit_open_next = any_unit_open_next || unit_state_next[unit] != CLOSED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        unit_state[unit] <= CLOSED;
      end
      any_unit_open <= 1'b0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        unit_state[unit] <= unit_state_next[unit];
      end
      any_unit_open <= any_unit_open_next;
    end
  end

  // copy-buffer write, registered in the buffer
  assign write_valid = beat_kept;
  assign write_group = state == WAIT_LAST;
  assign write_unit  = beat_unit;
  assign write_data  = beat_data;

  // completion and stale count
  assign meta_unit = beat_unit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      stale_beat     <= 1'b0;
    end else begin
      complete_valid <= beat_closes;
      stale_beat     <= (beat_valid && !beat_kept) || beat_dropped;
    end
  end

  always_ff @(posedge clk) begin
    complete_unit    <= beat_unit;
    complete_session <= meta_session;
  end

  // intake gate rule: open exactly while a unit waits for data and in the cycle after a request
  // leaves on pb_req (open_valid)
  logic unit_waiting;

  always_comb begin
    unit_waiting = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_waiting = unit_waiting || unit_state[unit] != CLOSED;
    end
  end

  intake_gate_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    unit_waiting || open_valid |-> intake_load)
    else $error("copy_fill: intake gate closed while a unit waits for data or opens");

  intake_gate_closed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    intake_load |-> unit_waiting || open_valid)
    else $error("copy_fill: intake gate open with no unit waiting and no request sent");

endmodule
