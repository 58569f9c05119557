module solver (
  input  logic        clk,
  input  logic        rst,

  input  logic        trigger,
  input  logic [15:0] threshold,
  input  logic [32:0] select,
  output logic        busy,
  output logic        done,
  output logic        mark_valid,
  output logic [5:0]  mark_pair,

  output logic        coef_wr_en,
  output logic        coef_wr_bank,
  output logic [6:0]  coef_wr_row,
  output logic [63:0] coef_wr_data,

  input  logic        pil_req,
  input  logic        pil_write,
  input  logic [6:0]  pil_row,
  input  logic [63:0] pil_wdata,
  output logic        pil_ack,
  output logic [63:0] pil_rdata,

  output logic        pil_mem_ce,
  output logic        pil_mem_we,
  output logic [6:0]  pil_mem_addr,
  output logic [63:0] pil_mem_wdata,
  input  logic [63:0] pil_mem_rdata
);

  // register file entries of one pair, two sets
  localparam logic [2:0] ENTRY_H0K = 3'd0;
  localparam logic [2:0] ENTRY_H1K = 3'd1;
  localparam logic [2:0] ENTRY_H0M = 3'd2;
  localparam logic [2:0] ENTRY_H1M = 3'd3;
  localparam logic [2:0] ENTRY_D1 = 3'd4;
  localparam logic [2:0] ENTRY_R = 3'd4;
  localparam logic [2:0] ENTRY_D2 = 3'd5;
  localparam logic [2:0] ENTRY_DET = 3'd6;
  localparam logic [2:0] ENTRY_S = 3'd7;

  localparam logic [5:0] LAST_PAIR = 6'd32;
  localparam logic [5:0] LAST_ITERATION = 6'd34;
  localparam logic [3:0] DONE_PHASE = 4'd11;

  // sequencer
  // A new pair starts every 16 cycles and takes 44 cycles. In a cycle, the
  // pair that started in this iteration is at offset phase, the one before
  // at phase + 16 and the one before that at phase + 32. Pairs alternate
  // between the two register sets. A pair's coefficient reads (offsets 34
  // to 37) end just before the pair two later overwrites its pilot entries
  // (offsets 35 to 38), so the multiplier latency cannot grow at this pitch.
  //
  //   0, 2    pilot word reads          28      reciprocal written
  //   3 to 6  pilot entries written     29      scale issued
  //   6, 7    d1, d2 issued             34-37   coefficients issued
  //   12      determinant               40, 41  coefficient rows
  //   14      norm issued, 18 to 27 reciprocal  42  mark
  logic [3:0]  phase;
  logic [5:0]  iteration;
  logic [15:0] threshold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= '0;
      iteration <= '0;
    end else begin
      done <= busy && iteration == LAST_ITERATION && phase == DONE_PHASE;
      if (trigger) begin
        busy <= 1'b1;
        phase <= '0;
        iteration <= '0;
      end else if (done) begin
        busy <= 1'b0;
      end else if (busy) begin
        phase <= phase + 4'd1;
        if (phase == 4'd15) begin
          iteration <= iteration + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      threshold_q <= threshold;
    end
  end

  logic [5:0] pair_0;
  logic [5:0] pair_2;
  logic       live_0;
  logic       live_1;
  logic       live_2;
  logic       set_0;
  logic       set_1;
  logic       set_2;

  assign pair_0 = iteration;
  assign pair_2 = iteration - 6'd2;
  assign live_0 = busy && iteration <= LAST_PAIR;
  assign live_1 = busy && iteration >= 6'd1 && iteration <= LAST_PAIR + 6'd1;
  assign live_2 = busy && iteration >= 6'd2 && iteration <= LAST_PAIR + 6'd2;
  assign set_0 = iteration[0];
  assign set_1 = !iteration[0];
  assign set_2 = iteration[0];

  // condition flag of each set
  logic [1:0] ill;
  logic       well_1;
  logic       well_2;
  logic [17:0] norm;

  assign well_1 = !ill[set_1];
  assign well_2 = !ill[set_2];

  // register file
  logic [15:0] rd_select_a;
  logic [15:0] rd_select_b;
  logic [15:0] rd_select_c;
  logic [15:0] rd_select_d;
  logic [35:0] rd_data_a;
  logic [35:0] rd_data_b;
  logic [35:0] rd_data_c;
  logic [35:0] rd_data_d;
  logic        wr_en_a;
  logic [3:0]  wr_addr_a;
  logic [35:0] wr_data_a;
  logic        wr_en_b;
  logic [3:0]  wr_addr_b;
  logic [35:0] wr_data_b;

  solver_rf u_solver_rf (
    .clk         (clk),
    .rst         (rst),
    .rd_select_a (rd_select_a),
    .rd_select_b (rd_select_b),
    .rd_select_c (rd_select_c),
    .rd_select_d (rd_select_d),
    .rd_data_a   (rd_data_a),
    .rd_data_b   (rd_data_b),
    .rd_data_c   (rd_data_c),
    .rd_data_d   (rd_data_d),
    .wr_en_a     (wr_en_a),
    .wr_addr_a   (wr_addr_a),
    .wr_data_a   (wr_data_a),
    .wr_en_b     (wr_en_b),
    .wr_addr_b   (wr_addr_b),
    .wr_data_b   (wr_data_b)
  );

  // multiplier issue
  // The issue is decoded a cycle ahead into registers, so that the file read
  // and the operand sums start from flops. No issue falls on phase 0, so the
  // lookahead never crosses an iteration.
  logic [3:0]  phase_ahead;
  logic        issue_next;
  logic        conj_a_next;
  logic        negate_a_next;
  logic        conj_b_next;
  logic        narrow_next;
  logic [3:0]  rd_addr_a_next;
  logic [3:0]  rd_addr_b_next;
  logic        mul_issue;
  logic        mul_conj_a;
  logic        mul_negate_a;
  logic        mul_conj_b;
  logic        mul_narrow;
  logic        mul_valid;
  logic [35:0] mul_result;

  assign phase_ahead = phase + 4'd1;

  always_comb begin
    issue_next = 1'b0;
    conj_a_next = 1'b0;
    negate_a_next = 1'b0;
    conj_b_next = 1'b0;
    narrow_next = 1'b0;
    rd_addr_a_next = {set_0, ENTRY_H0K};
    rd_addr_b_next = {set_0, ENTRY_H0M};
    case (phase_ahead)
      4'd2: begin
        issue_next = live_2 && well_2 && pair_2 != LAST_PAIR;
        conj_a_next = 1'b1;
        conj_b_next = 1'b1;
        narrow_next = 1'b1;
        rd_addr_a_next = {set_2, ENTRY_H0K};
        rd_addr_b_next = {set_2, ENTRY_S};
      end
      4'd3: begin
        issue_next = live_2 && well_2;
        negate_a_next = 1'b1;
        narrow_next = 1'b1;
        rd_addr_a_next = {set_2, ENTRY_H1K};
        rd_addr_b_next = {set_2, ENTRY_S};
      end
      4'd4: begin
        issue_next = live_2 && well_2;
        conj_a_next = 1'b1;
        narrow_next = 1'b1;
        rd_addr_a_next = {set_2, ENTRY_H0M};
        rd_addr_b_next = {set_2, ENTRY_S};
      end
      4'd5: begin
        issue_next = live_2 && well_2 && pair_2 != LAST_PAIR;
        negate_a_next = 1'b1;
        conj_b_next = 1'b1;
        narrow_next = 1'b1;
        rd_addr_a_next = {set_2, ENTRY_H1M};
        rd_addr_b_next = {set_2, ENTRY_S};
      end
      4'd6: begin
        issue_next = live_0;
        conj_b_next = 1'b1;
        rd_addr_a_next = {set_0, ENTRY_H0K};
        rd_addr_b_next = {set_0, ENTRY_H0M};
      end
      4'd7: begin
        issue_next = live_0;
        conj_b_next = 1'b1;
        rd_addr_a_next = {set_0, ENTRY_H1K};
        rd_addr_b_next = {set_0, ENTRY_H1M};
      end
      4'd13: begin
        issue_next = live_1 && well_1;
        conj_a_next = 1'b1;
        rd_addr_a_next = {set_1, ENTRY_DET};
        rd_addr_b_next = {set_1, ENTRY_R};
      end
      4'd14: begin
        issue_next = live_0;
        conj_b_next = 1'b1;
        rd_addr_a_next = {set_0, ENTRY_DET};
        rd_addr_b_next = {set_0, ENTRY_DET};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_issue <= 1'b0;
    end else begin
      mul_issue <= issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      mul_conj_a <= conj_a_next;
      mul_negate_a <= negate_a_next;
      mul_conj_b <= conj_b_next;
      mul_narrow <= narrow_next;
      rd_select_a <= 16'd1 << rd_addr_a_next;
      rd_select_b <= 16'd1 << rd_addr_b_next;
    end
  end

  solver_cmul u_cmul (
    .clk      (clk),
    .rst      (rst),
    .issue    (mul_issue),
    .a        (rd_data_a),
    .b        (rd_data_b),
    .conj_a   (mul_conj_a),
    .negate_a (mul_negate_a),
    .conj_b   (mul_conj_b),
    .narrow   (mul_narrow),
    .valid    (mul_valid),
    .result   (mul_result)
  );

  // multiplier results, four cycles after issue
  always_comb begin
    wr_en_a = 1'b0;
    wr_addr_a = {set_0, ENTRY_D1};
    case (phase)
      4'd1: begin
        wr_en_a = mul_valid;
        wr_addr_a = {set_2, ENTRY_S};
      end
      4'd10: begin
        wr_en_a = mul_valid;
        wr_addr_a = {set_0, ENTRY_D1};
      end
      4'd11: begin
        wr_en_a = mul_valid;
        wr_addr_a = {set_0, ENTRY_D2};
      end
      default: begin
      end
    endcase
  end

  assign wr_data_a = mul_result;

  // determinant
  logic [35:0] add_a;
  logic [35:0] add_b;
  logic        add_issue;

  assign add_issue = live_0 && phase == 4'd12;
  assign rd_select_c = 16'd1 << {set_0, ENTRY_D1};
  assign rd_select_d = 16'd1 << {set_0, ENTRY_D2};

  always_ff @(posedge clk) begin
    if (add_issue) begin
      add_a <= rd_data_c;
      add_b <= rd_data_d;
    end
  end

  logic [17:0] det_re;
  logic [17:0] det_im;

  solver_subtract u_subtract_re (
    .minuend    (add_a[17:0]),
    .subtrahend (add_b[17:0]),
    .difference (det_re)
  );

  solver_subtract u_subtract_im (
    .minuend    (add_a[35:18]),
    .subtrahend (add_b[35:18]),
    .difference (det_im)
  );

  // reciprocal
  logic        recip_load;
  logic [17:0] recip;

  assign recip_load = mul_valid && phase == 4'd2;

  solver_recip u_recip (
    .clk     (clk),
    .rst     (rst),
    .load    (recip_load),
    .norm_in (mul_result[17:0]),
    .norm    (norm),
    .recip   (recip)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ill <= '0;
    end else if (live_1 && phase == 4'd3) begin
      ill[set_1] <= norm < {2'b00, threshold_q} || norm == 18'd0;
    end
  end

  // pilot reads
  logic [63:0] pilot;
  logic        pair_0_dc;
  logic        pilot_read;
  logic [6:0]  pilot_word;

  assign pair_0_dc = pair_0 == 6'd0;
  assign pilot_read = live_0 && (phase == 4'd0 || phase == 4'd2);

  always_comb begin
    if (phase == 4'd0 || pair_0_dc) begin
      pilot_word = {1'b0, pair_0};
    end else begin
      pilot_word = 7'd64 - {1'b0, pair_0};
    end
  end

  // second write port: pilot values, determinant, reciprocal
  // Word 0 carries four real values for the DC and Nyquist pair.
  always_comb begin
    wr_en_b = 1'b0;
    wr_addr_b = {set_0, ENTRY_DET};
    wr_data_b = {det_im, det_re};
    case (phase)
      4'd3: begin
        wr_en_b = live_0;
        wr_addr_b = {set_0, ENTRY_H0K};
        wr_data_b = {18'(signed'(pilot[31:16])), 18'(signed'(pilot[15:0]))};
        if (pair_0_dc) begin
          wr_data_b[35:18] = '0;
        end
      end
      4'd4: begin
        wr_en_b = live_0;
        wr_addr_b = {set_0, ENTRY_H1K};
        wr_data_b = {18'(signed'(pilot[63:48])), 18'(signed'(pilot[47:32]))};
        if (pair_0_dc) begin
          wr_data_b = {18'd0, 18'(signed'(pilot[31:16]))};
        end
      end
      4'd5: begin
        wr_en_b = live_0;
        wr_addr_b = {set_0, ENTRY_H0M};
        wr_data_b = {18'(signed'(pilot[31:16])), 18'(signed'(pilot[15:0]))};
        if (pair_0_dc) begin
          wr_data_b = {18'd0, 18'(signed'(pilot[63:48]))};
        end
      end
      4'd6: begin
        wr_en_b = live_0;
        wr_addr_b = {set_0, ENTRY_H1M};
        wr_data_b = {18'(signed'(pilot[63:48])), 18'(signed'(pilot[47:32]))};
        if (pair_0_dc) begin
          wr_data_b[35:18] = '0;
        end
      end
      4'd12: begin
        wr_en_b = live_1 && well_1;
        wr_addr_b = {set_1, ENTRY_R};
        wr_data_b = {18'd0, recip};
      end
      4'd13: begin
        wr_en_b = live_0;
        wr_addr_b = {set_0, ENTRY_DET};
        wr_data_b = {det_im, det_re};
      end
      default: begin
      end
    endcase
  end

  // pilot memory port, shared with the window when idle
  logic window_req;
  logic window_access;
  logic window_read;

  assign window_req = pil_req && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pil_mem_ce <= 1'b0;
      pil_mem_we <= 1'b0;
    end else begin
      pil_mem_ce <= pilot_read || window_req;
      pil_mem_we <= window_req && pil_write;
    end
  end

  always_ff @(posedge clk) begin
    if (window_req) begin
      pil_mem_addr <= pil_row;
    end else if (pilot_read) begin
      pil_mem_addr <= pilot_word;
    end
  end

  always_ff @(posedge clk) begin
    if (window_req && pil_write) begin
      pil_mem_wdata <= pil_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_access <= 1'b0;
      window_read <= 1'b0;
      pil_ack <= 1'b0;
    end else begin
      window_access <= window_req;
      window_read <= window_access && !pil_mem_we;
      pil_ack <= window_read || (window_access && pil_mem_we);
    end
  end

  always_ff @(posedge clk) begin
    if (window_read || (live_0 && (phase == 4'd2 || phase == 4'd4))) begin
      pilot <= pil_mem_rdata;
    end
  end

  assign pil_rdata = pilot;

  // coefficient rows
  // Pair 0 packs the real parts of all four results into word 0, so its
  // first two fields are taken back from the row register at phase 9.
  logic [31:0] coef_a_m;
  logic [31:0] coef_b_k;
  logic [31:0] result_16;

  assign result_16 = {mul_result[33:18], mul_result[15:0]};

  always_ff @(posedge clk) begin
    if (mul_valid && phase == 4'd6) begin
      coef_a_m <= result_16;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_valid && phase == 4'd7) begin
      coef_b_k <= result_16;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wr_en <= 1'b0;
    end else begin
      coef_wr_en <= mul_valid && ((phase == 4'd8 && pair_2 != 6'd0) || phase == 4'd9);
    end
  end

  // the row registers are read only under coef_wr_en, so they have no reset
  always_ff @(posedge clk) begin
    if (mul_valid && phase == 4'd8) begin
      coef_wr_bank <= !select[pair_2];
      coef_wr_row <= {1'b0, pair_2};
      coef_wr_data <= {coef_b_k, result_16};
    end else if (mul_valid && phase == 4'd9) begin
      if (pair_2 == 6'd0) begin
        coef_wr_data <= {coef_a_m[15:0], result_16[15:0], coef_wr_data[47:32], coef_wr_data[15:0]};
      end else begin
        coef_wr_row <= 7'd64 - {1'b0, pair_2};
        coef_wr_data <= {result_16, coef_a_m};
      end
    end
  end

  // marks
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= live_2 && well_2 && phase == 4'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (live_2 && well_2 && phase == 4'd10) begin
      mark_pair <= pair_2;
    end
  end

  // apb_regs holds the window and the trigger while the solver runs
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(pil_req && busy));
      assert (!(trigger && busy));
      assert (!(pil_req && (window_access || window_read)));
      assert (!(trigger && (window_access || window_read)));
    end
  end

endmodule
