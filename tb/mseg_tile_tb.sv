// One scoring tile against the cases of tb/tile_cases.py, checked at every east beat
`timescale 1ns/1ps

module mseg_tile_tb;

  localparam int LATENCY = 8;
  localparam int DEPTH = 32768;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic west_rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic [1:0] west_kind = '0;
  logic [95:0] west_payload = '0;
  logic [7:0] west_inlier = '0;
  logic west_scan_en = 1'b0;
  logic [3:0] west_scan_in = '0;
  wire east_rst_n;
  wire east_valid;
  wire [1:0] east_kind;
  wire [95:0] east_payload;
  wire [7:0] east_inlier;
  wire east_scan_en;
  wire [3:0] east_scan_out;

  mseg_tile dut (
    .clk(clk),
    .west_rst_n(west_rst_n),
    .west_valid(west_valid),
    .west_kind(west_kind),
    .west_payload(west_payload),
    .west_inlier(west_inlier),
    .west_scan_en(west_scan_en),
    .west_scan_in(west_scan_in),
    .east_rst_n(east_rst_n),
    .east_valid(east_valid),
    .east_kind(east_kind),
    .east_payload(east_payload),
    .east_inlier(east_inlier),
    .east_scan_en(east_scan_en),
    .east_scan_out(east_scan_out)
  );

  // Cases, as tb/tile_cases.py describes them
  logic [107:0] stimulus [DEPTH];
  logic [11:0] expected [DEPTH];
  logic [95:0] payloads [DEPTH];
  logic [31:0] length_word [2];

  string test_name;
  real period_ns;
  int cycles = 0;
  int payload_count = 0;
  int payload_index = 0;
  int errors = 0;
  int beats = 0;
  int points = 0;
  int hits = 0;
  int loads = 0;
  int reports = 0;
  int dropped = 0;
  logic [31:0] scan_state = 32'h1234_5678;

  task automatic fail(input int edge_index, input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR after edge %0d: %s", edge_index, message);
  endtask

  function automatic logic stimulus_rst_n(input int index);
    return (index < cycles) ? stimulus[index][107] : 1'b1;
  endfunction

  // Inputs change at falling edges; after the last case cycle the tile idles out of reset
  task automatic drive(input int index);
    logic [107:0] word;
    word = (index < cycles) ? stimulus[index] : {2'b10, 106'd0};
    west_rst_n = word[107];
    west_valid = word[106];
    west_kind = word[105:104];
    west_inlier = word[103:96];
    west_payload = word[95:0];
    scan_state = scan_state ^ (scan_state << 13);
    scan_state = scan_state ^ (scan_state >> 17);
    scan_state = scan_state ^ (scan_state << 5);
    west_scan_in = scan_state[3:0];
  endtask

  // Beat i is offered before edge i and must be on the east pins after edge i + 7.
  // east_rst_n after edge k is west_rst_n as offered before it.
  task automatic check(input int edge_index);
    logic [11:0] word;
    logic [95:0] payload;
    int index;
    if (east_rst_n !== stimulus_rst_n(edge_index))
      fail(edge_index, $sformatf("east_rst_n %b, expected %b", east_rst_n, stimulus_rst_n(edge_index)));
    if (east_scan_en !== west_scan_en)
      fail(edge_index, $sformatf("east_scan_en %b with west_scan_en %b", east_scan_en, west_scan_en));
    if (edge_index < 1)
      return;
    index = edge_index - (LATENCY - 1);
    if (index < 0) begin
      if (east_valid !== 1'b0)
        fail(edge_index, $sformatf("east_valid %b before any beat can arrive", east_valid));
      return;
    end
    word = expected[index];
    if (east_valid !== word[10]) begin
      fail(edge_index, $sformatf("beat %0d: east_valid %b, expected %b", index, east_valid, word[10]));
      return;
    end
    if (!word[10]) begin
      if (stimulus[index][106])
        dropped++;
      return;
    end
    beats++;
    if (east_kind !== word[9:8])
      fail(edge_index, $sformatf("beat %0d: east_kind %0d, expected %0d", index, east_kind, word[9:8]));
    if (east_inlier !== word[7:0])
      fail(edge_index, $sformatf("beat %0d (kind %0d): east_inlier %02x, expected %02x", index, word[9:8],
                                 east_inlier, word[7:0]));

    // a point keeps its payload; loads and reports take theirs from the list
    payload = stimulus[index][95:0];
    if (word[9]) begin
      if (!word[11])
        return;
      if (payload_index >= payload_count) begin
        fail(edge_index, $sformatf("beat %0d: the payload list ends at %0d", index, payload_count));
        return;
      end
      payload = payloads[payload_index];
      payload_index++;
    end
    if (east_payload !== payload)
      fail(edge_index, $sformatf("beat %0d (kind %0d): east_payload %024x, expected %024x", index, word[9:8],
                                 east_payload, payload));
    case (word[9:8])
      2'd0: begin
        points++;
        hits += int'(word[0]);
      end
      2'd2: loads++;
      2'd3: reports++;
      default: ;
    endcase
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    length_word[0] = '0;
    length_word[1] = '0;
    $readmemh({"tests/cases/tile_unit/", test_name, "/length.hex"}, length_word);
    $readmemh({"tests/cases/tile_unit/", test_name, "/stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/tile_unit/", test_name, "/expected.hex"}, expected);
    $readmemh({"tests/cases/tile_unit/", test_name, "/payload.hex"}, payloads);
    cycles = int'(length_word[0]);
    payload_count = int'(length_word[1]);
    if (^length_word[0] === 1'bx || cycles <= 2 * LATENCY || cycles > DEPTH || payload_count > DEPTH
        || stimulus[0][107] !== 1'b0) begin
      $display("ERROR: no usable case tests/cases/tile_unit/%s (+test=NAME)", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, %0d cycles, clock %0.3f ns", test_name, cycles, period_ns);
    drive(0);
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      check(edge_index);
      drive(edge_index + 1);
    end

    $display("%0d beats checked: %0d points with %0d hits, %0d loads, %0d reports; %0d dropped by reset",
             beats, points, hits, loads, reports, dropped);
    if (payload_index != payload_count)
      fail(cycles, $sformatf("%0d of %0d listed payloads were checked", payload_index, payload_count));
    if (errors == 0 && points > 0 && hits > 0 && loads > 0 && reports > 0 && dropped > 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // clock
  initial begin
    real clock_period_ns;
    if (!$value$plusargs("period_ns=%f", clock_period_ns))
      clock_period_ns = 1.0;
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    repeat (DEPTH + 4 * LATENCY) @(posedge clk);
    $display("ERROR: watchdog, the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
