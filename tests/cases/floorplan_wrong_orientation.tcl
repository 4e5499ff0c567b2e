# Settings that turn the sparse-tap table R90, so that its pins face east, away from the lane band.
dict set macro_roles taps [lreplace [dict get $macro_roles taps] 4 4 R90]
