# Run as RULES_ODB=routed.odb RULES_DEF=routed.def PNR scripts/def_from_db.tcl.
read_db $::env(RULES_ODB)
if {[ord::get_db_block] eq "NULL"} {
  puts "RULES FAIL no design in $::env(RULES_ODB)"
  exit 1
}
write_def $::env(RULES_DEF)
