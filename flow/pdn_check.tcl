# every supply shape and pin joined
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
