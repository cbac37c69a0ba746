# Flat session across both levels

# The constraints source their common part by a path from the project root
cd [file normalize [file join [file dirname [info script]] .. ..]]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set session "$check $mode $corner"
file mkdir [file dirname $out]
file delete $out.result

proc stop {message} {
  puts "FAIL $::session: $message"
  exit 1
}

# Inputs of the session
set top_netlist $::env(FLAT_TOP)/layout/final.v
set channel_netlist $::env(FLAT_CHANNEL)/layout/final.v

# Find each level's parasitics of the corner, named after its Liberty corner
proc corner_spef {folder corner} {
  set found [glob -nocomplain $folder/parasitics/${corner}_*.spef]
  if {[llength $found] != 1} {
    stop "expected one ${corner}_*.spef in $folder/parasitics, found [llength $found]"
  }
  return [lindex $found 0]
}
set top_spef [corner_spef $::env(FLAT_TOP) $corner]
set channel_spef [corner_spef $::env(FLAT_CHANNEL) $corner]
set channels {u_channel0 u_channel1 u_channel2 u_channel3}
set sdc constraints/ssp_top.$mode.sdc

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  stop "no views for corner $corner"
}
lassign [dict get $corner_views $corner] cell_view memory_view
set memory_libraries {}
foreach memory $memories {
  lappend memory_libraries $kit/sg13g2_sram/lib/${memory}_$memory_view.lib
}

# Standard cells, one scene per Liberty revision
# The flow and sign-off read the platform's copy, so the verdict comes from
# the signoff scene. The kit's own copy is a later revision, which a check
# can add as the kit scene to report beside the verdict.
set cell_libraries [dict create signoff $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_view.lib]
if {[info exists kit_scene] && $kit_scene} {
  dict set cell_libraries kit $kit/sg13g2_stdcell/lib/$cell_view.lib
}

foreach file [list {*}[dict values $cell_libraries] {*}$memory_libraries $channel_netlist $top_netlist \
    $channel_spef $top_spef $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Find the revision in a Liberty header
proc liberty_revision {file} {
  set channel [open $file]
  set head [read $channel 4000]
  close $channel
  if {![regexp {revision\s*:\s*"\$Revision:\s*([^\s$]+)} $head -> revision]} {
    stop "no revision in the header of $file"
  }
  return $revision
}
set revisions [dict map {scene library} $cell_libraries {liberty_revision $library}]

# Run a command without the warnings of a second revision
# A second revision of the same library warns that its name exists (1140) and
# that some of its arcs carry an sdf_cond written differently (1111). Its
# scene still times every arc by its own tables, as a session with that
# revision alone does.
proc without_revision_warnings {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  set left_out 0
  foreach line [split [string trimright $log "\n"] "\n"] {
    if {[regexp {^Warning (1111|1140):} $line]} {
      incr left_out
    } else {
      puts $line
    }
  }
  if {$failed} {
    stop $message
  }
  if {$left_out > 0} {
    puts "$::session: $left_out warnings of the second revision left out"
  }
}

# Read the views of the corner
# Both revisions carry the same library name, so the netlist links to the
# first one read, the sign-off revision. Each scene takes its own by file name.
dict for {scene library} $cell_libraries {
  puts "$session: reading Liberty revision [dict get $revisions $scene] for scene $scene, $library"
  if {$scene eq "signoff"} {
    read_liberty $library
  } else {
    without_revision_warnings [list read_liberty $library]
  }
}
foreach memory $memory_libraries {
  read_liberty $memory
}

# Link the top with the channel netlist in every copy
puts "$session: linking $top_netlist with $channel_netlist"
read_verilog $channel_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes ssp_top]} {
  stop "ssp_top does not link"
}
foreach channel $channels {
  set instance [get_cells -quiet $channel]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "ssp_channel"} {
    stop "$channel is not an ssp_channel"
  }
}

# Read parasitics, stopping at any name the netlist lacks
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    stop "$file: $message"
  }
  set warnings [lsearch -all -inline [split $log "\n"] {Warning*}]
  if {[llength $warnings] > 0} {
    stop "[llength $warnings] warnings reading $file, the first: [lindex $warnings 0]"
  }
}

# Read them once for every scene
# Scenes that share one reading of the parasitics also share the delays of
# every annotated net, so a second scene would repeat the first one's.
foreach scene [dict keys $cell_libraries] {
  puts "$session: reading $top_spef for scene $scene"
  read_parasitics $top_spef -name $scene
  foreach channel $channels {
    puts "$session: reading $channel_spef into $channel for scene $scene"
    read_parasitics $channel_spef -name $scene -path $channel
  }
}

# Make the scenes, the signoff scene first
dict for {scene library} $cell_libraries {
  set views [list $library {*}$memory_libraries]
  if {$scene eq "signoff"} {
    define_scene $scene -liberty $views -spef $scene
  } else {
    without_revision_warnings [list define_scene $scene -liberty $views -spef $scene]
  }
}
sta::set_cmd_scene [sta::find_scene signoff]

# Check that every net with a load is annotated in every scene
# The report lists unannotated drivers, then partly annotated ones. A driver
# without a load, such as an unused macro output, needs no parasitics.
foreach scene [dict keys $cell_libraries] {
  sta::redirect_string_begin
  report_parasitic_annotation -name $scene -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set sections {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      lappend sections $section
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq "partially unannotated"} {
      stop "net of $name is partly annotated"
    }
    set pin [sta::find_pin $name]
    if {$section ne "unannotated" || $pin eq "NULL"} {
      stop "unparsed annotation report line: $line"
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && [$other is_leaf]} {
        stop "net of $name has loads and no parasitics"
      }
    }
    $connected finish
    incr unloaded
  }
  if {$sections ne {unannotated {partially unannotated}}} {
    stop "unparsed annotation report of scene $scene"
  }
  puts "$session: parasitics of scene $scene on every loaded net, $unloaded unloaded drivers left out"
}

# Constraints of the mode with the tree built
# With the flag set, the port budgets count from the registers' mean arrival,
# which now includes the registers inside the channels. With two scenes, each
# budget refers to the register nearest the mean in both, so a port path of
# the kit scene can differ by a few picoseconds from a session of its own.
puts "$session: reading $sdc"
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
if {$failed} {
  stop "$sdc: $message"
}
set warnings [lsearch -all -inline [split $sdc_log "\n"] {Warning*}]
if {[llength $warnings] > 0} {
  stop "[llength $warnings] warnings reading $sdc, the first: [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_CASE)]} {
  puts "$session: applying bad input $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Write the figures for the summary
# The verdict and its figures come from the signoff scene. Figures of the kit
# scene go along as a reference that the summary prints and never judges.
proc write_result {verdict figures {reference {}}} {
  set record [list session "$::mode $::corner" verdict $verdict revision [dict get $::revisions signoff] figures $figures]
  if {[llength $reference] > 0} {
    lappend record reference [list revision [dict get $::revisions kit] figures $reference]
  }
  set file [open $::out.result w]
  puts $file $record
  close $file
}
