# SIGN-OFF AIM
# For diagnosis only, when PNR_SIGNOFF_AIM is 1.
if {[info exists ::env(PNR_SIGNOFF_AIM)] && $::env(PNR_SIGNOFF_AIM)} {
  set_signoff_aim
}

# PRICE OF SPEED
# Where a level's configuration gives area_for_speed (percent of cell area that one percent of the
# period is worth), the repairs pay that, in place of laypnr's default of 1.2 far from the target.
if {[info exists ::area_for_speed]} {
  set_opt_config -area_per_period $::area_for_speed
}
