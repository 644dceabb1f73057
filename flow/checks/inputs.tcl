# SETTINGS
# Every input comes from the environment. A missing or unreadable one stops the check with an error.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

proc optional {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || ![file readable $path]} { error "$name: $path can't be read" }
    return $path
}

proc choice {name allowed {default ""}} {
    set value [setting $name $default]
    if {$value ni $allowed} { error "$name is $value, not one of $allowed" }
    return $value
}

proc number {name {default ""}} {
    set value [setting $name $default]
    if {![string is double -strict $value]} { error "$name is $value, not a number" }
    return $value
}

# VERDICTS
set failures 0
proc verdict {name pass detail} {
    puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} { incr ::failures }
}

proc finish {} {
    puts [expr {$::failures ? "checks failed: $::failures" : "all checks passed"}]
    exit [expr {$::failures ? 1 : 0}]
}
