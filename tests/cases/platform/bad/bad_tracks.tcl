# ============================================================================
# bad_tracks.tcl
# Track hook with a pitch below the technology's, for the platform check
# ============================================================================

set tracks_layers {Metal2 Metal3 TopMetal1}
set tracks_x_pitch 0.30
set tracks_y_pitch 0.42

foreach tracks_layer $tracks_layers {
    make_tracks $tracks_layer -x_offset 0.0 -x_pitch $tracks_x_pitch -y_offset 0.0 -y_pitch $tracks_y_pitch
}
