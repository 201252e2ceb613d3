# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite
set site_width 0.48
set row_height 3.78

# CORNERS
set corners {slow fast}
set cell_lib [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lib_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TRACKS
# The platform's tracks miss the cells' grid on Metal1 to Metal5, so these follow the site and row pitches.
set tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.46 2.28 1.46 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}

# SCAN CELLS
set scan_twin [dict create \
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]
set scan_data_pin SCD
set scan_enable_pin SCE

# POWER
set power_net VDD
set ground_net VSS
set power_pins {^VDD$ ^VDD!$ ^VDDARRAY!$}
set ground_pins {^VSS$ ^VSS!$}
