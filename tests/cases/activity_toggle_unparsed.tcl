# Tile activity cut short in a flit bit's entry
set "::so::activity(clk_core)" {2.2002e+09 0.5}
set "::so::activity(rx0_flit\[0\])" {1.1001e+09 0.5}
set "::so::activity(rx0_flit\[1\])" {1.1001e+
