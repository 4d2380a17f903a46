# Metal1 to Metal5 tracks lie on the cells' own grid, columns every 0.48 um and rows every 0.42 um
# from the die origin. Rows start on that grid and are nine rows of tracks tall (3.78 um), so every
# cell meets the same tracks wherever it is placed. The platform's tracks (0.42 um columns on Metal2
# and Metal4, 0.48 um rows on Metal1, Metal3 and Metal5) cross each cell at a different offset.
set block [ord::get_db_block]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$x % 480 || $y % 420} {
        error "row [$row getName] starts at ($x, $y), off the 0.48 by 0.42 um track grid"
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
