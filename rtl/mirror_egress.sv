// Mirror stream output register with a skid register, so that mir_tready drives only register data inputs
module mirror_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_keep,
  input  logic         beat_last,
  input  logic [1:0]   beat_dest,
  input  logic [6:0]   beat_unit,

  output logic         mir_tvalid,
  input  logic         mir_tready,
  output logic         mir_tlast,
  output logic [511:0] mir_tdata,
  output logic [63:0]  mir_tkeep,
  output logic [1:0]   mir_tdest,

  output logic         sent_valid,
  output logic [6:0]   sent_unit,
  output logic [1:0]   sent_session
);

  logic         skid_valid;
  logic         skid_last;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic [1:0]   skid_dest;
  logic [6:0]   skid_unit;
  logic [6:0]   output_unit;

  logic         output_free;
  logic         output_load;
  logic         skid_load;
  logic         output_clock_enable;
  logic         skid_clock_enable;
  logic         output_clk;
  logic         skid_clk;

  assign beat_ready  = !skid_valid;
  assign output_free = !mir_tvalid || mir_tready;
  assign output_load = output_free && (skid_valid || beat_valid);
  assign skid_load   = !output_free && beat_valid && !skid_valid;

  // The gate enables leave out mir_tready, because a gate's clock arrives early and the port can't
  // reach it in time. The output register holds through its data input instead, and the skid
  // register may load a beat that goes straight out, which is harmless while skid_valid stays low.
  assign output_clock_enable = skid_valid || beat_valid;
  assign skid_clock_enable   = beat_valid && !skid_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mir_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        mir_tvalid <= skid_valid || beat_valid;
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // output register, from the skid register first; tlast and tdest are reset so that no control
  // output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mir_tlast <= 1'b0;
      mir_tdest <= 2'd0;
    end else if (output_load) begin
      mir_tlast <= skid_valid ? skid_last : beat_last;
      mir_tdest <= skid_valid ? skid_dest : beat_dest;
    end
  end

  clock_gate u_clock_gate_output (
    .clk        (clk),
    .enable     (output_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      if (skid_valid) begin
        mir_tdata   <= skid_data;
        mir_tkeep   <= skid_keep;
        output_unit <= skid_unit;
      end else begin
        mir_tdata   <= beat_data;
        mir_tkeep   <= beat_keep;
        output_unit <= beat_unit;
      end
    end
  end

  // skid register
  clock_gate u_clock_gate_skid (
    .clk        (clk),
    .enable     (skid_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= beat_last;
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_dest <= beat_dest;
    skid_unit <= beat_unit;
  end

  // packet sent: its unit is released and counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= mir_tvalid && mir_tready && mir_tlast;
    end
  end

  always_ff @(posedge clk) begin
    sent_unit    <= output_unit;
    sent_session <= mir_tdest;
  end

endmodule
