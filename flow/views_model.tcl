# ------------------------------------------------------------------------------
# views_model.tcl  Port slack of a timing model in a wrapper
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/views_table.tcl
set corner $::env(VIEW_CORNER)
set model  $::env(VIEW_MODEL)
set folder $::env(VIEW_MODEL_DIR)
file mkdir $folder

# ------------------------------------------------------------------------------
# Ports of the model
# ------------------------------------------------------------------------------
# Bus widths stand in the type groups, and each bus and plain pin of the cell
# gives its direction on the line after its name.
set channel [open $model r]
set lines [split [read $channel] \n]
close $channel

set ports {}
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*type \("([^"]+)"\)} $line -> type]} {
        set name $type
        continue
    }
    if {[regexp {^\s*bit_from : (\d+);} $line -> from]} {
        dict set widths $name from $from
    }
    if {[regexp {^\s*bit_to : (\d+);} $line -> to]} {
        dict set widths $name to $to
    }
    if {[regexp {^    (bus|pin)\("([^"\[]+)"\) \{} $line -> kind name]} {
        set range {}
        for {set next [expr {$number + 1}]} {$next < $number + 4} {incr next} {
            set text [lindex $lines $next]
            regexp {bus_type : (\S+);} $text -> type
            if {[regexp {direction : (input|output|inout);} $text -> direction]} break
        }
        if {$kind eq "bus"} {
            set range "\[[dict get $widths $type from]:[dict get $widths $type to]\] "
        }
        lappend ports [list $name $direction $range]
    }
}
if {![llength $ports]} {
    error "$model: no pins found"
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
set wrapper $folder/${design}_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
    lassign $port name direction range
    puts $channel "  $direction $range$name;"
}
puts $channel "  $design u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $channel "endmodule"
close $channel

# The linker wants a LEF master for the instance, and the timer needs no more
# of it than the pin names.
set abstract $folder/${design}_pins.lef
set channel [open $abstract w]
puts $channel "VERSION 5.8 ;\nMACRO $design\n  CLASS BLOCK ;\n  SIZE 1 BY 1 ;"
foreach port $ports {
    lassign $port name direction range
    set bits $name
    if {[regexp {\[(\d+):(\d+)\]} $range -> from to]} {
        set bits {}
        for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    foreach bit $bits {
        puts $channel "  PIN $bit\n    DIRECTION [string toupper $direction] ;\n  END $bit"
    }
}
puts $channel "END $design\nEND LIBRARY"
close $channel

read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $model
read_verilog $wrapper
link_design ${design}_wrapper

# ------------------------------------------------------------------------------
# Clocks and port budgets
# ------------------------------------------------------------------------------
# The clocks, their uncertainty, the derates and the port lines of the
# model's own constraints apply unchanged. A clock on an inner pin moves to
# the model pin that it drives, which is the pin that the forwarded clock of
# that port names as its source.
set channel [open $::env(VIEW_MODEL_SDC) r]
set lines [split [read $channel] \n]
close $channel

set moved {}
foreach line $lines {
    if {[regexp {^create_generated_clock .*-source \[get_pins \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $line -> pin port]} {
        dict set moved $pin u_block/$port
    }
}

# A generated clock on a model pin that no arc reaches left the timer
# searching without end. Such clocks are left out with every line that names
# them, so that their ports show as untimed.
set dropped {}
foreach line $lines {
    if {![regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\] .*\[get_pins \{([^\}]+)\}\]$} \
            $line -> clock master pin] || ![dict exists $moved $pin]} continue
    set target [dict get $moved $pin]
    if {[llength [get_timing_edges -from [get_pins u_block/$master] -to [get_pins $target]]]} continue
    lappend dropped $clock
    foreach other $lines {
        if {[regexp {^create_generated_clock -name (\S+) -source \[get_pins \{([^\}]+)\}\]} $other -> derived source] && $source eq $pin} {
            lappend dropped $derived
        }
    }
}
if {[llength $dropped]} {
    puts "views_model: no arc reaches the forwarded clock, so these clocks are left out: $dropped"
}

set applied [open $folder/${design}_wrapper_$corner.sdc w]

# Sign-off drives every input, the clocks included, through a buffer that
# the model leaves out. The wrapper's inputs get the same buffers, so that
# the model's tables see sign-off's input transitions.
set channel [open $::env(VIEW_SDC) r]
set driven 0
foreach line [split [read $channel] \n] {
    if {[regexp {^set_driving_cell } $line]} {
        puts $applied $line
        incr driven
    }
}
close $channel
if {!$driven} {
    error "$::env(VIEW_SDC) has no driving cells"
}
foreach line $lines {
    if {![regexp {^(create_clock|create_generated_clock|set_propagated_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_load|set_timing_derate) } $line]} {
        continue
    }
    set named [regexp -all -inline {\-name \S+|get_clocks \{[^\}]+\}|uncertainty -\S+ \S+ \S+$} $line]
    if {[llength [lmap clock $dropped { if {![string match "*$clock*" $named]} continue; set clock }]]} {
        continue
    }
    foreach {pin target} $moved {
        set line [string map [list "\{$pin\}" "\{$target\}"] $line]
    }
    if {[regexp {get_pins \{([^\}]+)\}} $line -> pin] && ![string match u_block/* $pin]} {
        error "no model pin stands for $pin: $line"
    }
    puts $applied $line
}

# The derates belong to the chip's own cells, the drivers among them. The
# model's arcs already carry the block's variation.
puts $applied "set_timing_derate -early 1.0 -cell_delay \[get_cells u_block\]"
puts $applied "set_timing_derate -late 1.0 -cell_delay \[get_cells u_block\]"
close $applied
read_sdc $folder/${design}_wrapper_$corner.sdc

write_port_table $::env(VIEW_SLACK)
