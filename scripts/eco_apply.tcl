read_db $::env(ECO_DB)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

source $::env(ECO_EDITS)

# Metal edits only, so the cells stay exactly as they were
if { [llength [$block getInsts]] != $cells } {
  error "ECO: the edits changed the number of cells from $cells to [llength [$block getInsts]]"
}
puts "ECO: $cells cells before and after, [llength [$block getNets]] nets"

write_verilog $::env(ECO_OUT).v
write_db $::env(ECO_OUT).odb
