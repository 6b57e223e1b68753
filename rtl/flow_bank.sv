// One flow-state bank: 256 rows of 128 bits updated by read-modify-write in four stages (B0 input
// and compare, B1 macro, B2 read data and update, B3 result and write-buffer insert), with a fixed
// latency of four cycles and no stall. A command whose row is still in the pipeline or in the write
// buffer skips its macro read and takes the newest copy, and writes drain from the buffer in cycles
// without a read. Idle cycles are used for the init sweep after reset and for the aging scanner.
// Replacement, aging, interim and flow read records leave through a small record slot, and an
// interim record restarts a flow's counters before they can wrap.
module flow_bank
  import primula_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  bank_cmd_t    cmd,
  input  logic [21:0]  time_base,
  input  logic [20:0]  aging_timeout,
  output bank_result_t result,

  output flow_record_t record,
  output logic         record_valid,
  input  logic         record_ready,

  output logic         init_done,
  output logic         replacement,
  output logic         record_drop,
  output logic         eviction
);

  // The slot depth is a power of two, so its pointers wrap by themselves.
  localparam int SLOT_ENTRIES = READ_CREDITS + 2;
  localparam int SLOT_BITS = $clog2(SLOT_ENTRIES);
  localparam int ENTRY_BITS = $clog2(WB_ENTRIES);
  localparam logic [3:0] BANK_INDEX = 4'(BANK);

  typedef struct packed {
    bank_op_t    op;
    logic [15:0] key_tag;
    logic [4:0]  rule;
    logic [1:0]  mode;
    logic [15:0] param;
    logic [15:0] start_count;
    logic [13:0] length;
    logic [21:0] timestamp;
    logic [11:0] request_tag;
  } request_t;

  // B0 input register and aging settings, on the free clock
  logic        b0_valid;
  logic [7:0]  b0_row;
  request_t    b0_request;
  logic [21:0] time_now;
  logic [20:0] timeout;
  logic        aging_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= cmd.valid && cmd.bank == BANK_INDEX;
    end
  end

  always_ff @(posedge clk) begin
    b0_row <= cmd.row;
    b0_request.op <= cmd.op;
    b0_request.key_tag <= cmd.key_tag;
    b0_request.rule <= cmd.rule;
    b0_request.mode <= cmd.mode;
    b0_request.param <= cmd.param;
    b0_request.start_count <= cmd.start_count;
    b0_request.length <= cmd.length;
    b0_request.timestamp <= cmd.timestamp;
    b0_request.request_tag <= cmd.request_tag;
    time_now <= time_base;
    timeout <= aging_timeout;
  end

  // Aging window. A flow is expired when its age (time_now - last_seen) mod 2^22 lies between
  // timeout + 1 and 2^21 - 1, that is when last_seen lies in the circular window after
  // time_now - 2^21 (time_now with bit 21 inverted) and up to that point plus 2^21 - 1 - timeout
  // (the inverted timeout). The window is registered over two cycles, so B2 only compares
  // last_seen with its ends; the bank then sees the time base two cycles later, well within its
  // allowed lag. aging_on follows the same two cycles, so that an aging read never meets a window
  // of another timeout. A timeout of 2^21 - 1 gives an empty window.
  logic        window_on;
  logic [21:0] window_start;
  logic [21:0] window_span;
  logic        window_wraps;
  logic [21:0] window_first;
  logic [21:0] window_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_on <= 1'b0;
      aging_on <= 1'b0;
    end else begin
      window_on <= timeout != '0;
      aging_on <= window_on;
    end
  end

  // Sum and carry out of a + b + carry_in through a Kogge-Stone carry tree, for the window and its
  // compares; written out because synthesis builds a plain + as a ripple chain.
  function automatic logic [22:0] fast_add(input logic [21:0] a, input logic [21:0] b,
                                           input logic carry_in);
    logic [21:0] half_sum;
    logic [21:0] carry_generate;
    logic [21:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < 22; span = span * 2) begin
      for (int i = 21; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return {carry_generate[21], half_sum ^ {carry_generate[20:0], carry_in}};
  endfunction

  always_ff @(posedge clk) begin
    window_start <= {~time_now[21], time_now[20:0]};
    window_span <= {1'b0, ~timeout};
    window_first <= window_start;
    {window_wraps, window_last} <= fast_add(window_start, window_span, 1'b0);
  end

  // pipeline state
  logic        b1_valid;
  logic        b1_command;
  logic        b1_aging;
  logic [7:0]  b1_row;
  request_t    b1_request;
  logic        b1_from_loop;
  logic        b1_from_b3;
  logic        b1_from_copy;
  logic        b1_threshold_hit;
  flow_state_t b1_copy;

  logic        b2_valid;
  logic        b2_command;
  logic        b2_aging;
  logic [7:0]  b2_row;
  request_t    b2_request;
  logic        b2_from_loop;
  logic        b2_supersedes;
  logic        b2_threshold_hit;
  flow_state_t b2_data;

  logic        b3_valid;
  logic        b3_command;
  logic        b3_writes;
  logic        b3_own;
  logic        b3_kill;
  logic [7:0]  b3_row;
  flow_state_t b3_state;
  logic        b3_sample;
  flow_state_t b3_new;

  // write buffer: regular entries in order from head, and the entry reserved for own work
  logic [WB_ENTRIES-1:0] entry_valid;
  logic [7:0]            entry_row [WB_ENTRIES];
  flow_state_t           entry_state [WB_ENTRIES];
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] tail;
  logic                  reserved_valid;
  logic [7:0]            reserved_row;
  flow_state_t           reserved_state;

  // record slot
  logic [SLOT_BITS:0]   slot_count;
  logic [SLOT_BITS-1:0] slot_head;
  logic [SLOT_BITS-1:0] slot_tail;
  logic [2:0]           slot_kind [SLOT_ENTRIES];
  logic [7:0]  slot_row [SLOT_ENTRIES];
  logic [11:0] slot_tag [SLOT_ENTRIES];
  flow_state_t slot_state [SLOT_ENTRIES];

  // own work
  logic [7:0]  init_row;
  logic [7:0]  scan_row;
  logic [15:0] lfsr;

  // bank clock gate
  logic bank_clk;
  logic bank_active;

  assign bank_active = !rst_n
                    || !init_done
                    || b0_valid
                    || b1_valid
                    || b2_valid
                    || b3_valid
                    || entry_valid != '0
                    || reserved_valid
                    || slot_count != '0
                    || aging_on;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (bank_active),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  // B0 compare with the stages ahead and the buffer
  logic                  regular_any;
  logic [7:0]            op_row;
  logic                  match_b1;
  logic                  match_b2;
  logic                  match_b3;
  logic                  match_reserved;
  logic [WB_ENTRIES-1:0] match_entry;
  logic                  match_any;
  logic                  issue_aging;
  logic                  op_valid;
  logic                  op_read;

  assign regular_any = entry_valid != '0;

  // We compare the buffer with the command row alone, because the buffer is always empty when an
  // aging read issues. The stages ahead are compared with both rows and b0_valid selects after the
  // compare, which keeps the row mux off the path to the macro pins.
  assign op_row = b0_valid ? b0_row : scan_row;
  assign match_b1 = b1_valid && (b0_valid ? b1_row == b0_row : b1_row == scan_row);
  assign match_b2 = b2_valid && (b0_valid ? b2_row == b0_row : b2_row == scan_row);
  assign match_b3 = b3_valid && (b0_valid ? b3_row == b0_row : b3_row == scan_row);
  assign match_reserved = reserved_valid && reserved_row == b0_row;

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      match_entry[i] = entry_valid[i] && entry_row[i] == b0_row;
    end
  end

  assign match_any = match_b1 || match_b2 || match_b3 || match_reserved || match_entry != '0;

  // An aging read never follows an op on the same row directly, so its age check at B2 always
  // starts from the read-data register and stays off the B3 to B2 loop.
  assign issue_aging = init_done
                    && aging_on
                    && !b0_valid
                    && !regular_any
                    && !reserved_valid
                    && slot_count == '0
                    && !(b1_valid && b1_row == scan_row);

  assign op_valid = b0_valid || issue_aging;
  assign op_read = op_valid && !match_any;

  // newest copy, from B3 or the single buffer entry of the row
  logic [STATE_W-1:0] buffered_copy;
  flow_state_t        newest_copy;

  always_comb begin
    buffered_copy = match_reserved ? reserved_state : '0;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      buffered_copy = buffered_copy | (match_entry[i] ? entry_state[i] : '0);
    end
  end

  assign newest_copy = match_b3 ? b3_new : buffered_copy;

  // drain, oldest regular entry first, the reserved entry only behind them
  logic        drain;
  logic        drain_regular;
  logic        drain_reserved;
  logic [7:0]  oldest_row;
  flow_state_t oldest_state;
  logic [7:0]  drain_row;
  flow_state_t drain_state;

  always_comb begin
    oldest_row = entry_row[0];
    oldest_state = entry_state[0];
    for (int i = 1; i < WB_ENTRIES; i++) begin
      if (head == ENTRY_BITS'(i)) begin
        oldest_row = entry_row[i];
        oldest_state = entry_state[i];
      end
    end
  end

  assign drain = init_done && !op_read && (regular_any || reserved_valid);
  assign drain_regular = drain && regular_any;
  assign drain_reserved = drain && !regular_any;
  assign drain_row = regular_any ? oldest_row : reserved_row;
  assign drain_state = regular_any ? oldest_state : reserved_state;

  // macros, one 128-bit store
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  assign ram_enable = !init_done || op_read || drain;
  assign ram_write = !init_done || !op_read;

  always_comb begin
    if (!init_done) begin
      ram_address = init_row;
      ram_write_data = '0;
    end else if (op_read) begin
      ram_address = op_row;
      ram_write_data = drain_state;
    end else begin
      ram_address = drain_row;
      ram_write_data = drain_state;
    end
  end

  sram_256x64 u_ram_lo (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data[63:0]),
    .read_data (ram_read_data[63:0])
  );

  sram_256x64 u_ram_hi (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data[127:64]),
    .read_data (ram_read_data[127:64])
  );

  // init sweep
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      init_done <= init_row == 8'hFF;
    end
  end

  // bank random value, taken at B0 by every traffic update
  logic b0_update;

  assign b0_update = b0_valid && b0_request.op == OP_UPDATE;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1 ^ {4'b0, BANK_INDEX, 8'h00};
    end else if (b0_update) begin
      lfsr <= lfsr_step(lfsr);
    end
  end

  // B2 decisions used earlier in the cycle order
  logic rewind;

  // B0 to B1
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b1_command <= 1'b0;
      b1_aging <= 1'b0;
    end else begin
      b1_valid <= op_valid;
      b1_command <= b0_valid;
      b1_aging <= issue_aging && !rewind;
    end
  end

  always_ff @(posedge bank_clk) begin
    b1_row <= op_row;
    b1_request <= b0_request;
    b1_from_loop <= match_b1;
    b1_from_b3 <= !match_b1 && match_b2;
    b1_from_copy <= !match_b1 && !match_b2 && match_any;
    b1_threshold_hit <= lfsr < b0_request.param;
    b1_copy <= newest_copy;
  end

  // B1 to B2, with the copy of B3 for an op two behind it
  // A command that follows a command of its row directly and writes it (update or clear) takes
  // the older result through the loop, so the older write is dropped at B3. Dispatch drops the
  // same write from its count when it issues the second command.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      b2_command <= 1'b0;
      b2_aging <= 1'b0;
      b2_supersedes <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
      b2_command <= b1_command;
      b2_aging <= b1_aging && !rewind && !(b0_valid && match_b1);
      b2_supersedes <= b1_command
                    && b1_from_loop
                    && (b1_request.op == OP_UPDATE || b1_request.op == OP_FLOW_CLEAR);
    end
  end

  always_ff @(posedge bank_clk) begin
    b2_row <= b1_row;
    b2_request <= b1_request;
    b2_from_loop <= b1_from_loop;
    b2_threshold_hit <= b1_threshold_hit;
    if (b1_from_b3) begin
      b2_data <= b3_new;
    end else if (b1_from_copy) begin
      b2_data <= b1_copy;
    end else begin
      b2_data <= ram_read_data;
    end
  end

  // B2 update
  flow_state_t old_state;
  flow_state_t updated;
  logic        hit;
  logic        record_room;
  logic        top_set;
  logic        restart;
  logic [15:0] every_n;
  logic        start_due;
  logic        stored_due;
  logic        count_due;
  logic [15:0] count_next;
  logic        sample;

  assign old_state = b2_from_loop ? b3_state : b2_data;
  assign hit = old_state.valid && old_state.key_tag == b2_request.key_tag;
  assign record_room = SLOT_ENTRIES - 32'(slot_count) > READ_CREDITS;

  // A hit that reads a counter's top bit sends an interim record, when the slot has room, and
  // starts the counts again from this packet. This only widens the select of the counter mux,
  // whose inputs are read bits and a register, so the adder path keeps its depth.
  assign top_set = old_state.packets[27] || old_state.bytes[39];
  assign restart = !hit || (top_set && record_room);
  assign every_n = b2_request.param == '0 ? 16'd1 : b2_request.param;
  assign start_due = b2_request.start_count <= 16'd1;
  assign stored_due = old_state.countdown <= 16'd1;
  assign count_due = hit ? stored_due : start_due;
  assign count_next = hit ? old_state.countdown - 16'd1 : b2_request.start_count - 16'd1;

  always_comb begin
    updated.valid = 1'b1;
    updated.key_tag = b2_request.key_tag;
    updated.rule = b2_request.rule;
    updated.last_seen = b2_request.timestamp;
    updated.packets = restart ? 28'd1 : old_state.packets + 28'd1;
    updated.bytes = restart ? 40'(b2_request.length) : old_state.bytes + 40'(b2_request.length);
    sample = 1'b0;
    case (b2_request.mode)
      MODE_ONE_IN_N: begin
        sample = count_due;
        updated.countdown = count_due ? every_n : count_next;
      end
      MODE_THRESHOLD: begin
        sample = b2_threshold_hit;
        updated.countdown = hit ? old_state.countdown : '0;
      end
      default: begin
        updated.countdown = hit ? old_state.countdown : '0;
      end
    endcase
  end

  // B2 aging check, from the read-data register only
  logic        after_first;
  logic        before_last;
  logic        in_window;
  logic        expired;
  logic        scan_top_set;
  logic        scan_due;
  logic        own_write_free;
  logic        scan_push;

  // The bank's copy of the time base can lag a packet's own timestamp by a few cycles, and the
  // difference then wraps. An age of 2^21 or more is taken as negative, so such a flow stays; the
  // timeout is below 2^21.
  assign after_first = fast_add(window_first, ~b2_data.last_seen, 1'b1) >> 22 == 0;
  assign before_last = fast_add(window_last, ~b2_data.last_seen, 1'b1) >> 22 != 0;
  assign in_window = window_wraps ? after_first || before_last : after_first && before_last;
  assign expired = aging_on && b2_data.valid && in_window;
  assign scan_top_set = aging_on && b2_data.valid && (b2_data.packets[27] || b2_data.bytes[39]);
  assign own_write_free = !reserved_valid && !(b3_valid && b3_own);

  // An expired flow is evicted with an aging record, and any other flow with a top bit set leaves
  // an interim record and has its counters cleared, both by an own-work write. Without room in the
  // slot, or with another own-work write outstanding, the row stays and the scan is rewound to it.
  // The push and the rewind take expired beside the top bits, and only the record type and the
  // kind of write select on it, so the age compare meets no further gates on its way to the slot.
  assign scan_due = b2_aging && (expired || scan_top_set);
  assign scan_push = scan_due && record_room && own_write_free;
  assign rewind = scan_due && !(record_room && own_write_free);

  // B2 records
  logic b2_update;
  logic b2_flow_read;
  logic b2_flow_clear;
  logic replace;
  logic update_interim;
  logic slot_push;
  logic slot_pop;
  logic slot_full;

  assign b2_update = b2_command && b2_request.op == OP_UPDATE;
  assign b2_flow_read = b2_command && b2_request.op == OP_FLOW_READ;
  assign b2_flow_clear = b2_command && b2_request.op == OP_FLOW_CLEAR;
  assign replace = b2_update && !hit && old_state.valid;
  assign update_interim = b2_update && hit && top_set && record_room;
  assign slot_push = b2_flow_read || (replace && record_room) || update_interim || scan_push;
  assign slot_pop = record_valid && record_ready;
  assign slot_full = 32'(slot_count) == SLOT_ENTRIES;

  // B2 to B3
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      b3_valid <= 1'b0;
      b3_command <= 1'b0;
      b3_writes <= 1'b0;
      b3_own <= 1'b0;
      b3_kill <= 1'b0;
      b3_sample <= 1'b0;
      replacement <= 1'b0;
      record_drop <= 1'b0;
      eviction <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
      b3_command <= b2_command;
      b3_writes <= b2_update || b2_flow_clear;
      b3_own <= scan_push;
      b3_kill <= scan_push && expired;
      b3_sample <= b2_update && sample;
      replacement <= replace;
      record_drop <= replace && !record_room;
      eviction <= scan_push && expired;
    end
  end

  always_ff @(posedge bank_clk) begin
    b3_row <= b2_row;
    if (b2_update) begin
      b3_state <= updated;
    end else if (b2_flow_clear) begin
      b3_state <= '0;
    end else begin
      b3_state <= old_state;
    end
  end

  // An aging op keeps the row as read in b3_state, and its eviction or counter clear is applied
  // here, which keeps the aging checks out of the loop. No op ever takes the loop from an aging op
  // that writes (see b2_aging).
  always_comb begin
    b3_new = b3_state;
    if (b3_own) begin
      b3_new.packets = '0;
      b3_new.bytes = '0;
    end
    if (b3_kill) begin
      b3_new = '0;
    end
  end

  assign result.valid = b3_command;
  assign result.sample = b3_sample;

  // B3 write into the buffer: merge with the entry of its row, or push
  logic                  command_write;
  logic [WB_ENTRIES-1:0] merge_entry;
  logic                  merge_reserved;
  logic                  merge_oldest;
  logic                  keep_oldest;
  logic                  push_regular;
  logic                  push_reserved;
  logic                  retire_regular;
  logic                  retire_reserved;

  assign command_write = b3_valid && b3_writes && !(b2_valid && b2_supersedes);

  // An own-work write merges into a regular entry of its row like a command write, so that a row
  // never has two entries and the drain order cannot put the older copy last.
  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      merge_entry[i] = (command_write || b3_own) && entry_valid[i] && entry_row[i] == b3_row;
    end
  end

  assign merge_reserved = command_write && merge_entry == '0 && reserved_valid && reserved_row == b3_row;
  assign push_regular = command_write && merge_entry == '0 && !merge_reserved;

  always_comb begin
    merge_oldest = 1'b0;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      if (head == ENTRY_BITS'(i)) begin
        merge_oldest = merge_entry[i];
      end
    end
  end

  // The drain decision comes late from the B0 compare, so no data enable waits for it. A command
  // write may merge into the entry that drains in the same cycle. The macro then gets the old
  // copy, and the entry stays for another drain. An own-work write that meets its draining entry
  // still takes the reserved entry and lets the drained one go, because dispatch counts no own work.
  assign keep_oldest = command_write && merge_oldest;
  assign retire_regular = drain_regular && !keep_oldest;
  assign retire_reserved = drain_reserved && !merge_reserved;
  assign push_reserved = b3_own && (merge_entry == '0 || (drain_regular && merge_oldest));

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      reserved_valid <= 1'b0;
    end else begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        if (push_regular && tail == ENTRY_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (retire_regular && head == ENTRY_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (retire_regular) begin
        head <= 32'(head) == WB_ENTRIES - 1 ? '0 : head + ENTRY_BITS'(1);
      end
      if (push_regular) begin
        tail <= 32'(tail) == WB_ENTRIES - 1 ? '0 : tail + ENTRY_BITS'(1);
      end
      if (push_reserved) begin
        reserved_valid <= 1'b1;
      end else if (retire_reserved) begin
        reserved_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      if (push_regular && tail == ENTRY_BITS'(i)) begin
        entry_row[i] <= b3_row;
        entry_state[i] <= b3_new;
      end else if (merge_entry[i]) begin
        entry_state[i] <= b3_new;
      end
    end
    // the reserved entry is always free when an own-work write reaches B3
    if (b3_own) begin
      reserved_row <= b3_row;
      reserved_state <= b3_new;
    end else if (merge_reserved) begin
      reserved_state <= b3_new;
    end
  end

  // record slot, written at the B2 edge into the free entry at its tail
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_head <= '0;
      slot_tail <= '0;
    end else begin
      slot_count <= slot_count + (SLOT_BITS + 1)'(slot_push) - (SLOT_BITS + 1)'(slot_pop);
      slot_tail <= slot_tail + SLOT_BITS'(slot_push);
      slot_head <= slot_head + SLOT_BITS'(slot_pop);
    end
  end

  // The kind is set for whatever op passes B2 and counts only when slot_push takes the entry.
  logic [2:0] push_kind;

  always_comb begin
    if (b2_flow_read) begin
      push_kind = 3'(REC_FLOW_READ);
    end else if (b2_aging) begin
      push_kind = expired ? 3'(REC_AGING) : 3'(REC_INTERIM);
    end else begin
      push_kind = hit ? 3'(REC_INTERIM) : 3'(REC_REPLACEMENT);
    end
  end

  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < SLOT_ENTRIES; i++) begin
      if (b2_valid && !slot_full && slot_tail == SLOT_BITS'(i)) begin
        slot_kind[i] <= push_kind;
        slot_row[i] <= b2_row;
        slot_tag[i] <= b2_flow_read ? b2_request.request_tag : '0;
        slot_state[i] <= old_state;
      end
    end
  end

  assign record_valid = slot_count != '0;
  assign record.kind = {1'b0, slot_kind[slot_head]};
  assign record.flow = {BANK_INDEX, slot_row[slot_head]};
  assign record.request_tag = slot_tag[slot_head];
  assign record.state = slot_state[slot_head];

  // aging scan pointer; a blocked eviction rewinds it and retires the aging reads behind it
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      scan_row <= '0;
    end else if (rewind) begin
      scan_row <= b2_row;
    end else if (issue_aging) begin
      scan_row <= scan_row + 8'd1;
    end
  end

  // checks
  regular_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push_regular && entry_valid == '1 && !retire_regular))
    else $error("flow_bank %0d: write buffer overflow", BANK);

  slot_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(slot_push && slot_full))
    else $error("flow_bank %0d: record slot overflow", BANK);

endmodule
