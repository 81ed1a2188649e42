source [file join [file dirname [info script]] setup.tcl]
foreach lib [lsort [glob $root/flow/lib/*.tcl]] {
  source $lib
}
set_thread_count $threads

# The macro grid's M7 straps, drawn 1.0 um wide by flow/top/pdn.tcl, break
# the kit's maximum M7 width of 0.64 um (rule M7.W.2, 139 markers in run
# top_signoff_10). On the repaired database, before its route, each such
# strap is drawn again 0.544 um wide about the same centre line, the width
# of the top grid's own M7 straps, and each via array on it (M6 to M7 and
# M7 to M8) again with 7 cut columns in place of 13 and the enclosures of
# the top grid's 0.544 um vias, at the same place. The straps keep their
# length and nets; only metal is taken away, so no signal wire moves.

read_db $top_out/5_3_eco_shift.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]

set old_width 1000
set new_width 544
set new_cols 7
# M7 enclosure across the strap of the grid's 0.544 um via arrays
# (via7_8_544_*: bottom 22 nm; via6_7_544_*: top 22 nm)
set new_enclosure 22

proc via_m7_box {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M7"} {
      return $box
    }
  }
  return ""
}

proc via_params_of {p} {
  list [$p getXCutSize] [$p getYCutSize] [$p getXCutSpacing] [$p getYCutSpacing] \
    [$p getXBottomEnclosure] [$p getYBottomEnclosure] [$p getXTopEnclosure] [$p getYTopEnclosure] \
    [$p getNumCutRows] [$p getNumCutCols] [$p getXOrigin] [$p getYOrigin] \
    [$p getXBottomOffset] [$p getYBottomOffset] [$p getXTopOffset] [$p getYTopOffset]
}

proc via_params {via} {
  via_params_of [$via getViaParams]
}

# a via array like $via, narrowed across M7
proc narrow_via {block via} {
  global new_width new_cols new_enclosure
  set params [$via getViaParams]
  set bottom [[$params getBottomLayer] getName]
  set top [[$params getTopLayer] getName]
  if {$bottom eq "M7"} {
    $params setXBottomEnclosure $new_enclosure
  } elseif {$top eq "M7"} {
    $params setXTopEnclosure $new_enclosure
  } else {
    error "eco_grid: [$via getName] has no M7"
  }
  $params setNumCutCols $new_cols
  # named as pdngen names its arrays, by their extent over both layers
  set bbox [$via getBBox]
  set height [expr {[$bbox yMax] - [$bbox yMin]}]
  set layers [string map {M ""} "${bottom}_$top"]
  set name [format "via%s_%d_%d_%d_%d_%d_%d" $layers $new_width $height \
    [$params getNumCutRows] $new_cols [expr {[$params getXCutSize] + [$params getXCutSpacing]}] \
    [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
  set new [$block findVia $name]
  if {$new eq "NULL" || $new eq ""} {
    set new [odb::dbVia_create $block $name]
    $new setViaGenerateRule [$via getViaGenerateRule]
    $new setViaParams $params
  } elseif {[via_params $new] ne [via_params_of $params]} {
    error "eco_grid: via $name exists with other parameters"
  }
  set box [via_m7_box $new]
  if {[$box xMax] - [$box xMin] != $new_width} {
    error "eco_grid: via $name is [expr {[$box xMax] - [$box xMin]}] nm wide on M7, not $new_width"
  }
  return $new
}

set straps 0
set vias 0
set new_vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set wide {}
    set wide_vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          continue
        }
        set box [via_m7_box $via]
        if {$box ne "" && [$box xMax] - [$box xMin] == $old_width} {
          lappend wide_vias $sbox
        }
      } elseif {[$sbox getTechLayer] eq $m7 && [$sbox getDX] == $old_width && [$sbox getDY] > $old_width} {
        lappend wide $sbox
      }
    }
    # each via stands on the centre line of a strap of this wire
    set centres [dict create]
    foreach sbox $wide {
      dict set centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}] 1
    }
    foreach sbox $wide_vias {
      set x [lindex [$sbox getViaXY] 0]
      if {![dict exists $centres $x]} {
        error "eco_grid: via at [$sbox getViaXY] of $net_name lies on no 1.0 um M7 strap of its wire"
      }
    }
    foreach sbox $wide {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set half [expr {$new_width / 2}]
      set y0 [$sbox yMin]
      set y1 [$sbox yMax]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $m7 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 $type
      incr straps
    }
    foreach sbox $wide_vias {
      set via [$sbox getBlockVia]
      set key [$via getName]
      if {![dict exists $new_vias $key]} {
        dict set new_vias $key [narrow_via $block $via]
      }
      lassign [$sbox getViaXY] x y
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $new_vias $key] $x $y $type
      incr vias
    }
  }
}

# nothing on M7 of the supplies is left wider than the kit allows
set too_wide 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && $via ne ""} {
          set box [via_m7_box $via]
          if {$box ne "" && min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) > 640} {
            incr too_wide
          }
        }
      } elseif {[$sbox getTechLayer] eq $m7 && min([$sbox getDX], [$sbox getDY]) > 640} {
        incr too_wide
      }
    }
  }
}
dict for {old new} $new_vias {
  puts "eco_grid: $old drawn as [$new getName]"
}
puts "eco_grid: $straps M7 straps and $vias via arrays narrowed to [expr {$new_width / 1000.0}] um, $too_wide M7 supply shapes wider than 0.64 um"
if {$straps == 0 || $too_wide} {
  error "eco_grid: the macro grid's M7 is not narrowed"
}
write_db $top_out/5_3_eco_grid.odb
