# ============================================================================
# views_break.tcl : database without apb_irq for the views self-test
# ============================================================================

read_db $::env(VIEWS_DB)

set port [[ord::get_db_block] findBTerm apb_irq]
odb::dbBTerm_destroy $port

write_db $::env(VIEWS_BROKEN)
