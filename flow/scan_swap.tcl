# Scan flops in place of plain ones, before placement so that timing sees them

source flow/common.tcl

read_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# The scan enable net, found from the port
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# SDFH stores the value of D and drives only QN, as DFFHQN does, so those swap
# pin for pin. A flop with Q instead gets an inverter on QN to keep its output.
set swapped 0
set inverted 0
# Flops that the level keeps off the chains stay plain.
set kept_plain [expr {[info exists scan_excluded] ? $scan_excluded : {}}]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(R|L|SL)$} $name -> base vt] || ![dict exists $scan_twins $base]} continue
    set plain 0
    foreach pattern $kept_plain { if {[regexp $pattern [$inst getName]]} { set plain 1 } }
    if {$plain} continue
    set twin [$db findMaster [dict get $scan_twins $base]_$vt]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} { $group addInst $flop }

    dict for {pin net} $connections {
        if {$pin eq "Q"} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${inst_name}_qn_inv]
            if {$group ne "NULL"} { $group addInst $inverter }
            set qn_net [odb::dbNet_create $block ${inst_name}_qn]
            [$flop findITerm QN] connect $qn_net
            [$inverter findITerm A] connect $qn_net
            [$inverter findITerm Y] connect $net
            incr inverted
        } else {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable_net
    incr swapped
}

set report [open $build/reports/scan_swap.txt w]
puts $report "scan_flops $swapped"
puts $report "inverted_outputs $inverted"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} {
        puts $report "not_swapped [$inst getName] [$master getName]"
    }
}
close $report

save_stage 2_2_scan 1
