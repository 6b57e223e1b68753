// Export stream of flow records and register read responses. Each quadrant of four banks has a
// round-robin arbiter that sends one record at a time over its own bus, through a station, to a
// landing register at the export end, and sends again when that register has been emptied. Register
// read responses have a queue of READ_CREDITS entries of their own and go out first.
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

  // output register and the pops it allows
  logic         out_valid;
  flow_record_t out_record;
  logic         out_load;

  assign out_load = !out_valid || rec_tready;

  // landing registers at the export end, one per quadrant bus
  logic         [QUADRANTS-1:0] landing_valid;
  flow_record_t [QUADRANTS-1:0] landing_record;
  logic         [QUADRANTS-1:0] landing_pop;
  logic         [QUADRANTS-1:0] credit_return;
  logic         [QUADRANTS-1:0] arrival_valid;
  flow_record_t [QUADRANTS-1:0] arrival_record;

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quadrant
    logic [3:0]   request;
    logic [3:0]   grant;
    logic [1:0]   last_grant;
    logic         credit;
    flow_record_t granted_record;

    // round robin, starting after the bank served last
    assign request = bank_record_valid[4*q +: 4] & {4{credit}};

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

    // one record on the bus until its landing register empties
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= 2'd3;
        credit <= 1'b1;
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (grant[i]) begin
            last_grant <= 2'(i);
          end
        end
        if (grant != '0) begin
          credit <= 1'b0;
        end else if (credit_return[q]) begin
          credit <= 1'b1;
        end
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
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= '0;
      credit_return <= '0;
    end else begin
      landing_valid <= (landing_valid & ~landing_pop) | arrival_valid;
      credit_return <= landing_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUADRANTS; q++) begin
      if (arrival_valid[q]) begin
        landing_record[q] <= arrival_record[q];
      end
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
  assign response_pop = out_load && response_ready;

  always_comb begin
    landing_pick = '0;
    for (int step = 1; step <= QUADRANTS; step++) begin
      if (landing_pick == '0 && landing_valid[(32'(last_quadrant) + step) % QUADRANTS]) begin
        landing_pick[(32'(last_quadrant) + step) % QUADRANTS] = 1'b1;
      end
    end
  end

  assign landing_pop = response_ready ? '0 : landing_pick & {QUADRANTS{out_load}};

  always_comb begin
    next_record = '0;
    if (response_ready) begin
      next_record.kind = REC_REG_READ;
      next_record.request_tag = response_tag[response_head];
      next_record.state = {48'b0, response_data[response_head], response_address[response_head]};
    end else begin
      for (int q = 0; q < QUADRANTS; q++) begin
        if (landing_pick[q]) begin
          next_record = landing_record[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last_quadrant <= 2'(QUADRANTS - 1);
      read_credit_return <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= response_ready || landing_valid != '0;
      end
      for (int q = 0; q < QUADRANTS; q++) begin
        if (landing_pop[q]) begin
          last_quadrant <= 2'(q);
        end
      end
      read_credit_return <= out_valid
                         && rec_tready
                         && (out_record.kind == REC_FLOW_READ || out_record.kind == REC_REG_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_record <= next_record;
    end
  end

  // export format
  assign rec_tvalid = out_valid;
  assign rec_tdata = {100'b0, out_record.state, out_record.request_tag, out_record.flow, out_record.kind};

  response_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(reg_resp_valid && 32'(response_count) == READ_CREDITS && !response_pop))
    else $error("record_export: register read response without room");

endmodule
