// Returned-sum actions and step-size broadcast
module reduction_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [33:0] net_in_data,
  input  logic        net_in_valid,
  output logic        net_in_ready,

  output logic [31:0] bcast_data,
  output logic        bcast_valid,
  input  logic [3:0]  bcast_credit,

  input  logic        clear_numerator,
  output logic        action_busy,
  output logic [31:0] numerator
);

  import lepe_pkg::*;

  localparam int CREDIT_BITS = $clog2(BCAST_FIFO_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_START = CREDIT_BITS'(BCAST_FIFO_DEPTH);

  logic                       idle_q;
  logic                       out_of_reset_q;
  logic [31:0]                value_q;
  logic [1:0]                 tag_q;
  logic                       value_pending_q;
  logic                       divide_start_q;
  logic                       divide_running_q;
  logic [31:0]                dividend_q;
  logic [31:0]                divisor_q;
  logic                       quotient_pending_q;
  logic [31:0]                quotient_q;
  logic [31:0]                numerator_q;
  logic [3:0][CREDIT_BITS-1:0] credit_q;
  logic                       bcast_valid_q;
  logic [31:0]                bcast_data_q;

  logic                       accept;
  logic [1:0]                 in_tag;
  logic [31:0]                in_value;
  logic                       divider_valid;
  logic [31:0]                divider_quotient;
  logic                       credit_ok;
  logic                       send_value;
  logic                       send_quotient;
  logic                       send;
  logic                       value_pending_next;
  logic                       divide_running_next;
  logic                       quotient_pending_next;

  assign in_tag = net_in_data[33:32];
  assign in_value = net_in_data[31:0];
  // Ready comes from registers only, because the reset input has no time
  // left to reach the port. It rises one cycle after the reset ends.
  assign net_in_ready = idle_q && out_of_reset_q;
  assign accept = net_in_valid && net_in_ready;

  // every tile needs a free broadcast entry
  always_comb begin
    credit_ok = 1'b1;
    for (int tile = 0; tile < 4; tile++) begin
      if (credit_q[tile] == '0) begin
        credit_ok = 1'b0;
      end
    end
  end

  // v goes out before any quotient of the same action
  assign send_value = value_pending_q && credit_ok;
  assign send_quotient = !value_pending_q && (quotient_pending_q || divider_valid) && credit_ok;
  assign send = send_value || send_quotient;

  assign value_pending_next = value_pending_q && !send_value;
  assign divide_running_next = divide_running_q && !divider_valid;
  assign quotient_pending_next = (quotient_pending_q || divider_valid) && !send_quotient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_of_reset_q <= 1'b0;
    end else begin
      out_of_reset_q <= 1'b1;
    end
  end

  // accept a returned sum and set up its action
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
      value_q <= '0;
      tag_q <= '0;
      value_pending_q <= 1'b0;
      divide_start_q <= 1'b0;
      divide_running_q <= 1'b0;
      dividend_q <= '0;
      divisor_q <= '0;
    end else if (accept) begin
      idle_q <= 1'b0;
      value_q <= in_value;
      tag_q <= in_tag;
      value_pending_q <= (in_tag != TAG_ALPHA);
      divide_start_q <= (in_tag == TAG_ALPHA) || (in_tag == TAG_BETA);
      divide_running_q <= (in_tag == TAG_ALPHA) || (in_tag == TAG_BETA);
      if (in_tag == TAG_ALPHA) begin
        dividend_q <= numerator_q;
        divisor_q <= in_value;
      end else begin
        dividend_q <= in_value;
        divisor_q <= numerator_q;
      end
    end else begin
      idle_q <= !(value_pending_next || divide_running_next || quotient_pending_next);
      value_pending_q <= value_pending_next;
      divide_start_q <= 1'b0;
      divide_running_q <= divide_running_next;
    end
  end

  // step-size divider
  fp_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (divide_start_q),
    .in_a        (dividend_q),
    .in_b        (divisor_q),
    .out_valid   (divider_valid),
    .out_quotient(divider_quotient),
    .busy        ()
  );

  // Hold a quotient that cannot go out at once, because the tiles have no
  // free entry or v of the same action is still waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_pending_q <= 1'b0;
      quotient_q <= '0;
    end else begin
      quotient_pending_q <= quotient_pending_next;
      if (divider_valid) begin
        quotient_q <= divider_quotient;
      end
    end
  end

  // numerator N, a ring clear wins over an update in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numerator_q <= '0;
    end else if (clear_numerator) begin
      numerator_q <= '0;
    end else if (accept && (in_tag == TAG_KEEP)) begin
      numerator_q <= in_value;
    end else if (send_quotient && (tag_q == TAG_BETA)) begin
      numerator_q <= value_q;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
      bcast_data_q <= '0;
    end else begin
      bcast_valid_q <= send;
      if (send_value) begin
        bcast_data_q <= value_q;
      end else if (send_quotient) begin
        bcast_data_q <= quotient_pending_q ? quotient_q : divider_quotient;
      end
    end
  end

  // broadcast credits, one counter per tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < 4; tile++) begin
        credit_q[tile] <= CREDIT_START;
      end
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        credit_q[tile] <= credit_q[tile] + CREDIT_BITS'(bcast_credit[tile]) - CREDIT_BITS'(send);
      end
    end
  end

  assign bcast_valid = bcast_valid_q;
  assign bcast_data = bcast_data_q;
  assign action_busy = !idle_q;
  assign numerator = numerator_q;

endmodule
