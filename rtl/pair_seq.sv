module pair_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic        fft_tag,
  input  logic [32:0] select,
  input  logic [32:0] select_next,
  output logic        w0_en,
  output logic [5:0]  w0_addr,
  output logic        r1_en,
  output logic [5:0]  r1_addr,
  output logic        r1_second,
  output logic        r1_special,
  output logic [4:0]  r1_pair,
  output logic [4:0]  inv_pair,
  output logic        w1_en,
  output logic [5:0]  w1_addr,
  output logic        r0_en,
  output logic [5:0]  r0_addr,
  output logic        ifft_valid,
  output logic        ifft_first,
  output logic        coef_rd_en,
  output logic        coef_rd_bank,
  output logic [6:0]  coef_rd_row,
  output logic        swap_apply,
  output logic        busy
);

  // first entry k of each pair step, the second entry is 64 - k (32 for step 0)
  localparam logic [4:0] PAIR_K [32] = '{
    5'd0,  5'd16, 5'd8,  5'd24, 5'd4,  5'd28, 5'd20, 5'd12,
    5'd2,  5'd30, 5'd18, 5'd14, 5'd10, 5'd22, 5'd26, 5'd6,
    5'd3,  5'd19, 5'd11, 5'd27, 5'd7,  5'd23, 5'd15, 5'd31,
    5'd1,  5'd17, 5'd9,  5'd25, 5'd5,  5'd21, 5'd13, 5'd29
  };

  // first cycle of each port activity, counted from fft_first
  localparam logic [5:0] R1_START = 6'd17;
  localparam logic [5:0] COEF_START = 6'd23;
  localparam logic [5:0] INV_START = 6'd31;
  localparam logic [5:0] W1_START = 6'd37;

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    bitrev6 = {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic logic [5:0] entry_of(input logic [5:0] step);
    logic [5:0] k;
    k = {1'b0, PAIR_K[step[5:1]]};
    if (!step[0]) begin
      entry_of = k;
    end else if (step[5:1] == 5'd0) begin
      entry_of = 6'd32;
    end else begin
      entry_of = 6'd0 - k;
    end
  endfunction

  function automatic logic [5:0] pair_of(input logic [5:0] step);
    if (step == 6'd1) begin
      pair_of = 6'd32;
    end else begin
      pair_of = {1'b0, PAIR_K[step[5:1]]};
    end
  endfunction

  // slot counter and frame flags
  // current holds the frame whose fft_first opened this slot, previous the one before
  logic [5:0] slot;
  logic       current;
  logic       previous;
  logic       current_tag;
  logic       run;

  assign busy = current | previous | ifft_valid;
  assign run = busy | fft_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 6'd0;
      current <= 1'b0;
      previous <= 1'b0;
      current_tag <= 1'b0;
    end else if (run) begin
      if (fft_first) begin
        slot <= 6'd1;
      end else if (current || previous) begin
        slot <= slot + 6'd1;
      end else begin
        slot <= 6'd0;
      end
      if (slot == 6'd63) begin
        previous <= current;
        current <= 1'b0;
      end
      if (fft_first) begin
        current <= 1'b1;
        current_tag <= fft_tag;
      end
    end
  end

  // write port W0 and read port R0 follow the slot counter directly
  assign w0_en = fft_valid;
  assign w0_addr = bitrev6(slot);
  assign r0_en = previous;
  assign r0_addr = bitrev6(slot);

  // activities one cycle ahead, so that every port control leaves a register
  logic       r1_next;
  logic [5:0] r1_step;
  logic       coef_next;
  logic [5:0] coef_step;
  logic [5:0] coef_pair;
  logic       apply_next;
  logic       bank_next;
  logic [4:0] inv_step;
  logic       w1_next;
  logic [5:0] w1_step;

  assign r1_next = (current && slot >= R1_START - 6'd1) || (previous && slot < R1_START - 6'd1);
  assign r1_step = slot - (R1_START - 6'd1);
  assign coef_next = (current && slot >= COEF_START - 6'd1) || (previous && slot < COEF_START - 6'd1);
  assign coef_step = slot - (COEF_START - 6'd1);
  assign coef_pair = pair_of(coef_step);
  assign apply_next = current && current_tag && slot == COEF_START - 6'd1;
  assign inv_step = 5'((slot - (INV_START - 6'd1)) >> 1);
  assign w1_next = (current && slot >= W1_START - 6'd1) || (previous && slot < W1_START - 6'd1);
  assign w1_step = slot - (W1_START - 6'd1);

  // select is loaded from select_next at the end of the swap_apply cycle, so the
  // bank of the row after it is taken from select_next as well
  always_comb begin
    if (apply_next || swap_apply) begin
      bank_next = select_next[coef_pair];
    end else begin
      bank_next = select[coef_pair];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_en <= 1'b0;
      r1_addr <= 6'd0;
      r1_second <= 1'b0;
      r1_special <= 1'b0;
      r1_pair <= 5'd0;
      coef_rd_en <= 1'b0;
      coef_rd_row <= 7'd0;
      coef_rd_bank <= 1'b0;
      swap_apply <= 1'b0;
      inv_pair <= 5'd0;
      w1_en <= 1'b0;
      w1_addr <= 6'd0;
      ifft_valid <= 1'b0;
      ifft_first <= 1'b0;
    end else if (run) begin
      r1_en <= r1_next;
      r1_addr <= entry_of(r1_step);
      r1_second <= r1_step[0];
      r1_special <= r1_step[5:1] == 5'd0;
      r1_pair <= PAIR_K[r1_step[5:1]];
      coef_rd_en <= coef_next;
      coef_rd_row <= {1'b0, entry_of(coef_step)};
      coef_rd_bank <= bank_next;
      swap_apply <= apply_next;
      inv_pair <= PAIR_K[inv_step];
      w1_en <= w1_next;
      w1_addr <= entry_of(w1_step);
      ifft_valid <= previous;
      ifft_first <= previous && slot == 6'd0;
    end
  end

  // schedule checks
  logic [6:0] r1_time;
  logic [6:0] w1_time;
  logic [6:0] r1_written;
  logic [6:0] w1_written;

  assign r1_time = slot >= R1_START ? {1'b0, slot} : {1'b0, slot} + 7'd64;
  assign w1_time = slot >= W1_START ? {1'b0, slot} : {1'b0, slot} + 7'd64;
  assign r1_written = {1'b0, bitrev6(r1_addr)};
  assign w1_written = {1'b0, bitrev6(w1_addr)};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!fft_first || slot == 6'd0);
      assert (fft_valid == (fft_first || (current && slot != 6'd0)));
      assert (!r1_en || r1_time > r1_written);
      assert (!r1_en || r1_time < r1_written + 7'd64);
      assert (!w1_en || w1_time < w1_written + 7'd64);
      assert (!(w0_en && w1_en && w0_addr == w1_addr));
    end
  end

endmodule
