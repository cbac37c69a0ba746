# Scan chains

# Stitch four chains on the existing scan ports once cells have positions
set_dft_config -max_chains 4 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# Stop on a chain that ends on a synchronizer's first stage
foreach index {0 1 2 3} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set last [[$iterm getInst] getName]
      puts "chain $index ends at $last"
      if {[string match *stage1* $last]} {
        utl::error FLW 901 "chain $index ends on the synchronizer stage $last"
      }
    }
  }
}
