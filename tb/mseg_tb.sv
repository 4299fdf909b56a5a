// Top-level testbench of the segmenter, checked beat by beat against the frame model's cases
`timescale 1ns/1ps

module mseg_tb;

  // Figures from the specification
  localparam int RESET_CYCLES = 16;
  localparam int RESET_WINDOW = 2;
  localparam int READY_AFTER_RESET = 24;
  localparam int PASS_CYCLES_MAX = 2200;
  localparam int POINTS_MAX = 2048;

  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 4096;
  localparam int INFO_DEPTH = 512;
  localparam int SETTLE_CYCLES = 40;
  localparam int ERROR_LIMIT = 20;
  localparam longint CYCLE_LIMIT = 64'd20000000;

  // Segment ends, as model/gen_cases.py writes them
  localparam int COMPLETE = 0;
  localparam int RESET_IN_LOAD = 1;
  localparam int RESET_IN_PROCESSING = 2;
  localparam int RESET_IN_OUTPUT = 3;
  localparam int RESET_ANYWHERE = 4;

  // Beat flags
  localparam logic [3:0] FRAME_START = 4'd1;
  localparam logic [3:0] FRAME_END = 4'd2;
  localparam logic [3:0] HEADER_BEAT = 4'd1;
  localparam logic [3:0] LABEL_BEAT = 4'd2;
  localparam logic [3:0] STATUS1_BEAT = 4'd4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire [3:0] scan_out;

  mseg dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string case_dir;
  string case_names [$];
  int in_gap_pct;
  int out_stall_pct;
  bit long_stalls;
  bit print_figures;
  real period_ns;

  // An input line may start with the number of further copies of its beat (bits 147:132).
  logic [147:0] in_beats [IN_DEPTH];
  logic [67:0] out_beats [OUT_DEPTH];
  logic [31:0] info [INFO_DEPTH];
  logic [31:0] case_info [INFO_DEPTH];

  // Random source
  logic [31:0] random_state;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit > 0) ? int'(random_state % limit) : 0;
  endfunction

  // Failures
  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  // Segment state
  int segment_count = 0;
  int segment = 0;
  int in_start = 0;
  int in_end = 0;
  int in_pointer = 0;
  int repeats_left = 0;
  int out_start = 0;
  int out_end = 0;
  int out_pointer = 0;
  int segment_end = COMPLETE;
  int watchdog_limit = 0;
  int frames_due = 0;
  bit ready_seen = 1'b0;
  bit segment_done = 1'b0;
  int settle = 0;

  // Reset state
  bit power_up = 1'b1;
  bit fall_request = 1'b0;
  bit rise_request = 1'b0;
  int reset_edges = 0;
  bit awaiting_ready = 1'b0;
  int edges_since_rise = 0;
  bit abort_armed = 1'b0;
  int abort_kind = COMPLETE;
  int abort_in_target = -1;
  int abort_out_target = -1;
  int abort_delay = 0;
  bit abort_counting = 1'b0;

  // Stream state
  bit hold_pending = 1'b0;
  logic [63:0] held_data;
  int long_stall_left = 0;
  int idle_cycles = 0;

  // What each run owes
  int beats_compared = 0;
  int tags_compared = 0;
  int tags_nonzero = 0;
  int status1_seen = 0;
  int longest_pass = -1;
  int longest_pass_points = 0;
  int aborts_planned = 0;
  int aborts_done = 0;
  int abort_phases = 0;
  int window_in_transfers = 0;
  int window_out_transfers = 0;
  int resets_with_both_streams = 0;
  bit window_ready = 1'b1;
  int output_resets = 0;
  int long_stalls_done = 0;
  int backpressure_cycles = 0;
  int ready_rises = 0;

  // Header error flags, each checked against its frame's own status 0
  bit header_pending = 1'b0;
  logic [2:0] header_flags;
  int flags_compared = 0;
  int flags_detected_only = 0;
  int flags_packet_only = 0;
  int flags_both = 0;
  int flags_neither = 0;
  logic [15:0] packet_bits_alone = '0;
  logic [15:0] detected_bits_alone = '0;
  bit packet_saturated = 1'b0;
  bit detected_saturated = 1'b0;

  // Cycle of each frame's first input beat, in runs that print figures
  longint frame_starts [$];

  // Setup
  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    in_gap_pct = 10;
    out_stall_pct = 20;
    long_stalls = 1'b0;
    print_figures = 1'b0;
    seed = 1;
    case (test_name)
      "workload": begin
        in_gap_pct = 0;
        out_stall_pct = 0;
        print_figures = 1'b1;
        seed = 11;
      end
      "back_to_back": seed = 12;
      "small_objects": seed = 13;
      "unsampleable": seed = 14;
      "label_stall": begin
        in_gap_pct = 5;
        out_stall_pct = 40;
        long_stalls = 1'b1;
        seed = 15;
      end
      "inject": begin
        in_gap_pct = 5;
        out_stall_pct = 10;
        print_figures = 1'b1;
        seed = 16;
      end
      "reset_traffic": begin
        in_gap_pct = 0;
        out_stall_pct = 10;
        seed = 17;
      end
      "reset_alone": begin
        in_gap_pct = 30;
        out_stall_pct = 30;
        seed = 18;
      end
      "packets": begin
        in_gap_pct = 20;
        out_stall_pct = 10;
        seed = 19;
      end
      "settings": seed = 20;
      "thresholds": seed = 21;
      "saturation": seed = 22;
      "tags": begin
        in_gap_pct = 0;
        out_stall_pct = 10;
        seed = 23;
      end
      default: begin
        errors++;
        $display("ERROR: unknown or missing +test=%s", test_name);
        finish_run();
      end
    endcase
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    void'(random_below(2));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    case_dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", case_dir));
    split_cases(case_name);
    load_cases();
    for (int s = 0; s < segment_count; s++)
      if (info[1 + 6 * s + 4] != COMPLETE)
        aborts_planned++;
    $display("test %s, case %s, seed %0d, %0d segment(s), clock %0.3f ns", test_name, case_name, seed,
             segment_count, period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Cases, played one after another with a reset between them
  function automatic void split_cases(input string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic load_cases();
    int in_total = 0;
    int out_total = 0;
    int segments;
    int last;
    segment_count = 0;
    foreach (case_names[c]) begin
      case_info[0] = '0;
      $readmemh({case_dir, "/", case_names[c], "/info.hex"}, case_info);
      segments = case_info[0];
      if (^case_info[0] === 1'bx || segments < 1 || (segment_count + segments) * 6 + 1 > INFO_DEPTH) begin
        errors++;
        $display("ERROR: no readable case in %s/%s", case_dir, case_names[c]);
        finish_run();
        return;
      end
      $readmemh({case_dir, "/", case_names[c], "/in.hex"}, in_beats, in_total);
      $readmemh({case_dir, "/", case_names[c], "/out.hex"}, out_beats, out_total);
      for (int s = 0; s < segments; s++) begin
        for (int k = 0; k < 6; k++)
          info[1 + 6 * (segment_count + s) + k] = case_info[1 + 6 * s + k];
        info[1 + 6 * (segment_count + s)] += in_total;
        info[1 + 6 * (segment_count + s) + 2] += out_total;
      end
      last = 1 + 6 * (segments - 1);
      in_total += case_info[last] + case_info[last + 1];
      out_total += case_info[last + 2] + case_info[last + 3];
      segment_count += segments;
    end
    info[0] = segment_count;
  endtask

  // rst_n moves at falling edges only, so every rising edge sees it settled
  always @(negedge clk) begin
    if (fall_request) begin
      rst_n = 1'b0;
      fall_request = 1'b0;
    end
    if (rise_request) begin
      rst_n = 1'b1;
      rise_request = 1'b0;
      awaiting_ready = 1'b1;
      edges_since_rise = 0;
      power_up = 1'b0;
    end
  end

  // Segments
  function automatic bit has_flag(input logic [3:0] flags, input logic [3:0] flag);
    return (flags & flag) != 4'd0;
  endfunction

  // A reset in load falls after beat i, with at least three more points of the frame to come
  function automatic bit mid_load(input int i, input bit loading);
    if (!loading || i + 3 >= in_end)
      return 1'b0;
    for (int k = i; k <= i + 3; k++)
      if (has_flag(in_beats[k][128 +: 4], FRAME_END))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int pick_load_beat();
    int candidates = 0;
    int chosen;
    bit loading = 1'b0;
    for (int i = in_start; i < in_end; i++) begin
      if (has_flag(in_beats[i][128 +: 4], FRAME_START)) loading = 1'b1;
      if (mid_load(i, loading)) candidates++;
      if (has_flag(in_beats[i][128 +: 4], FRAME_END)) loading = 1'b0;
    end
    chosen = random_below(candidates);
    loading = 1'b0;
    for (int i = in_start; i < in_end; i++) begin
      if (has_flag(in_beats[i][128 +: 4], FRAME_START)) loading = 1'b1;
      if (mid_load(i, loading)) begin
        if (chosen == 0) return i;
        chosen--;
      end
      if (has_flag(in_beats[i][128 +: 4], FRAME_END)) loading = 1'b0;
    end
    return -1;
  endfunction

  // A reset in output falls with at least three beats of the first frame still to come
  function automatic int pick_output_beat();
    int last = out_start;
    while (last < out_end && !has_flag(out_beats[last][64 +: 4], STATUS1_BEAT))
      last++;
    if (last - 3 < out_start)
      return -1;
    return out_start + random_below(last - 2 - out_start);
  endfunction

  task automatic start_segment(input int number);
    int base;
    segment = number;
    base = 1 + 6 * number;
    in_start = info[base];
    in_end = in_start + info[base + 1];
    out_start = info[base + 2];
    out_end = out_start + info[base + 3];
    segment_end = info[base + 4];
    watchdog_limit = info[base + 5];
    if (in_end > IN_DEPTH || out_end > OUT_DEPTH)
      fail($sformatf("segment %0d does not fit the bench's arrays", number));
    in_pointer = in_start;
    repeats_left = (in_start < in_end) ? int'(in_beats[in_start][132 +: 16]) : 0;
    out_pointer = out_start;
    header_pending = 1'b0;
    frames_due = 0;
    ready_seen = 1'b0;
    segment_done = 1'b0;
    settle = 0;
    hold_pending = 1'b0;
    long_stall_left = 0;
    abort_armed = (segment_end != COMPLETE);
    abort_counting = 1'b0;
    abort_kind = segment_end;
    if (abort_kind == RESET_ANYWHERE)
      abort_kind = RESET_IN_LOAD + random_below(3);
    abort_in_target = -1;
    abort_out_target = -1;
    abort_delay = 0;
    case (abort_kind)
      RESET_IN_LOAD: abort_in_target = pick_load_beat();
      RESET_IN_PROCESSING: abort_delay = 1 + random_below(200);
      RESET_IN_OUTPUT: abort_out_target = pick_output_beat();
      default: ;
    endcase
    if (abort_armed && abort_kind == RESET_IN_LOAD && abort_in_target < 0)
      fail($sformatf("segment %0d has no load phase to reset in", number));
    if (abort_armed && abort_kind == RESET_IN_OUTPUT && abort_out_target < 0)
      fail($sformatf("segment %0d has no output phase to reset in", number));
    // Output resets alternate between a sink that takes beats in the first edges and one that stalls
    if (abort_armed && abort_kind == RESET_IN_OUTPUT) begin
      window_ready = (output_resets % 2 == 0);
      output_resets++;
    end else begin
      window_ready = (random_below(2) == 1);
    end
    // The first beat is offered from the first cycle after reset ends
    in_valid <= (in_start < in_end);
    in_data <= in_beats[in_start][127:0];
  endtask

  task automatic request_reset();
    fall_request = 1'b1;
    reset_edges = 0;
  endtask

  // Output beat check
  task automatic check_output();
    logic [3:0] flags;
    logic [63:0] expected;
    logic [63:0] mask;
    int passes;
    int points;
    int cycles;
    if (out_pointer >= out_end) begin
      fail($sformatf("unexpected output beat %h", out_data));
      return;
    end
    flags = out_beats[out_pointer][64 +: 4];
    expected = out_beats[out_pointer][63:0];
    mask = has_flag(flags, STATUS1_BEAT) ? 64'hFFFF_FFFF_FFFF_0000 : '1;
    if ((out_data & mask) !== (expected & mask))
      fail($sformatf("output beat %0d of segment %0d is %h, expected %h",
                     out_pointer - out_start, segment, out_data, expected));
    beats_compared++;
    if (has_flag(flags, HEADER_BEAT)) begin
      tags_compared++;
      if (expected[52:48] != 5'd0)
        tags_nonzero++;
      if (out_data[52:48] !== expected[52:48])
        fail($sformatf("frame tag %h in output beat %0d of segment %0d, expected %h",
                       out_data[52:48], out_pointer - out_start, segment, expected[52:48]));
      if (out_data[55] !== 1'b0)
        fail($sformatf("header bit 55 is %b in segment %0d", out_data[55], segment));
      header_flags = out_data[55:53];
      header_pending = 1'b1;
    end
    // Status 0 is the beat before status 1.
    if (out_pointer + 1 < out_end && has_flag(out_beats[out_pointer + 1][64 +: 4], STATUS1_BEAT))
      check_error_flags();
    if (has_flag(flags, STATUS1_BEAT)) begin
      passes = int'(out_data[47:32]);
      points = int'(out_data[31:16]);
      cycles = int'(out_data[15:0]);
      status1_seen++;
      frames_due--;
      if (passes > 0 && (cycles <= points + 16 || cycles > PASS_CYCLES_MAX))
        fail($sformatf("longest pass of %0d points took %0d cycles", points, cycles));
      if (passes > 0 && cycles > longest_pass) begin
        longest_pass = cycles;
        longest_pass_points = points;
      end
      if (print_figures && frame_starts.size() > 0)
        $display("frame %0d: %0d cycles from its first input beat to its last output beat",
                 status1_seen, cycle - frame_starts.pop_front());
    end
    out_pointer++;
  endtask

  // Header bits 54 and 53 say whether status 0's packet error and detected counts are not zero
  task automatic check_error_flags();
    logic [15:0] packet_errors;
    logic [15:0] detected;
    packet_errors = out_data[47:32];
    detected = out_data[31:16];
    if (!header_pending) begin
      fail($sformatf("status 0 %h of segment %0d follows no header", out_data, segment));
      return;
    end
    header_pending = 1'b0;
    flags_compared++;
    if (header_flags[1] !== (packet_errors != 16'd0))
      fail($sformatf("header bit 54 is %b, but status 0 reports %0d packet errors",
                     header_flags[1], packet_errors));
    if (header_flags[0] !== (detected != 16'd0))
      fail($sformatf("header bit 53 is %b, but status 0 reports %0d detected words",
                     header_flags[0], detected));
    case ({packet_errors != 16'd0, detected != 16'd0})
      2'b01: flags_detected_only++;
      2'b10: flags_packet_only++;
      2'b11: flags_both++;
      default: flags_neither++;
    endcase
    if ($countones(packet_errors) == 1)
      packet_bits_alone |= packet_errors;
    if ($countones(detected) == 1)
      detected_bits_alone |= detected;
    if (packet_errors == 16'hFFFF)
      packet_saturated = 1'b1;
    if (detected == 16'hFFFF)
      detected_saturated = 1'b1;
  endtask

  // Every rising edge: checks first, then the next cycle's stimulus
  always @(posedge clk) begin
    bit in_transfer;
    bit out_transfer;
    bit in_window;
    if (!finished) begin
      cycle++;
      idle_cycles++;
      in_transfer = in_valid && (in_ready === 1'b1);
      out_transfer = (out_valid === 1'b1) && out_ready;
      in_window = 1'b0;

      // Reset entry and release
      if (!rst_n) begin
        reset_edges++;
        idle_cycles = 0;
        if (reset_edges == 1 && !power_up && in_valid && out_valid === 1'b1)
          resets_with_both_streams++;
        if (reset_edges > RESET_WINDOW) begin
          if (in_ready !== 1'b0)
            fail($sformatf("in_ready is %b at edge %0d of reset", in_ready, reset_edges));
          if (out_valid !== 1'b0)
            fail($sformatf("out_valid is %b at edge %0d of reset", out_valid, reset_edges));
          in_transfer = 1'b0;
          out_transfer = 1'b0;
          hold_pending = 1'b0;
        end else begin
          in_window = 1'b1;
          if (power_up) begin
            in_transfer = 1'b0;
            out_transfer = 1'b0;
          end
        end
      end else if (awaiting_ready) begin
        edges_since_rise++;
        if (in_ready === 1'b1) begin
          awaiting_ready = 1'b0;
          ready_seen = 1'b1;
          ready_rises++;
        end else begin
          if (in_ready !== 1'b0)
            fail($sformatf("in_ready is %b after reset", in_ready));
          if (edges_since_rise == READY_AFTER_RESET)
            fail("in_ready still low 24 cycles after reset");
        end
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid is %b before any frame", out_valid));
      end else begin
        if (in_ready !== 1'b0 && in_ready !== 1'b1)
          fail($sformatf("in_ready is %b", in_ready));
        if (out_valid !== 1'b0 && out_valid !== 1'b1)
          fail($sformatf("out_valid is %b", out_valid));
      end

      // Stream rules
      if (!power_up && !(!rst_n && reset_edges > RESET_WINDOW) && !awaiting_ready) begin
        if (frames_due > 0 && in_ready !== 1'b0)
          fail("in_ready is high while a frame is processed or sent");
        if (frames_due == 0 && ready_seen && in_ready !== 1'b1)
          fail("in_ready fell in idle or load");
        if (frames_due == 0 && in_ready === 1'b1)
          ready_seen = 1'b1;
        if (frames_due == 0 && out_valid !== 1'b0)
          fail("out_valid is high with no frame to send");
        if (hold_pending && (out_valid !== 1'b1 || out_data !== held_data))
          fail($sformatf("output beat %h was not held while out_ready was low", held_data));
        if (in_valid && in_ready === 1'b0 && frames_due > 0)
          backpressure_cycles++;
      end
      hold_pending = (out_valid === 1'b1) && !out_ready && !(!rst_n && reset_edges >= RESET_WINDOW);
      held_data = out_data;

      // Transfers
      if (in_transfer) begin
        idle_cycles = 0;
        if (in_window) window_in_transfers++;
        if (print_figures && has_flag(in_beats[in_pointer][128 +: 4], FRAME_START))
          frame_starts.push_back(cycle);
        if (has_flag(in_beats[in_pointer][128 +: 4], FRAME_END)) begin
          frames_due++;
          ready_seen = 1'b0;
          if (abort_armed && abort_kind == RESET_IN_PROCESSING)
            abort_counting = 1'b1;
        end
        if (abort_armed && in_pointer == abort_in_target && rst_n) begin
          abort_armed = 1'b0;
          request_reset();
        end
        if (repeats_left > 0) begin
          repeats_left--;
        end else begin
          in_pointer++;
          repeats_left = (in_pointer < in_end) ? int'(in_beats[in_pointer][132 +: 16]) : 0;
        end
      end
      if (out_transfer) begin
        idle_cycles = 0;
        if (in_window) window_out_transfers++;
        check_output();
      end
      // An output reset falls while a beat is held, so out_valid is high at its first edge
      if (abort_armed && abort_kind == RESET_IN_OUTPUT && out_pointer >= abort_out_target &&
          out_valid === 1'b1 && !out_ready && rst_n) begin
        abort_armed = 1'b0;
        request_reset();
      end
      if (abort_counting && abort_armed && rst_n) begin
        abort_delay--;
        if (abort_delay <= 0) begin
          abort_armed = 1'b0;
          request_reset();
        end
      end
      if (fall_request) begin
        aborts_done++;
        abort_phases |= 1 << abort_kind;
      end

      if (idle_cycles > watchdog_limit) begin
        fail($sformatf("no transfer for %0d cycles in segment %0d", idle_cycles, segment));
        finish_run();
      end
      if (cycle > CYCLE_LIMIT) begin
        fail("cycle limit reached");
        finish_run();
      end

      // Segment end
      if (rst_n && !fall_request && !segment_done && !abort_armed && in_pointer == in_end &&
          out_pointer == out_end && frames_due == 0) begin
        segment_done = 1'b1;
        settle = 0;
      end
      if (segment_done && rst_n && !fall_request) begin
        settle++;
        idle_cycles = 0;
        if (settle == SETTLE_CYCLES) begin
          if (segment + 1 < segment_count)
            request_reset();
          else
            end_run();
        end
      end

      // Reset length, then the next segment
      if (!rst_n && reset_edges == RESET_CYCLES) begin
        rise_request = 1'b1;
        start_segment(power_up ? 0 : segment + 1);
      end else begin
        drive_inputs(in_transfer);
      end
    end
  end

  task automatic drive_inputs(input bit in_transfer);
    // Input source: a beat stays offered until it is taken
    if (!(in_valid && !in_transfer)) begin
      if (in_pointer < in_end && random_below(100) >= in_gap_pct) begin
        in_valid <= 1'b1;
        in_data <= in_beats[in_pointer][127:0];
      end else begin
        in_valid <= 1'b0;
      end
    end

    // Output sink
    if (fall_request || (!rst_n && reset_edges < RESET_WINDOW)) begin
      out_ready <= window_ready;
    end else if (abort_armed && abort_kind == RESET_IN_OUTPUT && out_pointer >= abort_out_target) begin
      out_ready <= 1'b0;
    end else if (long_stall_left > 0) begin
      long_stall_left--;
      out_ready <= 1'b0;
    end else if (long_stalls && frames_due > 0 && out_pointer < out_end &&
                 has_flag(out_beats[out_pointer][64 +: 4], LABEL_BEAT) && out_valid === 1'b1 &&
                 random_below(100) < 10) begin
      long_stall_left = 64 + random_below(256);
      long_stalls_done++;
      out_ready <= 1'b0;
    end else begin
      out_ready <= (random_below(100) >= out_stall_pct);
    end
  endtask

  // What the run owes before it may pass
  task automatic end_run();
    if (finished)
      return;
    if (segment + 1 != segment_count)
      fail($sformatf("only %0d of %0d segments ran", segment + 1, segment_count));
    if (status1_seen == 0)
      fail("no frame was completed");
    if (aborts_done != aborts_planned)
      fail($sformatf("%0d of %0d planned resets were made", aborts_done, aborts_planned));
    if (ready_rises != segment_count)
      fail($sformatf("in_ready rose after %0d of %0d resets", ready_rises, segment_count));
    case (test_name)
      "workload", "inject":
        if (longest_pass_points != POINTS_MAX)
          fail($sformatf("the longest pass has %0d points, not %0d", longest_pass_points, POINTS_MAX));
      "reset_traffic": begin
        if (window_in_transfers == 0)
          fail("no input transfer completed in a reset's first edges");
        if (window_out_transfers == 0)
          fail("no output transfer completed in a reset's first edges");
        if (resets_with_both_streams == 0)
          fail("no reset fell with both streams valid");
      end
      "reset_alone":
        if ($countones(abort_phases) < 2)
          fail("the random resets all fell in one phase");
      "label_stall":
        if (long_stalls_done < 4)
          fail($sformatf("only %0d long stalls in the label phase", long_stalls_done));
      "packets":
        if (backpressure_cycles < 100)
          fail($sformatf("input held back for only %0d cycles", backpressure_cycles));
      default: ;
    endcase
    foreach (case_names[c])
      if (case_names[c] == "tags" && tags_nonzero == 0)
        fail("no header with a frame tag other than 0 was compared");
    if (flags_compared == 0)
      fail("no header was compared with its status 0");
    foreach (case_names[c])
      if (case_names[c] == "error_flags") begin
        if (flags_detected_only == 0 || flags_packet_only == 0 || flags_both == 0 || flags_neither == 0)
          fail("the error flags were not seen in all four combinations");
        if (packet_bits_alone != 16'hFFFF || detected_bits_alone != 16'hFFFF)
          fail($sformatf("count bits seen alone: packet errors %h, detected %h", packet_bits_alone,
                         detected_bits_alone));
        if (!packet_saturated || !detected_saturated)
          fail("a count was never seen saturated");
      end
    $display("compared %0d output beats, %0d frames, %0d resets, %0d cycles",
             beats_compared, status1_seen, aborts_done + segment_count, cycle);
    $display("tags compared %0d, %0d of them not 0", tags_compared, tags_nonzero);
    $display("error flags compared %0d: %0d detected only, %0d packet errors only, %0d both, %0d neither",
             flags_compared, flags_detected_only, flags_packet_only, flags_both, flags_neither);
    if (print_figures) begin
      $display("FIGURE pass_cycles %0d", longest_pass);
      $display("FIGURE pass_points %0d", longest_pass_points);
    end
    finish_run();
  endtask

endmodule
