// Scan shift bench for the scan-inserted primula netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam int  CHECKED   = 256;
  localparam real PERIOD_NS = 10.0;

  logic         clk = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // outputs of the functional ports, left open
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

  // Shift mode holds scan_en high and every functional input low.
  primula dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .desc_data    (192'b0),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .pb_req_valid (pb_req_valid),
    .pb_req_ready (1'b0),
    .pb_req_data  (pb_req_data),
    .pb_rd_tvalid (1'b0),
    .pb_rd_tready (pb_rd_tready),
    .pb_rd_tlast  (1'b0),
    .pb_rd_tdata  (512'b0),
    .pb_rd_tid    (7'b0),
    .mir_tvalid   (mir_tvalid),
    .mir_tready   (1'b0),
    .mir_tlast    (mir_tlast),
    .mir_tdata    (mir_tdata),
    .mir_tkeep    (mir_tkeep),
    .mir_tdest    (mir_tdest),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (1'b0),
    .rec_tdata    (rec_tdata)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int   length [CHAINS];
  bit   sent [CHAINS][$];
  int   errors [CHAINS];
  int   checked [CHAINS];
  int   longest = 0;
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) || length[c] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", c);
      if (length[c] > longest) longest = length[c];
      lfsr[c] = 32'h1 + 32'h9e3779b9 * c;
      errors[c] = 0;
      checked[c] = 0;
    end
  end

  // Inputs change and outputs are read at the falling edge, half a period from either side
  // of the shift. A bit that enters on edge k leaves the last of L flops after edge k+L-1,
  // inverted once in each flop.
  int edges = 0;

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (edges >= length[c]) begin
        logic expected;
        expected = sent[c][edges - length[c]] ^ length[c][0];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          errors[c]++;
          if (errors[c] <= 3)
            $display("chain %0d: scan_out %b after edge %0d, expected %b", c, scan_out[c], edges, expected);
        end
      end
      lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
      scan_in[c] = lfsr[c][0];
      sent[c].push_back(lfsr[c][0]);
    end

    if (edges == longest + CHECKED) begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("chain %2d: %5d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
        if (errors[c] != 0 || checked[c] < CHECKED) begin
          $display("SCAN FAIL chain %0d", c);
          failed++;
        end
      end
      if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end
  end

endmodule
