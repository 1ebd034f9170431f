// Performance counters
module perf_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        clear,
  input  logic        count_issue,
  input  logic        count_active,
  input  logic        count_hold,
  output logic [31:0] issue_count,
  output logic [31:0] active_count,
  output logic [31:0] hold_count
);

  logic        issue_event_q;
  logic        active_event_q;
  logic        hold_event_q;
  logic [31:0] issue_q;
  logic [31:0] active_q;
  logic [31:0] hold_q;

  // Register the events first. Issue and hold come late from D, and the
  // counters then add them one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_event_q <= 1'b0;
      active_event_q <= 1'b0;
      hold_event_q <= 1'b0;
    end else begin
      issue_event_q <= count_issue && enable;
      active_event_q <= count_active && enable;
      hold_event_q <= count_hold && enable;
    end
  end

  // A clear wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_q <= '0;
      active_q <= '0;
      hold_q <= '0;
    end else begin
      issue_q <= issue_q + 32'(issue_event_q);
      active_q <= active_q + 32'(active_event_q);
      hold_q <= hold_q + 32'(hold_event_q);
    end
  end

  assign issue_count = issue_q;
  assign active_count = active_q;
  assign hold_count = hold_q;

endmodule
