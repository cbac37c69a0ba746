# Broken scan chain

# Tie the scan data input of the hundredth scan flop low
/\.SCD\(/ && ++flops == 100 {
  sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
}

{
  print
}
