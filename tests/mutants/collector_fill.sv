// Collector fill count bound

module collector_fill_proof (
  input logic         clk,
  input logic         reset,
  input logic         chain_reset,
  input logic         north_valid,
  input logic [127:0] north_data,
  input logic         south_valid,
  input logic [127:0] south_data,
  input logic         result_reserve,
  input logic         room_wait,
  input logic         kernel_end,
  input logic         batch_done,
  input logic         read_enable,
  input logic [7:0]   read_address
);

  localparam int ELEMENTS = 14;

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
    // The core starts in reset, the sequencer reserves only with room, and
    // the rows deliver in turn, only results that were reserved
    if (!reset_seen) assume (reset);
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
