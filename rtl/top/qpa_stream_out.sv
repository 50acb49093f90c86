// Stream output

module qpa_stream_out (
  input  logic              clk,
  input  logic              reset,

  // Collector
  input  logic              batch_start,
  input  logic [8:0]        batch_count,
  input  logic              batch_ends_set,
  input  logic              drain_select,
  output logic              batch_done,
  output logic              read_enable,
  output logic [7:0]        read_address,
  input  logic [1:0][127:0] read_data,

  // AXI4-Stream master
  output logic [255:0]      m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tlast,
  input  logic              m_axis_tready
);

  // A beat holds its entry from its first read to the cycle after it leaves,
  // five cycles at best, so one beat every two cycles needs three entries
  localparam int DEPTH = 3;

  logic                    reading;
  logic [7:0]              last_index;
  logic                    ends_set;
  logic [7:0]              read_index;
  logic                    read_last;
  logic                    room;
  logic                    beat_issue;
  logic [1:0]              beats_reserved;
  logic                    read_valid;
  logic                    read_odd;
  logic                    read_final;
  logic                    data_valid;
  logic                    data_odd;
  logic                    data_final;
  logic [127:0]            data;
  logic                    low_write;
  logic                    beat_written;
  logic                    beat_taken;
  logic [DEPTH-1:0]        write_entry;
  logic [DEPTH-1:0]        send_entry;
  logic [DEPTH-1:0]        entry_full;
  logic [DEPTH-1:0]        entry_last;
  logic [DEPTH-1:0][255:0] entry_data;

  // Take the batch
  always_ff @(posedge clk) begin
    if (batch_start) begin
      last_index <= 8'(batch_count - 9'd1);
      ends_set <= batch_ends_set;
    end
  end

  // Read one result a cycle, two reads to a beat. The even read of a beat
  // is issued only while the buffer has an entry for it beside every beat
  // already reserved, and the odd read always follows. A beat taken in the
  // same cycle is not counted, so that tready stays off the SRAM address.
  assign room = beats_reserved != 2'(DEPTH);
  assign read_enable = reading & (read_index[0] | room);
  assign read_address = read_index;
  assign read_last = read_index == last_index;
  assign beat_issue = read_enable & ~read_index[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (batch_start) begin
      reading <= 1'b1;
    end else if (read_enable && read_last) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      read_index <= 8'd0;
    end else if (read_enable) begin
      read_index <= read_index + 8'd1;
    end
  end

  // Count beats in flight and in the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      beats_reserved <= 2'd0;
    end else if (beat_issue && !beat_taken) begin
      beats_reserved <= beats_reserved + 2'd1;
    end else if (!beat_issue && beat_taken) begin
      beats_reserved <= beats_reserved - 2'd1;
    end
  end

  // Follow each read to its registered data
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= read_index[0];
    read_final <= read_last;
    data_odd <= read_odd;
    data_final <= read_final;
  end

  assign data = read_data[drain_select];
  assign low_write = data_valid & ~data_odd;
  assign beat_written = data_valid & data_odd;

  // Write the even result, then the odd one, into the next entry
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (low_write && write_entry[entry]) begin
        entry_data[entry][127:0] <= data;
      end
      if (beat_written && write_entry[entry]) begin
        entry_data[entry][255:128] <= data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= DEPTH'(1);
    end else if (beat_written) begin
      write_entry <= {write_entry[DEPTH-2:0], write_entry[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_entry <= DEPTH'(1);
    end else if (beat_taken) begin
      send_entry <= {send_entry[DEPTH-2:0], send_entry[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (reset) begin
        entry_full[entry] <= 1'b0;
        entry_last[entry] <= 1'b0;
      end else if (beat_written && write_entry[entry]) begin
        entry_full[entry] <= 1'b1;
        entry_last[entry] <= data_final & ends_set;
      end else if (beat_taken && send_entry[entry]) begin
        entry_full[entry] <= 1'b0;
        entry_last[entry] <= 1'b0;
      end
    end
  end

  // Release the SRAM once the last read of the batch has returned
  always_ff @(posedge clk) begin
    if (reset) begin
      batch_done <= 1'b0;
    end else begin
      batch_done <= beat_written & data_final;
    end
  end

  // Drive the port from the oldest entry
  always_comb begin
    m_axis_tdata = '0;
    m_axis_tvalid = 1'b0;
    m_axis_tlast = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      m_axis_tdata = m_axis_tdata | ({256{send_entry[entry]}} & entry_data[entry]);
      m_axis_tvalid = m_axis_tvalid | (send_entry[entry] & entry_full[entry]);
      m_axis_tlast = m_axis_tlast | (send_entry[entry] & entry_last[entry]);
    end
  end

  assign beat_taken = m_axis_tvalid & m_axis_tready;

endmodule
