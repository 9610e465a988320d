// =============================================================================
// search_ctrl.sv
// Search sequencing, macro read addressing and interlocks
// =============================================================================

module search_ctrl
  import leros_ime_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        cfg_enable,
  input  logic [7:0]                  cfg_width_m1,
  input  logic [7:0]                  cfg_height_m1,
  input  logic [7:0]                  cfg_lambda,
  input  logic                        hold_core,

  input  logic [MB_COUNT_W-1:0]       mb_written,
  input  logic [STRIP_W-1:0]          strips_written,
  input  logic [MB_COUNT_W-1:0]       fv_count,

  output logic [MB_COUNT_W-1:0]       search_mb,
  output logic [STRIP_W-1:0]          search_strip,
  output logic                        check_valid,
  output logic                        check_frame_start,

  output logic [7:0]                  window_b_en,
  output logic [8*8-1:0]              window_b_addr,
  output logic                        queue_b_en,
  output logic [7:0]                  queue_b_addr,
  output logic                        nv_b_en,
  output logic [7:0]                  nv_b_addr,
  input  logic [ENTRY_W-1:0]          nv_b_dout,

  output logic [7:0]                  window_rotate,
  output logic [1:0]                  window_shift,
  output logic                        block_first,
  output logic                        block_lower,
  output logic                        combine,
  output logic                        combine_whole,

  output logic signed [LANE_DX_W-1:0] cost_dx,
  output logic signed [DY_W-1:0]      cost_dy,

  output logic                        select_valid,
  output logic [LANES-1:0]            select_lane,
  output logic                        select_first,
  output logic signed [LANE_DX_W-1:0] select_dx,
  output logic signed [DY_W-1:0]      select_dy,

  output logic [7:0]                  mb_x,
  output logic [7:0]                  mb_y,
  output logic [7:0]                  frame,
  output logic [7:0]                  lambda,
  output logic                        row_end,
  output logic                        left_avail,
  output logic                        above_avail,
  output logic                        above_left_avail,
  output logic                        above_right_avail,
  output logic [ENTRY_W-1:0]          above_left,
  output logic [ENTRY_W-1:0]          above,
  output logic [ENTRY_W-1:0]          above_right,

  output logic                        load_valid,
  input  logic                        load_ready,
  input  logic                        result_slot_free,

  output logic                        pipeline_busy,
  output logic                        search_busy,
  output logic                        search_idle
);

  localparam int DY_MAX = ROWS / 2 - 1;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ISSUE = 2'd1,
    DRAIN = 2'd2,
    LOAD  = 2'd3
  } search_state_t;

  search_state_t state_q;
  logic          start;
  logic          issuing;
  logic          issue_end;
  logic          load_fire;
  logic          taken_last_q;
  logic          insert_last_q;

  // ---------------------------------------------------------------------------
  // Macroblock position
  // ---------------------------------------------------------------------------

  // Position, queue number and left strip of the running search, or of the
  // next one while none runs. They advance when the tracker is loaded.
  logic [MB_COUNT_W-1:0] number_q;
  logic [STRIP_W-1:0]    strip_q;
  logic [7:0]            column_q;
  logic [7:0]            row_q;
  logic                  frame_first_q;
  logic [7:0]            frame_q;
  logic [7:0]            width_m1_q;
  logic [7:0]            height_m1_q;
  logic [7:0]            lambda_q;

  logic at_row_end;
  logic at_last_row;
  logic config_take;
  logic config_clk;
  logic position_clk;

  assign at_row_end  = column_q == width_m1_q;
  assign at_last_row = row_q == height_m1_q;
  assign config_take = start & frame_first_q;

  // Configuration copy
  // Every gate also opens while the reset is asserted, so that its registers
  // see clock edges in reset. A simulation that starts with the reset already
  // low gives the asynchronous reset no edge, and would otherwise leave them
  // at their start values.
  clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (config_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_m1_q  <= '0;
      height_m1_q <= '0;
      lambda_q    <= '0;
    end else begin
      width_m1_q  <= cfg_width_m1;
      height_m1_q <= cfg_height_m1;
      lambda_q    <= cfg_lambda;
    end
  end

  // Position counters
  clock_gate u_position_clock_gate (
    .clk         (clk),
    .enable      (load_fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      number_q      <= '0;
      strip_q       <= '0;
      column_q      <= '0;
      row_q         <= '0;
      frame_first_q <= 1'b1;
      frame_q       <= '0;
    end else begin
      number_q      <= number_q + 1'b1;
      frame_first_q <= at_row_end & at_last_row;
      if (at_row_end) begin
        column_q <= '0;
        strip_q  <= strip_q + STRIP_W'(3);
        if (at_last_row) begin
          row_q   <= '0;
          frame_q <= frame_q + 1'b1;
        end else begin
          row_q <= row_q + 1'b1;
        end
      end else begin
        column_q <= column_q + 1'b1;
        strip_q  <= strip_q + 1'b1;
      end
    end
  end

  assign search_mb    = number_q;
  assign search_strip = strip_q;
  assign mb_x         = column_q;
  assign mb_y         = row_q;
  assign frame        = frame_q;
  assign lambda       = lambda_q;

  // Neighbour availability follows the position a cycle later. It is first
  // used in the cycle after a start, and a start comes at least a cycle
  // after the position moves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end           <= 1'b0;
      left_avail        <= 1'b0;
      above_avail       <= 1'b0;
      above_left_avail  <= 1'b0;
      above_right_avail <= 1'b0;
    end else begin
      row_end           <= at_row_end;
      left_avail        <= column_q != '0;
      above_avail       <= row_q != '0;
      above_left_avail  <= (row_q != '0) & (column_q != '0);
      above_right_avail <= (row_q != '0) & ~at_row_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Start interlocks
  // ---------------------------------------------------------------------------

  // A search needs its macroblock and strips s to s+2 in the memories, the
  // configuration at a frame start, and, below the first row, the final
  // vectors of the above-right macroblock (the above one in the last column).
  logic [MB_COUNT_W-1:0] queued;
  logic [STRIP_W-1:0]    banked;
  logic [MB_COUNT_W-1:0] vectors_behind;
  logic [7:0]            behind_limit;
  logic                  queue_ready;
  logic                  band_ready;
  logic                  above_ready;
  logic                  config_ready;
  logic                  memories_ready_q;

  assign queued         = mb_written - number_q;
  assign banked         = strips_written - strip_q;
  assign vectors_behind = number_q - fv_count;
  assign behind_limit   = at_row_end ? width_m1_q : width_m1_q - 1'b1;

  assign queue_ready  = queued != '0;
  assign band_ready   = banked >= 3;
  assign above_ready  = (row_q == '0) | (vectors_behind <= MB_COUNT_W'(behind_limit));
  assign config_ready = ~frame_first_q | cfg_enable;

  // The memory and neighbor-row interlocks are registered and taken only from
  // a second idle cycle, when they describe the new position. Each can only
  // turn from waiting to ready while the position stands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memories_ready_q <= 1'b0;
    end else begin
      memories_ready_q <= (state_q == IDLE) & queue_ready & band_ready & above_ready;
    end
  end

  assign start = (state_q == IDLE) & memories_ready_q & config_ready & ~hold_core;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  assign load_valid = (state_q == LOAD) & result_slot_free;
  assign load_fire  = load_valid & load_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE:    if (start)         state_q <= ISSUE;
        ISSUE:   if (issue_end)     state_q <= DRAIN;
        DRAIN:   if (insert_last_q) state_q <= LOAD;
        default: if (load_fire)     state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= start;
    end
  end

  assign check_frame_start = frame_first_q;
  assign pipeline_busy     = (state_q == ISSUE) | (state_q == DRAIN);
  assign search_busy       = state_q != IDLE;
  assign search_idle       = (state_q == IDLE) & ~start;

  // ---------------------------------------------------------------------------
  // Issue counters
  // ---------------------------------------------------------------------------

  // Candidate rows outer, groups inner, one current row per cycle
  logic [3:0]                  issue_row_q;
  logic [GROUP_W-1:0]          group_q;
  logic signed [LANE_DX_W-1:0] group_dx_q;
  logic signed [DY_W-1:0]      dy_q;
  logic [4:0]                  top_row_q;
  logic                        group_end;
  logic                        row_last_group;

  assign issuing        = state_q == ISSUE;
  assign group_end      = issue_row_q == 4'd15;
  assign row_last_group = group_q == GROUP_W'(GROUPS - 1);
  assign issue_end      = issuing & group_end & row_last_group & (dy_q == DY_W'(DY_MAX));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_row_q <= '0;
    end else if (start) begin
      issue_row_q <= '0;
    end else if (issuing) begin
      issue_row_q <= issue_row_q + 4'd1;
    end
  end

  // Group and candidate row counters
  logic group_clk;
  logic candidate_row_clk;

  clock_gate u_group_clock_gate (
    .clk         (clk),
    .enable      (start | (issuing & group_end) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_q    <= '0;
      group_dx_q <= LANE_DX_W'(DX_MIN);
    end else if (start || row_last_group) begin
      group_q    <= '0;
      group_dx_q <= LANE_DX_W'(DX_MIN);
    end else begin
      group_q    <= group_q + 1'b1;
      group_dx_q <= group_dx_q + LANE_DX_W'(LANES);
    end
  end

  clock_gate u_candidate_row_clock_gate (
    .clk         (clk),
    .enable      (start | (issuing & group_end & row_last_group) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_row_clk)
  );

  always_ff @(posedge candidate_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      dy_q      <= DY_W'(DY_MIN);
      top_row_q <= 5'(8 + DY_MIN);
    end else if (start) begin
      dy_q      <= DY_W'(DY_MIN);
      top_row_q <= 5'(8 + DY_MIN);
    end else begin
      dy_q      <= dy_q + 1'b1;
      top_row_q <= top_row_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Window and queue read addresses
  // ---------------------------------------------------------------------------

  // The group's first pixel sits at band x = 16 * (s + 1) + dx. Window word i
  // is group x / 4 + i, held by macro (x / 4 + i) mod 8, so the macros below
  // the rotation read the next address.
  logic [7:0]       first_x;
  logic [4:0]       band_row;
  logic [2:0]       rotate;
  logic [1:0]       shift;
  logic [LANE_W:0]  last_lane;
  logic [5:0]       last_byte;
  logic [2:0]       last_word;

  assign first_x  = {strip_q[3:0], 4'd0} + 8'd16 + 8'(group_dx_q);
  assign band_row = top_row_q + 5'(issue_row_q);
  assign rotate   = first_x[4:2];
  assign shift    = first_x[1:0];

  // Only macros whose bytes an unmasked lane uses are read, so a search
  // never reads the strip after its right one.
  always_comb begin
    if (group_dx_q + LANE_DX_W'(LANES - 1) > LANE_DX_W'(DX_MAX)) begin
      last_lane = (LANE_W + 1)'(LANE_DX_W'(DX_MAX) - group_dx_q);
    end else begin
      last_lane = (LANE_W + 1)'(LANES - 1);
    end
    last_byte = 6'(shift) + 6'(last_lane) + 6'd15;
    last_word = last_byte[4:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_b_en <= '0;
      queue_b_en  <= 1'b0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        window_b_en[m] <= issuing & (3'(3'(m) - rotate) <= last_word);
      end
      queue_b_en <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      window_b_addr[m*8 +: 8] <= {band_row, first_x[7:5] + 3'(3'(m) < rotate)};
    end
    queue_b_addr <= {number_q[3:0], issue_row_q};
  end

  // ---------------------------------------------------------------------------
  // Row tokens
  // ---------------------------------------------------------------------------

  // A token follows each issued row down the pipeline: window alignment two
  // cycles after the read, accumulation five cycles after, partition sums
  // after the last row's accumulation.
  logic       token_valid_q   [6];
  logic [3:0] token_row_q     [6];
  logic [2:0] token_rotate_q  [2];
  logic [7:0] rotate_select_q;
  logic [1:0] token_shift_q   [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        token_valid_q[k] <= 1'b0;
      end
    end else begin
      token_valid_q[0] <= issuing;
      for (int k = 1; k < 6; k++) begin
        token_valid_q[k] <= token_valid_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    token_row_q[0]    <= issue_row_q;
    token_rotate_q[0] <= rotate;
    token_shift_q[0]  <= shift;
    for (int k = 1; k < 6; k++) begin
      token_row_q[k] <= token_row_q[k-1];
    end
    token_rotate_q[1] <= token_rotate_q[0];
    rotate_select_q   <= 8'(1) << token_rotate_q[1];
    for (int k = 1; k < 3; k++) begin
      token_shift_q[k] <= token_shift_q[k-1];
    end
  end

  // The rotation leaves here decoded, one bit per macro offset, because each
  // bit drives about 200 select gates of the window rotator and a decode
  // behind the register sat on the window path.
  assign window_rotate = rotate_select_q;
  assign window_shift  = token_shift_q[2];

  always_ff @(posedge clk) begin
    block_first <= token_row_q[4][2:0] == 3'd0;
    block_lower <= token_row_q[4][3];
  end

  // The 16x16 sum is formed a cycle after the others, from the two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine       <= 1'b0;
      combine_whole <= 1'b0;
    end else begin
      combine       <= token_valid_q[5] & (token_row_q[5] == 4'd15);
      combine_whole <= combine;
    end
  end

  // ---------------------------------------------------------------------------
  // Group drain
  // ---------------------------------------------------------------------------

  // After the last row of a group the lanes are costed and handed to the
  // tracker one per cycle. Cost requests start three cycles before all
  // partition sums are held, to cover the cost pipeline.
  logic signed [LANE_DX_W-1:0] ending_dx_q;
  logic signed [DY_W-1:0]      ending_dy_q;
  logic                        ending_first_q;
  logic                        ending_last_q;

  logic ending_clk;

  clock_gate u_ending_clock_gate (
    .clk         (clk),
    .enable      (issuing & group_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ending_clk)
  );

  always_ff @(posedge ending_clk) begin
    ending_dx_q    <= group_dx_q;
    ending_dy_q    <= dy_q;
    ending_first_q <= (group_q == '0) & (dy_q == DY_W'(DY_MIN));
    ending_last_q  <= row_last_group & (dy_q == DY_W'(DY_MAX));
  end

  logic                        drain_begin;
  logic                        drain_active_q;
  logic [LANE_W-1:0]           drain_lane_q;
  logic signed [LANE_DX_W-1:0] drain_dx_q;
  logic                        drain_lane_end;

  assign drain_begin    = token_valid_q[4] & (token_row_q[4] == 4'd15);
  assign drain_lane_end = drain_lane_q == LANE_W'(LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
    end else if (drain_begin) begin
      drain_active_q <= 1'b1;
    end else if (drain_lane_end) begin
      drain_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_begin) begin
      drain_lane_q <= '0;
      drain_dx_q   <= ending_dx_q;
    end else begin
      drain_lane_q <= drain_lane_q + 1'b1;
      drain_dx_q   <= drain_dx_q + 1'b1;
    end
  end

  assign cost_dx = drain_dx_q;
  assign cost_dy = ending_dy_q;

  // ---------------------------------------------------------------------------
  // Tracker select
  // ---------------------------------------------------------------------------

  logic                        select_active_q [COST_LATENCY];
  logic [LANES-1:0]            select_lane_q   [COST_LATENCY];
  logic signed [LANE_DX_W-1:0] select_dx_q     [COST_LATENCY];
  logic signed [DY_W-1:0]      select_dy_q     [COST_LATENCY];
  logic                        select_first_q  [COST_LATENCY];
  logic                        select_last_q   [COST_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COST_LATENCY; k++) begin
        select_active_q[k] <= 1'b0;
        select_last_q[k]   <= 1'b0;
      end
      taken_last_q  <= 1'b0;
      insert_last_q <= 1'b0;
    end else begin
      select_active_q[0] <= drain_active_q;
      select_last_q[0]   <= drain_active_q & drain_lane_end & ending_last_q;
      for (int k = 1; k < COST_LATENCY; k++) begin
        select_active_q[k] <= select_active_q[k-1];
        select_last_q[k]   <= select_last_q[k-1];
      end
      taken_last_q  <= select_last_q[COST_LATENCY-1];
      insert_last_q <= taken_last_q;
    end
  end

  always_ff @(posedge clk) begin
    select_lane_q[0]  <= LANES'(1) << drain_lane_q;
    select_dx_q[0]    <= drain_dx_q;
    select_dy_q[0]    <= ending_dy_q;
    select_first_q[0] <= ending_first_q & (drain_lane_q == '0);
    for (int k = 1; k < COST_LATENCY; k++) begin
      select_lane_q[k]  <= select_lane_q[k-1];
      select_dx_q[k]    <= select_dx_q[k-1];
      select_dy_q[k]    <= select_dy_q[k-1];
      select_first_q[k] <= select_first_q[k-1];
    end
  end

  // Lanes past dx = +15 in the last group are masked here
  assign select_valid = select_active_q[COST_LATENCY-1] & (select_dx_q[COST_LATENCY-1] <= LANE_DX_W'(DX_MAX));
  assign select_lane  = select_lane_q[COST_LATENCY-1];
  assign select_first = select_first_q[COST_LATENCY-1];
  assign select_dx    = select_dx_q[COST_LATENCY-1];
  assign select_dy    = select_dy_q[COST_LATENCY-1];

  // ---------------------------------------------------------------------------
  // Neighbor-vector reads
  // ---------------------------------------------------------------------------

  // Above-left, above and above-right entries are read in the first three
  // cycles of a search. An unavailable entry is not read and reads as zero.
  logic [1:0]         nv_step_q;
  logic [2:0]         nv_slot_q [3];
  logic               nv_fetch_q [3];
  logic [ENTRY_W-1:0] nv_capture_q;
  logic [ENTRY_W-1:0] neighbour [3];
  logic [2:0]         nv_slot;
  logic               nv_fetch;
  logic [7:0]         nv_column;

  always_comb begin
    nv_slot   = '0;
    nv_fetch  = 1'b0;
    nv_column = column_q;
    if (issuing) begin
      case (nv_step_q)
        2'd0: begin
          nv_slot   = 3'b001;
          nv_fetch  = above_left_avail;
          nv_column = column_q - 1'b1;
        end
        2'd1: begin
          nv_slot   = 3'b010;
          nv_fetch  = above_avail;
        end
        2'd2: begin
          nv_slot   = 3'b100;
          nv_fetch  = above_right_avail;
          nv_column = column_q + 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nv_step_q <= '0;
      nv_b_en   <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        nv_slot_q[k] <= '0;
      end
    end else begin
      if (start) begin
        nv_step_q <= '0;
      end else if (issuing && nv_step_q != 2'd3) begin
        nv_step_q <= nv_step_q + 2'd1;
      end
      nv_b_en      <= nv_fetch;
      nv_slot_q[0] <= nv_slot;
      nv_slot_q[1] <= nv_slot_q[0];
      nv_slot_q[2] <= nv_slot_q[1];
    end
  end

  always_ff @(posedge clk) begin
    nv_b_addr     <= nv_column;
    nv_fetch_q[0] <= nv_fetch;
    nv_fetch_q[1] <= nv_fetch_q[0];
    nv_fetch_q[2] <= nv_fetch_q[1];
    nv_capture_q  <= nv_b_dout;
  end

  // Neighbour entries, one gate each
  for (genvar k = 0; k < 3; k++) begin : g_neighbour
    logic               neighbour_clk;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_neighbour_clock_gate (
      .clk         (clk),
      .enable      (nv_slot_q[2][k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (neighbour_clk)
    );

    always_ff @(posedge neighbour_clk) begin
      entry_q <= nv_fetch_q[2] ? nv_capture_q : '0;
    end

    assign neighbour[k] = entry_q;
  end

  assign above_left  = neighbour[0];
  assign above       = neighbour[1];
  assign above_right = neighbour[2];

endmodule
