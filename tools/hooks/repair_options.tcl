# Repair settings that only one layout program takes, from the level's area price for speed
if {[info exists area_per_period]} {
    set_opt_config -area_per_period $area_per_period
}
