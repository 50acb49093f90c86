// Stream input and memory loader

module qpa_stream_in (
  input  logic         clk,
  input  logic         reset,

  // AXI4-Stream slave
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Memories named by target: program 0, program 1, bank 0, bank 1
  input  logic         kernel_busy,
  input  logic [3:0]   in_use,
  input  logic [3:0]   claim,
  output logic [3:0]   loaded,
  output logic [3:0]   fresh,
  output logic         header_window,

  // Memory writes
  output logic [1:0]   program_write_enable,
  output logic [1:0]   bank_write_enable,
  output logic [7:0]   write_address,
  output logic [255:0] write_data
);

  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         offer_valid;
  logic         handshake;
  logic         expect_header;
  logic         expect_header_next;
  logic [1:0]   offer_target;
  logic         pipeline_empty;
  logic         admit;
  logic         open_any;
  logic [3:0]   header_clear;
  logic         in_packet;
  logic [1:0]   target;
  logic [7:0]   address;
  logic [8:0]   remaining;
  logic         header;
  logic         data_write;
  logic         write_complete;
  logic [1:0]   write_target;
  logic [3:0]   complete_set;
  logic [3:0]   header_set;

  // Register the port. The data is taken in every cycle, so that a header
  // that waits for ready can be read before it is accepted.
  assign handshake = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      offer_valid <= 1'b0;
    end else begin
      beat_valid <= handshake;
      offer_valid <= s_axis_tvalid & ~s_axis_tready;
    end
  end

  // Take data beats at full rate and decide at each packet boundary. With
  // no kernel busy or pending, ready rises for any header. Otherwise the
  // offered header, which its source keeps stable, is read from the port
  // register, and ready rises only once its target is free. Both wait for
  // the writes of the last packet, so that its loaded flag is set before the
  // next header clears one.
  assign expect_header_next = handshake ? s_axis_tlast : expect_header;
  assign offer_target = beat_data[1:0];
  assign pipeline_empty = ~beat_valid & ~(|program_write_enable) & ~(|bank_write_enable) & ~write_complete;
  assign open_any = pipeline_empty & ~kernel_busy;
  assign admit = expect_header & ~s_axis_tready & offer_valid & pipeline_empty
               & ~in_use[offer_target] & ~claim[offer_target];

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_header <= 1'b1;
      s_axis_tready <= 1'b0;
    end else begin
      expect_header <= expect_header_next;
      s_axis_tready <= expect_header_next ? (open_any | admit) : 1'b1;
    end
  end

  // Hold a kernel start while a header can be taken, so that the two never
  // meet on one memory
  assign header_window = expect_header & s_axis_tready;
  assign header_clear = (handshake && expect_header) ? (4'b0001 << s_axis_tdata[1:0]) : 4'b0000;

  // Parse headers and count data beats
  assign header = beat_valid & ~in_packet;
  assign data_write = beat_valid & in_packet & (remaining != 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
    end else if (beat_valid) begin
      in_packet <= ~beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      target <= beat_data[1:0];
      address <= beat_data[15:8];
      remaining <= beat_data[24:16];
    end else if (data_write) begin
      address <= address + 8'd1;
      remaining <= remaining - 9'd1;
    end
  end

  // Register the memory write
  always_ff @(posedge clk) begin
    if (reset) begin
      program_write_enable <= 2'b00;
      bank_write_enable <= 2'b00;
      write_complete <= 1'b0;
    end else begin
      program_write_enable[0] <= data_write & (target == 2'd0);
      program_write_enable[1] <= data_write & (target == 2'd1);
      bank_write_enable[0] <= data_write & (target == 2'd2);
      bank_write_enable[1] <= data_write & (target == 2'd3);
      write_complete <= data_write & (remaining == 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    write_target <= target;
    write_address <= address;
    write_data <= beat_data;
  end

  // Set the loaded and fresh flags when the write of the last beat takes
  // place, or at once for a header of length 0 without tlast
  assign complete_set = write_complete ? (4'b0001 << write_target) : 4'b0000;
  assign header_set = (header && !beat_last && beat_data[24:16] == 9'd0) ? (4'b0001 << beat_data[1:0]) : 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 4'b0000;
      fresh <= 4'b0000;
    end else begin
      loaded <= (loaded & ~header_clear) | complete_set | header_set;
      fresh <= (fresh & ~claim & ~header_clear) | complete_set | header_set;
    end
  end

endmodule
