// =============================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv
// Simulation model of the two-port 256x32 SRAM macro
// =============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM,
  B_CLK,
  B_MEN,
  B_WEN,
  B_REN,
  B_ADDR,
  B_DIN,
  B_DLY,
  B_DOUT,
  B_BM,
  B_BIST_CLK,
  B_BIST_EN,
  B_BIST_MEN,
  B_BIST_WEN,
  B_BIST_REN,
  B_BIST_ADDR,
  B_BIST_DIN,
  B_BIST_BM
);

  input  logic        A_CLK;
  input  logic        A_MEN;
  input  logic        A_WEN;
  input  logic        A_REN;
  input  logic [7:0]  A_ADDR;
  input  logic [31:0] A_DIN;
  input  logic        A_DLY;
  output logic [31:0] A_DOUT;
  input  logic [31:0] A_BM;
  input  logic        A_BIST_CLK;
  input  logic        A_BIST_EN;
  input  logic        A_BIST_MEN;
  input  logic        A_BIST_WEN;
  input  logic        A_BIST_REN;
  input  logic [7:0]  A_BIST_ADDR;
  input  logic [31:0] A_BIST_DIN;
  input  logic [31:0] A_BIST_BM;
  input  logic        B_CLK;
  input  logic        B_MEN;
  input  logic        B_WEN;
  input  logic        B_REN;
  input  logic [7:0]  B_ADDR;
  input  logic [31:0] B_DIN;
  input  logic        B_DLY;
  output logic [31:0] B_DOUT;
  input  logic [31:0] B_BM;
  input  logic        B_BIST_CLK;
  input  logic        B_BIST_EN;
  input  logic        B_BIST_MEN;
  input  logic        B_BIST_WEN;
  input  logic        B_BIST_REN;
  input  logic [7:0]  B_BIST_ADDR;
  input  logic [31:0] B_BIST_DIN;
  input  logic [31:0] B_BIST_BM;

  // Each port works through its access in order, with blocking updates
  /* verilator lint_off BLKSEQ */

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [31:0] memory [0:255];
  int          macro_number;

  initial begin
    macro_number = sram_fault_pkg::macro_index($sformatf("%m"));
  end

  // Stuck-at cell, seen by every read of this macro
  function automatic logic [31:0] with_fault(logic [7:0] address, logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (sram_fault_pkg::fault_macro >= 0 &&
        sram_fault_pkg::fault_macro == macro_number &&
        sram_fault_pkg::fault_address == int'(address)) begin
      result[sram_fault_pkg::fault_bit] = sram_fault_pkg::fault_value;
    end
    return result;
  endfunction

  // Datasheet rule broken
  function automatic void violation(string message);
    sram_fault_pkg::violations++;
    $error("%s", message);
  endfunction

  // ---------------------------------------------------------------------------
  // Port state
  // ---------------------------------------------------------------------------

  logic [31:0] a_dout_q;
  logic        a_select;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;
  time         a_time;
  bit          a_started;
  logic        a_last_bist;
  logic        a_last_enable;

  initial begin
    a_time        = 0;
    a_started     = 1'b0;
    a_last_bist   = 1'b0;
    a_last_enable = 1'b0;
  end

  logic [31:0] b_dout_q;
  logic        b_select;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;
  time         b_time;
  bit          b_started;
  logic        b_last_bist;
  logic        b_last_enable;

  initial begin
    b_time        = 0;
    b_started     = 1'b0;
    b_last_bist   = 1'b0;
    b_last_enable = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Port A
  // ---------------------------------------------------------------------------

  // BIST_EN selects the clock as well as the pins. Where both clocks are one
  // net, both processes wake and only the selected one serves the edge.
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b1) begin
      serve_a();
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1) begin
      serve_a();
    end
  end

  task automatic serve_a();
    if (!a_started || $time != a_time) begin
      a_select  = A_BIST_EN;
      a_enable  = a_select ? A_BIST_MEN  : A_MEN;
      a_write   = a_select ? A_BIST_WEN  : A_WEN;
      a_read    = a_select ? A_BIST_REN  : A_REN;
      a_address = a_select ? A_BIST_ADDR : A_ADDR;
      a_data    = a_select ? A_BIST_DIN  : A_DIN;
      a_mask    = a_select ? A_BIST_BM   : A_BM;

      // No history before the first edge, whose start state may be random
      if (a_started && a_select !== a_last_bist &&
          (a_enable === 1'b1 || a_last_enable === 1'b1)) begin
        violation($sformatf("%m: port A accessed in a cycle next to a BIST_EN change"));
      end
      if (a_enable === 1'b1 && A_DLY !== 1'b1) begin
        violation($sformatf("%m: A_DLY must be tied to 1"));
      end
      if (a_enable === 1'b1 && b_started && b_time == $time && b_enable === 1'b1 &&
          b_address == a_address && (a_write === 1'b1 || b_write === 1'b1)) begin
        violation($sformatf("%m: both ports access address 0x%02h in one cycle", a_address));
      end

      if ($isunknown(a_select) || $isunknown(a_enable)) begin
        a_dout_q <= 'x;
      end else if (a_enable) begin
        if (a_write) begin
          memory[a_address] = (memory[a_address] & ~a_mask) | (a_data & a_mask);
        end
        if (a_read) begin
          a_dout_q <= with_fault(a_address, memory[a_address]);
        end
      end

      a_last_bist   = a_select;
      a_last_enable = a_enable;
      a_time        = $time;
      a_started     = 1'b1;
    end
  endtask

  assign A_DOUT = a_dout_q;

  // ---------------------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------------------

  always @(posedge B_CLK) begin
    if (B_BIST_EN !== 1'b1) begin
      serve_b();
    end
  end

  always @(posedge B_BIST_CLK) begin
    if (B_BIST_EN === 1'b1) begin
      serve_b();
    end
  end

  task automatic serve_b();
    if (!b_started || $time != b_time) begin
      b_select  = B_BIST_EN;
      b_enable  = b_select ? B_BIST_MEN  : B_MEN;
      b_write   = b_select ? B_BIST_WEN  : B_WEN;
      b_read    = b_select ? B_BIST_REN  : B_REN;
      b_address = b_select ? B_BIST_ADDR : B_ADDR;
      b_data    = b_select ? B_BIST_DIN  : B_DIN;
      b_mask    = b_select ? B_BIST_BM   : B_BM;

      // No history before the first edge, whose start state may be random
      if (b_started && b_select !== b_last_bist &&
          (b_enable === 1'b1 || b_last_enable === 1'b1)) begin
        violation($sformatf("%m: port B accessed in a cycle next to a BIST_EN change"));
      end
      if (b_enable === 1'b1 && B_DLY !== 1'b1) begin
        violation($sformatf("%m: B_DLY must be tied to 1"));
      end
      if (b_enable === 1'b1 && a_started && a_time == $time && a_enable === 1'b1 &&
          a_address == b_address && (a_write === 1'b1 || b_write === 1'b1)) begin
        violation($sformatf("%m: both ports access address 0x%02h in one cycle", b_address));
      end

      if ($isunknown(b_select) || $isunknown(b_enable)) begin
        b_dout_q <= 'x;
      end else if (b_enable) begin
        if (b_write) begin
          memory[b_address] = (memory[b_address] & ~b_mask) | (b_data & b_mask);
        end
        if (b_read) begin
          b_dout_q <= with_fault(b_address, memory[b_address]);
        end
      end

      b_last_bist   = b_select;
      b_last_enable = b_enable;
      b_time        = $time;
      b_started     = 1'b1;
    end
  endtask

  assign B_DOUT = b_dout_q;

endmodule
