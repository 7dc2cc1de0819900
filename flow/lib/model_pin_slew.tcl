# PIN SLEW LIMIT AND NOTE OF A WRITTEN TIMING MODEL
# The model carries no slew limit on its inputs, so the pin budget that the block was closed with is
# written into every input pin, and the level above must repair its wires to it. A note that is not empty
# goes into the library's comment. Used by the OpenROAD and the OpenSTA sessions that write models, with
# utl::error where it exists and error elsewhere.
proc model_stop {id text} {
    if {[llength [info commands utl::error]]} {
        utl::error FLW $id $text
    }
    error "FLW-0$id $text"
}

proc finish_model {lib slew_limit note} {
    set file [open $lib]
    set model [read $file]
    close $file
    set pins [regsub -all {direction : input;} $model "direction : input;\n      max_transition : $slew_limit;" model]
    if {$pins == 0} {
        model_stop 980 "no input pin found in $lib"
    }
    if {$note ne "" && ![regsub {(comment\s*: )"";} $model "\\1\"$note\";" model]} {
        model_stop 982 "no library comment in $lib"
    }
    set file [open $lib w]
    puts -nonewline $file $model
    close $file
    if {[llength [info commands utl::info]]} {
        utl::info FLW 981 "max_transition $slew_limit on $pins input pins"
    } else {
        puts "max_transition $slew_limit on $pins input pins of $lib"
    }
}
