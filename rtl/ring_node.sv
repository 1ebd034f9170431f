// Configuration ring node
module ring_node #(
  parameter logic [7:0] KIND        = 8'd0,
  parameter int         SNAPSHOTS   = 4,
  parameter bit         HAS_COMMAND = 1,
  parameter bit         HAS_CONTROL = 0
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_frame,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_frame,

  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SNAPSHOTS*32-1:0] snapshot,
  output logic                    command_valid,
  output logic [3:0]              command_code,
  output logic                    control_enable
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_COMMAND = 6'h02;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h03;
  localparam logic [5:0] ADDRESS_SNAPSHOT = 6'h04;
  localparam logic [3:0] SNAPSHOT_PERIOD = 4'd9;

  logic [2:0]              position_q;
  logic                    hop_zero_q;
  logic                    selected_q;
  logic                    write_q;
  logic [5:0]              address_q;
  logic [31:0]             read_data_q;
  logic [3:0]              write_low_q;
  logic [7:0]              out_data_q;
  logic                    out_frame_q;
  logic                    reset_delay_q;
  logic                    ring_resetting_q;
  logic                    ring_resetting_core;

  logic                    target;
  logic                    write_strobe;
  logic [31:0]             register_value;
  logic [7:0]              next_out_data;

  logic                    command_busy;
  logic [3:0]              command_register;
  logic                    control_register;
  logic [SNAPSHOTS*32-1:0] shadow_q;

  // register read
  always_comb begin
    register_value = '0;
    if (ring_in_data[5:0] == ADDRESS_ID) begin
      register_value = {16'h0000, lepe_pkg::REVISION, KIND};
    end else if (ring_in_data[5:0] == ADDRESS_STATUS) begin
      register_value[0] = command_busy;
    end else if (ring_in_data[5:0] == ADDRESS_COMMAND) begin
      register_value[3:0] = command_register;
    end else if (ring_in_data[5:0] == ADDRESS_CONTROL) begin
      register_value[0] = control_register;
    end else begin
      for (int index = 0; index < SNAPSHOTS; index++) begin
        if (ring_in_data[5:0] == ADDRESS_SNAPSHOT + 6'(index)) begin
          register_value = shadow_q[index*32 +: 32];
        end
      end
    end
  end

  // frame decode
  assign target = (position_q == 3'd1) && hop_zero_q && !ring_in_data[6];
  assign write_strobe = (position_q == 3'd5) && selected_q && write_q && !ring_in_frame;

  // outgoing byte
  always_comb begin
    next_out_data = ring_in_data;
    if (ring_in_frame) begin
      next_out_data = (ring_in_data == 8'd0) ? 8'd0 : ring_in_data - 8'd1;
    end else if (target) begin
      next_out_data = ring_in_data | 8'h40;
    end else if ((position_q >= 3'd2) && selected_q && !write_q) begin
      next_out_data = read_data_q[7:0];
    end
  end

  // frame state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position_q <= 3'd0;
      hop_zero_q <= 1'b0;
      selected_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      read_data_q <= '0;
      write_low_q <= '0;
      out_data_q <= '0;
      out_frame_q <= 1'b0;
    end else begin
      out_data_q <= next_out_data;
      out_frame_q <= ring_in_frame;
      if (ring_in_frame) begin
        position_q <= 3'd1;
        hop_zero_q <= (ring_in_data == 8'd0);
        selected_q <= 1'b0;
      end else if (position_q == 3'd5) begin
        position_q <= 3'd0;
      end else if (position_q != 3'd0) begin
        position_q <= position_q + 3'd1;
      end
      if (!ring_in_frame && (position_q == 3'd1)) begin
        selected_q <= target;
        write_q <= ring_in_data[7];
        address_q <= ring_in_data[5:0];
        read_data_q <= register_value;
      end else if (!ring_in_frame && (position_q >= 3'd2)) begin
        read_data_q <= {8'h00, read_data_q[31:8]};
      end
      // only the low bits of a write are stored anywhere
      if (!ring_in_frame && (position_q == 3'd2)) begin
        write_low_q <= ring_in_data[3:0];
      end
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q;

  // Clear the command toggle one ring cycle into a reset, and drop the
  // crossing reset flag one cycle after the last clear. The core then sees
  // the flag before the toggle moves, and copies the toggle instead of acting
  // on it.
  always_ff @(posedge ring_clk) begin
    reset_delay_q <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_resetting_q <= 1'b1;
    end else begin
      ring_resetting_q <= !reset_delay_q;
    end
  end

  // The reset flag is itself a reset and has none of its own.
  synchronizer #(.WIDTH(1)) u_ring_reset_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(ring_resetting_q),
    .sync_out(ring_resetting_core)
  );

  // command register and toggle
  if (HAS_COMMAND) begin : g_command
    logic [3:0] command_q;
    logic       command_busy_q;
    logic       command_toggle_q;
    logic       command_ack_ring;
    logic       command_toggle_core;
    logic       command_seen_q;
    logic       command_write;

    assign command_write = write_strobe && (address_q == ADDRESS_COMMAND) && !command_busy_q;

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        command_q <= 4'd0;
        command_busy_q <= 1'b0;
      end else if (command_write) begin
        command_q <= write_low_q[3:0];
        command_busy_q <= 1'b1;
      end else if (command_ack_ring == command_toggle_q) begin
        command_busy_q <= 1'b0;
      end
    end

    always_ff @(posedge ring_clk) begin
      if (!reset_delay_q) begin
        command_toggle_q <= 1'b0;
      end else if (command_write) begin
        command_toggle_q <= !command_toggle_q;
      end
    end

    // The core side follows the ring reset only, so that a core reset
    // alone neither repeats nor loses a command.
    synchronizer #(.WIDTH(1)) u_command_sync (
      .clk     (clk),
      .rst_n   (!ring_resetting_core),
      .async_in(command_toggle_q),
      .sync_out(command_toggle_core)
    );

    // take each command once
    always_ff @(posedge clk) begin
      if (ring_resetting_core) begin
        command_seen_q <= command_toggle_core;
      end else if (rst_n) begin
        command_seen_q <= command_toggle_core;
      end
    end

    synchronizer #(.WIDTH(1)) u_command_ack_sync (
      .clk     (ring_clk),
      .rst_n   (ring_rst_n),
      .async_in(command_seen_q),
      .sync_out(command_ack_ring)
    );

    // The code is held while busy, so the synchronized toggle qualifies it.
    assign command_busy = command_busy_q;
    assign command_register = command_q;
    assign command_valid = rst_n && !ring_resetting_core && (command_toggle_core != command_seen_q);
    assign command_code = command_q;
  end else begin : g_no_command
    assign command_busy = 1'b0;
    assign command_register = 4'd0;
    assign command_valid = 1'b0;
    assign command_code = 4'd0;
  end

  // control register
  if (HAS_CONTROL) begin : g_control
    logic control_q;
    logic control_off_core;

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        control_q <= 1'b1;
      end else if (write_strobe && (address_q == ADDRESS_CONTROL)) begin
        control_q <= write_low_q[0];
      end
    end

    // Synchronize the complement, so that the enable reads 1, like its
    // register, while the core is in reset.
    synchronizer #(.WIDTH(1)) u_control_sync (
      .clk     (clk),
      .rst_n   (rst_n),
      .async_in(!control_q),
      .sync_out(control_off_core)
    );

    assign control_register = control_q;
    assign control_enable = !control_off_core;
  end else begin : g_no_control
    assign control_register = 1'b0;
    assign control_enable = 1'b0;
  end

  // snapshot refresh
  logic                    snapshot_request_q;
  logic                    snapshot_pending_q;
  logic [3:0]              snapshot_timer_q;
  logic                    snapshot_ack_ring;
  logic                    snapshot_done;
  logic                    snapshot_request_core;
  logic                    snapshot_served_q;
  logic                    snapshot_ack_q;
  logic [SNAPSHOTS*32-1:0] snapshot_hold_q;

  assign snapshot_done = snapshot_pending_q && (snapshot_ack_ring == snapshot_request_q);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_timer_q <= 4'd0;
      snapshot_request_q <= 1'b0;
      snapshot_pending_q <= 1'b0;
      shadow_q <= '0;
    end else begin
      if (snapshot_timer_q == SNAPSHOT_PERIOD) begin
        snapshot_timer_q <= 4'd0;
      end else begin
        snapshot_timer_q <= snapshot_timer_q + 4'd1;
      end
      if ((snapshot_timer_q == SNAPSHOT_PERIOD) && !snapshot_pending_q) begin
        snapshot_request_q <= !snapshot_request_q;
        snapshot_pending_q <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_pending_q <= 1'b0;
      end
      if (snapshot_done) begin
        shadow_q <= snapshot_hold_q;
      end
    end
  end

  // The core side of the handshake follows the ring reset only.
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .rst_n   (!ring_resetting_core),
    .async_in(snapshot_request_q),
    .sync_out(snapshot_request_core)
  );

  // capture on request, acknowledge a cycle later
  always_ff @(posedge clk) begin
    if (ring_resetting_core) begin
      snapshot_served_q <= 1'b0;
      snapshot_ack_q <= 1'b0;
      snapshot_hold_q <= '0;
    end else begin
      snapshot_ack_q <= snapshot_served_q;
      if (snapshot_request_core != snapshot_served_q) begin
        snapshot_served_q <= snapshot_request_core;
        snapshot_hold_q <= snapshot;
      end
    end
  end

  synchronizer #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .async_in(snapshot_ack_q),
    .sync_out(snapshot_ack_ring)
  );

endmodule
