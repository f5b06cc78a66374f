// ==============================================================
// zbsy_revision.sv
// Release value from metal-programmable tie pairs
// ==============================================================

// Each bit has a TIEHI and a TIELO cell side by side. A metal edit that
// moves a bit to the other cell of its pair changes the value, so this
// module stays a black box in synthesis and its cells are linked in.
module zbsy_revision (
  output wire [7:0] value
);

  wire [7:0] open_tie;

  // 0x18: major 1, minor 8
  TIEHIx1_ASAP7_75t_L bit0_hi (.H (open_tie[0]));
  TIELOx1_ASAP7_75t_L bit0_lo (.L (value[0]));
  TIEHIx1_ASAP7_75t_L bit1_hi (.H (open_tie[1]));
  TIELOx1_ASAP7_75t_L bit1_lo (.L (value[1]));
  TIEHIx1_ASAP7_75t_L bit2_hi (.H (open_tie[2]));
  TIELOx1_ASAP7_75t_L bit2_lo (.L (value[2]));
  TIEHIx1_ASAP7_75t_L bit3_hi (.H (value[3]));
  TIELOx1_ASAP7_75t_L bit3_lo (.L (open_tie[3]));
  TIEHIx1_ASAP7_75t_L bit4_hi (.H (value[4]));
  TIELOx1_ASAP7_75t_L bit4_lo (.L (open_tie[4]));
  TIEHIx1_ASAP7_75t_L bit5_hi (.H (open_tie[5]));
  TIELOx1_ASAP7_75t_L bit5_lo (.L (value[5]));
  TIEHIx1_ASAP7_75t_L bit6_hi (.H (open_tie[6]));
  TIELOx1_ASAP7_75t_L bit6_lo (.L (value[6]));
  TIEHIx1_ASAP7_75t_L bit7_hi (.H (open_tie[7]));
  TIELOx1_ASAP7_75t_L bit7_lo (.L (value[7]));

endmodule
