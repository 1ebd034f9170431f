// Unload realignment and output FIFO
module unload_fifo #(
  parameter int READ_LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue,
  input  logic         issue_last,
  output logic         room,
  output logic         lanes_pending,
  output logic         empty,

  input  logic         reply,
  input  logic [3:0]   reply_halted,

  input  logic [127:0] chain_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [128:0] out_data
);

  import lepe_pkg::*;

  localparam int DEPTH = UNLOAD_FIFO_DEPTH;
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int STAGES = READ_LATENCY + 7;

  logic [SLOT_BITS-1:0]                write_slot_q;
  logic [SLOT_BITS-1:0]                read_slot_q;
  logic [DEPTH-1:0]                    head_onehot_q;
  logic [SLOT_BITS:0]                  reserved_q;
  logic [STAGES-1:0]                   stage_valid_q;
  logic [STAGES-1:0][SLOT_BITS-1:0]    stage_slot_q;
  logic [STAGES-1:0]                   stage_last_q;
  logic [DEPTH-1:0]                    complete_q;
  logic [DEPTH-1:0]                    last_q;
  logic [31:0]                         lane_word [DEPTH][4];

  logic [3:0]                          lane_write;
  logic [3:0][SLOT_BITS-1:0]           lane_slot;
  logic                                head_complete;
  logic                                pop;

  // Lane k of a read issued into the wave in cycle t reaches the engine in
  // cycle t + READ_LATENCY + 2k, so each lane is written on its own tap.
  for (genvar lane = 0; lane < 4; lane++) begin : g_tap
    assign lane_write[lane] = stage_valid_q[READ_LATENCY + 2*lane];
    assign lane_slot[lane] = stage_slot_q[READ_LATENCY + 2*lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_slot_q <= '0;
      stage_last_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], issue};
      stage_slot_q <= {stage_slot_q[STAGES-2:0], write_slot_q};
      stage_last_q <= {stage_last_q[STAGES-2:0], issue_last};
    end
  end

  assign lanes_pending = |stage_valid_q;

  // The binary read slot selects the wide data, and a one-hot copy keeps the
  // pop decision off its heavily loaded select lines.
  assign head_complete = |(complete_q & head_onehot_q);

  // entry reservation, one for each read or reply
  assign pop = out_ready && head_complete;
  assign room = !reserved_q[SLOT_BITS];
  assign empty = (reserved_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      read_slot_q <= '0;
      head_onehot_q <= DEPTH'(1);
      reserved_q <= '0;
    end else begin
      if (issue || reply) begin
        write_slot_q <= write_slot_q + 1'b1;
      end
      if (pop) begin
        read_slot_q <= read_slot_q + 1'b1;
        head_onehot_q <= {head_onehot_q[DEPTH-2:0], head_onehot_q[DEPTH-1]};
      end
      reserved_q <= reserved_q + (SLOT_BITS+1)'(issue || reply) - (SLOT_BITS+1)'(pop);
    end
  end

  // An entry is complete once its last lane or the reply is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= '0;
      last_q <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (reply && (write_slot_q == SLOT_BITS'(slot))) begin
          complete_q[slot] <= 1'b1;
          last_q[slot] <= 1'b1;
        end else if (lane_write[3] && (lane_slot[3] == SLOT_BITS'(slot))) begin
          complete_q[slot] <= 1'b1;
          last_q[slot] <= stage_last_q[READ_LATENCY + 6];
        end else if (pop && head_onehot_q[slot]) begin
          complete_q[slot] <= 1'b0;
        end
      end
    end
  end

  // lane storage, one clock gate per lane of each entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic        lane_here;
      logic        reply_here;
      logic        word_clk;
      logic [31:0] word_q;

      assign lane_here = lane_write[lane] && (lane_slot[lane] == SLOT_BITS'(slot));
      assign reply_here = reply && (write_slot_q == SLOT_BITS'(slot));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (lane_here || reply_here || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          word_q <= '0;
        end else if (reply_here) begin
          word_q <= (lane == 0) ? {28'd0, reply_halted} : 32'd0;
        end else begin
          word_q <= chain_data[32*lane +: 32];
        end
      end

      assign lane_word[slot][lane] = word_q;
    end
  end

  // head entry toward the output slice
  assign out_valid = head_complete;
  assign out_data = {last_q[read_slot_q], lane_word[read_slot_q][3], lane_word[read_slot_q][2],
                     lane_word[read_slot_q][1], lane_word[read_slot_q][0]};

endmodule
