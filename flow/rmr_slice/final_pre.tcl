# Before the final report: scan port buffers renamed without brackets
# An escaped instance name is spelled differently in the Verilog and in the
# SPEF that sign-off writes, and its parasitics then fail to load. Databases
# stitched before the stitch script dropped the brackets are mended here.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match scan_*_buf_* $name] && [regexp {[\[\]]} $name] } {
    regsub -all {[\[\]]} $name {_} clean_name
    $inst rename $clean_name
    utl::info FLW 930 "renamed $name to $clean_name"
  }
}
