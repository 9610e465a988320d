// =============================================================================
// mv_cost.sv
// Search-time predictor and candidate vector cost
// =============================================================================

module mv_cost
  import leros_ime_pkg::*;
(
  input  logic                        clk,

  input  logic [7:0]                  lambda,
  input  logic                        above_left_avail,
  input  logic                        above_avail,
  input  logic                        above_right_avail,
  input  logic [ENTRY_W-1:0]          above_left,
  input  logic [ENTRY_W-1:0]          above,
  input  logic [ENTRY_W-1:0]          above_right,

  input  logic signed [LANE_DX_W-1:0] request_dx,
  input  logic signed [DY_W-1:0]      request_dy,

  output logic [COST_W-1:0]           cost
);

  typedef struct packed {
    logic                       avail;
    logic                       ref0;
    logic signed [VECTOR_W-1:0] x;
    logic signed [VECTOR_W-1:0] y;
  } neighbour_t;

  typedef struct packed {
    logic                       ref0;
    logic signed [VECTOR_W-1:0] x;
    logic signed [VECTOR_W-1:0] y;
  } vote_t;

  function automatic vote_t vote(input neighbour_t n);
    return '{ref0: n.ref0, x: n.x, y: n.y};
  endfunction

  function automatic neighbour_t neighbour(input logic avail,
                                           input logic intra,
                                           input logic [2*VECTOR_W-1:0] vector);
    neighbour_t n;
    n.avail = avail;
    n.ref0  = avail & ~intra;
    n.x     = n.ref0 ? vector[VECTOR_W-1:0] : '0;
    n.y     = n.ref0 ? vector[2*VECTOR_W-1:VECTOR_W] : '0;
    return n;
  endfunction

  // Three compares side by side, then one select
  function automatic logic signed [VECTOR_W-1:0] median(input logic signed [VECTOR_W-1:0] a,
                                                        input logic signed [VECTOR_W-1:0] b,
                                                        input logic signed [VECTOR_W-1:0] c);
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    a_below_b = a < b;
    a_below_c = a < c;
    b_below_c = b < c;
    if (a_below_b != a_below_c) begin
      return a;
    end
    if (a_below_b == b_below_c) begin
      return b;
    end
    return c;
  endfunction

  // ---------------------------------------------------------------------------
  // Search-time predictor
  // ---------------------------------------------------------------------------

  // The 16x16 rule, with the above-left bottom-right vector (else the above
  // bottom-left one) standing in for the undecided left neighbour.
  neighbour_t neighbour_a;
  neighbour_t neighbour_b;
  neighbour_t neighbour_c;
  neighbour_t neighbour_d;
  vote_t      pick_a_q;
  vote_t      pick_b_q;
  vote_t      pick_c_q;

  logic signed [VECTOR_W-1:0] predictor_x_q;
  logic signed [VECTOR_W-1:0] predictor_y_q;

  // Neighbours after the substitution rules
  always_comb begin
    neighbour_b = neighbour(above_avail, above[40], above[19:0]);
    neighbour_d = neighbour(above_left_avail, above_left[40], above_left[39:20]);
    neighbour_c = above_right_avail ? neighbour(1'b1, above_right[40], above_right[19:0]) : neighbour_d;
    if (above_left_avail) begin
      neighbour_a = neighbour_d;
    end else if (above_avail) begin
      neighbour_a = neighbour_b;
    end else begin
      neighbour_a = neighbour(1'b0, 1'b0, '0);
    end
  end

  always_ff @(posedge clk) begin
    pick_a_q <= vote(neighbour_a);
    if (!neighbour_b.avail && !neighbour_c.avail && neighbour_a.avail) begin
      pick_b_q <= vote(neighbour_a);
      pick_c_q <= vote(neighbour_a);
    end else begin
      pick_b_q <= vote(neighbour_b);
      pick_c_q <= vote(neighbour_c);
    end
  end

  // A single neighbour with reference 0 gives the predictor, else the median
  always_ff @(posedge clk) begin
    case ({pick_a_q.ref0, pick_b_q.ref0, pick_c_q.ref0})
      3'b100: begin
        predictor_x_q <= pick_a_q.x;
        predictor_y_q <= pick_a_q.y;
      end
      3'b010: begin
        predictor_x_q <= pick_b_q.x;
        predictor_y_q <= pick_b_q.y;
      end
      3'b001: begin
        predictor_x_q <= pick_c_q.x;
        predictor_y_q <= pick_c_q.y;
      end
      default: begin
        predictor_x_q <= median(pick_a_q.x, pick_b_q.x, pick_c_q.x);
        predictor_y_q <= median(pick_a_q.y, pick_b_q.y, pick_c_q.y);
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Vector difference
  // ---------------------------------------------------------------------------

  logic signed [10:0] difference_x_q;
  logic signed [10:0] difference_y_q;

  always_ff @(posedge clk) begin
    difference_x_q <= 11'(request_dx) * 11'sd4 - 11'(predictor_x_q);
    difference_y_q <= 11'(request_dy) * 11'sd4 - 11'(predictor_y_q);
  end

  // ---------------------------------------------------------------------------
  // Code length and cost
  // ---------------------------------------------------------------------------

  logic [4:0] length_x;
  logic [4:0] length_y;
  logic [5:0] length_q;

  se_length u_length_x (
    .value  (difference_x_q),
    .length (length_x)
  );

  se_length u_length_y (
    .value  (difference_y_q),
    .length (length_y)
  );

  always_ff @(posedge clk) begin
    length_q <= 6'(length_x) + 6'(length_y);
    cost     <= COST_W'(lambda) * COST_W'(length_q);
  end

endmodule
