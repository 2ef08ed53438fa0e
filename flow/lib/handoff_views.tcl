# ============================================================================
# handoff_views.tcl : top abstract and port table for hand-off
# ============================================================================

source flow/lib/setup.tcl

set step      $::env(HANDOFF_STEP)
set database  $::env(HANDOFF_DB)
set view_dir  $::env(HANDOFF_DIR)
set work_dir  $::env(HANDOFF_WORK)
file mkdir $work_dir

read_db $database

# ----------------------------------------------------------------------------
# Timing view of one corner, and the LEF at the slow corner
# ----------------------------------------------------------------------------

# As for the lane's own views, the driving cells are left out, because
# write_timing_model would count them into every arc.
if {$step eq "abstract"} {
    set corner [lindex $corners 0]
    set source [open $::env(HANDOFF_CONSTRAINTS)/${level}_func.sdc]
    set text [read $source]
    close $source
    set view_sdc [open $work_dir/abstract_func_$corner.sdc w]
    puts $view_sdc [regsub -all -line {^set_driving_cell .*$} $text {}]
    close $view_sdc

    set ::clock_tree_built 1
    read_sdc_strict $work_dir/abstract_func_$corner.sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $work_dir/${design}_$corner.lib
    if {[info exists ::env(HANDOFF_LEF)]} {
        write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef
    }
    exit
}

if {$step ne "ports"} {
    utl::error FLW 89 "Unknown hand-off step $step."
}

# ----------------------------------------------------------------------------
# LEF against the database
# ----------------------------------------------------------------------------

# The hand-off LEF must read back as one macro of the die's size with
# exactly the signal ports of the database.
set block [ord::get_db_block]
set die [$block getDieArea]
read_lef $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    utl::error FLW 90 "$view_dir/$design.lef holds no macro $design."
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    utl::error FLW 91 "$design.lef is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy] (database units)."
}
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_ports [$bterm getName]
}
set macro_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend macro_pins [$mterm getName]
}
if {[lsort $signal_ports] ne [lsort $macro_pins]} {
    utl::error FLW 92 "$design.lef has [llength $macro_pins] signal pins, the database [llength $signal_ports] ports, or their names differ."
}
utl::info FLW 93 "$design.lef: die size and [llength $macro_pins] signal pins match the database."

# ----------------------------------------------------------------------------
# Port budgets as written
# ----------------------------------------------------------------------------

# The constraints as the timer held them at the slow corner are read back
# in a safe interpreter, which records the commands that set a budget.
proc parse_options {arguments} {
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-clock -reference_pin -lib_cell -pin -pin_load -from -to -through -name -period -waveform}} {
            dict set options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            dict set options $word 1
        } else {
            lappend positional $word
        }
    }
    dict set options positional $positional
    return $options
}

proc names {objects kind} {
    set found {}
    foreach object [join $objects] {
        if {[string match $kind:* $object]} {
            lappend found [string range $object [string length $kind:] end]
        }
    }
    return $found
}

proc port_delay {mode direction args} {
    global budget
    set options [parse_options $args]
    lassign [dict get $options positional] value targets
    set clock [names [dict get $options -clock] clock]
    foreach side {min max} {
        if {![dict exists $options -$side] && ([dict exists $options -min] || [dict exists $options -max])} continue
        foreach port [names $targets port] {
            dict set budget $port $mode $side $value
            dict set budget $port clock $clock
        }
    }
}

proc port_value {key option args} {
    global budget
    set options [parse_options $args]
    set positional [dict get $options positional]
    if {[dict exists $options $option]} {
        set value [dict get $options $option]
    } else {
        set value [lindex $positional 0]
    }
    foreach port [names [lindex $positional end] port] {
        dict set budget $port $key $value
    }
}

proc port_bound {args} {
    global budget
    set options [parse_options $args]
    foreach key {-from -to} {
        if {[dict exists $options $key]} {
            foreach port [names [dict get $options $key] port] {
                dict set budget $port bound [lindex [dict get $options positional] 0]
            }
        }
    }
}

proc clock_source {args} {
    global budget
    set options [parse_options $args]
    foreach port [names [dict get $options positional] port] {
        dict set budget $port clock "[dict get $options -name] (source)"
    }
}

set budget {}
foreach mode {func shift} {
    set reader [interp create -safe]
    foreach kind {ports pins clocks cells nets lib_cells} {
        $reader eval [list proc get_$kind {names args} \
            "set found {}; foreach name \$names { lappend found [string trimright $kind s]:\$name }; return \$found"]
    }
    $reader eval {proc unknown {args} {}}
    $reader alias set_input_delay port_delay $mode input
    $reader alias set_output_delay port_delay $mode output
    $reader alias set_load port_value load -pin_load
    $reader alias set_max_transition port_value transition {}
    $reader alias set_driving_cell port_value driver -lib_cell
    $reader alias set_max_delay port_bound
    $reader alias create_clock clock_source
    set source [open $work_dir/${design}_${mode}_slow.written.sdc]
    $reader eval [read $source]
    close $source
    interp delete $reader
}

# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

set microns [$block getDbUnitsPerMicron]
proc um {value} {
    global microns
    return [format %.3f [expr {double($value) / $microns}]]
}

set rows {}
foreach name [lsort -dictionary $signal_ports] {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set side inside
    if {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    }
    set row [list $name [string tolower [$bterm getIoType]]]
    set values [expr {[dict exists $budget $name] ? [dict get $budget $name] : {}}]
    foreach key {clock {func max} {func min} {shift max} {shift min} bound load transition driver} {
        lappend row [expr {[dict exists $values {*}$key] ? [dict get $values {*}$key] : ""}]
    }
    lappend row $side [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend rows [join $row ,]
}

set target [open $view_dir/${design}_ports.csv w]
puts $target "# ${design}_ports.csv : generated by flow/lib/handoff_views.tcl"
puts $target "# From $::env(HANDOFF_CONSTRAINTS)/${level}_func.sdc and ${level}_shift.sdc as read on $database,"
puts $target "# and the port shapes of that database. Delays are in ps from the mean clock"
puts $target "# arrival at the registers (${design}_clock.csv), bound is a set_max_delay in ps,"
puts $target "# load in fF, transition a set_max_transition in ps, x and y the pin centre in um."
puts $target "port,direction,clock,func_max_ps,func_min_ps,shift_max_ps,shift_min_ps,bound_ps,load_ff,max_transition_ps,driver,side,layer,x_um,y_um"
puts $target [join $rows \n]
close $target
utl::info FLW 94 "${design}_ports.csv: [llength $rows] ports."

# ----------------------------------------------------------------------------
# Clock figures of every mode and corner
# ----------------------------------------------------------------------------

set target [open $view_dir/${design}_clock.csv w]
puts $target "# ${design}_clock.csv : generated by flow/lib/handoff_views.tcl"
puts $target "# Clock arrivals and transitions in ps, read on $database by"
puts $target "# flow/lib/handoff_sdc.tcl in one session for each mode and corner."
puts $target "mode,corner,clock,quantity,pin,value_ps"
foreach mode {func shift} {
    foreach corner {slow typical fast} {
        set source [open $work_dir/${design}_${mode}_$corner.clock]
        puts -nonewline $target [read $source]
        close $source
    }
}
close $target
