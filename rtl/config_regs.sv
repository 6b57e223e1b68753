// Configuration registers, counters and the aging time base.
// Writes and reads are decoded from the intake register, so a write lands at the edge where its
// packet moves on to the hash stage, and the descriptor behind it already looks up the new value.
// The rule table is the exception: the key hash reads it as a descriptor enters its head register,
// so rule writes and reads come from there. A read value travels with its packet, and the response
// is sent toward the export stream when dispatch issues the read.
module config_regs
  import primula_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                intake_valid,
  input  logic                                intake_config,
  input  logic                                intake_write,
  input  logic [15:0]                         intake_address,
  input  logic [30:0]                         intake_write_data,
  input  logic [21:0]                         intake_timestamp,
  output logic [63:0]                         read_data,

  output logic [255:0][4:0]                   vport_map,
  output rule_t [RULES-1:0]                   rules,
  input  logic                                rule_write,
  input  logic [4:0]                          rule_index,
  input  logic [27:0]                         rule_write_data,
  output logic [63:0]                         rule_read_data,
  output session_cfg_t [SESSIONS-1:0]         session_cfg,
  output logic [SESSIONS-1:0]                 session_written,

  output logic [NUM_BANKS/4-1:0][21:0]        quadrant_time_base,
  output logic [NUM_BANKS/4-1:0][20:0]        quadrant_aging_timeout,

  input  logic                                reg_read_valid,
  input  logic [15:0]                         reg_read_address,
  input  logic [63:0]                         reg_read_data,
  input  logic [11:0]                         reg_read_tag,
  output logic                                reg_resp_valid,
  output logic [15:0]                         reg_resp_address,
  output logic [63:0]                         reg_resp_data,
  output logic [11:0]                         reg_resp_tag,

  input  logic                                accepted,
  input  logic                                hold,
  input  logic [NUM_BANKS-1:0]                replacement,
  input  logic [NUM_BANKS-1:0]                record_drop,
  input  logic [NUM_BANKS-1:0]                eviction,
  input  logic                                copy_drop,
  input  logic                                stale_beat,
  input  logic                                copy_sent,
  input  logic                                sampled
);

  localparam int COUNTERS = 9;
  localparam int ACCEPTED     = 0;
  localparam int HOLD_CYCLES  = 1;
  localparam int REPLACEMENTS = 2;
  localparam int COPY_DROPS   = 3;
  localparam int STALE_BEATS  = 4;
  localparam int RECORD_DROPS = 5;
  localparam int EVICTIONS    = 6;
  localparam int COPIES_SENT  = 7;
  localparam int SAMPLED      = 8;

  // configuration packet fields
  logic [15:0] address;
  logic [30:0] write_data;
  logic        write;
  logic        traffic;

  assign address    = intake_address;
  assign write_data = intake_write_data;
  assign write      = intake_valid & intake_write;
  assign traffic    = intake_valid & ~intake_config;

  // address map
  logic select_vport_map;
  logic select_session;
  logic select_aging_timeout;
  logic select_tick_cycles;
  logic select_time_base;
  logic select_counter;

  assign select_vport_map     = address[15:8] == 8'h00;
  assign select_session       = address[15:2] == 14'h0080;
  assign select_aging_timeout = address == 16'h0300;
  assign select_tick_cycles   = address == 16'h0301;
  assign select_time_base     = address == 16'h0302;
  assign select_counter       = address[15:4] == 12'h040;

  // vport map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vport_map <= '0;
    end else if (write && select_vport_map) begin
      vport_map[address[7:0]] <= write_data[4:0];
    end
  end

  // Rules; the write data holds bits 31:16 and 11:0 of the register. The snap length is stored
  // clamped to 64..128 bytes, which is also what reads return.
  logic [7:0] snap;
  rule_t      read_rule;

  always_comb begin
    snap = rule_write_data[11:4];
    if (rule_write_data[11:4] < 8'd64) begin
      snap = 8'd64;
    end else if (rule_write_data[11:4] > 8'd128) begin
      snap = 8'd128;
    end
  end

  // A rule comes out of reset as zero but for its snap length, which holds 64, the value that a
  // read of a zero field returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < RULES; r++) begin
        rules[r]      <= '0;
        rules[r].snap <= 8'd64;
      end
    end else if (rule_write) begin
      rules[rule_index].param   <= rule_write_data[27:12];
      rules[rule_index].snap    <= snap;
      rules[rule_index].session <= rule_write_data[3:2];
      rules[rule_index].mode    <= rule_write_data[1:0];
    end
  end

  assign read_rule = rules[rule_index];

  always_comb begin
    rule_read_data        = '0;
    rule_read_data[31:16] = read_rule.param;
    rule_read_data[11:4]  = read_rule.snap;
    rule_read_data[3:2]   = read_rule.session;
    rule_read_data[1:0]   = read_rule.mode;
  end

  // sessions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SESSIONS; s++) begin
        session_cfg[s].reserve  <= 7'd8;
        session_cfg[s].depth    <= 8'd1;
        session_cfg[s].interval <= 16'd0;
      end
      session_written <= '0;
    end else begin
      for (int s = 0; s < SESSIONS; s++) begin
        session_written[s] <= write & select_session & (address[1:0] == 2'(s));
        if (write && select_session && address[1:0] == 2'(s)) begin
          session_cfg[s].reserve  <= write_data[30:24];
          session_cfg[s].depth    <= write_data[23:16];
          session_cfg[s].interval <= write_data[15:0];
        end
      end
    end
  end

  // aging settings and the time base
  logic [20:0] aging_timeout;
  logic [15:0] tick_cycles;
  logic [15:0] tick_count;
  logic [21:0] time_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_timeout <= '0;
      tick_cycles   <= '0;
    end else if (write) begin
      if (select_aging_timeout) begin
        aging_timeout <= write_data[20:0];
      end
      if (select_tick_cycles) begin
        tick_cycles <= write_data[15:0];
      end
    end
  end

  // The tick count restarts at 1 on every load and on a write of TICK_CYCLES, so the first tick
  // comes TICK_CYCLES cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base  <= '0;
      tick_count <= 16'd1;
    end else if (traffic) begin
      time_base  <= intake_timestamp;
      tick_count <= 16'd1;
    end else if (write && select_tick_cycles) begin
      tick_count <= 16'd1;
    end else if (tick_cycles != 0) begin
      if (tick_count == tick_cycles) begin
        time_base  <= time_base + 22'd1;
        tick_count <= 16'd1;
      end else begin
        tick_count <= tick_count + 16'd1;
      end
    end
  end

  // The banks may see these late, so one station per quadrant carries them.
  for (genvar q = 0; q < NUM_BANKS / 4; q++) begin : g_quadrant
    bus_station #(
      .WIDTH(43)
    ) u_time_station (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (1'b0),
      .in_data  ({aging_timeout, time_base}),
      .out_valid(),
      .out_data ({quadrant_aging_timeout[q], quadrant_time_base[q]})
    );
  end

  // counter pulses, registered where they arrive from across the block
  logic [COUNTERS-1:0]       pulse;
  logic [NUM_BANKS-1:0]      eviction_q;
  logic [4:0]                eviction_count;
  logic [4:0]                eviction_sum;
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    eviction_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      eviction_sum = eviction_sum + {4'b0, eviction_q[b]};
    end
  end

  // Updates reach a bank one per cycle at a fixed latency, so replacements and their record drops
  // come from one bank at a time. Aging runs in every bank at once, so evictions are summed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse          <= '0;
      eviction_q     <= '0;
      eviction_count <= '0;
    end else begin
      pulse[ACCEPTED]     <= accepted;
      pulse[HOLD_CYCLES]  <= hold;
      pulse[REPLACEMENTS] <= |replacement;
      pulse[COPY_DROPS]   <= copy_drop;
      pulse[STALE_BEATS]  <= stale_beat;
      pulse[RECORD_DROPS] <= |record_drop;
      pulse[EVICTIONS]    <= |eviction_q;
      pulse[COPIES_SENT]  <= copy_sent;
      pulse[SAMPLED]      <= sampled;
      eviction_q          <= eviction;
      eviction_count      <= eviction_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (pulse[c]) begin
          counter[c] <= counter[c] + ((c == EVICTIONS) ? {27'b0, eviction_count} : 32'd1);
        end
      end
    end
  end

  // read data for the packet in the intake register
  session_cfg_t read_session;

  assign read_session = session_cfg[address[1:0]];

  always_comb begin
    read_data = '0;
    if (select_vport_map) begin
      read_data[4:0] = vport_map[address[7:0]];
    end
    if (select_session) begin
      read_data[30:24] = read_session.reserve;
      read_data[23:16] = read_session.depth;
      read_data[15:0]  = read_session.interval;
    end
    if (select_aging_timeout) begin
      read_data[20:0] = aging_timeout;
    end
    if (select_tick_cycles) begin
      read_data[15:0] = tick_cycles;
    end
    if (select_time_base) begin
      read_data[21:0] = time_base;
    end
    // counters by constant index, so that 0x0409 to 0x040F read 0 like any unmapped address
    for (int c = 0; c < COUNTERS; c++) begin
      if (select_counter && address[3:0] == 4'(c)) begin
        read_data[31:0] = counter[c];
      end
    end
  end

  // read response toward the record export
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_resp_valid <= 1'b0;
    end else begin
      reg_resp_valid <= reg_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read_valid) begin
      reg_resp_address <= reg_read_address;
      reg_resp_data    <= reg_read_data;
      reg_resp_tag     <= reg_read_tag;
    end
  end

endmodule
