# NET NAMES APART FROM CELL NAMES
# The trunk of flow/clock_trunk.tcl gives each buffer's output net the
# buffer's own name (73 of them in pass-13). A Verilog netlist cannot hold
# a cell and a wire of one name, and sign-off's Yosys stopped on them. In a
# SPEF, OpenSTA reads such a net's inner nodes (NAME:11) as pins of the cell
# and drops them (STA-1652), so the trunk nets lost their parasitics when
# the repair on the global routes read its SPEF back: hold at FF read
# -95.3 ps there against -116.1 ps on the global routes themselves
# (runs/pass-14.rst). Each such net takes the suffix _net.
proc rename_nets_apart_from_cells {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} { error "${name}_net exists already" }
    $net rename ${name}_net
    incr renamed
  }
  return $renamed
}
