// AHB-Lite master and shared bus for the top-level testbench
module csc_tb_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [31:0] ahb_wdata,
  output logic        ahb_ready,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_readyout,
  input  logic        ahb_resp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam int STALL_LIMIT = 2000;
  localparam int COMMAND_WAIT_LIMIT = 20;
  localparam real DRIVE_NS = 1.0;

  typedef enum int {REQUEST_NONE, REQUEST_SINGLE, REQUEST_POLL, REQUEST_STREAM, REQUEST_PIPELINE,
                    REQUEST_IDLE} request_t;
  typedef enum int {EXPECT_ANY, EXPECT_OKAY, EXPECT_ERROR} expect_t;

  // bus state
  // fab_rst_n resets the masters and the bus as well as this slave. Another slave keeps ahb_ready high whenever
  // this one has no data phase, so a transfer presented while this slave is still held by its reset synchronizer
  // is taken by the bus.
  logic slave_data_phase = 1'b0;
  logic error_first = 1'b0;
  logic other_ready = 1'b1;
  logic check_enable = 1'b0;
  int   wait_cycles = 0;
  int   transfers = 0;
  bit   aborted = 1'b0;

  // the request being served
  request_t    request = REQUEST_NONE;
  logic        request_write;
  logic [11:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  logic [1:0]  request_trans;
  bit          request_now;
  expect_t     request_expect;
  logic [31:0] request_mask;
  logic [31:0] request_value;
  real         request_limit_ns;
  string       request_what;
  logic [31:0] stream_data [$];
  logic        stream_responses [$];
  logic        pipeline_write [$];
  logic [11:0] pipeline_address [$];
  logic [31:0] pipeline_data [$];
  logic        pipeline_responses [$];
  logic [31:0] pipeline_read_data [$];
  logic [31:0] result_data;
  logic        result_response;
  int          address_stalls;
  int          data_stalls;

  // fab_clk edges since the fabric reset
  int edges_since_reset = 0;

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      edges_since_reset <= 0;
    end else if (edges_since_reset < STALL_LIMIT) begin
      edges_since_reset <= edges_since_reset + 1;
    end
  end

  assign ahb_ready = slave_data_phase ? ahb_readyout : other_ready;

  // Data-phase figures of every NONSEQ or SEQ transfer to this slave: how many transfers of each kind (register,
  // direction, RUN bit of a CTRL write and response) had each count of cycles with ahb_readyout low, counted as the
  // interface's table counts them. Printed at the end of a run; they judge nothing.
  int          figure_count [string];
  bit          figure_phase = 1'b0;
  logic [11:0] figure_address;
  logic        figure_write;
  logic [2:0]  figure_size;
  int          figure_low;

  function automatic string figure_name(input logic [11:0] address, input logic [2:0] size);
    string names [11] = '{"CTRL", "STATUS", "INK_LIMIT", "TAG_MAP", "NODE_INDEX", "NODE_DATA", "CURVE_INDEX",
                          "CURVE_DATA", "INK_CTRL", "INK_SELECT", "INK_DATA"};
    if (size != WORD || address[1:0] != 2'b00 || address > 12'h028) return "wrong size or address";
    return names[address[5:2]];
  endfunction

  always @(posedge fab_clk or negedge fab_rst_n) begin
    string key;
    string direction;
    string response;
    if (!fab_rst_n) begin
      figure_phase = 1'b0;
    end else begin
      if (figure_phase && ahb_readyout) begin
        direction = "read";
        if (figure_write) direction = "write";
        response = "OKAY";
        if (ahb_resp) response = "ERROR";
        key = $sformatf("%s %s", figure_name(figure_address, figure_size), direction);
        if (key == "CTRL write") begin
          key = $sformatf("%s RUN %0d", key, ahb_wdata[0]);
        end
        key = $sformatf("%s %s: %0d", key, response, figure_low);
        if (!figure_count.exists(key)) figure_count[key] = 0;
        figure_count[key]++;
        figure_phase = 1'b0;
      end else if (figure_phase) begin
        figure_low++;
      end
      if (ahb_sel && ahb_trans[1] && ahb_ready) begin
        figure_phase = 1'b1;
        figure_address = ahb_addr;
        figure_write = ahb_write;
        figure_size = ahb_size;
        figure_low = 0;
      end
    end
  end

  function automatic void print_figures();
    foreach (figure_count[key]) begin
      $display("ahb data phase: %s cycles with ahb_readyout low in %0d transfers", key, figure_count[key]);
    end
  endfunction

  initial begin
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = IDLE;
    ahb_write = 1'b0;
    ahb_size = WORD;
    ahb_wdata = '0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL: ahb: %s at %0.1f ns", message, $realtime);
    $finish;
  endfunction

  // bus decoder and response checks
  // A command stalls at most 20 cycles while pix_clk runs, and an ERROR adds its first cycle to that.
  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      slave_data_phase <= 1'b0;
      error_first <= 1'b0;
      wait_cycles <= 0;
    end else begin
      if (check_enable && slave_data_phase) begin
        if (error_first && !(ahb_resp && ahb_readyout)) begin
          fail("ERROR response without its second cycle");
        end
        if (!error_first && ahb_resp && ahb_readyout) begin
          fail("one-cycle ERROR response");
        end
        if (!ahb_readyout && wait_cycles >= COMMAND_WAIT_LIMIT + 1) begin
          fail($sformatf("data phase held for more than %0d wait cycles", COMMAND_WAIT_LIMIT + 1));
        end
      end
      error_first <= slave_data_phase && ahb_resp && !ahb_readyout;
      wait_cycles <= (slave_data_phase && !ahb_readyout) ? wait_cycles + 1 : 0;
      if (ahb_ready) begin
        slave_data_phase <= ahb_sel;
      end
    end
  end

  // The masters share fab_rst_n, so the write data returns to zero as soon as it falls. A command that the pixel
  // side takes after that must still carry its own word.
  always @(negedge fab_rst_n) begin
    ahb_wdata = 32'h0;
  end

  // While fab_rst_n is low the slave shows a ready OKAY and takes nothing.
  always @(posedge fab_clk) begin
    if (check_enable && !fab_rst_n && !(ahb_readyout && !ahb_resp)) begin
      fail("ahb_readyout low or ahb_resp high during the fabric reset");
    end
  end

  // Every transfer is driven by this one process, which keeps the code that the tests expand small. Outputs
  // change 1 ns after the rising edge and inputs are taken at the edge, so no simulator ordering decides a cycle.
  initial begin
    forever begin
      wait (request != REQUEST_NONE);
      case (request)
        REQUEST_SINGLE: serve_checked();
        REQUEST_POLL: serve_poll();
        REQUEST_STREAM: serve_stream();
        REQUEST_PIPELINE: serve_pipeline();
        default: serve_idle();
      endcase
      request = REQUEST_NONE;
    end
  end

  // one transfer
  // With request_now set, the address phase is driven at once rather than after the next clock edge, so that the
  // caller can place it in a chosen cycle.
  task automatic serve_single();
    int stall;

    if (request_now) begin
      ahb_sel = 1'b1;
      ahb_addr = request_address;
      ahb_trans = NONSEQ;
      ahb_write = request_write;
      ahb_size = request_size;
    end else begin
      @(posedge fab_clk);
      #(DRIVE_NS);
      ahb_sel = 1'b1;
      ahb_addr = request_address;
      ahb_trans = NONSEQ;
      ahb_write = request_write;
      ahb_size = request_size;
    end
    aborted = 1'b0;
    result_data = 'x;
    result_response = 1'bx;

    // address phase
    stall = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        #(DRIVE_NS);
        ahb_sel = 1'b0;
        ahb_trans = IDLE;
        aborted = 1'b1;
        return;
      end
      if (ahb_ready) break;
      stall++;
      if (stall > STALL_LIMIT) begin
        fail($sformatf("address phase at 0x%03h held for %0d cycles", request_address, stall));
      end
    end
    address_stalls = stall;
    #(DRIVE_NS);
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    ahb_wdata = request_write ? request_data : 32'h0;

    // data phase
    stall = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (ahb_ready) break;
      stall++;
      if (stall > STALL_LIMIT) begin
        fail($sformatf("data phase at 0x%03h stalled for %0d cycles", request_address, stall));
      end
    end
    data_stalls = stall;
    result_data = ahb_rdata;
    result_response = ahb_resp;
    transfers++;
  endtask

  // one transfer, with its response and read data held to what the test expects
  task automatic serve_checked();
    string kind;
    serve_single();
    kind = request_write ? $sformatf("write of 0x%08h to 0x%03h", request_data, request_address)
                         : $sformatf("read of 0x%03h", request_address);
    if (request_expect != EXPECT_ANY && aborted) begin
      fail($sformatf("%s: %s was ended by a fabric reset", request_what, kind));
    end
    if (request_expect == EXPECT_OKAY && result_response !== 1'b0) begin
      fail($sformatf("%s: %s ended with ERROR", request_what, kind));
    end
    if (request_expect == EXPECT_ERROR && result_response !== 1'b1) begin
      fail($sformatf("%s: %s ended with OKAY, the specification gives ERROR", request_what, kind));
    end
    if (!aborted && !request_write && (result_data & request_mask) !== (request_value & request_mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", request_what, request_address,
                     result_data, request_value, request_mask));
    end
  endtask

  // reads until the masked value matches
  task automatic serve_poll();
    real start_ns;
    start_ns = $realtime;
    request_write = 1'b0;
    request_size = WORD;
    request_now = 1'b0;
    forever begin
      serve_single();
      if (aborted || result_response !== 1'b0) begin
        fail($sformatf("%s: read of 0x%03h did not end with OKAY", request_what, request_address));
      end
      if ((result_data & request_mask) == (request_value & request_mask)) break;
      if ($realtime - start_ns > request_limit_ns) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h after %0.0f ns, waiting for 0x%08h under mask 0x%08h",
                       request_what, request_address, result_data, request_limit_ns, request_value, request_mask));
      end
    end
  endtask

  // pipelined writes to one address
  // Each address phase overlaps the data phase before it, as a bus master streams a table.
  task automatic serve_stream();
    int issued;
    int stall;
    bit address_pending;
    bit data_pending;

    stream_responses.delete();
    @(posedge fab_clk);
    #(DRIVE_NS);
    ahb_sel = 1'b1;
    ahb_addr = request_address;
    ahb_trans = NONSEQ;
    ahb_write = 1'b1;
    ahb_size = WORD;
    issued = 1;
    address_pending = 1'b1;
    data_pending = 1'b0;
    stall = 0;
    while (address_pending || data_pending) begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        fail($sformatf("fabric reset during a write stream to 0x%03h", request_address));
      end
      if (!ahb_ready) begin
        stall++;
        if (stall > STALL_LIMIT) begin
          fail($sformatf("write stream to 0x%03h stalled for %0d cycles", request_address, stall));
        end
        continue;
      end
      stall = 0;
      if (data_pending) begin
        stream_responses.push_back(ahb_resp);
        transfers++;
      end
      data_pending = address_pending;
      #(DRIVE_NS);
      if (address_pending) begin
        ahb_wdata = stream_data[issued-1];
      end
      if (issued < stream_data.size()) begin
        issued++;
      end else begin
        address_pending = 1'b0;
        ahb_sel = 1'b0;
        ahb_trans = IDLE;
      end
    end
  endtask

  // transfers to any addresses, each address phase overlapping the data phase before it and held through its stalls
  task automatic drive_pipeline_address(input int index);
    ahb_sel = 1'b1;
    ahb_addr = pipeline_address[index];
    ahb_trans = NONSEQ;
    ahb_write = pipeline_write[index];
    ahb_size = WORD;
  endtask

  task automatic serve_pipeline();
    int issued;
    int stall;
    bit address_pending;
    bit data_pending;

    pipeline_responses.delete();
    pipeline_read_data.delete();
    @(posedge fab_clk);
    #(DRIVE_NS);
    drive_pipeline_address(0);
    issued = 1;
    address_pending = 1'b1;
    data_pending = 1'b0;
    stall = 0;
    while (address_pending || data_pending) begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        fail("fabric reset during pipelined transfers");
      end
      if (!ahb_ready) begin
        stall++;
        if (stall > STALL_LIMIT) begin
          fail($sformatf("pipelined transfer %0d stalled for %0d cycles", issued - 1, stall));
        end
        continue;
      end
      stall = 0;
      if (data_pending) begin
        pipeline_responses.push_back(ahb_resp);
        pipeline_read_data.push_back(ahb_rdata);
        transfers++;
      end
      data_pending = address_pending;
      #(DRIVE_NS);
      if (address_pending) begin
        ahb_wdata = pipeline_write[issued-1] ? pipeline_data[issued-1] : 32'h0;
      end
      if (issued < pipeline_address.size()) begin
        drive_pipeline_address(issued);
        issued++;
      end else begin
        address_pending = 1'b0;
        ahb_sel = 1'b0;
        ahb_trans = IDLE;
      end
    end
  endtask

  // IDLE or BUSY with the slave selected: a zero-wait OKAY
  task automatic serve_idle();
    @(posedge fab_clk);
    #(DRIVE_NS);
    ahb_sel = 1'b1;
    ahb_trans = request_trans;
    ahb_addr = 12'h000;
    ahb_write = 1'b1;
    do @(posedge fab_clk); while (!ahb_ready);
    #(DRIVE_NS);
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    @(posedge fab_clk);
    if (!(ahb_readyout && !ahb_resp)) begin
      fail($sformatf("HTRANS %b did not get a zero-wait OKAY", request_trans));
    end
  endtask

  // requests from the tests

  task automatic access(input logic write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] write_data, input bit present_now, input expect_t expected,
                        input logic [31:0] mask, input logic [31:0] value, input string what,
                        output logic [31:0] read_data, output logic response);
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = write_data;
    request_now = present_now;
    request_expect = expected;
    request_mask = mask;
    request_value = value;
    request_what = what;
    request = REQUEST_SINGLE;
    wait (request == REQUEST_NONE);
    read_data = result_data;
    response = result_response;
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, input bit present_now,
                          output logic [31:0] read_data, output logic response);
    access(write, address, size, write_data, present_now, EXPECT_ANY, 32'h0, 32'h0, "", read_data, response);
  endtask

  // A transfer whose address phase is taken at the given fab_clk edge after fab_rst_n rises, counting from 1.
  // The caller releases the reset and calls this before the first edge.
  task automatic transfer_at_reset_edge(input int edge_number, input logic write, input logic [11:0] address,
                                        input logic [31:0] write_data, output logic [31:0] read_data,
                                        output logic response);
    if (edge_number < 1 || !fab_rst_n || edges_since_reset != 0) begin
      fail($sformatf("transfer for edge %0d after the fabric reset asked for after the first edge", edge_number));
    end
    if (edge_number > 1) begin
      repeat (edge_number - 1) @(posedge fab_clk);
      #(DRIVE_NS);
    end
    transfer(write, address, WORD, write_data, 1'b1, read_data, response);
    if (aborted || address_stalls != 0) begin
      fail($sformatf("address phase at 0x%03h was not taken at edge %0d after the fabric reset", address,
                     edge_number));
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input real limit_ns, input string what);
    request_address = address;
    request_mask = mask;
    request_value = value;
    request_limit_ns = limit_ns;
    request_what = what;
    request = REQUEST_POLL;
    wait (request == REQUEST_NONE);
  endtask

  task automatic write_stream(input logic [11:0] address, input logic [31:0] data [$], output logic responses [$]);
    responses.delete();
    if (data.size() == 0) return;
    request_address = address;
    stream_data = data;
    request = REQUEST_STREAM;
    wait (request == REQUEST_NONE);
    responses = stream_responses;
  endtask

  task automatic pipeline(input logic write [$], input logic [11:0] address [$], input logic [31:0] data [$],
                          output logic responses [$], output logic [31:0] read_data [$]);
    responses.delete();
    read_data.delete();
    if (address.size() == 0 || write.size() != address.size() || data.size() != address.size()) begin
      fail("pipelined transfers given with lists of different lengths");
    end
    pipeline_write = write;
    pipeline_address = address;
    pipeline_data = data;
    request = REQUEST_PIPELINE;
    wait (request == REQUEST_NONE);
    responses = pipeline_responses;
    read_data = pipeline_read_data;
  endtask

  task automatic idle_transfer(input logic [1:0] trans);
    request_trans = trans;
    request = REQUEST_IDLE;
    wait (request == REQUEST_NONE);
  endtask

endmodule
