// Issue of descriptors to the banks, in order and at a fixed latency.
// For every bank we keep a conservative count of its write buffer: the commands of the last three
// cycles, whose writes have not entered yet, plus the entries that entered and have not drained.
// A descriptor whose bank could overflow, or a read without an export credit, stays in the head
// register of the key hash. Issued commands fan out through one station per quadrant, and a delay
// line of the same length as the bank round trip carries the verdict fields to the merge.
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

  input  logic                          read_credit_return,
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
  logic                      read_op;
  logic [NUM_BANKS-1:0][2:0] occupancy;
  logic [NUM_BANKS-1:0][2:0] entered;
  logic [NUM_BANKS-1:0][2:0] in_flight;
  logic [NUM_BANKS-1:0]      full;
  logic [NUM_BANKS-1:0]      issue_to;
  logic [1:0]                credits_used;
  logic                      credits_out;

  assign bank_op     = cand_traffic | cand_flow_read | cand_flow_clear;
  assign read_op     = cand_flow_read | cand_reg_read;
  assign credits_out = credits_used == 2'(READ_CREDITS);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_full
    assign full[b] = occupancy[b] == 3'(WB_ENTRIES);
  end

  assign hold = cand_valid & ((bank_op & full[cand_bank[BANK_BITS-1:0]]) | (read_op & credits_out));
  assign take = cand_valid & ~hold;

  // write-buffer model of each bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_to[b] = take & bank_op & (cand_bank[BANK_BITS-1:0] == BANK_BITS'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      entered   <= '0;
      in_flight <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        in_flight[b] <= {in_flight[b][1:0], issue_to[b]};
        if (issue_to[b]) begin
          occupancy[b] <= occupancy[b] + 3'd1;
          entered[b]   <= entered[b] + {2'b0, in_flight[b][2]};
        end else if (entered[b] != 0) begin
          occupancy[b] <= occupancy[b] - 3'd1;
          entered[b]   <= entered[b] + {2'b0, in_flight[b][2]} - 3'd1;
        end else begin
          entered[b]   <= {2'b0, in_flight[b][2]};
        end
        assert (occupancy[b] <= 3'(WB_ENTRIES))
          else $error("write-buffer model of bank %0d over its entries", b);
      end
    end
  end

  // export credits for reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + {1'b0, take & read_op} - {1'b0, read_credit_return};
      assert (!(read_credit_return && credits_used == 0 && !(take && read_op)))
        else $error("read credit returned with none taken");
    end
  end

  // central random value, taken by each traffic descriptor as it issues, then stepped
  logic [15:0] random;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      random <= 16'h1D2B;
    end else if (take && cand_traffic) begin
      random <= lfsr_step(random);
    end
  end

  // register reads leave for the export here
  assign reg_read_valid   = take & cand_reg_read;
  assign reg_read_address = cand_reg_address;
  assign reg_read_data    = cand_reg_data;
  assign reg_read_tag     = cand_tag;

  // issue register
  logic        issue_valid;
  logic        issue_cmd_valid;
  bank_op_t    issue_op;
  logic [3:0]  issue_bank;
  logic [7:0]  issue_row;
  logic [15:0] issue_key_tag;
  logic [4:0]  issue_rule_index;
  logic [1:0]  issue_mode;
  logic [15:0] issue_param;
  logic [13:0] issue_length;
  logic [21:0] issue_timestamp;
  logic [11:0] issue_tag;
  logic [23:0] product_high;
  logic [15:0] product_low;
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

  // The start count 1 + ((u * N) >> 16) is split over two cycles: two 16 x 8 products here, and
  // their sum on the way to the stations. The low byte of the lower product cannot carry into the
  // result, so it is not kept.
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
      product_high     <= {8'b0, random} * {16'b0, cand_rule.param[15:8]};
      product_low      <= 16'(({8'b0, random} * {16'b0, cand_rule.param[7:0]}) >> 8);
      issue_line       <= taken_line;
    end
  end

  // start count, summed on the way to the stations, and the command bus
  logic [15:0] start_count;
  bank_cmd_t   cmd;

  assign start_count = 16'((product_high + {8'b0, product_low} + 24'd256) >> 8);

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
