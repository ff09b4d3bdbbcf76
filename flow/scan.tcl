# =============================================================================
# scan.tcl : plain flip-flops swapped for their scan twins
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

load_stage $build/2_power.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port $scan_enable_port has no net"
}

# The scan twin has the same pins plus SCD and SCE, so each flip-flop is made
# anew under its own name. Until the chains are stitched, SCD takes the
# flip-flop's own Q and shift holds every bit.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    set own_q [dict get $connections Q]
    [$scan_flop findITerm SCD] connect $own_q
    [$scan_flop findITerm SCE] connect $scan_enable

    dict incr swapped "$master_name -> $twin"
}

global_connect

# Clock gates, found by master and name, each test-enabled by scan_en: those
# of the SRAMs and those of the tables
set gates 0
set table_gates 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_master [[$inst getMaster] getName]]} continue
    if {[regexp {^u_cg_\w+[./]u_cell$} [$inst getName]]} {
        incr gates
    } elseif {[regexp $table_gate_pattern [string map {\\ ""} [$inst getName]]]} {
        incr table_gates
    } else {
        error "scan: clock gate [$inst getName] is neither an SRAM's nor a table's"
    }
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
        error "scan: the test enable of [$inst getName] is not $scan_enable_port"
    }
}
if {$gates != $clock_gate_count} {
    error "scan: found $gates clock gates of the SRAMs, not $clock_gate_count"
}
if {$table_gates != $table_gate_count} {
    error "scan: found $table_gates clock gates of the tables, not $table_gate_count"
}

set report [open $build/reports/scan.rpt w]
set total 0
dict for {swap count} $swapped {
    puts $report [format "%-60s %6d" $swap $count]
    incr total $count
}
puts $report [format "%-60s %6d" total $total]
puts $report [format "%-60s %6d" "clock gates on $scan_enable_port" $gates]
close $report
puts "scan: $total flip-flops swapped"

save_stage 3_scan
