`timescale 1ns / 1ps

module out_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic        in_first;
  logic [13:0] in_re;
  logic [13:0] in_im;
  logic        out_even_valid;
  logic        out_odd_valid;
  logic [15:0] out_even_data;
  logic [15:0] out_odd_data;
  logic        mem_wr_en;
  logic [5:0]  mem_wr_addr;
  logic [63:0] mem_wr_data;
  logic        mem_rd_en;
  logic [5:0]  mem_rd_addr;
  logic [63:0] mem_rd_data;
  logic        busy;

  always #0.5 clk = ~clk;

  out_stage u_out_stage (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_re          (in_re),
    .in_im          (in_im),
    .out_even_valid (out_even_valid),
    .out_odd_valid  (out_odd_valid),
    .out_even_data  (out_even_data),
    .out_odd_data   (out_odd_data),
    .mem_wr_en      (mem_wr_en),
    .mem_wr_addr    (mem_wr_addr),
    .mem_wr_data    (mem_wr_data),
    .mem_rd_en      (mem_rd_en),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_data    (mem_rd_data),
    .busy           (busy)
  );

  sram_out u_out_mem (
    .clk     (clk),
    .wr_en   (mem_wr_en),
    .wr_addr (mem_wr_addr),
    .wr_data (mem_wr_data),
    .rd_en   (mem_rd_en),
    .rd_addr (mem_rd_addr),
    .rd_data (mem_rd_data)
  );

  localparam int MAX_CYCLES = 65536;

  logic [31:0] stimulus [MAX_CYCLES];
  logic [35:0] expected [MAX_CYCLES];
  logic [31:0] length [1];
  string       cases;
  int          errors;
  int          beats;
  int          first_in;
  int          first_out;

  task automatic report(input int cycle, input string what, input logic [35:0] want);
    errors++;
    if (errors <= 10) begin
      $display("mismatch cycle %0d %s: valid %b/%b even %h odd %h busy %b, expected %h",
               cycle, what, out_even_valid, out_odd_valid, out_even_data, out_odd_data, busy, want);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/units/out";
    end
    length[0] = 0;
    $readmemh({cases, "/length.hex"}, length);
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    if (length[0] == 0 || length[0] > MAX_CYCLES) begin
      $display("FAIL out_tb: no vectors in %s", cases);
      $finish;
    end

    errors = 0;
    beats = 0;
    first_in = -1;
    first_out = -1;
    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_re = 14'd0;
    in_im = 14'd0;

    // outputs of cycle c are checked before its inputs are applied
    for (int c = 0; c < int'(length[0]); c++) begin
      @(negedge clk);
      if (out_even_valid !== expected[c][32] || out_odd_valid !== expected[c][32]) begin
        report(c, "valid", expected[c]);
      end else if ({out_even_data, out_odd_data} !== expected[c][31:0]) begin
        report(c, "data", expected[c]);
      end
      if (expected[c][34:33] == 2'd0 && busy !== 1'b0) begin
        report(c, "busy high", expected[c]);
      end
      if (expected[c][34:33] == 2'd1 && busy !== 1'b1) begin
        report(c, "busy low", expected[c]);
      end
      if (out_even_valid === 1'b1) begin
        beats++;
        if (first_out < 0) begin
          first_out = c;
        end
      end
      {rst, in_first, in_valid, in_re, in_im} = stimulus[c][30:0];
      if (in_first && !rst && first_in < 0) begin
        first_in = c;
      end
    end

    $display("out_tb: %0d cycles, %0d beats, first in_first to first beat %0d cycles",
             length[0], beats, first_out - first_in);
    if (errors == 0 && beats > 0) begin
      $display("PASS out_tb: 0 mismatches");
    end else begin
      $display("FAIL out_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
