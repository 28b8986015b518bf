# ============================================================================
# scan_swap.tcl
# Plain flops to scan flops, scan inputs tied low
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/setup.tcl
load_stage $build_dir/2_4_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Tie net
# ============================================================================

# One tie cell holds every SE and SI until the chains are stitched after
# global placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_inst   [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm L] connect $tie_net

# ============================================================================
# Swap
# ============================================================================

# SDFH has the same D, CLK and QN as DFFHQN and keeps QN = !D with SE low.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} $name -> drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded_cells {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  # swapMaster refuses a master with more pins, so the flop is rebuilt
  # under its own name.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set pin_nets {}
  foreach pin {D CLK QN} {
    dict set pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $pin_nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $tie_net
  [$inst findITerm SI] connect $tie_net
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept kept out of scan"

set other_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    incr other_flops
    puts "Not scanned: [$inst getName] ($name)"
  }
}
puts "Sequential cells left without scan: $other_flops"

save_stage 2_5_scan_swap
