// Lenhamor-CSC top-level testbench, checked against the reference model's vectors
`timescale 1ns/1ps

module csc_tb;
  import csc_pkg::*;

  localparam int MAX_PIXELS = 4096;
  localparam int TABLE_WORDS = 2 * NODES_PER_TABLE;
  localparam int LATENCY = 17;
  localparam real RESET_MIN_NS = 100.0;
  localparam int FABRIC_FIRST_EDGE = 4;
  localparam logic [2:0] WORD = 3'b010;

  // STATUS bits
  localparam int ST_RUNNING = 0;
  localparam int ST_TABLES_VALID = 1;
  localparam int ST_PIPE_EMPTY = 2;
  localparam int ST_MBIST_ACTIVE = 3;
  localparam int ST_PIX_RESET = 4;
  localparam int ST_CONFIG_PENDING = 5;

  // MBIST status word bits
  localparam int MB_DONE = 0;
  localparam int MB_BUSY = 1;
  localparam int MB_REFUSED = 2;
  localparam int MB_PASS = 3;

  typedef enum int {SINK_READY, SINK_RANDOM, SINK_HOLD} sink_mode_t;

  // A beat may carry a second allowed result, where either of two outcomes is correct. A deferred beat is only
  // logged, and its test judges it.
  typedef struct {
    logic [127:0] data;
    logic [167:0] expected;
    logic [167:0] alternative;
    bit           has_alternative;
    bit           deferred;
  } source_t;

  typedef struct {
    logic [167:0] expected;
    logic [167:0] alternative;
    bit           has_alternative;
    bit           deferred;
    longint       accept_cycle;
    bit           check_latency;
  } flight_t;

  // clocks
  // The free-running clocks reach the ports through enables that change only while their clock is low. In scan test
  // the tester stops them there and drives its own shift and capture pulses.
  real  pix_period_ns = 8.695;
  real  tck_fall_ns = 0.0;
  real  tck_stretch_ns = 0.0;
  logic pix_free = 1'b0;
  logic fab_free = 1'b0;
  logic tck_free = 1'b0;
  logic pix_free_on = 1'b1;
  logic fab_free_on = 1'b1;
  logic tck_on = 1'b1;
  logic pix_tester = 1'b0;
  logic fab_tester = 1'b0;
  wire  pix_clk = (pix_free && pix_free_on) || pix_tester;
  wire  fab_clk = (fab_free && fab_free_on) || fab_tester;
  wire  tck = tck_free && tck_on;

  // The three clocks start at unrelated phases, and pix_clk keeps its period exactly by scheduling absolute edges.
  initial begin
    real edge_ns;
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      pix_period_ns = text.atoreal();
    end
    edge_ns = 0.613;
    forever begin
      #(edge_ns - $realtime);
      pix_free = 1'b1;
      edge_ns += pix_period_ns / 2.0;
      #(edge_ns - $realtime);
      pix_free = 1'b0;
      edge_ns += pix_period_ns / 2.0;
    end
  end

  initial begin
    #2.371;
    forever begin
      fab_free = 1'b1;
      #5.0;
      fab_free = 1'b0;
      #5.0;
    end
  end

  // TCK may be held low for longer than half a period, which moves its phase against the other clocks.
  initial begin
    #13.907;
    forever begin
      tck_free = 1'b1;
      #40.0;
      tck_fall_ns = $realtime;
      tck_free = 1'b0;
      #(40.0 + tck_stretch_ns);
      tck_stretch_ns = 0.0;
    end
  end

  // resets and ports
  logic         pix_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         rgb_valid = 1'b0;
  logic         rgb_ready;
  logic [127:0] rgb_data = '0;
  logic         cmyk_valid;
  logic         cmyk_ready = 1'b0;
  logic [167:0] cmyk_data;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [11:0]  scan_out;

  // scan controls, and the functional inputs as the tester drives them in scan test
  typedef struct packed {
    logic         rgb_valid;
    logic [127:0] rgb_data;
    logic         cmyk_ready;
    logic         ahb_sel;
    logic [11:0]  ahb_addr;
    logic [1:0]   ahb_trans;
    logic         ahb_write;
    logic [2:0]   ahb_size;
    logic [31:0]  ahb_wdata;
    logic         ahb_ready;
  } tester_inputs_t;

  logic           scan_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [11:0]    scan_in = '0;
  bit             scan_test = 1'b0;
  tester_inputs_t tester = '0;

  csc_top dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .rgb_valid(scan_test ? tester.rgb_valid : rgb_valid),
    .rgb_ready(rgb_ready),
    .rgb_data(scan_test ? tester.rgb_data : rgb_data),
    .cmyk_valid(cmyk_valid),
    .cmyk_ready(scan_test ? tester.cmyk_ready : cmyk_ready),
    .cmyk_data(cmyk_data),
    .ahb_sel(scan_test ? tester.ahb_sel : ahb_sel),
    .ahb_addr(scan_test ? tester.ahb_addr : ahb_addr),
    .ahb_trans(scan_test ? tester.ahb_trans : ahb_trans),
    .ahb_write(scan_test ? tester.ahb_write : ahb_write),
    .ahb_size(scan_test ? tester.ahb_size : ahb_size),
    .ahb_wdata(scan_test ? tester.ahb_wdata : ahb_wdata),
    .ahb_ready(scan_test ? tester.ahb_ready : ahb_ready),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  csc_tb_ahb u_ahb (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp)
  );

  csc_tb_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tck_fall_ns(tck_fall_ns),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en)
  );

  string test_name = "workload";
  int    seed = 1;

  // Sweep bounds are variables rather than constants, so that Verilator does not unroll the long loop bodies.
  int    reset_rounds = 7;
  int    loader_reset_kinds = 3;
  int    loader_phases = 4;
  int    copy_reset_kinds = 3;
  int    first_cycle_tries = 5;
  int    caught_write_tries = 4;
  int    instruction_codes = 16;
  int    lattice_cells = 8;
  real   sweep_step_ns = 2.1;
  real   copy_sweep_ns = 90.0;
  real   race_first_ns = -30.0;
  real   race_last_ns = 80.0;
  real   race_step_ns = 3.3;

  // The bench keeps its own generator, seeded by +seed, so a run repeats exactly in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return int'(random_word() % limit);
  endfunction

  // $finish ends the run at the end of the time step, so the caller's code runs on until its next wait.
  bit bench_failed = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s: %s at %0.1f ns", test_name, message, $realtime);
    bench_failed = 1'b1;
    $finish;
  endfunction

  // A failure printed without ending the run, so that a test can go through its other cases first
  int recorded_failures = 0;

  function automatic void record_failure(input string message);
    $display("BENCH FAIL: %s: %s at %0.1f ns", test_name, message, $realtime);
    recorded_failures++;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // scenario vectors

  logic [32:0] scenario_pixels [0:MAX_PIXELS];
  logic [42:0] scenario_expect [0:MAX_PIXELS];
  logic [32:0] scenario_nodes [0:TABLE_WORDS];
  logic [10:0] scenario_curves [0:2*CURVE_ENTRIES];
  logic [12:0] scenario_config [0:2];
  string       scenario_name = "";
  int          curve_words = 2 * CURVE_ENTRIES;
  int          scenario_beats = 0;
  logic [11:0] scenario_limit;
  logic [7:0]  scenario_tag_map;

  function automatic int scenario_pixel_count(input string name);
    int    file;
    int    count;
    string line;
    string found;
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/index.txt");
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %d", found, count) == 2 && found == name) begin
        $fclose(file);
        return count;
      end
    end
    $fclose(file);
    fail($sformatf("scenario %s is not in tests/cases/index.txt", name));
    return 0;
  endfunction

  // Every word gets a marker bit above its width before $readmemh, so a short or missing file is caught.
  task automatic read_scenario(input string name);
    int pixels;
    string stem;
    string short_file;
    stem = {"tests/cases/", name};
    pixels = scenario_pixel_count(name);
    if (pixels % 4 != 0 || pixels > MAX_PIXELS || pixels == 0) begin
      fail($sformatf("scenario %s has %0d pixels", name, pixels));
    end
    foreach (scenario_pixels[i]) scenario_pixels[i] = {1'b1, 32'h0};
    foreach (scenario_expect[i]) scenario_expect[i] = {1'b1, 42'h0};
    foreach (scenario_nodes[i]) scenario_nodes[i] = {1'b1, 32'h0};
    foreach (scenario_curves[i]) scenario_curves[i] = {1'b1, 10'h0};
    foreach (scenario_config[i]) scenario_config[i] = {1'b1, 12'h0};
    $readmemh({stem, ".pixels.hex"}, scenario_pixels);
    $readmemh({stem, ".expect.hex"}, scenario_expect);
    $readmemh({stem, ".nodes.hex"}, scenario_nodes);
    $readmemh({stem, ".curves.hex"}, scenario_curves);
    $readmemh({stem, ".config.hex"}, scenario_config);
    short_file = "";
    for (int i = 0; i <= MAX_PIXELS; i++) begin
      if (scenario_pixels[i][32] != (i >= pixels) || scenario_expect[i][42] != (i >= pixels)) short_file = "pixels";
    end
    for (int i = 0; i <= TABLE_WORDS; i++) begin
      if (scenario_nodes[i][32] != (i >= TABLE_WORDS) || (i < TABLE_WORDS && scenario_nodes[i][31:30] != 2'b00)) begin
        short_file = "nodes";
      end
    end
    for (int i = 0; i <= curve_words; i++) begin
      if (scenario_curves[i][10] != (i >= curve_words)) short_file = "curves";
    end
    if (scenario_config[0][12] || scenario_config[1][12] || !scenario_config[2][12]
        || scenario_config[1][11:8] != 0) begin
      short_file = "config";
    end
    if (short_file != "") begin
      fail($sformatf("%s: the %s file does not match %0d pixels, %0d node words and %0d curve entries", name,
                     short_file, pixels, TABLE_WORDS, curve_words));
    end
    scenario_name = name;
    scenario_beats = pixels / 4;
    scenario_limit = scenario_config[0][11:0];
    scenario_tag_map = scenario_config[1][7:0];
    mark_used_nodes();
  endtask

  // Nodes that the scenario's pixels reach, by the lattice and tetrahedron rules. Only these are
  // loaded, which keeps the table load, the bulk of most runs, short. A node that a lookup reaches without
  // having been loaded makes the pixel differ from the model, so a wrong rule here cannot hide a fault.
  // The skip takes exact gray only. A black-only pixel that agrees in bits 9:1 alone still has its nodes loaded,
  // so a lane that sent it through the table would give the table's result, which the generator keeps apart from
  // the neutral one, and not whatever an unloaded node holds.
  bit node_used [0:TABLE_WORDS-1];

  function automatic void mark_used_nodes();
    int steps [3] = '{81, 9, 1};
    foreach (node_used[i]) node_used[i] = 1'b0;
    for (int i = 0; i < 4 * scenario_beats; i++) begin
      logic [31:0] pixel;
      logic [1:0] tag;
      int value [3];
      int order [3];
      int node;
      int base;
      pixel = scenario_pixels[i][31:0];
      tag = pixel[31:30];
      value = '{int'(pixel[29:20]), int'(pixel[19:10]), int'(pixel[9:0])};
      if (scenario_tag_map[2*tag+1] && value[0] == value[1] && value[1] == value[2]) continue;
      base = NODES_PER_TABLE * scenario_tag_map[2*tag];
      node = 81 * (value[0] >> 7) + 9 * (value[1] >> 7) + (value[2] >> 7);
      order = '{0, 1, 2};

      // axes by falling fraction, equal fractions kept in the order R, G, B
      for (int pass = 0; pass < 2; pass++) begin
        for (int j = 0; j < 2; j++) begin
          if ((value[order[j]] & 127) < (value[order[j+1]] & 127)) begin
            int kept;
            kept = order[j];
            order[j] = order[j+1];
            order[j+1] = kept;
          end
        end
      end
      node_used[base + node] = 1'b1;
      for (int v = 0; v < 3; v++) begin
        node += steps[order[v]];
        node_used[base + node] = 1'b1;
      end
    end
  endfunction

  function automatic logic [127:0] scenario_beat(input int beat);
    logic [127:0] data;
    for (int p = 0; p < 4; p++) begin
      data[32*p +: 32] = scenario_pixels[4*beat + p][31:0];
    end
    return data;
  endfunction

  function automatic logic [167:0] scenario_beat_expected(input int beat);
    logic [167:0] data;
    for (int p = 0; p < 4; p++) begin
      data[42*p +: 42] = scenario_expect[4*beat + p][41:0];
    end
    return data;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // what the bench knows the block holds

  logic [29:0] table_shadow [0:TABLE_WORDS-1];
  logic [9:0]  curve_shadow [0:1][0:CURVE_ENTRIES-1];
  logic [11:0] register_limit = INK_LIMIT_RESET;
  logic [7:0]  register_tag_map = TAG_MAP_RESET;

  function automatic int curve_value(input int curve, input int minimum);
    int position;
    int index;
    int fraction;
    position = minimum * (CURVE_ENTRIES - 1);
    index = position >> 10;
    fraction = position & 1023;
    return (int'(curve_shadow[curve][index]) * (1024 - fraction) + int'(curve_shadow[curve][index+1]) * fraction
            + 512) >> 10;
  endfunction

  // Output of a pixel that sits on a lattice node (all fractions zero). The weights are then 128, 0, 0 and 0, so
  // C, M and Y are the node's own values. Probes of this kind check single nodes and the applied configuration
  // where no scenario of the model fits.
  function automatic logic [41:0] node_pixel_output(input logic [1:0] tag, input int r, input int g, input int b,
                                                    input logic [11:0] limit, input logic [7:0] tag_map);
    int table_select;
    int c;
    int m;
    int y;
    int k;
    int u;
    int minimum;
    int sum;
    int quotient;
    logic [29:0] word;
    table_select = tag_map[2*tag];
    if (tag_map[2*tag+1] && r == g && g == b) begin
      return {tag, 30'h0, 10'(1023 - 128 * r)};
    end
    word = table_shadow[NODES_PER_TABLE * table_select + 81 * r + 9 * g + b];
    c = word[29:20];
    m = word[19:10];
    y = word[9:0];
    minimum = c < m ? c : m;
    minimum = minimum < y ? minimum : y;
    k = curve_value(0, minimum);
    u = curve_value(1, minimum);
    c = c > u ? c - u : 0;
    m = m > u ? m - u : 0;
    y = y > u ? y - u : 0;
    sum = c + m + y;
    if (sum + k > int'(limit) && sum > 0) begin
      quotient = (1024 * (int'(limit) > k ? int'(limit) - k : 0)) / sum;
      c = (c * quotient) >> 10;
      m = (m * quotient) >> 10;
      y = (y * quotient) >> 10;
    end
    return {tag, 10'(c), 10'(m), 10'(y), 10'(k)};
  endfunction

  function automatic logic [31:0] node_pixel_input(input logic [1:0] tag, input int r, input int g, input int b);
    return {tag, 10'(128 * r), 10'(128 * g), 10'(128 * b)};
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // pixel source, sink and scoreboard

  source_t      source_data [$];
  flight_t      in_flight [$];
  int           alternative_matches = 0;
  bit           alternative_log [$];
  logic [167:0] deferred_outputs [$];
  int           source_gap_percent = 0;
  bit           source_flush = 1'b0;
  sink_mode_t   sink_mode = SINK_READY;
  int           sink_ready_percent = 100;
  bit           latency_check = 1'b0;
  bit           input_closed_check = 1'b0;
  bit           reset_checks = 1'b0;
  longint       pix_cycle = 0;
  real          pix_edge_ns = 0.0;
  longint       accepted_beats = 0;
  longint       delivered_beats = 0;
  longint       first_accept_cycle = -1;
  real          first_accept_ns = 0.0;
  real          last_delivery_ns = 0.0;
  int           latency_seen_max = -1;
  int           latency_seen_min = 1000000;
  longint       accept_cycles [$];
  bit           held_valid = 1'b0;
  logic [167:0] held_data;

  // running sums of C, M, Y and K over delivered beats, and their history for snapshots taken while counting
  longint       delivered_sums [4] = '{0, 0, 0, 0};
  bit           keep_history = 1'b0;
  longint       sum_history [$][4];

  function automatic string pixel_text(input logic [41:0] pixel);
    return $sformatf("tag %0d C %0d M %0d Y %0d K %0d", pixel[41:40], pixel[39:30], pixel[29:20], pixel[19:10],
                     pixel[9:0]);
  endfunction

  always @(posedge pix_clk iff !scan_test) begin
    flight_t beat;
    logic next_valid;
    logic [127:0] next_data;
    logic next_ready;
    pix_cycle = pix_cycle + 1;
    pix_edge_ns = $realtime;

    // input handshake
    if (input_closed_check && rgb_ready) begin
      fail("rgb_ready high while the input must be closed");
    end
    if (rgb_valid && rgb_ready) begin
      source_t offered;
      if (source_data.size() == 0) begin
        fail("beat accepted with no beat on the source");
      end
      offered = source_data.pop_front();
      beat.expected = offered.expected;
      beat.alternative = offered.alternative;
      beat.has_alternative = offered.has_alternative;
      beat.deferred = offered.deferred;
      beat.accept_cycle = pix_cycle;
      beat.check_latency = latency_check;
      in_flight.push_back(beat);
      if (accepted_beats == 0) begin
        first_accept_cycle = pix_cycle;
        first_accept_ns = $realtime;
      end
      accept_cycles.push_back(pix_cycle);
      accepted_beats++;
    end

    // output handshake
    if (cmyk_valid && cmyk_ready) begin
      if (in_flight.size() == 0) begin
        fail($sformatf("output beat with no beat in flight (%s)", pixel_text(cmyk_data[41:0])));
      end
      beat = in_flight.pop_front();
      if (beat.has_alternative) begin
        alternative_log.push_back(cmyk_data === beat.alternative);
      end
      if (beat.deferred) begin
        deferred_outputs.push_back(cmyk_data);
      end else if (beat.has_alternative && cmyk_data === beat.alternative) begin
        alternative_matches++;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (cmyk_data[42*p +: 42] !== beat.expected[42*p +: 42]) begin
            fail($sformatf("output beat %0d pixel %0d is %s, expected %s", delivered_beats, p,
                           pixel_text(cmyk_data[42*p +: 42]), pixel_text(beat.expected[42*p +: 42])));
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        delivered_sums[0] += cmyk_data[42*p+30 +: 10];
        delivered_sums[1] += cmyk_data[42*p+20 +: 10];
        delivered_sums[2] += cmyk_data[42*p+10 +: 10];
        delivered_sums[3] += cmyk_data[42*p +: 10];
      end
      if (beat.check_latency && latency_check) begin
        if (pix_cycle - beat.accept_cycle != LATENCY) begin
          fail($sformatf("beat %0d took %0d cycles port to port, the specification gives %0d", delivered_beats,
                         pix_cycle - beat.accept_cycle, LATENCY));
        end
        latency_seen_max = latency_seen_max > LATENCY ? latency_seen_max : int'(pix_cycle - beat.accept_cycle);
        latency_seen_min = latency_seen_min < LATENCY ? latency_seen_min : int'(pix_cycle - beat.accept_cycle);
      end
      if (keep_history) begin
        sum_history.push_back(delivered_sums);
      end
      delivered_beats++;
      last_delivery_ns = $realtime;
    end

    // a stalled output beat must stay as it is
    if (held_valid && pix_rst_n && (!cmyk_valid || cmyk_data !== held_data)) begin
      fail("cmyk_valid or cmyk_data changed while the sink held cmyk_ready low");
    end
    held_valid = cmyk_valid && !cmyk_ready && pix_rst_n;
    held_data = cmyk_data;

    // pixel reset holds both streams closed
    if (reset_checks && !pix_rst_n && (rgb_ready || cmyk_valid)) begin
      fail("rgb_ready or cmyk_valid high during pixel reset");
    end

    // next source beat and sink
    // Inputs change 1 ns after the rising edge, so no simulator ordering decides the cycle a beat moves in. A beat
    // once offered stays until it is taken, unless the test withdraws the source.
    next_valid = rgb_valid;
    next_data = rgb_data;
    if (source_flush) begin
      source_data.delete();
      next_valid = 1'b0;
      source_flush = 1'b0;
    end else if (!(rgb_valid && !rgb_ready)) begin
      next_valid = source_data.size() > 0 && random_below(100) >= source_gap_percent;
      if (next_valid) begin
        next_data = source_data[0].data;
      end
    end
    case (sink_mode)
      SINK_READY: next_ready = 1'b1;
      SINK_RANDOM: next_ready = random_below(100) < sink_ready_percent;
      default: next_ready = 1'b0;
    endcase
    #1.0;
    rgb_valid = next_valid;
    rgb_data = next_data;
    cmyk_ready = next_ready;
  end

  // A pixel reset loses every beat inside, and both streams close at once.
  always @(negedge pix_rst_n) begin
    in_flight.delete();
    held_valid = 1'b0;
    #0.1;
    if (reset_checks && (rgb_ready || cmyk_valid)) begin
      fail("rgb_ready or cmyk_valid still high 0.1 ns after pix_rst_n fell");
    end
  end

  task automatic enqueue_beat(input logic [127:0] data, input logic [167:0] expected);
    source_t beat;
    beat.data = data;
    beat.expected = expected;
    beat.alternative = '0;
    beat.has_alternative = 1'b0;
    beat.deferred = 1'b0;
    source_data.push_back(beat);
  endtask

  task automatic enqueue_beat_deferred(input logic [127:0] data);
    source_t beat;
    beat.data = data;
    beat.expected = '0;
    beat.alternative = '0;
    beat.has_alternative = 1'b0;
    beat.deferred = 1'b1;
    source_data.push_back(beat);
  endtask

  task automatic enqueue_beat_either(input logic [127:0] data, input logic [167:0] expected,
                                     input logic [167:0] alternative);
    source_t beat;
    beat.data = data;
    beat.expected = expected;
    beat.alternative = alternative;
    beat.has_alternative = 1'b1;
    beat.deferred = 1'b0;
    source_data.push_back(beat);
  endtask

  task automatic enqueue_scenario(input int first, input int count);
    if (first + count > scenario_beats) begin
      fail($sformatf("scenario %s has no beats %0d to %0d", scenario_name, first, first + count - 1));
    end
    for (int i = first; i < first + count; i++) begin
      enqueue_beat(scenario_beat(i), scenario_beat_expected(i));
    end
  endtask

  task automatic withdraw_source();
    source_flush = 1'b1;
    @(posedge pix_clk);
    @(posedge pix_clk);
  endtask

  task automatic wait_source_taken(input int limit_cycles, input string what);
    longint deadline;
    deadline = pix_cycle + limit_cycles;
    wait (source_data.size() == 0 || pix_cycle > deadline);
    if (source_data.size() != 0) begin
      fail($sformatf("%s: %0d beats still waiting after %0d cycles", what, source_data.size(), limit_cycles));
    end
  endtask

  task automatic wait_delivered(input int limit_cycles, input string what);
    longint deadline;
    deadline = pix_cycle + limit_cycles;
    wait (in_flight.size() == 0 || pix_cycle > deadline);
    if (in_flight.size() != 0) begin
      fail($sformatf("%s: %0d beats still in flight after %0d cycles", what, in_flight.size(), limit_cycles));
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // register access

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output logic response);
    logic [31:0] unused;
    u_ahb.transfer(1'b1, address, WORD, data, 1'b0, unused, response);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    u_ahb.transfer(1'b0, address, WORD, 32'h0, 1'b0, data, response);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic response;
    u_ahb.access(1'b1, address, WORD, data, 1'b0, u_ahb.EXPECT_OKAY, 32'h0, 32'h0, what, unused, response);
    if (address == REG_INK_LIMIT) register_limit = data[11:0];
    if (address == REG_TAG_MAP) register_tag_map = data[7:0];
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic response;
    u_ahb.access(1'b1, address, WORD, data, 1'b0, u_ahb.EXPECT_ERROR, 32'h0, 32'h0, what, unused, response);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data, input string what);
    logic response;
    u_ahb.access(1'b0, address, WORD, 32'h0, 1'b0, u_ahb.EXPECT_OKAY, 32'h0, 32'h0, what, data, response);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    logic response;
    u_ahb.access(1'b0, address, WORD, 32'h0, 1'b0, u_ahb.EXPECT_OKAY, mask, value, what, data, response);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_ok(REG_STATUS, status, "STATUS");
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit_ns, input string what);
    u_ahb.poll(REG_STATUS, 32'h1 << bit_index, 32'(value) << bit_index, real'(limit_ns),
               $sformatf("%s, STATUS bit %0d", what, bit_index));
  endtask

  task automatic expect_status(input int bit_index, input logic value, input string what);
    read_expect(REG_STATUS, 32'h1 << bit_index, 32'(value) << bit_index, $sformatf("%s, STATUS bit %0d", what,
                bit_index));
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // table, curve and configuration loading

  real node_write_ns = 0.0;
  int  node_index_after_load = 0;

  // runs of used nodes, each with one NODE_INDEX write
  task automatic load_table(input int table_select, input int skip_first, input int skip_second);
    logic [31:0] data [$];
    logic responses [$];
    int start;
    start = 0;
    while (start < NODES_PER_TABLE) begin
      int stop;
      while (start < NODES_PER_TABLE && !node_used[NODES_PER_TABLE * table_select + start]) begin
        start++;
      end
      stop = start;
      while (stop < NODES_PER_TABLE && node_used[NODES_PER_TABLE * table_select + stop] && stop != skip_first
             && stop != skip_second) begin
        data.push_back(32'(scenario_nodes[NODES_PER_TABLE * table_select + stop][29:0]));
        stop++;
      end
      if (stop > start) begin
        write_ok(REG_NODE_INDEX, 32'((table_select << 10) | start), "NODE_INDEX");
        u_ahb.write_stream(REG_NODE_DATA, data, responses);
        node_index_after_load = (table_select << 10) | stop;
        foreach (responses[i]) begin
          if (responses[i]) begin
            fail($sformatf("NODE_DATA write of table %0d node %0d ended with ERROR", table_select, start + i));
          end
        end
        for (int n = start; n < stop; n++) begin
          table_shadow[NODES_PER_TABLE * table_select + n] = scenario_nodes[NODES_PER_TABLE * table_select + n][29:0];
        end
        data.delete();
      end
      start = stop + 1;
    end
  endtask

  // The used nodes of both tables, leaving out up to two nodes given as table words (729 t + n), or -1.
  task automatic load_tables_except(input int skip_first, input int skip_second);
    real start_ns;
    int count;
    start_ns = $realtime;
    count = 0;
    foreach (node_used[i]) count += node_used[i];
    for (int t = 0; t < 2; t++) begin
      load_table(t, skip_first - NODES_PER_TABLE * t, skip_second - NODES_PER_TABLE * t);
    end
    node_write_ns = ($realtime - start_ns) / count;
    $display("%0d nodes of %s loaded in %0.0f ns, %0.1f ns a node", count, scenario_name, $realtime - start_ns,
             node_write_ns);
  endtask

  // a node that a probe reads, loaded with the scenario's word while the block is stopped and empty
  task automatic prepare_node(input int word);
    node_used[word] = 1'b1;
    if (table_shadow[word] !== scenario_nodes[word][29:0]) begin
      write_ok(REG_NODE_INDEX, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE)), "NODE_INDEX");
      write_ok(REG_NODE_DATA, 32'(scenario_nodes[word][29:0]), "probe node");
      table_shadow[word] = scenario_nodes[word][29:0];
    end
  endtask

  task automatic load_tables();
    load_tables_except(-1, -1);
  endtask

  task automatic load_curves();
    logic [31:0] data [$];
    logic responses [$];
    for (int curve = 0; curve < 2; curve++) begin
      write_ok(REG_CURVE_INDEX, 32'(curve << 8), "CURVE_INDEX");
      data.delete();
      for (int i = 0; i < CURVE_ENTRIES; i++) begin
        data.push_back(32'(scenario_curves[CURVE_ENTRIES * curve + i][9:0]));
      end
      u_ahb.write_stream(REG_CURVE_DATA, data, responses);
      foreach (responses[i]) begin
        if (responses[i]) begin
          fail($sformatf("CURVE_DATA write of curve %0d entry %0d ended with ERROR", curve, i));
        end
      end
      for (int i = 0; i < CURVE_ENTRIES; i++) begin
        curve_shadow[curve][i] = scenario_curves[CURVE_ENTRIES * curve + i][9:0];
      end
    end
  endtask

  task automatic write_config(input logic [11:0] limit, input logic [7:0] tag_map);
    write_ok(REG_INK_LIMIT, 32'(limit), "INK_LIMIT");
    write_ok(REG_TAG_MAP, 32'(tag_map), "TAG_MAP");
  endtask

  // whole scenario, then wait for the configuration to be applied
  task automatic load_scenario();
    load_tables();
    load_curves();
    write_config(scenario_limit, scenario_tag_map);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, "configuration applied after loading");
  endtask

  // the used nodes and curves of a new scenario that differ from what the block holds
  task automatic load_changes();
    bit curves_differ;
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (node_used[i] && table_shadow[i] !== scenario_nodes[i][29:0]) begin
        prepare_node(i);
      end
    end
    curves_differ = 1'b0;
    for (int i = 0; i < 2 * CURVE_ENTRIES; i++) begin
      if (curve_shadow[i / CURVE_ENTRIES][i % CURVE_ENTRIES] !== scenario_curves[i][9:0]) curves_differ = 1'b1;
    end
    if (curves_differ) begin
      load_curves();
    end
  endtask

  function automatic bit tables_match_scenario();
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (node_used[i] && table_shadow[i] !== scenario_nodes[i][29:0]) return 1'b0;
    end
    for (int i = 0; i < 2 * CURVE_ENTRIES; i++) begin
      if (curve_shadow[i / CURVE_ENTRIES][i % CURVE_ENTRIES] !== scenario_curves[i][9:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic start_run(input string what);
    write_ok(REG_CTRL, 32'h3, what);
    wait_status(ST_RUNNING, 1'b1, 1000, what);
  endtask

  task automatic stop_run(input string what);
    write_ok(REG_CTRL, 32'h2, what);
  endtask

  task automatic stop_and_drain(input string what);
    stop_run(what);
    withdraw_source();
    wait_delivered(4000, what);
    wait_status(ST_PIPE_EMPTY, 1'b1, 2000, what);
    wait_status(ST_RUNNING, 1'b0, 2000, what);
  endtask

  // Runs beats of the current scenario through the block and waits until all have left.
  task automatic convert(input int first, input int count, input string what);
    enqueue_scenario(first, count);
    wait_source_taken(40 * count + 2000, what);
    wait_delivered(40 * count + 2000, what);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // TAP access

  // instruction codes and IDCODE from the interface specification
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C5C_0001;

  logic [3:0] tap_instruction = IR_IDCODE;

  // After trst_n the TAP waits two tck cycles in Test-Logic-Reset for its reset synchronizer, so TMS stays high
  // for two cycles before it moves to Run-Test/Idle. A TAP that trst_n had not reset would leave its state here.
  task automatic tap_leave_reset();
    logic tdo;
    logic tdo_en;
    u_tap.step(1'b1, 1'b0, tdo, tdo_en);
    u_tap.step(1'b1, 1'b0, tdo, tdo_en);
    u_tap.step(1'b0, 1'b0, tdo, tdo_en);
    tap_instruction = IR_IDCODE;
  endtask

  task automatic tap_select(input logic [3:0] instruction);
    logic [3:0] captured;
    u_tap.shift_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, the specification gives 0001", captured));
    end
    tap_instruction = instruction;
  endtask

  task automatic tap_idcode_check(input string what);
    logic [63:0] captured;
    u_tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads 0x%08h, expected 0x%08h", what, captured[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic mbist_status(output logic [19:0] status);
    logic [63:0] captured;
    if (tap_instruction != IR_MBIST_STATUS) begin
      tap_select(IR_MBIST_STATUS);
    end
    u_tap.shift_dr(64'h0, 20, captured);
    status = captured[19:0];
  endtask

  // Update-DR of MBIST_CTRL with 1 requests a start, and the time and cycle of that falling edge are kept.
  real mbist_update_ns = 0.0;
  longint mbist_update_cycle = 0;

  task automatic mbist_start();
    logic [63:0] captured;
    if (tap_instruction != IR_MBIST_CTRL) begin
      tap_select(IR_MBIST_CTRL);
    end
    fork
      u_tap.shift_dr(64'h1, 1, captured);
      begin
        // The scan drives TMS after six falling edges, and the sixth is the one in Update-DR.
        @(negedge tck);
        repeat (5) @(negedge tck);
        mbist_update_ns = $realtime;
        mbist_update_cycle = pix_cycle;
      end
    join
    if (captured[0] !== 1'b0) begin
      fail("MBIST_CTRL Capture-DR did not load 0");
    end
  endtask

  // Polls DONE with one-bit scans of MBIST_STATUS, then returns the whole word and the cycles from the update to
  // the capture that showed DONE.
  task automatic mbist_wait_done(input int limit_cycles, output logic [19:0] status, output longint cycles);
    logic tdo;
    logic tdo_en;
    longint capture_cycle;
    tap_select(IR_MBIST_STATUS);
    forever begin
      logic done;
      u_tap.step(1'b1, 1'b0, tdo, tdo_en);
      u_tap.step(1'b0, 1'b0, tdo, tdo_en);
      u_tap.step(1'b0, 1'b0, tdo, tdo_en);
      capture_cycle = pix_cycle;
      u_tap.step(1'b1, 1'b0, done, tdo_en);
      if (tdo_en !== 1'b1) begin
        fail("tap_tdo_en low while DONE is shifted out");
      end
      u_tap.step(1'b1, 1'b0, tdo, tdo_en);
      u_tap.step(1'b0, 1'b0, tdo, tdo_en);
      if (done === 1'b1) begin
        break;
      end
      if (pix_cycle - mbist_update_cycle > limit_cycles) begin
        fail($sformatf("MBIST not done %0d cycles after its start", pix_cycle - mbist_update_cycle));
      end
    end
    cycles = capture_cycle - mbist_update_cycle;
    mbist_status(status);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // resets

  // The resets fall after time zero, so that every asynchronous reset sees its edge.
  task automatic start_bench();
    #0.2;
    trst_n = 1'b0;
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // Two-state simulation starts every synchronized reset already low, so it gives the logic no edge and the
    // registers are reset only by the first clock edges; the checks of reset behaviour start after them.
    repeat (3) @(posedge fab_clk);
    repeat (3) @(posedge pix_clk);
    reset_checks = 1'b1;
    u_ahb.check_enable = 1'b1;
    #120.0;
    trst_n = 1'b1;
    #7.3;
    pix_rst_n = 1'b1;
    #4.9;
    fab_rst_n = 1'b1;
    u_tap.check_enable = 1'b1;

    // A transfer in the first two cycles after the release would end with ERROR.
    repeat (3) @(posedge fab_clk);
    wait_status(ST_PIX_RESET, 1'b0, 1000, "pixel domain out of reset");
    wait_status(ST_CONFIG_PENDING, 1'b0, 1000, "first configuration copy");

    tap_leave_reset();
    foreach (curve_shadow[c, i]) curve_shadow[c][i] = '0;
    foreach (table_shadow[i]) table_shadow[i] = 'x;
  endtask

  // A pixel reset clears the curves and the run state, and the register file's copy is applied at once after it.
  task automatic pixel_reset_effects();
    foreach (curve_shadow[c, i]) curve_shadow[c][i] = '0;
  endtask

  task automatic fabric_reset_effects();
    register_limit = INK_LIMIT_RESET;
    register_tag_map = TAG_MAP_RESET;
  endtask

  task automatic pulse_reset(input bit pix, input bit fab, input bit tap, input real length_ns);
    if (pix) pix_rst_n = 1'b0;
    if (fab) fab_rst_n = 1'b0;
    if (tap) trst_n = 1'b0;
    #(length_ns);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    trst_n = 1'b1;
    if (pix) pixel_reset_effects();
    if (fab) fabric_reset_effects();
    if (tap) tap_instruction = IR_IDCODE;
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // figures

  task automatic report_latency();
    if (latency_seen_max < 0) begin
      fail("no beat was timed port to port");
    end
    $display("FIGURE latency_cycles %0d", latency_seen_max);
    if (latency_seen_min != LATENCY || latency_seen_max != LATENCY) begin
      fail($sformatf("port-to-port latency from %0d to %0d cycles, the specification gives %0d", latency_seen_min,
                     latency_seen_max, LATENCY));
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // conversion runs

  // photographic page, four lines at full rate
  task automatic test_workload();
    int line_cycles;
    int worst;
    read_scenario("photo");
    load_scenario();
    sink_mode = SINK_READY;
    latency_check = 1'b1;
    enqueue_scenario(0, scenario_beats);
    repeat (3) @(posedge pix_clk);
    start_run("RUN for the workload");
    wait_source_taken(20 * scenario_beats, "workload input");
    wait_delivered(2000, "workload output");

    worst = 0;
    for (int line = 0; line < scenario_beats / 256; line++) begin
      line_cycles = int'(accept_cycles[256 * line + 255] - accept_cycles[256 * line]) + 1;
      worst = line_cycles > worst ? line_cycles : worst;
    end
    $display("FIGURE line_cycles %0d", worst);
    report_latency();
    $display("FIGURE workload_start_ns %0d", longint'($floor(first_accept_ns)));
    $display("FIGURE workload_end_ns %0d", longint'($ceil(last_delivery_ns)));
    if (worst != 256) begin
      fail($sformatf("a 1,024-pixel line took %0d cycles to enter, the specification gives 256", worst));
    end
    stop_and_drain("stop after the workload");
  endtask

  // random pixels under random backpressure and input gaps
  task automatic test_backpressure();
    bit done;
    int percents [5] = '{0, 25, 50, 85, 100};
    read_scenario("random");
    load_scenario();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    source_gap_percent = 25;
    start_run("RUN under backpressure");
    enqueue_scenario(0, scenario_beats);
    done = 1'b0;
    fork
      begin
        wait_source_taken(60 * scenario_beats, "input under backpressure");
        wait_delivered(60 * scenario_beats, "output under backpressure");
        done = 1'b1;
      end
      // The sink's readiness changes every 40 cycles, from stopped to always ready, so the skid buffers fill
      // and empty many times.
      while (!done) begin
        repeat (40) @(posedge pix_clk);
        sink_ready_percent = percents[random_below(5)];
        source_gap_percent = random_below(4) * 20;
      end
    join
    sink_mode = SINK_READY;
    stop_and_drain("stop after backpressure");
    if (accepted_beats != scenario_beats || delivered_beats != scenario_beats) begin
      fail($sformatf("%0d beats accepted and %0d delivered of %0d", accepted_beats, delivered_beats,
                     scenario_beats));
    end
  endtask

  // The bench reads the neutral rule on its own: a black-only pixel whose R, G and B agree in bits 9:1 must be
  // expected as C = M = Y = 0 and K = 1023 - R, and any other black-only pixel must be expected otherwise, so that
  // the page tells the rule apart from the table. A page may also be required to hold every kind of pixel with and
  // without black only.
  task automatic check_neutral_vectors(input bit every_kind);
    string kinds [4] = '{"exact gray", "near gray", "straddling", "color"};
    int counts [4][2];
    foreach (counts[kind, flag]) counts[kind][flag] = 0;
    for (int i = 0; i < 4 * scenario_beats; i++) begin
      logic [31:0] pixel;
      logic [41:0] neutral;
      logic black_only;
      int values [3];
      int highest;
      int lowest;
      int kind;
      pixel = scenario_pixels[i][31:0];
      black_only = scenario_tag_map[2 * pixel[31:30] + 1];
      neutral = {pixel[31:30], 30'h0, ~pixel[29:20]};
      values = '{int'(pixel[29:20]), int'(pixel[19:10]), int'(pixel[9:0])};
      highest = values[0];
      lowest = values[0];
      for (int axis = 1; axis < 3; axis++) begin
        highest = values[axis] > highest ? values[axis] : highest;
        lowest = values[axis] < lowest ? values[axis] : lowest;
      end
      if (highest == lowest) begin
        kind = 0;
      end else if (pixel[29:21] == pixel[19:11] && pixel[19:11] == pixel[9:1]) begin
        kind = 1;
      end else if (highest - lowest == 1) begin
        kind = 2;
      end else begin
        kind = 3;
      end
      if (black_only && kind < 2 && scenario_expect[i][41:0] !== neutral) begin
        fail($sformatf("%s pixel %0d (R %0d G %0d B %0d, black only) is expected as %s", scenario_name, i,
                       values[0], values[1], values[2], pixel_text(scenario_expect[i][41:0])));
      end
      if (black_only && kind >= 2 && scenario_expect[i][41:0] === neutral) begin
        fail($sformatf("%s pixel %0d (R %0d G %0d B %0d, black only) is expected as neutral text", scenario_name,
                       i, values[0], values[1], values[2]));
      end
      counts[kind][black_only]++;
    end
    for (int kind = 0; kind < 4; kind++) begin
      $display("%s: %0d %s pixels with black only, %0d without", scenario_name, counts[kind][1], kinds[kind],
               counts[kind][0]);
      if (every_kind && (counts[kind][0] == 0 || counts[kind][1] == 0)) begin
        fail($sformatf("%s has no %s pixel with and without black only", scenario_name, kinds[kind]));
      end
    end
  endtask

  // near-neutral text at full rate, then every tag from the tags page
  task automatic test_near_neutral();
    int first;
    int line_cycles;
    int worst;
    read_scenario("near_neutral");
    check_neutral_vectors(1'b1);
    load_scenario();
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    latency_check = 1'b1;
    first = accept_cycles.size();
    enqueue_scenario(0, scenario_beats);
    repeat (3) @(posedge pix_clk);
    start_run("RUN for the near-neutral page");
    wait_source_taken(20 * scenario_beats, "near-neutral page input");
    wait_delivered(2000, "near-neutral page output");
    worst = 0;
    for (int line = 0; line < scenario_beats / 256; line++) begin
      line_cycles = int'(accept_cycles[first + 256 * line + 255] - accept_cycles[first + 256 * line]) + 1;
      worst = line_cycles > worst ? line_cycles : worst;
    end
    $display("near_neutral: %0d lines, the slowest took %0d cycles to enter", scenario_beats / 256, worst);
    if (worst != 256) begin
      fail($sformatf("a line of near-neutral text took %0d cycles to enter, the specification gives 256", worst));
    end
    stop_and_drain("stop after the near-neutral page");

    read_scenario("tags");
    check_neutral_vectors(1'b0);
    load_changes();
    write_config(scenario_limit, scenario_tag_map);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, "tags configuration applied");
    start_run("RUN for the tags");
    convert(0, scenario_beats, "tags");
    report_latency();
    stop_and_drain("stop after the tags");
  endtask

  // ink limit below black and above every sum; the configuration changes between pages
  task automatic test_ink_limit();
    read_scenario("ink_low");
    load_scenario();
    latency_check = 1'b1;
    start_run("RUN with the low ink limit");
    convert(0, scenario_beats, "ink_low");
    stop_and_drain("stop after ink_low");

    read_scenario("ink_high");
    load_changes();
    write_config(scenario_limit, scenario_tag_map);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, "high ink limit applied");
    start_run("RUN with the high ink limit");
    convert(0, scenario_beats, "ink_high");
    report_latency();
    stop_and_drain("stop after ink_high");
    replaced_configuration();
  endtask

  // undercolor curve above its own input (design review R8)
  task automatic test_ucr_floor();
    read_scenario("ucr_floor");
    load_scenario();
    latency_check = 1'b1;
    start_run("RUN with the undercolor curve above its input");
    convert(0, scenario_beats, "ucr_floor");
    report_latency();
    stop_and_drain("stop after ucr_floor");
    segment_boundaries("ucr_floor curves");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // probes on single nodes

  // the configuration that the pixel side applies, as the bench expects it
  logic [11:0] applied_limit = INK_LIMIT_RESET;
  logic [7:0]  applied_tag_map = TAG_MAP_RESET;

  typedef struct {
    logic [1:0] tag;
    int         r;
    int         g;
    int         b;
  } probe_t;

  function automatic int probe_word(input probe_t probe, input logic [7:0] tag_map);
    return NODES_PER_TABLE * tag_map[2*probe.tag] + 81 * probe.r + 9 * probe.g + probe.b;
  endfunction

  function automatic logic [41:0] probe_output(input probe_t probe);
    return node_pixel_output(probe.tag, probe.r, probe.g, probe.b, applied_limit, applied_tag_map);
  endfunction

  // True where the probe's output would change if its node held the other word, so that a probe cannot be blind.
  function automatic bit probe_sees_node(input probe_t probe, input logic [29:0] other);
    logic [41:0] output_before;
    logic [41:0] after;
    logic [29:0] kept;
    int word;
    word = probe_word(probe, applied_tag_map);
    output_before = probe_output(probe);
    kept = table_shadow[word];
    table_shadow[word] = other;
    after = probe_output(probe);
    table_shadow[word] = kept;
    return output_before !== after;
  endfunction

  function automatic bit probe_sees_curve(input probe_t probe, input int curve, input int entry,
                                          input logic [9:0] other);
    logic [41:0] output_before;
    logic [41:0] after;
    logic [9:0] kept;
    output_before = probe_output(probe);
    kept = curve_shadow[curve][entry];
    curve_shadow[curve][entry] = other;
    after = probe_output(probe);
    curve_shadow[curve][entry] = kept;
    return output_before !== after;
  endfunction

  // the curve entry that weighs most in a node probe's black value
  function automatic int probe_curve_entry(input probe_t probe);
    logic [29:0] word;
    int minimum;
    int position;
    word = table_shadow[probe_word(probe, applied_tag_map)];
    minimum = word[29:20];
    minimum = word[19:10] < minimum ? word[19:10] : minimum;
    minimum = word[9:0] < minimum ? word[9:0] : minimum;
    position = minimum * (CURVE_ENTRIES - 1);
    return (position & 1023) < 512 ? position >> 10 : (position >> 10) + 1;
  endfunction

  // one beat with the probe in all four lanes
  task automatic enqueue_probe(input probe_t probe);
    logic [127:0] data;
    logic [167:0] expected;
    for (int p = 0; p < 4; p++) begin
      data[32*p +: 32] = node_pixel_input(probe.tag, probe.r, probe.g, probe.b);
      expected[42*p +: 42] = probe_output(probe);
    end
    enqueue_beat(data, expected);
  endtask

  // A short run of probe beats from a stopped, empty block, ending stopped and empty again.
  task automatic run_probes(input probe_t probes [$], input string what);
    start_run(what);
    foreach (probes[i]) begin
      enqueue_probe(probes[i]);
    end
    wait_source_taken(200, what);
    wait_delivered(200, what);
    stop_and_drain(what);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // two configuration writes while conversion runs

  // Configuration A (limit 4095, tag map 0x00) is applied and beats flow when INK_LIMIT 300 is written, which
  // makes copy B (300, 0x00). INK_LIMIT 4095 and TAG_MAP 0xFF follow, so the registers hold C (4095, 0xFF). Every
  // beat of the next run must be converted with A or with C, never with B.
  localparam logic [11:0] REPLACED_LIMIT = 12'd300;
  localparam logic [11:0] NEWEST_LIMIT = 12'd4095;
  localparam logic [7:0]  NEWEST_TAG_MAP = 8'hFF;
  localparam logic [11:0] FIRST_LIMIT = 12'd4095;
  localparam logic [7:0]  FIRST_TAG_MAP = 8'h00;

  // gray nodes in lanes 0 and 3 show the tag map, color nodes in lanes 1 and 2 the limit and the table
  probe_t replaced_probes [4] = '{'{2'd0, 3, 3, 3}, '{2'd1, 4, 6, 1}, '{2'd2, 5, 2, 6}, '{2'd3, 6, 6, 6}};
  int     replaced_gaps [3][2] = '{'{4, 3}, '{1, 1}, '{6, 6}};
  int     replaced_variants = 3;
  int     replaced_stop_kinds = 2;
  int     restart_delays = 6;
  int     replaced_beats = 8;

  function automatic logic [127:0] replaced_beat_input();
    logic [127:0] data;
    for (int p = 0; p < 4; p++) begin
      data[32*p +: 32] = node_pixel_input(replaced_probes[p].tag, replaced_probes[p].r, replaced_probes[p].g,
                                          replaced_probes[p].b);
    end
    return data;
  endfunction

  function automatic logic [167:0] replaced_beat_output(input logic [11:0] limit, input logic [7:0] tag_map);
    logic [167:0] data;
    for (int p = 0; p < 4; p++) begin
      data[42*p +: 42] = node_pixel_output(replaced_probes[p].tag, replaced_probes[p].r, replaced_probes[p].g,
                                           replaced_probes[p].b, limit, tag_map);
    end
    return data;
  endfunction

  // INK_LIMIT 300, INK_LIMIT 4095 and TAG_MAP 0xFF, with the given fab_clk cycles between address phases. One
  // cycle apart means pipelined, each address phase in the data phase of the write before it.
  task automatic replacing_writes(input int first_gap, input int second_gap, input string what);
    logic writes [$] = '{1'b1, 1'b1, 1'b1};
    logic [11:0] addresses [$] = '{REG_INK_LIMIT, REG_INK_LIMIT, REG_TAG_MAP};
    logic [31:0] values [$] = '{32'(REPLACED_LIMIT), 32'(NEWEST_LIMIT), 32'(NEWEST_TAG_MAP)};
    int gaps [3];
    logic responses [$];
    logic [31:0] read_data [$];
    logic [31:0] unused;
    logic response;
    gaps = '{0, first_gap, second_gap};
    if (first_gap == 1 && second_gap == 1) begin
      u_ahb.pipeline(writes, addresses, values, responses, read_data);
      foreach (responses[i]) begin
        if (responses[i] !== 1'b0) fail($sformatf("%s: write %0d ended with ERROR", what, i));
      end
    end else begin
      if (first_gap < 2 || second_gap < 2) fail($sformatf("%s: no driver for these gaps", what));
      @(posedge fab_clk);
      #1.0;
      for (int i = 0; i < 3; i++) begin
        if (i > 0) begin
          repeat (gaps[i] - 2) @(posedge fab_clk);
          #1.0;
        end
        u_ahb.access(1'b1, addresses[i], WORD, values[i], 1'b1, u_ahb.EXPECT_OKAY, 32'h0, 32'h0, what, unused,
                     response);
      end
    end
    register_limit = NEWEST_LIMIT;
    register_tag_map = NEWEST_TAG_MAP;
  endtask

  // One case: the writes while running, a stop, and a RUN = 1 the given fab_clk cycles after the stop's OKAY
  // (pipeline empty at the stop) or after the last beat left (beats inside at the stop). Returns 0 for a run
  // converted with A, 1 for C and 2 for anything else.
  task automatic replaced_case(input int variant, input int stop_kind, input int delay, output int outcome);
    logic [127:0] data;
    logic [167:0] first_output;
    logic [167:0] replaced_output;
    logic [167:0] newest_output;
    logic [31:0] unused;
    logic response;
    longint start;
    longint stop_cycle;
    string what;
    int first_count;
    int newest_count;
    string seen;
    string allowed;
    if (stop_kind == 0) begin
      what = $sformatf("writes %0d and %0d cycles apart, pipeline empty at the stop, RUN %0d cycles after its OKAY",
                       replaced_gaps[variant][0], replaced_gaps[variant][1], delay);
    end else begin
      what = $sformatf("writes %0d and %0d cycles apart, beats inside at the stop, RUN %0d cycles after the last beat",
                       replaced_gaps[variant][0], replaced_gaps[variant][1], delay);
    end
    data = replaced_beat_input();
    first_output = replaced_beat_output(FIRST_LIMIT, FIRST_TAG_MAP);
    replaced_output = replaced_beat_output(REPLACED_LIMIT, FIRST_TAG_MAP);
    newest_output = replaced_beat_output(NEWEST_LIMIT, NEWEST_TAG_MAP);

    // A applied, beats at full rate
    write_config(FIRST_LIMIT, FIRST_TAG_MAP);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, {what, ": A applied"});
    start_run({what, ": RUN with A"});
    for (int i = 0; i < 64; i++) begin
      enqueue_beat(data, first_output);
    end
    start = accepted_beats;
    wait (accepted_beats >= start + 6);
    replacing_writes(replaced_gaps[variant][0], replaced_gaps[variant][1], what);
    expect_status(ST_CONFIG_PENDING, 1'b1, {what, ": configuration written while running"});
    read_expect(REG_INK_LIMIT, 32'hFFFF_FFFF, 32'(NEWEST_LIMIT), {what, ": INK_LIMIT"});
    read_expect(REG_TAG_MAP, 32'hFFFF_FFFF, 32'(NEWEST_TAG_MAP), {what, ": TAG_MAP"});

    // stop and start again, with the next beats offered as soon as the input closes
    if (stop_kind == 0) begin
      wait_source_taken(400, what);
      wait_delivered(400, what);
    end else if (source_data.size() == 0) begin
      fail({what, ": the source ran dry before the stop"});
    end
    deferred_outputs.delete();
    stop_cycle = pix_cycle;
    fork
      begin
        if (stop_kind == 0 && delay == 0) begin
          logic writes [$] = '{1'b1, 1'b1};
          logic [11:0] addresses [$] = '{REG_CTRL, REG_CTRL};
          logic [31:0] values [$] = '{32'h2, 32'h3};
          logic responses [$];
          logic [31:0] read_data [$];
          u_ahb.pipeline(writes, addresses, values, responses, read_data);
          if (responses[0] !== 1'b0 || responses[1] !== 1'b0) fail({what, ": stop or RUN ended with ERROR"});
        end else begin
          stop_run({what, ": stop"});
          if (stop_kind == 0) begin
            repeat (delay - 1) @(posedge fab_clk);
          end else begin
            wait (in_flight.size() == 0 || pix_cycle > stop_cycle + 400);
            if (in_flight.size() != 0) fail({what, ": beats still inside 400 cycles after the stop"});
            repeat (delay) @(posedge fab_clk);
          end
          #1.0;
          u_ahb.access(1'b1, REG_CTRL, WORD, 32'h3, 1'b1, u_ahb.EXPECT_OKAY, 32'h0, 32'h0, {what, ": RUN"}, unused,
                       response);
        end
      end
      begin
        wait (!rgb_ready || pix_cycle > stop_cycle + 400);
        if (rgb_ready) fail({what, ": rgb_ready still high 400 cycles after the stop"});
        if (stop_kind == 1) withdraw_source();
        for (int i = 0; i < replaced_beats; i++) begin
          enqueue_beat_deferred(data);
        end
      end
    join
    wait_source_taken(400, {what, ": beats after the RUN"});
    wait_delivered(400, {what, ": beats after the RUN"});
    if (deferred_outputs.size() != replaced_beats) begin
      fail($sformatf("%s: %0d of %0d beats after the RUN were logged", what, deferred_outputs.size(),
                     replaced_beats));
    end

    // every beat converted with A or with C, and one of them for the whole run
    first_count = 0;
    newest_count = 0;
    foreach (deferred_outputs[i]) begin
      if (deferred_outputs[i] === first_output) begin
        first_count++;
      end else if (deferred_outputs[i] === newest_output) begin
        newest_count++;
      end else if (first_count + newest_count == i) begin
        int lane;
        lane = 0;
        for (int p = 3; p >= 0; p--) begin
          if (deferred_outputs[i][42*p +: 42] !== first_output[42*p +: 42]
              && deferred_outputs[i][42*p +: 42] !== newest_output[42*p +: 42]) begin
            lane = p;
          end
        end
        seen = $sformatf("%s: beat %0d lane %0d is %s", what, i, lane,
                         pixel_text(deferred_outputs[i][42*lane +: 42]));
        allowed = $sformatf("expected %s (A, limit %0d, tag map 0x%02h) or %s (C, limit %0d, tag map 0x%02h)",
                            pixel_text(first_output[42*lane +: 42]), FIRST_LIMIT, FIRST_TAG_MAP,
                            pixel_text(newest_output[42*lane +: 42]), NEWEST_LIMIT, NEWEST_TAG_MAP);
        if (deferred_outputs[i] === replaced_output) begin
          allowed = {allowed, $sformatf(", and the beat is B (limit %0d, tag map 0x%02h), the copy that later writes",
                                        REPLACED_LIMIT, FIRST_TAG_MAP), " replaced"};
        end
        record_failure({seen, ", ", allowed});
      end
    end
    if (first_count == replaced_beats) begin
      outcome = 0;
      expect_status(ST_CONFIG_PENDING, 1'b1, {what, ": A held, C still pending"});
    end else if (newest_count == replaced_beats) begin
      outcome = 1;
      wait_status(ST_CONFIG_PENDING, 1'b0, 2000, {what, ": C applied before the first beat"});
    end else begin
      outcome = 2;
      if (first_count + newest_count == replaced_beats) begin
        record_failure($sformatf("%s: %0d beats of one run converted with A and %0d with C", what, first_count,
                                 newest_count));
      end
    end

    // once stopped and empty, C is applied and converts the next run
    stop_and_drain({what, ": stop after the run"});
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, {what, ": C applied once stopped and empty"});
    start_run({what, ": RUN with C"});
    for (int i = 0; i < replaced_beats; i++) begin
      enqueue_beat(data, newest_output);
    end
    wait_source_taken(400, {what, ": run with C"});
    wait_delivered(400, {what, ": run with C"});
    stop_and_drain({what, ": stop after the run with C"});
  endtask

  // The same writes with conversion stopped and the pipeline empty, then RUN = 1 the given fab_clk cycles after the
  // last write's OKAY, or pipelined right behind it for 0. The run must start with C, since RUN = 1 is executed
  // only once the copy holding the values of its write has arrived.
  task automatic stopped_case(input int variant, input int delay);
    logic [127:0] data;
    logic [167:0] newest_output;
    logic [31:0] unused;
    logic response;
    string what;
    what = $sformatf("writes %0d and %0d cycles apart while stopped, RUN %0d cycles after the last",
                     replaced_gaps[variant][0], replaced_gaps[variant][1], delay);
    data = replaced_beat_input();
    newest_output = replaced_beat_output(NEWEST_LIMIT, NEWEST_TAG_MAP);
    write_config(FIRST_LIMIT, FIRST_TAG_MAP);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, {what, ": A applied"});
    if (delay == 0) begin
      logic writes [$] = '{1'b1, 1'b1, 1'b1, 1'b1};
      logic [11:0] addresses [$] = '{REG_INK_LIMIT, REG_INK_LIMIT, REG_TAG_MAP, REG_CTRL};
      logic [31:0] values [$] = '{32'(REPLACED_LIMIT), 32'(NEWEST_LIMIT), 32'(NEWEST_TAG_MAP), 32'h3};
      logic responses [$];
      logic [31:0] read_data [$];
      if (replaced_gaps[variant][0] != 1 || replaced_gaps[variant][1] != 1) begin
        fail($sformatf("%s: RUN pipelined behind writes that are not", what));
      end
      u_ahb.pipeline(writes, addresses, values, responses, read_data);
      foreach (responses[i]) begin
        if (responses[i] !== 1'b0) fail($sformatf("%s: write %0d ended with ERROR", what, i));
      end
      register_limit = NEWEST_LIMIT;
      register_tag_map = NEWEST_TAG_MAP;
    end else begin
      replacing_writes(replaced_gaps[variant][0], replaced_gaps[variant][1], what);
      repeat (delay - 1) @(posedge fab_clk);
      #1.0;
      u_ahb.access(1'b1, REG_CTRL, WORD, 32'h3, 1'b1, u_ahb.EXPECT_OKAY, 32'h0, 32'h0, {what, ": RUN"}, unused,
                   response);
    end
    wait_status(ST_RUNNING, 1'b1, 1000, {what, ": running"});
    for (int i = 0; i < replaced_beats; i++) begin
      enqueue_beat(data, newest_output);
    end
    wait_source_taken(400, what);
    wait_delivered(400, what);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, {what, ": C applied"});
    stop_and_drain({what, ": stop"});
  endtask

  // Only RUN = 1 waits for a configuration copy. A stop written right behind two configuration writes, while the
  // second copy still waits for the first one's answer, stalls as long as a command with no copy crossing.
  task automatic unwaited_stop(input int delay);
    logic [31:0] unused;
    logic response;
    string what;
    what = $sformatf("RUN = 0 written %0d cycles after two pipelined configuration writes", delay);
    write_config(FIRST_LIMIT, FIRST_TAG_MAP);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, {what, ": A applied"});
    replacing_writes(1, 1, what);
    repeat (delay - 1) @(posedge fab_clk);
    #1.0;
    u_ahb.access(1'b1, REG_CTRL, WORD, 32'h2, 1'b1, u_ahb.EXPECT_OKAY, 32'h0, 32'h0, what, unused, response);
    if (u_ahb.data_stalls > 8) begin
      fail($sformatf("%s: %0d cycles with ahb_readyout low, where a command that waits for no copy takes 7 to 8",
                     what, u_ahb.data_stalls));
    end
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, {what, ": C applied"});
  endtask

  task automatic replaced_configuration();
    int outcome;
    int counts [3];
    logic [167:0] first_output;
    logic [167:0] replaced_output;
    logic [167:0] newest_output;
    for (int p = 0; p < 4; p++) begin
      prepare_node(probe_word(replaced_probes[p], FIRST_TAG_MAP));
      prepare_node(probe_word(replaced_probes[p], NEWEST_TAG_MAP));
    end
    first_output = replaced_beat_output(FIRST_LIMIT, FIRST_TAG_MAP);
    replaced_output = replaced_beat_output(REPLACED_LIMIT, FIRST_TAG_MAP);
    newest_output = replaced_beat_output(NEWEST_LIMIT, NEWEST_TAG_MAP);
    for (int p = 0; p < 4; p++) begin
      if (replaced_output[42*p +: 42] === first_output[42*p +: 42]
          || replaced_output[42*p +: 42] === newest_output[42*p +: 42]
          || first_output[42*p +: 42] === newest_output[42*p +: 42]) begin
        fail($sformatf("lane %0d of the replaced-copy probe cannot tell A, B and C apart", p));
      end
    end
    counts = '{0, 0, 0};
    for (int variant = 0; variant < replaced_variants; variant++) begin
      for (int stop_kind = 0; stop_kind < replaced_stop_kinds; stop_kind++) begin
        for (int delay = 0; delay < restart_delays; delay++) begin
          replaced_case(variant, stop_kind, delay, outcome);
          counts[outcome]++;
        end
      end
    end
    $display("runs after two configuration writes: %0d converted with A, %0d with C, %0d with neither", counts[0],
             counts[1], counts[2]);
    if (recorded_failures != 0) begin
      fail($sformatf("%0d of %0d runs after two configuration writes were not converted with A or C throughout",
                     counts[2], counts[0] + counts[1] + counts[2]));
    end

    for (int variant = 0; variant < replaced_variants; variant++) begin
      for (int delay = 0; delay < 4; delay++) begin
        if (delay == 0 && (replaced_gaps[variant][0] != 1 || replaced_gaps[variant][1] != 1)) continue;
        stopped_case(variant, delay);
      end
    end
    for (int delay = 1; delay < 4; delay++) begin
      unwaited_stop(delay);
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // ink counters

  longint ink_base [4] = '{0, 0, 0, 0};

  task automatic read_ink_snapshot(output longint counts [4]);
    logic [31:0] low;
    logic [31:0] high;
    for (int colorant = 0; colorant < 4; colorant++) begin
      write_ok(REG_INK_SELECT, 32'(2 * colorant), "INK_SELECT");
      read_expect(REG_INK_SELECT, 32'hFFFF_FFFF, 32'(2 * colorant), "INK_SELECT read back");
      read_ok(REG_INK_DATA, low, "INK_DATA low word");
      write_ok(REG_INK_SELECT, 32'(2 * colorant + 1), "INK_SELECT");
      read_ok(REG_INK_DATA, high, "INK_DATA high word");
      if (high[31:16] != 0) begin
        fail($sformatf("INK_DATA high word 0x%08h has bits above 15", high));
      end
      counts[colorant] = {high[15:0], low};
    end
  endtask

  task automatic check_ink_snapshot(input longint expected [4], input string what);
    longint counts [4];
    read_ink_snapshot(counts);
    for (int colorant = 0; colorant < 4; colorant++) begin
      if (counts[colorant] != expected[colorant]) begin
        fail($sformatf("%s: ink snapshot of colorant %0d is %0d, the delivered beats sum to %0d", what, colorant,
                       counts[colorant], expected[colorant]));
      end
    end
  endtask

  task automatic ink_command(input logic [1:0] command, input string what);
    write_ok(REG_INK_CTRL, 32'(command), what);
  endtask

  function automatic void counts_since_base(output longint counts [4]);
    for (int colorant = 0; colorant < 4; colorant++) begin
      counts[colorant] = delivered_sums[colorant] - ink_base[colorant];
    end
  endfunction

  // Finds the history point j in [low, high] whose sums less the base equal the snapshot, or returns -1.
  function automatic int history_match(input longint counts [4], input longint base [4], input int low,
                                       input int high);
    for (int j = low; j <= high && j < sum_history.size(); j++) begin
      bit same = 1'b1;
      for (int colorant = 0; colorant < 4; colorant++) begin
        if (sum_history[j][colorant] - base[colorant] != counts[colorant]) same = 1'b0;
      end
      if (same) return j;
    end
    return -1;
  endfunction

  // Loader commands with the next address phase waiting on the bus through each stall. The index registers
  // count on all the same, and the node and curve entry are written again with the words they hold.
  task automatic pipelined_loader_writes(input int word, input int entry);
    logic writes [$];
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic responses [$];
    logic [31:0] read_data [$];
    logic [31:0] node_index;
    node_index = 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE));
    writes = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
    addresses = '{REG_NODE_INDEX, REG_NODE_DATA, REG_NODE_INDEX, REG_CURVE_INDEX, REG_CURVE_DATA, REG_CURVE_INDEX,
                  REG_TAG_MAP};
    values = '{node_index, 32'(table_shadow[word]), 32'h0, 32'(entry), 32'(curve_shadow[0][entry]), 32'h0, 32'h0};
    u_ahb.pipeline(writes, addresses, values, responses, read_data);
    foreach (responses[i]) begin
      if (responses[i] !== 1'b0) begin
        fail($sformatf("pipelined transfer %0d to 0x%03h ended with ERROR", i, addresses[i]));
      end
    end
    if (read_data[2] !== node_index + 1) begin
      fail($sformatf("NODE_INDEX read right behind a node write gives 0x%03h, expected 0x%03h", read_data[2],
                     node_index + 1));
    end
    if (read_data[5] !== 32'(entry + 1)) begin
      fail($sformatf("CURVE_INDEX read right behind a curve write gives 0x%03h, expected 0x%03h", read_data[5],
                     entry + 1));
    end
    if (read_data[6] !== 32'(register_tag_map)) begin
      fail($sformatf("TAG_MAP read behind the pipelined commands gives 0x%02h", read_data[6]));
    end
  endtask

  // snapshot words fetched with the next INK_SELECT write waiting behind each fetch
  task automatic pipelined_ink_fetches(input longint counts [4]);
    logic writes [$];
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic responses [$];
    logic [31:0] read_data [$];
    bit seen;
    seen = 1'b0;
    for (int colorant = 0; colorant < 4; colorant++) begin
      writes.push_back(1'b1);
      addresses.push_back(REG_INK_SELECT);
      values.push_back(32'(2 * colorant));
      writes.push_back(1'b0);
      addresses.push_back(REG_INK_DATA);
      values.push_back(32'h0);
      seen |= counts[colorant][31:0] != 0;
    end
    writes.push_back(1'b0);
    addresses.push_back(REG_INK_SELECT);
    values.push_back(32'h0);
    if (!seen) begin
      fail("every snapshot word is zero, so a pipelined fetch could not show a lost word");
    end
    u_ahb.pipeline(writes, addresses, values, responses, read_data);
    foreach (responses[i]) begin
      if (responses[i] !== 1'b0) begin
        fail($sformatf("pipelined transfer %0d to 0x%03h ended with ERROR", i, addresses[i]));
      end
    end
    for (int colorant = 0; colorant < 4; colorant++) begin
      if (read_data[2 * colorant + 1] !== counts[colorant][31:0]) begin
        fail($sformatf("pipelined fetch of colorant %0d gives 0x%08h, the snapshot holds 0x%08h", colorant,
                       read_data[2 * colorant + 1], counts[colorant][31:0]));
      end
    end
    if (read_data[8] !== 32'h6) begin
      fail($sformatf("INK_SELECT reads 0x%h after the pipelined fetches", read_data[8]));
    end
  endtask

  // A page of black text, long enough to carry the K counter past 2^24 and into the high half of the count.
  int black_page_beats = 4200;

  task automatic black_page_count();
    probe_t black_text;
    int tag;
    longint counts [4];
    tag = -1;
    for (int t = 3; t >= 0; t--) begin
      if (applied_tag_map[2*t+1]) tag = t;
    end
    if (tag < 0) begin
      fail("no tag of the applied tag map is black-only");
    end
    black_text = '{tag: 2'(tag), r: 0, g: 0, b: 0};
    ink_command(2'b11, "snapshot and clear before the black page");
    ink_base = delivered_sums;
    start_run("RUN for the black page");
    for (int i = 0; i < black_page_beats; i++) begin
      enqueue_probe(black_text);
    end
    wait_source_taken(2 * black_page_beats + 2000, "black page");
    wait_delivered(2000, "black page");
    stop_and_drain("stop after the black page");
    ink_command(2'b01, "snapshot after the black page");
    counts_since_base(counts);
    if (counts[3] <= 64'd1 << 24) begin
      fail($sformatf("the black page sums K to %0d, not past 2^24", counts[3]));
    end
    check_ink_snapshot(counts, "counters after the black page");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // table load errors, configuration copies and ink counters

  task automatic test_table_load_errors();
    logic [31:0] data;
    logic response;
    probe_t probe;
    probe_t probes [$];
    int word;
    int entry;
    longint counts [4];
    int window_low;
    int window_high;
    int split;
    longint start;

    // bus errors change nothing
    write_ok(REG_INK_LIMIT, 32'h5A5, "INK_LIMIT");
    write_ok(REG_TAG_MAP, 32'h96, "TAG_MAP");
    begin
      logic [2:0] bad_sizes [$] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
      logic [11:0] bad_addresses [$] = '{12'h009, 12'h00A, 12'h00B, 12'h00E, 12'h02C, 12'h030, 12'h400, 12'h7FC,
                                         12'hFFC, 12'hFFF};
      foreach (bad_sizes[i]) begin
        u_ahb.transfer(1'b1, REG_INK_LIMIT, bad_sizes[i], 32'h123, 1'b0, data, response);
        if (response !== 1'b1) break;
        u_ahb.transfer(1'b0, REG_TAG_MAP, bad_sizes[i], 32'h0, 1'b0, data, response);
        if (response !== 1'b1) break;
      end
      if (response !== 1'b1) fail("a transfer of another size than a word got OKAY");
      foreach (bad_addresses[i]) begin
        u_ahb.transfer(1'b1, bad_addresses[i], WORD, 32'h0, 1'b0, data, response);
        if (response !== 1'b1) break;
        u_ahb.transfer(1'b0, bad_addresses[i], WORD, 32'h0, 1'b0, data, response);
        if (response !== 1'b1) break;
      end
      if (response !== 1'b1) fail("an unaligned or unmapped transfer got OKAY");
    end
    read_expect(REG_INK_LIMIT, 32'hFFFF_FFFF, 32'h5A5, "INK_LIMIT after refused writes");
    read_expect(REG_TAG_MAP, 32'hFFFF_FFFF, 32'h96, "TAG_MAP after refused writes");
    u_ahb.idle_transfer(2'b00);
    u_ahb.idle_transfer(2'b01);

    // reserved bits, write-only and read-only registers
    write_ok(REG_INK_LIMIT, 32'hFFFF_F5A5, "INK_LIMIT with reserved bits");
    read_expect(REG_INK_LIMIT, 32'hFFFF_FFFF, 32'h5A5, "INK_LIMIT reserved bits");
    write_ok(REG_TAG_MAP, 32'hFFFF_FF96, "TAG_MAP with reserved bits");
    read_expect(REG_TAG_MAP, 32'hFFFF_FFFF, 32'h96, "TAG_MAP reserved bits");
    write_ok(REG_NODE_INDEX, 32'hFFFF_FFFF, "NODE_INDEX with reserved bits");
    read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, 32'h7FF, "NODE_INDEX reserved bits");
    read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, 32'h7FF, "NODE_INDEX read a second time");
    write_ok(REG_CURVE_INDEX, 32'hFFFF_FFFF, "CURVE_INDEX with reserved bits");
    read_expect(REG_CURVE_INDEX, 32'hFFFF_FFFF, 32'h17F, "CURVE_INDEX reserved bits");
    read_expect(REG_CURVE_INDEX, 32'hFFFF_FFFF, 32'h17F, "CURVE_INDEX read a second time");
    write_ok(REG_INK_SELECT, 32'hFFFF_FFFF, "INK_SELECT with reserved bits");
    read_expect(REG_INK_SELECT, 32'hFFFF_FFFF, 32'h7, "INK_SELECT reserved bits");
    read_expect(REG_INK_SELECT, 32'hFFFF_FFFF, 32'h7, "INK_SELECT read a second time");
    read_expect(REG_NODE_DATA, 32'hFFFF_FFFF, 32'h0, "NODE_DATA read");
    read_expect(REG_CURVE_DATA, 32'hFFFF_FFFF, 32'h0, "CURVE_DATA read");
    read_expect(REG_INK_CTRL, 32'hFFFF_FFFF, 32'h0, "INK_CTRL read");
    write_ok(REG_STATUS, 32'hFFFF_FFFF, "STATUS write");
    read_expect(REG_STATUS, 32'hFFFF_FFC0, 32'h0, "STATUS reserved bits");
    expect_status(ST_RUNNING, 1'b0, "STATUS after a write");

    // RUN without TABLES_VALID
    write_error(REG_CTRL, 32'h1, "RUN without TABLES_VALID");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a refused RUN");
    expect_status(ST_RUNNING, 1'b0, "refused RUN");

    // index out of range
    begin
      int bad_nodes [$] = '{729, 1023, 1024 + 729, 2047};
      foreach (bad_nodes[i]) begin
        write_ok(REG_NODE_INDEX, 32'(bad_nodes[i]), "NODE_INDEX out of range");
        write_error(REG_NODE_DATA, 32'h0, $sformatf("NODE_DATA at index 0x%03h", bad_nodes[i]));
        read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, 32'(bad_nodes[i]), "NODE_INDEX after a refused write");
      end
    end
    begin
      int bad_entries [$] = '{CURVE_ENTRIES, 127, 256 + CURVE_ENTRIES, 256 + 127};
      foreach (bad_entries[i]) begin
        write_ok(REG_CURVE_INDEX, 32'(bad_entries[i]), "CURVE_INDEX out of range");
        write_error(REG_CURVE_DATA, 32'h0, $sformatf("CURVE_DATA at index 0x%03h", bad_entries[i]));
        read_expect(REG_CURVE_INDEX, 32'hFFFF_FFFF, 32'(bad_entries[i]), "CURVE_INDEX after a refused write");
      end
    end

    // load, with the index counting up
    read_scenario("ink_high");
    load_scenario();
    applied_limit = scenario_limit;
    applied_tag_map = scenario_tag_map;
    read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, 32'(node_index_after_load), "NODE_INDEX after the table load");
    read_expect(REG_CURVE_INDEX, 32'hFFFF_FFFF, 32'(256 + CURVE_ENTRIES), "CURVE_INDEX after loading curve 1");

    // the probe node and curve entry that refused writes aim at
    probe = '{tag: 2'd0, r: 3, g: 4, b: 5};
    word = probe_word(probe, applied_tag_map);
    prepare_node(word);
    entry = probe_curve_entry(probe);
    if (!probe_sees_node(probe, ~table_shadow[word])
        || !probe_sees_curve(probe, 0, entry, ~curve_shadow[0][entry])) begin
      fail("the probe pixel would not show a changed node or curve entry");
    end
    probes.push_back(probe);
    pipelined_loader_writes(word, entry);

    // counters from a known start
    ink_command(2'b11, "ink snapshot and clear while stopped");
    counts_since_base(counts);
    check_ink_snapshot(counts, "snapshot of everything since reset");
    ink_base = delivered_sums;

    // writes while conversion runs, and snapshot words read while beats leave
    start_run("RUN for refused writes");
    enqueue_scenario(0, 96);
    start = accepted_beats;
    wait (accepted_beats >= start + 16);
    check_ink_snapshot(counts, "snapshot words read while beats leave");
    write_ok(REG_NODE_INDEX, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE)), "NODE_INDEX");
    write_error(REG_NODE_DATA, 32'(~table_shadow[word]), "node write while running");
    read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE)),
                "NODE_INDEX after a write refused while running");
    write_ok(REG_CURVE_INDEX, 32'(entry), "CURVE_INDEX");
    write_error(REG_CURVE_DATA, 32'(~curve_shadow[0][entry]), "curve write while running");
    read_expect(REG_CURVE_INDEX, 32'hFFFF_FFFF, 32'(entry), "CURVE_INDEX after a write refused while running");

    // two configuration writes while running stay pending together
    write_ok(REG_INK_LIMIT, 32'h12C, "INK_LIMIT while running");
    expect_status(ST_CONFIG_PENDING, 1'b1, "configuration written while running");
    write_ok(REG_TAG_MAP, 32'h34, "TAG_MAP while running");
    enqueue_probe(probe);

    // snapshot while counting
    keep_history = 1'b1;
    sum_history.delete();
    sum_history.push_back(delivered_sums);
    wait (accepted_beats >= start + 48);
    window_low = sum_history.size() - 1;
    ink_command(2'b01, "snapshot while counting");
    window_high = sum_history.size() - 1;
    enqueue_scenario(96, 32);
    wait_source_taken(2000, "beats after the snapshot");
    wait_delivered(2000, "beats after the snapshot");
    expect_status(ST_CONFIG_PENDING, 1'b1, "configuration still pending while running");

    // stop with beats held inside by the sink
    sink_mode = SINK_HOLD;
    enqueue_scenario(128, 64);
    wait (source_data.size() < 64);
    repeat (40) @(posedge pix_clk);
    if (rgb_ready) fail("rgb_ready still high with the sink stopped for 40 cycles");
    stop_run("stop with beats held inside");
    withdraw_source();
    expect_status(ST_PIPE_EMPTY, 1'b0, "beats held inside");
    expect_status(ST_RUNNING, 1'b0, "stopped with beats held inside");
    write_error(REG_NODE_DATA, 32'(~table_shadow[word]), "node write with beats inside");
    write_error(REG_CURVE_DATA, 32'(~curve_shadow[0][entry]), "curve write with beats inside");
    expect_status(ST_CONFIG_PENDING, 1'b1, "configuration pending with beats inside");
    sink_mode = SINK_READY;
    wait_delivered(2000, "beats held inside");
    wait_status(ST_PIPE_EMPTY, 1'b1, 2000, "drained");
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, "configuration applied once stopped and empty");

    // the snapshot taken while counting matches one point of the delivered sums
    read_ink_snapshot(counts);
    split = history_match(counts, ink_base, window_low, window_high);
    if (split < 0) begin
      fail($sformatf("snapshot taken while counting (C %0d) matches no point between beats %0d and %0d",
                     counts[0], window_low, window_high));
    end

    // The new configuration converts the next page, and the probe shows the refused writes changed nothing.
    read_scenario("ink_low");
    if (scenario_limit != 12'h12C || scenario_tag_map != 8'h34) begin
      fail("ink_low does not hold the configuration written while running (limit 300, tag map 0x34)");
    end
    load_changes();
    applied_limit = scenario_limit;
    applied_tag_map = scenario_tag_map;
    start_run("RUN with the applied configuration");
    enqueue_scenario(0, 64);
    enqueue_probe(probe);

    // clear while counting, with a snapshot in the same command
    sum_history.delete();
    sum_history.push_back(delivered_sums);
    start = accepted_beats;
    wait (accepted_beats >= start + 20);
    window_low = sum_history.size() - 1;
    ink_command(2'b11, "snapshot and clear while counting");
    window_high = sum_history.size() - 1;
    enqueue_scenario(64, 64);
    wait_source_taken(2000, "beats after the clear");
    wait_delivered(2000, "beats after the clear");
    stop_and_drain("stop after the clear");
    read_ink_snapshot(counts);
    split = history_match(counts, ink_base, window_low, window_high);
    if (split < 0) begin
      fail($sformatf("snapshot with clear (C %0d) matches no point between beats %0d and %0d", counts[0],
                     window_low, window_high));
    end
    ink_command(2'b01, "snapshot after the clear");
    ink_base = sum_history[split];
    counts_since_base(counts);
    check_ink_snapshot(counts, "counters restarted by the clear");
    keep_history = 1'b0;
    pipelined_ink_fetches(counts);

    // Writes accepted once stopped and empty: the index counts on, and the probe shows the new node.
    write_ok(REG_NODE_INDEX, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE)), "NODE_INDEX");
    write_ok(REG_NODE_DATA, 32'(~table_shadow[word] & 30'h3FFF_FFFF), "node write while stopped and empty");
    read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE) + 1),
                "NODE_INDEX after an accepted write");
    table_shadow[word] = ~table_shadow[word];
    run_probes(probes, "probe of the rewritten node");
    black_page_count();
  endtask

  // Runs a probe whose node may hold either the word the bench knows or another word, and finds out which.
  task automatic probe_either(input probe_t probe, input logic [29:0] other, input string what,
                              output bit holds_other);
    logic [127:0] data;
    logic [167:0] expected;
    logic [167:0] alternative;
    logic [29:0] kept;
    int word;
    int match_count;
    word = probe_word(probe, applied_tag_map);
    if (!probe_sees_node(probe, other)) begin
      fail($sformatf("%s: the probe cannot tell the two node words apart", what));
    end
    kept = table_shadow[word];
    for (int p = 0; p < 4; p++) begin
      data[32*p +: 32] = node_pixel_input(probe.tag, probe.r, probe.g, probe.b);
      expected[42*p +: 42] = probe_output(probe);
    end
    table_shadow[word] = other;
    for (int p = 0; p < 4; p++) begin
      alternative[42*p +: 42] = probe_output(probe);
    end
    table_shadow[word] = kept;
    match_count = alternative_matches;
    start_run(what);
    enqueue_beat_either(data, expected, alternative);
    wait_source_taken(200, what);
    wait_delivered(200, what);
    stop_and_drain(what);
    holds_other = alternative_matches != match_count;
    if (holds_other) begin
      table_shadow[word] = other;
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // resets

  // waits for the bus to take an address phase at the given register
  task automatic wait_address_phase(input logic [11:0] address);
    do @(posedge fab_clk); while (!(ahb_sel && ahb_trans[1] && ahb_ready && ahb_addr == address));
  endtask

  function automatic logic [31:0] node_index_value(input int word);
    return 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE));
  endfunction

  // after a pixel reset: out of reset, with the register file's copy applied at once
  task automatic wait_pixel_released(input string what);
    wait_status(ST_PIX_RESET, 1'b0, 2000, what);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, what);
    applied_limit = register_limit;
    applied_tag_map = register_tag_map;
  endtask

  // after a fabric reset while stopped and empty: the reset values applied
  task automatic wait_fabric_released(input string what);
    repeat (3) @(posedge fab_clk);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, what);
    applied_limit = INK_LIMIT_RESET;
    applied_tag_map = TAG_MAP_RESET;
  endtask

  task automatic restore_config(input string what);
    write_config(scenario_limit, scenario_tag_map);
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, what);
    applied_limit = scenario_limit;
    applied_tag_map = scenario_tag_map;
  endtask

  // node reload for a probe after a reset
  task automatic reload_node(input int word);
    write_ok(REG_NODE_INDEX, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE)), "NODE_INDEX");
    write_ok(REG_NODE_DATA, 32'(scenario_nodes[word][29:0]), "node reloaded for a probe");
    table_shadow[word] = scenario_nodes[word][29:0];
  endtask

  // a node of tag 0's table whose output shows the given curve entry when it holds the given value
  function automatic bit curve_probe_exists(input int curve, input int entry, input logic [9:0] value,
                                            output probe_t found_probe);
    for (int r = 0; r < lattice_cells; r++) begin
      for (int g = 0; g < lattice_cells; g++) begin
        for (int b = 0; b < lattice_cells; b++) begin
          probe_t probe;
          logic [29:0] kept;
          int word;
          bit found;
          probe = '{tag: 2'd0, r: r, g: g, b: b};
          word = probe_word(probe, applied_tag_map);
          kept = table_shadow[word];
          table_shadow[word] = scenario_nodes[word][29:0];
          found = probe_curve_entry(probe) == entry && probe_sees_curve(probe, curve, entry, value);
          table_shadow[word] = kept;
          if (found) begin
            found_probe = probe;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // curve entries written last before a pixel reset
  int held_entry_rounds = 4;
  int held_curves [4] = '{0, 1, 0, 1};
  int held_entries [4] = '{7, 12, 16, 3};

  // Writes one curve entry, resets the pixel domain with that write still on the loader's lines, and converts
  // a probe that the entry would change. The stopped, empty block has the curves cleared when this starts.
  task automatic held_curve_entry(input int curve, input int entry);
    logic [9:0] value;
    logic [29:0] custom;
    probe_t probe;
    probe_t probes [$];
    string what;
    bit from_scenario;
    int minimum;
    int word;
    what = $sformatf("curve %0d after a pixel reset with entry %0d the loader's last write", curve, entry);
    value = 10'h2A5 ^ 10'(entry);

    // Where no node of the scenario's table has its minimum in this entry's segment (it depends on the curve
    // size), node (0, 0, 0) of tag 0's table is written grey, with a minimum that lands on the entry.
    from_scenario = curve_probe_exists(curve, entry, value, probe);
    if (!from_scenario) begin
      probe = '{tag: 2'd0, r: 0, g: 0, b: 0};
      minimum = (entry * 1024 + CURVE_ENTRIES - 2) / (CURVE_ENTRIES - 1);
      if (minimum > 1023) minimum = 1023;
      custom = {10'(minimum), 10'(minimum), 10'(minimum)};
    end

    write_ok(REG_CURVE_INDEX, 32'((curve << 8) | entry), "CURVE_INDEX of the entry written last");
    write_ok(REG_CURVE_DATA, 32'(value), "curve entry written last");
    curve_shadow[curve][entry] = value;
    pix_rst_n = 1'b0;
    #(RESET_MIN_NS);
    pix_rst_n = 1'b1;
    pixel_reset_effects();
    wait_pixel_released(what);
    word = probe_word(probe, applied_tag_map);
    if (from_scenario) begin
      reload_node(word);
    end else begin
      write_ok(REG_NODE_INDEX, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE)), "NODE_INDEX");
      write_ok(REG_NODE_DATA, 32'(custom), "grey node written for a curve probe");
      table_shadow[word] = custom;
    end
    if (!probe_sees_curve(probe, curve, entry, value)) begin
      fail($sformatf("%s: the probe cannot show the entry", what));
    end
    probes.push_back(probe);
    run_probes(probes, what);
  endtask

  // Grey probes whose minimum lies on each curve segment's first value and the two values below it, where the
  // entry index changes: node (0, 0, 0) of tag 0's table is written with each minimum in turn and converted.
  task automatic segment_boundaries(input string what);
    probe_t probe;
    probe_t probes [$];
    logic [29:0] kept;
    int word;
    int start;
    int minimum;
    applied_limit = scenario_limit;
    applied_tag_map = scenario_tag_map;
    probe = '{tag: 2'd0, r: 0, g: 0, b: 0};
    word = probe_word(probe, applied_tag_map);
    kept = table_shadow[word];
    for (int segment = 1; segment < CURVE_ENTRIES - 1; segment++) begin
      start = (segment * 1024 + CURVE_ENTRIES - 2) / (CURVE_ENTRIES - 1);
      for (int below = 0; below < 3; below++) begin
        minimum = start - below;
        write_ok(REG_NODE_INDEX, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE)), "NODE_INDEX");
        write_ok(REG_NODE_DATA, 32'({10'(minimum), 10'(minimum), 10'(minimum)}), "grey node at a segment boundary");
        table_shadow[word] = {10'(minimum), 10'(minimum), 10'(minimum)};
        probes.delete();
        probes.push_back(probe);
        run_probes(probes, $sformatf("%s, minimum %0d at the start of segment %0d", what, minimum, segment));
      end
    end
    write_ok(REG_NODE_INDEX, 32'(((word / NODES_PER_TABLE) << 10) | (word % NODES_PER_TABLE)), "NODE_INDEX");
    write_ok(REG_NODE_DATA, 32'(kept), "node restored after the boundary probes");
    table_shadow[word] = kept;
  endtask

  // pixel reset alone in mid-traffic
  task automatic test_reset_pix();
    logic [31:0] data;
    logic response;
    probe_t probe_caught;
    probe_t probe_first;
    probe_t probes [$];
    int word_caught;
    int word_first;
    longint start;
    longint counts [4];

    read_scenario("ink_high");
    load_scenario();
    applied_limit = scenario_limit;
    applied_tag_map = scenario_tag_map;
    probe_caught = '{tag: 2'd0, r: 2, g: 3, b: 4};
    probe_first = '{tag: 2'd1, r: 5, g: 1, b: 6};
    word_caught = probe_word(probe_caught, applied_tag_map);
    word_first = probe_word(probe_first, applied_tag_map);
    prepare_node(word_caught);
    prepare_node(word_first);
    if (!probe_sees_node(probe_caught, ~table_shadow[word_caught])
        || !probe_sees_node(probe_first, ~table_shadow[word_first])) begin
      fail("a probe pixel would not show its node changed");
    end

    // reset in mid-traffic
    latency_check = 1'b1;
    start_run("RUN before the pixel reset");
    enqueue_scenario(0, 128);
    start = accepted_beats;
    wait (accepted_beats >= start + 37);
    #3.3;
    pix_rst_n = 1'b0;
    input_closed_check = 1'b1;
    withdraw_source();

    // commands are refused during the reset, plain registers work
    wait_status(ST_PIX_RESET, 1'b1, 200, "pixel reset seen by the register file");
    read_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h34, "STATUS during the pixel reset");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL during the pixel reset");
    write_error(REG_CTRL, 32'h3, "RUN during the pixel reset");
    write_error(REG_CTRL, 32'h2, "TABLES_VALID during the pixel reset");
    write_ok(REG_CTRL, 32'h0, "CTRL write of zeros during the pixel reset");
    write_error(REG_NODE_DATA, 32'h0, "node write during the pixel reset");
    write_error(REG_CURVE_DATA, 32'h0, "curve write during the pixel reset");
    write_error(REG_INK_CTRL, 32'h1, "ink snapshot during the pixel reset");
    bus_read(REG_INK_DATA, data, response);
    if (response !== 1'b1) fail("INK_DATA read during the pixel reset ended with OKAY");
    read_expect(REG_INK_LIMIT, 32'hFFFF_FFFF, 32'(register_limit), "INK_LIMIT during the pixel reset");
    write_ok(REG_INK_LIMIT, 32'h3E8, "INK_LIMIT during the pixel reset");
    write_ok(REG_NODE_INDEX, node_index_value(word_first), "NODE_INDEX during the pixel reset");

    // a node write in the first cycle after the release
    #1.7;
    pix_rst_n = 1'b1;
    pixel_reset_effects();
    u_ahb.transfer(1'b1, REG_NODE_DATA, WORD, 32'(~table_shadow[word_first] & 30'h3FFF_FFFF), 1'b1, data, response);
    if (response !== 1'b1) begin
      fail("node write in the first cycle after the pixel reset ended with OKAY while STATUS.PIX_RESET was 1");
    end
    read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, node_index_value(word_first), "NODE_INDEX after the refused write");
    wait_pixel_released("release of the pixel reset");

    // run state, tables-valid flag and ink counters are cleared
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the pixel reset");
    expect_status(ST_TABLES_VALID, 1'b0, "TABLES_VALID after the pixel reset");
    expect_status(ST_RUNNING, 1'b0, "run state after the pixel reset");
    check_ink_snapshot('{0, 0, 0, 0}, "ink snapshot after the pixel reset");
    ink_command(2'b01, "snapshot after the pixel reset");
    check_ink_snapshot('{0, 0, 0, 0}, "ink counters after the pixel reset");
    ink_base = delivered_sums;
    write_error(REG_CTRL, 32'h1, "RUN without TABLES_VALID after the pixel reset");

    // a node write caught by a second reset before the pixel side can have taken it
    write_ok(REG_NODE_INDEX, node_index_value(word_caught), "NODE_INDEX");
    fork
      u_ahb.transfer(1'b1, REG_NODE_DATA, WORD, 32'(~table_shadow[word_caught] & 30'h3FFF_FFFF), 1'b0, data,
                     response);
      begin
        wait_address_phase(REG_NODE_DATA);
        #3.1;
        pix_rst_n = 1'b0;
      end
    join
    if (response !== 1'b1) fail("node write caught by the pixel reset ended with OKAY");
    #100.0;
    pix_rst_n = 1'b1;
    pixel_reset_effects();
    wait_pixel_released("release of the second pixel reset");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the second pixel reset");
    write_error(REG_CTRL, 32'h1, "RUN without TABLES_VALID after the second pixel reset");

    // Both probe nodes are left out of the reload, so they show what the refused writes did. The curves are
    // still cleared at this point, and the ink limit written during the reset applies.
    load_tables_except(word_caught, word_first);
    input_closed_check = 1'b0;
    if (applied_limit != 12'h3E8) fail("the bench lost the ink limit written during the reset");
    probes.push_back(probe_caught);
    probes.push_back(probe_first);
    probes.push_back(find_probe(1100));
    prepare_node(probe_word(probes[2], applied_tag_map));
    run_probes(probes, "probes after the pixel resets, curves cleared");

    // The loader keeps the last curve entry it wrote on its lines through a pixel reset, and the cleared entry
    // must stay cleared. The tables are then loaded again, since a pixel reset may leave them damaged.
    for (int i = 0; i < held_entry_rounds; i++) begin
      held_curve_entry(held_curves[i], held_entries[i]);
    end
    load_tables();

    // conversion of the page after the reload
    load_curves();
    restore_config("configuration of the page after the reload");
    start_run("RUN after the reload");
    convert(128, scenario_beats - 128, "the page after the reload");
    report_latency();
    stop_and_drain("stop after the reload");
  endtask

  // fabric reset alone in mid-traffic
  task automatic test_reset_fab();
    logic [31:0] data;
    logic response;
    probe_t probe;
    probe_t probes [$];
    int word;
    longint start;
    longint counts [4];
    logic [29:0] written;
    bit took;
    int written_count;

    read_scenario("ink_high");
    load_scenario();
    applied_limit = scenario_limit;
    applied_tag_map = scenario_tag_map;

    // reset in mid-traffic: conversion goes on with the applied configuration
    latency_check = 1'b1;
    start_run("RUN before the fabric reset");
    enqueue_scenario(0, 160);
    start = accepted_beats;
    wait (accepted_beats >= start + 29);
    #2.9;
    fab_rst_n = 1'b0;
    #150.0;
    fab_rst_n = 1'b1;
    fabric_reset_effects();
    repeat (3) @(posedge fab_clk);
    read_expect(REG_INK_LIMIT, 32'hFFFF_FFFF, 32'hFFF, "INK_LIMIT after the fabric reset");
    read_expect(REG_TAG_MAP, 32'hFFFF_FFFF, 32'h0, "TAG_MAP after the fabric reset");
    read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, 32'h0, "NODE_INDEX after the fabric reset");
    read_expect(REG_CURVE_INDEX, 32'hFFFF_FFFF, 32'h0, "CURVE_INDEX after the fabric reset");
    read_expect(REG_INK_SELECT, 32'hFFFF_FFFF, 32'h0, "INK_SELECT after the fabric reset");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after the fabric reset, still running");
    expect_status(ST_RUNNING, 1'b1, "conversion goes on after the fabric reset");
    expect_status(ST_CONFIG_PENDING, 1'b1, "reset values pending while running");

    // CTRL, then STATUS, read at the first edge where transfers complete normally, each after its own fabric
    // reset with beats inside. The pixel side held its state throughout, so both show it.
    for (int read = 0; read < 2; read++) begin
      logic [11:0] address;
      logic [31:0] expected;
      string name;
      address = read == 0 ? REG_CTRL : REG_STATUS;
      expected = read == 0 ? 32'h3 : 32'h23;
      name = read == 0 ? string'("CTRL") : string'("STATUS");
      if (source_data.size() < 32) begin
        fail($sformatf("%0d beats left on the source for a fabric reset in mid-traffic", source_data.size()));
      end
      @(posedge fab_clk);
      #3.3;
      fab_rst_n = 1'b0;
      #(RESET_MIN_NS);
      fab_rst_n = 1'b1;
      fabric_reset_effects();
      u_ahb.transfer_at_reset_edge(FABRIC_FIRST_EDGE, 1'b0, address, 32'h0, data, response);
      if (in_flight.size() == 0 || !rgb_ready) begin
        fail($sformatf("%s read after the fabric reset: conversion stopped or no beat inside", name));
      end
      if (response !== 1'b0 || data !== expected) begin
        string fields;
        if (read == 0) begin
          fields = $sformatf("RUN %b TABLES_VALID %b", data[0], data[1]);
        end else begin
          fields = $sformatf("RUNNING %b TABLES_VALID %b PIPE_EMPTY %b MBIST_ACTIVE %b PIX_RESET %b CONFIG_PENDING %b",
                             data[ST_RUNNING], data[ST_TABLES_VALID], data[ST_PIPE_EMPTY], data[ST_MBIST_ACTIVE],
                             data[ST_PIX_RESET], data[ST_CONFIG_PENDING]);
        end
        record_failure({$sformatf("%s read at fab_clk edge %0d after a fabric reset with beats inside ", name,
                                  FABRIC_FIRST_EDGE),
                        $sformatf("ends with %s and gives 0x%08h (%s), expected OKAY and 0x%08h",
                                  response === 1'b0 ? string'("OKAY") : string'("ERROR"), data, fields, expected)});
      end
    end
    if (recorded_failures != 0) begin
      fail("a read at the first normal edge after a fabric reset does not show the pixel side's state");
    end
    enqueue_scenario(160, 32);
    wait_source_taken(4000, "beats after the fabric reset");
    wait_delivered(4000, "beats after the fabric reset");
    expect_status(ST_CONFIG_PENDING, 1'b1, "reset values still pending while running");

    // the reset values take effect once stopped and empty
    stop_and_drain("stop after the fabric reset");
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, "reset values applied");
    applied_limit = INK_LIMIT_RESET;
    applied_tag_map = TAG_MAP_RESET;
    probe = '{tag: 2'd1, r: 4, g: 6, b: 1};
    prepare_node(probe_word(probe, scenario_tag_map));
    prepare_node(probe_word(probe, TAG_MAP_RESET));
    prepare_node(probe_word('{tag: 2'd3, r: 0, g: 7, b: 2}, TAG_MAP_RESET));
    if (probe_word(probe, scenario_tag_map) == probe_word(probe, TAG_MAP_RESET)
        || table_shadow[probe_word(probe, scenario_tag_map)] == table_shadow[probe_word(probe, TAG_MAP_RESET)]) begin
      fail("the tag map probe cannot tell the two maps apart");
    end
    probes.push_back(probe);
    probes.push_back('{tag: 2'd3, r: 0, g: 7, b: 2});
    run_probes(probes, "probes with the reset configuration");
    restore_config("scenario configuration applied again");

    // A transfer in each of the first cycles after the release: an address phase at one of the first three
    // fab_clk edges (two in the reset synchronizer, one more until the reset-active level rises) ends with ERROR,
    // and later ones are taken normally.
    for (int cycle = 1; cycle <= first_cycle_tries; cycle++) begin
      fab_rst_n = 1'b0;
      #(100.0 + 1.3 * cycle);
      fab_rst_n = 1'b1;
      fabric_reset_effects();
      if (cycle > 1) begin
        repeat (cycle - 1) @(posedge fab_clk);
        #1.0;
      end
      u_ahb.transfer(1'b1, REG_INK_LIMIT, WORD, 32'h100 + cycle, 1'b1, data, response);
      if (cycle < FABRIC_FIRST_EDGE && response !== 1'b1) begin
        fail($sformatf("write in cycle %0d after the fabric reset ended with OKAY", cycle));
      end
      if (cycle >= FABRIC_FIRST_EDGE && response !== 1'b0) begin
        fail($sformatf("write in cycle %0d after the fabric reset ended with ERROR", cycle));
      end
      read_expect(REG_INK_LIMIT, 32'hFFFF_FFFF, cycle < FABRIC_FIRST_EDGE ? 32'hFFF : 32'h100 + cycle,
                  $sformatf("INK_LIMIT after a write in cycle %0d after the fabric reset", cycle));
    end
    fab_rst_n = 1'b0;
    #101.7;
    fab_rst_n = 1'b1;
    fabric_reset_effects();
    u_ahb.transfer(1'b0, REG_STATUS, WORD, 32'h0, 1'b1, data, response);
    if (response !== 1'b1) fail("read in the first cycle after the fabric reset ended with OKAY");
    wait_fabric_released("reset values applied after the first-cycle accesses");

    // A node write caught by the fabric reset is written or dropped, and the next commands are answered normally.
    probe = '{tag: 2'd0, r: 6, g: 2, b: 3};
    word = probe_word(probe, TAG_MAP_RESET);
    prepare_node(word);
    written_count = 0;
    for (int delay = 0; delay < caught_write_tries; delay++) begin
      written = table_shadow[word] ^ (30'h2A5_4A95 << delay);
      write_ok(REG_NODE_INDEX, node_index_value(word), "NODE_INDEX");
      fork
        u_ahb.transfer(1'b1, REG_NODE_DATA, WORD, 32'(written), 1'b0, data, response);
        begin
          wait_address_phase(REG_NODE_DATA);
          #(3.1 + 23.3 * delay);
          fab_rst_n = 1'b0;
        end
      join
      if (!u_ahb.aborted) fail("node write ended before the fabric reset that should catch it");
      #110.0;
      fab_rst_n = 1'b1;
      fabric_reset_effects();
      wait_fabric_released("reset values applied after the caught write");
      probe_either(probe, written, "probe of the node write caught by the fabric reset", took);
      written_count += took;

      write_ok(REG_NODE_INDEX, node_index_value(word), "NODE_INDEX after the caught write");
      write_ok(REG_NODE_DATA, 32'(scenario_nodes[word][29:0]), "node write after the caught write");
      read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, node_index_value(word) + 1, "NODE_INDEX after the next write");
      table_shadow[word] = scenario_nodes[word][29:0];
      probes.delete();
      probes.push_back(probe);
      run_probes(probes, "probe of the node rewritten after the caught write");
    end
    $display("node writes caught by a fabric reset: %0d of 4 written", written_count);

    // an ink word fetch caught by the fabric reset, then fetches that return the right words
    ink_command(2'b01, "snapshot before the caught fetch");
    counts_since_base(counts);
    fork
      u_ahb.transfer(1'b0, REG_INK_DATA, WORD, 32'h0, 1'b0, data, response);
      begin
        wait_address_phase(REG_INK_DATA);
        #13.3;
        fab_rst_n = 1'b0;
      end
    join
    #100.0;
    fab_rst_n = 1'b1;
    fabric_reset_effects();
    wait_fabric_released("reset values applied after the caught fetch");
    check_ink_snapshot(counts, "ink words after a caught fetch");

    // the rest of the page
    restore_config("scenario configuration for the rest of the page");
    start_run("RUN for the rest of the page");
    convert(192, scenario_beats - 192, "the page after the fabric resets");
    report_latency();
    stop_and_drain("stop after the fabric resets");
  endtask

  // resets at their minimum length
  bit     background_stop = 1'b0;
  int     background_running = 0;
  real    pix_reset_fall_ns = -1.0e9;
  real    pix_reset_rise_ns = -1.0e9;
  real    fab_reset_rise_ns = -1.0e9;
  bit     tap_reset_seen = 1'b0;

  always @(negedge pix_rst_n) pix_reset_fall_ns = $realtime;
  always @(posedge pix_rst_n) pix_reset_rise_ns = $realtime;
  always @(posedge fab_rst_n) fab_reset_rise_ns = $realtime;
  always @(negedge trst_n) tap_reset_seen = 1'b1;

  // Register traffic beside the pixel streams. A command may end with ERROR only where it overlaps a pixel reset
  // and the time that reset takes to cross, or where it starts in the first cycles after a fabric reset.
  task automatic background_bus();
    logic [31:0] data;
    logic response;
    real start_ns;
    int choice;
    background_running++;
    while (!background_stop) begin
      choice = random_below(4);
      start_ns = $realtime;
      case (choice)
        0: u_ahb.transfer(1'b0, REG_STATUS, WORD, 32'h0, 1'b0, data, response);
        1: u_ahb.transfer(1'b0, REG_INK_DATA, WORD, 32'h0, 1'b0, data, response);
        2: u_ahb.transfer(1'b1, REG_INK_CTRL, WORD, 32'h1, 1'b0, data, response);
        default: u_ahb.transfer(1'b1, REG_INK_SELECT, WORD, 32'(random_below(8)), 1'b0, data, response);
      endcase
      if (!u_ahb.aborted && response !== 1'b0) begin
        bit near_pixel_reset;
        bit after_fabric_reset;
        near_pixel_reset = (choice == 1 || choice == 2) && $realtime >= pix_reset_fall_ns
                           && (!pix_rst_n || pix_reset_rise_ns < pix_reset_fall_ns
                               || start_ns <= pix_reset_rise_ns + 120.0);
        after_fabric_reset = $realtime >= fab_reset_rise_ns && start_ns <= fab_reset_rise_ns + 25.0;
        if (!near_pixel_reset && !after_fabric_reset) begin
          fail($sformatf("background access %0d started at %0.1f ns ended with ERROR", choice, start_ns));
        end
      end
      repeat (random_below(7)) @(posedge fab_clk);
    end
    background_running--;
  endtask

  // IDCODE scans; a scan that a TAP reset cuts is not judged, and the driver returns to Run-Test/Idle
  task automatic background_tap();
    logic [63:0] captured;
    background_running++;
    while (!background_stop) begin
      tap_reset_seen = 1'b0;
      u_tap.shift_dr(64'h0, 32, captured);
      if (tap_reset_seen) begin
        u_tap.reset_by_tms();
        tap_instruction = IR_IDCODE;
      end else if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("background IDCODE scan read 0x%08h", captured[31:0]));
      end
    end
    background_running--;
  endtask

  task automatic assert_resets(input bit pix, input bit fab, input bit tap);
    if (pix) pix_rst_n = 1'b0;
    if (fab) fab_rst_n = 1'b0;
    if (tap) trst_n = 1'b0;
  endtask

  task automatic release_resets(input bit pix, input bit fab, input bit tap);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    trst_n = 1'b1;
    if (pix) pixel_reset_effects();
    if (fab) fabric_reset_effects();
  endtask

  // back to a stopped, empty block with the scenario's curves and configuration, after any resets
  task automatic recover(input bit pix, input bit fab, input string what);
    sink_mode = SINK_READY;
    if (fab) begin
      repeat (3) @(posedge fab_clk);
    end
    if (pix) begin
      wait_pixel_released(what);
      read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, {what, ": CTRL"});
      input_closed_check = 1'b0;
      load_curves();
    end else begin
      stop_and_drain(what);
    end
    if (fab) begin
      read_expect(REG_INK_LIMIT, 32'hFFFF_FFFF, 32'hFFF, {what, ": INK_LIMIT"});
      wait_status(ST_CONFIG_PENDING, 1'b0, 2000, what);
      applied_limit = INK_LIMIT_RESET;
      applied_tag_map = TAG_MAP_RESET;
    end
    restore_config(what);
  endtask

  // a node of the scenario's image table whose C, M and Y sum to at least the given figure, so an ink limit
  // below it shows
  function automatic probe_t find_probe(input int sum);
    for (int r = 0; r < 8; r++) begin
      for (int g = 0; g < 8; g++) begin
        for (int b = 0; b < 8; b++) begin
          logic [29:0] node;
          node = scenario_nodes[81 * r + 9 * g + b][29:0];
          if (int'(node[29:20]) + int'(node[19:10]) + int'(node[9:0]) >= sum) begin
            return '{tag: 2'd0, r: r, g: g, b: b};
          end
        end
      end
    end
    fail($sformatf("no node of the image table sums to %0d", sum));
    return '{tag: 2'd0, r: 0, g: 0, b: 0};
  endfunction

  // Waits for a fab_clk edge that the next pix_clk edge follows by lag_ns to lag_ns + 1.4 ns, then 1 ns more.
  // At 8.695 ns the two clocks slip by 1.305 ns a fab_clk cycle, so every phase comes round within seven cycles;
  // at another pix_clk period the search gives up after 16 cycles.
  task automatic align_to_phase(input real lag_ns);
    real lag;
    for (int tries = 0; tries < 16; tries++) begin
      @(posedge fab_clk);
      lag = pix_edge_ns + pix_period_ns - $realtime;
      if (lag >= lag_ns && lag < lag_ns + 1.4) break;
    end
    #1.0;
  endtask

  // one write of the loader sweep, judged when its node is read back
  typedef struct {
    int          slot;
    int          kind;
    string       what;
    logic [29:0] written;
    logic        response;
    bit          aborted;
    bit          early;
  } sweep_t;

  localparam int SWEEP_NODES = 8;
  probe_t sweep_nodes [SWEEP_NODES] = '{'{2'd0, 1, 5, 3}, '{2'd0, 2, 6, 1}, '{2'd0, 3, 1, 4}, '{2'd0, 4, 2, 6},
                              '{2'd0, 5, 7, 0}, '{2'd0, 6, 0, 5}, '{2'd0, 7, 3, 2}, '{2'd0, 0, 4, 7}};
  int          sweep_words [SWEEP_NODES];
  sweep_t      sweep_batch [$];

  // Reads back the nodes of the batch in one conversion, each beat allowed the old or the written word.
  task automatic check_sweep_batch(inout int counts [3][4]);
    logic [127:0] data;
    logic [167:0] expected;
    logic [167:0] alternative;
    logic [29:0] kept;
    int word;
    bit took;
    if (sweep_batch.size() == 0) return;
    alternative_log.delete();
    foreach (sweep_batch[i]) begin
      probe_t probe;
      probe = sweep_nodes[sweep_batch[i].slot];
      word = sweep_words[sweep_batch[i].slot];
      if (!probe_sees_node(probe, sweep_batch[i].written)) begin
        fail($sformatf("%s: the probe cannot tell the two node words apart", sweep_batch[i].what));
      end
      kept = table_shadow[word];
      for (int p = 0; p < 4; p++) begin
        data[32*p +: 32] = node_pixel_input(probe.tag, probe.r, probe.g, probe.b);
        expected[42*p +: 42] = probe_output(probe);
      end
      table_shadow[word] = sweep_batch[i].written;
      for (int p = 0; p < 4; p++) begin
        alternative[42*p +: 42] = probe_output(probe);
      end
      table_shadow[word] = kept;
      enqueue_beat_either(data, expected, alternative);
    end
    start_run("read-back of the loader sweep");
    wait_source_taken(400, "read-back of the loader sweep");
    wait_delivered(400, "read-back of the loader sweep");
    stop_and_drain("read-back of the loader sweep");
    if (alternative_log.size() != sweep_batch.size()) fail("read-back of the loader sweep lost a beat");
    foreach (sweep_batch[i]) begin
      took = alternative_log[i];
      if (took) begin
        table_shadow[sweep_words[sweep_batch[i].slot]] = sweep_batch[i].written;
      end
      if (!sweep_batch[i].aborted && sweep_batch[i].response === 1'b0 && !took) begin
        fail($sformatf("%s: OKAY but the node was not written", sweep_batch[i].what));
      end
      if ((sweep_batch[i].aborted || sweep_batch[i].response === 1'b1) && took && sweep_batch[i].early) begin
        fail($sformatf("%s: ERROR, and the node was written after the reset", sweep_batch[i].what));
      end
      counts[sweep_batch[i].kind][sweep_batch[i].aborted ? 2 : sweep_batch[i].response === 1'b1 ? 1 : 0] += 1;
      counts[sweep_batch[i].kind][3] += took;
    end
    sweep_batch.delete();
  endtask

  task automatic test_reset_min();
    bit combos [7][3] = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 1, 0}, '{1, 1, 1}, '{0, 1, 1}, '{1, 0, 1}};
    int next_beat;
    probe_t probe;
    probe_t probes [$];
    int word;
    real duration_ns;
    real start_ns;
    logic [31:0] data;
    logic response;
    int outcome_counts [3][4];
    int iteration;

    read_scenario("ink_high");
    load_scenario();
    applied_limit = scenario_limit;
    applied_tag_map = scenario_tag_map;
    next_beat = 0;

    // Each combination starts from a random state: random backpressure and gaps, register and TAP traffic, and
    // a random moment.
    for (int round = 0; round < reset_rounds; round++) begin
      bit pix;
      bit fab;
      bit tap;
      string what;
      pix = combos[round][0];
      fab = combos[round][1];
      tap = combos[round][2];
      what = $sformatf("round %0d (pixel %0d, fabric %0d, TAP %0d)", round, pix, fab, tap);
      if (next_beat + 64 > scenario_beats) next_beat = 0;
      start_run(what);
      sink_mode = SINK_RANDOM;
      sink_ready_percent = 40 + random_below(61);
      source_gap_percent = random_below(31);
      enqueue_scenario(next_beat, 64);
      next_beat += 64;
      background_stop = 1'b0;
      fork
        background_bus();
        background_tap();
      join_none
      #(20.0 + random_below(1501) + random_below(1000) / 1000.0);
      assert_resets(pix, fab, tap);
      if (pix) begin
        input_closed_check = 1'b1;
        source_flush = 1'b1;
      end
      #(RESET_MIN_NS);
      release_resets(pix, fab, tap);
      background_stop = 1'b1;
      wait (background_running == 0);
      source_gap_percent = 0;
      if (tap) begin
        u_tap.reset_by_tms();
        tap_instruction = IR_IDCODE;
        tap_idcode_check({what, ": IDCODE after the TAP reset"});
      end
      recover(pix, fab, what);
      start_run(what);
      convert(next_beat, 16, {what, ": conversion afterwards"});
      next_beat += 16;
      stop_and_drain(what);
    end

    // Probe nodes of the image table, which every tag map used here gives tag 0. Each write of the sweep goes to
    // the next one, and a batch of them is read back by one short conversion.
    foreach (sweep_nodes[i]) begin
      sweep_words[i] = probe_word(sweep_nodes[i], TAG_MAP_RESET);
      if (probe_word(sweep_nodes[i], applied_tag_map) != sweep_words[i]) begin
        fail("a loader probe reads another table under the scenario's tag map");
      end
      prepare_node(sweep_words[i]);
    end

    // Resets at each moment of a loader write, the write started at chosen phases of pix_clk against fab_clk, so
    // that the sweep meets every cycle of the crossing at several alignments. OKAY must mean written; ERROR means
    // not written, except that a pixel reset may meet a write already taken, where either is allowed. A reset
    // that falls before the command can have crossed (two pixel cycles after its address phase) must leave the
    // node alone.
    foreach (outcome_counts[i, j]) outcome_counts[i][j] = 0;
    iteration = 0;
    for (int phase = 0; phase < loader_phases; phase++) begin
      real lag_ns;
      lag_ns = 0.5 + phase * pix_period_ns / loader_phases;
      check_sweep_batch(outcome_counts);
      write_ok(REG_NODE_INDEX, node_index_value(sweep_words[0]), "NODE_INDEX");
      align_to_phase(lag_ns);
      fork
        u_ahb.transfer(1'b1, REG_NODE_DATA, WORD, 32'(table_shadow[sweep_words[0]]), 1'b1, data, response);
        begin
          wait_address_phase(REG_NODE_DATA);
          start_ns = $realtime;
        end
      join
      duration_ns = $realtime - start_ns;
      if (response !== 1'b0) fail("node write for timing ended with ERROR");
      $display("a node write takes %0.1f ns from its address phase, pix_clk %0.1f ns behind fab_clk", duration_ns,
               lag_ns);

      for (int kind = 0; kind < loader_reset_kinds; kind++) begin
        bit pix;
        bit fab;
        string kind_name;
        pix = kind != 1;
        fab = kind != 0;
        kind_name = kind == 0 ? "pixel" : kind == 1 ? "fabric" : "both";
        for (real offset = 0.0; offset < duration_ns + 15.0; offset += sweep_step_ns) begin
          sweep_t entry;
          entry.slot = iteration % SWEEP_NODES;
          entry.what = $sformatf("loader write with %s reset %0.1f ns after its address phase, pix_clk %0.1f ns behind",
                                 kind_name, offset, lag_ns);
          entry.written = table_shadow[sweep_words[entry.slot]] ^ (30'h3FF_FFFF >> (iteration % 7));
          entry.kind = kind;
          iteration++;
          write_ok(REG_NODE_INDEX, node_index_value(sweep_words[entry.slot]), "NODE_INDEX");
          align_to_phase(lag_ns);
          fork
            begin
              u_ahb.transfer(1'b1, REG_NODE_DATA, WORD, 32'(entry.written), 1'b1, data, response);
              entry.aborted = u_ahb.aborted;
              entry.response = response;
            end
            begin
              wait_address_phase(REG_NODE_DATA);
              #(offset);
              assert_resets(pix, fab, 1'b0);
              #(RESET_MIN_NS);
              release_resets(pix, fab, 1'b0);
            end
          join
          entry.early = pix && offset < 2.0 * pix_period_ns;
          if (fab) begin
            wait_fabric_released(entry.what);
          end
          if (pix) begin
            wait_pixel_released(entry.what);
          end
          sweep_batch.push_back(entry);
          if (sweep_batch.size() == SWEEP_NODES) begin
            check_sweep_batch(outcome_counts);
          end
        end
      end
    end
    check_sweep_batch(outcome_counts);
    for (int kind = 0; kind < loader_reset_kinds; kind++) begin
      $display("loader writes under %s resets: %0d OKAY, %0d ERROR, %0d ended by the reset, %0d written",
               kind == 0 ? "pixel " : kind == 1 ? "fabric" : "both  ", outcome_counts[kind][0],
               outcome_counts[kind][1], outcome_counts[kind][2], outcome_counts[kind][3]);
    end

    // Resets at each moment of a configuration copy: afterwards the pixel side holds what the register file holds.
    probe = find_probe(1300);
    prepare_node(probe_word(probe, applied_tag_map));
    for (int kind = 0; kind < copy_reset_kinds; kind++) begin
      bit pix;
      bit fab;
      string kind_name;
      pix = kind != 1;
      fab = kind != 0;
      kind_name = kind == 0 ? "pixel" : kind == 1 ? "fabric" : "both";
      for (real offset = 0.0; offset < copy_sweep_ns; offset += sweep_step_ns) begin
        string what;
        logic [11:0] limit;
        logic [11:0] wrong_limit;
        logic [41:0] wrong_output;
        what = $sformatf("configuration copy with %s reset %0.1f ns after the write", kind_name, offset);
        limit = applied_limit == 12'h190 ? 12'h2BC : 12'h190;

        // The probe must tell the right outcome from the wrong one: the old limit kept after a pixel reset, or
        // the written limit kept after a fabric reset.
        wrong_limit = fab ? limit : applied_limit;
        write_ok(REG_INK_LIMIT, 32'(limit), what);
        #(offset);
        assert_resets(pix, fab, 1'b0);
        #(RESET_MIN_NS);
        release_resets(pix, fab, 1'b0);
        if (fab) begin
          wait_fabric_released(what);
        end
        if (pix) begin
          wait_pixel_released(what);
        end
        read_expect(REG_INK_LIMIT, 32'hFFFF_FFFF, 32'(register_limit), what);
        wrong_output = node_pixel_output(probe.tag, probe.r, probe.g, probe.b, wrong_limit, applied_tag_map);
        if (probe_output(probe) === wrong_output) begin
          fail($sformatf("%s: the probe cannot tell the two ink limits apart", what));
        end
        probes.delete();
        probes.push_back(probe);
        run_probes(probes, what);
      end
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // MBIST and TAP

  task automatic check_mbist_status(input logic [19:0] status, input logic [3:0] flags, input string what);
    if (status[3:0] !== flags || status[19:4] !== 16'h0) begin
      fail($sformatf("%s: MBIST status DONE %b BUSY %b REFUSED %b PASS %b FAIL 0x%04h, expected %b", what,
                     status[MB_DONE], status[MB_BUSY], status[MB_REFUSED], status[MB_PASS], status[19:4],
                     {flags[3], flags[2], flags[1], flags[0]}));
    end
  endtask

  task automatic test_mbist();
    logic [19:0] status;
    longint cycles;

    // IDCODE first, then the status before any run
    u_tap.reset_by_tms();
    tap_idcode_check("IDCODE after reset");
    mbist_status(status);
    check_mbist_status(status, 4'b0000, "status before the MBIST");

    // The tables are declared valid so that the run's end must clear the flag.
    write_ok(REG_CTRL, 32'h2, "TABLES_VALID before the MBIST");
    expect_status(ST_TABLES_VALID, 1'b1, "TABLES_VALID before the MBIST");
    expect_status(ST_MBIST_ACTIVE, 1'b0, "MBIST idle");

    mbist_start();
    wait_status(ST_MBIST_ACTIVE, 1'b1, 1000, "MBIST owns the macros");
    write_error(REG_CTRL, 32'h3, "RUN while the MBIST runs");

    // trst_n alone while the MBIST runs: the run goes on, and its status reaches the TAP again
    mbist_status(status);
    check_mbist_status(status, 4'b0010, "status while the MBIST runs");
    #13.0;
    trst_n = 1'b0;
    #(RESET_MIN_NS);
    trst_n = 1'b1;
    tap_leave_reset();
    expect_status(ST_MBIST_ACTIVE, 1'b1, "MBIST after trst_n");
    u_tap.idle(8);
    mbist_status(status);
    check_mbist_status(status, 4'b0010, "status after trst_n while the MBIST runs");
    mbist_wait_done(30000, status, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    check_mbist_status(status, 4'b1001, "status after the MBIST");
    if (cycles >= 30000) begin
      fail($sformatf("MBIST took %0d cycles, the specification allows 30,000", cycles));
    end

    // the tables must be loaded again
    wait_status(ST_MBIST_ACTIVE, 1'b0, 1000, "MBIST released the macros");
    expect_status(ST_TABLES_VALID, 1'b0, "TABLES_VALID after the MBIST");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the MBIST");
    write_error(REG_CTRL, 32'h1, "RUN without TABLES_VALID after the MBIST");
    read_scenario("lattice_edges");
    load_scenario();
    latency_check = 1'b1;
    start_run("RUN after the MBIST and a reload");
    convert(0, scenario_beats, "lattice_edges after the MBIST");
    report_latency();
    stop_and_drain("stop after the MBIST");
  endtask

  // one TCK cycle of a scan driven step by step, with tap_tdo_en high exactly in the shift states
  task automatic tap_cycle(input logic tms, input logic tdi, input bit shifting, input string what,
                           output logic tdo);
    logic tdo_en;
    u_tap.step(tms, tdi, tdo, tdo_en);
    if (tdo_en !== shifting) begin
      fail($sformatf("%s: tap_tdo_en is %b", what, tdo_en));
    end
  endtask

  task automatic test_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [19:0] status;
    logic tdo;
    logic tdo_en;

    // IDCODE after trst_n, after TMS reset and selected by instruction
    tap_idcode_check("IDCODE after trst_n");
    u_tap.reset_by_tms();
    tap_idcode_check("IDCODE after the TMS reset");
    tap_select(IR_IDCODE);
    tap_idcode_check("IDCODE by instruction");

    // register lengths: what goes into TDI comes out after the register's length
    pattern = 64'hC3A5_96E1_5B2D_4F87;
    u_tap.shift_dr(pattern, 40, captured);
    if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== pattern[7:0]) begin
      fail($sformatf("IDCODE register is not 32 bits: 0x%010h", captured[39:0]));
    end
    for (int code = 0; code < instruction_codes; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) continue;
      tap_select(4'(code));
      u_tap.shift_dr(pattern, 12, captured);
      if (captured[0] !== 1'b0 || captured[11:1] !== pattern[10:0]) begin
        fail($sformatf("instruction %b is not a one-bit BYPASS: 0x%03h", code, captured[11:0]));
      end
    end

    // instruction register length: Capture-IR leaves first, then the first four bits shifted in
    u_tap.shift(1'b1, {56'd0, IR_IDCODE, 4'b0110}, 8, captured);
    if (captured[7:0] !== 8'b0110_0001) begin
      fail($sformatf("instruction register is not 4 bits: an 8-bit scan gave %b", captured[7:0]));
    end
    tap_instruction = IR_IDCODE;
    tap_idcode_check("IDCODE from the last four bits of an 8-bit instruction scan");

    // An IDCODE scan that goes from Capture-DR straight to Exit1-DR and pauses after 0, 16 and 40 bits. The
    // register keeps its bits in Pause-DR, and the last pause leaves through Exit2-DR to Update-DR.
    tap_cycle(1'b1, 1'b0, 1'b0, "Run-Test/Idle to Select-DR", tdo);
    tap_cycle(1'b0, 1'b0, 1'b0, "Select-DR to Capture-DR", tdo);
    tap_cycle(1'b1, 1'b0, 1'b0, "Capture-DR to Exit1-DR", tdo);
    captured = '0;
    for (int segment = 0; segment < 3; segment++) begin
      int first;
      int length;
      first = segment == 2 ? 16 : 0;
      length = segment == 0 ? 0 : segment == 1 ? 16 : 24;
      if (segment > 0) begin
        tap_cycle(1'b0, 1'b0, 1'b0, "Exit2-DR to Shift-DR", tdo);
      end
      for (int i = first; i < first + length; i++) begin
        tap_cycle(i == first + length - 1, pattern[i], 1'b1, "Shift-DR after a pause", tdo);
        captured[i] = tdo;
      end
      tap_cycle(1'b0, 1'b0, 1'b0, "Exit1-DR to Pause-DR", tdo);
      tap_cycle(1'b0, 1'b0, 1'b0, "Pause-DR", tdo);
      tap_cycle(1'b1, 1'b0, 1'b0, "Pause-DR to Exit2-DR", tdo);
    end
    tap_cycle(1'b1, 1'b0, 1'b0, "Exit2-DR to Update-DR", tdo);
    tap_cycle(1'b0, 1'b0, 1'b0, "Update-DR to Run-Test/Idle", tdo);
    if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== pattern[7:0]) begin
      fail($sformatf("IDCODE scan with pauses gave 0x%010h", captured[39:0]));
    end

    // BYPASS shifted in two halves with Pause-IR between them, left once to Shift-IR and once to Update-IR
    tap_cycle(1'b1, 1'b0, 1'b0, "Run-Test/Idle to Select-DR", tdo);
    tap_cycle(1'b1, 1'b0, 1'b0, "Select-DR to Select-IR", tdo);
    tap_cycle(1'b0, 1'b0, 1'b0, "Select-IR to Capture-IR", tdo);
    tap_cycle(1'b0, 1'b0, 1'b0, "Capture-IR to Shift-IR", tdo);
    captured = '0;
    for (int segment = 0; segment < 2; segment++) begin
      if (segment > 0) begin
        tap_cycle(1'b0, 1'b0, 1'b0, "Exit2-IR to Shift-IR", tdo);
      end
      for (int i = 2 * segment; i < 2 * segment + 2; i++) begin
        tap_cycle(i == 2 * segment + 1, IR_BYPASS[i], 1'b1, "Shift-IR after a pause", tdo);
        captured[i] = tdo;
      end
      tap_cycle(1'b0, 1'b0, 1'b0, "Exit1-IR to Pause-IR", tdo);
      tap_cycle(1'b0, 1'b0, 1'b0, "Pause-IR", tdo);
      tap_cycle(1'b1, 1'b0, 1'b0, "Pause-IR to Exit2-IR", tdo);
    end
    tap_cycle(1'b1, 1'b0, 1'b0, "Exit2-IR to Update-IR", tdo);
    tap_cycle(1'b0, 1'b0, 1'b0, "Update-IR to Run-Test/Idle", tdo);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b in an instruction scan with pauses", captured[3:0]));
    end
    tap_instruction = IR_BYPASS;
    u_tap.shift_dr(pattern, 8, captured);
    if (captured[7:0] !== {pattern[6:0], 1'b0}) begin
      fail($sformatf("BYPASS after an instruction scan with pauses gave 0x%02h", captured[7:0]));
    end

    // MBIST_CTRL is one bit, and the pattern leaves 0 in it, so Update-DR must start nothing.
    tap_select(IR_MBIST_CTRL);
    u_tap.shift_dr(pattern & 64'h7FF, 12, captured);
    if (captured[0] !== 1'b0 || captured[11:1] !== pattern[10:0]) begin
      fail($sformatf("MBIST_CTRL is not one bit capturing 0: 0x%03h", captured[11:0]));
    end
    u_tap.idle(12);
    tap_select(IR_MBIST_STATUS);
    u_tap.shift_dr(pattern, 28, captured);
    if (captured[19:0] !== 20'h0 || captured[27:20] !== pattern[7:0]) begin
      fail($sformatf("MBIST_STATUS is not 20 bits or not clear: 0x%07h", captured[27:0]));
    end
    expect_status(ST_MBIST_ACTIVE, 1'b0, "MBIST_CTRL update with 0");

    // trst_n alone in the middle of a shift, with BYPASS selected
    tap_select(IR_BYPASS);
    u_tap.step(1'b1, 1'b0, tdo, tdo_en);
    u_tap.step(1'b0, 1'b0, tdo, tdo_en);
    u_tap.step(1'b0, 1'b0, tdo, tdo_en);
    for (int i = 0; i < 10; i++) begin
      u_tap.step(1'b0, pattern[i], tdo, tdo_en);
    end
    #17.0;
    trst_n = 1'b0;
    #1.0;
    if (tap_tdo_en !== 1'b0) fail("tap_tdo_en still high after trst_n fell");
    #(RESET_MIN_NS);
    trst_n = 1'b1;
    tap_leave_reset();
    tap_idcode_check("IDCODE after trst_n in mid-shift");
    read_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h4, "STATUS after trst_n alone");

    // trst_n with tck held low
    tap_select(IR_BYPASS);
    @(posedge tck);
    tck_stretch_ns = 400.0;
    @(negedge tck);
    #60.0;
    trst_n = 1'b0;
    #(RESET_MIN_NS);
    trst_n = 1'b1;
    tap_leave_reset();
    tap_idcode_check("IDCODE after trst_n with tck stopped");

    // TAP use during a pixel reset: IDCODE and BYPASS work, and an MBIST start is refused after the release.
    pix_rst_n = 1'b0;
    wait_status(ST_PIX_RESET, 1'b1, 200, "pixel reset seen");
    tap_idcode_check("IDCODE during the pixel reset");
    tap_select(IR_BYPASS);
    u_tap.shift_dr(pattern, 8, captured);
    if (captured[7:0] !== {pattern[6:0], 1'b0}) fail("BYPASS during the pixel reset");
    mbist_start();
    u_tap.idle(10);
    pix_rst_n = 1'b1;
    pixel_reset_effects();
    wait_pixel_released("release after the MBIST start");
    u_tap.idle(10);
    mbist_status(status);
    check_mbist_status(status, 4'b0100, "MBIST start during the pixel reset");
    expect_status(ST_MBIST_ACTIVE, 1'b0, "MBIST start during the pixel reset");
  endtask

  // MBIST start at a given lead before its Update-DR falling edge, raced by a command presented at that lead
  task automatic race_mbist(input logic [11:0] address, input logic [31:0] command, input real lead_ns,
                            output logic response, output bit accepted);
    logic [19:0] status;
    logic [31:0] data;
    real present_ns;
    real phase;
    if (tap_instruction != IR_MBIST_CTRL) begin
      tap_select(IR_MBIST_CTRL);
    end
    fork
      mbist_start();
      begin
        @(negedge tck);
        present_ns = $realtime + 400.0 - lead_ns;
        // keep the presentation clear of a fab_clk rising edge
        phase = present_ns - 2.371 - 10.0 * $floor((present_ns - 2.371) / 10.0);
        if (phase < 0.3 || phase > 9.7) present_ns += 0.6;
        #(present_ns - $realtime);
        u_ahb.transfer(1'b1, address, WORD, command, 1'b1, data, response);
      end
    join
    u_tap.idle(8);
    mbist_status(status);
    accepted = status[MB_BUSY];
    if (status[MB_REFUSED] == accepted || status[MB_DONE]) begin
      fail($sformatf("MBIST status after a start: DONE %b BUSY %b REFUSED %b", status[MB_DONE], status[MB_BUSY],
                     status[MB_REFUSED]));
    end
  endtask

  // ends an MBIST run early with a pixel reset, which the specification allows
  task automatic abort_mbist(input string what);
    pix_rst_n = 1'b0;
    #(RESET_MIN_NS);
    pix_rst_n = 1'b1;
    pixel_reset_effects();
    wait_pixel_released(what);
    expect_status(ST_MBIST_ACTIVE, 1'b0, what);
  endtask

  task automatic test_mbist_interlock();
    logic [19:0] status;
    logic [63:0] captured;
    logic response;
    bit accepted;
    longint start;
    probe_t probe;
    int word;
    int counts [4];
    int run_wins;
    int mbist_wins;
    longint cycles;

    read_scenario("ink_high");
    load_scenario();
    applied_limit = scenario_limit;
    applied_tag_map = scenario_tag_map;

    // start refused during conversion
    latency_check = 1'b1;
    start_run("RUN before the MBIST start");
    enqueue_scenario(0, 128);
    start = accepted_beats;
    wait (accepted_beats >= start + 8);
    mbist_start();
    u_tap.idle(8);
    mbist_status(status);
    check_mbist_status(status, 4'b0100, "MBIST start during conversion");
    expect_status(ST_MBIST_ACTIVE, 1'b0, "MBIST start during conversion");
    wait_source_taken(4000, "conversion after the refused start");
    wait_delivered(4000, "conversion after the refused start");
    report_latency();

    // start refused while stopped with beats held inside
    latency_check = 1'b0;
    sink_mode = SINK_HOLD;
    enqueue_scenario(128, 48);
    wait (source_data.size() < 48);
    repeat (40) @(posedge pix_clk);
    stop_run("stop with beats held inside");
    withdraw_source();
    mbist_start();
    u_tap.idle(8);
    mbist_status(status);
    check_mbist_status(status, 4'b0100, "MBIST start with beats held inside");
    sink_mode = SINK_READY;
    wait_delivered(4000, "beats held inside");
    wait_status(ST_PIPE_EMPTY, 1'b1, 2000, "drained");

    // a run, with table writes, RUN and another start refused while it owns the macros
    mbist_start();
    wait_status(ST_MBIST_ACTIVE, 1'b1, 1000, "MBIST owns the macros");
    enqueue_scenario(176, 1);
    input_closed_check = 1'b1;
    write_error(REG_NODE_DATA, 32'h0, "node write while the MBIST runs");
    write_error(REG_CURVE_DATA, 32'h0, "curve write while the MBIST runs");
    write_error(REG_CTRL, 32'h3, "RUN while the MBIST runs");
    write_error(REG_CTRL, 32'h2, "TABLES_VALID while the MBIST runs");
    write_ok(REG_CTRL, 32'h0, "CTRL cleared while the MBIST runs");
    write_ok(REG_INK_LIMIT, 32'(scenario_limit), "INK_LIMIT while the MBIST runs");
    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, "configuration applied during the MBIST");
    tap_select(IR_IDCODE);
    tap_idcode_check("IDCODE while the MBIST runs");
    tap_select(IR_BYPASS);
    u_tap.shift_dr(64'hA5, 8, captured);
    if (captured[7:0] !== 8'h4A) fail($sformatf("BYPASS while the MBIST runs gave 0x%02h", captured[7:0]));
    mbist_start();
    u_tap.idle(8);
    mbist_status(status);
    if (!status[MB_REFUSED] || !status[MB_BUSY]) fail("second MBIST start while one runs was not refused");
    mbist_wait_done(30000, status, cycles);
    if (!status[MB_DONE] || !status[MB_PASS] || status[MB_BUSY] || status[19:4] != 0) begin
      fail($sformatf("MBIST status 0x%05h after the run with a refused start", status));
    end
    wait_status(ST_MBIST_ACTIVE, 1'b0, 1000, "MBIST ended");
    expect_status(ST_TABLES_VALID, 1'b0, "TABLES_VALID after the MBIST");
    input_closed_check = 1'b0;
    withdraw_source();

    // A pixel reset clears the MBIST status, so that every start below shows its own outcome.
    abort_mbist("pixel reset before the race sweeps");
    u_tap.idle(8);
    mbist_status(status);
    check_mbist_status(status, 4'b0000, "MBIST status after a pixel reset");

    // RUN against an MBIST start at every lead around the crossing: exactly one of them wins
    run_wins = 0;
    mbist_wins = 0;
    for (real lead = race_first_ns; lead < race_last_ns; lead += race_step_ns) begin
      race_mbist(REG_CTRL, 32'h3, lead, response, accepted);
      if (response === 1'b0 && accepted) fail($sformatf("RUN %0.1f ns ahead: both RUN and the MBIST won", lead));
      if (response !== 1'b0 && !accepted) fail($sformatf("RUN %0.1f ns ahead: neither RUN nor the MBIST won", lead));
      if (accepted) begin
        mbist_wins++;
        if (rgb_ready) fail("rgb_ready high while the MBIST runs");
        abort_mbist("MBIST stopped after the race");
      end else begin
        run_wins++;
        write_ok(REG_CTRL, 32'h0, "stop after RUN won");
        wait_status(ST_RUNNING, 1'b0, 1000, "stopped after RUN won");
        abort_mbist("pixel reset to clear the refused status");
      end
    end
    $display("RUN against MBIST start: RUN won %0d, MBIST won %0d", run_wins, mbist_wins);
    if (run_wins == 0 || mbist_wins == 0) fail("the race sweep never crossed between RUN and the MBIST");

    // a node write against an MBIST start
    probe = '{tag: 2'd0, r: 3, g: 3, b: 6};
    word = probe_word(probe, TAG_MAP_RESET);
    foreach (counts[i]) counts[i] = 0;
    for (real lead = race_first_ns; lead < race_last_ns; lead += race_step_ns) begin
      write_ok(REG_NODE_INDEX, node_index_value(word), "NODE_INDEX");
      race_mbist(REG_NODE_DATA, 32'h0, lead, response, accepted);
      if (response !== 1'b0 && !accepted) begin
        fail($sformatf("node write %0.1f ns ahead of the MBIST start: ERROR, and the start refused", lead));
      end
      counts[{accepted, response === 1'b1}]++;
      abort_mbist("pixel reset after the node write race");
    end
    $display("node write against MBIST start: start refused %0d, start won %0d, write first %0d", counts[0],
             counts[3], counts[2]);
    if (counts[0] == 0) fail("no MBIST start met a loader command in progress");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // scan test and its exit

  // The RTL has no chains, so here scan_en and scan_in reach nothing and the registers keep functional values.
  // The functional inputs take random values in every tester cycle, which the capture and the unchained RTL take
  // in. On a netlist with chains the same steps shift random data through every chain.
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int SCAN_LOAD_CYCLES = 900;
  localparam int SCAN_UNLOAD_CYCLES = 120;

  function automatic tester_inputs_t random_tester_inputs();
    logic [191:0] bits;
    bits = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
    return bits[$bits(tester_inputs_t)-1:0];
  endfunction

  // The TAP is held in reset with tck stopped, as in the shift simulation, and the tester takes the clock ports
  // while each clock is low.
  task automatic enter_scan();
    @(negedge tck_free);
    tck_on = 1'b0;
    trst_n = 1'b0;
    @(negedge pix_free);
    pix_free_on = 1'b0;
    @(negedge fab_free);
    fab_free_on = 1'b0;
    #(SHIFT_PERIOD_NS / 8);
    scan_test = 1'b1;
    tester = random_tester_inputs();
    scan_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  // one waveform on both clock ports, with scan_in and the functional inputs changed in the low phase
  task automatic scan_shift(input int cycles);
    repeat (cycles) begin
      scan_in = 12'(random_word());
      tester = random_tester_inputs();
      #(3 * SHIFT_PERIOD_NS / 8);
      pix_tester = 1'b1;
      fab_tester = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      pix_tester = 1'b0;
      fab_tester = 1'b0;
      #(SHIFT_PERIOD_NS / 8);
    end
  endtask

  // scan_en falls between pulses, then each clock is pulsed twice at its functional rate
  task automatic scan_capture();
    scan_en = 1'b0;
    tester = random_tester_inputs();
    #(SHIFT_PERIOD_NS / 4);
    repeat (2) begin
      pix_tester = 1'b1;
      #(pix_period_ns / 2.0);
      pix_tester = 1'b0;
      #(pix_period_ns / 2.0);
    end
    repeat (2) begin
      fab_tester = 1'b1;
      #5.0;
      fab_tester = 1'b0;
      #5.0;
    end
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS / 4);
  endtask

  // Exit as the integration notes give it: scan_en and scan_mode to 0, then the three resets low for the minimum
  // length with pix_clk and fab_clk running at their functional rates. trst_n is already low. The tester drops
  // whatever was in flight. The self-test skips the pixel and fabric resets.
  task automatic exit_scan(input bit skip_resets);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_test = 1'b0;
    source_data.delete();
    in_flight.delete();
    rgb_valid = 1'b0;
    cmyk_ready = 1'b1;
    sink_mode = SINK_READY;
    held_valid = 1'b0;
    if (!skip_resets) begin
      pix_rst_n = 1'b0;
      fab_rst_n = 1'b0;
    end
    @(negedge pix_free);
    pix_free_on = 1'b1;
    @(negedge fab_free);
    fab_free_on = 1'b1;
    #(RESET_MIN_NS);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    trst_n = 1'b1;
    pixel_reset_effects();
    fabric_reset_effects();
    tap_instruction = IR_IDCODE;
    foreach (table_shadow[i]) table_shadow[i] = 'x;
    fork
      begin
        @(negedge tck_free);
        tck_on = 1'b1;
      end
    join_none
  endtask

  task automatic test_scan_exit();
    string skipped;
    logic [31:0] data;
    logic response;
    logic [19:0] status;
    longint zeros [4] = '{0, 0, 0, 0};
    longint counts [4];
    skipped = "";
    void'($value$plusargs("scan_exit_skip=%s", skipped));
    if (skipped != "" && skipped != "resets") begin
      fail($sformatf("unknown step %s to skip", skipped));
    end

    // running, with its own configuration and beats inside
    read_scenario("ink_high");
    load_scenario();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    enqueue_scenario(0, 64);
    start_run("RUN before scan test");
    wait (accepted_beats >= 32);

    enter_scan();
    scan_shift(SCAN_LOAD_CYCLES);
    scan_capture();
    scan_shift(SCAN_UNLOAD_CYCLES);
    exit_scan(skipped == "resets");
    ink_base = delivered_sums;

    // the first transfer that the fabric reset lets through, sampled at the fourth rising edge after the release
    repeat (3) @(posedge fab_clk);
    #1.0;
    u_ahb.access(1'b0, REG_INK_LIMIT, WORD, 32'h0, 1'b1, u_ahb.EXPECT_OKAY, 32'hFFFF_FFFF, 32'(INK_LIMIT_RESET),
                 "first transfer after scan test, INK_LIMIT", data, response);
    read_expect(REG_TAG_MAP, 32'hFFFF_FFFF, 32'(TAG_MAP_RESET), "TAG_MAP after scan test");
    read_expect(REG_NODE_INDEX, 32'hFFFF_FFFF, 32'h0, "NODE_INDEX after scan test");
    read_expect(REG_CURVE_INDEX, 32'hFFFF_FFFF, 32'h0, "CURVE_INDEX after scan test");
    read_expect(REG_INK_SELECT, 32'hFFFF_FFFF, 32'h0, "INK_SELECT after scan test");
    read_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after scan test");
    wait_pixel_released("pixel domain after scan test");
    read_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1 << ST_PIPE_EMPTY, "STATUS after scan test");
    ink_command(2'b01, "SNAPSHOT after scan test");
    check_ink_snapshot(zeros, "ink counters after scan test");

    // TAP: tck has run since the release with TMS low, so trst_n has left it in Run-Test/Idle with IDCODE selected
    tap_idcode_check("IDCODE after scan test");
    mbist_status(status);
    check_mbist_status(status, 4'b0000, "MBIST status after scan test");

    // both intent tables, both curves and the configuration, then a page from the first beat that RUN lets in
    read_scenario("tags");
    load_scenario();
    latency_check = 1'b1;
    enqueue_scenario(0, scenario_beats);
    start_run("RUN after scan test");
    wait_source_taken(20 * scenario_beats, "tags after scan test");
    wait_delivered(2000, "tags after scan test");
    report_latency();
    stop_and_drain("stop after scan test");
    counts_since_base(counts);
    ink_command(2'b01, "SNAPSHOT after the page");
    check_ink_snapshot(counts, "ink counters of the page after scan test");
    $display("scan test left after %0d shift cycles and a capture; %0d beats of %s converted after it",
             SCAN_LOAD_CYCLES + SCAN_UNLOAD_CYCLES, scenario_beats, scenario_name);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // main
  // Each run is its own process, which keeps every compiled function to one run's size.

  real watchdog_ns = 1.5e6;
  bit  bench_started = 1'b0;
  bit  test_known = 1'b0;

  task automatic finish_bench();
    if (bench_failed) return;
    if (in_flight.size() != 0) begin
      fail($sformatf("%0d beats never left", in_flight.size()));
      return;
    end
    if (recorded_failures != 0) begin
      fail($sformatf("%0d failures above", recorded_failures));
      return;
    end
    $display("accepted %0d beats, delivered %0d, %0d AHB transfers, %0.0f ns", accepted_beats, delivered_beats,
             u_ahb.transfers, $realtime);
    u_ahb.print_figures();
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
      end
    join_none
    start_bench();
    bench_started = 1'b1;
    #1.0;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "backpressure") begin
      test_known = 1'b1;
      test_backpressure();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "ink_limit") begin
      test_known = 1'b1;
      test_ink_limit();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "ucr_floor") begin
      test_known = 1'b1;
      test_ucr_floor();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "table_load_errors") begin
      test_known = 1'b1;
      test_table_load_errors();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_pix") begin
      test_known = 1'b1;
      test_reset_pix();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_fab") begin
      test_known = 1'b1;
      test_reset_fab();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_min") begin
      test_known = 1'b1;
      test_reset_min();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "mbist") begin
      test_known = 1'b1;
      test_mbist();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "tap") begin
      test_known = 1'b1;
      test_tap();
      test_scan_exit();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "mbist_interlock") begin
      test_known = 1'b1;
      test_mbist_interlock();
      finish_bench();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "near_neutral") begin
      test_known = 1'b1;
      test_near_neutral();
      finish_bench();
    end
  end

endmodule
