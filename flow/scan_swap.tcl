# =============================================================================
# scan_swap.tcl : plain flops swapped for scan flops
# =============================================================================

# The swap is done by hand because scan_replace stops on this platform.
# SDFHx1 has QN alone, like the DFFHQN cells it replaces, so no logic changes.
# Each SI is tied to its own QN until the chains are stitched by location.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages are known by their register names, which only the
# synchronizer wrappers use, because the netlist is flat.
proc kept_flop {inst} {
  set register [lindex [split [string map {\\ {}} [$inst getName]] .] end]
  regsub {(\[[0-9]+\])*\$.*$} $register {} register
  return [expr {$register in $::env(SCAN_KEEP_REGISTERS)}]
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
    continue
  }
  if {[kept_flop $inst]} {
    incr kept
    continue
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm QN] connect $output_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output_net
  incr swapped
}

puts "Scan swap: $swapped flops swapped to $::env(SCAN_FLOP_CELL), $kept synchronizer flops kept"
