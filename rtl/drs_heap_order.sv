// Heap order of two node entries, in which an empty entry (flow 0) comes last
module drs_heap_order (
  input  logic [29:0] first,
  input  logic [29:0] second,
  output logic        second_wins
);

  logic first_empty;
  logic second_empty;
  logic second_earlier;

  assign first_empty = first[29:20] == 10'd0;
  assign second_empty = second[29:20] == 10'd0;

  // The sign of second - first is the borrow out of the low 19 bits, inverted
  // where the top bits differ.
  assign second_earlier = (second[19] ^ first[19]) ^ (second[18:0] < first[18:0]);

  // ties keep the first
  assign second_wins = first_empty | (!second_empty & second_earlier);

endmodule
