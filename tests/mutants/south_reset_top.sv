// South bundle register and collector against the mutant's reset bundles

(* blackbox *)
module proof_clock (
  output logic clk
);
endmodule

module south_reset_top_proof (
  input logic         core_rst_n,
  input logic         issue_valid,
  input logic [63:0]  issue_word,
  input logic [127:0] issue_data,
  input logic         north_valid_in,
  input logic [127:0] north_data_in,
  input logic         south_valid_a_in,
  input logic         south_valid_b_in,
  input logic [127:0] south_data_a_in,
  input logic [127:0] south_data_b_in,
  input logic         result_reserve,
  input logic         room_wait,
  input logic         kernel_end,
  input logic         batch_done,
  input logic         read_enable,
  input logic [7:0]   read_address
);

  localparam int ELEMENTS = 14;

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // Core reset from its synchronizer, in the functional mode
  logic core_reset;

  qpa_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (core_rst_n),
    .scan_mode  (1'b0),
    .reset_out  (core_reset)
  );

  // Result chains of the first tiles come from registers
  logic         north_valid;
  logic [127:0] north_data;
  logic         south_valid_a;
  logic         south_valid_b;
  logic [127:0] south_data_a;
  logic [127:0] south_data_b;

  always_ff @(posedge clk) begin
    north_valid <= north_valid_in;
    north_data <= north_data_in;
    south_valid_a <= south_valid_a_in;
    south_valid_b <= south_valid_b_in;
    south_data_a <= south_data_a_in;
    south_data_b <= south_data_b_in;
  end

  // Bundle registers: A with the south register as designed, B with the mutant
  logic         north_out_valid;
  logic         north_out_reset;
  logic [63:0]  north_out_word;
  logic [127:0] north_out_data;
  logic         south_out_valid_a;
  logic         south_out_reset_a;
  logic [63:0]  south_out_word_a;
  logic [127:0] south_out_data_a;
  logic         south_out_valid_b;
  logic         south_out_reset_b;
  logic [63:0]  south_out_word_b;
  logic [127:0] south_out_data_b;

  qpa_bundle_register u_north_bundle (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (issue_valid),
    .in_reset  (1'b0),
    .in_word   (issue_word),
    .in_data   (issue_data),
    .out_valid (north_out_valid),
    .out_reset (north_out_reset),
    .out_word  (north_out_word),
    .out_data  (north_out_data)
  );

  qpa_bundle_register u_south_bundle_a (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (north_out_valid),
    .in_reset  (north_out_reset),
    .in_word   (north_out_word),
    .in_data   (north_out_data),
    .out_valid (south_out_valid_a),
    .out_reset (south_out_reset_a),
    .out_word  (south_out_word_a),
    .out_data  (south_out_data_a)
  );

  qpa_bundle_register_mutant u_south_bundle_b (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (north_out_valid),
    .in_reset  (north_out_reset),
    .in_word   (north_out_word),
    .in_data   (north_out_data),
    .out_valid (south_out_valid_b),
    .out_reset (south_out_reset_b),
    .out_word  (south_out_word_b),
    .out_data  (south_out_data_b)
  );

  // Collectors, each with the chain reset of its own bundles
  logic              room_ok_a;
  logic              results_pending_a;
  logic              result_written_a;
  logic              batch_start_a;
  logic [8:0]        batch_count_a;
  logic              batch_ends_set_a;
  logic              drain_select_a;
  logic [1:0][127:0] read_data_a;
  logic              room_ok_b;
  logic              results_pending_b;
  logic              result_written_b;
  logic              batch_start_b;
  logic [8:0]        batch_count_b;
  logic              batch_ends_set_b;
  logic              drain_select_b;
  logic [1:0][127:0] read_data_b;

  qpa_collector #(
    .ELEMENTS (ELEMENTS)
  ) u_collector_a (
    .clk             (clk),
    .reset           (core_reset),
    .chain_reset     (north_out_reset | south_out_reset_a),
    .north_valid     (north_valid),
    .north_data      (north_data),
    .south_valid     (south_valid_a),
    .south_data      (south_data_a),
    .result_reserve  (result_reserve),
    .room_wait       (room_wait),
    .kernel_end      (kernel_end),
    .room_ok         (room_ok_a),
    .results_pending (results_pending_a),
    .result_written  (result_written_a),
    .batch_start     (batch_start_a),
    .batch_count     (batch_count_a),
    .batch_ends_set  (batch_ends_set_a),
    .drain_select    (drain_select_a),
    .batch_done      (batch_done),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data_a)
  );

  qpa_collector #(
    .ELEMENTS (ELEMENTS)
  ) u_collector_b (
    .clk             (clk),
    .reset           (core_reset),
    .chain_reset     (north_out_reset | south_out_reset_b),
    .north_valid     (north_valid),
    .north_data      (north_data),
    .south_valid     (south_valid_b),
    .south_data      (south_data_b),
    .result_reserve  (result_reserve),
    .room_wait       (room_wait),
    .kernel_end      (kernel_end),
    .room_ok         (room_ok_b),
    .results_pending (results_pending_b),
    .result_written  (result_written_b),
    .batch_start     (batch_start_b),
    .batch_count     (batch_count_b),
    .batch_ends_set  (batch_ends_set_b),
    .drain_select    (drain_select_b),
    .batch_done      (batch_done),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data_b)
  );

  // Resets of the last cycles
  logic third_before = 1'b1;
  logic core_reset_before = 1'b0;
  logic north_reset_before = 1'b0;
  logic south_reset_a_before = 1'b0;
  logic south_reset_b_before = 1'b0;
  logic south_reset_b_earlier = 1'b0;

  always_ff @(posedge clk) begin
    third_before <= u_core_reset_sync.third_n;
    core_reset_before <= core_reset;
    north_reset_before <= north_out_reset;
    south_reset_a_before <= south_out_reset_a;
    south_reset_b_before <= south_out_reset_b;
    south_reset_b_earlier <= south_reset_b_before;
  end

  always_comb begin
    // The first south tile's result chain differs only where that tile of B
    // resets, as the tile proof shows
    if (south_valid_a != south_valid_b) assume (south_out_reset_b);
    if (south_valid_a && south_valid_b) assume (south_data_a == south_data_b);

    // The SRAMs are left out, and answer alike to alike requests
    assume (u_collector_a.result_sram[0].macro_data == u_collector_b.result_sram[0].macro_data);
    assume (u_collector_a.result_sram[1].macro_data == u_collector_b.result_sram[1].macro_data);

    // The claim, first part: the south row gets the bundles that the tile proof assumes
    assert (south_out_valid_a == south_out_valid_b);
    assert (south_out_word_a == south_out_word_b);
    assert (south_out_data_a == south_out_data_b);
    assert (!(south_out_valid_a && south_out_reset_a));
    if (south_out_reset_b) assert (south_out_reset_a);
    if (south_reset_a_before && !south_reset_b_before) assert (south_out_reset_b);
    if (south_reset_b_before && !south_reset_b_earlier) assert (south_out_reset_b);

    // The claim, second part: the collectors and their SRAM requests are the same
    assert (room_ok_a == room_ok_b);
    assert (results_pending_a == results_pending_b);
    assert (result_written_a == result_written_b);
    assert (batch_start_a == batch_start_b);
    assert (batch_count_a == batch_count_b);
    assert (batch_ends_set_a == batch_ends_set_b);
    assert (drain_select_a == drain_select_b);
    assert (read_data_a == read_data_b);
    assert (u_collector_a.result_sram[0].write == u_collector_b.result_sram[0].write);
    assert (u_collector_a.result_sram[1].write == u_collector_b.result_sram[1].write);
    assert (u_collector_a.result_sram[0].read == u_collector_b.result_sram[0].read);
    assert (u_collector_a.result_sram[1].read == u_collector_b.result_sram[1].read);
    assert (u_collector_a.write_address == u_collector_b.write_address);
    if (u_collector_a.write_valid) assert (u_collector_a.write_data == u_collector_b.write_data);

    // The synchronizer's reset lasts two cycles or more
    if (!u_core_reset_sync.first_n) assert (!u_core_reset_sync.second_n);
    if (third_before && !u_core_reset_sync.third_n) assert (!u_core_reset_sync.second_n);
    if (core_reset && !core_reset_before) assert (!u_core_reset_sync.third_n);

    // Reset bits along the bundle registers
    assert (north_out_reset == core_reset_before);
    assert (!(north_out_valid && north_out_reset));
    assert (south_out_reset_a == (core_reset_before || north_reset_before));
    assert (south_out_reset_b == north_reset_before);

    // Collector state alike
    assert (u_collector_a.receive_north_valid == u_collector_b.receive_north_valid);
    assert (u_collector_a.receive_south_valid == u_collector_b.receive_south_valid);
    if (u_collector_a.receive_north_valid) assert (u_collector_a.receive_north_data == u_collector_b.receive_north_data);
    if (u_collector_a.receive_south_valid) assert (u_collector_a.receive_south_data == u_collector_b.receive_south_data);
    assert (u_collector_a.write_valid == u_collector_b.write_valid);
    assert (u_collector_a.write_select == u_collector_b.write_select);
    assert (u_collector_a.fill_select == u_collector_b.fill_select);
    assert (u_collector_a.fill_reserved == u_collector_b.fill_reserved);
    assert (u_collector_a.fill_written == u_collector_b.fill_written);
    assert (u_collector_a.fill_ended == u_collector_b.fill_ended);
    assert (u_collector_a.draining == u_collector_b.draining);
    assert (u_collector_a.room_wait_q == u_collector_b.room_wait_q);
  end

endmodule
