// Element array top level

module qpa_array #(
  parameter int ELEMENTS = 14
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,

  // Stream input
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Stream output
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // Control registers
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int TILES = ELEMENTS / 2;

  logic                cfg_clk;
  logic                core_reset;
  logic                cfg_reset;

  logic [7:0]          program_last;
  logic [15:0]         loop_last;
  logic [8:0]          broadcast_base;
  logic [8:0]          broadcast_stride;
  logic                command_level;
  logic                command_program;
  logic                command_bank;
  logic                command_fresh_program;
  logic                command_fresh_bank;

  logic                busy;
  logic                pending;
  logic                done;
  logic                dropped;
  logic [31:0]         kernel_cycles;
  logic [31:0]         words_issued;
  logic [31:0]         held_cycles;
  logic [31:0]         results;

  logic [12:0]         held_status;
  logic [31:0]         held_kernel_cycles;
  logic [31:0]         held_words_issued;
  logic [31:0]         held_held_cycles;
  logic [31:0]         held_results;

  logic [3:0]          loaded;
  logic [3:0]          fresh;
  logic [3:0]          in_use;
  logic [3:0]          claim;
  logic                header_window;
  logic [1:0]          program_write_enable;
  logic [1:0]          bank_write_enable;
  logic [7:0]          write_address;
  logic [255:0]        write_data;

  logic [1:0]          program_read_enable;
  logic [7:0]          program_read_address;
  logic [1:0][63:0]    program_read_data;
  logic                bank_read_enable;
  logic                bank_read_bank;
  logic [8:0]          bank_read_address;
  logic [3:0][127:0]   bank_read_data;

  logic                result_reserve;
  logic                room_wait;
  logic                kernel_end;
  logic                room_ok;
  logic                results_pending;
  logic                result_written;

  logic                issue_valid;
  logic [63:0]         issue_word;
  logic [127:0]        issue_data;

  logic                batch_start;
  logic [8:0]          batch_count;
  logic                batch_ends_set;
  logic                drain_select;
  logic                batch_done;
  logic                result_read_enable;
  logic [7:0]          result_read_address;
  logic [1:0][127:0]   result_read_data;

  // Bundle and result chain nets, one more than the tiles in a row
  logic [TILES:0]        north_bundle_valid;
  logic [TILES:0]        north_bundle_reset;
  logic [TILES:0][63:0]  north_bundle_word;
  logic [TILES:0][127:0] north_bundle_data;
  logic [TILES:0]        south_bundle_valid;
  logic [TILES:0]        south_bundle_reset;
  logic [TILES:0][63:0]  south_bundle_word;
  logic [TILES:0][127:0] south_bundle_data;
  logic [TILES:0]        north_result_valid;
  logic [TILES:0][127:0] north_result_data;
  logic [TILES:0]        south_result_valid;
  logic [TILES:0][127:0] south_result_data;

  // Scan nets: east-running chains, then west-running chains
  logic [TILES:0][3:0]   north_scan_east;
  logic [TILES:0][3:0]   north_scan_west;
  logic [TILES:0][3:0]   south_scan_east;
  logic [TILES:0][3:0]   south_scan_west;

  // Clocks and resets
  qpa_clock_reset u_clock_reset (
    .core_clk   (core_clk),
    .cfg_phase  (cfg_phase),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_clk    (cfg_clk),
    .core_reset (core_reset),
    .cfg_reset  (cfg_reset)
  );

  // Control registers on cfg_clk
  qpa_control_regs #(
    .ELEMENTS (ELEMENTS)
  ) u_control_regs (
    .clk                   (cfg_clk),
    .reset                 (cfg_reset),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .program_last          (program_last),
    .loop_last             (loop_last),
    .broadcast_base        (broadcast_base),
    .broadcast_stride      (broadcast_stride),
    .command_level         (command_level),
    .command_program       (command_program),
    .command_bank          (command_bank),
    .command_fresh_program (command_fresh_program),
    .command_fresh_bank    (command_fresh_bank),
    .core_busy             (held_status[0]),
    .core_pending          (held_status[1]),
    .core_done             (held_status[2]),
    .core_in_reset         (held_status[3]),
    .core_dropped          (held_status[4]),
    .core_loaded           (held_status[8:5]),
    .core_fresh            (held_status[12:9]),
    .kernel_cycles         (held_kernel_cycles),
    .words_issued          (held_words_issued),
    .held_cycles           (held_held_cycles),
    .results               (held_results)
  );

  // Core status as the control port reads it
  qpa_status_hold u_status_hold (
    .clk               (core_clk),
    .cfg_phase         (cfg_phase),
    .status_in         ({fresh, loaded, dropped, core_reset, done, pending, busy}),
    .kernel_cycles_in  (kernel_cycles),
    .words_issued_in   (words_issued),
    .held_cycles_in    (held_cycles),
    .results_in        (results),
    .status_out        (held_status),
    .kernel_cycles_out (held_kernel_cycles),
    .words_issued_out  (held_words_issued),
    .held_cycles_out   (held_held_cycles),
    .results_out       (held_results)
  );

  // Stream input and loader
  qpa_stream_in u_stream_in (
    .clk                  (core_clk),
    .reset                (core_reset),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .kernel_busy          (busy | pending),
    .in_use               (in_use),
    .claim                (claim),
    .loaded               (loaded),
    .fresh                (fresh),
    .header_window        (header_window),
    .program_write_enable (program_write_enable),
    .bank_write_enable    (bank_write_enable),
    .write_address        (write_address),
    .write_data           (write_data)
  );

  // Memories
  qpa_program_memory u_program_memory (
    .clk           (core_clk),
    .write_enable  (program_write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (program_read_enable),
    .read_address  (program_read_address),
    .read_data     (program_read_data)
  );

  qpa_broadcast_memory u_broadcast_memory (
    .clk          (core_clk),
    .write_enable (bank_write_enable),
    .write_row    (write_address),
    .write_data   (write_data),
    .read_enable  (bank_read_enable),
    .read_bank    (bank_read_bank),
    .read_address (bank_read_address),
    .read_data    (bank_read_data)
  );

  // Sequencer
  qpa_sequencer #(
    .ELEMENTS (ELEMENTS)
  ) u_sequencer (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .control_reset         (cfg_reset),
    .command_level         (command_level),
    .command_program       (command_program),
    .command_bank          (command_bank),
    .command_fresh_program (command_fresh_program),
    .command_fresh_bank    (command_fresh_bank),
    .program_last          (program_last),
    .loop_last             (loop_last),
    .broadcast_base        (broadcast_base),
    .broadcast_stride      (broadcast_stride),
    .loaded                (loaded),
    .fresh                 (fresh),
    .start_hold            (header_window),
    .in_use                (in_use),
    .claim                 (claim),
    .program_read_enable   (program_read_enable),
    .program_read_address  (program_read_address),
    .program_read_data     (program_read_data),
    .bank_read_enable      (bank_read_enable),
    .bank_read_bank        (bank_read_bank),
    .bank_read_address     (bank_read_address),
    .bank_read_data        (bank_read_data),
    .result_reserve        (result_reserve),
    .room_wait             (room_wait),
    .kernel_end            (kernel_end),
    .room_ok               (room_ok),
    .results_pending       (results_pending),
    .result_written        (result_written),
    .issue_valid           (issue_valid),
    .issue_word            (issue_word),
    .issue_data            (issue_data),
    .busy                  (busy),
    .pending               (pending),
    .done                  (done),
    .dropped               (dropped),
    .kernel_cycles         (kernel_cycles),
    .words_issued          (words_issued),
    .held_cycles           (held_cycles),
    .results               (results)
  );

  // Drive the bundles. The south row runs one cycle behind the north row so
  // that the rows' results reach the collector in alternate cycles.
  qpa_bundle_register u_north_bundle (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_valid  (issue_valid),
    .in_reset  (1'b0),
    .in_word   (issue_word),
    .in_data   (issue_data),
    .out_valid (north_bundle_valid[0]),
    .out_reset (north_bundle_reset[0]),
    .out_word  (north_bundle_word[0]),
    .out_data  (north_bundle_data[0])
  );

  qpa_bundle_register u_south_bundle (
    .clk       (core_clk),
    .reset     (core_reset),
    .in_valid  (north_bundle_valid[0]),
    .in_reset  (north_bundle_reset[0]),
    .in_word   (north_bundle_word[0]),
    .in_data   (north_bundle_data[0]),
    .out_valid (south_bundle_valid[0]),
    .out_reset (south_bundle_reset[0]),
    .out_word  (south_bundle_word[0]),
    .out_data  (south_bundle_data[0])
  );

  // Result collector and stream output
  qpa_collector #(
    .ELEMENTS (ELEMENTS)
  ) u_collector (
    .clk             (core_clk),
    .reset           (core_reset),
    .chain_reset     (north_bundle_reset[0] | south_bundle_reset[0]),
    .north_valid     (north_result_valid[0]),
    .north_data      (north_result_data[0]),
    .south_valid     (south_result_valid[0]),
    .south_data      (south_result_data[0]),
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
    .read_enable     (result_read_enable),
    .read_address    (result_read_address),
    .read_data       (result_read_data)
  );

  qpa_stream_out u_stream_out (
    .clk            (core_clk),
    .reset          (core_reset),
    .batch_start    (batch_start),
    .batch_count    (batch_count),
    .batch_ends_set (batch_ends_set),
    .drain_select   (drain_select),
    .batch_done     (batch_done),
    .read_enable    (result_read_enable),
    .read_address   (result_read_address),
    .read_data      (result_read_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  // Tie off the east end of each row: no results enter, and the scan
  // chains turn back west
  assign north_result_valid[TILES] = 1'b0;
  assign north_result_data[TILES] = '0;
  assign south_result_valid[TILES] = 1'b0;
  assign south_result_data[TILES] = '0;
  assign north_scan_west[TILES] = north_scan_east[TILES];
  assign south_scan_west[TILES] = south_scan_east[TILES];

  // Scan chains 0 to 3 run through the north row, 4 to 7 through the south
  // row. The top region's chains 8 to 11 are stitched in the layout.
  assign north_scan_east[0] = scan_in[3:0];
  assign south_scan_east[0] = scan_in[7:4];
  assign scan_out[3:0] = north_scan_west[0];
  assign scan_out[7:4] = south_scan_west[0];
  assign scan_out[11:8] = 4'b0000;

  // North row: tile k is element 2k
  for (genvar tile = 0; tile < TILES; tile++) begin : north_row
    qpa_tile u_north_tile (
      .core_clk     (core_clk),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .tile_id      (4'(2 * tile)),
      .bc_in_valid  (north_bundle_valid[tile]),
      .bc_in_reset  (north_bundle_reset[tile]),
      .bc_in_word   (north_bundle_word[tile]),
      .bc_in_data   (north_bundle_data[tile]),
      .bc_out_valid (north_bundle_valid[tile + 1]),
      .bc_out_reset (north_bundle_reset[tile + 1]),
      .bc_out_word  (north_bundle_word[tile + 1]),
      .bc_out_data  (north_bundle_data[tile + 1]),
      .rc_in_valid  (north_result_valid[tile + 1]),
      .rc_in_data   (north_result_data[tile + 1]),
      .rc_out_valid (north_result_valid[tile]),
      .rc_out_data  (north_result_data[tile]),
      .scan_in_e    (north_scan_east[tile]),
      .scan_out_e   (north_scan_east[tile + 1]),
      .scan_in_w    (north_scan_west[tile + 1]),
      .scan_out_w   (north_scan_west[tile])
    );
  end

  // South row: tile k is element 2k + 1
  for (genvar tile = 0; tile < TILES; tile++) begin : south_row
    qpa_tile u_south_tile (
      .core_clk     (core_clk),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .tile_id      (4'(2 * tile + 1)),
      .bc_in_valid  (south_bundle_valid[tile]),
      .bc_in_reset  (south_bundle_reset[tile]),
      .bc_in_word   (south_bundle_word[tile]),
      .bc_in_data   (south_bundle_data[tile]),
      .bc_out_valid (south_bundle_valid[tile + 1]),
      .bc_out_reset (south_bundle_reset[tile + 1]),
      .bc_out_word  (south_bundle_word[tile + 1]),
      .bc_out_data  (south_bundle_data[tile + 1]),
      .rc_in_valid  (south_result_valid[tile + 1]),
      .rc_in_data   (south_result_data[tile + 1]),
      .rc_out_valid (south_result_valid[tile]),
      .rc_out_data  (south_result_data[tile]),
      .scan_in_e    (south_scan_east[tile]),
      .scan_out_e   (south_scan_east[tile + 1]),
      .scan_in_w    (south_scan_west[tile + 1]),
      .scan_out_w   (south_scan_west[tile])
    );
  end

endmodule
