# Event and slot-metric ports timed from the chip pins through the pads to pcr_core's pins, where a boundary cell
# stands in for the core. One corner per session, named by CORNER (slow, typical or fast). The chip is the placed
# pad ring with estimated wires, or the routed chip when CHIP_DB and CHIP_SPEF name it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set role $::env(CORNER)
set corner_libs [dict create \
    slow {sg13g2_io_slow_1p08V_3p0V_125C sg13g2_stdcell_slow_1p08V_125C} \
    typical {sg13g2_io_typ_1p2V_3p3V_25C sg13g2_stdcell_typ_1p20V_25C} \
    fast {sg13g2_io_fast_1p32V_3p6V_m40C sg13g2_stdcell_fast_1p32V_m40C}]
lassign [dict get $corner_libs $role] io_lib cell_lib
set out $::env(CHIP_BUILD)/notes
file mkdir $out

# CORE BUDGETS
# The core's SDC gives, for each clock edge and data edge, the window of its event inputs.
set core_sdc [read [open constraints/pcr_core/mission.sdc]]
regexp {set event_budget \[dict create (.*?)\]\n} $core_sdc -> event_text
set event_budget [dict get [dict create {*}[string map {\\\n " "} $event_text]] $role]

# OUTPUT DRIVER
# The core drives each slot-metric pin from a sg13g2_mux2_2 select, whose output slew sets the output pad's delay.
# Its transition tables at 0.1 ns input slew are copied into the boundary cell.
set cell_text [read [open $cell_dir/$cell_lib.lib]]
set mux [string range $cell_text [string first "cell (sg13g2_mux2_2)" $cell_text] end]
set mux [string range $mux 0 [string first "\n  cell (" $mux]]
regexp {related_pin : "S";[^\}]*?when : "\(!A0 \* A1\)";(.*?)\n      \}} $mux -> select_arc
foreach table {rise_transition fall_transition} {
    set pattern [string map [list TABLE $table] {TABLE \([^)]*\) \x7b\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \((.*?)\);}]
    regexp $pattern $select_arc -> slews loads rows
    set row [lindex [regexp -all -inline {"[^"]*"} $rows] 1]
    set driver($table) [list $loads [string trim $row \"]]
}

# CORE BOUNDARY
# pcr_core's pins on a cell of their own. Event inputs get setup and hold checks that equal the core's budgets: a
# byte may arrive from min to max after the clock edge that launched it, which is a setup check a full period after
# that edge and a hold check at it. The slot-metric pins leave on the sm_refclk edge at the core's pin with no
# delay, the data through clock-to-output arcs and sm_clk through the same arcs as the select passes it, one edge
# each, so the slack at the chip's pins is the window of the lag inside the core.
set boundary $out/pcr_core_boundary_$role.lib
set buses [dict create]
set abstract [read [open $::env(CORE_LEF)]]
foreach {match name direction} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+)} $abstract] {
    set direction [string tolower $direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict set buses $base direction $direction
        dict lappend buses $base bits $bit
    } else {
        dict set buses $name direction $direction
    }
}

proc edge_arc {handle edge transitions} {
    global driver
    puts $handle "      timing () {"
    puts $handle "        related_pin : \"sm_refclk\";"
    puts $handle "        timing_type : ${edge}_edge;"
    foreach transition $transitions {
        puts $handle "        cell_$transition (scalar) { values (\"0.0\"); }"
        lassign $driver(${transition}_transition) loads values
        puts $handle "        ${transition}_transition (driver) { index_1 (\"$loads\"); values (\"$values\"); }"
    }
    puts $handle "      }"
}

set handle [open $boundary w]
puts $handle "library (pcr_core_boundary) {"
puts $handle "  delay_model : table_lookup;"
puts $handle "  time_unit : \"1ns\";"
puts $handle "  voltage_unit : \"1V\";"
puts $handle "  current_unit : \"1mA\";"
puts $handle "  capacitive_load_unit (1, pf);"
puts $handle "  nom_voltage : 1.2;"
puts $handle "  lu_table_template (driver) { variable_1 : total_output_net_capacitance; index_1 (\"[lindex $driver(rise_transition) 0]\"); }"
puts $handle "  type (byte) { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; downto : true; }"
puts $handle "  cell (pcr_core) {"
dict for {name fields} $buses {
    set kind [expr {[dict exists $fields bits] ? "bus" : "pin"}]
    puts $handle "    $kind ($name) {"
    if {$kind eq "bus"} {
        puts $handle "      bus_type : byte;"
    }
    puts $handle "      direction : [dict get $fields direction];"
    if {[dict get $fields direction] eq "input"} {
        puts $handle "      capacitance : 0.005;"
    }
    if {[regexp {^(ev[01]_clk|sm_refclk)$} $name]} {
        puts $handle "      clock : true;"
    }
    if {$name eq "sm_clk"} {
        edge_arc $handle rising rise
        edge_arc $handle falling fall
    }
    if {$name in {sm_valid sm_data}} {
        edge_arc $handle rising {rise fall}
        edge_arc $handle falling {rise fall}
    }
    if {[regexp {^(ev[01])_(data|valid)$} $name -> port]} {
        foreach {clock_edge data_edge max min} $event_budget {
            set check($clock_edge,$data_edge,setup) [expr {20.0 - $max}]
            set check($clock_edge,$data_edge,hold) $min
        }
        foreach clock_edge {rise fall} {
            foreach kind {setup hold} {
                puts $handle "      timing () {"
                puts $handle "        related_pin : \"${port}_clk\";"
                puts $handle "        timing_type : ${kind}_[string map {rise rising fall falling} $clock_edge];"
                puts $handle "        rise_constraint (scalar) { values (\"$check($clock_edge,rise,$kind)\"); }"
                puts $handle "        fall_constraint (scalar) { values (\"$check($clock_edge,fall,$kind)\"); }"
                puts $handle "      }"
            }
        }
    }
    puts $handle "    }"
}
puts $handle "  }"
puts $handle "}"
close $handle

# DESIGN
read_liberty $cell_dir/$cell_lib.lib
read_liberty $io_dir/$io_lib.lib
read_liberty $boundary
if {[info exists ::env(CHIP_DB)] && $::env(CHIP_DB) ne ""} {
    set layout "routed: $::env(CHIP_DB), $::env(CHIP_SPEF)"
    read_db $::env(CHIP_DB)
    read_spef $::env(CHIP_SPEF)
} else {
    set layout "placed pad ring, wires estimated"
    read_db $::env(CHIP_BUILD)/floorplan/pcr_chip.odb
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# CLOCKS
# As in the chip's SDC.
create_clock -name ev0_clk -period 20.0 [get_ports ev0_clk]
create_clock -name ev1_clk -period 20.0 [get_ports ev1_clk]
create_clock -name sm_refclk -period 20.0 [get_ports sm_refclk]
create_generated_clock -name sm_clk -source [get_ports sm_refclk] -master_clock sm_refclk -divide_by 1 [get_ports sm_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_input_transition 1.0 [all_inputs]
set_load 10.0 [get_ports {sm_clk sm_valid sm_data*}]

# EVENT PORTS
# Chip pins as in the chip's SDC, and at the core pins the boundary cell's checks.
foreach port {ev0 ev1} {
    set inputs [get_ports "${port}_valid ${port}_data[*]"]
    set_input_delay -clock ${port}_clk -max 4.5 $inputs
    set_input_delay -clock ${port}_clk -min 1.0 $inputs
    set_input_delay -clock ${port}_clk -clock_fall -max 4.5 -add_delay $inputs
    set_input_delay -clock ${port}_clk -clock_fall -min 1.0 -add_delay $inputs
    # A byte is checked only against the edge that launched it. The core pins are the port clock's only endpoints.
    set_false_path -rise_from [get_clocks ${port}_clk] -fall_to [get_clocks ${port}_clk]
    set_false_path -fall_from [get_clocks ${port}_clk] -rise_to [get_clocks ${port}_clk]
}

# SLOT-METRIC PORT
# The chip's window, as in its SDC. Uncertainty is left to the core's own SDC, which adds it once.
set sm_outputs [get_ports {sm_valid sm_data[*]}]
set_output_delay -clock sm_clk -max 4.0 $sm_outputs
set_output_delay -clock sm_clk -min -1.0 $sm_outputs
set_output_delay -clock sm_clk -clock_fall -max 4.0 -add_delay $sm_outputs
set_output_delay -clock sm_clk -clock_fall -min -1.0 -add_delay $sm_outputs

# REPORTS
set report [open $out/pad_timing_$role.txt w]

proc arc {instance from to side} {
    sta::redirect_string_begin
    report_dcalc -from [get_pins $instance/$from] -to [get_pins $instance/$to] -$side -digits 3
    set text [sta::redirect_string_end]
    return [lmap {match delay} [regexp -all -inline {Delay = ([-0-9.]+)} $text] {set delay}]
}

proc slack_of {args} {
    sta::redirect_string_begin
    report_checks {*}$args -digits 3 -format end
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return "none"
    }
    return $slack
}

puts $report "corner $role: $io_lib; $layout"
puts $report "pad delays in ns (rise fall), early and late, before derating"
foreach {instance from to} {
    u_pad_ev0_clk pad p2c  u_pad_ev0_data0 pad p2c  u_pad_ev0_data7 pad p2c
    u_pad_ev1_clk pad p2c  u_pad_ev1_data0 pad p2c  u_pad_ev1_data7 pad p2c
    u_pad_sm_refclk pad p2c  u_pad_sm_clk c2p pad  u_pad_sm_data0 c2p pad  u_pad_sm_data7 c2p pad  u_pad_sm_valid c2p pad
} {
    puts $report [format "  %-16s min %s  max %s" $instance [arc $instance $from $to min] [arc $instance $from $to max]]
}
puts $report ""
puts $report "core budgets from the core's SDC ($role): event {clock_edge data_edge max min} $event_budget"
puts $report ""

# SM_CLK
# The forwarded clock's latency path, to show the arc it takes through the boundary cell.
foreach edge {rise fall} {
    sta::redirect_string_begin
    report_checks -to $sm_outputs -path_delay min -${edge}_from [get_clocks sm_refclk] -format full_clock_expanded -digits 3
    set lines [split [sta::redirect_string_end] \n]
    set first [lsearch -regexp $lines "clock sm_clk \\($edge edge\\)"]
    set last [lsearch -start $first $lines "*output external delay*"]
    puts $report "sm_clk $edge latency path"
    puts $report [join [lrange $lines $first [expr {$last - 1}]] \n]
    puts $report ""
}

# WINDOWS BY EDGE
# Event rows: the window that the core's ports must accept after each clock edge at its pin, and the core budget.
# Slot-metric rows: the lag of a byte behind its launching edge at the core's pins that keeps the chip's pins
# within their window, for each launching edge and data edge.
puts $report "case                         setup   hold    needed at core pins     core budget"
foreach clock_edge {rise fall} {
    foreach data_edge {rise fall} {
        foreach row [lmap {a b c d} $event_budget {list $a $b $c $d}] {
            if {[lindex $row 0] eq $clock_edge && [lindex $row 1] eq $data_edge} {
                lassign [lrange $row 2 3] max min
            }
        }
        set endpoints [get_pins {u_core/ev0_valid u_core/ev0_data[*]}]
        set setup [slack_of -${clock_edge}_from [get_clocks ev0_clk] -${data_edge}_to $endpoints -path_delay max]
        set hold [slack_of -${clock_edge}_from [get_clocks ev0_clk] -${data_edge}_to $endpoints -path_delay min]
        puts $report [format "event  clock %-4s data %-4s %7.3f %7.3f   %6.3f .. %6.3f     %6.3f .. %6.3f" \
            $clock_edge $data_edge $setup $hold [expr {$min + $hold}] [expr {$max - $setup}] $min $max]
    }
}
foreach launch {rise fall} {
    foreach data_edge {rise fall} {
        set setup [slack_of -${launch}_from [get_clocks sm_refclk] -${data_edge}_to $sm_outputs -path_delay max]
        set hold [slack_of -${launch}_from [get_clocks sm_refclk] -${data_edge}_to $sm_outputs -path_delay min]
        set needed($launch,$data_edge) [list [expr {-$hold}] $setup]
        puts $report [format "metric clock %-4s data %-4s %7.3f %7.3f   %6.3f .. %6.3f" \
            $launch $data_edge $setup $hold [expr {-$hold}] $setup]
    }
}
puts $report ""

# CORE BUDGET
# The same windows as output delays against sm_clk at the core's pins: -min of a clock edge holds the byte that
# edge launches, -max sets up the byte launched half a period earlier on the other edge.
set budget {}
foreach clock_edge {rise fall} other {fall rise} {
    foreach data_edge {rise fall} {
        lassign $needed($clock_edge,$data_edge) earliest -
        lassign $needed($other,$data_edge) - latest
        lappend budget $clock_edge $data_edge [format %.3f [expr {10.0 - $latest}]] [format %.3f [expr {-$earliest}]]
    }
}
puts $report "slot-metric budget {clock_edge data_edge max min}: $role {$budget}"
puts $report ""

set core_inputs [get_pins {u_core/ev*_valid u_core/ev*_data[*]}]
set chip_outputs [get_ports {sm_valid sm_data[*]}]
foreach label {"event setup at core pins" "event hold at core pins" "slot-metric setup at chip pins" "slot-metric hold at chip pins"} \
        endpoints [list $core_inputs $core_inputs $chip_outputs $chip_outputs] side {max min max min} {
    sta::redirect_string_begin
    report_checks -to $endpoints -path_delay $side -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
    set ends [sta::redirect_string_end]
    sta::redirect_string_begin
    report_checks -to $endpoints -path_delay $side -digits 3 -fields {slew cap}
    set worst [sta::redirect_string_end]
    puts $report "$label\n$ends\n$label, worst path\n$worst"
}
close $report
puts "written $out/pad_timing_$role.txt"
