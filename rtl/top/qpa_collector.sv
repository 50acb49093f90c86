// Result collector

module qpa_collector #(
  parameter int ELEMENTS = 12
) (
  input  logic              clk,
  input  logic              reset,

  // Result chains of the first tile of each row
  input  logic              chain_reset,
  input  logic              north_valid,
  input  logic [127:0]      north_data,
  input  logic              south_valid,
  input  logic [127:0]      south_data,

  // Sequencer
  input  logic              result_reserve,
  input  logic              room_wait,
  input  logic              kernel_end,
  output logic              room_ok,
  output logic              results_pending,
  output logic              result_written,

  // Stream output
  output logic              batch_start,
  output logic [8:0]        batch_count,
  output logic              batch_ends_set,
  output logic              drain_select,
  input  logic              batch_done,
  input  logic              read_enable,
  input  logic [7:0]        read_address,
  output logic [1:0][127:0] read_data
);

  localparam int CAPACITY = 256;

  logic                     receive_north_valid;
  logic [127:0]             receive_north_data;
  logic                     receive_south_valid;
  logic [127:0]             receive_south_data;
  logic                     write_valid;
  logic                     write_select;
  logic [7:0]               write_address;
  logic [127:0]             write_data;
  logic                     fill_select;
  logic [8:0]               fill_reserved;
  logic [8:0]               fill_written;
  logic                     fill_ended;
  logic [8:0]               fill_reserved_next;
  logic                     fill_ended_next;
  logic                     draining;
  logic                     room_wait_q;
  logic                     switch_now;

  // Register the result chains at the tile edge. Keep the valid bits clear
  // until the reset bundle has reached the first tile of both rows. Results
  // run west against the reset, and after a reset of two cycles one could
  // otherwise slip past it into the collector.
  always_ff @(posedge clk) begin
    if (reset || chain_reset) begin
      receive_north_valid <= 1'b0;
      receive_south_valid <= 1'b0;
    end else begin
      receive_north_valid <= north_valid;
      receive_south_valid <= south_valid;
    end
  end

  always_ff @(posedge clk) begin
    receive_north_data <= north_data;
    receive_south_data <= south_data;
  end

  // Write one result a cycle, as the rows deliver in alternate cycles
  assign result_written = receive_north_valid | receive_south_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= result_written;
    end
  end

  always_ff @(posedge clk) begin
    write_select <= fill_select;
    write_address <= fill_written[7:0];
    write_data <= receive_north_valid ? receive_north_data : receive_south_data;
  end

  // Hand the filling SRAM to the stream output when the other one is empty
  // and either a result load waits for room or the kernel has ended. Results
  // still in flight must land first.
  always_ff @(posedge clk) begin
    if (reset) begin
      room_wait_q <= 1'b0;
    end else begin
      room_wait_q <= room_wait;
    end
  end

  assign results_pending = fill_reserved != fill_written;
  assign switch_now = ~draining & ~results_pending & (fill_written != 9'd0) & (room_wait_q | fill_ended);

  always_comb begin
    fill_reserved_next = fill_reserved;
    fill_ended_next = fill_ended;
    if (switch_now) begin
      fill_reserved_next = 9'd0;
      fill_ended_next = 1'b0;
    end
    if (result_reserve) begin
      fill_reserved_next = fill_reserved_next + 9'(ELEMENTS);
    end
    if (kernel_end && fill_written != 9'd0) begin
      fill_ended_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_select <= 1'b0;
      fill_reserved <= 9'd0;
      fill_written <= 9'd0;
      fill_ended <= 1'b0;
      room_ok <= 1'b0;
    end else begin
      fill_reserved <= fill_reserved_next;
      fill_ended <= fill_ended_next;
      room_ok <= ~fill_ended_next & (32'(fill_reserved_next) + ELEMENTS <= CAPACITY);
      if (switch_now) begin
        fill_select <= ~fill_select;
        fill_written <= 9'd0;
      end else if (result_written) begin
        fill_written <= fill_written + 9'd1;
      end
    end
  end

  // Give the stream output its batch
  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      batch_start <= 1'b0;
      drain_select <= 1'b0;
    end else begin
      batch_start <= switch_now;
      if (switch_now) begin
        draining <= 1'b1;
        drain_select <= fill_select;
      end else if (batch_done) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (switch_now) begin
      batch_count <= fill_written;
      batch_ends_set <= fill_ended;
    end
  end

  // Two SRAMs, one filling and one draining
  for (genvar index = 0; index < 2; index++) begin : result_sram
    logic         write;
    logic         read;
    logic [127:0] macro_data;

    assign write = write_valid & (write_select == 1'(index));
    assign read = read_enable & (drain_select == 1'(index));

    qpa_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (write | read),
      .write_enable (write),
      .address      (write ? write_address : read_address),
      .write_data   (write_data),
      .read_data    (macro_data)
    );

    // Register the read data before any logic
    always_ff @(posedge clk) begin
      read_data[index] <= macro_data;
    end
  end

endmodule
