// Flow hash, rule lookup and the central skid buffer.
// A descriptor leaving the intake gets its CRC-32 (bank, row and key tag) and its rule index from
// the vport map; it then reads its rule as it enters the head register, which dispatch issues from.
// Each table is read at the point where its own writes land (the vport map at the hash register,
// the rules at the head register), so a descriptor sees every earlier write and no later one, even
// when it waits. While dispatch holds, descriptors queue in a four-entry skid buffer in front of
// the head register, and a registered stop goes back to the intake; four entries cover every
// descriptor that can pass desc_ready meanwhile.
module key_hash
  import primula_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              intake_valid,
  input  logic              intake_config,
  input  logic [DESC_W-1:0] intake_data,
  input  logic [15:0]       intake_vport_high,
  input  logic [15:0]       intake_vport_low,

  input  logic [255:0][4:0] vport_map,
  input  logic [63:0]       read_data,

  // rule table, read and written at the head register
  input  rule_t [RULES-1:0] rules,
  output logic              rule_write,
  output logic [4:0]        rule_index,
  output logic [27:0]       rule_write_data,
  input  logic [63:0]       rule_read_data,

  output logic              stop,

  // head register toward dispatch
  output logic              cand_valid,
  output logic              cand_traffic,
  output logic              cand_flow_read,
  output logic              cand_flow_clear,
  output logic              cand_reg_read,
  output logic              cand_flow_index,
  output logic [3:0]        cand_bank,
  output logic [7:0]        cand_row,
  output logic [15:0]       cand_key_tag,
  output logic [4:0]        cand_rule_index,
  output rule_t             cand_rule,
  output logic [13:0]       cand_length,
  output logic [31:0]       cand_address,
  output logic [11:0]       cand_tag,
  output logic [21:0]       cand_timestamp,
  output logic [15:0]       cand_reg_address,
  output logic [63:0]       cand_reg_data,
  input  logic              take
);

  localparam int SKID_ENTRIES = 4;
  localparam int POINTER_W    = $clog2(SKID_ENTRIES);
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  // A configuration packet needs none of the traffic fields, so its address and data share their
  // bits. The data is the write data, or for a read the value read so far.
  typedef struct packed {
    logic [15:0] key_tag;
    logic [13:0] length;
    logic [31:0] address;
    logic [21:0] timestamp;
  } traffic_body_t;

  typedef struct packed {
    logic [3:0]  zero;
    logic [15:0] address;
    logic [63:0] data;
  } request_body_t;

  typedef union packed {
    traffic_body_t traffic;
    request_body_t request;
  } body_t;

  // what the head register keeps
  typedef struct packed {
    logic        traffic;
    logic        flow_read;
    logic        flow_clear;
    logic        reg_read;
    logic        flow_index;
    logic [3:0]  bank;
    logic [7:0]  row;
    logic [4:0]  rule_index;
    logic [11:0] tag;
    body_t       body;
  } head_t;

  typedef struct packed {
    logic        rule_write;
    logic        rule_read;
    head_t       head;
  } entry_t;

  // CRC-32 of {vport, key}, most significant bit first, from a given start value
  function automatic logic [31:0] crc32(input logic [111:0] data, input logic [31:0] start);
    logic [31:0] crc;
    crc = start;
    for (int i = 111; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ({32{data[i] ^ crc[31]}} & CRC_POLY);
    end
    return crc;
  endfunction

  // The CRC is linear, so every bit is a fixed parity of the input bits plus a constant. We find
  // both at elaboration and write each bit as one XOR reduction, which synthesis builds as a
  // balanced tree; the bit-serial loop alone came out as a chain of about 40 gates.
  function automatic logic [31:0][111:0] crc_masks();
    logic [31:0][111:0] masks;
    logic [31:0]        column;
    masks = '0;
    for (int i = 0; i < 112; i++) begin
      column = crc32(112'(1) << i, 32'd0);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0]        CRC_START_TERM = crc32(112'd0, 32'hFFFF_FFFF);
  localparam logic [31:0][111:0] CRC_MASKS      = crc_masks();

  // CRC bits 31:16 (key tag) and 11:0 (row, bank); bits 15:12 are not used
  function automatic logic [27:0] flow_hash(input logic [111:0] data);
    logic [27:0] hash;
    int          j;
    for (int k = 0; k < 28; k++) begin
      j = (k < 12) ? k : k + 4;
      hash[k] = CRC_START_TERM[j] ^ (^(data & CRC_MASKS[j]));
    end
    return hash;
  endfunction

  // vport map lookup from the one-hot halves of the vport
  logic [15:0][4:0] group_rule;
  logic [4:0]       mapped_rule;

  always_comb begin
    group_rule = '0;
    mapped_rule = '0;
    for (int high = 0; high < 16; high++) begin
      for (int low = 0; low < 16; low++) begin
        group_rule[high] = group_rule[high] | (vport_map[16 * high + low] & {5{intake_vport_low[low]}});
      end
      mapped_rule = mapped_rule | (group_rule[high] & {5{intake_vport_high[high]}});
    end
  end

  // descriptor fields
  logic [3:0]  opcode;
  logic [15:0] address;
  logic [11:0] flow;
  logic        flow_bank_present;
  logic        rule_address;
  logic [27:0] hash;
  logic [3:0]  hash_bank;
  entry_t      hashed;

  assign opcode  = intake_data[3:0];
  assign address = intake_data[19:4];
  assign flow    = intake_data[15:4];
  assign hash    = flow_hash(intake_data[111:0]);

  // With eight banks a flow index of 2048 or above names no bank, so its read or clear is dropped.
  assign flow_bank_present = 32'(flow[11:8]) < NUM_BANKS;
  assign rule_address      = address[15:5] == 11'h008;
  assign hash_bank         = (NUM_BANKS == 8) ? {1'b0, hash[2:0]} : hash[3:0];

  always_comb begin
    hashed                 = '0;
    hashed.rule_write      = intake_config & (opcode == CFG_REG_WRITE) & rule_address;
    hashed.rule_read       = intake_config & (opcode == CFG_REG_READ) & rule_address;
    hashed.head.traffic    = ~intake_config;
    hashed.head.flow_read  = intake_config & (opcode == CFG_FLOW_READ) & flow_bank_present;
    hashed.head.flow_clear = intake_config & (opcode == CFG_FLOW_CLEAR) & flow_bank_present;
    hashed.head.reg_read   = intake_config & (opcode == CFG_REG_READ);
    hashed.head.flow_index = ~intake_config | (opcode == CFG_FLOW_READ) | (opcode == CFG_FLOW_CLEAR);
    hashed.head.rule_index = intake_config ? address[4:0] : mapped_rule;
    hashed.head.tag        = intake_data[169:158];
    if (intake_config) begin
      hashed.head.bank                 = flow[11:8];
      hashed.head.row                  = flow[7:0];
      hashed.head.body.request.address = address;
      hashed.head.body.request.data    = (opcode == CFG_REG_WRITE) ? intake_data[83:20] : read_data;
    end else begin
      hashed.head.bank                   = hash_bank;
      hashed.head.row                    = hash[11:4];
      hashed.head.body.traffic.key_tag   = hash[27:12];
      hashed.head.body.traffic.length    = intake_data[125:112];
      hashed.head.body.traffic.address   = intake_data[157:126];
      hashed.head.body.traffic.timestamp = intake_data[191:170];
    end
  end

  // hash register
  logic   hash_valid;
  entry_t hash_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= intake_valid;
    end
  end

  // The hash register loads in every cycle, because its contents are used only behind hash_valid;
  // the enable would sit at the end of the longest path of the block's centre.
  always_ff @(posedge clk) begin
    hash_entry <= hashed;
  end

  // Skid buffer, a ring of four entries. The hash register is copied into the free entry at the
  // write pointer in every cycle in which it is valid, whether or not it moves on, so the wide data
  // never waits for the hold decision; only the pointers do. That entry is always free, because
  // the stop request leaves no descriptor in flight once all four are taken.
  entry_t               skid [SKID_ENTRIES];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [2:0]           skid_count;
  logic [2:0]           skid_count_next;
  logic                 skid_empty;
  logic                 skid_empty_copy;
  logic [4:0]           queued_rule_index;
  logic                 head_valid;
  logic                 advance;
  logic                 push;
  logic                 pop;
  logic                 next_valid;
  entry_t               next;

  assign advance         = ~head_valid | take;
  assign pop             = ~skid_empty & advance;
  assign push            = hash_valid & ~(skid_empty & advance);
  assign skid_count_next = skid_count + {2'b0, push} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (hash_valid) begin
      skid[write_pointer] <= hash_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      read_pointer    <= '0;
      skid_count      <= '0;
      skid_empty      <= 1'b1;
      skid_empty_copy <= 1'b1;
      stop            <= 1'b0;
    end else begin
      write_pointer   <= write_pointer + POINTER_W'(push);
      read_pointer    <= read_pointer + POINTER_W'(pop);
      skid_count      <= skid_count_next;
      skid_empty      <= skid_count_next == 0;
      skid_empty_copy <= skid_count_next == 0;
      stop            <= skid_count_next != 0;
      assert (rst_n !== 1'b1 || (skid_count_next <= 3'(SKID_ENTRIES)))
        else $error("skid buffer overflow");
    end
  end

  // Rule read and write at the entry to the head register. The rule index takes its own copy of
  // the empty flag, away from the wide head multiplexer, because the rule lookup follows it in the
  // same cycle. A configuration packet carries its rule address in the index field.
  assign next_valid        = skid_empty ? hash_valid : 1'b1;
  assign next              = skid_empty ? hash_entry : skid[read_pointer];
  assign queued_rule_index = skid[read_pointer].head.rule_index;

  assign rule_write      = advance & next_valid & next.rule_write;
  assign rule_index      = skid_empty_copy ? hash_entry.head.rule_index : queued_rule_index;
  assign rule_write_data = {next.head.body.request.data[31:16], next.head.body.request.data[11:0]};

  // head register
  head_t head;
  rule_t head_rule;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head      <= next.head;
      head_rule <= rules[rule_index];
      if (next.rule_read) begin
        head.body.request.data <= rule_read_data;
      end
    end
  end

  // head toward dispatch
  assign cand_valid       = head_valid;
  assign cand_traffic     = head.traffic;
  assign cand_flow_read   = head.flow_read;
  assign cand_flow_clear  = head.flow_clear;
  assign cand_reg_read    = head.reg_read;
  assign cand_flow_index  = head.flow_index;
  assign cand_bank        = head.bank;
  assign cand_row         = head.row;
  assign cand_key_tag     = head.body.traffic.key_tag;
  assign cand_rule_index  = head.rule_index;
  assign cand_rule        = head_rule;
  assign cand_length      = head.body.traffic.length;
  assign cand_address     = head.body.traffic.address;
  assign cand_tag         = head.tag;
  assign cand_timestamp   = head.body.traffic.timestamp;
  assign cand_reg_address = head.body.request.address;
  assign cand_reg_data    = head.body.request.data;

endmodule
