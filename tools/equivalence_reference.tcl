# INPUTS
set reference_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# WORD-LEVEL REFERENCE
# The release synthesis script runs unchanged, so registers get the same policy and names as in the netlists. Only
# its synthesize call changes: it also writes the design as read with its flip-flops, and the fate of every register
# bit, and leaves out the inner stages, so that no hint of this run reaches the proof.
rename synthesize release_synthesize
proc synthesize {args} {
    global reference_dir
    set kept {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-stages"} {
            incr index
        } else {
            lappend kept $word
        }
    }
    release_synthesize {*}$kept -words $reference_dir/words.v -removed $reference_dir/removed.txt
}

source [file join [file dirname [info script]] synth.tcl]
