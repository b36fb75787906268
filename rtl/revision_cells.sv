module revision_cells #(
  parameter logic [8:0] DRAWN = 9'd0
) (
  output logic [8:0] metal
);

  // Each bit's buffer is joined to one of its two ties by one shape of the
  // bit's own layer, so a metal-only change of that layer moves the join to
  // the other tie without touching another layer. DRAWN follows the layout.
  for (genvar layer = 0; layer < 9; layer++) begin : g_revision
    logic low;
    logic high;

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_buf_1 u_out (
      .A (DRAWN[layer] ? high : low),
      .X (metal[layer])
    );
  end

endmodule
