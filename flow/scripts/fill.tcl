# Fill and final database

source [file dirname [info script]]/level.tcl
read_db $::env(FILL_IN)

# Fill every gap in the rows with filler cells of each threshold voltage,
# since a gap takes the implant of the cells beside it. Decap cells are left
# out, as their metal can break spacing to the wires already routed.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
if {[catch {check_placement -verbose} message]} {
  error "placement after fill: $message"
}

# Write the netlist without the cells that have no logic, the DEF for the
# stream, and the final database last, as the stage's target.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build/6_final.v -remove_cells $physical
write_def $build/6_final.def
write_db $build/6_final.odb
