// Mirror scheduler. Complete units join their session's ready list, a linked list over the units in
// completion order. We pick the next packet round-robin over the sessions that have a unit and a
// token, one packet ahead, and issue its header and one or two data beats one per cycle, reading the
// copy buffer a cycle ahead of the beat register. Egress readiness is a register, so a beat that
// finds the beat register still full is issued again.
module copy_sched
  import primula_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  session_cfg_t [SESSIONS-1:0] session_cfg,
  input  logic [SESSIONS-1:0]         session_written,

  input  logic                        complete_valid,
  input  logic [6:0]                  complete_unit,
  input  logic [1:0]                  complete_session,

  output logic [6:0]                  meta_unit,
  input  logic [6:0]                  meta_last_byte,
  input  logic [11:0]                 meta_copy_id,

  output logic                        read_valid,
  output logic                        read_group,
  output logic [6:0]                  read_unit,
  output logic                        read_capture,
  input  logic [511:0]                read_data,

  output logic                        beat_valid,
  input  logic                        beat_ready,
  output logic [511:0]                beat_data,
  output logic [63:0]                 beat_keep,
  output logic                        beat_last,
  output logic [1:0]                  beat_dest,
  output logic [6:0]                  beat_unit
);

  // token buckets
  logic [15:0]         timer  [SESSIONS];
  logic [7:0]          tokens [SESSIONS];
  logic [7:0]          depth  [SESSIONS];
  logic [SESSIONS-1:0] unlimited;
  logic [SESSIONS-1:0] tick;
  logic [SESSIONS-1:0] token_ok;
  logic [SESSIONS-1:0] refill;
  logic [SESSIONS-1:0] take_token;

  always_comb begin
    for (int session = 0; session < SESSIONS; session++) begin
      unlimited[session] = session_cfg[session].interval == 16'd0;
      depth[session]     = session_cfg[session].depth == 8'd0 ? 8'd1 : session_cfg[session].depth;
      tick[session]      = !unlimited[session] && timer[session] == 16'd0;
      token_ok[session]  = unlimited[session] || tokens[session] != 8'd0;
    end
  end

  // A settings write fills the bucket one cycle after its pulse, when the new depth is visible.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= '0;
      for (int session = 0; session < SESSIONS; session++) begin
        timer[session]  <= 16'd0;
        tokens[session] <= 8'd1;
      end
    end else begin
      refill <= session_written;
      for (int session = 0; session < SESSIONS; session++) begin
        if (refill[session] || tick[session]) begin
          timer[session] <= session_cfg[session].interval - 16'd1;
        end else if (timer[session] != 16'd0) begin
          timer[session] <= timer[session] - 16'd1;
        end
        if (refill[session]) begin
          tokens[session] <= depth[session];
        end else if (tick[session] && tokens[session] < depth[session]) begin
          tokens[session] <= tokens[session] + 8'd1 - {7'd0, take_token[session]};
        end else if (take_token[session]) begin
          tokens[session] <= tokens[session] - 8'd1;
        end
      end
    end
  end

  // ready lists
  logic [6:0]          link [UNITS];
  logic [6:0]          head [SESSIONS];
  logic [6:0]          tail [SESSIONS];
  logic [SESSIONS-1:0] listed;
  logic                pop_pending;
  logic [1:0]          pop_session;
  logic                pop_single;

  logic                next_valid;
  logic [6:0]          next_unit;
  logic [1:0]          next_session;

  assign pop_single = head[pop_session] == tail[pop_session];

  // The picked head leaves its list one cycle after the pick, reading its link from next_unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listed <= '0;
    end else begin
      for (int session = 0; session < SESSIONS; session++) begin
        if (complete_valid && complete_session == session[1:0]) begin
          listed[session] <= 1'b1;
        end else if (pop_pending && pop_session == session[1:0] && pop_single) begin
          listed[session] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int session = 0; session < SESSIONS; session++) begin
      if (complete_valid && complete_session == session[1:0]) begin
        tail[session] <= complete_unit;
        if (!listed[session] || (pop_pending && pop_session == session[1:0] && pop_single)) begin
          head[session] <= complete_unit;
        end else if (pop_pending && pop_session == session[1:0]) begin
          head[session] <= link[next_unit];
        end
      end else if (pop_pending && pop_session == session[1:0] && !pop_single) begin
        head[session] <= link[next_unit];
      end
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (complete_valid && listed[complete_session] && tail[complete_session] == unit[6:0]) begin
        link[unit] <= complete_unit;
      end
    end
  end

  // round-robin pick, one packet ahead
  logic [1:0]          last_served;
  logic [SESSIONS-1:0] eligible;
  logic                pick_valid;
  logic [1:0]          pick_session;
  logic                next_taken;

  always_comb begin
    for (int session = 0; session < SESSIONS; session++) begin
      eligible[session] = listed[session] && token_ok[session] && !(pop_pending && pop_session == session[1:0]);
    end
    pick_session = last_served;
    for (int offset = SESSIONS - 1; offset >= 1; offset--) begin
      if (eligible[2'(last_served + offset[1:0])]) begin
        pick_session = 2'(last_served + offset[1:0]);
      end
    end
    pick_valid = (!next_valid || next_taken) && |eligible;
    for (int session = 0; session < SESSIONS; session++) begin
      take_token[session] = pick_valid && pick_session == session[1:0] && !unlimited[session];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      pop_pending <= 1'b0;
      last_served <= 2'd3;
    end else begin
      pop_pending <= pick_valid;
      if (pick_valid) begin
        next_valid  <= 1'b1;
        last_served <= pick_session;
      end else if (next_taken) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      next_unit    <= head[pick_session];
      next_session <= pick_session;
      pop_session  <= pick_session;
    end
  end

  // packet being issued: beat 0 is the header, beats 1 and 2 the data
  logic        current_valid;
  logic [6:0]  current_unit;
  logic [1:0]  current_session;
  logic [6:0]  current_last_byte;
  logic [11:0] current_copy_id;
  logic [1:0]  current_beat;
  logic        current_final;

  // beat issued last cycle (its read data is at the buffer output now)
  logic        issued_valid;
  logic        issued_header;
  logic        issued_group;
  logic        issued_last;
  logic [6:0]  issued_unit;
  logic [1:0]  issued_session;
  logic [6:0]  issued_last_byte;
  logic [11:0] issued_copy_id;

  // beat register toward the egress
  logic        held_header;
  logic        held_group;
  logic [1:0]  held_session;
  logic [6:0]  held_last_byte;
  logic [11:0] held_copy_id;

  logic        landed;
  logic        reissue;
  logic        issue_new;

  assign landed    = issued_valid && (!beat_valid || beat_ready);
  assign reissue   = issued_valid && !landed;
  assign issue_new = !reissue && current_valid;

  assign current_final = current_beat == 2'd2 || (current_beat == 2'd1 && !current_last_byte[6]);
  assign next_taken    = next_valid && (!current_valid || (issue_new && current_final));
  assign meta_unit     = next_unit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (next_taken) begin
      current_valid <= 1'b1;
    end else if (issue_new && current_final) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_taken) begin
      current_unit      <= next_unit;
      current_session   <= next_session;
      current_last_byte <= meta_last_byte;
      current_copy_id   <= meta_copy_id;
      current_beat      <= 2'd0;
    end else if (issue_new) begin
      current_beat <= current_beat + 2'd1;
    end
  end

  // copy-buffer read
  assign read_valid   = reissue ? !issued_header : (current_valid && current_beat != 2'd0);
  assign read_group   = reissue ? issued_group : current_beat == 2'd2;
  assign read_unit    = reissue ? issued_unit : current_unit;
  assign read_capture = landed && !issued_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else if (!reissue) begin
      issued_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_new) begin
      issued_header    <= current_beat == 2'd0;
      issued_group     <= current_beat == 2'd2;
      issued_last      <= current_final;
      issued_unit      <= current_unit;
      issued_session   <= current_session;
      issued_last_byte <= current_last_byte;
      issued_copy_id   <= current_copy_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (landed) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (landed) begin
      held_header    <= issued_header;
      held_group     <= issued_group;
      beat_last      <= issued_last;
      beat_unit      <= issued_unit;
      held_session   <= issued_session;
      held_last_byte <= issued_last_byte;
      held_copy_id   <= issued_copy_id;
    end
  end

  // header or data toward the egress
  logic [7:0] held_length;

  assign held_length = {1'b0, held_last_byte} + 8'd1;
  assign beat_dest   = held_session;

  always_comb begin
    if (held_header) begin
      beat_data = {490'd0, held_length, held_session, held_copy_id};
      beat_keep = '1;
    end else begin
      beat_data = read_data;
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        beat_keep[byte_index] = (!held_group && held_last_byte[6]) || byte_index[5:0] <= held_last_byte[5:0];
      end
    end
  end

endmodule
