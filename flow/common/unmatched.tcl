# Constraints that match nothing. The timer only warns of a name that matches no object ("... not found.", to which
# the router adds " Near it: NAME." when a name is close), or of an exception left with an empty list (STA-0471 to
# STA-0473), and then drops the constraint; the floorplan stage of each level stops on these warnings instead.
proc unmatched_constraints {messages} {
    return [regexp -all -inline -line \
        {^\[WARNING STA-(?:[0-9]+\] .* not found\.(?: Near it: .*)?|047[1-3]\] .*)$} $messages]
}

proc stop_on_unmatched_constraints {messages} {
    set unmatched [unmatched_constraints $messages]
    if {[llength $unmatched] > 0} {
        error "constraints that match nothing: [join $unmatched {; }]"
    }
}
