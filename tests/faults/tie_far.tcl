# Fault test of the top placement stage's tie-cell check: the check's own
# code, taken from flow/scripts/place.tcl (top branch) between its two comment
# marks, runs on a placed database as it is, where it must find no far tie,
# and again after one tie cell is moved 40 um away from its load, where it
# must report that tie.
#   TIE_DB=3_place.odb openroad -exit tests/faults/tie_far.tcl

set script flow/scripts/place.tcl
set text [read [open $script]]
set first [string first "# Every tie cell must stand within 20 um" $text]
set last [string first "# unconstrained endpoints" $text]
if {$first < 0 || $last < $first} {
  error "the tie check's comment marks are not in $script"
}
# The check closes the top's branch, whose brace stays behind.
set last [string last "\}" $text $last]
set check [string range $text $first [expr {$last - 1}]]

read_db $::env(TIE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc run_check {label} {
  global check block dbu problems far_ties
  set problems {}
  eval $check
  puts "$label: far_ties $far_ties, problems: $problems"
  return $far_ties
}

# good input: the database as the flow left it
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] == 0} {
  error "no tie cell in $::env(TIE_DB)"
}
if {[run_check "as placed"] != 0} {
  error "the check finds far ties on the database as placed"
}

# bad input: one tie with a load moved 40 um away from it
set moved {}
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set moved $inst
      break
    }
  }
  if {$moved ne {}} break
}
if {$moved eq {}} {
  error "no tie cell with a load"
}
set location [$moved getLocation]
set die [$block getDieArea]
set x [lindex $location 0]
set shift [expr {40 * $dbu}]
set x [expr {$x + $shift < [$die xMax] - $shift ? $x + $shift : $x - $shift}]
$moved setLocation $x [lindex $location 1]
puts "moved [$moved getName] by 40 um in x"
set found [run_check "with a far tie"]
if {$found == 0 || [lsearch -glob $problems "*tie cells stand more than 20 um from a load*"] < 0} {
  error "the check missed the tie moved 40 um away"
}
puts "tie check fault test: the moved tie was reported ($found far loads), none on the placed database"
