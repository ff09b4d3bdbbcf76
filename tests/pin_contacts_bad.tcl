# =============================================================================
# pin_contacts_bad.tcl : the pin-contact stage on a contact it must keep
# =============================================================================

# A li1-met1 contact is added to the final layout inside a met1 pin, at a
# point where no met1 wire of its net ends, so that the contact would be the
# wire's only join to the pin there. The stage must stop on it.

source flow/settings.tcl
source flow/common.tcl
source flow/pin_contacts.tcl

read_db $build/9_eco.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set li1   [$tech findLayer li1]
set via   [$tech findVia $pin_contact_via]

proc met1_points {ops} {
    set points {}
    foreach entry $ops {
        lassign $entry - op data
        if {$op == $odb::dbWireDecoder_POINT && [[lindex $data 1] getName] eq "met1"} {
            lappend points [lindex $data 0]
        }
    }
    return $points
}

set target ""
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        foreach rect [pin_box_points $iterm] {
            lassign $rect x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 10 * 5}]
            set y [expr {($y1 + $y2) / 10 * 5}]
            set ops [wire_ops [$net getWire]]
            if {[list $x $y] ni [met1_points $ops]} {
                set target [list $net $x $y $ops]
                break
            }
        }
        if {$target ne ""} break
    }
    if {$target ne ""} break
}
if {$target eq ""} { error "pin_contacts_bad: no met1 pin found" }
lassign $target net x y ops
set type [lindex [lindex [lindex $ops 0] 2] 1]
lappend ops [list "" $odb::dbWireDecoder_PATH [list $li1 $type] {}]
lappend ops [list "" $odb::dbWireDecoder_POINT [list [list $x $y] $li1] [list $x $y]]
lappend ops [list "" $odb::dbWireDecoder_TECH_VIA [list $via] [list $x $y]]
wire_write [$net getWire] $ops
puts "pin_contacts_bad: contact added at ([microns $x], [microns $y]) on [$net getName]"

remove_pin_contacts
