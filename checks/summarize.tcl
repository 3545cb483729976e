# Summary of a check's sessions: a table of their figures, a verdict and one line for the record of runs

lassign $argv name inputs report figures
set files [lrange $argv 4 end]

proc fail {message} {
    global report name inputs
    set out [open $report w]
    puts $out "$name ($inputs inputs)\n\nFAIL: $message"
    close $out
    set out [open [file rootname $report].summary w]
    puts $out "$name ($inputs inputs): FAIL, $message"
    close $out
    puts "FAIL: $message"
    exit 1
}

if {![llength $files]} {
    fail "no sessions"
}

# Results
set sessions {}
foreach file $files {
    set session [file rootname [file tail $file]]
    if {![file isfile $file]} {
        fail "session $session wrote no result"
    }
    set in [open $file]
    set values {}
    foreach line [split [string trim [read $in]] \n] {
        if {![regexp {^(\S+) (.+)$} $line -> key value]} {
            close $in
            fail "session $session: unreadable line '$line'"
        }
        dict set values $key $value
    }
    close $in
    if {![dict exists $values verdict]} {
        fail "session $session gave no verdict"
    }
    dict set sessions $session $values
}

# Table
set keys [lmap figure $figures {lindex [split $figure :] 0}]
set out [open $report w]
puts $out "$name ($inputs inputs)\n"
puts $out [format "%-16s [join [lmap key $keys {string cat %14s}] { }]  %s" session {*}$keys verdict]
set failed 0
dict for {session values} $sessions {
    set row [lmap key $keys {if {[dict exists $values $key]} {dict get $values $key} else {string cat -}}]
    set verdict [dict get $values verdict]
    puts $out [format "%-16s [join [lmap key $keys {string cat %14s}] { }]  %s" $session {*}$row $verdict]
    if {$verdict ne "PASS"} {
        incr failed
    }
}

# Line
# Each figure is KEY:LOW or KEY:HIGH, the end of its range that the line gives, with the session that gave it.
set parts {}
foreach figure $figures {
    lassign [split $figure :] key end
    set best ""
    dict for {session values} $sessions {
        if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} continue
        set value [dict get $values $key]
        if {$best eq "" || ($end eq "LOW" ? $value < $best : $value > $best)} {
            set best $value
            set where $session
        }
    }
    if {$best eq ""} continue
    if {[dict size $sessions] > 1} {
        lappend parts "$key $best ($where)"
    } else {
        lappend parts "$key $best"
    }
}

# A session that ended on an error gives its message instead of figures
dict for {session values} $sessions {
    if {[regexp {^FAIL: (.*)$} [dict get $values verdict] -> message]} {
        lappend parts "$session: $message"
    }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set line "$name ($inputs inputs): $verdict, [join $parts {, }]"
if {[dict size $sessions] > 1} {
    append line "; $failed of [dict size $sessions] sessions failed"
}
puts $out "\n$line"
close $out

set out [open [file rootname $report].summary w]
puts $out $line
close $out
puts $line
exit $failed
