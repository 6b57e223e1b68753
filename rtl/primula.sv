// Primula-MSU top level

// The 16-bank derivative defines PRIMULA_NUM_BANKS=16 in its design file.
`ifndef PRIMULA_NUM_BANKS
`define PRIMULA_NUM_BANKS 8
`endif

module primula
  import primula_pkg::*;
#(
  parameter int NUM_BANKS = `PRIMULA_NUM_BANKS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [DESC_W-1:0]     desc_data,

  output logic                  verdict_valid,
  output logic [VERDICT_W-1:0]  verdict_data,

  output logic                  pb_req_valid,
  input  logic                  pb_req_ready,
  output logic [63:0]           pb_req_data,

  input  logic                  pb_rd_tvalid,
  output logic                  pb_rd_tready,
  input  logic                  pb_rd_tlast,
  input  logic [BEAT_W-1:0]     pb_rd_tdata,
  input  logic [6:0]            pb_rd_tid,

  output logic                  mir_tvalid,
  input  logic                  mir_tready,
  output logic                  mir_tlast,
  output logic [BEAT_W-1:0]     mir_tdata,
  output logic [BEAT_W/8-1:0]   mir_tkeep,
  output logic [1:0]            mir_tdest,

  output logic                  rec_tvalid,
  input  logic                  rec_tready,
  output logic [RECORD_W-1:0]   rec_tdata
);

  localparam int QUADRANTS = NUM_BANKS / 4;

  if (NUM_BANKS != 8 && NUM_BANKS != 16) begin : g_bank_count_check
    $error("NUM_BANKS must be 8 or 16");
  end

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // Reset: the pin register, then two stages for each region. The pin register is repeated once
  // for each handshake output that it forces low, so that every output gate has its own flop next
  // to the port; the output budgets leave no time for a fan-out tree from one flop to four edges.
  localparam int GATED_PORTS   = 6;
  localparam int DESC_READY    = 0;
  localparam int VERDICT_VALID = 1;
  localparam int PB_REQ_VALID  = 2;
  localparam int PB_RD_TREADY  = 3;
  localparam int MIR_TVALID    = 4;
  localparam int REC_TVALID    = 5;

  logic                      rst_pin_n;
  logic [GATED_PORTS-1:0]    port_rst_n;
  logic [1:0]                west_reset;
  logic [1:0]                centre_reset;
  logic [1:0]                copy_reset;
  logic [NUM_BANKS-1:0][1:0] bank_reset;

  always_ff @(posedge clk) begin
    rst_pin_n    <= rst_n;
    port_rst_n   <= {GATED_PORTS{rst_n}};
    west_reset   <= {west_reset[0], rst_pin_n};
    centre_reset <= {centre_reset[0], rst_pin_n};
    copy_reset   <= {copy_reset[0], rst_pin_n};
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_reset[b] <= {bank_reset[b][0], rst_pin_n};
    end
  end

  logic west_rst_n;
  logic centre_rst_n;
  logic copy_rst_n;

  assign west_rst_n   = west_reset[1];
  assign centre_rst_n = centre_reset[1];
  assign copy_rst_n   = copy_reset[1];

  // intake and hash
  logic              init_done;
  logic              stop;
  logic              intake_valid;
  logic              intake_config;
  logic [DESC_W-1:0] intake_data;
  logic              intake_write;
  logic [15:0]       intake_vport_high;
  logic [15:0]       intake_vport_low;
  logic              accepted;
  logic              read_credit_return;

  desc_ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) u_desc_ingress (
    .clk              (clk),
    .rst_n            (west_rst_n),
    .rst_pin_n        (port_rst_n[DESC_READY]),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .init_done        (init_done),
    .stop             (stop),
    .read_credit_return(read_credit_return),
    .intake_valid     (intake_valid),
    .intake_config    (intake_config),
    .intake_data      (intake_data),
    .intake_write     (intake_write),
    .intake_vport_high(intake_vport_high),
    .intake_vport_low (intake_vport_low),
    .accepted         (accepted)
  );

  logic [255:0][4:0] vport_map;
  logic [63:0]       read_data;
  rule_t [RULES-1:0] rules;
  logic              rule_write;
  logic [4:0]        rule_index;
  logic [27:0]       rule_write_data;
  logic [63:0]       rule_read_data;

  logic              cand_valid;
  logic              cand_traffic;
  logic              cand_flow_read;
  logic              cand_flow_clear;
  logic              cand_reg_read;
  logic              cand_flow_index;
  logic [3:0]        cand_bank;
  logic [7:0]        cand_row;
  logic [15:0]       cand_key_tag;
  logic [4:0]        cand_rule_index;
  rule_t             cand_rule;
  logic [13:0]       cand_length;
  logic [31:0]       cand_address;
  logic [11:0]       cand_tag;
  logic [21:0]       cand_timestamp;
  logic [15:0]       cand_reg_address;
  logic [63:0]       cand_reg_data;
  logic              take;

  key_hash #(
    .NUM_BANKS(NUM_BANKS)
  ) u_key_hash (
    .clk              (clk),
    .rst_n            (centre_rst_n),
    .intake_valid     (intake_valid),
    .intake_config    (intake_config),
    .intake_data      (intake_data),
    .intake_vport_high(intake_vport_high),
    .intake_vport_low (intake_vport_low),
    .vport_map        (vport_map),
    .read_data        (read_data),
    .rules            (rules),
    .rule_write       (rule_write),
    .rule_index       (rule_index),
    .rule_write_data  (rule_write_data),
    .rule_read_data   (rule_read_data),
    .stop             (stop),
    .cand_valid       (cand_valid),
    .cand_traffic     (cand_traffic),
    .cand_flow_read   (cand_flow_read),
    .cand_flow_clear  (cand_flow_clear),
    .cand_reg_read    (cand_reg_read),
    .cand_flow_index  (cand_flow_index),
    .cand_bank        (cand_bank),
    .cand_row         (cand_row),
    .cand_key_tag     (cand_key_tag),
    .cand_rule_index  (cand_rule_index),
    .cand_rule        (cand_rule),
    .cand_length      (cand_length),
    .cand_address     (cand_address),
    .cand_tag         (cand_tag),
    .cand_timestamp   (cand_timestamp),
    .cand_reg_address (cand_reg_address),
    .cand_reg_data    (cand_reg_data),
    .take             (take)
  );

  // configuration and counters; the registers written here are 31 bits or less
  session_cfg_t [SESSIONS-1:0]    session_cfg;
  logic [SESSIONS-1:0]            session_written;
  logic [QUADRANTS-1:0][21:0]     quadrant_time_base;
  logic [QUADRANTS-1:0][20:0]     quadrant_aging_timeout;

  logic                           reg_read_valid;
  logic [15:0]                    reg_read_address;
  logic [63:0]                    reg_read_data;
  logic [11:0]                    reg_read_tag;
  logic                           reg_resp_valid;
  logic [15:0]                    reg_resp_address;
  logic [63:0]                    reg_resp_data;
  logic [11:0]                    reg_resp_tag;

  logic                           hold;
  logic [NUM_BANKS-1:0]           replacement;
  logic [NUM_BANKS-1:0]           record_drop;
  logic [NUM_BANKS-1:0]           eviction;
  logic                           copy_drop;
  logic                           sampled;
  logic                           stale_beat;
  logic                           sent_valid;

  config_regs #(
    .NUM_BANKS(NUM_BANKS)
  ) u_config_regs (
    .clk                   (clk),
    .rst_n                 (centre_rst_n),
    .intake_valid          (intake_valid),
    .intake_config         (intake_config),
    .intake_write          (intake_write),
    .intake_address        (intake_data[19:4]),
    .intake_write_data     (intake_data[50:20]),
    .intake_timestamp      (intake_data[191:170]),
    .read_data             (read_data),
    .vport_map             (vport_map),
    .rules                 (rules),
    .rule_write            (rule_write),
    .rule_index            (rule_index),
    .rule_write_data       (rule_write_data),
    .rule_read_data        (rule_read_data),
    .session_cfg           (session_cfg),
    .session_written       (session_written),
    .quadrant_time_base    (quadrant_time_base),
    .quadrant_aging_timeout(quadrant_aging_timeout),
    .reg_read_valid        (reg_read_valid),
    .reg_read_address      (reg_read_address),
    .reg_read_data         (reg_read_data),
    .reg_read_tag          (reg_read_tag),
    .reg_resp_valid        (reg_resp_valid),
    .reg_resp_address      (reg_resp_address),
    .reg_resp_data         (reg_resp_data),
    .reg_resp_tag          (reg_resp_tag),
    .accepted              (accepted),
    .hold                  (hold),
    .replacement           (replacement),
    .record_drop           (record_drop),
    .eviction              (eviction),
    .copy_drop             (copy_drop),
    .stale_beat            (stale_beat),
    .copy_sent             (sent_valid),
    .sampled               (sampled)
  );

  // dispatch
  bank_cmd_t [QUADRANTS-1:0] quadrant_cmd;
  logic                    line_valid;
  logic                    line_traffic;
  logic                    line_result;
  logic                    line_copy;
  logic [11:0]             line_tag;
  logic [11:0]             line_flow;
  logic [1:0]              line_session;
  logic [7:0]              line_copy_length;
  logic [31:0]             line_address;

  dispatch #(
    .NUM_BANKS(NUM_BANKS)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (centre_rst_n),
    .cand_valid        (cand_valid),
    .cand_traffic      (cand_traffic),
    .cand_flow_read    (cand_flow_read),
    .cand_flow_clear   (cand_flow_clear),
    .cand_reg_read     (cand_reg_read),
    .cand_flow_index   (cand_flow_index),
    .cand_bank         (cand_bank),
    .cand_row          (cand_row),
    .cand_key_tag      (cand_key_tag),
    .cand_rule_index   (cand_rule_index),
    .cand_rule         (cand_rule),
    .cand_length       (cand_length),
    .cand_address      (cand_address),
    .cand_tag          (cand_tag),
    .cand_timestamp    (cand_timestamp),
    .cand_reg_address  (cand_reg_address),
    .cand_reg_data     (cand_reg_data),
    .take              (take),
    .hold              (hold),
    .reg_read_valid    (reg_read_valid),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data),
    .reg_read_tag      (reg_read_tag),
    .quadrant_cmd      (quadrant_cmd),
    .line_valid        (line_valid),
    .line_traffic      (line_traffic),
    .line_result       (line_result),
    .line_copy         (line_copy),
    .line_tag          (line_tag),
    .line_flow         (line_flow),
    .line_session      (line_session),
    .line_copy_length  (line_copy_length),
    .line_address      (line_address)
  );

  // flow-state banks
  bank_result_t [NUM_BANKS-1:0] bank_result;
  flow_record_t [NUM_BANKS-1:0] bank_record;
  logic [NUM_BANKS-1:0]         bank_record_valid;
  logic [NUM_BANKS-1:0]         bank_record_ready;
  logic [NUM_BANKS-1:0]         bank_init_done;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    flow_bank #(
      .BANK(b)
    ) u_bank (
      .clk          (clk),
      .rst_n        (bank_reset[b][1]),
      .scan_en      (scan_en),
      .cmd          (quadrant_cmd[b / 4]),
      .time_base    (quadrant_time_base[b / 4]),
      .aging_timeout(quadrant_aging_timeout[b / 4]),
      .result       (bank_result[b]),
      .record       (bank_record[b]),
      .record_valid (bank_record_valid[b]),
      .record_ready (bank_record_ready[b]),
      .init_done    (bank_init_done[b]),
      .replacement  (replacement[b]),
      .record_drop  (record_drop[b]),
      .eviction     (eviction[b])
    );
  end

  assign init_done = &bank_init_done;

  // verdicts
  logic [SESSIONS-1:0] alloc_ok;
  logic [11:0]         next_copy_id;
  logic                alloc_valid;
  logic [1:0]          alloc_session;
  logic [31:0]         alloc_address;
  logic [7:0]          alloc_length;

  verdict_merge #(
    .NUM_BANKS(NUM_BANKS)
  ) u_verdict_merge (
    .clk             (clk),
    .rst_n           (centre_rst_n),
    .edge_rst_n      (west_rst_n),
    .rst_pin_n       (port_rst_n[VERDICT_VALID]),
    .bank_result     (bank_result),
    .line_valid      (line_valid),
    .line_traffic    (line_traffic),
    .line_result     (line_result),
    .line_copy       (line_copy),
    .line_tag        (line_tag),
    .line_flow       (line_flow),
    .line_session    (line_session),
    .line_copy_length(line_copy_length),
    .line_address    (line_address),
    .alloc_ok        (alloc_ok),
    .next_copy_id    (next_copy_id),
    .alloc_valid     (alloc_valid),
    .alloc_session   (alloc_session),
    .alloc_address   (alloc_address),
    .alloc_length    (alloc_length),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .copy_drop       (copy_drop),
    .sampled         (sampled)
  );

  // copy path
  logic                pb_req_valid_unit;
  logic                pb_rd_tready_unit;
  logic                mir_tvalid_unit;
  logic                mir_tlast_unit;
  logic                open_valid;
  logic [6:0]          open_unit;
  logic [6:0]          fill_unit;
  logic [1:0]          fill_session;
  logic [6:0]          sched_unit;
  logic [6:0]          sched_last_byte;
  logic [11:0]         sched_copy_id;
  logic [6:0]          sent_unit;
  logic [1:0]          sent_session;

  copy_alloc u_copy_alloc (
    .clk            (clk),
    .rst_n          (copy_rst_n),
    .session_cfg    (session_cfg),
    .alloc_ok       (alloc_ok),
    .next_copy_id   (next_copy_id),
    .alloc_valid    (alloc_valid),
    .alloc_session  (alloc_session),
    .alloc_address  (alloc_address),
    .alloc_length   (alloc_length),
    .pb_req_valid   (pb_req_valid_unit),
    .pb_req_ready   (pb_req_ready),
    .pb_req_data    (pb_req_data),
    .open_valid     (open_valid),
    .open_unit      (open_unit),
    .fill_unit      (fill_unit),
    .fill_session   (fill_session),
    .sched_unit     (sched_unit),
    .sched_last_byte(sched_last_byte),
    .sched_copy_id  (sched_copy_id),
    .release_valid  (sent_valid),
    .release_unit   (sent_unit),
    .release_session(sent_session)
  );

  logic                write_valid;
  logic                write_group;
  logic [6:0]          write_unit;
  logic [BEAT_W-1:0]   write_data;
  logic                complete_valid;
  logic [6:0]          complete_unit;
  logic [1:0]          complete_session;

  copy_fill u_copy_fill (
    .clk             (clk),
    .rst_n           (copy_rst_n),
    .scan_en         (scan_en),
    .pb_rd_tvalid    (pb_rd_tvalid),
    .pb_rd_tready    (pb_rd_tready_unit),
    .pb_rd_tlast     (pb_rd_tlast),
    .pb_rd_tdata     (pb_rd_tdata),
    .pb_rd_tid       (pb_rd_tid),
    .open_valid      (open_valid),
    .open_unit       (open_unit),
    .meta_unit       (fill_unit),
    .meta_session    (fill_session),
    .write_valid     (write_valid),
    .write_group     (write_group),
    .write_unit      (write_unit),
    .write_data      (write_data),
    .complete_valid  (complete_valid),
    .complete_unit   (complete_unit),
    .complete_session(complete_session),
    .stale_beat      (stale_beat)
  );

  logic                read_valid;
  logic                read_group;
  logic [6:0]          read_unit;
  logic                read_capture;
  logic [BEAT_W-1:0]   buffer_read_data;

  copy_buffer u_copy_buffer (
    .clk         (clk),
    .rst_n       (copy_rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_group (write_group),
    .write_unit  (write_unit),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_group  (read_group),
    .read_unit   (read_unit),
    .read_capture(read_capture),
    .read_data   (buffer_read_data)
  );

  logic                beat_valid;
  logic                beat_ready;
  logic [BEAT_W-1:0]   beat_data;
  logic [BEAT_W/8-1:0] beat_keep;
  logic                beat_last;
  logic [1:0]          beat_dest;
  logic [6:0]          beat_unit;

  copy_sched u_copy_sched (
    .clk             (clk),
    .rst_n           (copy_rst_n),
    .session_cfg     (session_cfg),
    .session_written (session_written),
    .complete_valid  (complete_valid),
    .complete_unit   (complete_unit),
    .complete_session(complete_session),
    .meta_unit       (sched_unit),
    .meta_last_byte  (sched_last_byte),
    .meta_copy_id    (sched_copy_id),
    .read_valid      (read_valid),
    .read_group      (read_group),
    .read_unit       (read_unit),
    .read_capture    (read_capture),
    .read_data       (buffer_read_data),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last),
    .beat_dest       (beat_dest),
    .beat_unit       (beat_unit)
  );

  mirror_egress u_mirror_egress (
    .clk         (clk),
    .rst_n       (copy_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_keep   (beat_keep),
    .beat_last   (beat_last),
    .beat_dest   (beat_dest),
    .beat_unit   (beat_unit),
    .mir_tvalid  (mir_tvalid_unit),
    .mir_tready  (mir_tready),
    .mir_tlast   (mir_tlast_unit),
    .mir_tdata   (mir_tdata),
    .mir_tkeep   (mir_tkeep),
    .mir_tdest   (mir_tdest),
    .sent_valid  (sent_valid),
    .sent_unit   (sent_unit),
    .sent_session(sent_session)
  );

  // records and read responses
  logic rec_tvalid_unit;

  record_export #(
    .NUM_BANKS(NUM_BANKS)
  ) u_record_export (
    .clk               (clk),
    .rst_n             (copy_rst_n),
    .bank_record       (bank_record),
    .bank_record_valid (bank_record_valid),
    .bank_record_ready (bank_record_ready),
    .reg_resp_valid    (reg_resp_valid),
    .reg_resp_address  (reg_resp_address),
    .reg_resp_data     (reg_resp_data),
    .reg_resp_tag      (reg_resp_tag),
    .rec_tvalid        (rec_tvalid_unit),
    .rec_tready        (rec_tready & port_rst_n[REC_TVALID]),
    .rec_tdata         (rec_tdata),
    .read_credit_return(read_credit_return)
  );

  // From the cycle after the pin register sees reset, no port completes a transfer, although the
  // units behind these ports leave their own reset stages two cycles later. rec_tready is masked
  // with the same flop above, so that no record counts as sent while rec_tvalid is held low.
  assign pb_req_valid = pb_req_valid_unit & port_rst_n[PB_REQ_VALID];
  assign pb_rd_tready = pb_rd_tready_unit & port_rst_n[PB_RD_TREADY];
  assign mir_tvalid   = mir_tvalid_unit & port_rst_n[MIR_TVALID];
  assign mir_tlast    = mir_tlast_unit & port_rst_n[MIR_TVALID];
  assign rec_tvalid   = rec_tvalid_unit & port_rst_n[REC_TVALID];

endmodule
