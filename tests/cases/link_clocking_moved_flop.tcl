read_db $::env(ODB)
set block [ord::get_db_block]
set link_supply [$block findNet VDD_LINK]

proc on_link_supply {inst} {
    set pin [$inst findITerm VDD]
    return [expr {$pin ne "NULL" && [$pin getNet] eq $::link_supply}]
}

# LINK CLOCK NET
# A clock net that a VDD_LINK buffer drives and a link flop loads. Before the tree is built there is
# none, and one is made from the first link flop's clock net with a new buffer in the link group.
set target ""
foreach inst [$block getInsts] {
    if {![on_link_supply $inst] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
            set target $net
            break
        }
    }
    if {$target ne ""} {
        break
    }
}
if {$target eq ""} {
    foreach inst [[$block findGroup LINK] getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
            set clock_net [[$inst findITerm CLK] getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] link_clock_case_buffer]
            [$block findGroup LINK] addInst $buffer
            $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm VDD] connect $link_supply
            [$buffer findITerm VSS] connect [$block findNet VSS]
            [$buffer findITerm A] connect $clock_net
            set target [odb::dbNet_create $block link_clock_case_net]
            [$buffer findITerm X] connect $target
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $target
            puts "made [$target getName] behind [$buffer getName] on VDD_LINK, loaded by [$inst getName]"
            break
        }
    }
}
if {$target eq ""} {
    error "no link clock net found or made"
}

# CORE FLOP
# The core flop nearest the link region moves to that net
set flop ""
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [$inst getGroup] ne "NULL" || [on_link_supply $inst]} {
        continue
    }
    if {$flop eq "" || [[$inst getBBox] xMin] < [[$flop getBBox] xMin]} {
        set flop $inst
    }
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $target
puts "moved [$flop getName]/CLK to [$target getName]"
write_db $::env(BAD_ODB)
