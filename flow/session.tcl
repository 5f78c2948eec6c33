# Helpers of the study and check sessions, which take their inputs from the
# environment and fail on a missing one.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc plain {name} {
    return [string map {\\ {}} $name]
}
