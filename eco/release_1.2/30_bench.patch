--- a/tb/csc_tb.sv
+++ b/tb/csc_tb.sv
@@ -256,14 +256,17 @@
   logic [11:0] scenario_limit;
   logic [7:0]  scenario_tag_map;
 
+  // The bench runs from the project's root, and the ECO's vectors sit beside this patched copy of it.
+  localparam string CASES = "build/eco/src/tests/cases/";
+
   function automatic int scenario_pixel_count(input string name);
     int    file;
     int    count;
     string line;
     string found;
-    file = $fopen("tests/cases/index.txt", "r");
+    file = $fopen({CASES, "index.txt"}, "r");
     if (file == 0) begin
-      fail("cannot open tests/cases/index.txt");
+      fail({"cannot open ", CASES, "index.txt"});
     end
     while ($fgets(line, file)) begin
       if ($sscanf(line, "%s %d", found, count) == 2 && found == name) begin
@@ -272,7 +275,7 @@
       end
     end
     $fclose(file);
-    fail($sformatf("scenario %s is not in tests/cases/index.txt", name));
+    fail($sformatf("scenario %s is not in %sindex.txt", name, CASES));
     return 0;
   endfunction
 
@@ -281,7 +284,7 @@
     int pixels;
     string stem;
     string short_file;
-    stem = {"tests/cases/", name};
+    stem = {CASES, name};
     pixels = scenario_pixel_count(name);
     if (pixels % 4 != 0 || pixels > MAX_PIXELS || pixels == 0) begin
       fail($sformatf("scenario %s has %0d pixels", name, pixels));
@@ -1111,6 +1114,99 @@
     stop_and_drain("stop after the tags");
   endtask
 
+  // The bench reads the neutral rule on its own: a black-only pixel whose R, G and B agree in bits 9:1 must be
+  // expected as C = M = Y = 0 and K = 1023 - R, and any other black-only pixel must be expected otherwise, so that
+  // the page tells the rule apart from the table. A page may also be required to hold every kind of pixel with and
+  // without black only.
+  task automatic check_neutral_vectors(input bit every_kind);
+    string kinds [4] = '{"exact gray", "near gray", "straddling", "color"};
+    int counts [4][2];
+    foreach (counts[kind, flag]) counts[kind][flag] = 0;
+    for (int i = 0; i < 4 * scenario_beats; i++) begin
+      logic [31:0] pixel;
+      logic [41:0] neutral;
+      logic black_only;
+      int values [3];
+      int highest;
+      int lowest;
+      int kind;
+      pixel = scenario_pixels[i][31:0];
+      black_only = scenario_tag_map[2 * pixel[31:30] + 1];
+      neutral = {pixel[31:30], 30'h0, ~pixel[29:20]};
+      values = '{int'(pixel[29:20]), int'(pixel[19:10]), int'(pixel[9:0])};
+      highest = values[0];
+      lowest = values[0];
+      for (int axis = 1; axis < 3; axis++) begin
+        highest = values[axis] > highest ? values[axis] : highest;
+        lowest = values[axis] < lowest ? values[axis] : lowest;
+      end
+      if (highest == lowest) begin
+        kind = 0;
+      end else if (pixel[29:21] == pixel[19:11] && pixel[19:11] == pixel[9:1]) begin
+        kind = 1;
+      end else if (highest - lowest == 1) begin
+        kind = 2;
+      end else begin
+        kind = 3;
+      end
+      if (black_only && kind < 2 && scenario_expect[i][41:0] !== neutral) begin
+        fail($sformatf("%s pixel %0d (R %0d G %0d B %0d, black only) is expected as %s", scenario_name, i,
+                       values[0], values[1], values[2], pixel_text(scenario_expect[i][41:0])));
+      end
+      if (black_only && kind >= 2 && scenario_expect[i][41:0] === neutral) begin
+        fail($sformatf("%s pixel %0d (R %0d G %0d B %0d, black only) is expected as neutral text", scenario_name,
+                       i, values[0], values[1], values[2]));
+      end
+      counts[kind][black_only]++;
+    end
+    for (int kind = 0; kind < 4; kind++) begin
+      $display("%s: %0d %s pixels with black only, %0d without", scenario_name, counts[kind][1], kinds[kind],
+               counts[kind][0]);
+      if (every_kind && (counts[kind][0] == 0 || counts[kind][1] == 0)) begin
+        fail($sformatf("%s has no %s pixel with and without black only", scenario_name, kinds[kind]));
+      end
+    end
+  endtask
+
+  // near-neutral text at full rate, then every tag from the tags page
+  task automatic test_near_neutral();
+    int first;
+    int line_cycles;
+    int worst;
+    read_scenario("near_neutral");
+    check_neutral_vectors(1'b1);
+    load_scenario();
+    sink_mode = SINK_READY;
+    source_gap_percent = 0;
+    latency_check = 1'b1;
+    first = accept_cycles.size();
+    enqueue_scenario(0, scenario_beats);
+    repeat (3) @(posedge pix_clk);
+    start_run("RUN for the near-neutral page");
+    wait_source_taken(20 * scenario_beats, "near-neutral page input");
+    wait_delivered(2000, "near-neutral page output");
+    worst = 0;
+    for (int line = 0; line < scenario_beats / 256; line++) begin
+      line_cycles = int'(accept_cycles[first + 256 * line + 255] - accept_cycles[first + 256 * line]) + 1;
+      worst = line_cycles > worst ? line_cycles : worst;
+    end
+    $display("near_neutral: %0d lines, the slowest took %0d cycles to enter", scenario_beats / 256, worst);
+    if (worst != 256) begin
+      fail($sformatf("a line of near-neutral text took %0d cycles to enter, the specification gives 256", worst));
+    end
+    stop_and_drain("stop after the near-neutral page");
+
+    read_scenario("tags");
+    check_neutral_vectors(1'b0);
+    load_changes();
+    write_config(scenario_limit, scenario_tag_map);
+    wait_status(ST_CONFIG_PENDING, 1'b0, 2000, "tags configuration applied");
+    start_run("RUN for the tags");
+    convert(0, scenario_beats, "tags");
+    report_latency();
+    stop_and_drain("stop after the tags");
+  endtask
+
   // ink limit below black and above every sum; the configuration changes between pages
   task automatic test_ink_limit();
     read_scenario("ink_low");
@@ -3102,5 +3198,14 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "near_neutral") begin
+      test_known = 1'b1;
+      test_near_neutral();
+      finish_bench();
+    end
+  end
 
 endmodule
