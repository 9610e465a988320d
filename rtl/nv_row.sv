// =============================================================================
// nv_row.sv
// Final-vector port, result queue and neighbor-vector write
// =============================================================================

module nv_row
  import leros_ime_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [63:0]           fv_data,
  input  logic                  fv_valid,
  output logic                  fv_ready,

  input  logic                  hold_core,
  input  logic                  fv_wanted,
  output logic                  fv_take,

  input  logic                  load_fire,
  input  logic [7:0]            load_column,
  input  logic                  load_row_end,
  input  logic                  result_fire,
  output logic                  result_slot_free,

  output logic [MB_COUNT_W-1:0] fv_count,
  output logic [31:0]           mb_count,

  output logic                  nv_a_en,
  output logic [7:0]            nv_a_addr,
  output logic [63:0]           nv_a_din
);

  localparam int AWAITING = 4;

  typedef struct packed {
    logic [7:0] column;
    logic       row_end;
  } position_t;

  logic fv_fire;
  logic result_taken_q;

  // A result transfer is booked a cycle late, because res_ready arrives late
  // in the cycle and the queues sit behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_taken_q <= 1'b0;
    end else begin
      result_taken_q <= result_fire;
    end
  end

  // ---------------------------------------------------------------------------
  // Loaded macroblocks
  // ---------------------------------------------------------------------------

  // Position of each macroblock between its load into the correction and
  // its result transfer
  position_t  pending_head_q;
  position_t  pending_second_q;
  logic [1:0] pending_count_q;
  logic [1:0] pending_count_next;
  position_t  pending_head;

  assign pending_head       = pending_head_q;
  assign pending_count_next = pending_count_q + 2'(load_fire) - 2'(result_taken_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count_q <= '0;
    end else begin
      pending_count_q <= pending_count_next;
    end
  end

  // Each entry has its own gate. The head takes the second entry when a
  // result leaves, unless the load writes the head in the same cycle.
  logic      pending_slot;
  logic      head_clk;
  logic      second_clk;
  position_t loaded;

  assign pending_slot = 1'(pending_count_q - 2'(result_taken_q));
  assign loaded       = '{column: load_column, row_end: load_row_end};

  // Every gate also opens while the reset is asserted, so that its registers
  // see clock edges in reset. A simulation that starts with the reset already
  // low gives the asynchronous reset no edge, and would otherwise leave them
  // at their start values.
  clock_gate u_pending_head_clock_gate (
    .clk         (clk),
    .enable      (result_taken_q | (load_fire & ~pending_slot) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_pending_second_clock_gate (
    .clk         (clk),
    .enable      (load_fire & pending_slot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    pending_head_q <= (load_fire & ~pending_slot) ? loaded : pending_second_q;
  end

  always_ff @(posedge second_clk) begin
    pending_second_q <= loaded;
  end

  // ---------------------------------------------------------------------------
  // Results awaiting their final vectors
  // ---------------------------------------------------------------------------

  position_t  awaiting_q [AWAITING];
  logic [2:0] awaiting_count_q;
  logic [2:0] awaiting_count_next;
  position_t  awaiting_next [AWAITING];

  assign awaiting_count_next = awaiting_count_q + 3'(result_taken_q) - 3'(fv_fire);

  always_comb begin
    for (int i = 0; i < AWAITING; i++) begin
      awaiting_next[i] = awaiting_q[i];
    end
    if (fv_fire) begin
      for (int i = 0; i < AWAITING - 1; i++) begin
        awaiting_next[i] = awaiting_q[i + 1];
      end
    end
    if (result_taken_q) begin
      awaiting_next[2'(awaiting_count_q - 3'(fv_fire))] = pending_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < AWAITING; i++) begin
      awaiting_q[i] <= awaiting_next[i];
    end
  end

  // A fifth waiting result must never arise, so the next load waits until
  // every macroblock in flight has a place in the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting_count_q <= '0;
      result_slot_free <= 1'b0;
    end else begin
      awaiting_count_q <= awaiting_count_next;
      result_slot_free <= (3'(pending_count_next) + awaiting_count_next) < 3'd4;
    end
  end

  // ---------------------------------------------------------------------------
  // Final-vector ready
  // ---------------------------------------------------------------------------

  // Only register outputs reach fv_ready, because its output budget leaves
  // no room for the queue logic.
  logic row_end_ready_q;
  logic correct_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end_ready_q <= 1'b0;
      correct_ready_q <= 1'b0;
    end else begin
      row_end_ready_q <= (awaiting_count_next != '0) & awaiting_next[0].row_end;
      correct_ready_q <= (awaiting_count_next != '0) & ~awaiting_next[0].row_end;
    end
  end

  assign fv_ready = ~hold_core & (row_end_ready_q | (correct_ready_q & fv_wanted));
  assign fv_take  = fv_valid & ~hold_core & correct_ready_q & fv_wanted;
  assign fv_fire  = fv_valid & fv_ready;

  // ---------------------------------------------------------------------------
  // Neighbor-vector write
  // ---------------------------------------------------------------------------

  // Entry: bottom-left vector, bottom-right vector, intra flag
  logic [ENTRY_W-1:0] entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nv_a_en <= 1'b0;
    end else begin
      nv_a_en <= fv_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fv_fire) begin
      nv_a_addr <= awaiting_q[0].column;
      entry_q   <= {fv_data[60], fv_data[39:20], fv_data[59:40]};
    end
  end

  assign nv_a_din = {(64 - ENTRY_W)'(0), entry_q};

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // The fv count follows the entry write a cycle late, off the fv_valid path.
  // The result count carries into its upper half from a registered flag, to
  // keep the increment short.
  logic        fv_count_clk;
  logic        count_low_clk;
  logic        count_high_clk;
  logic [15:0] count_low_q;
  logic [15:0] count_high_q;
  logic [15:0] count_low_next;
  logic        count_low_full_q;

  assign count_low_next = count_low_q + 16'd1;
  assign mb_count       = {count_high_q, count_low_q};

  clock_gate u_fv_count_clock_gate (
    .clk         (clk),
    .enable      (nv_a_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fv_count_clk)
  );

  always_ff @(posedge fv_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      fv_count <= '0;
    end else begin
      fv_count <= fv_count + 1'b1;
    end
  end

  clock_gate u_count_low_clock_gate (
    .clk         (clk),
    .enable      (result_taken_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_low_clk)
  );

  always_ff @(posedge count_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low_q      <= '0;
      count_low_full_q <= 1'b0;
    end else begin
      count_low_q      <= count_low_next;
      count_low_full_q <= &count_low_next;
    end
  end

  clock_gate u_count_high_clock_gate (
    .clk         (clk),
    .enable      (result_taken_q & count_low_full_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_high_clk)
  );

  always_ff @(posedge count_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_high_q <= '0;
    end else begin
      count_high_q <= count_high_q + 16'd1;
    end
  end

endmodule
