// =============================================================================
// mbist_ctrl.sv
// March C- sequencer for all SRAM macros
// =============================================================================

module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       mbist_request,
  input  logic       engine_idle,

  // Status
  output logic       run,
  output logic       hold_core,
  output logic       hold_next,
  output logic       done,
  output logic       refused,
  output logic       collar_clock_enable,

  // Broadcast to the collars
  output logic       op_valid,
  output logic       op_port,
  output logic       op_write,
  output logic [7:0] op_addr,
  output logic       op_data,
  output logic       op_compare
);

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic request_last_q;
  logic request_rise;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last_q <= 1'b0;
    end else begin
      request_last_q <= request_sync;
    end
  end

  assign request_rise = request_sync & ~request_last_q;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    SETTLE = 2'd1,
    TEST   = 2'd2,
    DRAIN  = 2'd3
  } mbist_state_t;

  // SETTLE leaves room for the BIST_EN change at the macros, DRAIN for the
  // last compares in the collars
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [2:0] DRAIN_CYCLES  = 3'd7;

  mbist_state_t state_q;
  logic [2:0]   wait_q;
  logic         run_q;
  logic         hold_q;
  logic         done_q;
  logic         refused_q;
  logic         accept;
  logic         sequence_end;

  assign accept = request_rise & (state_q == IDLE) & engine_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      wait_q    <= '0;
      run_q     <= 1'b0;
      hold_q    <= 1'b0;
      done_q    <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (accept) begin
        state_q   <= SETTLE;
        wait_q    <= SETTLE_CYCLES;
        run_q     <= 1'b1;
        hold_q    <= 1'b1;
        done_q    <= 1'b0;
        refused_q <= 1'b0;
      end else if (request_rise) begin
        refused_q <= 1'b1;
      end

      case (state_q)
        SETTLE: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= TEST;
          end
        end
        TEST: begin
          if (sequence_end) begin
            state_q <= DRAIN;
            wait_q  <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= IDLE;
            run_q   <= 1'b0;
            done_q  <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  assign run       = run_q;
  assign hold_core = hold_q;
  assign hold_next = hold_q | accept;
  assign done      = done_q;
  assign refused   = refused_q;

  // Collar clock enable
  // Set with run_q and cleared one cycle after it, so that each collar's own
  // run register and BIST_EN see both ends of the run. DRAIN has already
  // emptied the collars' read pipelines by then.
  logic collar_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_enable_q <= 1'b0;
    end else begin
      collar_enable_q <= accept | run_q;
    end
  end

  assign collar_clock_enable = collar_enable_q;

  // ---------------------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------------------

  // Elements, 10 operations per address:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic       port_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] count_q;
  logic       single_op;
  logic       element_done;
  logic       descending;

  assign single_op    = (element_q == 3'd0) || (element_q == 3'd5);
  assign element_done = single_op || second_q;
  assign descending   = (element_q == 3'd3) || (element_q == 3'd4);
  assign sequence_end = element_done && (count_q == 8'hFF) && (element_q == 3'd5) && port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= 1'b0;
    end else begin
      second_q <= (state_q == TEST) & ~element_done;
    end
  end

  // Sequence counters
  // They are zero in IDLE and SETTLE, because DRAIN clears them and only
  // DRAIN or reset leads to IDLE. Their gate therefore opens only for a step
  // in TEST and for the clear in DRAIN.
  logic sequence_clock_enable;
  logic sequence_clk;

  assign sequence_clock_enable = ((state_q == TEST) & element_done) | (state_q == DRAIN);

  // Every gate also opens while the reset is asserted, so that its registers
  // see clock edges in reset. A simulation that starts with the reset already
  // low gives the asynchronous reset no edge, and would otherwise leave them
  // at their start values.
  clock_gate u_sequence_clock_gate (
    .clk         (clk),
    .enable      (sequence_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_q    <= 1'b0;
      element_q <= '0;
      count_q   <= '0;
    end else if (state_q != TEST) begin
      port_q    <= 1'b0;
      element_q <= '0;
      count_q   <= '0;
    end else begin
      count_q <= count_q + 8'd1;
      if (count_q == 8'hFF) begin
        if (element_q == 3'd5) begin
          element_q <= '0;
          port_q    <= 1'b1;
        end else begin
          element_q <= element_q + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation
  // ---------------------------------------------------------------------------

  logic       step_write;
  logic       step_data;
  logic       op_valid_q;
  logic       op_port_q;
  logic       op_write_q;
  logic [7:0] op_addr_q;
  logic       op_data_q;
  logic       op_compare_q;

  always_comb begin
    case (element_q)
      3'd0:         step_write = 1'b1;
      3'd5:         step_write = 1'b0;
      default:      step_write = second_q;
    endcase
    case (element_q)
      3'd1, 3'd3:   step_data = second_q;
      3'd2, 3'd4:   step_data = ~second_q;
      default:      step_data = 1'b0;
    endcase
  end

  // Registered, because the broadcast crosses the block to 14 collars
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q   <= 1'b0;
      op_port_q    <= 1'b0;
      op_write_q   <= 1'b0;
      op_addr_q    <= '0;
      op_data_q    <= 1'b0;
      op_compare_q <= 1'b0;
    end else begin
      op_valid_q   <= (state_q == TEST);
      op_port_q    <= port_q;
      op_write_q   <= step_write;
      op_addr_q    <= descending ? ~count_q : count_q;
      op_data_q    <= step_data;
      op_compare_q <= (state_q == TEST) && !step_write;
    end
  end

  assign op_valid   = op_valid_q;
  assign op_port    = op_port_q;
  assign op_write   = op_write_q;
  assign op_addr    = op_addr_q;
  assign op_data    = op_data_q;
  assign op_compare = op_compare_q;

endmodule
