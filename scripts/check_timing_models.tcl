source flow/settings.tcl

if {$argc != 2} {
    puts "usage: tclsh scripts/check_timing_models.tcl VIEW_DIR WORK_DIR"
    exit 2
}
lassign $argv view_dir work_dir
file mkdir $work_dir
set corners {ss tt ff}
set session_limit 1800                        ;# seconds for one timer session
# The models are written by the layout tool's timer and compared in OpenSTA.
# The two timers differ on the flat netlist itself, by up to 15 ps at a port
# (hold at apb_paddr[3], ss), so each figure is also timed flat in the layout
# tool (LAYOUT_TIMER, its command line), and the two flat figures' difference
# is allowed at that port. timer_ps more covers the model against the flat
# timing in its own timer, which differed by up to 3.4 ps.
set timer_ps 5.0
if {![info exists ::env(LAYOUT_TIMER)] || $::env(LAYOUT_TIMER) eq ""} {
    puts "FAIL tools: LAYOUT_TIMER names no layout tool"
    exit 1
}

set failures 0
proc fail {what text} {
    global failures
    puts "FAIL $what: $text"
    incr failures
}

# LIBERTY READER
# Groups become {group TYPE ARGS BODY}, simple attributes {attr NAME VALUE}
# and complex ones {complex NAME ARGS}.
proc liberty_tokens {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text
    regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text
}

proc liberty_parse {tokens} {
    set ::liberty_tokens $tokens
    set ::liberty_at 0
    set body [liberty_body]
    if {$::liberty_at != [llength $tokens]} {
        error "Liberty not read to its end (token $::liberty_at of [llength $tokens])"
    }
    return $body
}

proc liberty_next {} {
    if {$::liberty_at >= [llength $::liberty_tokens]} {
        error "Liberty ends early"
    }
    set token [lindex $::liberty_tokens $::liberty_at]
    incr ::liberty_at
    return $token
}

proc liberty_expect {token} {
    set found [liberty_next]
    if {$found ne $token} {
        error "Liberty: '$token' expected at token [expr {$::liberty_at - 1}], found '$found'"
    }
}

proc liberty_unquote {token} {
    string trim $token {"}
}

proc liberty_body {} {
    set items {}
    while {$::liberty_at < [llength $::liberty_tokens]} {
        set name [liberty_next]
        if {$name eq "\}"} {
            incr ::liberty_at -1
            break
        }
        set mark [liberty_next]
        if {$mark eq ":"} {
            set value [liberty_unquote [liberty_next]]
            liberty_expect ";"
            lappend items [list attr $name $value]
            continue
        }
        if {$mark ne "("} {
            error "Liberty: unexpected '$mark' after $name"
        }
        set arguments {}
        while {[set token [liberty_next]] ne ")"} {
            if {$token ne ","} {
                lappend arguments [liberty_unquote $token]
            }
        }
        set token [liberty_next]
        if {$token eq ";"} {
            lappend items [list complex $name $arguments]
        } elseif {$token eq "\{"} {
            set body [liberty_body]
            liberty_expect "\}"
            lappend items [list group $name $arguments $body]
        } else {
            error "Liberty: unexpected '$token' after $name (...)"
        }
    }
    return $items
}

proc groups_of {body type} {
    set found {}
    foreach item $body {
        if {[lindex $item 0] eq "group" && [lindex $item 1] eq $type} {
            lappend found $item
        }
    }
    return $found
}

proc attribute {body name {default ""}} {
    foreach item $body {
        if {[lindex $item 0] in {attr complex} && [lindex $item 1] eq $name} {
            return [lindex $item 2]
        }
    }
    return $default
}

proc numbers {text} {
    lmap value [split $text ","] {string trim $value}
}

# Tables as {VARIABLES INDICES ROWS}, rows running along the first index.
proc read_model {path} {
    set library [lindex [groups_of [liberty_parse [liberty_tokens $path]] library] 0]
    set templates {}
    foreach template [groups_of [lindex $library 3] lu_table_template] {
        set body [lindex $template 3]
        set variables {}
        set indices {}
        foreach axis {1 2} {
            set variable [attribute $body variable_$axis]
            if {$variable ne ""} {
                lappend variables $variable
                lappend indices [numbers [lindex [attribute $body index_$axis] 0]]
            }
        }
        dict set templates [lindex $template 2 0] [list $variables $indices]
    }
    set cells [groups_of [lindex $library 3] cell]
    if {[llength $cells] != 1} {
        error "$path holds [llength $cells] cells, one expected"
    }
    set cell_body [lindex $cells 0 3]
    set pin_groups [groups_of $cell_body pin]
    foreach bus [groups_of $cell_body bus] {
        lappend pin_groups {*}[groups_of [lindex $bus 3] pin]
    }
    set pins {}
    foreach pin $pin_groups {
        set body [lindex $pin 3]
        set arcs {}
        foreach timing [groups_of $body timing] {
            set timing_body [lindex $timing 3]
            set tables {}
            foreach item $timing_body {
                if {[lindex $item 0] ne "group"} continue
                lassign $item - type arguments table_body
                set template [lindex $arguments 0]
                if {$template eq "scalar"} {
                    set variables {}
                    set indices {}
                } elseif {[dict exists $templates $template]} {
                    lassign [dict get $templates $template] variables indices
                } else {
                    error "$path: no template $template"
                }
                for {set axis 1} {$axis <= [llength $variables]} {incr axis} {
                    set own [attribute $table_body index_$axis]
                    if {$own ne ""} {
                        lset indices [expr {$axis - 1}] [numbers [lindex $own 0]]
                    }
                }
                set rows [lmap row [attribute $table_body values] {numbers $row}]
                dict set tables $type [list $variables $indices $rows]
            }
            lappend arcs [dict create \
                related [attribute $timing_body related_pin] \
                type [attribute $timing_body timing_type combinational] \
                early [expr {[attribute $timing_body sdf_cond] ne ""}] \
                tables $tables]
        }
        dict set pins [lindex $pin 2 0] [dict create \
            direction [attribute $body direction] \
            capacitance [attribute $body capacitance 0] \
            arcs $arcs]
    }
    return $pins
}

# TABLE ARITHMETIC
# The interval that holds x, the edge interval when x lies outside, as the
# timers extrapolate.
proc interval {index x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$x < [lindex $index [expr {$i + 1}]]} break
    }
    return $i
}

# Bound on the error of linear interpolation at x within interval i, from
# the second divided differences of the neighbouring points:
# |f(x) - linear| <= |f[a,b,c]| * |(x - x_i)(x - x_i+1)|.
proc curvature_bound {index values i x} {
    set worst 0.0
    foreach first [list [expr {$i - 1}] $i] {
        if {$first < 0 || $first + 2 >= [llength $index]} continue
        lassign [lrange $index $first [expr {$first + 2}]] a b c
        lassign [lrange $values $first [expr {$first + 2}]] fa fb fc
        set second [expr {(($fc - $fb) / ($c - $b) - ($fb - $fa) / ($b - $a)) / ($c - $a)}]
        set worst [expr {max($worst, abs($second))}]
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    expr {$worst * abs(($x - $x0) * ($x - $x1))}
}

proc column {rows j} {
    lmap row $rows {lindex $row $j}
}

# Value and interpolation bound at a point given as {variable value}. In two
# dimensions the bounds along each axis add.
proc table_at {table point} {
    lassign $table variables indices rows
    if {![llength $variables]} {
        return [list [lindex $rows 0 0] 0.0]
    }
    foreach variable $variables {
        if {![dict exists $point $variable]} {
            error "no value for $variable"
        }
    }
    set x [dict get $point [lindex $variables 0]]
    set index_x [lindex $indices 0]
    set i [interval $index_x $x]
    set fraction_x [expr {($x - [lindex $index_x $i]) / ([lindex $index_x [expr {$i + 1}]] - [lindex $index_x $i])}]
    if {[llength $variables] == 1} {
        set values [lindex $rows 0]
        set f0 [lindex $values $i]
        set f1 [lindex $values [expr {$i + 1}]]
        return [list [expr {$f0 + $fraction_x * ($f1 - $f0)}] [curvature_bound $index_x $values $i $x]]
    }
    set y [dict get $point [lindex $variables 1]]
    set index_y [lindex $indices 1]
    set j [interval $index_y $y]
    set fraction_y [expr {($y - [lindex $index_y $j]) / ([lindex $index_y [expr {$j + 1}]] - [lindex $index_y $j])}]
    lassign [lrange [lindex $rows $i] $j [expr {$j + 1}]] f00 f01
    lassign [lrange [lindex $rows [expr {$i + 1}]] $j [expr {$j + 1}]] f10 f11
    set value [expr {(1 - $fraction_x) * ((1 - $fraction_y) * $f00 + $fraction_y * $f01)
                     + $fraction_x * ((1 - $fraction_y) * $f10 + $fraction_y * $f11)}]
    set bound_x 0.0
    foreach column_j [list $j [expr {$j + 1}]] {
        set bound_x [expr {max($bound_x, [curvature_bound $index_x [column $rows $column_j] $i $x])}]
    }
    set bound_y 0.0
    foreach row_i [list $i [expr {$i + 1}]] {
        set bound_y [expr {max($bound_y, [curvature_bound $index_y [lindex $rows $row_i] $j $y])}]
    }
    list $value [expr {$bound_x + $bound_y}]
}

# Over the arcs of a pin of the given timing types: the number of tables
# read, the worst interpolation bound at the points given, and the widest gap
# between the late arc and the early one (the writer marks early arcs with
# an sdf_cond) of the same table type at the same point.
proc arc_figures {pins pin types table_types points} {
    set count 0
    set bound 0.0
    set values {}
    foreach arc [dict get $pins $pin arcs] {
        if {[dict get $arc type] ni $types} continue
        dict for {table_type table} [dict get $arc tables] {
            if {$table_type ni $table_types} continue
            foreach point $points {
                lassign [table_at $table $point] value table_bound
                set bound [expr {max($bound, $table_bound)}]
                dict lappend values [list $table_type $point [dict get $arc early]] $value
                incr count
            }
        }
    }
    set spread 0.0
    dict for {key late} $values {
        lassign $key table_type point early
        if {$early || ![dict exists $values [list $table_type $point 1]]} continue
        set gap [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}[dict get $values [list $table_type $point 1]]]}]
        set spread [expr {max($spread, $gap)}]
    }
    list $count $bound $spread
}

proc combinations {first_name first_values second_name second_values} {
    set points {}
    foreach a $first_values {
        if {$second_name eq ""} {
            lappend points [list $first_name $a]
            continue
        }
        foreach b $second_values {
            lappend points [list $first_name $a $second_name $b]
        }
    }
    return $points
}

# TIMER SESSIONS
# The black box: a top with the block as one instance of the model's cell.
proc write_wrapper {pins path} {
    global design
    set widths {}
    set directions {}
    dict for {name pin} $pins {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            set width [expr {$bit + 1}]
            if {[dict exists $widths $base]} {
                set width [expr {max($width, [dict get $widths $base])}]
            }
        } else {
            set base $name
            set width 0
        }
        dict set widths $base $width
        dict set directions $base [dict get $pin direction]
    }
    set text "module ${design}_top ([join [dict keys $widths] {, }]);\n"
    dict for {base width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        append text "  [dict get $directions $base] $range$base;\n"
    }
    set connections [lmap base [dict keys $widths] {string cat . $base ( $base )}]
    append text "  $design u_block ([join $connections {, }]);\nendmodule\n"
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# One timer session a side and corner. Any warning or error, a missing end
# line or a time-out fails it.
proc run_session {name side corner wrapper_path ramps_path {timer sta}} {
    global view_dir work_dir session_limit
    set log $work_dir/${name}_$corner.log
    set ::env(PORT_TIMING_CORNER) $corner
    set ::env(PORT_TIMING_SIDE) $side
    set ::env(PORT_TIMING_VIEWS) $view_dir
    set ::env(PORT_TIMING_WRAPPER) $wrapper_path
    if {$ramps_path eq ""} {
        unset -nocomplain ::env(PORT_TIMING_RAMPS)
    } else {
        set ::env(PORT_TIMING_RAMPS) $ramps_path
    }
    if {$timer eq "sta"} {
        set status [catch {exec timeout $session_limit sta -no_splash -exit -threads 3 scripts/port_timing.tcl > $log 2>@1} message]
        set trouble {^(Warning|Error)}
    } else {
        set status [catch {exec timeout $session_limit {*}$::env(LAYOUT_TIMER) scripts/port_timing_lef.tcl > $log 2>@1} message]
        set trouble {^(Error|\[ERROR)}
    }
    set channel [open $log r]
    set lines [split [read $channel] "\n"]
    close $channel
    set problems [lsearch -all -inline -regexp $lines $trouble]
    if {$status || [lsearch -exact $lines "PORT TIMING DONE $side $corner"] < 0 || [llength $problems]} {
        fail "$name $corner" "session failed ([lindex [concat $problems [list $message]] 0]), see $log"
        return {}
    }
    set figures {}
    foreach line $lines {
        switch -- [lindex $line 0] {
            CLOCK {
                lassign $line - clock state
                dict set figures clock $clock $state [lrange $line 3 end]
            }
            INPUT {
                lassign $line - clock port state slack_max slack_min receivers
                dict set figures input $port clock $clock
                dict set figures input $port $state [list $slack_max $slack_min]
                dict set figures input $port receivers $receivers
            }
            OUTPUT {
                lassign $line - clock port state slack_max slack_min
                dict set figures output $port clock $clock
                dict set figures output $port $state [list $slack_max $slack_min]
            }
            SLEW {
                lassign $line - port rise fall
                dict set figures slew $port [list $rise $fall]
            }
        }
    }
    return $figures
}

# FIGURES
# Each is taken from a slack, with port delays of 0 and no uncertainty:
# setup and the latest clock to output count back from the next edge, hold
# and the earliest clock to output forward from this one. None stands for a
# port without a path.
proc figure {name slacks period} {
    lassign $slacks slack_max slack_min
    if {$name in {setup "c2q max"}} {
        set slack $slack_max
    } else {
        set slack $slack_min
    }
    if {$slack eq "INF"} {
        return ""
    }
    switch -- $name {
        setup - "c2q max" { return [expr {$period - $slack}] }
        hold { return [expr {-$slack}] }
        default { return $slack }
    }
}

# The two timers' difference on one flat figure, none where either has no
# path (the comparison then fails on its own).
proc timer_gap {sta_figure layout_figure} {
    if {$sta_figure eq "" || $layout_figure eq ""} {
        return 0.0
    }
    expr {abs($sta_figure - $layout_figure)}
}

# How much more the driver moves a figure on one side than on the other,
# from {model {driver D ramp R} flat {driver D ramp R}}.
proc driver_gap {values} {
    if {"" in [concat {*}[dict values $values]]} {
        return 0.0
    }
    expr {abs(([dict get $values model driver] - [dict get $values model ramp])
        - ([dict get $values flat driver] - [dict get $values flat ramp]))}
}

# Each port is held to its own tolerance, the parts of which are found for
# it; the rows keep the port nearest its tolerance and the group's worst
# figures.
proc compare {group corner name port model flat parts} {
    global rows timer_ps
    set key [list $group $corner $name]
    if {$model eq "" || $flat eq ""} {
        fail "$group $corner $name $port" "model [expr {$model eq "" ? "no path" : $model}], flat [expr {$flat eq "" ? "no path" : $flat}]"
        return
    }
    lassign $parts interpolation driver spread timers
    set limit [expr {$interpolation + $driver + $spread + $timers + $timer_ps / 1000.0}]
    set difference [expr {$model - $flat}]
    set margin [expr {$limit - abs($difference)}]
    if {![dict exists $rows $key] || $margin < [dict get $rows $key margin]} {
        dict set rows $key port $port
        dict set rows $key difference $difference
        dict set rows $key parts $parts
        dict set rows $key limit $limit
        dict set rows $key margin $margin
    }
    set least [expr {$name in {"c2q min" "insertion min rise" "insertion min fall"}}]
    foreach side {model flat} {
        set value [set $side]
        if {![dict exists $rows $key $side]
            || ($least && $value < [dict get $rows $key $side])
            || (!$least && $value > [dict get $rows $key $side])} {
            dict set rows $key $side $value
        }
    }
    if {abs($difference) > $limit} {
        fail "$group $corner $name $port" [format "model %.4f ns, flat %.4f ns, difference %+.4f ns beyond %.4f ns" $model $flat $difference $limit]
    }
}

# SETTINGS FROM THE FUNC CONSTRAINTS
set channel [open [dict get $mode_sdc func] r]
set func_text [read $channel]
close $channel
set periods {}
foreach {clock inputs outputs} $port_groups {
    if {![regexp -line "^create_clock -name $clock -period (\\S+) " $func_text -> period]} {
        fail "func constraints" "no period for $clock"
        exit 1
    }
    dict set periods $clock $period
}
if {![regexp -line {^set_load (\S+) \[all_outputs\]} $func_text -> port_load]} {
    fail "func constraints" "no output load"
    exit 1
}
foreach tool {sta timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "tools" "$tool not found"
        exit 1
    }
}

set rows {}
foreach corner $corners {
    set model_path $view_dir/${design}_func_$corner.lib
    set missing {}
    foreach path [list $model_path $view_dir/$design.v $view_dir/final_$corner.spef] {
        if {![file readable $path]} {
            lappend missing $path
        }
    }
    if {[llength $missing]} {
        fail $corner "cannot read [join $missing {, }]"
        continue
    }
    if {[catch {read_model $model_path} pins]} {
        fail $corner "$model_path: $pins"
        continue
    }
    set wrapper_path $work_dir/top_$corner.v
    write_wrapper $pins $wrapper_path

    # SESSIONS
    # The figures are compared with the func driver at every input. The model
    # takes each port's wire as a lumped pin capacitance, while the flat
    # netlist drives the extracted wire, so the driver's delay differs. Each
    # side is therefore timed once more with ideal ramps of the slews that the
    # driver gives at the model's pins, which the first model session finds,
    # and the gap between the two sides' driver effects is allowed.
    set first [run_session slews model $corner $wrapper_path ""]
    if {![dict size $first]} continue
    set ramps_path $work_dir/ramps_$corner.tcl
    set channel [open $ramps_path w]
    puts $channel [dict get $first slew]
    close $channel
    set model [run_session model model $corner $wrapper_path $ramps_path]
    set flat [run_session flat flat $corner $wrapper_path $ramps_path]
    set layout [run_session layout flat $corner $wrapper_path $ramps_path layout]
    if {![dict size $model] || ![dict size $flat] || ![dict size $layout]} continue

    foreach {clock inputs outputs} $port_groups {
        set period [dict get $periods $clock]
        set clock_slews [dict get $first slew $clock]

        # INSERTION
        set points [combinations input_net_transition $clock_slews "" {}]
        foreach name {"insertion min rise" "insertion max rise" "insertion min fall" "insertion max fall"} position {0 1 2 3} {
            set type [expr {[string match "*min*" $name] ? "min_clock_tree_path" : "max_clock_tree_path"}]
            set table_type [expr {[string match "*rise" $name] ? "cell_rise" : "cell_fall"}]
            lassign [arc_figures $pins $clock $type $table_type $points] count bound
            if {!$count} {
                fail "$clock $corner" "the model has no $type on $clock"
                continue
            }
            set values {}
            foreach side {model flat} {
                foreach state {driver ramp} {
                    dict set values $side $state [lindex [dict get [set $side] clock $clock $state] $position]
                }
            }
            set timers [timer_gap [dict get $values flat driver] [lindex [dict get $layout clock $clock driver] $position]]
            compare $clock $corner $name $clock [dict get $values model driver] [dict get $values flat driver] [list $bound [driver_gap $values] 0.0 $timers]
        }

        foreach kind {input output} {
            dict for {port flat_port} [dict get $flat $kind] {
                if {[dict get $flat_port clock] eq $clock && ![dict exists $model $kind $port]} {
                    fail "${kind}s of $clock $corner" "$port is missing in the model"
                }
            }
        }

        # INPUTS
        set unused 0
        dict for {port model_port} [dict get $model input] {
            if {[dict get $model_port clock] ne $clock} continue
            if {![dict exists $flat input $port]} {
                fail "inputs of $clock $corner" "$port is missing in the flat session"
                continue
            }
            set flat_port [dict get $flat input $port]

            # A port that drives nothing in the flat netlist has no arc in the
            # model, and the flat timer gives it a slack of 0.
            if {[dict get $flat_port receivers] == 0} {
                if {[dict get $model_port driver] ne {INF INF}} {
                    fail "inputs of $clock $corner" "$port drives nothing in the flat netlist, but the model times it"
                }
                incr unused
                continue
            }
            set points [combinations related_pin_transition $clock_slews \
                constrained_pin_transition [dict get $first slew $port]]
            foreach name {setup hold} type {setup_rising hold_rising} {
                lassign [arc_figures $pins $port $type {rise_constraint fall_constraint} $points] count bound
                set values {}
                foreach side {model flat} {
                    foreach state {driver ramp} {
                        dict set values $side $state [figure $name [dict get [set ${side}_port] $state] $period]
                    }
                }
                set timers [timer_gap [dict get $values flat driver] [figure $name [dict get $layout input $port driver] $period]]
                compare "inputs of $clock" $corner $name $port [dict get $values model driver] [dict get $values flat driver] [list $bound [driver_gap $values] 0.0 $timers]
            }
        }

        # OUTPUTS
        dict for {port model_port} [dict get $model output] {
            if {[dict get $model_port clock] ne $clock} continue
            if {![dict exists $flat output $port]} {
                fail "outputs of $clock $corner" "$port is missing in the flat session"
                continue
            }
            set flat_port [dict get $flat output $port]
            set load [expr {[dict get $pins $port capacitance] + $port_load}]
            set points [combinations input_net_transition $clock_slews total_output_net_capacitance [list $load]]
            lassign [arc_figures $pins $port rising_edge {cell_rise cell_fall} $points] count bound spread

            # The late arcs of the model lie above its early ones even without
            # derates, so the latest clock to output may stand off the flat
            # figure by that spread.
            foreach name {"c2q max" "c2q min"} {
                set values {}
                foreach side {model flat} {
                    foreach state {driver ramp} {
                        dict set values $side $state [figure $name [dict get [set ${side}_port] $state] $period]
                    }
                }
                set allowed [expr {$name eq "c2q max" ? $spread : 0.0}]
                set timers [timer_gap [dict get $values flat driver] [figure $name [dict get $layout output $port driver] $period]]
                compare "outputs of $clock" $corner $name $port [dict get $values model driver] [dict get $values flat driver] [list $bound [driver_gap $values] $allowed $timers]
            }
        }
        if {$unused} {
            puts "note: $unused inputs of $clock drive nothing at $corner and are not compared"
        }
    }
}

# REPORT
set names {setup hold "c2q max" "c2q min" "insertion min rise" "insertion max rise" "insertion min fall" "insertion max fall"}
proc row_order {a b} {
    global names corners
    foreach position {0 2 1} order [list {} $names $corners] {
        set x [lindex $a $position]
        set y [lindex $b $position]
        if {$order eq ""} {
            set result [string compare $x $y]
        } else {
            set result [expr {[lsearch $order $x] - [lsearch $order $y]}]
        }
        if {$result} {
            return $result
        }
    }
    return 0
}

set report $work_dir/timing_models.rpt
set channel [open $report w]
foreach target [list stdout $channel] {
    puts $target "Figures in ns, with the func driver and load at the ports. model and flat are the worst of"
    puts $target "the group and diff their difference. Each port is held to its own tolerance: port diff and"
    puts $target "tol are at the port nearest it, tol being interp + driver + spread + timers + $timer_ps ps, timers"
    puts $target "being the flat figure's difference between OpenSTA and the layout tool's timer."
    foreach {clock inputs outputs} $port_groups {
        puts $target "inputs of $clock: $inputs; outputs of $clock: $outputs"
    }
    puts $target [format "%-19s %-18s %-6s %8s %8s %8s %9s %7s %7s %7s %7s %7s  %s" \
        group figure corner model flat diff "port diff" tol interp driver spread timers port]
}
foreach key [lsort -command row_order [dict keys $rows]] {
    lassign $key group corner name
    set row [dict get $rows $key]
    set line [format "%-19s %-18s %-6s %8.4f %8.4f %+8.4f %+9.4f %7.4f %7.4f %7.4f %7.4f %7.4f  %s" $group $name $corner \
        [dict get $row model] [dict get $row flat] [expr {[dict get $row model] - [dict get $row flat]}] \
        [dict get $row difference] [dict get $row limit] {*}[dict get $row parts] [dict get $row port]]
    puts $channel $line
    puts $line
}
foreach corner $corners {
    foreach {clock inputs outputs} $port_groups {
        foreach group [list $clock "inputs of $clock" "outputs of $clock"] figures [list [lrange $names 4 end] {setup hold} {"c2q max" "c2q min"}] {
            foreach name $figures {
                if {![dict exists $rows [list $group $corner $name]]} {
                    fail "$group $corner $name" "no figure compared"
                }
            }
        }
    }
}
set verdict [expr {$failures ? "FAIL ($failures)" : "PASS"}]
puts $channel "timing models: $verdict"
close $channel
puts "timing models: $verdict, table in $report"
exit [expr {$failures ? 1 : 0}]
