# SIGN-OFF AIM
# For diagnosis only, when PNR_SIGNOFF_AIM is 1.
if {[info exists ::env(PNR_SIGNOFF_AIM)] && $::env(PNR_SIGNOFF_AIM)} {
  set_signoff_aim
}
