// Inverse QR-RLS engine on the core clock.
// Once a slot it captures the regressor and decisions of tile 13 and runs the
// update of the specification: forgetting, a priori product and error, three
// CORDIC Givens cells (j = 2, 1, 0) and the weight update, then asks for a
// shadow write of the new inverse. Lane 0 of a three-lane multiplier bank does
// the products ahead of the cells one at a time, and all three lanes do q and
// wn after the reciprocal; three constant units compensate the CORDIC gain at
// the cell boundaries so that the vectoring and the rows run in lockstep.
module rls_engine (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [29:0]  ffe_y,
  input  logic [5:0]   dec,
  input  logic         ffe_b_valid,
  input  logic         swap_d3,
  input  logic         engine_en,
  input  logic [15:0]  rls_init,
  input  logic [20:0]  rls_floor,
  input  logic [31:0]  targets,
  input  logic         commit_land,
  input  logic         commit_inv,
  input  logic [107:0] commit_inv_data,
  output logic         wr_req,
  output logic [107:0] wr_data,
  input  logic         wr_grant,
  output logic [15:0]  update_count,
  output logic [15:0]  skip_count,
  output logic         busy,
  output logic         hold,
  output logic         slot_req,
  output logic [143:0] weights,
  output logic [95:0]  factor,
  output logic         clipped
);

  import bt_pkg::*;

  // factor entries (i, j), in the order of the factor port
  localparam int F00 = 0;
  localparam int F10 = 1;
  localparam int F11 = 2;
  localparam int F20 = 3;
  localparam int F21 = 4;
  localparam int F22 = 5;

  localparam logic signed [15:0] INIT_RESET = 16'sh1000;
  localparam logic signed [15:0] WEIGHT_ONE = 16'sh4000;

  // g0 = 1.0 after the compensation of cell 2: rne(4096 * KINV, 16)
  localparam logic signed [15:0] G0_START = 16'sd2487;

  // Every lane rounds at bit 16, so the forgetting operand is doubled.
  localparam logic signed [18:0] FORGET_OPERAND = 19'(2 * LAMBDA_INV);
  localparam logic signed [18:0] KINV_OPERAND = 19'(KINV);

  // steps after capture
  localparam logic [5:0] WRITE_STEP = 6'd56;
  localparam logic [5:0] DIVIDE_STEP = 6'd47;

  // shared multiplicand
  localparam logic [3:0] A_X0 = 4'd0;
  localparam logic [3:0] A_X1 = 4'd1;
  localparam logic [3:0] A_X2 = 4'd2;
  localparam logic [3:0] A_FORGET = 4'd3;
  localparam logic [3:0] A_KINV = 4'd4;
  localparam logic [3:0] A_RECIP = 4'd5;
  localparam logic [3:0] A_K0 = 4'd6;

  // lane 0 multiplier: factor entry n, weight 6 + 3t + c, or e / q of row 0
  localparam logic [3:0] B_W00 = 4'd6;
  localparam logic [3:0] B_ERR_Q = 4'd15;

  typedef struct packed {
    logic [3:0] a_sel;
    logic [3:0] b_sel;
    logic       a_recip;
    logic       negate;
    logic       acc;
    logic       add_target;
    logic       add_weight;
    logic [1:0] row;
    logic [1:0] col;
    logic [5:0] sf_we;
    logic       a_we;
    logic       err_we;
    logic       q_we;
    logic       wn_we;
  } bank_plan_t;

  function automatic logic signed [15:0] sat16(input logic signed [20:0] v);
    if (v > 21'sd32767) begin
      return 16'sh7fff;
    end else if (v < -21'sd32768) begin
      return 16'sh8000;
    end
    return v[15:0];
  endfunction

  // rne(v, 16), or rne(v, 15) for the error rows, then sat16. An integer
  // added above the rounding point must not take part in the tie to even, so
  // odd tells that one was added and was odd.
  function automatic logic signed [15:0] round_sat(input logic [34:0] v, input logic at15, input logic odd);
    logic signed [19:0] floor_part;
    logic round_bit;
    logic sticky;
    logic round_up;
    if (at15) begin
      floor_part = v[34:15];
      round_bit = v[14];
      sticky = |v[13:0];
    end else begin
      floor_part = 20'(signed'(v[34:16]));
      round_bit = v[15];
      sticky = |v[14:0];
    end
    round_up = round_bit & (sticky | (floor_part[0] ^ odd));
    return sat16(21'(floor_part) + 21'(round_up));
  endfunction

  // rne(u * KINV, 16); the result always fits 16 bits
  function automatic logic signed [15:0] compensate(input logic signed [15:0] u);
    logic signed [32:0] product;
    logic signed [16:0] floor_part;
    logic round_up;
    product = 33'(u) * 33'(KINV);
    floor_part = product[32:16];
    round_up = product[15] & (product[16] | (|product[14:0]));
    return 16'(floor_part + 17'(round_up));
  endfunction

  function automatic bank_plan_t bank_plan(input logic [5:0] t);
    bank_plan_t p;
    p = '0;
    case (t)
      // a[2] = Sf[2][2] x[2]
      6'd0: begin
        p.a_sel = A_X2;
        p.b_sel = 4'(F22);
        p.a_we = 1'b1;
      end
      // Sf[2][2] compensated for cell 2
      6'd1: begin
        p.a_sel = A_KINV;
        p.b_sel = 4'(F22);
        p.sf_we[F22] = 1'b1;
      end
      // forgetting of the other entries
      6'd2, 6'd3, 6'd4, 6'd5, 6'd6: begin
        logic [2:0] entry;
        case (t)
          6'd2: entry = 3'(F11);
          6'd3: entry = 3'(F21);
          6'd4: entry = 3'(F00);
          6'd5: entry = 3'(F10);
          default: entry = 3'(F20);
        endcase
        p.a_sel = A_FORGET;
        p.b_sel = 4'(entry);
        p.sf_we[entry] = 1'b1;
      end
      // error rows 0 and 1, one column a step, the target added first
      6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12: begin
        logic [1:0] row;
        logic [1:0] col;
        row = (t < 6'd10) ? 2'd0 : 2'd1;
        col = 2'((t - 6'd7) % 6'd3);
        p.a_sel = A_X0 + 4'(col);
        p.b_sel = B_W00 + 4'(3 * row + col);
        p.negate = 1'b1;
        p.row = row;
        p.add_target = col == 2'd0;
        p.acc = col != 2'd0;
        p.err_we = col == 2'd2;
      end
      // a[1], then the entries of column 1 compensated
      6'd13: begin
        p.a_sel = A_X1;
        p.b_sel = 4'(F11);
      end
      6'd14: begin
        p.a_sel = A_X2;
        p.b_sel = 4'(F21);
        p.acc = 1'b1;
        p.a_we = 1'b1;
      end
      6'd15: begin
        p.a_sel = A_KINV;
        p.b_sel = 4'(F11);
        p.sf_we[F11] = 1'b1;
      end
      6'd16: begin
        p.a_sel = A_KINV;
        p.b_sel = 4'(F21);
        p.sf_we[F21] = 1'b1;
      end
      // error row 2
      6'd17, 6'd18, 6'd19: begin
        logic [1:0] col;
        col = 2'(t - 6'd17);
        p.a_sel = A_X0 + 4'(col);
        p.b_sel = B_W00 + 4'(6 + col);
        p.negate = 1'b1;
        p.row = 2'd2;
        p.add_target = col == 2'd0;
        p.acc = col != 2'd0;
        p.err_we = col == 2'd2;
      end
      // a[0], then the entries of column 0 compensated
      6'd26, 6'd27, 6'd28: begin
        logic [1:0] i;
        i = 2'(t - 6'd26);
        p.a_sel = A_X0 + 4'(i);
        p.b_sel = 4'((i == 2'd0) ? F00 : (i == 2'd1) ? F10 : F20);
        p.acc = i != 2'd0;
        p.a_we = i == 2'd2;
      end
      6'd29, 6'd30, 6'd31: begin
        logic [2:0] entry;
        entry = 3'((t == 6'd29) ? F00 : (t == 6'd30) ? F10 : F20);
        p.a_sel = A_KINV;
        p.b_sel = 4'(entry);
        p.sf_we[entry] = 1'b1;
      end
      // q[t] = e[t] r on all lanes
      6'd51: begin
        p.a_sel = A_RECIP;
        p.a_recip = 1'b1;
        p.b_sel = B_ERR_Q;
        p.q_we = 1'b1;
      end
      // wn on all lanes, one column of k a step
      6'd53, 6'd54, 6'd55: begin
        p.a_sel = A_K0 + 4'(t - 6'd53);
        p.b_sel = B_ERR_Q;
        p.add_weight = 1'b1;
        p.col = 2'(t - 6'd53);
        p.wn_we = 1'b1;
      end
      default: begin
      end
    endcase
    return p;
  endfunction

  // slots, captures and update ends

  logic [5:0]  slot_timer;
  logic [5:0]  step;
  logic        commit_cancel;
  logic        capture;
  logic        skip;
  logic        discard;
  logic        land;
  logic        update_end;
  logic [5:0]  step_next;
  logic [20:0] energy;

  assign commit_cancel = commit_land & commit_inv;
  assign capture = slot_req & engine_en & ~busy & ~(hold & ~swap_d3) & ffe_b_valid & ~commit_cancel;
  assign skip = busy & (step == 6'd0) & (energy < rls_floor) & ~commit_cancel;
  assign discard = wr_req & commit_land;
  assign land = wr_req & wr_grant & ~commit_land;
  assign update_end = busy & (skip | discard | land | commit_cancel);
  assign step_next = busy ? step + 6'd1 : 6'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_timer <= '0;
      slot_req <= 1'b0;
      hold <= 1'b0;
      busy <= 1'b0;
      step <= '0;
      wr_req <= 1'b0;
      update_count <= '0;
      skip_count <= '0;
    end else begin
      slot_timer <= slot_timer + 6'd1;
      if (!engine_en) begin
        slot_req <= 1'b0;
      end else if (slot_timer == 6'(RLS_SLOT - 1)) begin
        slot_req <= 1'b1;
      end else if (capture) begin
        slot_req <= 1'b0;
      end
      if (commit_cancel) begin
        hold <= 1'b1;
      end else if (swap_d3) begin
        hold <= 1'b0;
      end
      busy <= capture | (busy & ~update_end);
      step <= step_next;
      if (commit_cancel | discard | land) begin
        wr_req <= 1'b0;
      end else if (busy && step == WRITE_STEP) begin
        wr_req <= 1'b1;
      end
      if (land) begin
        update_count <= update_count + 16'd1;
      end
      if (skip) begin
        skip_count <= skip_count + 16'd1;
      end
    end
  end

  // schedule, registered a step ahead

  // While idle the schedule holds step 0. The step after an update ends still
  // runs once; it writes only working registers, which idle cycles reload.
  bank_plan_t bank_next;
  bank_plan_t bank_ctl;
  bank_plan_t post_ctl;
  logic       comp0_on;
  logic       comp0_g0;
  logic       comp1_on;
  logic       comp2_on;
  logic       vec_on;
  logic [3:0] vec_shift;
  logic [1:0] column;
  logic       divide_first;
  logic       divide_run;

  assign bank_next = bank_plan(step_next);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_ctl <= '0;
      post_ctl <= '0;
      comp0_on <= 1'b0;
      comp0_g0 <= 1'b0;
      comp1_on <= 1'b0;
      comp2_on <= 1'b0;
      vec_on <= 1'b0;
      vec_shift <= '0;
      column <= '0;
      divide_first <= 1'b0;
      divide_run <= 1'b0;
    end else begin
      bank_ctl <= bank_next;
      post_ctl <= bank_ctl;
      // a[j] into the vectoring pair, then g0 and k[i] at each cell boundary
      comp0_on <= step_next == 6'd2 || step_next == 6'd16 || step_next == 6'd17
                  || step_next == 6'd31 || step_next == 6'd32;
      comp0_g0 <= step_next == 6'd17 || step_next == 6'd32;
      comp1_on <= step_next == 6'd32;
      comp2_on <= step_next == 6'd17 || step_next == 6'd32;
      // cell j rotates at steps 33 - 15 j to 46 - 15 j
      vec_on <= 1'b0;
      vec_shift <= '0;
      column <= '0;
      for (int j = 0; j < 3; j++) begin
        if (step_next >= 6'(33 - 15 * j) && step_next < 6'(33 - 15 * j + CORDIC_STEPS)) begin
          vec_on <= 1'b1;
          vec_shift <= 4'(step_next - 6'(33 - 15 * j));
          column <= 2'(j);
        end
      end
      divide_first <= step_next == DIVIDE_STEP;
      divide_run <= step_next > DIVIDE_STEP && step_next <= DIVIDE_STEP + 6'd3;
    end
  end

  // capture registers and the energy floor

  logic signed [9:0]  regressor [3];
  logic signed [7:0]  target [3];
  logic [1:0]         level [3];
  logic signed [15:0] w [3][3];
  logic signed [15:0] s [6];
  logic signed [15:0] sf [6];

  // While idle these follow the tile, so the capture edge leaves them loaded.
  always_ff @(posedge core_clk) begin
    if (!busy) begin
      for (int c = 0; c < 3; c++) begin
        regressor[c] <= ffe_y[10*c +: 10];
      end
    end
    if (busy && step == 6'd1) begin
      for (int t = 0; t < 3; t++) begin
        target[t] <= targets[8*level[t] +: 8];
      end
    end
  end

  // Gray decision to level index
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      level[t] = {dec[2*t+1], dec[2*t+1] ^ dec[2*t]};
    end
  end

  assign energy = 21'(regressor[0] * regressor[0]) + 21'(regressor[1] * regressor[1])
                + 21'(regressor[2] * regressor[2]);

  // forgetting of Sf[2][2], kept ready in the background

  // a[2] heads the critical chain, so Sf[2][2] must be ready at the capture
  // edge, and the forgetting product does not fit that cycle. A two-stage pipe
  // forms it from S[2][2] while idle and from the rotated entry, the next
  // S[2][2], while busy, which a landing write takes over. After a discard the
  // held value stays until the pipe has seen S[2][2] again.
  logic signed [15:0] forget_in;
  logic signed [31:0] forget_product;
  logic signed [16:0] forget_floor;
  logic               forget_up;
  logic               forget_of_state;
  logic signed [15:0] forget22;

  assign forget_in = busy ? sf[F22] : s[F22];
  assign forget_product = 32'(forget_in) * 32'(LAMBDA_INV);

  always_ff @(posedge core_clk) begin
    forget_floor <= forget_product[31:15];
    forget_up <= forget_product[14] & (forget_product[15] | (|forget_product[13:0]));
    forget_of_state <= ~busy;
    if (land || (!busy && forget_of_state)) begin
      forget22 <= sat16(21'(forget_floor) + 21'(forget_up));
    end
  end

  // multiplier bank

  logic signed [15:0] err_q [3];
  logic signed [15:0] k [3];
  logic signed [15:0] wn [3][3];
  logic [15:0]        recip;
  logic signed [18:0] multiplicand;
  logic signed [15:0] multiplier [3];
  logic signed [15:0] addend [3];
  logic [34:0]        mul_sum [3];
  logic [34:0]        mul_carry [3];
  logic [34:0]        lane_sum [3];
  logic [34:0]        lane_carry [3];
  logic signed [15:0] lane_result [3];

  // Operands are chosen a step ahead into registers, as the selection and its
  // fan-out to the Booth rows do not fit in front of the tree. The reciprocal
  // is written on the edge before its use, so it bypasses them.
  logic signed [18:0] a_operand;
  logic signed [15:0] b_operand;
  logic signed [18:0] a_next;
  logic signed [15:0] b_next;
  logic signed [9:0]  regressor_next [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      regressor_next[c] = busy ? regressor[c] : ffe_y[10*c +: 10];
    end
    case (bank_next.a_sel)
      A_X0: a_next = {{2{regressor_next[0][9]}}, regressor_next[0], 7'd0};
      A_X1: a_next = {{2{regressor_next[1][9]}}, regressor_next[1], 7'd0};
      A_X2: a_next = {{2{regressor_next[2][9]}}, regressor_next[2], 7'd0};
      A_FORGET: a_next = FORGET_OPERAND;
      A_KINV: a_next = KINV_OPERAND;
      A_K0: a_next = {k[0], 3'd0};
      A_K0 + 4'd1: a_next = {k[1], 3'd0};
      default: a_next = {k[2], 3'd0};
    endcase
    // lane 0 reads every factor entry and weight; Sf[2][2] is loaded on the capture edge
    case (bank_next.b_sel)
      4'd0: b_next = sf[0];
      4'd1: b_next = sf[1];
      4'd2: b_next = sf[2];
      4'd3: b_next = sf[3];
      4'd4: b_next = sf[4];
      4'd5: b_next = busy ? sf[5] : forget22;
      4'd6: b_next = w[0][0];
      4'd7: b_next = w[0][1];
      4'd8: b_next = w[0][2];
      4'd9: b_next = w[1][0];
      4'd10: b_next = w[1][1];
      4'd11: b_next = w[1][2];
      4'd12: b_next = w[2][0];
      4'd13: b_next = w[2][1];
      4'd14: b_next = w[2][2];
      default: b_next = err_q[0];
    endcase
    // q[0] goes straight in as the post stage writes it, for the first column of wn
    if (post_ctl.q_we) begin
      b_next = lane_result[0];
    end
  end

  always_ff @(posedge core_clk) begin
    a_operand <= a_next;
    b_operand <= b_next;
  end

  assign multiplicand = bank_ctl.a_recip ? {3'd0, recip} : a_operand;
  assign multiplier[0] = b_operand;
  assign multiplier[1] = err_q[1];
  assign multiplier[2] = err_q[2];

  // Terms added at bit 16, the rounding point: the target of an error row,
  // the weight of wn
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      if (!bank_ctl.add_weight) begin
        addend[lane] = '0;
      end else if (bank_ctl.col == 2'd0) begin
        addend[lane] = w[lane][0];
      end else if (bank_ctl.col == 2'd1) begin
        addend[lane] = w[lane][1];
      end else begin
        addend[lane] = w[lane][2];
      end
    end
    if (bank_ctl.add_target) begin
      if (bank_ctl.row == 2'd0) begin
        addend[0] = {{2{target[0][7]}}, target[0], 6'd0};
      end else if (bank_ctl.row == 2'd1) begin
        addend[0] = {{2{target[1][7]}}, target[1], 6'd0};
      end else begin
        addend[0] = {{2{target[2][7]}}, target[2], 6'd0};
      end
    end
  end

  // The post stage adds sum, carry and a third term: the added term, or on
  // lane 0 the full sum of the products before it in a dot product. Lane 0
  // chooses its third term as it registers it.
  logic [34:0] third [3];
  logic [34:0] total [3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [34:0] addend_row;

    assign addend_row = {{3{addend[lane][15]}}, addend[lane], 16'd0};

    rls_mul u_mul (
      .multiplicand (multiplicand),
      .multiplier   (multiplier[lane]),
      .negate       (lane == 0 && bank_ctl.negate),
      .sum          (mul_sum[lane]),
      .carry        (mul_carry[lane])
    );

    always_ff @(posedge core_clk) begin
      lane_sum[lane] <= mul_sum[lane];
      lane_carry[lane] <= mul_carry[lane];
      if (lane == 0 && bank_ctl.acc) begin
        third[lane] <= total[lane];
      end else begin
        third[lane] <= addend_row;
      end
    end

    assign total[lane] = lane_sum[lane] + lane_carry[lane] + third[lane];

    // The target added to the error rows is even at the rounding point, the
    // weight added to wn need not be.
    assign lane_result[lane] = round_sat(total[lane], lane == 0 && post_ctl.err_we,
                                         post_ctl.add_weight & third[lane][16]);
  end

  // gain compensation units: a[j] and g0 on unit 0, k[1] and k[2] on their own

  logic signed [15:0] g0;
  logic signed [15:0] a_cell;
  logic signed [15:0] a_pending;
  logic signed [15:0] comp0_out;
  logic signed [15:0] comp1_out;
  logic signed [15:0] comp2_out;

  assign comp0_out = compensate(comp0_g0 ? g0 : a_pending);
  assign comp1_out = compensate(k[1]);
  assign comp2_out = compensate(k[2]);

  // CORDIC cells: the vectoring pair (g0, a[j]) and the rows i >= j, in lockstep

  logic signed [15:0] vector_g0_next;
  logic signed [15:0] vector_a_next;
  logic signed [15:0] row_sf [3];
  logic [2:0]         row_on;
  logic signed [15:0] row_k_next [3];
  logic signed [15:0] row_sf_next [3];

  rls_cordic u_vector (
    .x        (g0),
    .y        (a_cell),
    .shift    (vec_shift),
    .positive (~a_cell[15]),
    .x_next   (vector_g0_next),
    .y_next   (vector_a_next)
  );

  // entry (i, j) of the running cell j for each row
  always_comb begin
    row_sf[0] = sf[F00];
    row_sf[1] = (column == 2'd1) ? sf[F11] : sf[F10];
    case (column)
      2'd2: row_sf[2] = sf[F22];
      2'd1: row_sf[2] = sf[F21];
      default: row_sf[2] = sf[F20];
    endcase
  end

  for (genvar i = 0; i < 3; i++) begin : g_row
    assign row_on[i] = vec_on && column <= 2'(i);

    rls_cordic u_rotate (
      .x        (k[i]),
      .y        (row_sf[i]),
      .shift    (vec_shift),
      .positive (~a_cell[15]),
      .x_next   (row_k_next[i]),
      .y_next   (row_sf_next[i])
    );
  end

  // working registers

  always_ff @(posedge core_clk) begin
    if (!busy) begin
      g0 <= G0_START;
    end else if (comp0_on && comp0_g0) begin
      g0 <= comp0_out;
    end else if (vec_on) begin
      g0 <= vector_g0_next;
    end

    // a[j] replaces the residual of the previous cell, which is dropped
    if (comp0_on && !comp0_g0) begin
      a_cell <= comp0_out;
    end else if (vec_on) begin
      a_cell <= vector_a_next;
    end

    for (int i = 0; i < 3; i++) begin
      if (!busy) begin
        k[i] <= '0;
      end else if ((i == 1 && comp1_on) || (i == 2 && comp2_on)) begin
        k[i] <= (i == 1) ? comp1_out : comp2_out;
      end else if (row_on[i]) begin
        k[i] <= row_k_next[i];
      end
    end

    for (int n = 0; n < 6; n++) begin
      if (!busy) begin
        sf[n] <= (n == F22) ? forget22 : s[n];
      end else if (post_ctl.sf_we[n]) begin
        sf[n] <= lane_result[0];
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (row_on[i] && i * (i + 1) / 2 + int'(column) == n) begin
            sf[n] <= row_sf_next[i];
          end
        end
      end
    end

    if (post_ctl.a_we) begin
      a_pending <= lane_result[0];
    end

    for (int t = 0; t < 3; t++) begin
      if (post_ctl.q_we) begin
        err_q[t] <= lane_result[t];
      end else if (post_ctl.err_we && post_ctl.row == 2'(t)) begin
        err_q[t] <= lane_result[0];
      end
      if (post_ctl.wn_we) begin
        wn[t][post_ctl.col] <= lane_result[t];
      end
    end
  end

  // reciprocal

  rls_divider u_divider (
    .clk      (core_clk),
    .first    (divide_first),
    .run      (divide_run),
    .divisor  (g0),
    .quotient (recip)
  );

  // state: weights and factor

  // The factor diagonal is loaded again on the edge after an inverse commit,
  // so that a commit that also carries RLS_INIT sets it whether the top shows
  // the new value on the commit edge or only from the next edge. No capture
  // can come between: the hold lasts at least until the third edge after it.
  logic init_reload;

  always_ff @(posedge core_clk) begin
    init_reload <= rst_n & commit_cancel;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 3; t++) begin
        for (int c = 0; c < 3; c++) begin
          w[t][c] <= (t == c) ? WEIGHT_ONE : '0;
        end
      end
      for (int n = 0; n < 6; n++) begin
        s[n] <= (n == F00 || n == F11 || n == F22) ? INIT_RESET : '0;
      end
    end else if (commit_cancel) begin
      for (int t = 0; t < 3; t++) begin
        for (int c = 0; c < 3; c++) begin
          w[t][c] <= {commit_inv_data[12*(3*t+c) +: 12], 4'd0};
        end
      end
      for (int n = 0; n < 6; n++) begin
        s[n] <= (n == F00 || n == F11 || n == F22) ? rls_init : '0;
      end
    end else if (init_reload) begin
      for (int n = 0; n < 6; n++) begin
        s[n] <= (n == F00 || n == F11 || n == F22) ? rls_init : '0;
      end
    end else if (land) begin
      w <= wn;
      s <= sf;
    end
  end

  // outputs

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [11:0] rounded;
        logic round_up;
        round_up = wn[t][c][3] & (wn[t][c][4] | (|wn[t][c][2:0]));
        rounded = wn[t][c][15:4];
        if (rounded == 12'sh7ff && round_up) begin
          wr_data[12*(3*t+c) +: 12] = 12'h7ff;
        end else begin
          wr_data[12*(3*t+c) +: 12] = rounded + 12'(round_up);
        end
        weights[16*(3*t+c) +: 16] = w[t][c];
      end
    end
    for (int n = 0; n < 6; n++) begin
      factor[16*n +: 16] = s[n];
    end
  end

  // A landed write whose inverse sat12 clipped sets the flag, which holds
  // until an inverse commit or a core reset.
  logic clip;

  always_comb begin
    clip = 1'b0;
    for (int t = 0; t < 3; t++) begin
      for (int c = 0; c < 3; c++) begin
        if (wn[t][c][15:4] == 12'sh7ff && wn[t][c][3] && (wn[t][c][4] || (|wn[t][c][2:0]))) begin
          clip = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || commit_cancel) begin
      clipped <= 1'b0;
    end else if (land && clip) begin
      clipped <= 1'b1;
    end
  end

  // R12: every update ends, landed or discarded, within a slot of its capture.
  // The age counter is read only by the assertion, so synthesis removes it.
  logic [6:0] update_age;

  always_ff @(posedge core_clk) begin
    if (!rst_n || capture) begin
      update_age <= '0;
    end else if (busy && update_age != 7'h7f) begin
      update_age <= update_age + 7'd1;
    end
  end

  update_ends_in_slot: assert property (
    @(posedge core_clk) disable iff (!rst_n)
    busy && update_age == 7'(RLS_SLOT - 1) |-> update_end
  );

endmodule
