# Parasitics of a routed database at one corner
# Runs in a session of its own, since extraction leaves the database it reads without the
# router's patches, and that database must not be written after it.
#   DRS_CORNER        the corner, loaded alone; its RC rules are the kit's min, nom or max
#   DRS_EXTRACT_DB    the routed database
#   DRS_EXTRACT_SPEF  the SPEF to write
source flow/settings.tcl

set corner $::env(DRS_CORNER)
read_db $::env(DRS_EXTRACT_DB)
set rules $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
extract_parasitics -ext_model_file $rules
write_spef $::env(DRS_EXTRACT_SPEF)
puts "extract: wrote $::env(DRS_EXTRACT_SPEF) at $corner from [file tail $rules]"
