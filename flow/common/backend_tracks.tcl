# ============================================================================
# backend_tracks.tcl
# Routing tracks on the standard cells' grid
# ============================================================================

# The platform's tracks miss the cells' pin grid. Every signal layer gets a
# track every 0.48 um in x, the site width, and every 0.42 um in y, a ninth
# of the row height, so that the router reaches pins without off-track vias.
set tracks_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set tracks_x_pitch 0.48
set tracks_y_pitch 0.42

set tracks_block [ord::get_db_block]
foreach tracks_grid [$tracks_block getTrackGrids] {
    if {[lsearch -exact $tracks_layers [[$tracks_grid getTechLayer] getName]] >= 0} {
        odb::dbTrackGrid_destroy $tracks_grid
    }
}

foreach tracks_layer $tracks_layers {
    make_tracks $tracks_layer -x_offset 0.0 -x_pitch $tracks_x_pitch -y_offset 0.0 -y_pitch $tracks_y_pitch
}
puts "backend_tracks: $tracks_layers at $tracks_x_pitch um in x and $tracks_y_pitch um in y"
