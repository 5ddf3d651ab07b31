# Top rows
# Remove every row: the top has no standard cells of its own, and fill cells in the rows beside the
# partition would have no supply rail to join
set rows [[ord::get_db_block] getRows]
foreach row $rows { odb::dbRow_destroy $row }
utl::report "Removed [llength $rows] rows"
