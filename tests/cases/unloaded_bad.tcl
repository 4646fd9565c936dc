# A gate on an existing net whose output drives nothing, added to a copy of the ECO's final database.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_2" && [[$inst findITerm A] getNet] ne "NULL"} {
        set net [[$inst findITerm A] getNet]
        break
    }
}
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] unloaded_bad_gate]
[$gate findITerm A] connect $net
write_db $::env(BAD_DB)
