# SDC reader for the hand-off scripts

namespace eval sdc_reader {
    # Commands of a helper file, which the hand-off resolves instead of shipping
    variable helper_procs {}
}

# Split a file into comments, blank lines and whole statements, each with its first line number
proc sdc_reader::statements {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    if {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }

    set items {}
    set pending ""
    set first 0
    set number 0
    foreach line $lines {
        incr number
        if {$pending eq ""} {
            set first $number
            set trimmed [string trim $line]
            if {$trimmed eq ""} {
                lappend items [list blank $first $line]
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                lappend items [list comment $first $line]
                continue
            }
            set pending $line
        } else {
            append pending "\n" $line
        }
        if {[info complete $pending]} {
            lappend items [list statement $first $pending]
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "$file:$first: statement never ends"
    }
    return $items
}

# Evaluate the words after the command name at global level, as the statement itself would
proc sdc_reader::words {statement} {
    set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    set rest [string range [string trimleft $statement] [string length $command] end]
    return [uplevel #0 "list $rest"]
}

# Hand each item of a file to the callback as {kind file line text}. A sourced .sdc file is read in place, and
# any other sourced file is read as a helper whose commands are recorded.
proc sdc_reader::walk {file callback} {
    variable helper_procs
    set file [file normalize $file]
    set outer [info script]
    foreach item [statements $file] {
        lassign $item kind line text
        if {$kind ne "statement"} {
            {*}$callback $kind $file $line $text
            continue
        }
        set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
        info script $file
        if {$command eq "source"} {
            set target [file normalize [lindex [words $text] end]]
            if {[file extension $target] eq ".sdc"} {
                {*}$callback enter $file $line $target
                walk $target $callback
                {*}$callback leave $file $line $target
            } else {
                set before [info procs ::*]
                uplevel #0 [list source $target]
                foreach name [info procs ::*] {
                    if {$name ni $before} {
                        lappend helper_procs [string trimleft $name :]
                    }
                }
                {*}$callback helper $file $line $text
            }
            continue
        }
        {*}$callback statement $file $line $text
    }
    info script $outer
}

# The helper command that a statement calls, or an empty string
proc sdc_reader::helper_call {text} {
    variable helper_procs
    foreach name $helper_procs {
        if {[regexp "(^|\[\[\\s\])[string map {: \\:} $name](\\s|\\])" $text]} {
            return $name
        }
    }
    return ""
}
