# DETAILED ROUTE WITH PIN ACCESS RECOVERY
# On a database that is already routed, the router can stop at its first
# pass, or part way through it, with DRT-1231 on pins of cells that nothing
# changed: the wires of neighbouring nets leave such a pin no access point. A
# plain continuation of the top's first route stopped on the same two pins as
# its repair stage did (runs/14), so the cause is the routed wiring, not the
# repair. The error names no pin, only the message before it does, so the
# router's messages are
# kept while it runs. Each named pin's cell and every cell within the radius
# of it then lose the wires of all their nets, and the route runs again.
# Each such net keeps its guides, so the router routes it from those.

proc access_pins_from {text} {
  set pins {}
  foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc inst_of_pin {block pin} {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "the router named pin $pin, whose cell is not in the database"
}

# Removes the wires of every signal net on a cell whose box comes within
# radius (database units) of one of the given cells' boxes. Returns the count.
proc unroute_around {block cells radius} {
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
                        [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
  }
  set nets [dict create]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} { continue }
    set box [$other getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Runs detailed_route with the given arguments. On DRT-1231 it clears the
# wires around the named pins and starts again, at most attempts times in
# all. Returns the pins cleared around.
proc detailed_route_recovering {attempts radius_um route_args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cleared {}
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set status [catch {detailed_route {*}$route_args} result]
    set text [utl::teeStringEnd]
    if {!$status} {
      return $cleared
    }
    if {![string match *DRT-1231* $result]} {
      error $result
    }
    set pins [access_pins_from $text]
    if {![llength $pins]} {
      error "DRT-1231 without a pin named in the router's messages"
    }
    if {$attempt == $attempts} {
      error "DRT-1231 on [join $pins {, }] after $attempts attempts"
    }
    set cells {}
    foreach pin $pins {
      lappend cells [inst_of_pin $block $pin]
    }
    set count [unroute_around $block $cells [expr {round($radius_um * $dbu)}]]
    puts "route: [join $pins {, }] had no access point, $count nets within $radius_um um of their cells lose their wires"
    lappend cleared {*}$pins
  }
}
