// Self-checking top-level testbench of primula; runs are chosen with +test=NAME
`timescale 1ns/1ps

module primula_tb;

  // command opcodes and stream modes, as written by model/make_cases.py
  localparam int OP_END        = 0;
  localparam int OP_DESC       = 1;
  localparam int OP_CFG        = 2;
  localparam int OP_WAIT       = 3;
  localparam int OP_IDLE       = 4;
  localparam int OP_RESET      = 5;
  localparam int OP_MIR        = 6;
  localparam int OP_REC        = 7;
  localparam int OP_PB_REQ     = 8;
  localparam int OP_PB_DATA    = 9;
  localparam int OP_TIME       = 10;
  localparam int OP_MARK       = 11;
  localparam int OP_STALE      = 12;
  localparam int OP_LATENCY    = 13;
  localparam int OP_PHASE      = 14;
  localparam int OP_STALE_WAIT = 15;
  localparam int OP_BANKS      = 16;
  localparam int OP_LOOSE      = 17;
  localparam int OP_LOOSE_SUM  = 18;
  localparam int OP_RATE       = 19;
  localparam int OP_BURST      = 20;
  localparam int OP_LOAD_ROW   = 21;
  localparam int OP_WATCH      = 22;
  localparam int OP_WATCH_SUM  = 23;
  localparam int OP_CREDIT_STALLS = 24;

  localparam int MODE_READY       = 0;
  localparam int MODE_STOPPED     = 1;
  localparam int MODE_RANDOM      = 2;
  localparam int MODE_STOPPED_FOR = 3;

  localparam int SELECT_EXACT        = 0;
  localparam int SELECT_COPY_DROPS   = 1;
  localparam int SELECT_STALE_BEATS  = 2;
  localparam int SELECT_RECORD_DROPS = 3;
  localparam int SELECT_EVICTIONS    = 4;
  localparam int SELECT_COPIES_SENT  = 5;
  localparam int SELECT_ANY          = 6;
  localparam int SELECT_NONZERO      = 7;
  localparam int SELECT_AT_LEAST     = 8;
  localparam int SELECT_HOLDS_BEFORE = 9;
  localparam int SELECT_HOLDS_AFTER  = 10;

  // figures of the interface specification
  localparam int VERDICT_LATENCY = 12;
  localparam int LATENCY_BOUND   = 14;
  localparam int SWEEP_MIN       = 256;
  localparam int SWEEP_MAX       = 600;
  localparam int EGRESS_BEATS    = 10;
  localparam int WB_ENTRIES      = 6;
  localparam int WB_ENTER_DELAY  = 3;
  localparam int READ_CREDITS    = 2;

  // The header of a copy can leave 8 cycles after its tlast beat, as built, and a settings write
  // reaches the scheduler well within 40 cycles. The mirror-rate check allows for both.
  localparam int PICK_LATENCY    = 8;
  localparam int SETTINGS_DELAY  = 40;

  // limits of the bench itself
  localparam int COMMANDS     = 32768;
  localparam int KEYS         = 4096;
  localparam int RECORDS      = 8192;
  localparam int WAIT_LIMIT   = 20000;
  localparam int RUN_LIMIT    = 120000;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [191:0] desc_data = '0;
  logic         verdict_valid;
  logic [39:0]  verdict_data;
  logic         pb_req_valid;
  logic         pb_req_ready = 1'b0;
  logic [63:0]  pb_req_data;
  logic         pb_rd_tvalid = 1'b0;
  logic         pb_rd_tready;
  logic         pb_rd_tlast = 1'b0;
  logic [511:0] pb_rd_tdata = '0;
  logic [6:0]   pb_rd_tid = '0;
  logic         mir_tvalid;
  logic         mir_tready = 1'b0;
  logic         mir_tlast;
  logic [511:0] mir_tdata;
  logic [63:0]  mir_tkeep;
  logic [1:0]   mir_tdest;
  logic         rec_tvalid;
  logic         rec_tready = 1'b0;
  logic [255:0] rec_tdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  primula dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .pb_req_valid (pb_req_valid),
    .pb_req_ready (pb_req_ready),
    .pb_req_data  (pb_req_data),
    .pb_rd_tvalid (pb_rd_tvalid),
    .pb_rd_tready (pb_rd_tready),
    .pb_rd_tlast  (pb_rd_tlast),
    .pb_rd_tdata  (pb_rd_tdata),
    .pb_rd_tid    (pb_rd_tid),
    .mir_tvalid   (mir_tvalid),
    .mir_tready   (mir_tready),
    .mir_tlast    (mir_tlast),
    .mir_tdata    (mir_tdata),
    .mir_tkeep    (mir_tkeep),
    .mir_tdest    (mir_tdest),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tdata    (rec_tdata)
  );

  // run selection and clock
  string test_name;
  string case_folder;
  real   period_ns;
  int    errors = 0;
  bit    loaded = 1'b0;

  logic [159:0] command_mem [0:COMMANDS-1];
  logic [123:0] key_mem [0:KEYS-1];
  logic [279:0] record_mem [0:RECORDS-1];

  initial begin
    int handle;
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    for (int i = 0; i < COMMANDS; i++) command_mem[i] = '0;
    for (int i = 0; i < RECORDS; i++) record_mem[i] = '1;
    foreach (key_mem[i]) key_mem[i] = '0;
    handle = $fopen({case_folder, "/", test_name, ".cmd"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "no case files for run %s under %s", test_name, case_folder);
    end
    $fclose(handle);
    $readmemh({case_folder, "/", test_name, ".cmd"}, command_mem);
    $readmemh({case_folder, "/", test_name, ".keys"}, key_mem);
    $readmemh({case_folder, "/", test_name, ".rec"}, record_mem);
    $display("run %s, clock period %0.4f ns", test_name, period_ns);
    loaded = 1'b1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // random numbers, one stream per process so that runs repeat
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // packet-buffer contents, a known function of the byte address
  function automatic logic [7:0] buffer_byte(input logic [31:0] address);
    logic [31:0] mix;
    mix = address ^ (address >> 7) ^ (address >> 15) ^ (address >> 23);
    return mix[7:0] ^ (address[10:3] & 8'h5A);
  endfunction

  function automatic logic [511:0] buffer_beat(input logic [31:0] address, input int beat);
    logic [511:0] data;
    for (int i = 0; i < 64; i++) data[8*i +: 8] = buffer_byte(address + 32'(64 * beat + i));
    return data;
  endfunction

  function automatic string counter_name(input logic [15:0] address);
    case (address)
      16'h0400: return "accepted";
      16'h0401: return "hold_cycles";
      16'h0402: return "replacements";
      16'h0403: return "copy_drops";
      16'h0404: return "stale_beats";
      16'h0405: return "record_drops";
      16'h0406: return "evictions";
      16'h0407: return "copies_sent";
      16'h0408: return "sampled";
      default:  return $sformatf("register_%04x", address);
    endcase
  endfunction

  // cycle count and reset state, seen alike by every process at an edge
  longint cycle = 0;
  int     low_count = 0;
  int     epoch = 0;
  wire [31:0] low_here = rst_n ? 32'd0 : 32'(low_count + 1);
  bit         started = 1'b0;
  wire        blanked = (low_here >= 2) || !started;
  wire        epoch_end = (low_here == 2);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    low_count <= rst_n ? 0 : low_count + 1;
    if (epoch_end) epoch <= epoch + 1;
    if (epoch_end) started <= 1'b1;
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, RUN_LIMIT));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // accepted descriptors that still owe a verdict
  typedef struct packed {
    logic [11:0] tag;
    logic [11:0] flow;
    logic        sample;
    logic        copied;
    logic        strict;
    logic        exact;
    logic        config_packet;
    logic        probe;
    logic        bank_command;
    logic        supersedes;
    logic        read;
    logic [11:0] place;
    logic [1:0]  session;
    logic [7:0]  copy_length;
    logic [31:0] address;
    logic [63:0] accept_cycle;
  } owed_t;

  owed_t owed[$];

  // copies by copy_id: verdict, request, completion and mirror packet
  bit          verdict_seen [0:4095];
  logic [1:0]  verdict_session [0:4095];
  logic [31:0] verdict_address [0:4095];
  logic [7:0]  verdict_length [0:4095];
  bit          request_seen [0:4095];
  logic [31:0] request_address [0:4095];
  logic [7:0]  request_length [0:4095];
  logic [6:0]  request_unit [0:4095];
  bit          completed [0:4095];
  longint      complete_cycle [0:4095];
  longint      complete_order [0:4095];
  bit          packet_started [0:4095];
  bit          packet_done [0:4095];
  logic [1:0]  mir_session [0:4095];
  bit          unit_waiting [0:127];
  int          open_copies = 0;
  int          verdict_copies = 0;
  int          request_count = 0;
  longint      completions = 0;
  int          pending [4][$];

  // session settings as written through configuration packets
  int          session_interval [4];
  int          session_depth [4];
  longint      session_written [4];
  int          session_packets [4];

  // counts that registers are checked against
  int copy_drops = 0;
  int stale_beats = 0;
  int copies_sent = 0;
  int evictions = 0;
  int verdicts_checked = 0;
  int records_checked = 0;
  int max_latency = 0;
  int late_verdicts = 0;
  int judged_verdicts = 0;
  int held_verdicts = 0;
  int judged_latency = 0;
  int bank_latency [16];
  int bank_samples [16];

  // flows whose aging records are summed rather than matched one by one
  bit          loose_flow [0:4095];
  logic [21:0] loose_time_high = '0;
  logic [20:0] aging_timeout_now = '0;
  longint      loose_packets [0:4095];
  longint      loose_bytes [0:4095];

  // flows whose records of every kind but reads are added up, to check the totals they carry
  bit          watched_flow [0:4095];
  longint      watched_packets [0:4095];
  longint      watched_bytes [0:4095];
  int          watched_records [0:4095];

  // rows loaded into the macro models, which must take them within a few cycles
  longint      load_cycle = -1;

  // rate-limited sessions: cycles with a backlog of complete units, and packets in that time
  bit          rate_window = 1'b0;
  longint      backlog_cycles [4];
  int          rate_packets [4];

  // mirror burst: complete copies waiting when the stream becomes ready
  bit     burst_armed = 1'b0;
  longint burst_first = -1;
  int     burst_beats = 0;
  int     burst_expected = 0;
  int     burst_target = 0;

  // workload window
  bit     window_open = 1'b0;
  longint window_first = -1;
  longint window_last = -1;
  int     window_accepted = 0;
  int     window_beats = 0;

  task automatic copy_settle(input int id);
    if (verdict_seen[id] && request_seen[id] && packet_done[id]) begin
      verdict_seen[id] = 1'b0;
      request_seen[id] = 1'b0;
      packet_done[id] = 1'b0;
      packet_started[id] = 1'b0;
      completed[id] = 1'b0;
      open_copies--;
    end
  endtask

  task automatic copy_compare(input int id);
    if (verdict_seen[id] && request_seen[id]) begin
      if (request_address[id] != verdict_address[id] || request_length[id] != verdict_length[id])
        fail($sformatf("copy %0d: request address %08x length %0d, expected address %08x length %0d",
                       id, request_address[id], request_length[id], verdict_address[id], verdict_length[id]));
    end
  endtask

  task automatic make_pending(input int id);
    if (verdict_seen[id] && completed[id] && !packet_started[id]) pending[verdict_session[id]].push_back(id);
  endtask

  task automatic clear_copies();
    for (int i = 0; i < 4096; i++) begin
      verdict_seen[i] = 1'b0;
      request_seen[i] = 1'b0;
      completed[i] = 1'b0;
      packet_started[i] = 1'b0;
      packet_done[i] = 1'b0;
    end
    for (int i = 0; i < 128; i++) unit_waiting[i] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      pending[s].delete();
      session_interval[s] = 0;
      session_depth[s] = 1;
      session_written[s] = 0;
      session_packets[s] = 0;
    end
    open_copies = 0;
    verdict_copies = 0;
    request_count = 0;
    copy_drops = 0;
    stale_beats = 0;
    copies_sent = 0;
    evictions = 0;
  endtask

  initial begin
    clear_copies();
    for (int f = 0; f < 4096; f++) begin
      loose_flow[f] = 1'b0;
      loose_packets[f] = 0;
      loose_bytes[f] = 0;
      watched_flow[f] = 1'b0;
    end
    for (int b = 0; b < 16; b++) begin
      bank_latency[b] = -1;
      bank_samples[b] = 0;
    end
  end

  // stream modes, set by commands and applied by each sink
  int mir_mode = MODE_READY;
  int mir_value = 0;
  int rec_mode = MODE_READY;
  int rec_value = 0;
  int req_mode = MODE_READY;
  int req_value = 0;
  int data_delay = 2;
  bit data_gaps = 1'b0;
  bit keep_stale = 1'b0;

  function automatic bit stream_ready(input int mode, input int value, input logic [31:0] draw);
    case (mode)
      MODE_READY:   return 1'b1;
      MODE_STOPPED: return 1'b0;
      MODE_RANDOM:  return (draw % 100) < value;
      default:      return value == 0;
    endcase
  endfunction

  // packet-buffer read jobs
  typedef struct packed {
    logic [6:0]  unit;
    logic [31:0] address;
    logic [11:0] copy_id;
    logic [1:0]  beats;
    logic [1:0]  sent;
    logic        stale;
    logic [63:0] ready_cycle;
  } job_t;

  job_t jobs[$];
  job_t current_job;
  bit   presenting = 1'b0;
  int   stale_injected = 0;
  bit   stale_every_unit = 1'b0;

  function automatic bit quiet();
    return owed.size() == 0 && open_copies == 0 && jobs.size() == 0 && !presenting
           && request_count == verdict_copies && rec_mode != MODE_STOPPED
           && !(rec_mode == MODE_STOPPED_FOR && rec_value > 0);
  endfunction

  function automatic bit settled();
    return owed.size() == 0 && jobs.size() == 0 && !presenting && request_count == verdict_copies;
  endfunction

  // -------------------------------------------------------------------------------------------
  // dispatch's write-buffer count, as the specification gives it
  //
  // Every accepted descriptor reaches the head register a fixed number of cycles after its
  // acceptance and leaves it in order, at most one per cycle. Its bank is held there when
  // e + (commands in flight) + 1 > WB_ENTRIES. The model counts time from acceptance, which
  // shifts every head cycle by the same amount and changes no decision. A descriptor that leaves
  // the model's head later than it arrived was delayed by a bank hold, its own or one ahead of it.

  owed_t       head_queue[$];
  int          entered [16];
  logic [WB_ENTER_DELAY-1:0] in_flight [16];
  bit          last_command = 1'b0;
  logic [11:0] last_place = '0;
  bit          head_issued [0:4095];
  bit          head_late [0:4095];
  int          head_delay [0:4095];
  int          model_hold_cycles = 0;

  // read credits: reads accepted against responses that have left on the rec port
  int          reads_out = 0;
  longint      credit_stalls = 0;
  longint      credit_stalls_seen = 0;

  task automatic clear_head_model();
    head_queue.delete();
    for (int b = 0; b < 16; b++) begin
      entered[b] = 0;
      in_flight[b] = '0;
    end
    last_command = 1'b0;
  endtask

  // one cycle of the head register, after this edge's acceptance has joined the queue
  task automatic step_head_model();
    bit    issued;
    owed_t head;
    int    bank;
    bit    supersede;
    issued = 1'b0;
    head = '0;
    bank = 0;
    if (head_queue.size() > 0 && head_queue[0].accept_cycle <= 64'(cycle)) begin
      head = head_queue[0];
      bank = int'(head.place[11:8]);
      if (head.bank_command && entered[bank] + $countones(in_flight[bank]) + 1 > WB_ENTRIES) begin
        model_hold_cycles++;
      end else begin
        void'(head_queue.pop_front());
        issued = 1'b1;
        head_issued[head.tag] = 1'b1;
        head_late[head.tag] = head.accept_cycle < 64'(cycle);
        head_delay[head.tag] = int'(64'(cycle) - head.accept_cycle);
      end
    end
    // An update or clear right behind a command of its row in the same bank takes over that
    // command's write, so the older command's bit leaves the shift register.
    supersede = issued && head.supersedes && last_command && last_place == head.place;
    for (int b = 0; b < 16; b++) begin
      bit command;
      bit leaving;
      command = issued && head.bank_command && bank == b;
      leaving = in_flight[b][WB_ENTER_DELAY-1];
      in_flight[b] = {in_flight[b][WB_ENTER_DELAY-2:0], command};
      if (command && supersede) in_flight[b][1] = 1'b0;
      if (command) entered[b] += int'(leaving);
      else if (entered[b] > 0) entered[b] += int'(leaving) - 1;
      else entered[b] = int'(leaving);
    end
    last_command = issued && head.bank_command;
    last_place = head.place;
  endtask

  // -------------------------------------------------------------------------------------------
  // descriptor source and command sequencer

  typedef enum int {S_FETCH, S_GAP, S_SEND, S_WAIT, S_IDLE, S_RESET, S_STALE, S_STALE_SEND,
                    S_STALE_WAIT, S_BURST, S_END, S_DONE} source_state_t;

  source_state_t source_state = S_FETCH;
  int           pc = 0;
  int           count = 0;
  int           waited = 0;
  int           idle_extra = 0;
  int           sequence_number = 0;
  logic [21:0]  timestamp = '0;
  logic [21:0]  timestamp_step = '0;
  logic [31:0]  source_random = 32'h2545F491;
  logic [191:0] next_data;
  owed_t        next_owed;
  bit           junk_during_reset = 1'b0;
  int           case_banks = 16;

  task automatic present();
    desc_valid <= 1'b1;
    desc_data <= next_data;
    source_state = S_SEND;
  endtask

  task automatic build_descriptor(input logic [159:0] word);
    logic [123:0] entry;
    logic [31:0]  address;
    logic [13:0]  length;
    logic [5:0]   flags;
    address = 32'(sequence_number) * 32'h9E3779B1 + 32'h3C000000;
    next_owed = '0;
    next_owed.tag = 12'(sequence_number);
    next_owed.address = address;
    if (word[7:0] == OP_DESC) begin
      entry = key_mem[word[19:8]];
      length = word[33:20];
      flags = word[39:34];
      next_data = {timestamp, 12'(sequence_number), address, length, entry[111:0]};
      next_owed.flow = entry[123:112];
      next_owed.sample = flags[0];
      next_owed.copied = flags[1];
      next_owed.strict = flags[2];
      next_owed.exact = flags[3];
      next_owed.session = flags[5:4];
      next_owed.copy_length = word[47:40];
      next_owed.bank_command = 1'b1;
      next_owed.supersedes = 1'b1;
      next_owed.place = entry[123:112];
      timestamp = timestamp + timestamp_step;
    end else begin
      next_data = {timestamp, 12'(sequence_number), address, 14'd0, 8'hFF, 20'd0, word[147:64]};
      next_owed.flow = word[19:8];
      next_owed.config_packet = 1'b1;
      next_owed.exact = word[40];
      next_owed.bank_command = (word[67:64] == 4'd3 || word[67:64] == 4'd4) && 32'(word[79:76]) < case_banks;
      next_owed.supersedes = next_owed.bank_command && word[67:64] == 4'd4;
      next_owed.read = word[67:64] == 4'd2 || (word[67:64] == 4'd3 && 32'(word[79:76]) < case_banks);
      next_owed.place = word[79:68];
    end
    sequence_number++;
  endtask

  // interprets commands until one takes time
  task automatic fetch();
    logic [159:0] word;
    logic [31:0]  arg1;
    logic [31:0]  arg2;
    bit           done;
    done = 1'b0;
    while (!done) begin
      word = command_mem[pc];
      arg1 = word[39:8];
      arg2 = word[71:40];
      pc++;
      case (int'(word[7:0]))
        OP_DESC, OP_CFG: begin
          build_descriptor(word);
          if (word[63:48] == 0) begin
            present();
          end else begin
            count = int'(word[63:48]);
            source_state = S_GAP;
          end
          done = 1'b1;
        end
        OP_BANKS: begin
          case_banks = int'(arg1);
          build_descriptor({word[159:20], 12'(arg2), 8'(OP_DESC)});
          next_owed.probe = 1'b1;
          present();
          done = 1'b1;
        end
        OP_WAIT: begin
          count = int'(arg1);
          source_state = S_WAIT;
          done = (count > 0);
        end
        OP_IDLE: begin
          idle_extra = int'(arg1);
          count = 0;
          waited = 0;
          source_state = S_IDLE;
          done = 1'b1;
        end
        OP_RESET: begin
          rst_n <= 1'b0;
          count = int'(arg1);
          junk_during_reset = arg2[0];
          if (junk_during_reset) begin
            desc_valid <= 1'b1;
            desc_data <= {64'hDEAD_0000_0000_0000, 128'h1};
          end
          source_state = S_RESET;
          done = 1'b1;
        end
        OP_MIR: begin
          mir_mode = int'(arg1);
          mir_value = int'(arg2);
        end
        OP_REC: begin
          rec_mode = int'(arg1);
          rec_value = int'(arg2);
        end
        OP_PB_REQ: begin
          req_mode = int'(arg1);
          req_value = int'(arg2);
        end
        OP_PB_DATA: begin
          data_delay = int'(arg1);
          data_gaps = arg2[0];
          keep_stale = arg2[1];
        end
        OP_TIME: begin
          timestamp = arg1[21:0];
          timestamp_step = arg2[21:0];
        end
        OP_MARK: begin
          if (arg1 == 1) begin
            window_open = 1'b1;
            window_first = -1;
            window_accepted = 0;
            window_beats = 0;
          end else begin
            report_window();
          end
        end
        OP_STALE: begin
          stale_injected = int'(arg1);
          stale_every_unit = arg2[0];
          waited = 0;
          source_state = S_STALE;
          done = 1'b1;
        end
        OP_STALE_WAIT: begin
          waited = 0;
          source_state = S_STALE_WAIT;
          done = 1'b1;
        end
        OP_BURST: begin
          waited = 0;
          source_state = S_BURST;
          done = 1'b1;
        end
        OP_LATENCY: require_banks(int'(arg1));
        OP_LOOSE: begin
          loose_flow[arg1[11:0]] = 1'b1;
          loose_time_high = timestamp;
          loose_packets[arg1[11:0]] = 0;
          loose_bytes[arg1[11:0]] = 0;
        end
        OP_LOOSE_SUM: begin
          if (loose_packets[arg1[11:0]] != longint'(arg2) || loose_bytes[arg1[11:0]] != longint'(word[111:72]))
            fail($sformatf("flow %03x: aging records carry %0d packets and %0d bytes, expected %0d and %0d",
                           arg1[11:0], loose_packets[arg1[11:0]], loose_bytes[arg1[11:0]], arg2, word[111:72]));
          else
            $display("[%0d] flow %03x: aging records carry all %0d packets", cycle, arg1[11:0], arg2);
          loose_flow[arg1[11:0]] = 1'b0;
        end
        OP_LOAD_ROW: begin
          // arg1 holds the flow index and the half (bit 12), the word bits [135:72]
          fakeram_backdoor::word[arg1[11:8]][arg1[12]][arg1[7:0]] = word[135:72];
          fakeram_backdoor::load[arg1[11:8]][arg1[12]][arg1[7:0]] = 1'b1;
          fakeram_backdoor::pending[arg1[11:8]][arg1[12]] = 1'b1;
          load_cycle = cycle;
        end
        OP_WATCH: begin
          watched_flow[arg1[11:0]] = 1'b1;
          watched_packets[arg1[11:0]] = 0;
          watched_bytes[arg1[11:0]] = 0;
          watched_records[arg1[11:0]] = 0;
        end
        OP_WATCH_SUM: begin
          if (watched_packets[arg1[11:0]] != longint'(arg2) || watched_bytes[arg1[11:0]] != longint'(word[111:72]))
            fail($sformatf("flow %03x: its %0d records carry %0d packets and %0d bytes in all, expected %0d and %0d",
                           arg1[11:0], watched_records[arg1[11:0]], watched_packets[arg1[11:0]], watched_bytes[arg1[11:0]],
                           arg2, word[111:72]));
          else
            $display("[%0d] flow %03x: its %0d records carry all %0d packets and %0d bytes", cycle, arg1[11:0],
                     watched_records[arg1[11:0]], arg2, word[111:72]);
          watched_flow[arg1[11:0]] = 1'b0;
        end
        OP_RATE: begin
          if (arg1 == 0) begin
            rate_window = 1'b1;
            for (int s = 0; s < 4; s++) begin
              backlog_cycles[s] = 0;
              rate_packets[s] = 0;
            end
          end else begin
            rate_window = 1'b0;
            check_rates();
          end
        end
        OP_PHASE: $display("[%0d] phase %0d", cycle, arg1);
        OP_CREDIT_STALLS: begin
          if (arg1 > 0)
            $display("[%0d] desc_valid held %0d cycles with every read credit out", cycle, credit_stalls - credit_stalls_seen);
          if (credit_stalls - credit_stalls_seen < longint'(arg1))
            fail($sformatf("desc_valid waited %0d cycles with every read credit out, expected at least %0d",
                           credit_stalls - credit_stalls_seen, arg1));
          credit_stalls_seen = credit_stalls;
        end
        default: begin
          waited = 0;
          count = 0;
          idle_extra = 50;
          source_state = S_END;
          done = 1'b1;
        end
      endcase
    end
  endtask

  // A session that always had complete units waiting must have sent one packet per interval.
  task automatic check_rates();
    for (int s = 0; s < 4; s++) begin
      if (session_interval[s] > 0) begin
        longint least;
        least = backlog_cycles[s] / session_interval[s] - 2;
        $display("session %0d: %0d packets in %0d cycles with a backlog, interval %0d", s, rate_packets[s],
                 backlog_cycles[s], session_interval[s]);
        if (backlog_cycles[s] < 10 * session_interval[s])
          fail($sformatf("session %0d had a backlog for only %0d cycles, too few to judge its rate", s, backlog_cycles[s]));
        if (rate_packets[s] < least)
          fail($sformatf("session %0d sent %0d packets in %0d cycles with a backlog, expected at least %0d at interval %0d",
                         s, rate_packets[s], backlog_cycles[s], least, session_interval[s]));
      end
    end
  endtask

  task automatic report_window();
    real span;
    window_open = 1'b0;
    span = real'(window_last - window_first + 1);
    if (window_first < 0 || span <= 0) begin
      fail("workload window saw no descriptors");
    end else begin
      $display("workload: %0d descriptors accepted in %0d cycles, %0d mirror beats",
               window_accepted, window_last - window_first + 1, window_beats);
      $display("FIGURE descriptor_rate %0.4f", real'(window_accepted) / span);
      $display("FIGURE mirror_beat_rate %0.4f", real'(window_beats) / span);
    end
  endtask

  task automatic require_banks(input int banks);
    for (int b = 0; b < banks; b++)
      if (bank_samples[b] == 0) fail($sformatf("no verdict without a bank hold was measured for bank %0d", b));
  endtask

  task automatic report_latency();
    int measured;
    measured = 0;
    for (int b = 0; b < 16; b++) begin
      if (bank_samples[b] > 0) begin
        $display("bank %2d: verdict latency %0d cycles (%0d descriptors)", b, bank_latency[b], bank_samples[b]);
        measured++;
      end
    end
    $display("verdicts judged against the bound %0d, excused by a bank hold %0d, model hold cycles %0d",
             judged_verdicts, held_verdicts, model_hold_cycles);
    if (judged_verdicts == 0) fail("no verdict was judged against the latency bound");
    $display("FIGURE verdict_latency_cycles %0d", judged_latency);
    $display("FIGURE latency_banks %0d", measured);
  endtask

  task automatic waiting_too_long(input string what);
    if (++waited > WAIT_LIMIT) begin
      fail($sformatf("%s not reached after %0d cycles: %0d verdicts owed, %0d copies open, %0d read jobs, %0d requests for %0d copied verdicts",
                     what, WAIT_LIMIT, owed.size(), open_copies, jobs.size() + int'(presenting), request_count, verdict_copies));
      foreach (jobs[i])
        $display("read job: unit %0d copy %0d beats %0d sent %0d stale %0d ready at %0d", jobs[i].unit, jobs[i].copy_id,
                 jobs[i].beats, jobs[i].sent, jobs[i].stale, jobs[i].ready_cycle);
      if (presenting) $display("read job on the bus: unit %0d copy %0d beat %0d", current_job.unit, current_job.copy_id, current_job.sent);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(posedge clk) begin : source
    if (loaded) begin
      if (!blanked && rst_n && reads_out >= READ_CREDITS) begin
        if (desc_ready) fail($sformatf("desc_ready high while all %0d read credits are out", READ_CREDITS));
        if (desc_valid) credit_stalls++;
      end

      // a transfer at this edge
      if (desc_valid && desc_ready && rst_n && source_state == S_SEND) begin
        next_owed.accept_cycle = 64'(cycle);
        owed.push_back(next_owed);
        head_issued[next_owed.tag] = 1'b0;
        head_late[next_owed.tag] = 1'b0;
        head_queue.push_back(next_owed);
        if (next_owed.read) begin
          if (reads_out >= READ_CREDITS)
            fail($sformatf("read tag %03x accepted while all %0d read credits were out", next_owed.tag, READ_CREDITS));
          reads_out++;
        end
        if (next_owed.config_packet) begin
          logic [83:0] request;
          request = next_data[83:0];
          if (request[3:0] == 4'd1 && request[19:4] == 16'h0300) aging_timeout_now = request[40:20];
          if (request[3:0] == 4'd1 && request[19:4] >= 16'h0200 && request[19:4] <= 16'h0203) begin
            session_interval[request[5:4]] = int'(request[35:20]);
            session_depth[request[5:4]] = request[43:36] == 0 ? 1 : int'(request[43:36]);
            session_written[request[5:4]] = cycle;
            session_packets[request[5:4]] = 0;
          end
        end else begin
          if (next_data[191:170] > loose_time_high) loose_time_high = next_data[191:170];
        end
        if (!next_owed.config_packet && window_open) begin
          if (window_first < 0) window_first = cycle;
          window_last = cycle;
          window_accepted++;
        end
        desc_valid <= 1'b0;
        source_state = S_FETCH;
      end
      if (epoch_end) clear_head_model();
      else step_head_model();

      // A credit comes back some cycles after its response leaves, so a count taken from the
      // ports can only be lower than the design's own. desc_ready must be low whenever it is full.
      if (epoch_end) begin
        reads_out = 0;
      end else if (!blanked) begin
        if (rec_tvalid && rec_tready && (rec_tdata[3:0] == 4'd3 || rec_tdata[3:0] == 4'd4)) begin
          if (reads_out == 0) fail($sformatf("read response %03x with no read outstanding", rec_tdata[27:16]));
          else reads_out--;
        end
      end

      case (source_state)
        S_FETCH: fetch();
        S_GAP: begin
          if (--count <= 0) present();
        end
        S_WAIT: begin
          if (--count <= 0) fetch();
        end
        S_IDLE: begin
          waiting_too_long("quiet state before the next step");
          if (quiet()) count++;
          else count = 0;
          if (count > idle_extra) begin
            check_records_due(pc - 1);
            fetch();
          end
        end
        S_RESET: begin
          if (--count <= 0) begin
            rst_n <= 1'b1;
            if (junk_during_reset) desc_valid <= 1'b0;
            junk_during_reset = 1'b0;
            fetch();
          end
        end
        S_STALE: begin
          waiting_too_long("quiet copy path before stale beats");
          if (rst_n && settled() && pb_rd_tready) begin
            for (int i = 0; i < stale_injected; i++) begin
              job_t job;
              source_random = xorshift(source_random);
              job = '0;
              job.unit = stale_every_unit ? 7'(i) : source_random[6:0];
              job.address = source_random;
              job.beats = (stale_every_unit ? i >= 128 : source_random[12]) ? 2'd2 : 2'd1;
              job.stale = 1'b1;
              job.ready_cycle = 64'(cycle + i);
              jobs.push_back(job);
            end
            waited = 0;
            source_state = S_STALE_SEND;
          end
        end
        S_STALE_SEND, S_STALE_WAIT: begin
          waiting_too_long("end of stale beats");
          if (jobs.size() == 0 && !presenting) fetch();
        end
        S_BURST: begin
          waiting_too_long("complete copies before the mirror burst");
          if (settled()) begin
            int waiting;
            burst_armed = 1'b1;
            burst_first = -1;
            burst_beats = 0;
            burst_expected = 0;
            burst_target = copies_sent + open_copies;
            waiting = 0;
            for (int s = 0; s < 4; s++) begin
              for (int i = 0; i < pending[s].size(); i++) burst_expected += request_length[pending[s][i]] > 64 ? 3 : 2;
              waiting += pending[s].size();
            end
            $display("[%0d] mirror burst: %0d complete copies, %0d beats", cycle, waiting, burst_expected);
            if (waiting == 0 || waiting != open_copies)
              fail($sformatf("mirror burst: %0d complete copies wait, of %0d open", waiting, open_copies));
            mir_mode = MODE_READY;
            fetch();
          end
        end
        S_END: begin
          waiting_too_long("quiet state at the end of the run");
          if (quiet()) count++;
          else count = 0;
          if (count > idle_extra) begin
            finish_run();
            source_state = S_DONE;
          end
        end
        default: ;
      endcase
    end
  end

  // A loaded row is taken at the macro's next clock edge. A flag still set later means that no
  // macro model found its bank and half in its own name.
  always @(posedge clk) begin : row_loads
    if (load_cycle >= 0 && cycle > load_cycle + 4) begin
      for (int b = 0; b < 16; b++)
        for (int h = 0; h < 2; h++)
          if (fakeram_backdoor::pending[b][h]) fail($sformatf("no macro model of bank %0d took the row loaded for u_ram_%s", b, h ? "hi" : "lo"));
      load_cycle = -1;
    end
  end

  // -------------------------------------------------------------------------------------------
  // reset and handshake rules

  bit     sweeping = 1'b0;
  bit     running = 1'b0;
  longint sweep_cycles = 0;

  always @(posedge clk) begin : reset_rules
    if (low_here >= 2) begin
      if (desc_ready)    fail("desc_ready high while in reset");
      if (verdict_valid) fail("verdict_valid high while in reset");
      if (pb_req_valid)  fail("pb_req_valid high while in reset");
      if (pb_rd_tready)  fail("pb_rd_tready high while in reset");
      if (mir_tvalid)    fail("mir_tvalid high while in reset");
      if (rec_tvalid)    fail("rec_tvalid high while in reset");
      sweeping = 1'b1;
      running = 1'b0;
      sweep_cycles = 0;
    end else if (rst_n && sweeping) begin
      sweep_cycles++;
      if (desc_ready) begin
        sweeping = 1'b0;
        running = 1'b1;
        $display("[%0d] init sweep ended %0d cycles after reset", cycle, sweep_cycles);
        if (sweep_cycles < SWEEP_MIN) fail($sformatf("desc_ready rose %0d cycles after reset, before the sweep of 256 rows", sweep_cycles));
        if (!pb_rd_tready) fail("pb_rd_tready low after the init sweep");
      end else if (sweep_cycles > SWEEP_MAX) begin
        fail($sformatf("desc_ready still low %0d cycles after reset", sweep_cycles));
        sweeping = 1'b0;
      end
    end else if (rst_n && running) begin
      if (!pb_rd_tready) fail("pb_rd_tready low outside reset and the init sweep");
    end
  end

  // valid/ready streams keep valid and data while ready is low
  logic         req_held = 1'b0;
  logic [63:0]  req_last;
  logic         mir_held = 1'b0;
  logic [579:0] mir_last;
  logic         rec_held = 1'b0;
  logic [255:0] rec_last;

  always @(posedge clk) begin : stream_rules
    if (rst_n && low_count == 0) begin
      if (req_held && (!pb_req_valid || pb_req_data != req_last))
        fail("pb_req_valid or pb_req_data changed while pb_req_ready was low");
      if (mir_held && (!mir_tvalid || {mir_tdata, mir_tkeep, mir_tlast, mir_tdest} != mir_last))
        fail("a mirror beat changed or was withdrawn while mir_tready was low");
      if (rec_held && (!rec_tvalid || rec_tdata != rec_last))
        fail("rec_tdata changed or rec_tvalid fell while rec_tready was low");
    end
    req_held <= rst_n && pb_req_valid && !pb_req_ready;
    req_last <= pb_req_data;
    mir_held <= rst_n && mir_tvalid && !mir_tready;
    mir_last <= {mir_tdata, mir_tkeep, mir_tlast, mir_tdest};
    rec_held <= rst_n && rec_tvalid && !rec_tready;
    rec_last <= rec_tdata;
  end

  // -------------------------------------------------------------------------------------------
  // verdicts

  always @(posedge clk) begin : verdicts
    if (epoch_end) begin
      if (owed.size() > 0) $display("[%0d] reset: %0d owed verdicts are lost", cycle, owed.size());
      owed.delete();
      clear_copies();
    end else if (!blanked && verdict_valid) begin
      if (owed.size() == 0) begin
        fail($sformatf("verdict %010x with no descriptor owed", verdict_data));
      end else begin
        owed_t expected;
        int    latency;
        logic  copied;
        expected = owed.pop_front();
        latency = int'(64'(cycle) - expected.accept_cycle);
        copied = verdict_data[13];
        verdicts_checked++;
        if (expected.probe) begin
          // the probe's CRC has bit 3 set, which is bank bit 3 only with 16 banks
          if ((verdict_data[39] ? 16 : 8) != case_banks) begin
            fail($sformatf("the case files are for %0d banks, but the design answers as %0d banks; run python3 model/make_cases.py --banks %0d",
                           case_banks, verdict_data[39] ? 16 : 8, verdict_data[39] ? 16 : 8));
            $display("BENCH FAIL");
            $finish;
          end
          $display("[%0d] design has %0d banks", cycle, case_banks);
        end else if (verdict_data[11:0] != expected.tag)
          fail($sformatf("verdict tag %03x, expected %03x (verdicts out of order or lost)", verdict_data[11:0], expected.tag));
        else begin
          if (verdict_data[39:28] != expected.flow)
            fail($sformatf("verdict tag %03x: flow %03x, expected %03x", expected.tag, verdict_data[39:28], expected.flow));
          if (verdict_data[12] != expected.sample)
            fail($sformatf("verdict tag %03x flow %03x: sample %0d, expected %0d", expected.tag, expected.flow, verdict_data[12], expected.sample));
          if (copied && (!verdict_data[12] || expected.copy_length == 0 || expected.config_packet))
            fail($sformatf("verdict tag %03x: copied without a sample of non-zero length", expected.tag));
          if (expected.strict && copied != expected.copied)
            fail($sformatf("verdict tag %03x flow %03x: copied %0d, expected %0d", expected.tag, expected.flow, copied, expected.copied));
          if (copied) begin
            int id;
            id = int'(verdict_data[27:16]);
            if (verdict_data[15:14] != expected.session)
              fail($sformatf("verdict tag %03x: session %0d, expected %0d", expected.tag, verdict_data[15:14], expected.session));
            if (id != verdict_copies % 4096)
              fail($sformatf("verdict tag %03x: copy_id %0d, expected %0d", expected.tag, id, verdict_copies % 4096));
            verdict_copies++;
            if (!request_seen[id]) open_copies++;
            verdict_seen[id] = 1'b1;
            verdict_session[id] = expected.session;
            verdict_address[id] = expected.address;
            verdict_length[id] = expected.copy_length;
            copy_compare(id);
            make_pending(id);
            if (packet_started[id] && mir_session[id] != expected.session)
              fail($sformatf("copy %0d went to session %0d, verdict says %0d", id, mir_session[id], expected.session));
            copy_settle(id);
          end else begin
            if (verdict_data[27:14] != 0)
              fail($sformatf("verdict tag %03x: session or copy_id set without a copy", expected.tag));
            if (verdict_data[12] && expected.copy_length != 0) copy_drops++;
          end
        end
        if (latency < VERDICT_LATENCY)
          fail($sformatf("verdict tag %03x after %0d cycles, before the fixed latency of %0d", expected.tag, latency, VERDICT_LATENCY));
        if (expected.exact) begin
          if (latency != VERDICT_LATENCY)
            fail($sformatf("uncontended verdict tag %03x bank %0d after %0d cycles, expected %0d",
                           expected.tag, expected.flow[11:8], latency, VERDICT_LATENCY));
        end
        // Every verdict that no bank hold of the write-buffer model delayed is held to the bound.
        if (head_issued[expected.tag] && !head_late[expected.tag]) begin
          judged_verdicts++;
          if (latency > LATENCY_BOUND)
            fail($sformatf("verdict tag %03x %s after %0d cycles with no bank hold ahead of it, over the bound of %0d",
                           expected.tag, expected.bank_command ? $sformatf("bank %0d", expected.place[11:8]) : "(configuration)",
                           latency, LATENCY_BOUND));
          if (latency > judged_latency) judged_latency = latency;
          if (expected.bank_command) begin
            if (latency > bank_latency[expected.place[11:8]]) bank_latency[expected.place[11:8]] = latency;
            bank_samples[expected.place[11:8]]++;
          end
        end else begin
          // a held verdict is late by the model's held cycles and no more
          held_verdicts++;
          if (head_issued[expected.tag] && latency > LATENCY_BOUND + head_delay[expected.tag])
            fail($sformatf("verdict tag %03x after %0d cycles, over the bound of %0d and the %0d cycles of bank hold ahead of it",
                           expected.tag, latency, LATENCY_BOUND, head_delay[expected.tag]));
        end
        if (latency > max_latency) max_latency = latency;
        if (latency > VERDICT_LATENCY) late_verdicts++;
      end
    end
  end

  // -------------------------------------------------------------------------------------------
  // packet buffer: requests and read data

  logic [31:0] request_random = 32'h1B873593;
  logic [31:0] data_random = 32'h85EBCA6B;
  int          quick_answers = 0;

  // Requests and read data share one process, so that a request taken at an edge can be answered
  // in the next cycle. The buffer does so whenever nothing else is waiting for it or on its bus,
  // which is the case where no other unit is open.
  always @(posedge clk) begin : packet_buffer
    bit quick;
    quick = 1'b0;

    // request
    if (epoch_end) begin
      if (!keep_stale) jobs.delete();
    end else if (!blanked && pb_req_valid && pb_req_ready) begin
      int   id;
      job_t job;
      id = int'(pb_req_data[58:47]);
      if (pb_req_data[63:59] != 0) fail($sformatf("request %016x: bits [63:59] are not zero", pb_req_data));
      if (id != request_count % 4096)
        fail($sformatf("request for copy_id %0d, expected %0d (requests out of copy order)", id, request_count % 4096));
      if (pb_req_data[39:32] == 0 || pb_req_data[39:32] > 128)
        fail($sformatf("request for copy_id %0d has length %0d", id, pb_req_data[39:32]));
      if (unit_waiting[pb_req_data[46:40]])
        fail($sformatf("request for copy_id %0d names unit %0d, which still waits for data", id, pb_req_data[46:40]));
      request_count++;
      if (!verdict_seen[id]) open_copies++;
      request_seen[id] = 1'b1;
      request_address[id] = pb_req_data[31:0];
      request_length[id] = pb_req_data[39:32];
      request_unit[id] = pb_req_data[46:40];
      unit_waiting[pb_req_data[46:40]] = 1'b1;
      copy_compare(id);
      request_random = xorshift(request_random);
      quick = jobs.size() == 0 && !presenting;
      job = '0;
      job.unit = pb_req_data[46:40];
      job.address = pb_req_data[31:0];
      job.copy_id = 12'(id);
      job.beats = pb_req_data[39:32] > 64 ? 2'd2 : 2'd1;
      if (quick)
        job.ready_cycle = 64'(cycle);
      else
        job.ready_cycle = 64'(cycle + 1 + (data_delay > 0 ? request_random % (data_delay + 1) : 0));
      jobs.push_back(job);
    end
    request_random = xorshift(request_random);
    pb_req_ready <= stream_ready(req_mode, req_value, request_random);
    if (req_mode == MODE_STOPPED_FOR && req_value > 0) req_value--;

    // read data
    if (epoch_end) begin
      if (presenting && keep_stale) jobs.push_front(current_job);
      presenting = 1'b0;
      pb_rd_tvalid <= 1'b0;
      if (keep_stale) begin
        foreach (jobs[i]) begin
          jobs[i].stale = 1'b1;
          jobs[i].ready_cycle = 0;
        end
        if (jobs.size() > 0) $display("[%0d] reset: %0d read jobs will come back as stale beats", cycle, jobs.size());
      end
    end else if (!blanked) begin
      if (presenting && pb_rd_tvalid && pb_rd_tready) begin
        current_job.sent++;
        if (current_job.stale) stale_beats++;
        if (current_job.sent == current_job.beats) begin
          if (!current_job.stale) begin
            int id;
            id = int'(current_job.copy_id);
            completed[id] = 1'b1;
            complete_cycle[id] = cycle;
            complete_order[id] = ++completions;
            unit_waiting[current_job.unit] = 1'b0;
            make_pending(id);
          end
        end else begin
          current_job.ready_cycle = 64'(cycle + 1);
          jobs.push_back(current_job);
        end
        presenting = 1'b0;
      end
      if (!presenting && rst_n) begin
        int ready [$];
        ready.delete();
        data_random = xorshift(data_random);
        foreach (jobs[i]) if (jobs[i].ready_cycle <= 64'(cycle)) ready.push_back(i);
        if (ready.size() > 0 && (quick || !(data_gaps && data_random[3:0] < 4))) begin
          int pick;
          pick = ready[data_random[31:8] % ready.size()];
          current_job = jobs[pick];
          jobs.delete(pick);
          presenting = 1'b1;
          if (quick) quick_answers++;
          pb_rd_tvalid <= 1'b1;
          pb_rd_tdata <= buffer_beat(current_job.address, int'(current_job.sent));
          pb_rd_tid <= current_job.unit;
          pb_rd_tlast <= (current_job.sent + 1 == current_job.beats);
        end else begin
          pb_rd_tvalid <= 1'b0;
        end
      end
    end else begin
      pb_rd_tvalid <= 1'b0;
      presenting = 1'b0;
    end
  end

  // -------------------------------------------------------------------------------------------
  // mirror stream

  logic [31:0] mir_random = 32'hC2B2AE35;
  bit          in_packet = 1'b0;
  int          packet_id = 0;
  int          packet_beat = 0;
  int          last_session = -1;
  longint      last_order [4];
  longint      beat_cycle [16];
  longint      beats_moved = 0;
  longint      last_header [4] = '{0, 0, 0, 0};

  // The session whose complete copy the scheduler must be sending now, or -1. A unit counts once it
  // has been complete for PICK_LATENCY cycles. A token is certain for an unlimited session, and for
  // a limited one only when a whole interval has passed since its last header.
  function automatic int session_waiting();
    for (int s = 0; s < 4; s++) begin
      bit unit_ready;
      bit token_ready;
      unit_ready = 1'b0;
      for (int i = 0; i < pending[s].size(); i++) if (complete_cycle[pending[s][i]] + PICK_LATENCY <= cycle) unit_ready = 1'b1;
      if (session_interval[s] == 0)
        token_ready = cycle >= session_written[s] + SETTINGS_DELAY;
      else
        token_ready = cycle >= (last_header[s] > session_written[s] + SETTINGS_DELAY ? last_header[s] : session_written[s] + SETTINGS_DELAY)
                               + session_interval[s] + PICK_LATENCY;
      if (unit_ready && token_ready) return s;
    end
    return -1;
  endfunction

  task automatic report_burst();
    longint span;
    span = cycle - burst_first + 1;
    burst_armed = 1'b0;
    $display("[%0d] mirror burst: %0d beats in %0d cycles from the first cycle with mir_tready high", cycle,
             burst_beats, span);
    $display("FIGURE mirror_burst_rate %0.4f", real'(burst_beats) / real'(span));
    if (burst_beats != burst_expected)
      fail($sformatf("mirror burst: %0d beats sent, expected %0d", burst_beats, burst_expected));
  endtask

  always @(posedge clk) begin : mirror
    // one beat per cycle while a complete copy can be sent
    if (!blanked && !epoch_end && mir_tready && !mir_tvalid) begin
      int waiting;
      waiting = session_waiting();
      if (in_packet)
        fail($sformatf("mir_tvalid low with mir_tready high in the middle of the packet of copy %0d", packet_id));
      else if (waiting >= 0)
        fail($sformatf("mir_tvalid low with mir_tready high while session %0d has a complete copy and a token", waiting));
    end
    if (burst_armed && burst_first < 0 && !blanked && mir_tready) burst_first = cycle;

    if (epoch_end) begin
      if (in_packet) $display("[%0d] reset: mirror packet of copy %0d cut short", cycle, packet_id);
      in_packet = 1'b0;
      last_session = -1;
      beats_moved = 0;
      burst_armed = 1'b0;
      for (int s = 0; s < 4; s++) last_order[s] = 0;
    end else if (!blanked && mir_tvalid && mir_tready) begin
      if (burst_armed && burst_first >= 0) burst_beats++;
      if (window_open) window_beats++;
      if (rate_window && !in_packet) rate_packets[mir_tdest]++;
      beat_cycle[beats_moved % 16] = cycle;
      beats_moved++;
      if (!in_packet) begin
        int id;
        int session;
        id = int'(mir_tdata[11:0]);
        session = int'(mir_tdest);
        if (mir_tkeep != '1) fail($sformatf("header of copy %0d: tkeep %016x, expected all ones", id, mir_tkeep));
        if (mir_tlast) fail($sformatf("header of copy %0d has tlast", id));
        if (mir_tdata[511:22] != 0) fail($sformatf("header of copy %0d: bits [511:22] are not zero", id));
        if (mir_tdata[13:12] != mir_tdest) fail($sformatf("header of copy %0d: session field %0d, tdest %0d", id, mir_tdata[13:12], mir_tdest));
        if (!request_seen[id] || packet_started[id]) begin
          fail($sformatf("mirror packet for copy %0d, which has no open request", id));
        end else begin
          if (!completed[id]) fail($sformatf("mirror packet for copy %0d before its read data completed", id));
          if (mir_tdata[21:14] != request_length[id])
            fail($sformatf("header of copy %0d: length %0d, requested %0d", id, mir_tdata[21:14], request_length[id]));
          if (verdict_seen[id] && verdict_session[id] != mir_tdest)
            fail($sformatf("copy %0d went to session %0d, verdict says %0d", id, mir_tdest, verdict_session[id]));
          if (completed[id] && complete_order[id] < last_order[session])
            fail($sformatf("session %0d sent copy %0d out of completion order", session, id));
          if (completed[id]) last_order[session] = complete_order[id];
          // Round robin, for sessions without a rate limit. The egress may hold a few beats, so a
          // packet can have been chosen up to EGRESS_BEATS beats before its header moved.
          if (last_session >= 0 && beats_moved > EGRESS_BEATS) begin
            longint decided;
            decided = beat_cycle[(beats_moved - 1 - EGRESS_BEATS) % 16];
            for (int step = 1; step < 4; step++) begin
              int other;
              other = (last_session + step) % 4;
              if (other == session) break;
              // a settings write reaches the scheduler some cycles after its packet is accepted
              if (session_interval[other] == 0 && decided > session_written[other] + SETTINGS_DELAY) begin
                foreach (pending[other][i]) begin
                  if (complete_cycle[pending[other][i]] + 4 <= decided) begin
                    fail($sformatf("round robin: session %0d served after %0d while session %0d had copy %0d ready",
                                   session, last_session, other, pending[other][i]));
                    break;
                  end
                end
              end
            end
          end
          // token bucket
          session_packets[session]++;
          if (session_interval[session] > 0) begin
            longint allowed;
            allowed = session_depth[session] + (cycle - session_written[session] + 20) / session_interval[session] + 1;
            if (session_packets[session] > allowed)
              fail($sformatf("session %0d sent %0d packets in %0d cycles with interval %0d and depth %0d",
                             session, session_packets[session], cycle - session_written[session],
                             session_interval[session], session_depth[session]));
          end
          foreach (pending[session][i]) begin
            if (pending[session][i] == id) begin
              pending[session].delete(i);
              break;
            end
          end
          packet_started[id] = 1'b1;
          mir_session[id] = mir_tdest;
          last_header[session] = cycle;
        end
        in_packet = 1'b1;
        packet_id = id;
        packet_beat = 0;
        last_session = session;
      end else begin
        int id;
        int length;
        int beats;
        logic [63:0] keep;
        id = packet_id;
        length = int'(request_length[id]);
        beats = length > 64 ? 2 : 1;
        if (mir_tdest != mir_session[id]) fail($sformatf("copy %0d: tdest changed within the packet", id));
        for (int i = 0; i < 64; i++) keep[i] = (64 * packet_beat + i) < length;
        if (mir_tkeep != keep)
          fail($sformatf("copy %0d beat %0d: tkeep %016x, expected %016x", id, packet_beat, mir_tkeep, keep));
        for (int i = 0; i < 64; i++) begin
          if (keep[i] && mir_tdata[8*i +: 8] != buffer_byte(request_address[id] + 32'(64 * packet_beat + i))) begin
            fail($sformatf("copy %0d beat %0d byte %0d: %02x, expected %02x", id, packet_beat, i,
                           mir_tdata[8*i +: 8], buffer_byte(request_address[id] + 32'(64 * packet_beat + i))));
            break;
          end
        end
        if (mir_tlast != (packet_beat == beats - 1))
          fail($sformatf("copy %0d beat %0d: tlast %0d, packet has %0d data beats", id, packet_beat, mir_tlast, beats));
        packet_beat++;
        if (mir_tlast) begin
          in_packet = 1'b0;
          packet_done[id] = 1'b1;
          copies_sent++;
          copy_settle(id);
          if (burst_armed && copies_sent == burst_target) report_burst();
        end
      end
    end
    // Picked units stay in pending until their header leaves, so a backlog counts from four.
    if (rate_window)
      for (int s = 0; s < 4; s++) if (pending[s].size() >= 4) backlog_cycles[s]++;
    mir_random = xorshift(mir_random);
    mir_tready <= stream_ready(mir_mode, mir_value, mir_random);
    if (mir_mode == MODE_STOPPED_FOR && mir_value > 0) mir_value--;
  end

  // -------------------------------------------------------------------------------------------
  // export stream: flow records and read responses

  logic [31:0] rec_random = 32'h27D4EB2F;
  bit          record_used [0:RECORDS-1];
  int          record_epoch [0:RECORDS-1];
  int          record_count = 0;

  initial begin
    int e;
    wait (loaded);
    e = 0;
    for (int i = 0; i < RECORDS; i++) begin
      record_used[i] = 1'b0;
      record_epoch[i] = e;
      if (record_mem[i] === '1) begin
        record_epoch[i] = -1;
      end else if (record_mem[i][262]) begin
        e++;
        record_epoch[i] = -1;
      end else begin
        record_count++;
      end
    end
  end

  function automatic int missing_droppable(input int position);
    int missing;
    missing = 0;
    for (int i = 0; i < RECORDS; i++)
      if (record_epoch[i] == epoch && !record_used[i] && record_mem[i][260] && int'(record_mem[i][279:264]) <= position)
        missing++;
    return missing;
  endfunction

  task automatic check_records_due(input int position);
    for (int i = 0; i < RECORDS; i++) begin
      if (record_epoch[i] == epoch && !record_used[i] && !record_mem[i][260] && int'(record_mem[i][279:264]) <= position) begin
        fail($sformatf("missing record: type %0d flow %03x request tag %03x (%064x)", record_mem[i][3:0],
                       record_mem[i][15:4], record_mem[i][27:16], record_mem[i][255:0]));
        record_used[i] = 1'b1;
      end
    end
  endtask

  logic [63:0] holds_before = '0;

  task automatic judge_register(input int index, input logic [255:0] record);
    logic [63:0] value;
    logic [63:0] expected;
    int          select;
    value = record[107:44];
    expected = record_mem[index][107:44];
    select = int'(record_mem[index][259:256]);
    if (record_mem[index][261]) $display("FIGURE %s %0d", counter_name(record[43:28]), value);
    else if (record[43:28] >= 16'h0400 && record[43:28] <= 16'h0408)
      $display("[%0d] %s = %0d", cycle, counter_name(record[43:28]), value);
    case (select)
      SELECT_COPY_DROPS:   expected = 64'(copy_drops);
      SELECT_STALE_BEATS:  expected = 64'(stale_beats);
      SELECT_RECORD_DROPS: expected = 64'(missing_droppable(int'(record_mem[index][279:264])));
      SELECT_EVICTIONS:    expected = 64'(evictions);
      SELECT_COPIES_SENT:  expected = 64'(copies_sent);
      default: ;
    endcase
    case (select)
      SELECT_ANY: ;
      SELECT_HOLDS_BEFORE: holds_before = value;
      SELECT_HOLDS_AFTER: $display("FIGURE descriptor_holds %0d", value - holds_before);
      SELECT_NONZERO:
        if (value == 0) fail($sformatf("register %04x read 0, expected a count above 0", record[43:28]));
      SELECT_AT_LEAST:
        if (value < expected) fail($sformatf("register %04x read %0d, expected at least %0d", record[43:28], value, expected));
      default:
        if (value != expected)
          fail($sformatf("register %04x (%s) read %0d (%016x), expected %0d (%016x)", record[43:28],
                         counter_name(record[43:28]), value, value, expected, expected));
    endcase
  endtask

  always @(posedge clk) begin : export_stream
    if (!blanked && !epoch_end && rec_tvalid && rec_tready) begin
      int found;
      found = -1;
      for (int i = 0; i < RECORDS && found < 0; i++) begin
        if (record_epoch[i] == epoch && !record_used[i]) begin
          if (record_mem[i][259:256] == SELECT_EXACT && record_mem[i][3:0] != 4'd4) begin
            if (record_mem[i][255:0] == rec_tdata) found = i;
          end else if (rec_tdata[3:0] == 4'd4 && record_mem[i][43:0] == rec_tdata[43:0]) begin
            found = i;
          end
        end
      end
      if (found < 0 && rec_tdata[3:0] == 4'd1 && loose_flow[rec_tdata[15:4]]) begin
        logic [21:0] age;
        // the time base has not passed the highest timestamp sent, so the flow was at most this old
        age = loose_time_high - rec_tdata[28+38 +: 22];
        if (age <= 22'(aging_timeout_now) || age[21])
          fail($sformatf("flow %03x evicted with last_seen %06x, but the time base was at most %06x (timeout %0d)",
                         rec_tdata[15:4], rec_tdata[28+38 +: 22], loose_time_high, aging_timeout_now));
        loose_packets[rec_tdata[15:4]] += longint'(rec_tdata[115:88]);
        loose_bytes[rec_tdata[15:4]] += longint'(rec_tdata[155:116]);
        evictions++;
        records_checked++;
      end else if (found < 0) begin
        fail($sformatf("unexpected record: type %0d flow %03x request tag %03x (%064x)", rec_tdata[3:0],
                       rec_tdata[15:4], rec_tdata[27:16], rec_tdata));
      end else begin
        record_used[found] = 1'b1;
        records_checked++;
        if (rec_tdata[3:0] == 4'd1) evictions++;
        if (watched_flow[rec_tdata[15:4]] && (rec_tdata[3:0] == 4'd1 || rec_tdata[3:0] == 4'd2 || rec_tdata[3:0] == 4'd5)) begin
          watched_packets[rec_tdata[15:4]] += longint'(rec_tdata[115:88]);
          watched_bytes[rec_tdata[15:4]] += longint'(rec_tdata[155:116]);
          watched_records[rec_tdata[15:4]]++;
        end
        if (rec_tdata[3:0] == 4'd4) begin
          if (rec_tdata[255:108] != 0) fail($sformatf("register read response %03x: bits [255:108] are not zero", rec_tdata[27:16]));
          judge_register(found, rec_tdata);
        end
      end
    end
    rec_random = xorshift(rec_random);
    rec_tready <= stream_ready(rec_mode, rec_value, rec_random);
    if (rec_mode == MODE_STOPPED_FOR && rec_value > 0) rec_value--;
  end

  // -------------------------------------------------------------------------------------------
  // end of the run

  task automatic finish_run();
    check_records_due(COMMANDS);
    $display("verdicts %0d (largest latency %0d, %0d later than %0d), copies %0d, mirror packets %0d, records %0d",
             verdicts_checked, max_latency, late_verdicts, VERDICT_LATENCY, verdict_copies, copies_sent, records_checked);
    $display("copy drops %0d, stale beats %0d, %0d requests answered in the next cycle", copy_drops, stale_beats,
             quick_answers);
    if (verdicts_checked == 0) fail("no verdict was checked");
    report_latency();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
