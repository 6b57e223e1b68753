// Return of the bank results and assembly of the verdict.
// Each quadrant ORs its banks' results into one station; at most one bank answers in a cycle because
// commands leave dispatch one per cycle at a fixed latency. The merge joins the result with the
// delay line from dispatch and starts the copy when a unit is free, without a register of its own:
// the verdict goes straight into the verdict station and then the output register at the west edge.
module verdict_merge
  import primula_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          edge_rst_n,
  input  logic                          rst_pin_n,

  input  bank_result_t [NUM_BANKS-1:0]  bank_result,

  input  logic                          line_valid,
  input  logic                          line_traffic,
  input  logic                          line_result,
  input  logic                          line_copy,
  input  logic [11:0]                   line_tag,
  input  logic [11:0]                   line_flow,
  input  logic [1:0]                    line_session,
  input  logic [7:0]                    line_copy_length,
  input  logic [31:0]                   line_address,

  input  logic [SESSIONS-1:0]           alloc_ok,
  input  logic [11:0]                   next_copy_id,
  output logic                          alloc_valid,
  output logic [1:0]                    alloc_session,
  output logic [31:0]                   alloc_address,
  output logic [7:0]                    alloc_length,

  output logic                          verdict_valid,
  output logic [VERDICT_W-1:0]          verdict_data,

  output logic                          copy_drop,
  output logic                          sampled
);

  localparam int QUADRANTS = NUM_BANKS / 4;

  // return stations
  logic [QUADRANTS-1:0] return_valid;
  logic [QUADRANTS-1:0] return_sample;

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quadrant
    logic quadrant_valid;
    logic quadrant_sample;

    always_comb begin
      quadrant_valid  = 1'b0;
      quadrant_sample = 1'b0;
      for (int b = 4 * q; b < 4 * q + 4; b++) begin
        quadrant_valid  = quadrant_valid | bank_result[b].valid;
        quadrant_sample = quadrant_sample | bank_result[b].sample;
      end
    end

    bus_station #(
      .WIDTH(1)
    ) u_return_station (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (quadrant_valid),
      .in_data  (quadrant_sample),
      .out_valid(return_valid[q]),
      .out_data (return_sample[q])
    );
  end

  // merge
  logic sample;
  logic start_copy;

  assign sample     = line_valid & line_traffic & |(return_valid & return_sample);
  assign start_copy = sample & line_copy & alloc_ok[line_session];

  assign alloc_valid   = start_copy;
  assign alloc_session = line_session;
  assign alloc_address = line_address;
  assign alloc_length  = line_copy_length;

  logic [VERDICT_W-1:0] merge_data;

  assign merge_data[39:28] = line_flow;
  assign merge_data[27:16] = start_copy ? next_copy_id : 12'd0;
  assign merge_data[15:14] = start_copy ? line_session : 2'd0;
  assign merge_data[13]    = start_copy;
  assign merge_data[12]    = sample;
  assign merge_data[11:0]  = line_tag;

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_drop <= 1'b0;
      sampled   <= 1'b0;
    end else begin
      copy_drop <= sample & line_copy & ~alloc_ok[line_session];
      sampled   <= sample;
      assert (rst_n !== 1'b1 || ((line_valid & line_result) == |return_valid))
        else $error("bank result out of step with the delay line");
    end
  end

  // verdict station and the output register at the west edge
  logic                 station_valid;
  logic [VERDICT_W-1:0] station_data;
  logic                 output_valid;

  bus_station #(
    .WIDTH(VERDICT_W)
  ) u_verdict_station (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (line_valid),
    .in_data  (merge_data),
    .out_valid(station_valid),
    .out_data (station_data)
  );

  always_ff @(posedge clk) begin
    if (!edge_rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= station_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_data <= station_data;
  end

  assign verdict_valid = output_valid & rst_pin_n;

endmodule
