// =============================================================================
// mbist_collar.sv
// Per-macro MBIST driver and comparator
// =============================================================================

module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        clock_enable,

  // Broadcast from the controller
  input  logic        op_valid,
  input  logic        op_port,
  input  logic        op_write,
  input  logic [7:0]  op_addr,
  input  logic        op_data,
  input  logic        op_compare,

  // Wrapper test pins
  output logic        bist_en,
  output logic        bist_a_men,
  output logic        bist_a_wen,
  output logic        bist_a_ren,
  output logic [7:0]  bist_a_addr,
  output logic [31:0] bist_a_din,
  output logic        bist_b_men,
  output logic        bist_b_wen,
  output logic        bist_b_ren,
  output logic [7:0]  bist_b_addr,
  output logic [31:0] bist_b_din,
  input  logic [31:0] a_dout,
  input  logic [31:0] b_dout,

  // Result
  output logic        fail,
  output logic [7:0]  first_addr
);

  // ---------------------------------------------------------------------------
  // Run clock
  // ---------------------------------------------------------------------------

  // The controller opens this gate from the edge after run rises to the edge
  // after it falls. Outside that window every register on collar_clk holds
  // its idle value, which is also its reset value.
  logic collar_clk;

  // Every gate also opens while the reset is asserted, so that its registers
  // see clock edges in reset. A simulation that starts with the reset already
  // low gives the asynchronous reset no edge, and would otherwise leave them
  // at their start values.
  clock_gate u_collar_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // ---------------------------------------------------------------------------
  // Operation at the macro pins
  // ---------------------------------------------------------------------------

  logic       run_q;
  logic       a_men_q;
  logic       b_men_q;
  logic       write_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       expect_q;
  logic       compare_q;

  // write_q resets to 1, the value that the idle controller broadcasts
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q     <= 1'b0;
      a_men_q   <= 1'b0;
      b_men_q   <= 1'b0;
      write_q   <= 1'b1;
      addr_q    <= '0;
      data_q    <= 1'b0;
      expect_q  <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      run_q     <= run;
      a_men_q   <= op_valid & ~op_port;
      b_men_q   <= op_valid & op_port;
      write_q   <= op_write;
      addr_q    <= op_addr;
      data_q    <= op_data;
      expect_q  <= op_data;
      compare_q <= op_valid & op_compare & ~op_write;
    end
  end

  assign bist_en     = run_q;
  assign bist_a_men  = a_men_q;
  assign bist_a_wen  = write_q;
  assign bist_a_ren  = ~write_q;
  assign bist_a_addr = addr_q;
  assign bist_a_din  = {32{data_q}};
  assign bist_b_men  = b_men_q;
  assign bist_b_wen  = write_q;
  assign bist_b_ren  = ~write_q;
  assign bist_b_addr = addr_q;
  assign bist_b_din  = {32{data_q}};

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  // Stage 1 is the macro access, stage 2 holds the read data. The expected
  // bit comes from its own copy of data_q, because data_q drives 64 data pins
  // of the macro and its buffer chain was too slow for the compare stages.
  logic        check_1_q;
  logic        check_2_q;
  logic        port_1_q;
  logic        expect_1_q;
  logic        expect_2_q;
  logic [7:0]  addr_1_q;
  logic [7:0]  addr_2_q;
  logic [31:0] read_q;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1_q  <= 1'b0;
      check_2_q  <= 1'b0;
      port_1_q   <= 1'b0;
      expect_1_q <= 1'b0;
      expect_2_q <= 1'b0;
      addr_1_q   <= '0;
      addr_2_q   <= '0;
    end else begin
      check_1_q  <= compare_q;
      check_2_q  <= check_1_q;
      port_1_q   <= b_men_q;
      expect_1_q <= expect_q;
      expect_2_q <= expect_1_q;
      addr_1_q   <= addr_q;
      addr_2_q   <= addr_1_q;
    end
  end

  // Only a port select stands between the macro outputs and this register,
  // and the select is static for a whole port phase. Clocking it only on a
  // check keeps it still while the core reads the macro. check_1_q is low
  // whenever collar_clk is stopped, so this gate needs no other term.
  logic read_clk;

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (check_1_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= port_1_q ? b_dout : a_dout;
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  logic       fail_q;
  logic [7:0] first_addr_q;
  logic       mismatch;
  logic       fail_clear;
  logic       fail_set;
  logic       fail_clk;

  assign mismatch   = check_2_q && (read_q != {32{expect_2_q}});
  assign fail_clear = run && !run_q;
  assign fail_set   = mismatch && !fail_q;

  // Cleared when a run starts, kept after it ends for the TAP to read
  clock_gate u_fail_clock_gate (
    .clk         (clk),
    .enable      (fail_clear | fail_set | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q       <= 1'b0;
      first_addr_q <= '0;
    end else if (fail_clear) begin
      fail_q       <= 1'b0;
      first_addr_q <= '0;
    end else begin
      fail_q       <= 1'b1;
      first_addr_q <= addr_2_q;
    end
  end

  assign fail       = fail_q;
  assign first_addr = first_addr_q;

endmodule
