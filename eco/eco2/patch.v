// Revision 03 as a patch on base B's netlist, at the data inputs of the registers that change.
module eco2_patch (
  input  logic [15:0] sat_count_next,  // base B's next state of u_lms.st_sat_count
  input  logic        freeze_n,        // u_scheduler.freeze_q, inverted
  output logic [15:0] sat_count_d,

  input  logic        out_next,        // base B's next state of u_ring_station.ring_out_data[0]
  input  logic        byte_valid_n,
  input  logic        answering_n,
  input  logic        reading_n,
  input  logic [2:0]  byte_index_n,
  input  logic [7:0]  address_n,
  output logic        out_d
);

  // SAT_COUNT HELD AT 0 UNDER THE FREEZE
  assign sat_count_d = sat_count_next & {16{freeze_n}};

  // ID BIT 0 IN BYTE 3 OF A READ FRAME
  // The inputs are the registers' inverted outputs, so byte 3 is 3'b100 and
  // address 0x00 is 8'hFF here. The address decode and the frame's byte 3 of
  // a read are kept as nets of their own, since the base's read multiplexer
  // and output stage have both.
  (* keep *) logic address_zero;
  (* keep *) logic read_byte3;
  logic id_byte;

  assign address_zero = address_n == 8'hFF;
  assign read_byte3   = !byte_valid_n && !answering_n && !reading_n && byte_index_n == 3'b100;
  assign id_byte      = address_zero && read_byte3;
  assign out_d        = out_next | id_byte;

endmodule
