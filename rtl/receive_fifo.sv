// Receive FIFO with credit return
module receive_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic [1:0]  pop_count,
  output logic [31:0] head_word,
  output logic [31:0] second_word,
  output logic [31:0] third_word,
  output logic        has_one,
  output logic        has_two,
  output logic        has_three,
  output logic        credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      write_pointer_q;
  logic [DEPTH-1:0]      read_pointer_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] owed_q;
  logic                  has_one_q;
  logic                  has_two_q;
  logic                  has_three_q;
  logic                  credit_q;

  logic [31:0]           entry [DEPTH];
  logic [DEPTH-1:0]      second_pointer;
  logic [DEPTH-1:0]      third_pointer;
  logic [DEPTH-1:0]      next_read_pointer;
  logic [COUNT_BITS-1:0] next_count;
  logic [COUNT_BITS:0]   owed_total;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input int steps);
    logic [DEPTH-1:0] result;
    result = '0;
    for (int index = 0; index < DEPTH; index++) begin
      result[(index + steps) % DEPTH] = pointer[index];
    end
    return result;
  endfunction

  // entries, written at the tail
  // The entries have no reset. The count guards them, and a reset of
  // the 32-bit entries would cost an AND gate a bit.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid && rst_n && write_pointer_q[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_data;
    end

    assign entry[index] = word_q;
  end

  // head words
  assign second_pointer = rotate(read_pointer_q, 1);
  assign third_pointer = rotate(read_pointer_q, 2);

  always_comb begin
    head_word = '0;
    second_word = '0;
    third_word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_word = head_word | (entry[index] & {32{read_pointer_q[index]}});
      second_word = second_word | (entry[index] & {32{second_pointer[index]}});
      third_word = third_word | (entry[index] & {32{third_pointer[index]}});
    end
  end

  // pointers and count
  always_comb begin
    case (pop_count)
      2'd1: next_read_pointer = rotate(read_pointer_q, 1);
      2'd2: next_read_pointer = rotate(read_pointer_q, 2);
      2'd3: next_read_pointer = rotate(read_pointer_q, 3);
      default: next_read_pointer = read_pointer_q;
    endcase
  end

  assign next_count = count_q + COUNT_BITS'(write_valid) - COUNT_BITS'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= DEPTH'(1);
      read_pointer_q <= DEPTH'(1);
      count_q <= '0;
      has_one_q <= 1'b0;
      has_two_q <= 1'b0;
      has_three_q <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= rotate(write_pointer_q, 1);
      end
      read_pointer_q <= next_read_pointer;
      count_q <= next_count;
      has_one_q <= (next_count >= COUNT_BITS'(1));
      has_two_q <= (DEPTH >= 2) && (next_count >= COUNT_BITS'(2));
      has_three_q <= (DEPTH >= 3) && (next_count >= COUNT_BITS'(3));
    end
  end

  // Return one credit a cycle. An instruction can pop up to three words
  // at once, so the extra credits wait in a counter.
  assign owed_total = {1'b0, owed_q} + (COUNT_BITS + 1)'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= (owed_total != '0);
      if (owed_total != '0) begin
        owed_q <= COUNT_BITS'(owed_total - 1'b1);
      end else begin
        owed_q <= '0;
      end
    end
  end

  assign has_one = has_one_q;
  assign has_two = has_two_q;
  assign has_three = has_three_q;
  assign credit = credit_q;

endmodule
