// Partition and local slot of a line slot map entry.
module line_slot_decode (
  input  logic [6:0] entry,
  output logic       mapped,
  output logic [2:0] partition,
  output logic [2:0] local_slot
);

  // An entry with a slot number of 40 or more maps to no partition.
  logic [5:0] slot;

  assign slot = entry[5:0];

  always_comb begin
    partition = '0;
    for (int p = 1; p < 8; p++) begin
      if (slot >= 6'(5 * p)) begin
        partition = 3'(p);
      end
    end
  end

  assign mapped = entry[6] & (slot < 6'd40);
  assign local_slot = 3'(slot - 6'(5 * partition));

endmodule
