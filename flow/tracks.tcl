# ============================================================================
# tracks.tcl : routing tracks on the cell grid
# ============================================================================

# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 take the
# site width across and a ninth of the row height along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# The technology LEF gives TopMetal1 a pitch of 2.28 um, below its width and
# spacing of 1.64 um each. On those tracks neighbouring wires broke the
# spacing rule (249 markers of run r03), and the global router counted 44%
# more capacity than the layer has.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
