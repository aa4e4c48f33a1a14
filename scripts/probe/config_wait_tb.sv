// Probe of the data phase of a CTRL write that meets a configuration copy still crossing.
// It drives csc_control, whose AHB-Lite pins are wired straight to the top's ports, with pipelined writes of
// INK_LIMIT and TAG_MAP followed by a CTRL write, with conversion stopped, the pipeline empty (pipe_empty tied 1)
// and TABLES_VALID 1. Each CTRL write is classed by whether the pixel side held it for a copy (config_behind seen
// high during its data phase) and by its response, and the lowest and highest number of data-phase cycles with
// ahb_readyout low is printed for each class. An ERROR's first cycle is counted, as in the interface document's
// table. The probe reports figures only and judges nothing.
// plusargs: +period_ps=N (pix_clk period), +phase_ps=N (pix_clk's first rising edge). fab_clk's edges fall on
// multiples of 10 ns, so a phase that is no multiple of 5 ps keeps every pix_clk rising edge off a fab_clk rising
// edge at both grades' periods; a simulated coincidence would show one synchronizer late and one early at once.
`timescale 1ns/1ps
module config_wait_tb;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_INK_LIMIT = 12'h008;
  localparam logic [11:0] A_TAG_MAP = 12'h00C;
  localparam int MAX_TRANSFERS = 4;

  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_reset_n = 1'b0;
  logic fab_reset_n = 1'b0;

  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = 12'd0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'b010;
  logic [31:0] ahb_wdata = 32'd0;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        in_data_phase = 1'b0;

  // the bus's HREADY: this slave's during its data phase, another slave's (always ready) otherwise
  assign ahb_ready = in_data_phase ? ahb_readyout : 1'b1;

  csc_control u_control (
    .pix_clk(pix_clk), .pix_reset_n(pix_reset_n), .fab_clk(fab_clk), .fab_reset_n(fab_reset_n),
    .fab_rst_n(fab_reset_n), .tck(1'b0), .trst_n(1'b0),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write), .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata), .ahb_ready(ahb_ready), .ahb_rdata(ahb_rdata), .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp), .tap_tms(1'b1), .tap_tdi(1'b0), .tap_tdo(), .tap_tdo_en(),
    .run(), .pipe_empty(1'b1), .ink_limit(), .tag_map(), .node_write(), .node_bank(), .node_word(), .node_data(),
    .curve_write(), .curve_select(), .curve_index(), .curve_data(), .ink_snapshot(), .ink_clear(), .ink_select(),
    .ink_word(32'd0), .bist_enable(), .bist_access(), .bist_write(), .bist_read(), .bist_addr(), .bist_data(),
    .bist_check(), .bist_expect(), .bist_fail(16'd0)
  );

  int period_ps = 8695;
  int phase_ps = 0;

  initial begin
    forever begin
      #5.0 fab_clk = ~fab_clk;
    end
  end

  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps * 1ps);
    forever begin
      pix_clk = 1'b1;
      #((period_ps / 2) * 1ps);
      pix_clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  // Whether the pixel side held the command for a copy during the current data phase.
  bit held_for_copy = 1'b0;
  always @(posedge pix_clk) begin
    if (u_control.u_pix_control.config_behind && (u_control.u_pix_control.command_request_seen !=
        u_control.u_pix_control.command_answer)) begin
      held_for_copy <= 1'b1;
    end
  end

  // results: class index = 2 * held + error
  int low_min [4];
  int low_max [4];
  int count [4];
  int slave_waits = 0;

  task automatic idle_cycle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    @(posedge fab_clk);
    #1;
  endtask

  // One pipelined sequence: writes at addresses a[0..n-2] with data d[], then a write of CTRL = d[n-1]; gap[i]
  // idle cycles before address phase i. Returns the CTRL data phase's cycles with ahb_readyout low.
  task automatic run_sequence(input int n, input logic [11:0] a [MAX_TRANSFERS], input logic [31:0] d [MAX_TRANSFERS],
                              input int gap [MAX_TRANSFERS], output int low, output bit error);
    logic [31:0] pending;
    bit have_pending;
    have_pending = 1'b0;
    pending = 32'd0;
    for (int i = 0; i < n; i++) begin
      for (int g = 0; g < gap[i]; g++) begin
        ahb_wdata = have_pending ? pending : 32'd0;
        in_data_phase = have_pending;
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        #3;
        if (have_pending && !ahb_readyout) slave_waits++;
        @(posedge fab_clk);
        #1;
        have_pending = 1'b0;
      end
      ahb_sel = 1'b1;
      ahb_trans = 2'b10;
      ahb_write = 1'b1;
      ahb_size = 3'b010;
      ahb_addr = a[i];
      ahb_wdata = have_pending ? pending : 32'd0;
      in_data_phase = have_pending;
      #3;
      if (have_pending && !ahb_readyout) slave_waits++;
      @(posedge fab_clk);
      #1;
      pending = d[i];
      have_pending = 1'b1;
    end
    // the CTRL data phase
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = pending;
    in_data_phase = 1'b1;
    held_for_copy = 1'b0;
    low = 0;
    error = 1'b0;
    forever begin
      #3;
      if (ahb_readyout) begin
        error = ahb_resp;
        break;
      end
      low++;
      @(posedge fab_clk);
      #1;
    end
    @(posedge fab_clk);
    #1;
    in_data_phase = 1'b0;
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    logic [11:0] a [MAX_TRANSFERS];
    logic [31:0] d [MAX_TRANSFERS];
    int gap [MAX_TRANSFERS];
    int low;
    bit error;
    a = '{A_CTRL, 0, 0, 0};
    d = '{value, 0, 0, 0};
    gap = '{0, 0, 0, 0};
    run_sequence(1, a, d, gap, low, error);
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b0;
    ahb_addr = A_STATUS;
    in_data_phase = 1'b0;
    @(posedge fab_clk);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    in_data_phase = 1'b1;
    #3;
    value = ahb_rdata;
    @(posedge fab_clk);
    #1;
    in_data_phase = 1'b0;
  endtask

  // stopped, TABLES_VALID 1 and no copy pending
  task automatic settle();
    logic [31:0] status;
    write_ctrl(32'h2);
    repeat (40) idle_cycle();
    read_status(status);
    if (status[5:0] != 6'b000110) begin
      $display("probe: STATUS 0x%0h before a sequence, expected 0x6", status);
      $fatal(1);
    end
  endtask

  task automatic record(input int low, input bit error);
    int c;
    c = 2 * int'(held_for_copy) + int'(error);
    count[c]++;
    if (count[c] == 1 || low < low_min[c]) low_min[c] = low;
    if (count[c] == 1 || low > low_max[c]) low_max[c] = low;
  endtask

  initial begin
    logic [11:0] a [MAX_TRANSFERS];
    logic [31:0] d [MAX_TRANSFERS];
    int gap [MAX_TRANSFERS];
    int low;
    bit error;
    string names [4];
    for (int c = 0; c < 4; c++) count[c] = 0;
    repeat (4) @(posedge fab_clk);
    #1;
    fab_reset_n = 1'b1;
    pix_reset_n = 1'b1;
    repeat (20) idle_cycle();
    for (int value = 1; value <= 3; value += 2) begin
      for (int writes = 1; writes <= 3; writes++) begin
        for (int second = 0; second < 2; second++) begin
          for (int g1 = 0; g1 < 4; g1++) begin
            for (int g2 = 0; g2 < 4; g2++) begin
              for (int start = 0; start < 8; start++) begin
                settle();
                repeat (start) idle_cycle();
                a = '{A_INK_LIMIT, second ? A_TAG_MAP : A_INK_LIMIT, A_INK_LIMIT, A_CTRL};
                a[writes] = A_CTRL;
                d = '{32'h123 + start, 32'h45 + g1, 32'h67 + g2, 32'd0};
                d[writes] = value;
                gap = '{0, (writes > 1) ? g1 : 0, 0, 0};
                gap[writes] = g2;
                run_sequence(writes + 1, a, d, gap, low, error);
                record(low, error);
              end
            end
          end
        end
      end
    end
    names = '{"not held for a copy, OKAY", "not held for a copy, ERROR", "held for a copy, OKAY",
              "held for a copy, ERROR"};
    for (int c = 0; c < 4; c++) begin
      if (count[c] > 0) begin
        $display("probe: period %0d ps phase %0d ps: CTRL %s: %0d to %0d cycles with ahb_readyout low in %0d transfers",
                 period_ps, phase_ps, names[c], low_min[c], low_max[c], count[c]);
      end else begin
        $display("probe: period %0d ps phase %0d ps: CTRL %s: no transfers", period_ps, phase_ps, names[c]);
      end
    end
    if (slave_waits != 0) begin
      $display("probe: %0d register writes were not zero-wait", slave_waits);
      $fatal(1);
    end
    $finish;
  end

endmodule
