source flow/load.tcl

# SCAN FLOP REPLACEMENT
# Each flop is rebuilt as its scan twin under the same name and on the same nets. The scan data pins
# stay open until the chains are stitched by location after global placement.
set scan_enable [$block findNet scan_en]
set replaced 0
dict for {flop_name scan_name} $scan_twin {
  set scan_master [[ord::get_db] findMaster $scan_name]
  foreach cell [get_cells -hier -filter "ref_name == $flop_name"] {
    set flop [sta::sta_to_db_inst $cell]
    set name [$flop getName]
    set connections {}
    foreach iterm [$flop getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm $scan_enable_pin] connect $scan_enable
    incr replaced
  }
}
puts "replaced $replaced flops by scan flops"

write_db $build/2_scan.odb
write_def $build/2_scan.def
