source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# Draws again, from flow/top/eco_wires.txt, the wires that the routed ECO's
# detailed route left with violations, and checks the ground around each with
# the router's own rule check. A net is drawn again only when its pins and
# its count of violations in the router's report are those that the file
# states; anything else stops the stage, since the file was written for one
# route.
read_db $top_out/5_3_eco_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the router's report: violations by net
set report $top_out/5_3_eco_route_drc.rpt
set f [open $report]
set report_text [read $f]
close $f
set report_count [regexp -all {violation type:} $report_text]
set report_nets {}
foreach {- net} [regexp -all -inline {net:(\S+)} $report_text] {
  dict incr report_nets $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the box of the points drawn (getBBox gives no box to Tcl)
proc box_add {x y} {
  global box
  if {$box eq {}} {
    set box [list $x $y $x $y]
  } else {
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
  }
}

# one path of the file: LAYER ( x y [ext] ) ... [VIA] or LAYER ( x y ) RECT ( dx1 dy1 dx2 dy2 )
proc draw_path {encoder tech text} {
  set layer [$tech findLayer [lindex $text 0]]
  if {$layer eq "NULL"} {
    error "eco_wire: no layer in '$text'"
  }
  $encoder newPath $layer ROUTED
  set rest [string trim [string range $text [string length [lindex $text 0]] end]]
  set x {}
  set y {}
  while {$rest ne ""} {
    if {[regexp {^\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)\s*(.*)$} $rest - px py ext rest]} {
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {![string is integer -strict $x] || ![string is integer -strict $y]} {
        error "eco_wire: bad point in '$text'"
      }
      box_add $x $y
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    } elseif {[regexp {^RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*(.*)$} $rest - x1 y1 x2 y2 rest]} {
      $encoder addRect $x1 $y1 $x2 $y2
    } elseif {[regexp {^(\S+)\s*(.*)$} $rest - via rest]} {
      set tech_via [$tech findVia $via]
      if {$tech_via eq "NULL"} {
        error "eco_wire: no via $via in '$text'"
      }
      $encoder addTechVia $tech_via
    }
    set rest [string trim $rest]
  }
}

# the file, net by net
set f [open $root/flow/top/eco_wires.txt]
set nets {}
set current {}
foreach line [split [read $f] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set key [lindex $line 0]
  set value [string trim [string range $line [string length $key] end]]
  switch -- $key {
    net { set current [dict create name $value paths {}] }
    pins { dict set current pins $value }
    violations { dict set current violations $value }
    path { dict lappend current paths $value }
    end { lappend nets $current; set current {} }
    default { error "eco_wire: unread line '$line'" }
  }
}
close $f
if {$current ne {}} {
  error "eco_wire: a net block without 'end'"
}

# every violation of the report must belong to a net of the file
set listed 0
foreach entry $nets {
  set name [dict get $entry name]
  set found [expr {[dict exists $report_nets $name] ? [dict get $report_nets $name] : 0}]
  if {$found != [dict get $entry violations]} {
    error "eco_wire: $name has $found violations in $report, the file states [dict get $entry violations]"
  }
  incr listed $found
}
if {$listed != $report_count} {
  error "eco_wire: $report holds $report_count violations, the file's nets $listed"
}

# The detailed route closed M6 over each partition's side strips with
# obstructions of the top (detail_route.tcl), to keep wrong-way M6 off the
# ends of the partitions' supply pins. They steer the router alone, have no
# shape in the GDS, and no router runs after this stage, so they are removed
# here: a wire drawn by hand may then cross a strip on M6 where no pin end
# lies, and the rule check below judges it against the real shapes.
set m6 [$tech findLayer M6]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bmtx_port"} {
    continue
  }
  set edge [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set b [$obstruction getBBox]
    if {[$b getTechLayer] eq $m6 && [$b yMin] == [$edge yMin] && [$b yMax] == [$edge yMax] &&
        ([$b xMin] == [$edge xMin] || [$b xMax] == [$edge xMax])} {
      odb::dbObstruction_destroy $obstruction
      incr strips
    }
  }
}
if {$strips != 16} {
  error "eco_wire: $strips M6 strip obstructions found, 16 expected (two for each partition)"
}
puts "eco_wire: $strips M6 strip obstructions removed"

set boxes {}
foreach entry $nets {
  set name [dict get $entry name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_wire: no net $name"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  if {[lsort $pins] ne [lsort [dict get $entry pins]]} {
    error "eco_wire: $name connects [lsort $pins], the file states [lsort [dict get $entry pins]]"
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  set box {}
  $encoder begin $wire
  foreach path [dict get $entry paths] {
    draw_path $encoder $tech $path
  }
  $encoder end
  lappend boxes $name $box
  puts "eco_wire: $name drawn again, [llength [dict get $entry paths]] paths"
}

write_db $top_out/5_3_eco_wire.odb

# The router's rule check over each net's box and 2 um round it, against
# the same check of the routed database (eco_wire_check.tcl, run first): the
# drawn net must have no violation left, and no other violation may be new.
# The check reads more than the router's report does (inside the box of
# each drawn net it found the three shorts alone before the change).
set_routing_layers -signal M2-M7 -clock M4-M7
proc violations {file} {
  set f [open $file]
  set text [read $f]
  close $f
  set items {}
  foreach item [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text] {
    lappend items [string map {"\n" " " "\t" ""} $item]
  }
  return $items
}
set failed 0
foreach {name box} $boxes {
  lassign $box x1 y1 x2 y2
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set before $top_out/5_3_eco_wire_before_$name.rpt
  set after $top_out/5_3_eco_wire_after_$name.rpt
  if {![file exists $before]} {
    error "eco_wire: no check of the routed database round $name ($before)"
  }
  set f [open $top_out/5_3_eco_wire_before_$name.box]
  set before_area [string trim [read $f]]
  close $f
  if {$before_area ne $area} {
    error "eco_wire: the check before covered $before_area, the new wire needs $area"
  }
  drt::check_drc -box $area -output_file $after
  set old [violations $before]
  set new {}
  set own 0
  foreach item [violations $after] {
    if {[lsearch -exact $old $item] < 0} {
      lappend new $item
    }
    if {[string match "*net:$name *" "$item "]} {
      incr own
    }
  }
  puts "eco_wire: $name, rule check over $area (dbu): [llength $old] violations before, [llength [violations $after]] after, $own on the net, [llength $new] new"
  foreach item $new {
    puts "eco_wire: new: $item"
  }
  if {$own > 0 || [llength $new] > 0} {
    incr failed
  }
}
if {$failed} {
  error "eco_wire: violations remain or are new round $failed nets"
}
