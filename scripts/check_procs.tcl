# Shared steps of the view checks; each check sets check_name first
# A check that cannot run stops with exit 2, so that it never reads as a pass or a difference.

proc stop {text} {
    puts "$::check_name: $text"
    exit 2
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc readable {file} {
    if {![file readable $file] || ![file size $file]} {
        stop "cannot read $file"
    }
    return $file
}
