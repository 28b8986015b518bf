# ============================================================================
# tracks.tcl
# Routing tracks of every level
# ============================================================================

# The platform's tracks, with the M5 grid moved from 0.012 um to 0.015 um.
# A block's pin is reached only where the top's track of its layer crosses
# it, and the slice stands both upright and mirrored in x. Mirrored, its
# pins on a layer of pitch p and offset o stand on the top's tracks when
# x + width = 2 o modulo p, so its M3 pins (pitch 0.036, offset 0.009) and
# its M5 pins (pitch 0.048) can both be on track only if twice the two
# offsets agree modulo 0.012 um. With the platform's 0.012 on M5 they
# differ by 0.006 um; with 0.015 both hold at x + width = 0.126 um modulo
# 0.144 um. Every level takes the same grid, so that upright blocks keep
# their pins on track at multiples of 0.144 um.
set handle [open $platform_dir/openRoad/make_tracks.tcl]
set track_script [read $handle]
close $handle
set count [regsub {(make_tracks M5 -x_offset )0\.012( )} $track_script {\10.015\2} track_script]
if {$count != 1} {
  error "tracks.tcl: the platform's M5 track line was not found"
}
eval $track_script
