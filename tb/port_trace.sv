// =============================================================================
// port_trace.sv
// Port transfers of the engine, written to a file
// =============================================================================

module port_trace (
  input  logic         clk,
  input  logic [15:0]  scan_out,

  input  logic [63:0]  cur_tdata,
  input  logic         cur_tvalid,
  input  logic         cur_tready,
  input  logic         cur_tlast,
  input  logic         cur_tuser,

  input  logic [63:0]  ref_tdata,
  input  logic         ref_tvalid,
  input  logic         ref_tready,
  input  logic         ref_tlast,
  input  logic         ref_tuser,

  input  logic [63:0]  fv_data,
  input  logic         fv_valid,
  input  logic         fv_ready,

  input  logic [127:0] res_data,
  input  logic         res_valid,
  input  logic         res_ready,

  input  logic         axil_aclk,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_awvalid,
  input  logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  input  logic         axil_wready,
  input  logic [1:0]   axil_bresp,
  input  logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [7:0]   axil_araddr,
  input  logic         axil_arvalid,
  input  logic         axil_arready,
  input  logic [31:0]  axil_rdata,
  input  logic [1:0]   axil_rresp,
  input  logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         tck,
  input  logic         tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  int          file;
  longint      cycle;
  longint      lite_edges;
  longint      lite_last_rise;
  longint      lite_spacing;
  longint      tck_edges;
  logic        tdo_last;
  logic [15:0] scan_out_last;
  logic [3:0]  core_ready_last;
  logic [4:0]  lite_ready_last;

  // ---------------------------------------------------------------------------
  // Output file
  // ---------------------------------------------------------------------------

  initial begin
    string path;

    file            = 0;
    cycle           = 0;
    lite_edges      = 0;
    lite_last_rise  = 0;
    lite_spacing    = -1;
    tck_edges       = 0;
    tdo_last        = 1'bz;
    scan_out_last   = 'z;
    core_ready_last = 'z;
    lite_ready_last = 'z;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("BENCH FAIL port trace: cannot open %s", path);
      end
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Every input changes after the rising edge, so the falling edge sees what
  // the next rising edge takes
  always @(negedge clk) begin
    if (file != 0) begin
      if (cur_tvalid && cur_tready) begin
        $fdisplay(file, "%0d cur data=%h last=%b user=%b", cycle, cur_tdata, cur_tlast, cur_tuser);
      end
      if (ref_tvalid && ref_tready) begin
        $fdisplay(file, "%0d ref data=%h last=%b user=%b", cycle, ref_tdata, ref_tlast, ref_tuser);
      end
      if (fv_valid && fv_ready) begin
        $fdisplay(file, "%0d fv data=%h", cycle, fv_data);
      end
      if (res_valid && res_ready) begin
        $fdisplay(file, "%0d res data=%h", cycle, res_data);
      end

      if ({cur_tready, ref_tready, fv_ready, res_valid} !== core_ready_last) begin
        $fdisplay(file, "%0d level cur_tready=%b ref_tready=%b fv_ready=%b res_valid=%b",
                  cycle, cur_tready, ref_tready, fv_ready, res_valid);
        core_ready_last = {cur_tready, ref_tready, fv_ready, res_valid};
      end
      if (scan_out !== scan_out_last) begin
        $fdisplay(file, "%0d level scan_out=%h", cycle, scan_out);
        scan_out_last = scan_out;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite clock
  // ---------------------------------------------------------------------------

  // The divided clock is written only where the spacing of its rising edges
  // changes, which covers its phase and every stop
  always @(posedge axil_aclk) begin
    lite_edges = lite_edges + 1;
    if (file != 0 && cycle - lite_last_rise != lite_spacing) begin
      lite_spacing = cycle - lite_last_rise;
      $fdisplay(file, "%0d axil_aclk lite=%0d spacing=%0d", cycle, lite_edges, lite_spacing);
    end
    lite_last_rise = cycle;
  end

  always @(negedge axil_aclk) begin
    if (file != 0) begin
      if (axil_awvalid && axil_awready) begin
        $fdisplay(file, "%0d aw lite=%0d addr=%h", cycle, lite_edges, axil_awaddr);
      end
      if (axil_wvalid && axil_wready) begin
        $fdisplay(file, "%0d w lite=%0d data=%h strb=%h", cycle, lite_edges, axil_wdata, axil_wstrb);
      end
      if (axil_bvalid && axil_bready) begin
        $fdisplay(file, "%0d b lite=%0d resp=%b", cycle, lite_edges, axil_bresp);
      end
      if (axil_arvalid && axil_arready) begin
        $fdisplay(file, "%0d ar lite=%0d addr=%h", cycle, lite_edges, axil_araddr);
      end
      if (axil_rvalid && axil_rready) begin
        $fdisplay(file, "%0d r lite=%0d data=%h resp=%b", cycle, lite_edges, axil_rdata, axil_rresp);
      end

      if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== lite_ready_last) begin
        $fdisplay(file, "%0d level lite=%0d awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                  cycle, lite_edges, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
        lite_ready_last = {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  // TCK is asynchronous, so its samples carry their own edge count
  always @(posedge tck) begin
    tck_edges = tck_edges + 1;
    if (file != 0 && tdo !== tdo_last) begin
      $fdisplay(file, "%0d tdo tck=%0d value=%b", cycle, tck_edges, tdo);
      tdo_last = tdo;
    end
  end

endmodule

bind leros_ime port_trace u_port_trace (.*);
