// Bank slice: one table SRAM with its address, read-data and BIST registers
//
// The slice is placed under its macro. Its address register takes the rotated lookup address in rank 3,
// the macro reads in rank 4 and the read-data register beside the output pins takes the word in rank 5.
// Loader writes bypass the address register and reach the macro one cycle after the lane input. The BIST
// port is driven from this slice's own input registers, and a BIST read lands in the same read-data
// register and is compared with the expected background one cycle later.
module csc_lane_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        address_enable,
  input  logic [8:0]  lookup_address,
  input  logic        lookup,
  input  logic        capture_enable,
  input  logic        node_write,
  input  logic [1:0]  node_bank,
  input  logic [8:0]  node_word,
  input  logic [29:0] node_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [29:0] read_data,
  output logic        bist_fail
);

  // lookup address, rank 3
  logic       address_clock;
  logic [8:0] address_q;

  csc_clock_gate u_gate_address (
    .clock(clock),
    .enable(address_enable),
    .test_enable(scan_mode),
    .gated_clock(address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_q <= lookup_address;
  end

  // loader write
  logic       write;
  logic       sram_enable;
  logic [8:0] sram_address;

  assign write = node_write && node_bank == BANK;

  // Scan mode holds the macro idle, because shifting toggles the BIST enable register and the datasheet
  // forbids an access next to a change of A_BIST_EN.
  assign sram_enable = (lookup | write) && !scan_mode;
  assign sram_address = write ? node_word : address_q;

  // BIST input registers
  logic       bist_enable_q;
  logic       bist_access_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic       bist_check_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_expect_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_enable_q <= 1'b0;
      bist_access_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_check_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_access_q <= bist_access;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_check_q <= bist_check;
    end
  end

  always_ff @(posedge clock) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_expect_q <= bist_expect;
  end

  // macro
  logic [31:0] sram_data;

  csc_sram_512x32 u_sram (
    .clock(clock),
    .reset_n(reset_n),
    .enable(sram_enable),
    .write(write),
    .read(lookup),
    .address(sram_address),
    .write_data({2'b00, node_data}),
    .read_data(sram_data),
    .bist_enable(bist_enable_q),
    .bist_access(bist_access_q && !scan_mode),
    .bist_write(bist_write_q),
    .bist_read(bist_read_q),
    .bist_address(bist_addr_q),
    .bist_write_data({32{bist_data_q}})
  );

  // read data, rank 5
  logic        bist_capture;
  logic        compare_pending;
  logic        expect_pending;
  logic        capture_clock;
  logic [31:0] data_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_capture <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
      bist_capture <= bist_access_q & bist_read_q;
      compare_pending <= bist_access_q & bist_read_q & bist_check_q;
    end
  end

  always_ff @(posedge clock) begin
    expect_pending <= bist_expect_q;
  end

  csc_clock_gate u_gate_capture (
    .clock(clock),
    .enable(capture_enable | bist_capture),
    .test_enable(scan_mode),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    data_q <= sram_data;
  end

  assign read_data = data_q[29:0];

  // BIST comparator
  logic compare;
  logic compare_expect;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      compare <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare <= compare_pending;
      bist_fail <= compare && data_q != {32{compare_expect}};
    end
  end

  always_ff @(posedge clock) begin
    compare_expect <= expect_pending;
  end

  // The top stops the pipeline before it lets the loader write, so a lookup never meets a write. Scan mode is
  // left out, since shifted data drives both at random while the macro is held idle.
  lookup_write_exclusive: assert property (@(posedge clock) disable iff (scan_mode) !(lookup && write));

endmodule
