# rows stop one row farther from the memories than their grid's halo, so that
# the last rail before each memory still has room for its via stacks
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y [expr {$halo_y + 3.78}]
