# Power grid of a level

source [file dirname [info script]]/level.tcl
set stages {slice {4_macros 5_pdn} top {2_2_pins 2_3_pdn}}
lassign [dict get $stages $level] input_stage stage
puts "$design power grid: reading $input_stage.odb"
read_db $build/$input_stage.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "top"} {
  # find the spine axis and the core origin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfib_slice"} {
      incr count
    }
  }
  set west [[$block findInst {g_slice\[0\].u_slice}] getBBox]
  set east [[$block findInst "g_slice\\\[[expr {$count - 1}]\\\].u_slice"] getBBox]
  set spine_axis [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
  set core [$block getCoreArea]
  set core_x [expr {[$core xMin] / double($dbu)}]
  set core_y [expr {[$core yMin] / double($dbu)}]

  # Place the bumps on a 50 um pitch for each rail, VSS offset from VDD by 25 um
  # in both directions, with a VDD column on the spine axis. The M9 straps run
  # under the bump columns of their net.
  set bump_pitch 50.0
  set vdd_x [expr {$spine_axis - $bump_pitch * floor($spine_axis / $bump_pitch)}]
  set vdd_y 25.0
  set vss_x [expr {$vdd_x - $bump_pitch / 2}]
  set vss_y [expr {$vdd_y + $bump_pitch / 2}]
  set m9_width 2.0
  set m9_spacing [expr {$bump_pitch / 2 - $m9_width}]
  if {$vss_x - $m9_width / 2 >= $core_x} {
    set m9_first GROUND
    set m9_offset [expr {$vss_x - $m9_width / 2 - $core_x}]
  } else {
    set m9_first POWER
    set m9_offset [expr {$vdd_x - $m9_width / 2 - $core_x}]
  }

  # M8 straps every 5.4 um for each net, at their widest. The M7 straps collect
  # the slices' current from their M6 pins, and a long run on M7 was the largest
  # part of the drop; the M8 pitch sets that run (design plan, Power grid).
  set m8_width 2.0
  set m8_pitch 5.4
  set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
  set m8_offset [expr {fmod($vdd_y - $m8_width / 2 - $core_y, $m8_pitch)}]

  # Pair the M7 straps about the spine axis, so that one pair runs down the spine.
  set m7_width 0.544
  set m7_pitch 10.8
  set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
  set m7_left [expr {$spine_axis - $m7_pitch / 4 - $m7_width / 2}]
  set m7_offset [expr {fmod($m7_left - $core_x, $m7_pitch)}]

  puts [format "spine axis %.3f um" $spine_axis]
  puts [format "VDD bumps at x = %.3f + 50i, y = %.3f + 50j um" $vdd_x $vdd_y]
  puts [format "VSS bumps at x = %.3f + 50i, y = %.3f + 50j um" [expr {$vss_x < 0 ? $vss_x + $bump_pitch : $vss_x}] $vss_y]
  puts [format "M7 straps %.3f um wide, pairs on a %.1f um pitch from %.3f um" $m7_width $m7_pitch $m7_left]
  puts [format "M8 straps %.1f um wide, pairs on a %.1f um pitch; M9 straps %.1f um wide under the bumps" \
    $m8_width $m8_pitch $m9_width]
}

# Rails on M1 and M2 at both levels. The slice adds straps on M5 and M6, and
# its M6 straps become the supply pins that the top joins from M7. The slice's
# M5 straps take the pitch of those over the SRAMs, so that the rows beside a
# column, which lose the strap inside the macro's halo, are still fed from both
# sides. The top adds M7 straps over the whole core and the M8 and M9 mesh,
# whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins [dict get {slice M6 top M9} $level]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
if {$level eq "slice"} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
} else {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -starts_with POWER
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $m8_offset -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
    -offset $m9_offset -starts_with $m9_first
}
add_pdn_connect -grid core -layers {M1 M2}

if {$level eq "slice"} {
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # M5 straps over the SRAMs, joined to their M4 supply pins and to the M6 straps
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
} else {
  # Space the cuts of every via above M5. pdngen's default arrays put V6 cuts
  # 34 nm apart, below the 45 nm that the rules want, and M8 to M9 cuts too close
  # for the GDS.
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Join the M7 straps to the slices' M6 supply pins.
  define_pdn_grid -name slice -voltage_domains CORE -macro -cells mfib_slice
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# The platform gives M8 and M9 no resistance, so the top's grid check takes
# the extraction rules' values.
if {$level eq "top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Check both nets. The top's cells are not placed yet, so there only the grid
# is checked.
set check_options [dict get {slice {} top -floorplanning} $level]
check_power_grid -net VDD {*}$check_options
check_power_grid -net VSS {*}$check_options

puts "$design power grid: writing $stage.odb"
write_db $build/$stage.odb
