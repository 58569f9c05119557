module apb_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_err,
  output logic [31:0] ack_rdata,

  input  logic        init_busy,
  input  logic        solver_busy,
  input  logic        solver_done,
  input  logic        mark_valid,
  input  logic [5:0]  mark_pair,
  input  logic        engine_busy,
  input  logic [15:0] round_now,
  input  logic        round_known,
  input  logic        round_reached,
  input  logic        frame_start,
  input  logic        err_align,
  input  logic        err_broken,
  input  logic        swap_apply,

  output logic        enable,
  output logic        swap_pending,
  output logic [15:0] swap_round,
  output logic [32:0] select,
  output logic [32:0] select_next,
  output logic        trigger,
  output logic [15:0] threshold,
  output logic        arm,

  output logic        pil_req,
  output logic        pil_write,
  output logic [6:0]  pil_row,
  output logic [63:0] pil_wdata,
  input  logic        pil_ack,
  input  logic [63:0] pil_rdata,

  output logic        win_req,
  output logic        win_write,
  output logic        win_bank,
  output logic [6:0]  win_row,
  output logic [63:0] win_wdata,
  input  logic        win_ack,
  input  logic [63:0] win_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CHECK,
    EXECUTE,
    WAIT,
    DONE
  } state_t;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SOLVE = 8'h02;
  localparam logic [7:0] THRESHOLD = 8'h03;
  localparam logic [7:0] SWAP_ROUND = 8'h04;
  localparam logic [7:0] SWAP_ARM = 8'h05;
  localparam logic [7:0] ROUND = 8'h06;
  localparam logic [7:0] FRAMES = 8'h07;
  localparam logic [7:0] SELECT0 = 8'h08;
  localparam logic [7:0] SELECT1 = 8'h09;
  localparam logic [7:0] MARKS0 = 8'h0A;
  localparam logic [7:0] MARKS1 = 8'h0B;
  localparam logic [7:0] ERR_ALIGN = 8'h0C;
  localparam logic [7:0] ERR_BROKEN = 8'h0D;
  localparam logic [7:0] SOLVER_CYCLES = 8'h0E;

  state_t state;

  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;

  logic        is_reg;
  logic        is_pilot;
  logic        is_bank;
  logic        mapped;
  logic [5:0]  pair;
  logic [5:0]  partner;
  logic        self_paired;
  logic        round_passed;

  logic        refuse;
  logic        partner_written;

  logic        init;
  logic        solving;
  logic        solve_ended;
  logic [32:0] marks;
  logic [63:0] row_written;
  logic [31:0] staging;
  logic        window_write;
  logic        window_bank;
  logic [6:0]  window_row;
  logic [63:0] window_wdata;
  logic [31:0] frames;
  logic [15:0] align_count;
  logic [15:0] broken_count;
  logic [15:0] solver_cycles;
  logic        counting;

  logic        busy_any;
  logic [6:0]  row;
  logic        high_half;
  logic        arm_accepted;
  logic        solve_accepted;
  logic        clear_align;
  logic        clear_broken;
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign busy_any = solving || solver_busy;
  assign row = cmd_addr[7:1];
  assign high_half = cmd_addr[0];

  // requests that pass every check, in EXECUTE
  assign solve_accepted = state == EXECUTE && !refuse && is_reg && cmd_write && cmd_addr[7:0] == SOLVE && cmd_wdata[0];
  assign arm_accepted = state == EXECUTE && !refuse && is_reg && cmd_write && cmd_addr[7:0] == SWAP_ARM && cmd_wdata[0];
  assign clear_align = state == EXECUTE && is_reg && cmd_write && cmd_addr[7:0] == ERR_ALIGN;
  assign clear_broken = state == EXECUTE && is_reg && cmd_write && cmd_addr[7:0] == ERR_BROKEN;
  assign arm = arm_accepted;

  assign status_word = {26'd0, solve_ended, round_known, engine_busy, swap_pending, busy_any, init};

  always_comb begin
    read_word = '0;
    case (cmd_addr[7:0])
      CTRL: read_word = {31'd0, enable};
      STATUS: read_word = status_word;
      THRESHOLD: read_word = {16'd0, threshold};
      SWAP_ROUND: read_word = {16'd0, swap_round};
      ROUND: read_word = {15'd0, round_known, round_now};
      FRAMES: read_word = frames;
      SELECT0: read_word = select[31:0];
      SELECT1: read_word = {31'd0, select[32]};
      MARKS0: read_word = marks[31:0];
      MARKS1: read_word = {31'd0, marks[32]};
      ERR_ALIGN: read_word = {16'd0, align_count};
      ERR_BROKEN: read_word = {16'd0, broken_count};
      SOLVER_CYCLES: read_word = {16'd0, solver_cycles};
      default: read_word = '0;
    endcase
  end

  // transfer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      pil_req <= 1'b0;
      win_req <= 1'b0;
    end else begin
      pil_req <= 1'b0;
      win_req <= 1'b0;
      case (state)
        IDLE: begin
          if (req && !ack) begin
            cmd_write <= req_write;
            cmd_addr <= req_addr;
            cmd_wdata <= req_wdata;
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          state <= DONE;
          if (!refuse) begin
            if (is_pilot && (high_half || !cmd_write)) begin
              pil_req <= 1'b1;
              state <= WAIT;
            end
            if (is_bank && (high_half || !cmd_write)) begin
              win_req <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (pil_ack || win_ack) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response, kept through a core reset so that an acknowledged transfer is answered whole
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      ack_err <= refuse;
      ack_rdata <= '0;
      if (!refuse && is_reg && !cmd_write) begin
        ack_rdata <= read_word;
      end
    end
    if (state == WAIT && pil_ack && !cmd_write) begin
      ack_rdata <= high_half ? pil_rdata[63:32] : pil_rdata[31:0];
    end
    if (state == WAIT && win_ack && !cmd_write) begin
      ack_rdata <= high_half ? win_rdata[63:32] : win_rdata[31:0];
    end
  end

  // a request withdrawn by the APB side gets no answer
  // the acknowledge has no reset, so it is unknown from power-up until the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst && (state == DONE || !req)) begin
      ack <= req;
    end
  end

  // decode
  always_ff @(posedge clk) begin
    if (rst) begin
      is_reg <= 1'b0;
      is_pilot <= 1'b0;
      is_bank <= 1'b0;
      mapped <= 1'b0;
      pair <= '0;
      partner <= '0;
      self_paired <= 1'b0;
      round_passed <= 1'b0;
    end else if (state == DECODE) begin
      is_reg <= cmd_addr[9:8] == 2'b00;
      is_pilot <= cmd_addr[9:8] == 2'b01;
      is_bank <= cmd_addr[9];
      mapped <= cmd_addr[9:8] != 2'b00 || cmd_addr[7:0] <= SOLVER_CYCLES;
      pair <= row[5] && row[4:0] != 5'd0 ? 6'd0 - row[5:0] : row[5:0];
      partner <= 6'd0 - row[5:0];
      self_paired <= row[4:0] == 5'd0;
      round_passed <= round_reached;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst) begin
      refuse <= 1'b0;
      partner_written <= 1'b0;
    end else if (state == CHECK) begin
      partner_written <= self_paired || row_written[partner];
      refuse <= 1'b0;
      if (!mapped) begin
        refuse <= 1'b1;
      end
      if (is_reg && cmd_write) begin
        case (cmd_addr[7:0])
          SOLVE: refuse <= cmd_wdata[0] && (init || busy_any || swap_pending);
          SWAP_ARM: refuse <= cmd_wdata[0] && (init || busy_any || swap_pending || round_passed);
          SWAP_ROUND: refuse <= swap_pending;
          default: ;
        endcase
      end
      if (is_pilot && busy_any) begin
        refuse <= 1'b1;
      end
      if (is_bank && !cmd_write && (enable || engine_busy || init)) begin
        refuse <= 1'b1;
      end
      if (is_bank && cmd_write && (init || busy_any || swap_pending)) begin
        refuse <= 1'b1;
      end
      if (is_bank && cmd_write && !row[6] && select[pair] == cmd_addr[8]) begin
        refuse <= 1'b1;
      end
    end
  end

  // window requests, one set of registers for both windows
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= '0;
      window_write <= 1'b0;
      window_bank <= 1'b0;
      window_row <= '0;
      window_wdata <= '0;
    end else if (state == EXECUTE && !refuse && (is_pilot || is_bank)) begin
      if (cmd_write && !high_half) begin
        staging <= cmd_wdata;
      end
      window_write <= cmd_write;
      window_bank <= cmd_addr[8];
      window_row <= row;
      window_wdata <= {cmd_wdata, staging};
    end
  end

  assign pil_write = window_write;
  assign pil_row = window_row;
  assign pil_wdata = window_wdata;
  assign win_write = window_write;
  assign win_bank = window_bank;
  assign win_row = window_row;
  assign win_wdata = window_wdata;

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      threshold <= 16'h1000;
      swap_round <= '0;
    end else if (state == EXECUTE && !refuse && is_reg && cmd_write) begin
      if (cmd_addr[7:0] == CTRL) begin
        enable <= cmd_wdata[0];
      end
      if (cmd_addr[7:0] == THRESHOLD) begin
        threshold <= cmd_wdata[15:0];
      end
      if (cmd_addr[7:0] == SWAP_ROUND) begin
        swap_round <= cmd_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init <= 1'b1;
    end else begin
      init <= init_busy;
    end
  end

  // solver
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger <= 1'b0;
      solving <= 1'b0;
      solve_ended <= 1'b0;
      counting <= 1'b0;
      solver_cycles <= '0;
    end else begin
      trigger <= solve_accepted;
      if (solve_accepted) begin
        solving <= 1'b1;
        solve_ended <= 1'b0;
        counting <= 1'b1;
        solver_cycles <= '0;
      end else if (counting) begin
        if (solver_done) begin
          solving <= 1'b0;
          solve_ended <= 1'b1;
          counting <= 1'b0;
        end else if (solver_cycles != 16'hFFFF) begin
          solver_cycles <= solver_cycles + 16'd1;
        end
      end
    end
  end

  // select, marks and swap
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      select_next <= '0;
      marks <= '0;
      row_written <= '0;
      swap_pending <= 1'b0;
    end else begin
      select_next <= select ^ marks;
      if (swap_apply && swap_pending) begin
        select <= select_next;
        marks <= '0;
        row_written <= '0;
        swap_pending <= 1'b0;
      end else if (solve_accepted) begin
        marks <= '0;
        row_written <= '0;
      end else begin
        if (arm_accepted) begin
          swap_pending <= 1'b1;
        end
        if (mark_valid) begin
          marks[mark_pair] <= 1'b1;
        end
        if (state == EXECUTE && !refuse && is_bank && cmd_write && high_half && !row[6]) begin
          row_written[row[5:0]] <= 1'b1;
          if (partner_written) begin
            marks[pair] <= 1'b1;
          end
        end
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frames <= '0;
    end else if (frame_start) begin
      frames <= frames + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_count <= '0;
    end else if (clear_align) begin
      align_count <= '0;
    end else if (err_align && align_count != 16'hFFFF) begin
      align_count <= align_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      broken_count <= '0;
    end else if (clear_broken) begin
      broken_count <= '0;
    end else if (err_broken && broken_count != 16'hFFFF) begin
      broken_count <= broken_count + 16'd1;
    end
  end

  // interlocks that the refusals guarantee
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(swap_apply && !swap_pending));
      assert (!(mark_valid && !solving));
      assert (!(pil_req && solver_busy));
    end
  end

endmodule
