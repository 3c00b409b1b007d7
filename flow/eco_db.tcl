# ---------------------------------------------------------------------------
# eco_db.tcl : database of the spliced ECO layout
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# A DEF holds no global connection rules, so those of the grid are set
# again for the final report's global_connect.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

write_db $::env(ECO_FINAL_DB)
