// A partition netlist with no hte_channel module, so the partitions of hte_top stay unlinked
module hte_channel_missing (
  input  wire a,
  output wire y
);
  assign y = a;
endmodule
