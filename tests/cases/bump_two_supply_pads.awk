# Makes the first VDD_RX site over a tile VSS, which leaves that tile two VDD_RX pads and three VSS.
BEGIN { FS = OFS = "," }
!changed && $4 == "VDD_RX" && $5 != "" { $4 = "VSS"; changed = 1 }
{ print }
