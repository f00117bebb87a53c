source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# The kit's three flavours of a cell differ only in their implant layers:
# the same outline, pins and obstructions (the cell LEFs of L, R and SL),
# so swapping a routed cell for its twin needs no placement and no
# routing. Setup misses at SS are mended by faster twins (R to L, L to
# SL) and hold misses at FF by slower ones (SL to L, L to R) on the data
# paths, each step in a session with its corner alone:
#   extract (slow)    extract the routed wires' parasitics into SPEF
#   setup   (slow)    swap paths under the setup margin to faster twins
#   hold    (fast or  list the cells on paths under the hold margin at
#           typical)  that corner (VT_CORNER)
#   guard   (slow)    list those of the slow corner's own hold misses too,
#                     swap the listed cells to slower twins, and put back
#                     any that leave a path under the setup guard
#   report  (fast or typical) hold figures of the result
# Clock cells, clock gates, macros, taps, fill and ties are never swapped.
set step $::env(VT_STEP)
if {$step in {extract setup guard}} {
  set corner slow
} elseif {$step in {hold report}} {
  set corner $::env(VT_CORNER)
  if {$corner ni {fast typical}} { error "VT_CORNER must be fast or typical, not '$corner'" }
} else {
  error "VT_STEP must be extract, setup, hold, guard or report, not '$step'"
}
# The hold and report steps time one mode (VT_MODE, func by default): the
# flow's constraints in func, as everywhere in the flow, or the shift
# mode's own. Sign-off times both, and in pass-17 most of the hold misses
# were boundary inputs in shift, where the launch clock's reference
# register shares less of the tree with the capture register (no
# reconvergence credit) than in func (runs/hold-1.rst).
set mode [expr {[info exists ::env(VT_MODE)] && $::env(VT_MODE) ne "" ? $::env(VT_MODE) : "func"}]
if {$mode ni {func shift}} { error "VT_MODE must be func or shift, not '$mode'" }
if {$mode eq "shift" && $step ni {hold report}} { error "vt: only the hold and report steps time the shift mode" }
set spef $build_dir/$::env(VT_SPEF).spef
# Each hold step lists its cells in a file of its mode; the next guard
# step swaps the cells of every list and deletes the lists.
set candidates $build_dir/$::env(VT_SPEF).hold_$mode.txt
set setup_margin 10.0
set hold_margin 5.0
set setup_guard 5.0

open_design $build_dir/$::env(VT_IN).odb [list $corner]
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# Extracted once, in a session of its own that writes no database: the
# extractor rewrites the block's wires in memory and drops the router's
# patches, and pass-16's database written after it failed DRC (V1.M2.EN.2
# and others). A swap changes no wire, so every later session reads the
# same SPEF.
if {$step eq "extract"} {
  foreach old [glob -nocomplain $build_dir/$::env(VT_SPEF).hold_*.txt] { file delete $old }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# CONSTRAINTS AFTER THE PARASITICS
# The port budgets count from the register whose clock arrival is nearest
# the mean when the SDC is read (at_mean_arrival). Read before the SPEF,
# that register was chosen on unloaded clock wires: in pass-17 its arrival
# at FF was 13.4 ps later than that of the register which sign-off chose
# with the SPEF read, and the boundary input hold misses that sign-off
# found (-6.8 ps at 39 endpoints in func at FF) read as -0.03 ps at one
# here (runs/hold-1.rst).
read_spef $spef
if {$mode eq "shift"} {
  read_constraints $::env(SHIFT_SDC)
} else {
  read_flow_constraints
  # Each chain reaches its scan_out port through an AND with scan_mode
  # (flow/scan_stitch.tcl), constant 0 in func at sign-off; the flow leaves
  # scan_mode free, so the ports' setup is cut here, as on the global routes.
  set_false_path -setup -to [get_ports scan_out*]
}
set_propagated_clock [all_clocks]

# TWINS
set vt_order {R L SL}
proc twin {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} { return "" }
  set index [expr {[lsearch $::vt_order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $::vt_order]} { return "" }
  set name ${base}_ASAP7_75t_[lindex $::vt_order $index]
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

# Cells that a swap may touch: standard cells on a data path whose output
# is no clock net. Cells are handled as database instances: the database
# keeps names with escaped brackets, so a name from the timer is not looked
# up there.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
  }
  return 1
}

# The cells whose outputs lie on a path, from the launching register on.
proc path_cells {path_end} {
  set cells [dict create]
  set points [get_property $path_end points]
  if {[llength $points] == 0} { error "vt: a path to [get_full_name [get_property $path_end endpoint]] has no points" }
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} { error "vt: no database instance for [get_full_name $cell]" }
    if {[swappable $inst]} { dict set cells [$inst getName] $inst }
  }
  return [dict values $cells]
}

proc ends_under {min_max margin count} {
  return [find_timing_paths -path_delay $min_max -group_path_count $count \
    -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]]
}

proc master_of {inst} { [$inst getMaster] getName }

# The timer follows a swap of the database master by its callbacks.
proc swap {inst master} {
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { error "vt: no master $master" }
  $inst swapMaster $new
}

proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc summary {label} {
  puts [format "vt %s %s at %s in $::mode: setup %s ps at %d endpoints under 0, hold %s ps at %d, cells by flavour %s" \
    $::step $label $::corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength [ends_under max 0.0 100000]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength [ends_under min 0.0 100000]] [vt_counts]]
}

# Cells on the paths under the hold margin, each with its slower twin.
proc hold_cells {} {
  set ends [ends_under min $::hold_margin 5000]
  set listed [dict create]
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    foreach inst [path_cells $path_end] {
      set name [$inst getName]
      set slower [twin [master_of $inst] slower]
      if {$slower ne "" && ![dict exists $listed $name]} {
        dict set listed $name [list [master_of $inst] $slower $slack]
      }
    }
  }
  puts "vt $::step: [llength $ends] endpoints under $::hold_margin ps at $::corner in $::mode, [dict size $listed] cells listed"
  return $listed
}

summary before
set swaps 0
switch $step {
  setup {
    for {set round 1} {$round <= 8} {incr round} {
      set ends [ends_under max $setup_margin 2000]
      set changed 0
      foreach path_end $ends {
        foreach inst [path_cells $path_end] {
          set faster [twin [master_of $inst] faster]
          if {$faster ne ""} {
            swap $inst $faster
            incr changed
          }
        }
      }
      puts "vt setup: round $round, [llength $ends] endpoints under $setup_margin ps, $changed cells swapped faster"
      incr swaps $changed
      if {$changed == 0} break
    }
  }
  hold {
    set listed [hold_cells]
    set file [open $candidates w]
    dict for {name entry} $listed { puts $file [list $name {*}$entry] }
    close $file
  }
  guard {
    set lists [lsort [glob -nocomplain $build_dir/$::env(VT_SPEF).hold_*.txt]]
    if {[llength $lists] == 0} { error "vt guard: no hold list from a hold step" }
    set lines {}
    foreach list $lists {
      set file [open $list]
      lappend lines {*}[split [string trim [read $file]] \n]
      close $file
    }
    dict for {name entry} [hold_cells] { lappend lines [list $name {*}$entry] }
    set applied [dict create]
    foreach line $lines {
      if {$line eq ""} continue
      lassign $line name from to slack
      if {[dict exists $applied $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "vt guard: no cell $name" }
      if {[master_of $inst] ne $from} {
        error "vt guard: $name is [master_of $inst], the list says $from"
      }
      swap $inst $to
      dict set applied $name [list $inst $from]
    }
    puts "vt guard: [dict size $applied] cells swapped slower"
    for {set round 1} {$round <= 8} {incr round} {
      set reverted 0
      foreach path_end [ends_under max $setup_guard 2000] {
        foreach inst [path_cells $path_end] {
          set name [$inst getName]
          if {[dict exists $applied $name]} {
            swap $inst [lindex [dict get $applied $name] 1]
            dict unset applied $name
            incr reverted
          }
        }
      }
      puts "vt guard: round $round, $reverted cells put back for setup"
      if {$reverted == 0} break
    }
    set swaps [dict size $applied]
    foreach list $lists { file delete $list }
  }
  report {}
}
summary after

if {$step in {setup guard}} {
  write_db $build_dir/$::env(VT_OUT).odb
}
report_stage $::env(VT_OUT) [list $corner]
