# Floorplan with a core pin on the wrong edge

# move one issue pin to the south edge
read_db $::env(CHECK_SOURCE)
place_pin -pin_name iss_hdr_valid -layer M3 -location {50.0 0.0} -force_to_die_boundary
write_db $::env(CHECK_DB)
puts "wrong side case: moved iss_hdr_valid to the south edge in $::env(CHECK_DB)"
