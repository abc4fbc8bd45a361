# two taps of 30 x 30 um on TopMetal2; the segments below carry 6 mA of the 10 mA that 12 mW at 1.2 V gives
set ::so::sources [list [list "TopMetal2" [list "0" "0" "30000" "30000"]] [list "TopMetal2" [list "100000" "0" "130000" "30000"]]]
