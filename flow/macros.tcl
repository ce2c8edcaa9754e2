source $::env(FLOORPLAN_PLAN)
source [file join [file dirname [info script]] checks.tcl]

# SITES
# The plan lists the sites of each macro kind in the order of the instance names, so word k of the
# transform and bank b of the covariance unit take the k-th and b-th site.
dict for {master slots} $::floorplan_slots {
  foreach name [macro_instances $master] slot $slots {
    if {$name eq "" || $slot eq ""} {
      error "macros: [llength [macro_instances $master]] instances of $master for [llength $slots] sites"
    }
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

check_macros
