source $::env(STRAPS_SETUP)

if {[catch {

# power, layer resistances and supply of the sign-off's own IR run
namespace eval ::so {}
set handle [open $power_script]
while {[gets $handle line] >= 0} {
    if {[regexp {^set ::so::(watts|ohms|volts) } $line]} { eval $line }
}
close $handle
foreach name {watts ohms volts} {
    if {![info exists ::so::$name]} { error "$power_script: no ::so::$name" }
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} { error "no net $net_name in $odb" }
dict for {layer ohms} $::so::ohms { [$tech findLayer $layer] setResistance $ohms }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# cell power, scaled to what the instance draws at the top
set total 0.0
dict for {name watts} $::so::watts { set total [expr {$total + $watts}] }
set scale [expr {$instance_power eq "" ? 1.0 : $instance_power / $total}]
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::so::watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * [dict get $::so::watts $name]}]
        incr matched
    }
}
if {$matched != [dict size $::so::watts]} {
    error "[expr {[dict size $::so::watts] - $matched}] cells of $power_script are not in $odb"
}
puts [format "power %.4f mW over %d cells, %.6f times the tile's own" [expr {$scale * $total * 1e3}] $matched $scale]

# feeds
# The pins stay as plain wires and the feeds become the net's only pin, since the solver holds
# every pin shape at the supply voltage.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net feeds] }
set pin [odb::dbBPin_create $port]
foreach feed $feeds {
    odb::dbBox_create $pin [$tech findLayer [lindex $feed 0]] {*}[lrange $feed 1 end]
}
$pin setPlacementStatus FIRM
puts "[llength $feeds] feeds on $net_name"

analyze_power_grid -net $net_name -enable_em -em_outfile $current_file

} error]} { puts "Error: $error"; exit 1 }
puts "STRAPS FINISHED"
