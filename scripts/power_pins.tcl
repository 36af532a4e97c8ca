# slews of every pin and loads of every net on a layout, as the power check sees them
foreach library $::env(POWER_LIBERTY) { read_liberty $library }
read_db $::env(POWER_LAYOUT)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

set table [open $::env(POWER_PINS_OUT) w]
puts $table "kind\tname\trise\tfall"

# input slews in ns
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd]} continue
    set name [string map {\\ {}} [get_full_name $pin]]
    puts $table "slew\t$name\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
}

# pin and wire capacitance in pF, from the extraction
set scene [sta::cmd_scene]
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set pins [expr {[$net pin_capacitance $scene max] * 1e12}]
    set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
    puts $table "load\t$name\t$pins\t$wire"
}
close $table
puts "power_pins: wrote $::env(POWER_PINS_OUT)"
