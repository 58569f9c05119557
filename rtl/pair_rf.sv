module pair_rf (
  input  logic        clk,
  input  logic        w0_en,
  input  logic [5:0]  w0_addr,
  input  logic [23:0] w0_data,
  input  logic        w1_en,
  input  logic [5:0]  w1_addr,
  input  logic [23:0] w1_data,
  input  logic [5:0]  r0_addr,
  output logic [23:0] r0_data,
  input  logic [5:0]  r1_addr,
  output logic [23:0] r1_data
);

  function automatic logic [23:0] select4(
    input logic [1:0]  select,
    input logic [23:0] value0,
    input logic [23:0] value1,
    input logic [23:0] value2,
    input logic [23:0] value3
  );
    case (select)
      2'd0: select4 = value0;
      2'd1: select4 = value1;
      2'd2: select4 = value2;
      default: select4 = value3;
    endcase
  endfunction

  wire [63:0][23:0] entries;

  // every entry is written by W0 before a frame reads it, so the entries take no reset
  // W0 carries the newer frame, so it wins when both ports address one entry
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic        w0_hit;
    logic        w1_hit;
    logic [23:0] value;

    assign w0_hit = w0_en && w0_addr == 6'(e);
    assign w1_hit = w1_en && w1_addr == 6'(e);

    always_ff @(posedge clk) begin
      if (w0_hit) begin
        value <= w0_data;
      end else if (w1_hit) begin
        value <= w1_data;
      end
    end

    assign entries[e] = value;
  end

  // read trees
  // both addresses leave registers in pair_seq, and each tree ends at an operand
  // register, so a read is three 4:1 levels and the select fan-out
  logic [15:0][23:0] r0_first;
  logic [3:0][23:0]  r0_second;
  logic [15:0][23:0] r1_first;
  logic [3:0][23:0]  r1_second;

  for (genvar g = 0; g < 16; g++) begin : g_first_level
    assign r0_first[g] = select4(r0_addr[1:0], entries[4*g], entries[4*g+1], entries[4*g+2], entries[4*g+3]);
    assign r1_first[g] = select4(r1_addr[1:0], entries[4*g], entries[4*g+1], entries[4*g+2], entries[4*g+3]);
  end

  for (genvar g = 0; g < 4; g++) begin : g_second_level
    assign r0_second[g] = select4(r0_addr[3:2], r0_first[4*g], r0_first[4*g+1], r0_first[4*g+2], r0_first[4*g+3]);
    assign r1_second[g] = select4(r1_addr[3:2], r1_first[4*g], r1_first[4*g+1], r1_first[4*g+2], r1_first[4*g+3]);
  end

  assign r0_data = select4(r0_addr[5:4], r0_second[0], r0_second[1], r0_second[2], r0_second[3]);
  assign r1_data = select4(r1_addr[5:4], r1_second[0], r1_second[1], r1_second[2], r1_second[3]);

endmodule
