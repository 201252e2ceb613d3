read_db $::env(DB_IN)

# NETLIST
# Fill, antenna diodes, taps and end caps have no function, so they stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)

# ABSTRACT
# Each layer that the block uses is blocked over the whole outline, except over the keep-out, which the
# chip's process monitor takes. The writer counts the keep-out's own obstruction as use, so the layers
# above the block's routing, which carry nothing else, are left out of the blockage for the chip.
if {[info exists ::env(LEF_OUT)]} {
  source flow/$::env(LEVEL).cfg.tcl
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
  set holes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend holes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }

  set channel [open $::env(LEF_OUT)]
  set lines [split [read $channel] \n]
  close $channel
  set text {}
  set layer ""
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
        continue
      }
    } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
        continue
      }
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set cut {}
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$hx0 >= $px1 || $hx1 <= $px0 || $hy0 >= $py1 || $hy1 <= $py0} {
            lappend cut $piece
            continue
          }
          foreach part [list \
              [list $px0 $py0 $px1 [expr {max($py0, $hy0)}]] \
              [list $px0 [expr {min($py1, $hy1)}] $px1 $py1] \
              [list $px0 [expr {max($py0, $hy0)}] [expr {max($px0, $hx0)}] [expr {min($py1, $hy1)}]] \
              [list [expr {min($px1, $hx1)}] [expr {max($py0, $hy0)}] $px1 [expr {min($py1, $hy1)}]]] {
            lassign $part ax0 ay0 ax1 ay1
            if {$ax1 > $ax0 && $ay1 > $ay0} {
              lappend cut $part
            }
          }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        lappend text [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $piece {format %.3f $value}]]
      }
      continue
    }
    lappend text $line
  }
  set channel [open $::env(LEF_OUT) w]
  puts -nonewline $channel [join $text \n]
  close $channel
}
