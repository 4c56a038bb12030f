# Scan flop insertion

source [file dirname [info script]]/level.tcl
set stage_files {
  slice {5_pdn.odb 6_scan.odb}
  top {2_3_pdn.odb 2_4_scan.odb}
}
lassign [dict get $stage_files $level] input output
read_db $build/$input
set db [ord::get_db]
set block [ord::get_db_block]

# The top's core clock leaves the clock controller's mux. The TAP's flops and
# the controller's own are clocked elsewhere and stay plain flops.
if {$level eq "top"} {
  set mux [$block findInst u_clock_controller.u_clock_mux.u_select]
  if {$mux eq "NULL"} {
    error "the clock controller's output mux is missing"
  }
  set core_clock [[$mux findITerm Y] getNet]
}

# Find the scan enable net. The slice's is its scan_en port. The top's is the
# output of the gate that qualifies scan_en with test mode, which also drives
# the slices' scan_en pins, so that no SE pin sees the port outside test mode.
if {$level eq "top"} {
  set gate [$block findInst u_scan_enable_gate]
  if {$gate eq "NULL"} {
    error "the scan enable gate u_scan_enable_gate is missing"
  }
  set scan_en [[$gate findITerm Y] getNet]
  if {$scan_en eq "NULL"} {
    error "the scan enable gate drives no net"
  }
} else {
  set scan_en [[$block findBTerm scan_en] getNet]
  if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
  }
}

# Swap every flop (at the top, every flop on the core clock) for the scan flop
# of the same drive and Vt. Both store !D on QN, so the function is unchanged.
# SI follows D until the chains are stitched, so the flop takes the same data
# whatever scan_en is. A top synchronizer's first stage takes its own QN on SI
# instead, because its D comes from TCK and SI would carry that crossing
# without the bound that the constraints put on D.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$level eq "top" && $clock ne $core_clock} {
    dict incr kept "[$master getName] on [$clock getName]"
    continue
  }
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    error "[$inst getName] is a [$master getName], which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set d [[$inst findITerm D] getNet]
  set q [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $d
  if {$level eq "top" && [string match *sync_stage1* $name]} {
    if {$q eq "NULL"} {
      set q [odb::dbNet_create $block ${name}_qn]
    }
    [$scan findITerm SI] connect $q
  } else {
    [$scan findITerm SI] connect $d
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm CLK] connect $clock
  if {$q ne "NULL"} {
    [$scan findITerm QN] connect $q
  }
  dict incr swapped "[$master getName] -> [$twin getName]"
}

# report the swap
set total 0
dict for {pair count} $swapped {
  puts [format "%6d  %s" $count $pair]
  incr total $count
}
puts "$total flops replaced by scan flops"
if {$level eq "slice" && $total == 0} {
  error "no flops found to replace"
}
dict for {pair count} $kept {
  puts [format "%6d  %s kept" $count $pair]
}

# connect the supply pins of the new cells
global_connect

write_db $build/$output
