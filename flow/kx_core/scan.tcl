# Scan stitching after global placement
source $::env(KX_ROOT)/flow/lib/scan.tcl

set chains [stitch_scan_chains scan_en test_mode in_data out_data]

# Write the chain table for the floorplan and scan rules
set file [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $file "# chain\tclock\tflops\tfirst\tlast"
foreach row $chains { puts $file [join $row "\t"] }
close $file

# Connect the supplies of the cells added since the grid was built
global_connect
