// Load and unload engine
module dma_engine #(
  parameter int READ_LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] dma_in_tdata,
  input  logic         dma_in_tvalid,
  output logic         dma_in_tready,
  input  logic         dma_in_tlast,

  output logic [127:0] dma_out_tdata,
  output logic         dma_out_tvalid,
  input  logic         dma_out_tready,
  output logic         dma_out_tlast,

  output logic         load_valid,
  output logic         load_header,
  output logic [127:0] load_data,

  input  logic [127:0] unload_data,
  input  logic [3:0]   unload_halted,

  output logic [3:0]   halted,
  output logic         busy,
  output logic [3:0]   command
);

  import lepe_pkg::*;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_DATA,
    STATE_UNLOAD,
    STATE_SKIP
  } state_t;

  state_t        state_q;
  logic [3:0]    command_q;
  logic [3:0]    mask_q;
  logic [9:0]    address_q;
  logic [15:0]   length_q;
  logic          header_last_q;
  logic [15:0]   remaining_q;
  logic [3:0]    running_q;
  logic [3:0]    seen_low_q;
  logic [3:0]    chain_halted_q;
  logic          load_valid_q;
  logic          load_header_q;
  logic [127:0]  load_data_q;
  logic          load_clk;

  logic          beat_valid;
  logic          beat_ready;
  logic [127:0]  beat_data;
  logic          beat_last;
  logic          beat_take;
  logic          known_command;
  logic          tiles_halted;
  logic          send_header;
  logic          send_data;
  logic          issue;
  logic          issue_last;
  logic          reply;
  logic          room;
  logic          lanes_pending;
  logic          fifo_empty;
  logic          fifo_valid;
  logic          fifo_ready;
  logic [128:0]  fifo_data;
  logic [127:0]  header_word;

  // input slice
  skid_slice #(
    .WIDTH(129)
  ) u_in_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (dma_in_tvalid),
    .in_ready (dma_in_tready),
    .in_data  ({dma_in_tlast, dma_in_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_last, beat_data})
  );

  // packet state
  assign beat_ready = (state_q == STATE_IDLE) || (state_q == STATE_DATA) || (state_q == STATE_SKIP);
  assign beat_take = beat_valid && beat_ready;
  assign known_command = (beat_data[3:0] == CMD_LOAD_CMEM) || (beat_data[3:0] == CMD_LOAD_OMEM) ||
                         (beat_data[3:0] == CMD_UNLOAD_OMEM) || (beat_data[3:0] == CMD_START) ||
                         (beat_data[3:0] == CMD_WAIT);
  assign tiles_halted = (mask_q & running_q) == 4'd0;

  // a held command leaves once its tiles are halted
  always_comb begin
    send_header = 1'b0;
    reply = 1'b0;
    if ((state_q == STATE_HOLD) && tiles_halted) begin
      if (command_q == CMD_WAIT) begin
        reply = room && !lanes_pending;
      end else begin
        send_header = 1'b1;
      end
    end
  end

  assign send_data = (state_q == STATE_DATA) && beat_valid;
  assign issue = (state_q == STATE_UNLOAD) && room;
  assign issue_last = remaining_q == 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      command_q <= 4'd0;
      mask_q <= 4'd0;
      address_q <= '0;
      length_q <= '0;
      header_last_q <= 1'b0;
      remaining_q <= '0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (beat_take) begin
            command_q <= beat_data[3:0];
            mask_q <= beat_data[7:4];
            address_q <= beat_data[25:16];
            length_q <= beat_data[47:32];
            header_last_q <= beat_last;
            if (known_command) begin
              state_q <= STATE_HOLD;
            end else if (!beat_last) begin
              state_q <= STATE_SKIP;
            end
          end
        end
        STATE_HOLD: begin
          if (send_header && ((command_q == CMD_LOAD_CMEM) || (command_q == CMD_LOAD_OMEM))) begin
            state_q <= header_last_q ? STATE_IDLE : STATE_DATA;
          end else if (send_header && (command_q == CMD_UNLOAD_OMEM) && (length_q != 16'd0)) begin
            state_q <= STATE_UNLOAD;
            remaining_q <= length_q;
          end else if (send_header || reply) begin
            state_q <= header_last_q ? STATE_IDLE : STATE_SKIP;
          end
        end
        STATE_DATA: begin
          if (beat_take && beat_last) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_UNLOAD: begin
          if (issue) begin
            remaining_q <= remaining_q - 16'd1;
            if (issue_last) begin
              state_q <= header_last_q ? STATE_IDLE : STATE_SKIP;
            end
          end
        end
        default: begin
          if (beat_take && beat_last) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Track a started tile as running until its halted bit, delayed by the
  // unload chain, has been seen low and then high again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_halted_q <= '1;
      running_q <= '0;
      seen_low_q <= '0;
    end else begin
      chain_halted_q <= unload_halted;
      for (int tile = 0; tile < 4; tile++) begin
        if (send_header && (command_q == CMD_START) && mask_q[tile]) begin
          running_q[tile] <= 1'b1;
          seen_low_q[tile] <= 1'b0;
        end else if (running_q[tile] && !seen_low_q[tile] && !chain_halted_q[tile]) begin
          seen_low_q[tile] <= 1'b1;
        end else if (running_q[tile] && seen_low_q[tile] && chain_halted_q[tile]) begin
          running_q[tile] <= 1'b0;
        end
      end
    end
  end

  // wave register into tile 0, reserved header bits sent as zero
  assign header_word = {102'd0, address_q, 8'd0, mask_q, command_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
      load_header_q <= 1'b0;
    end else begin
      load_valid_q <= send_header || send_data || issue;
      load_header_q <= send_header;
    end
  end

  clock_gate u_load_gate (
    .clk        (clk),
    .enable     (send_header || send_data || issue || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      load_data_q <= '0;
    end else if (send_header) begin
      load_data_q <= header_word;
    end else if (send_data) begin
      load_data_q <= beat_data;
    end else begin
      load_data_q <= '0;
    end
  end

  assign load_valid = load_valid_q;
  assign load_header = load_header_q;
  assign load_data = load_data_q;

  // realignment and output FIFO
  unload_fifo #(
    .READ_LATENCY(READ_LATENCY)
  ) u_unload_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (issue),
    .issue_last   (issue_last),
    .room         (room),
    .lanes_pending(lanes_pending),
    .empty        (fifo_empty),
    .reply        (reply),
    .reply_halted (~running_q),
    .chain_data   (unload_data),
    .out_valid    (fifo_valid),
    .out_ready    (fifo_ready),
    .out_data     (fifo_data)
  );

  // output slice
  skid_slice #(
    .WIDTH(129)
  ) u_out_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (fifo_valid),
    .in_ready (fifo_ready),
    .in_data  (fifo_data),
    .out_valid(dma_out_tvalid),
    .out_ready(dma_out_tready),
    .out_data ({dma_out_tlast, dma_out_tdata})
  );

  // status for the ring
  assign halted = ~running_q;
  assign busy = (state_q != STATE_IDLE) || !fifo_empty;
  assign command = (state_q != STATE_IDLE) ? command_q : 4'd0;

endmodule
