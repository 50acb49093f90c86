// Control registers

module qpa_control_regs #(
  parameter int ELEMENTS = 12
) (
  input  logic        clk,
  input  logic        reset,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Configuration
  output logic [7:0]  program_last,
  output logic [15:0] loop_last,
  output logic [8:0]  broadcast_base,
  output logic [8:0]  broadcast_stride,

  // Command to the core
  output logic        command_level,
  output logic        command_program,
  output logic        command_bank,
  output logic        command_fresh_program,
  output logic        command_fresh_bank,

  // Core status, sampled directly
  input  logic        core_busy,
  input  logic        core_pending,
  input  logic        core_done,
  input  logic        core_in_reset,
  input  logic        core_dropped,
  input  logic [3:0]  core_loaded,
  input  logic [3:0]  core_fresh,
  input  logic [31:0] kernel_cycles,
  input  logic [31:0] words_issued,
  input  logic [31:0] held_cycles,
  input  logic [31:0] results
);

  localparam logic [11:0] ADDRESS_ID               = 12'h000;
  localparam logic [11:0] ADDRESS_COMMAND          = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS           = 12'h008;
  localparam logic [11:0] ADDRESS_PROGRAM_LAST     = 12'h00C;
  localparam logic [11:0] ADDRESS_LOOP_LAST        = 12'h010;
  localparam logic [11:0] ADDRESS_BROADCAST_BASE   = 12'h014;
  localparam logic [11:0] ADDRESS_BROADCAST_STRIDE = 12'h018;
  localparam logic [11:0] ADDRESS_KERNEL_CYCLES    = 12'h020;
  localparam logic [11:0] ADDRESS_WORDS_ISSUED     = 12'h024;
  localparam logic [11:0] ADDRESS_HELD_CYCLES      = 12'h028;
  localparam logic [11:0] ADDRESS_RESULTS          = 12'h02C;

  localparam logic [31:0] IDENTITY = {16'h5150, 8'h00, 8'(ELEMENTS)};

  logic        write_address_held;
  logic        write_data_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic        write_now;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        write_response_next;
  logic        read_address_held;
  logic [11:0] read_address;
  logic        read_address_held_next;
  logic        read_response_next;
  logic [31:0] read_value;
  logic [31:0] status;

  // Every response is OKAY
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Write address and data channels
  assign write_now = write_address_held & write_data_held;
  assign write_address_held_next = write_address_held ? ~write_now : (s_axil_awvalid & s_axil_awready);
  assign write_data_held_next = write_data_held ? ~write_now : (s_axil_wvalid & s_axil_wready);
  assign write_response_next = s_axil_bvalid ? ~s_axil_bready : write_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      s_axil_awready <= ~write_address_held_next & ~write_response_next;
      s_axil_wready <= ~write_data_held_next & ~write_response_next;
      s_axil_bvalid <= write_response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      program_last <= '0;
      loop_last <= '0;
      broadcast_base <= '0;
      broadcast_stride <= '0;
    end else if (write_now) begin
      case (write_address)
        ADDRESS_PROGRAM_LAST:     program_last <= write_data[7:0];
        ADDRESS_LOOP_LAST:        loop_last <= write_data[15:0];
        ADDRESS_BROADCAST_BASE:   broadcast_base <= write_data[8:0];
        ADDRESS_BROADCAST_STRIDE: broadcast_stride <= write_data[8:0];
        default: ;
      endcase
    end
  end

  // Raise the command level for one cycle. The core acts on its rising edge,
  // so a control reset can shorten a command but never create one.
  always_ff @(posedge clk) begin
    if (reset) begin
      command_level <= 1'b0;
    end else begin
      command_level <= write_now & (write_address == ADDRESS_COMMAND) & write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_program <= 1'b0;
      command_bank <= 1'b0;
      command_fresh_program <= 1'b0;
      command_fresh_bank <= 1'b0;
    end else if (write_now && write_address == ADDRESS_COMMAND && write_data[0]) begin
      command_program <= write_data[1];
      command_bank <= write_data[2];
      command_fresh_program <= write_data[3];
      command_fresh_bank <= write_data[4];
    end
  end

  // Read channel
  assign read_address_held_next = read_address_held ? 1'b0 : (s_axil_arvalid & s_axil_arready);
  assign read_response_next = read_address_held | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_held <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_address_held <= read_address_held_next;
      s_axil_arready <= ~read_address_held_next & ~read_response_next;
      s_axil_rvalid <= read_response_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr;
    end
  end

  // Select the read value. Core registers are read without a synchronizer
  // because both clocks come from one source.
  assign status = {16'b0, core_fresh, core_loaded, 3'b0, core_dropped, core_in_reset,
                   core_done, core_pending, core_busy};

  always_comb begin
    case (read_address)
      ADDRESS_ID:               read_value = IDENTITY;
      ADDRESS_STATUS:           read_value = status;
      ADDRESS_PROGRAM_LAST:     read_value = {24'b0, program_last};
      ADDRESS_LOOP_LAST:        read_value = {16'b0, loop_last};
      ADDRESS_BROADCAST_BASE:   read_value = {23'b0, broadcast_base};
      ADDRESS_BROADCAST_STRIDE: read_value = {23'b0, broadcast_stride};
      ADDRESS_KERNEL_CYCLES:    read_value = kernel_cycles;
      ADDRESS_WORDS_ISSUED:     read_value = words_issued;
      ADDRESS_HELD_CYCLES:      read_value = held_cycles;
      ADDRESS_RESULTS:          read_value = results;
      default:                  read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_rdata <= '0;
    end else if (read_address_held) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
