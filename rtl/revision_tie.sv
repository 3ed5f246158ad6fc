// Metal-programmable revision bit
module revision_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // A tie-high and a tie-low cell stand side by side for every bit, and the bit is wired to one of
  // them. A change in metal alone moves it to the other, so both are kept.
  (* keep *)
  TIEHIx1_ASAP7_75t_L u_high (
    .H(high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_L u_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
