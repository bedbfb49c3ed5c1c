# The west-edge pins of the abstract moved 12 nm north, a quarter of the M4 track pitch, and the rest left as they are.
$1 == "LAYER" { layer = $2 }
layer == "M4" && $1 == "RECT" && $2 == 0 && $4 == 0.4 {
    printf "        RECT  %s %.3f %s %.3f ;\n", $2, $3 + 0.012, $4, $5 + 0.012
    moved++
    next
}
{ print }
END {
    if (!moved) {
        print "trial_top_pins_off_track.awk: no west-edge M4 pin found" > "/dev/stderr"
        exit 1
    }
}
