# Early timing model of one corner
#
# write_timing_model gives each output one arc per clock, and its delays are those of the latest path. An output
# that paths of different lengths reach then has an arc later than its earliest path: since 2.1 the offer record
# and the synchronized reset meet at the gate in front of each box port, and box_tdata[0] changes 0.29 ns before
# the arc of layout-2.1-5's slow model. A top level that times hold on that arc counts the 0.29 ns as margin.
# The early model is the same model with the delays of every output arc taken from the earliest path, at each
# load of its table, for the top level's min analysis (read_liberty -min). Transitions, checks and clock tree
# arcs stay as write_timing_model wrote them.
#
# Each table is measured in the session that wrote the model, with its constraints and parasitics, without
# port loads and without derates. At each load the early delay is the model's less the spread between the
# latest and the earliest path, so that it keeps the model's own reference: write_timing_model's arcs at the
# smallest load lie below the latest path timed here and on the netlist alone, by about 15 ps at the box ports
# and by 20 to 170 ps at the pclk outputs (reg_rdata[0] at 1 fF on layout-2.1-5's slow corner), for a cause not
# found; at 20 fF the box port agrees within 5 ps (make views' model check). The log gives the largest offset.

# Arrival at an output port for one edge, at one load
# Paths start at the clock's registers, since the model has no arc from an input to an output (write_early_model
# stops on any other kind of arc), and every output has an output delay in the mode's constraints.
proc early_arrival {port clock edge side load} {
    set_load $load [get_ports $port]
    set path [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side] 0]
    if {$path eq ""} {
        error "views early: no $side path from $clock to a $edge edge at $port"
    }
    return [expr {[$path data_arrival_time] * 1e9}]
}

# Write the early copy of a model
proc write_early_model {model early library} {
    set input [open $model]
    set text [read $input]
    close $input
    set name [file rootname [file tail $model]]
    set header "library ($name) \{\n"
    set at [string first $header $text]
    if {$at < 0} {
        error "views early: $model has no library ($name)"
    }
    set text [string replace $text $at [expr {$at + [string length $header] - 1}] "library ($library) \{\n"]

    # Time without the derates
    # write_timing_model leaves the mode's OCV derates out of its arcs, so the measurement does too, and the
    # derate lines of the constraint files are read again afterwards.
    set derates {}
    foreach file $::env(VIEWS_SDC) {
        set stream [open $file]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^\s*set_timing_derate\s} $line]} {
                lappend derates $line
            }
        }
        close $stream
    }
    unset_timing_derate

    # Walk the output pins
    # A pin block starts at four spaces of indent and ends at the first closing brace at the same indent.
    set out ""
    set position 0
    set arcs 0
    set moved 0
    set worst 0.0
    set offset 0.0
    set offset_at none
    set pattern {\n    pin\("([^"]+)"\) \{\n      direction : output;\n}
    while {[regexp -indices -start $position $pattern $text match name_range]} {
        set port [string range $text {*}$name_range]
        set start [lindex $match 0]
        set end [string first "\n    \}\n" $text [lindex $match 1]]
        if {$end < 0} {
            error "views early: the block of pin $port has no end in $model"
        }
        set block [string range $text $start $end]
        append out [string range $text $position [expr {$start - 1}]]

        # Amend each arc of the pin
        set amended ""
        set cursor 0
        set arc_pattern {\n      timing\(\) \{\n        related_pin : "([^"]+)";\n        timing_type : (\w+);\n}
        while {[regexp -indices -start $cursor $arc_pattern $block arc clock_range type_range]} {
            set clock [string range $block {*}$clock_range]
            set type [string range $block {*}$type_range]
            set arc_end [string first "\n      \}" $block [lindex $arc 1]]
            append amended [string range $block $cursor [lindex $arc 1]]
            set body [string range $block [expr {[lindex $arc 1] + 1}] $arc_end]
            if {$type ne "rising_edge"} {
                error "views early: $port has a $type arc from $clock, which the early model can't amend"
            }
            foreach edge {rise fall} {
                set table_pattern [format {(        cell_%s\(\w+\) \{\n          index_1\("([^"]+)"\);\n          values\(")([^"]+)("\);)} $edge]
                if {![regexp $table_pattern $body table head loads values tail]} {
                    error "views early: the $clock arc of $port has no cell_$edge table"
                }
                set points {}
                foreach load [split [string map {" " ""} $loads] ,] value [split [string map {" " ""} $values] ,] {
                    set late [early_arrival $port $clock $edge max $load]
                    if {abs($late - $value) > abs($offset)} {
                        set offset [expr {$late - $value}]
                        set offset_at "$port $edge at $load pF"
                    }
                    set first [early_arrival $port $clock $edge min $load]
                    if {$first > $late + 1e-6} {
                        error [format "views early: %s %s at %s pF: earliest path %.5f ns after the latest %.5f ns" \
                            $port $edge $load $first $late]
                    }
                    set spread [expr {$late - $first}]
                    set worst [expr {max($worst, $spread)}]
                    if {$spread > 0.0005} {
                        incr moved
                    }
                    lappend points [format %.5f [expr {$value - $spread}]]
                }
                set replaced "$head[join $points {,}]$tail"
                set body [string map [list $table $replaced] $body]
            }
            append amended $body
            set cursor [expr {$arc_end + 1}]
            incr arcs
        }
        append amended [string range $block $cursor end]
        append out $amended
        set_load 0 [get_ports $port]
        set position [expr {$end + 1}]
    }
    append out [string range $text $position end]
    if {$arcs == 0} {
        error "views early: $model has no output arc"
    }
    foreach line $derates {
        uplevel #0 $line
    }
    set output [open $early w]
    puts -nonewline $output $out
    close $output
    puts [format "views: wrote %s, %d output arcs, %d table points earlier than the model's, by up to %.3f ns" \
        $early $arcs $moved $worst]
    puts [format "views: the latest path lies at most %.3f ns from the model's arc (%s)" $offset $offset_at]
}
