// =============================================================================
// axil_master.sv
// AXI4-Lite master on the forwarded register clock
// =============================================================================

module axil_master
  import leros_ime_tb_pkg::*;
(
  input  logic        clk,
  input  logic        armed,
  input  logic        axil_aclk,
  input  logic        axil_aresetn,
  output logic [7:0]  axil_awaddr,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  output logic [7:0]  axil_araddr,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  output int          errors,
  output logic [31:0] accesses
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HOLD    = 0.5ns;
  localparam int      TIMEOUT = 64;

  bit  busy;

  initial begin
    busy         = 1'b0;
    errors       = 0;
    accesses     = '0;
    axil_awaddr  = '0;
    axil_awvalid = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b1;
    axil_araddr  = '0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("BENCH FAIL axil: %s at %0t", message, $time);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Nothing is accepted or returned in reset
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (armed && !axil_aresetn) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
        fail($sformatf("handshake output high in reset (aw %b w %b ar %b b %b r %b)",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel steps
  // ---------------------------------------------------------------------------

  task automatic lock();
    while (busy) begin
      @(posedge clk);
    end
    busy = 1'b1;
  endtask

  task automatic unlock();
    busy     = 1'b0;
    accesses = accesses + 1;
  endtask

  task automatic drive_edge();
    @(posedge axil_aclk);
    #(HOLD);
  endtask

  // Waits for the outstanding handshakes of the channels still valid
  task automatic wait_address_data(output longint aw_cycle, output longint w_cycle, output longint ar_cycle);
    longint count;
    bit     aw_done;
    bit     w_done;
    bit     ar_done;

    count    = 0;
    aw_cycle = -1;
    w_cycle  = -1;
    ar_cycle = -1;
    while (axil_awvalid || axil_wvalid || axil_arvalid) begin
      @(negedge axil_aclk);
      aw_done = axil_awvalid && axil_awready;
      w_done  = axil_wvalid && axil_wready;
      ar_done = axil_arvalid && axil_arready;
      if (axil_bvalid && (axil_awvalid || axil_wvalid)) begin
        fail("write response ahead of its address or data");
      end
      if (aw_done) aw_cycle = count;
      if (w_done)  w_cycle  = count;
      if (ar_done) ar_cycle = count;
      count = count + 1;
      if (count > TIMEOUT) begin
        fail("no handshake on a request channel");
        drive_edge();
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        axil_arvalid = 1'b0;
        return;
      end
      drive_edge();
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done)  axil_wvalid  = 1'b0;
      if (ar_done) axil_arvalid = 1'b0;
    end
  endtask

  task automatic wait_write_response();
    int count;
    count = 0;
    forever begin
      @(negedge axil_aclk);
      if (axil_bvalid && axil_bready) begin
        if (axil_bresp != 2'b00) begin
          fail($sformatf("write response %b", axil_bresp));
        end
        break;
      end
      count = count + 1;
      if (count > TIMEOUT) begin
        fail("no write response");
        break;
      end
    end
  endtask

  task automatic wait_read_response(output logic [31:0] data);
    int count;
    count = 0;
    data  = '0;
    forever begin
      @(negedge axil_aclk);
      if (axil_rvalid && axil_rready) begin
        if (axil_rresp != 2'b00) begin
          fail($sformatf("read response %b", axil_rresp));
        end
        data = axil_rdata;
        break;
      end
      count = count + 1;
      if (count > TIMEOUT) begin
        fail("no read response");
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Accesses
  // ---------------------------------------------------------------------------

  task automatic write(input logic [7:0] address, input logic [31:0] data,
                       input logic [3:0] strobe = 4'hf, input write_order_t order = TOGETHER);
    longint aw_cycle;
    longint w_cycle;
    longint ar_cycle;

    lock();
    drive_edge();
    axil_awaddr = address;
    axil_wdata  = data;
    axil_wstrb  = strobe;
    if (order == DATA_FIRST) begin
      axil_wvalid = 1'b1;
      wait_address_data(aw_cycle, w_cycle, ar_cycle);
      repeat (2) drive_edge();
      axil_awvalid = 1'b1;
    end else if (order == ADDRESS_FIRST) begin
      axil_awvalid = 1'b1;
      wait_address_data(aw_cycle, w_cycle, ar_cycle);
      repeat (2) drive_edge();
      axil_wvalid = 1'b1;
    end else begin
      axil_awvalid = 1'b1;
      axil_wvalid  = 1'b1;
    end
    wait_address_data(aw_cycle, w_cycle, ar_cycle);
    wait_write_response();
    unlock();
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    longint aw_cycle;
    longint w_cycle;
    longint ar_cycle;

    lock();
    drive_edge();
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    wait_address_data(aw_cycle, w_cycle, ar_cycle);
    wait_read_response(data);
    unlock();
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== want) begin
      fail($sformatf("%s (0x%02h) read 0x%08h, expected 0x%08h", what, address, data, want));
    end
  endtask

  // A read and a write of one register offered in the same cycle. The read
  // sees the old value if it is accepted no later than the write.
  task automatic read_during_write(input logic [7:0] address, input logic [31:0] data,
                                   input logic [31:0] old_value, input logic [31:0] new_value);
    longint      aw_cycle;
    longint      w_cycle;
    longint      ar_cycle;
    logic [31:0] read_data;
    logic [31:0] want;

    lock();
    drive_edge();
    axil_awaddr  = address;
    axil_wdata   = data;
    axil_wstrb   = 4'hf;
    axil_araddr  = address;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_arvalid = 1'b1;
    wait_address_data(aw_cycle, w_cycle, ar_cycle);
    fork
      wait_write_response();
      wait_read_response(read_data);
    join
    want = (ar_cycle <= (aw_cycle > w_cycle ? aw_cycle : w_cycle)) ? old_value : new_value;
    if (read_data !== want) begin
      fail($sformatf("read beside a write of 0x%02h returned 0x%08h, expected 0x%08h (ar %0d aw %0d w %0d)",
                     address, read_data, want, ar_cycle, aw_cycle, w_cycle));
    end
    unlock();
  endtask

  // ---------------------------------------------------------------------------
  // Requests held across a reset
  // ---------------------------------------------------------------------------

  // Offers a write and a read while the register file is in reset, and keeps
  // them up so that they are presented in the first cycle after the release
  task automatic offer_in_reset(input logic [7:0] write_address, input logic [31:0] data,
                                input logic [7:0] read_address);
    lock();
    #(HOLD);
    axil_awaddr  = write_address;
    axil_wdata   = data;
    axil_wstrb   = 4'hf;
    axil_araddr  = read_address;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_arvalid = 1'b1;
  endtask

  task automatic finish_offer(output logic [31:0] read_data);
    longint aw_cycle;
    longint w_cycle;
    longint ar_cycle;

    wait_address_data(aw_cycle, w_cycle, ar_cycle);
    fork
      wait_write_response();
      wait_read_response(read_data);
    join
    unlock();
  endtask

endmodule
