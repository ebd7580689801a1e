read_db $::env(ODB)
set block [ord::get_db_block]

# An antenna diode on VDD_LINK, placed in the link region on the core_clk net, which crosses the region
# from the west pin to the root buffer and toggles while the link is off
set net [[$block findBTerm core_clk] getNet]
set box [lindex [[$block findRegion LINK] getBoundaries] 0]
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] link_diode_case]
[$block findGroup LINK] addInst $diode
$diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$diode setPlacementStatus PLACED
[$diode findITerm VDD] connect [$block findNet VDD_LINK]
[$diode findITerm VSS] connect [$block findNet VSS]
[$diode findITerm A] connect $net
puts "added [$diode getName] on VDD_LINK to net [$net getName]"
write_db $::env(BAD_ODB)
