# Every supply shape and every cell's supply pin must reach the grid; an open stops the stage.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
