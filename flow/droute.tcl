# Detailed routing, shared by the route and ECO stages

# Each violation of the router's report starts with its type
proc violation_count {report} {
    set count 0
    if {[file exists $report]} {
        set handle [open $report]
        foreach line [split [read $handle] \n] {
            if {[regexp {^violation type:} $line]} {
                incr count
            }
        }
        close $handle
    }
    return $count
}

# The router ends a call once its count of violations stops falling, and a
# further call goes on from the wires it left. On one layout the first call
# of the route stage left 110 violations over a bank's SRAMs, and the ECO's
# first call 53 end-of-line faults on M6, which extraction then refused as
# shorts. Returns the violations left.
set droute_calls 4

proc detailed_route_until_clean {report args} {
    global droute_calls droute_iterations signal_layers top_signal_layer
    for {set call 1} {$call <= $droute_calls} {incr call} {
        detailed_route -output_drc $report -droute_end_iter $droute_iterations \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
            -verbose 1 {*}$args
        set violations [violation_count $report]
        puts "detailed routing call $call: $violations violations"
        if {$violations == 0} {
            break
        }
    }
    return $violations
}
