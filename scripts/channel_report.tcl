source [file join [file dirname [info script]] .. flow top setup.tcl]

# specification's limit, in um
set channel_limit 12.0

read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bmtx_port"} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 8} {
  error "channel_report: [llength $partitions] partitions in $::env(CHANNEL_DB), expected 8"
}

# A channel lies between two partitions that share part of their height and
# have no partition between them.
set figures {}
set missed {}
set widest 0.0
set count 0
foreach west [lsort -integer -index 1 $partitions] {
  lassign $west west_name x1 y1 x2 y2
  set nearest {}
  foreach east $partitions {
    lassign $east east_name ex1 ey1 ex2 ey2
    if {$ex1 < $x2 || $ey1 >= $y2 || $ey2 <= $y1} {
      continue
    }
    if {$nearest eq "" || $ex1 < [lindex $nearest 1]} {
      set nearest $east
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set width [ord::dbu_to_microns [expr {[lindex $nearest 1] - $x2}]]
  lappend figures "channel_${west_name}_[lindex $nearest 0]_um" [format %.3f $width]
  set widest [expr {max($widest, $width)}]
  incr count
  if {$width > $channel_limit + 1e-6} {
    lappend missed "[format %.3f $width] um between $west_name and [lindex $nearest 0], over $channel_limit"
  }
}
if {$count == 0} {
  error "channel_report: no two partitions face each other"
}
lappend figures channels $count channel_widest_um [format %.3f $widest]

set out [open $::env(CHANNEL_FIGURES) w]
foreach {key value} $figures {
  puts $out "$key $value"
}
foreach line $missed {
  puts $out "missed $line"
}
close $out
if {[llength $missed]} {
  error "channel_report: [join $missed \n]"
}
