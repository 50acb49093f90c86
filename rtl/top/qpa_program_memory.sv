// Microcode memory

module qpa_program_memory (
  input  logic            clk,

  // Loader
  input  logic [1:0]      write_enable,
  input  logic [7:0]      write_address,
  input  logic [63:0]     write_data,

  // Sequencer
  input  logic [1:0]      read_enable,
  input  logic [7:0]      read_address,
  output logic [1:0][63:0] read_data
);

  // One SRAM per program. A program is loaded only while no kernel uses it,
  // so a read and a write never meet on one SRAM.
  for (genvar index = 0; index < 2; index++) begin : program_sram
    logic [7:0]  address;
    logic [63:0] macro_data;

    assign address = write_enable[index] ? write_address : read_address;

    qpa_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (write_enable[index] | read_enable[index]),
      .write_enable (write_enable[index]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (macro_data)
    );

    // Register the read data before any logic
    always_ff @(posedge clk) begin
      read_data[index] <= macro_data;
    end
  end

endmodule
