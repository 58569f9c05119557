`timescale 1ns / 1ps

module pair_path_tb;

  localparam int MAX_CYCLES = 4096;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // vectors
  string       cases = "tests/cases/units/pair_path/";
  logic [26:0] stim [MAX_CYCLES];
  logic [39:0] expected [MAX_CYCLES];
  logic [63:0] bank_a [64];
  logic [63:0] bank_b [64];
  logic [35:0] config_words [3];
  int          cycles;

  // unit under test
  logic        fft_valid;
  logic        fft_first;
  logic [11:0] fft_re;
  logic [11:0] fft_im;
  logic        fft_tag;
  logic [63:0] coef_rd_data;
  logic [32:0] select;
  logic [32:0] select_next;
  logic        ifft_valid;
  logic        ifft_first;
  logic [11:0] ifft_re;
  logic [11:0] ifft_im;
  logic        coef_rd_en;
  logic        coef_rd_bank;
  logic [6:0]  coef_rd_row;
  logic        swap_apply;
  logic        busy;

  pair_path u_pair_path (
    .clk          (clk),
    .rst          (rst),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_tag      (fft_tag),
    .coef_rd_data (coef_rd_data),
    .select       (select),
    .select_next  (select_next),
    .ifft_valid   (ifft_valid),
    .ifft_first   (ifft_first),
    .ifft_re      (ifft_re),
    .ifft_im      (ifft_im),
    .coef_rd_en   (coef_rd_en),
    .coef_rd_bank (coef_rd_bank),
    .coef_rd_row  (coef_rd_row),
    .swap_apply   (swap_apply),
    .busy         (busy)
  );

  // stimulus, one vector line per cycle after reset
  int cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always_comb begin
    if (!rst && cycle < cycles) begin
      {fft_tag, fft_first, fft_valid, fft_im, fft_re} = stim[cycle];
    end else begin
      {fft_tag, fft_first, fft_valid, fft_im, fft_re} = '0;
    end
  end

  // coefficient banks with a two-cycle read
  // between reads the data is random, so that a row taken in the wrong cycle shows
  logic       read_en;
  logic       read_bank;
  logic [6:0] read_row;

  always_ff @(posedge clk) begin
    read_en <= coef_rd_en;
    read_bank <= coef_rd_bank;
    read_row <= coef_rd_row;
    if (read_en) begin
      coef_rd_data <= read_bank ? bank_b[read_row[5:0]] : bank_a[read_row[5:0]];
    end else begin
      coef_rd_data <= {$urandom, $urandom};
    end
  end

  // select register with one set of marks, applied on swap_apply
  logic [32:0] marks;

  assign select_next = select ^ marks;

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= config_words[1][32:0];
      marks <= config_words[2][32:0];
    end else if (swap_apply) begin
      select <= select_next;
      marks <= '0;
    end
  end

  // checks, every output in every cycle
  int mismatches = 0;
  int samples = 0;
  int rows = 0;
  int swaps = 0;

  task automatic report(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("cycle %0d: %s is %h, expected %h", cycle, what, seen, wanted);
    end
  endtask

  always @(negedge clk) begin
    if (!rst && cycle < cycles) begin
      if (busy !== expected[cycle][36]) begin
        report("busy", 32'(busy), 32'(expected[cycle][36]));
      end
      if (swap_apply !== expected[cycle][35]) begin
        report("swap_apply", 32'(swap_apply), 32'(expected[cycle][35]));
      end
      if (swap_apply) begin
        swaps++;
      end
      if (coef_rd_en !== expected[cycle][34]) begin
        report("coef_rd_en", 32'(coef_rd_en), 32'(expected[cycle][34]));
      end else if (coef_rd_en) begin
        rows++;
        if ({coef_rd_bank, coef_rd_row} !== expected[cycle][33:26]) begin
          report("coef_rd_bank and row", 32'({coef_rd_bank, coef_rd_row}), 32'(expected[cycle][33:26]));
        end
      end
      if ({ifft_valid, ifft_first} !== expected[cycle][25:24]) begin
        report("ifft_valid and first", 32'({ifft_valid, ifft_first}), 32'(expected[cycle][25:24]));
      end else if (ifft_valid) begin
        samples++;
        if ({ifft_im, ifft_re} !== expected[cycle][23:0]) begin
          report("ifft_im and re", 32'({ifft_im, ifft_re}), 32'(expected[cycle][23:0]));
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "stim.hex"}, stim);
    $readmemh({cases, "expect.hex"}, expected);
    $readmemh({cases, "bank_a.hex"}, bank_a);
    $readmemh({cases, "bank_b.hex"}, bank_b);
    $readmemh({cases, "config.hex"}, config_words);
    cycles = int'(config_words[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $display("FAIL pair_path: vector length %0d unusable", cycles);
      $finish;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == cycles);
    @(negedge clk);

    if (samples == 0 || rows == 0 || swaps == 0) begin
      mismatches++;
      $display("no frame, row or swap was seen");
    end
    $display("checked %0d ifft samples, %0d coefficient rows, %0d swaps over %0d cycles", samples, rows, swaps, cycles);
    if (mismatches == 0) begin
      $display("PASS pair_path: 0 mismatches");
    end else begin
      $display("FAIL pair_path: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
