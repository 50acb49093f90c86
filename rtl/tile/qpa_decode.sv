// Microcode word decoder

module qpa_decode (
  input  logic        valid,
  input  logic        reset_bit,
  input  logic [63:0] word,
  input  logic [3:0]  tile_id,
  output logic        step,
  output logic        reset,
  output logic        add_start,
  output logic [1:0]  add_op,
  output logic [2:0]  add_dest,
  output logic        a_broadcast,
  output logic        b_broadcast,
  output logic        c_broadcast,
  output logic [2:0]  read_addr_a,
  output logic [2:0]  read_addr_b,
  output logic [2:0]  read_addr_c,
  output logic        mul_start,
  output logic        seed_start,
  output logic [2:0]  w1_dest,
  output logic        result_load
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_MOVE = 2'd3;

  // Word fields
  logic [1:0] op0;
  logic       mul;
  logic       seed;
  logic       rload;
  logic       elem_en;
  logic [3:0] elem;

  assign op0         = word[1:0];
  assign a_broadcast = word[2];
  assign b_broadcast = word[3];
  assign read_addr_a = word[6:4];
  assign read_addr_b = word[9:7];
  assign add_dest    = word[12:10];
  assign mul         = word[13];
  assign seed        = word[14];
  assign c_broadcast = word[15];
  assign read_addr_c = word[18:16];
  assign w1_dest     = word[21:19];
  assign rload       = word[22];
  assign elem_en     = word[23];
  assign elem        = word[27:24];

  // Step and tile reset
  assign step  = valid;
  assign reset = reset_bit;

  // A move with elem_en runs only in the named element
  logic move_elsewhere;

  assign move_elsewhere = op0 == OP_MOVE && elem_en && elem != tile_id;

  // Starts, qualified by the step
  assign add_start   = step && op0 != OP_NONE && !move_elsewhere;
  assign add_op      = op0;
  assign mul_start   = step && mul;
  assign seed_start  = step && seed;
  assign result_load = step && rload;

endmodule
