# SCAN FLOPS
# Each DFFHQNx<n> takes the SDFHx<n> of its own threshold. Both have only QN, so the chains invert
# from flop to flop. SE and SI stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }

  # The scan twin has two more pins, which swapMaster refuses: rebuild the instance under its name
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

if {[llength $left] > 0} {
  error "scan_swap: [llength $left] registers have no scan twin, such as [lindex $left 0]"
}
puts "scan_swap: $swapped flops replaced by scan flops"
global_connect
