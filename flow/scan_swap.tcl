set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# SWAP
# Each plain flop becomes the scan flop of its size and threshold, with SE
# on scan_en. SI stays open until the chains are stitched after placement.
set swapped 0
set negative 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match {DFFL*} $master_name] || [string match {DFFASR*} $master_name]} {
    incr negative
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
  }

  # Keep the name and the D, CLK and QN nets, then rebuild on the scan master.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Flops without a scan twin would break a chain, so none may remain.
if {$negative} {
  error "scan swap: $negative flops are falling-edge or asynchronous and have no SDFH twin"
}
puts "scan swap: $swapped flops now scan flops"
