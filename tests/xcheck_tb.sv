`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORE_LOW_CYCLES = 400;
  localparam int APB_RELEASE_CYCLES = 80;
  localparam int CORE_SETTLE = 3;
  localparam int APB_SETTLE = 3;
  localparam int CORE_RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic [15:0] in_frame = '0;
  logic [23:0] in_data = '0;
  wire         in_ready;
  wire         out_even_valid;
  wire         out_odd_valid;
  wire  [15:0] out_even_data;
  wire  [15:0] out_odd_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        scan_apb_in = 1'b0;
  wire         scan_apb_out;

  ghaghara dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .in_frame       (in_frame),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_even_valid (out_even_valid),
    .out_odd_valid  (out_odd_valid),
    .out_even_data  (out_even_data),
    .out_odd_data   (out_odd_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_apb_in    (scan_apb_in),
    .scan_apb_out   (scan_apb_out)
  );

  // clocks
  always #0.4444ns clk = ~clk;

  initial begin
    #3.1ns;
    forever #5ns pclk = ~pclk;
  end

  // edges seen with each reset low, and checked cycles
  int core_edges = 0;
  int apb_edges = 0;
  int core_checked = 0;
  int apb_checked = 0;
  int errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_edges <= apb_edges + 1;
    end
  end

  // The outputs are judged from three edges into each reset on, so the stretch,
  // the bank initialisation and the first cycles after them are all seen.
  always @(negedge clk) begin
    if (core_edges > CORE_SETTLE) begin
      core_checked <= core_checked + 1;
      if (unknown({in_ready, out_even_valid, out_odd_valid})) begin
        report("core control", {29'd0, in_ready, out_even_valid, out_odd_valid});
      end
      if (unknown({out_even_data, out_odd_data})) begin
        report("core data", {out_odd_data, out_even_data});
      end
      if (unknown(scan_out)) begin
        report("scan_out", {24'd0, scan_out});
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges > APB_SETTLE) begin
      apb_checked <= apb_checked + 1;
      if (unknown({pready, pslverr, scan_apb_out})) begin
        report("apb control", {29'd0, pready, pslverr, scan_apb_out});
      end
      if (unknown(prdata)) begin
        report("prdata", prdata);
      end
    end
  end

  // Icarus 13 gives $isunknown of a concatenation as 1, so a reduction stands in
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string what, input logic [31:0] value);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("xcheck: %s unknown at %0t ps: %b", what, $time, value);
    end
  endtask

  // one register read, refused with 0 while the core is in reset
  task automatic apb_read(input logic [11:0] address, input bit refused);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < 100) begin
      @(posedge pclk);
      waited = waited + 1;
    end
    if (pready !== 1'b1) begin
      $display("xcheck: read %h never ended", address);
      errors = errors + 1;
    end else if (pslverr !== refused || (refused && prdata !== 32'd0)) begin
      $display("xcheck: read %h ended with pslverr %b and prdata %h, expected pslverr %b%s", address, pslverr,
               prdata, refused, refused ? " with 0" : "");
      errors = errors + 1;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // The APB side is released first, so that one access meets the core's power-up reset and one its stretch
  // cycles, while registers that the core reset does not clear still hold their power-up value.
  initial begin
    repeat (APB_RELEASE_CYCLES) @(posedge clk);
    #0.3ns;
    presetn = 1'b1;
    apb_read(12'h004, 1'b1);
    repeat (CORE_LOW_CYCLES - APB_RELEASE_CYCLES) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
    apb_read(12'h004, 1'b1);
    repeat (CORE_RUN_CYCLES) @(posedge clk);
    apb_read(12'h004, 1'b0);
    apb_read(12'h000, 1'b0);
    repeat (100) @(posedge clk);

    if (core_checked < CORE_LOW_CYCLES || apb_checked < 20) begin
      $display("xcheck: too few cycles checked (%0d core, %0d apb)", core_checked, apb_checked);
      errors = errors + 1;
    end
    $display("xcheck: %0d core and %0d apb cycles checked, %0d unknown", core_checked, apb_checked, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("xcheck: watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
