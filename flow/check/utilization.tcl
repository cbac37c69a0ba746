# Utilization of both levels

proc stop {message} {
  puts "FAIL utilization: $message"
  exit 1
}

# Targets of the specification
# The target holds for the placed core before the clock tree, as a
# floorplan's utilization is read. The routed figure and the top's are
# only reported.
set targets {ssp_channel {0.53 0.01}}
set levels [list ssp_channel $::env(CHANNEL_RESULTS) ssp_top $::env(TOP_RESULTS)]

if {[info exists ::env(CHECK_CASE)]} {
  puts "utilization: applying bad input $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Measure the placed and, once routed, the final database of each level
set failures {}
set results {}
foreach {level folder} $levels {
  set databases [list $folder/3_place.odb]
  set final $folder
  if {$level eq "ssp_top" && [info exists ::env(TOP_FINAL)]} {
    set final $::env(TOP_FINAL)
  }
  if {[file exists $final/6_final.odb]} {
    lappend databases $final/6_final.odb
  } elseif {$final ne $folder} {
    stop "no final database in $final"
  }
  foreach database $databases {
    if {![file readable $database]} {
      stop "cannot read $database"
    }
    puts "utilization: reading $database"
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
      stop "$database holds [$block getName], not $level"
    }
    set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]

    # Sort instances by kind
    # Filler and decap cells fill what is left, so they stay out of the figure.
    set count [dict create cells 0 macros 0 taps 0 fillers 0 decaps 0]
    set area [dict create cells 0.0 macros 0.0 taps 0.0 fillers 0.0 decaps 0.0]
    set macro_masters {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if {[$master isBlock]} {
        set kind macros
        dict incr macro_masters [$master getName]
      } elseif {[$master isFiller]} {
        set kind [expr {[string match *decap* [$master getName]] ? "decaps" : "fillers"}]
      } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind taps
      } else {
        set kind cells
      }
      dict incr count $kind
      dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $area_unit}]
    }
    set core [expr {[[$block getCoreArea] area] / $area_unit}]
    set used [expr {[dict get $area cells] + [dict get $area macros] + [dict get $area taps]}]
    set utilization [expr {100.0 * $used / $core}]
    odb::dbDatabase_destroy $db

    # Report each kind
    set stage [file rootname [file tail $database]]
    foreach kind {cells macros taps fillers decaps} label {cells macros "tap cells" "filler, left out" "decap, left out"} {
      puts [format "  %-12s %-10s %-17s %8d %12.0f um2" $level $stage $label [dict get $count $kind] [dict get $area $kind]]
    }
    dict for {name number} $macro_masters {
      puts [format "  %-12s %-10s   %d x %s" $level $stage $number $name]
    }
    set line [format "%s %s %.1f%% (%.0f um2 over a core of %.0f um2)" $level $stage $utilization $used $core]
    if {[dict exists $targets $level] && $stage eq "3_place"} {
      lassign [dict get $targets $level] target tolerance
      set range [format "%.0f%% +- %.0f point" [expr {100 * $target}] [expr {100 * $tolerance}]]
      if {abs($utilization - 100 * $target) > 100 * $tolerance} {
        lappend failures "$level $stage [format %.1f%% $utilization] outside $range"
        append line ", outside $range"
      } else {
        append line ", within $range"
      }
    }
    puts "utilization: $line"
    lappend results "$level $stage [format %.1f%% $utilization]"
  }
}

if {[llength $failures] > 0} {
  puts "FAIL utilization: [join $failures {, }]"
  exit 1
}
puts "PASS utilization: [join $results {, }]"
