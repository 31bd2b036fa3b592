// Revision field

module plx_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] value
);

  // Give every bit a tie-high and a tie-low side by side
  // Only one output of each pair is connected, so a later revision needs only a change of the
  // Metal1 to Metal2 connection at the pair. Both cells must survive synthesis and tie repair.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch = "true" *)
    sg13g2_tiehi tie_high (
      .L_HI (high)
    );

    (* dont_touch = "true" *)
    sg13g2_tielo tie_low (
      .L_LO (low)
    );

    if (VALUE[bit_index]) begin : g_high
      assign value[bit_index] = high;
    end else begin : g_low
      assign value[bit_index] = low;
    end
  end

endmodule
