// Broadcast memory

module qpa_broadcast_memory (
  input  logic             clk,

  // Loader: one beat writes an even and an odd word of one bank
  input  logic [1:0]       write_enable,
  input  logic [7:0]       write_row,
  input  logic [255:0]     write_data,

  // Sequencer
  input  logic             read_enable,
  input  logic             read_bank,
  input  logic [8:0]       read_address,
  output logic [3:0][127:0] read_data
);

  // SRAM 2b holds the even words of bank b and SRAM 2b+1 the odd words
  for (genvar index = 0; index < 4; index++) begin : bank_sram
    localparam int BANK = index / 2;
    localparam int HALF = index % 2;

    logic         write;
    logic         read;
    logic [7:0]   address;
    logic [127:0] macro_data;

    assign write = write_enable[BANK];
    assign read = read_enable & (read_bank == 1'(BANK)) & (read_address[0] == 1'(HALF));
    assign address = write ? write_row : read_address[8:1];

    qpa_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (write | read),
      .write_enable (write),
      .address      (address),
      .write_data   (write_data[HALF*128 +: 128]),
      .read_data    (macro_data)
    );

    // Register the read data before any logic
    always_ff @(posedge clk) begin
      read_data[index] <= macro_data;
    end
  end

endmodule
