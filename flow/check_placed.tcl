source flow/settings.tcl

read_db $results/2_place.odb
source flow/libraries.tcl
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  incr ::failures
  puts "check: FAIL $text"
}

# CONSTRAINTS
# Names that match nothing are caught from the log of this run by the make target, and so is an
# endpoint that no sign-off mode times: the unconstrained endpoints of each mode are written to a
# file. Spare flops sit behind a clock gate that the functional mode holds shut, so their scan hops
# are timed in shift alone.
with_output_to_variable setup_text { check_setup -unconstrained_endpoints -verbose }
set reported 0
set endpoints {}
set spare_endpoints 0
foreach line [split $setup_text \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    set reported $count
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} continue
  set slash [string last / $pin_name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
  if {$slash < 0 || $inst eq "NULL"} {
    fail "$::env(CHECK_SDC): cannot read the unconstrained endpoint '$pin_name'"
    continue
  }
  lappend endpoints $pin_name
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {[string match spare_* [$inst getName]] ||
      ($driver ne "NULL" && [string match spare_* [[$driver getInst] getName]])} {
    incr spare_endpoints
  }
}
if {$reported != [llength $endpoints]} {
  fail "$::env(CHECK_SDC): $reported unconstrained endpoints reported, [llength $endpoints] read"
}
set stream [open $::env(CHECK_UNCONSTRAINED) w]
foreach pin_name [lsort $endpoints] { puts $stream $pin_name }
close $stream
puts "check: $::env(CHECK_SDC): [llength $endpoints] unconstrained endpoints, $spare_endpoints of them at spare flops"

# MACROS
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 4} {
  fail "expected 4 macros, found [llength $macros]"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$open < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr open
    }
  }
}
if {$open > 10} {
  fail "$open supply pins in all are not on their net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

if {$failures} {
  puts "check: $::env(CHECK_SDC) failed $failures checks"
  exit 1
}
puts "check: $::env(CHECK_SDC) passed"
