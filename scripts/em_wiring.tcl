# Supply wiring of a level, for the electromigration check (scripts/em.py)
#
# Reads the final filled database and writes, by query of its special
# wiring, one line for each piece of each supply net:
#   wire NET LAYER XMIN YMIN XMAX YMAX              a wire rectangle
#   via NET CUTLAYER BOTTOM TOP CUTS XMIN YMIN XMAX YMAX BOTTOMBOX TOPBOX COLUMNS ROWS CUTW CUTH
#                                                   a via array: its cuts,
#                                                   their bounding box, the
#                                                   boxes of its metal
#                                                   plates below and above,
#                                                   its columns and rows of
#                                                   cuts, and a cut's size
#   pin NET NAME LAYER XMIN YMIN XMAX YMAX          a supply pin of the level
#   macro NAME MASTER XMIN YMIN XMAX YMAX           a placed block (SRAM, engine)
#   mpin NAME PIN NET LAYER XMIN YMIN XMAX YMAX     a block's supply pin shape
#   cpin NET LAYER XMIN YMIN XMAX YMAX              a cell's supply pin shape
# in microns. Nothing is judged here; scripts/em.py reads the file.
#
# Environment: EM_DB (the database), EM_NETS (supply nets), EM_OUT.

read_db $::env(EM_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(EM_OUT) w]
puts $out "# supply wiring of [$block getName] from $::env(EM_DB)"

proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }
proc rect {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set counts {}
foreach name $::env(EM_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    puts "em_wiring: FAIL no net $name"
    exit 1
  }
  set wires 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL" || $via eq ""} { set via [$sbox getBlockVia] }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        # The cuts are the via's boxes on a layer without routing level
        set cuts 0
        set cut_layer ""
        set box [odb::Rect]
        $box mergeInit
        set columns [dict create]
        set rows [dict create]
        set plates [dict create $bottom [odb::Rect] $top [odb::Rect]]
        [dict get $plates $bottom] mergeInit
        [dict get $plates $top] mergeInit
        foreach shape [$sbox getViaBoxes] {
          set layer [$shape getTechLayer]
          set r [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[$layer getRoutingLevel] != 0} {
            [dict get $plates [$layer getName]] merge $r
            continue
          }
          incr cuts
          set cut_layer [$layer getName]
          $box merge $r
          dict set columns [expr {[$shape xMin] + [$shape xMax]}] 1
          dict set rows [expr {[$shape yMin] + [$shape yMax]}] 1
          set cut_size "[um [expr {[$shape xMax] - [$shape xMin]}]] [um [expr {[$shape yMax] - [$shape yMin]}]]"
        }
        if {$cuts == 0} {
          puts "em_wiring: FAIL via without cuts on $name at [rect $sbox]"
          exit 1
        }
        puts $out "via $name $cut_layer $bottom $top $cuts [rect $box] [rect [dict get $plates $bottom]] [rect [dict get $plates $top]] [dict size $columns] [dict size $rows] $cut_size"
        incr vias
      } else {
        puts $out "wire $name [[$sbox getTechLayer] getName] [rect $sbox]"
        incr wires
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin $name [$bterm getName] [[$box getTechLayer] getName] [rect $box]"
      }
    }
  }
  puts "em_wiring: $name $wires wires $vias via arrays"
}

# Blocks and their supply pins, and the cells' supply pin shapes, which
# the drop check's solver counts as wiring too
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} { continue }
      if {[lsearch -exact $::env(EM_NETS) [$net getName]] < 0} { continue }
      set transform [$inst getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geom [$mpin getGeometry] {
          set layer [$geom getTechLayer]
          if {$layer eq "NULL" || $layer eq "" || [$layer getRoutingLevel] == 0} { continue }
          set r [odb::Rect [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]]
          $transform apply $r
          puts $out "cpin [$net getName] [$layer getName] [rect $r]"
        }
      }
    }
    continue
  }
  set name [$inst getName]
  puts $out "macro $name [$master getName] [rect [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { continue }
    if {[lsearch -exact $::env(EM_NETS) [$net getName]] < 0} { continue }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geom [$mpin getGeometry] {
        set layer [$geom getTechLayer]
        if {$layer eq "NULL" || $layer eq ""} { continue }
        set r [odb::Rect [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]]
        $transform apply $r
        puts $out "mpin $name [[$iterm getMTerm] getName] [$net getName] [$layer getName] [rect $r]"
      }
    }
  }
}
close $out
puts "em_wiring: wrote $::env(EM_OUT)"
