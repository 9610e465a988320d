// =============================================================================
// stream_source.sv
// AXI4-Stream source for macroblock and strip beats
// =============================================================================

module stream_source #(
  parameter int BEATS    = 32,
  parameter int CAPACITY = 32768
) (
  input  logic        clk,
  input  logic        restart,
  input  logic        quiet,
  input  logic [31:0] unit_limit,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser,
  output logic [31:0] units_sent,
  output int          errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HOLD = 0.5ns;

  // ---------------------------------------------------------------------------
  // Case contents and settings
  // ---------------------------------------------------------------------------

  logic [63:0] beats       [0:CAPACITY-1];
  bit          frame_start [0:CAPACITY/BEATS-1];
  string       label;
  int          case_units;
  int          repeats;
  int          burst_max;
  int          gap_max;
  longint      bad_last_beat;
  longint      bad_user_beat;

  longint      beat;
  int          burst_left;
  int          gap_left;
  bit          taken;

  initial begin
    label         = "stream";
    case_units    = 0;
    repeats       = 1;
    burst_max     = 0;
    gap_max       = 0;
    bad_last_beat = -1;
    bad_user_beat = -1;
    beat          = 0;
    burst_left    = 0;
    gap_left      = 0;
    taken         = 1'b0;
    errors        = 0;
    units_sent    = '0;
    tvalid        = 1'b0;
    tdata         = '0;
    tlast         = 1'b0;
    tuser         = 1'b0;
    for (int i = 0; i < CAPACITY / BEATS; i++) begin
      frame_start[i] = 1'b0;
    end
  end

  task automatic load(input string name, input string path, input int units);
    label      = name;
    case_units = units;
    if (units * BEATS > CAPACITY) begin
      $display("BENCH FAIL %s: %0d units exceed the source capacity", label, units);
      errors = errors + 1;
      case_units = CAPACITY / BEATS;
    end
    $readmemh(path, beats);
    for (int i = 0; i < CAPACITY / BEATS; i++) begin
      frame_start[i] = 1'b0;
    end
  endtask

  task automatic mark_frame(input int unit);
    frame_start[unit] = 1'b1;
  endtask

  // A burst of 1..burst beats is followed by 1..gap idle cycles
  task automatic set_gaps(input int burst, input int gap);
    burst_max = burst;
    gap_max   = gap;
  endtask

  function automatic longint total_beats();
    return longint'(case_units) * BEATS * repeats;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat sequencing
  // ---------------------------------------------------------------------------

  function automatic void present();
    longint position;
    longint unit;

    position = beat % (longint'(case_units) * BEATS);
    unit     = beat / BEATS;

    if (!tvalid && beat < total_beats() && unit < longint'(unit_limit) && gap_left == 0) begin
      tvalid = 1'b1;
    end

    tdata = beats[position];
    tlast = ((beat % BEATS) == BEATS - 1) ^ (beat == bad_last_beat);
    tuser = ((beat % BEATS) == 0 && frame_start[position / BEATS]) ^ (beat == bad_user_beat);
  endfunction

  function automatic void draw_gap();
    if (gap_max == 0) begin
      return;
    end
    if (burst_left > 0) begin
      burst_left = burst_left - 1;
    end
    if (burst_left == 0) begin
      gap_left   = $urandom_range(gap_max, 1);
      burst_left = $urandom_range(burst_max, 1);
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      taken = tvalid && tready;
      if (quiet && tready) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("BENCH FAIL %s: tready high at %0t while the core must refuse transfers", label, $time);
        end
      end

      @(posedge clk);
      #(HOLD);
      if (restart) begin
        beat       = 0;
        gap_left   = 0;
        burst_left = 0;
        units_sent = '0;
        tvalid     = 1'b0;
      end else begin
        if (taken) begin
          beat   = beat + 1;
          tvalid = 1'b0;
          if (beat % BEATS == 0) begin
            units_sent = units_sent + 1;
          end
          draw_gap();
        end else if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end
      end
      present();
    end
  end

endmodule
