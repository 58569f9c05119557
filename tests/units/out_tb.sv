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

  // Same inputs and read data as u_out_stage, with the reset one edge earlier when early_rst is set. After that
  // edge each of its flops holds what the same flop of u_out_stage would hold had it taken the reset there.
  logic early_rst = 1'b0;
  logic early_any_rst;

  assign early_any_rst = rst | early_rst;

  out_stage u_early_stage (
    .clk            (clk),
    .rst            (early_any_rst),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_re          (in_re),
    .in_im          (in_im),
    .out_even_valid (),
    .out_odd_valid  (),
    .out_even_data  (),
    .out_odd_data   (),
    .mem_wr_en      (),
    .mem_wr_addr    (),
    .mem_wr_data    (),
    .mem_rd_en      (),
    .mem_rd_addr    (),
    .mem_rd_data    (mem_rd_data),
    .busy           ()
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

  // around a skewed load every write must be the loaded word at its row
  bit          guard_writes = 1'b0;
  string       skew_name;
  logic [5:0]  skew_row;
  logic [63:0] skew_word;
  int          skewed_loads;
  int          skewed_failures;

  always @(posedge clk) begin
    if (guard_writes && mem_wr_en && (mem_wr_addr !== skew_row || mem_wr_data !== skew_word)) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch skew %s: row %0d written with %h, expected row %0d with %h or no write",
                 skew_name, mem_wr_addr, mem_wr_data, skew_row, skew_word);
      end
    end
  end

  function automatic logic [15:0] extend(input logic [13:0] value);
    return {{2{value[13]}}, value};
  endfunction

  logic [5:0]  forced_addr;
  logic [13:0] forced_low_re;
  logic [13:0] forced_low_im;
  logic [13:0] forced_high_re;
  logic [13:0] forced_high_im;

  // The word of write_sample is loaded at edge E. The address and data flops set in mask (bits 5:0 address, then
  // low_re, low_im, high_re, high_im) take the core reset at E, the others and mem_wr_en at E + 1. The force
  // lasts past E + 1, at which the memory samples the write.
  task automatic skewed_load(input string name, input logic [61:0] mask, input int write_sample,
                             input logic [27:0] low_sample, input logic [27:0] high_sample);
    logic [61:0] loaded;
    logic [61:0] early;
    int          errors_before;
    skew_name = name;
    errors_before = errors;

    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_re = 14'd0;
    in_im = 14'd0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // burst up to the write, the early instance takes the reset at E
    for (int c = 0; c <= write_sample; c++) begin
      in_valid = 1'b1;
      in_first = (c == 0);
      if (c == write_sample - 1) begin
        {in_re, in_im} = low_sample;
      end else if (c == write_sample) begin
        {in_re, in_im} = high_sample;
      end else begin
        {in_re, in_im} = 28'($urandom);
      end
      early_rst = (c == write_sample);
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;

    skew_row = u_out_stage.mem_wr_addr;
    skew_word = {extend(high_sample[13:0]), extend(high_sample[27:14]), extend(low_sample[13:0]),
                 extend(low_sample[27:14])};
    if (skew_row[4:0] != 5'(write_sample >> 1)) begin
      errors++;
      $display("mismatch skew %s: row %0d loaded for sample %0d", name, skew_row, write_sample);
    end
    guard_writes = 1'b1;

    loaded = {u_out_stage.high_im, u_out_stage.high_re, u_out_stage.low_im, u_out_stage.low_re,
              u_out_stage.mem_wr_addr};
    early = {u_early_stage.high_im, u_early_stage.high_re, u_early_stage.low_im, u_early_stage.low_re,
             u_early_stage.mem_wr_addr};
    {forced_high_im, forced_high_re, forced_low_im, forced_low_re, forced_addr} = (loaded & ~mask) | (early & mask);
    force u_out_stage.mem_wr_addr = forced_addr;
    force u_out_stage.low_re = forced_low_re;
    force u_out_stage.low_im = forced_low_im;
    force u_out_stage.high_re = forced_high_re;
    force u_out_stage.high_im = forced_high_im;
    rst = 1'b1;
    @(negedge clk);
    release u_out_stage.mem_wr_addr;
    release u_out_stage.low_re;
    release u_out_stage.low_im;
    release u_out_stage.high_re;
    release u_out_stage.high_im;
    early_rst = 1'b0;

    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    guard_writes = 1'b0;
    skewed_loads++;
    if (errors != errors_before) begin
      skewed_failures++;
    end
  endtask

  // Every mask is run with samples and their complements, so that each forced data bit differs from its
  // reset-edge value in one of the two runs.
  task automatic skewed_loads_all(input int random_masks);
    logic [61:0] mask;
    logic [27:0] low_sample;
    logic [27:0] high_sample;
    int          write_sample;
    int          seed;
    seed = 27;
    for (int m = 0; m < 3 + random_masks; m++) begin
      string name;
      write_sample = 55;
      if (m == 0) begin
        mask = 62'd1;
        name = "mem_wr_addr[0]";
      end else if (m == 1) begin
        mask = '1;
        name = "all address and data flops";
      end else if (m == 2) begin
        mask = {{56{1'b1}}, 6'd0};
        name = "all data flops";
      end else begin
        mask = {$random(seed), $random(seed)};
        write_sample = 9 + 2 * ($unsigned($random(seed)) % 24);
        name = $sformatf("mask %h sample %0d", mask, write_sample);
      end
      low_sample = 28'($random(seed));
      high_sample = 28'($random(seed));
      skewed_load(name, mask, write_sample, low_sample, high_sample);
      skewed_load({name, ", complement samples"}, mask, write_sample, ~low_sample, ~high_sample);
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

    // address and data flops reset one edge before mem_wr_en
    skewed_loads = 0;
    skewed_failures = 0;
    skewed_loads_all(24);

    $display("out_tb: %0d cycles, %0d beats, first in_first to first beat %0d cycles, %0d skewed loads (%0d failed)",
             length[0], beats, first_out - first_in, skewed_loads, skewed_failures);
    if (errors == 0 && beats > 0 && skewed_loads > 0) begin
      $display("PASS out_tb: 0 mismatches");
    end else begin
      $display("FAIL out_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
