// behavioural model of the monitor abstract: the sense lines are analog, so
// digital simulation sees them undriven
module tdmon (
  inout wire mon_vdd,
  inout wire mon_out,
  inout wire mon_vss
);

  assign mon_out = 1'bz;

endmodule
