// =============================================================================
// tap.sv
// IEEE 1149.1 test access port
// =============================================================================

module tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // MBIST, clk domain
  output logic         mbist_request,
  input  logic         mbist_done,
  input  logic         mbist_refused,
  input  logic [13:0]  mbist_fail,
  input  logic [111:0] mbist_first
);

  // ---------------------------------------------------------------------------
  // Instructions and data registers
  // ---------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h11E1_E001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts at once and is released against tck, so the first edge
  // after its release already follows tms
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
      ir_q       <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= IR_CAPTURE;
        SHIFT_IR:         ir_shift_q <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q       <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST status, clk domain
  // ---------------------------------------------------------------------------

  logic         done_sync;
  logic         refused_sync;
  logic [127:0] status_word;

  sync_2ff #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_refused, mbist_done}),
    .q     ({refused_sync, done_sync})
  );

  // The synchronized done qualifies the fail bits and first addresses, which
  // are stable while done is set. A new run clears done some ten TCK periods
  // before MBIST_STATUS can be selected again.
  assign status_word = done_sync ? {mbist_first, mbist_fail, refused_sync, 1'b1}
                                 : {126'b0, refused_sync, 1'b0};

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  logic [127:0] dr_q;
  logic [127:0] dr_shifted;
  logic         one_bit_dr;

  // BYPASS and MBIST_CTRL are one bit long, IDCODE 32 and MBIST_STATUS 128
  assign one_bit_dr = (ir_q != IR_IDCODE) && (ir_q != IR_MBIST_STATUS);

  always_comb begin
    dr_shifted = {tdi, dr_q[127:1]};
    if (ir_q == IR_IDCODE) begin
      dr_shifted[31] = tdi;
    end
    if (one_bit_dr) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= '0;
    end else begin
      case (state_q)
        CAPTURE_DR: begin
          case (ir_q)
            IR_IDCODE:       dr_q <= {96'b0, IDCODE_VALUE};
            IR_MBIST_STATUS: dr_q <= status_word;
            default:         dr_q <= '0;
          endcase
        end
        SHIFT_DR: dr_q <= dr_shifted;
        default:  ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST request
  // ---------------------------------------------------------------------------

  // High for one TCK period after each Update-DR of a 1, which spans several
  // clk periods at 20 MHz. The controller starts on the rising edge, so
  // neither a TAP reset that clears this flop nor a core reset that clears
  // the controller can replay an old request.
  logic request_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= (state_q == UPDATE_DR) && (ir_q == IR_MBIST_CTRL) && dr_q[0];
    end
  end

  assign mbist_request = request_q;

  // ---------------------------------------------------------------------------
  // TDO
  // ---------------------------------------------------------------------------

  logic tdo_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else begin
      case (state_q)
        SHIFT_IR: tdo_q <= ir_shift_q[0];
        SHIFT_DR: tdo_q <= dr_q[0];
        default:  tdo_q <= 1'b0;
      endcase
    end
  end

  assign tdo = tdo_q;

endmodule
