// Shared sizes, formats and unit-to-unit records
package primula_pkg;

  // formats at the ports
  localparam int DESC_W    = 192;
  localparam int VERDICT_W = 40;
  localparam int RECORD_W  = 256;
  localparam int BEAT_W    = 512;

  // flow state
  localparam int ROWS      = 256;
  localparam int STATE_W   = 128;

  // configuration
  localparam int RULES     = 32;
  localparam int SESSIONS  = 4;
  localparam logic [7:0] CONFIG_VPORT = 8'hFF;

  // copy path
  localparam int UNITS     = 128;

  // cycles from the acceptance edge to the edge that samples the verdict
  localparam int VERDICT_LATENCY = 12;

  // bank pipeline: registers from the command input to the result output (B0, macro, B2, B3)
  localparam int BANK_LATENCY = 4;

  // write buffer entries that dispatch accounts for, and cycles from B0 to the write entering it
  localparam int WB_ENTRIES     = 6;
  localparam int WB_ENTER_DELAY = 3;

  // read responses in flight at once (flow and register reads), each with room reserved
  localparam int READ_CREDITS = 2;

  // configuration opcodes in key[3:0]
  localparam logic [3:0] CFG_REG_WRITE  = 4'd1;
  localparam logic [3:0] CFG_REG_READ   = 4'd2;
  localparam logic [3:0] CFG_FLOW_READ  = 4'd3;
  localparam logic [3:0] CFG_FLOW_CLEAR = 4'd4;

  // export record types
  localparam logic [3:0] REC_AGING       = 4'd1;
  localparam logic [3:0] REC_REPLACEMENT = 4'd2;
  localparam logic [3:0] REC_FLOW_READ   = 4'd3;
  localparam logic [3:0] REC_REG_READ    = 4'd4;
  localparam logic [3:0] REC_INTERIM     = 4'd5;

  // sampling modes
  localparam logic [1:0] MODE_OFF       = 2'd0;
  localparam logic [1:0] MODE_ONE_IN_N  = 2'd1;
  localparam logic [1:0] MODE_THRESHOLD = 2'd2;

  typedef struct packed {
    logic [39:0] bytes;
    logic [27:0] packets;
    logic [21:0] last_seen;
    logic [15:0] countdown;
    logic [4:0]  rule;
    logic [15:0] key_tag;
    logic        valid;
  } flow_state_t;

  typedef enum logic [1:0] {
    OP_UPDATE     = 2'd0,
    OP_FLOW_READ  = 2'd1,
    OP_FLOW_CLEAR = 2'd2,
    OP_SPARE      = 2'd3
  } bank_op_t;

  // dispatch to the banks, broadcast; the bank whose index matches takes it
  typedef struct packed {
    logic        valid;
    bank_op_t    op;
    logic [3:0]  bank;
    logic [7:0]  row;
    logic [15:0] key_tag;
    logic [4:0]  rule;
    logic [1:0]  mode;
    logic [15:0] param;
    logic [15:0] start_count;
    logic [13:0] length;
    logic [21:0] timestamp;
    logic [11:0] request_tag;
  } bank_cmd_t;

  // bank to the return tree, registered at B3, one cycle per command
  typedef struct packed {
    logic valid;
    logic sample;
  } bank_result_t;

  // bank record slot to the record export
  typedef struct packed {
    logic [3:0]   kind;
    logic [11:0]  flow;
    logic [11:0]  request_tag;
    flow_state_t  state;
  } flow_record_t;

  typedef struct packed {
    logic [15:0] param;
    logic [7:0]  snap;
    logic [1:0]  session;
    logic [1:0]  mode;
  } rule_t;

  typedef struct packed {
    logic [6:0]  reserve;
    logic [7:0]  depth;
    logic [15:0] interval;
  } session_cfg_t;

  function automatic logic [15:0] lfsr_step(input logic [15:0] s);
    return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
  endfunction

endpackage
