// PE tile partition
module pe_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  output logic [33:0]  link_w_tx_data,
  output logic         link_w_tx_valid,
  input  logic         link_w_tx_credit,
  input  logic [33:0]  link_w_rx_data,
  input  logic         link_w_rx_valid,
  output logic         link_w_rx_credit,

  output logic [33:0]  link_e_tx_data,
  output logic         link_e_tx_valid,
  input  logic         link_e_tx_credit,
  input  logic [33:0]  link_e_rx_data,
  input  logic         link_e_rx_valid,
  output logic         link_e_rx_credit,

  output logic [33:0]  link_n_tx_data,
  output logic         link_n_tx_valid,
  input  logic         link_n_tx_credit,
  input  logic [33:0]  link_n_rx_data,
  input  logic         link_n_rx_valid,
  output logic         link_n_rx_credit,

  output logic [33:0]  link_s_tx_data,
  output logic         link_s_tx_valid,
  input  logic         link_s_tx_credit,
  input  logic [33:0]  link_s_rx_data,
  input  logic         link_s_rx_valid,
  output logic         link_s_rx_credit,

  input  logic         load_in_valid,
  input  logic         load_in_header,
  input  logic [127:0] load_in_data,
  output logic         load_out_valid,
  output logic         load_out_header,
  output logic [127:0] load_out_data,

  input  logic [3:0]   unload_in_valid,
  input  logic [127:0] unload_in_data,
  input  logic [3:0]   unload_in_halted,
  output logic [3:0]   unload_out_valid,
  output logic [127:0] unload_out_data,
  output logic [3:0]   unload_out_halted,

  output logic [33:0]  psum_data,
  output logic         psum_valid,
  input  logic         psum_credit,

  input  logic [31:0]  bcast_data,
  input  logic         bcast_valid,
  output logic         bcast_credit
);

  import lepe_pkg::*;

  // links in code order: w, e, n, s
  logic [3:0][33:0]  link_rx_data;
  logic [3:0]        link_rx_valid;
  logic [3:0]        link_rx_credit;
  logic [3:0][33:0]  link_tx_data;
  logic [3:0]        link_tx_valid;
  logic [3:0]        link_tx_credit;

  logic [3:0][31:0]  link_head;
  logic [3:0][31:0]  link_second;
  logic [3:0][31:0]  link_third;
  logic [3:0]        link_has_one;
  logic [3:0]        link_has_two;
  logic [3:0]        link_has_three;
  logic [3:0][1:0]   link_pop_count;
  logic [3:0]        link_take;
  logic [3:0]        link_credit_available;
  logic              psum_take;
  logic              psum_credit_available;
  logic [31:0]       bcast_head;
  logic              bcast_has_one;
  logic              bcast_pop;

  logic              start;
  logic [8:0]        start_address;
  logic              load_cmem_write;
  logic [8:0]        load_cmem_address;
  logic [63:0]       load_cmem_data;
  logic              load_omem_write;
  logic              load_omem_read;
  logic [9:0]        load_omem_address;
  logic [31:0]       load_omem_data;
  logic              unload_beat;
  logic              unload_named;
  logic              unload_valid;
  logic [31:0]       unload_word;

  logic [1:0]        cmem_enable;
  logic              cmem_write;
  logic [7:0]        cmem_address;
  logic [63:0]       cmem_write_data;
  logic [1:0][63:0]  cmem_read_data;
  logic [3:0]        omem_enable;
  logic [3:0]        omem_write;
  logic [3:0][7:0]   omem_address;
  logic [31:0]       omem_write_data;
  logic [3:0][31:0]  omem_read_data;

  logic [63:0]       control_word;
  logic              decode_valid;
  logic              halted;
  logic [8:0]        pc;
  logic              issue;
  logic              hold;
  logic              issue_operation;
  logic              sources_read;
  logic [31:0]       source_word_a;
  logic [31:0]       source_word_b;
  logic [31:0]       source_word_c;
  logic [31:0]       operand_a;
  logic [31:0]       operand_b;
  logic [31:0]       operand_c;

  logic              r_valid;
  logic              r_divide;
  logic              r_negate_product;
  logic              r_negate_addend;
  logic              r_fmas;
  logic              r_write_omem;
  logic [9:0]        r_address;
  logic [3:0]        r_link;
  logic              r_psum;
  logic [1:0]        r_tag;
  logic [31:0]       result;
  logic              result_write;
  logic [9:0]        result_address;
  logic              sign_flag;
  logic              fmas_pending;
  logic              pipeline_empty;
  logic              divide_wait;
  logic              divide_running;

  logic              command_valid;
  logic [3:0]        command_code;
  logic              control_enable;
  logic [31:0]       issue_count;
  logic [31:0]       active_count;
  logic [31:0]       hold_count;
  logic [31:0]       status;

  // link ports
  assign link_rx_data = {link_s_rx_data, link_n_rx_data, link_e_rx_data, link_w_rx_data};
  assign link_rx_valid = {link_s_rx_valid, link_n_rx_valid, link_e_rx_valid, link_w_rx_valid};
  assign link_tx_credit = {link_s_tx_credit, link_n_tx_credit, link_e_tx_credit, link_w_tx_credit};
  assign {link_s_rx_credit, link_n_rx_credit, link_e_rx_credit, link_w_rx_credit} = link_rx_credit;
  assign {link_s_tx_data, link_n_tx_data, link_e_tx_data, link_w_tx_data} = link_tx_data;
  assign {link_s_tx_valid, link_n_tx_valid, link_e_tx_valid, link_w_tx_valid} = link_tx_valid;

  // receive FIFOs and transmit credits
  for (genvar link = 0; link < 4; link++) begin : g_link
    receive_fifo #(
      .DEPTH(LINK_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write_valid(link_rx_valid[link]),
      .write_data (link_rx_data[link][31:0]),
      .pop_count  (link_pop_count[link]),
      .head_word  (link_head[link]),
      .second_word(link_second[link]),
      .third_word (link_third[link]),
      .has_one    (link_has_one[link]),
      .has_two    (link_has_two[link]),
      .has_three  (link_has_three[link]),
      .credit     (link_rx_credit[link])
    );

    link_credit #(
      .START(LINK_FIFO_DEPTH)
    ) u_credit (
      .clk      (clk),
      .rst_n    (rst_n),
      .credit_in(link_tx_credit[link]),
      .take     (link_take[link]),
      .available(link_credit_available[link])
    );
  end

  // broadcast FIFO
  receive_fifo #(
    .DEPTH(BCAST_FIFO_DEPTH)
  ) u_bcast_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_valid(bcast_valid),
    .write_data (bcast_data),
    .pop_count  ({1'b0, bcast_pop}),
    .head_word  (bcast_head),
    .second_word(),
    .third_word (),
    .has_one    (bcast_has_one),
    .has_two    (),
    .has_three  (),
    .credit     (bcast_credit)
  );

  // partial-sum credits
  link_credit #(
    .START(PSUM_FIFO_DEPTH)
  ) u_psum_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .credit_in(psum_credit),
    .take     (psum_take),
    .available(psum_credit_available)
  );

  // load and unload chains
  load_node u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load_in_valid  (load_in_valid),
    .load_in_header (load_in_header),
    .load_in_data   (load_in_data),
    .load_out_valid (load_out_valid),
    .load_out_header(load_out_header),
    .load_out_data  (load_out_data),
    .start          (start),
    .start_address  (start_address),
    .cmem_write     (load_cmem_write),
    .cmem_address   (load_cmem_address),
    .cmem_data      (load_cmem_data),
    .omem_write     (load_omem_write),
    .omem_read      (load_omem_read),
    .omem_address   (load_omem_address),
    .omem_data      (load_omem_data),
    .unload_beat    (unload_beat),
    .unload_named   (unload_named)
  );

  unload_node u_unload (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .unload_in_valid  (unload_in_valid),
    .unload_in_data   (unload_in_data),
    .unload_in_halted (unload_in_halted),
    .unload_out_valid (unload_out_valid),
    .unload_out_data  (unload_out_data),
    .unload_out_halted(unload_out_halted),
    .insert_valid     (unload_valid),
    .insert_word      (unload_word),
    .halted           (halted)
  );

  // control store
  tile_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .start_address  (start_address),
    .load_write     (load_cmem_write),
    .load_address   (load_cmem_address),
    .load_data      (load_cmem_data),
    .issue          (issue),
    .sign_flag      (sign_flag),
    .pipeline_empty (pipeline_empty),
    .divide_running (divide_running),
    .cmem0_read_data(cmem_read_data[0]),
    .cmem1_read_data(cmem_read_data[1]),
    .cmem_enable    (cmem_enable),
    .cmem_write     (cmem_write),
    .cmem_address   (cmem_address),
    .cmem_write_data(cmem_write_data),
    .control_word   (control_word),
    .decode_valid   (decode_valid),
    .halted         (halted),
    .pc             (pc)
  );

  sram_256x64 u_cmem0 (
    .clk       (clk),
    .enable    (cmem_enable[0]),
    .write     (cmem_write),
    .address   (cmem_address),
    .write_data(cmem_write_data),
    .read_data (cmem_read_data[0])
  );

  sram_256x64 u_cmem1 (
    .clk       (clk),
    .enable    (cmem_enable[1]),
    .write     (cmem_write),
    .address   (cmem_address),
    .write_data(cmem_write_data),
    .read_data (cmem_read_data[1])
  );

  // decode and issue
  tile_issue u_issue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .control_word         (control_word),
    .decode_valid         (decode_valid),
    .link_has_one         (link_has_one),
    .link_has_two         (link_has_two),
    .link_has_three       (link_has_three),
    .link_head            (link_head),
    .link_second          (link_second),
    .link_third           (link_third),
    .bcast_has_one        (bcast_has_one),
    .bcast_head           (bcast_head),
    .link_credit_available(link_credit_available),
    .psum_credit_available(psum_credit_available),
    .sources_read         (sources_read),
    .fmas_pending         (fmas_pending),
    .divide_wait          (divide_wait),
    .issue                (issue),
    .hold                 (hold),
    .issue_operation      (issue_operation),
    .link_pop_count       (link_pop_count),
    .bcast_pop            (bcast_pop),
    .link_take            (link_take),
    .psum_take            (psum_take),
    .source_word_a        (source_word_a),
    .source_word_b        (source_word_b),
    .source_word_c        (source_word_c),
    .r_valid              (r_valid),
    .r_divide             (r_divide),
    .r_negate_product     (r_negate_product),
    .r_negate_addend      (r_negate_addend),
    .r_fmas               (r_fmas),
    .r_write_omem         (r_write_omem),
    .r_address            (r_address),
    .r_link               (r_link),
    .r_psum               (r_psum),
    .r_tag                (r_tag)
  );

  // operand store
  operand_store u_operands (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .decode_valid   (decode_valid),
    .issue          (issue),
    .source_a       (control_word[SRC_A_LSB+FIELD_BITS-1:SRC_A_LSB]),
    .source_b       (control_word[SRC_B_LSB+FIELD_BITS-1:SRC_B_LSB]),
    .source_c       (control_word[SRC_C_LSB+FIELD_BITS-1:SRC_C_LSB]),
    .source_word_a  (source_word_a),
    .source_word_b  (source_word_b),
    .source_word_c  (source_word_c),
    .sources_read   (sources_read),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c),
    .result_write   (result_write),
    .result_address (result_address),
    .result_data    (result),
    .load_write     (load_omem_write),
    .load_read      (load_omem_read),
    .load_address   (load_omem_address),
    .load_data      (load_omem_data),
    .unload_beat    (unload_beat),
    .unload_named   (unload_named),
    .unload_valid   (unload_valid),
    .unload_word    (unload_word),
    .omem_enable    (omem_enable),
    .omem_write     (omem_write),
    .omem_address   (omem_address),
    .omem_write_data(omem_write_data),
    .omem_read_data (omem_read_data)
  );

  sram_256x32 u_omem0 (
    .clk       (clk),
    .enable    (omem_enable[0]),
    .write     (omem_write[0]),
    .address   (omem_address[0]),
    .write_data(omem_write_data),
    .read_data (omem_read_data[0])
  );

  sram_256x32 u_omem1 (
    .clk       (clk),
    .enable    (omem_enable[1]),
    .write     (omem_write[1]),
    .address   (omem_address[1]),
    .write_data(omem_write_data),
    .read_data (omem_read_data[1])
  );

  sram_256x32 u_omem2 (
    .clk       (clk),
    .enable    (omem_enable[2]),
    .write     (omem_write[2]),
    .address   (omem_address[2]),
    .write_data(omem_write_data),
    .read_data (omem_read_data[2])
  );

  sram_256x32 u_omem3 (
    .clk       (clk),
    .enable    (omem_enable[3]),
    .write     (omem_write[3]),
    .address   (omem_address[3]),
    .write_data(omem_write_data),
    .read_data (omem_read_data[3])
  );

  // multiply-add
  fp_unit u_fp_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (r_valid),
    .in_divide        (r_divide),
    .in_negate_product(r_negate_product),
    .in_negate_addend (r_negate_addend),
    .in_a             (operand_a),
    .in_b             (operand_b),
    .in_c             (operand_c),
    .out_valid        (),
    .out_result       (result),
    .out_quotient     (),
    .busy             ()
  );

  tile_writeback u_writeback (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .r_valid       (r_valid),
    .r_divide      (r_divide),
    .r_fmas        (r_fmas),
    .r_write_omem  (r_write_omem),
    .r_address     (r_address),
    .r_link        (r_link),
    .r_psum        (r_psum),
    .r_tag         (r_tag),
    .result        (result),
    .result_write  (result_write),
    .result_address(result_address),
    .link_tx_valid (link_tx_valid),
    .link_tx_data  (link_tx_data),
    .psum_valid    (psum_valid),
    .psum_data     (psum_data),
    .sign_flag     (sign_flag),
    .fmas_pending  (fmas_pending),
    .pipeline_empty(pipeline_empty),
    .divide_wait   (divide_wait),
    .divide_running(divide_running)
  );

  // ring node and counters
  perf_counters u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (control_enable),
    .clear       (command_valid && (command_code == 4'd1)),
    .count_issue (issue_operation),
    .count_active(!halted),
    .count_hold  (hold),
    .issue_count (issue_count),
    .active_count(active_count),
    .hold_count  (hold_count)
  );

  assign status = {7'd0, pc, 14'd0, sign_flag, halted};

  ring_node #(
    .KIND       (NODE_TILE),
    .SNAPSHOTS  (4),
    .HAS_COMMAND(1'b1),
    .HAS_CONTROL(1'b1)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot      ({hold_count, active_count, issue_count, status}),
    .command_valid (command_valid),
    .command_code  (command_code),
    .control_enable(control_enable)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
