// Four-state reset check of the primula RTL with idle inputs
`timescale 1ns/1ps

module reset_check_tb;

  localparam real PERIOD_NS    = 0.7407;
  localparam int  RESET_CYCLES = 4;
  localparam int  FIRST_EDGE   = 2;
  localparam int  LAST_EDGE    = 800;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_ready;
  logic         verdict_valid;
  logic [39:0]  verdict_data;
  logic         pb_req_valid;
  logic [63:0]  pb_req_data;
  logic         pb_rd_tready;
  logic         mir_tvalid;
  logic         mir_tlast;
  logic [511:0] mir_tdata;
  logic [63:0]  mir_tkeep;
  logic [1:0]   mir_tdest;
  logic         rec_tvalid;
  logic [255:0] rec_tdata;
  logic [15:0]  scan_out;

  // Idle neighbours: nothing offered, every sink ready.
  primula dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (16'b0),
    .scan_out     (scan_out),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .desc_data    (192'b0),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .pb_req_valid (pb_req_valid),
    .pb_req_ready (1'b1),
    .pb_req_data  (pb_req_data),
    .pb_rd_tvalid (1'b0),
    .pb_rd_tready (pb_rd_tready),
    .pb_rd_tlast  (1'b0),
    .pb_rd_tdata  (512'b0),
    .pb_rd_tid    (7'b0),
    .mir_tvalid   (mir_tvalid),
    .mir_tready   (1'b1),
    .mir_tlast    (mir_tlast),
    .mir_tdata    (mir_tdata),
    .mir_tkeep    (mir_tkeep),
    .mir_tdest    (mir_tdest),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (1'b1),
    .rec_tdata    (rec_tdata)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // rst_n is low for exactly RESET_CYCLES rising edges, then high.
  int edges = 0;
  int unknown = 0;
  int unknown_count [string];
  int first_unknown [string];

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    rst_n <= (edges < RESET_CYCLES) ? 1'b0 : 1'b1;
    if (edges >= FIRST_EDGE) begin
      check("desc_ready", desc_ready);
      check("verdict_valid", verdict_valid);
      check("pb_req_valid", pb_req_valid);
      check("pb_rd_tready", pb_rd_tready);
      check("mir_tvalid", mir_tvalid);
      check("mir_tlast", mir_tlast);
      check("rec_tvalid", rec_tvalid);
      for (int chain = 0; chain < 16; chain++) check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
    if (edges == LAST_EDGE) begin
      foreach (unknown_count[name])
        $display("unknown %s in %0d cycles, first after edge %0d", name, unknown_count[name], first_unknown[name]);
      if (unknown != 0) $fatal(1, "RESET FAIL: %0d unknown control outputs", unknown);
      $display("RESET PASS: control outputs known from edge %0d to %0d, reset low for %0d edges", FIRST_EDGE, LAST_EDGE, RESET_CYCLES);
      $finish;
    end
  end

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = edges;
      end
      unknown_count[name]++;
    end
  endfunction

endmodule
