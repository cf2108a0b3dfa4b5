// -----------------------------------------------------------------------------
// kohala_lzd_tb.sv   Self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module kohala_lzd_tb;

  // ===========================================================================
  // Interface figures and bench limits
  // ===========================================================================

  localparam int          MaxFlits         = 8192;
  localparam int          MaxBytes         = 1 << 20;
  localparam int          Lanes            = 4;
  localparam int          FifoDepth        = 8;
  localparam int          AckDelay         = 8;
  localparam int          LateAckDelay     = 40;
  localparam int          LatencyCycles    = 12;
  localparam int          SeqWindow        = 32;
  localparam int          StarveCycles     = 16;
  localparam int          CreditStart      = 6;
  localparam int          CoreResetCycles  = 4;
  localparam int          CfgResetCycles   = 4;
  localparam int          DisableSettle    = 20;
  localparam int          DrainGuard       = 32;
  localparam int          WindowCycles     = 2624;
  localparam int          Arrangements     = 4;
  localparam int          StuckCycles      = 3000;
  localparam real         CfgPeriodNs      = 5.0;
  localparam int          EventStages      = 2;
  localparam int          ClearStages      = 2;
  localparam real         ClearLatestNs    = 2.71;
  localparam int          ReleaseIgnored   = 2;
  localparam int          ModelDepth       = 4096;

  localparam logic [15:0] AddrCtrl         = 16'h0000;
  localparam logic [15:0] AddrHistSize     = 16'h0004;
  localparam logic [15:0] AddrStatus       = 16'h0008;
  localparam logic [15:0] AddrId           = 16'h000C;
  localparam logic [31:0] IdValue          = 32'h4C5A_4401;
  localparam int          HistSizeReset    = 16384;

  localparam int          StatusOverrun    = 0;
  localparam int          StatusUnwritten  = 1;
  localparam int          StatusBeyondSize = 2;
  localparam int          StatusBadSeq     = 3;
  localparam int          StatusNoCredit   = 4;
  localparam int          StatusBadAck     = 5;
  localparam int          StatusIdle       = 8;
  localparam int          StatusSizeReject = 9;

  // Bench modes
  localparam int          AckRandom        = 0;
  localparam int          AckFixed         = 1;
  localparam int          ReadyHigh        = 0;
  localparam int          ReadyRandom      = 1;
  localparam int          ReadyLow         = 2;
  localparam int          SendSaturate     = 0;
  localparam int          SendRandom       = 1;
  localparam int          SendPaced        = 2;
  localparam int          BadSeqNone       = 0;
  localparam int          BadSeqNumber     = 1;
  localparam int          BadSeqFlag       = 2;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         core_clk        = 1'b0;
  logic         core_rst_n      = 1'b0;
  logic         flit_valid      = 1'b0;
  logic [255:0] flit_data       = '0;
  logic [7:0]   flit_seq        = '0;
  logic         flit_replay     = 1'b0;
  logic         retry_ack_valid = 1'b0;
  logic [7:0]   retry_ack_seq   = '0;
  logic         retry_replay    = 1'b0;
  logic         credit_return;
  logic         out_valid;
  logic [255:0] out_data;
  logic [5:0]   out_count;
  logic         out_ready       = 1'b0;
  logic         cfg_clk         = 1'b0;
  logic         cfg_rst_n       = 1'b0;
  logic         reg_req         = 1'b0;
  logic         reg_write       = 1'b0;
  logic [15:0]  reg_addr        = '0;
  logic [31:0]  reg_wdata       = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk        = 1'b0;
  logic         scan_en         = 1'b0;
  logic         scan_mode       = 1'b0;
  logic [15:0]  scan_in         = '0;
  logic [15:0]  scan_out;

  kohala_lzd dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_seq        (flit_seq),
    .flit_replay     (flit_replay),
    .retry_ack_valid (retry_ack_valid),
    .retry_ack_seq   (retry_ack_seq),
    .retry_replay    (retry_replay),
    .credit_return   (credit_return),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_count       (out_count),
    .out_ready       (out_ready),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Run selection, failure reporting, random numbers
  // ===========================================================================

  string       test_name      = "workload";
  string       case_name;
  real         core_period_ns = 0.678;
  real         cfg_phase_ns   = 0.0;
  int          max_cycles     = 0;
  int          cycle          = 0;
  int          error_count    = 0;
  logic [31:0] random_state   = 32'h1234_5678;

  function automatic void fail(input string message);
    error_count++;
    if (error_count > 8) return;
    $display("BENCH FAIL: run %s, %0.3f ns, core cycle %0d: %s", test_name, $realtime, cycle, message);
    if (error_count >= 8) begin
      $display("BENCH FAIL: run %s stopped after %0d failed checks", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================

  // One bit wider than the data, so that an entry left unread shows
  logic [256:0] case_flits  [MaxFlits];
  logic [8:0]   case_bytes  [MaxBytes];
  logic [63:0]  case_info   [MaxFlits];
  logic [31:0]  case_params [4];

  int           flit_count     = 0;
  int           byte_count     = 0;
  int           case_hist_size = 0;
  logic [5:0]   case_status    = '0;
  int           flit_first  [MaxFlits];
  int           flit_length [MaxFlits];
  logic [5:0]   flit_status [MaxFlits];
  logic [7:0]   flit_group  [MaxFlits];

  task automatic load_case(input string name);
    string      base;
    int         position;
    logic [5:0] status_union;
    base = {"tests/cases/", name};
    // A missing file leaves the all-ones fill, which fails the checks below
    foreach (case_params[i]) case_params[i] = '1;
    $readmemh({base, ".params.hex"}, case_params);
    flit_count     = int'(case_params[0]);
    byte_count     = int'(case_params[1]);
    case_hist_size = int'(case_params[2]);
    case_status    = case_params[3][5:0];
    if (flit_count < 1 || flit_count > MaxFlits || byte_count > MaxBytes ||
        case_hist_size < 1 || case_hist_size > HistSizeReset) begin
      fail($sformatf("case %s: parameters out of range (%0d flits, %0d bytes, size %0d)",
                     name, flit_count, byte_count, case_hist_size));
      $finish;
      return;
    end
    for (int i = 0; i < flit_count; i++) begin
      case_info[i]  = '1;
      case_flits[i] = '1;
    end
    for (int i = 0; i < byte_count; i++) case_bytes[i] = '1;
    $readmemh({base, ".flits.hex"}, case_flits, 0, flit_count - 1);
    $readmemh({base, ".flitinfo.hex"}, case_info, 0, flit_count - 1);
    if (byte_count > 0) $readmemh({base, ".bytes.hex"}, case_bytes, 0, byte_count - 1);
    for (int i = 0; i < flit_count; i++)
      if (case_flits[i][256] !== 1'b0) begin
        fail($sformatf("case %s: flit %0d missing from %s.flits.hex", name, i, base));
        $finish;
        return;
      end
    for (int i = 0; i < byte_count; i++)
      if (case_bytes[i][8] !== 1'b0) begin
        fail($sformatf("case %s: byte %0d missing from %s.bytes.hex", name, i, base));
        $finish;
        return;
      end

    // Case consistency
    position     = 0;
    status_union = '0;
    for (int i = 0; i < flit_count; i++) begin
      flit_first[i]  = int'(case_info[i][63:32]);
      flit_length[i] = int'(case_info[i][31:16]);
      flit_status[i] = case_info[i][13:8];
      flit_group[i]  = case_info[i][7:0];
      status_union  |= flit_status[i];
      if (flit_first[i] != position) begin
        fail($sformatf("case %s: flit %0d starts at byte %0d, expected %0d", name, i, flit_first[i], position));
        $finish;
        return;
      end
      position += flit_length[i];
    end
    if (position != byte_count) begin
      fail($sformatf("case %s: flits give %0d bytes, parameters say %0d", name, position, byte_count));
      $finish;
      return;
    end
    if (status_union[2:0] != case_status[2:0]) begin
      fail($sformatf("case %s: flit status union %02h differs from final status %02h", name, status_union, case_status));
      $finish;
      return;
    end
    $display("case %s: %0d flits, %0d bytes, history size %0d, status %02h", name, flit_count, byte_count,
             case_hist_size, case_status);
  endtask

  // Copy offsets of 16,000 or more in a flit
  function automatic bit has_long_copy(input int index);
    int         position;
    logic [7:0] header;
    int         offset;
    position = 0;
    while (position < 32) begin
      header = case_flits[index][8*position +: 8];
      if (header == 8'h00) break;
      if (!header[7]) begin
        position += 1 + int'(header[6:0]);
      end else begin
        if (position + 3 > 32) break;
        offset = int'({case_flits[index][8*(position+1) +: 6], case_flits[index][8*(position+2) +: 8]}) + 1;
        if (offset >= 16000) return 1'b1;
        position += 3;
      end
    end
    return 1'b0;
  endfunction

  // Tokens ahead of the token that overruns the flit, and its byte, or -1
  // for a flit without an overrun
  function automatic int tokens_before_overrun(input int index, output int position);
    logic [7:0] header;
    int         tokens;
    position = 0;
    tokens   = 0;
    if (!flit_status[index][StatusOverrun]) return -1;
    while (position < 32) begin
      header = case_flits[index][8*position +: 8];
      if (header == 8'h00) return -1;
      if (header[7] ? position + 3 > 32 : position + 1 + int'(header[6:0]) > 32) return tokens;
      position += header[7] ? 3 : 1 + int'(header[6:0]);
      tokens++;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  bit clocks_started = 1'b0;

  initial begin
    wait (clocks_started);
    forever begin
      // verilator lint_off ZERODLY
      #(core_period_ns / 2.0);
      // verilator lint_on ZERODLY
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_started);
    // verilator lint_off ZERODLY
    #(cfg_phase_ns);
    // verilator lint_on ZERODLY
    forever begin
      #(CfgPeriodNs / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // ===========================================================================
  // Core-side bench state (owned by the core_clk process below)
  // ===========================================================================

  // Controls set by the run sequence
  bit         send_enable      = 1'b0;
  bit         send_hold        = 1'b0;
  int         send_mode        = SendSaturate;
  int         send_percent     = 80;
  int         send_limit       = 0;
  int         ack_mode         = AckRandom;
  int         ack_fixed        = 1;
  int         ack_forced       = 0;
  int         ack_limit        = -1;
  int         ready_mode       = ReadyHigh;
  int         ready_percent    = 70;
  bit         latency_armed    = 1'b0;
  bit         throughput_armed = 1'b0;
  bit         garbage_in_reset = 1'b0;
  int         reset_at         = -1;
  int         reset_length     = 0;
  int         replay_at        = -1;
  int         replay_trigger   = -1;
  int         replay_offset    = 0;
  bit         replay_with_ack  = 1'b0;
  int         replay_ack       = -1;
  bit         inject_no_credit = 1'b0;
  int         inject_bad_seq   = BadSeqNone;
  int         inject_bad_ack   = 0;

  // Knowledge of the register side
  bit         enable_reg          = 1'b0;
  bit         enable_writing      = 1'b0;
  int         enable_change_cycle = 0;

  // Stream state
  bit         in_core_reset        = 1'b0;
  bit         core_reset_seen      = 1'b0;
  int         reset_assert_cycle   = 0;
  int         reset_left           = 0;
  int         release_cycle        = -1000;
  bit         credit_start_pending = 1'b0;
  int         send_index           = 0;
  bit         replay_pending       = 1'b0;
  int         link_credits         = 0;
  int         last_sent            = -1;
  int         acked                = -1;
  int         acked_end            = 0;
  int         out_position         = 0;
  int         retire_index         = 0;
  int         last_send_cycle      = -1000;
  int         transfer_cycle   [MaxFlits];
  int         ack_due          [MaxFlits];
  logic [5:0] status_since_clear   = '0;
  logic [5:0] status_ever          = '0;
  logic [5:0] injected_since_clear = '0;
  logic [5:0] injected_ever        = '0;
  int         replay_count         = 0;
  int         core_reset_count     = 0;

  // Timed events, by the core_clk edge at which the input is sampled
  int         bad_ack_at              = -1;
  int         no_credit_at            = -1;
  bit         no_credit_after_release = 1'b0;

  // Output and latency bookkeeping
  bit           previous_stalled         = 1'b0;
  logic [5:0]   last_word_count          = '0;
  logic [255:0] previous_data            = '0;
  logic [5:0]   previous_count           = '0;
  int           latency_flit             = 0;
  bit           latency_started          = 1'b0;
  int           previous_last_cycle      = -1000;
  int           previous_output_flit     = -1;
  int           first_byte_cycle [MaxFlits];
  int           last_byte_cycle  [MaxFlits];
  int           first_byte_word  [MaxFlits];
  int           last_byte_word   [MaxFlits];
  int           words_transferred        = 0;
  int           last_stall_cycle         = -1000;
  int           late_ack_until           = -1000;
  int           latency_checked          = 0;
  int           latency_worst            = 0;
  int           starve_cycles            = 0;
  bit           credit_seen_since_enable = 1'b0;
  int           quiet_cycles             = 0;

  // Drain checks: no output once IDLE has read 1, and the start of a
  // re-enabled core with nothing left to output
  bit           quiet_after_idle         = 1'b0;
  bit           start_check_pending      = 1'b0;
  int           start_checks             = 0;

  // Throughput window: the last WindowCycles cycles before the input stops
  // being saturated, when every earlier flit has filled the pipeline
  longint     bytes_transferred  = 0;
  int         first_output_cycle = -1;
  int         window_start_cycle = -1;
  int         window_end_cycle   = -1;
  longint     window_bytes       = 0;
  real        window_start_ns    = 0.0;
  real        window_end_ns      = 0.0;
  longint     bytes_history [WindowCycles];
  real        time_history  [WindowCycles];

  // ===========================================================================
  // Sticky status model
  // ===========================================================================

  // Each event that the bench drives is kept with the core_clk edge at which
  // it sets its sticky bit, and each STATUS write with its clear edge. The
  // first clear edge is the one of a simulation without delays, the last is
  // the latest that the crossing allows.
  int          event_edge  [ModelDepth];
  int          event_bit   [ModelDepth];
  int          event_total = 0;
  int          clear_first [ModelDepth];
  int          clear_last  [ModelDepth];
  logic [5:0]  clear_mask  [ModelDepth];
  int          clear_total = 0;
  int          start_edge    = 0;
  bit          start_pending = 1'b0;
  int          status_writes = 0;
  bit          status_judged = 1'b0;
  int          judged_reads  = 0;
  real         write_edge_ns = 0.0;

  function automatic longint core_half_ps();
    return longint'(core_period_ns * 500.0);
  endfunction

  // Rising core_clk edge n is at (2n+1) half periods, and `cycle` numbers it
  function automatic int edge_after(input real time_ns);
    longint time_ps;
    time_ps = longint'(time_ns * 1000.0);
    if (time_ps < core_half_ps()) return 0;
    return int'((time_ps - core_half_ps()) / (2 * core_half_ps())) + 1;
  endfunction

  function automatic int edge_at_or_before(input real time_ns);
    return edge_after(time_ns) - 1;
  endfunction

  function automatic bit on_core_edge(input real time_ns);
    longint time_ps;
    time_ps = longint'(time_ns * 1000.0);
    return time_ps >= core_half_ps() && (time_ps - core_half_ps()) % (2 * core_half_ps()) == 0;
  endfunction

  function automatic void note_event(input int index);
    if (event_total >= ModelDepth) begin
      fail("status model: too many events");
      return;
    end
    event_edge[event_total] = cycle + EventStages;
    event_bit[event_total]  = index;
    event_total++;
  endfunction

  // Bits that must read 1 and bits that may read 1, counting the events at
  // edges below seen_first as seen and those below seen_last as possibly
  // seen. An event is removed by a later start or core reset, and by a clear
  // of its bit whose edge comes after it. An exact judgement takes each clear
  // at its first edge.
  function automatic void status_bounds(input int seen_first, input int seen_last, input bit exact,
                                        output logic [5:0] must, output logic [5:0] may);
    int index;
    int edge_number;
    bit stays;
    bit can_stay;
    must = '0;
    may  = '0;
    for (int e = 0; e < event_total; e++) begin
      index       = event_bit[e];
      edge_number = event_edge[e];
      if (edge_number < start_edge) continue;
      stays    = edge_number < seen_first;
      can_stay = edge_number < seen_last;
      for (int k = 0; k < clear_total; k++) begin
        if (!clear_mask[k][index]) continue;
        if ((exact ? clear_first[k] : clear_last[k]) > edge_number) stays = 1'b0;
        if (clear_first[k] > edge_number) can_stay = 1'b0;
      end
      must[index] = must[index] | stays;
      may[index]  = may[index] | can_stay;
    end
  endfunction

  // A read loaded at the edge where reg_ack rises shows the core's bits as
  // the status synchronizer took them two edges before, or three if it
  // resolved late.
  function automatic void status_judge(input logic [31:0] data, input real ack_ns, input bit exact,
                                       input string what);
    logic [5:0] must;
    logic [5:0] may;
    logic [5:0] wrong;
    status_bounds(edge_after(ack_ns - 3.0 * CfgPeriodNs), edge_after(ack_ns - 2.0 * CfgPeriodNs), exact, must, may);
    judged_reads++;
    wrong = ((data[5:0] & ~may) | (~data[5:0] & must)) & ~status_ever;
    if (wrong != 6'd0)
      fail($sformatf("%s: STATUS sticky bits %02h, expected %02h with %02h free (bits %02h wrong)", what, data[5:0],
                     must, must ^ may, wrong));
  endfunction

  function automatic int stream_end(input int index);
    if (index < 0) return 0;
    return flit_first[index] + flit_length[index];
  endfunction

  function automatic int flit_of_byte(input int position);
    int low;
    int high;
    int middle;
    low  = 0;
    high = flit_count - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (flit_first[middle] <= position) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  function automatic void clear_stream();
    send_index           = 0;
    replay_pending       = 1'b0;
    link_credits         = 0;
    last_sent            = -1;
    acked                = -1;
    acked_end            = 0;
    out_position         = 0;
    retire_index         = 0;
    latency_flit         = 0;
    latency_started      = 1'b0;
    previous_last_cycle  = -1000;
    previous_output_flit = -1;
    previous_stalled     = 1'b0;
    replay_at            = -1;
    replay_trigger       = -1;
    status_since_clear   = '0;
    injected_since_clear = '0;
    starve_cycles        = 0;
    credit_seen_since_enable = 1'b0;
  endfunction

  // A stall is a cycle with out_ready low, a replay, an acknowledgement held
  // back or due later than ACK_DELAY, ENABLE low or changing, or a core reset. The
  // latency bound is not asserted for a flit when a stall falls between its
  // transfer and its first output byte. A flit sent after a stall has ended
  // is checked, because the backlog that the stall left ahead of it is what
  // the bound's second term allows for.
  function automatic bit stall_now();
    return !out_ready || retry_replay || cycle <= late_ack_until || ack_limit >= 0 ||
           !enable_reg || enable_writing || cycle < enable_change_cycle + DisableSettle;
  endfunction

  function automatic void check_latency(input int index);
    int bound;
    int latency;
    bound   = transfer_cycle[index] + LatencyCycles;
    if (previous_last_cycle + 1 > bound) bound = previous_last_cycle + 1;
    latency = cycle - transfer_cycle[index];
    if (!latency_armed || last_stall_cycle >= transfer_cycle[index]) return;
    latency_checked++;
    if (latency > latency_worst) latency_worst = latency;
    if (cycle > bound)
      fail($sformatf("latency: flit %0d (seq %0d) sent at cycle %0d gave its first byte at cycle %0d, bound %0d (last byte of flit %0d at cycle %0d)",
                     index, index % 256, transfer_cycle[index], cycle, bound, previous_output_flit,
                     previous_last_cycle));
  endfunction

  function automatic void check_word();
    int   count;
    int   index;
    logic [7:0] seen;
    logic [7:0] expected;
    int   word_end;
    count = int'(out_count);
    if ($isunknown(out_count) || count < 1 || count > 32) begin
      fail($sformatf("output word with out_count %0d", out_count));
      return;
    end
    if (out_position + count > byte_count) begin
      fail($sformatf("output past the end of the stream: bytes %0d..%0d, stream has %0d",
                     out_position, out_position + count - 1, byte_count));
      return;
    end
    if (out_position + count > acked_end)
      fail($sformatf("output of unacknowledged bytes: bytes up to %0d sent, acknowledged flits end at byte %0d (flit %0d)",
                     out_position + count - 1, acked_end, flit_of_byte(out_position + count - 1)));
    for (int i = 0; i < 32; i++) begin
      seen = out_data[8*i +: 8];
      if (i < count) begin
        expected = case_bytes[out_position + i][7:0];
        if (seen !== expected) begin
          index = flit_of_byte(out_position + i);
          fail($sformatf("byte %0d (flit %0d, seq %0d, byte %0d of its output) expected %02h seen %02h, word of %0d bytes at lane %0d",
                         out_position + i, index, index % 256, out_position + i - flit_first[index],
                         expected, seen, count, i));
        end
      end else if (seen !== 8'h00) begin
        fail($sformatf("lane %0d above out_count %0d holds %02h", i, count, seen));
      end
    end

    // Latency of each flit whose first byte is in this word
    word_end = out_position + count;
    while (latency_flit < flit_count) begin
      // A flit without output still takes a parser cycle, so its own bound
      // stands in for the last byte that it does not have.
      if (flit_length[latency_flit] == 0) begin
        if (previous_last_cycle + 1 < transfer_cycle[latency_flit] + LatencyCycles)
          previous_last_cycle = transfer_cycle[latency_flit] + LatencyCycles;
        else
          previous_last_cycle = previous_last_cycle + 1;
        latency_flit++;
        continue;
      end
      if (flit_first[latency_flit] >= word_end) break;
      if (!latency_started) begin
        latency_started = 1'b1;
        first_byte_cycle[latency_flit] = cycle;
        first_byte_word[latency_flit]  = words_transferred;
        check_latency(latency_flit);
      end
      if (stream_end(latency_flit) > word_end) break;
      last_byte_cycle[latency_flit] = cycle;
      last_byte_word[latency_flit]  = words_transferred;
      previous_last_cycle  = cycle;
      previous_output_flit = latency_flit;
      latency_flit++;
      latency_started = 1'b0;
    end

    out_position = word_end;
    bytes_transferred += longint'(count);
    words_transferred++;
    if (first_output_cycle < 0) first_output_cycle = cycle;
  endfunction

  // Newest flit to acknowledge in this cycle
  function automatic int ack_choice();
    int newest;
    newest = last_sent;
    if (newest > acked + SeqWindow) newest = acked + SeqWindow;
    if (ack_limit >= 0 && newest > ack_limit) newest = ack_limit;
    for (int index = newest; index > acked; index--)
      if (ack_due[index] <= cycle) return index;
    return -1;
  endfunction

  function automatic int ack_delay_now();
    if (ack_forced > 0) return ack_forced;
    if (ack_mode == AckFixed) return ack_fixed;
    return 1 + random_below(AckDelay);
  endfunction

  // A discarded flit carries a literal run of its own, so that one wrongly
  // accepted shows in the output
  function automatic logic [255:0] foreign_flit();
    logic [255:0] data;
    data = {{31{8'hE5}}, 8'd31};
    return data;
  endfunction

  function automatic bit pacing_allows();
    if (send_mode == SendRandom) return random_percent(send_percent);
    if (send_mode == SendPaced && flit_length[send_index] <= 2) return cycle >= last_send_cycle + 3;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Core-side driver and monitors: everything is decided half a cycle before
  // the rising edge that it concerns, and `cycle` numbers that edge
  // ===========================================================================

  always @(negedge core_clk) begin
    int  ack_index;
    bit  replay_now;
    int  occupancy;
    bit  can_send;

    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d core cycles without finishing", max_cycles));
      $finish;
    end

    // Core reset
    if (reset_at >= 0 && cycle >= reset_at && !in_core_reset) begin
      reset_at           = -1;
      in_core_reset      = 1'b1;
      reset_left         = reset_length;
      reset_assert_cycle = cycle;
      core_rst_n         = 1'b0;
      core_reset_count++;
      clear_stream();
      last_word_count    = '0;
      last_stall_cycle   = cycle;
    end else if (in_core_reset) begin
      reset_left--;
      if (reset_left <= 0) begin
        in_core_reset        = 1'b0;
        core_rst_n           = 1'b1;
        release_cycle        = cycle;
        credit_start_pending = enable_reg && cycle > enable_change_cycle + DisableSettle;
        start_edge           = cycle + ReleaseIgnored;
        if (no_credit_after_release) begin
          no_credit_at            = cycle + ReleaseIgnored;
          no_credit_after_release = 1'b0;
        end
      end
    end

    if (in_core_reset) begin
      core_reset_seen = 1'b1;
      if (cycle > reset_assert_cycle) begin
        if (out_valid !== 1'b0) fail("out_valid is not low during core reset");
        if (credit_return !== 1'b0) fail("credit_return is not low during core reset");
      end
      flit_valid      = garbage_in_reset;
      flit_data       = {8{random_state}};
      flit_seq        = 8'(random_below(256));
      flit_replay     = garbage_in_reset && random_percent(50);
      retry_ack_valid = garbage_in_reset;
      retry_ack_seq   = 8'(random_below(256));
      retry_replay    = garbage_in_reset && random_percent(30);
      // out_ready is held high through every second reset, because the
      // egress clears out_count separately on its pop and stall paths
      out_ready       = random_percent(50) || (core_reset_count % 2 == 0);
    end else if (core_reset_seen) begin

      // Known outputs once reset has acted
      if ($isunknown(out_valid) || $isunknown(credit_return))
        fail("out_valid or credit_return unknown after core reset");

      // Count kept while no word is offered, 0 after reset
      if (out_valid === 1'b0 && out_count !== last_word_count)
        fail($sformatf("out_count %0d while out_valid is low, last word had %0d", out_count, last_word_count));

      // Held output
      if (previous_stalled) begin
        if (out_valid !== 1'b1) fail("out_valid fell while out_ready was low");
        else if (out_data !== previous_data || out_count !== previous_count)
          fail("out_data or out_count changed while out_valid was held against out_ready");
      end

      // Output ready
      case (ready_mode)
        ReadyHigh:   out_ready = 1'b1;
        ReadyRandom: out_ready = random_percent(ready_percent);
        default:     out_ready = 1'b0;
      endcase

      // Acknowledged bytes as of the edges before this one
      acked_end = stream_end(acked);

      if (out_valid === 1'b1 && out_ready) begin
        if (quiet_after_idle)
          fail($sformatf("output word at byte %0d after IDLE read 1 with no flit sent since", out_position));
        check_word();
        last_word_count = out_count;
        quiet_cycles    = 0;
      end

      // Acknowledgement
      retry_ack_valid = 1'b0;
      retry_ack_seq   = '0;
      ack_index       = -1;
      if (replay_at == cycle && replay_ack >= 0) begin
        if (replay_ack > acked) ack_index = replay_ack;
      end else if (replay_at == cycle && replay_with_ack) begin
        for (int index = last_sent; index > acked; index--)
          if (transfer_cycle[index] < cycle && index <= acked + SeqWindow) begin
            ack_index = index;
            break;
          end
      end else begin
        ack_index = ack_choice();
      end
      if (bad_ack_at == cycle) begin
        retry_ack_valid = 1'b1;
        retry_ack_seq   = 8'(acked);
        bad_ack_at      = -1;
        note_event(StatusBadAck);
        injected_since_clear[StatusBadAck] = 1'b1;
        injected_ever[StatusBadAck]        = 1'b1;
      end else if (ack_index < 0 && inject_bad_ack != 0) begin
        retry_ack_valid = 1'b1;
        if (inject_bad_ack == 1) retry_ack_seq = 8'(last_sent + 5);
        else                     retry_ack_seq = 8'(acked);
        inject_bad_ack        = 0;
        note_event(StatusBadAck);
        injected_since_clear[StatusBadAck] = 1'b1;
        injected_ever[StatusBadAck]        = 1'b1;
      end else if (ack_index >= 0) begin
        retry_ack_valid = 1'b1;
        retry_ack_seq   = 8'(ack_index);
        acked           = ack_index;
      end

      // Flit
      flit_valid  = 1'b0;
      flit_replay = 1'b0;
      if ((inject_no_credit || no_credit_at == cycle) && link_credits == 0 && credit_return !== 1'b1) begin
        flit_valid  = 1'b1;
        flit_data   = foreign_flit();
        flit_seq    = 8'(send_index);
        flit_replay = replay_pending;
        if (no_credit_at == cycle) no_credit_at = -1;
        else                       inject_no_credit = 1'b0;
        note_event(StatusNoCredit);
        injected_since_clear[StatusNoCredit] = 1'b1;
        injected_ever[StatusNoCredit]        = 1'b1;
      end else begin
        can_send = send_enable && !send_hold && send_index < send_limit && send_index < flit_count && link_credits > 0;
        if (send_enable && !send_hold && link_credits > 0 && inject_bad_seq != BadSeqNone) begin
          flit_valid  = 1'b1;
          flit_data   = foreign_flit();
          flit_seq    = 8'(send_index + (inject_bad_seq == BadSeqNumber ? 3 : 0));
          flit_replay = (inject_bad_seq == BadSeqFlag) ? !replay_pending : replay_pending;
          link_credits--;
          inject_bad_seq = BadSeqNone;
          note_event(StatusBadSeq);
          injected_since_clear[StatusBadSeq] = 1'b1;
          injected_ever[StatusBadSeq]        = 1'b1;
        end else if (can_send && pacing_allows()) begin
          flit_valid  = 1'b1;
          flit_data   = case_flits[send_index][255:0];
          flit_seq    = 8'(send_index);
          flit_replay = replay_pending;
          link_credits--;
          transfer_cycle[send_index]  = cycle;
          ack_due[send_index]         = cycle + ack_delay_now();
          if (ack_due[send_index] > cycle + AckDelay && ack_due[send_index] > late_ack_until)
            late_ack_until = ack_due[send_index];
          status_since_clear |= flit_status[send_index];
          status_ever        |= flit_status[send_index];
          last_sent       = send_index;
          send_index++;
          replay_pending  = 1'b0;
          last_send_cycle = cycle;
          quiet_after_idle = 1'b0;
          if (last_sent == replay_trigger) begin
            replay_at      = cycle + replay_offset;
            replay_trigger = -1;
          end
        end
      end

      if (bad_ack_at >= 0 && bad_ack_at < cycle) begin
        fail($sformatf("timed BAD_ACK for edge %0d not sent", bad_ack_at));
        bad_ack_at = -1;
      end
      if (no_credit_at >= 0 && no_credit_at <= cycle) begin
        fail($sformatf("timed NO_CREDIT flit for edge %0d not sent: %0d credits held", no_credit_at, link_credits));
        no_credit_at = -1;
      end

      // Replay: the acknowledgement of this edge applies first, and a flit
      // transferred on this edge is discarded
      replay_now   = (replay_at == cycle);
      retry_replay = replay_now;
      if (replay_now) begin
        replay_at       = -1;
        replay_with_ack = 1'b0;
        replay_ack      = -1;
        last_sent       = acked;
        send_index      = acked + 1;
        replay_pending  = 1'b1;
        replay_count++;
      end

      // Credits: one seen on this edge can be used from the next one
      if (credit_return === 1'b1) begin
        link_credits++;
        if (link_credits > FifoDepth)
          fail($sformatf("the link holds %0d credits for an %0d-entry FIFO", link_credits, FifoDepth));
        if (!enable_reg && !enable_writing && cycle > enable_change_cycle + DisableSettle)
          fail("credit returned while ENABLE is 0");
        if (enable_reg) credit_seen_since_enable = 1'b1;
        credit_start_pending = 1'b0;
        // The first credit is granted at the edge after the start
        if (start_pending) begin
          start_edge    = cycle - 2;
          start_pending = 1'b0;
        end
        // A credit needs a running core, which starts only when its FIFO,
        // pipeline and egress are empty
        if (start_check_pending) begin
          start_checks++;
          if (out_valid === 1'b1 || out_position != acked_end)
            fail($sformatf("first credit after ENABLE with output left: out_valid %0d, %0d of %0d acknowledged bytes output",
                           out_valid, out_position, acked_end));
          start_check_pending = 1'b0;
        end
      end
      if (credit_start_pending && cycle > release_cycle + CreditStart) begin
        fail($sformatf("no credit within %0d cycles after core_rst_n rose with ENABLE set", CreditStart));
        credit_start_pending = 1'b0;
      end

      // Occupancy by the bench's own count: a flit holds its entry until its
      // last byte is output (an empty flit until a later byte is output)
      while (retire_index <= last_sent &&
             ((flit_length[retire_index] > 0 && out_position >= stream_end(retire_index)) ||
              (flit_length[retire_index] == 0 && out_position > flit_first[retire_index])))
        retire_index++;
      if (retire_index > last_sent + 1) retire_index = last_sent + 1;
      occupancy = last_sent + 1 - retire_index;

      // Credit starvation
      if (send_enable && !send_hold && send_index < send_limit && send_index < flit_count && link_credits == 0 &&
          enable_reg && credit_seen_since_enable && cycle > enable_change_cycle + DisableSettle &&
          occupancy < FifoDepth && last_sent - acked < SeqWindow && !inject_no_credit) begin
        starve_cycles++;
        if (starve_cycles == StarveCycles + 1)
          fail($sformatf("no credit for %0d cycles with %0d of %0d entries held by the bench's count",
                         starve_cycles, occupancy, FifoDepth));
      end else begin
        starve_cycles = 0;
      end

      // Stalls for the latency bound
      if (stall_now()) last_stall_cycle = cycle;

      previous_stalled = (out_valid === 1'b1) && !out_ready;
      previous_data    = out_data;
      previous_count   = out_count;

      // Throughput window
      if (throughput_armed && window_end_cycle < 0) begin
        if (send_index >= flit_count) begin
          window_end_cycle   = cycle;
          window_start_cycle = cycle - WindowCycles;
          window_bytes       = bytes_transferred - bytes_history[cycle % WindowCycles];
          window_start_ns    = time_history[cycle % WindowCycles];
          window_end_ns      = $realtime;
        end
        bytes_history[cycle % WindowCycles] = bytes_transferred;
        time_history[cycle % WindowCycles]  = $realtime;
      end

      // Progress
      if (flit_valid || credit_return === 1'b1 || out_valid === 1'b1 || ready_mode != ReadyHigh ||
          !send_enable || send_hold || send_index >= send_limit || !enable_reg)
        quiet_cycles = 0;
      else
        quiet_cycles++;
      if (quiet_cycles == StuckCycles)
        fail($sformatf("no flit, credit or output for %0d cycles: %0d flits sent, %0d acknowledged, %0d credits held, %0d of %0d bytes output",
                       StuckCycles, last_sent + 1, acked + 1, link_credits, out_position, byte_count));
    end
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  bit  cfg_reset_seen       = 1'b0;
  int  ack_position         = 0;
  real ack_rise_ns          = 0.0;
  bit  reg_chained          = 1'b0;
  int  cfg_edges_in_reset   = 0;
  bit  size_reject_expected = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_edges_in_reset++;
    else            cfg_edges_in_reset = 0;
    if (!cfg_rst_n) cfg_reset_seen = 1'b1;
  end

  // reg_ack may be cleared by the first cfg_clk edge of the reset; from then
  // on until the reset ends no transfer is acknowledged
  always @(negedge cfg_clk) begin
    if (cfg_reset_seen) begin
      if (!cfg_rst_n && cfg_edges_in_reset >= 1 && reg_ack !== 1'b0)
        fail("reg_ack is not low during cfg reset");
      if (cfg_rst_n && reg_ack === 1'b0 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if ($isunknown(reg_ack)) fail("reg_ack unknown after cfg reset");
    end
  end

  // STATUS write edges: the clear edge follows two core_clk edges after the
  // first that can take the toggle
  always @(posedge reg_ack) begin
    if (cfg_rst_n === 1'b1 && reg_write && reg_addr == AddrStatus) begin
      if (clear_total >= ModelDepth) begin
        fail("status model: too many clears");
      end else begin
        if (on_core_edge($realtime))
          fail("STATUS write edge falls on a core_clk edge; the run needs another cfg_clk phase");
        // Cross-check of the edge numbers, except on a falling edge, where
        // `cycle` may not have moved yet
        if (!on_core_edge($realtime + core_period_ns / 2.0) && edge_after($realtime) != (core_clk ? cycle + 1 : cycle))
          fail($sformatf("edge numbering: edge %0d after the write edge, cycle %0d", edge_after($realtime), cycle));
        write_edge_ns            = $realtime;
        clear_first[clear_total] = edge_after($realtime) + ClearStages;
        clear_last[clear_total]  = edge_at_or_before($realtime + ClearLatestNs);
        clear_mask[clear_total]  = reg_wdata[5:0];
        clear_total++;
        status_writes++;
      end
    end
  end

  // A chained access raises reg_req at the falling edge where the previous
  // one saw reg_ack low, which is the fastest four-phase timing
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    int waited;
    if (reg_chained) reg_chained = 1'b0;
    else             @(negedge cfg_clk);
    reg_addr  = address;
    reg_write = write;
    reg_wdata = value;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited == 1 && reg_ack === 1'b1)
        fail($sformatf("reg_ack rose within one cfg_clk cycle of reg_req (address %04h)", address));
      if (waited > 64) begin
        fail($sformatf("no reg_ack for address %04h", address));
        $finish;
      end
    end while (reg_ack !== 1'b1);
    ack_rise_ns  = $realtime - CfgPeriodNs / 2.0;
    data         = reg_rdata;
    ack_position = out_position;
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("reg_ack stayed high for address %04h", address));
        $finish;
      end
    end while (reg_ack !== 1'b0);
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_write_value(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    enable_writing = (address == AddrCtrl);
    if (address == AddrCtrl && !enable_reg && value[0]) begin
      credit_seen_since_enable = 1'b0;
      start_pending            = 1'b1;
    end
    reg_access(1'b1, address, value, unused);
    enable_writing = 1'b0;
    if (address == AddrCtrl) begin
      if (!enable_reg && value[0]) size_reject_expected = 1'b0;
      if (enable_reg != value[0]) enable_change_cycle = cycle;
      enable_reg = value[0];
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // Poll STATUS until the masked bits match
  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(AddrStatus, data);
      if ((data & mask) === (value & mask)) return;
    end
    fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, data, value, mask));
  endtask

  // Sticky bits seen must come from flits sent or faults injected
  task automatic status_subset(input string what);
    logic [31:0] data;
    reg_read(AddrStatus, data);
    if ((data[5:0] & ~(status_ever | injected_ever)) != 6'd0)
      fail($sformatf("%s: STATUS %08h has sticky bits that nothing raised (allowed %02h)", what, data,
                     status_ever | injected_ever));
  endtask

  // ===========================================================================
  // Sequence helpers
  // ===========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  task automatic core_reset(input int length, input int delay);
    reset_length = length;
    reset_at     = cycle + 1 + delay;
    wait (reset_at < 0);
    wait (!in_core_reset);
  endtask

  task automatic cfg_reset_assert();
    cfg_rst_n            = 1'b0;
    status_writes        = 0;
    reg_req              = 1'b0;
    enable_reg           = 1'b0;
    enable_change_cycle  = cycle;
    size_reject_expected = 1'b0;
  endtask

  task automatic wait_sent(input int index, input int limit);
    int start;
    start = cycle;
    while (send_index <= index && send_index < flit_count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("flit %0d not sent within %0d cycles", index, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_output(input int position, input int limit);
    int start;
    start = cycle;
    while (out_position < position) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("output stopped at byte %0d of %0d (flit %0d), %0d flits sent, %0d acknowledged",
                       out_position, position, flit_of_byte(out_position), last_sent + 1, acked + 1));
        $finish;
      end
    end
  endtask

  // Every flit below the limit sent, acknowledged and output
  task automatic wait_stream(input int limit_index);
    int start;
    start      = cycle;
    send_limit = limit_index;
    while (!(send_index >= limit_index && acked >= limit_index - 1 &&
             out_position >= stream_end(limit_index - 1))) begin
      @(posedge core_clk);
      if (cycle - start > 40 * limit_index + stream_end(limit_index - 1) / 2 + 4000) begin
        fail($sformatf("stream stuck: %0d of %0d flits sent, %0d acknowledged, %0d of %0d bytes output (flit %0d)",
                       send_index, limit_index, acked + 1, out_position, stream_end(limit_index - 1),
                       flit_of_byte(out_position)));
        $finish;
      end
    end
  endtask

  task automatic wait_idle(input string what);
    status_wait(32'h1 << StatusIdle, 32'h1 << StatusIdle, 40, what);
  endtask

  // The core clears its sticky bits when it starts. No flit is sent from the
  // idle core until the start is certainly over, so the bench knows which
  // flits count towards the final STATUS.
  task automatic enable_core(input int size);
    send_hold = 1'b1;
    wait_idle("idle before enabling");
    if (size != HistSizeReset) begin
      reg_write_value(AddrHistSize, size);
      reg_expect(AddrHistSize, 32'h7FFF, size, "HIST_SIZE after write");
    end
    status_since_clear   = '0;
    injected_since_clear = '0;
    reg_write_value(AddrCtrl, 32'h1);
    wait_core(DisableSettle + 1);
    send_hold = 1'b0;
  endtask

  task automatic disable_core();
    reg_write_value(AddrCtrl, 32'h0);
  endtask

  // Both resets together at their minimum lengths. In traffic cfg_rst_n
  // falls at a falling cfg_clk edge and core_rst_n at the next core_clk edge,
  // so that both are low before either rises, whatever the phase of the two
  // clocks: core_rst_n rises first, after ENABLE has fallen, and no credit is
  // due.
  // From power-up core_rst_n is already low at the first core_clk edge, which
  // counts as one of its cycles.
  task automatic both_resets(input bit from_power_up);
    if (!from_power_up) @(negedge cfg_clk);
    fork
      core_reset(from_power_up ? CoreResetCycles - 1 : CoreResetCycles, 0);
      begin
        cfg_reset_assert();
        wait_cfg(CfgResetCycles);
        cfg_rst_n = 1'b1;
      end
    join
    wait_cfg(1);
  endtask

  // Power-up: the core reset outlasts the cfg reset, so that the core never
  // sees the unknown ENABLE of the start state
  task automatic power_up_reset();
    @(negedge cfg_clk);
    cfg_reset_assert();
    core_reset(CfgResetCycles * 8 + 8, 0);
    cfg_rst_n = 1'b1;
    wait_cfg(1);
  endtask

  // Replay when flit `index` has been sent `offset` cycles ago
  task automatic replay_after(input int index, input int offset, input bit with_ack);
    replay_with_ack = with_ack;
    replay_offset   = offset;
    replay_trigger  = index;
    wait (replay_trigger < 0 || send_index >= flit_count);
    if (replay_trigger >= 0) begin
      replay_trigger = -1;
      return;
    end
    wait (replay_at < 0);
    @(posedge core_clk);
  endtask

  // Replay into a pipeline held by acknowledgements: traffic runs, then the
  // acknowledgements stop, so that OUT waits on the window that straddles the
  // last acknowledged flit and the pipeline fills behind it. The replay edge
  // acknowledges `depth` flits more, which some later window straddles for
  // some depth. With a margin, the steps that follow wait until at most that
  // many acknowledged bytes are left to output. With a ready delay, out_ready
  // falls that many cycles later, so that for some delay or margin the egress
  // is full when OUT reaches the straddling window. out_ready stays low for
  // `ready_after` cycles after the replay edge, so that a cut window waits in
  // OUT on the flit before the cut. Nothing is sent after the replay until the
  // output has caught up, because acknowledged flits must complete without
  // any later flit.
  task automatic held_replay(input int depth, input int run_cycles, input int margin, input int fill_cycles,
                             input int ready_delay, input int ready_after);
    int start;
    wait_core(run_cycles);
    ack_limit = acked;
    if (margin >= 0) begin
      start = cycle;
      while (stream_end(ack_limit) - out_position > margin && cycle - start < 400) @(posedge core_clk);
    end
    if (ready_delay >= 0) begin
      wait_core(ready_delay);
      ready_mode = ReadyLow;
    end
    wait_core(fill_cycles);
    send_hold  = 1'b1;
    replay_ack = (ack_limit + depth < last_sent) ? ack_limit + depth : last_sent;
    replay_at  = cycle + 1;
    wait (replay_at < 0);
    ack_limit  = -1;
    if (ready_after > 0) wait_core(ready_after);
    ready_mode = ReadyHigh;
    wait_output(stream_end(acked), 400);
    send_hold = 1'b0;
  endtask

  // Final checks shared by every run
  task automatic finish_run();
    logic [31:0] data;
    logic [5:0]  expected;
    wait_stream(flit_count);
    wait_core(64);
    expected = status_since_clear | injected_since_clear;
    reg_read(AddrStatus, data);
    if (status_judged) begin
      expected = status_since_clear;
      if ((data[5:0] & status_ever) !== expected)
        fail($sformatf("final STATUS sticky bits %02h from flits, expected %02h", data[5:0] & status_ever, expected));
      status_judge(data, ack_rise_ns, 1'b0, "final STATUS");
    end else if (data[5:0] !== expected) begin
      fail($sformatf("final STATUS sticky bits %02h, expected %02h", data[5:0], expected));
    end
    if (data[StatusIdle] !== 1'b0) fail("STATUS.IDLE set while ENABLE is 1");
    if (data[StatusSizeReject] !== size_reject_expected)
      fail($sformatf("STATUS.SIZE_REJECT is %0d, expected %0d", data[StatusSizeReject], size_reject_expected));
    disable_core();
    wait_idle("idle after the final disable");
    wait_core(32);
    $display("run %s: %0d flits, %0d bytes, %0d replays, %0d core resets, %0d latency checks (worst %0d cycles), %0d cycles",
             test_name, flit_count, byte_count, replay_count, core_reset_count, latency_checked, latency_worst, cycle);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    real bytes_per_cycle;
    enable_core(case_hist_size);
    ack_mode         = AckRandom;
    latency_armed    = 1'b1;
    throughput_armed = 1'b1;
    send_enable      = 1'b1;
    send_limit       = flit_count;
    wait_sent(flit_count / 2, 40 * flit_count);
    ack_mode  = AckFixed;
    ack_fixed = AckDelay;
    finish_run();
    if (window_end_cycle < 0 || first_output_cycle < 0 || window_start_cycle < first_output_cycle + 64) begin
      fail($sformatf("no steady window of %0d cycles: output started at cycle %0d, input ended at cycle %0d",
                     WindowCycles, first_output_cycle, window_end_cycle));
    end else begin
      bytes_per_cycle = real'(window_bytes) / real'(WindowCycles);
      $display("throughput: %0d bytes in cycles %0d to %0d", window_bytes, window_start_cycle, window_end_cycle);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
      $display("FIGURE bytes_per_cycle %0.2f", bytes_per_cycle);
      if (bytes_per_cycle < 32.0)
        fail($sformatf("sustained throughput %0.2f bytes per cycle, below 32", bytes_per_cycle));
    end
    arrangement_throughput();
  endtask

  // Each arrangement stream of the workload case on its own, from the word
  // that holds the first byte of its first flit to the word that holds the
  // last byte of its last flit
  function automatic void arrangement_throughput();
    int  first;
    int  last;
    int  words;
    int  cycles;
    real bytes_per_cycle;
    for (int group = 1; group <= Arrangements; group++) begin
      first = -1;
      last  = -1;
      for (int index = 0; index < flit_count; index++)
        if (int'(flit_group[index]) == group) begin
          if (first < 0) first = index;
          last = index;
        end
      if (first < 0) begin
        fail($sformatf("arrangement %0d: no flit of the case belongs to it", group));
        continue;
      end
      words           = last_byte_word[last] - first_byte_word[first] + 1;
      cycles          = last_byte_cycle[last] - first_byte_cycle[first] + 1;
      bytes_per_cycle = real'(stream_end(last) - flit_first[first]) / real'(cycles);
      $display("arrangement %0d: flits %0d to %0d, %0d words in %0d cycles, %0.2f bytes a cycle",
               group, first, last, words, cycles, bytes_per_cycle);
      if (bytes_per_cycle < 32.0)
        fail($sformatf("arrangement %0d: %0.2f bytes a cycle, below 32 (%0d words in %0d cycles for flits %0d to %0d)",
                       group, bytes_per_cycle, words, cycles, first, last));
    end
  endfunction

  // Injected events and STATUS writes with random masks at random times.
  // Reads are judged with the crossing windows of the clear and of the
  // status synchronizer, in which a bit may read either value.
  task automatic random_clears();
    logic [31:0] data;
    if (random_percent(40)) inject_bad_ack = 1 + random_below(2);
    if (random_percent(30)) inject_bad_seq = BadSeqNumber;
    repeat (random_below(4)) begin
      wait_cfg(random_below(3));
      reg_chained = random_percent(50);
      reg_write_value(AddrStatus, 32'(random_below(64)));
      if (random_percent(60)) begin
        reg_chained = 1'b1;
        reg_read(AddrStatus, data);
        status_judge(data, ack_rise_ns, 1'b0, "read after a random clear");
      end
    end
  endtask

  task automatic run_random();
    logic [31:0] data;
    enable_core(case_hist_size);
    ack_mode      = AckRandom;
    send_mode     = SendRandom;
    send_percent  = 80;
    latency_armed = 1'b1;
    send_enable   = 1'b1;
    send_limit    = flit_count;
    status_judged = 1'b1;
    wait_sent(flit_count / 4, 40 * flit_count);
    ready_mode    = ReadyRandom;
    while (send_index < flit_count) begin
      status_subset("STATUS during random traffic");
      reg_read(AddrStatus, data);
      status_judge(data, ack_rise_ns, 1'b0, "STATUS during random traffic");
      random_clears();
      ready_percent = 30 + random_below(70);
      if (random_percent(10)) begin
        ready_mode       = ReadyLow;
        inject_no_credit = random_percent(50);
        wait_core(100 + random_below(200));
        inject_no_credit = 1'b0;
        ready_mode       = ReadyRandom;
      end
      wait_core(200);
    end
    ready_mode = ReadyHigh;
    $display("random: %0d events, %0d clears, %0d judged reads", event_total, clear_total, judged_reads);
    finish_run();
  endtask

  task automatic run_overlap();
    enable_core(case_hist_size);
    ack_mode      = AckRandom;
    send_mode     = SendPaced;
    latency_armed = 1'b1;
    send_enable   = 1'b1;
    finish_run();
  endtask

  task automatic run_replay();
    int index;
    enable_core(case_hist_size);
    latency_armed = 1'b1;
    send_enable   = 1'b1;
    send_limit    = flit_count;

    // Every cycle offset, acknowledgements one cycle after the flit, then at ACK_DELAY
    $display("replay: every cycle offset from flit %0d", send_index);
    for (int phase = 0; phase < 2; phase++) begin
      ack_mode  = AckFixed;
      ack_fixed = (phase == 0) ? 1 : AckDelay;
      for (int offset = 0; offset <= LatencyCycles; offset++) begin
        index = send_index;
        replay_after(index, offset, 1'b0);
        wait_core(2);
      end
    end

    // Acknowledgement and replay on one edge
    $display("replay: same-edge acknowledgements from flit %0d", send_index);
    ack_mode = AckRandom;
    for (int i = 0; i < 4; i++) begin
      replay_after(send_index + 1, 2 + i, 1'b1);
      wait_core(4);
    end

    // Replay with nothing unacknowledged
    $display("replay: nothing unacknowledged from flit %0d", send_index);
    for (int i = 0; i < 2; i++) begin
      send_limit = send_index;
      wait_stream(send_limit);
      replay_at = cycle + 3;
      wait (replay_at < 0);
      send_limit = flit_count;
      wait_core(40);
    end

    // Acknowledged one cycle after the transfer and replayed before decode,
    // in each entry of the checkpoint table
    $display("replay: acknowledged before decode from flit %0d", send_index);
    ack_mode  = AckFixed;
    ack_fixed = 1;
    for (int entry = 0; entry < 32; entry++) begin
      send_limit = send_index + 1;
      replay_after(send_index, 1, 1'b0);
      wait_core(2);
    end
    send_limit = flit_count;
    ack_mode   = AckRandom;

    // Late acknowledgements across the sequence wrap: 32 decoded flits
    // unacknowledged stall decode
    if (flit_count > 300) wait_sent(224, 40 * flit_count);
    $display("replay: late acknowledgements from flit %0d", send_index);
    ack_mode  = AckFixed;
    ack_fixed = LateAckDelay;
    for (int offset = 0; offset <= 45; offset += 15) begin
      replay_after(send_index + 1, offset, 1'b0);
      wait_core(60);
    end
    wait_sent(send_index + 40, 40 * flit_count);
    $display("replay: late acknowledgements end at flit %0d", send_index);

    // Random replays to the end
    while (send_index < flit_count - 20) begin
      ack_mode = random_percent(20) ? AckFixed : AckRandom;
      ack_fixed = random_percent(50) ? 1 : AckDelay;
      replay_after(send_index + random_below(6), random_below(LatencyCycles + 2), random_percent(25));
      wait_core(30 + random_below(100));
    end
    ack_mode = AckRandom;
    finish_run();
  endtask

  task automatic run_credits();
    enable_core(case_hist_size);
    ack_mode      = AckRandom;
    latency_armed = 1'b1;
    send_enable   = 1'b1;
    send_limit    = flit_count;

    // Replays, with out_ready random for half of them
    send_mode    = SendRandom;
    send_percent = 60;
    for (int i = 0; i < 12; i++) begin
      ready_mode = (i % 2 == 1) ? ReadyRandom : ReadyHigh;
      replay_after(send_index + random_below(8), random_below(LatencyCycles + 4), random_percent(30));
      wait_core(5 + random_below(10));
    end
    ready_mode = ReadyHigh;
    send_mode  = SendSaturate;

    // ENABLE toggles in traffic: credits already granted are still used
    for (int i = 0; i < 3; i++) begin
      wait_core(100);
      disable_core();
      wait_core(DisableSettle + 150);
      if (link_credits != 0 && send_index < flit_count)
        fail($sformatf("%0d credits left unused after the disable", link_credits));
      wait_idle("idle after a disable in traffic");
      enable_core(case_hist_size);
    end

    // Core reset alone with ENABLE set, then the stream restarts
    wait_core(150);
    core_reset(CoreResetCycles, 0);
    wait_core(100);
    status_subset("STATUS after a core reset");

    // Replays after the restart
    send_mode = SendRandom;
    for (int i = 0; i < 12; i++) begin
      replay_after(send_index + random_below(8), random_below(LatencyCycles + 4), random_percent(30));
      wait_core(5 + random_below(10));
    end
    send_mode = SendSaturate;
    if (replay_count < 20) fail($sformatf("only %0d replays before the stream ended", replay_count));
    finish_run();
  endtask

  // Held replays in three forms: from a refill, from steady traffic, and from
  // steady traffic with out_ready falling after the acknowledgements stop
  task automatic run_cuts();
    enable_core(case_hist_size);
    ack_mode      = AckRandom;
    latency_armed = 1'b1;
    send_enable   = 1'b1;
    send_limit    = flit_count;
    wait_sent(20, 2000);
    for (int round = 0; send_index < flit_count - 40; round++) begin
      for (int depth = 0; depth < 12 && send_index < flit_count - 40; depth++)
        case (round % 3)
          0:       held_replay(depth, 0, -1, 60, -1, 0);
          1:       held_replay(depth, 30, -1, 60, -1, 0);
          default: held_replay(0, 30, -1, 60, depth, 0);
        endcase
      $display("cuts: sweep ends at flit %0d", send_index);
    end
    finish_run();
  endtask

  // Held replays in two more forms: out_ready kept low for a few cycles
  // after the replay edge, and the replay made while the straddling window
  // is still on its way to OUT
  task automatic run_stalls();
    enable_core(case_hist_size);
    ack_mode      = AckRandom;
    latency_armed = 1'b1;
    send_enable   = 1'b1;
    send_limit    = flit_count;
    wait_sent(20, 2000);
    for (int round = 0; send_index < flit_count - 40; round++) begin
      for (int step = 0; step < 16 && send_index < flit_count - 40; step++)
        case (round % 2)
          0:       held_replay(0, 30, 8 * step, 30, 0, 2 + round % 4);
          default: held_replay(round % 4 == 1 ? 0 : 1, 30, 8 * step, 0, -1, 0);
        endcase
      $display("stalls: sweep ends at flit %0d", send_index);
    end
    finish_run();
  endtask

  // Replays timed to ENABLE changes and register accesses. IDLE and a
  // HIST_SIZE write are judged only once the last flit is DrainGuard cycles
  // older than the access, because IDLE reaches STATUS through a two-stage
  // synchronizer and may show the core as it was before that flit arrived.
  bit drain_flits_done = 1'b0;
  int hist_size_now    = HistSizeReset;

  task automatic drain_status(output bit idle_judged, output int start);
    logic [31:0] data;
    start = cycle;
    reg_read(AddrStatus, data);
    idle_judged = data[StatusIdle] === 1'b1 && last_send_cycle < start - DrainGuard;
    if (data[StatusSizeReject] !== size_reject_expected)
      fail($sformatf("STATUS.SIZE_REJECT is %0d, expected %0d", data[StatusSizeReject], size_reject_expected));
    if (idle_judged) begin
      if (ack_position != stream_end(acked))
        fail($sformatf("IDLE read 1 with %0d of %0d acknowledged bytes output", ack_position, stream_end(acked)));
      quiet_after_idle = 1'b1;
    end
  endtask

  // STATUS and HIST_SIZE in turn until a write is accepted after the flits
  task automatic drain_registers();
    logic [31:0] data;
    bit          idle_judged;
    int          read_start;
    int          size;
    int          start;
    int          write_position;
    for (int attempt = 0; attempt < 40; attempt++) begin
      drain_status(idle_judged, read_start);
      size  = (hist_size_now == HistSizeReset) ? 2048 : HistSizeReset;
      start = cycle;
      reg_write_value(AddrHistSize, size);
      write_position = ack_position;
      reg_read(AddrHistSize, data);
      if (data[14:0] == 15'(size)) begin
        hist_size_now = size;
        if (last_send_cycle < start - DrainGuard) begin
          if (write_position != stream_end(acked))
            fail($sformatf("HIST_SIZE accepted with %0d of %0d acknowledged bytes output", write_position,
                           stream_end(acked)));
          quiet_after_idle = 1'b1;
        end
        if (drain_flits_done && last_send_cycle < start - DrainGuard) return;
      end else begin
        if (data[14:0] != 15'(hist_size_now))
          fail($sformatf("HIST_SIZE reads %0d after a rejected write, expected %0d", data[14:0], hist_size_now));
        size_reject_expected = 1'b1;
        if (idle_judged && last_send_cycle < read_start - DrainGuard)
          fail("HIST_SIZE rejected after IDLE read 1 with ENABLE at 0 and no flit sent since");
      end
    end
    fail("no HIST_SIZE write accepted after the drain");
  endtask

  // One or two flits, the last of them replayed `offset` cycles after its
  // transfer and never acknowledged. With two the first is acknowledged one
  // cycle after its transfer, and out_ready is low for `ready_low` cycles
  // from `ready_at` cycles after the replay edge.
  task automatic drain_flits(input int count, input int offset, input int ready_at, input int ready_low);
    ack_mode       = AckFixed;
    ack_fixed      = 1;
    ack_limit      = (count == 2) ? send_index : acked;
    send_limit     = send_index + count;
    replay_offset  = offset;
    replay_trigger = send_index + count - 1;
    send_hold      = 1'b0;
    wait (replay_trigger < 0);
    send_hold      = 1'b1;
    wait (replay_at < 0);
    ack_limit      = -1;
    if (ready_at >= 0) begin
      wait_core(ready_at);
      ready_mode = ReadyLow;
      wait_core(ready_low);
      ready_mode = ReadyHigh;
    end
    drain_flits_done = 1'b1;
  endtask

  // A few flits of normal traffic, the replayed one first
  task automatic drain_resume();
    send_limit = (send_index + 2 < flit_count) ? send_index + 2 : flit_count;
    ack_mode   = AckRandom;
    send_hold  = 1'b0;
    wait_stream(send_limit);
    send_hold  = 1'b1;
  endtask

  // ENABLE falls while the flits are on their way and are replayed
  task automatic drain_disable(input int delay, input int count, input int offset, input int ready_at,
                               input int ready_low);
    drain_flits_done = 1'b0;
    fork
      begin
        disable_core();
        drain_registers();
      end
      begin
        wait_core(delay);
        drain_flits(count, offset, ready_at, ready_low);
      end
    join
    enable_core(HistSizeReset);
    drain_resume();
  endtask

  // ENABLE rises while the flit is on its way and is replayed
  task automatic drain_enable(input int delay, input int count, input int offset, input int ready_at,
                              input int ready_low);
    int start;
    disable_core();
    wait_core(DisableSettle + 40);
    wait_idle("idle before a re-enable sweep step");
    status_since_clear   = '0;
    injected_since_clear = '0;
    start_check_pending  = 1'b1;
    fork
      reg_write_value(AddrCtrl, 32'h1);
      begin
        wait_core(delay);
        drain_flits(count, offset, ready_at, ready_low);
      end
    join
    start = cycle;
    while (start_check_pending && cycle - start < 400) @(posedge core_clk);
    if (start_check_pending) fail("no credit after ENABLE rose");
    start_check_pending = 1'b0;
    drain_resume();
  endtask

  task automatic run_drains();
    enable_core(case_hist_size);
    ack_mode      = AckRandom;
    send_enable   = 1'b1;
    send_limit    = 20;
    wait_stream(20);
    send_hold     = 1'b1;
    for (int offset = 3; offset <= 9; offset++) begin
      for (int delay = 0; delay < 24; delay += 1) drain_disable(delay, 1, offset, -1, 0);
      $display("drains: disable sweep at offset %0d ends at flit %0d", offset, send_index);
    end
    for (int ready_at = 0; ready_at <= 6; ready_at++) begin
      for (int offset = 4; offset <= 8; offset++) drain_disable(2 * ready_at, 2, offset, ready_at, 2);
      drain_disable(2 * ready_at, 2, 6, ready_at, 80);
    end
    $display("drains: out_ready sweep ends at flit %0d", send_index);
    for (int offset = 3; offset <= 9; offset++) begin
      for (int delay = 0; delay < 24; delay += 2) drain_enable(delay, 1, offset, -1, 0);
      drain_enable(4, 2, offset, 0, 80);
      $display("drains: enable sweep at offset %0d ends at flit %0d", offset, send_index);
    end
    send_hold  = 1'b0;
    send_limit = flit_count;
    $display("drains: %0d start checks", start_checks);
    finish_run();
  endtask

  task automatic run_longoffset();
    int  long_seen;
    enable_core(case_hist_size);
    ack_mode      = AckRandom;
    latency_armed = 1'b1;
    send_enable   = 1'b1;
    send_limit    = flit_count;
    long_seen     = 0;

    // Copies from 16,000 bytes back or more, every second one just after a replay
    for (int index = 0; index < flit_count; index++) begin
      if (!has_long_copy(index)) continue;
      long_seen++;
      if (long_seen % 2 == 0) begin
        ack_mode  = AckFixed;
        ack_fixed = AckDelay;
        replay_after(index - 1 > send_index ? index - 1 : send_index, 1, 1'b0);
        ack_mode  = AckRandom;
      end
      wait_sent(index, 400 * flit_count);
    end
    if (long_seen == 0) fail("case has no copy from 16,000 bytes back or more");
    finish_run();
  endtask

  // Flits first to A+1 sent back to back from an idle block, where flit A
  // has the overrunning token and the flits ahead of it keep the parser
  // busy. The overrunning token must not delay flit B past its bound, and A
  // must still raise OVERRUN.
  task automatic overrun_burst(input int first, input int index);
    int    tokens;
    int    position;
    int    checked;
    string what;
    tokens = tokens_before_overrun(index, position);
    what   = $sformatf("burst of flits %0d to %0d (overrun at byte %0d after %0d tokens)", first, index + 1,
                       position, tokens);
    wait_stream(first);
    wait_core(2 * LatencyCycles);
    reg_write_value(AddrStatus, 32'h1 << StatusOverrun);
    status_wait(32'h1 << StatusOverrun, 32'h0, 1, {"OVERRUN cleared before the ", what});
    checked = latency_checked;
    wait_stream(index + 2);
    for (int sent = first + 1; sent <= index + 1; sent++)
      if (transfer_cycle[sent] != transfer_cycle[sent - 1] + 1)
        fail($sformatf("%s: flit %0d sent at cycle %0d, the flit before at cycle %0d", what, sent,
                       transfer_cycle[sent], transfer_cycle[sent - 1]));
    if (latency_checked != checked + index + 2 - first)
      fail($sformatf("%s: latency bound asserted on %0d of its %0d flits", what, latency_checked - checked,
                     index + 2 - first));
    status_wait(32'h1 << StatusOverrun, 32'h1 << StatusOverrun, 10, {"OVERRUN after the ", what});
    $display("malformed: %s sent from cycle %0d, flit A output in cycles %0d to %0d, first byte of flit B in cycle %0d",
             what, transfer_cycle[first], first_byte_cycle[index], last_byte_cycle[index],
             first_byte_cycle[index + 1]);
  endtask

  task automatic run_malformed();
    logic [31:0] data;
    int          pair_first;
    int          first;
    int          position;
    pair_first = flit_count;
    for (int index = flit_count - 2; index >= 0; index--)
      if (tokens_before_overrun(index, position) >= Lanes) pair_first = index;
    if (pair_first == flit_count) fail($sformatf("case has no flit with %0d tokens ahead of an overrun", Lanes));
    enable_core(case_hist_size);
    ack_mode      = AckRandom;
    latency_armed = 1'b1;
    send_enable   = 1'b1;
    send_limit    = pair_first;
    wait_sent(5, 2000);

    // Wrong sequence number, then wrong replay flag
    inject_bad_seq = BadSeqNumber;
    wait (inject_bad_seq == BadSeqNone);
    status_wait(32'h1 << StatusBadSeq, 32'h1 << StatusBadSeq, 10, "BAD_SEQ after a wrong sequence number");
    inject_bad_seq = BadSeqFlag;
    wait (inject_bad_seq == BadSeqNone);

    // Replay flag missing after a replay
    ack_mode  = AckFixed;
    ack_fixed = AckDelay;
    replay_after(send_index + 1, 3, 1'b0);
    inject_bad_seq = BadSeqFlag;
    wait (inject_bad_seq == BadSeqNone);
    ack_mode = AckRandom;

    // Output held: the FIFO fills, then a flit without a credit
    wait_core(50);
    ready_mode = ReadyLow;
    wait_core(400);
    inject_no_credit = 1'b1;
    wait (!inject_no_credit);
    wait_core(100);
    ready_mode = ReadyHigh;
    status_wait(32'h1 << StatusNoCredit, 32'h1 << StatusNoCredit, 10, "NO_CREDIT after a flit without a credit");

    // Acknowledgements outside (acked, last received]
    wait_core(100);
    inject_bad_ack = 1;
    wait (inject_bad_ack == 0);
    status_wait(32'h1 << StatusBadAck, 32'h1 << StatusBadAck, 10, "BAD_ACK after an acknowledgement ahead");
    wait_core(100);
    inject_bad_ack = 2;
    wait (inject_bad_ack == 0);

    // Held output once more, long
    wait_core(200);
    ready_mode = ReadyLow;
    wait_core(1500);
    ready_mode = ReadyHigh;
    status_subset("STATUS after malformed traffic");

    // Overrun bursts from an idle block
    first = pair_first;
    for (int index = pair_first; index + 1 < flit_count; index++) begin
      if (tokens_before_overrun(index, position) < 0) continue;
      overrun_burst(first, index);
      first = index + 2;
    end
    if (first != flit_count) fail($sformatf("case ends with flits %0d to %0d outside an overrun burst", first,
                                            flit_count - 1));
    finish_run();
    reg_read(AddrStatus, data);
    if (data[5:0] !== (case_status | injected_ever))
      fail($sformatf("STATUS sticky bits %02h after the disable, expected %02h", data[5:0], case_status | injected_ever));
  endtask

  task automatic run_regs();
    logic [31:0] data;
    int          start;

    // Reset values and the identifier
    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID");
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    reg_expect(AddrHistSize, 32'hFFFF_FFFF, HistSizeReset, "HIST_SIZE after reset");
    status_wait(32'hFFFF_FFFF, 32'h1 << StatusIdle, 10, "STATUS after reset");

    // Unmapped and read-only addresses
    reg_expect(16'h0010, 32'hFFFF_FFFF, 32'h0, "unmapped 0010");
    reg_expect(16'h0002, 32'hFFFF_FFFF, 32'h0, "unmapped 0002");
    reg_expect(16'hFFFC, 32'hFFFF_FFFF, 32'h0, "unmapped FFFC");
    reg_write_value(16'h0100, 32'hFFFF_FFFF);
    reg_write_value(AddrId, 32'h0);
    reg_write_value(AddrStatus, 32'hFFFF_FFFF);
    reg_expect(16'h0100, 32'hFFFF_FFFF, 32'h0, "unmapped 0100 after a write");
    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID after a write");
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h0, "CTRL after writes elsewhere");
    reg_expect(AddrHistSize, 32'hFFFF_FFFF, HistSizeReset, "HIST_SIZE after writes elsewhere");
    status_wait(32'hFFFF_FFFF, 32'h1 << StatusIdle, 3, "STATUS after writes elsewhere");

    // HIST_SIZE accepted only from 1 to 16,384 while disabled and idle
    reg_write_value(AddrHistSize, 0);
    size_reject_expected = 1'b1;
    reg_expect(AddrHistSize, 32'h7FFF, HistSizeReset, "HIST_SIZE after writing 0");
    reg_expect(AddrStatus, 32'h1 << StatusSizeReject, 32'h1 << StatusSizeReject, "SIZE_REJECT after writing 0");
    reg_write_value(AddrHistSize, 16385);
    reg_expect(AddrHistSize, 32'h7FFF, HistSizeReset, "HIST_SIZE after writing 16385");
    reg_write_value(AddrHistSize, 1);
    reg_expect(AddrHistSize, 32'h7FFF, 1, "HIST_SIZE after writing 1");
    reg_write_value(AddrHistSize, 777);
    reg_expect(AddrHistSize, 32'h7FFF, 777, "HIST_SIZE after writing 777");
    reg_write_value(AddrHistSize, HistSizeReset);
    reg_expect(AddrHistSize, 32'h7FFF, HistSizeReset, "HIST_SIZE after writing 16384");
    reg_expect(AddrStatus, 32'h1 << StatusSizeReject, 32'h1 << StatusSizeReject, "SIZE_REJECT stays set");
    reg_write_value(AddrCtrl, 32'h0);
    reg_expect(AddrStatus, 32'h1 << StatusSizeReject, 32'h1 << StatusSizeReject, "SIZE_REJECT after writing ENABLE 0");

    // ENABLE crossing: no credit before it, credits after it
    start = cycle;
    wait_core(100);
    if (link_credits != 0) fail("credits granted before ENABLE");
    reg_write_value(AddrCtrl, 32'h1);
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h1, "CTRL after enabling");
    reg_expect(AddrStatus, 32'h1 << StatusSizeReject, 32'h0, "SIZE_REJECT after ENABLE 0 to 1");
    start = cycle;
    while (link_credits == 0) begin
      @(posedge core_clk);
      if (cycle - start > 100) begin
        fail("no credit within 100 cycles of ENABLE");
        break;
      end
    end
    status_wait(32'h1 << StatusIdle, 32'h0, 5, "IDLE while enabled");
    reg_write_value(AddrHistSize, 512);
    size_reject_expected = 1'b1;
    reg_expect(AddrHistSize, 32'h7FFF, HistSizeReset, "HIST_SIZE written while enabled");
    reg_expect(AddrStatus, 32'h1 << StatusSizeReject, 32'h1 << StatusSizeReject, "SIZE_REJECT while enabled");

    // Disabled but not idle: output held back
    ack_mode    = AckRandom;
    send_enable = 1'b1;
    send_limit  = flit_count;
    ready_mode  = ReadyLow;
    wait_core(300);
    disable_core();
    wait_core(DisableSettle + 50);
    status_wait(32'h1 << StatusIdle, 32'h0, 3, "IDLE with output held");
    reg_write_value(AddrHistSize, 2048);
    reg_expect(AddrHistSize, 32'h7FFF, HistSizeReset, "HIST_SIZE written while disabled and busy");
    ready_mode = ReadyHigh;
    wait_idle("idle after the output drains");

    // Sticky status is cleared when the core is enabled again
    reg_write_value(AddrCtrl, 32'h1);
    size_reject_expected = 1'b0;
    latency_armed        = 1'b1;
    wait_core(200);
    inject_bad_ack = 1;
    wait (inject_bad_ack == 0);
    status_wait(32'h1 << StatusBadAck, 32'h1 << StatusBadAck, 10, "BAD_ACK crossing to cfg_clk");
    disable_core();
    wait_core(DisableSettle + 40);
    if (link_credits != 0) wait_core(200);
    wait_idle("idle before re-enabling");
    reg_expect(AddrStatus, 32'h1 << StatusBadAck, 32'h1 << StatusBadAck, "BAD_ACK kept while disabled");
    enable_core(case_hist_size);
    status_wait(32'h1 << StatusBadAck, 32'h0, 10, "BAD_ACK cleared by ENABLE");
    status_subset("STATUS in traffic");
    finish_run();
  endtask

  task automatic run_resets();
    int          limit;
    int          position;

    power_up_checks();
    enable_core(case_hist_size);
    ack_mode         = AckRandom;
    latency_armed    = 1'b1;
    garbage_in_reset = 1'b1;
    send_enable      = 1'b1;
    limit            = flit_count < 40 ? flit_count : 40;

    // Core reset alone in traffic; credits start again within six cycles
    wait_sent(limit / 2, 4000);
    core_reset(CoreResetCycles, 0);
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h1, "CTRL right after core reset");
    wait_stream(limit);

    // Cfg reset alone in traffic: ENABLE drops, the core drains and keeps its
    // sticky bits, which STATUS shows again once the reset is over
    send_limit = flit_count;
    wait_sent(send_index + 10, 4000);
    inject_bad_ack = 1;
    wait (inject_bad_ack == 0);
    status_wait(32'h1 << StatusBadAck, 32'h1 << StatusBadAck, 10, "BAD_ACK before cfg reset");
    @(negedge cfg_clk);
    cfg_reset_assert();
    @(negedge cfg_clk);
    reg_addr  = AddrCtrl;
    reg_write = 1'b1;
    reg_wdata = 32'h1;
    reg_req   = 1'b1;
    wait_cfg(CfgResetCycles - 1);
    reg_req   = 1'b0;
    cfg_rst_n = 1'b1;
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h0, "CTRL in the first cycle after cfg reset");
    reg_expect(AddrHistSize, 32'hFFFF_FFFF, HistSizeReset, "HIST_SIZE after cfg reset");
    reg_expect(AddrStatus, 32'h1 << StatusBadAck, 32'h1 << StatusBadAck, "BAD_ACK after cfg reset");
    status_subset("STATUS after cfg reset");
    wait_core(DisableSettle + 100);
    wait_idle("idle after cfg reset");
    enable_core(case_hist_size);

    // Cfg reset in each cfg_clk cycle of a write of ENABLE
    for (int offset = 0; offset < 8; offset++) begin
      disable_core();
      wait_core(DisableSettle + 40);
      wait_idle("idle before a cfg reset sweep step");
      @(negedge cfg_clk);
      reg_addr  = AddrCtrl;
      reg_write = 1'b1;
      reg_wdata = 32'h1;
      reg_req   = 1'b1;
      enable_change_cycle = cycle;
      for (int step = 0; step < offset; step++) begin
        @(negedge cfg_clk);
        enable_change_cycle = cycle;
        if (reg_ack === 1'b1) reg_req = 1'b0;
      end
      cfg_reset_assert();
      wait_cfg(CfgResetCycles);
      cfg_rst_n = 1'b1;
      reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h0, $sformatf("CTRL after cfg reset at step %0d", offset));
      reg_expect(AddrHistSize, 32'hFFFF_FFFF, HistSizeReset, "HIST_SIZE after cfg reset");
      wait_core(DisableSettle + 60);
      wait_idle("idle after a cfg reset sweep step");
      enable_core(case_hist_size);
      position = stream_end(send_index + 3 < flit_count ? send_index + 3 : flit_count - 1);
      wait_output(position, 4000);
    end

    // Core reset in each core_clk cycle of the ENABLE crossing
    for (int offset = 0; offset < 32; offset++) begin
      disable_core();
      wait_core(DisableSettle + 40);
      wait_idle("idle before a core reset sweep step");
      fork
        reg_write_value(AddrCtrl, 32'h1);
        core_reset(CoreResetCycles, offset);
      join
      wait_core(40);
      wait_output(stream_end(4), 4000);
    end

    // Both resets together at their minimum lengths, in traffic
    wait_sent(send_index + 10, 4000);
    both_resets(1'b0);
    reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'h0, "CTRL after both resets");
    enable_core(case_hist_size);

    finish_run();
  endtask

  // ===========================================================================
  // STATUS clear
  // ===========================================================================

  // Clear edge of a STATUS write whose reg_req rises at a given time
  function automatic int clear_edge_for(input real request_ns);
    return edge_after(request_ns + 1.5 * CfgPeriodNs) + ClearStages;
  endfunction

  task automatic status_read_judged(input bit chained, input bit exact, input string what);
    logic [31:0] data;
    reg_chained = chained;
    reg_read(AddrStatus, data);
    status_judge(data, ack_rise_ns, exact, what);
  endtask

  task automatic older_events();
    bad_ack_at = cycle + 2;
    if (link_credits == 0) no_credit_at = cycle + 2;
    wait_core(6);
  endtask

  task automatic check_clear_edge(input int back, input int predicted);
    if (clear_first[clear_total - back] != predicted)
      fail($sformatf("clear edge %0d, the bench placed its events for %0d", clear_first[clear_total - back], predicted));
  endtask

  // Event of one bit placed `offset` edges from the clear edge of that bit,
  // then a read at the fastest timing and a read once everything has settled
  task automatic clear_at_event(input int index, input int offset);
    int clear_edge;
    older_events();
    @(negedge cfg_clk);
    clear_edge = clear_edge_for($realtime + CfgPeriodNs);
    if (index == StatusBadAck) bad_ack_at   = clear_edge - EventStages + offset;
    else                       no_credit_at = clear_edge - EventStages + offset;
    reg_write_value(AddrStatus, 32'h1 << index);
    check_clear_edge(1, clear_edge);
    status_read_judged(1'b1, 1'b1, $sformatf("read right after a clear of bit %0d with an event %0d edges from the clear edge",
                                             index, offset));
    wait_cfg(4);
    status_read_judged(1'b0, 1'b1, $sformatf("clear of bit %0d with an event %0d edges from the clear edge", index, offset));
  endtask

  // Two writes at the fastest timing, NO_CREDIT placed `offset` edges from
  // the first clear edge and BAD_ACK from the second
  task automatic clear_pair(input logic [5:0] first_mask, input logic [5:0] second_mask, input int offset);
    int first_edge;
    int second_edge;
    older_events();
    @(negedge cfg_clk);
    first_edge   = clear_edge_for($realtime + CfgPeriodNs);
    second_edge  = clear_edge_for($realtime + 5.0 * CfgPeriodNs);
    no_credit_at = first_edge - EventStages + offset;
    bad_ack_at   = second_edge - EventStages + offset;
    reg_write_value(AddrStatus, first_mask);
    reg_chained = 1'b1;
    reg_write_value(AddrStatus, second_mask);
    check_clear_edge(2, first_edge);
    check_clear_edge(1, second_edge);
    status_read_judged(1'b1, 1'b1, $sformatf("read right after clears %02h then %02h, events at offset %0d", first_mask,
                                             second_mask, offset));
    wait_cfg(4);
    status_read_judged(1'b0, 1'b1, $sformatf("clears %02h then %02h, events at offset %0d", first_mask, second_mask,
                                             offset));
  endtask

  // A flit of at most 32 bytes is sent with ENABLE at 0 and held in the
  // egress while ENABLE rises again, so the core starts only after out_ready
  // rises `ready_lead` edges before the clear edge. BAD_SEQ and BAD_ACK are older, the clear
  // takes BAD_ACK and a new BAD_ACK comes `offset` edges from the clear edge.
  task automatic clear_at_start(input int ready_lead, input int offset, output bit on_start);
    int clear_edge;
    int start;
    on_start = 1'b0;
    while (send_index < flit_count && (flit_length[send_index] == 0 || flit_length[send_index] > 32)) begin
      send_limit = send_index + 1;
      send_hold  = 1'b0;
      wait_stream(send_limit);
      send_hold  = 1'b1;
    end
    if (send_index >= flit_count) begin
      fail("no flit of 32 bytes or fewer left for the start cases");
      return;
    end

    // Word held with ENABLE at 0, so that the flits use credits granted
    // before and the credits held stay below 8 until the start
    disable_core();
    wait_core(DisableSettle);
    ready_mode = ReadyLow;
    send_limit = send_index + 1;
    send_hold  = 1'b0;
    start      = cycle;
    while (!(acked >= send_limit - 1 && out_valid === 1'b1) && cycle - start < 400) @(posedge core_clk);
    if (out_count != 6'(flit_length[send_limit - 1]))
      $display("status_clear: flit %0d held as a word of %0d of its %0d bytes", send_limit - 1, out_count,
               flit_length[send_limit - 1]);
    inject_bad_seq = BadSeqNumber;
    wait (inject_bad_seq == BadSeqNone);
    send_hold = 1'b1;
    bad_ack_at = cycle + 2;
    wait_core(4);
    reg_write_value(AddrCtrl, 32'h1);

    @(negedge cfg_clk);
    clear_edge = clear_edge_for($realtime + CfgPeriodNs);
    bad_ack_at = clear_edge - EventStages + offset;
    fork
      reg_write_value(AddrStatus, 32'h1 << StatusBadAck);
      begin
        while (cycle < clear_edge - ready_lead - 1) @(posedge core_clk);
        ready_mode = ReadyHigh;
      end
    join
    check_clear_edge(1, clear_edge);
    start = cycle;
    while (start_pending && cycle - start < 400) @(posedge core_clk);
    if (start_pending) begin
      fail("no credit after ENABLE rose with a word held");
      start_pending = 1'b0;
      return;
    end
    on_start = (start_edge == clear_edge);
    wait_cfg(2);
    status_read_judged(1'b0, 1'b1, $sformatf("clear %0d edges from the start edge, BAD_ACK %0d edges from the clear edge",
                                             clear_edge - start_edge, offset));
    wait_output(stream_end(send_limit - 1), 400);
  endtask

  task automatic run_status_clear();
    bit   on_start;
    int   lead;
    int   start_hits;
    logic [31:0] data;

    $display("status_clear: from cycle %0d", cycle);
    status_judged = 1'b1;
    latency_armed = 1'b0;
    core_reset(CoreResetCycles, 0);

    // Event at the clear edge, one before and one after, core idle
    for (int offset = -3; offset <= 3; offset++) begin
      clear_at_event(StatusNoCredit, offset);
      clear_at_event(StatusBadAck, offset);
    end

    // Two writes at the fastest timing
    for (int offset = -1; offset <= 1; offset++) begin
      clear_pair(6'h30, 6'h20, offset);
      clear_pair(6'h20, 6'h30, offset);
      clear_pair(6'h10, 6'h00, offset);
    end

    // The write ignores IDLE and SIZE_REJECT
    reg_write_value(AddrHistSize, 0);
    size_reject_expected = 1'b1;
    reg_write_value(AddrStatus, 32'hFFFF_FFFF);
    reg_chained = 1'b1;
    reg_expect(AddrStatus, 32'h1 << StatusIdle | 32'h1 << StatusSizeReject, 32'h1 << StatusIdle | 32'h1 << StatusSizeReject,
               "IDLE and SIZE_REJECT after a STATUS write of all ones");
    $display("status_clear: idle cases end at cycle %0d", cycle);

    // Clears in traffic, each read at the fastest timing
    core_reset(CoreResetCycles, 0);
    enable_core(case_hist_size);
    ack_mode     = AckRandom;
    send_mode    = SendRandom;
    send_percent = 80;
    send_enable  = 1'b1;
    send_limit   = flit_count < 40 ? flit_count : 40;
    ready_mode   = ReadyRandom;
    for (int i = 0; i < 8; i++) begin
      inject_bad_ack = 1 + i % 2;
      wait (inject_bad_ack == 0);
      inject_bad_seq = BadSeqNumber;
      wait (inject_bad_seq == BadSeqNone);
      wait_core(20 + random_below(30));
      status_read_judged(1'b0, 1'b1, "STATUS in traffic before a clear");
      reg_write_value(AddrStatus, (i % 3 == 0) ? 32'h3F : (i % 3 == 1) ? 32'h28 : 32'h08);
      status_read_judged(1'b1, 1'b1, "read right after a clear in traffic");
    end
    ready_mode = ReadyHigh;
    wait_stream(send_limit);
    send_hold  = 1'b1;
    send_mode  = SendSaturate;
    $display("status_clear: traffic cases end at cycle %0d", cycle);

    // Clear at the start edge: the lead of out_ready is found with the
    // event on the clear edge, then the events one edge either side
    start_hits = 0;
    lead       = -1;
    for (int step = 0; step <= 8 && lead < 0; step++) begin
      clear_at_start(step, 0, on_start);
      if (on_start) begin
        lead = step;
        start_hits++;
      end
    end
    if (lead >= 0) begin
      for (int offset = -1; offset <= 1; offset += 2) begin
        clear_at_start(lead, offset, on_start);
        if (on_start) start_hits++;
      end
    end
    if (start_hits < 3)
      fail($sformatf("a clear edge met the start edge in %0d of the 3 start cases (out_ready lead %0d)", start_hits, lead));
    $display("status_clear: start cases end at cycle %0d, out_ready lead %0d", cycle, lead);

    // Clear with the core drained and ENABLE at 0
    send_hold  = 1'b0;
    send_limit = flit_count;
    wait_stream(flit_count);
    disable_core();
    wait_core(DisableSettle);
    wait_idle("idle before the clear with ENABLE at 0");
    bad_ack_at = cycle + 2;
    wait_core(6);
    reg_write_value(AddrStatus, 32'h3F);
    reg_chained = 1'b1;
    reg_read(AddrStatus, data);
    status_judge(data, ack_rise_ns, 1'b1, "read right after a clear with the core idle and ENABLE at 0");
    if (data[StatusIdle] !== 1'b1) fail("IDLE not read 1 right after a clear with the core idle");
    $display("status_clear: %0d clears, %0d judged reads, %0d cycles", clear_total, judged_reads, cycle);
  endtask

  // Core reset with its release placed `release_offset` edges from the first
  // edge after the write edge. BAD_ACK is older, the write clears NO_CREDIT,
  // and NO_CREDIT comes again at the third edge after the release.
  task automatic clear_core_reset(input int release_offset, output int clear_to_event);
    int write_edge;
    bad_ack_at = cycle + 2;
    wait_core(6);
    @(negedge cfg_clk);
    write_edge              = edge_after($realtime + 2.5 * CfgPeriodNs);
    reset_length            = CoreResetCycles;
    reset_at                = write_edge + release_offset - CoreResetCycles;
    no_credit_after_release = 1'b1;
    fork
      reg_write_value(AddrStatus, 32'h1 << StatusNoCredit);
      begin
        wait (reset_at < 0);
        wait (!in_core_reset);
      end
    join
    clear_to_event = clear_first[clear_total - 1] - (release_cycle + ReleaseIgnored + EventStages);
    wait_core(8);
    status_read_judged(1'b0, 1'b1, $sformatf("core reset released %0d edges from the write edge, clear edge %0d from the first event",
                                             release_offset, clear_to_event));
  endtask

  // Cfg reset asserted `delay_ns` after the write edge of a BAD_ACK clear,
  // with NO_CREDIT and BAD_ACK older and the toggle of the given parity
  // before the write
  task automatic clear_cfg_reset(input real delay_ns, input int parity);
    older_events();
    if (status_writes % 2 != parity) reg_write_value(AddrStatus, 32'h0);
    fork
      reg_write_value(AddrStatus, 32'h1 << StatusBadAck);
      begin
        @(posedge reg_ack);
        #(delay_ns);
        cfg_reset_assert();
        #(CfgResetCycles * CfgPeriodNs);
        cfg_rst_n = 1'b1;
      end
    join
    wait_cfg(2);
    status_read_judged(1'b0, 1'b1, $sformatf("cfg reset %0.1f ns after the write edge, toggle parity %0d", delay_ns,
                                             parity));
  endtask

  // STATUS write of all ones, with both resets or the cfg reset alone
  // asserted `delay_ns` after its reg_req rose (the write edge is 7.5 ns in)
  task automatic clear_raw_reset(input real delay_ns, input bit with_core);
    older_events();
    if (with_core) no_credit_after_release = 1'b1;
    @(negedge cfg_clk);
    reg_addr  = AddrStatus;
    reg_write = 1'b1;
    reg_wdata = 32'h3F;
    reg_req   = 1'b1;
    #(delay_ns);
    if (with_core) begin
      reset_length = CoreResetCycles;
      reset_at     = cycle + 1;
    end
    cfg_reset_assert();
    #(CfgResetCycles * CfgPeriodNs);
    cfg_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    wait (!in_core_reset && reset_at < 0);
    wait_cfg(2);
    status_read_judged(1'b0, 1'b1, $sformatf("%s %0.1f ns after reg_req of a STATUS write rose",
                                             with_core ? "both resets" : "cfg reset", delay_ns));
    if (with_core) begin
      reg_write_value(AddrStatus, 32'h1 << StatusNoCredit);
      wait_cfg(3);
      status_read_judged(1'b0, 1'b1, "clear written after both resets");
    end
  endtask

  task automatic power_up_checks();
    // A request in the first cfg_clk cycle after the power-up resets
    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID in the first cycle after cfg reset");
    if (event_total == 0) fail("no NO_CREDIT flit after the power-up resets");
    status_read_judged(1'b0, 1'b1, "STATUS after the power-up resets, NO_CREDIT from the third edge");
  endtask

  task automatic run_status_resets();
    int clear_to_event;
    int in_reset;
    int before_event;
    int after_event;

    $display("status_resets: from cycle %0d", cycle);
    status_judged = 1'b1;
    latency_armed = 1'b0;
    core_reset(CoreResetCycles, 0);

    // Core reset alone, released from 12 edges before the write edge to 5 after
    in_reset     = 0;
    before_event = 0;
    after_event  = 0;
    for (int offset = -12; offset <= 5; offset++) begin
      clear_core_reset(offset, clear_to_event);
      if (clear_to_event < -EventStages - ReleaseIgnored + 2) in_reset++;
      else if (clear_to_event <= 0)                            before_event++;
      else                                                     after_event++;
    end
    if (in_reset == 0 || before_event == 0 || after_event == 0)
      fail($sformatf("core reset sweep: %0d clears in reset, %0d before the first event, %0d after it", in_reset,
                     before_event, after_event));

    // Cfg reset alone: after the write edge, cutting the write, and on its own
    for (int step = 0; step < 12; step++) clear_cfg_reset(0.3 + 0.8 * (step / 2), step % 2);
    clear_raw_reset(2.0, 1'b0);
    clear_raw_reset(6.5, 1'b0);
    if (status_writes % 2 == 1) reg_write_value(AddrStatus, 32'h0);
    reg_write_value(AddrStatus, 32'h30);
    if (status_writes % 2 == 0) fail("toggle parity not odd before the cfg reset alone");
    no_credit_at = cycle + 2;
    bad_ack_at   = cycle + 2;
    wait_core(6);
    @(negedge cfg_clk);
    cfg_reset_assert();
    wait_cfg(CfgResetCycles);
    cfg_rst_n = 1'b1;
    wait_cfg(1);
    status_read_judged(1'b0, 1'b1, "cfg reset with the toggle odd and NO_CREDIT and BAD_ACK set");

    // Both resets, before, at, across and after the write edge
    clear_raw_reset(3.5, 1'b1);
    clear_raw_reset(7.6, 1'b1);
    clear_raw_reset(8.4, 1'b1);
    clear_raw_reset(9.2, 1'b1);
    clear_raw_reset(10.0, 1'b1);
    clear_raw_reset(12.0, 1'b1);
    $display("status_resets: %0d clears, %0d judged reads, %0d cycles", clear_total, judged_reads, cycle);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    case_name = (test_name == "cuts" || test_name == "stalls") ? "overlap" :
                (test_name == "status_clear") ? "regs" : (test_name == "status_resets") ? "resets" : test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    case (test_name)
      "workload":   begin cfg_phase_ns = 0.00; max_cycles = 30000; end
      "random":     begin cfg_phase_ns = 0.73; max_cycles = 30000; end
      "overlap":    begin cfg_phase_ns = 1.91; max_cycles = 15000; end
      "replay":     begin cfg_phase_ns = 3.37; max_cycles = 40000; end
      "credits":    begin cfg_phase_ns = 4.13; max_cycles = 30000; end
      "longoffset": begin cfg_phase_ns = 2.59; max_cycles = 15000; end
      "cuts":       begin cfg_phase_ns = 2.21; max_cycles = 30000; end
      "stalls":     begin cfg_phase_ns = 1.57; max_cycles = 30000; end
      "malformed":  begin cfg_phase_ns = 1.21; max_cycles = 20000; end
      "regs":       begin cfg_phase_ns = 3.83; max_cycles = 20000; end
      "resets":     begin cfg_phase_ns = 0.47; max_cycles = 40000; end
      "drains":     begin cfg_phase_ns = 2.93; max_cycles = 80000; end
      "status_clear":  begin cfg_phase_ns = 3.83; max_cycles = 20000; end
      "status_resets": begin cfg_phase_ns = 0.47; max_cycles = 20000; end
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    void'($value$plusargs("ack_delay=%d", ack_forced));
    seed = 0;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h9E37_79B9;
    if (random_state == 0) random_state = 32'h1;
    $display("run %s: core_clk %0.3f ns, cfg_clk %0.1f ns with phase %0.2f ns, case %s", test_name,
             core_period_ns, CfgPeriodNs, cfg_phase_ns, case_name);

    load_case(case_name);
    if (error_count > 0) begin
      $display("BENCH FAIL: run %s could not load case %s", test_name, case_name);
      $finish;
    end
    send_limit  = flit_count;
    max_cycles += 40 * flit_count + byte_count / 4;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    // Both resets are low from time zero. The resets run releases them after
    // exactly their minimum lengths, from the start state of the simulator.
    clocks_started = 1'b1;
    if (test_name == "resets" || test_name == "status_resets") begin
      no_credit_after_release = 1'b1;
      both_resets(1'b1);
    end else begin
      wait_core(3);
      power_up_reset();
    end

    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "overlap":    run_overlap();
      "replay":     run_replay();
      "credits":    run_credits();
      "longoffset": run_longoffset();
      "cuts":       run_cuts();
      "stalls":     run_stalls();
      "malformed":  run_malformed();
      "regs": begin
        run_regs();
        run_status_clear();
      end
      "resets": begin
        run_resets();
        run_status_resets();
      end
      "status_clear":  run_status_clear();
      "status_resets": begin
        power_up_checks();
        run_status_resets();
      end
      "drains":     run_drains();
      default: ;
    endcase

    if (error_count == 0) $display("BENCH PASS");
    else                  $display("BENCH FAIL: run %s, %0d failed checks", test_name, error_count);
    $finish;
  end

endmodule
