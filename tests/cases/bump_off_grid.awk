BEGIN { FS = OFS = "," }
!moved && $4 == "VDD_RX" { $2 = sprintf("%.3f", $2 + 7); moved = 1 }
{ print }
