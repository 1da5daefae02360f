// Complex FP32 solver of the normal equations in the store: Tikhonov term,
// left-looking Cholesky, forward and back substitution, block floating point.
// One operation a cycle flows through a read of the store, four multipliers
// (u' v), two adders for the product and two accumulating adders whose
// pipeline, closed into a ring of 9 positions (a load slot and eight rows or
// targets, or 4 for the trace), keeps independent sequential sums apart. The
// load slot reads the factor that the eight sums of a revolution share into
// the u operand registers. The sequencer issues whole revolutions of the
// ring, so every position keeps its own sum. A group writes its sums back to
// the store, and a later revolution reads them, scales them and writes the
// results, so that no sum waits in registers.
module kse_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // control
  input  logic        solve_start,
  input  logic [31:0] tikhonov,
  input  logic [31:0] pivot_floor,
  input  logic        wr_set,
  input  logic        wr_set_free,
  output logic        solve_busy,
  output logic        solve_done,
  output logic        solve_abort,

  // normal-equation store
  output logic        st_rd_valid,
  output logic [1:0]  st_rd_bank,
  output logic [8:0]  st_rd_row,
  input  logic [63:0] st_rd_data,
  output logic        st_wr_valid,
  output logic [1:0]  st_wr_bank,
  output logic [8:0]  st_wr_row,
  output logic [63:0] st_wr_data,

  // weight sets
  output logic        w_wr_valid,
  output logic        w_wr_set,
  output logic [8:0]  w_wr_addr,
  output logic [31:0] w_wr_data,
  output logic        k_wr_valid,
  output logic        k_wr_set,
  output logic [2:0]  k_wr_target,
  output logic [5:0]  k_wr_shift
);

  localparam logic [31:0] SIGN = 32'h8000_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] ONE_48TH = 32'h3CAA_AAAB;
  localparam int LAST = 47;
  localparam int OPERAND_STAGE = 2;
  localparam int PRODUCT_STAGE = OPERAND_STAGE + 3;
  localparam int RING_STAGE = PRODUCT_STAGE + 3;
  // the sums leave the ring one cycle after the adders
  localparam int SUM_STAGE = RING_STAGE + 4;
  localparam int STAGES = SUM_STAGE + 1;
  localparam int FIFO_DEPTH = 2;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_TRACE,
    STEP_TRACE_SCALE,
    STEP_MU_SCALE,
    STEP_UPDATE,
    STEP_CHOLESKY,
    STEP_FORWARD,
    STEP_BACK,
    STEP_SET_WAIT,
    STEP_WEIGHTS,
    STEP_END
  } step_t;

  typedef enum logic [2:0] {
    REV_BUBBLE,
    REV_TRACE,
    REV_COLUMN,
    REV_COLUMN_SCALE,
    REV_ROW,
    REV_ROW_SCALE
  } revolution_t;

  typedef enum logic [1:0] {
    U_HOLD,
    U_MINUS_ONE,
    U_FACTOR
  } u_source_t;

  typedef enum logic [1:0] {
    V_STORE,
    V_SCALAR,
    V_ZERO
  } v_source_t;

  typedef enum logic [1:0] {
    A_RING,
    A_ZERO,
    A_SCALAR
  } a_source_t;

  typedef enum logic [1:0] {
    EMIT_NONE,
    EMIT_SCALAR,
    EMIT_PIVOT
  } emit_t;

  // one operation
  typedef struct packed {
    logic        read;
    logic [1:0]  bank;
    logic [8:0]  row;
    logic [1:0]  write_bank;
    logic [8:0]  write_row;
    u_source_t   u_source;
    logic        conjugate;
    v_source_t   v_source;
    logic        hold;
    logic        factor_load;
    logic        force_product;
    a_source_t   a_source;
    logic        accumulate;
    logic        ring9;
    logic        write_product;
    logic        write_sum;
    logic        scalar_product;
    logic        exponent;
    emit_t       emit;
    logic        convert;
  } op_t;

  // store places
  function automatic logic [8:0] triangle(input logic [4:0] pair);
    logic [9:0] product;
    product = 10'(pair) * 10'(pair + 5'd1);
    return product[9:1];
  endfunction

  function automatic logic [1:0] a_bank(input logic [5:0] i, input logic [5:0] j);
    return {j[0], i[0]};
  endfunction

  function automatic logic [8:0] a_row(input logic [5:0] i, input logic [5:0] j);
    return triangle(i[5:1]) + {4'd0, j[5:1]};
  endfunction

  function automatic logic [1:0] b_bank(input logic [5:0] i, input logic [2:0] t);
    return {t[0], i[0]};
  endfunction

  function automatic logic [8:0] b_row(input logic [5:0] i, input logic [2:0] t);
    return 9'd300 + {2'd0, i[5:1], 2'd0} + {7'd0, t[2:1]};
  endfunction

  function automatic logic [5:0] shift_of(input logic [7:0] largest);
    logic [8:0] distance;
    distance = 9'd141 - {1'b0, largest};
    if (largest == 8'd0) begin
      return 6'd47;
    end else if (distance[8]) begin
      return 6'd0;
    end else if (distance > 9'd47) begin
      return 6'd47;
    end
    return distance[5:0];
  endfunction

  // clock gate
  logic gclk;
  logic busy;

  kse_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (solve_start || busy),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  assign solve_busy = busy;

  // pivot floor of this solve; lambda goes straight into the factor register
  logic [31:0] floor;

  always_ff @(posedge gclk) begin
    if (solve_start && !busy) begin
      floor <= pivot_floor;
    end
  end

  // datapath signals used by the sequencer
  logic [31:0] product_re;
  logic [31:0] product_im;
  logic [31:0] sum_re;
  logic [31:0] sum_im;
  logic [31:0] scalar;
  logic [31:0] factor;
  logic [63:0] ring_delay [6];

  // operation pipeline: stage c holds the operation in its cycle c, and
  // stage 0 drives the read
  op_t op_next;
  logic op_next_valid;
  op_t stage_op [STAGES];
  logic [STAGES-1:0] stage_valid;
  logic kill;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (kill) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], op_next_valid};
    end
  end

  always_ff @(posedge gclk) begin
    stage_op[0] <= op_next;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_op[stage] <= stage_op[stage - 1];
    end
  end

  assign st_rd_valid = stage_valid[0] && stage_op[0].read;
  assign st_rd_bank = stage_op[0].bank;
  assign st_rd_row = stage_op[0].row;

  // c2: operands
  op_t operand_op;
  logic operand_valid;
  logic [63:0] u_operand;
  logic [63:0] v_operand;
  logic [63:0] sum_word;
  logic [63:0] adder_word;

  assign operand_op = stage_op[OPERAND_STAGE];
  assign operand_valid = stage_valid[OPERAND_STAGE];
  assign adder_word = {sum_im, sum_re};
  assign sum_word = ring_delay[0];

  // The u registers keep the word of a load slot for the rest of the
  // revolution, so that word takes its conjugation when it is loaded.
  always_comb begin
    case (operand_op.u_source)
      U_MINUS_ONE: u_operand = {32'd0, MINUS_ONE};
      U_FACTOR: u_operand = {32'd0, factor};
      default: u_operand = st_rd_data;
    endcase
    if (operand_op.conjugate) begin
      u_operand[63] = !u_operand[63];
    end
    case (operand_op.v_source)
      V_STORE: v_operand = st_rd_data;
      V_SCALAR: v_operand = {32'd0, scalar};
      default: v_operand = '0;
    endcase
  end

  logic [31:0] u_re_3;
  logic [31:0] u_im_3;
  logic [31:0] v_re_3;
  logic [31:0] v_im_3;

  always_ff @(posedge gclk) begin
    if (operand_op.u_source != U_HOLD || (operand_valid && operand_op.hold)) begin
      u_re_3 <= u_operand[31:0];
      u_im_3 <= u_operand[63:32];
    end
    v_re_3 <= v_operand[31:0];
    v_im_3 <= v_operand[63:32];
  end

  // c3 and c4: u' v products
  logic [31:0] product_0;
  logic [31:0] product_1;
  logic [31:0] product_2;
  logic [31:0] product_3;

  kse_fp_mul u_mul_0 (.clk(gclk), .a(u_re_3), .b(v_re_3), .product(product_0));
  kse_fp_mul u_mul_1 (.clk(gclk), .a(u_im_3), .b(v_im_3), .product(product_1));
  kse_fp_mul u_mul_2 (.clk(gclk), .a(u_re_3), .b(v_im_3), .product(product_2));
  kse_fp_mul u_mul_3 (.clk(gclk), .a(u_im_3), .b(v_re_3), .product(product_3));

  // c5 to c7: q = u' v, or one product passed on exactly
  logic force_product;
  logic [31:0] product_1_term;
  logic [31:0] product_3_term;

  assign force_product = stage_valid[PRODUCT_STAGE] && stage_op[PRODUCT_STAGE].force_product;
  assign product_1_term = force_product ? NEGATIVE_ZERO : product_1 ^ SIGN;
  assign product_3_term = force_product ? NEGATIVE_ZERO : product_3;

  kse_fp_add #(.STAGES(3)) u_add_re (.clk(gclk), .a(product_0), .b(product_1_term), .sum(product_re));
  kse_fp_add #(.STAGES(3)) u_add_im (.clk(gclk), .a(product_2), .b(product_3_term), .sum(product_im));

  // c8 to c10, and c11 in the first delay: s = s - q in the ring; a pass
  // adds -0, which keeps any sum
  op_t ring_op;
  logic ring_valid;
  logic [31:0] ring_re;
  logic [31:0] ring_im;
  logic [31:0] accumulator_re;
  logic [31:0] accumulator_im;
  logic [31:0] term_re;
  logic [31:0] term_im;

  assign ring_op = stage_op[RING_STAGE];
  assign ring_valid = stage_valid[RING_STAGE];
  assign ring_re = ring_op.ring9 ? ring_delay[5][31:0] : ring_delay[0][31:0];
  assign ring_im = ring_op.ring9 ? ring_delay[5][63:32] : ring_delay[0][63:32];

  // A start value enters as -0 - (-1 x v), which is v with the input flush
  // that every later use of it applies anyway, so sums stay exact.
  always_comb begin
    accumulator_re = ring_re;
    accumulator_im = ring_im;
    if (ring_valid && ring_op.a_source == A_ZERO) begin
      accumulator_re = NEGATIVE_ZERO;
      accumulator_im = NEGATIVE_ZERO;
    end else if (ring_valid && ring_op.a_source == A_SCALAR) begin
      accumulator_re = scalar;
      accumulator_im = NEGATIVE_ZERO;
    end
  end

  assign term_re = ring_valid && ring_op.accumulate ? product_re ^ SIGN : NEGATIVE_ZERO;
  assign term_im = ring_valid && ring_op.accumulate ? product_im ^ SIGN : NEGATIVE_ZERO;

  kse_fp_add #(.STAGES(3)) u_add_sum_re (.clk(gclk), .a(accumulator_re), .b(term_re), .sum(sum_re));
  kse_fp_add #(.STAGES(3)) u_add_sum_im (.clk(gclk), .a(accumulator_im), .b(term_im), .sum(sum_im));

  always_ff @(posedge gclk) begin
    ring_delay[0] <= adder_word;
    for (int position = 1; position < 6; position++) begin
      ring_delay[position] <= ring_delay[position - 1];
    end
  end

  // c8: products for writing, scalar and exponents
  op_t product_op;
  logic product_valid;

  assign product_op = stage_op[RING_STAGE];
  assign product_valid = stage_valid[RING_STAGE];

  // c12: sums leave the ring
  op_t sum_op;
  logic sum_valid;

  assign sum_op = stage_op[SUM_STAGE];
  assign sum_valid = stage_valid[SUM_STAGE];

  // sequencer state
  step_t step;
  logic draining;
  revolution_t rev_kind;
  logic [3:0] phase;
  logic [5:0] rev_column;
  logic [5:0] rev_row;
  logic [5:0] rev_count;
  logic rev_last;

  logic [5:0] stream_column;
  logic [5:0] stream_row;
  logic [5:0] stream_count;
  logic stream_finished;

  // substitution rows waiting for their scaling
  logic [1:0] due_valid;
  logic [5:0] due_row [2];

  // Cholesky groups waiting for their scaling, oldest first
  logic [2:0] scale_waiting;
  logic [5:0] scale_column;
  logic [5:0] scale_row;

  logic [5:0] pivot_column;
  logic r_valid;
  logic r_waiting;
  logic pivot_check;
  logic [4:0] pending_writes;
  logic weight_set;
  logic converting;
  logic k_wr_start;
  logic [7:0] largest;
  logic convert_valid;
  logic [15:0] weight_re;
  logic [15:0] weight_im;

  logic ring9_step;
  logic [3:0] last_phase;
  logic boundary;
  logic pipeline_empty;

  assign ring9_step = step == STEP_CHOLESKY || step == STEP_FORWARD || step == STEP_BACK;
  assign last_phase = ring9_step ? 4'd8 : 4'd3;
  assign boundary = phase == last_phase;

  // rows and places of the current revolution; phase 0 is the load slot
  logic [2:0] target;
  logic [5:0] slot_row;
  logic slot_row_valid;
  logic [5:0] column_j;
  logic [5:0] sub_j;

  assign target = 3'(phase - 4'd1);
  assign slot_row = rev_row + {3'd0, target};
  assign slot_row_valid = phase != 4'd0 && {1'b0, rev_row} + {4'd0, target} <= 7'(LAST);
  assign column_j = rev_count - 6'd1;
  assign sub_j = step == STEP_FORWARD ? rev_count - 6'd1 : rev_row + rev_count;

  // operation of this cycle
  always_comb begin
    op_next = '0;
    op_next.ring9 = ring9_step;
    op_next_valid = 1'b0;

    case (step)
      STEP_TRACE: begin
        if (rev_kind == REV_TRACE && phase == 4'd0) begin
          op_next_valid = 1'b1;
          op_next.u_source = U_MINUS_ONE;
          op_next.force_product = 1'b1;
          op_next.accumulate = 1'b1;
          if (rev_count == 6'd0) begin
            op_next.v_source = V_ZERO;
            op_next.a_source = A_ZERO;
          end else begin
            op_next.read = 1'b1;
            op_next.bank = a_bank(column_j, column_j);
            op_next.row = a_row(column_j, column_j);
            op_next.v_source = V_STORE;
            op_next.a_source = A_RING;
            if (rev_last) begin
              op_next.emit = EMIT_SCALAR;
            end
          end
        end
      end

      STEP_TRACE_SCALE,
      STEP_MU_SCALE: begin
        if (!draining) begin
          op_next_valid = 1'b1;
          op_next.u_source = U_FACTOR;
          op_next.v_source = V_SCALAR;
          op_next.force_product = 1'b1;
          op_next.scalar_product = 1'b1;
        end
      end

      STEP_UPDATE: begin
        if (!draining) begin
          op_next_valid = 1'b1;
          op_next.read = 1'b1;
          op_next.bank = a_bank(rev_count, rev_count);
          op_next.row = a_row(rev_count, rev_count);
          op_next.write_bank = a_bank(rev_count, rev_count);
          op_next.write_row = a_row(rev_count, rev_count);
          op_next.u_source = U_MINUS_ONE;
          op_next.v_source = V_STORE;
          op_next.force_product = 1'b1;
          op_next.a_source = A_SCALAR;
          op_next.accumulate = 1'b1;
          op_next.write_sum = 1'b1;
        end
      end

      STEP_CHOLESKY: begin
        case (rev_kind)
          REV_COLUMN: begin
            if (phase == 4'd0) begin
              if (rev_count != 6'd0) begin
                op_next_valid = 1'b1;
                op_next.read = 1'b1;
                op_next.hold = 1'b1;
                op_next.conjugate = 1'b1;
                op_next.bank = a_bank(rev_column, column_j);
                op_next.row = a_row(rev_column, column_j);
              end
            end else if (slot_row_valid) begin
              op_next_valid = 1'b1;
              op_next.read = 1'b1;
              op_next.v_source = V_STORE;
              op_next.accumulate = 1'b1;
              if (rev_count == 6'd0) begin
                op_next.bank = a_bank(slot_row, rev_column);
                op_next.row = a_row(slot_row, rev_column);
                op_next.u_source = U_MINUS_ONE;
                op_next.force_product = 1'b1;
                op_next.a_source = A_ZERO;
              end else begin
                op_next.bank = a_bank(slot_row, column_j);
                op_next.row = a_row(slot_row, column_j);
                op_next.u_source = U_HOLD;
                op_next.a_source = A_RING;
              end
              if (rev_last && slot_row == rev_column) begin
                op_next.emit = EMIT_PIVOT;
              end else if (rev_last) begin
                op_next.write_sum = 1'b1;
                op_next.write_bank = a_bank(slot_row, rev_column);
                op_next.write_row = a_row(slot_row, rev_column);
              end
            end
          end

          REV_COLUMN_SCALE: begin
            if (slot_row_valid) begin
              op_next_valid = 1'b1;
              op_next.u_source = U_FACTOR;
              op_next.force_product = 1'b1;
              op_next.write_product = 1'b1;
              op_next.write_bank = a_bank(slot_row, rev_column);
              op_next.write_row = a_row(slot_row, rev_column);
              if (slot_row == rev_column) begin
                op_next.v_source = V_SCALAR;
              end else begin
                op_next.read = 1'b1;
                op_next.bank = a_bank(slot_row, rev_column);
                op_next.row = a_row(slot_row, rev_column);
                op_next.v_source = V_STORE;
              end
            end
          end

          default: begin
          end
        endcase
      end

      STEP_FORWARD,
      STEP_BACK: begin
        case (rev_kind)
          REV_ROW: begin
            if (rev_count == 6'd0) begin
              if (phase != 4'd0) begin
                op_next_valid = 1'b1;
                op_next.read = 1'b1;
                op_next.bank = b_bank(rev_row, target);
                op_next.row = b_row(rev_row, target);
                op_next.u_source = U_MINUS_ONE;
                op_next.v_source = V_STORE;
                op_next.force_product = 1'b1;
                op_next.a_source = A_ZERO;
                op_next.accumulate = 1'b1;
              end
            end else if (phase == 4'd0) begin
              op_next_valid = 1'b1;
              op_next.read = 1'b1;
              op_next.hold = 1'b1;
              op_next.conjugate = step == STEP_BACK;
              if (step == STEP_FORWARD) begin
                op_next.bank = a_bank(rev_row, sub_j);
                op_next.row = a_row(rev_row, sub_j);
              end else begin
                op_next.bank = a_bank(sub_j, rev_row);
                op_next.row = a_row(sub_j, rev_row);
              end
            end else begin
              op_next_valid = 1'b1;
              op_next.read = 1'b1;
              op_next.bank = b_bank(sub_j, target);
              op_next.row = b_row(sub_j, target);
              op_next.u_source = U_HOLD;
              op_next.v_source = V_STORE;
              op_next.a_source = A_RING;
              op_next.accumulate = 1'b1;
            end
            if (rev_last && phase != 4'd0) begin
              op_next.write_sum = 1'b1;
              op_next.write_bank = b_bank(rev_row, target);
              op_next.write_row = b_row(rev_row, target);
            end
          end

          REV_ROW_SCALE: begin
            op_next_valid = 1'b1;
            if (phase == 4'd0) begin
              op_next.read = 1'b1;
              op_next.bank = rev_row[1:0];
              op_next.row = 9'd400 + {5'd0, rev_row[5:2]};
              op_next.factor_load = 1'b1;
            end else begin
              op_next.read = 1'b1;
              op_next.bank = b_bank(rev_row, target);
              op_next.row = b_row(rev_row, target);
              op_next.u_source = U_FACTOR;
              op_next.v_source = V_STORE;
              op_next.force_product = 1'b1;
              op_next.write_product = 1'b1;
              op_next.write_bank = b_bank(rev_row, target);
              op_next.write_row = b_row(rev_row, target);
            end
          end

          default: begin
          end
        endcase
      end

      // for each target a pass for the largest exponent, then one converting
      STEP_WEIGHTS: begin
        if (!draining) begin
          op_next_valid = 1'b1;
          op_next.read = 1'b1;
          op_next.bank = b_bank(rev_row, rev_count[2:0]);
          op_next.row = b_row(rev_row, rev_count[2:0]);
          op_next.exponent = !converting;
          op_next.convert = converting;
        end
      end

      default: begin
      end
    endcase
  end

  // write queue, with the incoming write taken at once when it is empty
  logic incoming_valid;
  logic [1:0] incoming_bank;
  logic [8:0] incoming_row;
  logic [63:0] incoming_data;
  logic r_write_pending;
  logic take_r_write;

  logic [1:0] fifo_bank [FIFO_DEPTH];
  logic [8:0] fifo_row [FIFO_DEPTH];
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic [$clog2(FIFO_DEPTH)-1:0] fifo_head;
  logic [$clog2(FIFO_DEPTH)-1:0] fifo_tail;
  logic [$clog2(FIFO_DEPTH):0] fifo_count;
  logic fifo_full;

  assign fifo_full = fifo_count == ($clog2(FIFO_DEPTH) + 1)'(FIFO_DEPTH);

  logic candidate_valid;
  logic [1:0] candidate_bank;
  logic [8:0] candidate_row;
  logic [63:0] candidate_data;
  logic pop;
  logic push;

  always_comb begin
    take_r_write = 1'b0;
    incoming_valid = 1'b0;
    incoming_bank = product_op.write_bank;
    incoming_row = product_op.write_row;
    incoming_data = {product_im, product_re};
    if (product_valid && product_op.write_product) begin
      incoming_valid = 1'b1;
    end else if (sum_valid && sum_op.write_sum) begin
      incoming_valid = 1'b1;
      incoming_bank = sum_op.write_bank;
      incoming_row = sum_op.write_row;
      incoming_data = sum_word;
    end else if (r_write_pending && !fifo_full) begin
      take_r_write = 1'b1;
      incoming_valid = 1'b1;
      incoming_bank = pivot_column[1:0];
      incoming_row = 9'd400 + {5'd0, pivot_column[5:2]};
      incoming_data = {32'd0, factor};
    end

    if (fifo_count != '0) begin
      candidate_valid = 1'b1;
      candidate_bank = fifo_bank[fifo_head];
      candidate_row = fifo_row[fifo_head];
      candidate_data = fifo_data[fifo_head];
    end else begin
      candidate_valid = incoming_valid;
      candidate_bank = incoming_bank;
      candidate_row = incoming_row;
      candidate_data = incoming_data;
    end

    // the write goes out with the read that the sequencer issues now, in another bank
    pop = candidate_valid && !(op_next_valid && op_next.read && op_next.bank == candidate_bank);
    push = incoming_valid && !(fifo_count == '0 && pop);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      st_wr_valid <= 1'b0;
    end else if (kill) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      st_wr_valid <= 1'b0;
    end else begin
      st_wr_valid <= pop;
      if (pop && fifo_count != '0) begin
        fifo_head <= fifo_head + 1'b1;
      end
      if (push) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (push && !(pop && fifo_count != '0)) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (!push && pop && fifo_count != '0) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      fifo_bank[fifo_tail] <= incoming_bank;
      fifo_row[fifo_tail] <= incoming_row;
      fifo_data[fifo_tail] <= incoming_data;
    end
    st_wr_bank <= candidate_bank;
    st_wr_row <= candidate_row;
    st_wr_data <= candidate_data;
  end

  // pivot check and reciprocal square root
  logic pivot_ok;
  logic pivot_pass;
  logic pivot_fail;
  logic floor_nan;
  logic rsqrt_valid;
  logic [31:0] rsqrt_out;

  // d >= floor as real values: a NaN floor stops every solve, a negative or
  // flushed one passes every positive normal d
  assign floor_nan = floor[30:23] == 8'hFF && floor[22:0] != 23'd0;

  always_comb begin
    pivot_ok = !scalar[31] && scalar[30:23] != 8'd0 && scalar[30:23] != 8'hFF && !floor_nan;
    if (!floor[31] && floor[30:23] != 8'd0 && scalar[30:0] < floor[30:0]) begin
      pivot_ok = 1'b0;
    end
  end

  assign pivot_pass = pivot_check && step == STEP_CHOLESKY && pivot_ok;
  assign pivot_fail = pivot_check && step == STEP_CHOLESKY && !pivot_ok;

  kse_rsqrt u_rsqrt (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (pivot_pass),
    .d         (scalar),
    .out_valid (rsqrt_valid),
    .r         (rsqrt_out)
  );

  // sequencer decisions
  logic stream_last;
  logic stream_interlock;
  logic stream_ready;
  logic scale_revolution;
  logic column_scale_due;
  logic scale_due;
  logic scales_done;

  assign pipeline_empty = stage_valid == '0 && pending_writes == '0 && !r_write_pending;
  assign scale_revolution = rev_kind == REV_COLUMN_SCALE || rev_kind == REV_ROW_SCALE;
  assign scales_done = due_valid == '0 && scale_waiting == '0 && !scale_revolution;

  // A group's sums are in the store two revolutions after its last one, and
  // its scaling needs the column's reciprocal root. A scaling right after a
  // last revolution would also write in the same cycles as its sums.
  assign column_scale_due = r_valid && scale_waiting != '0 && !(rev_kind == REV_COLUMN && rev_last);

  always_comb begin
    stream_last = 1'b0;
    stream_interlock = 1'b0;
    case (step)
      STEP_CHOLESKY: begin
        stream_last = stream_count == stream_column;
        stream_interlock = stream_last && stream_row == stream_column && stream_column != 6'd0;
      end
      STEP_FORWARD: begin
        stream_last = stream_count == stream_row;
        stream_interlock = stream_last && stream_row != 6'd0;
      end
      STEP_BACK: begin
        stream_last = stream_row + stream_count == 6'(LAST);
      end
      default: begin
      end
    endcase

    scale_due = step == STEP_CHOLESKY ? column_scale_due : due_valid[1];

    stream_ready = !stream_finished;
    // The last revolution of a column's pivot group reads L(i, k - 1), and of
    // a forward row Y(i - 1, t): every scaling before must be written.
    if (stream_interlock && !(scales_done && pending_writes == '0 && !r_write_pending)) begin
      stream_ready = 1'b0;
    end
    // The first terms of a back row read W(i + 1, t) from the scaling. One
    // revolution without reads after the scaling lets its writes out.
    if (step == STEP_BACK && stream_count == 6'd1 && !scales_done) begin
      stream_ready = 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      solve_done <= 1'b0;
      solve_abort <= 1'b0;
      step <= STEP_IDLE;
      draining <= 1'b0;
      rev_kind <= REV_BUBBLE;
      phase <= '0;
      rev_column <= '0;
      rev_row <= '0;
      rev_count <= '0;
      rev_last <= 1'b0;
      stream_column <= '0;
      stream_row <= '0;
      stream_count <= '0;
      stream_finished <= 1'b0;
      due_valid <= '0;
      due_row[0] <= '0;
      due_row[1] <= '0;
      scale_waiting <= '0;
      scale_column <= '0;
      scale_row <= '0;
      pivot_column <= '0;
      r_valid <= 1'b0;
      r_waiting <= 1'b0;
      r_write_pending <= 1'b0;
      pivot_check <= 1'b0;
      pending_writes <= '0;
      weight_set <= 1'b0;
      converting <= 1'b0;
      kill <= 1'b0;
      k_wr_valid <= 1'b0;
    end else begin
      solve_done <= 1'b0;
      solve_abort <= 1'b0;
      kill <= 1'b0;
      k_wr_valid <= 1'b0;
      pivot_check <= sum_valid && sum_op.emit == EMIT_PIVOT;

      // writes still to reach the store
      pending_writes <= pending_writes
                        + ((op_next_valid && (op_next.write_product || op_next.write_sum)) ? 5'd1 : 5'd0)
                        + (pivot_pass ? 5'd1 : 5'd0)
                        - (st_wr_valid ? 5'd1 : 5'd0);

      // reciprocal square root of the pivot
      if (take_r_write) begin
        r_write_pending <= 1'b0;
      end
      if (r_waiting && rsqrt_valid) begin
        r_waiting <= 1'b0;
        r_valid <= 1'b1;
        r_write_pending <= 1'b1;
      end
      if (pivot_pass) begin
        r_waiting <= 1'b1;
      end

      // revolutions
      if (step == STEP_TRACE || ring9_step) begin
        phase <= boundary ? 4'd0 : phase + 4'd1;
      end

      case (step)
        STEP_IDLE: begin
          if (solve_start) begin
            busy <= 1'b1;
            step <= STEP_TRACE;
            draining <= 1'b0;
            rev_kind <= REV_TRACE;
            phase <= '0;
            rev_count <= '0;
            rev_last <= 1'b0;
            pending_writes <= '0;
            r_valid <= 1'b0;
            r_waiting <= 1'b0;
            r_write_pending <= 1'b0;
            due_valid <= '0;
            scale_waiting <= '0;
          end
        end

        STEP_TRACE: begin
          if (draining) begin
            if (pipeline_empty) begin
              draining <= 1'b0;
              step <= STEP_TRACE_SCALE;
            end
          end else if (boundary) begin
            rev_count <= rev_count + 6'd1;
            rev_last <= rev_count == 6'd47;
            if (rev_last) begin
              rev_kind <= REV_BUBBLE;
              draining <= 1'b1;
            end
          end
        end

        STEP_TRACE_SCALE,
        STEP_MU_SCALE: begin
          if (!draining) begin
            draining <= 1'b1;
          end else if (pipeline_empty) begin
            draining <= 1'b0;
            step <= step == STEP_TRACE_SCALE ? STEP_MU_SCALE : STEP_UPDATE;
            rev_count <= '0;
          end
        end

        STEP_UPDATE: begin
          if (!draining) begin
            rev_count <= rev_count + 6'd1;
            if (rev_count == 6'(LAST)) begin
              draining <= 1'b1;
            end
          end else if (pipeline_empty) begin
            draining <= 1'b0;
            step <= STEP_CHOLESKY;
            phase <= '0;
            rev_kind <= REV_BUBBLE;
            stream_column <= '0;
            stream_row <= '0;
            stream_count <= '0;
            stream_finished <= 1'b0;
            scale_column <= '0;
            scale_row <= '0;
          end
        end

        STEP_CHOLESKY,
        STEP_FORWARD,
        STEP_BACK: begin
          if (draining) begin
            if (pipeline_empty) begin
              draining <= 1'b0;
              phase <= '0;
              rev_kind <= REV_BUBBLE;
              stream_count <= '0;
              stream_finished <= 1'b0;
              case (step)
                STEP_CHOLESKY: begin
                  step <= STEP_FORWARD;
                  stream_row <= '0;
                end
                STEP_FORWARD: begin
                  step <= STEP_BACK;
                  stream_row <= 6'(LAST);
                end
                default: begin
                  step <= STEP_SET_WAIT;
                end
              endcase
            end
          end else if (boundary) begin
            // Priority: a due scaling, then the stream.
            due_valid <= {due_valid[0], 1'b0};
            due_row[1] <= due_row[0];
            rev_last <= 1'b0;

            if (scale_due && step == STEP_CHOLESKY) begin
              rev_kind <= REV_COLUMN_SCALE;
              rev_column <= scale_column;
              rev_row <= scale_row;
              scale_waiting <= scale_waiting - 3'd1;
              if (scale_row >= 6'(LAST - 7)) begin
                scale_column <= scale_column + 6'd1;
                scale_row <= scale_column + 6'd1;
              end else begin
                scale_row <= scale_row + 6'd8;
              end
            end else if (scale_due) begin
              rev_kind <= REV_ROW_SCALE;
              rev_row <= due_row[1];
            end else if (stream_ready) begin
              rev_kind <= step == STEP_CHOLESKY ? REV_COLUMN : REV_ROW;
              rev_column <= stream_column;
              rev_row <= stream_row;
              rev_count <= stream_count;
              rev_last <= stream_last;
              if (stream_last && step == STEP_CHOLESKY) begin
                scale_waiting <= scale_waiting + 3'd1;
                if (stream_row == stream_column) begin
                  pivot_column <= stream_column;
                  r_valid <= 1'b0;
                end
              end else if (stream_last) begin
                due_valid[0] <= 1'b1;
                due_row[0] <= stream_row;
              end

              // next revolution of the stream
              stream_count <= stream_count + 6'd1;
              if (stream_last) begin
                stream_count <= '0;
                case (step)
                  STEP_CHOLESKY: begin
                    if (stream_row >= 6'(LAST - 7)) begin
                      if (stream_column == 6'(LAST)) begin
                        stream_finished <= 1'b1;
                      end
                      stream_column <= stream_column + 6'd1;
                      stream_row <= stream_column + 6'd1;
                    end else begin
                      stream_row <= stream_row + 6'd8;
                    end
                  end
                  STEP_FORWARD: begin
                    if (stream_row == 6'(LAST)) begin
                      stream_finished <= 1'b1;
                    end
                    stream_row <= stream_row + 6'd1;
                  end
                  default: begin
                    if (stream_row == 6'd0) begin
                      stream_finished <= 1'b1;
                    end
                    stream_row <= stream_row - 6'd1;
                  end
                endcase
              end
            end else begin
              rev_kind <= REV_BUBBLE;
              if (stream_finished && scales_done) begin
                draining <= 1'b1;
              end
            end
          end
        end

        STEP_SET_WAIT: begin
          if (wr_set_free) begin
            weight_set <= wr_set;
            step <= STEP_WEIGHTS;
            converting <= 1'b0;
            rev_count <= '0;
            rev_row <= '0;
          end
        end

        STEP_WEIGHTS: begin
          if (!draining) begin
            rev_row <= rev_row + 6'd1;
            if (rev_row == 6'(LAST)) begin
              rev_row <= '0;
              if (!converting || rev_count == 6'd7) begin
                draining <= 1'b1;
              end else begin
                converting <= 1'b0;
                rev_count <= rev_count + 6'd1;
              end
            end
          end else if (!converting) begin
            // the exponents are in once the reads are through
            if (k_wr_start) begin
              draining <= 1'b0;
              converting <= 1'b1;
              k_wr_valid <= 1'b1;
            end
          end else if (pipeline_empty && !convert_valid && !w_wr_valid) begin
            draining <= 1'b0;
            step <= STEP_END;
            solve_done <= 1'b1;
          end
        end

        STEP_END: begin
          busy <= 1'b0;
          step <= STEP_IDLE;
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase

      if (pivot_fail) begin
        step <= STEP_END;
        solve_abort <= 1'b1;
        kill <= 1'b1;
      end
    end
  end

  assign k_wr_set = weight_set;
  assign k_wr_start = step == STEP_WEIGHTS && draining && !converting && pipeline_empty;

  // the shift holds through the target's conversion pass
  always_ff @(posedge gclk) begin
    if (k_wr_start) begin
      k_wr_target <= rev_count[2:0];
      k_wr_shift <= shift_of(largest);
    end
  end

  // c2 and c8 side effects: factor, scalar, exponents
  always_ff @(posedge gclk) begin
    if (step == STEP_IDLE && solve_start) begin
      factor <= tikhonov;
    end else if (step == STEP_TRACE_SCALE && draining && pipeline_empty) begin
      factor <= ONE_48TH;
    end else if (r_waiting && rsqrt_valid) begin
      factor <= rsqrt_out;
    end else if (operand_valid && operand_op.factor_load) begin
      factor <= st_rd_data[31:0];
    end

    if (sum_valid && (sum_op.emit == EMIT_SCALAR || sum_op.emit == EMIT_PIVOT)) begin
      scalar <= sum_word[31:0];
    end else if (product_valid && product_op.scalar_product) begin
      scalar <= product_re;
    end

    // largest exponent field of one target's parts, from the operand stage
    if (step != STEP_WEIGHTS || converting) begin
      largest <= '0;
    end else if (operand_valid && operand_op.exponent) begin
      if (st_rd_data[30:23] > largest && st_rd_data[62:55] <= st_rd_data[30:23]) begin
        largest <= st_rd_data[30:23];
      end else if (st_rd_data[62:55] > largest) begin
        largest <= st_rd_data[62:55];
      end
    end
  end

  // c2 and c3: weights and their writes; the word to convert is the v operand

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
      w_wr_valid <= 1'b0;
    end else begin
      convert_valid <= operand_valid && operand_op.convert;
      w_wr_valid <= convert_valid;
    end
  end

  always_ff @(posedge gclk) begin
    // the weights leave in address order
    if (step == STEP_SET_WAIT) begin
      w_wr_addr <= '0;
    end else if (w_wr_valid) begin
      w_wr_addr <= w_wr_addr + 9'd1;
    end
    w_wr_data <= {weight_im, weight_re};
  end

  assign w_wr_set = weight_set;

  kse_solver_weight u_weight_re (.value(v_re_3), .shift(k_wr_shift), .weight(weight_re));
  kse_solver_weight u_weight_im (.value(v_im_3), .shift(k_wr_shift), .weight(weight_im));

  // hazards that the schedule rules out
  assert property (@(posedge gclk) disable iff (!rst_n)
                   !(st_rd_valid && st_wr_valid && st_rd_bank == st_wr_bank))
    else $error("store read and write in one bank in one cycle");

  assert property (@(posedge gclk) disable iff (!rst_n) !(push && fifo_full && !pop))
    else $error("store write queue overflow");

  assert property (@(posedge gclk) disable iff (!rst_n) pending_writes != '1)
    else $error("count of waiting writes at its limit");

  assert property (@(posedge gclk) disable iff (!rst_n)
                   !(product_valid && product_op.write_product && sum_valid && sum_op.write_sum))
    else $error("two store writes from the datapath in one cycle");

  // a read must not overtake a write of the same word
  function automatic logic write_waiting(input logic [1:0] bank, input logic [8:0] row);
    logic found;
    found = r_write_pending && pivot_column[1:0] == bank && 9'd400 + {5'd0, pivot_column[5:2]} == row;
    for (int stage = 1; stage <= SUM_STAGE; stage++) begin
      found = found || (stage_valid[stage] && stage_op[stage].write_bank == bank && stage_op[stage].write_row == row
                        && (stage_op[stage].write_sum || (stage <= RING_STAGE && stage_op[stage].write_product)));
    end
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      found = found || (32'(entry) < 32'(fifo_count) && fifo_bank[fifo_head + entry[0]] == bank
                        && fifo_row[fifo_head + entry[0]] == row);
    end
    return found;
  endfunction

  // immediate, so that the function sees the values before the edge
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!(st_rd_valid && write_waiting(st_rd_bank, st_rd_row)))
        else $error("store read of a word whose write is still waiting");
    end
  end

endmodule
