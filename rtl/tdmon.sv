// black box for the analog group's temperature and dose monitor
(* blackbox *)
module tdmon (
  inout wire mon_vdd,
  inout wire mon_out,
  inout wire mon_vss
);
endmodule
