# Router settings kept in the database, sourced by flow/common.tcl each time a
# stage loads the previous one.
#
# laypnr's repairs buffer nets into and over hardened blocks, resets and block
# inputs against switching neighbours ("nets into or over blocks that need
# sharper edges", RSZ-9972) even where no slew, load or timing limit is broken.
# No limit of the specification and no check of the sign-off asks for that. A
# level whose settings set route(noise_repair) to 0 has these cures turned off
# with set_signoff_parts -noise_cures 0; limits and timing are repaired as before.
if {[info exists route(noise_repair)] && !$route(noise_repair)} {
  set_signoff_parts -noise_cures 0
  puts "stage setup: the router's noise cures are off"
}
