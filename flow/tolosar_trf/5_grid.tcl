source flow/load.tcl

# SUPPLY NETS
foreach pattern $power_pins {
  add_global_connection -net $power_net -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
  add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# STRIP GRID
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_offset [expr {fmod($top_strap_phase - $level_x - $core_x0, $top_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PARTITION STRAPS
# The grid generator keeps out of the partitions' obstructions, so the straps that join their supply pins
# are drawn here. Each lies on a pin strap and bridges the channels, and stops where the pins stop round
# the keep-out. They are pins of the top as well.
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set channel_metal [$tech findLayer Metal5]
set channel_dbu [expr {round($channel_width * $dbu)}]
set band_x1 0

foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  set wire [odb::dbSWire_create $net ROUTED]

  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set band_x1 [expr {max($band_x1, [[$inst getBBox] xMax])}]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $top_metal} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          dict lappend spans [list [$rect xMin] [$rect xMax]] [list [$rect yMin] [$rect yMax]]
        }
      }
    }
  }

  set straps {}
  dict for {columns intervals} $spans {
    lassign $columns x0 x1
    set y0 ""
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      if {$y0 ne "" && $low > $y1 + $channel_dbu} {
        lappend straps [list $x0 $y0 $x1 $y1]
        set y0 ""
      }
      if {$y0 eq ""} {
        lassign $interval y0 y1
      }
      set y1 [expr {max($y1, $high)}]
    }
    lappend straps [list $x0 $y0 $x1 $y1]
  }
  foreach strap $straps {
    odb::dbSBox_create $wire $top_metal {*}$strap STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal {*}$strap
    $pin setPlacementStatus FIRM
  }
  dict set partition_straps $net_name $straps
}

# CHANNEL STRAPS
# A Metal5 strap of each net crosses every channel from the probe strip's TopMetal1 strap to the east
# strip's first one. Each lies on a rail of its own net, so the strips' rails under it keep their vias
# up to TopMetal1, and it meets the strips' straps through those vias.
set channel_strap_width 2.0

# Two cuts side by side, as the rule for wide metal asks
set via_rule [dict create \
  setBottomLayer $channel_metal setCutLayer [$tech findLayer TopVia1] setTopLayer $top_metal \
  setXCutSize 420 setYCutSize 420 setXCutSpacing 420 setYCutSpacing 420 \
  setXBottomEnclosure 100 setYBottomEnclosure 790 setXTopEnclosure 470 setYTopEnclosure 420 \
  setNumCutRows 1 setNumCutCols 2]
set via_params [odb::dbViaParams]
dict for {setter value} $via_rule {
  $via_params $setter $value
}
set channel_via [odb::dbVia_create $block channel_via]
$channel_via setViaGenerateRule [$tech findViaGenerateRule viagen56]
$channel_via setViaParams $via_params
set rail_rows [dict create $ground_net 0 $power_net 1]    ;# odd rows from the core's edge carry VDD

foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]

  set west ""
  set east ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} {
        continue
      }
      if {$west eq "" || [$box xMin] < $west} {
        set west [$box xMin]
      }
      if {[$box xMin] > $band_x1 && ($east eq "" || [$box xMax] < $east)} {
        set east [$box xMax]
      }
    }
  }

  foreach band [lrange $bands 0 end-1] {
    set centre [expr {[lindex [dict get $band_origin $band] 1] - $channel_width / 2 - $core_y0}]
    set row [expr {2 * round(($centre - [dict get $rail_rows $net_name] * $row_height) / $row_height / 2) \
      + [dict get $rail_rows $net_name]}]
    set y [expr {round(($core_y0 + $row * $row_height) * $dbu)}]
    set half [expr {round($channel_strap_width / 2 * $dbu)}]
    odb::dbSBox_create $wire $channel_metal $west [expr {$y - $half}] $east [expr {$y + $half}] STRIPE

    foreach strap [dict get $partition_straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$y0 < $y && $y1 > $y} {
        odb::dbSBox_create $wire $channel_via [expr {($x0 + $x1) / 2}] $y STRIPE
      }
    }
  }
}

write_db $build/5_grid.odb
write_def $build/5_grid.def
