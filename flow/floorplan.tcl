source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/1_synth.v
set block [ord::get_db_block]

# SCAN FLOPS
# Swapped ahead of sizing, so the outline allows for their larger area.
source $::env(FLOW_DIR)/scan_swap.tcl

# OUTLINE
# The outline is the specification's frozen figure: a 1.6:1 core of
# 388.8 x 244.08 um, which the frozen RTL fills to 53%, inside a 2.16 um
# margin (die 393.12 x 248.40 um, 97,651 um2 against the 98,000 um2 limit).
# The width is on the M5 and site grid (0.432 um) and the height a multiple
# of 2.16 um, which holds whole row pairs and the M4 track pitch, so that a
# macro placed on its pin tracks lies flush with the north core edge.
# The utilization of this netlist is printed here and judged by
# checks/utilization.tcl.
set core_width 388.8
set core_height 244.08
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin 2.16
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACROS BY ROLE
proc macros_of {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count $master_name matching $pattern, found [llength $found]"
  }
  return [lsort -command compare_index $found]
}

# Order by the trailing index of the instance path (u_bank_3 before u_bank_4).
proc compare_index {a b} {
  regexp {_(\d+)\D*$} [$a getName] -> index_a
  regexp {_(\d+)\D*$} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}

set staging [macros_of fakeram_256x128 *u_bank_* 8]
set tag_contexts [macros_of fakeram_256x128 *tag_context_* 2]
set prp_entries [macros_of fakeram_256x128 *prp_entries_* 2]
set config_ram [macros_of fakeram7_64x256 * 1]
set pointer_rf [macros_of fakeregfile_64x64 * 1]
set all_macros [concat $staging $tag_contexts $prp_entries $config_ram $pointer_rf]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $all_macros]} {
  error "floorplan: $macro_count macros in the netlist, [llength $all_macros] placed by role"
}

set bank_width [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getHeight]]

# The fakeram pins lie on the macro's west edge (R0). A pair puts its left
# macro in MY and its right one in R0, so both pin edges face the channel.
proc place_pair {pair x y channel} {
  global bank_width
  lassign $pair left right
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $bank_width + $channel}] $y] -orientation R0
}

# STAGING BANKS
# Four pairs flush with the north edge, one per quarter of the width, with
# each pair's channel under the FIS pins of its two ports.
set quarter [expr {$core_width / 4.0}]
set staging_channel [expr {min(35.0, $quarter - 2 * $bank_width - 4.0)}]
if {$staging_channel < 20.0} {
  error "floorplan: a staging channel of $staging_channel um is too narrow for two gearboxes"
}
set staging_y [expr {$core_ury - $bank_height}]
set middle_band [expr {$core_height - 2 * $bank_height}]
if {$middle_band < 14.0} {
  error "floorplan: the core is $core_height um high, which leaves $middle_band um between the staging row and the south pairs"
}
set channel_centres {}
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$core_llx + ($pair + 0.5) * $quarter}]
  set x [expr {$centre - $staging_channel / 2.0 - $bank_width}]
  place_pair [lrange $staging [expr {2 * $pair}] [expr {2 * $pair + 1}]] $x $staging_y $staging_channel
  lappend channel_centres $centre
}

# TAG CONTEXT AND PRP PAIRS
# Both pairs stand on the south edge, since the band under an 84 um macro is
# too short for logic. The PRP pair backs onto the east edge with the walker
# west of it. The tag pair sits midway, between translator and walker.
set pair_channel 14.0
set pair_width [expr {2 * $bank_width + $pair_channel}]
set prp_x [expr {$core_urx - $pair_width}]
place_pair $prp_entries $prp_x $core_lly $pair_channel
set tag_x [expr {$core_llx + 0.5 * $core_width - $pair_width / 2.0}]
place_pair $tag_contexts $tag_x $core_lly $pair_channel

# CONFIGURATION RAM AND POINTER REGISTER FILE
# Against the west edge in the south, near the intake and the doorbell pins,
# with their pin edges turned east to the core.
set config_inst [lindex $config_ram 0]
set config_height [ord::dbu_to_microns [[$config_inst getMaster] getHeight]]
set config_width [ord::dbu_to_microns [[$config_inst getMaster] getWidth]]
place_macro -macro_name [$config_inst getName] -location [list $core_llx $core_lly] -orientation MY
set pointer_inst [lindex $pointer_rf 0]
set pointer_y [expr {$core_lly + $config_height + 4.32}]
place_macro -macro_name [$pointer_inst getName] -location [list $core_llx $pointer_y] -orientation MY

foreach inst $all_macros { $inst setPlacementStatus FIRM }

# ROWS AND TAPS
# A 2 um halo keeps cells off the macro pins. Row pieces under 14 um, in
# narrow gaps between macros, are removed, since they would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width 14

# PINS
# Clock, sync, resets and scan on the west edge around mid-height. Doorbell,
# MSI-X and error in the south-west, the AXI master in the rest of the south
# edge clear of the pairs, and each FIS port over its staging channel.
set die_width [expr {$core_urx + $margin}]
set die_height [expr {$core_ury + $margin}]
set mid [expr {$die_height / 2.0}]

set_io_pin_constraint -pin_names {clk_core div_sync} \
  -region left:[expr {$mid - 3.0}]-[expr {$mid + 3.0}]
set_io_pin_constraint -pin_names {rst_core_n rst_host_n rst_sata_n scan_en scan_mode scan_in* scan_out*} \
  -region left:[expr {$mid - 30.0}]-[expr {$mid + 30.0}]

set intake_start [expr {$core_llx + $config_width + 2.0}]
set intake_end [expr {$intake_start + 50.0}]
set_io_pin_constraint -pin_names {db_* msix_* err_*} -region bottom:$intake_start-$intake_end
set_io_pin_constraint -pin_names {axi_*} -region bottom:$intake_end-[expr {$prp_x - 2.0}]

for {set port 0} {$port < 8} {incr port} {
  set centre [lindex $channel_centres [expr {$port / 2}]]
  if {$port % 2 == 0} {
    set span [list [expr {$centre - $staging_channel / 2.0}] $centre]
  } else {
    set span [list $centre [expr {$centre + $staging_channel / 2.0}]]
  }
  set names {}
  foreach bus {fis_tx_data fis_rx_data} {
    for {set bit [expr {32 * $port}]} {$bit < 32 * $port + 32} {incr bit} { lappend names "$bus\[$bit\]" }
  }
  foreach bus {fis_tx_last fis_tx_valid fis_tx_ready fis_rx_last fis_rx_valid fis_rx_ready} {
    lappend names "$bus\[$port\]"
  }
  set_io_pin_constraint -pin_names $names -region top:[lindex $span 0]-[lindex $span 1]
}

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude bottom:[expr {$tag_x - 2.0}]-[expr {$tag_x + $pair_width + 2.0}]

# TIE CELLS
# Synthesis leaves one tie cell for each constant value, which in place-2
# drove 263 pins across the core with an 18 ns slew. Each load gets a tie
# of its own, placed beside it.
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

write_db $build_dir/2_floorplan.odb
