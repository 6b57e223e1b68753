// Export stream of flow records and register read responses. Each quadrant of four banks has a
// round-robin arbiter that sends records over its own bus, through a station, into a landing queue
// at the export end, with one credit for each landing entry. Register read responses have a queue
// of READ_CREDITS entries of their own and go out first. A two-item output queue drives rec_t*.
module record_export
  import primula_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  flow_record_t [NUM_BANKS-1:0]   bank_record,
  input  logic         [NUM_BANKS-1:0]   bank_record_valid,
  output logic         [NUM_BANKS-1:0]   bank_record_ready,

  input  logic                           reg_resp_valid,
  input  logic         [15:0]            reg_resp_address,
  input  logic         [63:0]            reg_resp_data,
  input  logic         [11:0]            reg_resp_tag,

  output logic                           rec_tvalid,
  input  logic                           rec_tready,
  output logic         [RECORD_W-1:0]    rec_tdata,

  output logic                           read_credit_return
);

  localparam int QUADRANTS = NUM_BANKS / 4;
  localparam int RECORD_BITS = $bits(flow_record_t);

  // A record granted in cycle t passes the station, lands at t + 2 and can leave the landing
  // queue at once, and its credit is back at the arbiter at t + 4. Four credits per quadrant keep
  // a quadrant's bus busy in every cycle, and each landing queue has room for all four.
  localparam int LINK_CREDITS = 4;
  localparam int LINK_INDEX_W = $clog2(LINK_CREDITS);

  // output queue state, and the pop of an item into it
  logic out_space;
  logic out_push;

  // landing queues at the export end, one per quadrant bus
  logic         [QUADRANTS-1:0] landing_valid;
  logic         [QUADRANTS-1:0] landing_pop;
  logic         [QUADRANTS-1:0] credit_return;
  logic         [QUADRANTS-1:0] arrival_valid;
  flow_record_t [QUADRANTS-1:0] arrival_record;
  flow_record_t [QUADRANTS-1:0] landing_head;

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quadrant
    logic [3:0]              request;
    logic [3:0]              grant;
    logic [1:0]              last_grant;
    logic [LINK_INDEX_W:0]   credits;
    logic [LINK_INDEX_W:0]   credits_next;
    logic                    credit_free;
    flow_record_t            granted_record;

    // round robin, starting after the bank served last
    assign request = bank_record_valid[4*q +: 4] & {4{credit_free}};

    always_comb begin
      grant = '0;
      for (int step = 1; step <= 4; step++) begin
        if (grant == '0 && request[2'(last_grant + 2'(step))]) begin
          grant[2'(last_grant + 2'(step))] = 1'b1;
        end
      end
    end

    always_comb begin
      granted_record = '0;
      for (int i = 0; i < 4; i++) begin
        if (grant[i]) begin
          granted_record = bank_record[4*q + i];
        end
      end
    end

    assign bank_record_ready[4*q +: 4] = grant;

    // The credit count keeps a flag of its own, so that the grant and the wide station multiplexer
    // behind it start from a flop. The flag is set from the old count, not from credits_next.
    assign credits_next = credits - (LINK_INDEX_W + 1)'(grant != '0) + (LINK_INDEX_W + 1)'(credit_return[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= 2'd3;
        credits <= (LINK_INDEX_W + 1)'(LINK_CREDITS);
        credit_free <= 1'b1;
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (grant[i]) begin
            last_grant <= 2'(i);
          end
        end
        credits <= credits_next;
        credit_free <= credit_return[q] || (grant != '0 ? credits > (LINK_INDEX_W + 1)'(1) : credit_free);
      end
    end

    bus_station #(
      .WIDTH(RECORD_BITS)
    ) u_record_station (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (grant != '0),
      .in_data  (granted_record),
      .out_valid(arrival_valid[q]),
      .out_data (arrival_record[q])
    );

    // landing queue
    flow_record_t              landing_record [LINK_CREDITS];
    logic [LINK_INDEX_W-1:0]   landing_write;
    logic [LINK_INDEX_W-1:0]   landing_read;
    logic [LINK_INDEX_W:0]     landing_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landing_write <= '0;
        landing_read <= '0;
        landing_count <= '0;
      end else begin
        landing_write <= landing_write + LINK_INDEX_W'(arrival_valid[q]);
        landing_read <= landing_read + LINK_INDEX_W'(landing_pop[q]);
        landing_count <= landing_count + (LINK_INDEX_W + 1)'(arrival_valid[q]) - (LINK_INDEX_W + 1)'(landing_pop[q]);
      end
    end

    always_ff @(posedge clk) begin
      if (arrival_valid[q]) begin
        landing_record[landing_write] <= arrival_record[q];
      end
    end

    assign landing_valid[q] = landing_count != '0;
    assign landing_head[q] = landing_record[landing_read];

    landing_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(arrival_valid[q] && 32'(landing_count) == LINK_CREDITS && !landing_pop[q]))
      else $error("record_export: landing queue %0d overflow", q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= landing_pop;
    end
  end

  // register read responses, never refused
  logic [15:0] response_address [READ_CREDITS];
  logic [63:0] response_data [READ_CREDITS];
  logic [11:0] response_tag [READ_CREDITS];
  localparam int RESPONSE_INDEX_W = $clog2(READ_CREDITS);

  logic [RESPONSE_INDEX_W:0]   response_count;
  logic [RESPONSE_INDEX_W-1:0] response_head;
  logic [RESPONSE_INDEX_W-1:0] response_tail;
  logic                        response_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= '0;
      response_head <= '0;
      response_tail <= '0;
    end else begin
      response_count <= response_count + (RESPONSE_INDEX_W + 1)'(reg_resp_valid) - (RESPONSE_INDEX_W + 1)'(response_pop);
      if (reg_resp_valid) begin
        response_tail <= 32'(response_tail) == READ_CREDITS - 1 ? '0 : response_tail + 1'b1;
      end
      if (response_pop) begin
        response_head <= 32'(response_head) == READ_CREDITS - 1 ? '0 : response_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_resp_valid) begin
      response_address[response_tail] <= reg_resp_address;
      response_data[response_tail] <= reg_resp_data;
      response_tag[response_tail] <= reg_resp_tag;
    end
  end

  // pick the next item: a response first, else the quadrants in turn
  logic                 response_ready;
  logic [QUADRANTS-1:0] landing_pick;
  logic [1:0]           last_quadrant;
  flow_record_t         next_record;

  assign response_ready = response_count != '0;
  assign out_push = out_space && (response_ready || landing_valid != '0);
  assign response_pop = out_push && response_ready;

  always_comb begin
    landing_pick = '0;
    for (int step = 1; step <= QUADRANTS; step++) begin
      if (landing_pick == '0 && landing_valid[(32'(last_quadrant) + step) % QUADRANTS]) begin
        landing_pick[(32'(last_quadrant) + step) % QUADRANTS] = 1'b1;
      end
    end
  end

  assign landing_pop = response_ready ? '0 : landing_pick & {QUADRANTS{out_push}};

  always_comb begin
    next_record = '0;
    if (response_ready) begin
      next_record.kind = REC_REG_READ;
      next_record.request_tag = response_tag[response_head];
      next_record.state = {48'b0, response_data[response_head], response_address[response_head]};
    end else begin
      for (int q = 0; q < QUADRANTS; q++) begin
        if (landing_pick[q]) begin
          next_record = landing_head[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_quadrant <= 2'(QUADRANTS - 1);
    end else begin
      for (int q = 0; q < QUADRANTS; q++) begin
        if (landing_pop[q]) begin
          last_quadrant <= 2'(q);
        end
      end
    end
  end

  // Output queue of two items. rec_tready has little of the cycle left after its input delay, so
  // it moves only the read pointer, the count and the valid flop. An item enters when the queue
  // had room at the start of the cycle, which still allows one item per cycle.
  flow_record_t out_record [2];
  logic [1:0]   out_is_read;
  logic         out_write;
  logic         out_read;
  logic [1:0]   out_count;
  logic         out_valid;
  logic         out_pop;

  assign out_space = out_count != 2'd2;
  assign out_pop = out_valid && rec_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_count <= '0;
      out_valid <= 1'b0;
      read_credit_return <= 1'b0;
    end else begin
      out_write <= out_write ^ out_push;
      out_read <= out_read ^ out_pop;
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
      out_valid <= out_count + 2'(out_push) - 2'(out_pop) != '0;
      read_credit_return <= out_pop && out_is_read[out_read];
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_record[out_write] <= next_record;
      out_is_read[out_write] <= next_record.kind == REC_FLOW_READ || next_record.kind == REC_REG_READ;
    end
  end

  // export format
  flow_record_t out_head;

  assign out_head = out_record[out_read];
  assign rec_tvalid = out_valid;
  assign rec_tdata = {100'b0, out_head.state, out_head.request_tag, out_head.flow, out_head.kind};

  response_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(reg_resp_valid && 32'(response_count) == READ_CREDITS && !response_pop))
    else $error("record_export: register read response without room");

endmodule
