// Decode, hold and issue
module tile_issue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [63:0]      control_word,
  input  logic             decode_valid,

  input  logic [3:0]       link_has_one,
  input  logic [3:0]       link_has_two,
  input  logic [3:0]       link_has_three,
  input  logic [3:0][31:0] link_head,
  input  logic [3:0][31:0] link_second,
  input  logic [3:0][31:0] link_third,
  input  logic             bcast_has_one,
  input  logic [31:0]      bcast_head,
  input  logic [3:0]       link_credit_available,
  input  logic             psum_credit_available,
  input  logic             sources_read,
  input  logic             fmas_pending,
  input  logic             divide_wait,

  output logic             issue,
  output logic             hold,
  output logic             issue_operation,
  output logic [3:0][1:0]  link_pop_count,
  output logic             bcast_pop,
  output logic [3:0]       link_take,
  output logic             psum_take,
  output logic [31:0]      source_word_a,
  output logic [31:0]      source_word_b,
  output logic [31:0]      source_word_c,

  output logic             r_valid,
  output logic             r_divide,
  output logic             r_negate_product,
  output logic             r_negate_addend,
  output logic             r_fmas,
  output logic             r_write_omem,
  output logic [9:0]       r_address,
  output logic [3:0]       r_link,
  output logic             r_psum,
  output logic [1:0]       r_tag
);

  import lepe_pkg::*;

  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic [3:0]  opcode;
  logic        operation;
  logic        branch;
  logic        pop_flag;
  logic [10:0] destination;
  logic [10:0] source_a;
  logic [10:0] source_b;
  logic [10:0] source_c;

  logic [3:0]  link_a;
  logic [3:0]  link_b;
  logic [3:0]  link_c;
  logic        bcast_a;
  logic        bcast_b;
  logic        bcast_c;
  logic        one_a;
  logic        one_b;
  logic        one_c;
  logic [3:0]  link_short;
  logic        bcast_short;
  logic        destination_omem;
  logic [3:0]  destination_link;
  logic        destination_psum;
  logic        credit_short;

  logic        r_valid_q;
  logic        r_divide_q;
  logic        r_negate_product_q;
  logic        r_negate_addend_q;
  logic        r_fmas_q;
  logic        r_write_omem_q;
  logic [9:0]  r_address_q;
  logic [3:0]  r_link_q;
  logic        r_psum_q;
  logic [1:0]  r_tag_q;

  // fields
  assign opcode = control_word[OPCODE_MSB:OPCODE_LSB];
  assign operation = (opcode == OP_FMA) || (opcode == OP_FMAS) || (opcode == OP_DIV);
  assign branch = (opcode == OP_BRN) || (opcode == OP_BRP);
  assign pop_flag = control_word[FLAG_POP_BCAST];
  assign destination = control_word[DEST_LSB+FIELD_BITS-1:DEST_LSB];
  assign source_a = control_word[SRC_A_LSB+FIELD_BITS-1:SRC_A_LSB];
  assign source_b = control_word[SRC_B_LSB+FIELD_BITS-1:SRC_B_LSB];
  assign source_c = control_word[SRC_C_LSB+FIELD_BITS-1:SRC_C_LSB];

  // source ports
  for (genvar link = 0; link < 4; link++) begin : g_link_source
    assign link_a[link] = source_a[10] && (source_a[3:0] == 4'(link));
    assign link_b[link] = source_b[10] && (source_b[3:0] == 4'(link));
    assign link_c[link] = source_c[10] && (source_c[3:0] == 4'(link));
  end

  assign bcast_a = source_a[10] && (source_a[3:0] == PORT_BCAST);
  assign bcast_b = source_b[10] && (source_b[3:0] == PORT_BCAST);
  assign bcast_c = source_c[10] && (source_c[3:0] == PORT_BCAST);
  assign one_a = source_a[10] && (source_a[3:0] == PORT_ONE);
  assign one_b = source_b[10] && (source_b[3:0] == PORT_ONE);
  assign one_c = source_c[10] && (source_c[3:0] == PORT_ONE);

  // words available in each FIFO
  for (genvar link = 0; link < 4; link++) begin : g_link_short
    logic takes_one;
    logic takes_two;
    logic takes_three;

    assign takes_one = link_a[link] || link_b[link] || link_c[link];
    assign takes_two = (link_a[link] && link_b[link]) || (link_a[link] && link_c[link]) || (link_b[link] && link_c[link]);
    assign takes_three = link_a[link] && link_b[link] && link_c[link];
    assign link_short[link] = (takes_one && !link_has_one[link]) || (takes_two && !link_has_two[link]) || (takes_three && !link_has_three[link]);
  end

  assign bcast_short = (bcast_a || bcast_b || bcast_c || pop_flag) && !bcast_has_one;

  // destination credit
  assign destination_omem = !destination[10];
  for (genvar link = 0; link < 4; link++) begin : g_link_destination
    assign destination_link[link] = destination[10] && (destination[3:0] == 4'(link));
  end
  assign destination_psum = destination[10] && (destination[3:0] == PORT_PSUM);
  assign credit_short = operation && ((|(destination_link & ~link_credit_available)) || (destination_psum && !psum_credit_available));

  // hold and issue
  assign hold = decode_valid && ((|link_short) || bcast_short || credit_short || !sources_read || (branch && fmas_pending) || divide_wait);
  assign issue = decode_valid && !hold;
  assign issue_operation = issue && operation;

  // pops and credits at issue
  for (genvar link = 0; link < 4; link++) begin : g_link_pop
    assign link_pop_count[link] = issue ? (2'(link_a[link]) + 2'(link_b[link]) + 2'(link_c[link])) : 2'd0;
    assign link_take[link] = issue && operation && destination_link[link];
  end
  assign bcast_pop = issue && pop_flag;
  assign psum_take = issue && operation && destination_psum;

  // Words for port sources. A source that names a FIFO already named by
  // an earlier source of the same instruction takes the next word.
  always_comb begin
    source_word_a = one_a ? ONE : 32'd0;
    source_word_b = one_b ? ONE : 32'd0;
    source_word_c = one_c ? ONE : 32'd0;
    if (bcast_a) begin
      source_word_a = bcast_head;
    end
    if (bcast_b) begin
      source_word_b = bcast_head;
    end
    if (bcast_c) begin
      source_word_c = bcast_head;
    end
    for (int link = 0; link < 4; link++) begin
      if (link_a[link]) begin
        source_word_a = link_head[link];
      end
      if (link_b[link]) begin
        source_word_b = link_a[link] ? link_second[link] : link_head[link];
      end
      if (link_c[link]) begin
        case ({link_a[link], link_b[link]})
          2'b00: source_word_c = link_head[link];
          2'b11: source_word_c = link_third[link];
          default: source_word_c = link_second[link];
        endcase
      end
    end
  end

  // R stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_divide_q <= 1'b0;
      r_negate_product_q <= 1'b0;
      r_negate_addend_q <= 1'b0;
      r_fmas_q <= 1'b0;
      r_write_omem_q <= 1'b0;
      r_address_q <= '0;
      r_link_q <= '0;
      r_psum_q <= 1'b0;
      r_tag_q <= '0;
    end else begin
      r_valid_q <= issue && operation;
      r_divide_q <= opcode == OP_DIV;
      r_negate_product_q <= control_word[FLAG_NEG_PRODUCT];
      r_negate_addend_q <= control_word[FLAG_NEG_ADDEND];
      r_fmas_q <= opcode == OP_FMAS;
      r_write_omem_q <= destination_omem;
      r_address_q <= destination[9:0];
      r_link_q <= destination_link;
      r_psum_q <= destination_psum;
      r_tag_q <= destination[9:8];
    end
  end

  assign r_valid = r_valid_q;
  assign r_divide = r_divide_q;
  assign r_negate_product = r_negate_product_q;
  assign r_negate_addend = r_negate_addend_q;
  assign r_fmas = r_fmas_q;
  assign r_write_omem = r_write_omem_q;
  assign r_address = r_address_q;
  assign r_link = r_link_q;
  assign r_psum = r_psum_q;
  assign r_tag = r_tag_q;

endmodule
