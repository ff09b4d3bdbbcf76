# =============================================================================
# pin_contacts.tcl : router contacts inside metal-1 pins
# =============================================================================

# The platform's merged cell abstract lists only some of the li1-met1
# contacts that a cell draws inside its pins: sdfstp_1's SET_B has its li1
# shape and the contact of its right pad, not that of its left pad. The
# router may then reach the pin on li1 and put a contact of its own inside
# the pin's met1, beside the cell's unlisted one, and the two cuts merge into
# one longer than the contact rule allows (4 markers of ct.1_b in release
# 1.1's first whole sign-off run). Such a contact joins two shapes of one
# pin, which the cell joins itself, so where a met1 wire of the net reaches
# its point it is taken out of the wire, and its met1 shape stays as a patch.
# The stage stops where one cannot be taken out alone: no branch may start
# from it, its path must end with it, and the wire must come out the same in
# every other operation.
set pin_contact_via L1M1_PR
# Whether each master terminal has met1 shapes
set met1_only [dict create]

proc pin_box_points {iterm} {
    # met1 rectangles of a pin in the block's coordinates, none for a pin
    # without met1
    global met1_only
    set mterm [$iterm getMTerm]
    if {![dict exists $met1_only $mterm]} {
        set has 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] eq "met1"} { set has 1 }
            }
        }
        dict set met1_only $mterm $has
    }
    if {![dict get $met1_only $mterm]} { return {} }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set orient [$inst getOrient]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "met1"} continue
            set lx1 [$geometry xMin]
            set ly1 [$geometry yMin]
            set lx2 [$geometry xMax]
            set ly2 [$geometry yMax]
            switch $orient {
                R0   { set r [list $lx1 $ly1 $lx2 $ly2] }
                MX   { set r [list $lx1 [expr {$height - $ly2}] $lx2 [expr {$height - $ly1}]] }
                MY   { set r [list [expr {$width - $lx2}] $ly1 [expr {$width - $lx1}] $ly2] }
                R180 { set r [list [expr {$width - $lx2}] [expr {$height - $ly2}] \
                                   [expr {$width - $lx1}] [expr {$height - $ly1}]] }
                default { return {} }
            }
            lassign $r a b c d
            lappend rects [list [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]]
        }
    }
    return $rects
}

# The wire of a net as a list of operations, each {id opcode data}
proc wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set point {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        # A non-default rule belongs to the path that it follows
        if {$op == $odb::dbWireDecoder_RULE} {
            set path [lindex $ops end]
            lset ops end 2 [concat [lindex $path 2] [list [$decoder getRule]]]
            continue
        }
        set id [$decoder getJunctionId]
        switch $op \
            $odb::dbWireDecoder_PATH      { set data [list [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_JUNCTION  { set data [list [$decoder getJunctionValue] [$decoder getWireType]] } \
            $odb::dbWireDecoder_SHORT     { set data [list [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_VWIRE     { set data [list [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_POINT     { set data [list [$decoder getPoint] [$decoder getLayer]] } \
            $odb::dbWireDecoder_POINT_EXT { set data [list [$decoder getPoint_ext] [$decoder getLayer]] } \
            $odb::dbWireDecoder_VIA       { set data [list [$decoder getVia]] } \
            $odb::dbWireDecoder_TECH_VIA  { set data [list [$decoder getTechVia]] } \
            $odb::dbWireDecoder_RECT      { set data [list [$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM     { set data [list [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM     { set data [list [$decoder getBTerm]] } \
            default { error "pin contacts: wire operation $op of [[$wire getNet] getName] not handled" }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [lindex $data 0] 0 1]
        } elseif {$op != $odb::dbWireDecoder_VIA && $op != $odb::dbWireDecoder_TECH_VIA                       && $op != $odb::dbWireDecoder_RECT && $op != $odb::dbWireDecoder_ITERM                       && $op != $odb::dbWireDecoder_BTERM} {
            set point {}
        }
        lappend ops [list $id $op $data $point]
    }
    return $ops
}

# What each operation does, with junctions given by the point that they
# start from, so that two writings of one wire can be compared
proc wire_signature {ops} {
    set at [dict create]
    foreach entry $ops { dict set at [lindex $entry 0] [lindex $entry 3] }
    set signature {}
    foreach entry $ops {
        lassign $entry - op data point
        if {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
                || $op == $odb::dbWireDecoder_VWIRE} {
            set data [lreplace $data 0 0 [dict get $at [lindex $data 0]]]
        }
        lappend signature [list $op $data $point]
    }
    return $signature
}

# Writes a list of operations into the wire, in place of what it held;
# junctions are renumbered.
proc wire_write {wire ops} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set new_id [dict create]
    foreach entry $ops {
        lassign $entry id op data
        set jct ""
        switch $op \
            $odb::dbWireDecoder_PATH      { $encoder newPath {*}$data } \
            $odb::dbWireDecoder_JUNCTION  { $encoder newPath [dict get $new_id [lindex $data 0]] {*}[lrange $data 1 end] } \
            $odb::dbWireDecoder_SHORT     { $encoder newPathShort [dict get $new_id [lindex $data 0]] {*}[lrange $data 1 end] } \
            $odb::dbWireDecoder_VWIRE     { $encoder newPathVirtualWire [dict get $new_id [lindex $data 0]] {*}[lrange $data 1 end] } \
            $odb::dbWireDecoder_POINT     { set jct [$encoder addPoint {*}[lindex $data 0]] } \
            $odb::dbWireDecoder_POINT_EXT { set jct [$encoder addPoint {*}[lindex $data 0]] } \
            $odb::dbWireDecoder_VIA       { set jct [$encoder addVia [lindex $data 0]] } \
            $odb::dbWireDecoder_TECH_VIA  { set jct [$encoder addTechVia [lindex $data 0]] } \
            $odb::dbWireDecoder_RECT      { $encoder addRect {*}[lindex $data 0] } \
            $odb::dbWireDecoder_ITERM     { $encoder addITerm [lindex $data 0] } \
            $odb::dbWireDecoder_BTERM     { $encoder addBTerm [lindex $data 0] }
        if {$jct ne "" && $id ne ""} { dict set new_id $id $jct }
    }
    $encoder end
}

# The contact's met1 shape, as a rectangle about its centre
proc contact_met1_rect {via} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "pin contacts: [$via getName] has no met1 shape"
}

# Replaces every such contact by a met1 patch of its own met1 shape, so that
# only its cut and its li1 shape, which lies on the pin's li1, go. Prints
# each and returns their count.
proc remove_pin_contacts {} {
    global block pin_contact_via
    set met1 [[[ord::get_db] getTech] findLayer met1]
    set removed 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set rects {}
        foreach iterm [$net getITerms] {
            foreach r [pin_box_points $iterm] { lappend rects [list $r $iterm] }
        }
        if {![llength $rects]} continue
        set ops [wire_ops $wire]
        set count [llength $ops]
        set replaced [dict create]
        for {set i 0} {$i + 2 < $count} {incr i} {
            lassign [lindex $ops $i] - op0 data0
            lassign [lindex $ops [expr {$i + 1}]] id1 op1 data1
            lassign [lindex $ops [expr {$i + 2}]] id2 op2 data2
            if {$op0 != $odb::dbWireDecoder_PATH || [[lindex $data0 0] getName] ne "li1"} continue
            if {$op1 != $odb::dbWireDecoder_POINT || $op2 != $odb::dbWireDecoder_TECH_VIA} continue
            if {[[lindex $data2 0] getName] ne $pin_contact_via} continue
            lassign [lindex $data1 0] x y
            set pin ""
            foreach entry $rects {
                lassign [lindex $entry 0] x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set pin [lindex $entry 1]; break }
            }
            if {$pin eq ""} continue
            set where "([microns $x], [microns $y]) on [$net getName] at\
                       [[$pin getInst] getName]/[[$pin getMTerm] getName]"
            # The contact stands alone: its path ends with it, no branch
            # starts from it, and a met1 wire of the net ends at its point.
            if {$i + 3 < $count} {
                set next [lindex [lindex $ops [expr {$i + 3}]] 1]
                if {$next != $odb::dbWireDecoder_PATH && $next != $odb::dbWireDecoder_JUNCTION \
                        && $next != $odb::dbWireDecoder_SHORT && $next != $odb::dbWireDecoder_VWIRE} {
                    error "pin contacts: the contact at $where goes on into a wire"
                }
            }
            set reached 0
            for {set j 0} {$j < $count} {incr j} {
                if {$j >= $i && $j <= $i + 2} continue
                lassign [lindex $ops $j] - op data
                if {($op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
                        || $op == $odb::dbWireDecoder_VWIRE) && [lindex $data 0] in [list $id1 $id2]} {
                    error "pin contacts: a branch starts from the contact at $where"
                }
                if {$op == $odb::dbWireDecoder_POINT && [lindex $data 0] eq [list $x $y] \
                        && [[lindex $data 1] getName] eq "met1"} {
                    set reached 1
                }
            }
            if {!$reached} { error "pin contacts: no met1 wire of the net reaches the contact at $where" }
            puts "pin contacts: took out the contact at $where"
            dict set replaced $i [list \
                [list "" $odb::dbWireDecoder_PATH [list $met1 [lindex $data0 1]] {}] \
                [list "" $odb::dbWireDecoder_POINT [list [list $x $y] $met1] [list $x $y]] \
                [list "" $odb::dbWireDecoder_RECT [list [contact_met1_rect [lindex $data2 0]]] [list $x $y]]]
            incr i 2
            incr removed
        }
        if {[dict size $replaced]} {
            set new_ops {}
            for {set i 0} {$i < $count} {incr i} {
                if {[dict exists $replaced $i]} {
                    lappend new_ops {*}[dict get $replaced $i]
                    incr i 2
                } else {
                    lappend new_ops [lindex $ops $i]
                }
            }
            wire_write $wire $new_ops
            # The wire must come out as written, every other operation unchanged.
            if {[wire_signature $new_ops] ne [wire_signature [wire_ops $wire]]} {
                error "pin contacts: the wire of [$net getName] was not written back as planned"
            }
        }
    }
    return $removed
}
