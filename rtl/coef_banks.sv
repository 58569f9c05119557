module coef_banks (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [6:0]  rd_row,
  output logic [63:0] rd_data,
  input  logic        sol_wr_en,
  input  logic        sol_wr_bank,
  input  logic [6:0]  sol_wr_row,
  input  logic [63:0] sol_wr_data,
  input  logic        win_req,
  input  logic        win_write,
  input  logic        win_bank,
  input  logic [6:0]  win_row,
  input  logic [63:0] win_wdata,
  output logic        win_ack,
  output logic [63:0] win_rdata,
  output logic        init_busy,
  output logic        a_wr_en,
  output logic [6:0]  a_wr_addr,
  output logic [63:0] a_wr_data,
  output logic        a_rd_en,
  output logic [6:0]  a_rd_addr,
  input  logic [63:0] a_rd_data,
  output logic        b_wr_en,
  output logic [6:0]  b_wr_addr,
  output logic [63:0] b_wr_data,
  output logic        b_rd_en,
  output logic [6:0]  b_rd_addr,
  input  logic [63:0] b_rd_data
);

  localparam logic [63:0] PASS_WORD0 = 64'h4000_0000_0000_4000;
  localparam logic [63:0] PASS_WORD = 64'h0000_0000_0000_4000;

  logic window_write;
  logic window_read;

  assign window_write = win_req & win_write;
  assign window_read = win_req & ~win_write;

  // write register shared by both banks
  // The core reset reaches these flops at different edges. Only the enables reset, and row and word load
  // whatever the edge loads, so a write in progress is written whole at its row or not at all. The first
  // cycle out of reset raises the enables and loads row 0's initialisation write.
  logic        write_a;
  logic        write_b;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic        init_last;

  assign init_last = write_a && write_row == 7'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else if (init_busy) begin
      init_busy <= !init_last;
      write_a <= !init_last;
      write_b <= !init_last;
    end else if (sol_wr_en) begin
      write_a <= !sol_wr_bank;
      write_b <= sol_wr_bank;
    end else if (window_write) begin
      write_a <= !win_bank;
      write_b <= win_bank;
    end else begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      if (write_a) begin
        write_row <= write_row + 7'd1;
        write_data <= PASS_WORD;
      end else begin
        write_row <= 7'd0;
        write_data <= PASS_WORD0;
      end
    end else if (sol_wr_en) begin
      write_row <= sol_wr_row;
      write_data <= sol_wr_data;
    end else if (window_write) begin
      write_row <= win_row;
      write_data <= win_wdata;
    end
  end

  assign a_wr_en = write_a;
  assign a_wr_addr = write_row;
  assign a_wr_data = write_data;
  assign b_wr_en = write_b;
  assign b_wr_addr = write_row;
  assign b_wr_data = write_data;

  // read port, precoder or window
  assign a_rd_en = (rd_en & ~rd_bank) | (window_read & ~win_bank);
  assign b_rd_en = (rd_en & rd_bank) | (window_read & win_bank);
  assign a_rd_addr = rd_en ? rd_row : win_row;
  assign b_rd_addr = a_rd_addr;

  logic read_pending;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_pending <= rd_en | window_read;
      if (rd_en || window_read) begin
        read_bank <= rd_en ? rd_bank : win_bank;
      end
    end
  end

  // the bank select is the only gate between the macro outputs and the register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data <= 64'd0;
    end else if (read_pending) begin
      rd_data <= read_bank ? b_rd_data : a_rd_data;
    end
  end

  // window answer
  logic window_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_step <= 1'b0;
      win_ack <= 1'b0;
    end else begin
      window_step <= win_req;
      win_ack <= window_step;
    end
  end

  assign win_rdata = rd_data;

  // port sharing
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(sol_wr_en && window_write));
      assert (!(rd_en && window_read));
      assert (!(init_busy && (sol_wr_en || win_req || rd_en)));
    end
  end

endmodule
