# Event and slot-metric ports timed from the chip pins through the placed pads to pcr_core's pins, where the core's own
# SDC budgets stand in for the core. One corner per session, named by CORNER (slow or fast).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set role $::env(CORNER)
set corner_libs [dict create \
    slow {sg13g2_io_slow_1p08V_3p0V_125C sg13g2_stdcell_slow_1p08V_125C} \
    fast {sg13g2_io_fast_1p32V_3p6V_m40C sg13g2_stdcell_fast_1p32V_m40C}]
lassign [dict get $corner_libs $role] io_lib cell_lib

# CORE BUDGETS
# The core's SDC gives, for each clock edge and data edge, the window of its event inputs and slot-metric outputs.
set core_sdc [read [open constraints/pcr_core/mission.sdc]]
regexp {set event_budget \[dict create (.*?)\]\n} $core_sdc -> event_text
regexp {set metric_budget \[dict create (.*?)\]\n} [read [open constraints/pcr_core/func.sdc]] -> metric_text
set event_budget [dict get [dict create {*}[string map {\\\n " "} $event_text]] $role]
set metric_budget [dict get [dict create {*}[string map {\\\n " "} $metric_text]] $role]

# CORE BOUNDARY
# pcr_core has no timing view yet. A cell with its pins stands in for it, and the event inputs get setup and hold
# checks that equal the core's budgets: a byte may arrive from min to max after the clock edge that launched it,
# which is a setup check a full period after that edge and a hold check at it.
set boundary $::env(CHIP_BUILD)/notes/pcr_core_boundary.lib
file mkdir [file dirname $boundary]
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
set handle [open $boundary w]
puts $handle "library (pcr_core_boundary) {"
puts $handle "  delay_model : table_lookup;"
puts $handle "  time_unit : \"1ns\";"
puts $handle "  voltage_unit : \"1V\";"
puts $handle "  current_unit : \"1mA\";"
puts $handle "  capacitive_load_unit (1, pf);"
puts $handle "  nom_voltage : 1.2;"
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
        puts $handle "      timing () {"
        puts $handle "        related_pin : \"sm_refclk\";"
        puts $handle "        timing_sense : positive_unate;"
        puts $handle "        cell_rise (scalar) { values (\"0.0\"); }"
        puts $handle "        cell_fall (scalar) { values (\"0.0\"); }"
        puts $handle "        rise_transition (scalar) { values (\"0.1\"); }"
        puts $handle "        fall_transition (scalar) { values (\"0.1\"); }"
        puts $handle "      }"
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
read_db $::env(CHIP_BUILD)/floorplan/pcr_chip.odb
source $platform/setRC.tcl
estimate_parasitics -placement

# CLOCKS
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
set_load 10.0 [all_outputs]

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
# The core launches each byte on an edge of its sm_clk pin, which the boundary cell passes from sm_refclk with no
# delay, so the input pad's unequal rise and fall stay in both the data and the forwarded clock. The core's budget
# bounds the byte by the next edge for setup and by the launching edge for hold.
set core_outputs [get_pins {u_core/sm_valid u_core/sm_data[*]}]
foreach {clock_edge data_edge max min} $metric_budget {
    set budget_max($clock_edge,$data_edge) $max
    set budget_min($clock_edge,$data_edge) $min
}
foreach launch {rise fall} capture {fall rise} {
    set edge_option [expr {$launch eq "fall" ? "-clock_fall" : ""}]
    foreach data_edge {rise fall} {
        set latest [expr {10.0 - $budget_max($capture,$data_edge)}]
        set earliest [expr {-$budget_min($launch,$data_edge)}]
        set_input_delay -clock sm_refclk {*}$edge_option -reference_pin [get_pins u_core/sm_clk] -$data_edge -max $latest -add_delay $core_outputs
        set_input_delay -clock sm_refclk {*}$edge_option -reference_pin [get_pins u_core/sm_clk] -$data_edge -min $earliest -add_delay $core_outputs
    }
}
set sm_outputs [get_ports {sm_valid sm_data[*]}]
set_output_delay -clock sm_clk -max 4.0 $sm_outputs
set_output_delay -clock sm_clk -min -1.0 $sm_outputs
set_output_delay -clock sm_clk -clock_fall -max 4.0 -add_delay $sm_outputs
set_output_delay -clock sm_clk -clock_fall -min -1.0 -add_delay $sm_outputs

# REPORTS
set out $::env(CHIP_BUILD)/notes
file mkdir $out
set report [open $out/pad_timing_$role.txt w]

proc arc {instance from to side} {
    sta::redirect_string_begin
    report_dcalc -from [get_pins $instance/$from] -to [get_pins $instance/$to] -$side -digits 3
    set text [sta::redirect_string_end]
    return [lmap {match delay} [regexp -all -inline {Delay = ([-0-9.]+)} $text] {set delay}]
}

puts $report "corner $role: $io_lib"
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
puts $report "  slot-metric {clock_edge data_edge max min} $metric_budget"
puts $report ""
proc slack_of {args} {
    sta::redirect_string_begin
    report_checks {*}$args -digits 3 -format end
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return "none"
    }
    return $slack
}

# WINDOWS BY EDGE
# Event rows: the window that the core's ports must accept after each clock edge at its pin, and the core budget.
# Slot-metric rows: the lag of a byte behind the launching sm_clk edge at the core's pin that keeps the chip pins
# within their window, and the lag that the core's budget allows.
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
foreach launch {rise fall} capture {fall rise} {
    foreach data_edge {rise fall} {
        set latest [expr {10.0 - $budget_max($capture,$data_edge)}]
        set earliest [expr {-$budget_min($launch,$data_edge)}]
        set setup [slack_of -${launch}_from [get_clocks sm_refclk] -${data_edge}_to $sm_outputs -path_delay max]
        set hold [slack_of -${launch}_from [get_clocks sm_refclk] -${data_edge}_to $sm_outputs -path_delay min]
        puts $report [format "metric clock %-4s data %-4s %7.3f %7.3f   %6.3f .. %6.3f     %6.3f .. %6.3f" \
            $launch $data_edge $setup $hold [expr {$earliest - $hold}] [expr {$latest + $setup}] $earliest $latest]
    }
}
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
