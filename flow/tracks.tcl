# rows on the track grid
set block [ord::get_db_block]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$x % 480 || $y % 420} {
        error "row [$row getName] starts at ($x, $y), off the 0.48 by 0.42 um track grid"
    }
}
# Metal1 to Metal5 tracks lie on the cells' own grid from the die origin, so that every cell meets
# the same tracks wherever it is placed. The platform's tracks cross each cell at another offset.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
