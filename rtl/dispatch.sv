// Issue of descriptors to the banks, in order and at a fixed latency.
// For every bank we keep a conservative count of its write buffer: the commands of the last three
// cycles, whose writes have not entered yet, plus the entries that entered and have not drained.
// A descriptor whose bank could overflow stays in the head register of the key hash. Reads need no
// room here, because the intake accepts a read only with a read credit. Issued commands fan out
// through one station per quadrant, and a delay line of the same length as the bank round trip
// carries the verdict fields to the merge.
module dispatch
  import primula_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // head register of the key hash
  input  logic                          cand_valid,
  input  logic                          cand_traffic,
  input  logic                          cand_flow_read,
  input  logic                          cand_flow_clear,
  input  logic                          cand_reg_read,
  input  logic                          cand_flow_index,
  input  logic [3:0]                    cand_bank,
  input  logic [7:0]                    cand_row,
  input  logic [15:0]                   cand_key_tag,
  input  logic [4:0]                    cand_rule_index,
  input  rule_t                         cand_rule,
  input  logic [13:0]                   cand_length,
  input  logic [31:0]                   cand_address,
  input  logic [11:0]                   cand_tag,
  input  logic [21:0]                   cand_timestamp,
  input  logic [15:0]                   cand_reg_address,
  input  logic [63:0]                   cand_reg_data,
  output logic                          take,
  output logic                          hold,

  output logic                          reg_read_valid,
  output logic [15:0]                   reg_read_address,
  output logic [63:0]                   reg_read_data,
  output logic [11:0]                   reg_read_tag,

  output bank_cmd_t [NUM_BANKS/4-1:0]   quadrant_cmd,

  // verdict fields, aligned with the bank results at the merge
  output logic                          line_valid,
  output logic                          line_traffic,
  output logic                          line_result,
  output logic                          line_copy,
  output logic [11:0]                   line_tag,
  output logic [11:0]                   line_flow,
  output logic [1:0]                    line_session,
  output logic [7:0]                    line_copy_length,
  output logic [31:0]                   line_address
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int COUNT_BITS = $clog2(WB_ENTRIES + 1);

  // The issue register is followed by a station, the bank and a return station, which the delay
  // line covers.
  localparam int LINE_STAGES = BANK_LATENCY + 2;

  typedef struct packed {
    logic        traffic;
    logic        result;
    logic        copy;
    logic [11:0] tag;
    logic [11:0] flow;
    logic [1:0]  session;
    logic [7:0]  copy_length;
    logic [31:0] address;
  } line_t;

  // hold decision
  logic                      bank_op;
  logic [NUM_BANKS-1:0][COUNT_BITS-1:0] occupancy;
  logic [NUM_BANKS-1:0][COUNT_BITS-1:0] entered;
  logic [NUM_BANKS-1:0][2:0]            in_flight;
  logic [NUM_BANKS-1:0]                 full;
  logic [NUM_BANKS-1:0]                 issue_to;
  logic                                 supersede;

  assign bank_op     = cand_traffic | cand_flow_read | cand_flow_clear;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_full
    assign full[b] = occupancy[b] == COUNT_BITS'(WB_ENTRIES);
  end

  assign hold = cand_valid & bank_op & full[cand_bank[BANK_BITS-1:0]];
  assign take = cand_valid & ~hold;

  // write-buffer model of each bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_to[b] = take & bank_op & (cand_bank[BANK_BITS-1:0] == BANK_BITS'(b));
    end
  end

  // An update or clear that directly follows a command of its row to the same bank takes that
  // command's result through the bank's loop, and the bank drops the older write. Its bit leaves
  // the shift register here, so a stream of one flow never fills the count.
  logic        issue_valid;
  logic        issue_cmd_valid;
  logic [3:0]  issue_bank;
  logic [7:0]  issue_row;

  assign supersede = (cand_traffic | cand_flow_clear)
                   & issue_cmd_valid
                   & (issue_bank[BANK_BITS-1:0] == cand_bank[BANK_BITS-1:0])
                   & (issue_row == cand_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      entered   <= '0;
      in_flight <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        in_flight[b] <= {in_flight[b][1], in_flight[b][0] & ~(issue_to[b] & supersede), issue_to[b]};
        if (issue_to[b] & supersede) begin
          entered[b]   <= entered[b] + COUNT_BITS'(in_flight[b][2]);
        end else if (issue_to[b]) begin
          occupancy[b] <= occupancy[b] + COUNT_BITS'(1);
          entered[b]   <= entered[b] + COUNT_BITS'(in_flight[b][2]);
        end else if (entered[b] != 0) begin
          occupancy[b] <= occupancy[b] - COUNT_BITS'(1);
          entered[b]   <= entered[b] + COUNT_BITS'(in_flight[b][2]) - COUNT_BITS'(1);
        end else begin
          entered[b]   <= COUNT_BITS'(in_flight[b][2]);
        end
        assert (rst_n !== 1'b1 || (occupancy[b] <= COUNT_BITS'(WB_ENTRIES)))
          else $error("write-buffer model of bank %0d over its entries", b);
      end
    end
  end

  // Central random value, taken by each traffic descriptor as it issues, then stepped. Each
  // quarter of the partial products reads its own copy, because one flop with the whole fan-out
  // starts the product late.
  localparam int RANDOM_COPIES = 4;

  logic [RANDOM_COPIES-1:0][15:0] random;

  always_ff @(posedge clk) begin
    for (int c = 0; c < RANDOM_COPIES; c++) begin
      if (!rst_n) begin
        random[c] <= 16'h1D2B;
      end else if (take && cand_traffic) begin
        random[c] <= lfsr_step(random[c]);
      end
    end
  end

  // register reads leave for the export here
  assign reg_read_valid   = take & cand_reg_read;
  assign reg_read_address = cand_reg_address;
  assign reg_read_data    = cand_reg_data;
  assign reg_read_tag     = cand_tag;

  // issue register
  bank_op_t    issue_op;
  logic [15:0] issue_key_tag;
  logic [4:0]  issue_rule_index;
  logic [1:0]  issue_mode;
  logic [15:0] issue_param;
  logic [13:0] issue_length;
  logic [21:0] issue_timestamp;
  logic [11:0] issue_tag;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  line_t       issue_line;
  line_t       taken_line;
  bank_op_t    taken_op;
  logic [7:0]  copy_length;

  // The copy length is min(length, snap); snap is kept within 64..128.
  assign copy_length = (cand_length < {6'b0, cand_rule.snap}) ? cand_length[7:0] : cand_rule.snap;

  always_comb begin
    taken_line             = '0;
    taken_line.traffic     = cand_traffic;
    taken_line.result      = bank_op;
    taken_line.copy        = cand_traffic & (cand_length != 0);
    taken_line.tag         = cand_tag;
    taken_line.flow        = cand_flow_index ? {cand_bank, cand_row} : 12'd0;
    taken_line.session     = cand_rule.session;
    taken_line.copy_length = copy_length;
    taken_line.address     = cand_address;
  end

  always_comb begin
    taken_op = OP_UPDATE;
    if (cand_flow_read) begin
      taken_op = OP_FLOW_READ;
    end else if (cand_flow_clear) begin
      taken_op = OP_FLOW_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      issue_cmd_valid <= 1'b0;
    end else begin
      issue_valid     <= take;
      issue_cmd_valid <= take & bank_op;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      issue_op         <= taken_op;
      issue_bank       <= cand_bank;
      issue_row        <= cand_row;
      issue_key_tag    <= cand_key_tag;
      issue_rule_index <= cand_rule_index;
      issue_mode       <= cand_rule.mode;
      issue_param      <= cand_rule.param;
      issue_length     <= cand_length;
      issue_timestamp  <= cand_timestamp;
      issue_tag        <= cand_tag;
      issue_line       <= taken_line;
    end
  end

  // The start count 1 + ((u * N) >> 16) is split over two cycles. Here the 16 partial products
  // of u * N and the constant 2^16 are reduced by carry-save adders to a sum word and a carry
  // word, and their one carry-propagate addition is left to the next cycle. The words load in
  // every cycle, because random and the rule stay put while the head waits.
  localparam int PRODUCT_ROWS = 17;

  function automatic logic [1:0][31:0] product_words(input logic [RANDOM_COPIES-1:0][15:0] u,
                                                     input logic [15:0] n);
    logic [PRODUCT_ROWS-1:0][31:0] rows;
    logic [PRODUCT_ROWS-1:0][31:0] reduced;
    int count;
    int kept;
    for (int i = 0; i < 16; i++) begin
      rows[i] = n[i] ? 32'(u[i / (16 / RANDOM_COPIES)]) << i : 32'd0;
    end
    rows[16] = 32'h0001_0000;
    count = PRODUCT_ROWS;
    for (int level = 0; level < 6; level++) begin
      reduced = '0;
      kept = 0;
      for (int g = 0; g + 2 < count; g += 3) begin
        reduced[kept] = rows[g] ^ rows[g + 1] ^ rows[g + 2];
        reduced[kept + 1] = ((rows[g] & rows[g + 1]) | (rows[g] & rows[g + 2]) | (rows[g + 1] & rows[g + 2])) << 1;
        kept = kept + 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        reduced[kept] = rows[r];
        kept = kept + 1;
      end
      rows = reduced;
      count = kept;
    end
    return {rows[1], rows[0]};
  endfunction

  always_ff @(posedge clk) begin
    {product_carry, product_sum} <= product_words(random, cand_rule.param);
  end

  // start count, summed on the way to the stations, and the command bus
  logic [15:0] start_count;
  bank_cmd_t   cmd;

  // The sum goes through a Kogge-Stone carry tree, because synthesis builds a plain + as a ripple
  // chain and this cycle also carries the wire to the stations.
  function automatic logic [31:0] fast_sum(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] half_sum;
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_propagate = half_sum;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return half_sum ^ {carry_generate[30:0], 1'b0};
  endfunction

  assign start_count = 16'(fast_sum(product_sum, product_carry) >> 16);

  always_comb begin
    cmd             = '0;
    cmd.valid       = issue_cmd_valid;
    cmd.op          = issue_op;
    cmd.bank        = issue_bank;
    cmd.row         = issue_row;
    cmd.key_tag     = issue_key_tag;
    cmd.rule        = issue_rule_index;
    cmd.mode        = issue_mode;
    cmd.param       = issue_param;
    cmd.start_count = start_count;
    cmd.length      = issue_length;
    cmd.timestamp   = issue_timestamp;
    cmd.request_tag = issue_tag;
  end

  localparam int CMD_DATA_W = $bits(bank_cmd_t) - 1;

  for (genvar q = 0; q < NUM_BANKS / 4; q++) begin : g_quadrant
    logic                  station_valid;
    logic [CMD_DATA_W-1:0] station_data;

    bus_station #(
      .WIDTH(CMD_DATA_W)
    ) u_cmd_station (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (cmd.valid & (cmd.bank[3:2] == 2'(q))),
      .in_data  (cmd[CMD_DATA_W-1:0]),
      .out_valid(station_valid),
      .out_data (station_data)
    );

    assign quadrant_cmd[q] = {station_valid, station_data};
  end

  // delay line to the merge
  logic [LINE_STAGES-1:0] delay_valid;
  line_t                  delay_line [LINE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[LINE_STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_line[0] <= issue_line;
    for (int i = 1; i < LINE_STAGES; i++) begin
      delay_line[i] <= delay_line[i - 1];
    end
  end

  assign line_valid       = delay_valid[LINE_STAGES-1];
  assign line_traffic     = delay_line[LINE_STAGES-1].traffic;
  assign line_result      = delay_line[LINE_STAGES-1].result;
  assign line_copy        = delay_line[LINE_STAGES-1].copy;
  assign line_tag         = delay_line[LINE_STAGES-1].tag;
  assign line_flow        = delay_line[LINE_STAGES-1].flow;
  assign line_session     = delay_line[LINE_STAGES-1].session;
  assign line_copy_length = delay_line[LINE_STAGES-1].copy_length;
  assign line_address     = delay_line[LINE_STAGES-1].address;

endmodule
