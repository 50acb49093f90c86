// Collector fill count bound, low-power base

(* blackbox *)
module proof_clock (
  output logic clk
);
endmodule

module collector_fill_lp_proof (
  input logic         reset_in,
  input logic         chain_reset_in,
  input logic         north_valid_in,
  input logic [127:0] north_data_in,
  input logic         south_valid_in,
  input logic [127:0] south_data_in,
  input logic         result_reserve_in,
  input logic         room_wait_in,
  input logic         kernel_end_in,
  input logic         batch_done_in,
  input logic         read_enable_in,
  input logic [7:0]   read_address_in
);

  localparam int ELEMENTS = 14;

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // Every input of the collector comes from a register on the rising edge
  logic         reset;
  logic         chain_reset;
  logic         north_valid;
  logic [127:0] north_data;
  logic         south_valid;
  logic [127:0] south_data;
  logic         result_reserve;
  logic         room_wait;
  logic         kernel_end;
  logic         batch_done;
  logic         read_enable;
  logic [7:0]   read_address;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    chain_reset <= chain_reset_in;
    north_valid <= north_valid_in;
    north_data <= north_data_in;
    south_valid <= south_valid_in;
    south_data <= south_data_in;
    result_reserve <= result_reserve_in;
    room_wait <= room_wait_in;
    kernel_end <= kernel_end_in;
    batch_done <= batch_done_in;
    read_enable <= read_enable_in;
    read_address <= read_address_in;
  end

  // Collector in the functional mode
  logic              room_ok;
  logic              results_pending;
  logic              result_written;
  logic              batch_start;
  logic [8:0]        batch_count;
  logic              batch_ends_set;
  logic              drain_select;
  logic [1:0][127:0] read_data;

  qpa_collector #(
    .ELEMENTS (ELEMENTS)
  ) u_collector (
    .clk             (clk),
    .scan_en         (1'b0),
    .reset           (reset),
    .chain_reset     (chain_reset),
    .north_valid     (north_valid),
    .north_data      (north_data),
    .south_valid     (south_valid),
    .south_data      (south_data),
    .result_reserve  (result_reserve),
    .room_wait       (room_wait),
    .kernel_end      (kernel_end),
    .room_ok         (room_ok),
    .results_pending (results_pending),
    .result_written  (result_written),
    .batch_start     (batch_start),
    .batch_count     (batch_count),
    .batch_ends_set  (batch_ends_set),
    .drain_select    (drain_select),
    .batch_done      (batch_done),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  // Count the results that the tiles still owe for reserved loads
  logic       reset_seen = 1'b0;
  logic [9:0] owed = '0;
  logic       arrival;
  logic [8:0] written_next;

  assign arrival = (north_valid || south_valid) && !reset && !chain_reset;
  assign written_next = u_collector.fill_written + 9'd1;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || reset;
    if (reset) begin
      owed <= '0;
    end else begin
      owed <= owed + (result_reserve ? 10'(ELEMENTS) : 10'd0) - (arrival ? 10'd1 : 10'd0);
    end
  end

  always_comb begin
    // The core starts in reset. The reset register itself starts at 0 with
    // the rest of the state, so its input is held until the reset is seen.
    if (!reset_seen) assume (reset_in);

    // The sequencer reserves only with room, and the rows deliver in turn,
    // only results that were reserved
    if (result_reserve) assume (room_ok);
    assume (!(north_valid && south_valid));
    if (arrival) assume (owed != 0);

    if (reset_seen) begin
      // Reservations come in whole loads and stop at 18 of them
      assert (u_collector.fill_reserved % ELEMENTS == 0);
      assert (u_collector.fill_reserved <= 9'd252);
      if (u_collector.room_ok) assert (!u_collector.fill_ended && u_collector.fill_reserved <= 9'd242);

      // Every reserved result is written, waiting in the receive register, or owed
      assert (!(u_collector.receive_north_valid && u_collector.receive_south_valid));
      assert (11'(u_collector.fill_written) + 11'(result_written) + 11'(owed) == 11'(u_collector.fill_reserved));

      // The claim: the count never reaches 255, so bit 8 of its increment is never set
      assert (u_collector.fill_written <= 9'd252);
      assert (!written_next[8]);
    end
  end

endmodule
