source [file dirname [info script]]/common.tcl

load_stage 2_3_pdn.odb
require_supplies
check_macros

set block [ord::get_db_block]
set core [$block getCoreArea]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# free places in each row, as sorted lists of occupied site ranges, for the registers that the
# flow puts at their pins before global placement.
set site_dbu [ord::microns_to_dbu 0.48]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {[dict exists $rows $y]} {
    dict set rows $y low [expr {min([dict get $rows $y low], [$box xMin])}]
    dict set rows $y high [expr {max([dict get $rows $y high], [$box xMax])}]
    dict set rows $y gaps [linsert [dict get $rows $y gaps] end [list [$box xMin] [$box xMax]]]
  } else {
    dict set rows $y [dict create low [$box xMin] high [$box xMax] orient [$row getOrient] used {} gaps [list [list [$box xMin] [$box xMax]]]]
  }
}
set row_ys [lsort -integer [dict keys $rows]]

proc row_free {y x width} {
  set inside 0
  foreach range [dict get $::rows $y gaps] {
    lassign $range start end
    if {$x >= $start && $x + $width <= $end} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach range [dict get $::rows $y used] {
    lassign $range start end
    if {$x < $end && $start < $x + $width} {
      return 0
    }
  }
  return 1
}

# puts inst on the free site nearest (x, y), searching rows outwards in the direction given
# (1 up, -1 down, 0 both) and at most reach um along each row.
proc place_near {inst x y direction reach} {
  set width [[$inst getMaster] getWidth]
  set step $::site_dbu
  set ranked {}
  foreach row_y $::row_ys {
    set offset [expr {$row_y - $y}]
    if {($direction > 0 && $offset < -[ord::microns_to_dbu 3.78]) || ($direction < 0 && $offset > 0)} {
      continue
    }
    lappend ranked [list [expr {abs($offset)}] $row_y]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set row_y [lindex $entry 1]
    set low [dict get $::rows $row_y low]
    set start [expr {$low + (($x - $width / 2 - $low) / $step) * $step}]
    for {set shift 0} {$shift <= [ord::microns_to_dbu $reach]} {incr shift $step} {
      foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        if {[row_free $row_y $candidate $width]} {
          dict with ::rows $row_y {
            lappend used [list $candidate [expr {$candidate + $width}]]
          }
          $inst setOrient [dict get $::rows $row_y orient]
          $inst setLocation $candidate $row_y
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "no place for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# chain and stream registers at their pins, with the gates between (an input passes its
# synchronous reset gating on the way in).
proc forward_cells {net} {
  set gates {}
  set registers {}
  set front [list $net]
  for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend registers $inst
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend gates $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [list $gates $registers]
}

proc pin_cells {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT"} {
    return [forward_cells $net]
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  return [list {} $registers]
}

set pin_registers 0
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match west_* $name] && ![string match east_* $name]} {
    continue
  }
  set box [$bterm getBBox]
  lassign [pin_cells $bterm] gates registers
  if {![llength $registers]} {
    lappend unregistered $name
    continue
  }
  foreach inst [concat $gates $registers] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      place_near $inst [$box xCenter] [$box yCenter] 0 80
      incr pin_registers [is_register $inst]
    }
  }
}
puts "place: $pin_registers registers put at chain and stream pins"
if {[llength $unregistered]} {
  error "ports without a register at the pin: $unregistered"
}

# SRAM output registers at the SRAM pin edge, in the channel that the pins face
set sram_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set mbox [$macro getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set facing_up [expr {[$pin_box yMin] > ([$mbox yMin] + [$mbox yMax]) / 2}]
    set y [expr {$facing_up ? [$mbox yMax] + $halo : [$mbox yMin] - $halo - [ord::microns_to_dbu 3.78]}]
    lassign [forward_cells [$iterm getNet]] gates registers
    foreach inst [concat $gates $registers] {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        place_near $inst $pin_x $y [expr {$facing_up ? 1 : -1}] 40
        incr sram_registers [is_register $inst]
      }
    }
  }
}
puts "place: $sram_registers registers put at SRAM outputs"

# each copy of the byte select beside the capture registers of its plane-buffer SRAM, at the
# middle of the pin edge; left free, the copy for u_pb3 went to the band under the SRAM
set select_copies 0
foreach inst [$block getInsts] {
  if {![regexp {gen_capture\\?\[(\d)\\?\]\.corner_byte} [$inst getName] -> index] || ![is_register $inst]} {
    continue
  }
  set macro [$block findInst u_plane_buffer.u_pb$index.u_macro]
  set mbox [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend pins [$iterm getBBox]
    }
  }
  set pin_box [lindex $pins [expr {[llength $pins] / 2}]]
  set facing_up [expr {[$pin_box yMin] > ([$mbox yMin] + [$mbox yMax]) / 2}]
  set y [expr {$facing_up ? [$mbox yMax] + [ord::microns_to_dbu $macro_halo] : [$mbox yMin] - [ord::microns_to_dbu [expr {$macro_halo + 3.78}]]}]
  place_near $inst [$pin_box xCenter] $y [expr {$facing_up ? 1 : -1}] 80
  incr select_copies
}
if {$select_copies != 12} {
  error "$select_copies byte select registers found beside the capture registers, 12 expected"
}
puts "place: $select_copies byte select registers put beside the capture registers"

# Units that serve the SRAM channels go where the channels open, at the column boundary, since
# no signal layer crosses the SRAM column. Left to the placer, the plane buffer's write and request
# registers and the classifier sat in the band at x = 400 to 500 um, and a path from a pb0/pb1
# capture register to the classifier ran about 1.6 mm (run 9). The request logic is put between the
# mouths of the two pb channels and the classifier between the mouths of the lower pb channel and
# the upper fq channel, each as registers held at that point while global placement pulls their
# logic after them.
set mouths {}
set below [$core yMin]
set column_east 0
set column {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
    lappend column [list [$box yMin] [$box yMax]]
    set column_east [expr {max($column_east, [$box xMax])}]
  }
}
foreach sram [lsort -integer -index 0 $column] {
  lassign $sram low high
  if {$low - $below > [ord::microns_to_dbu 60.0] && $low - $below < [ord::microns_to_dbu 200.0]} {
    lappend mouths [expr {($below + $low) / 2}]
  }
  set below $high
}
if {[llength $mouths] != 4} {
  error "[llength $mouths] SRAM channels found, 4 expected"
}
lassign $mouths fq_low fq_high pb_low pb_high
set boundary_x [expr {$column_east + [ord::microns_to_dbu [expr {$macro_halo + 10.0}]]}]
set unit_points [list \
  {^u_plane_buffer\.(pack|request_)} [expr {($pb_low + $pb_high) / 2}] \
  {^u_cube_classifier\.} [expr {($fq_high + $pb_low) / 2}]]
foreach {pattern y} $unit_points {
  set held 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [is_register $inst] && [$inst getPlacementStatus] ne "FIRM"} {
      place_near $inst $boundary_x $y 0 120
      incr held
    }
  }
  if {!$held} {
    error "no register matches $pattern"
  }
  puts "place: $held registers of $pattern held at [format %.1f [ord::dbu_to_microns $boundary_x]] [format %.1f [ord::dbu_to_microns $y]] um"
}

# timing-driven, so that a path's cells are not spread between the channel mouths. The weights
# come from functional paths, with the scan enable held inactive, and the resizer's trial
# buffering is dropped, since repair follows in the next stage. The scan chains are stitched only
# after this step.
set_case_analysis 0 [get_ports scan_en]
global_placement -density 0.60 -routability_driven -timing_driven -keep_resize_below_overflow 0
unset_case_analysis [get_ports scan_en]

# the cells put at pins move again only to legalize, after the resizer has changed their size.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source [file dirname [info script]]/scan_stitch.tcl
require_constrained

keep_clock_gates
report_stage 3_1_place_gp -placement
save_stage 3_1_place_gp
