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

  logic         active;
  logic [8:0]   count;
  logic         ends_set;
  logic [8:0]   read_index;
  logic         rewind;
  logic [7:0]   resume_index;
  logic         read_valid;
  logic [7:0]   read_tag;
  logic         data_valid;
  logic [7:0]   data_tag;
  logic [127:0] data;
  logic [127:0] low_result;
  logic         beat_ready;
  logic         beat_last;
  logic         beat_load;
  logic         beat_drop;

  // Read one result a cycle, two reads to a beat
  assign read_enable = active & ~rewind & (read_index != count);
  assign read_address = read_index[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (batch_start) begin
      active <= 1'b1;
    end else if (beat_load && beat_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      count <= batch_count;
      ends_set <= batch_ends_set;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      read_index <= 9'd0;
    end else if (rewind) begin
      read_index <= {1'b0, resume_index};
    end else if (read_enable) begin
      read_index <= read_index + 9'd1;
    end
  end

  // Follow each read to its registered data
  always_ff @(posedge clk) begin
    if (reset || rewind) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= read_address;
    data_tag <= read_tag;
  end

  assign data = read_data[drain_select];

  // Keep the even result until its odd partner arrives
  always_ff @(posedge clk) begin
    if (data_valid && !data_tag[0]) begin
      low_result <= data;
    end
  end

  // Load the output register only while it is empty. A beat leaves at most
  // every second cycle, so the port's ready needs to reach only the valid
  // register. A beat that finds the register full is dropped, and its reads
  // are issued again once the pipeline has flushed.
  assign beat_ready = data_valid & data_tag[0] & ~rewind;
  assign beat_last = 9'(data_tag) == count - 9'd1;
  assign beat_load = beat_ready & ~m_axis_tvalid;
  assign beat_drop = beat_ready & m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rewind <= 1'b0;
    end else begin
      rewind <= beat_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_drop) begin
      resume_index <= {data_tag[7:1], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_done <= 1'b0;
    end else begin
      batch_done <= beat_load & beat_last;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= beat_load | (m_axis_tvalid & ~m_axis_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
    end else if (beat_load) begin
      m_axis_tlast <= beat_last & ends_set;
    end else begin
      m_axis_tlast <= m_axis_tlast & m_axis_tvalid & ~m_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      m_axis_tdata <= {data, low_result};
    end
  end

endmodule
