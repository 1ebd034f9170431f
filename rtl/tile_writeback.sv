// Result pipeline and write-back
module tile_writeback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             r_valid,
  input  logic             r_divide,
  input  logic             r_fmas,
  input  logic             r_write_omem,
  input  logic [9:0]       r_address,
  input  logic [3:0]       r_link,
  input  logic             r_psum,
  input  logic [1:0]       r_tag,
  input  logic [31:0]      result,

  output logic             result_write,
  output logic [9:0]       result_address,
  output logic [3:0]       link_tx_valid,
  output logic [3:0][33:0] link_tx_data,
  output logic             psum_valid,
  output logic [33:0]      psum_data,
  output logic             sign_flag,

  output logic             fmas_pending,
  output logic             pipeline_empty,
  output logic             divide_wait,
  output logic             divide_running
);

  // Metadata of an operation: {fmas, write_omem, address, link, psum, tag}
  localparam int META_BITS = 19;

  // The quotient leaves the multiply-add 30 cycles after R. Later issue
  // waits until the timer falls to 5, which is cycle t+26 after a DIV
  // issued in cycle t.
  localparam logic [4:0] DIVIDE_START = 5'd29;
  localparam logic [4:0] DIVIDE_ISSUE = 5'd6;

  logic [META_BITS-1:0] r_meta;
  logic [3:0]           stage_valid_q;
  logic [3:0][META_BITS-1:0] stage_meta_q;
  logic [1:0][META_BITS-1:0] divide_meta_q;
  logic [1:0][4:0]      divide_timer_q;
  logic [1:0]           slot_due;
  logic                 slot_select;
  logic                 divide_due;
  logic [META_BITS-1:0] divide_meta;
  logic                 w_valid_q;
  logic [META_BITS-1:0] w_meta_q;
  logic [3:0]           tx_valid_q;
  logic [3:0][33:0]     tx_data_q;
  logic                 psum_valid_q;
  logic [33:0]          psum_data_q;
  logic                 sign_q;
  logic                 psum_clk;

  logic                 w_fmas;
  logic                 w_write_omem;
  logic [9:0]           w_address;
  logic [3:0]           w_link;
  logic                 w_psum;
  logic [1:0]           w_tag;
  logic [3:0]           stage_fmas;

  assign r_meta = {r_fmas, r_write_omem, r_address, r_link, r_psum, r_tag};

  // X1 to X4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_meta_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[2:0], r_valid && !r_divide};
      stage_meta_q <= {stage_meta_q[2:0], r_meta};
    end
  end

  // Keep two divide slots. A DIV that issues as soon as the previous one
  // allows reaches R while the previous quotient is still in X1 to X4, so
  // the previous metadata must stay until its quotient leaves.
  assign slot_select = (divide_timer_q[0] != 5'd0);

  // divide metadata and timers
  for (genvar slot = 0; slot < 2; slot++) begin : g_divide_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        divide_meta_q[slot] <= '0;
        divide_timer_q[slot] <= '0;
      end else if (r_valid && r_divide && (slot_select == 1'(slot))) begin
        divide_meta_q[slot] <= r_meta;
        divide_timer_q[slot] <= DIVIDE_START;
      end else if (divide_timer_q[slot] != 5'd0) begin
        divide_timer_q[slot] <= divide_timer_q[slot] - 5'd1;
      end
    end

    assign slot_due[slot] = (divide_timer_q[slot] == 5'd1);
  end

  assign divide_due = |slot_due;
  assign divide_meta = slot_due[1] ? divide_meta_q[1] : divide_meta_q[0];
  assign divide_wait = (r_valid && r_divide) || (divide_timer_q[0] >= DIVIDE_ISSUE) || (divide_timer_q[1] >= DIVIDE_ISSUE);
  assign divide_running = (r_valid && r_divide) || (divide_timer_q[0] != 5'd0) || (divide_timer_q[1] != 5'd0);

  // W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      w_meta_q <= '0;
    end else begin
      w_valid_q <= stage_valid_q[3] || divide_due;
      w_meta_q <= divide_due ? divide_meta : stage_meta_q[3];
    end
  end

  assign {w_fmas, w_write_omem, w_address, w_link, w_psum, w_tag} = w_meta_q;

  assign result_write = w_valid_q && w_write_omem;
  assign result_address = w_address;

  // link transmit registers
  for (genvar link = 0; link < 4; link++) begin : g_link
    logic        tx_clk;
    logic        send;
    logic [33:0] data_q;

    assign send = w_valid_q && w_link[link];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (send || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (tx_clk)
    );

    always_ff @(posedge tx_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= {w_tag, result};
      end
    end

    assign tx_data_q[link] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= '0;
    end else begin
      tx_valid_q <= {4{w_valid_q}} & w_link;
    end
  end

  // partial-sum register
  clock_gate u_psum_gate (
    .clk        (clk),
    .enable     ((w_valid_q && w_psum) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    if (!rst_n) begin
      psum_data_q <= '0;
    end else begin
      psum_data_q <= {w_tag, result};
    end
  end

  // partial-sum valid and sign flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_valid_q <= 1'b0;
      sign_q <= 1'b0;
    end else begin
      psum_valid_q <= w_valid_q && w_psum;
      if (w_valid_q && w_fmas) begin
        sign_q <= result[31];
      end
    end
  end

  // pipeline state for D and the halt
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_fmas
    assign stage_fmas[stage] = stage_valid_q[stage] && stage_meta_q[stage][META_BITS-1];
  end

  assign fmas_pending = (r_valid && r_fmas) || (|stage_fmas) || (w_valid_q && w_fmas);
  assign pipeline_empty = !r_valid && !(|stage_valid_q) && !w_valid_q;

  assign link_tx_valid = tx_valid_q;
  assign link_tx_data = tx_data_q;
  assign psum_valid = psum_valid_q;
  assign psum_data = psum_data_q;
  assign sign_flag = sign_q;

endmodule
